# OWN PHYSICAL CHECKS
# Targets of the specification that sign-off does not measure, on the final database. Sign-off's
# extracted parasitics are used when its run has left them, else the clock check extracts or
# estimates its own and says which.
CHECK_DIR := build/checks
FINAL_ODB ?= $(RESULT_DIR)/10_final.odb
CHECK_ODB ?= $(FINAL_ODB)
SIGNOFF_RUN_DIR ?= build/signoff/$(DESIGN)
SPEF_SLOW ?= $(wildcard $(SIGNOFF_RUN_DIR)/parasitics/slow_1p08V_125C.spef)
SPEF_FAST ?= $(wildcard $(SIGNOFF_RUN_DIR)/parasitics/fast_1p32V_m40C.spef)

CLOCK_CHECK := python3 scripts/check_clock_tree.py
HOLD_CHECK := python3 scripts/check_hold_buffers.py
ADC_CHECK := python3 scripts/check_adc_capture.py
FLOORPLAN_CHECK := python3 scripts/check_floorplan.py

# Runs a check, keeps its report in $(CHECK_DIR)/NAME.txt and passes its exit code on.
#   $(call run_check,NAME,COMMAND)
define run_check
	@mkdir -p $(CHECK_DIR)
	@$(2) > $(CHECK_DIR)/$(1).txt 2>&1; status=$$?; cat $(CHECK_DIR)/$(1).txt; exit $$status
endef

.PHONY: checks check-clock-tree check-hold-buffers check-adc-capture check-floorplan-final checks-bad

check-clock-tree:
	$(call run_check,clock_tree,$(CLOCK_CHECK) $(CHECK_ODB) --spef-slow "$(SPEF_SLOW)" --spef-fast "$(SPEF_FAST)" --work $(CHECK_DIR)/clock_tree)

check-hold-buffers:
	$(call run_check,hold_buffers,$(HOLD_CHECK) $(CHECK_ODB) --work $(CHECK_DIR)/hold_buffers)

check-adc-capture:
	$(call run_check,adc_capture,$(ADC_CHECK) $(CHECK_ODB) --work $(CHECK_DIR)/adc_capture)

check-floorplan-final:
	$(call run_check,floorplan,$(FLOORPLAN_CHECK) $(CHECK_ODB) --work $(CHECK_DIR)/floorplan)

# Every check runs even when an earlier one fails; the verdict lines are printed at the end.
checks:
	@$(MAKE) --no-print-directory -k check-clock-tree check-hold-buffers check-adc-capture check-floorplan-final; \
	status=$$?; echo; tail -qn 1 $(CHECK_DIR)/clock_tree.txt $(CHECK_DIR)/hold_buffers.txt \
		$(CHECK_DIR)/adc_capture.txt $(CHECK_DIR)/floorplan.txt; exit $$status

# BAD INPUTS
# Each broken copy of the base database must be rejected for its own fault: the check exits
# non-zero, runs to its verdict, and fails the named item with a figure. The copies are made
# afresh on every run.
BAD_DIR := $(CHECK_DIR)/bad
CHECKS_BASE_ODB ?= $(CHECK_ODB)
BAD_CASE_SCRIPT := tests/cases/checks/make_bad_cases.tcl

#   $(call bad_case,NAME,CHECK COMMAND,EXPECTED ITEM)
define bad_case
.PHONY: check-bad-$(1)
check-bad-$(1):
	@mkdir -p $(BAD_DIR)
	@BAD_CASE=$(1) BASE_ODB=$(CHECKS_BASE_ODB) BAD_CASE_ODB=$(BAD_DIR)/$(1).odb \
		timeout 900 $(OPENROAD) $(BAD_CASE_SCRIPT) > $(BAD_DIR)/$(1).log 2>&1 || \
		(tail -n 5 $(BAD_DIR)/$(1).log; echo "$(1): could not write the broken copy"; exit 1)
	@if $(2) $(BAD_DIR)/$(1).odb --work $(BAD_DIR)/$(1) > $(BAD_DIR)/$(1).txt 2>&1; then \
		cat $(BAD_DIR)/$(1).txt; echo "$(1): accepted, but must be rejected"; exit 1; \
	fi; \
	if ! grep -q ": FAIL" $(BAD_DIR)/$(1).txt || ! grep "^FAIL $(3) " $(BAD_DIR)/$(1).txt | grep -qv "cannot be measured"; then \
		cat $(BAD_DIR)/$(1).txt; echo "$(1): rejected, but not for '$(3)'"; exit 1; \
	fi; \
	echo "$(1): rejected as expected"; grep "^FAIL $(3) " $(BAD_DIR)/$(1).txt
endef

$(eval $(call bad_case,clock_late_leaf,$(CLOCK_CHECK) --parasitics placement,core_clk skew))
$(eval $(call bad_case,adc_clock_buffer,$(CLOCK_CHECK) --parasitics placement,adc_clk insertion slow))
$(eval $(call bad_case,adc_buffer,$(ADC_CHECK),pad to register))
$(eval $(call bad_case,hold_area,$(HOLD_CHECK),hold area))
$(eval $(call bad_case,sram_delay,$(HOLD_CHECK),SRAM delay cells))
$(eval $(call bad_case,core_shrunk,$(FLOORPLAN_CHECK),utilization))

# A database whose clock tree is known to miss its targets, such as that of an earlier run, can
# be given as CLOCK_BAD_ODB; the clock check must reject it for its skew. Without one the case
# cannot run and fails, so it stands outside checks-bad and is run by hand.
CLOCK_BAD_ODB ?=
.PHONY: check-bad-clock-reference
check-bad-clock-reference:
	@mkdir -p $(BAD_DIR)
	@if [ -z "$(CLOCK_BAD_ODB)" ]; then echo "clock_reference: cannot run, CLOCK_BAD_ODB is not set"; exit 1; fi; \
	if $(CLOCK_CHECK) $(CLOCK_BAD_ODB) --work $(BAD_DIR)/clock_reference > $(BAD_DIR)/clock_reference.txt 2>&1; then \
		cat $(BAD_DIR)/clock_reference.txt; echo "clock_reference: accepted, but must be rejected"; exit 1; \
	fi; \
	if ! grep "^FAIL core_clk skew " $(BAD_DIR)/clock_reference.txt | grep -qv "cannot be measured"; then \
		cat $(BAD_DIR)/clock_reference.txt; echo "clock_reference: rejected, but not for 'core_clk skew'"; exit 1; \
	fi; \
	echo "clock_reference: rejected as expected"; grep "^FAIL core_clk skew " $(BAD_DIR)/clock_reference.txt

checks-bad: check-bad-clock_late_leaf check-bad-adc_clock_buffer check-bad-adc_buffer check-bad-hold_area \
	check-bad-sram_delay check-bad-core_shrunk

# OUTPUT PAD LOAD
# Stands in for sign-off's slew item on the output pads' bond pads, which it judges against the
# design-wide limit and refuses to list as board-facing pins: the SDC's board load must lie inside
# the load index of every delay and transition table of each output pad master in the final
# netlist, at each corner. The bad case sets a 40 pF load, beyond the 30 mA pad's 30 pF.
PAD_LOAD_CHECK := python3 scripts/check_pad_load.py
IO_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
IO_LIBS := $(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib $(IO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib
PAD_LOAD_NETLIST ?= $(RESULT_DIR)/10_final.v

.PHONY: check-pad-load check-pad-load-bad
check-pad-load:
	$(call run_check,pad_load,$(PAD_LOAD_CHECK) $(PAD_LOAD_NETLIST) constraints/common.tcl $(IO_LIBS))

check-pad-load-bad:
	@mkdir -p $(BAD_DIR)
	@sed 's/^set_load [0-9.]* \[all_outputs\]/set_load 40.0 [all_outputs]/' constraints/common.tcl > $(BAD_DIR)/pad_load.tcl
	@grep -q "^set_load 40.0 \[all_outputs\]" $(BAD_DIR)/pad_load.tcl || { echo "check-pad-load-bad: could not write the broken copy"; exit 1; }
	@if $(PAD_LOAD_CHECK) $(PAD_LOAD_NETLIST) $(BAD_DIR)/pad_load.tcl $(IO_LIBS) > $(BAD_DIR)/pad_load.txt 2>&1; then \
		cat $(BAD_DIR)/pad_load.txt; echo "check-pad-load-bad: a 40 pF load passed"; exit 1; \
	elif grep -q "^FAIL sg13g2_IOPadOut30mA .* 40 pF outside" $(BAD_DIR)/pad_load.txt; then \
		echo "check-pad-load-bad: a 40 pF load rejected as expected"; \
	else \
		cat $(BAD_DIR)/pad_load.txt; echo "check-pad-load-bad: rejected, but not for the 30 mA pad's load range"; exit 1; \
	fi
