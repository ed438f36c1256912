# Release 1.2 frame check ECO
# Included by the Makefile after the back end. The frozen RTL, bench,
# model and cases stay as release 1.1 has them. The patches in eco/ are
# applied to a copy of them in build/eco, which the ECO's synthesis, its
# stage on the release 1.1 database and its sign-off read.

ECO_SRC := $(PROJECT)/build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/coswig_eco.toml

# Copy and patch the frozen sources
# The copy is rebuilt on every call and replaces the old one only where
# its content differs, so nothing downstream runs again for a new date.
.PHONY: eco-src
eco-src:
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp -r rtl tb model tests $(ECO_SRC).new/
	@find $(ECO_SRC).new -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -s -p1 -d $(ECO_SRC).new --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	@if [ -d $(ECO_SRC) ] && diff -r -q $(ECO_SRC).new $(ECO_SRC) >/dev/null; then \
	  rm -rf $(ECO_SRC).new; echo "eco-src: $(ECO_SRC) unchanged"; \
	else \
	  rm -rf $(ECO_SRC); mv $(ECO_SRC).new $(ECO_SRC); echo "eco-src: wrote $(ECO_SRC)"; \
	fi

# Bench, coverage and mutants of the patched design
.PHONY: eco-bench
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff-eco-bench

# ECO build folder and the patched RTL
ECO_BUILD := $(PROJECT)/build/coswig_eco
ECO_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_VERILOG_FILES := $(addprefix $(PROJECT)/,$(ECO_DESIGN_FILES))
ORFS_ECO := $(call orfs,$(ECO_BUILD),$(ECO_VERILOG_FILES))

# Keys of the ECO's steps
# As for the frozen stages, a key changes only with the content of its
# inputs. The ECO round's key takes the frozen flow's last key, so any
# change of release 1.1's layout runs the ECO again.
define eco_key
	@mkdir -p $(@D)
	@cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key $(notdir $(basename $@)): inputs changed"; fi
endef

$(ECO_BUILD)/keys/synth.key: eco-src FORCE
	$(call eco_key,$(ECO_VERILOG_FILES) $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.tcl) $(FLOW_DIR)/config.mk \
	  $(wildcard $(FLOW_DIR)/synth_*.tcl))

$(ECO_BUILD)/keys/patch.key: eco-src FORCE
	$(call eco_key,$(VERILOG_FILES) $(ECO_VERILOG_FILES) scripts/eco_patch.py)

ECO_ROUND_INPUTS := $(FLOW_DIR)/eco_frame_check.tcl $(FLOW_DIR)/eco_patch.tcl $(ECO_ROUND) $(COMMON) $(SDC_FILE)
$(ECO_BUILD)/keys/frame_check.key: $(BUILD)/keys/eco_6.key $(ECO_BUILD)/keys/patch.key FORCE
	$(call eco_key,$(BUILD)/keys/eco_6.key $(ECO_BUILD)/keys/patch.key $(ECO_ROUND_INPUTS))

$(ECO_BUILD)/keys/gds.key: $(ECO_BUILD)/keys/frame_check.key FORCE
	$(call eco_key,$(ECO_BUILD)/keys/frame_check.key scripts/seal_fill_gds.py)

# Synthesize the patched RTL with the frozen settings
# Sign-off's equivalence check takes this netlist as the ECO's function.
$(ECO_BUILD)/1_synth.odb: $(ECO_BUILD)/keys/synth.key
	@echo "== eco synth"
	@mkdir -p $(ECO_BUILD)/logs
	rm -f $(ECO_BUILD)/1_*
	$(ORFS_ECO) synth 2>&1 | tee $(ECO_BUILD)/logs/synth.log
	@touch $@
$(ECO_BUILD)/1_2_yosys.v: $(ECO_BUILD)/1_synth.odb

# Derive the netlist change
$(ECO_BUILD)/patch.json: $(ECO_BUILD)/keys/patch.key
	@echo "== eco patch"
	@mkdir -p $(ECO_BUILD)/logs
	python3 scripts/eco_patch.py --frozen design.json --patched eco/design.json --work $(ECO_BUILD)/patch \
	  --out $@ 2>&1 | tee $(ECO_BUILD)/logs/patch.log

# Apply it to release 1.1's final database
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/keys/frame_check.key | $(BUILD)/final.odb $(ECO_BUILD)/patch.json
	@echo "== eco frame_check"
	@mkdir -p $(ECO_BUILD)/logs
	cp $(BUILD)/final.odb $(ECO_BUILD)/release.odb
	cp $(BUILD)/final_slow.spef $(ECO_BUILD)/release_slow.spef
	cp $(BUILD)/final_fast.spef $(ECO_BUILD)/release_fast.spef
	cp $(BUILD)/scan_chains.txt $(ECO_BUILD)/scan_chains.txt
	BUILD_DIR=$(ECO_BUILD) /usr/bin/time -f "frame_check: %e s, %M kB" \
	  openroad -exit -no_init -threads $(BACKEND_THREADS) $(FLOW_DIR)/eco_frame_check.tcl 2>&1 \
	  | tee $(ECO_BUILD)/logs/final.log
$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/scan_chains.txt: $(ECO_BUILD)/final.odb

# Stream the ECO's GDS with seal ring and fill
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/keys/gds.key | $(ECO_BUILD)/final.odb
	@echo "== eco gds"
	/usr/bin/time -f "gds: %e s, %M kB" $(SEAL_FILL_GDS) --def $(ECO_BUILD)/final.def --out $@ \
	  2>&1 | tee $(ECO_BUILD)/logs/final_gds.log

.PHONY: eco-synth eco-patch eco eco-gds own-checks-eco views-eco
eco-synth: $(ECO_BUILD)/1_synth.odb
eco-patch: $(ECO_BUILD)/patch.json
eco: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

# The project's own checks and the hand-off views on the ECO's layout
ECO_CHECK_VARS := SCAN_NETLIST=$(ECO_BUILD)/final.v SCAN_CHAINS=$(ECO_BUILD)/scan_chains.txt \
  XCHECK_NETLIST=$(ECO_BUILD)/final.v XCHECK_ID=c05b EM_IR=build/signoff/coswig_eco/ir EM_DEF=$(ECO_BUILD)/final.def \
  UTIL_DEF=$(ECO_BUILD)/final.def LAYERS_ODB=$(ECO_BUILD)/final.odb ANTENNA_GDS=$(ECO_BUILD)/final.gds \
  PINOUT_DEF=$(ECO_BUILD)/final.def CHECKS_DIR=$(ECO_BUILD)/checks CHECK_LOGS=$(ECO_BUILD)/logs
ECO_VIEW_VARS := VIEWS_DIR=$(PROJECT)/build/views_eco VIEWS_ODB=$(ECO_BUILD)/final.odb \
  VIEWS_DEF=$(ECO_BUILD)/final.def VIEWS_GDS=$(ECO_BUILD)/final.gds \
  VIEWS_PARASITICS=$(PROJECT)/build/signoff/coswig_eco/parasitics VIEWS_CONFIG=$(ECO_CONFIG)

own-checks-eco: $(ECO_BUILD)/final.gds
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS)

views-eco: $(ECO_BUILD)/final.gds
	$(MAKE) --no-print-directory views $(ECO_VIEW_VARS)

# Routed layout and congestion pictures of the ECO's database
.PHONY: pictures-eco
pictures-eco: $(ECO_BUILD)/final.odb
	BUILD_DIR=$(ECO_BUILD) $(OPENROAD) $(FLOW_DIR)/pictures.tcl 2>&1 | tee $(ECO_BUILD)/logs/pictures.log

# The netlist change script on a change that it must refuse
.PHONY: eco-bad-input
eco-bad-input: eco-src
	python3 tests/cases/eco_patch_bad_input.py
