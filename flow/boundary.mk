# BOUNDARY
# Every release keeps release 2.0's boundary in both grades: pins, outline and the obstructions around the
# reserved stripes. Both grades' release 2.0 abstracts are the same file, and equal to release 1.4's, so one table
# serves both.
.PHONY: check-boundary boundary-table
BOUNDARY_TABLE ?= flow/boundary_2_0.tsv
BOUNDARY_ABSTRACT ?= $(HANDOFF_DIR)/$(TOP).lef

# The abstract is a prerequisite as a file, so a changed flow/handoff.tcl writes it again before the check.
check-boundary: $(BOUNDARY_ABSTRACT)
	@echo boundary check of $(BOUNDARY_ABSTRACT)
	@python3 scripts/check_boundary.py $(BOUNDARY_TABLE) $(BOUNDARY_ABSTRACT)

# BOUNDARY_LEF names release 2.0's abstracts, build/flow/handoff/tredegar_sre.lef and
# build/1200/flow/handoff/tredegar_sre.lef of a checkout of the release after make base and the abstract target of
# each grade.
BOUNDARY_SOURCE ?= release 2.0's abstract (release commit c445b38, release runs r12 and r13, written at commit \
  0a1f0c0 whose ECO base matched the release hashes, build/flow/handoff/tredegar_sre.lef and \
  build/1200/flow/handoff/tredegar_sre.lef)
boundary-table:
	@test -n "$(BOUNDARY_LEF)" || { echo "FAIL: BOUNDARY_LEF must name release 1.4's abstracts"; exit 1; }
	python3 scripts/boundary_table.py $(BOUNDARY_LEF) --source "$(BOUNDARY_SOURCE)" --output $(BOUNDARY_TABLE)
