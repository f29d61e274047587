KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEALRING := $(KIT_KLAYOUT)/tech/scripts/sealring.py
FILL_THREADS ?= 4
DRC_THREADS ?= 4

.PHONY: gds drc
gds: $(BUILD)/final.gds

INPUTS_final_gds := $(SEALRING) $(FLOW_DIR)/seal_fill.py

# seal ring on the die outline, then fill inside it
# The kit's script draws its width along y and its height along x, so the die's sizes go in swapped.
$(BUILD)/final.gds: $(BUILD)/6_1_final.odb $(BUILD)/inputs/final_gds.hash
	mkdir -p $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports
	rm -f $(BUILD)/objects/6_2_seal.gds $(BUILD)/objects/6_2_fill.gds
	read left bottom width height < <(awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } \
	  /^DIEAREA/ { print $$3 / unit, $$4 / unit, ($$7 - $$3) / unit, ($$8 - $$4) / unit }' $(BUILD)/final.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(SEALRING) \
	  -rd input=$(BUILD)/6_1_stream.gds -rd output=$(BUILD)/objects/6_2_seal.gds \
	  -rd width=$$height -rd height=$$width -rd offset_x=$$left -rd offset_y=$$bottom \
	  > $(BUILD)/logs/6_2_seal.log 2>&1
	test -s $(BUILD)/objects/6_2_seal.gds
	env time -f 'elapsed %e s, peak %M kB' $(PYTHON_EXE) $(FLOW_DIR)/seal_fill.py --threads $(FILL_THREADS) \
	  --report $(BUILD)/reports/6_2_fill.txt $(BUILD)/objects/6_2_seal.gds $(BUILD)/objects/6_2_fill.gds \
	  2>&1 | tee $(BUILD)/logs/6_2_fill.log
	mv $(BUILD)/objects/6_2_fill.gds $@

# the kit's density rules alone on the final GDS
drc: $(BUILD)/final.gds
	python3 $(FLOW_DIR)/density.py $< --out $(BUILD)/reports/density --threads $(DRC_THREADS)

# the strict antenna check on the final GDS (flow/antenna_strict.py): the kit's antenna deck, with each
# layer's metal counted towards a gate until a diffusion joins the gate through the metals up to that layer,
# and the metal and gates inside the memories read from the GDS. it fails on any reported item.
ANTENNA_THREADS ?= 4
INPUTS_antenna := $(FLOW_DIR)/antenna_strict.py $(KIT_KLAYOUT)/tech/drc/rule_decks/antenna.drc
.PHONY: antenna
antenna: $(BUILD)/reports/antenna.ok
$(BUILD)/reports/antenna.ok: $(BUILD)/final.gds $(BUILD)/inputs/antenna.hash
	rm -f $@
	mkdir -p $(BUILD)/reports $(BUILD)/logs
	env time -f 'elapsed %e s, peak %M kB' python3 $(FLOW_DIR)/antenna_strict.py $< klang_tfp \
	  $(BUILD)/reports/antenna --threads $(ANTENNA_THREADS) 2>&1 | tee $(BUILD)/logs/antenna.log
	touch $@
