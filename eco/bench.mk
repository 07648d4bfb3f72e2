.PHONY: eco-mutants

# MUTANTS OF THE NEW LOGIC
# Every operator, condition, constant and register bit on the lines that the RTL patch adds or changes is
# inverted and stuck at 0 and 1, and each new register loses its reset. A mutant is built into a copy of the
# patched file and simulated with the runs of the ECO's design file, the tables run first, until one fails.
# Sign-off draws its mutants from the whole design and seldom lands on these few lines, so they get a run
# of their own. The target fails when the unmutated copy fails a run or any mutant passes them all.
ECO_RTL_PATCH = eco/rtl.patch
ECO_MUTANT_DESIGN ?= eco/design_$(GRADE).json
ECO_MUTANT_SOURCE ?= $(ECO_SRC)
ECO_MUTANT_DIR ?= $(ECO_BUILD)/mutants
ECO_MUTANT_JOBS ?= 4

eco-mutants: eco-sources
	@mkdir -p $(ECO_MUTANT_DIR)
	@nice python3 scripts/eco_mutants.py --patch $(ECO_RTL_PATCH) --source $(ECO_MUTANT_SOURCE) \
	--design $(ECO_MUTANT_DESIGN) --macros "$(SIM_MACROS)" --sim "$(SIM_RUN)" --jobs $(ECO_MUTANT_JOBS) \
	--out $(ECO_MUTANT_DIR)
