VIEWS ?= $(BUILD)/views
VIEW_DATABASE ?= $(BUILD)/6_1_final.odb
VIEW_GDS ?= $(BUILD)/final.gds
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift bist capture
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN_NAME),.gds .lef .v .pwr.v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
VIEW_RUN = mkdir -p $(VIEWS)/logs && VIEW_DATABASE=$(abspath $(VIEW_DATABASE))
VIEW_LIBS_slow = $(SLOW_LIB_FILES)
VIEW_LIBS_typ = $(TYP_LIB_FILES)
VIEW_LIBS_fast = $(FAST_LIB_FILES)

# extraction by corner
# every corner is extracted with the platform's rules, as finish.tcl does, and its capacitance is scaled by 1.12
# at slow and 0.88 at fast, as sign-off scales its own extraction. the kit's minimum, nominal and maximum OpenRCX
# rules give 2.3 to 2.9 times the capacitance of the platform's on this layout, and are not used.
VIEW_RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
VIEW_RC_SCALE_slow := 1.12
VIEW_RC_SCALE_typ := 1.0
VIEW_RC_SCALE_fast := 0.88

.PHONY: views views-check
views: $(VIEW_FILES)

# stream
$(VIEWS)/$(DESIGN_NAME).gds: $(VIEW_GDS)
	mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@

# abstract
INPUTS_view_lef := $(FLOW_DIR)/views.tcl $(FLOW_DIR)/view_lef.tcl
$(VIEWS)/$(DESIGN_NAME).lef: $(VIEW_DATABASE) $(BUILD)/inputs/view_lef.hash
	$(VIEW_RUN) VIEW_OUTPUT=$@.tmp $(OPENROAD) $(FLOW_DIR)/view_lef.tcl 2>&1 | tee $(VIEWS)/logs/lef.log
	mv $@.tmp $@

# netlists
INPUTS_view_netlist := $(FLOW_DIR)/views.tcl $(FLOW_DIR)/view_netlist.tcl
$(VIEWS)/$(DESIGN_NAME).v $(VIEWS)/$(DESIGN_NAME).pwr.v &: $(VIEW_DATABASE) $(BUILD)/inputs/view_netlist.hash
	$(VIEW_RUN) VIEW_OUTPUT=$(VIEWS)/$(DESIGN_NAME).v.tmp VIEW_OUTPUT_POWER=$(VIEWS)/$(DESIGN_NAME).pwr.v.tmp \
	  $(OPENROAD) $(FLOW_DIR)/view_netlist.tcl 2>&1 | tee $(VIEWS)/logs/netlist.log
	mv $(VIEWS)/$(DESIGN_NAME).v.tmp $(VIEWS)/$(DESIGN_NAME).v
	mv $(VIEWS)/$(DESIGN_NAME).pwr.v.tmp $(VIEWS)/$(DESIGN_NAME).pwr.v

# parasitics and timing models, one session a corner
define view_corner
INPUTS_view_spef_$(1) := $(FLOW_DIR)/views.tcl $(FLOW_DIR)/view_spef.tcl $(VIEW_RCX_RULES)
SETTINGS_view_spef_$(1) := $(1) $(VIEW_RC_SCALE_$(1))
$(VIEWS)/$(DESIGN_NAME)_$(1).spef: $(VIEW_DATABASE) $(BUILD)/inputs/view_spef_$(1).hash
	$$(VIEW_RUN) VIEW_CORNER=$(1) VIEW_RCX_RULES=$(VIEW_RCX_RULES) VIEW_RC_SCALE=$(VIEW_RC_SCALE_$(1)) VIEW_OUTPUT=$$@.tmp \
	  $$(OPENROAD) $(FLOW_DIR)/view_spef.tcl 2>&1 | tee $(VIEWS)/logs/spef_$(1).log
	mv $$@.tmp $$@

INPUTS_view_lib_$(1) := $(FLOW_DIR)/views.tcl $(FLOW_DIR)/view_lib.tcl $(SDC_FILES)
SETTINGS_view_lib_$(1) := $(1) func $(notdir $(VIEW_LIBS_$(1)))
$(VIEWS)/$(DESIGN_NAME)_$(1).lib: $(VIEW_DATABASE) $(VIEWS)/$(DESIGN_NAME)_$(1).spef $(BUILD)/inputs/view_lib_$(1).hash
	$$(VIEW_RUN) VIEW_CORNER=$(1) VIEW_MODE=func VIEW_SPEF=$(VIEWS)/$(DESIGN_NAME)_$(1).spef VIEW_OUTPUT=$$@.tmp \
	  $$(OPENROAD) $(FLOW_DIR)/view_lib.tcl 2>&1 | tee $(VIEWS)/logs/lib_$(1).log
	mv $$@.tmp $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))

# constraints as the timer read them, one session a mode
define view_mode
INPUTS_view_sdc_$(1) := $(FLOW_DIR)/views.tcl $(FLOW_DIR)/view_sdc.tcl $(wildcard $(FLOW_DIR)/sdc/*.sdc)
SETTINGS_view_sdc_$(1) := $(1) typ $(notdir $(TYP_LIB_FILES))
$(VIEWS)/$(DESIGN_NAME)_$(1).sdc: $(VIEW_DATABASE) $(BUILD)/inputs/view_sdc_$(1).hash
	$$(VIEW_RUN) VIEW_CORNER=typ VIEW_MODE=$(1) VIEW_OUTPUT=$$@.tmp \
	  $$(OPENROAD) $(FLOW_DIR)/view_sdc.tcl 2>&1 | tee $(VIEWS)/logs/sdc_$(1).log
	mv $$@.tmp $$@
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode,$(mode))))

# readback
# the abstract against the database, each model through a board netlist, and each corner's netlist, parasitics
# and one mode's constraints in sta. yosys links the netlist without supplies to the kit's cells. the kit's
# Liberty has no supply pins, so the netlist with supplies is only read, and its cells are compared with the
# linked netlist's.
VIEW_YOSYS_LINK = read_liberty -lib $(TYP_LIB_FILES); read_verilog $(VIEWS)/$(DESIGN_NAME).v; \
  hierarchy -check -top $(DESIGN_NAME); tee -o $(VIEWS)/logs/stat.txt stat
VIEW_YOSYS_READ = read_verilog $(VIEWS)/$(DESIGN_NAME).pwr.v; hierarchy -top $(DESIGN_NAME); \
  tee -o $(VIEWS)/logs/stat_power.txt stat
VIEW_READBACK := slow:func typ:shift fast:bist fast:capture
VIEW_STA := env time -f 'elapsed %e s, peak %M kB' sta -no_init -exit -threads $(NUM_CORES)
views-check: $(VIEW_FILES)
	$(VIEW_RUN) VIEW_LEF=$(VIEWS)/$(DESIGN_NAME).lef $(OPENROAD) $(FLOW_DIR)/view_check_lef.tcl 2>&1 \
	  | tee $(VIEWS)/logs/check_lef.log
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_LIB=$(VIEWS)/$(DESIGN_NAME)_$$corner.lib VIEW_CHECK_DIR=$(VIEWS)/logs \
	    $(VIEW_STA) $(FLOW_DIR)/view_check_model.tcl 2>&1 | tee $(VIEWS)/logs/check_model_$$corner.log; \
	done
	for pair in $(VIEW_READBACK); do \
	  VIEWS=$(VIEWS) VIEW_CORNER=$${pair%:*} VIEW_MODE=$${pair#*:} $(VIEW_STA) $(FLOW_DIR)/view_check_netlist.tcl 2>&1 \
	    | tee $(VIEWS)/logs/check_netlist_$${pair%:*}_$${pair#*:}.log; \
	done
	yosys -q -l $(VIEWS)/logs/check_yosys.log -p '$(VIEW_YOSYS_LINK)'
	yosys -q -l $(VIEWS)/logs/check_yosys_power.log -p '$(VIEW_YOSYS_READ)'
	python3 $(FLOW_DIR)/view_check_power.py $(VIEWS)/logs/stat.txt $(VIEWS)/logs/stat_power.txt \
	  $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

# pin table
# doc/pin_table.rst is committed with its generator; the CSV stays with the views
.PHONY: pin_table
pin_table: $(VIEW_DATABASE)
	mkdir -p $(VIEWS)/logs
	STAGE_INPUT=$(abspath $(VIEW_DATABASE)) PIN_TABLE_RST=$(ROOT)/doc/pin_table.rst \
	  PIN_TABLE_CSV=$(VIEWS)/$(DESIGN_NAME)_pins.csv $(OPENROAD) $(FLOW_DIR)/pin_table.tcl 2>&1 \
	  | tee $(VIEWS)/logs/pin_table.log
