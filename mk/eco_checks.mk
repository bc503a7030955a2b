# Own checks and views of the change

# Name the change's outputs relative to the checkout, as the frozen design's
# defaults name its own. The flow and eco.mk name them by absolute path, so a
# check that takes one as a prerequisite matches no rule and never starts a stage.
ECO_FINAL = $(patsubst $(CURDIR)/%,%,$(ECO_FLOW))/9_final

# Point every input and output folder of the checks at the change. The
# four-state simulation takes the switched cells from the sw region of the
# database that wrote its netlist, and scan-netlist writes the chains of its
# database, so both read the change's final database. The frozen design's
# databases lack the change's cells.
# FLOW_BUILD reaches the OpenROAD sessions only as the save folder of
# flow/common.tcl, which no check writes to. Overriding it moves the flow's
# stage rules onto the change's folder, so make warns that eco.mk's rules for
# its synthesis, 8_2_eco, 9_final and GDS override them. No check reaches
# either rule.
ECO_CHECK_SETTINGS = FLOW_BUILD=$(ECO_FLOW) \
	FINAL_DB=$(ECO_FINAL).odb FINAL_GDS=$(ECO_FINAL).gds \
	NETLIST=$(ECO_FINAL).v NETLIST_DB=$(ECO_FINAL).odb \
	SCAN_NETLIST=$(ECO_FINAL).v SCAN_DB=$(ECO_FINAL).odb \
	RTL_FILES="$(ECO_RTL_FILES)" FOUR_STATE_TB=$(ECO_SRC)/tests/four_state/four_state_tb.sv \
	FORMAL_BUILD=$(ECO_BUILD)/formal FOUR_STATE=$(ECO_BUILD)/four_state SCAN_BUILD=$(ECO_BUILD)/scan_shift \
	LAYOUT_BUILD=$(ECO_BUILD)/layout_checks VIEWS=$(ECO_BUILD)/views CLOCK_REPORT=$(ECO_BUILD)/clock_report

.PHONY: eco-own-checks eco-views eco-check-views

# Run the frozen design's own checks on the change. The proof's .sby file names the
# frozen design's sources under rtl/, so it stands for the change only while the
# patches leave those files alone, and that is checked first. Run eco-views
# apart from this under -j, since both write the change's SPEF views.
eco-own-checks:
	@echo "eco-own-checks: checking $(ECO_FINAL).odb, .gds and .v and the patched RTL in $(ECO_SRC)/rtl"
	@status=0; \
	for source in $$(sed -n '/^\[files\]/,$$p' tests/formal/inputs_gate_order.sby | grep '^rtl/'); do \
		if cmp -s $$source $(ECO_SRC)/$$source; then echo "eco-own-checks: $$source is unchanged by the patches"; \
		else echo "eco-own-checks: FAIL, $(ECO_SRC)/$$source differs from $$source, which prove-inputs-gate reads"; \
			status=1; fi; \
	done; \
	$(MAKE) --no-print-directory -k own-checks $(ECO_CHECK_SETTINGS) || status=1; \
	echo "eco-own-checks: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Hand-off views of the change and their check
eco-views:
	$(MAKE) --no-print-directory views $(ECO_CHECK_SETTINGS)

eco-check-views: eco-views
	$(MAKE) --no-print-directory check-views $(ECO_CHECK_SETTINGS)
