# targets that sign-off does not measure, on the final database
# included after the stage rules, whose hash rule and SDC_FILES it uses. make -k reports gives every verdict
# even when one misses.
REPORTS := $(BUILD)/reports
GATE_DIR := $(BUILD)/gate
WORKLOADS := full_load partial_load idle
REPORT_OPENROAD := env time -f 'elapsed %e s, peak %M kB' openroad -exit -no_init -threads 1

INPUTS_reports_gating := $(FLOW_DIR)/gating_report.tcl
INPUTS_reports_utilization := $(FLOW_DIR)/utilization_report.tcl
INPUTS_reports_power := $(FLOW_DIR)/power_report.tcl $(FLOW_DIR)/vcd_window.py $(SDC_FILES)
INPUTS_reports_targets := $(FLOW_DIR)/power_targets.py
INPUTS_reports_gate := $(ROOT)/tb/klang_tfp_tb.sv $(wildcard $(ROOT)/tests/gate/*)

.PHONY: reports
reports: $(REPORTS)/gating.ok $(REPORTS)/utilization.ok $(REPORTS)/power_targets.ok $(if $(filter 1,$(SPARE_CELLS)),spare_table)

$(REPORTS)/gating.ok: $(BUILD)/6_1_final.odb $(BUILD)/inputs/reports_gating.hash
	rm -f $@
	mkdir -p $(REPORTS) $(BUILD)/logs
	STAGE_INPUT=$< REPORT_DIR=$(REPORTS) $(REPORT_OPENROAD) $(FLOW_DIR)/gating_report.tcl 2>&1 \
	  | tee $(BUILD)/logs/reports_gating.log
	touch $@

# the planned band comes from the floorplan stage's own report
$(REPORTS)/utilization.ok: $(BUILD)/6_1_final.odb $(BUILD)/2_1_floorplan.odb $(BUILD)/inputs/reports_utilization.hash
	rm -f $@
	mkdir -p $(REPORTS) $(BUILD)/logs
	STAGE_INPUT=$< REPORT_DIR=$(REPORTS) FLOORPLAN_REPORT=$(REPORTS)/floorplan.txt \
	  $(REPORT_OPENROAD) $(FLOW_DIR)/utilization_report.tcl 2>&1 | tee $(BUILD)/logs/reports_utilization.log
	touch $@

# the spare cell table goes into the documents. it runs on every call and fails on a missing, untied or used
# spare.
.PHONY: spare_table
spare_table: $(BUILD)/6_1_final.odb
	mkdir -p $(BUILD)/logs
	STAGE_INPUT=$(BUILD)/final.odb SPARE_TABLE=$(ROOT)/doc/spare_cells.rst $(REPORT_OPENROAD) \
	  $(FLOW_DIR)/spare_table.tcl 2>&1 | tee $(BUILD)/logs/reports_spare_table.log

# gate-level run of each workload on the final netlist, dumped over the bench's power window
.SECONDARY: $(foreach workload,$(WORKLOADS),$(GATE_DIR)/$(workload).vcd)
$(GATE_DIR)/%.vcd: $(BUILD)/6_1_final.odb $(BUILD)/inputs/reports_gate.hash
	mkdir -p $(GATE_DIR)
	GATE_BUILD=$(GATE_DIR) GATE_JOBS=$(NUM_CORES) $(ROOT)/tests/gate/run_gate.sh $(BUILD)/final.v $* $@

# power, with the static drop at that power, for each workload
$(REPORTS)/power_%.ok: $(BUILD)/6_1_final.odb $(GATE_DIR)/%.vcd $(BUILD)/inputs/reports_power.hash
	rm -f $@
	mkdir -p $(REPORTS) $(BUILD)/logs
	STAGE_INPUT=$< WORKLOAD=$* POWER_VCD=$(GATE_DIR)/$*.vcd POWER_LOG=$(GATE_DIR)/$*.log \
	  POWER_SPEF=$(BUILD)/final.spef REPORT_DIR=$(REPORTS) WORK_DIR=$(BUILD)/objects \
	  $(REPORT_OPENROAD) $(FLOW_DIR)/power_report.tcl 2>&1 | tee $(BUILD)/logs/reports_power_$*.log
	touch $@

$(REPORTS)/power_targets.ok: $(foreach workload,$(WORKLOADS),$(REPORTS)/power_$(workload).ok) \
  $(BUILD)/inputs/reports_targets.hash
	rm -f $@
	python3 $(FLOW_DIR)/power_targets.py $(REPORTS)
	touch $@

# drop map of each rail and workload, from the voltages that power_report.tcl leaves for the solver's nodes
IR_NETS := VDD VSS
IR_NOMINAL_VDD := 1.2
IR_NOMINAL_VSS := 0.0
INPUTS_reports_ir_map := $(FLOW_DIR)/ir_map.py
reports: $(foreach workload,$(WORKLOADS),$(foreach net,$(IR_NETS),$(REPORTS)/ir_$(workload).$(net).png))

define ir_map
$(REPORTS)/ir_$(1).$(2).png: $(REPORTS)/power_$(1).ok $(BUILD)/inputs/reports_ir_map.hash
	$(PYTHON_EXE) $(FLOW_DIR)/ir_map.py $(BUILD)/objects/ir_$(1).$(2).csv $$@.tmp.png --def $(BUILD)/final.def \
	  --nominal $(IR_NOMINAL_$(2)) --sources $(BUILD)/objects/ir_$(1).$(2).vsrc \
	  --title "static drop on $(2), $(subst _, ,$(1)) power" --report $(REPORTS)/ir_$(1).$(2).txt
	mv $$@.tmp.png $$@
endef
$(foreach workload,$(WORKLOADS),$(foreach net,$(IR_NETS),$(eval $(call ir_map,$(workload),$(net)))))
