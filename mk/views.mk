# Hand-off views and clock report

FINAL_DB ?= build/flow/9_final.odb
FINAL_GDS ?= build/flow/9_final.gds
VIEWS := $(CURDIR)/build/views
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
LIB_VIEWS := $(foreach mode,$(VIEW_POWER_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/wrasse_pmv_$(mode)_$(corner).lib))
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
# corners loaded the fast model takes the slow corner's delays
define lib_view
$(VIEWS)/wrasse_pmv_$(1)_$(2).lib: $(VIEWS)/wrasse_pmv_$(2).spef $(wildcard $(FINAL_DB)) $(call MODE_SDC,$(1)) \
		scripts/views/write_lib.tcl $(VIEW_TCL)
	$$(call require_input,$(FINAL_DB))
	VIEW_DB=$(abspath $(FINAL_DB)) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SPEF=$(VIEWS)/wrasse_pmv_$(2).spef \
		VIEW_OUTPUT=$$@ $$(OPENROAD) scripts/views/write_lib.tcl 2>&1 | tee $(VIEW_LOGS)/lib_$(1)_$(2).log
	$$(call print_written,$$@)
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
