RING_BUILD = $(BUILD)/ring
RING_BENCH = tests/ring/ring_handshake_tb.sv
RING_SEED ?= 1
RING_NODE = $(RTL_DIR)/sre_ring_node.sv
RING_NODE_SOURCES = $(RTL_DIR)/sre_pkg.sv $(RTL_DIR)/sre_sync.sv $(RTL_DIR)/sre_clock_gate.sv $(RING_NODE)

.PHONY: ring-test ring-control ring-mutant-equiv ring-equiv-control

# HANDSHAKE TEST
# $(call ring_simulate,FOLDER,SOURCES) runs the test on the given RTL and prints its verdict, and the recipe
# line fails only if the simulator could not run it to a verdict.
define ring_simulate
	@mkdir -p $(1)
	@cd $(1) && $(SIM_RUN) $(addprefix -I ,$(abspath $(RTL_INCLUDES))) $(abspath $(2) $(SIM_MACROS) $(RING_BENCH)) \
	--top ring_handshake_tb +seed=$(RING_SEED) > sim.log 2>&1; \
	grep -h -m 10 '^ERROR' sim.log; grep -h '^first ring\|^ring checks\|^  \|^RING TEST' sim.log || tail -20 sim.log; \
	grep -q '^RING TEST' sim.log
endef

ring-test:
	@echo ring handshake test on the RTL
	$(call ring_simulate,$(RING_BUILD)/test,$(RTL_SOURCES))
	@grep -q '^RING TEST PASS' $(RING_BUILD)/test/sim.log

# The control copy reads the core's acknowledge before its synchronizer. Busy then clears before the frame
# right behind a command, and the test must fail on it.
RING_CONTROL = $(RING_BUILD)/sources/control/sre_ring_node.sv
$(RING_CONTROL): $(RING_NODE) tests/ring/ring.mk
	@mkdir -p $(@D)
	@sed 's/(acknowledge_synced != acknowledge_seen)/(core_acknowledge != acknowledge_seen)/' $< > $@.tmp
	@! cmp -s $< $@.tmp || { echo "the control change no longer applies to $<"; exit 1; }
	@mv $@.tmp $@

ring-control: $(RING_CONTROL)
	@echo ring handshake test on a copy that reads the acknowledge before its synchronizer, which must fail
	$(call ring_simulate,$(RING_BUILD)/control,$(filter-out $(RING_NODE),$(RTL_SOURCES)) $(RING_CONTROL))
	@grep -q '^RING TEST FAIL' $(RING_BUILD)/control/sim.log || { echo "the test passed on the control copy"; exit 1; }

# ACKNOWLEDGE COPY INVERTED
# The mutant that sign-off draws as u_ring.u_acknowledge_sync.stage2 inverted: the ring reads the synchronized
# acknowledge inverted, both in the copy that it keeps and in the comparison that ends busy. The comparison counts
# only while busy is set, and busy is never set in the cycle after a reset cycle, so the copy then holds the
# inverted value of the cycle before and the comparison gives the same result. The proof runs from one cycle of
# ring reset with every input free.
RING_MUTANT = $(RING_BUILD)/sources/mutant/sre_ring_node.sv
$(RING_MUTANT): $(RING_NODE) tests/ring/ring.mk
	@mkdir -p $(@D)
	@sed -e 's/\.sync_out (acknowledge_synced)/.sync_out (acknowledge_stage)/' \
	-e 's/^\(  logic  *\)acknowledge_synced;/&\n\1acknowledge_stage;/' \
	-e 's/^  assign complete = /  assign acknowledge_synced = !acknowledge_stage;\n&/' $< > $@.tmp
	@test "$$(grep -c acknowledge_stage $@.tmp)" = 3 || { echo "the mutant no longer applies to $<"; exit 1; }
	@mv $@.tmp $@

ring-mutant-equiv: $(RING_MUTANT)
	@echo equivalence of the ring node with the inverted acknowledge copy, from a ring reset
	$(call module_equiv,$(RING_BUILD)/equiv,sre_ring_node,$(abspath $(RING_NODE_SOURCES)),$(abspath $(filter-out $(RING_NODE),$(RING_NODE_SOURCES)) $(RING_MUTANT)))

# The control copy inverts only the value that the ring keeps of the acknowledge, which changes the ports, and
# the proof must find the difference.
RING_EQUIV_CONTROL = $(RING_BUILD)/sources/equiv_control/sre_ring_node.sv
$(RING_EQUIV_CONTROL): $(RING_NODE) tests/ring/ring.mk
	@mkdir -p $(@D)
	@sed 's/acknowledge_seen <= acknowledge_synced;/acknowledge_seen <= !acknowledge_synced;/' $< > $@.tmp
	@! cmp -s $< $@.tmp || { echo "the control change no longer applies to $<"; exit 1; }
	@mv $@.tmp $@

ring-equiv-control: $(RING_EQUIV_CONTROL)
	@echo equivalence of the ring node with a changed acknowledge copy, which must find a difference
	$(call module_equiv,$(RING_BUILD)/equiv_control,sre_ring_node,$(abspath $(RING_NODE_SOURCES)),$(abspath $(filter-out $(RING_NODE),$(RING_NODE_SOURCES)) $(RING_EQUIV_CONTROL)),different)
