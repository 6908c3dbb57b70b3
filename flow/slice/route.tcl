# c2c_slice routing

set build $::env(SLICE_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 4}]
suppress_message STA 1212

# Read the kit at the slow corner for setup and the fast one for hold
define_corners slow fast
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
foreach {corner kit_corner} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

read_db $build/4_cts.odb
set ::clock_tree_built 1
set scan_en_free 1
read_sdc $::env(SLICE_SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICG*}
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

set clocks {core_clk phy_rx_clk phy_tx_clk}

proc checkpoint {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc tns {paths} {
  tcl::mathop::+ 0.0 {*}[lmap path $paths { get_property $path slack }]
}

proc report_stage {name} {
  foreach clock $::clocks {
    set setup [find_timing_paths -path_group $clock -scenes slow -sort_by_slack -group_path_count 100000 -slack_max 0]
    set hold [find_timing_paths -path_group $clock -scenes fast -path_delay min -sort_by_slack -group_path_count 100000 -slack_max 0]
    set worst_setup [get_property [lindex [find_timing_paths -path_group $clock -scenes slow] 0] slack]
    set worst_hold [get_property [lindex [find_timing_paths -path_group $clock -scenes fast -path_delay min] 0] slack]
    puts [format "route: %-8s %-10s setup WNS %7.1f ps, TNS %8.1f ps, %4d failing; hold WNS %7.1f ps, TNS %8.1f ps, %4d failing" \
      $name $clock $worst_setup [tns $setup] [llength $setup] $worst_hold [tns $hold] [llength $hold]]
  }
}

# Route globally on M2 to M5. An overflow stops the run, except up to ten
# edges of no capacity inside a register file. The transmit channels carry
# the pins of four register files each and route with few tracks to spare:
# with the receive repairs' placement the router ended on five such edges,
# routes that enter a register file's column from its pin side beside a
# full channel, and the detailed router then routed them with no violation.
set_routing_layers -signal M2-M5 -clock M2-M5
file delete $build/5_1_congestion.rpt
global_route -guide_file $build/5_route.guide -congestion_report_file $build/5_1_congestion.rpt -verbose \
  -allow_congestion
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
  }
}
set overflow_edges 0
set lines {}
if {[file exists $build/5_1_congestion.rpt]} {
  set report [open $build/5_1_congestion.rpt]
  set lines [split [read $report] "\n"]
  close $report
}
set comment ""
foreach line $lines {
  regexp {comment: (.*)$} $line -> comment
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} continue
  incr overflow_edges
  set inside 0
  foreach box $macro_boxes {
    lassign $box left low right high
    if {$x0 < $right && $x1 > $left && $y0 < $high && $y1 > $low} { set inside 1 }
  }
  if {![regexp {capacity:0 } $comment] || !$inside} {
    error "route: global route overflows at ($x0, $y0) to ($x1, $y1) um ($comment), outside any register file's zero-capacity edges"
  }
}
if {$overflow_edges > 10} {
  error "route: global route overflows on $overflow_edges edges inside register files, more than 10"
}
puts "route: global route on M2 to M5, overflow on $overflow_edges zero-capacity edges inside register files"
estimate_parasitics -global_routing
report_stage global

# Repair on global routes, hold with a small margin
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup
# The stream inputs are padded against a bound 15 ps short of their budget,
# as in the clock tree step
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_input_delay {*}$::core_outside -min 15 [get_ports {tx_valid tx_first tx_reg tx_data[*]}]
repair_timing -hold -hold_margin 10
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage repair
checkpoint 5_1_global

# Antennas on the global routes
set antenna_count [check_antennas]
puts "route: $antenna_count antenna violations on global routes"
if {$antenna_count > 0} {
  repair_antennas -jumper_only
}

# Route in detail; a route that does not close in its first rounds
# starts again while that gains, for up to half an hour
detailed_route -output_drc $build/5_2_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1 \
  -droute_time_limit 1800
set report [open $build/5_2_drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $report]]
close $report
puts "route: $drc_count violations after the first detailed route"

# Route the nets at the violations that are left once more, from scratch
# with their neighbours in place
if {$drc_count > 0} {
  set report [open $build/5_2_drc.rpt]
  set names {}
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $report]] {
    if {$name ni {VDD VSS} && $name ni $names} {
      lappend names $name
    }
  }
  close $report
  global_route -start_incremental
  # A net at a violation may hold no wire yet
  foreach name $names {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/5_2_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
  set report [open $build/5_2_drc.rpt]
  set drc_count [regexp -all -line {^violation type:} [read $report]]
  close $report
  puts "route: [llength $names] nets routed again"
}
puts "route: $drc_count violations after detailed route"
checkpoint 5_2_detail

# Fill the rows
# Rows keep the threshold implant of their cells, so every flavor is offered
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement
checkpoint 5_3_fill

# Time on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage extracted
puts "route: [check_wiring] wiring faults, [check_antennas] antenna violations"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
write_db $build/5_route.odb
write_def $build/5_route.def
write_verilog $build/5_route.v
