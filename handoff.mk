# HAND-OFF VIEWS
# GDS, netlist, SPEF and SDC of both levels, and the slice's LEF abstract and
# Liberty views, collected in one folder for chip integration.
HANDOFF := $(BUILD)/handoff

.PHONY: handoff
handoff: final-comacchio_lb abstract-lb_slice abstract-comacchio_lb
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/lb_slice $(HANDOFF)/comacchio_lb
	cp $(BUILD)/lb_slice/final.gds $(BUILD)/lb_slice/final.v $(BUILD)/lb_slice/final.spef \
	  $(ABSTRACT)/lb_slice.lef $(ABSTRACT)/lb_slice_slow.lib $(ABSTRACT)/lb_slice_fast.lib \
	  $(SDC_lb_slice) $(SHIFT_SDC_lb_slice) $(HANDOFF)/lb_slice/
	cp $(BUILD)/comacchio_lb/final.gds $(BUILD)/comacchio_lb/final.v $(BUILD)/comacchio_lb/final.spef \
	  $(BUILD)/comacchio_lb/abstract/comacchio_lb.lef $(BUILD)/comacchio_lb/abstract/comacchio_lb_slow.lib \
	  $(BUILD)/comacchio_lb/abstract/comacchio_lb_fast.lib $(SDC_comacchio_lb) $(SHIFT_SDC_comacchio_lb) $(HANDOFF)/comacchio_lb/
	@ls -l $(HANDOFF)/*

