TOP ?= tredegar_sre
BUILD ?= build
FLOW_BUILD ?= $(BUILD)/flow
THREADS ?= 8

KIT ?= $(FLOW_HOME)/platforms/asap7
VT_TAGS ?= L SL

# LIBRARIES
vt_name = $(if $(filter SL,$(1)),SLVT,$(if $(filter L,$(1)),LVT,RVT))
corner_libs = $(foreach tag,$(VT_TAGS),\
  $(KIT)/lib/NLDM/asap7sc7p5t_AO_$(call vt_name,$(tag))_$(1)_nldm_211120.lib.gz \
  $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(call vt_name,$(tag))_$(1)_nldm_220122.lib.gz \
  $(KIT)/lib/NLDM/asap7sc7p5t_OA_$(call vt_name,$(tag))_$(1)_nldm_211120.lib.gz \
  $(KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(call vt_name,$(tag))_$(1)_nldm_211120.lib.gz \
  $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(call vt_name,$(tag))_$(1)_nldm_220123.lib)
MACROS ?= fakeram7_2048x39 fakeram7_64x256 fakeram_256x128
MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT)/lib/NLDM/$(macro).lib)
SLOW_LIBS = $(call corner_libs,SS) $(MACRO_LIBS)
FAST_LIBS = $(call corner_libs,FF) $(MACRO_LIBS)
TECH_LEF = $(KIT)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach tag,$(VT_TAGS),$(KIT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_LEFS = $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)
export TOP THREADS KIT SLOW_LIBS FAST_LIBS TECH_LEF CELL_LEFS MACRO_LEFS

# SOURCES
RTL_DIR ?= rtl
RTL_SOURCES ?= $(sort $(wildcard $(RTL_DIR)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
RTL_INCLUDES ?= $(RTL_DIR)
FUNC_SDC ?= constraints/func.sdc
SCAN_SDC ?= constraints/scan_shift.sdc
export FUNC_SDC SCAN_SDC

# Flops without a scan twin are barred, and synthesis uses no scan flop, since the layout swaps them in. The
# kit's own bar on its smallest cells stays. The clock gates of the DC series need 1.6 to 1.8 times the enable
# setup time of the plain ones at the same slews (91 against 52 ps on the 1.2 GHz grade's out_ready path), and
# an enable from a port has little time to spare, so they are barred too.
PNR_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL* ICGx*DC*
DONT_USE ?= $(PNR_DONT_USE) SDF*
export PNR_DONT_USE

# STAGE KEYS
# A stage reruns only when the content of its inputs changes: each key file is rewritten only when the hash of
# the listed files and settings differs from the one it holds.
define stage_key
	@mkdir -p $(dir $@)
	@{ echo '$(TOOL_VERSIONS)' '$(2)'; sha256sum $(1) $(GRADE_SETTINGS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan place cts route eco finish handoff flow-clean FORCE
FORCE:

# SYNTHESIS
SYNTH_KEY_FILES = $(RTL_SOURCES) $(FUNC_SDC) $(SYNTH_SCRIPT) $(SLOW_LIBS)
$(FLOW_BUILD)/synth.key: FORCE
	$(call stage_key,$(SYNTH_KEY_FILES),$(TOP) $(DONT_USE) $(SYNTH_EFFORT))

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.key
	@mkdir -p $(FLOW_BUILD)/synth $(FLOW_BUILD)/reports/synth
	@rm -rf $(FLOW_BUILD)/synth/stages
	@echo synthesis of $(TOP)
	@SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_SDC="$(FUNC_SDC)" SDC_SOURCE_DIR=/opt/signoff \
	SYNTH_STAGES=$(FLOW_BUILD)/synth/stages SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(FLOW_BUILD)/reports/synth \
	SYNTH_SYNCHRONIZERS=$(FLOW_BUILD)/synth/synchronizers.txt \
	$(SYNTH_RUN) > $(FLOW_BUILD)/synth/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/synth/synth.log; exit 1; }
	@mv $@.tmp $@

synth: $(FLOW_BUILD)/synth.v

# LAYOUT
INTERFACE_DOC ?= doc/interface.rst
export INTERFACE_DOC
export SYNCHRONIZERS = $(FLOW_BUILD)/synth/synchronizers.txt
export STAGE_REPORTS = $(FLOW_BUILD)/reports

# One layout stage: $(1) is its script, $(2) the name of its database, $(3) the input it reads.
define run_layout
	@mkdir -p $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	@echo layout stage $(1)
	@$(3) STAGE_DB=$(FLOW_BUILD)/$(2).odb.tmp STAGE_DEF=$(FLOW_BUILD)/$(2).def.tmp \
	$(PNR_RUN) flow/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
	@mv $(FLOW_BUILD)/$(2).def.tmp $(FLOW_BUILD)/$(2).def
	@mv $(FLOW_BUILD)/$(2).odb.tmp $(FLOW_BUILD)/$(2).odb
endef

# FLOORPLAN
FLOORPLAN_SCRIPTS = $(addprefix flow/,settings.tcl setup.tcl floorplan.tcl macros.tcl rules.tcl cell_classes.tcl pdn.tcl pins.tcl pin_order.tcl scan_swap.tcl) \
  $(KIT)/setRC.tcl $(KIT)/openRoad/make_tracks.tcl
FLOORPLAN_KEY_FILES = $(FLOW_BUILD)/synth.v $(SYNCHRONIZERS) $(FUNC_SDC) $(INTERFACE_DOC) $(FLOORPLAN_SCRIPTS)
$(FLOW_BUILD)/floorplan.key: $(FLOW_BUILD)/synth.v FORCE
	$(call stage_key,$(FLOORPLAN_KEY_FILES),$(PNR_DONT_USE) $(SLOW_LIBS) $(CELL_LEFS) $(MACRO_LEFS))

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.key
	$(call run_layout,floorplan,floorplan,NETLIST=$(FLOW_BUILD)/synth.v)

floorplan: $(FLOW_BUILD)/floorplan.odb

# PLACEMENT
PLACE_SCRIPTS = $(addprefix flow/,settings.tcl setup.tcl rules.tcl cell_classes.tcl place.tcl scan_stitch.tcl spares.tcl report.tcl) \
  $(KIT)/setRC.tcl
PLACE_KEY_FILES = $(FLOW_BUILD)/floorplan.odb $(FUNC_SDC) $(PLACE_SCRIPTS)
$(FLOW_BUILD)/placed.key: $(FLOW_BUILD)/floorplan.odb FORCE
	$(call stage_key,$(PLACE_KEY_FILES),$(PNR_DONT_USE) $(THREADS))

$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/placed.key
	$(call run_layout,place,placed,DATABASE=$(FLOW_BUILD)/floorplan.odb)

place: $(FLOW_BUILD)/placed.odb

# CLOCK TREE
# From here on the stages time the slow and the fast corner together.
CORNER_SCRIPTS = $(addprefix flow/,settings.tcl setup_corners.tcl parasitics.tcl extract.tcl rules.tcl cell_classes.tcl clock_nets.tcl) \
  $(KIT)/setRC.tcl $(PNR_HOOKS)
CTS_KEY_FILES = $(FLOW_BUILD)/placed.odb $(FUNC_SDC) $(FAST_LIBS) $(CORNER_SCRIPTS) flow/cts.tcl flow/scan_order.tcl
$(FLOW_BUILD)/cts.key: $(FLOW_BUILD)/placed.odb FORCE
	$(call stage_key,$(CTS_KEY_FILES),$(PNR_DONT_USE) $(THREADS))

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.key
	$(call run_layout,cts,cts,DATABASE=$(FLOW_BUILD)/placed.odb)

cts: $(FLOW_BUILD)/cts.odb

# ROUTING
ROUTE_KEY_FILES = $(FLOW_BUILD)/cts.odb $(FUNC_SDC) $(CORNER_SCRIPTS) flow/route.tcl
$(FLOW_BUILD)/routed.key: $(FLOW_BUILD)/cts.odb FORCE
	$(call stage_key,$(ROUTE_KEY_FILES),$(PNR_DONT_USE) $(THREADS))

$(FLOW_BUILD)/routed.odb: $(FLOW_BUILD)/routed.key
	$(call run_layout,route,routed,DATABASE=$(FLOW_BUILD)/cts.odb)

route: $(FLOW_BUILD)/routed.odb

# ECO
# A scripted round on the routed database for the last timing misses, with an incremental route.
ECO_KEY_FILES = $(FLOW_BUILD)/routed.odb $(FUNC_SDC) $(SCAN_SDC) $(CORNER_SCRIPTS) flow/eco.tcl
$(FLOW_BUILD)/eco.key: $(FLOW_BUILD)/routed.odb FORCE
	$(call stage_key,$(ECO_KEY_FILES),$(PNR_DONT_USE) $(THREADS))

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.key
	$(call run_layout,eco,eco,DATABASE=$(FLOW_BUILD)/routed.odb)

eco: $(FLOW_BUILD)/eco.odb

# FINAL LAYOUT
# The GDS merges the DEF with the cells' layouts, with LEF paths written out in full in a run-time copy of
# the kit's KLayout technology, since relative ones count from the DEF's folder.
FINAL_KEY_FILES = $(FLOW_BUILD)/eco.odb $(FUNC_SDC) $(CORNER_SCRIPTS) flow/finish.tcl
CELL_GDS = $(foreach tag,$(VT_TAGS),$(KIT)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KLAYOUT ?= klayout
$(FLOW_BUILD)/final.key: $(FLOW_BUILD)/eco.odb FORCE
	$(call stage_key,$(FINAL_KEY_FILES) $(CELL_GDS),$(PNR_DONT_USE) $(THREADS))

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.key
	$(call run_layout,finish,final,DATABASE=$(FLOW_BUILD)/eco.odb)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --reference-dir $(FLOW_BUILD) > $(FLOW_BUILD)/logs/klayout_tech.log 2>&1
	@echo GDS of $(TOP)
	@GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(FLOW_BUILD)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(FLOW_BUILD)/final.tmp.gds \
	  -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(FLOW_BUILD)/logs/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1; }
	@mv $(FLOW_BUILD)/final.tmp.gds $(FLOW_BUILD)/final.gds

finish: $(FLOW_BUILD)/final.odb

# ECO BASE
# A metal-only ECO of this release starts from the final database, and sign-off's frozen check from the final
# DEF. Both are kept under names of their own and judged against the hashes that flow/base_GRADE.sha256 holds for
# the release, which make base-record writes. A rebuild at the same commit and thread count must give both.
BASE_DIR = $(FLOW_BUILD)/base
BASE_NAME = $(TOP)_$(GRADE)_base
BASE_HASHES = flow/base_$(GRADE).sha256
.PHONY: base base-record
base: $(FLOW_BUILD)/final.odb
	@mkdir -p $(BASE_DIR)
	@cp $(FLOW_BUILD)/final.odb $(BASE_DIR)/$(BASE_NAME).odb
	@cp $(FLOW_BUILD)/final.def $(BASE_DIR)/$(BASE_NAME).def
	@echo ECO base of grade $(GRADE) in $(BASE_DIR)
	@test -f $(BASE_HASHES) || { echo "FAIL: $(BASE_HASHES) is missing"; exit 1; }
	@cd $(BASE_DIR) && sha256sum --check --strict $(CURDIR)/$(BASE_HASHES) || \
	  { echo "FAIL: the ECO base differs from $(BASE_HASHES)"; exit 1; }

base-record: $(FLOW_BUILD)/final.odb
	@{ echo "# ECO base of grade $(GRADE), written by make base-record at THREADS=$(THREADS)"; \
	  cd $(FLOW_BUILD) && sha256sum final.odb final.def | sed 's/final\./$(BASE_NAME)./'; } > $(BASE_HASHES)
	@cat $(BASE_HASHES)

# HAND-OFF VIEWS
# The parasitics of every corner are the final stage's extraction (flow/parasitics.tcl), since the kit has one
# set of rules. The timing models are written one corner a session, because with several corners loaded the
# fast model took the slow corner's clock-to-output. Their constraints leave out set_driving_cell, which the
# model would count into every arc. Each model is compared with flat timing of the block from its own session
# (scripts/compare_model.py), and is removed if any arc differs by more than HANDOFF_MODEL_TOLERANCE ps. The
# constraints of each mode put the port budgets on the ideal clock with the reference pin's arrival, from a
# session at SS for the -max budgets and one at FF for the -min budgets.
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
HANDOFF_CORNERS ?= ss tt ff
HANDOFF_MODES ?= func scan_shift
HANDOFF_MODEL_TOLERANCE ?= 3.0
handoff_libs_ss = $(SLOW_LIBS)
handoff_libs_tt = $(call corner_libs,TT) $(MACRO_LIBS)
handoff_libs_ff = $(FAST_LIBS)
# The timing models take the SRAM scales of their own corner. The written constraints keep both, as the layout
# stages do, so that the chip times either corner with them.
HANDOFF_CORNER_ss = SS
HANDOFF_CORNER_tt = TT
HANDOFF_CORNER_ff = FF
handoff_sdc_func = $(FUNC_SDC)
handoff_sdc_scan_shift = $(SCAN_SDC)
HANDOFF_SCRIPTS = $(addprefix flow/,settings.tcl setup_corners.tcl parasitics.tcl pin_order.tcl handoff.tcl) $(GRADE_SETTINGS)
HANDOFF_CORNER_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_DIR)/$(TOP)_$(corner),.lib .spef))
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v) $(HANDOFF_CORNER_VIEWS) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
export HANDOFF_DIR HANDOFF_CORNERS HANDOFF_MODES

$(HANDOFF_DIR)/$(TOP).gds: $(FLOW_BUILD)/final.odb
	@mkdir -p $(dir $@)
	@cp $(FLOW_BUILD)/final.gds $@

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v &: $(FLOW_BUILD)/final.odb $(INTERFACE_DOC) $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF_DIR) $(FLOW_BUILD)/logs
	@echo abstract and netlist of $(TOP)
	@HANDOFF_VIEW=layout DATABASE=$(FLOW_BUILD)/final.odb HANDOFF_LEF=$(HANDOFF_DIR)/$(TOP).lef \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v $(PNR_RUN) flow/handoff.tcl > $(FLOW_BUILD)/logs/handoff_layout.log 2>&1 \
	|| { tail -20 $(FLOW_BUILD)/logs/handoff_layout.log; rm -f $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v; exit 1; }

$(FLOW_BUILD)/handoff_model.sdc: $(FUNC_SDC)
	@mkdir -p $(dir $@)
	@sed '/^set_driving_cell/d' $< > $@

$(HANDOFF_DIR)/$(TOP)_%.spef: $(FLOW_BUILD)/final.odb
	@mkdir -p $(dir $@)
	@cp $(FLOW_BUILD)/final.spef $@

$(HANDOFF_DIR)/$(TOP)_%.lib: $(FLOW_BUILD)/final.odb $(HANDOFF_DIR)/$(TOP)_%.spef $(FLOW_BUILD)/handoff_model.sdc \
  $(HANDOFF_SCRIPTS) scripts/compare_model.py
	@mkdir -p $(HANDOFF_DIR) $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo timing model of $(TOP) at $*
	@HANDOFF_VIEW=timing DATABASE=$(FLOW_BUILD)/final.odb HANDOFF_LIBS="$(handoff_libs_$*)" TIMING_CORNER=$(HANDOFF_CORNER_$*) \
	HANDOFF_SDC=$(FLOW_BUILD)/handoff_model.sdc HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$*.spef \
	HANDOFF_LIB=$@.tmp HANDOFF_LIB_NAME=$(TOP)_$* HANDOFF_FLAT=$(FLOW_BUILD)/reports/handoff_$*_flat.tsv \
	$(PNR_RUN) flow/handoff.tcl > $(FLOW_BUILD)/logs/handoff_$*.log 2>&1 \
	|| { tail -20 $(FLOW_BUILD)/logs/handoff_$*.log; rm -f $@.tmp $@; exit 1; }
	@python3 scripts/compare_model.py $@.tmp $(FLOW_BUILD)/reports/handoff_$*_flat.tsv \
	  --tolerance $(HANDOFF_MODEL_TOLERANCE) --report $(FLOW_BUILD)/reports/handoff_$*_model.rpt \
	  > $(FLOW_BUILD)/logs/handoff_$*_model.log 2>&1 || { sed -n '/^FAIL/,$$p' $(FLOW_BUILD)/logs/handoff_$*_model.log \
	  | grep . || tail -5 $(FLOW_BUILD)/logs/handoff_$*_model.log; rm -f $@.tmp $@; exit 1; }
	@mv $@.tmp $@

$(HANDOFF_DIR)/$(TOP)_%.sdc: $(FLOW_BUILD)/final.odb $(HANDOFF_DIR)/$(TOP)_ss.spef $(HANDOFF_DIR)/$(TOP)_ff.spef \
  $(FUNC_SDC) $(SCAN_SDC) $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF_DIR) $(FLOW_BUILD)/logs
	@echo constraints of $(TOP) in mode $*
	@HANDOFF_VIEW=constraints HANDOFF_SIDE=max HANDOFF_LIBS="$(handoff_libs_ss)" DATABASE=$(FLOW_BUILD)/final.odb \
	HANDOFF_MODE_SDC=$(handoff_sdc_$*) HANDOFF_PARASITICS=$(HANDOFF_DIR)/$(TOP)_ss.spef HANDOFF_SDC=$@.max \
	$(PNR_RUN) flow/handoff.tcl > $(FLOW_BUILD)/logs/handoff_$*_sdc_ss.log 2>&1 \
	|| { tail -20 $(FLOW_BUILD)/logs/handoff_$*_sdc_ss.log; rm -f $@.max $@; exit 1; }
	@HANDOFF_VIEW=constraints HANDOFF_SIDE=min HANDOFF_LIBS="$(handoff_libs_ff)" DATABASE=$(FLOW_BUILD)/final.odb \
	HANDOFF_MODE_SDC=$(handoff_sdc_$*) HANDOFF_PARASITICS=$(HANDOFF_DIR)/$(TOP)_ff.spef HANDOFF_SDC_BASE=$@.max \
	HANDOFF_SDC=$@ $(PNR_RUN) flow/handoff.tcl > $(FLOW_BUILD)/logs/handoff_$*_sdc_ff.log 2>&1 \
	|| { tail -20 $(FLOW_BUILD)/logs/handoff_$*_sdc_ff.log; rm -f $@.max $@; exit 1; }
	@rm -f $@.max

# PORT BUDGET CHECK
# Each mode's written file and its own constraints are timed on the hand-off netlist and SPEF, one corner a
# session, and every port's worst setup and hold slack is compared (scripts/compare_budgets.py). The -max
# budgets are judged at SS and the -min budgets at FF, the corners whose arrivals they took.
HANDOFF_BUDGET_TOLERANCE ?= 0.2
HANDOFF_BUDGET_CORNERS = ss ff
handoff_check_sdc_own = $(handoff_sdc_$(1))
handoff_check_sdc_written = $(HANDOFF_DIR)/$(TOP)_$(1).sdc
PORT_SLACKS = $(FLOW_BUILD)/reports/port_slacks

define port_slacks_rule
$(PORT_SLACKS)/$(1)_$(2)_$(3).tsv: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_$(2).spef \
  $(HANDOFF_DIR)/$(TOP)_$(1).sdc $(FUNC_SDC) $(SCAN_SDC) $(HANDOFF_SCRIPTS)
	@mkdir -p $(PORT_SLACKS) $(FLOW_BUILD)/logs
	@HANDOFF_VIEW="port slacks" HANDOFF_LIBS="$(handoff_libs_$(2))" HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
	HANDOFF_CHECK_SDC=$(call handoff_check_sdc_$(3),$(1)) HANDOFF_PARASITICS=$(HANDOFF_DIR)/$(TOP)_$(2).spef \
	HANDOFF_SLACKS=$$@.tmp $(PNR_RUN) flow/handoff.tcl > $(FLOW_BUILD)/logs/port_slacks_$(1)_$(2)_$(3).log 2>&1 \
	|| { tail -20 $(FLOW_BUILD)/logs/port_slacks_$(1)_$(2)_$(3).log; rm -f $$@.tmp; exit 1; }
	@mv $$@.tmp $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_BUDGET_CORNERS),$(foreach kind,own written,\
  $(eval $(call port_slacks_rule,$(mode),$(corner),$(kind))))))

$(FLOW_BUILD)/reports/handoff_%_budgets.rpt: scripts/compare_budgets.py \
  $(foreach corner,$(HANDOFF_BUDGET_CORNERS),$(PORT_SLACKS)/%_$(corner)_own.tsv $(PORT_SLACKS)/%_$(corner)_written.tsv)
	@echo port budgets of $(TOP) in mode $*
	@python3 scripts/compare_budgets.py $* $(foreach corner,$(HANDOFF_BUDGET_CORNERS),\
	  $(corner):$(PORT_SLACKS)/$*_$(corner)_own.tsv:$(PORT_SLACKS)/$*_$(corner)_written.tsv) \
	  --tolerance $(HANDOFF_BUDGET_TOLERANCE) --report $@.tmp > $(FLOW_BUILD)/logs/handoff_$*_budgets.log 2>&1; \
	  status=$$?; cat $(FLOW_BUILD)/logs/handoff_$*_budgets.log; \
	  if [ $$status -ne 0 ]; then rm -f $@.tmp; exit 1; fi
	@mv $@.tmp $@

$(FLOW_BUILD)/reports/abstract_corner.png: $(HANDOFF_DIR)/$(TOP).lef scripts/abstract_picture.py
	@mkdir -p $(dir $@)
	@$(KLAYOUT) -zz -rd lef=$< -rd png=$@ -rd size=8 -rd pixels=800 -r scripts/abstract_picture.py \
	  > $(FLOW_BUILD)/logs/abstract_picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/abstract_picture.log; exit 1; }

# The abstract, constraints, netlist and parasitics are checked every time the views are asked for.
handoff: $(HANDOFF_VIEWS) $(FLOW_BUILD)/reports/abstract_corner.png \
  $(foreach mode,$(HANDOFF_MODES),$(FLOW_BUILD)/reports/handoff_$(mode)_budgets.rpt)
	@echo hand-off check of $(TOP)
	@DATABASE=$(FLOW_BUILD)/final.odb $(PNR_RUN) scripts/check_handoff.tcl > $(FLOW_BUILD)/logs/check_handoff.log 2>&1; \
	status=$$?; sed -n '/^abstract\|^pin order\|^constraints\|^netlist\|^parasitics\|^PASS\|^FAIL\|^Error\|^  /p' \
	  $(FLOW_BUILD)/logs/check_handoff.log; exit $$status

flow-clean:
	rm -rf $(FLOW_BUILD)

# CHECKS
.PHONY: check-floorplan check-rules check-spares check-clock-tree check-stage-keys check-scan-chains

# Every file that a stage's script sources, directly or through another one, is in that stage's key.
check-stage-keys:
	@python3 scripts/check_stage_keys.py --kit $(KIT) --hooks "$(PNR_HOOKS)" --grade $(GRADE_SETTINGS) \
	  "floorplan=flow/floorplan.tcl $(FLOORPLAN_KEY_FILES)" "placed=flow/place.tcl $(PLACE_KEY_FILES)" \
	  "cts=flow/cts.tcl $(CTS_KEY_FILES)" "routed=flow/route.tcl $(ROUTE_KEY_FILES)" \
	  "eco=flow/eco.tcl $(ECO_KEY_FILES)" "final=flow/finish.tcl $(FINAL_KEY_FILES)"
check-floorplan: $(FLOW_BUILD)/placed.odb
	@echo floorplan and scan check
	@FLOORPLAN_DEF=$(FLOW_BUILD)/floorplan.def PLACED_DEF=$(FLOW_BUILD)/placed.def \
	$(PNR_RUN) scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan.log 2>&1; status=$$?; \
	sed -n '/^scan\|^floorplan\|^PASS\|^FAIL\|^Error\|^  /p' $(FLOW_BUILD)/logs/check_floorplan.log; \
	grep -q '^PASS' $(FLOW_BUILD)/logs/check_floorplan.log || status=1; exit $$status

# The chains of the final layout, with the scan enables of their flops and of every clock gate, held to the
# stitch report. The chain report, the flop order and the clock gate models that the final netlist's shift
# simulation reads are kept only when the trace passes. SPARES_USED names the spares that a metal-only change
# joined to a chain.
SCAN_CHECK_DIR = $(FLOW_BUILD)/scan
SCAN_STITCH_REPORT = $(FLOW_BUILD)/reports/scan_chains.rpt
SCAN_CLOCK_GATE_MODEL ?= sim/macros/ICGx1_ASAP7_75t_L.v
SCAN_CHECK_FILES = scan_chains.rpt scan_order.txt clock_gates.v
$(SCAN_STITCH_REPORT): $(FLOW_BUILD)/placed.odb
	@test -f $@ || { echo "FAIL: placement wrote no stitch report $@"; exit 1; }

check-scan-chains: $(FLOW_BUILD)/final.odb $(SCAN_STITCH_REPORT)
	@mkdir -p $(SCAN_CHECK_DIR) $(FLOW_BUILD)/logs
	@rm -f $(addprefix $(SCAN_CHECK_DIR)/,$(SCAN_CHECK_FILES))
	@echo scan chain check on final.def
	@SCAN_DEF=$(FLOW_BUILD)/final.def SCAN_REFERENCE=$(SCAN_STITCH_REPORT) SPARES_USED=$(SPARES_USED) \
	SCAN_CHAINS_REPORT=$(SCAN_CHECK_DIR)/scan_chains.rpt.new SCAN_ORDER=$(SCAN_CHECK_DIR)/scan_order.txt.new \
	CLOCK_GATE_MODEL=$(SCAN_CLOCK_GATE_MODEL) CLOCK_GATE_MODELS=$(SCAN_CHECK_DIR)/clock_gates.v.new \
	$(PNR_RUN) scripts/check_scan_chains.tcl > $(FLOW_BUILD)/logs/check_scan_chains.log 2>&1; status=$$?; \
	sed -n '/^scan\|^stitch\|^clock gates\|^PASS\|^FAIL\|^Error\|^  /p' $(FLOW_BUILD)/logs/check_scan_chains.log; \
	grep -q '^PASS' $(FLOW_BUILD)/logs/check_scan_chains.log || status=1; \
	if [ $$status -ne 0 ]; then exit $$status; fi; \
	for file in $(SCAN_CHECK_FILES); do mv $(SCAN_CHECK_DIR)/$$file.new $(SCAN_CHECK_DIR)/$$file; done

# RULES_STAGE=final checks the routed layout.
RULES_STAGE ?= placed
check-rules: $(FLOW_BUILD)/$(RULES_STAGE).odb
	@echo manufacturability rule check on $(RULES_STAGE).def
	@RULES_DEF=$(FLOW_BUILD)/$(RULES_STAGE).def $(PNR_RUN) scripts/check_rules.tcl > $(FLOW_BUILD)/logs/check_rules.log 2>&1; \
	status=$$?; sed -n '/^padding\|^stripes\|^clock trunks\|^PASS\|^FAIL\|^  /p' $(FLOW_BUILD)/logs/check_rules.log; exit $$status

# SPARE_KITS gives the expected number of kits, which is otherwise spare_kits in flow/settings.tcl. SPARES_DEF
# points the check at another layout.
SPARES_STAGE ?= placed
SPARES_DEF ?= $(FLOW_BUILD)/$(SPARES_STAGE).def
check-spares: $(FLOW_BUILD)/$(SPARES_STAGE).odb
	@mkdir -p $(FLOW_BUILD)/logs
	@echo spare cell check on $(SPARES_DEF)
	@SPARES_DEF=$(SPARES_DEF) $(PNR_RUN) scripts/check_spares.tcl > $(FLOW_BUILD)/logs/check_spares.log 2>&1; \
	status=$$?; sed -n '/^kits\|^clocks\|^master\|^tie-off\|^padding\|^distance\|^region\|^PASS\|^FAIL\|^Error\|^  /p' \
	  $(FLOW_BUILD)/logs/check_spares.log; grep -q '^PASS' $(FLOW_BUILD)/logs/check_spares.log || status=1; exit $$status

CLOCK_STAGE ?= final
check-clock-tree: $(FLOW_BUILD)/$(CLOCK_STAGE).odb
	@echo clock tree check on $(CLOCK_STAGE).def
	@CLOCK_DEF=$(FLOW_BUILD)/$(CLOCK_STAGE).def CLOCK_SPEF=$(FLOW_BUILD)/check_clock_tree.spef \
	$(PNR_RUN) scripts/check_clock_tree.tcl \
	> $(FLOW_BUILD)/logs/check_clock_tree.log 2>&1; status=$$?; \
	sed -n '/^core_clk\|^port registers\|^PASS\|^FAIL\|^  [A-Za-z]/p' $(FLOW_BUILD)/logs/check_clock_tree.log; exit $$status

# LATE CLOCK SINKS
# The sinks of core_clk within CLOCK_SINKS_WINDOW ps of the latest at SS, on the clock tree check's extraction,
# with the clock path of the first few, and a table of all of them for the clock tree picture.
CLOCK_SINKS_WINDOW ?= 5
CLOCK_SINKS_PATHS ?= 8
.PHONY: clock-sinks
clock-sinks: $(FLOW_BUILD)/$(CLOCK_STAGE).odb
	@test -f $(FLOW_BUILD)/check_clock_tree.spef || { echo "FAIL: no extraction, run make check-clock-tree first"; exit 1; }
	@mkdir -p $(FLOW_BUILD)/reports
	@CLOCK_DEF=$(FLOW_BUILD)/$(CLOCK_STAGE).def CLOCK_SPEF=$(FLOW_BUILD)/check_clock_tree.spef \
	CLOCK_SINKS_WINDOW=$(CLOCK_SINKS_WINDOW) CLOCK_SINKS_PATHS=$(CLOCK_SINKS_PATHS) \
	CLOCK_SINKS_OUT=$(FLOW_BUILD)/reports/clock_sinks.tsv $(PNR_RUN) scripts/clock_sinks.tcl \
	> $(FLOW_BUILD)/logs/clock_sinks.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/clock_sinks.log; exit 1; }
	@sed -n '/^core_clk/,$$p' $(FLOW_BUILD)/logs/clock_sinks.log

# POWER FEED POINTS
# Prints the [power] sources of the sign-off configuration from the final DEF.
.PHONY: power-sources
power-sources: $(FLOW_BUILD)/final.odb
	@POWER_DEF=$(FLOW_BUILD)/final.def $(PNR_RUN) scripts/power_sources.tcl 2>$(FLOW_BUILD)/logs/power_sources.log | sed -n '/^\[power\]/,$$p'

# LAYOUT PICTURE
# Drawn by KLayout from the GDS, because OpenROAD's offscreen save_image wrote no file here (GUI-0078).
.PHONY: picture
picture: $(FLOW_BUILD)/reports/layout.png
$(FLOW_BUILD)/reports/layout.png: $(FLOW_BUILD)/final.odb
	@$(KLAYOUT) -zz -rd gds=$(FLOW_BUILD)/final.gds -rd png=$@ -rd width=1200 -rd height=600 \
	  -r scripts/layout_picture.py > $(FLOW_BUILD)/logs/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/picture.log; exit 1; }
