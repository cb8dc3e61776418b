include tools/check.mk

# CONTINUOUS INTEGRATION
# The steps run in two lanes side by side, each at half the threads: the
# verification lane and the layout lane share no build folder. Within a lane
# each step runs as make ci-STEP under a time limit, and a step after the
# colon must have passed first.
CI_BUILD        := build/ci
CI_LIMIT_S      ?= 2400
CI_LANE_THREADS := $(shell echo $$(( ($(THREADS) + 1) / 2 )))
CI_VERIFY_STEPS := model cases bench coverage xcheck
CI_LAYOUT_STEPS := place-slice equivalence-slice:place-slice check-slice:place-slice early-slice:place-slice \
  place-top:place-slice check-top:place-top early-top:place-top

.PHONY: ci ci-model ci-cases ci-bench ci-coverage ci-place-slice ci-equivalence-slice ci-check-slice ci-early-slice \
  ci-place-top ci-check-top ci-early-top ci-xcheck

ci:
	mkdir -p $(CI_BUILD)
	start=$$(date +%s); \
	MAKE="$(MAKE) THREADS=$(CI_LANE_THREADS)" sh scripts/run_steps.sh $(CI_BUILD)/logs/verification $(CI_LIMIT_S) \
	  $(CI_VERIFY_STEPS) > $(CI_BUILD)/verification.out 2>&1 & lane=$$!; \
	MAKE="$(MAKE) THREADS=$(CI_LANE_THREADS)" sh scripts/run_steps.sh $(CI_BUILD)/logs/layout $(CI_LIMIT_S) \
	  $(CI_LAYOUT_STEPS) > $(CI_BUILD)/layout.out 2>&1; layout=$$?; \
	wait $$lane; verification=$$?; \
	cat $(CI_BUILD)/verification.out $(CI_BUILD)/layout.out; \
	echo "=== both lanes, $$(( $$(date +%s) - start )) s"; \
	[ $$verification -eq 0 ] && [ $$layout -eq 0 ]

# MODEL AND TEST CASES
ci-model:
	python3 model/test_model.py

ci-cases:
	rm -rf $(CI_BUILD)/cases
	python3 tests/cases/gen_cases.py --out $(CI_BUILD)/cases
	diff -r -x README.rst -x gen_cases.py -x __pycache__ tests/cases $(CI_BUILD)/cases

# TESTBENCH
ci-bench:
	signoff run signoff/faaborg_bin.toml --only lock,design,bench,mutants -j $(THREADS) --out $(CI_BUILD)/signoff/bench

# COVERAGE
# Line and branch coverage of the bench, run in CI since the RTL freeze.
ci-coverage:
	signoff run signoff/faaborg_bin.toml --only lock,design,coverage -j $(THREADS) --out $(CI_BUILD)/signoff/coverage

# SLICE THROUGH PLACEMENT
ci-place-slice:
	$(MAKE) place-slice

ci-equivalence-slice:
	$(MAKE) equivalence-slice

ci-check-slice:
	$(MAKE) check-slice

ci-early-slice:
	signoff run signoff/bin_slice.toml --early $(SLICE_BUILD)/placed.def -j $(THREADS) \
	  --out $(CI_BUILD)/signoff/bin_slice.early

# TOP THROUGH PLACEMENT
# The top is placed on the views of the slice's placed layout.
ci-place-top:
	$(MAKE) abstract-slice
	$(MAKE) place-top

ci-check-top:
	LEVEL=faaborg_bin DB=$(TOP_RESULTS)/3_place.odb CONFIG=$(TOP_FLOW)/config.mk SLICE_CELL_AREA=$(SLICE_CELL_AREA) \
	  $(LAYOUT_SHELL) scripts/check_floorplan.tcl

ci-early-top:
	signoff run signoff/faaborg_bin.toml --early $(TOP_BUILD)/placed.def -j $(THREADS) \
	  --out $(CI_BUILD)/signoff/faaborg_bin.early

# RESET CHECK
ci-xcheck:
	$(MAKE) xcheck
