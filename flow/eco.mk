# Release 2.1 frame-sent fix on release 2.0's spare cells
# Included by the Makefile after the back end. The RTL, bench, model and
# cases stay as release 2.0 has them. The patches in eco/ are applied to a
# copy of them in build/eco, which the fix's synthesis, its stage on the
# release 2.0 database and its sign-off read.

ECO_SRC := $(PROJECT)/build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/coswig_eco.toml

# Copy and patch the frozen sources
# The copy is rebuilt on every call and replaces the old one only where
# its content differs, so nothing downstream runs again for a new date.
.PHONY: eco-src
eco-src:
	@scripts/patched_sources.sh $(ECO_SRC) $(ECO_PATCHES)

# Bench, coverage, mutants and the planted fault of the patched design
# CI runs the bench and the planted fault alone, since the sign-off
# runs coverage and mutants on the patched RTL.
.PHONY: eco-bench eco-bench-ci
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff-eco-bench

eco-bench-ci: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,faults --out build/signoff-eco-bench

# ECO build folder and the patched RTL
ECO_BUILD := $(PROJECT)/build/coswig_eco
ECO_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_VERILOG_FILES := $(addprefix $(PROJECT)/,$(ECO_DESIGN_FILES))
ORFS_ECO := $(call orfs,$(ECO_BUILD),$(ECO_VERILOG_FILES))

# Keys of the fix's steps
# As for the release 2.0 stages, a key changes only with the content of
# its inputs. The fix's key takes release 2.0's last key, so any change
# of release 2.0's layout runs the fix again.
define eco_key
	@mkdir -p $(@D)
	@cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key $(notdir $(basename $@)): inputs changed"; fi
endef

$(ECO_BUILD)/keys/synth.key: eco-src FORCE
	$(call eco_key,$(ECO_VERILOG_FILES) $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.tcl) $(FLOW_DIR)/config.mk \
	  $(wildcard $(FLOW_DIR)/synth_*.tcl))

# Synthesize the patched RTL with the frozen settings
# Sign-off's equivalence check takes this netlist as the fix's function.
$(ECO_BUILD)/1_synth.odb: $(ECO_BUILD)/keys/synth.key
	@echo "== eco synth"
	@mkdir -p $(ECO_BUILD)/logs
	rm -f $(ECO_BUILD)/1_*
	$(ORFS_ECO) synth 2>&1 | tee $(ECO_BUILD)/logs/synth.log
	@touch $@
$(ECO_BUILD)/1_2_yosys.v: $(ECO_BUILD)/1_synth.odb

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/1_synth.odb

# Release 2.0's sums from its release call
# The fix's metal masks must fit base masks that already exist, so the
# fix starts only from a rebuild whose stage DEFs and netlist equal them.
ECO_START_DIGEST := eco/release-2.0.md5
ECO_STAGE_SCRIPTS := $(FLOW_DIR)/eco_flag.tcl $(FLOW_DIR)/eco_spares.tcl $(FLOW_DIR)/eco_flag_layers.tcl $(FLOW_DIR)/eco_flag_route.py \
  $(FLOW_DIR)/eco_flag_final.tcl \
  $(FLOW_DIR)/eco_flag_paths.tcl $(PROJECT)/scripts/check_spares.tcl $(COMMON)
ECO_MODES := func bist shift capture
ECO_PATH_RUNS := $(foreach mode,$(ECO_MODES),$(mode):slow $(mode):fast)

$(ECO_BUILD)/keys/fix.key: $(BUILD)/keys/eco_6.key $(ECO_BUILD)/keys/synth.key FORCE
	$(call eco_key,$(BUILD)/keys/eco_6.key $(ECO_BUILD)/keys/synth.key $(ECO_START_DIGEST) $(ECO_STAGE_SCRIPTS) \
	  $(wildcard constraints/*.sdc) $(wildcard constraints/*.tcl))

$(ECO_BUILD)/keys/gds.key: $(ECO_BUILD)/keys/fix.key FORCE
	$(call eco_key,$(ECO_BUILD)/keys/fix.key scripts/seal_fill_gds.py)

# Fix the frame-sent flag on release 2.0's final database
# The start is checked against release 2.0's sums, the netlist is changed
# on the spares alone and proved against the patched RTL, the changed nets
# are routed on Metal1 to Metal4, and every path through the fix is timed
# in each mode at both corners.
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/keys/fix.key | $(BUILD)/final.odb $(ECO_BUILD)/1_synth.odb
	@echo "== eco fix, start $$(date -u +%FT%TZ)"
	@mkdir -p $(ECO_BUILD)/logs
	rm -rf $(BUILD)/digest
	scripts/check_start_digest.sh $(ECO_START_DIGEST) $(BUILD) $(STAGE_DATABASES) 2>&1 | tee $(ECO_BUILD)/logs/start_digest.log
	cp $(BUILD)/final.odb $(ECO_BUILD)/release.odb
	cp $(BUILD)/spares.txt $(BUILD)/scan_chains.txt $(ECO_BUILD)/
	BUILD_DIR=$(ECO_BUILD) /usr/bin/time -f "fix netlist: %e s, %M kB" \
	  openroad -exit -no_init -threads $(BACKEND_THREADS) $(FLOW_DIR)/eco_flag.tcl 2>&1 | tee $(ECO_BUILD)/logs/fix_netlist.log
	signoff run $(ECO_CONFIG) --only equiv -D eco_database=patched --out build/signoff-eco-patched \
	  2>&1 | tee $(ECO_BUILD)/logs/fix_equiv.log
	BUILD_DIR=$(ECO_BUILD) ECO_THREADS=$(BACKEND_THREADS) /usr/bin/time -f "fix route: %e s, %M kB" \
	  openroad -python -exit -threads $(BACKEND_THREADS) $(FLOW_DIR)/eco_flag_route.py 2>&1 | tee $(ECO_BUILD)/logs/fix_route.log
	BUILD_DIR=$(ECO_BUILD) /usr/bin/time -f "fix final: %e s, %M kB" \
	  openroad -exit -no_init -threads $(BACKEND_THREADS) $(FLOW_DIR)/eco_flag_final.tcl 2>&1 | tee $(ECO_BUILD)/logs/fix_final.log
	echo $(ECO_PATH_RUNS) | tr ' ' '\n' | xargs -P 4 -I RUN sh -c 'mode=$${0%:*}; corner=$${0#*:}; \
	  BUILD_DIR=$(ECO_BUILD) PROJECT=$(PROJECT) ECO_MODE=$$mode ECO_CORNER=$$corner \
	  openroad -exit -no_init -threads 1 $(FLOW_DIR)/eco_flag_paths.tcl > $(ECO_BUILD)/logs/fix_paths_$${mode}_$$corner.log 2>&1; \
	  status=$$?; tail -4 $(ECO_BUILD)/logs/fix_paths_$${mode}_$$corner.log; exit $$status' RUN
	@echo "== eco fix, end $$(date -u +%FT%TZ)"
$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb

# Stream the fix's GDS with seal ring and fill
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/keys/gds.key | $(ECO_BUILD)/final.odb
	@echo "== eco gds, start $$(date -u +%FT%TZ)"
	/usr/bin/time -f "gds: %e s, %M kB" $(SEAL_FILL_GDS) --def $(ECO_BUILD)/final.def --out $@ \
	  2>&1 | tee $(ECO_BUILD)/logs/final_gds.log
	@echo "== eco gds, end $$(date -u +%FT%TZ)"

.PHONY: eco eco-gds
eco: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

# Finished results that a nested make must not remake
# The checks and views run in nested makes once both layouts are built.
# Without these, each nested make would walk the stage keys again, and
# two of them beside each other would race on the key files and on the
# patched copy of the sources.
BUILT := $(foreach file,final.odb final.def final.v final.gds,-o $(BUILD)/$(file) -o $(ECO_BUILD)/$(file)) \
  -o $(ECO_BUILD)/1_synth.odb
NESTED := $(MAKE) --no-print-directory $(BUILT)

# The project's own checks and the hand-off views on the fix's layout
ECO_CHECK_VARS := SCAN_NETLIST=$(ECO_BUILD)/final.v SCAN_CHAINS=$(ECO_BUILD)/scan_chains.txt \
  XCHECK_NETLIST=$(ECO_BUILD)/final.v XCHECK_ID=c05c EM_IR=build/signoff/coswig_eco/ir EM_DEF=$(ECO_BUILD)/final.def \
  UTIL_DEF=$(ECO_BUILD)/final.def LAYERS_ODB=$(ECO_BUILD)/final.odb ANTENNA_GDS=$(ECO_BUILD)/final.gds \
  SPARES_ODB=$(ECO_BUILD)/final.odb SPARES_REFERENCE=$(ECO_BUILD)/spares.txt SPARES_USED=$(ECO_BUILD)/spares_used.txt \
  PINOUT_DEF=$(ECO_BUILD)/final.def CHECKS_DIR=$(ECO_BUILD)/checks CHECK_LOGS=$(ECO_BUILD)/logs
ECO_VIEW_VARS := VIEWS_DIR=$(PROJECT)/build/views_eco VIEWS_ODB=$(ECO_BUILD)/final.odb \
  VIEWS_DEF=$(ECO_BUILD)/final.def VIEWS_GDS=$(ECO_BUILD)/final.gds \
  VIEWS_PARASITICS=$(PROJECT)/build/signoff/coswig_eco/parasitics VIEWS_CONFIG=$(ECO_CONFIG)

.PHONY: own-checks-eco views-eco antenna-strict-eco spare-check-eco spare-bad-inputs-eco start-digest-bad-input
own-checks-eco: $(ECO_BUILD)/final.gds
	$(NESTED) own-checks gds-compare $(ECO_CHECK_VARS)

views-eco: $(ECO_BUILD)/final.gds
	$(NESTED) views $(ECO_VIEW_VARS)

antenna-strict-eco: $(ECO_BUILD)/final.gds
	$(NESTED) antenna-strict $(ECO_CHECK_VARS)

spare-check-eco: $(ECO_BUILD)/final.odb
	$(NESTED) spare-check $(ECO_CHECK_VARS)

# The spare check on the fix's layout with a used spare moved onto another net
spare-bad-inputs-eco: $(ECO_BUILD)/final.odb
	@mkdir -p $(ECO_BUILD)/checks $(ECO_BUILD)/logs
	set -o pipefail; python3 tests/cases/bad_inputs.py --build $(ECO_BUILD) --work $(ECO_BUILD)/checks/bad_spares \
	  --spares-only $(ECO_BUILD)/final.odb --spares-used $(ECO_BUILD)/spares_used.txt \
	  2>&1 | tee $(ECO_BUILD)/logs/spare_bad_inputs.log

# The fix's start check on a start with one cell moved
start-digest-bad-input: $(BUILD)/final.odb
	set -o pipefail; tests/cases/start_digest_bad_input.sh $(ECO_START_DIGEST) $(BUILD) $(PROJECT)/build/checks/start_digest \
	  $(STAGE_DATABASES) 2>&1 | tee $(ECO_BUILD)/logs/start_digest_bad_input.log

# Routed layout pictures of the fix's database
.PHONY: pictures-eco
pictures-eco: $(ECO_BUILD)/final.odb
	BUILD_DIR=$(ECO_BUILD) $(OPENROAD) $(FLOW_DIR)/pictures.tcl 2>&1 | tee $(ECO_BUILD)/logs/pictures.log

# The fix's path report on a clk cut to 2.0 ns
.PHONY: eco-paths-bad-input
eco-paths-bad-input: $(ECO_BUILD)/final.odb
	set -o pipefail; tests/cases/eco_paths_bad_input.sh $(ECO_BUILD) $(ECO_BUILD)/checks/paths_bad \
	  2>&1 | tee $(ECO_BUILD)/logs/eco_paths_bad_input.log

# Picture of the fix: used spares, new wires and the nets with branches
.PHONY: picture-eco
picture-eco: $(ECO_BUILD)/final.odb
	BUILD_DIR=$(ECO_BUILD) $(OPENROAD) $(FLOW_DIR)/eco_flag_picture.tcl 2>&1 | tee $(ECO_BUILD)/logs/picture.log
