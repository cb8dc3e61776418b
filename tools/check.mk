EQCHECK ?= eqcheck
POPPY   ?= poppy

.PHONY: equivalence-slice xcheck review-cases

# EQUIVALENCE OF THE PLACED SLICE
# The placed netlist carries the scan flops and chains, so scan_en is held at 0
# and scan_out leaves both sides. The checker refuses inputs reached through a
# link or lying in its own folder, so it runs in the real path of the build
# folder with every input one level below.

SLICE_EQ_DIR     := $(SLICE_BUILD)/eqcheck
SLICE_EQ_NETLIST ?= $(SLICE_BUILD)/placed_no_scan.v
SLICE_EQ_WALL_S  ?= 600
comma            := ,
empty            :=
space            := $(empty) $(empty)
SLICE_EQ_LIBS    := $(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_CELL_LIBS),'$(lib)'))

$(SLICE_BUILD)/placed.v $(SLICE_BUILD)/placed_no_scan.v &: $(SLICE_RESULTS)/3_place.odb scripts/write_netlist.tcl
	DB=$< NETLIST=$(SLICE_BUILD)/placed.v NETLIST_NO_SCAN=$(SLICE_BUILD)/placed_no_scan.v \
	  $(LAYOUT_SHELL) scripts/write_netlist.tcl > $(SLICE_BUILD)/placed_netlist.log 2>&1 \
	  || (tail -20 $(SLICE_BUILD)/placed_netlist.log; exit 1)

equivalence-slice: $(SLICE_EQ_NETLIST) $(SLICE_BUILD)/synth/bin_slice.v
	rm -rf $(SLICE_EQ_DIR)
	mkdir -p $(SLICE_EQ_DIR)/in
	$(GATESYN) ref --top bin_slice $(addprefix --lib ,$(SYNTH_CELL_LIBS)) --remove-port scan_out \
	  --findings $(SLICE_EQ_DIR)/in/reference.findings -o $(SLICE_EQ_DIR)/in/reference.v $(SLICE_RTL) \
	  > $(SLICE_EQ_DIR)/reference.log 2>&1 || (tail -20 $(SLICE_EQ_DIR)/reference.log; exit 1)
	cp $(SLICE_EQ_NETLIST) $(SLICE_EQ_DIR)/in/netlist.v
	cp -r $(SLICE_BUILD)/synth/stages $(SLICE_EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'bin_slice'" \
	  "verilog_design2_top: 'bin_slice'" \
	  "liberty_files: [$(SLICE_EQ_LIBS)]" \
	  "mode: replace" \
	  "reset: {core_rst_n: 0}" \
	  "reset_cycles: 4" \
	  "coarse_cells: true" \
	  "clock: ['core_clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(SLICE_EQ_WALL_S)" \
	  "report_json: eqcheck.json" \
	  > $(SLICE_EQ_DIR)/job.yaml
	cd $$(realpath $(SLICE_EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -15 eqcheck.log; echo "equivalence exit status $$status"; exit $$status

# FOUR-STATE RESET CHECK OF THE TOP
XCHECK_DIR   := build/xcheck
XCHECK_SEED  ?= 1
# The clock-gate model counts its closings in the bench's package.
XCHECK_FILES := $(TOP_FILES) tb/bench_pkg.sv tb/models/*.sv tests/xcheck/xcheck_tb.sv

xcheck:
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	$(POPPY) sim --top xcheck_tb --seed $(XCHECK_SEED) --threads $(THREADS) --timescale 1ns/1ps \
	  --cache $(XCHECK_DIR)/cache -timeout 2000000000 $(XCHECK_FILES) > $(XCHECK_DIR)/xcheck.log 2>&1; \
	  status=$$?; tail -5 $(XCHECK_DIR)/xcheck.log; \
	  [ $$status -eq 0 ] && grep -qx 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# RESET AND FLUSH CASES
# One run of the bench list on its own in the simulator, with the bench's
# files from design.json.
REVIEW_DIR := build/review

review-cases:
	mkdir -p $(REVIEW_DIR)
	python3 -c 'import json; d = json.load(open("design.json")); b = d["bench"]; \
	  print("\n".join(["--timescale " + b["timescale"]] + ["-I" + i for i in b["inc"]] + d["files"] + b["files"]))' \
	  > $(REVIEW_DIR)/files.f
	$(POPPY) sim -f $(REVIEW_DIR)/files.f --top faaborg_bin_tb --seed 1 +test=reset_and_flush_cases \
	  > $(REVIEW_DIR)/run.log 2>&1; grep -E '^(case|BENCH)' $(REVIEW_DIR)/run.log
	grep -q '^BENCH PASS' $(REVIEW_DIR)/run.log
