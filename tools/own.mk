# OWN SIGN-OFF CHECKS
OWN_BUILD    := build/own
OWN_SCRIPTS  := scripts/signoff
OWN_CELL_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
OWN_TOP_LEFS := $(OWN_CELL_LEFS) $(foreach macro,$(TOP_MACROS),$(ASAP7_LEF)/$(macro).lef)
OWN_RULES    := $(ASAP7_DIR)/rcx_patterns.rules
OWN_TOP_SLOW := $(SYNTH_CELL_LIBS) $(TOP_MACRO_LIBS)
OWN_TOP_FAST := $(FAST_CELL_LIBS) $(TOP_MACRO_LIBS)

SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
SLICE_SPEF    ?= $(SLICE_RESULTS)/6_final.spef
SLICE_DEF     ?= $(SLICE_RESULTS)/6_final.def
TOP_NETLIST   ?= $(TOP_RESULTS)/6_final.v
TOP_SPEF      ?= $(TOP_RESULTS)/6_final.spef
TOP_DEF       ?= $(TOP_RESULTS)/6_final.def
SLICE_PLACED  ?= $(SLICE_BUILD)/placed.def
TOP_PLACED    ?= $(TOP_BUILD)/placed.def
SLICE_SCAN_DEF ?= $(SLICE_HANDOFF)/bin_slice_scan.def
TOP_SCAN_DEF   ?= $(TOP_HANDOFF)/faaborg_bin_scan.def

SLEW_SDC_DIR   ?= constraints
STEP_LOOP      := u_walker.value_q* u_walker.row_value_q*
M6_RESERVE_TOP := $(shell sed -n 's/^export M6_RESERVE_AREA *= *//p' flow/faaborg_bin/config.mk)
OWN_CHECKS     := scan-slice scan-top flat-timing-slice flat-timing slvt-mix clock-slew channels lost-cycles trial-route

.PHONY: own-signoff $(OWN_CHECKS) clock-slew-slice clock-slew-top

own-signoff:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN SIGN-OFF FAIL:$$failed"; exit 1; fi; \
	echo "OWN SIGN-OFF PASS"

# SCAN SHIFT
# Cell models are read from the Liberty files. The clock gates have no function
# there, so the scan testbench's folder models them.
$(OWN_BUILD)/cells/cells.v: $(SYNTH_CELL_LIBS)
	mkdir -p $(dir $@)
	@TMPDIR=/tmp yosys -q -l $(basename $@).log \
	  -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# The chain check also reads the level's scan DEF back against the netlist,
# and at the top the slice's scan DEF for the chains through the slices.
# $(call scan_shift,LEVEL,NETLISTS,LEFS,SCAN_DEF,PARTITION_SCAN_DEF)
define scan_shift
	rm -rf $(OWN_BUILD)/scan/$(1) && mkdir -p $(OWN_BUILD)/scan/$(1)
	@status=0; \
	OUT=$(OWN_BUILD)/scan/$(1) TOP=$(1) NETLISTS="$(2)" LEFS="$(3)" CHAIN_LIMIT=450 \
	  PARTITIONS='u_slice_*' UNSCANNED='*sync_stage*' SCAN_DEF=$(4) PARTITION_SCAN_DEF=$(5) \
	  $(LAYOUT_SHELL) $(OWN_SCRIPTS)/scan_chains.tcl > $(OWN_BUILD)/scan/$(1)/chains.log 2>&1 || status=1; \
	sed -n '/^scan_in /,$$p' $(OWN_BUILD)/scan/$(1)/chains.log; \
	test -f $(OWN_BUILD)/scan/$(1)/chains.txt || { tail -5 $(OWN_BUILD)/scan/$(1)/chains.log; exit 1; }; \
	poppy sim --timescale 1ns/1ps -nospecify --threads $(THREADS) -I $(OWN_BUILD)/scan/$(1) \
	  tests/scan/scan_shift_tb.sv tests/scan/clock_gate_cells.v $(OWN_BUILD)/cells/cells.v \
	  $(OWN_BUILD)/scan/$(1)/stubs.v $(2) --top scan_shift_tb \
	  +chains=$(OWN_BUILD)/scan/$(1)/chains.txt --seed 1 > $(OWN_BUILD)/scan/$(1)/shift.log 2>&1 || status=1; \
	grep -E '^(chain|SCAN)|Error|error' $(OWN_BUILD)/scan/$(1)/shift.log | tail -40; \
	grep -q '^SCAN SHIFT PASS' $(OWN_BUILD)/scan/$(1)/shift.log || status=1; \
	exit $$status
endef

scan-slice: $(OWN_BUILD)/cells/cells.v
	$(call scan_shift,bin_slice,$(SLICE_NETLIST),$(OWN_CELL_LEFS),$(SLICE_SCAN_DEF),)

scan-top: $(OWN_BUILD)/cells/cells.v
	$(call scan_shift,faaborg_bin,$(TOP_NETLIST) $(SLICE_NETLIST),$(OWN_TOP_LEFS),$(TOP_SCAN_DEF),$(SLICE_SCAN_DEF))

# FLAT TIMING
# $(call flat_timing,LEVEL,REPORTS,CORNER,LIBERTY,NETLISTS,SPEF,BLOCK_SPEF,LEFS,SDC)
# Each run leaves its exit status beside its log, and the target fails at the
# end if any run failed, so that a failing corner does not stop the others.
define flat_timing
	mkdir -p $(2)
	@rm -f $(2)/$(3).status; \
	REPORTS=$(2) CORNER=$(3) LIBERTY="$(4)" NETLISTS="$(5)" SPEF=$(6) BLOCK_SPEF="$(7)" LEFS="$(8)" \
	  TOP=$(1) MODE_SDC=$(9) BLOCKS='u_slice_*' STEP_LOOP="$(STEP_LOOP)" STEP_LOOP_MIN_SLACK=0 \
	  $(LAYOUT_SHELL) $(OWN_SCRIPTS)/flat_timing.tcl > $(2)/$(3).log 2>&1; \
	echo $$? > $(2)/$(3).status; grep -E '^(PASS|FAIL|FLAT|clock |core_clk|apb_clk)' $(2)/$(3).log || tail -5 $(2)/$(3).log
endef

# $(call flat_verdict,FOLDER/CORNER ...)
define flat_verdict
	@failed=0; for run in $(1); do \
	  if [ "$$(cat $$run.status 2>/dev/null)" != 0 ]; then echo "FLAT TIMING FAIL: $$run"; failed=1; fi; \
	done; exit $$failed
endef

# The copy with the reserved M6 tracks filled is timed with its couplings to the
# fill doubled at the slow corner and dropped at the fast one, for buses that
# switch against and with the victim.
# $(call m6_fill,DEF,LEFS,AREA,OUT)
define m6_fill
	mkdir -p $(dir $(4))
	@DEF=$(1) LEFS="$(2)" AREA="$(3)" RULES=$(OWN_RULES) SPEF=$(4).spef DEF_OUT=$(4).def \
	  $(LAYOUT_SHELL) $(OWN_SCRIPTS)/m6_fill.tcl > $(4).log 2>&1 || { tail -5 $(4).log; exit 1; }
	@grep '^M6 fill' $(4).log
	@tclsh $(OWN_SCRIPTS)/spef_coupling.tcl 'm6_return_*' 2 $(4).spef $(4)_setup.spef
	@tclsh $(OWN_SCRIPTS)/spef_coupling.tcl 'm6_return_*' 0 $(4).spef $(4)_hold.spef
endef

SLICE_TIMING := $(OWN_BUILD)/flat/bin_slice
TOP_TIMING   := $(OWN_BUILD)/flat/faaborg_bin

flat-timing-slice:
	$(call flat_timing,bin_slice,$(SLICE_TIMING),slow,$(SYNTH_CELL_LIBS),$(SLICE_NETLIST),$(SLICE_SPEF),,$(OWN_CELL_LEFS),constraints/bin_slice_func.sdc)
	$(call flat_timing,bin_slice,$(SLICE_TIMING),fast,$(FAST_CELL_LIBS),$(SLICE_NETLIST),$(SLICE_SPEF),,$(OWN_CELL_LEFS),constraints/bin_slice_func.sdc)
	$(call m6_fill,$(SLICE_DEF),$(OWN_CELL_LEFS),,$(SLICE_TIMING)/m6/filled)
	$(call flat_timing,bin_slice,$(SLICE_TIMING)/m6,slow,$(SYNTH_CELL_LIBS),$(SLICE_NETLIST),$(SLICE_TIMING)/m6/filled_setup.spef,,$(OWN_CELL_LEFS),constraints/bin_slice_func.sdc)
	$(call flat_timing,bin_slice,$(SLICE_TIMING)/m6,fast,$(FAST_CELL_LIBS),$(SLICE_NETLIST),$(SLICE_TIMING)/m6/filled_hold.spef,,$(OWN_CELL_LEFS),constraints/bin_slice_func.sdc)
	$(call flat_verdict,$(SLICE_TIMING)/slow $(SLICE_TIMING)/fast $(SLICE_TIMING)/m6/slow $(SLICE_TIMING)/m6/fast)

flat-timing:
	$(call flat_timing,faaborg_bin,$(TOP_TIMING),slow,$(OWN_TOP_SLOW),$(TOP_NETLIST) $(SLICE_NETLIST),$(TOP_SPEF),$(SLICE_SPEF),$(OWN_TOP_LEFS),constraints/faaborg_bin_func.sdc)
	$(call flat_timing,faaborg_bin,$(TOP_TIMING),fast,$(OWN_TOP_FAST),$(TOP_NETLIST) $(SLICE_NETLIST),$(TOP_SPEF),$(SLICE_SPEF),$(OWN_TOP_LEFS),constraints/faaborg_bin_func.sdc)
	$(call m6_fill,$(SLICE_DEF),$(OWN_CELL_LEFS),,$(TOP_TIMING)/m6/slice)
	$(call m6_fill,$(TOP_DEF),$(OWN_TOP_LEFS) $(SLICE_VIEW_LEF),$(M6_RESERVE_TOP),$(TOP_TIMING)/m6/top)
	$(call flat_timing,faaborg_bin,$(TOP_TIMING)/m6,slow,$(OWN_TOP_SLOW),$(TOP_NETLIST) $(SLICE_NETLIST),$(TOP_TIMING)/m6/top_setup.spef,$(TOP_TIMING)/m6/slice_setup.spef,$(OWN_TOP_LEFS),constraints/faaborg_bin_func.sdc)
	$(call flat_timing,faaborg_bin,$(TOP_TIMING)/m6,fast,$(OWN_TOP_FAST),$(TOP_NETLIST) $(SLICE_NETLIST),$(TOP_TIMING)/m6/top_hold.spef,$(TOP_TIMING)/m6/slice_hold.spef,$(OWN_TOP_LEFS),constraints/faaborg_bin_func.sdc)
	$(call flat_verdict,$(TOP_TIMING)/slow $(TOP_TIMING)/fast $(TOP_TIMING)/m6/slow $(TOP_TIMING)/m6/fast)

# SLVT SHARE
slvt-mix:
	@tclsh $(OWN_SCRIPTS)/vt_share.tcl 32 bin_slice "" $(SLICE_NETLIST)
	@tclsh $(OWN_SCRIPTS)/vt_share.tcl 32 faaborg_bin "$(TOP_MACROS)" $(TOP_NETLIST) $(SLICE_NETLIST)

# CLOCK-PIN SLEW
# $(call clock_slew,LEVEL,MODE,CORNER,LIBERTY,NETLISTS,SPEF,BLOCK_SPEF,LEFS)
define clock_slew
	mkdir -p $(OWN_BUILD)/slew/$(1)
	@MODE=$(2) CORNER=$(3) LIBERTY="$(4)" NETLISTS="$(5)" SPEF=$(6) BLOCK_SPEF="$(7)" LEFS="$(8)" \
	  TOP=$(1) MODE_SDC=$(SLEW_SDC_DIR)/$(1)_$(2).sdc BLOCKS='u_slice_*' \
	  $(LAYOUT_SHELL) $(OWN_SCRIPTS)/clock_slew.tcl > $(OWN_BUILD)/slew/$(1)/$(2)_$(3).log 2>&1; \
	status=$$?; grep -E '^(CLOCK|FAIL|clock pins|  over)' $(OWN_BUILD)/slew/$(1)/$(2)_$(3).log || tail -5 $(OWN_BUILD)/slew/$(1)/$(2)_$(3).log; exit $$status
endef

clock-slew: clock-slew-slice clock-slew-top

clock-slew-slice:
	$(call clock_slew,bin_slice,func,slow,$(SYNTH_CELL_LIBS),$(SLICE_NETLIST),$(SLICE_SPEF),,$(OWN_CELL_LEFS))
	$(call clock_slew,bin_slice,shift,slow,$(SYNTH_CELL_LIBS),$(SLICE_NETLIST),$(SLICE_SPEF),,$(OWN_CELL_LEFS))
	$(call clock_slew,bin_slice,func,fast,$(FAST_CELL_LIBS),$(SLICE_NETLIST),$(SLICE_SPEF),,$(OWN_CELL_LEFS))
	$(call clock_slew,bin_slice,shift,fast,$(FAST_CELL_LIBS),$(SLICE_NETLIST),$(SLICE_SPEF),,$(OWN_CELL_LEFS))

clock-slew-top:
	$(call clock_slew,faaborg_bin,func,slow,$(OWN_TOP_SLOW),$(TOP_NETLIST) $(SLICE_NETLIST),$(TOP_SPEF),$(SLICE_SPEF),$(OWN_TOP_LEFS))
	$(call clock_slew,faaborg_bin,shift,slow,$(OWN_TOP_SLOW),$(TOP_NETLIST) $(SLICE_NETLIST),$(TOP_SPEF),$(SLICE_SPEF),$(OWN_TOP_LEFS))
	$(call clock_slew,faaborg_bin,func,fast,$(OWN_TOP_FAST),$(TOP_NETLIST) $(SLICE_NETLIST),$(TOP_SPEF),$(SLICE_SPEF),$(OWN_TOP_LEFS))
	$(call clock_slew,faaborg_bin,shift,fast,$(OWN_TOP_FAST),$(TOP_NETLIST) $(SLICE_NETLIST),$(TOP_SPEF),$(SLICE_SPEF),$(OWN_TOP_LEFS))

# CHANNELS AND FLAT UTILIZATION
# Both at placement, where the starting utilization is defined.
channels: $(TOP_PLACED) $(SLICE_PLACED)
	mkdir -p $(OWN_BUILD)
	@DEF=$(TOP_PLACED) BLOCK_DEF=$(SLICE_PLACED) LEFS="$(OWN_TOP_LEFS) $(SLICE_VIEW_LEF)" BLOCK_MASTER=bin_slice \
	  BLOCK_COUNT=8 CHANNEL_MAX=10 UTILIZATION_RANGE="49 55" \
	  $(LAYOUT_SHELL) $(OWN_SCRIPTS)/channels.tcl > $(OWN_BUILD)/channels.log 2>&1; \
	status=$$?; grep -v -E '^\[|^read |generated-by' $(OWN_BUILD)/channels.log; exit $$status

# LOST CYCLES
# The workload run of the bench list on its own in the simulator, on the RTL.
# The bench's AXI model is always ready unless a test holds it, and the
# workload holds it only in its two held-line passes, after the fed window.
LOST_CYCLES_DIR  := $(OWN_BUILD)/loops
LOST_CYCLES_SEED ?= 1

lost-cycles:
	mkdir -p $(LOST_CYCLES_DIR)
	rm -f $(LOST_CYCLES_DIR)/workload.log $(LOST_CYCLES_DIR)/lost_cycles.rpt
	python3 -c 'import json; d = json.load(open("design.json")); b = d["bench"]; \
	  print("\n".join(["--timescale " + b["timescale"]] + ["-I" + i for i in b["inc"]] + d["files"] + b["files"]))' \
	  > $(LOST_CYCLES_DIR)/files.f
	@poppy sim -f $(LOST_CYCLES_DIR)/files.f --top faaborg_bin_tb --threads $(THREADS) --seed $(LOST_CYCLES_SEED) \
	  +test=workload +seed=$(LOST_CYCLES_SEED) > $(LOST_CYCLES_DIR)/workload.log 2>&1; \
	python3 $(OWN_SCRIPTS)/lost_cycles.py $(LOST_CYCLES_DIR)/workload.log $$? $(LOST_CYCLES_DIR)/lost_cycles.rpt
