# SLICE INPUT BUDGETS
# What the top delivers against the slice's minimum input delays, from flat
# timing at the fast corner. A report: it fails only when a figure can't be
# read. The budgets are the slice SDC's minimum input delays in ps.
SLICE_BUDGETS_DIR    := $(OWN_BUILD)/slice_budgets
SLICE_INPUT_BUDGETS  ?= core_rst_n 45 pkt_valid 45 pkt_first 45 pkt_data* 45 da_valid* 60 da_block* 60

.PHONY: slice-budgets

slice-budgets:
	rm -rf $(SLICE_BUDGETS_DIR) && mkdir -p $(SLICE_BUDGETS_DIR)
	@LIBERTY="$(OWN_TOP_FAST)" NETLISTS="$(TOP_NETLIST) $(SLICE_NETLIST)" SPEF=$(TOP_SPEF) BLOCK_SPEF="$(SLICE_SPEF)" \
	  LEFS="$(OWN_TOP_LEFS)" TOP=faaborg_bin MODE_SDC=constraints/faaborg_bin_func.sdc BLOCKS='u_slice_*' \
	  SLICE_INPUT_BUDGETS="$(SLICE_INPUT_BUDGETS)" \
	  $(LAYOUT_SHELL) $(OWN_SCRIPTS)/slice_budgets.tcl > $(SLICE_BUDGETS_DIR)/budgets.log 2>&1; status=$$?; \
	sed -n '/^slice /,$$p' $(SLICE_BUDGETS_DIR)/budgets.log | tee $(SLICE_BUDGETS_DIR)/budgets.rpt; \
	grep -q '^SLICE BUDGETS DONE' $(SLICE_BUDGETS_DIR)/budgets.log && exit $$status || { tail -5 $(SLICE_BUDGETS_DIR)/budgets.log; exit 1; }
