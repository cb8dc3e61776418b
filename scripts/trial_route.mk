# TRIAL ROUTE
# The GPU's return buses are routed over the top's hand-off abstract on M6
# alone, one net a reserved track. The abstract must route clean, and a copy of
# it with one opening closed must not.
TRIAL_ROUTE_DIR      := $(OWN_BUILD)/trial_route
TRIAL_ROUTE_TECH_LEF := $(ASAP7_LEF)/asap7_tech_1x_201209.lef
TRIAL_ROUTE_LEF      := $(TOP_HANDOFF)/faaborg_bin.lef

# $(call trial_route,MACRO_LEF,NAME)
define trial_route
TECH_LEF=$(TRIAL_ROUTE_TECH_LEF) MACRO_LEF=$(1) M6_RESERVE_AREA="$(M6_RESERVE_TOP)" TRIAL_DIR=$(TRIAL_ROUTE_DIR)/$(2) \
  $(LAYOUT_SHELL) $(OWN_SCRIPTS)/trial_route.tcl > $(TRIAL_ROUTE_DIR)/$(2).log 2>&1
endef

# Figures of a run, with its first markers
trial_route_summary = sed -n -e '/^reserved tracks/p' -e '/^nets  /,/^run time/p' $(1); grep -E '^marker' $(1) | head -3

.PHONY: trial-route

# The LEF is not a prerequisite, because its rule would remake the views.
# The track nearest the middle of the reserved area is closed by an M6 rect
# as tall as its opening.
trial-route:
	rm -rf $(TRIAL_ROUTE_DIR) && mkdir -p $(TRIAL_ROUTE_DIR)
	@test -f $(TRIAL_ROUTE_LEF) || { echo "TRIAL ROUTE FAIL: missing $(TRIAL_ROUTE_LEF)"; exit 1; }
	@awk -v area="$(M6_RESERVE_TOP)" -v track=$(TRIAL_ROUTE_DIR)/closed.track ' \
	  BEGIN { split(area, a, " "); k = 3 * int(((a[2] + a[4]) / 2 - 0.016) / 0.192 + 0.5); y = 0.016 + 0.064 * k } \
	  { print } \
	  /^  OBS/ { obs = 1 } \
	  obs && !closed && /^ *LAYER M6 / { printf "     RECT %.3f %.3f %.3f %.3f ;\n", a[1], y - 0.048, a[3], y + 0.048; closed++ } \
	  END { printf "%.3f\n", y > track; exit closed != 1 }' $(TRIAL_ROUTE_LEF) > $(TRIAL_ROUTE_DIR)/closed.lef \
	  || { echo "TRIAL ROUTE FAIL: no M6 obstruction to close in $(TRIAL_ROUTE_LEF)"; exit 1; }
	@handoff=0; closed=0; \
	$(call trial_route,$(TRIAL_ROUTE_LEF),handoff) || handoff=$$?; \
	$(call trial_route,$(TRIAL_ROUTE_DIR)/closed.lef,closed) || closed=$$?; \
	track=$$(cat $(TRIAL_ROUTE_DIR)/closed.track); \
	echo "== hand-off LEF, exit status $$handoff"; \
	$(call trial_route_summary,$(TRIAL_ROUTE_DIR)/handoff.log); \
	grep -E '^fault' $(TRIAL_ROUTE_DIR)/handoff.log | head -3; \
	echo "hand-off LEF: $$(tail -1 $(TRIAL_ROUTE_DIR)/handoff.log)"; \
	echo "== closed LEF, track y $$track um closed, exit status $$closed"; \
	$(call trial_route_summary,$(TRIAL_ROUTE_DIR)/closed.log); \
	grep -E "^fault .*\(track y $$track um\)" $(TRIAL_ROUTE_DIR)/closed.log; \
	echo "closed LEF: $$(tail -1 $(TRIAL_ROUTE_DIR)/closed.log)"; \
	if [ $$handoff -ne 0 ] || [ "$$(tail -1 $(TRIAL_ROUTE_DIR)/handoff.log)" != "TRIAL ROUTE PASS" ]; then \
	  echo "TRIAL ROUTE CHECK FAIL: the hand-off LEF does not route clean"; exit 1; fi; \
	if [ $$closed -eq 0 ] || ! tail -1 $(TRIAL_ROUTE_DIR)/closed.log | grep -q '^TRIAL ROUTE FAIL: ' \
	    || ! grep -q -E "^fault .*\(track y $$track um\)" $(TRIAL_ROUTE_DIR)/closed.log; then \
	  echo "TRIAL ROUTE CHECK FAIL: the closed track y $$track um was not found"; exit 1; fi; \
	echo "TRIAL ROUTE CHECK PASS"
