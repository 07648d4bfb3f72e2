include flow/grade.mk tools/tools.mk flow/flow.mk tools/verify.mk flow/reports.mk flow/boundary.mk flow/clock_picture.mk \
  tests/ring/ring.mk

SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=

.PHONY: all ci ci-grade bench signoff signoff-early check-vt layout-image unit-picture help

all: place

help:
	@echo "make ci          what CI runs: lock, design, bench, coverage and mutant checks, the flow through placement,"
	@echo "                 its floorplan and rule checks, equivalence, early sign-off and own checks, for both grades"
	@echo "GRADE=1200       any target for the 1.2 GHz grade, into build/1200 (default GRADE=1100, into build)"
	@echo "make place       synthesis, floorplan, scan and placement into $(FLOW_BUILD)"
	@echo "make signoff     the final layout, its hand-off views and own checks, the ECO base and the sign-off run"
	@echo "make check-boundary  the hand-off abstract's pins, outline and stripe obstructions against release 1.4's"
	@echo "make ring-test   the ring handshake test at the ports (ring-control, ring-mutant-equiv: its controls and proof)"
	@echo "make handoff     the views for chip integration from the final layout into $(FLOW_BUILD)/handoff"
	@echo "make check-scan-chains  the scan chains of the final layout traced, with the scan enables of their flops and"
	@echo "                 clock gates, against the stitch report; writes the final chain report and flop order"
	@echo "make scan-sim    scan shift through every chain of the placed netlist (CI); scan-sim-final: of the netlist"
	@echo "                 written from the final layout, with the final chain report's lengths"
	@echo "make check-stage-keys  every script that a layout stage sources is in that stage's key"
	@echo "make ledger      every instance of the final layout in one class, as a table"
	@echo "make check-spares  the spare cell kits of a stage (SPARES_STAGE, default placed): count, tie-off, padding, reach;"
	@echo "                 SPARES_USED=FILE holds the spares that a metal-only change used to its list"
	@echo "make check-ring-leaves  ring_clk leaf arrivals of the final layout at SS and FF, ring registers on ring leaves"
	@echo "make ring-timing the ring_clk setup (SS) and hold (FF) of the final layout, on the sign-off run's parasitics"
	@echo "make base        the ECO base (final database and DEF) of a grade, judged against flow/base_GRADE.sha256"
	@echo "make sram-margin the SRAM paths' setup at SS and hold at FF under the kit's corner scales"
	@echo "make macro-paths the worst setup (SS) and hold (FF) paths and how many touch an SRAM pin"
	@echo "make parasitics-compare  the hand-off SPEF of each corner against the sign-off run's, net by net"
	@echo "make clock-sinks  the latest core_clk sinks and their clock paths (clock-picture: the tree with them marked)"
	@echo "make unit-picture  the README's picture of the final layout, cells coloured by unit"

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_bench

# EARLY SIGN-OFF
signoff-early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/placed.def --out $(BUILD)/signoff/ci_early

# OWN CHECKS
VT_DEF ?= $(FLOW_BUILD)/placed.def
check-vt: place
	python3 scripts/check_vt.py $(VT_DEF)

# FULL SIGN-OFF
# The final layout of a grade, its hand-off views and own checks, the ECO base judged against its hashes, and the
# sign-off run. SIGNOFF_FLAGS passes --record for a closure run and --release for a release. The ring timing and
# the other reports that read the sign-off run's parasitics come after it.
signoff: check-stage-keys finish handoff check-boundary check-floorplan check-clock-tree check-ring-leaves check-vt equiv \
  check-scan-chains scan-sim-final reset-x base
	$(MAKE) check-rules RULES_STAGE=final
	$(MAKE) check-spares SPARES_STAGE=final
	$(MAKE) check-vt VT_DEF=$(FLOW_BUILD)/final.def
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) ring-timing sram-margin ledger macro-paths parasitics-compare power-split unit-picture picture clock-sinks \
	  clock-picture

# CI
# The 1.2 GHz grade builds the same RTL, so its bench, scan and reset simulations would repeat the 1.1 GHz
# grade's. Its own configuration, layout through placement, checks, equivalence and early sign-off run.
ci: bench ring-test ring-control ring-mutant-equiv ring-equiv-control check-stage-keys place check-floorplan check-rules \
  check-spares check-vt equiv scan-sim reset-x signoff-early
	$(MAKE) ci-grade GRADE=1200

ci-grade: check-stage-keys place check-floorplan check-rules check-spares check-vt equiv signoff-early
	$(SIGNOFF) run $(CONFIG) --only lock,design --out $(BUILD)/signoff/ci_design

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
