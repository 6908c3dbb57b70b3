# c2c_slice timing repair on the routed layout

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

read_db $build/5_route.odb
set ::clock_tree_built 1
set scan_en_free 1
read_sdc $::env(SLICE_SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICG*}
source flow/common/hooks.tcl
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

# Repair the last setup and hold misses on extracted wires, with the
# fillers out of the way, then fill the rows again
remove_fillers

# Trim the core clock's flop spread, give every input its buffer back, then
# route what moved. The block's flat timing holds a slice's flops within
# 60 ps, by the midpoint of their SS arrivals. On route-26 it found 60.3 ps:
# two leaves of transmit input and register block flops came 4.7 ps before
# every other leaf, and the gated leaves of one transmit register file's
# write registers last. By the late SS arrival on these wires the slice
# spreads 64.4 ps, so a leaf BUFx12 whose flops all come more than 60 ps
# before the latest flop is cut to BUFx4f, about 5 ps later. The timer reads
# the extracted wires back from a file, as the hand-off does, since it did
# not take the clock wires from the extraction itself. Setup repair on the
# global routes had taken out the buffers of four schedule inputs in
# route-26, which the sign-off refuses.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_eco_before.spef
read_spef $build/5_eco_before.spef
set block [ord::get_db_block]
set leaf_arrivals {}
foreach pin [get_pins [all_registers -rise_clock core_clk -edge_triggered -clock_pins]] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeregfile* [get_property $cell ref_name]]} continue
  set driver [[[[$block findInst [get_full_name $cell]] findITerm CLK] getNet] getFirstOutput]
  dict lappend leaf_arrivals [[$driver getInst] getName] [get_property $pin arrival_max_rise]
}
set latest [tcl::mathfunc::max {*}[concat {*}[dict values $leaf_arrivals]]]
puts [format "route: core clock flops %.1f to %.1f ps late at SS, %d leaves" \
  [tcl::mathfunc::min {*}[concat {*}[dict values $leaf_arrivals]]] $latest [dict size $leaf_arrivals]]
set touched {}
global_route -start_incremental
dict for {leaf arrivals} $leaf_arrivals {
  set leaf_inst [$block findInst $leaf]
  if {![string match BUFx12* [[$leaf_inst getMaster] getName]]} continue
  if {[tcl::mathfunc::max {*}$arrivals] >= $latest - 60.0} continue
  replace_cell [get_cells $leaf] BUFx4f_ASAP7_75t_L
  lappend touched $leaf_inst
  puts [format "route: leaf %s cut to BUFx4f, its %d flops %.1f to %.1f ps against the latest at %.1f ps" \
    $leaf [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $latest]
}
set dbu [$block getDbUnitsPerMicron]
set port_buffer_count 0
foreach port [all_inputs -no_clocks] {
  set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
  set logic_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend logic_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {![llength $logic_pins]} continue
  lassign [[$block findBTerm [get_full_name $port]] getFirstPinLocation] found x y
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $logic_pins] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name port_buffer_$port_buffer_count -net_name port_buffer_net_$port_buffer_count]
  lappend touched [sta::sta_to_db_inst $buffer]
  puts "route: [get_full_name $port] given a buffer for [llength $logic_pins] logic pins"
  incr port_buffer_count
}
foreach port [all_outputs] {
  set driver [[$block findNet [get_full_name [get_nets -of_objects $port]]] getFirstOutput]
  if {$driver ne "NULL" && ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    error "route: output [get_full_name $port] is driven by [[$driver getInst] getName], not by a buffer"
  }
}
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]

# Legalize, and route again every net of a cell that changed or moved
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict get $places [$inst getName]] ne [$inst getLocation]} {
    lappend touched $inst
  }
}
set touched_nets {}
foreach inst [lsort -unique $touched] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
global_route -end_incremental
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route: [llength [lsort -unique $touched]] cells changed or moved, [dict size $touched_nets] nets routed again"
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -verbose 0

# Repair hold on the hop inputs 15 ps past their budgets, and on the stream
# inputs 10 ps short of theirs. Their budgets count from the register
# nearest the slice's mean clock arrival, which this step picks once for
# both corners and the sign-off command afresh at each corner. On route-21
# the sign-off found sched_in and tx_data 2.6 ps short of hold at FF where
# this step saw 10 ps in hand. On the repaired receive path the stream
# inputs went the other way: with their hold repaired 5 ps past the budget
# here, the sign-off found at least 30.5 ps of hold on every one of them at
# FF and tx_data[192] 11.9 ps short of setup at SS behind two hold cells.
# The final stage reads the constraints afresh.
set_input_delay {*}$::core_outside -min -35 [get_ports {sched_in[*] cfg_fwd_in_* cfg_ret_in_*}]
set_input_delay {*}$::core_outside -min 10 [get_ports {tx_valid tx_first tx_reg tx_data[*]}]
run_hook slice_route_eco
set report [open $build/5_eco_drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $report]]
close $report
puts "route: $drc_count violations after detailed route"

# Fill the rows
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# Time on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage extracted
puts "route: [check_wiring] wiring faults, [check_antennas] antenna violations"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
write_db $build/5_eco.odb
write_def $build/5_eco.def
write_verilog $build/5_eco.v
