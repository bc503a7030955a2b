# Wrasse-PMV build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Installed OpenROAD-flow-scripts. The flow scripts read FLOW_HOME from the
# environment, so it is exported as well.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
ifeq ($(wildcard $(FLOW_HOME)/Makefile),)
$(error FLOW_HOME is '$(FLOW_HOME)', which holds no Makefile; set FLOW_HOME to the flow folder of OpenROAD-flow-scripts)
endif

# The IHP SG13G2 kit with its SRAMs, as .ci/run finds it, and the Python that
# has KLayout's module. Both are exported for the flow and the checks.
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
ifeq ($(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram),)
$(error PDK_ROOT is '$(PDK_ROOT)', which holds no ihp-sg13g2/libs.ref/sg13g2_sram; set PDK_ROOT to the folder of the IHP SG13G2 kit)
endif
PYTHON_EXE ?= /opt/eda/bin/python3
export PYTHON_EXE

# Inputs
RTL_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))
FLOW_SDC ?= $(CURDIR)/constraints/wrasse_pmv_flow.sdc
# The flow's constraints and the shared ones that they source
FLOW_SDC_FILES := $(FLOW_SDC) $(CURDIR)/constraints/wrasse_pmv_common.sdc
THREADS ?= 8

# Build folders
FLOW_BUILD ?= $(CURDIR)/build/flow
STAMPS := $(FLOW_BUILD)/stamps
LOGS := $(FLOW_BUILD)/logs
REPORTS := $(FLOW_BUILD)/reports
SYNTH_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/wrasse_pmv/base

# ORFS copies the SDC away from the files it sources, so synthesis reads a
# one-line wrapper that sources it where it lies
SYNTH_SDC := $(FLOW_BUILD)/synth.sdc
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
	RTL_FILES="$(RTL_FILES)" FLOW_SDC=$(SYNTH_SDC)

OPENROAD := env FLOW_BUILD=$(FLOW_BUILD) SYNTH_RESULTS=$(SYNTH_RESULTS) FLOW_SDC=$(FLOW_SDC) \
	REPORTS=$(REPORTS) THREADS=$(THREADS) openroad -no_init -no_splash -exit -threads $(THREADS)

# Write a stage's input hash, touching the stamp only when the content changed
define input_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sed 's|$(CURDIR)/||' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run an OpenROAD stage into its log: the script, the settings that it takes
# from the environment, and the log's name where it is not the script's
define openroad_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "running $(or $(3),$(1))"
	@start=$$(date +%s); \
	$(2) $(OPENROAD) $(CURDIR)/flow/$(1).tcl 2>&1 | tee $(LOGS)/$(or $(3),$(1)).log; \
	echo "$(or $(3),$(1)) took $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/runtimes.txt
endef

COMMON_TCL := flow/common.tcl flow/settings/common.tcl
settings = $(foreach stage,$(1),flow/settings/$(stage).tcl)

.PHONY: synth floorplan scan pdn global_place place cts global_route detail_route eco lead final gds ir images routed-image ci-flow check test-checks clean-flow FORCE

synth: $(SYNTH_RESULTS)/1_synth.odb
floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/3_scan.odb
pdn: $(FLOW_BUILD)/4_pdn.odb
global_place: $(FLOW_BUILD)/5_1_global_place.odb
place: $(FLOW_BUILD)/5_2_place.odb
cts: $(FLOW_BUILD)/6_cts.odb
global_route: $(FLOW_BUILD)/7_global_route.odb
detail_route: $(FLOW_BUILD)/8_detail_route.odb
eco: $(FLOW_BUILD)/8_2_eco.odb
lead: $(FLOW_BUILD)/8_3_lead.odb
final: $(FLOW_BUILD)/9_final.odb
gds: $(FLOW_BUILD)/9_final.gds

# Synthesis
$(STAMPS)/synth.sha: FORCE
	$(call input_stamp,$(RTL_FILES) $(FLOW_SDC_FILES) flow/config.mk flow/synth_keep.tcl flow/synth.tcl scripts/count_cells.tcl)

$(SYNTH_RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS) $(REPORTS)
	@test -n "$(RTL_FILES)" || { echo "no RTL under rtl/"; exit 1; }
	echo "source $(FLOW_SDC)" > $(SYNTH_SDC)
	@start=$$(date +%s); \
	$(ORFS) clean_synth >/dev/null; \
	$(ORFS) synth; \
	echo "synth took $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/runtimes.txt
	$(OPENROAD) scripts/count_cells.tcl 2>&1 | tee $(REPORTS)/synth_cells.txt

# Floorplan, scan, grid
$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha FORCE
	$(call input_stamp,$< flow/floorplan.tcl $(COMMON_TCL) $(call settings,floorplan) $(FLOW_SDC_FILES))

$(FLOW_BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha $(SYNTH_RESULTS)/1_synth.odb
	$(call openroad_stage,floorplan)

$(STAMPS)/scan.sha: $(STAMPS)/floorplan.sha FORCE
	$(call input_stamp,$< flow/scan.tcl $(COMMON_TCL) $(call settings,scan))

$(FLOW_BUILD)/3_scan.odb: $(STAMPS)/scan.sha $(FLOW_BUILD)/2_floorplan.odb
	$(call openroad_stage,scan)

$(STAMPS)/pdn.sha: $(STAMPS)/scan.sha FORCE
	$(call input_stamp,$< flow/pdn.tcl $(COMMON_TCL))

$(FLOW_BUILD)/4_pdn.odb: $(STAMPS)/pdn.sha $(FLOW_BUILD)/3_scan.odb
	$(call openroad_stage,pdn)

# Placement
$(STAMPS)/global_place.sha: $(STAMPS)/pdn.sha FORCE
	$(call input_stamp,$< flow/global_place.tcl flow/scan_stitch.tcl $(COMMON_TCL) $(call settings,floorplan scan place))

$(FLOW_BUILD)/5_1_global_place.odb: $(STAMPS)/global_place.sha $(FLOW_BUILD)/4_pdn.odb
	$(call openroad_stage,global_place)

$(STAMPS)/place.sha: $(STAMPS)/global_place.sha FORCE
	$(call input_stamp,$< flow/place.tcl $(COMMON_TCL))

$(FLOW_BUILD)/5_2_place.odb: $(STAMPS)/place.sha $(FLOW_BUILD)/5_1_global_place.odb
	$(call openroad_stage,place)

# Clock trees
$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
	$(call input_stamp,$< flow/cts.tcl $(COMMON_TCL) $(call settings,cts))

$(FLOW_BUILD)/6_1_cts_tree.odb: $(STAMPS)/cts.sha $(FLOW_BUILD)/5_2_place.odb
	$(call openroad_stage,cts)

$(STAMPS)/cts_repair.sha: $(STAMPS)/cts.sha FORCE
	$(call input_stamp,$< flow/cts_repair.tcl $(COMMON_TCL) $(call settings,floorplan cts))

$(FLOW_BUILD)/6_cts.odb: $(STAMPS)/cts_repair.sha $(FLOW_BUILD)/6_1_cts_tree.odb
	$(call openroad_stage,cts_repair)

# Routing
$(STAMPS)/global_route.sha: $(STAMPS)/cts_repair.sha FORCE
	$(call input_stamp,$< flow/global_route.tcl $(COMMON_TCL) $(call settings,floorplan route))

$(FLOW_BUILD)/7_global_route.odb: $(STAMPS)/global_route.sha $(FLOW_BUILD)/6_cts.odb
	$(call openroad_stage,global_route)

$(STAMPS)/detail_route.sha: $(STAMPS)/global_route.sha FORCE
	$(call input_stamp,$< flow/detail_route.tcl $(COMMON_TCL) $(call settings,route))

$(FLOW_BUILD)/8_detail_route.odb: $(STAMPS)/detail_route.sha $(FLOW_BUILD)/7_global_route.odb
	$(call openroad_stage,detail_route)

# Timing and antenna ECO on the extracted routes, in two rounds. Each keeps
# the routed wires that it does not change, so the second round repairs what
# the first left on its new routes. Run 4 needed a third round, since its
# first round timed new nets without wire; run 5's third round found nothing
# to repair and stopped on RSZ-0074 (runs/fifth_pass.rst).
$(STAMPS)/eco.sha: $(STAMPS)/detail_route.sha FORCE
	$(call input_stamp,$< flow/eco.tcl flow/eco_wires.tcl $(COMMON_TCL) $(call settings,route cts eco))

$(FLOW_BUILD)/8_1_eco.odb: $(STAMPS)/eco.sha $(FLOW_BUILD)/8_detail_route.odb
	$(call openroad_stage,eco,ECO_INPUT=8_detail_route ECO_OUTPUT=8_1_eco)

$(STAMPS)/eco2.sha: $(STAMPS)/eco.sha FORCE
	$(call input_stamp,$<)

$(FLOW_BUILD)/8_2_eco.odb: $(STAMPS)/eco2.sha $(FLOW_BUILD)/8_1_eco.odb
	$(call openroad_stage,eco,ECO_INPUT=8_1_eco ECO_OUTPUT=8_2_eco,eco2)

# SRAM clock lead on the extracted routes: take out the delay cells ahead of
# an SRAM clock that the rounds left arriving after the switched registers
$(STAMPS)/lead.sha: $(STAMPS)/eco2.sha FORCE
	$(call input_stamp,$< flow/sram_lead.tcl flow/eco_wires.tcl $(COMMON_TCL) $(call settings,route cts eco lead))

$(FLOW_BUILD)/8_3_lead.odb: $(STAMPS)/lead.sha $(FLOW_BUILD)/8_2_eco.odb
	$(call openroad_stage,sram_lead,ECO_INPUT=8_2_eco ECO_OUTPUT=8_3_lead)

# Final database, netlist and GDS
$(STAMPS)/final.sha: $(STAMPS)/lead.sha FORCE
	$(call input_stamp,$< flow/final.tcl $(COMMON_TCL) $(call settings,route))

$(FLOW_BUILD)/9_final.odb: $(STAMPS)/final.sha $(FLOW_BUILD)/8_3_lead.odb
	$(call openroad_stage,final,FINAL_INPUT=8_3_lead)

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# Bit-cell pieces of the SRAMs that hold no shapes of their own
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# The technology file finds its LEFs from the DEF's folder, so it is written beside the DEF
$(FLOW_BUILD)/9_final.gds: $(FLOW_BUILD)/9_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(FLOW_BUILD)/klayout.lyt \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
			$(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef) \
		--reference-dir $(FLOW_BUILD) --map-files $(wildcard $(PLATFORM_DIR)/*map)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=wrasse_pmv -rd in_def=$(FLOW_BUILD)/9_final.def \
		-rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log

# Grid drop on the placed design
ir: place
	$(call openroad_stage,ir)

# Pictures of the floorplan with its grid and of the placement
images: $(FLOW_BUILD)/4_pdn.odb $(FLOW_BUILD)/5_2_place.odb
	@mkdir -p $(FLOW_BUILD)/images
	IMAGE_DB=$(FLOW_BUILD)/4_pdn.odb IMAGE_DEF=$(FLOW_BUILD)/images/floorplan.def IMAGE_GRID=1 \
		$(OPENROAD) flow/images.tcl
	IMAGE_DB=$(FLOW_BUILD)/5_2_place.odb IMAGE_DEF=$(FLOW_BUILD)/images/placement.def IMAGE_GRID=0 \
		$(OPENROAD) flow/images.tcl
	klayout -zz -r flow/images.py -rd pictures=$(FLOW_BUILD)/images/floorplan.def:$(FLOW_BUILD)/floorplan.png,$(FLOW_BUILD)/images/placement.def:$(FLOW_BUILD)/placement.png

# Picture of the routed layout with its grid
routed-image: $(FLOW_BUILD)/9_final.odb
	@mkdir -p $(FLOW_BUILD)/images
	IMAGE_DB=$(FLOW_BUILD)/9_final.odb IMAGE_DEF=$(FLOW_BUILD)/images/routed.def IMAGE_GRID=1 \
		$(OPENROAD) flow/images.tcl
	klayout -zz -r flow/images.py -rd pictures=$(FLOW_BUILD)/images/routed.def:$(FLOW_BUILD)/routed.png

# Checks of the placed design
check: place
	CHECK_DB=$(FLOW_BUILD)/5_2_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DB=$(FLOW_BUILD)/5_2_place.odb $(OPENROAD) scripts/check_regions.tcl

# Each check must fail on its bad case
test-checks: place
	@mkdir -p $(FLOW_BUILD)/cases
	CASE_INPUT=$(FLOW_BUILD)/5_2_place.odb CASE_OUTPUT=$(FLOW_BUILD)/cases/misplaced_buffer.odb \
		$(OPENROAD) tests/cases/misplaced_buffer.tcl
	@if CHECK_DB=$(FLOW_BUILD)/cases/misplaced_buffer.odb $(OPENROAD) scripts/check_regions.tcl; then \
		echo "check_regions passed a misplaced buffer"; exit 1; fi
	@echo "check_regions failed on the misplaced buffer, as it must"
	CASE_INPUT=$(FLOW_BUILD)/5_2_place.odb CASE_OUTPUT=$(FLOW_BUILD)/cases/rotated_macro.odb \
		$(OPENROAD) tests/cases/rotated_macro.tcl
	@if CHECK_DB=$(FLOW_BUILD)/cases/rotated_macro.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
		echo "check_floorplan passed a rotated macro"; exit 1; fi
	@echo "check_floorplan failed on the rotated macro, as it must"

# Flow through global placement, for CI
ci-flow: global_place
	CHECK_DB=$(FLOW_BUILD)/5_1_global_place.odb CHECK_GLOBAL=1 $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DB=$(FLOW_BUILD)/5_1_global_place.odb $(OPENROAD) scripts/check_regions.tcl

clean-flow:
	rm -rf $(FLOW_BUILD)

FORCE:

# Own checks, simulations and views
include $(sort $(wildcard mk/*.mk))

# Sign-off groups that need only the sources
SIGNOFF_CONFIG := signoff/wrasse_pmv.toml

# --record writes the run's figures to runs/signoff.csv, --release applies the release bars
SIGNOFF_FLAGS ?=
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-early

# The frozen design and the change side by side, at SIGNOFF_JOBS threads each
ci-function: eco-src
	@$(call signoff_beside,--only $(FUNCTION_CHECKS),$(SIGNOFF_CONFIG):function $(ECO_SIGNOFF_CONFIG):function_eco2,); \
	exit $$status

# Constraints and taps on the placed database
ci-early: global_place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/5_1_global_place.odb --out build/signoff/early -j $(THREADS)

# Whole sign-off on the final layouts, with the project's own checks, for the
# frozen design and for the change made on its database (mk/eco.mk). Each
# sign-off run reads only the built layouts and writes only its own folder, so
# the runs go side by side, each at SIGNOFF_JOBS threads, while the own checks
# run one after another beside them, followed by the steps in SIGNOFF_ALSO.
# Each run's output goes to build/signoff/NAME.log, whose last lines are
# printed at the end. The own checks run even where the command fails, and
# make fails if any step did.
OWN_CHECKS := prove-inputs-gate scan-shift four-state-rtl four-state-netlist powered-off check-regions-final \
	check-utilization check-tm2 report-ir report-antenna report-clocks
ECO_SIGNOFF_CONFIG := signoff/wrasse_pmv_eco2.toml
SIGNOFF_JOBS ?= 7
SIGNOFF_ALSO ?=

# Run sign-off configurations side by side: $(1) the extra flags, $(2) the
# configurations and output folders under build/signoff as CONFIG:FOLDER,
# $(3) the steps to run beside them
define signoff_beside
mkdir -p build/signoff; status=0; runs=""; \
for pair in $(2); do config=$${pair%%:*}; folder=$${pair##*:}; \
	signoff run $$config --out build/signoff/$$folder -j $(SIGNOFF_JOBS) $(1) >build/signoff/$$folder.log 2>&1 & \
	runs="$$runs $$!"; echo "signoff: $$config (pid $$!) is running, output in build/signoff/$$folder.log"; done; \
for step in $(3); do $(MAKE) --no-print-directory -k $$step || status=1; done; \
for run in $$runs; do wait $$run || status=1; done; \
for pair in $(2); do echo "== last lines of build/signoff/$${pair##*:}.log"; tail -n 30 build/signoff/$${pair##*:}.log; done
endef

BOTH_CONFIGS := $(SIGNOFF_CONFIG):wrasse_pmv $(ECO_SIGNOFF_CONFIG):wrasse_pmv_eco2

.PHONY: signoff signoff-eco own-checks
signoff: $(FLOW_BUILD)/9_final.gds $(ECO_FLOW)/9_final.gds eco-src
	@$(call signoff_beside,$(SIGNOFF_FLAGS),$(BOTH_CONFIGS),own-checks eco-own-checks $(SIGNOFF_ALSO)); \
	exit $$status

# The change alone, with its own checks beside it
signoff-eco: $(ECO_FLOW)/9_final.gds eco-src
	@$(call signoff_beside,$(SIGNOFF_FLAGS),$(ECO_SIGNOFF_CONFIG):wrasse_pmv_eco2,eco-own-checks $(SIGNOFF_ALSO)); \
	exit $$status

own-checks: $(OWN_CHECKS)

# Release run: the recorded sign-off of both designs with the own checks, the
# change's hand-off views and their check, then the release bars of the
# change, which is the design handed off, where signoff/pending lists no open
# item. The command compares a release with the record, so the release bars
# are a run of their own, after the recorded runs have written
# runs/signoff.csv. Each step runs after a failure too.
.PHONY: release
release:
	@status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record SIGNOFF_ALSO="eco-views eco-check-views" || status=1; \
	if grep -qv '^[[:space:]]*\(#\|$$\)' signoff/pending; then \
		echo "release: signoff/pending lists open items, so the release bars are not applied"; status=1; \
	else \
		outer=$$status; $(call signoff_beside,--release,$(ECO_SIGNOFF_CONFIG):release_eco2,); \
		[ $$outer = 0 ] || status=1; \
	fi; \
	echo "release: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# The test command of the project
ci: ci-function unit-overrun-clear test-unit-overrun-clear unit-registers test-unit-registers prove-inputs-gate \
	test-report-antenna ci-flow ci-early
