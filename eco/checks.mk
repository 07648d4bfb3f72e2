# OWN CHECKS OF THE ECO LAYOUT
# The base's own checks, run by the same scripts on the ECO's layout, netlist and patched RTL. These targets
# depend on the ECO's products ($(ECO_FLOW)/final.odb, $(ECO_NETLIST), the patched sources) and never on a stage
# of the base flow, which would rebuild the base in another folder.
ECO_CHECKS = $(ECO_BUILD)/checks
ECO_VERIFY = $(ECO_BUILD)/verify
ECO_HANDOFF_DIR = $(ECO_BUILD)/handoff
ECO_FINAL_NETLIST = $(ECO_VERIFY)/final.v
ECO_FINAL_FUNCTIONAL = $(ECO_VERIFY)/final_functional.v
ECO_DB = $(ECO_FLOW)/final.odb
ECO_DEF = $(ECO_FLOW)/final.def

.PHONY: eco-checks eco-check-rules eco-check-clock-tree eco-check-vt eco-equiv eco-ledger eco-handoff \
  eco-sram-margin eco-ring-timing

# eco-sram-margin reads the ECO's sign-off run, so it runs after that and is left out here.
eco-checks: eco-check-rules eco-check-clock-tree eco-check-vt eco-equiv eco-ledger eco-handoff eco-ring-timing

# ECO NETLIST
# One rule writes the netlist of the ECO layout for every check that reads it (equivalence, the scan shift
# simulation and the chain checks).
$(ECO_FINAL_NETLIST) $(ECO_FINAL_FUNCTIONAL) &: $(ECO_DB) scripts/write_netlist.tcl
	@mkdir -p $(ECO_VERIFY)
	@echo netlist of $(ECO_DB)
	@NETLIST_DB=$(ECO_DB) NETLIST=$(ECO_FINAL_NETLIST).tmp NETLIST_FUNCTIONAL=$(ECO_FINAL_FUNCTIONAL).tmp \
	$(PNR_RUN) scripts/write_netlist.tcl > $(ECO_VERIFY)/netlist.log 2>&1 \
	|| { tail -20 $(ECO_VERIFY)/netlist.log; rm -f $(ECO_FINAL_NETLIST).tmp $(ECO_FINAL_FUNCTIONAL).tmp; exit 1; }
	@mv $(ECO_FINAL_NETLIST).tmp $(ECO_FINAL_NETLIST)
	@mv $(ECO_FINAL_FUNCTIONAL).tmp $(ECO_FINAL_FUNCTIONAL)

# RULE REPORT
# Padding, reserved stripes and clock trunk layers of the routed ECO layout.
eco-check-rules: $(ECO_DB)
	@mkdir -p $(ECO_CHECKS)
	@echo manufacturability rule check on $(ECO_DEF)
	@RULES_DEF=$(ECO_DEF) $(PNR_RUN) scripts/check_rules.tcl > $(ECO_CHECKS)/check_rules.log 2>&1; status=$$?; \
	sed -n '/^padding\|^stripes\|^clock trunks\|^PASS\|^FAIL\|^Error\|^  /p' $(ECO_CHECKS)/check_rules.log; exit $$status

# CLOCK TREE
# Insertion, skew and the port register window of core_clk, then the ring_clk leaf arrivals at SS and FF on the
# same extraction. The used spare flop joins a ring_clk leaf, whose registers' arrivals move with its load.
eco-check-clock-tree: $(ECO_DB)
	@mkdir -p $(ECO_CHECKS)
	@echo clock tree check on $(ECO_DEF)
	@CLOCK_DEF=$(ECO_DEF) CLOCK_SPEF=$(ECO_CHECKS)/check_clock_tree.spef $(PNR_RUN) scripts/check_clock_tree.tcl \
	> $(ECO_CHECKS)/check_clock_tree.log 2>&1; status=$$?; \
	sed -n '/^core_clk\|^port registers\|^PASS\|^FAIL\|^Error\|^  [A-Za-z]/p' $(ECO_CHECKS)/check_clock_tree.log; \
	for corner in SS FF; do \
	  if [ $$corner = SS ]; then libs="$(ring_timing_libs_SS)"; else libs="$(ring_timing_libs_FF)"; fi; \
	  RING_TIMING_VIEW=arrivals RING_TIMING_CORNER=$$corner RING_TIMING_DB=$(ECO_DB) RING_TIMING_LIBS="$$libs" \
	  RING_TIMING_SPEF=$(ECO_CHECKS)/check_clock_tree.spef RING_TIMING_EXTRACT_DEF= RING_TIMING_REFERENCES= \
	  RING_TIMING_OUT=$(ECO_CHECKS)/ring_arrivals_$$corner.txt \
	  $(PNR_RUN) scripts/ring_timing.tcl > $(ECO_CHECKS)/ring_arrivals_$$corner.log 2>&1 || status=1; \
	  grep '^ring_clk leaf\| ungated\|^PASS\|^FAIL\|^Error' $(ECO_CHECKS)/ring_arrivals_$$corner.log; \
	  grep -q '^PASS' $(ECO_CHECKS)/ring_arrivals_$$corner.log || status=1; \
	done; exit $$status

# THRESHOLD SHARE
eco-check-vt: $(ECO_DB)
	@echo threshold voltage share of $(ECO_DEF)
	@python3 scripts/check_vt.py $(ECO_DEF)

# EQUIVALENCE
# The ECO layout's netlist against the patched RTL, guided by the stages of the patched RTL's synthesis. A used
# spare flop keeps its spare name in the layout, so a copy of the netlist gives it the name of the register that
# its output net carries (scripts/eco_register_names.py), and equivalence pairs it by name like every other
# register. The base's target runs with these paths, so that the check's commands stay in one place. Its inputs
# are made by this make, and the inner make is told not to remake them, because make hands no -o file down.
ECO_EQUIV_STAGES ?= $(ECO_SYNTH_BUILD)/stages
ECO_EQUIV_NETLIST = $(ECO_VERIFY)/final_functional_named.v
$(ECO_EQUIV_NETLIST): $(ECO_FINAL_FUNCTIONAL) $(ECO_NETLIST) $(ECO_SPARES_USED) scripts/eco_register_names.py
	@python3 scripts/eco_register_names.py $(ECO_SPARES_USED) $(ECO_NETLIST) $(ECO_FINAL_FUNCTIONAL) $@.tmp
	@mv $@.tmp $@

eco-equiv: $(ECO_EQUIV_NETLIST) $(ECO_NETLIST) $(ECO_RTL_SOURCES)
	@$(MAKE) --no-print-directory -o $(ECO_EQUIV_NETLIST) -o $(ECO_NETLIST) equiv EQUIV_DIR=$(ECO_VERIFY)/equiv \
	  EQUIV_NETLIST=$(ECO_EQUIV_NETLIST) EQUIV_SYNTH=$(ECO_NETLIST) EQUIV_STAGES=$(ECO_EQUIV_STAGES) \
	  EQUIV_RTL_SOURCES="$(ECO_RTL_SOURCES)" \
	  EQUIV_RTL_INCLUDES="$(patsubst $(RTL_DIR)%,$(ECO_RTL_DIR)%,$(RTL_INCLUDES))"

# INSTANCE LEDGER
# Instance names of the ECO layout are the base's, so the base's synthesized netlist tells synthesized logic
# from the layout's own cells. The ledger puts every spare kit cell in the spare class by name, used or not, so
# the logic count stays the base's. The used ones are counted from the ECO's list, and each must be in the layout.
ECO_LEDGER_NETLIST ?= $(FLOW_BUILD)/synth.v
eco-ledger: $(ECO_DB)
	@mkdir -p $(ECO_CHECKS)
	@echo instance ledger of $(ECO_DB)
	@LEDGER_DB=$(ECO_DB) LEDGER_NETLIST=$(ECO_LEDGER_NETLIST) LEDGER_REPORT=$(ECO_CHECKS)/ledger.rst \
	$(PNR_RUN) scripts/instance_ledger.tcl > $(ECO_CHECKS)/ledger.log 2>&1; status=$$?; \
	sed -n '/^class\|^PASS\|^FAIL\|^  /,$$p' $(ECO_CHECKS)/ledger.log; \
	grep -q '^PASS' $(ECO_CHECKS)/ledger.log || status=1; \
	if [ ! -f $(ECO_SPARES_USED) ]; then echo "FAIL: the list of used spares $(ECO_SPARES_USED) is missing"; exit 1; fi; \
	used=$$(awk '!/^#/ && NF >= 3 {print $$3}' $(ECO_SPARES_USED) | sort -u); \
	missing=$$(for name in $$used; do grep -q "^ *- $$name " $(ECO_DEF) || echo $$name; done); \
	echo "used spare cells: $$(echo $$used | wc -w) of the spare class, in $(ECO_SPARES_USED) ($$(echo $$used))"; \
	if [ -n "$$missing" ]; then echo "FAIL: used spares not in $(ECO_DEF): $$missing"; status=1; fi; \
	exit $$status

# HAND-OFF VIEWS
# The views of flow/flow.mk from the ECO layout, by the same scripts, with the port budget check and the
# hand-off check. The parasitics are an extraction of the ECO's DEF as the flow extracts (flow/parasitics.tcl).
# Pins and obstructions stay in the base layers, so the abstract must equal release 1.3's byte for byte.
ECO_BASE_LEF ?= $(HANDOFF_DIR)/$(TOP).lef
ECO_HANDOFF_VIEWS = $(addprefix $(ECO_HANDOFF_DIR)/$(TOP),.gds .lef .v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(ECO_HANDOFF_DIR)/$(TOP)_$(corner),.lib .spef)) \
  $(foreach mode,$(HANDOFF_MODES),$(ECO_HANDOFF_DIR)/$(TOP)_$(mode).sdc)

$(ECO_HANDOFF_DIR)/$(TOP).gds: $(ECO_DB)
	@mkdir -p $(dir $@)
	@cp $(ECO_FLOW)/final.gds $@

$(ECO_HANDOFF_DIR)/$(TOP).lef $(ECO_HANDOFF_DIR)/$(TOP).v &: $(ECO_DB) $(INTERFACE_DOC) $(HANDOFF_SCRIPTS)
	@mkdir -p $(ECO_HANDOFF_DIR) $(ECO_CHECKS)
	@echo abstract and netlist of $(ECO_DB)
	@HANDOFF_VIEW=layout DATABASE=$(ECO_DB) HANDOFF_LEF=$(ECO_HANDOFF_DIR)/$(TOP).lef \
	HANDOFF_NETLIST=$(ECO_HANDOFF_DIR)/$(TOP).v $(PNR_RUN) flow/handoff.tcl > $(ECO_CHECKS)/handoff_layout.log 2>&1 \
	|| { tail -20 $(ECO_CHECKS)/handoff_layout.log; rm -f $(ECO_HANDOFF_DIR)/$(TOP).lef $(ECO_HANDOFF_DIR)/$(TOP).v; exit 1; }

$(ECO_CHECKS)/final.spef: $(ECO_DB) flow/extract.tcl
	@mkdir -p $(dir $@)
	@echo extraction of $(ECO_DEF)
	@EXTRACT_DEF=$(ECO_DEF) EXTRACT_SPEF=$@.tmp openroad -no_init -no_splash -threads $(THREADS) -exit flow/extract.tcl \
	> $(ECO_CHECKS)/final.extract.log 2>&1 || { tail -20 $(ECO_CHECKS)/final.extract.log; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

$(ECO_HANDOFF_DIR)/$(TOP)_%.spef: $(ECO_CHECKS)/final.spef
	@mkdir -p $(dir $@)
	@cp $< $@

$(ECO_CHECKS)/handoff_model.sdc: $(FUNC_SDC)
	@mkdir -p $(dir $@)
	@sed '/^set_driving_cell/d' $< > $@

$(ECO_HANDOFF_DIR)/$(TOP)_%.lib: $(ECO_DB) $(ECO_HANDOFF_DIR)/$(TOP)_%.spef $(ECO_CHECKS)/handoff_model.sdc \
  $(HANDOFF_SCRIPTS) scripts/compare_model.py
	@echo timing model of $(TOP) at $* from $(ECO_DB)
	@HANDOFF_VIEW=timing DATABASE=$(ECO_DB) HANDOFF_LIBS="$(handoff_libs_$*)" TIMING_CORNER=$(HANDOFF_CORNER_$*) \
	HANDOFF_SDC=$(ECO_CHECKS)/handoff_model.sdc HANDOFF_SPEF=$(ECO_HANDOFF_DIR)/$(TOP)_$*.spef \
	HANDOFF_LIB=$@.tmp HANDOFF_LIB_NAME=$(TOP)_$* HANDOFF_FLAT=$(ECO_CHECKS)/handoff_$*_flat.tsv \
	$(PNR_RUN) flow/handoff.tcl > $(ECO_CHECKS)/handoff_$*.log 2>&1 \
	|| { tail -20 $(ECO_CHECKS)/handoff_$*.log; rm -f $@.tmp $@; exit 1; }
	@python3 scripts/compare_model.py $@.tmp $(ECO_CHECKS)/handoff_$*_flat.tsv \
	  --tolerance $(HANDOFF_MODEL_TOLERANCE) --report $(ECO_CHECKS)/handoff_$*_model.rpt \
	  > $(ECO_CHECKS)/handoff_$*_model.log 2>&1 || { sed -n '/^FAIL/,$$p' $(ECO_CHECKS)/handoff_$*_model.log \
	  | grep . || tail -5 $(ECO_CHECKS)/handoff_$*_model.log; rm -f $@.tmp $@; exit 1; }
	@mv $@.tmp $@

$(ECO_HANDOFF_DIR)/$(TOP)_%.sdc: $(ECO_DB) $(ECO_HANDOFF_DIR)/$(TOP)_ss.spef $(ECO_HANDOFF_DIR)/$(TOP)_ff.spef \
  $(FUNC_SDC) $(SCAN_SDC) $(HANDOFF_SCRIPTS)
	@echo constraints of $(TOP) in mode $* from $(ECO_DB)
	@HANDOFF_VIEW=constraints HANDOFF_SIDE=max HANDOFF_LIBS="$(handoff_libs_ss)" DATABASE=$(ECO_DB) \
	HANDOFF_MODE_SDC=$(handoff_sdc_$*) HANDOFF_PARASITICS=$(ECO_HANDOFF_DIR)/$(TOP)_ss.spef HANDOFF_SDC=$@.max \
	$(PNR_RUN) flow/handoff.tcl > $(ECO_CHECKS)/handoff_$*_sdc_ss.log 2>&1 \
	|| { tail -20 $(ECO_CHECKS)/handoff_$*_sdc_ss.log; rm -f $@.max $@; exit 1; }
	@HANDOFF_VIEW=constraints HANDOFF_SIDE=min HANDOFF_LIBS="$(handoff_libs_ff)" DATABASE=$(ECO_DB) \
	HANDOFF_MODE_SDC=$(handoff_sdc_$*) HANDOFF_PARASITICS=$(ECO_HANDOFF_DIR)/$(TOP)_ff.spef HANDOFF_SDC_BASE=$@.max \
	HANDOFF_SDC=$@ $(PNR_RUN) flow/handoff.tcl > $(ECO_CHECKS)/handoff_$*_sdc_ff.log 2>&1 \
	|| { tail -20 $(ECO_CHECKS)/handoff_$*_sdc_ff.log; rm -f $@.max $@; exit 1; }
	@rm -f $@.max

# Port budgets: each mode's written file against its own constraints, on the hand-off netlist and SPEF.
ECO_PORT_SLACKS = $(ECO_CHECKS)/port_slacks
eco_handoff_check_sdc_own = $(handoff_sdc_$(1))
eco_handoff_check_sdc_written = $(ECO_HANDOFF_DIR)/$(TOP)_$(1).sdc

define eco_port_slacks_rule
$(ECO_PORT_SLACKS)/$(1)_$(2)_$(3).tsv: $(ECO_HANDOFF_DIR)/$(TOP).v $(ECO_HANDOFF_DIR)/$(TOP)_$(2).spef \
  $(ECO_HANDOFF_DIR)/$(TOP)_$(1).sdc $(FUNC_SDC) $(SCAN_SDC) $(HANDOFF_SCRIPTS)
	@mkdir -p $(ECO_PORT_SLACKS)
	@HANDOFF_VIEW="port slacks" HANDOFF_LIBS="$(handoff_libs_$(2))" HANDOFF_NETLIST=$(ECO_HANDOFF_DIR)/$(TOP).v \
	HANDOFF_CHECK_SDC=$(call eco_handoff_check_sdc_$(3),$(1)) HANDOFF_PARASITICS=$(ECO_HANDOFF_DIR)/$(TOP)_$(2).spef \
	HANDOFF_SLACKS=$$@.tmp $(PNR_RUN) flow/handoff.tcl > $(ECO_CHECKS)/port_slacks_$(1)_$(2)_$(3).log 2>&1 \
	|| { tail -20 $(ECO_CHECKS)/port_slacks_$(1)_$(2)_$(3).log; rm -f $$@.tmp; exit 1; }
	@mv $$@.tmp $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_BUDGET_CORNERS),$(foreach kind,own written,\
  $(eval $(call eco_port_slacks_rule,$(mode),$(corner),$(kind))))))

$(ECO_CHECKS)/handoff_%_budgets.rpt: scripts/compare_budgets.py \
  $(foreach corner,$(HANDOFF_BUDGET_CORNERS),$(ECO_PORT_SLACKS)/%_$(corner)_own.tsv $(ECO_PORT_SLACKS)/%_$(corner)_written.tsv)
	@echo port budgets of $(TOP) in mode $* from $(ECO_DB)
	@python3 scripts/compare_budgets.py $* $(foreach corner,$(HANDOFF_BUDGET_CORNERS),\
	  $(corner):$(ECO_PORT_SLACKS)/$*_$(corner)_own.tsv:$(ECO_PORT_SLACKS)/$*_$(corner)_written.tsv) \
	  --tolerance $(HANDOFF_BUDGET_TOLERANCE) --report $@.tmp > $(ECO_CHECKS)/handoff_$*_budgets.log 2>&1; \
	  status=$$?; cat $(ECO_CHECKS)/handoff_$*_budgets.log; \
	  if [ $$status -ne 0 ]; then rm -f $@.tmp; exit 1; fi
	@mv $@.tmp $@

eco-handoff: $(ECO_HANDOFF_VIEWS) $(foreach mode,$(HANDOFF_MODES),$(ECO_CHECKS)/handoff_$(mode)_budgets.rpt) $(ECO_BASE_LEF)
	@echo hand-off check of $(TOP) from $(ECO_DB)
	@DATABASE=$(ECO_DB) HANDOFF_DIR=$(ECO_HANDOFF_DIR) $(PNR_RUN) scripts/check_handoff.tcl \
	> $(ECO_CHECKS)/check_handoff.log 2>&1; status=$$?; \
	sed -n '/^abstract\|^pin order\|^constraints\|^netlist\|^parasitics\|^PASS\|^FAIL\|^Error\|^  /p' \
	  $(ECO_CHECKS)/check_handoff.log; \
	if [ ! -f $(ECO_BASE_LEF) ]; then echo "FAIL: the base's abstract $(ECO_BASE_LEF) is missing (make handoff)"; exit 1; fi; \
	if cmp -s $(ECO_HANDOFF_DIR)/$(TOP).lef $(ECO_BASE_LEF); then \
	  echo "abstract: equal to the base's $(ECO_BASE_LEF), pins and pin order included"; \
	else \
	  echo "FAIL: the abstract differs from the base's $(ECO_BASE_LEF):"; \
	  diff $(ECO_BASE_LEF) $(ECO_HANDOFF_DIR)/$(TOP).lef | head -10; status=1; \
	fi; exit $$status

# SRAM CORNER MARGIN
# The base's analysis on the ECO layout, against the ECO sign-off run of the same layout.
eco-sram-margin: $(ECO_DB)
	@cmp -s $(ECO_DEF) $(ECO_SIGNOFF_DIR)/layout/final.def || \
	  { echo "FAIL: $(ECO_SIGNOFF_DIR) holds no sign-off run of $(ECO_DEF)"; exit 1; }
	@$(MAKE) --no-print-directory sram-margin SRAM_MARGIN_BUILD=$(ECO_CHECKS)/sram_margin SRAM_MARGIN_DB=$(ECO_DB) \
	  PARASITICS_DIR=$(ECO_SIGNOFF_DIR)/parasitics

# RING CLOCK TIMING
# Every ring_clk endpoint of a database, setup at SS and hold at FF, one corner a session. The parasitics are
# sign-off's where RING_TIMING_SIGNOFF_DIR holds a run of the same DEF, else an extraction of that DEF. For the
# base before the ECO: RING_TIMING_DB=$(BASE_DB) RING_TIMING_SIGNOFF_DIR=$(SIGNOFF_DIR).
RING_TIMING_DB ?= $(ECO_DB)
RING_TIMING_DEF ?= $(basename $(RING_TIMING_DB)).def
RING_TIMING_SIGNOFF_DIR ?= $(ECO_SIGNOFF_DIR)
RING_TIMING_NAME ?= $(basename $(notdir $(RING_TIMING_DB)))
ring_timing_libs_SS = $(SLOW_LIBS)
ring_timing_libs_FF = $(FAST_LIBS)

eco-ring-timing:
	@mkdir -p $(ECO_CHECKS)
	@test -f $(RING_TIMING_DB) || { echo "FAIL: $(RING_TIMING_DB) is missing"; exit 1; }
	@if cmp -s $(RING_TIMING_DEF) $(RING_TIMING_SIGNOFF_DIR)/layout/final.def; then \
	  echo "ring_clk timing of $(RING_TIMING_DB) on sign-off's parasitics in $(RING_TIMING_SIGNOFF_DIR)"; \
	else \
	  echo "ring_clk timing of $(RING_TIMING_DB) on an extraction of $(RING_TIMING_DEF)"; \
	  rm -f $(ECO_CHECKS)/ring_timing_$(RING_TIMING_NAME).spef; \
	fi
	@status=0; for corner in SS FF; do \
	  if cmp -s $(RING_TIMING_DEF) $(RING_TIMING_SIGNOFF_DIR)/layout/final.def; then \
	    spef=$(RING_TIMING_SIGNOFF_DIR)/parasitics/$$corner.spef; \
	    references=$(RING_TIMING_SIGNOFF_DIR)/timing/func/$$corner/effective.sdc; extract=; \
	  else \
	    spef=$(ECO_CHECKS)/ring_timing_$(RING_TIMING_NAME).spef; references=; extract=$(RING_TIMING_DEF); \
	  fi; \
	  if [ $$corner = SS ]; then libs="$(ring_timing_libs_SS)"; else libs="$(ring_timing_libs_FF)"; fi; \
	  RING_TIMING_VIEW=paths RING_TIMING_CORNER=$$corner RING_TIMING_DB=$(RING_TIMING_DB) RING_TIMING_LIBS="$$libs" \
	  RING_TIMING_SPEF=$$spef RING_TIMING_EXTRACT_DEF=$$extract RING_TIMING_REFERENCES=$$references \
	  RING_TIMING_OUT=$(ECO_CHECKS)/ring_timing_$(RING_TIMING_NAME)_$$corner.txt \
	  $(PNR_RUN) scripts/ring_timing.tcl > $(ECO_CHECKS)/ring_timing_$(RING_TIMING_NAME)_$$corner.log 2>&1 || status=1; \
	  sed -n '/^ring_clk at/,$${/ registers  .* from /!p}' $(ECO_CHECKS)/ring_timing_$(RING_TIMING_NAME)_$$corner.log; \
	  grep '^Error' $(ECO_CHECKS)/ring_timing_$(RING_TIMING_NAME)_$$corner.log; \
	  grep -q '^PASS' $(ECO_CHECKS)/ring_timing_$(RING_TIMING_NAME)_$$corner.log || status=1; \
	done; exit $$status
