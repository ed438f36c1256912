# Coswig-DSP back end: clock tree, routing, finishing, ECO and GDS
# Included by the Makefile after its stage_key and stage_rule macros.

# Stage keys
FILL_RULES := $(wildcard $(FLOW_DIR)/fill.json)
KEY_INPUTS_cts := place $(FLOW_DIR)/cts.tcl
KEY_INPUTS_test_hold := cts $(FLOW_DIR)/test_hold.tcl $(PROJECT)/constraints/coswig_shift.sdc
KEY_INPUTS_route := test_hold $(FLOW_DIR)/route.tcl $(FLOW_DIR)/antenna.tcl
KEY_INPUTS_finish := route $(FLOW_DIR)/finish.tcl $(FILL_RULES)
ECO_ROUND := $(FLOW_DIR)/eco_round.tcl $(FLOW_DIR)/antenna.tcl $(FILL_RULES)
KEY_INPUTS_eco_1 := finish $(FLOW_DIR)/eco_1.tcl $(FLOW_DIR)/eco_timing.tcl $(ECO_ROUND)
KEY_INPUTS_eco_2 := eco_1 $(FLOW_DIR)/eco_2.tcl $(FLOW_DIR)/eco_timing.tcl $(ECO_ROUND)
KEY_INPUTS_eco_3 := eco_2 $(FLOW_DIR)/eco_3.tcl $(FLOW_DIR)/eco_electrical.tcl $(ECO_ROUND)
ECO_SETUP := $(FLOW_DIR)/eco_setup.tcl $(FLOW_DIR)/eco_electrical.tcl $(ECO_ROUND)
KEY_INPUTS_eco_4 := eco_3 $(FLOW_DIR)/eco_4.tcl $(ECO_SETUP)
KEY_INPUTS_eco_5 := eco_4 $(FLOW_DIR)/eco_5.tcl $(ECO_SETUP)
KEY_INPUTS_eco_6 := eco_5 $(FLOW_DIR)/eco_6.tcl $(FLOW_DIR)/eco_final.tcl $(FLOW_DIR)/eco_hold.tcl $(FLOW_DIR)/eco_antenna_gates.tcl $(FLOW_DIR)/antenna_report.tcl $(ECO_ROUND)
KEY_INPUTS_gds := eco_6 $(PROJECT)/scripts/seal_fill_gds.py
BACKEND_STAGES := cts test_hold route finish eco_1 eco_2 eco_3 eco_4 eco_5 eco_6 gds
STAGES += $(BACKEND_STAGES)
$(foreach stage,$(BACKEND_STAGES),$(eval $(call stage_key,$(stage))))

# Tree, scan hold, routes, the finished database and its ECO rounds
# Two timing rounds come first, then a slew and capacitance round and
# two rounds that repair setup as well. Each later round mends what the
# routing of the one before it moved or lengthened. Each round ends with
# an antenna repair of every net. The last round enlarges the gates that
# are still over the antenna rule, and its database is the final one that
# sign-off reads.
$(eval $(call stage_rule,cts,8_cts.odb,7_place.odb))
$(eval $(call stage_rule,test_hold,8_test_hold.odb,8_cts.odb))
$(eval $(call stage_rule,route,9_route.odb,8_test_hold.odb))
$(eval $(call stage_rule,finish,10_finish.odb,9_route.odb))
$(eval $(call stage_rule,eco_1,11_eco.odb,10_finish.odb))
$(eval $(call stage_rule,eco_2,12_eco.odb,11_eco.odb))
$(eval $(call stage_rule,eco_3,13_eco.odb,12_eco.odb))
$(eval $(call stage_rule,eco_4,14_eco.odb,13_eco.odb))
$(eval $(call stage_rule,eco_5,15_eco.odb,14_eco.odb))
$(eval $(call stage_rule,eco_6,final.odb,15_eco.odb))
$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

# Pin the back end's thread count
# Detailed routing and repair repeat exactly only at one thread count.
# Seven threads let two builds run side by side on the 15 cores.
BACKEND_THREADS := 7
$(foreach odb,8_cts 8_test_hold 9_route 10_finish 11_eco 12_eco 13_eco 14_eco 15_eco final,\
  $(eval $(BUILD)/$(odb).odb: private THREADS := $(BACKEND_THREADS)))

# Views that the GDS is streamed from
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
STREAM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
STREAM_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
  $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
SEAL_FILL_GDS = python3 $(PROJECT)/scripts/seal_fill_gds.py --top coswig \
  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
  --lef $(STREAM_LEFS) --gds $(STREAM_GDS)

# Stream the GDS with seal ring and fill
$(BUILD)/final.gds: $(BUILD)/keys/gds.key | $(BUILD)/final.odb
	@echo "== gds, start $$(date -u +%FT%TZ)"
	/usr/bin/time -f "gds: %e s, %M kB" $(SEAL_FILL_GDS) --def $(BUILD)/final.def --out $@ \
	  2>&1 | tee $(BUILD)/logs/final_gds.log
	@echo "== gds, end $$(date -u +%FT%TZ)"

.PHONY: cts test_hold route finish eco_1 eco_2 eco_3 eco_4 eco_5 eco_6 eco gds clock-slew pictures
cts: $(BUILD)/8_cts.odb
test_hold: $(BUILD)/8_test_hold.odb
route: $(BUILD)/9_route.odb
finish: $(BUILD)/10_finish.odb
eco_1: $(BUILD)/11_eco.odb
eco_2: $(BUILD)/12_eco.odb
eco_3: $(BUILD)/13_eco.odb
eco_4: $(BUILD)/14_eco.odb
eco_5: $(BUILD)/15_eco.odb
eco_6 eco: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# Clock slew on the final layout, every mode and corner
clock-slew: $(BUILD)/final.odb
	$(OPENROAD) $(PROJECT)/scripts/clock_slew.tcl 2>&1 | tee $(BUILD)/logs/clock_slew.log

# Routed layout and congestion pictures of the final database
pictures: $(BUILD)/final.odb
	$(OPENROAD) $(FLOW_DIR)/pictures.tcl 2>&1 | tee $(BUILD)/logs/pictures.log
