# BOUNDARY
# Release 2.0 keeps release 1.4's boundary in both grades: pins, outline and the obstructions around the reserved
# stripes. Both grades' release 1.4 abstracts are the same file, so one table serves both.
.PHONY: check-boundary boundary-table
BOUNDARY_TABLE ?= flow/boundary_1_4.tsv
BOUNDARY_ABSTRACT ?= $(HANDOFF_DIR)/$(TOP).lef

# The abstract is a prerequisite as a file, so a changed flow/handoff.tcl writes it again before the check.
check-boundary: $(BOUNDARY_ABSTRACT)
	@echo boundary check of $(BOUNDARY_ABSTRACT)
	@python3 scripts/check_boundary.py $(BOUNDARY_TABLE) $(BOUNDARY_ABSTRACT)

# BOUNDARY_LEF names release 1.4's abstracts, build/eco/handoff/tredegar_sre.lef and
# build/1200/eco/handoff/tredegar_sre.lef of a checkout of commit 80fc442 after its make signoff of each grade.
BOUNDARY_SOURCE ?= release 1.4's abstract (commit 80fc442, release runs r10 and r11, \
  build/eco/handoff/tredegar_sre.lef and build/1200/eco/handoff/tredegar_sre.lef)
boundary-table:
	@test -n "$(BOUNDARY_LEF)" || { echo "FAIL: BOUNDARY_LEF must name release 1.4's abstracts"; exit 1; }
	python3 scripts/boundary_table.py $(BOUNDARY_LEF) --source "$(BOUNDARY_SOURCE)" --output $(BOUNDARY_TABLE)
