# Engineering change on the routed database

# rtl/, tb/ and the flow hold the frozen design, whose layout make builds as
# before. The change's patches apply to a copy of the sources, which is
# synthesized, compared with the frozen synthesis and made on the frozen final
# database by a script.
ECO_NAME := eco2
ECO_DIR := eco/overrun_reset
ECO_BUILD := $(CURDIR)/build/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_DIFF := $(ECO_BUILD)/diff
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched

# Copy the frozen RTL and testbenches and apply the change's patches to the copy
ECO_COPIED := rtl tb tests/four_state

$(ECO_STAMPS)/src.sha: FORCE
	$(call input_stamp,$(sort $(foreach folder,$(ECO_COPIED),$(wildcard $(folder)/*))) $(ECO_PATCHES))

$(ECO_SRC)/patched: $(ECO_STAMPS)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/four_state $(ECO_SRC)/tests/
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

# The stamp takes the patched RTL's content, so that a change of the testbench
# alone does not synthesize again
$(ECO_STAMPS)/synth.sha: FORCE | $(ECO_SRC)/patched
	$(call input_stamp,$(ECO_RTL_FILES) $(FLOW_SDC_FILES) flow/config.mk flow/synth_keep.tcl flow/synth.tcl \
		scripts/count_cells.tcl)

$(ECO_SYNTH_RESULTS)/1_synth.odb: $(ECO_STAMPS)/synth.sha | $(ECO_SRC)/patched
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	echo "source $(FLOW_SDC)" > $(ECO_FLOW)/synth.sdc
	@start=$$(date +%s); \
	$(ECO_ORFS) clean_synth >/dev/null; \
	$(ECO_ORFS) synth; \
	echo "eco synth took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_FLOW)/logs/runtimes.txt
	env SYNTH_RESULTS=$(ECO_SYNTH_RESULTS) openroad -no_init -no_splash -exit -threads $(THREADS) scripts/count_cells.tcl 2>&1 \
		| tee $(ECO_FLOW)/reports/synth_cells.txt

# The change on the frozen routed database
ECO_OPENROAD = env FLOW_BUILD=$(ECO_FLOW) FLOW_SDC=$(FLOW_SDC) REPORTS=$(ECO_FLOW)/reports THREADS=$(THREADS) \
	REPOSITORY=$(CURDIR) ECO_START=$(FLOW_BUILD)/9_final.odb ECO_OUTPUT=$(ECO_NAME) \
	ECO_PATCH=$(CURDIR)/$(ECO_DIR)/patch.tcl ECO_DIFF=$(ECO_DIFF) openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: eco-apply
eco-apply: $(ECO_FLOW)/8_2_eco.odb

# The stamps of the change's stages take the content of their inputs, the
# netlist difference's lists included, so that a new checkout of the same
# commit beside a kept build folder redoes none of them
$(ECO_STAMPS)/apply.sha: $(STAMPS)/final.sha $(ECO_STAMPS)/synth.sha $(ECO_DIFF)/changed.txt FORCE
	$(call input_stamp,$(STAMPS)/final.sha $(ECO_STAMPS)/synth.sha $(ECO_DIFF)/changed.txt $(ECO_DIFF)/added.txt \
		eco/apply.tcl eco/procs.tcl $(ECO_DIR)/patch.tcl eco/def_patches.tcl \
		eco/def_patches.py flow/eco_wires.tcl $(COMMON_TCL) $(call settings,route cts eco))

$(ECO_FLOW)/8_2_eco.odb: $(ECO_STAMPS)/apply.sha $(FLOW_BUILD)/9_final.odb $(ECO_SYNTH_RESULTS)/1_synth.odb \
		| $(ECO_DIFF)/changed.txt
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@start=$$(date +%s); \
	$(ECO_OPENROAD) eco/apply.tcl 2>&1 | tee $(ECO_FLOW)/logs/eco_apply.log; \
	echo "eco apply took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_FLOW)/logs/runtimes.txt

# Final database, netlist and GDS of the change, as the frozen flow writes them
.PHONY: eco-final eco-gds
eco-final: $(ECO_FLOW)/9_final.odb
eco-gds: $(ECO_FLOW)/9_final.gds

$(ECO_STAMPS)/final.sha: $(ECO_STAMPS)/apply.sha FORCE
	$(call input_stamp,$< flow/final.tcl $(COMMON_TCL) $(call settings,route))

$(ECO_FLOW)/9_final.odb: $(ECO_STAMPS)/final.sha $(ECO_FLOW)/8_2_eco.odb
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
	TIMING_DB=$(FLOW_BUILD)/9_final.odb TIMING_NAME=frozen $(ECO_OPENROAD) eco/timing.tcl 2>&1 \
		| tee $(ECO_FLOW)/timing/frozen.log
	TIMING_DB=$(ECO_FLOW)/9_final.odb TIMING_NAME=$(ECO_NAME) $(ECO_OPENROAD) eco/timing.tcl 2>&1 \
		| tee $(ECO_FLOW)/timing/$(ECO_NAME).log

# Picture of the routed change with the new cells marked
.PHONY: eco-image
eco-image: $(ECO_FLOW)/9_final.odb
	@mkdir -p $(ECO_FLOW)/images
	IMAGE_DB=$(ECO_FLOW)/9_final.odb IMAGE_DEF=$(ECO_FLOW)/images/routed.def IMAGE_GRID=1 \
		$(OPENROAD) flow/images.tcl
	IMAGE_DB=$(ECO_FLOW)/9_final.odb MARKS=$(ECO_FLOW)/images/marks.txt MARKED=$(ECO_MARKED) $(OPENROAD) eco/marks.tcl
	klayout -zz -r eco/image.py -rd definition=$(ECO_FLOW)/images/routed.def -rd marks=$(ECO_FLOW)/images/marks.txt \
		-rd picture=$(ECO_FLOW)/$(ECO_NAME).png -rd detail=$(ECO_FLOW)/$(ECO_NAME)_detail.png

# Cells that the change adds
ECO_MARKED := $(ECO_NAME)_

# Bench, mutants and coverage of the change, as CI runs them for the frozen design
.PHONY: ci-function-eco
ci-function-eco: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/function_$(ECO_NAME) -j $(THREADS)

# Netlist difference: the registers that the patched synthesis adds, and those
# whose next state differs from the frozen synthesis, proved register by
# register from matching states
DIFF_ENV = DIFF_OUT=$(ECO_DIFF) DIFF_CELLS=$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	DIFF_MACROS="$(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib)"

.PHONY: eco-diff
eco-diff: $(ECO_DIFF)/changed.txt

$(ECO_STAMPS)/diff.sha: $(STAMPS)/synth.sha $(ECO_STAMPS)/synth.sha FORCE
	$(call input_stamp,$(STAMPS)/synth.sha $(ECO_STAMPS)/synth.sha eco/diff_side.tcl eco/diff.ys eco/diff_report.py)

$(ECO_DIFF)/changed.txt: $(ECO_STAMPS)/diff.sha $(SYNTH_RESULTS)/1_synth.odb $(ECO_SYNTH_RESULTS)/1_synth.odb
	@mkdir -p $(ECO_DIFF)
	$(DIFF_ENV) DIFF_SIDE=frozen DIFF_NETLIST=$(SYNTH_RESULTS)/1_2_yosys.v yosys -q -l $(ECO_DIFF)/frozen.log \
		-c eco/diff_side.tcl
	$(DIFF_ENV) DIFF_SIDE=patched DIFF_NETLIST=$(ECO_SYNTH_RESULTS)/1_2_yosys.v yosys -q -l $(ECO_DIFF)/patched.log \
		-c eco/diff_side.tcl
	cd $(ECO_DIFF) && yosys -q -l compare.log -s $(CURDIR)/eco/diff.ys
	python3 eco/diff_report.py --frozen $(SYNTH_RESULTS)/1_2_yosys.v --patched $(ECO_SYNTH_RESULTS)/1_2_yosys.v \
		--status $(ECO_DIFF)/status.txt --out $(ECO_DIFF) | tee $(ECO_DIFF)/report.txt

# The difference report and the patch's check against it must fail on bad inputs
.PHONY: test-eco-diff
test-eco-diff: $(ECO_DIFF)/changed.txt
	@mkdir -p $(ECO_DIFF)/cases
	REPOSITORY=$(CURDIR) tclsh $(ECO_DIR)/tests/patch_check.tcl $(ECO_DIFF)
	sed 's/\.D_gate$$/.D_other/' $(ECO_DIFF)/status.txt > $(ECO_DIFF)/cases/unparsed.txt
	@if python3 eco/diff_report.py --frozen $(SYNTH_RESULTS)/1_2_yosys.v --patched $(ECO_SYNTH_RESULTS)/1_2_yosys.v \
		--status $(ECO_DIFF)/cases/unparsed.txt --out $(ECO_DIFF)/cases; then \
		echo "test-eco-diff: the report passed an unparsed point"; exit 1; fi
	grep -v "Of those cells" $(ECO_DIFF)/status.txt > $(ECO_DIFF)/cases/uncounted.txt
	@if python3 eco/diff_report.py --frozen $(SYNTH_RESULTS)/1_2_yosys.v --patched $(ECO_SYNTH_RESULTS)/1_2_yosys.v \
		--status $(ECO_DIFF)/cases/uncounted.txt --out $(ECO_DIFF)/cases; then \
		echo "test-eco-diff: the report passed a status without its counts"; exit 1; fi
	@echo "test-eco-diff: each bad input failed, as it must"
