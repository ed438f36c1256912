# Release 2.2 BIST fix on release 2.1's spare cells
# Included by the Makefile after the release 2.1 fix. The patches of
# release 2.1 and then those in eco/2.2 are applied to a copy of the
# frozen sources in build/eco22, which the fix's synthesis, its stage on
# release 2.1's database and its sign-off read.

ECO22_SRC := $(PROJECT)/build/eco22
ECO22_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/2.2/*.patch))
ECO22_CONFIG := signoff/coswig_eco22.toml
ECO22_BUILD := $(PROJECT)/build/coswig_eco22

.PHONY: eco22-src eco22-bench eco22-bench-ci
eco22-src:
	@scripts/patched_sources.sh $(ECO22_SRC) $(ECO22_PATCHES)

# Bench, coverage, mutants and the planted faults of the patched design
# CI runs the bench and the planted faults alone, since the sign-off
# runs coverage and mutants on the patched RTL.
eco22-bench: eco22-src
	signoff run $(ECO22_CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff-eco22-bench

eco22-bench-ci: eco22-src
	signoff run $(ECO22_CONFIG) --only lock,design,bench,faults --out build/signoff-eco22-bench

# Synthesize the patched RTL with the frozen settings
# Sign-off's equivalence check takes this netlist as the fix's function.
ECO22_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/2.2/design.json"))["files"]))')
ECO22_VERILOG_FILES := $(addprefix $(PROJECT)/,$(ECO22_DESIGN_FILES))
ORFS_ECO22 := $(call orfs,$(ECO22_BUILD),$(ECO22_VERILOG_FILES))

$(ECO22_BUILD)/keys/synth.key: eco22-src FORCE
	$(call eco_key,$(ECO22_VERILOG_FILES) $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.tcl) $(FLOW_DIR)/config.mk \
	  $(wildcard $(FLOW_DIR)/synth_*.tcl))

$(ECO22_BUILD)/1_synth.odb: $(ECO22_BUILD)/keys/synth.key
	@echo "== eco22 synth"
	@mkdir -p $(ECO22_BUILD)/logs
	rm -f $(ECO22_BUILD)/1_*
	$(ORFS_ECO22) synth 2>&1 | tee $(ECO22_BUILD)/logs/synth.log
	@touch $@
$(ECO22_BUILD)/1_2_yosys.v: $(ECO22_BUILD)/1_synth.odb

.PHONY: eco22-synth
eco22-synth: $(ECO22_BUILD)/1_synth.odb

# Release 2.1's sums from its release call
# The new metal masks must fit release 2.1's, so the fix starts only from
# a release 2.1 whose patched and final DEFs and netlist equal them.
ECO22_START_DIGEST := eco/2.2/release-2.1.md5
ECO22_STAGE_SCRIPTS := $(FLOW_DIR)/eco_bist.tcl $(FLOW_DIR)/eco_spares.tcl $(FLOW_DIR)/eco_flag_layers.tcl \
  $(FLOW_DIR)/eco_flag_route.py $(FLOW_DIR)/eco_flag_final.tcl $(FLOW_DIR)/eco_flag_paths.tcl \
  $(PROJECT)/scripts/check_spares.tcl $(COMMON)

$(ECO22_BUILD)/keys/fix.key: $(ECO_BUILD)/keys/fix.key $(ECO22_BUILD)/keys/synth.key FORCE
	$(call eco_key,$(ECO_BUILD)/keys/fix.key $(ECO22_BUILD)/keys/synth.key $(ECO22_START_DIGEST) $(ECO22_STAGE_SCRIPTS) \
	  $(wildcard constraints/*.sdc) $(wildcard constraints/*.tcl))

$(ECO22_BUILD)/keys/gds.key: $(ECO22_BUILD)/keys/fix.key FORCE
	$(call eco_key,$(ECO22_BUILD)/keys/fix.key scripts/seal_fill_gds.py)

# Fix BIST's end of the work in flight on release 2.1's final database
# The same steps as release 2.1's fix: start check, netlist change on the
# spares, equivalence before routing, routing on Metal1 to Metal4, and
# every path through the fix timed in each mode at both corners.
$(ECO22_BUILD)/final.odb: $(ECO22_BUILD)/keys/fix.key | $(ECO_BUILD)/final.odb $(ECO22_BUILD)/1_synth.odb
	@echo "== eco22 fix, start $$(date -u +%FT%TZ)"
	@mkdir -p $(ECO22_BUILD)/logs
	rm -rf $(ECO_BUILD)/digest
	scripts/check_start_digest.sh $(ECO22_START_DIGEST) $(ECO_BUILD) patched final 2>&1 | tee $(ECO22_BUILD)/logs/start_digest.log
	cp $(ECO_BUILD)/final.odb $(ECO22_BUILD)/release.odb
	cp $(ECO_BUILD)/spares.txt $(ECO_BUILD)/scan_chains.txt $(ECO22_BUILD)/
	cp $(ECO_BUILD)/spares_used.txt $(ECO22_BUILD)/spares_used_start.txt
	BUILD_DIR=$(ECO22_BUILD) /usr/bin/time -f "fix netlist: %e s, %M kB" \
	  openroad -exit -no_init -threads $(BACKEND_THREADS) $(FLOW_DIR)/eco_bist.tcl 2>&1 | tee $(ECO22_BUILD)/logs/fix_netlist.log
	signoff run $(ECO22_CONFIG) --only equiv -D eco_database=patched --out build/signoff-eco22-patched \
	  2>&1 | tee $(ECO22_BUILD)/logs/fix_equiv.log
	BUILD_DIR=$(ECO22_BUILD) ECO_THREADS=$(BACKEND_THREADS) /usr/bin/time -f "fix route: %e s, %M kB" \
	  openroad -python -exit -threads $(BACKEND_THREADS) $(FLOW_DIR)/eco_flag_route.py 2>&1 | tee $(ECO22_BUILD)/logs/fix_route.log
	BUILD_DIR=$(ECO22_BUILD) /usr/bin/time -f "fix final: %e s, %M kB" \
	  openroad -exit -no_init -threads $(BACKEND_THREADS) $(FLOW_DIR)/eco_flag_final.tcl 2>&1 | tee $(ECO22_BUILD)/logs/fix_final.log
	echo $(ECO_PATH_RUNS) | tr ' ' '\n' | xargs -P 4 -I RUN sh -c 'mode=$${0%:*}; corner=$${0#*:}; \
	  BUILD_DIR=$(ECO22_BUILD) PROJECT=$(PROJECT) ECO_MODE=$$mode ECO_CORNER=$$corner \
	  openroad -exit -no_init -threads 1 $(FLOW_DIR)/eco_flag_paths.tcl > $(ECO22_BUILD)/logs/fix_paths_$${mode}_$$corner.log 2>&1; \
	  status=$$?; tail -4 $(ECO22_BUILD)/logs/fix_paths_$${mode}_$$corner.log; exit $$status' RUN
	@echo "== eco22 fix, end $$(date -u +%FT%TZ)"
$(ECO22_BUILD)/final.def $(ECO22_BUILD)/final.v: $(ECO22_BUILD)/final.odb

# Stream the fix's GDS with seal ring and fill
$(ECO22_BUILD)/final.gds: $(ECO22_BUILD)/keys/gds.key | $(ECO22_BUILD)/final.odb
	@echo "== eco22 gds, start $$(date -u +%FT%TZ)"
	/usr/bin/time -f "gds: %e s, %M kB" $(SEAL_FILL_GDS) --def $(ECO22_BUILD)/final.def --out $@ \
	  2>&1 | tee $(ECO22_BUILD)/logs/final_gds.log
	@echo "== eco22 gds, end $$(date -u +%FT%TZ)"

.PHONY: eco22 eco22-gds
eco22: $(ECO22_BUILD)/final.odb
eco22-gds: $(ECO22_BUILD)/final.gds

# The project's own checks and the hand-off views on the fix's layout
# The GDS comparison holds release 2.2 to release 2.0's base masks.
ECO22_CHECK_VARS := SCAN_NETLIST=$(ECO22_BUILD)/final.v SCAN_CHAINS=$(ECO22_BUILD)/scan_chains.txt \
  XCHECK_NETLIST=$(ECO22_BUILD)/final.v XCHECK_ID=c05c EM_IR=build/signoff/coswig_eco22/ir EM_DEF=$(ECO22_BUILD)/final.def \
  UTIL_DEF=$(ECO22_BUILD)/final.def LAYERS_ODB=$(ECO22_BUILD)/final.odb ANTENNA_GDS=$(ECO22_BUILD)/final.gds \
  SPARES_ODB=$(ECO22_BUILD)/final.odb SPARES_REFERENCE=$(ECO22_BUILD)/spares.txt SPARES_USED=$(ECO22_BUILD)/spares_used.txt \
  PINOUT_DEF=$(ECO22_BUILD)/final.def CHECKS_DIR=$(ECO22_BUILD)/checks CHECK_LOGS=$(ECO22_BUILD)/logs \
  GDS_COMPARE_FINAL=$(ECO22_BUILD)/final.gds
ECO22_VIEW_VARS := VIEWS_DIR=$(PROJECT)/build/views_eco22 VIEWS_ODB=$(ECO22_BUILD)/final.odb \
  VIEWS_DEF=$(ECO22_BUILD)/final.def VIEWS_GDS=$(ECO22_BUILD)/final.gds \
  VIEWS_PARASITICS=$(PROJECT)/build/signoff/coswig_eco22/parasitics VIEWS_CONFIG=$(ECO22_CONFIG)

.PHONY: own-checks-eco22 views-eco22 antenna-strict-eco22 gds-compare-eco22 spare-check-eco22 spare-bad-inputs-eco22
own-checks-eco22: $(ECO22_BUILD)/final.gds
	$(NESTED) own-checks gds-compare $(ECO22_CHECK_VARS)

views-eco22: $(ECO22_BUILD)/final.gds
	$(NESTED) views $(ECO22_VIEW_VARS)

antenna-strict-eco22: $(ECO22_BUILD)/final.gds
	$(NESTED) antenna-strict $(ECO22_CHECK_VARS)

gds-compare-eco22: $(ECO22_BUILD)/final.gds $(BUILD)/final.gds
	$(NESTED) gds-compare $(ECO22_CHECK_VARS)

spare-check-eco22: $(ECO22_BUILD)/final.odb
	$(NESTED) spare-check $(ECO22_CHECK_VARS)

# The spare check on the fix's layout with a used spare moved onto another net
spare-bad-inputs-eco22: $(ECO22_BUILD)/final.odb
	@mkdir -p $(ECO22_BUILD)/checks $(ECO22_BUILD)/logs
	set -o pipefail; python3 tests/cases/bad_inputs.py --build $(ECO22_BUILD) --work $(ECO22_BUILD)/checks/bad_spares \
	  --spares-only $(ECO22_BUILD)/final.odb --spares-used $(ECO22_BUILD)/spares_used.txt \
	  2>&1 | tee $(ECO22_BUILD)/logs/spare_bad_inputs.log

# Routed layout pictures and the picture of the fix
.PHONY: pictures-eco22 picture-eco22
pictures-eco22: $(ECO22_BUILD)/final.odb
	BUILD_DIR=$(ECO22_BUILD) $(OPENROAD) $(FLOW_DIR)/pictures.tcl 2>&1 | tee $(ECO22_BUILD)/logs/pictures.log

picture-eco22: $(ECO22_BUILD)/final.odb
	BUILD_DIR=$(ECO22_BUILD) $(OPENROAD) $(FLOW_DIR)/eco_flag_picture.tcl 2>&1 | tee $(ECO22_BUILD)/logs/picture.log

# Nested makes must not remake either fix's finished results
NESTED := $(MAKE) --no-print-directory $(BUILT) \
  $(foreach file,final.odb final.def final.v final.gds,-o $(ECO22_BUILD)/$(file)) -o $(ECO22_BUILD)/1_synth.odb
