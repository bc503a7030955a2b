# Register block OVERRUN clear across a pixel reset at unit level

# The bench cannot move the synchronized PIX_READY and OVERRUN apart, so the
# change's pmv_registers is tested alone. The test must fail case (a) on the
# frozen block, which starts a second clear round after the reset, and case (b)
# on a copy whose busy flag leaves out the write's own cycle.
REGISTERS_BUILD := $(CURDIR)/build/unit/registers
REGISTERS_TB := eco/overrun_reset/tests/registers_tb.sv

.PHONY: unit-registers test-unit-registers

unit-registers: eco-src
	@mkdir -p $(REGISTERS_BUILD)
	iverilog -g2012 -o $(REGISTERS_BUILD)/registers.vvp -s registers_tb $(REGISTERS_TB) \
		$(ECO_SRC)/rtl/pmv_registers.sv $(ECO_SRC)/rtl/pmv_sync.sv
	vvp -n $(REGISTERS_BUILD)/registers.vvp | tee $(REGISTERS_BUILD)/registers.log
	@grep -q "^registers_tb: PASS$$" $(REGISTERS_BUILD)/registers.log

# Run the frozen block and a patched copy whose busy flag leaves out the write
test-unit-registers: eco-src
	@mkdir -p $(REGISTERS_BUILD)/frozen $(REGISTERS_BUILD)/write_unmasked
	iverilog -g2012 -o $(REGISTERS_BUILD)/frozen/registers.vvp -s registers_tb $(REGISTERS_TB) \
		rtl/pmv_registers.sv rtl/pmv_sync.sv
	vvp -n $(REGISTERS_BUILD)/frozen/registers.vvp | tee $(REGISTERS_BUILD)/frozen/registers.log
	sed 's/assign overrun_clear_busy  = write_overrun_clear || /assign overrun_clear_busy  = /' \
		$(ECO_SRC)/rtl/pmv_registers.sv > $(REGISTERS_BUILD)/write_unmasked/pmv_registers.sv
	@if cmp -s $(ECO_SRC)/rtl/pmv_registers.sv $(REGISTERS_BUILD)/write_unmasked/pmv_registers.sv; then \
		echo "test-unit-registers: the busy flag was not found"; exit 1; fi
	iverilog -g2012 -o $(REGISTERS_BUILD)/write_unmasked/registers.vvp -s registers_tb $(REGISTERS_TB) \
		$(REGISTERS_BUILD)/write_unmasked/pmv_registers.sv $(ECO_SRC)/rtl/pmv_sync.sv
	vvp -n $(REGISTERS_BUILD)/write_unmasked/registers.vvp | tee $(REGISTERS_BUILD)/write_unmasked/registers.log
	@status=0; \
	if grep -q "^registers_tb: FAIL$$" $(REGISTERS_BUILD)/frozen/registers.log \
		&& grep -q "^FAIL: (a) .*a second clear round started after the reset$$" $(REGISTERS_BUILD)/frozen/registers.log; then \
		echo "test-unit-registers: the test failed case (a) on the frozen block, as it must"; \
	else \
		echo "test-unit-registers: the test did not fail case (a) on the frozen block"; status=1; \
	fi; \
	if grep -q "^registers_tb: FAIL$$" $(REGISTERS_BUILD)/write_unmasked/registers.log \
		&& grep -q "^FAIL: (b) .*the value from before the reset$$" $(REGISTERS_BUILD)/write_unmasked/registers.log; then \
		echo "test-unit-registers: the test failed case (b) on the block whose busy flag leaves out the write, as it must"; \
	else \
		echo "test-unit-registers: the test did not fail case (b) on the block whose busy flag leaves out the write"; status=1; \
	fi; \
	exit $$status
