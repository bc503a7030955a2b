# Release record from a sign-off run

RECORD_SIGNOFF ?= build/signoff/wrasse_pmv
RECORD_BUILD ?= $(CURDIR)/build/record
RECORD_CASES := $(RECORD_BUILD)/cases
RECORD_SUPPLIES := $(RECORD_BUILD)/supplies.tsv
RECORD_OPENROAD := openroad -no_init -no_splash -exit -threads 1

.PHONY: release-record record-supplies test-release-record

# Map every instance to its supply, from the database that sign-off itself read
record-supplies:
	@mkdir -p $(RECORD_BUILD)
	RECORD_DB=$(abspath $(RECORD_SIGNOFF))/layout/final.odb RECORD_OUTPUT=$(RECORD_SUPPLIES) \
		$(RECORD_OPENROAD) scripts/record_supplies.tcl 2>&1 | tee $(RECORD_BUILD)/supplies.log

release-record: record-supplies
	python3 scripts/release_record.py $(RECORD_SIGNOFF) $(RECORD_SUPPLIES) $(RECORD_BUILD)/release_record.rst

# The record must fail on a folder whose fast corner has lost its hold slacks
# and on a power table with an unreadable line
test-release-record: LAYOUT_CASES = $(RECORD_CASES)
test-release-record: record-supplies
	@mkdir -p $(RECORD_CASES)
	python3 tests/cases/record_inputs.py $(RECORD_SIGNOFF) $(RECORD_CASES)
	$(call expect_failure,release_record,no_hold_slacks,\
		python3 scripts/release_record.py $(RECORD_CASES)/no_hold_slacks $(RECORD_SUPPLIES) \
			$(RECORD_CASES)/no_hold_slacks.rst,\
		fast_1p32V_m40C/sta.tsv has no hold slacks)
	$(call expect_failure,release_record,bad_power_line,\
		python3 scripts/release_record.py $(RECORD_CASES)/bad_power_line $(RECORD_SUPPLIES) \
			$(RECORD_CASES)/bad_power_line.rst,\
		as a number)
