# TOP LEVEL: faaborg_bin with eight hardened slices and 35 SRAM macros

TOP_FLOW := flow/faaborg_bin
TOP_SCAN_RTL := $(SLICE_RTL) $(TOP_RTL)

# SRAM VIEWS
TOP_MACROS    := fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64
TOP_MACRO_LEF := $(foreach macro,$(TOP_MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
TOP_MACRO_LIB := $(foreach macro,$(TOP_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)

# SLICE VIEWS
# The slice flow's abstract is used once it exists. Until then a stand-in is
# made from the slice's placed database, under build/ only.
SLICE_VIEWS ?= $(SLICE_BUILD)/abstract
ifeq ($(wildcard $(SLICE_VIEWS)/bin_slice.lef),)
SLICE_VIEWS := $(TOP_BUILD)/slice_placeholder
endif
export SLICE_LEF      := $(CURDIR)/$(SLICE_VIEWS)/bin_slice.lef
export SLICE_LIB_SLOW := $(CURDIR)/$(SLICE_VIEWS)/bin_slice_slow.lib
export SLICE_LIB_FAST := $(CURDIR)/$(SLICE_VIEWS)/bin_slice_fast.lib

fast_libs = $(subst _SS_,_FF_,$(1))

$(TOP_BUILD)/slice_placeholder/bin_slice.lef: $(SLICE_RESULTS)/3_place.odb
	DB=$< OUT=$(dir $@) CORNER=slow MODE_SDC=constraints/bin_slice_func.sdc LIBERTY="$(SYNTH_CELL_LIBS)" \
	  $(LAYOUT_SHELL) $(TOP_FLOW)/slice_placeholder.tcl > $(dir $@)slow.log 2>&1 || (mkdir -p $(dir $@); tail $(dir $@)slow.log; exit 1)
	DB=$< OUT=$(dir $@) CORNER=fast MODE_SDC=constraints/bin_slice_func.sdc LIBERTY="$(call fast_libs,$(SYNTH_CELL_LIBS))" \
	  $(LAYOUT_SHELL) $(TOP_FLOW)/slice_placeholder.tcl > $(dir $@)fast.log 2>&1

slice-placeholder: $(TOP_BUILD)/slice_placeholder/bin_slice.lef

# TOP SYNTHESIS
# The slice stays a black box, timed by its own view.
synth-top: $(TOP_BUILD)/synth/faaborg_bin.v

$(TOP_BUILD)/synth/faaborg_bin.v: $(TOP_SCAN_RTL) constraints/faaborg_bin.sdc tools/synth.tcl $(SLICE_LIB_SLOW)
	$(call synthesize,faaborg_bin,$(TOP_SCAN_RTL),constraints/faaborg_bin.sdc,$@,bin_slice,$(TOP_MACRO_LIB) $(SLICE_LIB_SLOW))
