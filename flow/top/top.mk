# Top level: floorplan, power grid, pins, H-tree and placement

TOP_SLICE_LEF ?= $(SLICE_DIR)/c2c_slice.lef
TOP_SLICE_LIB ?= $(SLICE_DIR)/c2c_slice_slow.lib
TOP_SLICE_GDS ?= $(SLICE_DIR)/6_final.gds
TOP_SLICE_LATENCY_FILE ?= $(SLICE_DIR)/core_clk_latency_slow.txt
TOP_SLICE_LATENCY_FAST_FILE ?= $(SLICE_DIR)/core_clk_latency_fast.txt
TOP_SLICE_RESETS ?= $(SLICE_DIR)/reset_insertion_slow.txt
TOP_VIEWS := flow/top/libs.tcl flow/common/kit.tcl flow/common/hooks.tcl $(TOP_SLICE_LIB) $(TOP_SLICE_LATENCY_FILE) \
  $(TOP_SLICE_LATENCY_FAST_FILE) $(TOP_SLICE_RESETS)

# Stages of one block: $(call top_flow,TARGET,DESIGN,VARIABLE). TARGET
# starts the block's target names (top-place), DESIGN names its netlist,
# constraints and build folder, and VARIABLE starts the names of its own
# variables (TOP_NETLIST).
define top_flow
$(3)_DIR := $$(BUILD)/$(2)
$(3)_NETLIST ?= $$(SYNTH_DIR)/$(2).v
$(3)_CONSTRAINTS_ALL := constraints/$(2)_func.sdc constraints/c2c_top_common.sdc
$(3)_ENV := TOP_DESIGN=$(2) TOP_BUILD=$$($(3)_DIR) TOP_NETLIST=$$($(3)_NETLIST) TOP_SLICE_LEF=$$(TOP_SLICE_LEF) \
  TOP_SLICE_GDS=$$(TOP_SLICE_GDS) TOP_SLICE_LATENCY=$$$$(cat $$(TOP_SLICE_LATENCY_FILE)) \
  TOP_SLICE_LATENCY_FAST=$$$$(cat $$(TOP_SLICE_LATENCY_FAST_FILE)) \
  TOP_SLICE_LIB=$$(TOP_SLICE_LIB) TOP_SLICE_RESETS=$$(TOP_SLICE_RESETS)

$$($(3)_DIR):
	mkdir -p $$@

# Floorplan: die from the slice outline, slices in one row, taps
$$($(3)_DIR)/1_floorplan.md5: FORCE $$($(3)_NETLIST) $$(TOP_SLICE_LEF) $$(TOP_SLICE_LIB) $$(TOP_SLICE_LATENCY_FILE) \
  $$(TOP_SLICE_LATENCY_FAST_FILE) $$(TOP_SLICE_RESETS) | $$($(3)_DIR)
	$$(call update_stamp,$$($(3)_NETLIST) $$(TOP_SLICE_LEF) $$(TOP_VIEWS) flow/top/floorplan.tcl)

$$($(3)_DIR)/1_floorplan.odb: $$($(3)_DIR)/1_floorplan.md5
	$$($(3)_ENV) $$(call pnr_stage,flow/top/floorplan.tcl,$$($(3)_DIR)/1_floorplan.log)
	@grep -E '^floorplan:' $$($(3)_DIR)/1_floorplan.log

# Power grid and bump source points
$$($(3)_DIR)/2_pdn.md5: FORCE $$($(3)_DIR)/1_floorplan.odb
	$$(call update_stamp,$$($(3)_DIR)/1_floorplan.def $$(TOP_VIEWS) flow/top/pdn.tcl)

$$($(3)_DIR)/2_pdn.odb $$($(3)_DIR)/power_sources.toml: $$($(3)_DIR)/2_pdn.md5
	$$($(3)_ENV) $$(call pnr_stage,flow/top/pdn.tcl,$$($(3)_DIR)/2_pdn.log)
	@grep -E '^pdn:' $$($(3)_DIR)/2_pdn.log

# Pins over their slices and at the spine
$$($(3)_DIR)/3_pins.md5: FORCE $$($(3)_DIR)/2_pdn.odb
	$$(call update_stamp,$$($(3)_DIR)/2_pdn.def $$(TOP_VIEWS) flow/top/pins.tcl)

$$($(3)_DIR)/3_pins.odb: $$($(3)_DIR)/3_pins.md5
	$$($(3)_ENV) $$(call pnr_stage,flow/top/pins.tcl,$$($(3)_DIR)/3_pins.log)
	@grep -E '^pins:' $$($(3)_DIR)/3_pins.log

# Core clock H-tree and the spine's delayed branch
$$($(3)_DIR)/4_htree.md5: FORCE $$($(3)_DIR)/3_pins.odb
	$$(call update_stamp,$$($(3)_DIR)/3_pins.def $$(TOP_VIEWS) flow/top/htree.tcl $$($(3)_CONSTRAINTS_ALL))

$$($(3)_DIR)/4_htree.odb: $$($(3)_DIR)/4_htree.md5
	$$($(3)_ENV) $$(call pnr_stage,flow/top/htree.tcl,$$($(3)_DIR)/4_htree.log)
	@grep -E '^htree:' $$($(3)_DIR)/4_htree.log

# Placement of the spine, port buffers and tie cells, with repair
$$($(3)_DIR)/5_place.md5: FORCE $$($(3)_DIR)/4_htree.odb
	$$(call update_stamp,$$($(3)_DIR)/4_htree.def $$(TOP_VIEWS) flow/top/place.tcl $$($(3)_CONSTRAINTS_ALL))

$$($(3)_DIR)/5_place.odb: $$($(3)_DIR)/5_place.md5
	$$($(3)_ENV) $$(call pnr_stage,flow/top/place.tcl,$$($(3)_DIR)/5_place.log)
	@grep -E '^place:' $$($(3)_DIR)/5_place.log

$$($(3)_DIR)/%.def: $$($(3)_DIR)/%.odb ;

# Pictures of the placed block, whole and around the spine
$$($(3)_DIR)/5_place.png: $$($(3)_DIR)/5_place.def flow/top/image.tcl
	TOP_SLICE_LEF=$$(TOP_SLICE_LEF) IMAGE_DEF=$$< IMAGE_PNG=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/top/image.tcl > $$($(3)_DIR)/5_place_picture.log 2>&1

# Spine leaf tree, routing and fill
$$($(3)_DIR)/6_route.md5: FORCE $$($(3)_DIR)/5_place.odb
	$$(call update_stamp,$$($(3)_DIR)/5_place.def $$(TOP_VIEWS) $$(TOP_SLICE_LIB:_slow.lib=_fast.lib) flow/top/route.tcl tools/hooks/top_route_start.tcl tools/hooks/top_global_hold.tcl tools/hooks/top_route_end.tcl $$($(3)_CONSTRAINTS_ALL))

$$($(3)_DIR)/6_route.odb: $$($(3)_DIR)/6_route.md5
	$$($(3)_ENV) $$(call pnr_stage,flow/top/route.tcl,$$($(3)_DIR)/6_route.log)
	@grep -E '^route:' $$($(3)_DIR)/6_route.log

# Hand-off layout with the slices merged, netlist, parasitics and abstract
$$($(3)_DIR)/7_final.md5: FORCE $$($(3)_DIR)/6_route.odb
	$$(call update_stamp,$$($(3)_DIR)/6_route.def $$(TOP_SLICE_GDS) flow/top/final.tcl tools/hooks/top_final.tcl)

$$($(3)_DIR)/7_final.def: $$($(3)_DIR)/7_final.md5
	$$($(3)_ENV) $$(call pnr_stage,flow/top/final.tcl,$$($(3)_DIR)/7_final.log)
	@grep -E '^final:' $$($(3)_DIR)/7_final.log

.PHONY: $(1)-floorplan $(1)-pdn $(1)-pins $(1)-htree $(1)-place $(1)-image $(1)-route $(1)-final
$(1)-floorplan: $$($(3)_DIR)/1_floorplan.odb
$(1)-pdn: $$($(3)_DIR)/2_pdn.odb
$(1)-pins: $$($(3)_DIR)/3_pins.odb
$(1)-htree: $$($(3)_DIR)/4_htree.odb
$(1)-place: $$($(3)_DIR)/5_place.odb
$(1)-image: $$($(3)_DIR)/5_place.png
$(1)-route: $$($(3)_DIR)/6_route.odb
$(1)-final: $$($(3)_DIR)/7_final.def
endef

# The six-slice block and the eight-slice derivative
$(eval $(call top_flow,top,c2c_top,TOP))
$(eval $(call top_flow,top8,c2c_top8,TOP8))
