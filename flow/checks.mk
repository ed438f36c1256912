# Coswig-DSP checks beyond the sign-off command
# Included by the Makefile. Each check takes its inputs as variables, so
# it can also run on another netlist or layout. Recipes set pipefail
# themselves, so a failing check fails through tee in any shell setup.

BUILD ?= $(abspath build/coswig)
THREADS ?= 4
CHECKS_DIR ?= $(BUILD)/checks
CHECK_LOGS ?= $(BUILD)/logs
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# Scan shift through every chain
SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt

# Unknown outputs after reset, and the ID that the release reads
XCHECK_NETLIST ?= $(BUILD)/final.v
XCHECK_ID ?= c05b

# Supply current density
# The currents come from the sign-off run's IR step, on the final layout.
EM_IR ?= build/signoff/coswig/ir
EM_DEF ?= $(BUILD)/final.def
EM_TECH_LEF ?= $(PLATFORM_LEF)/sg13g2_tech.lef
EM_LEFS ?= $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef \
  $(SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_512x16_c2_bm_bist.lef

# Utilization and floorplan of the final layout
# The core width was frozen at 53% on the first routed layout, so the
# final layout must stay within one point of it.
UTIL_DEF ?= $(BUILD)/final.def
UTIL_RANGE ?= 52 54

# Signal routing layers of the final layout
# The specification's signal layers, and the pinout that gives the
# number of bond pad links above them.
LAYERS_ODB ?= $(BUILD)/final.odb
LAYERS_TOP ?= Metal5
LAYERS_PINOUT ?= $(FLOW_DIR)/pinout.tcl

# Spare cells of the final layout, held to the places of the placement
# stage
SPARES_ODB ?= $(BUILD)/final.odb
SPARES_REFERENCE ?= $(BUILD)/spares.txt
SPARES_USED ?=

# Antenna ratios of the final GDS, with no credit for a diode that only a
# higher metal joins
ANTENNA_GDS ?= $(BUILD)/final.gds

.PHONY: scan-sim xcheck em utilization signal-layers spare-check spare-bad-inputs antenna-strict own-checks bad-inputs

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(CHECKS_DIR) $(CHECK_LOGS)
	set -o pipefail; /usr/bin/time -f "scan-sim: %e s, %M kB" python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) \
	  --chains $(SCAN_CHAINS) --work $(CHECKS_DIR)/scan --threads $(THREADS) 2>&1 | tee $(CHECK_LOGS)/scan_sim.log

xcheck: $(XCHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR) $(CHECK_LOGS)
	set -o pipefail; /usr/bin/time -f "xcheck: %e s, %M kB" python3 scripts/xcheck_sim.py --netlist $(XCHECK_NETLIST) \
	  --chip-id $(XCHECK_ID) --work $(CHECKS_DIR)/xcheck 2>&1 | tee $(CHECK_LOGS)/xcheck.log

em: $(EM_DEF)
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; /usr/bin/time -f "em: %e s, %M kB" python3 scripts/em_check.py --ir $(EM_IR) --def $(EM_DEF) \
	  --tech-lef $(EM_TECH_LEF) --lef $(EM_LEFS) 2>&1 | tee $(CHECK_LOGS)/em.log

utilization: $(UTIL_DEF) $(SCAN_CHAINS)
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; python3 scripts/check_floorplan.py --def $(UTIL_DEF) --chains $(SCAN_CHAINS) \
	  --config $(FLOW_DIR)/config.mk --interface doc/interface.rst --utilization $(UTIL_RANGE) \
	  2>&1 | tee $(CHECK_LOGS)/utilization.log

signal-layers: $(LAYERS_ODB)
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; LAYERS_ODB=$(LAYERS_ODB) LAYERS_TOP=$(LAYERS_TOP) LAYERS_PINOUT=$(LAYERS_PINOUT) \
	  /usr/bin/time -f "signal-layers: %e s, %M kB" openroad -exit -no_init -threads 1 scripts/signal_layers.tcl \
	  2>&1 | tee $(CHECK_LOGS)/signal_layers.log

spare-check: $(SPARES_ODB) $(SPARES_REFERENCE)
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; SPARES_ODB=$(SPARES_ODB) SPARES_REFERENCE=$(SPARES_REFERENCE) $(if $(SPARES_USED),SPARES_USED=$(SPARES_USED)) \
	  /usr/bin/time -f "spare-check: %e s, %M kB" openroad -exit -no_init -threads 1 scripts/check_spares.tcl \
	  2>&1 | tee $(CHECK_LOGS)/spare_check.log

# The spare check on a spare off its supply and a cluster in the trunk strip
spare-bad-inputs: $(SPARES_ODB)
	@mkdir -p $(CHECKS_DIR) $(CHECK_LOGS)
	set -o pipefail; python3 tests/cases/bad_inputs.py --build $(BUILD) --work $(CHECKS_DIR)/bad_spares \
	  --spares-only $(SPARES_ODB) 2>&1 | tee $(CHECK_LOGS)/spare_bad_inputs.log

# Keep a pass mark, since the deck takes most of an hour on the chip
antenna-strict: $(CHECKS_DIR)/antenna_strict.pass

$(CHECKS_DIR)/antenna_strict.pass: $(ANTENNA_GDS) scripts/antenna_strict.py
	@mkdir -p $(CHECKS_DIR) $(CHECK_LOGS)
	rm -f $@
	set -o pipefail; /usr/bin/time -f "antenna-strict: %e s, %M kB" python3 scripts/antenna_strict.py --gds $(ANTENNA_GDS) \
	  --top coswig --work $(CHECKS_DIR)/antenna 2>&1 | tee $(CHECK_LOGS)/antenna_strict.log
	touch $@

# Run all eight, after the sign-off command has written the IR files
own-checks: scan-sim xcheck em utilization signal-layers spare-check antenna-strict pinout-check

# Run each of them on a bad input, which it must fail
bad-inputs: $(SCAN_NETLIST) $(SCAN_CHAINS) $(EM_DEF) $(LAYERS_ODB)
	@mkdir -p $(CHECKS_DIR) $(CHECK_LOGS)
	set -o pipefail; python3 tests/cases/bad_inputs.py --build $(BUILD) --ir $(EM_IR) \
	  --work $(CHECKS_DIR)/bad --threads $(THREADS) 2>&1 | tee $(CHECK_LOGS)/bad_inputs.log
