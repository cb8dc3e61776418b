# TOP LEVEL: faaborg_bin with eight hardened slices and 35 SRAM macros

TOP_FLOW  := flow/faaborg_bin
TOP_FILES := $(SLICE_RTL) $(filter-out $(SLICE_RTL),$(TOP_RTL))

# SRAM AND SLICE VIEWS
# The slice is timed by the views that the slice flow writes from its layout.
# They are named by absolute path, so the top takes them as they stand and
# never starts the slice flow.
TOP_MACROS      := fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64
TOP_MACRO_LIBS  := $(foreach macro,$(TOP_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
SLICE_VIEWS     ?= $(CURDIR)/$(SLICE_BUILD)/abstract
SLICE_VIEW_LEF  := $(SLICE_VIEWS)/bin_slice.lef
SLICE_VIEW_SLOW := $(SLICE_VIEWS)/bin_slice_slow.lib
SLICE_VIEW_FAST := $(SLICE_VIEWS)/bin_slice_fast.lib
TOP_LAYOUT_VARS := SLICE_VIEWS=$(SLICE_VIEWS)

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top finish-top report-top congestion-top hold-top hold-classes-top ir-top picture-top picture-final-top picture-floorplan-top early-top

# TOP SYNTHESIS
# The slice stays a black box. Setup's stages miss the clock by a few percent
# at the default effort. Its port paths get 60 ps more (port_setup_margin in
# the SDC), for the clock tree's derates.
synth-top: $(TOP_BUILD)/synth/faaborg_bin.v

$(TOP_BUILD)/synth/faaborg_bin.v: SYNTH_EFFORT = high
$(TOP_BUILD)/synth/faaborg_bin.v: SYNTH_PORT_MARGIN = 60

$(TOP_BUILD)/synth/faaborg_bin.v: $(TOP_FILES) constraints/faaborg_bin.sdc tools/synth.tcl $(SLICE_VIEW_SLOW)
	$(call synthesize,faaborg_bin,$(TOP_FILES),constraints/faaborg_bin.sdc,$@,bin_slice,$(TOP_MACRO_LIBS) $(SLICE_VIEW_SLOW))

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/synth/faaborg_bin.v
	mkdir -p $(dir $@)
	cp $< $@

$(TOP_RESULTS)/1_2_yosys.sdc: constraints/faaborg_bin.sdc
	mkdir -p $(dir $@)
	cp $< $@

# TOP LAYOUT
# Each stamp clears its stage's results and the later ones when the stage's
# scripts, settings or the slice views change.
$(TOP_BUILD)/stamps/floorplan: $(TOP_FLOW)/config.mk $(TOP_FLOW)/post_floorplan.tcl $(TOP_FLOW)/macros.tcl \
    $(TOP_FLOW)/tapcell.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/post_pdn.tcl $(TOP_FLOW)/m6_columns.tcl flow/common/scan_swap.tcl \
    flow/common/m6_reserve.tcl flow/common/pre_floorplan.tcl constraints/faaborg_bin.sdc \
    $(SLICE_VIEW_LEF) $(SLICE_VIEW_SLOW) $(SLICE_VIEW_FAST)
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/[2-6]_*
	mkdir -p $(dir $@) && touch $@

$(TOP_BUILD)/stamps/place: $(TOP_BUILD)/stamps/floorplan $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/scan_stitch.tcl \
    $(TOP_FLOW)/pre_place.tcl $(TOP_FLOW)/port_registers.tcl $(TOP_FLOW)/post_place.tcl flow/common/scan_stitch.tcl
	rm -f $(TOP_RESULTS)/[3-6]_*
	touch $@

$(TOP_BUILD)/stamps/cts: $(TOP_BUILD)/stamps/place $(TOP_FLOW)/pre_cts.tcl $(TOP_FLOW)/post_cts.tcl flow/common/scan_restitch.tcl $(TOP_FLOW)/pre_grt.tcl $(TOP_FLOW)/post_grt.tcl \
    $(TOP_FLOW)/post_route.tcl
	rm -f $(TOP_RESULTS)/[4-6]_*
	touch $@

$(TOP_BUILD)/stamps/finish: $(TOP_BUILD)/stamps/cts $(TOP_FLOW)/pre_final_report.tcl $(TOP_FLOW)/eco_vt.tcl $(TOP_FLOW)/eco_last.tcl \
    $(TOP_FLOW)/eco_recover.tcl
	rm -f $(TOP_RESULTS)/6_final.* $(TOP_RESULTS)/6_1_merged.* $(TOP_BUILD)/orfs/logs/asap7/faaborg_bin/base/6_report.*
	touch $@

TOP_INPUTS := $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_BUILD)/placed.def: $(TOP_RESULTS)/3_place.odb
	DB=$< DEF=$@ $(LAYOUT_SHELL) flow/common/export_def.tcl

floorplan-top: $(TOP_INPUTS) $(TOP_BUILD)/stamps/floorplan
	$(call layout,faaborg_bin,$(TOP_RESULTS)/2_floorplan.odb) $(TOP_LAYOUT_VARS)

place-top: $(TOP_INPUTS) $(TOP_BUILD)/stamps/place
	$(call layout,faaborg_bin,$(TOP_RESULTS)/3_place.odb) $(TOP_LAYOUT_VARS)
	DB=$(TOP_RESULTS)/3_place.odb DEF=$(TOP_BUILD)/placed.def $(LAYOUT_SHELL) flow/common/export_def.tcl

cts-top: $(TOP_INPUTS) $(TOP_BUILD)/stamps/cts
	$(call layout,faaborg_bin,$(TOP_RESULTS)/4_cts.odb) $(TOP_LAYOUT_VARS)

grt-top: $(TOP_INPUTS) $(TOP_BUILD)/stamps/cts
	$(call layout,faaborg_bin,$(TOP_RESULTS)/5_1_grt.odb) $(TOP_LAYOUT_VARS)

route-top: $(TOP_INPUTS) $(TOP_BUILD)/stamps/cts
	$(call layout,faaborg_bin,$(TOP_RESULTS)/5_route.odb) $(TOP_LAYOUT_VARS)

# The sign-off configuration reads the final layout under the top's build folder.
finish-top: $(TOP_INPUTS) $(TOP_BUILD)/stamps/finish
	$(call layout,faaborg_bin,$(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v) $(TOP_LAYOUT_VARS)
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds

# TOP REPORTS
# The slices count by the cell area of the slice's own placed layout.
SLICE_CELL_AREA = $(shell sed -n 's/^cell_area_um2 //p' $(SLICE_BUILD)/reports/placed/summary.txt)

report-top:
	DB=$(TOP_RESULTS)/3_place.odb REPORTS=$(TOP_BUILD)/reports/placed MODE_SDC=constraints/faaborg_bin_func.sdc \
	  SLICE_CELL_AREA=$(SLICE_CELL_AREA) LIBERTY="$(SYNTH_CELL_LIBS) $(TOP_MACRO_LIBS) $(SLICE_VIEW_SLOW)" \
	  $(LAYOUT_SHELL) $(TOP_FLOW)/report_top.tcl

early-top:
	signoff run signoff/faaborg_bin.toml --early $(TOP_BUILD)/placed.def

# CONGESTION AND SRAM HOLD
congestion-top:
	mkdir -p $(TOP_BUILD)/reports/grt
	DB=$(TOP_RESULTS)/3_place.odb CONGESTION_REPORT=$(TOP_BUILD)/reports/grt/congestion.rpt \
	  $(LAYOUT_SHELL) $(TOP_FLOW)/congestion.tcl

hold-top:
	DB=$(TOP_RESULTS)/3_place.odb MODE_SDC=constraints/faaborg_bin_func.sdc LIST_CLOCK_EARLY=50 HOLD_BUFFER_DELAY=10 \
	  LIBERTY="$(call fast_libs,$(SYNTH_CELL_LIBS)) $(TOP_MACRO_LIBS) $(SLICE_VIEW_FAST)" \
	  $(LAYOUT_SHELL) $(TOP_FLOW)/hold_estimate.tcl

# HOLD BUFFERS BY CLASS
hold-classes-top:
	mkdir -p $(TOP_BUILD)/reports
	DB=$(TOP_RESULTS)/6_final.odb REPORT=$(TOP_BUILD)/reports/hold_classes.txt $(LAYOUT_SHELL) flow/common/hold_classes.tcl
	cat $(TOP_BUILD)/reports/hold_classes.txt

# STATIC DROP
# A quick measure of the grid on the placed layout, at the typical corner with
# the sign-off configuration's macro powers.
IR_DB      ?= $(TOP_RESULTS)/3_place.odb
IR_REPORTS ?= $(TOP_BUILD)/reports/ir

ir-top:
	DB=$(IR_DB) REPORTS=$(IR_REPORTS) MODE_SDC=constraints/faaborg_bin_func.sdc SRAM_MW=4.0 SLICE_MW=2.421 \
	  PLATFORM_DIR=$(ASAP7_DIR) LIBERTY="$(TYPICAL_CELL_LIBS) $(TOP_MACRO_LIBS) $(SLICE_VIEWS)/bin_slice_typical.lib" \
	  $(LAYOUT_SHELL) $(TOP_FLOW)/ir_estimate.tcl

# PICTURES
TOP_PICTURE_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(TOP_MACROS),$(ASAP7_LEF)/$(macro).lef) $(SLICE_VIEW_LEF)

# The README's picture is drawn from the final layout at 0.7 um a pixel, which
# keeps the file under 200 kB.
picture-final-top:
	mkdir -p doc/images
	LEFS="$(TOP_PICTURE_LEFS)" DEF=$(TOP_BUILD)/final.def RESOLUTION=0.7 LAYOUT_IMAGE=doc/images/faaborg_bin.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) $(TOP_FLOW)/picture.tcl

# The floorplan picture shows the same layout with the wires left out.
picture-floorplan-top:
	mkdir -p doc/images
	LEFS="$(TOP_PICTURE_LEFS)" DEF=$(TOP_BUILD)/final.def RESOLUTION=0.7 WIRES=off LAYOUT_IMAGE=doc/images/faaborg_bin_floorplan.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) $(TOP_FLOW)/picture.tcl

picture-top:
	DB=$(TOP_RESULTS)/3_place.odb DEF=$(TOP_BUILD)/placed.def $(LAYOUT_SHELL) flow/common/export_def.tcl
	LEFS="$(TOP_PICTURE_LEFS)" DEF=$(TOP_BUILD)/placed.def RESOLUTION=0.25 LAYOUT_IMAGE=$(TOP_BUILD)/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) $(TOP_FLOW)/picture.tcl
