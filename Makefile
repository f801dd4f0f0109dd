BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON    ?= python3

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD     := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
STAGE        := $(PYTHON) flow/scripts/stage.py run

.PHONY: all ci ci-flow check-floorplan
all: place-comacchio_lb

# LIBRARIES
LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SRAM_LEF  := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB  := $(LIB_DIR)/fakeram_256x128.lib
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SRAM_LEF)

# The SRAM has only a typical view, which stands in at both corners.
corner_libs = $(foreach vt,LVT RVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(SRAM_LIB)

# Every OpenROAD stage sources the Liberty of both corners and the shared
# procedures, the view stages the procedures alone.
SHARED_TCL := flow/scripts/libraries.tcl flow/scripts/procs.tcl

# The platform's list, plus DFFHQx4, which has no scan twin. It is given on
# make's command line to synthesis, because the platform overwrites it.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# LEVELS
ABSTRACT := $(BUILD)/lb_slice/abstract

RTL_lb_slice       ?= $(shell $(PYTHON) flow/scripts/stage.py files lb_slice)
SDC_lb_slice       ?= constraints/lb_slice_func.sdc
SHIFT_SDC_lb_slice ?= constraints/lb_slice_shift.sdc
LEFS_lb_slice      := $(CELL_LEFS)
LIBS_SLOW_lb_slice := $(call corner_libs,SS)
LIBS_FAST_lb_slice := $(call corner_libs,FF)

RTL_comacchio_lb       ?= $(shell $(PYTHON) flow/scripts/stage.py files comacchio_lb)
SDC_comacchio_lb       ?= constraints/comacchio_lb_func.sdc
SHIFT_SDC_comacchio_lb ?= constraints/comacchio_lb_shift.sdc
LEFS_comacchio_lb      := $(CELL_LEFS) $(ABSTRACT)/lb_slice.lef
LIBS_SLOW_comacchio_lb := $(call corner_libs,SS) $(ABSTRACT)/lb_slice_slow.lib
LIBS_FAST_comacchio_lb := $(call corner_libs,FF) $(ABSTRACT)/lb_slice_fast.lib
EARLY_VIEWS_comacchio_lb := $(ABSTRACT)/lb_slice_slow_early.lib $(ABSTRACT)/lb_slice_fast_early.lib

# SLICE BUDGET VIEW
# With BUDGET_VIEW=1 the top's own stages time the slices with a copy of the
# late SS view whose boundary setup and clock-to-output arcs carry the
# slice's 250 ps, so that the 715 ps bound of the top's SDC holds the top's
# own part to 440 ps. Hold, the early views and the FF view stay real, and
# the top's views, checks and sign-off keep the real view.
# The copy carries 210 ps, not 250: the top's check times its register late
# as a launch and early as a capture, and the slice's pin early at an input
# and late at an output, which flat timing leaves to the 125 ps margin. On
# the clean build of 24499c7 those two terms came to 57 to 72 ps at every
# port group (runs/share_r2.rst), so 40 ps of them are given back here.
BUDGET_VIEW ?= 0
BUDGET_DIR  := $(BUILD)/lb_slice/budget
ifeq ($(BUDGET_VIEW),1)
STAGE_LIBS_SLOW_comacchio_lb   := $(call corner_libs,SS) $(BUDGET_DIR)/lb_slice_slow.lib
STAGE_EARLY_VIEWS_comacchio_lb := $(BUDGET_DIR)/lb_slice_slow_early.lib $(ABSTRACT)/lb_slice_fast_early.lib
floorplan-comacchio_lb: budget-view-lb_slice
endif

# Environment of every OpenROAD stage of a level
stage_env = env QT_QPA_PLATFORM=offscreen LEVEL=$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
  RESULT_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/1_synth.v SDC=$(SDC_$(1)) \
  TECH_LEF=$(TECH_LEF) "CELL_LEFS=$(LEFS_$(1))" \
  "LIBS_SLOW=$(or $(STAGE_LIBS_SLOW_$(1)),$(LIBS_SLOW_$(1)))" "LIBS_FAST=$(LIBS_FAST_$(1))" \
  "DONT_USE_CELLS=$(DONT_USE_CELLS)" "EARLY_VIEWS=$(or $(STAGE_EARLY_VIEWS_$(1)),$(EARLY_VIEWS_$(1)))"

stage_dirs = @mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports $(BUILD)/$(1)/stamps

# SYNTHESIS
# ORFS synthesis at the slow corner, into the level's own build folder. The
# netlist is taken from Yosys directly: the black-boxed slice comes with its
# parameters, which no OpenROAD netlist reader accepts, and they are dropped
# since the top overrides none.
orfs_results = $(CURDIR)/$(BUILD)/$(1)/orfs/results/asap7/$(1)/base
orfs_synth = rm -rf $(BUILD)/$(1)/orfs && \
  env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) --no-print-directory \
    -f $(FLOW_HOME)/Makefile -C $(FLOW_HOME) \
    FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(CURDIR) \
    DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
    WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs NUM_CORES=$(NUM_CORES) \
    VERILOG_FILES="$(RTL_$(1))" SDC_FILE=$(abspath $(SDC_$(1))) \
    DONT_USE_CELLS="$(DONT_USE_CELLS)" $(call orfs_results,$(1))/1_2_yosys.v && \
  perl -0pe "s/\blb_slice\s+\#\((?:\s*\.\w+\([^()]*\),?)*\s*\)/lb_slice/g" \
    $(call orfs_results,$(1))/1_2_yosys.v > $(BUILD)/$(1)/1_synth.v && \
  $(PYTHON) flow/scripts/synth_stats.py $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt \
    > $(BUILD)/$(1)/synth_cells.txt && cat $(BUILD)/$(1)/synth_cells.txt

synth-%:
	$(call stage_dirs,$*)
	@$(STAGE) --name synth-$* --quiet \
	  --stamp $(BUILD)/$*/stamps/synth --log $(BUILD)/$*/logs/synth.log \
	  --inputs $(RTL_$*) $(SDC_$*) flow/$*/config.mk flow/synth.mk flow/scripts/synth_stats.py \
	  --outputs $(BUILD)/$*/1_synth.v $(BUILD)/$*/synth_cells.txt \
	  -- bash -c '$(call orfs_synth,$*)'

# FLOORPLAN, POWER GRID AND PLACEMENT
floorplan-lb_slice: synth-lb_slice
floorplan-comacchio_lb: synth-comacchio_lb abstract-lb_slice

floorplan-%:
	$(call stage_dirs,$*)
	@$(STAGE) --name floorplan-$* \
	  --stamp $(BUILD)/$*/stamps/floorplan --log $(BUILD)/$*/logs/floorplan.log \
	  --inputs $(BUILD)/$*/1_synth.v $(SDC_$*) $(filter $(BUILD)/%,$(LEFS_$*) $(LIBS_SLOW_$*) $(LIBS_FAST_$*) $(EARLY_VIEWS_$*) \
	    $(STAGE_LIBS_SLOW_$*) $(STAGE_EARLY_VIEWS_$*)) \
	    $(SHARED_TCL) flow/scripts/floorplan.tcl flow/scripts/scan_replace.tcl \
	    flow/$*/floorplan.tcl \
	  --outputs $(BUILD)/$*/2_floorplan.odb \
	  -- $(call stage_env,$*) $(OPENROAD) flow/scripts/floorplan.tcl

pdn-%: floorplan-%
	@$(STAGE) --name pdn-$* \
	  --stamp $(BUILD)/$*/stamps/pdn --log $(BUILD)/$*/logs/pdn.log \
	  --inputs $(BUILD)/$*/2_floorplan.odb $(SHARED_TCL) flow/scripts/pdn.tcl flow/$*/pdn.tcl \
	  --outputs $(BUILD)/$*/3_pdn.odb \
	  -- $(call stage_env,$*) $(OPENROAD) flow/scripts/pdn.tcl

gpl-%: pdn-%
	@$(STAGE) --name gpl-$* \
	  --stamp $(BUILD)/$*/stamps/gpl --log $(BUILD)/$*/logs/gpl.log \
	  --inputs $(BUILD)/$*/3_pdn.odb $(SDC_$*) $(SHARED_TCL) flow/scripts/global_place.tcl \
	    flow/scripts/scan_stitch.tcl flow/scripts/spares.tcl flow/scripts/spares_eco.tcl flow/$*/place.tcl flow/$*/pins.tcl \
	  --outputs $(BUILD)/$*/4_1_global.odb \
	  -- $(call stage_env,$*) $(OPENROAD) flow/scripts/global_place.tcl

place-%: gpl-%
	@$(STAGE) --name place-$* \
	  --stamp $(BUILD)/$*/stamps/place --log $(BUILD)/$*/logs/place.log \
	  --inputs $(BUILD)/$*/4_1_global.odb $(SDC_$*) $(SHARED_TCL) flow/scripts/detail_place.tcl flow/scripts/spares_eco.tcl \
	  --outputs $(BUILD)/$*/4_place.odb $(BUILD)/$*/4_place.def \
	  -- $(call stage_env,$*) $(OPENROAD) flow/scripts/detail_place.tcl

# CLOCK TREE AND ROUTING
# The top hangs each slice's clock pin early by the routed slice's own mean
# register clock arrival at SS, which the slice's view stage measures.
CTS_INPUTS_comacchio_lb := $(ABSTRACT)/lb_slice_latency_slow.txt
CTS_ENV_comacchio_lb = SLICE_CLOCK_LATENCY=$$(cat $(ABSTRACT)/lb_slice_latency_slow.txt)
cts-%: place-%
	@$(STAGE) --name cts-$* \
	  --stamp $(BUILD)/$*/stamps/cts --log $(BUILD)/$*/logs/cts.log \
	  --inputs $(BUILD)/$*/4_place.odb $(SDC_$*) $(SHARED_TCL) flow/scripts/cts.tcl flow/scripts/cts_gates.tcl flow/$*/cts.tcl $(wildcard flow/$*/repair.tcl) $(CTS_INPUTS_$*) \
	  --outputs $(BUILD)/$*/5_cts.odb \
	  -- $(call stage_env,$*) $(CTS_ENV_$*) $(OPENROAD) flow/scripts/cts.tcl

grt-%: cts-%
	@$(STAGE) --name grt-$* \
	  --stamp $(BUILD)/$*/stamps/grt --log $(BUILD)/$*/logs/grt.log \
	  --inputs $(BUILD)/$*/5_cts.odb $(SDC_$*) $(SHARED_TCL) flow/scripts/global_route.tcl flow/$*/route.tcl $(wildcard flow/$*/repair.tcl) \
	  --outputs $(BUILD)/$*/5_1_grt.odb \
	  -- $(call stage_env,$*) $(OPENROAD) flow/scripts/global_route.tcl

route-%: grt-%
	@$(STAGE) --name route-$* \
	  --stamp $(BUILD)/$*/stamps/route --log $(BUILD)/$*/logs/route.log \
	  --inputs $(BUILD)/$*/5_1_grt.odb $(SDC_$*) $(SHARED_TCL) flow/scripts/detail_route.tcl flow/$*/route.tcl $(wildcard flow/$*/repair.tcl) \
	  --outputs $(BUILD)/$*/6_route.odb \
	  -- $(call stage_env,$*) $(OPENROAD) flow/scripts/detail_route.tcl

# FINAL DATABASE AND GDS
GDS_FILES := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The top's GDS holds the routed slice's own layout
MACRO_GDS_comacchio_lb := $(BUILD)/lb_slice/final.gds

# ECO ON THE ROUTED LEVELS
# Repair on the extracted wires: hold buffers taken off the input paths that
# miss setup, then slew, setup and hold repair, and the changed nets routed
# again. The final stage takes the result.

# The top's own ECO (flow/comacchio_lb/eco.tcl) also repairs its clock wires,
# and routes the whole top again. It runs twice, the second time on the
# first round's wires.
ECO_INPUTS_comacchio_lb := $(SDC_comacchio_lb) $(SHARED_TCL) flow/scripts/extraction.tcl \
  flow/comacchio_lb/eco.tcl flow/comacchio_lb/eco_procs.tcl flow/comacchio_lb/route.tcl flow/comacchio_lb/repair.tcl \
  $(ABSTRACT)/lb_slice_latency_slow.txt $(ABSTRACT)/lb_slice_latency_fast.txt

# eco_round,NAME,STAMP,INPUT DATABASE,OUTPUT STEM,OUTPUT CHECKED
eco_round = @$(STAGE) --name $(1) \
  --stamp $(BUILD)/comacchio_lb/stamps/$(2) --log $(BUILD)/comacchio_lb/logs/$(2).log \
  --inputs $(BUILD)/comacchio_lb/$(3) $(ECO_INPUTS_comacchio_lb) \
  --outputs $(BUILD)/comacchio_lb/$(5) \
  -- $(call stage_env,comacchio_lb) ECO_INPUT=$(3) ECO_OUTPUT=$(4) \
    SLICE_LATENCY_SLOW=$$(cat $(ABSTRACT)/lb_slice_latency_slow.txt) SLICE_LATENCY_FAST=$$(cat $(ABSTRACT)/lb_slice_latency_fast.txt) \
    $(OPENROAD) flow/comacchio_lb/eco.tcl

eco1-comacchio_lb: route-comacchio_lb
	$(call eco_round,eco1-comacchio_lb,eco1,6_route_unfilled.odb,6_eco1,6_eco1_unfilled.odb)

eco-comacchio_lb: eco1-comacchio_lb
	$(call eco_round,eco-comacchio_lb,eco,6_eco1_unfilled.odb,6_eco,6_eco.odb)

# Long nets that break the slew limit or slow a failing path, routed again
# on M6 and M7 around the other wires, and hold repaired in shift mode
# (flow/comacchio_lb/eco_wires.tcl).
wires-comacchio_lb: eco-comacchio_lb
	@$(STAGE) --name wires-comacchio_lb \
	  --stamp $(BUILD)/comacchio_lb/stamps/wires --log $(BUILD)/comacchio_lb/logs/wires.log \
	  --inputs $(BUILD)/comacchio_lb/6_eco_unfilled.odb $(SDC_comacchio_lb) $(SHIFT_SDC_comacchio_lb) $(SHARED_TCL) \
	    flow/scripts/extraction.tcl flow/comacchio_lb/eco_procs.tcl flow/comacchio_lb/eco_wires_nets.tcl \
	    flow/comacchio_lb/eco_wires.tcl flow/comacchio_lb/route.tcl flow/comacchio_lb/repair.tcl \
	  --outputs $(BUILD)/comacchio_lb/6_wires.odb \
	  -- bash -c '$(call stage_env,comacchio_lb) $(OPENROAD) flow/comacchio_lb/eco_wires_nets.tcl && \
	    $(call stage_env,comacchio_lb) SHIFT_SDC=$(SHIFT_SDC_comacchio_lb) $(OPENROAD) flow/comacchio_lb/eco_wires.tcl'

eco-%: route-%
	@$(STAGE) --name eco-$* \
	  --stamp $(BUILD)/$*/stamps/eco --log $(BUILD)/$*/logs/eco.log \
	  --inputs $(BUILD)/$*/6_route_unfilled.odb $(SDC_$*) $(SHARED_TCL) \
	    flow/scripts/eco.tcl flow/scripts/extraction.tcl flow/scripts/cts_gates.tcl flow/$*/route.tcl $(wildcard flow/$*/repair.tcl) \
	  --outputs $(BUILD)/$*/6_eco.odb \
	  -- $(call stage_env,$*) $(OPENROAD) flow/scripts/eco.tcl

# Threshold swaps on the slice's extracted wires, where its ECO stage left
# a few picoseconds of setup, hold or slew, and the nets still over the slew
# limit routed again on M4 to M6 (flow/lb_slice/eco_vt.tcl)
vt-lb_slice: eco-lb_slice
	@$(STAGE) --name vt-lb_slice \
	  --stamp $(BUILD)/lb_slice/stamps/vt --log $(BUILD)/lb_slice/logs/vt.log \
	  --inputs $(BUILD)/lb_slice/6_eco_unfilled.odb $(SDC_lb_slice) $(SHARED_TCL) \
	    flow/scripts/extraction.tcl flow/scripts/eco_spef.tcl flow/lb_slice/eco_vt.tcl flow/lb_slice/route.tcl \
	  --outputs $(BUILD)/lb_slice/6_vt.odb \
	  -- bash -c '$(call stage_env,lb_slice) ECO_INPUT=6_eco_unfilled.odb ECO_SPEF=6_vt_before.spef $(OPENROAD) flow/scripts/eco_spef.tcl && \
	    $(call stage_env,lb_slice) $(OPENROAD) flow/lb_slice/eco_vt.tcl'

# Stages that extract the routed top in a session of their own
# (flow/scripts/eco_spef.tcl) and then edit and route it in a second
# extracted_stage,NAME,INPUT DATABASE,SCRIPT,OUTPUT DATABASE
extracted_stage = @$(STAGE) --name $(1)-comacchio_lb \
  --stamp $(BUILD)/comacchio_lb/stamps/$(1) --log $(BUILD)/comacchio_lb/logs/$(1).log \
  --inputs $(BUILD)/comacchio_lb/$(2) $(SDC_comacchio_lb) $(SHARED_TCL) \
    flow/scripts/extraction.tcl flow/scripts/eco_spef.tcl flow/comacchio_lb/eco_procs.tcl \
    flow/comacchio_lb/$(3) flow/comacchio_lb/route.tcl flow/comacchio_lb/repair.tcl \
  --outputs $(BUILD)/comacchio_lb/$(4) \
  -- bash -c '$(call stage_env,comacchio_lb) ECO_INPUT=$(2) ECO_SPEF=6_$(1)_before.spef $(OPENROAD) flow/scripts/eco_spef.tcl && \
    $(call stage_env,comacchio_lb) $(OPENROAD) flow/comacchio_lb/$(3)'

# Repeaters at the channels' mouths for the nets between the top's two
# columns that still break the slew limit (flow/comacchio_lb/eco_repeat.tcl)
repeat-comacchio_lb: wires-comacchio_lb
	$(call extracted_stage,repeat,6_wires_unfilled.odb,eco_repeat.tcl,6_repeat.odb)

# Clock gates of late or early port registers hung from the net above
# that brings them nearest the mean (flow/comacchio_lb/eco_ports.tcl)
ports-comacchio_lb: repeat-comacchio_lb
	$(call extracted_stage,ports,6_repeat_unfilled.odb,eco_ports.tcl,6_ports.odb)

# Hold on the paths from the slices' outputs, with the slices' arcs timed
# early as flat timing reads them (flow/comacchio_lb/eco_hold.tcl)
hold-comacchio_lb: ports-comacchio_lb
	$(call extracted_stage,hold,6_ports_unfilled.odb,eco_hold.tcl,6_hold.odb)

# Threshold swaps on the top's extracted wires, where the routes of the
# stages before it left a few picoseconds of setup or hold
# (flow/comacchio_lb/eco_vt.tcl). No cell moves and no wire changes.
vt-comacchio_lb: hold-comacchio_lb
	$(call extracted_stage,vt,6_hold_unfilled.odb,eco_vt.tcl,6_vt.odb)

# Each level's last routed database comes from its threshold swaps.
FINAL_INPUT_lb_slice      := 6_vt.odb
FINAL_INPUT_comacchio_lb  := 6_vt.odb
final-lb_slice: vt-lb_slice
final-comacchio_lb: vt-comacchio_lb

final-%:
	@$(STAGE) --name final-$* \
	  --stamp $(BUILD)/$*/stamps/final --log $(BUILD)/$*/logs/final.log \
	  --inputs $(BUILD)/$*/$(FINAL_INPUT_$*) $(SDC_$*) $(SHARED_TCL) flow/scripts/final.tcl flow/scripts/spares_eco.tcl flow/scripts/extraction.tcl flow/scripts/gds.sh $(MACRO_GDS_$*) \
	  --outputs $(BUILD)/$*/final.odb $(BUILD)/$*/final.def $(BUILD)/$*/final.gds $(BUILD)/$*/final.spef \
	  -- bash -c '$(call stage_env,$*) FINAL_INPUT=$(FINAL_INPUT_$*) $(OPENROAD) flow/scripts/final.tcl && \
	    $(call stage_env,$*) FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$${PYTHON_EXE:-python3} "GDS_FILES=$(strip $(GDS_FILES) $(MACRO_GDS_$*))" flow/scripts/gds.sh'

# The libraries of each level's view stage by corner (slow, fast, typical);
# the view check in handoff.mk times the layout with the same ones
view_libs_lb_slice = $(if $(filter slow,$(1)),$(LIBS_SLOW_lb_slice),$(if $(filter fast,$(1)),$(LIBS_FAST_lb_slice),$(call corner_libs,TT)))
view_libs_comacchio_lb = $(if $(filter slow,$(1)),$(LIBS_SLOW_comacchio_lb),$(if $(filter fast,$(1)),$(LIBS_FAST_comacchio_lb),$(call corner_libs,TT) $(ABSTRACT)/lb_slice_typical.lib))

# SLICE VIEWS
# The typical view serves sign-off's power, IR and size checks at the top.
abstract-lb_slice: abstract-slow-lb_slice abstract-fast-lb_slice abstract-typical-lb_slice

abstract-slow-lb_slice abstract-fast-lb_slice abstract-typical-lb_slice: abstract-%-lb_slice: final-lb_slice
	@$(STAGE) --name abstract-$*-lb_slice \
	  --stamp $(BUILD)/lb_slice/stamps/abstract_$* --log $(BUILD)/lb_slice/logs/abstract_$*.log \
	  --inputs $(BUILD)/lb_slice/final.odb $(SDC_lb_slice) flow/scripts/abstract.tcl flow/scripts/procs.tcl flow/scripts/extraction.tcl \
	  --outputs $(ABSTRACT)/lb_slice_$*.lib $(ABSTRACT)/lb_slice_$*_early.lib $(ABSTRACT)/lb_slice_latency_$*.txt \
	  -- $(call stage_env,lb_slice) LB_TIMING_VIEWS=1 VIEW_CORNER=$* \
	    "VIEW_LIBS=$(call view_libs_lb_slice,$*)" \
	    $(OPENROAD) flow/scripts/abstract.tcl

# The budget copy of the slow view is written from the routed slice: its
# mean register clock arrival, midway between early and late as flat timing
# splits the port paths, and the pieces of each boundary net inside it
# (scripts/slice_budget_figures.tcl, scripts/budget_view.py).
budget-view-lb_slice: abstract-slow-lb_slice
	@mkdir -p $(BUDGET_DIR)
	@$(STAGE) --name budget-view-lb_slice \
	  --stamp $(BUDGET_DIR)/stamp --log $(BUDGET_DIR)/budget_view.log \
	  --inputs $(BUILD)/lb_slice/final.odb $(ABSTRACT)/lb_slice_slow.spef $(ABSTRACT)/lb_slice_slow.lib \
	    $(ABSTRACT)/lb_slice_slow_early.lib $(SDC_lb_slice) flow/scripts/procs.tcl \
	    scripts/slice_budget_figures.tcl scripts/budget_view.py \
	  --outputs $(BUDGET_DIR)/lb_slice_figures_slow.txt $(BUDGET_DIR)/lb_slice_slow.lib $(BUDGET_DIR)/lb_slice_slow_early.lib \
	  -- bash -c '$(call stage_env,lb_slice) LB_TIMING_VIEWS=1 FIGURES_DB=$(BUILD)/lb_slice/final.odb \
	      FIGURES_SPEF=$(ABSTRACT)/lb_slice_slow.spef FIGURES=$(BUDGET_DIR)/lb_slice_figures_slow.txt \
	      $(OPENROAD) scripts/slice_budget_figures.tcl && \
	    $(PYTHON) scripts/budget_view.py $(ABSTRACT)/lb_slice_slow.lib $(BUDGET_DIR)/lb_slice_figures_slow.txt \
	      $(BUDGET_DIR)/lb_slice_slow.lib --budget 210 && \
	    cp $(ABSTRACT)/lb_slice_slow_early.lib $(BUDGET_DIR)/lb_slice_slow_early.lib'

# A view in which a boundary input has lost its setup arc must be refused
.PHONY: budget-view-case
budget-view-case: budget-view-lb_slice
	@mkdir -p $(BUDGET_DIR)/case
	$(PYTHON) tests/cases/view_setup_dropped.py $(ABSTRACT)/lb_slice_slow.lib \
	  $(BUDGET_DIR)/case/lb_slice_slow.lib cfg_inject setup_rising
	! $(PYTHON) scripts/budget_view.py $(BUDGET_DIR)/case/lb_slice_slow.lib $(BUDGET_DIR)/lb_slice_figures_slow.txt \
	  $(BUDGET_DIR)/case/lb_slice_slow_budget.lib 2> $(BUDGET_DIR)/case/budget_view.txt
	grep -q "cfg_inject has 0 setup_rising arcs on clk" $(BUDGET_DIR)/case/budget_view.txt
	@echo "budget-view-case: the generator refuses a view without a boundary setup arc"

# TOP VIEWS
abstract-comacchio_lb: abstract-slow-comacchio_lb abstract-fast-comacchio_lb abstract-typical-comacchio_lb

abstract-slow-comacchio_lb abstract-fast-comacchio_lb abstract-typical-comacchio_lb: abstract-%-comacchio_lb: final-comacchio_lb
	@$(STAGE) --name abstract-$*-comacchio_lb \
	  --stamp $(BUILD)/comacchio_lb/stamps/abstract_$* --log $(BUILD)/comacchio_lb/logs/abstract_$*.log \
	  --inputs $(BUILD)/comacchio_lb/final.odb $(SDC_comacchio_lb) flow/scripts/abstract.tcl flow/scripts/procs.tcl flow/scripts/extraction.tcl \
	    $(ABSTRACT)/lb_slice_$*_early.lib \
	  --outputs $(BUILD)/comacchio_lb/abstract/comacchio_lb_$*.lib $(BUILD)/comacchio_lb/abstract/comacchio_lb_$*_early.lib \
	  -- $(call stage_env,comacchio_lb) LB_TIMING_VIEWS=1 VIEW_CORNER=$* \
	    "VIEW_LIBS=$(call view_libs_comacchio_lb,$*)" "VIEW_EARLY_LIBS=$(ABSTRACT)/lb_slice_$*_early.lib" \
	    $(OPENROAD) flow/scripts/abstract.tcl

# CI
# The slice through global placement, held to its constraints in both modes,
# its macros and its supplies. A warning that a constraint matched nothing
# fails it too.
ci-flow: gpl-lb_slice
	@$(call stage_env,lb_slice) MODE=func $(OPENROAD) flow/scripts/ci_constraints.tcl \
	  > $(BUILD)/lb_slice/logs/ci_func.log 2>&1 || { tail -20 $(BUILD)/lb_slice/logs/ci_func.log; exit 1; }
	@$(call stage_env,lb_slice) MODE=shift SDC=$(SHIFT_SDC_lb_slice) $(OPENROAD) flow/scripts/ci_constraints.tcl \
	  > $(BUILD)/lb_slice/logs/ci_shift.log 2>&1 || { tail -20 $(BUILD)/lb_slice/logs/ci_shift.log; exit 1; }
	@! grep -hE "\[WARNING STA-[0-9]+\].*(not found|no valid objects)" \
	  $(BUILD)/lb_slice/logs/ci_func.log $(BUILD)/lb_slice/logs/ci_shift.log
	@$(call stage_env,lb_slice) $(OPENROAD) flow/scripts/ci_layout.tcl \
	  > $(BUILD)/lb_slice/logs/ci_layout.log 2>&1 || { grep FAIL $(BUILD)/lb_slice/logs/ci_layout.log; tail -5 $(BUILD)/lb_slice/logs/ci_layout.log; exit 1; }
	@openroad -python -exit scripts/check_floorplan.py $(BUILD)/lb_slice/4_1_global.odb
	@echo "ci-flow: clean"

# FLOORPLAN AND SCAN TARGETS
# The second run feeds the check a copy with one pin on the wrong edge, and
# passes only if the check rejects it.
# CI runs it on the globally placed slice.
FLOORPLAN_DB ?= $(BUILD)/lb_slice/4_place.odb

check-floorplan: $(if $(findstring 4_1_global,$(FLOORPLAN_DB)),gpl-lb_slice,place-lb_slice)
	openroad -python -exit scripts/check_floorplan.py $(FLOORPLAN_DB)
	@mkdir -p $(BUILD)/lb_slice/cases
	openroad -python -exit tests/cases/lb_slice_pin_moved.py \
	  $(FLOORPLAN_DB) $(BUILD)/lb_slice/cases/pin_moved.odb
	! openroad -python -exit scripts/check_floorplan.py $(BUILD)/lb_slice/cases/pin_moved.odb

# LANDING CHECKS
# The model's tests, the bench and mutants at both levels through sign-off, the slice
# through global placement with its own checks, and the constraints of both
# levels held to their limits before routing.
# The landing checks (ci.mk)
include ci.mk

# PICTURES
# The committed pictures in runs/ are made from the placements' and the final
# databases' own pictures.
pictures: place-comacchio_lb final-comacchio_lb
	convert $(BUILD)/lb_slice/reports/place.png -resize 420x -colors 32 runs/lb_slice_place.png
	convert $(BUILD)/comacchio_lb/reports/place.png -resize 200x -colors 32 runs/comacchio_lb_place.png
	env QT_QPA_PLATFORM=offscreen RESULT_DIR=$(BUILD)/lb_slice PICTURE_RESOLUTION=0.1 \
	  openroad -no_init -no_splash -exit flow/scripts/picture.tcl
	env QT_QPA_PLATFORM=offscreen RESULT_DIR=$(BUILD)/comacchio_lb PICTURE_RESOLUTION=0.25 \
	  openroad -no_init -no_splash -exit flow/scripts/picture.tcl
	convert $(BUILD)/lb_slice/reports/final.png -resize 420x -colors 32 runs/lb_slice_final.png
	convert $(BUILD)/comacchio_lb/reports/final.png -resize 240x -colors 32 runs/comacchio_lb_final.png
	convert $(BUILD)/lb_slice/reports/clock.png -resize 420x -colors 32 runs/lb_slice_clock.png
	convert $(BUILD)/comacchio_lb/reports/clock.png -resize 240x -colors 32 runs/comacchio_lb_clock.png

# CLOCK TREE REPORTS
# Insertion delay of each level's final tree by level, master and wire, at
# both corners, on the extracted wires.
clock-tree-%: final-%
	for corner in slow fast; do \
	  $(call stage_env,$*) TREE_DB=$(BUILD)/$*/final.odb TREE_SPEF=$(BUILD)/$*/final.spef TREE_CORNER=$$corner \
	    $(OPENROAD) scripts/clock_tree.tcl > $(BUILD)/$*/reports/clock_tree_$$corner.txt || exit 1; \
	  tail -n +1 $(BUILD)/$*/reports/clock_tree_$$corner.txt | grep -v "^\[" ; \
	done

# HAND-OFF VIEWS (handoff.mk)
include handoff.mk

# SIGN-OFF
# Both levels to GDS, the sign-off command at each, then the project's own
# checks. Every step runs even when an earlier one fails, and the target
# fails if any did. SIGNOFF_FLAGS=--record writes the figures to
# runs/signoff.csv. The slice's sign-off runs beside the top's stages, and
# the top's beside the own checks, each on half the cores; the top's
# sign-off starts once the slice's has ended, since it reads its report.
include checks.mk flat.mk

OWN_CHECKS := flat-timing flat-timing-case flat-timing-setup-case check-scan-lb_slice check-scan-comacchio_lb \
  check-fourstate check-physical-lb_slice check-physical-comacchio_lb check-cases \
  check-views check-views-case
SIDE_CORES = $(shell echo $$(( $(NUM_CORES) / 2 > 0 ? $(NUM_CORES) / 2 : 1 )))

.PHONY: signoff
signoff: final-lb_slice abstract-lb_slice
	@failed=""; mkdir -p $(BUILD)/signoff; \
	signoff run signoff/lb_slice.toml -j $(SIDE_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/lb_slice \
	  > $(BUILD)/signoff/lb_slice.log 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory final-comacchio_lb abstract-comacchio_lb || failed="$$failed flow:comacchio_lb"; \
	wait $$slice || failed="$$failed signoff:lb_slice"; cat $(BUILD)/signoff/lb_slice.log; \
	signoff run signoff/comacchio_lb.toml -j $(SIDE_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/comacchio_lb \
	  > $(BUILD)/signoff/comacchio_lb.log 2>&1 & top=$$!; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory NUM_CORES=$(SIDE_CORES) $$check || failed="$$failed $$check"; done; \
	wait $$top || failed="$$failed signoff:comacchio_lb"; cat $(BUILD)/signoff/comacchio_lb.log; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: all passed"
