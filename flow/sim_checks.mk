# SIMULATION CHECKS
SIM_CHECK_DIR := build/sim_checks
SIM_CHECK_JOBS ?= 4
X_NETLIST ?= $(RESULT_DIR)/10_final.v

.PHONY: check-rmw check-rmw-bad check-x check-x-netlist check-x-bad

check-rmw:
	python3 scripts/check_rmw.py --out $(SIM_CHECK_DIR)/rmw -j $(SIM_CHECK_JOBS)

check-x:
	python3 scripts/check_x.py --out $(SIM_CHECK_DIR)/x

check-x-netlist:
	python3 scripts/check_x.py --name check-x-netlist --netlist $(X_NETLIST) --out $(SIM_CHECK_DIR)/x_netlist

# A bad case passes only when its check fails for the fault that the patch puts in.
#   $(call expect_miss,NAME,COMMAND,REASON)
define expect_miss
	@mkdir -p $(SIM_CHECK_DIR)
	@$(2) > $(SIM_CHECK_DIR)/$(1).txt; status=$$?; cat $(SIM_CHECK_DIR)/$(1).txt; \
	if [ $$status -ne 1 ] || ! grep -q "^$(1): FAIL .*$(3)" $(SIM_CHECK_DIR)/$(1).txt; then \
		echo "$(1): not rejected for '$(3)'"; exit 1; \
	fi; \
	echo "$(1): rejected as expected"
endef

check-rmw-bad:
	$(call expect_miss,check-rmw-bad,python3 scripts/check_rmw.py --name check-rmw-bad \
		--patch tests/cases/rmw/state_write_delay.patch --out $(SIM_CHECK_DIR)/rmw_bad -j $(SIM_CHECK_JOBS),latency above 10 cycles)

check-x-bad:
	$(call expect_miss,check-x-bad,python3 scripts/check_x.py --name check-x-bad \
		--patch tests/cases/x/laser_step_no_reset.patch --out $(SIM_CHECK_DIR)/x_bad,unknown output from cycle 1 (laser_step))

# BENCH VARIANTS
# The chip bench on a core with 32 correlator lanes, and on copies of the RTL with one-line faults
# that the bench must catch.
BENCH_CHECK := python3 scripts/check_bench.py -j $(SIM_CHECK_JOBS)
BENCH_RUNS := $(shell python3 -c 'import json; print(",".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: bench-variants check-lanes32 check-lanes32-bad check-bench-bad check-bench-bad-shift

bench-variants:
	$(MAKE) --no-print-directory -j 4 --output-sync=target check-lanes32 check-lanes32-bad check-bench-bad check-bench-bad-shift

check-lanes32:
	$(BENCH_CHECK) --name check-lanes32 --lanes 32 --runs $(BENCH_RUNS) --out $(SIM_CHECK_DIR)/lanes32

check-lanes32-bad:
	$(call expect_miss,check-lanes32-bad,$(BENCH_CHECK) --name check-lanes32-bad --lanes 32 \
		--patch tests/cases/bench/shift_taken_or.patch --runs sweeps --out $(SIM_CHECK_DIR)/lanes32_bad,sweeps: BENCH FAIL)

check-bench-bad:
	$(call expect_miss,check-bench-bad,$(BENCH_CHECK) --name check-bench-bad \
		--patch tests/cases/bench/final_bin_no_reset.patch --runs reset_chip --out $(SIM_CHECK_DIR)/bench_bad,reset_chip: BENCH FAIL)

check-bench-bad-shift:
	$(call expect_miss,check-bench-bad-shift,$(BENCH_CHECK) --name check-bench-bad-shift \
		--patch tests/cases/bench/shift_taken_or.patch --runs sweeps --out $(SIM_CHECK_DIR)/bench_bad_shift,sweeps: BENCH FAIL)
