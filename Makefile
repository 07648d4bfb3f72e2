include tools/tools.mk flow/flow.mk tools/verify.mk

SIGNOFF ?= signoff
CONFIG ?= signoff/tredegar_sre.toml

.PHONY: all ci bench signoff signoff-early check-vt layout-image help

all: place

help:
	@echo "make ci          what CI runs: lock, design, bench, coverage and mutant checks, the flow through placement,"
	@echo "                 its floorplan and rule checks, equivalence, early sign-off and own checks"
	@echo "make place       synthesis, floorplan, scan and placement into $(FLOW_BUILD)"
	@echo "make signoff     every stage to GDS, then the whole sign-off run and own checks"
	@echo "make handoff     the views for chip integration from the final layout into $(FLOW_BUILD)/handoff"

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
# The layout and the own checks first, then the sign-off run itself on the routed database.
signoff: finish handoff check-floorplan check-clock-tree check-vt equiv scan-sim reset-x
	$(MAKE) check-rules RULES_STAGE=final
	$(SIGNOFF) run $(CONFIG)

# CI
ci: bench place check-floorplan check-rules check-vt equiv scan-sim reset-x signoff-early

# PICTURES
LAYOUT_DEF ?= $(FLOW_BUILD)/placed.def
LAYOUT_PNG ?= $(FLOW_BUILD)/reports/placed.png
layout-image:
	LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_PNG=$(LAYOUT_PNG) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit scripts/layout_image.tcl > $(LAYOUT_PNG).log 2>&1 || { tail -5 $(LAYOUT_PNG).log; exit 1; }
