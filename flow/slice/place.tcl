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

# Scan chains by the placed flops
source flow/common/scan_stitch.tcl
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
write_abstract_lef -bloat_occupied_layers $build/c2c_slice.lef
write_def $build/c2c_slice.def
