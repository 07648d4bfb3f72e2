VERIFY_BUILD ?= $(BUILD)/verify
SCAN_NETLIST ?= $(VERIFY_BUILD)/placed.v
EQUIV_NETLIST ?= $(VERIFY_BUILD)/placed_functional.v
SCAN_REPORT ?= $(STAGE_REPORTS)/scan_chains.rpt
SIM_MACROS = $(sort $(wildcard sim/macros/*.v))

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv scan-sim scan-sim-final reset-x

# PLACED NETLIST
$(VERIFY_BUILD)/placed.v $(VERIFY_BUILD)/placed_functional.v &: $(FLOW_BUILD)/placed.odb scripts/write_netlist.tcl
	@mkdir -p $(VERIFY_BUILD)
	@NETLIST_DB=$(FLOW_BUILD)/placed.odb NETLIST=$(VERIFY_BUILD)/placed.v NETLIST_FUNCTIONAL=$(VERIFY_BUILD)/placed_functional.v \
	$(PNR_RUN) scripts/write_netlist.tcl > $(VERIFY_BUILD)/netlist.log 2>&1 || { tail -20 $(VERIFY_BUILD)/netlist.log; exit 1; }

# FINAL NETLIST
# Written from the final database as the hand-off netlist is, with the clock tree, the clock gate copies and the
# hold padding.
FINAL_NETLIST ?= $(VERIFY_BUILD)/final.v
$(FINAL_NETLIST): $(FLOW_BUILD)/final.odb scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	@NETLIST_DB=$(FLOW_BUILD)/final.odb NETLIST=$@.tmp $(PNR_RUN) scripts/write_netlist.tcl > $(VERIFY_BUILD)/final_netlist.log 2>&1 \
	|| { tail -20 $(VERIFY_BUILD)/final_netlist.log; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

# EQUIVALENCE
# eqcheck refuses inputs in its working folder and paths through a link (build/ may be one), so it runs
# in the resolved folder with its inputs in in/.
# The synthesis whose stages guide the check, and the RTL of the reference, can be set apart from the base's.
EQUIV_DIR = $(VERIFY_BUILD)/equiv
EQUIV_SYNTH ?= $(FLOW_BUILD)/synth.v
EQUIV_STAGES ?= $(FLOW_BUILD)/synth/stages
EQUIV_RTL_SOURCES ?= $(RTL_SOURCES)
EQUIV_RTL_INCLUDES ?= $(RTL_INCLUDES)
equiv: $(EQUIV_NETLIST) $(EQUIV_SYNTH)
	@echo equivalence of $(EQUIV_NETLIST) with the RTL
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v
	@cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	@$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out $(addprefix -I ,$(EQUIV_RTL_INCLUDES)) \
	--findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(EQUIV_RTL_SOURCES) \
	> $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	@sed -e 's|@TOP@|$(TOP)|' -e 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS)))|' \
	tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	@cd $(EQUIV_DIR) && cd "$$(pwd -P)" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h 'Found difference\|Verdict' run.log || tail -20 run.log; exit $$status

# CELL MODELS
# The kit's cells get models from their Liberty. Clock gates and macros get none, so their models are ours.
SIM_CELLS = $(VERIFY_BUILD)/cells.v
$(SIM_CELLS): $(call corner_libs,SS)
	@mkdir -p $(VERIFY_BUILD)
	@$(SYNTH) models $(addprefix --lib ,$(call corner_libs,SS)) -o $@.tmp > $(VERIFY_BUILD)/cells.log 2>&1 \
	|| { tail -20 $(VERIFY_BUILD)/cells.log; exit 1; }
	@mv $@.tmp $@

# SCAN SHIFT
$(VERIFY_BUILD)/scan_chains.svh: $(FLOW_BUILD)/placed.odb $(SCAN_REPORT) scripts/scan_chain_lengths.tcl
	@mkdir -p $(VERIFY_BUILD)
	@tclsh scripts/scan_chain_lengths.tcl $(SCAN_REPORT) $@

scan-sim: $(SCAN_NETLIST) $(SIM_CELLS) $(VERIFY_BUILD)/scan_chains.svh
	@echo scan shift through every chain of $(SCAN_NETLIST)
	@mkdir -p $(VERIFY_BUILD)/scan
	@cd $(VERIFY_BUILD)/scan && $(GATE_SIM_RUN) +incdir+$(abspath $(VERIFY_BUILD)) $(abspath $(SIM_CELLS) $(SIM_MACROS) $(SCAN_NETLIST)) \
	$(abspath tb/scan_shift_tb.sv) --top scan_shift_tb > sim.log 2>&1; status=$$?; \
	grep -h '^chain\|^SCAN SHIFT' sim.log || tail -20 sim.log; \
	grep -q '^SCAN SHIFT PASS' sim.log || status=1; exit $$status

# The final netlist shifts the chains that the trace of the final layout found, with their lengths from its
# chain report, and its clock gates of other sizes take the models that the trace wrote.
scan-sim-final: check-scan-chains $(FINAL_NETLIST) $(SIM_CELLS)
	@echo scan shift through every chain of $(FINAL_NETLIST)
	@mkdir -p $(VERIFY_BUILD)/final $(VERIFY_BUILD)/scan_final
	@tclsh scripts/scan_chain_lengths.tcl $(SCAN_CHECK_DIR)/scan_chains.rpt $(VERIFY_BUILD)/final/scan_chains.svh
	@cd $(VERIFY_BUILD)/scan_final && $(GATE_SIM_RUN) +incdir+$(abspath $(VERIFY_BUILD)/final) \
	$(abspath $(SIM_CELLS) $(SIM_MACROS) $(SCAN_CHECK_DIR)/clock_gates.v $(FINAL_NETLIST)) $(abspath tb/scan_shift_tb.sv) \
	--top scan_shift_tb > sim.log 2>&1; status=$$?; \
	grep -h '^chain\|^SCAN SHIFT' sim.log || tail -20 sim.log; \
	grep -q '^SCAN SHIFT PASS' sim.log || status=1; exit $$status

# RESET
reset-x:
	@echo four-state reset simulation of the RTL
	@mkdir -p $(VERIFY_BUILD)/reset
	@cd $(VERIFY_BUILD)/reset && $(SIM_RUN) $(addprefix -I ,$(abspath $(RTL_INCLUDES))) $(abspath $(RTL_SOURCES) $(SIM_MACROS)) \
	$(abspath tb/reset_x_tb.sv) --top reset_x_tb > sim.log 2>&1; status=$$?; \
	grep -h -m 10 '^unknown\|^core has' sim.log; grep -h 'RESET X' sim.log || tail -20 sim.log; \
	grep -q 'RESET X PASS' sim.log || status=1; exit $$status

# EQUIVALENCE OF TWO VERSIONS OF ONE MODULE
# $(call module_equiv,FOLDER,TOP,GOLDEN SOURCES,CANDIDATE SOURCES[,VERDICT]) writes the golden as a reference from
# its RTL, synthesizes the candidate with its stages as hints, and has eqcheck compare them from one cycle of the
# module's reset (MODULE_EQUIV_RESET, on clock MODULE_EQUIV_CLOCK). The verdict is equivalent, different or open,
# and the call fails unless it is VERDICT (equivalent by default), so that a control copy can require a difference.
MODULE_EQUIV_JOB ?= tools/equiv_module.yaml
MODULE_EQUIV_CLOCK ?= clk
MODULE_EQUIV_RESET ?= rst
MODULE_EQUIV_THREADS ?= 4
define module_equiv
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@$(SYNTH) ref --top $(2) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix -I ,$(RTL_INCLUDES)) \
	--findings $(1)/in/findings.txt -o $(1)/in/reference.v $(3) > $(1)/reference.log 2>&1 \
	|| { tail -20 $(1)/reference.log; exit 1; }
	@$(SYNTH) --top $(2) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix -I ,$(RTL_INCLUDES)) \
	--threads $(MODULE_EQUIV_THREADS) --same-polarity --stages $(1)/in/stages -o $(1)/in/netlist.v $(4) \
	> $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@sed -e 's|@TOP@|$(2)|' -e 's|@CLOCK@|$(MODULE_EQUIV_CLOCK)|' -e 's|@RESET@|$(MODULE_EQUIV_RESET)|' \
	-e 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS)))|' $(MODULE_EQUIV_JOB) > $(1)/job.yaml
	@cd $(1) && cd "$$(pwd -P)" && $(EQUIV) --config job.yaml > run.log 2>&1; \
	case $$? in 0) echo equivalent;; 1) echo different;; *) echo open;; esac > verdict; \
	grep -h 'Found difference\|Verdict' run.log || tail -20 run.log; \
	grep -qx $(or $(5),equivalent) verdict || { echo "verdict $$(cat verdict), expected $(or $(5),equivalent)"; exit 1; }
endef
