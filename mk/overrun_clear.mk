# Output stage OVERRUN priority at unit level

# A set wins over a clear at the same edge, which the bench cannot see at the
# ports, since the clearing edge depends on the synchronizers. The test must
# fail on a stage whose clear wins.
UNIT_BUILD := $(CURDIR)/build/unit
UNIT_TB := tests/overrun_clear/overrun_clear_tb.sv

.PHONY: unit-overrun-clear test-unit-overrun-clear

unit-overrun-clear:
	@mkdir -p $(UNIT_BUILD)
	iverilog -g2012 -o $(UNIT_BUILD)/overrun_clear.vvp -s overrun_clear_tb $(UNIT_TB) rtl/pmv_output_stage.sv
	vvp -n $(UNIT_BUILD)/overrun_clear.vvp | tee $(UNIT_BUILD)/overrun_clear.log
	@grep -q "overrun_clear_tb: PASS" $(UNIT_BUILD)/overrun_clear.log

# Swap the two arms of the priority in a copy of the stage
test-unit-overrun-clear:
	@mkdir -p $(UNIT_BUILD)/clear_wins
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
		old = re.search(r'( +)if \(end_valid && full\) begin\n +overrun <= 1.b1;\n +end else if \(overrun_clear\) begin\n +overrun <= 1.b0;\n +end\n', text); \
		sys.exit('test-unit-overrun-clear: the priority was not found') if not old else None; \
		pad = old.group(1); \
		new = f'{pad}if (overrun_clear) begin\n{pad}  overrun <= 1\'b0;\n{pad}end else if (end_valid && full) begin\n{pad}  overrun <= 1\'b1;\n{pad}end\n'; \
		open(sys.argv[2], 'w').write(text.replace(old.group(0), new))" \
		rtl/pmv_output_stage.sv $(UNIT_BUILD)/clear_wins/pmv_output_stage.sv
	iverilog -g2012 -o $(UNIT_BUILD)/clear_wins/overrun_clear.vvp -s overrun_clear_tb $(UNIT_TB) \
		$(UNIT_BUILD)/clear_wins/pmv_output_stage.sv
	@if vvp -n $(UNIT_BUILD)/clear_wins/overrun_clear.vvp | tee $(UNIT_BUILD)/clear_wins/overrun_clear.log \
		| grep -q "overrun_clear_tb: PASS"; then echo "test-unit-overrun-clear: the test passed a stage whose clear wins"; exit 1; fi
	@grep -q "FAIL: end mark at the clearing edge" $(UNIT_BUILD)/clear_wins/overrun_clear.log || \
		{ echo "test-unit-overrun-clear: the test failed without naming the clearing edge"; exit 1; }
	@echo "test-unit-overrun-clear: the test failed on a stage whose clear wins, as it must"
