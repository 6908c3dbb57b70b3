# c2c_slice clock trees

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

read_db $build/3_place.odb
set scan_en_free 1
read_sdc $::env(SLICE_SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICG*}
source $platform/setRC.tcl

set clocks {core_clk phy_rx_clk phy_tx_clk}
set block [ord::get_db_block]

proc checkpoint {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# Clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set values {}
  foreach {all early late} [regexp -all -inline {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    lappend values [expr {($early + $late) / 2}]
  }
  if {![llength $values]} { return "" }
  tcl::mathfunc::min {*}$values
}

# Clock pins of the registers below a tree net, through buffers and gates
proc tree_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(clkbuf_|macro_clock_buffer_)} [$inst getName]] || [string match ICG* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[tree_registers [$output getNet]]
        }
      }
    } elseif {[$master isSequential] && ![$master isBlock]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# Latest register clock arrival of the core clock at SS
proc core_latest {} {
  tcl::mathfunc::max {*}[lmap pin [get_pins [all_registers -clock core_clk -edge_triggered -clock_pins]] {
    if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [clock_arrival $pin slow]
    if {$arrival eq ""} continue
    set arrival
  }]
}

# Take back the moves onto each tree net below which a register now arrives
# later than the latest one before the moves. Each entry holds the moved
# input, the net it left and the net it took. A tree buffer slows with every
# load that a lift hangs on it, and so does every branch below it: with the
# receive repairs' placement, 128 stream output registers lifted onto one
# net brought the leaves beside them to 443.6 ps at SS against a mean of
# 369 ps, and the flops spread 72 ps after CTS against the 60 ps allowed.
proc guard_lifts {moves latest label} {
  estimate_parasitics -placement
  set groups {}
  foreach move $moves {
    dict lappend groups [[lindex $move 2] getName] $move
  }
  set kept {}
  dict for {net_name group} $groups {
    set worst [tcl::mathfunc::max {*}[lmap pin [tree_registers [lindex $group 0 2]] { clock_arrival [get_pins $pin] slow }]]
    if {$worst <= $latest + 1.0} {
      lappend kept {*}$group
      continue
    }
    foreach move $group {
      lassign $move iterm old_net
      $iterm disconnect
      $iterm connect $old_net
    }
    puts [format "cts: %s: %d moves onto %s taken back, since a register below it came at %.1f ps, after the latest of %.1f ps before" \
      $label [llength $group] $net_name $worst $latest]
  }
  estimate_parasitics -placement
  return $kept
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
    puts [format "cts: %-8s %-10s setup WNS %7.1f ps, TNS %8.1f ps, %4d failing; hold WNS %7.1f ps, TNS %8.1f ps, %4d failing" \
      $name $clock $worst_setup [tns $setup] [llength $setup] $worst_hold [tns $hold] [llength $hold]]
  }
}

proc report_tree {name} {
  foreach clock $::clocks {
    foreach corner {slow fast} {
      set arrivals {}
      foreach pin [get_pins -quiet [all_registers -clock $clock -edge_triggered -clock_pins]] {
        if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} { lappend arrivals $arrival }
      }
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts [format "cts: %-8s %-10s %-4s %5d registers, insertion %6.1f to %6.1f ps, mean %6.1f, spread %5.1f ps" \
        $name $clock $corner [llength $arrivals] $low $high $mean [expr {$high - $low}]]
    }
  }
  report_clock_skew -scenes slow -digits 1
  report_clock_skew -hold -scenes fast -digits 1
}

# Take the register files' port gates off the clocks, so that the tree
# builder balances the registers alone. The kit places macro and register
# sinks on one tree otherwise, and the macros end up far ahead of their
# flops. Each register file clock pin is driven by a clock gate of its
# own port, which is hung on the tree after it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {wclk rclk} {
    set gated_net [[$inst findITerm $pin_name] getNet]
    set gate [[$gated_net getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [$inst getName]/$pin_name is driven by [$gate getName], not by a clock gate"
    }
    set clock_pin [$gate findITerm CLK]
    lappend macro_clocks [list $inst $pin_name [[$clock_pin getNet] getName] $gate]
    $clock_pin disconnect
  }
}
puts "cts: [llength $macro_clocks] register file port gates taken off their trees"

# Estimate clock wires on M5 and build BUFx12 trees with bounded skew
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_buffer BUFx12_ASAP7_75t_L -max_skew 25
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# Hang each register file clock pin on the tree net of its clock that
# arrives 30 to 40 ps ahead of the registers that drive its inputs, the
# nearest such net first. The early clock gives the macro's 50 ps input
# hold a margin without hold buffers, and the read data the same time
# more to reach its register.
estimate_parasitics -placement
set tree_nets {}
foreach clock $clocks {
  set port [$block findBTerm $clock]
  set port_box [$port getBBox]
  dict lappend tree_nets $clock [list $clock 0.0 [list 1 [$port_box xMin] [$port_box yMin]]]
  set frontier [list [[$block findNet $clock] getName]]
  while {[llength $frontier]} {
    set net_name [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set net [$block findNet $net_name]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|CKINV|INV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend frontier [[$out getNet] getName]
          }
        }
      }
    }
    if {[info exists driver]} {
      set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      set arrival [clock_arrival $driver_pin slow]
      if {$arrival ne ""} {
        dict lappend tree_nets $clock [list $net_name $arrival [$driver getAvgXY]]
      }
      unset driver
    }
  }
  puts "cts: $clock tree has [llength [dict get $tree_nets $clock]] nets"
}

set inputs_of {wclk {wen_in waddr_in* wdata_in* wmask_in*} rclk {ren_in raddr_in*}}
set dbu [$block getDefUnits]

# Tree net of a clock whose driver leads the given arrival by about lead
# ps, the nearest to the pin where several do
proc pick_tap {clock register_arrival lead pin_x pin_y} {
  set best ""
  set best_cost 1e30
  foreach candidate [dict get $::tree_nets $clock] {
    lassign $candidate net_name arrival location
    lassign $location found x y
    set early_by [expr {$register_arrival - $arrival}]
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
    set cost [expr {$distance + 10 * abs($early_by - $lead)}]
    if {$cost < $best_cost} {
      set best [list $net_name $early_by $distance]
      set best_cost $cost
    }
  }
  return $best
}

# Mean clock arrival and count of the registers that drive a register file port
proc port_register_arrival {inst pin_name} {
  set inst_name [$inst getName]
  set pins [get_pins -quiet [lmap pattern [dict get $::inputs_of $pin_name] { string cat $inst_name / $pattern }]]
  set registers [get_pins -quiet -filter "is_register_clock == 1" [get_fanin -to $pins -startpoints_only]]
  set arrivals [lmap pin $registers { clock_arrival $pin slow }]
  set arrivals [lsearch -all -inline -not $arrivals {}]
  list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]
}

# Measure the registers that drive each register file port
set macro_taps {}
foreach entry $macro_clocks {
  lassign $entry inst pin_name clock gate
  lassign [port_register_arrival $inst $pin_name] register_arrival register_count
  lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y
  dict set macro_taps "[$inst getName]/$pin_name" [list $inst $pin_name $clock $register_arrival $register_count $pin_x $pin_y $gate]
}

# Drive each register file clock pin through a buffer of its own beside
# the pin. The pin loads 25 fF, as much as 50 flops, and slowed every
# register on a shared tree net by up to 150 ps.
# The register files have their clock pins 2 to 3 um below their top
# edge, in the channel between a facing pair, whose short rows get no
# supply vias inside the macros' halo: buffers there dropped 0.73% of the
# supply at the receive row (signoff-slice-2) and 0.563% at the upper
# transmit row (signoff-slice-3) and 0.539% at the lower transmit row
# (signoff-slice-4), against the slice's 0.5%: a channel row ends up to
# 2.2 um past its last supply via, and a clock buffer there switches every
# cycle. A buffer stands in the open strip above its macro's halo instead,
# wherever no other macro lies within 10 um above it, and else in the
# strip below, wherever none lies within 10 um below.
proc macro_near {inst side} {
  set box [$inst getBBox]
  foreach other [$::block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
    if {$side eq "above"} {
      set gap [expr {([$other_box yMin] - [$box yMax]) / double($::dbu)}]
    } else {
      set gap [expr {([$box yMin] - [$other_box yMax]) / double($::dbu)}]
    }
    if {$gap >= 0 && $gap < 10.0} { return 1 }
  }
  return 0
}
set macro_buffers {}
set index 0
dict for {pin tap} $macro_taps {
  lassign $tap inst pin_name clock register_arrival register_count pin_x pin_y gate
  lassign [pick_tap $clock $register_arrival 85 $pin_x $pin_y] net_name
  [$gate findITerm CLK] connect [$block findNet $net_name]
  set buffer_y [expr {$pin_y / double($dbu)}]
  if {![macro_near $inst above]} {
    set buffer_y [expr {[[$inst getBBox] yMax] / double($dbu) + 1.08 + 0.54}]
  } elseif {![macro_near $inst below]} {
    set buffer_y [expr {[[$inst getBBox] yMin] / double($dbu) - 1.08 - 0.54}]
  }
  set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [list $pin] \
    -location [list [expr {$pin_x / double($dbu)}] $buffer_y] \
    -buffer_name macro_clock_buffer_$index -net_name macro_clock_net_$index]
  dict set macro_buffers $pin [get_full_name $buffer]
  incr index

  # Stand the gate beside its buffer, on the side away from the macro. Put
  # between the buffer and the macro's edge, the gates crowded the wires that
  # leave the macro's pins there, and the first gated layout kept 32 router
  # violations at the receive row's clock pins.
  set gate_x [expr {round($pin_x - 2.0 * $dbu)}]
  set gate_y [expr {round(($buffer_y - 0.54) * $dbu)}]
  if {$buffer_y * $dbu > [[$inst getBBox] yMax]} {
    set gate_y [expr {round(($buffer_y + 0.54) * $dbu)}]
  }
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
}
detailed_placement

# Move each gate to the tree net that brings its pin 30 to 40 ps ahead,
# by the gate and buffer delay measured on the first choice
estimate_parasitics -placement
dict for {pin tap} $macro_taps {
  lassign $tap inst pin_name clock register_arrival register_count pin_x pin_y gate
  set gate_name [$gate getName]
  set input [$gate findITerm CLK]
  set gate_delay [expr {[clock_arrival [get_pins $pin] slow] - [clock_arrival [get_pins $gate_name/CLK] slow]}]
  lassign [pick_tap $clock $register_arrival [expr {35 + $gate_delay}] $pin_x $pin_y] net_name
  $input disconnect
  $input connect [$block findNet $net_name]
  dict set macro_taps $pin [concat [dict get $macro_taps $pin] [list $net_name]]
}
# Correct each choice twice by the lead that it gave, and keep the new net
# only where the pin then lands nearer 35 ps ahead of its registers as they
# then arrive. The gate and its buffer delay a pin by about 100 ps, and the
# tree's own arrivals move as the gates are hung, so the first choice left
# the receive write clocks 20 to 40 ps after their registers, which cost hold
# cells on all 512 write data inputs.
estimate_parasitics -placement
foreach pass {1 2} {
  dict for {pin tap} $macro_taps {
    lassign $tap inst pin_name clock register_arrival register_count pin_x pin_y gate net_name
    set register_arrival [lindex [port_register_arrival $inst $pin_name] 0]
    set lead [expr {$register_arrival - [clock_arrival [get_pins $pin] slow]}]
    if {$lead >= 30.0 && $lead <= 40.0} continue
    set input [$gate findITerm CLK]
    set gate_delay [expr {[clock_arrival [get_pins $pin] slow] - [clock_arrival [get_pins [$gate getName]/CLK] slow]}]
    lassign [pick_tap $clock $register_arrival [expr {$gate_delay + 70.0 - $lead}] $pin_x $pin_y] new_net
    if {$new_net eq $net_name} continue
    $input disconnect
    $input connect [$block findNet $new_net]
    estimate_parasitics -placement
    set new_lead [expr {[lindex [port_register_arrival $inst $pin_name] 0] - [clock_arrival [get_pins $pin] slow]}]
    if {abs($new_lead - 35.0) < abs($lead - 35.0)} {
      dict set macro_taps $pin [lreplace $tap 8 8 $new_net]
    } else {
      $input disconnect
      $input connect [$block findNet $net_name]
    }
  }
}

set_dont_touch [get_cells [concat [dict values $macro_buffers] [lmap tap [dict values $macro_taps] { [lindex $tap 7] getName }]]]

# Report where the register file clocks arrive
estimate_parasitics -placement
dict for {pin tap} $macro_taps {
  lassign $tap inst pin_name clock register_arrival register_count pin_x pin_y gate net_name
  set register_arrival [lindex [port_register_arrival $inst $pin_name] 0]
  set arrival [clock_arrival [get_pins $pin] slow]
  puts [format "cts: macro clock %-46s from %-28s %6.1f ps, %5.1f ps ahead of %3d registers" \
    $pin $net_name $arrival [expr {$register_arrival - $arrival}] $register_count]
}

# Lift the leaves of the core port registers by one tree level
# Port budgets count from the register nearest the mean arrival, and the
# tree builder left the output registers among its latest sinks, the
# stream outputs 13 ps and the return ring outputs 24 ps after the mean at
# SS, which cost the routed slice 19 ps of setup at rx_data. A leaf buffer
# that drives mostly port registers, and drives them 8 ps or more late,
# takes its input from the net ahead of its parent buffer instead, which
# brings them one buffer earlier. Only tree buffers drive the nets taken, so
# no clock gate gets another load.
estimate_parasitics -placement
set core_arrivals {}
foreach pin [get_pins [all_registers -clock core_clk -edge_triggered -clock_pins]] {
  if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [clock_arrival $pin slow]
  if {$arrival ne ""} { lappend core_arrivals $arrival }
}
set core_mean [expr {[tcl::mathop::+ {*}$core_arrivals] / [llength $core_arrivals]}]
set output_registers {}
set output_ports [get_ports {rx_valid rx_first rx_last rx_error rx_reg rx_data[*] sched_out[*] cfg_fwd_out_* cfg_ret_out_* scan_out[0]}]
foreach pin [get_pins -quiet -filter "is_register_clock == 1" [get_fanin -to $output_ports -startpoints_only]] {
  dict set output_registers [get_full_name [get_cells -of_objects $pin]] 1
}
set input_ports [get_ports {tx_valid tx_first tx_reg tx_data[*] sched_in[*] cfg_fwd_in_* cfg_ret_in_* scan_in[0]}]
foreach endpoint [get_fanout -from $input_ports -endpoints_only] {
  set name [get_full_name [get_cells -of_objects $endpoint]]
  if {![dict exists $output_registers $name]} {
    dict set output_registers $name 0
  }
}
set lifted {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set registers 0
  set outputs 0
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {![[$load getMaster] isSequential] || [[$load getMaster] isBlock]} continue
    incr registers
    if {[dict exists $output_registers [string map {\\ {}} [$load getName]]]} {
      incr outputs
      lappend arrivals [clock_arrival [get_pins "[$load getName]/[[$iterm getMTerm] getName]"] slow]
    }
  }
  if {$registers == 0 || 2 * $outputs < $registers} continue
  set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $core_mean}]
  if {$late < 8.0} continue
  set parent [[[$inst findITerm A] getNet] getFirstOutput]
  if {$parent eq "NULL" || ![string match clkbuf_* [[$parent getInst] getName]]} continue
  set grandparent_net [[[$parent getInst] findITerm A] getNet]
  set grandparent [$grandparent_net getFirstOutput]
  if {$grandparent eq "NULL" || ![string match clkbuf_* [[$grandparent getInst] getName]]} continue
  lappend lifted [list $inst $grandparent_net $outputs $late [[$inst findITerm A] getNet]]
}
set leaf_latest [core_latest]
foreach entry $lifted {
  lassign $entry inst grandparent_net outputs late
  set input [$inst findITerm A]
  $input disconnect
  $input connect $grandparent_net
}
guard_lifts [lmap entry $lifted { list [[lindex $entry 0] findITerm A] [lindex $entry 4] [lindex $entry 1] }] $leaf_latest "port leaves"

# Take back a lift that brings the leaf's registers more than 10 ps ahead
# of the mean. A buffer level is 20 to 45 ps, and in route-24 two lifts
# put their leaves 23 and 38 ps ahead, which with the gated banks 49 ps
# behind left the slice's flops 82 ps apart against the 60 ps allowed.
estimate_parasitics -placement
foreach entry $lifted {
  lassign $entry inst grandparent_net outputs late parent_net
  if {[[$inst findITerm A] getNet] ne $grandparent_net} continue
  set arrivals {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential] || [[[$iterm getInst] getMaster] isBlock]} continue
    lappend arrivals [clock_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slow]
  }
  set early [expr {[tcl::mathfunc::min {*}$arrivals] - $core_mean}]
  if {$early < -10.0} {
    set input [$inst findITerm A]
    $input disconnect
    $input connect $parent_net
    puts [format "cts: leaf %s left on %s, since lifted its registers came %.1f ps ahead of the mean of %.1f ps" \
      [$inst getName] [$parent_net getName] [expr {-$early}] $core_mean]
  } else {
    puts [format "cts: leaf %s lifted onto %s, %d port registers from %.1f ps, the earliest register now %.1f ps after the mean of %.1f ps" \
      [$inst getName] [$grandparent_net getName] $outputs $late $early $core_mean]
  }
}
estimate_parasitics -placement

# Lift each port register that its leaf still brings late onto the net
# ahead of that leaf buffer: an output register 6 ps after the mean, an
# input register 18 ps after it. The sign-off holds every register on a
# port path within 5% of the period of the mean, and an input register
# lifted gives up setup time.
set port_pins {}
foreach pin [get_pins -quiet -filter "is_register_clock == 1" [get_fanin -to $output_ports -startpoints_only]] {
  dict set port_pins [get_full_name $pin] [list $pin 6.0]
}
foreach endpoint [get_fanout -from $input_ports -endpoints_only] {
  set cell [get_cells -of_objects $endpoint]
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin eq "" || [dict exists $port_pins [get_full_name $pin]]} continue
  dict set port_pins [get_full_name $pin] [list $pin 18.0]
}
set single_latest [core_latest]
set lifted_registers 0
set single_lifts {}
dict for {name entry} $port_pins {
  lassign $entry pin threshold
  set arrival [clock_arrival $pin slow]
  if {$arrival eq "" || $arrival < $core_mean + $threshold} continue
  set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK]
  set leaf [[$iterm getNet] getFirstOutput]
  if {$leaf eq "NULL" || ![string match clkbuf_* [[$leaf getInst] getName]]} continue
  set parent_net [[[$leaf getInst] findITerm A] getNet]
  set parent [$parent_net getFirstOutput]
  if {$parent eq "NULL" || ![string match clkbuf_* [[$parent getInst] getName]]} continue
  $iterm disconnect
  $iterm connect $parent_net
  lappend single_lifts [list $iterm [$leaf getNet] $parent_net $pin]
  incr lifted_registers
}
set single_lifts [guard_lifts $single_lifts $single_latest "port registers alone"]
set lifted_registers [llength $single_lifts]

# Take back a lift alone that brings its register more than 10 ps ahead
estimate_parasitics -placement
foreach entry $single_lifts {
  lassign $entry iterm leaf_net parent_net pin
  if {[clock_arrival $pin slow] < $core_mean - 10.0} {
    $iterm disconnect
    $iterm connect $leaf_net
    incr lifted_registers -1
  }
}
estimate_parasitics -placement
set port_arrivals {}
dict for {name entry} $port_pins {
  set arrival [clock_arrival [lindex $entry 0] slow]
  if {$arrival ne ""} { lappend port_arrivals [expr {$arrival - $core_mean}] }
}
puts [format "cts: %d port registers lifted alone, %d core port registers %.1f to %.1f ps from the mean" \
  $lifted_registers [llength $port_arrivals] [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals]]

# Lift each leaf of the core clock whose registers arrive more than 22 ps
# after the mean onto the net ahead of its parent buffer, and take the lift
# back where it brings a register more than 45 ps ahead of the mean; the
# next step delays a leaf that ends up early. The tree builder
# left the receive side's read address, counter delay and gearbox select
# registers up to 52 ps after the mean in route-24, and the slice's flops
# must stay within 60 ps of one another.
proc leaf_arrivals {inst} {
  set arrivals {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { return {} }
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential] || [[[$iterm getInst] getMaster] isBlock]} continue
    set arrival [clock_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slow]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  return $arrivals
}
set core_earliest [tcl::mathfunc::min {*}[lmap pin [get_pins [all_registers -clock core_clk -edge_triggered -clock_pins]] {
  if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [clock_arrival $pin slow]
  if {$arrival eq ""} continue
  set arrival
}]]
set late_latest [core_latest]
set late_lifts {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_core_clk [$inst getName]]} continue
  set arrivals [leaf_arrivals $inst]
  if {![llength $arrivals]} continue
  set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $core_mean}]
  if {$late < 22.0} continue
  set parent_net [[$inst findITerm A] getNet]
  set parent [$parent_net getFirstOutput]
  if {$parent eq "NULL" || ![string match clkbuf_* [[$parent getInst] getName]]} continue
  set grandparent_net [[[$parent getInst] findITerm A] getNet]
  if {[$grandparent_net getFirstOutput] eq "NULL"} continue
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $grandparent_net
  lappend late_lifts [list $inst $parent_net $late $grandparent_net]
}
guard_lifts [lmap entry $late_lifts { list [[lindex $entry 0] findITerm A] [lindex $entry 1] [lindex $entry 3] }] $late_latest "late leaves"
set late_lifts [lmap entry $late_lifts {
  if {[[[lindex $entry 0] findITerm A] getNet] ne [lindex $entry 3]} continue
  set entry
}]
set kept_lifts 0
foreach entry $late_lifts {
  lassign $entry inst parent_net late
  set arrivals [leaf_arrivals $inst]
  if {[tcl::mathfunc::min {*}$arrivals] < $core_mean - 45.0} {
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $parent_net
  } else {
    incr kept_lifts
  }
}
estimate_parasitics -placement
set core_arrivals {}
foreach pin [get_pins [all_registers -clock core_clk -edge_triggered -clock_pins]] {
  if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [clock_arrival $pin slow]
  if {$arrival ne ""} { lappend core_arrivals $arrival }
}
puts [format "cts: %d of %d late leaves lifted; core clock registers %.1f to %.1f ps" $kept_lifts \
  [llength $late_lifts] [tcl::mathfunc::min {*}$core_arrivals] [tcl::mathfunc::max {*}$core_arrivals]]

# Put each clock buffer over a supply via stack of both rails. A row gets
# its M2-M5 vias only where an M5 strap crosses it, every 2.7 um, and a row
# in a channel between facing register files ends up to 2.2 um past its
# last via, since the straps inside the macros' halo get none. Clock
# buffers switch every cycle, and at such ends they gave the slice's worst
# static drops (0.42% on VSS at a leaf buffer beside a receive register
# file in signoff-slice-4, 0.558% in the own check). A buffer more than
# 0.8 um from a via of either rail trades places with a cell of its row
# that is at least as wide and stands nearest the middle of the nearest
# VDD and VSS via pair.
set rail_vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { set via [$sbox getTechVia] }
      if {![string match VIA23* [$via getName]]} continue
      dict lappend rail_vias "$net_name [expr {[$sbox yCenter] / 100}]" [$sbox xCenter]
    }
  }
}
proc nearest {values target} {
  set best ""
  foreach value $values {
    if {$best eq "" || abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}
# Tree buffers and clock gates, which switch every cycle
proc clock_cell {inst} {
  expr {[regexp {^(clkbuf_|macro_clock_buffer_)} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]}
}

# Movable cells of each row, by the row's lower edge
set row_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
  if {[clock_cell $inst]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  dict lappend row_cells [[$inst getBBox] yMin] $inst
}
set reach [expr {round(0.8 * $dbu)}]
set slack_y [expr {round(0.03 * $dbu)}]
set traded 0
set left 0
foreach inst [$block getInsts] {
  if {![clock_cell $inst]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set width [expr {[$box xMax] - [$box xMin]}]
  set on_row {}
  foreach net_name {VDD VSS} {
    dict set on_row $net_name {}
    for {set bucket [expr {([$box yMin] - $slack_y) / 100}]} {$bucket <= ([$box yMax] + $slack_y) / 100} {incr bucket} {
      if {[dict exists $rail_vias "$net_name $bucket"]} {
        foreach via_x [dict get $rail_vias "$net_name $bucket"] {
          if {abs($via_x - $x) < 20 * $dbu} {
            dict lappend on_row $net_name $via_x
          }
        }
      }
    }
  }
  if {![llength [dict get $on_row VDD]] || ![llength [dict get $on_row VSS]]} continue
  if {abs([nearest [dict get $on_row VDD] $x] - $x) <= $reach && abs([nearest [dict get $on_row VSS] $x] - $x) <= $reach} continue
  set target ""
  foreach value [dict get $on_row VDD] {
    set partner [nearest [dict get $on_row VSS] $value]
    if {abs($partner - $value) > $reach} continue
    set middle [expr {($value + $partner) / 2}]
    if {$target eq "" || abs($middle - $x) < abs($target - $x)} {
      set target $middle
    }
  }
  if {$target eq "" || ![dict exists $row_cells [$box yMin]]} {
    incr left
    continue
  }
  # The cell of the same row, as wide or wider, whose place would put the
  # buffer's middle nearest the via pair, within half a micron
  set best ""
  foreach other [dict get $row_cells [$box yMin]] {
    set other_box [$other getBBox]
    if {[$other_box dx] < $width} continue
    set offset [expr {abs([$other_box xMin] + $width / 2 - $target)}]
    if {$offset > 500} continue
    if {$best eq "" || [$other_box dx] < $best_width || ([$other_box dx] == $best_width && $offset < $best_offset)} {
      set best $other
      set best_width [$other_box dx]
      set best_offset $offset
    }
  }
  if {$best eq ""} {
    incr left
    continue
  }
  set other_x [[$best getBBox] xMin]
  $best setLocation [$box xMin] [$box yMin]
  $inst setLocation $other_x [$box yMin]
  # The traded cell now stands where the buffer stood
  dict set row_cells [$box yMin] [lsearch -all -inline -not -exact [dict get $row_cells [$box yMin]] $best]
  incr traded
}
detailed_placement
puts "cts: $traded clock buffers traded places onto a supply via pair, $left left where they were"

report_tree tree
report_stage tree
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
checkpoint 4_1_tree

# Read the constraints again, so that port budgets follow the built tree
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage budgets

# Repair setup, then hold with a small margin
repair_timing -setup
detailed_placement
estimate_parasitics -placement
report_stage setup
# Pad hold with the kit's delay cells, which give three times the delay
# of a buffer for 1.4 times its area. The PHY inputs need about 130 ps each
# (0 ps minimum input delay against the tree's insertion at FF), and
# buffers alone took 6,694 cells and crowded the south edge.
# The stream inputs are padded against a bound 15 ps short of their budget.
# Their budget counts from the register nearest the mean arrival, which
# this step picks once for both corners and the sign-off afresh at each
# corner, and the sign-off's fast corner gave them at least 30.5 ps of hold
# where this step padded to 15 ps, at the cost of 11.9 ps of setup at SS.
# The timing of the stage reads the budget again.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_input_delay {*}$::core_outside -min 15 [get_ports {tx_valid tx_first tx_reg tx_data[*]}]
repair_timing -hold -hold_margin 10
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
estimate_parasitics -placement
report_stage hold
checkpoint 4_2_repair

# Results
check_placement
report_tree final
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
write_db $build/4_cts.odb
write_def $build/4_cts.def
write_sdc $build/4_cts.sdc
