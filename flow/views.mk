# HAND-OFF VIEWS
# Both levels are written from their final databases. The slice's views are
# those of the partition, and the top's timing views time the slices by them.
SLICE_HANDOFF := $(SLICE_BUILD)/views
TOP_HANDOFF   := $(TOP_BUILD)/views
VIEW_MODES    := func shift
VIEW_CORNERS  := ss tt ff
RCX_RULES     := $(ASAP7_DIR)/rcx_patterns.rules

view_cells_ss := $(SYNTH_CELL_LIBS)
view_cells_tt := $(TYPICAL_CELL_LIBS)
view_cells_ff := $(FAST_CELL_LIBS)

# Ports whose arcs are read back against the layout's own timing
SLICE_READBACK_INPUTS  := pkt_data[3] da_valid[0] core_rst_n scan_in[0]
SLICE_READBACK_OUTPUTS := flush_done dq_valid[0] lw_en[0] scan_out[0]
TOP_READBACK_INPUTS    := prim_data[17] axi_bvalid apb_paddr[2] scan_in[5]
TOP_READBACK_OUTPUTS   := prim_ready axi_wdata[5] apb_prdata[1] scan_out[5]

# The SRAMs have a typical view only, derated by 10% at every corner.
TOP_VIEW_COMMENT := Arcs through the SRAMs rest on their typical-only models and are estimates.

SLICE_VIEW_FILES := $(addprefix $(SLICE_HANDOFF)/bin_slice,.gds .lef .v _physical.v .spef _scan.def \
  $(foreach mode,$(VIEW_MODES),_$(mode).sdc $(foreach corner,$(VIEW_CORNERS),_$(mode)_$(corner).lib)))
TOP_VIEW_FILES := $(addprefix $(TOP_HANDOFF)/faaborg_bin,.gds .lef .v _physical.v .spef _scan.def \
  $(foreach mode,$(VIEW_MODES),_$(mode).sdc $(foreach corner,$(VIEW_CORNERS),_$(mode)_$(corner).lib)))

.PHONY: views views-slice views-top readback-slice readback-top

views: views-slice views-top

views-slice: readback-slice

views-top: readback-top

# LAYOUT, NETLISTS AND PARASITICS
# The flow's GDS already holds the slices' layouts, so the view is a copy of
# it. The platform's SRAMs have no layout and stay empty cells.
$(SLICE_HANDOFF)/bin_slice.gds: $(SLICE_RESULTS)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

$(TOP_HANDOFF)/faaborg_bin.gds: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

$(SLICE_HANDOFF)/bin_slice.lef $(SLICE_HANDOFF)/bin_slice.v $(SLICE_HANDOFF)/bin_slice_physical.v \
    $(SLICE_HANDOFF)/bin_slice.spef &: $(SLICE_RESULTS)/6_final.odb flow/common/views_layout.tcl
	mkdir -p $(SLICE_HANDOFF)/readback
	DB=$< VIEWS=$(SLICE_HANDOFF) RCX_RULES=$(RCX_RULES) \
	  $(LAYOUT_SHELL) flow/common/views_layout.tcl > $(SLICE_HANDOFF)/readback/layout.log 2>&1 \
	  || (tail -20 $(SLICE_HANDOFF)/readback/layout.log; exit 1)

$(TOP_HANDOFF)/faaborg_bin.lef $(TOP_HANDOFF)/faaborg_bin.v $(TOP_HANDOFF)/faaborg_bin_physical.v \
    $(TOP_HANDOFF)/faaborg_bin.spef &: $(TOP_RESULTS)/6_final.odb flow/common/views_layout.tcl
	mkdir -p $(TOP_HANDOFF)/readback
	DB=$< VIEWS=$(TOP_HANDOFF) RCX_RULES=$(RCX_RULES) M6_RESERVE_AREA="$(M6_RESERVE_TOP)" \
	  $(LAYOUT_SHELL) flow/common/views_layout.tcl > $(TOP_HANDOFF)/readback/layout.log 2>&1 \
	  || (tail -20 $(TOP_HANDOFF)/readback/layout.log; exit 1)

# SCAN DEF
# The chains are traced in each final database. The top's chains through a
# slice take the slice's own scan DEF for the scan output they leave on.
$(SLICE_HANDOFF)/bin_slice_scan.def: $(SLICE_RESULTS)/6_final.odb flow/common/scan_def.tcl scripts/signoff/scan_def_read.tcl
	mkdir -p $(SLICE_HANDOFF)/readback
	DB=$< OUT=$@ $(LAYOUT_SHELL) flow/common/scan_def.tcl > $(SLICE_HANDOFF)/readback/scan_def.log 2>&1 \
	  || (tail -5 $(SLICE_HANDOFF)/readback/scan_def.log; exit 1)

$(TOP_HANDOFF)/faaborg_bin_scan.def: $(TOP_RESULTS)/6_final.odb $(SLICE_HANDOFF)/bin_slice_scan.def \
    flow/common/scan_def.tcl scripts/signoff/scan_def_read.tcl
	mkdir -p $(TOP_HANDOFF)/readback
	DB=$< OUT=$@ PARTITION_SCAN_DEF=$(SLICE_HANDOFF)/bin_slice_scan.def \
	  $(LAYOUT_SHELL) flow/common/scan_def.tcl > $(TOP_HANDOFF)/readback/scan_def.log 2>&1 \
	  || (tail -5 $(TOP_HANDOFF)/readback/scan_def.log; exit 1)

# TIMING VIEWS AND CONSTRAINTS
# $(call timing_view,LEVEL,VIEWS,MODE,CORNER,LIBERTY,INPUTS,OUTPUTS,COMMENT)
define timing_view
	mkdir -p $(2)/readback
	DB=$(filter %.odb,$^) SPEF=$(2)/$(1).spef VIEWS=$(2) MODE=$(3) CORNER=$(4) LIBERTY="$(5)" VIEW_COMMENT="$(8)" \
	  MODE_SDC=constraints/$(1)_$(3).sdc READBACK_INPUTS="$(6)" READBACK_OUTPUTS="$(7)" \
	  FIGURES=$(2)/readback/$(3)_$(4).figures \
	  $(LAYOUT_SHELL) flow/common/views_timing.tcl > $(2)/readback/$(3)_$(4).log 2>&1 \
	  || (tail -20 $(2)/readback/$(3)_$(4).log; exit 1)
endef

# $(call constraints_view,LEVEL,VIEWS,MODE,LIBERTY)
define constraints_view
	mkdir -p $(2)/readback
	DB=$(filter %.odb,$^) SPEF=$(2)/$(1).spef VIEWS=$(2) MODE=$(3) LIBERTY="$(4)" \
	  MODE_SDC=constraints/$(1)_$(3).sdc $(LAYOUT_SHELL) flow/common/views_sdc.tcl \
	  > $(2)/readback/$(3)_sdc.log 2>&1 || (tail -20 $(2)/readback/$(3)_sdc.log; exit 1)
endef

define slice_timing_rules
$(SLICE_HANDOFF)/bin_slice_$(1)_$(2).lib: $(SLICE_RESULTS)/6_final.odb $(SLICE_HANDOFF)/bin_slice.spef \
    constraints/bin_slice.sdc constraints/bin_slice_$(1).sdc flow/common/views_timing.tcl
	$$(call timing_view,bin_slice,$(SLICE_HANDOFF),$(1),$(2),$(view_cells_$(2)),$(SLICE_READBACK_INPUTS),$(SLICE_READBACK_OUTPUTS))
endef

define top_timing_rules
$(TOP_HANDOFF)/faaborg_bin_$(1)_$(2).lib: $(TOP_RESULTS)/6_final.odb $(TOP_HANDOFF)/faaborg_bin.spef \
    $(SLICE_HANDOFF)/bin_slice_$(1)_$(2).lib constraints/faaborg_bin.sdc constraints/faaborg_bin_$(1).sdc \
    flow/common/views_timing.tcl
	$$(call timing_view,faaborg_bin,$(TOP_HANDOFF),$(1),$(2),$(view_cells_$(2)) $(TOP_MACRO_LIBS) \
	  $(SLICE_HANDOFF)/bin_slice_$(1)_$(2).lib,$(TOP_READBACK_INPUTS),$(TOP_READBACK_OUTPUTS),$(TOP_VIEW_COMMENT))
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call slice_timing_rules,$(mode),$(corner)))$(eval $(call top_timing_rules,$(mode),$(corner)))))

$(SLICE_HANDOFF)/bin_slice_%.sdc: $(SLICE_RESULTS)/6_final.odb $(SLICE_HANDOFF)/bin_slice.spef \
    constraints/bin_slice.sdc constraints/bin_slice_%.sdc flow/common/views_sdc.tcl
	$(call constraints_view,bin_slice,$(SLICE_HANDOFF),$*,$(SYNTH_CELL_LIBS))

$(TOP_HANDOFF)/faaborg_bin_%.sdc: $(TOP_RESULTS)/6_final.odb $(TOP_HANDOFF)/faaborg_bin.spef \
    $(SLICE_HANDOFF)/bin_slice_%_ss.lib constraints/faaborg_bin.sdc constraints/faaborg_bin_%.sdc flow/common/views_sdc.tcl
	$(call constraints_view,faaborg_bin,$(TOP_HANDOFF),$*,$(SYNTH_CELL_LIBS) $(TOP_MACRO_LIBS) $(SLICE_HANDOFF)/bin_slice_$*_ss.lib)

# READ-BACK
# Each view is read once more, and every check exits non-zero on a mismatch.
# The func and shift Liberty views are read back at all three corners.
# Model and layout agree to within the rounding of the model's tables.
READBACK_TOLERANCE := 1.0

# $(call readback_lef,VIEW,M6_RESERVE_AREA,BLOCK=GDS)
define readback_lef
	$(PYTHON_EXE) flow/common/readback_lef.py $(1).lef $(1).gds "$(2)" $(3) > $(dir $(1))readback/lef.log 2>&1; \
	  status=$$?; cat $(dir $(1))readback/lef.log; \
	  if [ $$status != 0 ]; then echo "lef" >> $(dir $(1))readback/failed; fi
endef

# $(call readback_liberty,LEVEL,VIEWS,MODE,CORNER)
define readback_liberty
	VIEW=$(2)/$(1)_$(3)_$(4) FIGURES=$(2)/readback/$(3)_$(4).figures NETLIST=$(2)/$(1).v SDC=$(2)/$(1)_$(3).sdc \
	  TOLERANCE=$(READBACK_TOLERANCE) $(LAYOUT_SHELL) flow/common/readback_liberty.tcl \
	  > $(2)/readback/liberty_$(3)_$(4).log 2>&1; \
	  status=$$?; grep -E '^(input|output|LIBERTY)' $(2)/readback/liberty_$(3)_$(4).log \
	  || tail -5 $(2)/readback/liberty_$(3)_$(4).log; \
	  if [ $$status != 0 ]; then echo "liberty $(3) $(4)" >> $(2)/readback/failed; fi
endef

# Every read-back runs; the target fails at the end if any of them failed.
# $(call readback_verdict,VIEWS)
define readback_verdict
	@if [ -s $(1)/readback/failed ]; then echo "READ-BACK FAIL:" $$(cat $(1)/readback/failed); exit 1; fi
endef

# The slice's view netlist is proved against the RTL by the project's own
# equivalence setup. Its scan outputs become inner nets first, as for the placed
# netlist, and the synthesized netlist is taken as it stands.
$(SLICE_HANDOFF)/readback/bin_slice_no_scan.v: $(SLICE_HANDOFF)/bin_slice.v
	sed -e '/^module/,/);/{/^    scan_out,$$/d}' -e 's/^ output \(\[[0-9:]*\] \)\{0,1\}scan_out;/ wire \1scan_out;/' $< > $@
	grep -q '^ wire \[[0-9:]*\] scan_out;' $@

readback-slice: $(SLICE_VIEW_FILES) $(SLICE_HANDOFF)/readback/bin_slice_no_scan.v
	rm -f $(SLICE_HANDOFF)/readback/failed
	$(call readback_lef,$(SLICE_HANDOFF)/bin_slice,)
	$(call readback_liberty,bin_slice,$(SLICE_HANDOFF),func,ss)
	$(call readback_liberty,bin_slice,$(SLICE_HANDOFF),func,ff)
	$(call readback_liberty,bin_slice,$(SLICE_HANDOFF),func,tt)
	$(call readback_liberty,bin_slice,$(SLICE_HANDOFF),shift,ss)
	$(call readback_liberty,bin_slice,$(SLICE_HANDOFF),shift,tt)
	$(call readback_liberty,bin_slice,$(SLICE_HANDOFF),shift,ff)
	$(MAKE) --no-print-directory -o $(SLICE_BUILD)/synth/bin_slice.v equivalence-slice \
	  SLICE_EQ_NETLIST=$(SLICE_HANDOFF)/readback/bin_slice_no_scan.v SLICE_EQ_DIR=$(SLICE_HANDOFF)/readback/equivalence
	$(call readback_verdict,$(SLICE_HANDOFF))

# Proving the whole top against its RTL is left to sign-off. The view netlist
# is proved against the flow's final netlist instead.
readback-top: $(TOP_VIEW_FILES)
	rm -f $(TOP_HANDOFF)/readback/failed
	$(call readback_lef,$(TOP_HANDOFF)/faaborg_bin,$(M6_RESERVE_TOP),bin_slice=$(SLICE_HANDOFF)/bin_slice.gds)
	$(call readback_liberty,faaborg_bin,$(TOP_HANDOFF),func,ss)
	$(call readback_liberty,faaborg_bin,$(TOP_HANDOFF),func,ff)
	$(call readback_liberty,faaborg_bin,$(TOP_HANDOFF),func,tt)
	$(call readback_liberty,faaborg_bin,$(TOP_HANDOFF),shift,ss)
	$(call readback_liberty,faaborg_bin,$(TOP_HANDOFF),shift,tt)
	$(call readback_liberty,faaborg_bin,$(TOP_HANDOFF),shift,ff)
	$(call views_netlist_final,$(TOP_HANDOFF)/faaborg_bin.v,$(TOP_RESULTS)/6_final.v,faaborg_bin,\
	  $(SYNTH_CELL_LIBS) $(TOP_MACRO_LIBS) $(SLICE_HANDOFF)/bin_slice_func_ss.lib,$(TOP_HANDOFF)/readback/equivalence)
	$(call readback_verdict,$(TOP_HANDOFF))
