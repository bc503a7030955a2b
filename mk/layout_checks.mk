# Layout checks of the final database and GDS

FINAL_DB ?= build/flow/9_final.odb
FINAL_GDS ?= build/flow/9_final.gds
LAYOUT_BUILD := $(CURDIR)/build/layout_checks
LAYOUT_CASES := $(LAYOUT_BUILD)/cases
LAYOUT_THREADS ?= 1

# Bad inputs are made from this database
LAYOUT_CASE_DB ?= $(FINAL_DB)

# The IR report takes activity from a VCD of the bench where one is given, and
# extracted parasitics where a SPEF is given
IR_VCD ?=
IR_VCD_SCOPE ?= wrasse_pmv_tb/dut
IR_SPEF ?=

LAYOUT_OPENROAD = env FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) THREADS=$(LAYOUT_THREADS) \
	openroad -no_init -no_splash -exit -threads $(LAYOUT_THREADS)
LAYOUT_KLAYOUT := klayout -b -r

# Run a check that must fail, and require its output to name the fault, a
# fixed string that may hold a command substitution
define expect_failure
	@echo "expecting $(1) to fail on $(2)"
	@if $(3) 2>&1 | tee $(LAYOUT_CASES)/$(2).log; then \
		echo "$(1) passed $(2)"; exit 1; fi
	@fault="$(strip $(4))"; grep -q -F -e "$$fault" $(LAYOUT_CASES)/$(2).log || \
		{ echo "$(1) failed on $(2), but without naming its fault ($$fault)"; exit 1; }
	@echo "$(1) failed on $(2), as it must"
endef

.PHONY: check-tm2 check-utilization check-regions-final report-ir report-antenna test-layout-checks test-report-antenna

check-tm2:
	$(LAYOUT_KLAYOUT) scripts/check_tm2_spacing.py -rd gds=$(FINAL_GDS)

check-utilization:
	CHECK_DB=$(FINAL_DB) $(LAYOUT_OPENROAD) scripts/check_utilization.tcl

check-regions-final:
	CHECK_DB=$(FINAL_DB) $(LAYOUT_OPENROAD) scripts/check_regions.tcl

report-ir:
	@mkdir -p $(LAYOUT_BUILD)/ir
	REPORT_DB=$(FINAL_DB) REPORT_DIR=$(LAYOUT_BUILD)/ir REPORT_VCD=$(IR_VCD) REPORT_VCD_SCOPE=$(IR_VCD_SCOPE) \
		REPORT_SPEF=$(IR_SPEF) $(LAYOUT_OPENROAD) scripts/report_ir.tcl 2>&1 | tee $(LAYOUT_BUILD)/ir/report_ir.log

# Run the kit's antenna deck on the GDS with a diode counted only where it
# joins the net below the layer in question. The kit's own deck also counts a
# driver that only a higher metal joins. The report lists every flagged gate
# and fails on one above the ratio of 220 that may stand.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
report-antenna:
	@test -f $(FINAL_GDS) || { echo "$@: $(FINAL_GDS) is missing"; exit 1; }
	@mkdir -p $(LAYOUT_BUILD)/antenna
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(LAYOUT_BUILD)/antenna/strict.drc
	@grep -q 'area(d) > 0.16 ? 0 : area' $(LAYOUT_BUILD)/antenna/strict.drc || \
		{ echo "$@: the kit's antenna deck no longer matches the edits"; exit 1; }
	rm -f $(LAYOUT_BUILD)/antenna/antenna.lyrdb
	klayout -b -r $(LAYOUT_BUILD)/antenna/strict.drc -rd input=$(abspath $(FINAL_GDS)) -rd topcell=wrasse_pmv \
		-rd report=$(LAYOUT_BUILD)/antenna/antenna.lyrdb 2>&1 | tee $(LAYOUT_BUILD)/antenna/strict.log
	$(PYTHON_EXE) scripts/report_antenna.py $(LAYOUT_BUILD)/antenna/antenna.lyrdb | tee $(LAYOUT_BUILD)/antenna/summary.txt

# The antenna report must fail on a gate above 220 and on a report that it
# cannot read, and pass a gate within 220. It needs no database.
test-report-antenna:
	@mkdir -p $(LAYOUT_CASES)
	python3 tests/cases/antenna_reports.py $(LAYOUT_CASES)
	$(call expect_failure,report_antenna,antenna_over,\
		python3 scripts/report_antenna.py $(LAYOUT_CASES)/antenna_over.lyrdb,\
		1 gates above 220)
	$(call expect_failure,report_antenna,antenna_missing,\
		python3 scripts/report_antenna.py $(LAYOUT_CASES)/antenna_missing.lyrdb,\
		cannot read)
	$(call expect_failure,report_antenna,antenna_no_items,\
		python3 scripts/report_antenna.py $(LAYOUT_CASES)/antenna_no_items.lyrdb,\
		has no item list)
	$(call expect_failure,report_antenna,antenna_no_ratio,\
		python3 scripts/report_antenna.py $(LAYOUT_CASES)/antenna_no_ratio.lyrdb,\
		without ratios)
	python3 scripts/report_antenna.py $(LAYOUT_CASES)/antenna_within.lyrdb
	@echo "report_antenna passed the gate within 220, as it must"

# Each check must fail on its bad input, and the TM2.bR check must also pass
# the pairs just inside the rule
test-layout-checks: test-report-antenna
	@mkdir -p $(LAYOUT_CASES)
	$(LAYOUT_KLAYOUT) tests/cases/tm2_lines.py -rd folder=$(LAYOUT_CASES)
	$(call expect_failure,check_tm2_spacing,tm2_too_close,\
		$(LAYOUT_KLAYOUT) scripts/check_tm2_spacing.py -rd gds=$(LAYOUT_CASES)/tm2_too_close.gds,\
		TM2.bR violations: 1)
	$(LAYOUT_KLAYOUT) scripts/check_tm2_spacing.py -rd gds=$(LAYOUT_CASES)/tm2_near_misses.gds
	@echo "check_tm2_spacing passed the lines just inside the rule, as it must"
	CASE_INPUT=$(LAYOUT_CASE_DB) CASE_OUTPUT=$(LAYOUT_CASES)/shrunk_core.odb $(LAYOUT_OPENROAD) tests/cases/shrunk_core.tcl
	$(call expect_failure,check_utilization,shrunk_core,\
		CHECK_DB=$(LAYOUT_CASES)/shrunk_core.odb $(LAYOUT_OPENROAD) scripts/check_utilization.tcl,\
		is over)
	CASE_INPUT=$(LAYOUT_CASE_DB) CASE_OUTPUT=$(LAYOUT_CASES)/misplaced_buffer.odb $(LAYOUT_OPENROAD) \
		tests/cases/misplaced_buffer.tcl | tee $(LAYOUT_CASES)/misplaced_buffer.case.log
	$(call expect_failure,check_regions,misplaced_buffer,\
		CHECK_DB=$(LAYOUT_CASES)/misplaced_buffer.odb $(LAYOUT_OPENROAD) scripts/check_regions.tcl,\
		buffer $$(sed -n 's/^misplaced_buffer: moved \(.*\) into aon/\1/p' $(LAYOUT_CASES)/misplaced_buffer.case.log) between)
	CASE_INPUT=$(LAYOUT_CASE_DB) CASE_OUTPUT=$(LAYOUT_CASES)/wrong_supply.odb $(LAYOUT_OPENROAD) \
		tests/cases/wrong_supply.tcl | tee $(LAYOUT_CASES)/wrong_supply.case.log
	$(call expect_failure,check_regions,wrong_supply,\
		CHECK_DB=$(LAYOUT_CASES)/wrong_supply.odb $(LAYOUT_OPENROAD) scripts/check_regions.tcl,\
		$$(sed -n 's/^wrong_supply: \(.*\) VDD now on VDD_AON/\1/p' $(LAYOUT_CASES)/wrong_supply.case.log) in sw has VDD on VDD_AON)
	CASE_INPUT=$(LAYOUT_CASE_DB) CASE_OUTPUT=$(LAYOUT_CASES)/late_sram_clock.odb $(LAYOUT_OPENROAD) tests/cases/late_sram_clock.tcl
	$(call expect_failure,report_clocks,late_sram_clock,\
		CLOCK_DB=$(LAYOUT_CASES)/late_sram_clock.odb CLOCK_CORNER=slow CLOCK_OUTPUT=$(LAYOUT_CASES) CLOCK_SPEF= \
		$(LAYOUT_OPENROAD) scripts/report_clocks.tcl,\
		SRAM clocks outside the planned lead)
