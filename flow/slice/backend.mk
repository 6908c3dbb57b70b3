# Slice clock trees and routing, included by the Makefile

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
