# Formal proofs of the constraints' exceptions

FORMAL_BUILD := $(CURDIR)/build/formal

.PHONY: prove-inputs-gate test-prove-inputs-gate

# The false path from the input gates' enable register rests on this order
prove-inputs-gate:
	@mkdir -p $(FORMAL_BUILD)
	sby -f -d $(FORMAL_BUILD)/inputs_gate_order tests/formal/inputs_gate_order.sby

# The proof must fail on a controller that releases the switched reset with the gates
test-prove-inputs-gate:
	@mkdir -p $(FORMAL_BUILD)/early_release
	sed 's/sw_reset_n_q       <= (state_next == STATE_SETTLE)/sw_reset_n_q       <= (state_next == STATE_RESET) || (state_next == STATE_SETTLE)/' \
		rtl/pmv_power_control.sv > $(FORMAL_BUILD)/early_release/pmv_power_control.sv
	@cmp -s rtl/pmv_power_control.sv $(FORMAL_BUILD)/early_release/pmv_power_control.sv && \
		{ echo "test-prove-inputs-gate: the bad controller was not made"; exit 1; } || true
	sed 's|^rtl/pmv_power_control.sv|$(FORMAL_BUILD)/early_release/pmv_power_control.sv|' \
		tests/formal/inputs_gate_order.sby > $(FORMAL_BUILD)/early_release/inputs_gate_order.sby
	@if sby -f -d $(FORMAL_BUILD)/early_release/run $(FORMAL_BUILD)/early_release/inputs_gate_order.sby \
		> $(FORMAL_BUILD)/early_release/sby.log 2>&1; then \
		echo "test-prove-inputs-gate: the proof passed a controller that releases the reset with the gates"; exit 1; fi
	@grep -q "failed assertion inputs_gate_order.enable_changes_in_reset" $(FORMAL_BUILD)/early_release/sby.log || \
		{ echo "test-prove-inputs-gate: the proof failed without naming the assertion"; exit 1; }
	@echo "test-prove-inputs-gate: the proof failed on the early release, as it must"
