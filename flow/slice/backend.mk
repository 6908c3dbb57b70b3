# Slice clock trees, routing and hand-off views, included by the Makefile

# Clock trees, timing repair after them
$(SLICE_DIR)/4_cts.md5: FORCE $(SLICE_DIR)/3_place.odb | $(SLICE_DIR)
	$(call update_stamp,$(SLICE_DIR)/3_place.def flow/slice/cts.tcl $(SLICE_CONSTRAINTS))

$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/4_cts.md5 $(SLICE_DIR)/3_place.odb
	$(SLICE_ENV) $(call pnr_stage,flow/slice/cts.tcl,$(SLICE_DIR)/4_cts.log)
	@grep -E '^cts:' $(SLICE_DIR)/4_cts.log

$(SLICE_DIR)/4_cts.def $(SLICE_DIR)/4_cts.sdc: $(SLICE_DIR)/4_cts.odb

.PHONY: slice-cts
slice-cts: $(SLICE_DIR)/4_cts.odb

# Global and detailed routing, fillers
$(SLICE_DIR)/5_route.md5: FORCE $(SLICE_DIR)/4_cts.odb | $(SLICE_DIR)
	$(call update_stamp,$(SLICE_DIR)/4_cts.def flow/slice/route.tcl $(SLICE_CONSTRAINTS))

$(SLICE_DIR)/5_route.odb: $(SLICE_DIR)/5_route.md5 $(SLICE_DIR)/4_cts.odb
	$(SLICE_ENV) $(call pnr_stage,flow/slice/route.tcl,$(SLICE_DIR)/5_route.log)
	@grep -E '^route:' $(SLICE_DIR)/5_route.log

$(SLICE_DIR)/5_route.def $(SLICE_DIR)/5_route.v: $(SLICE_DIR)/5_route.odb

.PHONY: slice-route
slice-route: $(SLICE_DIR)/5_route.odb

# Timing repair on the routed layout
$(SLICE_DIR)/5_eco.md5: FORCE $(SLICE_DIR)/5_route.odb | $(SLICE_DIR)
	$(call update_stamp,$(SLICE_DIR)/5_route.def flow/slice/eco.tcl tools/hooks/slice_route_eco.tcl $(SLICE_CONSTRAINTS))

$(SLICE_DIR)/5_eco.odb: $(SLICE_DIR)/5_eco.md5 $(SLICE_DIR)/5_route.odb
	$(SLICE_ENV) $(call pnr_stage,flow/slice/eco.tcl,$(SLICE_DIR)/5_eco.log)
	@grep -E '^route:' $(SLICE_DIR)/5_eco.log

$(SLICE_DIR)/5_eco.def $(SLICE_DIR)/5_eco.v: $(SLICE_DIR)/5_eco.odb

.PHONY: slice-eco
slice-eco: $(SLICE_DIR)/5_eco.odb

# Hand-off layout, netlist, parasitics and abstract of the routed slice
$(SLICE_DIR)/6_final.md5: FORCE $(SLICE_DIR)/5_eco.odb | $(SLICE_DIR)
	$(call update_stamp,$(SLICE_DIR)/5_eco.def flow/slice/final.tcl tools/hooks/slice_final.tcl)

$(SLICE_DIR)/6_final.def: $(SLICE_DIR)/6_final.md5 $(SLICE_DIR)/5_eco.odb
	$(SLICE_ENV) $(call pnr_stage,flow/slice/final.tcl,$(SLICE_DIR)/6_final.log)
	@grep -E '^final:' $(SLICE_DIR)/6_final.log

$(SLICE_DIR)/6_final.v $(SLICE_DIR)/6_final.spef $(SLICE_DIR)/6_final.gds $(SLICE_DIR)/c2c_slice.lef: $(SLICE_DIR)/6_final.def

# Timing views of the routed slice for the top, one session a corner
$(SLICE_DIR)/views.md5: FORCE $(SLICE_DIR)/6_final.def | $(SLICE_DIR)
	$(call update_stamp,$(SLICE_DIR)/5_eco.def $(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.spef flow/slice/views.tcl flow/common/kit.tcl flow/common/hooks.tcl $(SLICE_CONSTRAINTS))

$(SLICE_DIR)/c2c_slice_slow.lib: $(SLICE_DIR)/views.md5
	$(SLICE_ENV) KIT_CORNER=SS $(call pnr_stage,flow/slice/views.tcl,$(SLICE_DIR)/views_slow.log)

$(SLICE_DIR)/c2c_slice_fast.lib: $(SLICE_DIR)/views.md5
	$(SLICE_ENV) KIT_CORNER=FF $(call pnr_stage,flow/slice/views.tcl,$(SLICE_DIR)/views_fast.log)

$(SLICE_DIR)/c2c_slice_typical.lib: $(SLICE_DIR)/views.md5
	$(SLICE_ENV) KIT_CORNER=TT $(call pnr_stage,flow/slice/views.tcl,$(SLICE_DIR)/views_typical.log)

# Each view's session also writes the slices' mean core clock arrival and
# the clock insertion of the reset synchronizers
$(SLICE_DIR)/core_clk_latency_slow.txt $(SLICE_DIR)/reset_insertion_slow.txt: $(SLICE_DIR)/c2c_slice_slow.lib
$(SLICE_DIR)/core_clk_latency_fast.txt $(SLICE_DIR)/reset_insertion_fast.txt: $(SLICE_DIR)/c2c_slice_fast.lib

.PHONY: slice-final
slice-final: $(SLICE_DIR)/6_final.def $(SLICE_DIR)/c2c_slice_slow.lib $(SLICE_DIR)/c2c_slice_fast.lib \
  $(SLICE_DIR)/c2c_slice_typical.lib
