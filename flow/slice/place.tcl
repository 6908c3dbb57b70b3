# c2c_slice placement

set build $::env(SLICE_BUILD)
source flow/common/kit.tcl

read_db $build/2_floorplan.odb
set scan_en_free 1
read_sdc $::env(SLICE_SDC)
set_dont_use $dont_use_cells
source $platform/setRC.tcl

proc checkpoint {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set dbu [[ord::get_db_block] getDefUnits]
  expr {$area / ($dbu * $dbu)}
}

proc report_stage {name} {
  foreach clock {core_clk phy_rx_clk phy_tx_clk} {
    set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -slack_max 0]
    set tns [tcl::mathop::+ 0.0 {*}[lmap path $paths { get_property $path slack }]]
    set worst [lindex [find_timing_paths -path_group $clock -sort_by_slack] 0]
    puts [format "place: %-14s %-10s WNS %7.1f ps, TNS %8.1f ps, %4d failing, worst %s to %s" \
      $name $clock [get_property $worst slack] $tns [llength $paths] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
  set core [[ord::get_db_block] getCoreArea]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  puts [format "place: %-14s utilization %.1f%% (cells, taps and macros over the core)" \
    $name [expr {100 * $area / ([$core dx] * double([$core dy]))}]]
}

# Cells of the scan netlist with their taps, the base of the growth
set scan_netlist_area [cell_area]

# Tie cells beside their loads, buffers at the ports
repair_tie_fanout
buffer_ports

# Tie the constant pins of each register file (the 64 write mask pins and
# both port enables) from one cell, and keep later repairs from splitting
# the net again. A tie cell for each pin put 1,056 cells into the channels
# between the macros, where the pins crowd the routes already: the repair
# after global placement gave each pin its own tie once more, and in the
# first layout of the gated slice that channel overflowed global routing.
# The tie output has no capacitance limit, and the 66 pins load 0.33 pF.
set block [ord::get_db_block]
set shared_ties 0
set shared_nets {}
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach macro $macros {
  set tie_net ""
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIEHI* [[[$driver getInst] getMaster] getName]]} continue
    if {$tie_net eq ""} {
      set tie_net $net
      continue
    }
    if {[$net getName] eq [$tie_net getName]} continue
    set ties [lmap driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      $driver getInst
    }]
    $iterm disconnect
    $iterm connect $tie_net
    if {[llength [$net getITerms]] == 1} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $net
    }
  }
  lappend shared_nets [$tie_net getName]
  incr shared_ties
}
set_dont_touch [get_nets $shared_nets]
puts "place: constant pins of $shared_ties register files tied from one cell each"

# Keep a free site on each side of every cell of the receive link. Its Reed-Solomon
# and CRC logic is small cells with many pins, and at the placer's density
# it left 2,470 router violations where it stood, and 500 with one site.
set_placement_padding -instances [get_cells u_rx_link.*] -left 1 -right 1

# Three free sites beside each cell of the CRC check, whose column of full
# adders and XOR gates left 911 router violations in route-8 with one, and
# 676 in route-15 with two, where the netlist of the position strap packed
# 142 full adders into one corner of the column. Its gates lost their
# module's name in synthesis, so they are found as the fan-in of the check's
# registers.
set check_cells [get_fanin -to [get_pins u_rx_link.u_check.*/D] -only_cells]
set_placement_padding -instances $check_cells -left 3 -right 3
puts "place: [llength $check_cells] cells of the CRC check padded by three sites"

# Timing-driven global placement
global_placement -timing_driven -routability_driven -density 0.60
estimate_parasitics -placement
report_stage global
checkpoint 3_1_global

# Release the parts' regions, so that repair buffers stay beside their loads
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Move the registers of the neighbour hops beside their output pins. Each
# hop enters on one edge and leaves on the other, and the output side has
# the smaller share of the cycle (180 ps against 358 ps), so the crossing
# must fall before the register. The placer puts these registers midway
# because they also feed the slice's own logic.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set hop_registers 0
set held_cells {}
foreach port [get_ports {sched_out[*] cfg_fwd_out_* cfg_ret_out_*}] {
  set pin_box [[$block findBTerm [get_name $port]] getBBox]
  set x [expr {min(max([$pin_box xCenter], [$core xMin] + 2 * $dbu), [$core xMax] - 4 * $dbu)}]
  set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - $dbu)}]
  foreach cell [get_fanin -to $port -only_cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL"} continue
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend held_cells $inst
    if {[[$inst getMaster] isSequential]} {
      incr hop_registers
    }
  }
}
puts "place: $hop_registers hop registers moved beside their output pins"

# Move every other output's port buffer beside its pin. The timing views
# end an output arc at the buffer, so the wire from a buffer that the placer
# left near its register (91 um for rx_data[120]) was missing from them, and
# the top counted it as its own.
set output_buffers 0
foreach port [get_ports -filter "direction == output" *] {
  set name [get_name $port]
  if {[regexp {^(sched_out|cfg_fwd_out_|cfg_ret_out_)} $name]} continue
  set bterm [$block findBTerm $name]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  set pin_box [$bterm getBBox]
  set x [expr {min(max([$pin_box xCenter], [$core xMin] + 2 * $dbu), [$core xMax] - 4 * $dbu)}]
  set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - $dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend held_cells $inst
  incr output_buffers
}

# Legalize the hop cells and buffers there and hold them, because later
# placement passes took them up to 21 um back towards their drivers
detailed_placement
foreach inst $held_cells {
  $inst setPlacementStatus FIRM
}
puts "place: $output_buffers output buffers moved beside their pins and held there"

# Scan chains by the placed flops
source flow/common/scan_stitch.tcl

# Legalize the scan input and output buffers beside their pins and hold
# them there as well: left free, later passes moved them away and the
# timing views left out the wire after them (9 to 19 ps on the scan
# outputs in route-10)
detailed_placement
set scan_out_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^scan_(in|out)_buffer_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr scan_out_buffers
  }
}
puts "place: $scan_out_buffers scan input and output buffers held beside their pins"
checkpoint 3_2_stitch

# Slew, load and fanout, the scan enable tree among them
estimate_parasitics -placement
repair_design
report_stage repair_design
checkpoint 3_3_repair

# Legal sites
detailed_placement
improve_placement
estimate_parasitics -placement
report_stage detailed
checkpoint 3_4_detail

# Setup repair on the placed design, then a timing pass of the annealer
# and a second repair, which balance registers between long hops
repair_timing -setup
detailed_placement
estimate_parasitics -placement
improve_placement -timing_only
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement
report_stage repair_timing
checkpoint 3_5_timing

# Results
run_hook slice_place_end
set placed_area [cell_area]
puts [format "place: cells %.0f um2 after placement, %.0f um2 in the scan netlist with taps, growth %.1f%%" \
  $placed_area $scan_netlist_area [expr {100 * ($placed_area / $scan_netlist_area - 1)}]]
check_placement
report_checks -path_delay max -group_path_count 5 -format end
foreach clock {core_clk phy_rx_clk phy_tx_clk} {
  report_checks -path_delay max -path_group $clock -fields {fanout} -digits 1
}
write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
