BUILD     ?= build
NUM_CORES ?= 8
PYTHON    ?= python3

# LANDING CHECKS
# Three groups side by side within 14 threads: each level's function checks
# (the mutants take most of the time), and the model tests with the slice
# flow to global placement and the early checks. Every group runs to its end
# and the target fails if any did.
CI_JOBS_lb_slice     ?= 4
CI_JOBS_comacchio_lb ?= 6
CI_FLOW_CORES        ?= 4

.PHONY: ci ci-function-lb_slice ci-function-comacchio_lb ci-layout
ci:
	@$(MAKE) --no-print-directory -j 3 -k --output-sync=target ci-function-lb_slice ci-function-comacchio_lb ci-layout

ci-function-lb_slice ci-function-comacchio_lb: ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS_$*) --out $(BUILD)/signoff/ci_$*

ci-layout:
	$(PYTHON) -m pytest -q model/tests
	$(MAKE) --no-print-directory NUM_CORES=$(CI_FLOW_CORES) ci-flow
	$(MAKE) --no-print-directory NUM_CORES=$(CI_FLOW_CORES) check-floorplan FLOORPLAN_DB=$(BUILD)/lb_slice/4_1_global.odb
	$(MAKE) --no-print-directory NUM_CORES=$(CI_FLOW_CORES) synth-comacchio_lb
	signoff run signoff/lb_slice.toml --early $(BUILD)/lb_slice/4_1_global.odb --out $(BUILD)/signoff/early_lb_slice
	signoff run signoff/comacchio_lb.toml --early $(BUILD)/comacchio_lb/1_synth.v --out $(BUILD)/signoff/early_comacchio_lb
