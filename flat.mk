BUILD     ?= build
NUM_CORES ?= 8

# FLAT TIMING
# Both levels' final netlists and SPEF, each slice's SPEF read under its own
# instance. ASAP7 has one set of RC rules, so one SPEF of each level serves
# both corners.
FLAT_DIR        ?= $(BUILD)/flat
FLAT_TOP_V      ?= $(BUILD)/comacchio_lb/final.v
FLAT_TOP_SPEF   ?= $(BUILD)/comacchio_lb/final.spef
FLAT_SLICE_V    ?= $(BUILD)/lb_slice/final.v
FLAT_SLICE_SPEF ?= $(BUILD)/lb_slice/final.spef

# The four sessions run side by side
flat_env = env TOP_NETLIST=$(FLAT_TOP_V) SLICE_NETLIST=$(FLAT_SLICE_V) \
  TOP_SPEF=$(FLAT_TOP_SPEF) \
  "FLAT_LIBS_SS=$(call corner_libs,SS)" "FLAT_LIBS_FF=$(call corner_libs,FF)" \
  FLAT_THREADS=$(shell echo $$(( $(NUM_CORES) / 4 > 0 ? $(NUM_CORES) / 4 : 1 )))

.PHONY: flat-timing flat-timing-case flat-timing-setup-case
flat-timing:
	@$(flat_env) FLAT_DIR=$(FLAT_DIR) SLICE_SPEF=$(FLAT_SLICE_SPEF) "FLAT_MODES=func shift" "FLAT_CORNERS=SS FF" \
	  scripts/flat_timing.sh

# The case reads a copy of the slice's SPEF whose names carry another
# instance's path, and passes only if the check rejects the unannotated slice
# nets. One session is enough for that.
FLAT_CASE_DIR := $(BUILD)/flat_case

flat-timing-case:
	@mkdir -p $(FLAT_CASE_DIR)
	tests/cases/flat_spef_wrong_path.sh $(FLAT_SLICE_SPEF) $(FLAT_CASE_DIR)/lb_slice_wrong_path.spef
	! $(flat_env) FLAT_DIR=$(FLAT_CASE_DIR) SLICE_SPEF=$(FLAT_CASE_DIR)/lb_slice_wrong_path.spef FLAT_MODES=func FLAT_CORNERS=SS \
	  scripts/flat_timing.sh > $(FLAT_CASE_DIR)/check.log 2>&1
	grep -q "^FLAT FAIL: .* loaded drivers without parasitics" $(FLAT_CASE_DIR)/func_SS.log
	@echo "flat-timing-case: the check rejects a slice SPEF read under the wrong instance path"

# The case holds scan_en at 1 in shift mode, which closes every clock gate to
# OpenSTA, and passes only if check_setup's unclocked registers fail the run.
FLAT_SETUP_CASE_DIR := $(BUILD)/flat_setup_case

flat-timing-setup-case:
	@mkdir -p $(FLAT_SETUP_CASE_DIR)
	tests/cases/shift_sdc_gates_closed.sh constraints/comacchio_lb_shift.sdc $(FLAT_SETUP_CASE_DIR)/shift_gates_closed.sdc
	! $(flat_env) FLAT_DIR=$(FLAT_SETUP_CASE_DIR) SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_MODES=shift FLAT_CORNERS=SS \
	  FLAT_SDC_shift=$(FLAT_SETUP_CASE_DIR)/shift_gates_closed.sdc scripts/flat_timing.sh > $(FLAT_SETUP_CASE_DIR)/check.log 2>&1
	grep -q "^FLAT FAIL: check_setup: " $(FLAT_SETUP_CASE_DIR)/shift_SS.log
	@echo "flat-timing-setup-case: the check rejects shift mode with the clock gates held closed"
