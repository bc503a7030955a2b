# Hand-off views and clock report

FINAL_DB ?= build/flow/9_final.odb
FINAL_GDS ?= build/flow/9_final.gds
VIEWS ?= $(CURDIR)/build/views
VIEW_LOGS := $(VIEWS)/logs
VIEW_CORNERS := slow typical fast
VIEW_POWER_MODES := func func_off
VIEW_SDC_MODES := func func_off shift
VIEW_TCL := scripts/load_corner.tcl $(COMMON_TCL)
MODE_SDC = constraints/wrasse_pmv_$(1).sdc constraints/wrasse_pmv_common.sdc

CLOCK_REPORT := $(CURDIR)/build/clock_report
CLOCK_DB ?= $(FINAL_DB)
CLOCK_PARASITICS ?= $(if $(filter $(FINAL_DB),$(CLOCK_DB)),spef,estimate)

GDS_VIEW := $(VIEWS)/wrasse_pmv.gds
LEF_VIEW := $(VIEWS)/wrasse_pmv.lef
LIB_VIEWS := $(foreach mode,$(VIEW_POWER_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(VIEWS)/wrasse_pmv_$(mode)_$(corner).lib $(VIEWS)/wrasse_pmv_$(mode)_$(corner)_early.lib))
NETLIST_VIEWS := $(VIEWS)/wrasse_pmv.v $(VIEWS)/wrasse_pmv.pg.v
SPEF_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/wrasse_pmv_$(corner).spef)
SDC_VIEWS := $(foreach mode,$(VIEW_SDC_MODES),$(VIEWS)/wrasse_pmv_$(mode).sdc)
UPF_VIEW := $(VIEWS)/wrasse_pmv.upf

.PHONY: views view-gds view-lef view-lib view-netlist view-spef view-sdc view-upf report-clocks

views: view-gds view-lef view-lib view-netlist view-spef view-sdc view-upf
view-gds: $(GDS_VIEW)
view-lef: $(LEF_VIEW)
view-lib: $(LIB_VIEWS)
view-netlist: $(NETLIST_VIEWS)
view-spef: $(SPEF_VIEWS)
view-sdc: $(SDC_VIEWS)
view-upf: $(UPF_VIEW)

# Stop on a missing input. The views never start the flow that builds it, so
# each input is a prerequisite only once it exists.
define require_input
	@test -f $(1) || { echo "$@: $(1) is missing"; exit 1; }
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
endef

define print_written
	@for file in $(1); do echo "wrote $$file, $$(stat -c %s $$file) bytes"; done
endef

# Layout and abstract
$(GDS_VIEW): $(wildcard $(FINAL_GDS))
	$(call require_input,$(FINAL_GDS))
	cp $(FINAL_GDS) $@
	$(call print_written,$@)

$(LEF_VIEW): $(wildcard $(FINAL_DB)) scripts/views/write_lef.tcl $(VIEW_TCL)
	$(call require_input,$(FINAL_DB))
	VIEW_DB=$(abspath $(FINAL_DB)) VIEW_OUTPUT=$@ $(OPENROAD) scripts/views/write_lef.tcl 2>&1 | tee $(VIEW_LOGS)/lef.log
	$(call print_written,$@)

# Parasitics, one session a corner
$(VIEWS)/wrasse_pmv_%.spef: $(wildcard $(FINAL_DB)) scripts/views/write_spef.tcl $(VIEW_TCL)
	$(call require_input,$(FINAL_DB))
	VIEW_DB=$(abspath $(FINAL_DB)) VIEW_CORNER=$* VIEW_OUTPUT=$@ $(OPENROAD) scripts/views/write_spef.tcl 2>&1 | \
		tee $(VIEW_LOGS)/spef_$*.log
	$(call print_written,$@)

# Timing models of each power state, one session a corner, since with several
# corners loaded the fast model takes the slow corner's delays. Each session
# writes the late model and the early one, which differ in their
# clock-to-output tables only.
define lib_view
$(VIEWS)/wrasse_pmv_$(1)_$(2).lib $(VIEWS)/wrasse_pmv_$(1)_$(2)_early.lib &: $(VIEWS)/wrasse_pmv_$(2).spef \
		$(wildcard $(FINAL_DB)) $(call MODE_SDC,$(1)) scripts/views/write_lib.tcl scripts/views/port_timing.tcl $(VIEW_TCL)
	$$(call require_input,$(FINAL_DB))
	@start=$$$$(date +%s); \
	VIEW_DB=$(abspath $(FINAL_DB)) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SPEF=$(VIEWS)/wrasse_pmv_$(2).spef \
		VIEW_OUTPUT=$(VIEWS)/wrasse_pmv_$(1)_$(2).lib VIEW_EARLY_OUTPUT=$(VIEWS)/wrasse_pmv_$(1)_$(2)_early.lib \
		$$(OPENROAD) scripts/views/write_lib.tcl 2>&1 | tee $(VIEW_LOGS)/lib_$(1)_$(2).log; \
	echo "lib_$(1)_$(2) took $$$$(( $$$$(date +%s) - start )) s"
	$$(call print_written,$(VIEWS)/wrasse_pmv_$(1)_$(2).lib $(VIEWS)/wrasse_pmv_$(1)_$(2)_early.lib)
endef
$(foreach mode,$(VIEW_POWER_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call lib_view,$(mode),$(corner)))))

# Netlists, one without supply pins for simulation and one with them for LVS
$(NETLIST_VIEWS) &: $(wildcard $(FINAL_DB)) scripts/views/write_netlist.tcl $(VIEW_TCL)
	$(call require_input,$(FINAL_DB))
	VIEW_DB=$(abspath $(FINAL_DB)) VIEW_OUTPUT=$(VIEWS)/wrasse_pmv $(OPENROAD) scripts/views/write_netlist.tcl 2>&1 | \
		tee $(VIEW_LOGS)/netlist.log
	$(call print_written,$(NETLIST_VIEWS))

# Constraints of each mode as written by the timer, at the slow corner
define sdc_view
$(VIEWS)/wrasse_pmv_$(1).sdc: $(VIEWS)/wrasse_pmv_slow.spef $(wildcard $(FINAL_DB)) $(call MODE_SDC,$(1)) \
		scripts/views/write_sdc.tcl $(VIEW_TCL)
	$$(call require_input,$(FINAL_DB))
	VIEW_DB=$(abspath $(FINAL_DB)) VIEW_MODE=$(1) VIEW_SPEF=$(VIEWS)/wrasse_pmv_slow.spef VIEW_OUTPUT=$$@ \
		$$(OPENROAD) scripts/views/write_sdc.tcl 2>&1 | tee $(VIEW_LOGS)/sdc_$(1).log
	$$(call print_written,$$@)
endef
$(foreach mode,$(VIEW_SDC_MODES),$(eval $(call sdc_view,$(mode))))

# Power intent
$(UPF_VIEW): $(wildcard upf/wrasse_pmv.upf)
	$(call require_input,upf/wrasse_pmv.upf)
	cp upf/wrasse_pmv.upf $@
	$(call print_written,$@)

# Clock arrival at every corner, one session a corner. The final database is
# timed on its extracted views, any other on estimated parasitics.
report-clocks: $(if $(filter spef,$(CLOCK_PARASITICS)),$(SPEF_VIEWS))
	@test -f $(CLOCK_DB) || { echo "$@: $(CLOCK_DB) is missing"; exit 1; }
	@mkdir -p $(CLOCK_REPORT)
	@status=0; for corner in $(VIEW_CORNERS); do \
		CLOCK_DB=$(abspath $(CLOCK_DB)) CLOCK_CORNER=$$corner CLOCK_OUTPUT=$(CLOCK_REPORT) \
		CLOCK_SPEF=$(if $(filter spef,$(CLOCK_PARASITICS)),$(VIEWS)/wrasse_pmv_$$corner.spef) \
		$(OPENROAD) scripts/report_clocks.tcl 2>&1 | tee $(CLOCK_REPORT)/clocks_$$corner.log || status=1; \
	done; \
	awk 'FNR > 1 || NR == 1' $(foreach corner,$(VIEW_CORNERS),$(CLOCK_REPORT)/clocks_$(corner).csv) > $(CLOCK_REPORT)/clocks.csv; \
	awk 'FNR > 1 || NR == 1' $(foreach corner,$(VIEW_CORNERS),$(CLOCK_REPORT)/sram_lead_$(corner).csv) \
		> $(CLOCK_REPORT)/sram_lead.csv; \
	for file in $(CLOCK_REPORT)/clocks.csv $(CLOCK_REPORT)/sram_lead.csv; do echo "wrote $$file"; done; \
	exit $$status

# View checks. Each view is read back and compared with the final database,
# one corner and mode a session, and every check runs even after a failure.
VIEW_CHECKS := $(VIEWS)/checks
VIEW_FACTS := $(VIEW_CHECKS)/database.txt
VIEW_CASES := $(VIEW_CHECKS)/cases
VIEW_STA := sta -no_init -no_splash -exit
HANDOFF_VIEWS := $(GDS_VIEW) $(LEF_VIEW) $(LIB_VIEWS) $(NETLIST_VIEWS) $(SPEF_VIEWS) $(SDC_VIEWS) $(UPF_VIEW)

# Largest difference between a model arc and flat timing, in ns. It holds a
# model error at the chip to a fifth of the 50 ps hold uncertainty.
VIEW_TOLERANCE ?= 0.010

VIEW_TIMING_CHECKS := $(foreach mode,$(VIEW_POWER_MODES),$(foreach corner,$(VIEW_CORNERS),view-check-lib.$(mode).$(corner)))
VIEW_SDC_CHECKS := $(foreach mode,$(VIEW_SDC_MODES),view-check-sdc.$(mode))

# The checks of each power state, corner and mode are pattern rules, which a
# phony target cannot use
.PHONY: check-views view-checks view-check-files view-check-facts view-check-database view-check-gds \
	view-check-netlist test-check-views

# Build any view that is missing or older than its inputs first, so that the
# checks never read a view that another job is still writing
check-views: $(HANDOFF_VIEWS)
	@rm -rf $(VIEW_CHECKS)
	@mkdir -p $(VIEW_CHECKS)
	@echo "check-views: checking the views in $(VIEWS) against $(FINAL_DB)"
	@$(MAKE) --no-print-directory -k view-checks || { \
		echo "check-views: FAIL in $$(cd $(VIEW_CHECKS) && ls *.failed 2>/dev/null | sed "s/.failed$$//" | xargs)"; \
		exit 1; }
	@echo "check-views: PASS, every view matches the database"

view-checks: view-check-files view-check-database view-check-gds view-check-netlist $(VIEW_TIMING_CHECKS) $(VIEW_SDC_CHECKS)

# Run a check into its log, and leave a mark when it fails
define view_check
	@echo "check-views: running $(1)"
	@$(2) 2>&1 | tee $(VIEW_CHECKS)/$(1).log && ! grep -q '^Error' $(VIEW_CHECKS)/$(1).log || \
		{ touch $(VIEW_CHECKS)/$(1).failed; echo "check-views: $(1) failed"; exit 1; }
endef

view-check-files:
	@missing=0; for view in $(HANDOFF_VIEWS); do \
		if [ -s $$view ]; then echo "check-views: found $$view"; \
		else echo "check-views: FAIL, $$view is missing or empty"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then touch $(VIEW_CHECKS)/files.failed; exit 1; fi

view-check-facts:
	$(call view_check,facts,env VIEW_DB=$(abspath $(FINAL_DB)) VIEW_FACTS=$(VIEW_FACTS) \
		$(OPENROAD) scripts/views/database_facts.tcl)

view-check-database:
	$(call view_check,database,env VIEW_DB=$(abspath $(FINAL_DB)) VIEW_LEF=$(LEF_VIEW) \
		VIEW_NETLIST=$(VIEWS)/wrasse_pmv $(OPENROAD) scripts/views/check_database.tcl)

view-check-gds: view-check-facts
	$(call view_check,gds,$(PYTHON_EXE) scripts/views/check_gds.py $(GDS_VIEW) $(VIEW_FACTS))

view-check-netlist: view-check-facts
	$(call view_check,netlist,env VIEW_FACTS=$(VIEW_FACTS) VIEW_NETLIST=$(VIEWS)/wrasse_pmv.v \
		$(VIEW_STA) scripts/views/check_netlist_link.tcl)

# Flat timing in one session and the model in another, for each power state
# and corner, with the same parasitics and constraints
view_mode = $(word 1,$(subst ., ,$(1)))
view_corner = $(word 2,$(subst ., ,$(1)))

view-check-lib.%: view-check-facts
	$(call view_check,flat_$(subst .,_,$*),env VIEW_DB=$(abspath $(FINAL_DB)) VIEW_MODE=$(call view_mode,$*) \
		VIEW_CORNER=$(call view_corner,$*) VIEW_SPEF=$(VIEWS)/wrasse_pmv_$(call view_corner,$*).spef \
		VIEW_FIGURES=$(VIEW_CHECKS)/flat_$(subst .,_,$*).txt $(OPENROAD) scripts/views/check_timing_flat.tcl)
	$(call view_check,lib_$(subst .,_,$*),env VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
		VIEW_LIB=$(VIEWS)/wrasse_pmv_$(subst .,_,$*).lib VIEW_EARLY_LIB=$(VIEWS)/wrasse_pmv_$(subst .,_,$*)_early.lib \
		VIEW_TOLERANCE=$(VIEW_TOLERANCE) \
		VIEW_FIGURES=$(VIEW_CHECKS)/flat_$(subst .,_,$*).txt VIEW_FACTS=$(VIEW_FACTS) \
		VIEW_NETLIST=$(VIEWS)/wrasse_pmv.v $(VIEW_STA) scripts/views/check_lib.tcl)

view-check-sdc.%:
	$(call view_check,sdc_$*,env VIEW_DB=$(abspath $(FINAL_DB)) VIEW_MODE=$* VIEW_SDC=$(VIEWS)/wrasse_pmv_$*.sdc \
		VIEW_SPEF=$(VIEWS)/wrasse_pmv_slow.spef $(OPENROAD) scripts/views/check_sdc.tcl)

# The view checks must fail on an abstract with one pin moved, on a model with
# one setup check changed, on an early model with one clock-to-output arc
# changed and on a missing early model
test-check-views: LAYOUT_CASES = $(VIEW_CASES)
test-check-views:
	@mkdir -p $(VIEW_CASES)
	CASE_INPUT=$(LEF_VIEW) CASE_OUTPUT=$(VIEW_CASES)/moved_lef_pin.lef tclsh tests/cases/moved_lef_pin.tcl | \
		tee $(VIEW_CASES)/moved_lef_pin.case.log
	$(call expect_failure,check_database,moved_lef_pin,\
		VIEW_DB=$(abspath $(FINAL_DB)) VIEW_LEF=$(VIEW_CASES)/moved_lef_pin.lef VIEW_NETLIST=$(VIEWS)/wrasse_pmv \
		$(OPENROAD) scripts/views/check_database.tcl,\
		pin $$(sed -n 's/^moved_lef_pin: moved \(\S*\) on.*/\1/p' $(VIEW_CASES)/moved_lef_pin.case.log) is)
	CASE_INPUT=$(VIEWS)/wrasse_pmv_func_slow.lib CASE_OUTPUT=$(VIEW_CASES)/changed_lib_arc.lib \
		tclsh tests/cases/changed_lib_arc.tcl
	$(MAKE) --no-print-directory view-check-facts VIEW_CHECKS=$(VIEW_CASES)
	VIEW_DB=$(abspath $(FINAL_DB)) VIEW_MODE=func VIEW_CORNER=slow VIEW_SPEF=$(VIEWS)/wrasse_pmv_slow.spef \
		VIEW_FIGURES=$(VIEW_CASES)/flat_func_slow.txt $(OPENROAD) scripts/views/check_timing_flat.tcl
	$(call expect_failure,check_lib,changed_lib_arc,\
		VIEW_MODE=func VIEW_CORNER=slow VIEW_LIB=$(VIEW_CASES)/changed_lib_arc.lib \
		VIEW_EARLY_LIB=$(VIEWS)/wrasse_pmv_func_slow_early.lib VIEW_TOLERANCE=$(VIEW_TOLERANCE) \
		VIEW_FIGURES=$(VIEW_CASES)/flat_func_slow.txt VIEW_FACTS=$(VIEW_CASES)/database.txt \
		VIEW_NETLIST=$(VIEWS)/wrasse_pmv.v $(VIEW_STA) scripts/views/check_lib.tcl,\
		pix_valid rise setup differs by)
	CASE_INPUT=$(VIEWS)/wrasse_pmv_func_slow_early.lib CASE_OUTPUT=$(VIEW_CASES)/changed_early_arc.lib \
		tclsh tests/cases/changed_early_arc.tcl
	$(call expect_failure,check_lib,changed_early_arc,\
		VIEW_MODE=func VIEW_CORNER=slow VIEW_LIB=$(VIEWS)/wrasse_pmv_func_slow.lib \
		VIEW_EARLY_LIB=$(VIEW_CASES)/changed_early_arc.lib VIEW_TOLERANCE=$(VIEW_TOLERANCE) \
		VIEW_FIGURES=$(VIEW_CASES)/flat_func_slow.txt VIEW_FACTS=$(VIEW_CASES)/database.txt \
		VIEW_NETLIST=$(VIEWS)/wrasse_pmv.v $(VIEW_STA) scripts/views/check_lib.tcl,\
		vrd_valid rise clock to output min differs by)
	$(call expect_failure,check_lib,missing_early_lib,\
		VIEW_MODE=func VIEW_CORNER=slow VIEW_LIB=$(VIEWS)/wrasse_pmv_func_slow.lib \
		VIEW_EARLY_LIB=$(VIEW_CASES)/missing_early.lib VIEW_TOLERANCE=$(VIEW_TOLERANCE) \
		VIEW_FIGURES=$(VIEW_CASES)/flat_func_slow.txt VIEW_FACTS=$(VIEW_CASES)/database.txt \
		VIEW_NETLIST=$(VIEWS)/wrasse_pmv.v $(VIEW_STA) scripts/views/check_lib.tcl,\
		missing_early.lib is missing)
