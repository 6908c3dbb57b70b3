# Core clock H-tree

source [file join [file dirname [info script]] libs.tcl]
read_db $results/3_pins.odb
set scan_en_free 1
read_sdc $design_sdc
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

# Order each side's slices by their position from the spine
set slice_count [array size slice]
set west_count [expr {$slice_count / 2}]
if {$west_count ni {3 4}} {
  error "htree: the tree is laid out for three or four slices a side, found $west_count"
}
set side_slices(west) {}
set side_slices(east) {}
for {set number 0} {$number < $slice_count} {incr number} {
  if {$number < $west_count} {
    set side_slices(west) [linsert $side_slices(west) 0 $number]
  } else {
    lappend side_slices(east) $number
  }
}

# The root stands in the middle of the spine, the branch buffers in the
# channels between neighbouring positions
set west_inner [lindex $side_slices(west) 0]
set east_inner [lindex $side_slices(east) 0]
set root_x [expr {([microns [[$slice($west_inner) getBBox] xMax]] + [microns [[$slice($east_inner) getBBox] xMin]]) / 2}]
proc channel_x {left right} {
  global slice
  set boxes [list [$slice($left) getBBox] [$slice($right) getBBox]]
  set edges [lsort -real [list [microns [[lindex $boxes 0] xMin]] [microns [[lindex $boxes 0] xMax]] \
    [microns [[lindex $boxes 1] xMin]] [microns [[lindex $boxes 1] xMax]]]]
  expr {([lindex $edges 1] + [lindex $edges 2]) / 2}
}
foreach side {west east} {
  set channels($side) {}
  for {set position 1} {$position < $west_count} {incr position} {
    lappend channels($side) [channel_x [lindex $side_slices($side) [expr {$position - 1}]] \
      [lindex $side_slices($side) $position]]
  }
  set inner_x($side) [lindex $channels($side) 0]
  set outer_x($side) [lindex $channels($side) end]
  if {$west_count == 4} {
    set middle_x($side) [lindex $channels($side) 1]
  }
}
set slice_pitch [expr {abs([lindex $channels(east) 1] - $inner_x(east))}]

# The tree runs five um below the taps, which are on the slices' north edges
set tree_y [expr {[microns [[$slice($east_inner) getBBox] yMax]] - 5.0}]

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

proc tap_arrivals {} {
  global tap_pin
  estimate_parasitics -placement
  set arrivals {}
  foreach number [lsort -integer [array names tap_pin]] {
    lappend arrivals [get_property [get_pins $tap_pin($number)] arrival_max_rise]
  }
  return $arrivals
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# The tree takes SLVT buffers: in RVT its stages and 500 um of wire take
# far more than the 250 ps that the clock budget gives it.
set tree_buffer BUFx16f_ASAP7_75t_SL
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}
foreach iterm $sinks {
  $iterm disconnect
}
set root_out [add_buffer htree_root $tree_buffer $root_x $tree_y $clock_net]
set tree_nets [list $clock_net $root_out]
if {$west_count == 3} {
  # Build the three-a-side tree. On each side the inner buffer in the
  # channel between positions 0 and 1 drives those two taps, and the outer
  # buffer in the channel between positions 1 and 2 drives the last, each
  # over half a slice pitch. The root drives the outer buffer straight and
  # the inner one through a turn buffer half a pitch below it in the spine.
  # The turn's detour down and back makes up the pitch by which the inner
  # channel is nearer, so every root-to-tap path has the same wire.
  set turn_y [expr {$tree_y - $slice_pitch / 2}]
  foreach side {west east} {
    set sign [expr {$side eq "west" ? -1 : 1}]
    lassign $side_slices($side) position0 position1 position2
    set outer_out [add_buffer htree_${side}_outer $tree_buffer $outer_x($side) $tree_y $root_out]
    $tap($position2) connect $outer_out
    # The two turn buffers stand side by side; what one's offset adds to the
    # leg down it takes off the leg out
    set turn_out [add_buffer htree_${side}_turn $tree_buffer [expr {$root_x + $sign * 1.0}] $turn_y $root_out]
    set inner_out [add_buffer htree_${side}_inner $tree_buffer $inner_x($side) $tree_y $turn_out]
    $tap($position0) connect $inner_out
    $tap($position1) connect $inner_out
    lappend tree_nets $outer_out $turn_out $inner_out
  }
} else {
  # Build the four-a-side tree as a full binary tree. The root drives the
  # middle buffer in the channel between positions 1 and 2 on each side.
  # That drives the inner and outer buffers one slice pitch either way, in
  # the channels between positions 0 and 1 and between 2 and 3, and each of
  # these drives the taps of its two neighbours over half a pitch. Every
  # root-to-tap path has the same wire and the same loads.
  foreach side {west east} {
    lassign $side_slices($side) position0 position1 position2 position3
    set middle_out [add_buffer htree_${side}_middle $tree_buffer $middle_x($side) $tree_y $root_out]
    set inner_out [add_buffer htree_${side}_inner $tree_buffer $inner_x($side) $tree_y $middle_out]
    set outer_out [add_buffer htree_${side}_outer $tree_buffer $outer_x($side) $tree_y $middle_out]
    $tap($position0) connect $inner_out
    $tap($position1) connect $inner_out
    $tap($position2) connect $outer_out
    $tap($position3) connect $outer_out
    lappend tree_nets $middle_out $inner_out $outer_out
  }
}

# Stand in for the slice's clock tree root at every tap while the slice
# view has no tree of its own, at the tap pin
set tap_load [get_property [get_lib_pins c2c_slice/core_clk] capacitance]
set standins {}
foreach number [array names tap] {
  set tap_pin($number) [$slice($number) getName]/core_clk
}
if {$tap_load > $tap_standin_above} {
  foreach number [array names tap] {
    set net [$tap($number) getNet]
    $tap($number) disconnect
    set standin [odb::dbInst_create $block [$db findMaster $tap_standin] htree_standin$number]
    set box [$tap($number) getBBox]
    $standin setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 1000}]
    $standin setPlacementStatus PLACED
    [$standin findITerm A] connect $net
    set tap_pin($number) htree_standin$number/A
    lappend standins $standin
  }
  puts [format "htree: slice view has %.0f fF on core_clk, timed against %s at the taps" \
    $tap_load $tap_standin]
}

# Double width and spacing on M6 and M7 for every net of the tree
create_ndr -name clock_tree -width {M6 0.064 M7 0.064} -spacing {M6 0.064 M7 0.064}
foreach net $tree_nets {
  assign_ndr -ndr clock_tree -net [$net getName]
}

# Size the inner and outer buffers of the three-a-side tree against each
# other for equal arrival, because the inner one carries two taps and the
# turn buffer's stage. The full binary tree is balanced as built.
set_propagated_clock [all_clocks]
set best_spread [spread [tap_arrivals]]
puts [format "htree: spread %.1f ps with %s throughout" $best_spread $tree_buffer]
if {$west_count == 3} {
  set candidates {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  foreach pass {1 2} {
    foreach role {outer inner turn} {
      set chosen [[[$block findInst htree_west_$role] getMaster] getName]
      foreach candidate $candidates {
        foreach side {west east} {
          set inst [$block findInst htree_${side}_$role]
          $inst swapMaster [$db findMaster $candidate]
          place_at $inst [box_x [$inst getBBox]] [microns [[$inst getBBox] yMin]]
        }
        set candidate_spread [spread [tap_arrivals]]
        if {$candidate_spread < $best_spread - 0.05} {
          set best_spread $candidate_spread
          set chosen $candidate
        }
      }
      foreach side {west east} {
        set inst [$block findInst htree_${side}_$role]
        $inst swapMaster [$db findMaster $chosen]
        place_at $inst [box_x [$inst getBBox]] [microns [[$inst getBBox] yMin]]
      }
    }
  }
  set roles {turn inner outer}
} else {
  set roles {middle inner outer}
}
foreach role $roles {
  puts "htree: $role buffers [[[$block findInst htree_west_$role] getMaster] getName]"
}

# Measure the taps
set arrivals [tap_arrivals]
set tap_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "htree: tap arrivals %s ps, mean %.1f, spread %.1f" \
  [join [lmap a $arrivals { format %.1f $a }] " "] $tap_mean [spread $arrivals]]

# Delay the spine's own registers to the slices' mean register arrival:
# the tap arrival plus the slice's own insertion, less what the spine's
# leaf tree will add. The branch copies a tap's path first: a buffer of the
# tree in the east inner channel, reached over the same M6 and M7 wire as a
# tap and returning as far, so that the wire's share of the delay is the
# same at SS and FF. LVT delay cells then stand in for the slice's own LVT
# tree. A branch of delay cells alone came 27 ps late at SS and 24 ps early
# at FF, because the H-tree's wire scales less between corners than cells.
# The chain runs four stages past the target, and the routing step hangs
# the leaf tree on the stage that meets it once that tree is built. Stages
# of BUFx2 (about 12 ps) keep that choice within 6 ps: BUFx4 stages of 23 ps
# left the spine 20 ps after the slices' registers at SS (top-route-10),
# which flat timing saw as a 1.2 ps miss on a stream output of slice 0.
set spine_leaf 60.0
set spine_target [expr {$tap_mean + $slice_latency - $spine_leaf}]
set return_x [expr {$inner_x(east) - 2.0}]
if {$west_count == 4} {
  # Put the branch's first buffer in the east middle channel, so that its
  # way out holds the 347 um of a tap's first leg.
  set return_x [expr {$middle_x(east) - 2.0}]
}
set spine_net [add_buffer htree_spine_return $tree_buffer $return_x [expr {$tree_y - 2.0}] $root_out]
assign_ndr -ndr clock_tree -net [$spine_net getName]
lappend tree_nets $spine_net
if {$west_count == 4} {
  # Load the end of the root's west arm with a tree buffer whose output
  # stays open, as the branch loads the east one. Without it the east
  # middle buffer's input came 3.9 ps (SS) and 5.2 ps (FF) after the west
  # one on extracted wires, and the receive outputs of the west slices
  # and the transmit inputs of the east ones took most of the hold cells.
  set mirror [odb::dbInst_create $block [$db findMaster $tree_buffer] htree_spine_mirror]
  place_at $mirror [expr {$middle_x(west) + 2.0}] [expr {$tree_y - 2.0}]
  [$mirror findITerm A] connect $root_out
}
set spine_y [expr {$tree_y - $slice_pitch / 2}]
if {$west_count == 4} {
  # Bring the branch back through a second tree buffer in the east inner
  # channel, so that its legs are 347, 173 and 260 um against a tap's 347,
  # 173 and 91. A wire's delay grows with the square of its length and
  # barely changes between corners. Returned in one leg of 433 um from the
  # middle channel, the branch came 9 ps after the slices' registers at FF
  # while 4 ps before them at SS (top8-route-5), which put hold cells on
  # every receive stream output.
  set spine_net [add_buffer htree_spine_inner $tree_buffer [expr {$inner_x(east) - 2.0}] [expr {$tree_y - 2.0}] \
    $spine_net]
  assign_ndr -ndr clock_tree -net [$spine_net getName]
  lappend tree_nets $spine_net
}
set stages 0
set extra -1
estimate_parasitics -placement
set spine_arrival [get_property [get_pins [[[$spine_net getFirstOutput] getInst] getName]/Y] arrival_max_rise]
while {$stages < 40} {
  set spine_y [expr {$spine_y - 2.0}]
  incr stages
  set spine_net [add_buffer htree_spine_delay$stages BUFx2_ASAP7_75t_L [expr {$root_x + 2.0}] $spine_y $spine_net]
  estimate_parasitics -placement
  set previous $spine_arrival
  set spine_arrival [get_property [get_pins htree_spine_delay$stages/Y] arrival_max_rise]
  if {$extra < 0 && $spine_target - $spine_arrival < ($spine_arrival - $previous) / 2} {
    set extra 0
    set target_stage $stages
  }
  if {$extra >= 0 && [incr extra] > 4} break
}
foreach iterm $sinks {
  if {[[$iterm getInst] getMaster] ne [$slice(0) getMaster]} {
    $iterm connect $spine_net
  }
}
puts [format "htree: spine branch %d stages, stage %d nearest the target of %.1f ps, %.1f ps at the last" \
  $stages $target_stage $spine_target $spine_arrival]

# Measure the taps again with the spine branch on the root
set arrivals [tap_arrivals]
puts [format "htree: tap arrivals with the spine branch %s ps, mean %.1f, spread %.1f" \
  [join [lmap a $arrivals { format %.1f $a }] " "] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [spread $arrivals]]
set early [lmap number [lsort -integer [array names tap_pin]] {
  get_property [get_pins $tap_pin($number)] arrival_min_rise
}]
set slews [lmap number [lsort -integer [array names tap_pin]] {
  get_property [get_pins $tap_pin($number)] slew_max_rise
}]
puts [format "htree: early tap arrivals %.1f to %.1f ps, tap slew at most %.1f ps" \
  [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [tcl::mathfunc::max {*}$slews]]

# Put the taps back and keep the estimate for placement
foreach standin $standins {
  regexp {(\d+)$} [$standin getName] -> number
  set net [[$standin findITerm A] getNet]
  odb::dbInst_destroy $standin
  $tap($number) connect $net
}
odb::dbDoubleProperty_create $block htree_tap_arrival \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Report the planned wire of each root-to-tap path, leg by leg from the root
foreach number [lsort -integer [array names tap]] {
  set legs {}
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
    set legs [linsert $legs 0 [expr {abs([box_x $from] - [box_x $to]) \
      + abs([microns [$from yMin]] - [microns [$to yMin]])}]]
    set iterm [[$driver getInst] findITerm A]
  }
  puts [format "htree: root to slice %s tap %.1f um (%s)" $number [tcl::mathop::+ {*}$legs] \
    [join [lmap leg $legs { format %.1f $leg }] " + "]]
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
