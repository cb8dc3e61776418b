include tools/tools.mk

SLICE_RTL := rtl/common/faaborg_pkg.sv rtl/common/clock_gate.sv $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL   := rtl/common/faaborg_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/mem/*.sv rtl/top/*.sv))

SLICE_BUILD   := build/bin_slice
SLICE_RESULTS := $(SLICE_BUILD)/orfs/results/asap7/bin_slice/base
TOP_BUILD     := build/faaborg_bin
TOP_RESULTS   := $(TOP_BUILD)/orfs/results/asap7/faaborg_bin/base

STEP_LOOP_REGISTERS := u_walker.value_q*/CLK u_walker.row_value_q*/CLK

.PHONY: synth-slice floorplan-slice place-slice cts-slice grt-slice route-slice finish-slice abstract-slice check-slice early-slice hold-classes-slice picture-slice

# SLICE SYNTHESIS
synth-slice: $(SLICE_BUILD)/synth/bin_slice.v

$(SLICE_BUILD)/synth/bin_slice.v: $(SLICE_RTL) constraints/bin_slice.sdc tools/synth.tcl
	$(call synthesize,bin_slice,$(SLICE_RTL),constraints/bin_slice.sdc,$@,,)

$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_BUILD)/synth/bin_slice.v
	mkdir -p $(dir $@)
	cp $< $@

$(SLICE_RESULTS)/1_2_yosys.sdc: constraints/bin_slice.sdc
	mkdir -p $(dir $@)
	cp $< $@

# SLICE LAYOUT
# A stage's stamp removes its results, and those of later stages, when its
# scripts or settings change, so that the flow restarts from that stage.
$(SLICE_BUILD)/stamps/floorplan: flow/bin_slice/config.mk flow/bin_slice/pdn.tcl \
    flow/common/scan_swap.tcl flow/common/m6_reserve.tcl flow/common/m6_supply.tcl \
    flow/common/pre_floorplan.tcl flow/bin_slice/post_pdn.tcl constraints/bin_slice.sdc
	rm -f $(SLICE_RESULTS)/1_synth.* $(SLICE_RESULTS)/[2-6]_*
	mkdir -p $(dir $@) && touch $@

$(SLICE_BUILD)/stamps/place: $(SLICE_BUILD)/stamps/floorplan flow/bin_slice/pins.tcl flow/common/scan_stitch.tcl \
    flow/common/port_buffers.tcl
	rm -f $(SLICE_RESULTS)/[3-6]_*
	touch $@

$(SLICE_BUILD)/stamps/cts: $(SLICE_BUILD)/stamps/place flow/common/post_cts.tcl flow/common/scan_restitch.tcl
	rm -f $(SLICE_RESULTS)/[4-6]_*
	touch $@

SLICE_INPUTS := $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc

# The placed DEF, which the early sign-off and the channel check read, also
# comes straight from the placed database, as in a build that started at a
# later stage.
$(SLICE_BUILD)/placed.def: $(SLICE_RESULTS)/3_place.odb
	DB=$< DEF=$@ $(LAYOUT_SHELL) flow/common/export_def.tcl

floorplan-slice: $(SLICE_INPUTS) $(SLICE_BUILD)/stamps/floorplan
	$(call layout,bin_slice,$(SLICE_RESULTS)/2_floorplan.odb)

place-slice: $(SLICE_INPUTS) $(SLICE_BUILD)/stamps/place
	$(call layout,bin_slice,$(SLICE_RESULTS)/3_place.odb)
	DB=$(SLICE_RESULTS)/3_place.odb DEF=$(SLICE_BUILD)/placed.def $(LAYOUT_SHELL) flow/common/export_def.tcl
	DB=$(SLICE_RESULTS)/3_place.odb REPORTS=$(SLICE_BUILD)/reports/placed MODE_SDC=constraints/bin_slice_func.sdc \
	  LIBERTY="$(SYNTH_CELL_LIBS)" STEP_LOOP_REGISTERS="$(STEP_LOOP_REGISTERS)" \
	  $(LAYOUT_SHELL) flow/common/report_placed.tcl

cts-slice: $(SLICE_INPUTS) $(SLICE_BUILD)/stamps/cts
	$(call layout,bin_slice,$(SLICE_RESULTS)/4_cts.odb)

grt-slice: $(SLICE_INPUTS) $(SLICE_BUILD)/stamps/cts
	$(call layout,bin_slice,$(SLICE_RESULTS)/5_1_grt.odb)
	DB=$(SLICE_RESULTS)/5_1_grt.odb REPORTS=$(SLICE_BUILD)/reports/grt_slow MODE_SDC=constraints/bin_slice_func.sdc \
	  AFTER_TREE=1 ROUTED_GLOBALLY=1 LIBERTY="$(SYNTH_CELL_LIBS)" STEP_LOOP_REGISTERS="$(STEP_LOOP_REGISTERS)" \
	  $(LAYOUT_SHELL) flow/common/report_placed.tcl
	DB=$(SLICE_RESULTS)/5_1_grt.odb REPORTS=$(SLICE_BUILD)/reports/grt_fast MODE_SDC=constraints/bin_slice_func.sdc \
	  AFTER_TREE=1 ROUTED_GLOBALLY=1 LIBERTY="$(FAST_CELL_LIBS)" $(LAYOUT_SHELL) flow/common/report_placed.tcl

route-slice: $(SLICE_INPUTS) $(SLICE_BUILD)/stamps/cts
	$(call layout,bin_slice,$(SLICE_RESULTS)/5_route.odb)

finish-slice: $(SLICE_INPUTS) $(SLICE_BUILD)/stamps/cts
	$(call layout,bin_slice,$(SLICE_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.def $(SLICE_RESULTS)/6_final.v)

# The top takes the slice's views from its final layout once it exists, and
# from the placed database before that. The choice is made when make reads
# this file, so a build from scratch makes the slice's views in a make of
# their own once its final layout exists (see the sign-off target).
SLICE_ABSTRACT_STAGE := $(if $(wildcard $(SLICE_RESULTS)/6_final.odb),6_final,3_place)

abstract-slice: $(SLICE_BUILD)/abstract/bin_slice.lef

$(SLICE_BUILD)/abstract/bin_slice.lef: $(SLICE_RESULTS)/$(SLICE_ABSTRACT_STAGE).odb constraints/bin_slice.sdc flow/common/abstract.tcl
	DB=$< SPEF=$(SLICE_RESULTS)/6_final.spef VIEWS=$(SLICE_BUILD)/abstract DESIGN=bin_slice CORNER=fast \
	  MODE_SDC=constraints/bin_slice_func.sdc LIBERTY="$(FAST_CELL_LIBS)" $(LAYOUT_SHELL) flow/common/abstract.tcl
	DB=$< SPEF=$(SLICE_RESULTS)/6_final.spef VIEWS=$(SLICE_BUILD)/abstract DESIGN=bin_slice CORNER=slow \
	  MODE_SDC=constraints/bin_slice_func.sdc LIBERTY="$(SYNTH_CELL_LIBS)" $(LAYOUT_SHELL) flow/common/abstract.tcl
	DB=$< SPEF=$(SLICE_RESULTS)/6_final.spef VIEWS=$(SLICE_BUILD)/abstract DESIGN=bin_slice CORNER=typical \
	  MODE_SDC=constraints/bin_slice_func.sdc LIBERTY="$(TYPICAL_CELL_LIBS)" $(LAYOUT_SHELL) flow/common/abstract.tcl

check-slice:
	LEVEL=bin_slice DB=$(SLICE_RESULTS)/3_place.odb CONFIG=flow/bin_slice/config.mk \
	  $(LAYOUT_SHELL) scripts/check_floorplan.tcl

early-slice:
	signoff run signoff/bin_slice.toml --early $(SLICE_BUILD)/placed.def

hold-classes-slice:
	mkdir -p $(SLICE_BUILD)/reports
	DB=$(SLICE_RESULTS)/6_final.odb REPORT=$(SLICE_BUILD)/reports/hold_classes.txt $(LAYOUT_SHELL) flow/common/hold_classes.tcl
	cat $(SLICE_BUILD)/reports/hold_classes.txt

picture-slice:
	mkdir -p doc/images
	LEFS="$(SYNTH_LEFS)" DEF=$(SLICE_RESULTS)/6_final.def RESOLUTION=0.3 IMAGE=doc/images/bin_slice.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) flow/common/picture.tcl

include flow/faaborg_bin/top.mk

include tools/own.mk
include flow/faaborg_bin/filled.mk

include scripts/ci.mk
include flow/views.mk
include scripts/trial_route.mk
include scripts/router_markers.mk
include scripts/slice_budgets.mk

# SIGN-OFF
# PORT REGISTER PROOF
# prim_ready from its own register equals the earlier AND of the ready flop and
# the link's reset at every edge after the first, from any start state.
.PHONY: proof-port-ready
proof-port-ready:
	rm -rf build/proofs/port_ready
	mkdir -p build/proofs
	cd tests/port_ready && sby -f port_ready.sby -d $(CURDIR)/build/proofs/port_ready

# Both levels from their sources to GDS, then the sign-off command on each
# level, slice first, with --record so that runs/signoff.csv takes the clean
# build's figures, its layout checks on the copy with the reserved M6 tracks
# filled, and the own checks. Every part runs, and the target fails
# if any part failed. It takes hours and runs outside CI.
.PHONY: signoff
signoff:
	$(MAKE) finish-slice
	$(MAKE) abstract-slice
	$(MAKE) finish-top
	status=0; \
	$(MAKE) views || status=1; \
	signoff run signoff/bin_slice.toml -j $(THREADS) --record || status=1; \
	signoff run signoff/faaborg_bin.toml -j $(THREADS) --record || status=1; \
	$(MAKE) signoff-filled || status=1; \
	$(MAKE) own-signoff || status=1; \
	exit $$status
