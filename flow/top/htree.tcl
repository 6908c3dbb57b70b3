# Core clock H-tree

source [file join [file dirname [info script]] libs.tcl]
read_db $results/3_pins.odb
set scan_en_free 1
read_sdc constraints/c2c_top_func.sdc
source $platform/setRC.tcl

# Estimate the tree's wires as M6, where it runs, not as the platform's clock wire
set_wire_rc -clock -layer M6

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

# Find the slices, their clock taps and the clock net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "c2c_slice"} continue
  regexp {(\d+)$} [$inst getName] -> number
  set slice($number) $inst
  set tap($number) [$inst findITerm core_clk]
}
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]

proc box_x {box} {
  expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}
}

# Branch points sit in the channels, the root in the middle of the spine
foreach left {0 1 2 4 5 6} {
  set right [expr {$left + 1}]
  set channel($left$right) [expr {([microns [[$slice($left) getBBox] xMax]] + [microns [[$slice($right) getBBox] xMin]]) / 2}]
}
set root_x [expr {([microns [[$slice(3) getBBox] xMax]] + [microns [[$slice(4) getBBox] xMin]]) / 2}]

# The trunk runs five um below the taps, which are on the slices' north edges
set tap_y [microns [[$tap(4) getBBox] yMin]]
set tree_y [expr {[microns [[$slice(4) getBBox] yMax]] - 5.0}]

# Find a free, legal spot in the row at y, nearest x, for a cell centred there
proc place_at {inst x y} {
  global block dbu
  set master [$inst getMaster]
  set width [$master getWidth]
  set want_x [expr {round($x * $dbu) - $width / 2}]
  set want_y [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$want_y < [$box yMin] || $want_y >= [$box yMax]} continue
    if {$want_x < [$box xMin] || $want_x + $width > [$box xMax]} continue
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    for {set try 0} {$try < 80} {incr try} {
      set step [expr {$try % 2 ? ($try + 1) / 2 : -$try / 2}]
      set left [expr {$origin + (($want_x - $origin) / $site + $step) * $site}]
      if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
      set clear 1
      foreach other [$block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} continue
        set used [$other getBBox]
        if {[$used yMin] >= [$box yMax] || [$used yMax] <= [$box yMin]} continue
        if {[$used xMin] < $left + $width && [$used xMax] > $left} {
          set clear 0
          break
        }
      }
      if {$clear} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "htree: no room for [$inst getName] at $x $y"
}

proc add_buffer {name master x y input} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  place_at $inst $x $y
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Build the tree: root, a repeater and a branch point on each side, then a
# leaf buffer in each outer channel pair. Every root-to-tap path has four
# buffers and the same wire length, because the branch points mirror each other.
# The tree takes SLVT buffers: in RVT its four stages and 600 um of wire
# took 330 to 390 ps at the slow corner, against about 250 planned.
set tree_buffer BUFx16f_ASAP7_75t_SL
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}
foreach iterm $sinks {
  $iterm disconnect
}
set root_out [add_buffer htree_root $tree_buffer $root_x $tree_y $clock_net]
set tree_nets [list $clock_net $root_out]
foreach side {west east} inner_channel {23 45} branch_channel {12 56} leaf_channels {{01 23} {45 67}} {
  set sign [expr {$side eq "west" ? -1 : 1}]
  # The repeater stands beside the leaf buffer of the same channel, on the
  # side of the branch point, so that it adds no wire to any path
  set repeater_out [add_buffer htree_${side}_repeater $tree_buffer \
    [expr {$channel($inner_channel) + $sign * 1.5}] $tree_y $root_out]
  set branch_out [add_buffer htree_${side}_branch $tree_buffer $channel($branch_channel) $tree_y $repeater_out]
  lappend tree_nets $repeater_out $branch_out
  foreach pair $leaf_channels {
    set leaf_out [add_buffer htree_${side}_leaf$pair $tree_buffer $channel($pair) $tree_y $branch_out]
    lappend tree_nets $leaf_out
    foreach number [split $pair ""] {
      $tap($number) connect $leaf_out
    }
  }
}

# Double width and spacing on M6 and M7 for every net of the tree
create_ndr -name clock_tree -width {M6 0.064 M7 0.064} -spacing {M6 0.064 M7 0.064}
foreach net $tree_nets {
  assign_ndr -ndr clock_tree -net [$net getName]
}

# Measure the taps
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach number [lsort [array names tap]] {
  set pin [get_pins [$slice($number) getName]/core_clk]
  lappend arrivals [get_property $pin arrival_max_rise]
}
set tap_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set tap_spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "htree: tap arrivals %s ps, mean %.1f, spread %.1f" \
  [join [lmap a $arrivals { format %.1f $a }] " "] $tap_mean $tap_spread]

# Delay the spine's own registers to the slices' mean register arrival:
# the tap arrival plus the slice's own insertion, less what the spine's
# leaf tree will add
set spine_leaf 60.0
set spine_target [expr {$tap_mean + $slice_latency - $spine_leaf}]
set spine_net $root_out
set spine_y $tree_y
set stages 0
set spine_arrival [get_property [get_pins htree_root/Y] arrival_max_rise]
while {$stages < 40} {
  set spine_y [expr {$spine_y - 2.0}]
  incr stages
  set spine_net [add_buffer htree_spine_delay$stages BUFx4_ASAP7_75t_R $root_x $spine_y $spine_net]
  estimate_parasitics -placement
  set previous $spine_arrival
  set spine_arrival [get_property [get_pins htree_spine_delay$stages/Y] arrival_max_rise]
  # Stop within half a stage of the target
  if {$spine_target - $spine_arrival < ($spine_arrival - $previous) / 2} break
}
foreach iterm $sinks {
  if {[[$iterm getInst] getMaster] ne [$slice(0) getMaster]} {
    $iterm connect $spine_net
  }
}
puts [format "htree: spine branch %d stages, %.1f ps at its tap for a target of %.1f ps" \
  $stages $spine_arrival $spine_target]

# Report the planned wire of each root-to-tap path
foreach number [lsort [array names tap]] {
  set length 0.0
  set iterm $tap($number)
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set from [$driver getBBox]
    set to [$iterm getBBox]
    set length [expr {$length + abs([box_x $from] - [box_x $to]) \
      + abs([microns [$from yMin]] - [microns [$to yMin]])}]
    set iterm [[$driver getInst] findITerm A]
  }
  puts [format "htree: root to slice %s tap %.1f um" $number $length]
}

# Keep the tree as built through placement and repair
foreach net $tree_nets {
  set_dont_touch [get_nets [$net getName]]
}
foreach inst [$block getInsts] {
  if {[string match htree_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

write_db $results/4_htree.odb
write_def $results/4_htree.def
