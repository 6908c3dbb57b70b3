# Top floorplan

source [file join [file dirname [info script]] libs.tcl]

# Read the design
read_lef $::env(TOP_SLICE_LEF)
read_verilog $::env(TOP_NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Find the slices in west-to-east order by their number
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "c2c_slice"} {
    regexp {(\d+)$} [$inst getName] -> number
    lappend slices [list $number $inst]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] { lindex $entry 1 }]
set slice_count [llength $slices]
if {$slice_count ni {4 6 8}} {
  error "expected 4, 6 or 8 slices, found $slice_count"
}
set west_count [expr {$slice_count / 2}]

# Read the slice outline and the row site
set slice_master [$db findMaster c2c_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Nine rows of margin on every side hold the port buffers and the end turns
# of the ring. The row next to a slice is cut, so that the margins' straps
# reach the last rail that remains.
set margin [expr {9 * $row_height}]

# Channels stay 0.1 um under the 12 um limit, so that snapping the
# slices to the routing tracks cannot widen them past it
set channel [expr {floor((12.0 - 0.1) / $site_width) * $site_width}]

# The spine holds the top's own cells: the counter copies at its edges, the
# decoder, the ring register on the crossing, and the H-tree's root, turn
# buffers and spine branch. Grown by half for the scan swap, the leaf tree
# and hold cells, they fill 30% of a strip as tall as a slice, which leaves
# room for the crossing wires and the north pins. It is never narrower
# than a channel, which the H-tree's buffers need.
set spine_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "c2c_slice"} continue
  set spine_cell_area [expr {$spine_cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set spine_growth 1.5
set spine_density 0.30
set spine_width [expr {max($channel, $site_width * ceil($spine_cell_area * $spine_growth / $spine_density / $slice_height / $site_width))}]
puts [format "floorplan: spine cells %.1f um2, %.3f um wide at %.0f%% density after %.0f%% growth" \
  $spine_cell_area $spine_width [expr {100 * $spine_density}] [expr {100 * ($spine_growth - 1)}]]

# Lay out the row: the west slices, spine, the east slices
set x $margin
set slice_y $margin
for {set index 0} {$index < $slice_count} {incr index} {
  set origin($index) $x
  set x [expr {$x + $slice_width}]
  if {$index == $west_count - 1} {
    set x [expr {$x + $spine_width}]
  } elseif {$index < $slice_count - 1} {
    set x [expr {$x + $channel}]
  }
}
set die_width [expr {round(($x + $margin) / $site_width) * $site_width}]
set die_height [expr {ceil(($slice_height + 2 * $margin) / $row_height) * $row_height}]
puts [format "floorplan: slice %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $slice_width $slice_height $channel $spine_width]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

# Rows cover the die but one row and four sites at its edges, the slices
# cut them later. Rows to the die edge let the rails and wells of the edge
# cells stand 23 nm outside the outline in the GDS.
set edge_x [expr {4 * $site_width}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_x $row_height [expr {$die_width - $edge_x}] [expr {$die_height - $row_height}]] \
  -site [$site getName]
source $platform/openRoad/make_tracks.tcl

# Place the slices: the west half mirrored so that their inner edges face the spine
set index 0
foreach inst $slices {
  set orientation [expr {$index < $west_count ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $origin($index) $slice_y] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
  incr index
}

# Report the channels as placed
set previous ""
foreach inst $slices {
  set box [$inst getBBox]
  if {$previous ne ""} {
    set gap [expr {([$box xMin] - [$previous xMax]) / double($dbu)}]
    puts [format "floorplan: gap %s to %s %.3f um" [$previous_inst getName] [$inst getName] $gap]
  }
  set previous $box
  set previous_inst $inst
}

# Cut the rows one row clear of the slices, then add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.216 -halo_width_y $row_height

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
