include flow/grade.mk tools/tools.mk flow/flow.mk tools/verify.mk flow/reports.mk
include eco/eco.mk $(filter-out eco/eco.mk,$(sort $(wildcard eco/*.mk)))

SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=

.PHONY: all ci ci-grade bench eco-bench signoff signoff-base signoff-early check-vt layout-image unit-picture help

all: place

help:
	@echo "make ci          what CI runs: lock, design, bench, coverage and mutant checks, the flow through placement,"
	@echo "                 its floorplan and rule checks, equivalence, early sign-off and own checks, for both grades"
	@echo "GRADE=1200       any target for the 1.2 GHz grade, into build/1200 (default GRADE=1100, into build)"
	@echo "make place       synthesis, floorplan, scan and placement into $(FLOW_BUILD)"
	@echo "make signoff     release 1.4: the base rebuilt and judged, the ECO applied, own checks on the ECO layout and"
	@echo "                 the ECO configuration's sign-off run (make signoff-base: release 1.3's layout and configuration)"
	@echo "make eco-layout  the ECO layout of a grade from its base into $(ECO_FLOW)"
	@echo "make eco-bench   sign-off's function checks of the patched RTL and bench"
	@echo "make eco-mutants every mutant of the new logic through the patched bench"
	@echo "make handoff     the views for chip integration from the final layout into $(FLOW_BUILD)/handoff"
	@echo "make ledger      every instance of the final layout in one class, as a table"
	@echo "make check-spares  the spare cell kits of a stage (SPARES_STAGE, default placed): count, tie-off, padding, reach"
	@echo "make base        the ECO base (final database and DEF) of a grade, judged against flow/base_GRADE.sha256"
	@echo "make sram-margin the SRAM paths' setup at SS and hold at FF under the kit's corner scales"
	@echo "make macro-paths the worst setup (SS) and hold (FF) paths and how many touch an SRAM pin"
	@echo "make parasitics-compare  the hand-off SPEF of each corner against the sign-off run's, net by net"
	@echo "make unit-picture  the README's picture of the final layout, cells coloured by unit"

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_bench

eco-bench: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_eco_bench

# EARLY SIGN-OFF
signoff-early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/placed.def --out $(BUILD)/signoff/ci_early

# OWN CHECKS
VT_DEF ?= $(FLOW_BUILD)/placed.def
check-vt: place
	python3 scripts/check_vt.py $(VT_DEF)

# FULL SIGN-OFF
# Release 1.4 is a metal-only change of release 1.3's layout. The base is rebuilt from the unchanged sources and
# judged against its hashes, the change is applied to it, the own checks run on the ECO layout, netlist and
# patched RTL, and sign-off judges the ECO configuration. SIGNOFF_FLAGS passes --record for a closure run and
# --release for a release. The reports that read the sign-off run's parasitics come after it.
ECO_OWN_CHECKS = eco-check-floorplan eco-check-spares eco-check-rules eco-check-clock-tree eco-check-vt eco-equiv \
  eco-scan-sim eco-reset-x eco-mutants
signoff: eco-layout eco-synth eco-handoff
	$(MAKE) $(ECO_OWN_CHECKS)
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) eco-ledger eco-sram-margin eco-ring-timing eco-picture

# Release 1.3's layout and configuration, the base of the ECO.
signoff-base: finish handoff check-floorplan check-clock-tree check-vt equiv scan-sim reset-x base
	$(MAKE) check-rules RULES_STAGE=final
	$(MAKE) check-spares SPARES_STAGE=final
	$(MAKE) check-vt VT_DEF=$(FLOW_BUILD)/final.def
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) ledger macro-paths parasitics-compare power-split unit-picture picture

# CI
# The 1.2 GHz grade builds the same RTL, so its bench, scan and reset simulations would repeat the 1.1 GHz
# grade's. Its own configuration, layout through placement, checks, equivalence and early sign-off run.
ci: bench eco-bench eco-mutants eco-reset-x place check-floorplan check-rules check-spares check-vt equiv scan-sim \
  reset-x signoff-early
	$(MAKE) ci-grade GRADE=1200

ci-grade: eco-sources place check-floorplan check-rules check-spares check-vt equiv signoff-early
	$(SIGNOFF) run $(CONFIG) --only lock,design --out $(BUILD)/signoff/ci_design
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design --out $(BUILD)/signoff/ci_eco_design

# PICTURES
LAYOUT_DEF ?= $(FLOW_BUILD)/placed.def
LAYOUT_PNG ?= $(FLOW_BUILD)/reports/placed.png
layout-image:
	LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_PNG=$(LAYOUT_PNG) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit scripts/layout_image.tcl > $(LAYOUT_PNG).log 2>&1 || { tail -5 $(LAYOUT_PNG).log; exit 1; }

# The README's picture: cells coloured by unit, macros outlined, pins on their edges.
UNIT_PNG ?= $(FLOW_BUILD)/reports/units.png
unit-picture: $(FLOW_BUILD)/final.odb
	python3 scripts/unit_picture.py $(FLOW_BUILD)/final.def $(UNIT_PNG) $(CELL_LEFS) $(MACRO_LEFS)
