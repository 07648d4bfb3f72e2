# The ECO netlist and its rule, and the folder of the check logs, are those of eco/checks.mk.
ECO_VERIFY ?= $(ECO_BUILD)/verify
ECO_CHECKS ?= $(ECO_BUILD)/checks
ECO_FINAL_NETLIST ?= $(ECO_VERIFY)/final.v
ECO_SCAN_REPORT = $(ECO_VERIFY)/scan_chains.rpt
ECO_SCAN_REFERENCE ?= $(SCAN_REPORT)
ECO_SCAN_TB = $(ECO_SRC)/tb/scan_shift_tb.sv

.PHONY: eco-check-spares eco-check-floorplan eco-scan-chains eco-scan-sim

# SPARE CELLS
# The reach of the kits is judged on the base. Here the list decides the used spares, and the reach of the
# unused kits is only reported.
eco-check-spares: $(ECO_FLOW)/final.odb $(ECO_SPARES_USED)
	@mkdir -p $(ECO_CHECKS)
	@echo spare cell check on $(ECO_FLOW)/final.def with $(ECO_SPARES_USED)
	@SPARES_DEF=$(ECO_FLOW)/final.def SPARES_USED=$(ECO_SPARES_USED) $(PNR_RUN) scripts/check_spares.tcl \
	> $(ECO_CHECKS)/check_spares.log 2>&1; status=$$?; \
	sed -n '/^kits\|^master\|^used\|^tie-off\|^padding\|^distance\|^region\|^PASS\|^FAIL\|^Error\|^  /p' \
	  $(ECO_CHECKS)/check_spares.log; grep -q '^PASS' $(ECO_CHECKS)/check_spares.log || status=1; exit $$status

# FLOORPLAN AND CHAINS
# The floorplan's utilization is the base's, since the ECO moves no cell.
eco-check-floorplan: $(ECO_FLOW)/final.odb $(ECO_SPARES_USED)
	@mkdir -p $(ECO_CHECKS)
	@echo floorplan and scan check on $(ECO_FLOW)/final.def with $(ECO_SPARES_USED)
	@FLOORPLAN_DEF=$(FLOW_BUILD)/floorplan.def PLACED_DEF=$(ECO_FLOW)/final.def SPARES_USED=$(ECO_SPARES_USED) \
	$(PNR_RUN) scripts/check_floorplan.tcl > $(ECO_CHECKS)/check_floorplan.log 2>&1; status=$$?; \
	sed -n '/^scan chain\|^floorplan\|^PASS\|^FAIL\|^Error\|^  /p' $(ECO_CHECKS)/check_floorplan.log; \
	grep -q '^PASS' $(ECO_CHECKS)/check_floorplan.log || status=1; exit $$status

# SCAN CHAINS AS BUILT
# The chains are traced in the netlist itself and held to the stitch report of the base, lengthened by the
# used spares that stand on them. The clock gates that the clock tree resized get the model of the one that
# synthesis uses.
ECO_CLOCK_GATE_MODEL ?= sim/macros/ICGx1_ASAP7_75t_L.v
ECO_CLOCK_GATES = $(ECO_VERIFY)/clock_gates.v
$(ECO_SCAN_REPORT) $(ECO_CLOCK_GATES) &: $(ECO_FINAL_NETLIST) $(ECO_SPARES_USED) $(ECO_SCAN_REFERENCE) \
  $(ECO_CLOCK_GATE_MODEL) scripts/scan_chains_traced.tcl
	@echo scan chains traced in $(ECO_FINAL_NETLIST)
	@NETLIST=$(ECO_FINAL_NETLIST) SCAN_CHAINS_REPORT=$(ECO_SCAN_REPORT).new SCAN_REFERENCE=$(ECO_SCAN_REFERENCE) \
	SPARES_USED=$(ECO_SPARES_USED) CLOCK_GATE_MODEL=$(ECO_CLOCK_GATE_MODEL) CLOCK_GATE_MODELS=$(ECO_CLOCK_GATES).new \
	$(PNR_RUN) scripts/scan_chains_traced.tcl > $(ECO_VERIFY)/scan_chains.log 2>&1; status=$$?; \
	sed -n '/^chain\|^stitch\|^clock gates\|^PASS\|^FAIL\|^Error\|^  /p' $(ECO_VERIFY)/scan_chains.log; \
	grep -q '^PASS' $(ECO_VERIFY)/scan_chains.log || status=1; \
	if [ $$status = 0 ]; then mv $(ECO_SCAN_REPORT).new $(ECO_SCAN_REPORT); mv $(ECO_CLOCK_GATES).new $(ECO_CLOCK_GATES); fi; \
	exit $$status

eco-scan-chains: $(ECO_SCAN_REPORT)

$(ECO_VERIFY)/scan_chains.svh: $(ECO_SCAN_REPORT) scripts/scan_chain_lengths.tcl
	@tclsh scripts/scan_chain_lengths.tcl $(ECO_SCAN_REPORT) $@

# SCAN SHIFT
eco-scan-sim: $(ECO_FINAL_NETLIST) $(SIM_CELLS) $(ECO_CLOCK_GATES) $(ECO_VERIFY)/scan_chains.svh $(ECO_SOURCES)
	@echo scan shift through every chain of $(ECO_FINAL_NETLIST)
	@mkdir -p $(ECO_VERIFY)/scan
	@cd $(ECO_VERIFY)/scan && $(GATE_SIM_RUN) +incdir+$(abspath $(ECO_VERIFY)) \
	$(abspath $(SIM_CELLS) $(SIM_MACROS) $(ECO_CLOCK_GATES) $(ECO_FINAL_NETLIST)) $(abspath $(ECO_SCAN_TB)) --top scan_shift_tb \
	> sim.log 2>&1; status=$$?; \
	grep -h '^chain\|^SCAN SHIFT' sim.log || tail -20 sim.log; \
	grep -q '^SCAN SHIFT PASS' sim.log || status=1; exit $$status
