# METAL-ONLY ECO
# Release 1.4 adds STATUS.overrun on release 1.3's layout of each grade, in the metal layers alone, with the
# base's spare cells. The base's sources stay as they are: the RTL, model and bench changes are patches that
# are applied to copies here, and the layout change is a script on the base database.
ECO_BUILD ?= $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_RTL_DIR = $(ECO_SRC)/rtl
ECO_RTL_SOURCES = $(patsubst $(RTL_DIR)/%,$(ECO_RTL_DIR)/%,$(RTL_SOURCES))
ECO_SOURCES = $(ECO_SRC)/sources.key
ECO_SYNTH_BUILD = $(ECO_BUILD)/synth
ECO_NETLIST = $(ECO_SYNTH_BUILD)/synth.v
ECO_FLOW = $(ECO_BUILD)/flow
ECO_CONFIG = $(basename $(CONFIG))_eco.toml
ECO_SIGNOFF_DIR = build/signoff/$(basename $(notdir $(ECO_CONFIG)))
BASE_DB = $(BASE_DIR)/$(BASE_NAME).odb
BASE_DEF = $(BASE_DIR)/$(BASE_NAME).def
ECO_SPARES_USED = eco/spares_used_$(GRADE).txt

# ECO LAYOUT
# The base is rebuilt and judged against its hashes first (make base). The stage finds its taps by function,
# connects the spares and reroutes the touched nets; the finish stage of the flow then checks and extracts the
# result and the GDS is merged as for the base.
ECO_TAPS = $(ECO_FLOW)/taps.txt
ECO_SCRIPT ?= eco/overrun.tcl
ECO_LAYOUT_KEY_FILES = $(BASE_DB) $(BASE_DEF) $(ECO_SCRIPT) eco/find_taps.py $(FUNC_SDC) $(CORNER_SCRIPTS) $(FAST_LIBS)
ECO_REPORTS = $(ECO_FLOW)/reports

.PHONY: eco-layout eco-spares-record
eco-layout: base
	@$(MAKE) --no-print-directory $(ECO_FLOW)/final.gds

$(ECO_FLOW)/overrun.key: FORCE
	@test -f $(BASE_DB) -a -f $(BASE_DEF) || { echo "FAIL: no ECO base in $(BASE_DIR); run make base"; exit 1; }
	@cd $(BASE_DIR) && sha256sum --check --strict --quiet $(CURDIR)/$(BASE_HASHES) || \
	  { echo "FAIL: the ECO base differs from $(BASE_HASHES), so the ECO cannot start"; exit 1; }
	$(call stage_key,$(ECO_LAYOUT_KEY_FILES),$(PNR_DONT_USE) $(THREADS) $(SLOW_LIBS))

$(ECO_TAPS): $(ECO_FLOW)/overrun.key
	@mkdir -p $(ECO_REPORTS) $(ECO_FLOW)/logs
	@python3 eco/find_taps.py --def $(BASE_DEF) --out $@.tmp $(call corner_libs,SS) > $(ECO_FLOW)/logs/taps.log 2>&1 || \
	  { tail -5 $(ECO_FLOW)/logs/taps.log; exit 1; }
	@mv $@.tmp $@

$(ECO_FLOW)/overrun.odb: $(ECO_FLOW)/overrun.key $(ECO_TAPS)
	@echo layout stage overrun on $(BASE_NAME)
	@DATABASE=$(BASE_DB) ECO_TAPS=$(ECO_TAPS) ECO_SPARES_OUT=$(ECO_FLOW)/spares_used.txt STAGE_REPORTS=$(ECO_REPORTS) \
	STAGE_DB=$(ECO_FLOW)/overrun.odb.tmp STAGE_DEF=$(ECO_FLOW)/overrun.def.tmp \
	$(PNR_RUN) $(ECO_SCRIPT) > $(ECO_FLOW)/logs/overrun.log 2>&1 || { tail -30 $(ECO_FLOW)/logs/overrun.log; exit 1; }
	@mv $(ECO_FLOW)/overrun.def.tmp $(ECO_FLOW)/overrun.def
	@mv $(ECO_FLOW)/overrun.odb.tmp $(ECO_FLOW)/overrun.odb
	@cmp -s $(ECO_FLOW)/spares_used.txt $(ECO_SPARES_USED) || \
	  echo "NOTE: $(ECO_SPARES_USED) differs from the spares that the stage used; make eco-spares-record writes it"

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/overrun.odb flow/finish.tcl
	@echo layout stage finish on the ECO
	@DATABASE=$(ECO_FLOW)/overrun.odb STAGE_REPORTS=$(ECO_REPORTS) \
	STAGE_DB=$(ECO_FLOW)/final.odb.tmp STAGE_DEF=$(ECO_FLOW)/final.def.tmp \
	$(PNR_RUN) flow/finish.tcl > $(ECO_FLOW)/logs/finish.log 2>&1 || { tail -30 $(ECO_FLOW)/logs/finish.log; exit 1; }
	@mv $(ECO_FLOW)/final.def.tmp $(ECO_FLOW)/final.def
	@mv $(ECO_FLOW)/final.odb.tmp $(ECO_FLOW)/final.odb

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(ECO_FLOW)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --reference-dir $(ECO_FLOW) > $(ECO_FLOW)/logs/klayout_tech.log 2>&1
	@echo GDS of the ECO
	@GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(ECO_FLOW)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(ECO_FLOW)/final.tmp.gds \
	  -rd tech_file=$(ECO_FLOW)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_FLOW)/logs/gds.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/gds.log; exit 1; }
	@mv $(ECO_FLOW)/final.tmp.gds $@

eco-spares-record: $(ECO_FLOW)/overrun.odb
	@cp $(ECO_FLOW)/spares_used.txt $(ECO_SPARES_USED)
	@cat $(ECO_SPARES_USED)

# SYNTHESIS OF THE PATCHED RTL
# The unchanged synthesis script on the patched copy. Sign-off's equivalence compares the ECO layout's netlist
# with this netlist, so it stands for the new function; the layout itself is never built from it.
ECO_SYNTH_KEY_FILES = $(ECO_RTL_SOURCES) $(FUNC_SDC) $(SYNTH_SCRIPT) $(SLOW_LIBS)
$(ECO_SYNTH_BUILD)/synth.key: $(ECO_SOURCES) FORCE
	$(call stage_key,$(ECO_SYNTH_KEY_FILES),$(TOP) $(DONT_USE) $(SYNTH_EFFORT))

$(ECO_NETLIST): $(ECO_SYNTH_BUILD)/synth.key
	@mkdir -p $(ECO_SYNTH_BUILD)/reports
	@rm -rf $(ECO_SYNTH_BUILD)/stages
	@echo synthesis of the patched RTL
	@SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_SOURCES="$(ECO_RTL_SOURCES)" SYNTH_INCLUDES="$(ECO_RTL_DIR)" SYNTH_SDC="$(FUNC_SDC)" SDC_SOURCE_DIR=/opt/signoff \
	SYNTH_STAGES=$(ECO_SYNTH_BUILD)/stages SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(ECO_SYNTH_BUILD)/reports \
	SYNTH_SYNCHRONIZERS=$(ECO_SYNTH_BUILD)/synchronizers.txt \
	$(SYNTH_RUN) > $(ECO_SYNTH_BUILD)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_BUILD)/synth.log; exit 1; }
	@mv $@.tmp $@

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# PICTURES
# The ECO's new wires around the used spares, and the whole layout as for the base.
ECO_PICTURE = $(ECO_FLOW)/reports/eco_wires.png
.PHONY: eco-picture
eco-picture: $(ECO_FLOW)/final.gds
	@python3 scripts/eco_picture.py $(ECO_FLOW)/final.def $(ECO_FLOW)/spares_used.txt $(ECO_PICTURE) \
	  $(CELL_LEFS) $(MACRO_LEFS)
	@$(KLAYOUT) -zz -rd gds=$(ECO_FLOW)/final.gds -rd png=$(ECO_FLOW)/reports/layout.png -rd width=1200 -rd height=600 \
	  -r scripts/layout_picture.py > $(ECO_FLOW)/logs/picture.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/picture.log; exit 1; }
	@python3 scripts/unit_picture.py $(ECO_FLOW)/final.def $(ECO_FLOW)/reports/units.png $(CELL_LEFS) $(MACRO_LEFS)
