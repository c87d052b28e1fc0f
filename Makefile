include flow/flow.mk
include flow/checks.mk
include flow/sim_checks.mk
include flow/bist_sim.mk
include flow/handoff.mk
include flow/integration.mk

SIGNOFF_CONFIG := signoff/undercroft.toml
SIGNOFF_CORES ?= 8

.PHONY: ci test-model bench early

# CONTINUOUS INTEGRATION
ci: test-model bench ci-flow early check-floorplan check-floorplan-bad check-chains check-chains-bad bench-variants

test-model:
	python3 -m pytest -q model/test_model.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci-bench -j $(SIGNOFF_CORES)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULT_DIR)/6_2_detail_place.odb --out build/signoff/ci-early -j $(SIGNOFF_CORES)

# SIGN-OFF
# The full run rebuilds the chip to GDS, then runs the command whole, the shift workload's power
# and IR, and the project's own checks. The command takes over two hours, mostly in DRC, so it
# runs beside the other steps, which follow one another. Every step runs even when another fails,
# and build/signoff/summary.txt lists each verdict. The command's steps take their verdict from its
# last line, since it exits 0 on SIGNOFF OPEN; the shift run is partial by design (power and IR).
SIGNOFF_OUT := build/signoff
SIGNOFF_DEPENDS := final
SHIFT_CONFIG := signoff/undercroft_shift.toml
OWN_CHECKS := checks checks-bad check-chains check-chains-bad scan-sim scan-sim-bad bist-sim bist-sim-bad \
	check-rmw check-rmw-bad check-x check-x-netlist check-x-bad check-floorplan check-floorplan-bad \
	check-pad-load check-pad-load-bad check-gds check-gds-bad
FINAL_ODB := $(RESULT_DIR)/10_final.odb

.PHONY: signoff signoff-command signoff-shift own-checks
signoff: $(SIGNOFF_DEPENDS)
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/summary.txt $(SIGNOFF_OUT)/*.verdict
	@run_step() { \
		if $(MAKE) --no-print-directory $$1 CHAIN_ODB=$(FINAL_ODB) > $(SIGNOFF_OUT)/$$1.log 2>&1; then \
			verdict=$$(sed -n 's/^SIGNOFF \([A-Z]*\) .*/\1/p' $(SIGNOFF_OUT)/$$1.log | tail -n 1); \
			case "$$1:$$verdict" in \
			signoff-*:PASS) echo "PASS $$1 (SIGNOFF PASS)" ;; \
			signoff-shift:PARTIAL) echo "PASS $$1 (SIGNOFF PARTIAL, every check it ran passed)" ;; \
			signoff-*:) echo "FAIL $$1 (no verdict in $(SIGNOFF_OUT)/$$1.log)" ;; \
			signoff-*:*) echo "$$verdict $$1 (SIGNOFF $$verdict, not signed off)" ;; \
			*) echo "PASS $$1" ;; \
			esac > $(SIGNOFF_OUT)/$$1.verdict; \
		else \
			echo "FAIL $$1 (log in $(SIGNOFF_OUT)/$$1.log)" > $(SIGNOFF_OUT)/$$1.verdict; \
		fi; \
	}; \
	run_step signoff-command & command=$$!; \
	for step in signoff-shift $(OWN_CHECKS); do run_step $$step; done; \
	wait $$command; \
	failed=""; \
	for step in signoff-command signoff-shift $(OWN_CHECKS); do \
		cat $(SIGNOFF_OUT)/$$step.verdict | tee -a $(SIGNOFF_OUT)/summary.txt; \
		grep -q "^PASS" $(SIGNOFF_OUT)/$$step.verdict || failed="$$failed $$step"; \
	done; \
	grep -h "^SIGNOFF" $(SIGNOFF_OUT)/signoff-command.log $(SIGNOFF_OUT)/signoff-shift.log | tee -a $(SIGNOFF_OUT)/summary.txt; \
	if [ -n "$$failed" ]; then echo "not signed off, failed:$$failed"; exit 1; fi

signoff-command:
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT)/undercroft -j $(SIGNOFF_CORES)

signoff-shift:
	signoff run $(SHIFT_CONFIG) --only power,ir --out $(SIGNOFF_OUT)/undercroft-shift -j $(SIGNOFF_CORES)
