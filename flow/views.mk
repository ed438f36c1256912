# Coswig-DSP hand-off views and pinout
# Included by the Makefile after backend.mk. The views are made from the
# final database, its GDS and the parasitics of the sign-off run, and each
# is read back once before the rule ends.

VIEWS_DIR ?= $(PROJECT)/build/views
VIEWS_ODB ?= $(BUILD)/final.odb
VIEWS_DEF ?= $(BUILD)/final.def
VIEWS_GDS ?= $(BUILD)/final.gds
VIEWS_PARASITICS ?= $(PROJECT)/build/signoff/coswig/parasitics
VIEWS_CONFIG ?= signoff/coswig.toml
VIEWS_MODE ?= func
VIEW_LOGS := $(VIEWS_DIR)/logs

# Corners and modes of the sign-off configuration
SIGNOFF_CONFIG_READER := python3 $(PROJECT)/scripts/signoff_config.py
VIEWS_CORNERS := $(shell $(SIGNOFF_CONFIG_READER) corners $(VIEWS_CONFIG))
VIEWS_MODES := $(shell $(SIGNOFF_CONFIG_READER) modes $(VIEWS_CONFIG))

# View files
VIEW_GDS := $(VIEWS_DIR)/gds/coswig.gds
VIEW_LEF := $(VIEWS_DIR)/lef/coswig.lef
VIEW_NETLIST := $(VIEWS_DIR)/verilog/coswig.v
VIEW_SUPPLY_NETLIST := $(VIEWS_DIR)/verilog/coswig_supply.v
VIEW_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/coswig_$(corner).spef)
VIEW_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/coswig_$(VIEWS_MODE)_$(corner).lib)
VIEW_MODEL_CHECK := $(VIEW_LOGS)/check_liberty.log
VIEW_COMMITTED_SDC := $(addprefix $(VIEWS_DIR)/sdc/committed/,$(sort $(wildcard constraints/*.tcl) \
  $(foreach mode,$(VIEWS_MODES),constraints/coswig_$(mode).sdc)))
VIEW_WRITTEN_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/coswig_$(mode).sdc)
VIEW_FILES := $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_SUPPLY_NETLIST) $(VIEW_SPEFS) $(VIEW_MODELS) \
  $(VIEW_COMMITTED_SDC) $(VIEW_WRITTEN_SDC)
VIEW_TIME = /usr/bin/time -f "$(1): %e s, %M kB"

# Copy the streamed GDS and read it back
$(VIEW_GDS): $(VIEWS_GDS) $(VIEWS_DEF) scripts/check_gds_view.py
	@echo "== views: gds"
	@mkdir -p $(@D) $(VIEW_LOGS)
	cp $(VIEWS_GDS) $@
	$(call VIEW_TIME,gds check) python3 scripts/check_gds_view.py --gds $@ --def $(VIEWS_DEF) --top coswig \
	  2>&1 | tee $(VIEW_LOGS)/check_gds.log

# Write the abstract and both netlists, then read each back
$(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_SUPPLY_NETLIST) &: $(VIEWS_ODB) $(FLOW_DIR)/views_layout.tcl \
  scripts/check_lef_view.tcl scripts/check_netlist_view.tcl
	@echo "== views: abstract and netlists"
	@mkdir -p $(VIEWS_DIR)/lef $(VIEWS_DIR)/verilog $(VIEW_LOGS)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEW_LEF) VIEWS_NETLIST=$(VIEW_NETLIST) VIEWS_SUPPLY_NETLIST=$(VIEW_SUPPLY_NETLIST) \
	  $(call VIEW_TIME,layout views) $(OPENROAD) $(FLOW_DIR)/views_layout.tcl 2>&1 | tee $(VIEW_LOGS)/layout.log \
	  || { rm -f $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_SUPPLY_NETLIST); exit 1; }
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEW_LEF) $(call VIEW_TIME,abstract check) $(OPENROAD) scripts/check_lef_view.tcl \
	  2>&1 | tee $(VIEW_LOGS)/check_lef.log || { rm -f $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_SUPPLY_NETLIST); exit 1; }
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEFS="$(STREAM_LEFS)" VIEWS_NETLIST=$(VIEW_NETLIST) VIEWS_WITH_SUPPLY=0 \
	  $(call VIEW_TIME,netlist check) $(OPENROAD) scripts/check_netlist_view.tcl 2>&1 | tee $(VIEW_LOGS)/check_netlist.log \
	  || { rm -f $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_SUPPLY_NETLIST); exit 1; }
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEFS="$(STREAM_LEFS)" VIEWS_NETLIST=$(VIEW_SUPPLY_NETLIST) VIEWS_WITH_SUPPLY=1 \
	  $(call VIEW_TIME,supply netlist check) $(OPENROAD) scripts/check_netlist_view.tcl 2>&1 \
	  | tee $(VIEW_LOGS)/check_supply_netlist.log || { rm -f $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_SUPPLY_NETLIST); exit 1; }

# Copy each corner's parasitics from the sign-off extraction
$(VIEWS_DIR)/spef/coswig_%.spef: $(VIEWS_PARASITICS)/%.spef
	@mkdir -p $(@D)
	cp $< $@

# Write each corner's timing model in a session of its own
# With several corners loaded, write_timing_model gives every model the
# delays of the first corner. The model reads the copied parasitics, which
# is their read-back.
$(VIEWS_DIR)/lib/coswig_$(VIEWS_MODE)_%.lib: $(VIEWS_DIR)/spef/coswig_%.spef $(VIEWS_ODB) $(VIEWS_CONFIG) \
  $(wildcard constraints/*) $(FLOW_DIR)/views_timing.tcl $(COMMON)
	@echo "== views: timing model at $*"
	@mkdir -p $(@D) $(VIEW_LOGS)
	libs="$$($(SIGNOFF_CONFIG_READER) libs $(VIEWS_CONFIG) $*)" && sdc="$$($(SIGNOFF_CONFIG_READER) sdc $(VIEWS_CONFIG) $(VIEWS_MODE))" && \
	  VIEWS_CORNER=$* VIEWS_MODE=$(VIEWS_MODE) VIEWS_LIBS="$$libs" VIEWS_SDC="$$sdc" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$< \
	  VIEWS_MODEL=$@ $(call VIEW_TIME,timing model $*) $(OPENROAD) $(FLOW_DIR)/views_timing.tcl 2>&1 | tee $(VIEW_LOGS)/lib_$*.log

# Read every model back in the timer, each as one corner
$(VIEW_MODEL_CHECK): $(VIEW_MODELS) $(VIEW_LEF) scripts/check_liberty_views.tcl
	@mkdir -p $(VIEWS_DIR)/work
	VIEWS_MODELS="$(foreach corner,$(VIEWS_CORNERS),$(corner) $(VIEWS_DIR)/lib/coswig_$(VIEWS_MODE)_$(corner).lib)" \
	  VIEWS_MODE=$(VIEWS_MODE) VIEWS_LEF=$(VIEW_LEF) VIEWS_WORK=$(VIEWS_DIR)/work \
	  $(call VIEW_TIME,timing model check) sta -no_splash -exit scripts/check_liberty_views.tcl 2>&1 | tee $@

# Copy the committed constraints
$(VIEWS_DIR)/sdc/committed/constraints/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

# Write each mode's constraints as the timer holds them, then read them back
# The setup corner's cells are loaded for the board driver's cell.
$(VIEWS_DIR)/sdc/coswig_%.sdc: $(VIEW_COMMITTED_SDC) $(VIEWS_ODB) $(VIEWS_CONFIG) \
  $(FLOW_DIR)/views_constraints.tcl scripts/check_sdc_view.tcl $(COMMON)
	@echo "== views: constraints of $*"
	@mkdir -p $(@D) $(VIEW_LOGS)
	corner="$$($(SIGNOFF_CONFIG_READER) role $(VIEWS_CONFIG) slow)" && \
	  libs="$$($(SIGNOFF_CONFIG_READER) libs $(VIEWS_CONFIG) $$corner)" && sdc="$$($(SIGNOFF_CONFIG_READER) sdc $(VIEWS_CONFIG) $*)" && \
	  VIEWS_LIBS="$$libs" VIEWS_SDC="$$sdc" VIEWS_SDC_ROOT=$(VIEWS_DIR)/sdc/committed VIEWS_ODB=$(VIEWS_ODB) VIEWS_WRITTEN_SDC=$@ \
	  $(call VIEW_TIME,constraints $*) $(OPENROAD) $(FLOW_DIR)/views_constraints.tcl 2>&1 | tee $(VIEW_LOGS)/sdc_$*.log
	corner="$$($(SIGNOFF_CONFIG_READER) role $(VIEWS_CONFIG) slow)" && libs="$$($(SIGNOFF_CONFIG_READER) libs $(VIEWS_CONFIG) $$corner)" && \
	  VIEWS_LIBS="$$libs" VIEWS_ODB=$(VIEWS_ODB) VIEWS_WRITTEN_SDC=$@ \
	  $(call VIEW_TIME,constraints check $*) $(OPENROAD) scripts/check_sdc_view.tcl 2>&1 | tee $(VIEW_LOGS)/check_sdc_$*.log

# Build every view and list them
.PHONY: views
views: $(VIEW_FILES) $(VIEW_MODEL_CHECK)
	@test -n "$(VIEWS_CORNERS)" -a -n "$(VIEWS_MODES)" || { echo "views: no corner or mode in $(VIEWS_CONFIG)"; exit 1; }
	@cd $(VIEWS_DIR) && ls -l $(patsubst $(VIEWS_DIR)/%,%,$(VIEW_FILES)) | awk '{ print $$5, $$9 }' | tee $(VIEW_LOGS)/views.txt
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS_DIR)"

# Pinout table from the layout
# The placed layout has the final pad ring too, so the check can also run
# on $(BUILD)/7_place.def.
PINOUT_DEF ?= $(BUILD)/final.def
PINOUT_RUN ?=
PINOUT_RELEASE ?=

.PHONY: pinout pinout-check
pinout: $(PINOUT_DEF)
	@test -n "$(PINOUT_RUN)" -a -n "$(PINOUT_RELEASE)" || { echo "pinout: name the run that made the layout and its release, as in PINOUT_RUN=x21b PINOUT_RELEASE=2.1"; exit 1; }
	python3 scripts/pinout.py --def $(PINOUT_DEF) --interface doc/interface.rst --run $(PINOUT_RUN) \
	  --release $(PINOUT_RELEASE) --out doc/pinout.rst

pinout-check: $(PINOUT_DEF)
	python3 scripts/pinout.py --def $(PINOUT_DEF) --interface doc/interface.rst --check doc/pinout.rst
