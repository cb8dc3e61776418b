# FILLED M6 TRACKS
# A copy of the final layout with a minimum-width M6 wire on every reserved
# track, across the die over the slice row, as the GPU's return buses would
# run. Each wire is a net with a pin on the west edge, the geometry of the
# filled flat timing run. The copy is streamed as the final GDS is, with the
# slices' GDS merged, so that the wires and their pins are the only difference.
# The stream's technology file finds its LEFs relative to the DEF's folder, so
# the DEF stands in a folder beside the flow's results.
FILLED_RESULTS := $(TOP_BUILD)/orfs/results/asap7/faaborg_bin/filled
FILLED_TECH    := $(TOP_BUILD)/orfs/objects/asap7/faaborg_bin/base/klayout.lyt
FILLED_GDS_IN  := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(abspath $(SLICE_RESULTS)/6_final.gds)

.PHONY: filled-top signoff-filled

filled-top: $(FILLED_RESULTS)/6_final.gds

$(FILLED_RESULTS)/6_final.def: $(TOP_BUILD)/final.def scripts/signoff/m6_fill.tcl
	mkdir -p $(dir $@)
	DEF=$(TOP_BUILD)/final.def LEFS="$(OWN_TOP_LEFS) $(SLICE_VIEW_LEF)" AREA="$(M6_RESERVE_TOP)" \
	  RULES= SPEF= DEF_OUT=$@ $(LAYOUT_SHELL) scripts/signoff/m6_fill.tcl > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }
	grep '^M6 fill' $(basename $@).log

$(FILLED_RESULTS)/6_final.gds: $(FILLED_RESULTS)/6_final.def $(TOP_BUILD)/final.gds $(SLICE_RESULTS)/6_final.gds
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=faaborg_bin -rd in_def=$(abspath $<) \
	  -rd in_files="$(FILLED_GDS_IN)" -rd seal_file="" -rd out_file=$(abspath $@) \
	  -rd tech_file=$(abspath $(FILLED_TECH)) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(basename $@).stream.log 2>&1 \
	  || { tail -5 $(basename $@).stream.log; exit 1; }

# The sign-off's layout checks on the filled copy, in a folder of their own
signoff-filled: $(FILLED_RESULTS)/6_final.gds
	signoff run signoff/faaborg_bin_filled.toml -j $(THREADS) --only drc,lvs,routing \
	  --out build/signoff/faaborg_bin_filled
