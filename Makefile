SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DECODE_COLUMNS ?= 32
NUM_CORES ?= 8
SDC ?= flow/sdc/func.sdc

ROOT := $(CURDIR)
BUILD ?= $(ROOT)/build/klang_tfp
FLOW_DIR := $(ROOT)/flow
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
export RTL_FILES := $(abspath $(RTL_FILES))
export SDC := $(abspath $(SDC))
export BUILD FLOW_DIR NUM_CORES DECODE_COLUMNS
include flow/config.mk

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  FLOW_VARIANT=base WORK_HOME=$(BUILD) RESULTS_DIR=$(BUILD) LOG_DIR=$(BUILD)/logs \
  REPORTS_DIR=$(BUILD)/reports OBJECTS_DIR=$(BUILD)/objects NUM_CORES=$(NUM_CORES)
OPENROAD := env time -f 'elapsed %e s, peak %M kB' openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: synth floorplan place cts route slew final clean
synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_4_pdn.odb
place: $(BUILD)/3_3_dpl.odb
cts: $(BUILD)/4_1_cts.odb
route: $(BUILD)/5_2_drt.odb
slew: $(BUILD)/5_4_slew.odb
final: $(BUILD)/6_1_final.odb

# content hashes of each stage's inputs
# A hash file is rewritten only when the hash differs, so a stage reruns on changed content and never on dates alone.
# each make writes its own temporary file and moves it into place, so two makes that hash at once do not race.
# the stages read only the flow's constraints; the other modes' files are sign-off's
SDC_FILES := $(SDC)
OPEN_FILES := $(FLOW_DIR)/open.tcl $(FLOW_DIR)/corner_rc.tcl $(FLOW_DIR)/setup_check.tcl
INPUTS_synth := $(RTL_FILES) $(SDC_FILES) $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/units.py
SETTINGS_synth := DECODE_COLUMNS=$(DECODE_COLUMNS) RTL_FILES=$(notdir $(RTL_FILES))
INPUTS_2_1_floorplan := $(OPEN_FILES) $(FLOW_DIR)/floorplan.tcl $(SDC_FILES)
INPUTS_2_2_pads := $(OPEN_FILES) $(FLOW_DIR)/pads.tcl $(SDC_FILES)
INPUTS_2_3_macros := $(OPEN_FILES) $(FLOW_DIR)/macros.tcl $(SDC_FILES)
INPUTS_2_4_pdn := $(OPEN_FILES) $(FLOW_DIR)/pdn.tcl $(SDC_FILES)
INPUTS_3_1_scan := $(OPEN_FILES) $(FLOW_DIR)/scan.tcl $(SDC_FILES)
INPUTS_3_2_gpl := $(OPEN_FILES) $(FLOW_DIR)/global_place.tcl $(SDC_FILES)
INPUTS_3_3_dpl := $(OPEN_FILES) $(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/spares.tcl $(SDC_FILES)
# SPARE_CELLS = 1 (the default) places the spare-cell clusters; 0 leaves them out
SPARE_CELLS ?= 1
export SPARE_CELLS
SETTINGS_3_3_dpl := SPARE_CELLS=$(SPARE_CELLS)
INPUTS_3_4_chains := $(OPEN_FILES) $(FLOW_DIR)/chains.tcl $(SDC_FILES)
INPUTS_4_1_cts := $(OPEN_FILES) $(FLOW_DIR)/cts.tcl $(SDC_FILES)
INPUTS_5_1_grt := $(OPEN_FILES) $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/memory_diodes.tcl $(SDC_FILES)
# the routed ECOs time every mode of sign-off
MODE_SDC_FILES := $(foreach mode,func shift capture bist,$(FLOW_DIR)/sdc/$(mode).sdc)
INPUTS_5_2_drt := $(OPEN_FILES) $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco.tcl \
  $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/clock_sinks.tcl $(SDC_FILES) $(MODE_SDC_FILES)
INPUTS_5_4_slew := $(OPEN_FILES) $(FLOW_DIR)/slew_eco.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/clock_slew_check.tcl \
  $(FLOW_DIR)/extract.tcl $(SDC_FILES) $(MODE_SDC_FILES)
INPUTS_6_1_final := $(OPEN_FILES) $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/finish.tcl $(SDC_FILES)

.PHONY: FORCE
FORCE:
$(BUILD)/inputs/%.hash: FORCE
	@mkdir -p $(@D); new=$$(mktemp $@.XXXXXX); trap 'rm -f $$new' EXIT; \
	{ echo "$(SETTINGS_$*)"; sha256sum $(INPUTS_$*) | cut -d' ' -f1; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $* changed"; fi

# synthesis through the stock flow
$(BUILD)/1_synth.odb: $(BUILD)/inputs/synth.hash
	mkdir -p $(BUILD)/objects $(BUILD)/logs $(BUILD)/reports
	rm -f $(BUILD)/1_* $(BUILD)/clock_period.txt
	$(ORFS) synth
	python3 $(FLOW_DIR)/units.py $(BUILD)/reports/synth_stat.txt > $(BUILD)/reports/units.txt

# own stages, each from the previous database
define stage
$(BUILD)/$(1).odb: $(BUILD)/$(2).odb $(BUILD)/inputs/$(1).hash
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	STAGE_INPUT=$(BUILD)/$(2).odb STAGE_OUTPUT=$$@.tmp $(OPENROAD) $(FLOW_DIR)/$(3).tcl 2>&1 | tee $(BUILD)/logs/$(1).log
	mv $$@.tmp $$@
endef
$(eval $(call stage,2_1_floorplan,1_synth,floorplan))
$(eval $(call stage,2_2_pads,2_1_floorplan,pads))
$(eval $(call stage,2_3_macros,2_2_pads,macros))
$(eval $(call stage,2_4_pdn,2_3_macros,pdn))
$(eval $(call stage,3_1_scan,2_4_pdn,scan))
$(eval $(call stage,3_2_gpl,3_1_scan,global_place))
$(eval $(call stage,3_3_dpl,3_2_gpl,detail_place))
$(eval $(call stage,3_4_chains,3_3_dpl,chains))
$(eval $(call stage,4_1_cts,3_4_chains,cts))
$(eval $(call stage,5_1_grt,4_1_cts,global_route))
$(eval $(call stage,5_2_drt,5_1_grt,detail_route))
$(eval $(call stage,5_4_slew,5_2_drt,slew_eco))

# the final stage reads the routed database; FINAL_INPUT=5_4_slew puts the slew ECO ahead of it. the input's
# name is part of the final stage's hash, so a change of input reruns the stage.
FINAL_INPUT ?= 5_2_drt
SETTINGS_6_1_final := $(FINAL_INPUT)
$(eval $(call stage,6_1_final,$(FINAL_INPUT),finish))

clean:
	rm -rf $(BUILD)

# an own script on a stage database, with the flow's environment
.PHONY: tcl
tcl:
	STAGE_INPUT=$(abspath $(IN)) STAGE_OUTPUT=$(abspath $(OUT)) $(OPENROAD) $(TCL)

# the checks of every landing
.PHONY: ci
ci:
	bash tests/ci.sh

# own checks on the final database
# each runs on every call, since it only reads; the clock report takes one corner a session
.PHONY: clock_reports
clock_reports: $(BUILD)/6_1_final.odb
	for corner in slow typ fast; do \
	  CLOCK_CORNER=$$corner STAGE_INPUT=$(BUILD)/final.odb STAGE_OUTPUT=/dev/null \
	    $(OPENROAD) $(FLOW_DIR)/clock_report.tcl 2>&1 | tee $(BUILD)/logs/clock_$$corner.log || status=1; \
	done; exit $${status:-0}

# the highest layer on the way from each memory input to its antenna diode, and the memory inputs whose net
# carries no diode, on the final database (a report, not a check)
.PHONY: diode_joins
diode_joins: $(BUILD)/6_1_final.odb
	DIODE_DATABASE=$(BUILD)/final.odb DIODE_REPORT=$(BUILD)/reports/diode_joins.txt \
	  openroad -python -exit $(FLOW_DIR)/diode_joins.py 2>&1 | tee $(BUILD)/logs/diode_joins.log

# clock trunk detours round the memories, and the slow corner's clk insertion with those nets scaled to their
# bounding boxes (a what-if, not a check). it reads the slow SPEF that the clock report wrote.
.PHONY: trunk_detours
trunk_detours: $(BUILD)/6_1_final.odb
	test -f $(BUILD)/objects/clock_slow.spef || { echo "run make clock_reports first"; exit 1; }
	python3 $(FLOW_DIR)/trunk_detours.py $(BUILD)/final.def $(BUILD)/reports/trunk_detours.txt
	python3 $(FLOW_DIR)/spef_scale.py $(BUILD)/reports/trunk_detours.txt $(BUILD)/objects/clock_slow.spef \
	  $(BUILD)/objects/trunk_whatif_slow.spef
	for spef in clock_slow trunk_whatif_slow; do \
	  WHATIF_CORNER=slow WHATIF_SPEF=$(BUILD)/objects/$$spef.spef WHATIF_REPORT=$(BUILD)/reports/whatif_$$spef.txt \
	    STAGE_INPUT=$(BUILD)/final.odb $(OPENROAD) $(FLOW_DIR)/clock_whatif.tcl 2>&1 \
	    | tee $(BUILD)/logs/whatif_$$spef.log || exit 1; \
	done

# hold on the link and memory inputs at the slow and fast corners, one corner a session
.PHONY: hold_reports
hold_reports: $(BUILD)/6_1_final.odb
	for corner in slow fast; do \
	  HOLD_CORNER=$$corner STAGE_INPUT=$(BUILD)/final.odb STAGE_OUTPUT=/dev/null \
	    $(OPENROAD) $(FLOW_DIR)/hold_report.tcl 2>&1 | tee $(BUILD)/logs/hold_$$corner.log || status=1; \
	done; exit $${status:-0}

# worst slack at the ports by mode and corner, each a session, for the integration notes (not an own check: it
# judges nothing)
.PHONY: port_slack_report
port_slack_report: $(BUILD)/6_1_final.odb
	mkdir -p $(BUILD)/reports $(BUILD)/logs
	REPORT_DIR=$(BUILD)/reports $(OPENROAD) $(FLOW_DIR)/port_slack_report.tcl 2>&1 | tee $(BUILD)/logs/port_slack.log

# hold between the functional clock domains in the capture mode, at the slow and fast corners
.PHONY: capture_hold_reports
capture_hold_reports: $(BUILD)/6_1_final.odb
	for corner in slow fast; do \
	  HOLD_CORNER=$$corner STAGE_INPUT=$(BUILD)/final.odb STAGE_OUTPUT=/dev/null \
	    $(OPENROAD) $(FLOW_DIR)/capture_hold_report.tcl 2>&1 | tee $(BUILD)/logs/capture_hold_$$corner.log || status=1; \
	done; exit $${status:-0}

include $(wildcard flow/gds.mk flow/views.mk flow/reports.mk)

# own simulations on the final netlist and the RTL
.PHONY: scan_shift four_state bist_netlist workload_cycles own_checks
scan_shift: $(BUILD)/6_1_final.odb
	SCAN_BUILD=$(BUILD)/scan tests/scan/run_scan.sh $(BUILD)/final.v $(BUILD)/reports/chains.txt
four_state:
	FOURSTATE_BUILD=$(BUILD)/fourstate tests/fourstate/run_fourstate.sh
bist_netlist: $(BUILD)/6_1_final.odb
	GATE_BUILD=$(BUILD)/gate GATE_JOBS=$(NUM_CORES) tests/gate/run_gate.sh $(BUILD)/final.v bist
workload_cycles:
	BENCH_BUILD=$(BUILD)/bench sh tests/bench/run_bench.sh full_load partial_load idle
	python3 tests/bench/workload_cycles.py $(BUILD)/bench
own_checks: clock_reports hold_reports capture_hold_reports reports scan_shift four_state bist_netlist workload_cycles antenna

# the whole sign-off from the sources: every stage to the sealed GDS, the hand-off views, the signoff command
# with its record, and the project's own checks. every part runs even when an earlier one misses, and the
# target fails if any did. the signoff command, whose layout checks take about three hours, runs beside the own
# checks, with SIGNOFF_JOBS of the cores, and the own checks with OWN_CORES threads; its output goes to
# $(BUILD)/logs/signoff_run.log.
SIGNOFF_JOBS ?= $(NUM_CORES)
OWN_CORES ?= $(NUM_CORES)
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) final gds views || status=1; \
	mkdir -p $(BUILD)/logs; \
	signoff run signoff/klang_tfp.toml -j $(SIGNOFF_JOBS) --record > $(BUILD)/logs/signoff_run.log 2>&1 & \
	run=$$!; \
	$(MAKE) -k own_checks NUM_CORES=$(OWN_CORES) || status=1; \
	wait $$run || status=1; \
	tail -n 40 $(BUILD)/logs/signoff_run.log; \
	exit $$status
