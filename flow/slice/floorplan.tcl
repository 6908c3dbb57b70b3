# c2c_slice floorplan

set build $::env(SLICE_BUILD)
source flow/common/kit.tcl

# Read the synthesized netlist and its constraints
read_verilog $::env(SLICE_NETLIST)
link_design c2c_slice
set scan_en_free 1
read_sdc $::env(SLICE_SDC)
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# Measure the netlist: cells, macros, the scan swap still to come, and the
# share of the receive and transmit units
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set unit_area [dict create rx 0.0 tx 0.0 shared 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $twin] - $area}]
  }
  switch -glob [$inst getName] {
    u_rx_link.* - u_rx_rel.* { set unit rx }
    u_tx.* { set unit tx }
    default { set unit shared }
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}

# Size the core: cells with scan, grown by what the clock tree, repair,
# hold buffers and taps added in the last routed run, plus the macros, at
# 63.5% utilization once routed, about 1.2 wide to 1 high. route-6 grew
# 7,878 um2 of cells with scan to 8,763 um2 (11.2%) with the falling-edge
# capture, route-5 to 8,928 um2 without it. The core keeps 1.8 points of
# growth in hand, because at 11.2% (route-7, route-8) the router left the
# receive link's CRC logic crowded. The receive playout's second header
# place and the held input word added about 1,000 registers, and the core
# is sized at 63.5% to stay within the released outline.
set routed_growth 1.13
set utilization 0.635
set aspect 1.2
set routed_cell_area [expr {($cell_area + $scan_growth) * $routed_growth}]
set core_area [expr {($routed_cell_area + $macro_area) / $utilization}]
set site_width 0.054
set row_height 0.270
set derived_width [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set derived_height [expr {$row_height * round($core_area / $derived_width / $row_height)}]
puts [format "floorplan: derived core %.2f x %.2f um (%.0f um2)" $derived_width $derived_height \
  [expr {$derived_width * $derived_height}]]

# Hold the core at the released outline. Both blocks and the chip's strip
# are drawn for a slice of 160.812 x 134.460 um, so the slice keeps it once
# the derivation above stays within it.
set core_width [expr {2938 * $site_width}]
set core_height [expr {490 * $row_height}]
if {$derived_width * $derived_height > $core_width * $core_height} {
  error "floorplan: the derived core no longer fits the released outline"
}

# Keep a margin of four rows round the core for pins and the rings' ends
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Split receive from transmit by area, the shared units counted half to each
set rx_share [expr {([dict get $unit_area rx] + [dict get $unit_area shared] / 2) \
  / ([dict get $unit_area rx] + [dict get $unit_area tx] + [dict get $unit_area shared])}]
set boundary_x [expr {$margin + $site_width * round($rx_share * $core_width / $site_width)}]

# Keep the transmit part wide enough for macro channels of 9.45 um. The
# register block stands in the transmit part, so that both parts stay
# within the slice's 62% once the receive path has grown (the receive part
# reached 63.9% with the register block left to the placer). Narrower
# transmit channels overflowed in global routing at their pins' sides.
set tx_macro_width [expr {[[$db findMaster fakeregfile_64x64] getWidth] / double($dbu)}]
set tx_part_width [expr {4 * $tx_macro_width + 2 * 9.45 + 3 * 1.08}]
set boundary_limit [expr {$site_width * floor(($margin + $core_width - $tx_part_width) / $site_width)}]
if {$boundary_x > $boundary_limit} {
  puts [format "floorplan: boundary held at x = %.2f um for the transmit channels" $boundary_limit]
  set boundary_x $boundary_limit
}

# Keep the receive macro channels at 6.858 um, the width that routed in
# route-23, however small the receive logic. Each channel carries the write
# and read data of two macros; at 6.588 um the global router found 623
# nets for 594 tracks across the channel between macros 2 and 3.
set rx_macro_width [expr {[[$db findMaster fakeregfile_128x64] getWidth] / double($dbu)}]
set rx_part_width [expr {8 * $rx_macro_width + 4 * 6.858 + 8 * 1.08}]
set boundary_floor [expr {$site_width * ceil(($margin + $rx_part_width) / $site_width)}]
if {$boundary_x < $boundary_floor} {
  puts [format "floorplan: boundary held at x = %.2f um for the receive channels" $boundary_floor]
  set boundary_x $boundary_floor
}
if {$boundary_x > $boundary_limit} {
  error "floorplan: the receive and transmit channels no longer fit the core"
}

puts [format "floorplan: cells %.0f um2, scan swap %+.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]
puts [format "floorplan: core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]
puts [format "floorplan: receive %.0f um2, transmit %.0f um2, shared %.0f um2, boundary at x = %.2f um (%.0f%%)" \
  [dict get $unit_area rx] [dict get $unit_area tx] [dict get $unit_area shared] $boundary_x [expr {100 * $rx_share}]]

# Macro blocks of facing pairs. In each pair the left macro is mirrored
# (MY) so that both face a shared vertical channel with their pins. The
# backs of neighbouring pairs stand two halos apart, which leaves no row
# between them.
set halo 1.08
set macro_grid 2.16

# Macro x on a common multiple of the site and the M3, M4 and M5 pitches,
# so that every macro meets the tracks alike. Macros off it left their pin
# edges hemmed in, with 19 router violations along each. Unmirrored macros
# have their pins on the other edge and stand off the grid by the phase
# that puts those pins where the mirrored ones have theirs, between the M5
# tracks: a via dropped onto a pin on a track came within 24 nm of the
# macro's supply stripes.
set macro_x_grid 0.432

proc snap {value grid} {
  expr {$grid * round($value / $grid)}
}

proc macros_of {master_name} {
  lsort -dictionary [lmap inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    $inst getName
  }]
}

proc place_macro_block {master_name left_x low_y channel rows} {
  global block halo macro_grid macro_x_grid site_width
  set master [$::db findMaster $master_name]
  set width [expr {[$master getWidth] / double($::dbu)}]
  set height [expr {[$master getHeight] / double($::dbu)}]
  set pair_width [expr {2 * $width + $channel}]
  set low_y [snap $low_y $macro_grid]

  # Macro n holds word bits 64n to 64n+63 (in name order): lanes run west
  # to east, in two rows the two macros of a lane one above the other
  set index 0
  foreach name [macros_of $master_name] {
    set column [expr {$index / $rows}]
    set row [expr {$rows - 1 - $index % $rows}]
    set x [expr {$left_x + ($column / 2) * ($pair_width + 2 * $halo)}]
    if {$column % 2} {
      set x [expr {$x + $width + $channel}]
      set orient R0
    } else {
      set orient MY
    }
    set y [snap [expr {$low_y + $row * ($height + 2 * $halo)}] $macro_grid]
    set phase [expr {$orient eq "R0" ? fmod($width - 0.024, $macro_x_grid) : 0.0}]
    set x [expr {$macro_x_grid * floor(($x - $phase) / $macro_x_grid + 1e-6) + $phase}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    [$block findInst $name] setPlacementStatus FIRM
    incr index
  }
  set columns [expr {$index / $rows}]
  set block_width [expr {$columns / 2 * $pair_width + ($columns / 2 - 1) * 2 * $halo}]
  list $left_x $low_y [expr {$left_x + $block_width}] [expr {$low_y + $rows * $height + ($rows - 1) * 2 * $halo}]
}

# The channel holds the interface registers of two macros and their hold
# buffers; it narrows where the transmit part is not wide enough for it
set macro_width [expr {[[$db findMaster fakeregfile_64x64] getWidth] / double($dbu)}]
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set tx_room [expr {$core_right - $boundary_x - $halo}]
set channel [expr {min(10.8, $site_width * floor(($tx_room - 4 * $macro_width - 2 * $halo) / 2 / $site_width))}]
set block_width [expr {4 * $macro_width + 2 * $channel + 2 * $halo}]

# Receive macros in one row across the north of the receive part, with
# 24 um above it for the read side, the stream registers and the hop
# wires (12 um left the channels' south ends with read and write data). Macros block
# M2 to M4, so horizontal routes cannot cross them: a block of two rows
# cut 69 um of height, and the wires between its channels overflowed. In
# one row the channels open north to the stream registers for read data
# and south to the link for write data, and vertical routes pass over the
# macros on M5.
set rx_master [$db findMaster fakeregfile_128x64]
set rx_width [expr {[$rx_master getWidth] / double($dbu)}]
set rx_height [expr {[$rx_master getHeight] / double($dbu)}]
set rx_low [expr {$core_top - 24.0 - $rx_height}]
set rx_left [snap [expr {$core_left + $halo}] $site_width]
set rx_room [expr {$boundary_x - $halo - $rx_left}]
set rx_channel [expr {$site_width * floor(($rx_room - 8 * $rx_width - 6 * $halo) / 4 / $site_width)}]
set rx_block [place_macro_block fakeregfile_128x64 $rx_left $rx_low $rx_channel 1]

# Transmit block in the south of the transmit part, against the boundary,
# with room below it for the word-side sender
set tx_left [snap [expr {$boundary_x + $halo}] $site_width]
set tx_block [place_macro_block fakeregfile_64x64 $tx_left [expr {$margin + 20.0}] $channel 2]
puts "floorplan: channels $rx_channel and $channel um, receive macros $rx_block, transmit macros $tx_block"


# Rows, taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Supply grid
source flow/slice/pdn.tcl

# Pins
source flow/slice/pins.tcl

# Routing layers of the slice
set_routing_layers -signal M2-M5 -clock M2-M5

# Swap every flop for its scan twin
source flow/common/scan_swap.tcl

# Hold each path's cells in its own part. The regions leave the top and
# bottom rows free, because the placer closes a region to every cell outside
# its group: the shared units and the port buffers need rows of their own.
# The macros join their unit's group, or they would be counted against the
# free rows.
set free_north 6.48
set free_south 2.16

proc part_region {name patterns left right {low ""} {high ""}} {
  global block dbu margin core_top free_north free_south
  if {$low eq ""} { set low [expr {$margin + $free_south}] }
  if {$high eq ""} { set high [expr {$core_top - $free_north}] }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($high * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach cell [get_cells $patterns] {
    set inst [sta::sta_to_db_inst $cell]
    $group addInst $inst
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  puts [format "floorplan: region %s from x = %.2f to %.2f um, y = %.2f to %.2f um, %d cells, %.0f um2" \
    $name $left $right $low $high [llength [$group getInsts]] $area]
}

# Split the receive part at 20 rows below the register files: the link's
# word-side stages south, the buffer, the playout, the gearbox and the stream
# registers over the rest. Once the gearbox no longer held header words, the
# placer filled the strip north of the register files with link cells, whose
# nets then crossed the macro channels (673 nets for 642 tracks between
# register files 2 and 3 in global routing).
set rx_split [expr {[lindex $rx_block 1] - $halo - 20 * $row_height}]
part_region receive_link {u_rx_link.*} $core_left $boundary_x "" $rx_split
part_region receive_release {u_rx_rel.*} $core_left $boundary_x $rx_split ""
part_region transmit_part {u_tx.* u_regs.*} $boundary_x $core_right

report_design_area
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
