.PHONY: eco-sources eco-reset-x

# PATCHED SOURCES
# The copies are made in a scratch folder and moved into place only once every patch has applied. A patch that
# fails removes the scratch folder and the last copy, so no half-patched or stale copy is left to be read. A hunk
# that lands at an offset fails too, because the patches are made against the committed sources, which this
# release does not change.
ECO_PATCHES = eco/rtl.patch eco/model.patch $(wildcard eco/bench.patch)
ECO_SOURCE_FILES = $(shell find rtl model tb -type f | LC_ALL=C sort) $(ECO_PATCHES) eco/function.mk
ECO_SRC_SCRATCH = $(abspath $(ECO_SRC)).tmp

$(ECO_BUILD)/sources.key: FORCE
	$(call stage_key,$(ECO_SOURCE_FILES),eco sources)

$(ECO_SOURCES): $(ECO_BUILD)/sources.key
	@echo patched sources in $(ECO_SRC)
	@rm -rf $(ECO_SRC_SCRATCH)
	@mkdir -p $(ECO_SRC_SCRATCH)
	@cp -R rtl model tb $(ECO_SRC_SCRATCH)/
	@for patch_file in $(abspath $(ECO_PATCHES)); do \
	  output=$$(cd $(ECO_SRC_SCRATCH) && patch -p1 --no-backup-if-mismatch -F0 --forward --batch --reject-file=- \
	  -i $$patch_file < /dev/null 2>&1); status=$$?; \
	  if [ $$status -ne 0 ] || echo "$$output" | grep -q 'offset\|fuzz'; then \
	    echo "$$output"; echo "$$patch_file does not apply cleanly to the committed sources"; \
	    rm -rf $(ECO_SRC_SCRATCH) $(ECO_SRC); exit 1; \
	  fi; \
	  echo "$$output"; \
	done
	@cp $< $(ECO_SRC_SCRATCH)/sources.key
	@rm -rf $(ECO_SRC)
	@mv $(ECO_SRC_SCRATCH) $(ECO_SRC)

$(ECO_RTL_SOURCES): $(ECO_SOURCES) ;

eco-sources: $(ECO_SOURCES)

# RESET
# The four-state reset simulation of the base, on the patched RTL and bench.
ECO_RESET_DIR = $(ECO_BUILD)/verify/reset
eco-reset-x: $(ECO_SOURCES)
	@echo four-state reset simulation of the patched RTL
	@mkdir -p $(ECO_RESET_DIR)
	@cd $(ECO_RESET_DIR) && $(SIM_RUN) $(addprefix -I ,$(abspath $(patsubst $(RTL_DIR)%,$(ECO_RTL_DIR)%,$(RTL_INCLUDES)))) \
	$(abspath $(ECO_RTL_SOURCES) $(SIM_MACROS)) $(abspath $(ECO_SRC)/tb/reset_x_tb.sv) --top reset_x_tb > sim.log 2>&1; \
	status=$$?; \
	grep -h -m 10 '^unknown\|^core has' sim.log; grep -h 'RESET X' sim.log || tail -20 sim.log; \
	grep -q 'RESET X PASS' sim.log || status=1; exit $$status
