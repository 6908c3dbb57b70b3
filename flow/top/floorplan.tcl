# Top floorplan

source [file join [file dirname [info script]] libs.tcl]

# Read the design
read_lef $::env(TOP_SLICE_LEF)
read_verilog $::env(TOP_NETLIST)
link_design c2c_top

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
if {[llength $slices] != 8} {
  error "expected 8 slices, found [llength $slices]"
}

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
set spine_width [expr {round(100.0 / $site_width) * $site_width}]

# Lay out the row: slices 0 to 3, spine, slices 4 to 7
set x $margin
set slice_y $margin
foreach inst $slices index {0 1 2 3 4 5 6 7} {
  set origin($index) $x
  set x [expr {$x + $slice_width}]
  if {$index == 3} {
    set spine_x0 $x
    set x [expr {$x + $spine_width}]
    set spine_x1 $x
  } elseif {$index < 7} {
    set x [expr {$x + $channel}]
  }
}
set die_width [expr {round(($x + $margin) / $site_width) * $site_width}]
set die_height [expr {ceil(($slice_height + 2 * $margin) / $row_height) * $row_height}]
puts [format "floorplan: slice %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $slice_width $slice_height $channel $spine_width]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

# Rows cover the whole die, the slices cut them later
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site [$site getName]
source $platform/openRoad/make_tracks.tcl

# Place the slices: the west four mirrored so that their inner edges face the spine
foreach inst $slices index {0 1 2 3 4 5 6 7} {
  set orientation [expr {$index < 4 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $origin($index) $slice_y] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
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
