# Release 2.1 GDS against release 2.0's
# Included by the Makefile. The comparison reads the two GDS files alone,
# so it can run beside the sign-off command under make -j.

BUILD ?= $(abspath build/coswig)
THREADS ?= 4
CHECKS_DIR ?= $(BUILD)/checks
CHECK_LOGS ?= $(BUILD)/logs
GDS_COMPARE_START ?= $(BUILD)/final.gds
GDS_COMPARE_FINAL ?= $(PROJECT)/build/coswig_eco/final.gds

# Keep the pass mark beside the final GDS, so that every call that
# compares the same final GDS finds it, whatever its CHECKS_DIR
GDS_COMPARE_DIR ?= $(dir $(GDS_COMPARE_FINAL))checks
GDS_COMPARE_LOGS ?= $(dir $(GDS_COMPARE_FINAL))logs

.PHONY: gds-compare gds-compare-bad-input

# Keep a pass mark, since the comparison takes minutes on the chip
gds-compare: $(GDS_COMPARE_DIR)/gds_compare.pass

$(GDS_COMPARE_DIR)/gds_compare.pass: $(GDS_COMPARE_START) $(GDS_COMPARE_FINAL) scripts/gds_compare.py
	@mkdir -p $(GDS_COMPARE_DIR) $(GDS_COMPARE_LOGS)
	rm -f $@
	set -o pipefail; /usr/bin/time -f "gds-compare: %e s, %M kB" python3 scripts/gds_compare.py \
	  --start $(GDS_COMPARE_START) --final $(GDS_COMPARE_FINAL) --top coswig --threads $(THREADS) \
	  --work $(GDS_COMPARE_DIR)/gds_compare 2>&1 | tee $(GDS_COMPARE_LOGS)/gds_compare.log
	touch $@

# Run the comparison on bad inputs made from the start GDS, and on a
# metal change that it must pass
gds-compare-bad-input: $(GDS_COMPARE_START)
	@mkdir -p $(CHECKS_DIR) $(CHECK_LOGS)
	set -o pipefail; python3 tests/cases/gds_compare_bad_input.py --gds $(GDS_COMPARE_START) --top coswig \
	  --threads $(THREADS) --work $(CHECKS_DIR)/gds_compare_bad 2>&1 | tee $(CHECK_LOGS)/gds_compare_bad_input.log
