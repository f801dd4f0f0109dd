BUILD     ?= build
NUM_CORES ?= 8
PYTHON    ?= python3

# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlist, SPEF and SDC of both levels and the flat timing
# reports, collected in one folder for chip integration
HANDOFF := $(BUILD)/handoff
LEVELS  := lb_slice comacchio_lb
CORNERS := slow typical fast
VIEWS_lb_slice     ?= $(ABSTRACT)
VIEWS_comacchio_lb ?= $(BUILD)/comacchio_lb/abstract
FLAT_SESSIONS      := func_SS func_FF shift_SS shift_FF

handoff_views = $(VIEWS_$(1))/$(1).lef $(foreach corner,$(CORNERS),$(VIEWS_$(1))/$(1)_$(corner).lib $(VIEWS_$(1))/$(1)_$(corner)_early.lib)
handoff_files = $(1)/$(1).gds $(1)/$(1).v $(1)/$(1).spef $(1)/$(1).lef \
  $(foreach corner,$(CORNERS),$(1)/$(1)_$(corner).lib $(1)/$(1)_$(corner)_early.lib) \
  $(1)/$(notdir $(SDC_$(1))) $(1)/$(notdir $(SHIFT_SDC_$(1)))
HANDOFF_FILES := README.txt $(foreach level,$(LEVELS),$(call handoff_files,$(level))) \
  comacchio_lb/comacchio_lb_flat_func.sdc flat/report.txt $(foreach session,$(FLAT_SESSIONS),flat/$(session)/ports.csv)

.PHONY: handoff
handoff: final-lb_slice final-comacchio_lb abstract-lb_slice abstract-comacchio_lb flat-timing
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/lb_slice $(HANDOFF)/comacchio_lb $(addprefix $(HANDOFF)/flat/,$(FLAT_SESSIONS))
	@for level in $(LEVELS); do \
	  for kind in gds v spef; do cp $(BUILD)/$$level/final.$$kind $(HANDOFF)/$$level/$$level.$$kind || exit 1; done; \
	done
	cp $(call handoff_views,lb_slice) $(SDC_lb_slice) $(SHIFT_SDC_lb_slice) $(HANDOFF)/lb_slice/
	cp $(call handoff_views,comacchio_lb) $(SDC_comacchio_lb) $(SHIFT_SDC_comacchio_lb) \
	  constraints/comacchio_lb_flat_func.sdc $(HANDOFF)/comacchio_lb/
	cp $(FLAT_DIR)/report.txt $(HANDOFF)/flat/
	@for session in $(FLAT_SESSIONS); do cp $(FLAT_DIR)/$$session/ports.csv $(HANDOFF)/flat/$$session/ || exit 1; done
	@printf '%s\n' \
	  "Comacchio-LB hand-off views" \
	  "" \
	  "comacchio_lb/  top level. Its GDS holds the layout of the four lb_slice instances." \
	  "lb_slice/      table slice, one netlist and one abstract for all four instances." \
	  "flat/          flat timing of the top with the slices expanded: report.txt lists every" \
	  "               slice port path, and each session (mode_corner) has its own ports.csv." \
	  "" \
	  "Liberty views are written at SS (NAME_slow.lib), TT (NAME_typical.lib) and FF" \
	  "(NAME_fast.lib). Read each with read_liberty -max, and its twin NAME_CORNER_early.lib," \
	  "whose clock-to-output arcs follow the earliest path, with read_liberty -min." \
	  "" \
	  "ASAP7 has one set of RC rules, so each level has a single extracted SPEF (NAME.spef)" \
	  "that serves every corner. The slice's SPEF is read once for each instance, with" \
	  "read_spef -path u_slice0 to u_slice3." \
	  "" \
	  "The SDC files are the functional (NAME_func.sdc) and scan shift (NAME_shift.sdc) modes" \
	  "of each level. comacchio_lb_flat_func.sdc is the functional mode of the flat timing" \
	  "above, and reads comacchio_lb_func.sdc from its own folder." \
	  > $(HANDOFF)/README.txt
	@missing=""; for file in $(HANDOFF_FILES); do [ -s $(HANDOFF)/$$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: missing$$missing"; exit 1; fi
	@mkdir -p $(VIEW_CHECKS)
	$(PYTHON) scripts/check_views.py flat-ports --slice-lef $(HANDOFF)/lb_slice/lb_slice.lef \
	  --slice-lib $(HANDOFF)/lb_slice/lb_slice_slow.lib --flat-dir $(HANDOFF)/flat \
	  --instances u_slice0 u_slice1 u_slice2 u_slice3 --sessions $(FLAT_SESSIONS) --report $(VIEW_CHECKS)/flat_ports.txt
	@ls -lR $(HANDOFF)

# VIEW CHECKS
# Each level's Liberty views against the timing of its own final database,
# corner by corner, and its LEF against its DEF. The measurement reads the
# SDC with LB_TIMING_VIEWS set and clears the derates and output loads, which
# write_timing_model leaves out as well.
# The tolerance is 1 ps. The check times the same paths as the view, so the
# two agree to rounding, and 1 ps is a sixth of the 6 ps hold margin that the
# top's hold stage repairs to.
VIEW_CHECKS    ?= $(BUILD)/view_checks
VIEW_TOLERANCE := 1.0
VIEW_DB_lb_slice       ?= $(BUILD)/lb_slice/final.odb
VIEW_DB_comacchio_lb   ?= $(BUILD)/comacchio_lb/final.odb
VIEW_SPEF_lb_slice     ?= $(BUILD)/lb_slice/final.spef
VIEW_SPEF_comacchio_lb ?= $(BUILD)/comacchio_lb/final.spef
VIEW_DEF_lb_slice      ?= $(BUILD)/lb_slice/final.def
VIEW_DEF_comacchio_lb  ?= $(BUILD)/comacchio_lb/final.def

# The view stages' libraries (view_libs_LEVEL in the Makefile), and for the
# top the slices' early views
VIEW_EARLY_lb_slice     :=
VIEW_EARLY_comacchio_lb  = $(ABSTRACT)/lb_slice_$(1)_early.lib

# view_timing,LEVEL,CORNER
define view_timing
$(VIEW_CHECKS)/$(1)_$(2)_measured.csv: $(VIEW_DB_$(1)) $(VIEW_SPEF_$(1)) $(SDC_$(1)) scripts/check_views.tcl
	@mkdir -p $(VIEW_CHECKS)
	env LEVEL=$(1) VIEW_CORNER=$(2) LB_TIMING_VIEWS=1 SDC=$(SDC_$(1)) VIEW_DB=$(VIEW_DB_$(1)) VIEW_SPEF=$(VIEW_SPEF_$(1)) \
	  "VIEW_LIBS=$(call view_libs_$(1),$(2))" "VIEW_EARLY_LIBS=$(call VIEW_EARLY_$(1),$(2))" VIEW_MEASURED=$$@.part \
	  $(OPENROAD) scripts/check_views.tcl > $(VIEW_CHECKS)/$(1)_$(2)_measured.log 2>&1 \
	  || { tail -5 $(VIEW_CHECKS)/$(1)_$(2)_measured.log; exit 1; }
	mv $$@.part $$@

.PHONY: check-views-timing-$(1)-$(2)
check-views-timing-$(1)-$(2): $(VIEW_CHECKS)/$(1)_$(2)_measured.csv
	$(PYTHON) scripts/check_views.py timing --level $(1) --corner $(2) \
	  --late $(VIEWS_$(1))/$(1)_$(2).lib --early $(VIEWS_$(1))/$(1)_$(2)_early.lib \
	  --measured $$< --tolerance $(VIEW_TOLERANCE) --report $(VIEW_CHECKS)/$(1)_$(2)_timing.txt
endef
$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(eval $(call view_timing,$(level),$(corner)))))

# The top's DEF places the slices, whose layers come from their abstract
.PHONY: check-views-layout-lb_slice check-views-layout-comacchio_lb
check-views-layout-lb_slice check-views-layout-comacchio_lb: check-views-layout-%:
	@mkdir -p $(VIEW_CHECKS)
	$(PYTHON) scripts/check_views.py layout --level $* --lef $(VIEWS_$*)/$*.lef --def $(VIEW_DEF_$*) \
	  --tech-lef $(TECH_LEF) --cell-lefs $(LEFS_$*) --report $(VIEW_CHECKS)/$*_layout.txt

VIEW_CHECK_TARGETS := $(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),check-views-timing-$(level)-$(corner)) \
  check-views-layout-$(level))

.PHONY: check-views
check-views:
	@failed=""; \
	for check in $(VIEW_CHECK_TARGETS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "check-views: failed:$$failed"; exit 1; fi; echo "check-views: all passed"

# BAD VIEW
# A copy of the slice's late view at FF with the rising setup of req_valid
# 20 ps high. The check must fail on that arc, by that much.
.PHONY: check-views-case
check-views-case: $(VIEW_CHECKS)/lb_slice_fast_measured.csv
	@mkdir -p $(VIEW_CHECKS)/case
	$(PYTHON) tests/cases/view_setup_shifted.py $(VIEWS_lb_slice)/lb_slice_fast.lib \
	  $(VIEW_CHECKS)/case/lb_slice_fast.lib req_valid setup_rising rise_constraint 20
	! $(PYTHON) scripts/check_views.py timing --level lb_slice --corner fast \
	  --late $(VIEW_CHECKS)/case/lb_slice_fast.lib --early $(VIEWS_lb_slice)/lb_slice_fast_early.lib \
	  --measured $< --tolerance $(VIEW_TOLERANCE) --report $(VIEW_CHECKS)/case/timing.txt > /dev/null
	grep -E "^FAIL late setup lb_slice fast req_valid rise from clk: .* diff \+(19\.9[0-9]|20\.0[0-9]) " \
	  $(VIEW_CHECKS)/case/timing.txt
	@echo "check-views-case: the check rejects the view with one setup arc 20 ps high"
