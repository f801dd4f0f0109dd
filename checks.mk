BUILD     ?= build
NUM_CORES ?= 8
PYTHON    ?= python3

CHECKS := $(BUILD)/checks

.PHONY: check-scan-lb_slice check-scan-comacchio_lb check-fourstate \
  check-physical-lb_slice check-physical-comacchio_lb check-cases

# SCAN SHIFT
# The cell models come from the typical Liberty, where only the functions matter
SCAN_LIBERTY = $(filter-out $(SRAM_LIB),$(call corner_libs,TT))
SCAN_NETLIST_lb_slice       ?= $(BUILD)/lb_slice/final.v
SCAN_NETLIST_comacchio_lb   ?= $(firstword $(wildcard $(BUILD)/comacchio_lb/final.v) $(BUILD)/comacchio_lb/4_place.v)
SCAN_NETLISTS_lb_slice       = $(SCAN_NETLIST_lb_slice)
SCAN_NETLISTS_comacchio_lb   = $(SCAN_NETLIST_comacchio_lb) $(SCAN_NETLIST_lb_slice)
SCAN_CHAINS_lb_slice     := 4
SCAN_CHAINS_comacchio_lb := 21
SCAN_CLOCKS_comacchio_lb := --clock-of 20=hclk

scan_check = $(PYTHON) scripts/check_scan.py --top $(1) --chains $(SCAN_CHAINS_$(1)) $(SCAN_CLOCKS_$(1)) \
  $(foreach netlist,$(2),--netlist $(netlist)) --liberty $(SCAN_LIBERTY) \
  --sram-model tb/models/fakeram_256x128.sv --threads $(NUM_CORES) --work $(3) --report $(4)

check-scan-lb_slice check-scan-comacchio_lb: check-scan-%:
	@mkdir -p $(CHECKS)
	$(call scan_check,$*,$(SCAN_NETLISTS_$*),$(CHECKS)/scan_$*,$(CHECKS)/scan_$*.txt)

# FOUR-STATE RUN
fourstate_check = $(PYTHON) scripts/check_fourstate.py --design designs/comacchio_lb.json \
  --bench tb/fourstate_tb.sv --models $(wildcard tb/models/*.sv) $(1) --work $(2) --report $(3)

check-fourstate:
	@mkdir -p $(CHECKS)
	$(call fourstate_check,,$(CHECKS)/fourstate,$(CHECKS)/fourstate.txt)

# PHYSICAL FIGURES
# The top has no typical view of the slice, so its slow view stands in at TT.
PHYSICAL_DB_lb_slice       ?= $(BUILD)/lb_slice/final.odb
PHYSICAL_DB_comacchio_lb   ?= $(BUILD)/comacchio_lb/final.odb
PHYSICAL_SPEF_lb_slice     ?= $(BUILD)/lb_slice/final.spef
PHYSICAL_SPEF_comacchio_lb ?= $(BUILD)/comacchio_lb/final.spef
PHYSICAL_LIBS_TT_lb_slice     = $(call corner_libs,TT)
PHYSICAL_LIBS_TT_comacchio_lb = $(call corner_libs,TT) $(ABSTRACT)/lb_slice_slow.lib
PHYSICAL_LATENCY_lb_slice      :=
PHYSICAL_LATENCY_comacchio_lb   = --slice-latency-ss $(ABSTRACT)/lb_slice_latency_slow.txt \
  --slice-latency-ff $(ABSTRACT)/lb_slice_latency_fast.txt

physical_check = $(PYTHON) scripts/check_physical.py --level $(1) --db $(2) \
  --spef=$(PHYSICAL_SPEF_$(1)) --sdc-func $(SDC_$(1)) --sdc-shift $(SHIFT_SDC_$(1)) \
  --libs-ss "$(LIBS_SLOW_$(1))" --libs-tt "$(PHYSICAL_LIBS_TT_$(1))" --libs-ff "$(LIBS_FAST_$(1))" \
  $(PHYSICAL_LATENCY_$(1)) --platform-dir $(PLATFORM_DIR) --threads $(NUM_CORES) --work $(3) --report $(4)

check-physical-lb_slice check-physical-comacchio_lb: check-physical-%:
	@mkdir -p $(CHECKS)
	$(call physical_check,$*,$(PHYSICAL_DB_$*),$(CHECKS)/physical_$*,$(CHECKS)/physical_$*.txt)

# BAD INPUTS
# Each check runs on a broken copy of its input and must fail there for the
# planted reason: a scan input tied low, a reset value taken out of the AHB
# slave, and every slice cell swapped to SLVT.
CHECK_CASES := $(CHECKS)/cases

.PHONY: check-case-scan check-case-fourstate check-case-physical

check-case-scan:
	@mkdir -p $(CHECK_CASES)
	$(PYTHON) tests/cases/scan_chain_cut.py $(SCAN_NETLIST_lb_slice) $(CHECK_CASES)/scan_chain_cut.v
	! $(call scan_check,lb_slice,$(CHECK_CASES)/scan_chain_cut.v,$(CHECK_CASES)/scan,$(CHECK_CASES)/scan.txt)
	grep -q "FAIL the pattern never emerged" $(CHECK_CASES)/scan.txt

check-case-fourstate:
	@mkdir -p $(CHECK_CASES)
	$(PYTHON) tests/cases/fourstate_hresp_unreset.py rtl/lb_ahb_slave.sv $(CHECK_CASES)/lb_ahb_slave.sv
	! $(call fourstate_check,--replace rtl/lb_ahb_slave.sv=$(CHECK_CASES)/lb_ahb_slave.sv,$(CHECK_CASES)/fourstate,$(CHECK_CASES)/fourstate.txt)
	grep -q "^UNKNOWN ahb_hresp" $(CHECK_CASES)/fourstate.txt

check-case-physical:
	@mkdir -p $(CHECK_CASES)
	openroad -python -exit tests/cases/physical_slvt_swap.py $(PHYSICAL_DB_lb_slice) $(CHECK_CASES)/slvt_swap.odb
	! $(call physical_check,lb_slice,$(CHECK_CASES)/slvt_swap.odb,$(CHECK_CASES)/physical,$(CHECK_CASES)/physical.txt)
	grep -q "^miss: SLVT share" $(CHECK_CASES)/physical.txt

check-cases: check-case-scan check-case-fourstate check-case-physical
	@echo "check-cases: every check failed on its bad input"
