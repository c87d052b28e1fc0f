# DESIGN
DESIGN := undercroft
FLOW_DIR := flow
RESULT_DIR := build/$(DESIGN)
REPORT_DIR := $(RESULT_DIR)/reports
LOG_DIR := $(RESULT_DIR)/logs

# RTL files and top come from design.json once it exists.
TOP ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])'),$(DESIGN))
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))
SDC_FILE ?= constraints/flow.sdc
SDC_INPUTS := $(SDC_FILE) $(wildcard constraints/*.tcl)

FLOW_COMMON := $(FLOW_DIR)/common.tcl
OPENROAD_COMMON := $(FLOW_COMMON) $(FLOW_DIR)/open.tcl $(FLOW_DIR)/plan.tcl

STAGE_ENV := TOP=$(TOP) RESULT_DIR=$(RESULT_DIR) REPORT_DIR=$(REPORT_DIR) SDC_FILE=$(SDC_FILE) \
	TMPDIR=/tmp QT_QPA_PLATFORM=offscreen
OPENROAD := openroad -no_init -exit

# A stage runs again only when the content of one of its inputs or its command changes. The hash
# of both is kept beside the result and written only after the stage has passed.
#   $(call run_stage,NAME,RESULT,INPUTS,TIMEOUT,COMMAND)
define run_stage
	@mkdir -p $(RESULT_DIR) $(REPORT_DIR) $(LOG_DIR)
	@hash=$$( (cat $(3); echo '$(5) $(TOP)') | sha256sum | cut -c1-64); \
	stamp=$(RESULT_DIR)/.$(1).sha256; \
	if [ -f $(RESULT_DIR)/$(2) ] && [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ]; then \
		echo "$(1): up to date"; \
	else \
		rm -f $$stamp; \
		echo "$(1): running, log in $(LOG_DIR)/$(1).log"; \
		start=$$(date +%s); \
		if $(STAGE_ENV) RTL_FILES="$(RTL_FILES)" timeout $(4) $(5) > $(LOG_DIR)/$(1).log 2>&1; then \
			echo "$$hash" > $$stamp; \
			echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
		else \
			tail -n 20 $(LOG_DIR)/$(1).log; \
			echo "$(1): FAILED after $$(( $$(date +%s) - start )) s"; \
			exit 1; \
		fi; \
	fi
endef

.PHONY: synth floorplan macros scan_replace pdn global_place scan_stitch detail_place place cts global_route detail_route eco eco_fix \
	check-floorplan check-floorplan-bad check-chains check-chains-bad ci-flow clean-flow

# STAGES
synth:
	$(call run_stage,1_synth,1_synth.v,$(FLOW_COMMON) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script $(RTL_FILES),1200,yosys -c $(FLOW_DIR)/synth.tcl)

floorplan: synth
	$(call run_stage,2_floorplan,2_floorplan.odb,$(OPENROAD_COMMON) $(FLOW_DIR)/floorplan.tcl $(RESULT_DIR)/1_synth.v,600,$(OPENROAD) $(FLOW_DIR)/floorplan.tcl)

macros: floorplan
	$(call run_stage,3_macros,3_macros.odb,$(OPENROAD_COMMON) $(FLOW_DIR)/macros.tcl $(RESULT_DIR)/2_floorplan.odb,600,$(OPENROAD) $(FLOW_DIR)/macros.tcl)

scan_replace: macros
	$(call run_stage,4_scan_replace,4_scan_replace.odb,$(OPENROAD_COMMON) $(FLOW_DIR)/scan_replace.tcl $(RESULT_DIR)/3_macros.odb,600,$(OPENROAD) $(FLOW_DIR)/scan_replace.tcl)

pdn: scan_replace
	$(call run_stage,5_pdn,5_pdn.odb,$(OPENROAD_COMMON) $(FLOW_DIR)/pdn.tcl $(RESULT_DIR)/4_scan_replace.odb,900,$(OPENROAD) $(FLOW_DIR)/pdn.tcl)

global_place: pdn
	$(call run_stage,6_1_global_place,6_1_global_place.odb,$(OPENROAD_COMMON) $(FLOW_DIR)/global_place.tcl $(RESULT_DIR)/5_pdn.odb $(SDC_INPUTS),1800,$(OPENROAD) $(FLOW_DIR)/global_place.tcl)

scan_stitch: global_place
	$(call run_stage,6_1_scan_stitch,6_1_scan_stitch.odb,$(OPENROAD_COMMON) $(FLOW_DIR)/scan_stitch.tcl $(RESULT_DIR)/6_1_global_place.odb,600,$(OPENROAD) $(FLOW_DIR)/scan_stitch.tcl)

detail_place: scan_stitch
	$(call run_stage,6_2_detail_place,6_2_detail_place.odb,$(OPENROAD_COMMON) $(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/macro_pin_buffers.tcl $(RESULT_DIR)/6_1_scan_stitch.odb $(SDC_INPUTS),1800,$(OPENROAD) $(FLOW_DIR)/detail_place.tcl)

place: detail_place

cts: detail_place
	$(call run_stage,7_cts,7_cts.odb,$(OPENROAD_COMMON) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_balance.tcl $(RESULT_DIR)/6_2_detail_place.odb $(SDC_INPUTS),3600,$(OPENROAD) $(FLOW_DIR)/cts.tcl)

global_route: cts
	$(call run_stage,8_global_route,8_global_route.odb,$(OPENROAD_COMMON) $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/sram_regions.tcl $(FLOW_DIR)/clock_balance.tcl $(RESULT_DIR)/7_cts.odb $(SDC_INPUTS),5400,$(OPENROAD) $(FLOW_DIR)/global_route.tcl)

# The stage routes, then makes up to two antenna rounds that each route again (run G12: 29 min).
detail_route: global_route
	$(call run_stage,9_detail_route,9_detail_route.odb,$(OPENROAD_COMMON) $(FLOW_DIR)/detail_route.tcl $(RESULT_DIR)/8_global_route.odb $(SDC_INPUTS),14400,$(OPENROAD) $(FLOW_DIR)/detail_route.tcl)

# The last timing misses are mended on the routed database, with extracted parasitics.
eco: detail_route
	$(call run_stage,9_1_eco,9_1_eco.odb,$(OPENROAD_COMMON) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/sram_regions.tcl $(FLOW_DIR)/slew_sizing.tcl $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/clock_trim.tcl $(RESULT_DIR)/9_detail_route.odb $(SDC_INPUTS),7200,$(OPENROAD) $(FLOW_DIR)/eco.tcl)

# The last misses of run G9's sign-off, mended on the ECO's routed database.
eco_fix: eco
	$(call run_stage,9_2_eco_fix,9_2_eco_fix.odb,$(OPENROAD_COMMON) $(FLOW_DIR)/eco_fix.tcl $(FLOW_DIR)/slew_sizing.tcl $(RESULT_DIR)/9_1_eco.odb $(SDC_INPUTS),3600,$(OPENROAD) $(FLOW_DIR)/eco_fix.tcl)

# FINISHING
# The stream and fill steps run KLayout with the kit's technology, whose PCell library draws
# the seal ring.
KLAYOUT_ENV := env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
STREAM_ARGS := -rd def_file=$(RESULT_DIR)/10_final.def -rd views_file=$(RESULT_DIR)/10_final_views.txt \
	-rd gds_file=$(RESULT_DIR)/10_stream.gds -rd top=$(TOP)
FILL_ARGS := -rd stream_file=$(RESULT_DIR)/10_stream.gds -rd gds_file=$(RESULT_DIR)/10_final.gds -rd top=$(TOP) \
	-rd cell_report=$(REPORT_DIR)/10_final_cells.txt -rd report=$(REPORT_DIR)/10_final.txt \
	-rd picture=$(REPORT_DIR)/10_final.png

# FINAL_DEPENDS= on the command line finishes a database copied into RESULT_DIR by hand.
FINAL_DEPENDS ?= eco_fix

.PHONY: final check-gds check-gds-bad

final: $(FINAL_DEPENDS)
	$(call run_stage,10_final,10_final.odb,$(OPENROAD_COMMON) $(FLOW_DIR)/final.tcl $(RESULT_DIR)/9_2_eco_fix.odb,900,$(OPENROAD) $(FLOW_DIR)/final.tcl)
	$(call run_stage,10_stream,10_stream.gds,$(FLOW_DIR)/stream_gds.py $(RESULT_DIR)/10_final.def $(RESULT_DIR)/10_final_views.txt,900,$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(FLOW_DIR)/stream_gds.py $(STREAM_ARGS))
	$(call run_stage,10_fill,10_final.gds,$(FLOW_DIR)/fill_gds.py $(RESULT_DIR)/10_stream.gds $(REPORT_DIR)/10_final_cells.txt,1800,$(KLAYOUT_ENV) klayout -zz -r $(FLOW_DIR)/fill_gds.py $(FILL_ARGS))

# CHECKS
check-floorplan: place
	python3 scripts/check_floorplan.py $(RESULT_DIR)/6_2_detail_place.odb $(CHECK_FLOORPLAN_ARGS)

# Each broken copy of the placed database must be rejected for its own fault.
BAD_CASE_DIR := $(RESULT_DIR)/tests
check-floorplan-bad: place
	@mkdir -p $(BAD_CASE_DIR)
	BAD_CASE_DIR=$(BAD_CASE_DIR) PLACED_ODB=$(RESULT_DIR)/6_2_detail_place.odb \
		timeout 600 $(OPENROAD) tests/cases/floorplan/make_bad_cases.tcl > $(LOG_DIR)/bad_cases.log 2>&1
	@for case in "macro_r180:FAIL orientation" "pad_side:FAIL pin sides"; do \
		name=$${case%%:*}; expected=$${case#*:}; \
		if python3 scripts/check_floorplan.py $(BAD_CASE_DIR)/$$name.odb > $(BAD_CASE_DIR)/$$name.txt; then \
			echo "$$name: accepted, but must be rejected"; exit 1; \
		fi; \
		if ! grep -q "^$$expected" $(BAD_CASE_DIR)/$$name.txt; then \
			cat $(BAD_CASE_DIR)/$$name.txt; echo "$$name: rejected, but not for '$$expected'"; exit 1; \
		fi; \
		echo "$$name: rejected as expected"; grep "^FAIL" $(BAD_CASE_DIR)/$$name.txt; \
	done

# The scan simulation reads a database or a netlist; the synthesized netlist is its reference.
SCAN_SIM_DESIGN ?= $(RESULT_DIR)/10_final.odb
SCAN_SIM_REFERENCE ?= $(RESULT_DIR)/1_synth.v
SCAN_SIM_DIR := build/scan_sim
.PHONY: scan-sim scan-sim-bad
scan-sim:
	timeout 1800 python3 scripts/scan_sim/scan_sim.py $(SCAN_SIM_DESIGN) --reference $(SCAN_SIM_REFERENCE) \
		--out $(SCAN_SIM_DIR)

# Each broken copy of the netlist must be rejected for its own fault.
SCAN_SIM_BAD_DIR := $(SCAN_SIM_DIR)/bad
scan-sim-bad:
	@mkdir -p $(SCAN_SIM_BAD_DIR)
	timeout 600 python3 tests/cases/scan_sim/make_bad_netlists.py $(SCAN_SIM_DESIGN) $(SCAN_SIM_BAD_DIR)
	@for case in "link_cut:FAIL chain trace: chain 5" "scan_enable_cut:FAIL flush: chain 2" \
		"capture_pulse:FAIL pulses: group 2 got 1 capture pulses"; do \
		name=$${case%%:*}; expected=$${case#*:}; \
		if timeout 1800 python3 scripts/scan_sim/scan_sim.py $(SCAN_SIM_BAD_DIR)/$$name.v \
			--reference $(SCAN_SIM_REFERENCE) --out $(SCAN_SIM_BAD_DIR)/$$name > $(SCAN_SIM_BAD_DIR)/$$name.log 2>&1; then \
			echo "$$name: accepted, but must be rejected"; exit 1; \
		fi; \
		if ! grep -q "^$$expected" $(SCAN_SIM_BAD_DIR)/$$name/report.txt; then \
			tail -n 5 $(SCAN_SIM_BAD_DIR)/$$name.log; echo "$$name: rejected, but not for '$$expected'"; exit 1; \
		fi; \
		echo "$$name: rejected as expected"; grep -m 3 "^FAIL" $(SCAN_SIM_BAD_DIR)/$$name/report.txt; \
	done

# Any later database can be traced as well: make check-chains CHAIN_ODB=$(RESULT_DIR)/8_global_route.odb
CHAIN_ODB ?= $(RESULT_DIR)/6_2_detail_place.odb
CHECK_CHAINS := timeout 300 openroad -python -no_init -no_splash scripts/check_chains.py
check-chains: place
	$(CHECK_CHAINS) $(CHAIN_ODB)

check-chains-bad: place
	@mkdir -p $(BAD_CASE_DIR)
	BAD_CASE_DIR=$(BAD_CASE_DIR) PLACED_ODB=$(RESULT_DIR)/6_2_detail_place.odb \
		timeout 600 $(OPENROAD) tests/cases/chains/make_bad_cases.tcl > $(LOG_DIR)/bad_chains.log 2>&1
	@for case in "swapped_groups:FAIL groups" "no_lockup:FAIL lockups" "first_stage_end:FAIL first stage" \
			"controller:FAIL controller" "unbalanced:FAIL balance" "ungated_out:FAIL trace"; do \
		name=$${case%%:*}; expected=$${case#*:}; \
		if $(CHECK_CHAINS) $(BAD_CASE_DIR)/$$name.odb > $(BAD_CASE_DIR)/$$name.txt; then \
			echo "$$name: accepted, but must be rejected"; exit 1; \
		fi; \
		if ! grep -q "^$$expected" $(BAD_CASE_DIR)/$$name.txt; then \
			cat $(BAD_CASE_DIR)/$$name.txt; echo "$$name: rejected, but not for '$$expected'"; exit 1; \
		fi; \
		echo "$$name: rejected as expected"; grep "^$$expected" $(BAD_CASE_DIR)/$$name.txt; \
	done

check-gds: final
	python3 scripts/check_gds.py $(RESULT_DIR)/10_final.gds $(RESULT_DIR)/10_final.def --top $(TOP)

# Each broken copy of the final GDS must be rejected for its own fault.
check-gds-bad: final
	@mkdir -p $(BAD_CASE_DIR)
	timeout 600 python3 tests/cases/gds/make_bad_cases.py $(RESULT_DIR)/10_final.gds $(BAD_CASE_DIR) \
		> $(LOG_DIR)/gds_bad_cases.log 2>&1
	@for case in "gds_no_sram:FAIL cells" "gds_no_vias:FAIL vias" "gds_no_sealring:FAIL seal ring" \
			"gds_ring_space:FAIL wide line space"; do \
		name=$${case%%:*}; expected=$${case#*:}; \
		if python3 scripts/check_gds.py $(BAD_CASE_DIR)/$$name.gds $(RESULT_DIR)/10_final.def --top $(TOP) \
				> $(BAD_CASE_DIR)/$$name.txt; then \
			echo "$$name: accepted, but must be rejected"; exit 1; \
		fi; \
		if ! grep -q "^$$expected" $(BAD_CASE_DIR)/$$name.txt; then \
			cat $(BAD_CASE_DIR)/$$name.txt; echo "$$name: rejected, but not for '$$expected'"; exit 1; \
		fi; \
		echo "$$name: rejected as expected"; grep -m 3 "^FAIL" $(BAD_CASE_DIR)/$$name.txt; \
	done

ci-flow: global_place
	$(STAGE_ENV) CHECK_STAGE=6_1_global_place timeout 600 $(OPENROAD) $(FLOW_DIR)/ci_checks.tcl \
		> $(LOG_DIR)/ci_checks.log 2>&1 || (grep -E "^FAIL|ci checks" $(LOG_DIR)/ci_checks.log; tail -n 5 $(LOG_DIR)/ci_checks.log; exit 1)
	@grep -E "^checked|ci checks" $(LOG_DIR)/ci_checks.log

clean-flow:
	rm -rf $(RESULT_DIR)
