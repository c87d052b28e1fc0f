include flow/flow.mk

SIGNOFF_CONFIG := signoff/undercroft.toml
SIGNOFF_CORES ?= 8

.PHONY: ci test-model bench early

# CONTINUOUS INTEGRATION
ci: test-model bench ci-flow early check-floorplan check-floorplan-bad

test-model:
	python3 -m pytest -q model/test_model.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci-bench -j $(SIGNOFF_CORES)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULT_DIR)/6_2_detail_place.odb --out build/signoff/ci-early -j $(SIGNOFF_CORES)
