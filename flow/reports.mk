.PHONY: ledger macro-paths parasitics-compare power-split

# INSTANCE LEDGER
# Every instance of a routed database in one class, from its masters, connectivity and the synthesized netlist.
LEDGER_DB ?= $(FLOW_BUILD)/final.odb
LEDGER_NETLIST ?= $(FLOW_BUILD)/synth.v
LEDGER_REPORT ?= $(FLOW_BUILD)/reports/ledger.rst
ledger:
	@mkdir -p $(dir $(LEDGER_REPORT)) $(FLOW_BUILD)/logs
	@echo instance ledger of $(LEDGER_DB)
	@LEDGER_DB=$(LEDGER_DB) LEDGER_NETLIST=$(LEDGER_NETLIST) LEDGER_REPORT=$(LEDGER_REPORT) \
	$(PNR_RUN) scripts/instance_ledger.tcl > $(FLOW_BUILD)/logs/ledger.log 2>&1; status=$$?; \
	sed -n '/^class\|^PASS\|^FAIL\|^  /,$$p' $(FLOW_BUILD)/logs/ledger.log; \
	grep -q '^PASS' $(FLOW_BUILD)/logs/ledger.log || status=1; exit $$status

# MACRO PATHS
# Setup at SS and hold at FF, one corner a session, on the sign-off run's extracted parasitics.
MACRO_PATHS_DB ?= $(FLOW_BUILD)/final.odb
PARASITICS_DIR ?= $(SIGNOFF_DIR)/parasitics
SETUP_SPEF ?= $(PARASITICS_DIR)/SS.spef
HOLD_SPEF ?= $(PARASITICS_DIR)/FF.spef
MACRO_PATHS_REPORT ?= $(FLOW_BUILD)/reports/macro_paths.txt
macro_paths_libs_setup = $(SLOW_LIBS)
macro_paths_libs_hold = $(FAST_LIBS)
macro_paths_spef_setup = $(SETUP_SPEF)
macro_paths_spef_hold = $(HOLD_SPEF)
SIGNOFF_TIMING_DIR ?= $(SIGNOFF_DIR)/timing/func
macro_paths_signoff_setup = $(SIGNOFF_TIMING_DIR)/SS/setup.rpt
macro_paths_signoff_hold = $(SIGNOFF_TIMING_DIR)/FF/hold.rpt
macro_paths_corner_setup = SS
macro_paths_corner_hold = FF

$(FLOW_BUILD)/reports/macro_paths_%.txt: FORCE
	@mkdir -p $(dir $@) $(FLOW_BUILD)/logs
	@echo $* paths through macros of $(MACRO_PATHS_DB)
	@MACRO_PATHS_DB=$(MACRO_PATHS_DB) MACRO_PATHS_CHECK=$* MACRO_PATHS_LIBS="$(macro_paths_libs_$*)" TIMING_CORNER=$(macro_paths_corner_$*) \
	MACRO_PATHS_SPEF=$(macro_paths_spef_$*) MACRO_PATHS_SIGNOFF=$(macro_paths_signoff_$*) MACRO_PATHS_OUT=$@ \
	$(PNR_RUN) scripts/macro_paths.tcl > $(FLOW_BUILD)/logs/macro_paths_$*.log 2>&1; \
	grep '^PASS' $(FLOW_BUILD)/logs/macro_paths_$*.log && exit 0; \
	grep '^FAIL\|^Error' $(FLOW_BUILD)/logs/macro_paths_$*.log || tail -5 $(FLOW_BUILD)/logs/macro_paths_$*.log; \
	rm -f $@ $(MACRO_PATHS_REPORT); exit 1

macro-paths: $(FLOW_BUILD)/reports/macro_paths_setup.txt $(FLOW_BUILD)/reports/macro_paths_hold.txt
	@cat $^ > $(MACRO_PATHS_REPORT)
	@cat $(MACRO_PATHS_REPORT)

# SRAM CORNER MARGIN
# The SRAM models have a typical view only. Each corner's session scales their delays and checks by what the kit's
# SRAM-threshold and LVT cells move at that corner, and finds the largest scale that the SRAM paths absorb.
.PHONY: sram-margin
SRAM_MARGIN_BUILD ?= $(FLOW_BUILD)
SRAM_MARGIN_DB ?= $(FLOW_BUILD)/final.odb
SRAM_MARGIN_REPORT ?= $(SRAM_MARGIN_BUILD)/reports/sram_margin.txt
SRAM_SCALES = $(SRAM_MARGIN_BUILD)/reports/sram_scales.txt
SRAM_MARGIN_SIGNOFF_DIR ?= $(dir $(patsubst %/,%,$(PARASITICS_DIR)))timing/func
sram_margin_libs_SS = $(SLOW_LIBS)
sram_margin_libs_FF = $(FAST_LIBS)
sram_margin_signoff_SS = $(SRAM_MARGIN_SIGNOFF_DIR)/SS/setup.rpt
sram_margin_signoff_FF = $(SRAM_MARGIN_SIGNOFF_DIR)/FF/hold.rpt
sram_scale = $$(sed -n 's/^scale $(1) $(2) //p' $(SRAM_SCALES))

$(SRAM_SCALES): FORCE
	@mkdir -p $(dir $@) $(SRAM_MARGIN_BUILD)/logs
	@python3 scripts/sram_scales.py > $(SRAM_MARGIN_BUILD)/logs/sram_scales.log 2>&1; status=$$?; \
	grep '^scale\|^FAIL' $(SRAM_MARGIN_BUILD)/logs/sram_scales.log || tail -3 $(SRAM_MARGIN_BUILD)/logs/sram_scales.log; \
	if [ $$status -eq 0 ]; then cp $(SRAM_MARGIN_BUILD)/logs/sram_scales.log $@; else rm -f $@; fi; exit $$status

$(SRAM_MARGIN_BUILD)/reports/sram_margin_%.txt: $(SRAM_SCALES) FORCE
	@echo SRAM margin at $* of $(SRAM_MARGIN_DB)
	@SRAM_MARGIN_DB=$(SRAM_MARGIN_DB) SRAM_MARGIN_CORNER=$* TIMING_CORNER=$* SRAM_MARGIN_LIBS="$(sram_margin_libs_$*)" \
	SRAM_MARGIN_SPEF=$(PARASITICS_DIR)/$*.spef SRAM_MARGIN_SIGNOFF=$(sram_margin_signoff_$*) SRAM_MARGIN_OUT=$@ \
	SRAM_SCALE_SS_SRAM=$(call sram_scale,SS,sram) SRAM_SCALE_SS_LVT=$(call sram_scale,SS,lvt) \
	SRAM_SCALE_FF_SRAM=$(call sram_scale,FF,sram) SRAM_SCALE_FF_LVT=$(call sram_scale,FF,lvt) \
	$(PNR_RUN) scripts/sram_margin.tcl > $(SRAM_MARGIN_BUILD)/logs/sram_margin_$*.log 2>&1; \
	grep '^PASS' $(SRAM_MARGIN_BUILD)/logs/sram_margin_$*.log && { rm -f $@.failed; exit 0; }; \
	grep '^FAIL\|^Error' $(SRAM_MARGIN_BUILD)/logs/sram_margin_$*.log || tail -5 $(SRAM_MARGIN_BUILD)/logs/sram_margin_$*.log; \
	if [ -f $@ ]; then mv $@ $@.failed; fi; rm -f $(SRAM_MARGIN_REPORT); exit 1

sram-margin: $(SRAM_MARGIN_BUILD)/reports/sram_margin_SS.txt $(SRAM_MARGIN_BUILD)/reports/sram_margin_FF.txt
	@{ sed -n '/^point\|^scale/p' $(SRAM_SCALES); echo; cat $(SRAM_MARGIN_BUILD)/reports/sram_margin_SS.txt; echo; \
	cat $(SRAM_MARGIN_BUILD)/reports/sram_margin_FF.txt; } > $(SRAM_MARGIN_REPORT)
	@cat $(SRAM_MARGIN_REPORT)

# HAND-OFF PARASITICS AGAINST SIGN-OFF
# Each corner's hand-off SPEF against the sign-off run's parasitics of the same layout, net by net.
SIGNOFF_CORNER_ss = SS
SIGNOFF_CORNER_tt = TT
SIGNOFF_CORNER_ff = FF
$(FLOW_BUILD)/reports/spef_compare_%.txt: FORCE
	@mkdir -p $(dir $@)
	@echo hand-off parasitics at $* against sign-off
	@python3 scripts/compare_spef.py $(HANDOFF_DIR)/$(TOP)_$*.spef $(PARASITICS_DIR)/$(SIGNOFF_CORNER_$*).spef \
	  --first-name hand-off --second-name sign-off --report $@.tmp > $(FLOW_BUILD)/logs/spef_compare_$*.log 2>&1; \
	status=$$?; sed -n '/^total\|^capacitance\|^resistance\|^PASS\|^FAIL/p' $(FLOW_BUILD)/logs/spef_compare_$*.log; \
	if [ $$status -eq 0 ]; then mv $@.tmp $@; else tail -3 $(FLOW_BUILD)/logs/spef_compare_$*.log; rm -f $@.tmp; fi; \
	exit $$status

parasitics-compare: $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_BUILD)/reports/spef_compare_$(corner).txt)

# POWER BY CLASS
# Sign-off's workload power of each instance, by class and threshold voltage. Sign-off adds the SRAMs' locked
# powers of the grade to these instances.
.PHONY: power-split
power-split:
	@python3 scripts/power_split.py $(SIGNOFF_DIR)/power/instances.tsv | tee $(FLOW_BUILD)/reports/power_split.txt

# RING CLOCK LEAVES
# The ring_clk arrivals at every ring register of the final layout, late at SS and early at FF, by leaf net, on
# the final stage's extraction. Every register of the ring node and its reset controller must hang on a ring_clk
# leaf, and no other register but a spare flop.
.PHONY: check-ring-leaves ring-timing
ring_timing_libs_SS = $(SLOW_LIBS)
ring_timing_libs_FF = $(FAST_LIBS)

$(FLOW_BUILD)/reports/ring_leaves_%.txt: $(FLOW_BUILD)/final.odb FORCE
	@mkdir -p $(dir $@) $(FLOW_BUILD)/logs
	@echo ring_clk leaves at $* of $(FLOW_BUILD)/final.def
	@RING_TIMING_VIEW=arrivals RING_TIMING_CORNER=$* RING_TIMING_DB=$(FLOW_BUILD)/final.odb \
	RING_TIMING_LIBS="$(ring_timing_libs_$*)" RING_TIMING_SPEF=$(FLOW_BUILD)/final.spef RING_TIMING_REFERENCES= \
	RING_TIMING_OUT=$@ $(PNR_RUN) scripts/ring_timing.tcl > $(FLOW_BUILD)/logs/ring_leaves_$*.log 2>&1; status=$$?; \
	grep '^ring_clk leaf\|^ring_clk registers\| ungated\|^PASS\|^FAIL\|^Error' $(FLOW_BUILD)/logs/ring_leaves_$*.log; \
	grep -q '^PASS' $(FLOW_BUILD)/logs/ring_leaves_$*.log || status=1; \
	if [ $$status -ne 0 ]; then rm -f $@; fi; exit $$status

check-ring-leaves: $(FLOW_BUILD)/reports/ring_leaves_SS.txt $(FLOW_BUILD)/reports/ring_leaves_FF.txt

# RING CLOCK TIMING
# Setup at SS and hold at FF of every ring_clk endpoint of the final layout, one corner a session, with the leaf
# arrivals. The parasitics are sign-off's where RING_TIMING_SIGNOFF_DIR holds a run of the same DEF, and the ring
# port budgets then count from sign-off's reference pins. A layout that sign-off has not seen is timed on the
# final stage's extraction.
RING_TIMING_SIGNOFF_DIR ?= $(SIGNOFF_DIR)

$(FLOW_BUILD)/reports/ring_timing_%.txt: $(FLOW_BUILD)/final.odb FORCE
	@mkdir -p $(dir $@) $(FLOW_BUILD)/logs
	@spef=$(RING_TIMING_SIGNOFF_DIR)/parasitics/$*.spef; \
	references=$(RING_TIMING_SIGNOFF_DIR)/timing/func/$*/effective.sdc; \
	if cmp -s $(FLOW_BUILD)/final.def $(RING_TIMING_SIGNOFF_DIR)/layout/final.def && [ -f $$spef -a -f $$references ]; then \
	  echo "ring_clk timing of $(FLOW_BUILD)/final.def on sign-off's parasitics in $(RING_TIMING_SIGNOFF_DIR)"; \
	else \
	  spef=$(FLOW_BUILD)/final.spef; references=; \
	  echo "ring_clk timing of $(FLOW_BUILD)/final.def on the final stage's extraction (no sign-off run of it)"; \
	fi; \
	RING_TIMING_VIEW=paths RING_TIMING_CORNER=$* RING_TIMING_DB=$(FLOW_BUILD)/final.odb \
	RING_TIMING_LIBS="$(ring_timing_libs_$*)" RING_TIMING_SPEF=$$spef RING_TIMING_REFERENCES=$$references \
	RING_TIMING_OUT=$@ $(PNR_RUN) scripts/ring_timing.tcl > $(FLOW_BUILD)/logs/ring_timing_$*.log 2>&1; status=$$?; \
	sed -n '/^ring_clk at/,$${/^  [^ ]*  *gated/!p}' $(FLOW_BUILD)/logs/ring_timing_$*.log; \
	grep '^Error' $(FLOW_BUILD)/logs/ring_timing_$*.log; \
	grep -q '^PASS' $(FLOW_BUILD)/logs/ring_timing_$*.log || status=1; \
	if [ $$status -ne 0 ]; then rm -f $@; fi; exit $$status

ring-timing: $(FLOW_BUILD)/reports/ring_timing_SS.txt $(FLOW_BUILD)/reports/ring_timing_FF.txt
