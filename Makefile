# Coswig-DSP implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

PROJECT := $(abspath .)
BUILD ?= $(PROJECT)/build/coswig
FLOW_DIR := $(PROJECT)/flow
THREADS ?= 4

# Design inputs
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
VERILOG_FILES ?= $(addprefix $(PROJECT)/,$(DESIGN_FILES))
SDC_FILE ?= $(PROJECT)/constraints/coswig_flow.sdc

# Core width, frozen at RTL freeze
# Derived from the first routed layout, r07: its cells and macros covered
# 1,464,981 um2, which fills a core 2,279.34 um tall to 53% at 1,212.7 um,
# taken down to the 0.48 um site.
CORE_WIDTH ?= 1212.48

export BUILD_DIR := $(BUILD)
export FLOW_DIR SDC_FILE CORE_WIDTH
export QT_QPA_PLATFORM := offscreen

OPENROAD = openroad -exit -no_init -threads $(THREADS)

# The stock flow, for a build folder and its RTL files
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  VERILOG_FILES="$(2)" SDC_FILE=$(SDC_FILE) \
  WORK_HOME=$(1)/orfs RESULTS_DIR=$(1) LOG_DIR=$(1)/logs \
  REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys)
ORFS := $(call orfs,$(BUILD),$(VERILOG_FILES))

# Stage keys
# Each stage's output depends on a key file that holds a hash of its
# inputs and of the previous stage's key. A key file is rewritten only
# when the hash changes, so make reruns a stage when the content of its
# inputs changes, never for a new date alone.
COMMON := $(FLOW_DIR)/common.tcl
KEY_INPUTS_synth := $(VERILOG_FILES) $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.tcl) $(FLOW_DIR)/config.mk \
  $(wildcard $(FLOW_DIR)/synth_*.tcl)
KEY_INPUTS_floorplan := synth $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pinout.tcl $(COMMON)
KEY_INPUTS_pads := floorplan $(FLOW_DIR)/pads.tcl $(FLOW_DIR)/pinout.tcl
KEY_INPUTS_macros := pads $(FLOW_DIR)/macros.tcl
KEY_INPUTS_scan := macros $(FLOW_DIR)/scan.tcl
KEY_INPUTS_pdn := scan $(FLOW_DIR)/pdn.tcl
KEY_INPUTS_global := pdn $(FLOW_DIR)/global.tcl
KEY_INPUTS_spares := global $(FLOW_DIR)/spares.tcl $(PROJECT)/scripts/check_spares.tcl
KEY_INPUTS_place := spares $(FLOW_DIR)/place.tcl
STAGES := synth floorplan pads macros scan pdn global spares place

define stage_key
$(BUILD)/keys/$(1).key: $(patsubst %,$(BUILD)/keys/%.key,$(filter $(STAGES),$(KEY_INPUTS_$(1)))) FORCE
	@mkdir -p $$(@D)
	@( echo "$(VERILOG_FILES) $(SDC_FILE) $(CORE_WIDTH)"; \
	   cat $(patsubst %,$(BUILD)/keys/%.key,$(filter $(STAGES),$(KEY_INPUTS_$(1)))) \
	       $(filter-out $(STAGES),$(KEY_INPUTS_$(1))) ) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "key $(1): inputs changed"; fi
endef
$(foreach stage,$(STAGES),$(eval $(call stage_key,$(stage))))

.PHONY: FORCE
FORCE:

# Synthesis in the stock flow
$(BUILD)/1_synth.odb: $(BUILD)/keys/synth.key
	@echo "== synth, start $$(date -u +%FT%TZ)"
	@mkdir -p $(BUILD)/logs
	rm -f $(BUILD)/1_*
	$(ORFS) synth 2>&1 | tee $(BUILD)/logs/synth.log
	@touch $@
	@echo "== synth, end $$(date -u +%FT%TZ)"

# The project's own stages
# Every stage reads the previous stage's database and writes its own.
define stage_rule
$(BUILD)/$(2): $(BUILD)/keys/$(1).key | $(BUILD)/$(3)
	@echo "== $(1), start $$$$(date -u +%FT%TZ)"
	@mkdir -p $(BUILD)/logs
	/usr/bin/time -f "$(1): %e s, %M kB" $$(OPENROAD) $(FLOW_DIR)/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(basename $(2)).log
	@echo "== $(1), end $$$$(date -u +%FT%TZ)"
endef
$(eval $(call stage_rule,floorplan,2_floorplan.odb,1_synth.odb))
$(eval $(call stage_rule,pads,3_pads.odb,2_floorplan.odb))
$(eval $(call stage_rule,macros,4_macros.odb,3_pads.odb))
$(eval $(call stage_rule,scan,5_scan.odb,4_macros.odb))
$(eval $(call stage_rule,pdn,6_pdn.odb,5_scan.odb))
$(eval $(call stage_rule,global,7_1_global.odb,6_pdn.odb))
$(eval $(call stage_rule,spares,7_1_spares.odb,7_1_global.odb))
$(eval $(call stage_rule,place,7_place.odb,7_1_spares.odb))

# Clock tree, routing, finishing and the hand-off views
include $(FLOW_DIR)/backend.mk
include $(FLOW_DIR)/checks.mk
include $(FLOW_DIR)/views.mk
include $(FLOW_DIR)/eco.mk
include $(FLOW_DIR)/eco22.mk
include $(FLOW_DIR)/compare.mk

.PHONY: synth floorplan pads macros scan pdn global spares place
synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_floorplan.odb
pads: $(BUILD)/3_pads.odb
macros: $(BUILD)/4_macros.odb
scan: $(BUILD)/5_scan.odb
pdn: $(BUILD)/6_pdn.odb
global: $(BUILD)/7_1_global.odb
spares: $(BUILD)/7_1_spares.odb
place: $(BUILD)/7_place.odb

# Checks and sign-off
SIGNOFF_CONFIG := signoff/coswig.toml

.PHONY: ci-flow early check bench test signoff
ci-flow: place

early: $(BUILD)/7_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/7_place.odb --out build/signoff-early

check: $(BUILD)/7_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/7_place.def --chains $(BUILD)/scan_chains.txt \
	  --config $(FLOW_DIR)/config.mk --interface doc/interface.rst
	$(MAKE) --no-print-directory pinout-check PINOUT_DEF=$(BUILD)/7_place.def
	$(MAKE) --no-print-directory spare-check spare-bad-inputs SPARES_ODB=$(BUILD)/7_place.odb

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff-bench

test: bench eco22-bench-ci ci-flow early check

# The full run builds release 2.0's layout, checks it against release
# 2.0's sums, makes the release 2.1 fix on it, checks that against
# release 2.1's sums, makes the release 2.2 fix on it and signs off
# release 2.2. Releases 2.0 and 2.1 are signed off from their own commits
# and are not signed off again here. The strict antenna check and the GDS
# comparison read only the GDS, so under make -j they run beside the
# sign-off command. The other own checks and the hand-off views follow
# it, since it writes the currents that one check reads and the
# parasitics that the views copy. make fails if any of them failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the figures.
SIGNOFF_ARGS ?=
ECO_STATUS := $(ECO22_BUILD)/status
stamp = echo "== $(1) $(2) $$(date -u +%FT%TZ)"
.PHONY: digest signoff-command antenna-strict-beside gds-compare-beside
signoff: signoff-command antenna-strict-beside gds-compare-beside
	@$(call stamp,own checks and views,start)
	status=0; for step in signoff antenna_strict gds_compare; do \
	  if [ "$$(cat $(ECO_STATUS)/$$step 2>/dev/null)" != 0 ]; then echo "signoff: $$step failed"; status=1; fi; \
	done; \
	  $(NESTED) own-checks-eco22 || status=1; \
	  $(NESTED) views-eco22 || status=1; \
	  $(NESTED) digest || status=1; \
	  $(call stamp,own checks and views,end); exit $$status

signoff-command: $(ECO22_BUILD)/final.gds $(ECO22_BUILD)/1_synth.odb
	@mkdir -p $(ECO_STATUS)
	@$(call stamp,sign-off command,start)
	signoff run $(ECO22_CONFIG) $(SIGNOFF_ARGS); echo $$? > $(ECO_STATUS)/signoff
	@$(call stamp,sign-off command,end)

# The pass marks are dated, and the nested makes hold the final GDS as
# old, so a mark of an earlier GDS is taken out before each check.
antenna-strict-beside: $(ECO22_BUILD)/final.gds
	@mkdir -p $(ECO_STATUS)
	@$(call stamp,strict antenna check,start)
	rm -f $(ECO22_BUILD)/checks/antenna_strict.pass
	$(NESTED) antenna-strict-eco22; echo $$? > $(ECO_STATUS)/antenna_strict
	@$(call stamp,strict antenna check,end)

gds-compare-beside: $(ECO22_BUILD)/final.gds $(BUILD)/final.gds
	@mkdir -p $(ECO_STATUS)
	@$(call stamp,GDS comparison,start)
	rm -f $(ECO22_BUILD)/checks/gds_compare.pass
	$(NESTED) gds-compare-eco22; echo $$? > $(ECO_STATUS)/gds_compare
	@$(call stamp,GDS comparison,end)

# Digests of every stage's DEF, to compare builds
# Release 2.0's stages, then each fix's patched netlist and final layout.
STAGE_DATABASES := 7_place 8_cts 8_test_hold 9_route 10_finish 11_eco 12_eco 13_eco 14_eco 15_eco final
digest: $(BUILD)/final.odb $(ECO_BUILD)/final.odb $(ECO22_BUILD)/final.odb
	@mkdir -p $(BUILD)/logs $(ECO_BUILD)/logs $(ECO22_BUILD)/logs
	scripts/stage_digest.sh $(BUILD) $(STAGE_DATABASES) | tee $(BUILD)/logs/digest.txt
	scripts/stage_digest.sh $(ECO_BUILD) patched final | tee $(ECO_BUILD)/logs/digest.txt
	scripts/stage_digest.sh $(ECO22_BUILD) patched final | tee $(ECO22_BUILD)/logs/digest.txt

.PHONY: clean
clean:
	rm -rf $(BUILD) $(VIEWS_DIR)
