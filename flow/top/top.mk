# Top level: floorplan, power grid, pins, H-tree and placement

TOP_DIR := $(BUILD)/c2c_top
TOP_NETLIST ?= $(SYNTH_DIR)/c2c_top.v
TOP_SLICE_LEF ?= $(SLICE_DIR)/c2c_slice.lef
TOP_SLICE_LIB ?= $(SLICE_DIR)/c2c_slice_slow.lib
TOP_SLICE_GDS ?= $(SLICE_DIR)/6_final.gds
TOP_SLICE_LATENCY_FILE ?= $(SLICE_DIR)/core_clk_latency_slow.txt
TOP_SLICE_LATENCY_FAST_FILE ?= $(SLICE_DIR)/core_clk_latency_fast.txt
TOP_CONSTRAINTS_ALL := constraints/c2c_top_func.sdc constraints/c2c_top_common.sdc
TOP_VIEWS := flow/top/libs.tcl flow/common/kit.tcl flow/common/hooks.tcl $(TOP_SLICE_LIB) $(TOP_SLICE_LATENCY_FILE) \
  $(TOP_SLICE_LATENCY_FAST_FILE)
TOP_ENV := TOP_BUILD=$(TOP_DIR) TOP_NETLIST=$(TOP_NETLIST) TOP_SLICE_LEF=$(TOP_SLICE_LEF) \
  TOP_SLICE_GDS=$(TOP_SLICE_GDS) TOP_SLICE_LATENCY=$$(cat $(TOP_SLICE_LATENCY_FILE)) \
  TOP_SLICE_LATENCY_FAST=$$(cat $(TOP_SLICE_LATENCY_FAST_FILE)) \
  TOP_SLICE_LIB=$(TOP_SLICE_LIB)

$(TOP_DIR):
	mkdir -p $@

# Floorplan: die from the slice outline, slices in one row, taps
$(TOP_DIR)/1_floorplan.md5: FORCE $(TOP_NETLIST) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SLICE_LATENCY_FILE) \
  $(TOP_SLICE_LATENCY_FAST_FILE) | $(TOP_DIR)
	$(call update_stamp,$(TOP_NETLIST) $(TOP_SLICE_LEF) $(TOP_VIEWS) flow/top/floorplan.tcl)

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/1_floorplan.md5
	$(TOP_ENV) $(call pnr_stage,flow/top/floorplan.tcl,$(TOP_DIR)/1_floorplan.log)
	@grep -E '^floorplan:' $(TOP_DIR)/1_floorplan.log

# Power grid and bump source points
$(TOP_DIR)/2_pdn.md5: FORCE $(TOP_DIR)/1_floorplan.odb
	$(call update_stamp,$(TOP_DIR)/1_floorplan.def $(TOP_VIEWS) flow/top/pdn.tcl)

$(TOP_DIR)/2_pdn.odb $(TOP_DIR)/power_sources.toml: $(TOP_DIR)/2_pdn.md5
	$(TOP_ENV) $(call pnr_stage,flow/top/pdn.tcl,$(TOP_DIR)/2_pdn.log)
	@grep -E '^pdn:' $(TOP_DIR)/2_pdn.log

# Pins over their slices and at the spine
$(TOP_DIR)/3_pins.md5: FORCE $(TOP_DIR)/2_pdn.odb
	$(call update_stamp,$(TOP_DIR)/2_pdn.def $(TOP_VIEWS) flow/top/pins.tcl)

$(TOP_DIR)/3_pins.odb: $(TOP_DIR)/3_pins.md5
	$(TOP_ENV) $(call pnr_stage,flow/top/pins.tcl,$(TOP_DIR)/3_pins.log)
	@grep -E '^pins:' $(TOP_DIR)/3_pins.log

# Core clock H-tree and the spine's delayed branch
$(TOP_DIR)/4_htree.md5: FORCE $(TOP_DIR)/3_pins.odb
	$(call update_stamp,$(TOP_DIR)/3_pins.def $(TOP_VIEWS) flow/top/htree.tcl $(TOP_CONSTRAINTS_ALL))

$(TOP_DIR)/4_htree.odb: $(TOP_DIR)/4_htree.md5
	$(TOP_ENV) $(call pnr_stage,flow/top/htree.tcl,$(TOP_DIR)/4_htree.log)
	@grep -E '^htree:' $(TOP_DIR)/4_htree.log

# Placement of the spine, port buffers and tie cells, with repair
$(TOP_DIR)/5_place.md5: FORCE $(TOP_DIR)/4_htree.odb
	$(call update_stamp,$(TOP_DIR)/4_htree.def $(TOP_VIEWS) flow/top/place.tcl $(TOP_CONSTRAINTS_ALL))

$(TOP_DIR)/5_place.odb: $(TOP_DIR)/5_place.md5
	$(TOP_ENV) $(call pnr_stage,flow/top/place.tcl,$(TOP_DIR)/5_place.log)
	@grep -E '^place:' $(TOP_DIR)/5_place.log

$(TOP_DIR)/%.def: $(TOP_DIR)/%.odb ;

# Pictures of the placed top, whole and around the spine
$(TOP_DIR)/5_place.png: $(TOP_DIR)/5_place.def flow/top/image.tcl
	TOP_SLICE_LEF=$(TOP_SLICE_LEF) IMAGE_DEF=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/top/image.tcl > $(TOP_DIR)/5_place_picture.log 2>&1

# Spine leaf tree, routing and fill
$(TOP_DIR)/6_route.md5: FORCE $(TOP_DIR)/5_place.odb
	$(call update_stamp,$(TOP_DIR)/5_place.def $(TOP_VIEWS) $(TOP_SLICE_LIB:_slow.lib=_fast.lib) flow/top/route.tcl tools/hooks/top_route_start.tcl tools/hooks/top_route_end.tcl $(TOP_CONSTRAINTS_ALL))

$(TOP_DIR)/6_route.odb: $(TOP_DIR)/6_route.md5
	$(TOP_ENV) $(call pnr_stage,flow/top/route.tcl,$(TOP_DIR)/6_route.log)
	@grep -E '^route:' $(TOP_DIR)/6_route.log

# Hand-off layout with the slices merged, netlist, parasitics and abstract
$(TOP_DIR)/7_final.md5: FORCE $(TOP_DIR)/6_route.odb
	$(call update_stamp,$(TOP_DIR)/6_route.def $(TOP_SLICE_GDS) flow/top/final.tcl tools/hooks/top_final.tcl)

$(TOP_DIR)/7_final.def: $(TOP_DIR)/7_final.md5
	$(TOP_ENV) $(call pnr_stage,flow/top/final.tcl,$(TOP_DIR)/7_final.log)
	@grep -E '^final:' $(TOP_DIR)/7_final.log

.PHONY: top-floorplan top-pdn top-pins top-htree top-place top-image top-route top-final
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-pdn: $(TOP_DIR)/2_pdn.odb
top-pins: $(TOP_DIR)/3_pins.odb
top-htree: $(TOP_DIR)/4_htree.odb
top-place: $(TOP_DIR)/5_place.odb
top-image: $(TOP_DIR)/5_place.png
top-route: $(TOP_DIR)/6_route.odb
top-final: $(TOP_DIR)/7_final.def

