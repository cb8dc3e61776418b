# ROUTER CHECKER MARKERS
# OpenROAD's detailed-router checker, run bare on the top's final DEF with the
# LEFs that the top flow read. Its markers are tabled by type, layer, place and
# net, with the share that lies on the checker's tile window edges. This is a
# report and fails only when an input or a report line can't be read.
ROUTER_MARKERS_DIR  := $(OWN_BUILD)/router_markers
ROUTER_MARKERS_DEF  := $(TOP_RESULTS)/6_final.def
ROUTER_MARKERS_LEFS := $(OWN_TOP_LEFS) $(SLICE_VIEW_LEF)

.PHONY: router-markers

# The checker peaks near 13 GB on the top, so run one at a time.
router-markers:
	rm -rf $(ROUTER_MARKERS_DIR) && mkdir -p $(ROUTER_MARKERS_DIR)
	@LEFS="$(ROUTER_MARKERS_LEFS)" DEF=$(ROUTER_MARKERS_DEF) REPORT=$(ROUTER_MARKERS_DIR)/markers.rpt \
	  openroad -no_init -no_splash -exit -threads $(THREADS) $(OWN_SCRIPTS)/router_markers.tcl \
	  > $(ROUTER_MARKERS_DIR)/check.log 2>&1 || { tail -5 $(ROUTER_MARKERS_DIR)/check.log; exit 1; }
	@grep '^router checker done' $(ROUTER_MARKERS_DIR)/check.log
	@python3 $(OWN_SCRIPTS)/router_markers.py --report $(ROUTER_MARKERS_DIR)/markers.rpt \
	  --def $(ROUTER_MARKERS_DEF) --lefs $(ROUTER_MARKERS_LEFS) > $(ROUTER_MARKERS_DIR)/tables.txt; \
	status=$$?; cat $(ROUTER_MARKERS_DIR)/tables.txt; exit $$status
