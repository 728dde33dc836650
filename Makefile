SHELL := /bin/bash
LEVELS := dce_tile dce_bank hadar_dce
SIGNOFF_CORES ?= 8
CI_OUT := build/ci

include flow/flow.mk
include model/model.mk
include tests/four_state/four_state.mk

.PHONY: ci model-test function early floorplan-check

# the checks that every landing must pass
ci: model-test function bank-flowcheck early floorplan-check
	@echo "ci: 5 passed, 0 failed"

model-test:
	@mkdir -p build/refmodel
	python3 -m pytest -q -p no:cacheprovider model/test_dce_model.py

# bench and mutants on the RTL, each level where it stands in the top's bench
function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) \
	    --out $(CI_OUT)/$$level-function || exit 1; \
	done

# constraints on the placed bank and the synthesized tile and top
early: build/bank/8_place.odb build/tile/1_synth.v build/top/1_synth.v
	signoff run signoff/dce_bank.toml --early build/bank/8_place.odb -j $(SIGNOFF_CORES) --out $(CI_OUT)/dce_bank-early
	signoff run signoff/dce_tile.toml --early build/tile/1_synth.v -j $(SIGNOFF_CORES) --out $(CI_OUT)/dce_tile-early
	signoff run signoff/hadar_dce.toml --early build/top/1_synth.v -j $(SIGNOFF_CORES) --out $(CI_OUT)/hadar_dce-early

floorplan-check: bank-check
