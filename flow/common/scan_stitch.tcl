# Scan chain stitch by location

# One chain per clock domain, in the order of the clock ports below (a
# level may set chain_clocks and first_chain before it sources this). Each
# chain runs in vertical strips, down one strip and up the next, so that
# it starts and ends at the north edge where its scan pins are.
set block [ord::get_db_block]
set db [ord::get_db]
if {![info exists chain_clocks]} {
  set chain_clocks {core_clk phy_rx_clk phy_tx_clk}
}
if {![info exists first_chain]} {
  set first_chain 0
}
set strip_width 6.0

# Follow a clock or data input back through cells of one input (buffers,
# inverters) and clock gates to a port or to the first other driver
proc trace_back {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      return [list register $inst]
    }
    set inputs [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    set next [$inst findITerm CLK]
    if {$next eq "NULL" && [llength $inputs] == 1} {
      set next [lindex $inputs 0]
    }
    if {$next eq "NULL"} {
      return [list cell $inst]
    }
    set net [$next getNet]
  }
  return {}
}

proc clock_of {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return ""
  }
  set source [trace_back $clock_pin]
  if {[lindex $source 0] eq "port"} {
    return [lindex $source 1]
  }
  return ""
}

# Collect the scan flops by clock, and the first stages of synchronizers
# (a flop whose data comes straight from a flop of another clock)
set chains [dict create]
foreach clock $chain_clocks {
  dict set chains $clock {}
}
set first_stages [dict create]
set unclocked 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]} [[$inst getMaster] getName]]} continue
  set clock [clock_of $inst]
  if {![dict exists $chains $clock]} {
    incr unclocked
    continue
  }
  dict lappend chains $clock $inst
  set source [trace_back [$inst findITerm D]]
  if {[lindex $source 0] eq "register" && [clock_of [lindex $source 1]] ni [list "" $clock]} {
    dict set first_stages [$inst getName] 1
  }
}
if {$unclocked} {
  error "scan stitch: $unclocked scan flops are on no clock port of the chains"
}
puts "scan stitch: [dict size $first_stages] synchronizer first stages found"

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Remove the cells that drove a net which has lost its last load, and
# theirs in turn: the RTL ties each scan output low through a buffer
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} return
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] > 0} return
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

# Connect one chain through its flops, from scan_in to scan_out
set chain_index $first_chain
foreach clock $chain_clocks {
  set flops [dict get $chains $clock]

  # Order the flops in an even number of strips, north to south in the
  # first strip, south to north in the next. The chain starts in the strip
  # under its scan pins, runs west to the end, jumps to the east end and
  # comes back, so that its last flop stands near the scan output pin:
  # ending in the east strip put 130 ps of wire between the last flop and
  # the pin. The jump is a shift path only.
  set xs [lmap inst $flops { lindex [centre $inst] 0 }]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set strip_dbu [expr {$strip_width * [$block getDefUnits]}]
  set strip_count [expr {max(2, 2 * round(($x_high - $x_low) / $strip_dbu / 2))}]
  set strip_span [expr {($x_high - $x_low + 1.0) / $strip_count}]
  set pin_box [[$block findBTerm "scan_out\[$chain_index\]"] getBBox]
  set pin_strip [expr {int((([$pin_box xMin] + [$pin_box xMax]) / 2 - $x_low) / $strip_span)}]
  set pin_strip [expr {min(max($pin_strip, 0), $strip_count - 1)}]
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set strip [expr {int(($x - $x_low) / $strip_span)}]
    if {$strip <= $pin_strip} {
      set rank [expr {$pin_strip - $strip}]
    } else {
      set rank [expr {$pin_strip + $strip_count - $strip}]
    }
    set key [expr {$rank % 2 ? $y : -$y}]
    lappend keyed [list $rank $key $inst]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]

  # Put the falling-edge flops at the head of the chain, east to west. A
  # rising-edge flop ahead of a falling-edge one would pass its bit on in
  # the same cycle, and the chain would come out one bit short.
  set falling {}
  set rising {}
  foreach inst $order {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling [list [lindex [centre $inst] 0] $inst]
    } else {
      lappend rising $inst
    }
  }
  set order [concat [lmap entry [lsort -integer -decreasing -index 0 $falling] { lindex $entry 1 }] $rising]

  # Never end on the first stage of a synchronizer: bring the last other
  # flop to the end
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [[lindex $order $index] getName]]} break
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  # Scan input through a buffer beside its pin to the first flop, each
  # flop's QN to the next flop's SI. Without the buffer the port met its
  # first flop directly wherever repair added nothing on the way, which the
  # sign-off's port buffer check fails (scan_in[1] of a trial slice).
  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    $scan_in connect $port_net
  }
  set previous_net [odb::dbNet_create $block "scan_chain_in_$chain_index"]
  set in_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$chain_index"]
  [$in_buffer findITerm A] connect $port_net
  [$in_buffer findITerm Y] connect $previous_net
  set core [$block getCoreArea]
  set in_pin_box [$scan_in getBBox]
  set dbu [$block getDefUnits]
  $in_buffer setLocation [expr {min(max([$in_pin_box xCenter], [$core xMin] + 2 * $dbu), [$core xMax] - 4 * $dbu)}] \
    [expr {min(max([$in_pin_box yCenter], [$core yMin]), [$core yMax] - $dbu)}]
  $in_buffer setPlacementStatus PLACED
  set link 0
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous_net
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_link_${chain_index}_$link"]
      $output connect $previous_net
    }
    incr link
  }

  # The scan output leaves its tie and is driven through a buffer beside
  # its pin, so that the functional net keeps its name. A timing view ends
  # the output's arc at the buffer, so the long wire goes before it.
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    remove_dead_drivers $old_net
  }
  set out_net [odb::dbNet_create $block "scan_chain_out_$chain_index"]
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain_index"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  set core [$block getCoreArea]
  set pin_box [$scan_out getBBox]
  set dbu [$block getDefUnits]
  $buffer setLocation [expr {min(max([$pin_box xCenter], [$core xMin] + 2 * $dbu), [$core xMax] - 4 * $dbu)}] \
    [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - $dbu)}]
  $buffer setPlacementStatus PLACED

  puts "scan stitch: chain $chain_index on $clock, [llength $order] flops ([llength $falling] on the falling edge first) in $strip_count strips, ends at [[lindex $order end] getName]"
  incr chain_index
}
global_connect
