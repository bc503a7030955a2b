# Search width test on the RTL and on a 30-lane copy

SEARCH_WIDTH := $(CURDIR)/build/search_width
SEARCH_WIDTH_JOBS ?= 3

# Kit models, as the four-state simulations name them
SEARCH_WIDTH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SEARCH_WIDTH_MODELS := $(SEARCH_WIDTH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(SEARCH_WIDTH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SEARCH_WIDTH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SEARCH_WIDTH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(SEARCH_WIDTH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# The bench's run that holds the search width test, and the first clock's period, as the sign-off adds it
SEARCH_WIDTH_RUN = $(shell python3 -c "import json; \
	print(*[p for p in json.load(open('design.json'))['bench']['plusargs'] if p.split()[0] == '+test=cases'])")
SEARCH_WIDTH_PERIOD = +period_ns=8.0

# A miss at either outer offset, as test_search_width reports it
SEARCH_WIDTH_MISS := BENCH FAIL .*search width: part drawn at x offset (-16|\+15) reported at

# Build the bench against the RTL files $(1) in folder $(2) and run the cases into $(2)/run.log.
# The bench's tests compile into one C++ function of about a million lines, which gcc did not finish optimizing in
# 40 minutes, so the bench is compiled at -O0 and the run takes about a minute instead of ten seconds.
define search_width_run
	@test -n "$(SEARCH_WIDTH_RUN)" || { echo "search-width: FAIL, design.json has no +test=cases run"; exit 1; }
	@for model in $(SEARCH_WIDTH_MODELS); do \
		test -f $$model || { echo "search-width: FAIL, no kit model $$model"; exit 1; }; done
	@echo "search-width: building the bench against $(2)/rtl"
	@rm -rf $(2)/obj
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--x-assign unique --x-initial unique --output-split-cfuncs 1000 -j $(SEARCH_WIDTH_JOBS) \
		-MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" --top-module wrasse_pmv_tb -I$(CURDIR)/tb \
		--Mdir $(2)/obj -o bench $(SEARCH_WIDTH_MODELS) $(1) tb/wrasse_pmv_tb.sv > $(2)/build.log 2>&1 || \
		{ tail -20 $(2)/build.log; echo "search-width: FAIL, the bench did not build, see $(2)/build.log"; exit 1; }
	@echo "search-width: running $(SEARCH_WIDTH_RUN) $(SEARCH_WIDTH_PERIOD)"
	@status=0; $(2)/obj/bench $(SEARCH_WIDTH_RUN) $(SEARCH_WIDTH_PERIOD) > $(2)/run.log 2>&1 || status=$$?; \
		echo "search-width: the bench exited with status $$status"
	@grep "search width" $(2)/run.log || true
endef

# Last line of the bench's own, before the simulator's report
search_width_last = grep -v '^- ' $(1)/run.log | tail -n 1

.PHONY: search-width test-search-width

search-width:
	@rm -rf $(SEARCH_WIDTH)/lanes_32/rtl
	@mkdir -p $(SEARCH_WIDTH)/lanes_32/rtl
	cp $(RTL_FILES) $(SEARCH_WIDTH)/lanes_32/rtl/
	$(call search_width_run,$(addprefix $(SEARCH_WIDTH)/lanes_32/rtl/,$(notdir $(RTL_FILES))),$(SEARCH_WIDTH)/lanes_32)
	@grep -q "search width, drawn at x offset -16" $(SEARCH_WIDTH)/lanes_32/run.log && \
		grep -q "search width, drawn at x offset +15" $(SEARCH_WIDTH)/lanes_32/run.log || \
		{ echo "search-width: FAIL, the run did not reach both outer offsets"; exit 1; }
	@test "$$($(call search_width_last,$(SEARCH_WIDTH)/lanes_32))" = "BENCH PASS" && \
		! grep -q "BENCH FAIL" $(SEARCH_WIDTH)/lanes_32/run.log || \
		{ grep "BENCH FAIL" $(SEARCH_WIDTH)/lanes_32/run.log | head -8; \
		echo "search-width: FAIL, the run did not end in BENCH PASS, see $(SEARCH_WIDTH)/lanes_32/run.log"; exit 1; }
	@echo "search-width: PASS, both outer offsets found on the RTL"

# The same run must fail on a copy whose lanes cover x offsets -15 to +14 only
test-search-width:
	@rm -rf $(SEARCH_WIDTH)/lanes_30/rtl
	@mkdir -p $(SEARCH_WIDTH)/lanes_30/rtl
	cp $(RTL_FILES) $(SEARCH_WIDTH)/lanes_30/rtl/
	sed -i 's/^\( *parameter int LANES *= *\)32\b/\130/' $(SEARCH_WIDTH)/lanes_30/rtl/*.sv
	@grep -q "^ *parameter int LANES *= *30\b" $(SEARCH_WIDTH)/lanes_30/rtl/wrasse_pmv.sv || \
		{ echo "test-search-width: FAIL, no LANES default of 32 found in rtl/wrasse_pmv.sv"; exit 1; }
	@grep -n "parameter int LANES" $(SEARCH_WIDTH)/lanes_30/rtl/*.sv
	$(call search_width_run,$(addprefix $(SEARCH_WIDTH)/lanes_30/rtl/,$(notdir $(RTL_FILES))),$(SEARCH_WIDTH)/lanes_30)
	@if [ "$$($(call search_width_last,$(SEARCH_WIDTH)/lanes_30))" = "BENCH PASS" ]; then \
		echo "test-search-width: FAIL, the bench passed a 30-lane design"; exit 1; fi
	@grep -E "$(SEARCH_WIDTH_MISS)" $(SEARCH_WIDTH)/lanes_30/run.log || \
		{ echo "test-search-width: FAIL, the run did not fail on an outer offset, see $(SEARCH_WIDTH)/lanes_30/run.log"; \
		exit 1; }
	@echo "test-search-width: PASS, the bench failed the 30-lane copy on an outer offset"
