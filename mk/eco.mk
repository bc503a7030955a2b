# Engineering change 1: STATUS.OVERRUN write-one-to-clear, ID revision 2

ECO_NAME := eco1
ECO_BUILD := $(CURDIR)/build/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched

# Copy the frozen RTL and testbench and apply the change's patches to the copy
$(ECO_STAMPS)/src.sha: FORCE
	$(call input_stamp,$(RTL_FILES) $(sort $(wildcard tb/*)) $(ECO_PATCHES))

$(ECO_SRC)/patched: $(ECO_STAMPS)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

# Synthesize the patched copy as the frozen design was synthesized
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES:$(CURDIR)/%=%))
ECO_SYNTH_RESULTS := $(ECO_FLOW)/results/ihp-sg13g2/wrasse_pmv/base
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO_FLOW) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
	RTL_FILES="$(ECO_RTL_FILES)" FLOW_SDC=$(ECO_FLOW)/synth.sdc

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_RESULTS)/1_synth.odb

$(ECO_STAMPS)/synth.sha: $(ECO_STAMPS)/src.sha FORCE
	$(call input_stamp,$< $(FLOW_SDC_FILES) flow/config.mk flow/synth_keep.tcl flow/synth.tcl scripts/count_cells.tcl)

$(ECO_SYNTH_RESULTS)/1_synth.odb: $(ECO_STAMPS)/synth.sha $(ECO_SRC)/patched
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	echo "source $(FLOW_SDC)" > $(ECO_FLOW)/synth.sdc
	@start=$$(date +%s); \
	$(ECO_ORFS) clean_synth >/dev/null; \
	$(ECO_ORFS) synth; \
	echo "eco synth took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_FLOW)/logs/runtimes.txt
	env SYNTH_RESULTS=$(ECO_SYNTH_RESULTS) openroad -no_init -no_splash -exit -threads $(THREADS) scripts/count_cells.tcl 2>&1 \
		| tee $(ECO_FLOW)/reports/synth_cells.txt

# The change on release 1.2's routed database
ECO_OPENROAD = env FLOW_BUILD=$(ECO_FLOW) FLOW_SDC=$(FLOW_SDC) REPORTS=$(ECO_FLOW)/reports THREADS=$(THREADS) \
	REPOSITORY=$(CURDIR) ECO_START=$(FLOW_BUILD)/9_final.odb ECO_OUTPUT=eco1 openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: eco-apply
eco-apply: $(ECO_FLOW)/8_2_eco.odb

$(ECO_STAMPS)/apply.sha: $(STAMPS)/final.sha $(ECO_STAMPS)/synth.sha FORCE
	$(call input_stamp,$(STAMPS)/final.sha $(ECO_STAMPS)/synth.sha eco/apply.tcl eco/patch.tcl flow/eco_wires.tcl \
		$(COMMON_TCL) $(call settings,route cts eco))

$(ECO_FLOW)/8_2_eco.odb: $(ECO_STAMPS)/apply.sha $(FLOW_BUILD)/9_final.odb $(ECO_SYNTH_RESULTS)/1_synth.odb
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@start=$$(date +%s); \
	$(ECO_OPENROAD) eco/apply.tcl 2>&1 | tee $(ECO_FLOW)/logs/eco_apply.log; \
	echo "eco apply took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_FLOW)/logs/runtimes.txt

# Final database, netlist and GDS of the change, as the frozen flow writes them
.PHONY: eco-final eco-gds
eco-final: $(ECO_FLOW)/9_final.odb
eco-gds: $(ECO_FLOW)/9_final.gds

$(ECO_FLOW)/9_final.odb: $(ECO_FLOW)/8_2_eco.odb flow/final.tcl
	@start=$$(date +%s); \
	$(ECO_OPENROAD) flow/final.tcl 2>&1 | tee $(ECO_FLOW)/logs/final.log; \
	echo "eco final took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_FLOW)/logs/runtimes.txt

$(ECO_FLOW)/9_final.gds: $(ECO_FLOW)/9_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(ECO_FLOW)/klayout.lyt \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
			$(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef) \
		--reference-dir $(ECO_FLOW) --map-files $(wildcard $(PLATFORM_DIR)/*map)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=wrasse_pmv -rd in_def=$(ECO_FLOW)/9_final.def \
		-rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_FLOW)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_FLOW)/logs/gds.log

# Setup and hold on the extracted routes, over all and at the changed logic,
# before and after the change
.PHONY: eco-timing
eco-timing: $(ECO_FLOW)/9_final.odb
	@mkdir -p $(ECO_FLOW)/timing
	TIMING_DB=$(FLOW_BUILD)/9_final.odb TIMING_NAME=release $(ECO_OPENROAD) eco/timing.tcl 2>&1 \
		| tee $(ECO_FLOW)/timing/release.log
	TIMING_DB=$(ECO_FLOW)/9_final.odb TIMING_NAME=eco1 $(ECO_OPENROAD) eco/timing.tcl 2>&1 | tee $(ECO_FLOW)/timing/eco1.log

# Picture of the routed change with the new cells marked
.PHONY: eco-image
eco-image: $(ECO_FLOW)/9_final.odb
	@mkdir -p $(ECO_FLOW)/images
	IMAGE_DB=$(ECO_FLOW)/9_final.odb IMAGE_DEF=$(ECO_FLOW)/images/routed.def IMAGE_GRID=1 \
		$(OPENROAD) flow/images.tcl
	IMAGE_DB=$(ECO_FLOW)/9_final.odb MARKS=$(ECO_FLOW)/images/marks.txt MARKED=$(ECO_MARKED) $(OPENROAD) eco/marks.tcl
	klayout -zz -r eco/image.py -rd definition=$(ECO_FLOW)/images/routed.def -rd marks=$(ECO_FLOW)/images/marks.txt \
		-rd picture=$(ECO_FLOW)/eco1.png -rd detail=$(ECO_FLOW)/eco1_detail.png

# Cells that the change adds: its gates, clock leaves and registers
ECO_MARKED := eco1_,u_registers.overrun_clear,u_registers.u_overrun_clear,u_pixel_bridge.overrun_clear,u_pixel_bridge.u_overrun_clear
