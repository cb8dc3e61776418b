include tools/check.mk

# CONTINUOUS INTEGRATION
# Each step runs as make ci-STEP under a time limit, and a step after the colon
# must have passed first.
CI_BUILD   := build/ci
CI_LIMIT_S ?= 2400
CI_STEPS   := model cases bench coverage \
  place-slice equivalence-slice:place-slice check-slice:place-slice early-slice:place-slice \
  place-top:place-slice check-top:place-top early-top:place-top \
  xcheck

.PHONY: ci ci-model ci-cases ci-bench ci-coverage ci-place-slice ci-equivalence-slice ci-check-slice ci-early-slice \
  ci-place-top ci-check-top ci-early-top ci-xcheck

ci:
	MAKE="$(MAKE)" sh scripts/run_steps.sh $(CI_BUILD)/logs $(CI_LIMIT_S) $(CI_STEPS)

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
