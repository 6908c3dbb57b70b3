# Top pin placement

source [file join [file dirname [info script]] libs.tcl]
read_db $results/2_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]

# Find the slices and the spine between the west and east halves
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "c2c_slice"} continue
  regexp {(\d+)$} [$inst getName] -> number
  set box [$inst getBBox]
  set span($number) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  set slice_number($inst) $number
}
set slice_count [array size span]
set west_last [expr {$slice_count / 2 - 1}]
set spine_x0 [lindex $span($west_last) 1]
set spine_x1 [lindex $span([expr {$west_last + 1}]) 0]
set spine_centre [expr {($spine_x0 + $spine_x1) / 2}]

# Pins go on M5 tracks clear of the margins' supply straps. Every track is
# offered: with every second one, the M5 straps every 2.7 um pushed PHY
# ports up to 5.7 um from their slice pins.
set layer [[$block getTech] findLayer M5]
set track_pitch 0.048
set track_offset 0.012
set clearance 0.1
set blocked {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
      lappend blocked [list [expr {[$wire xMin] / double($dbu) - $clearance}] \
        [expr {[$wire xMax] / double($dbu) + $clearance}]]
    }
  }
}

proc free_tracks {x0 x1} {
  global track_pitch track_offset blocked
  set tracks {}
  set first [expr {int(ceil(($x0 - $track_offset) / $track_pitch))}]
  for {set n $first} {$track_offset + $n * $track_pitch <= $x1} {incr n} {
    set x [expr {$track_offset + $n * $track_pitch}]
    set free 1
    foreach range $blocked {
      if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks [format %.3f $x]
    }
  }
  return $tracks
}

# Put each pin on the free track nearest its wish, keeping the order
proc assign_tracks {wishes tracks} {
  set count [llength $wishes]
  if {$count > [llength $tracks]} {
    error "pins: $count pins for [llength $tracks] tracks"
  }
  set chosen {}
  set next 0
  foreach wish $wishes {
    set index [expr {max($next, [lsearch -real -bisect $tracks $wish])}]
    lappend chosen [expr {min($index, [llength $tracks] - 1)}]
    set next [expr {[lindex $chosen end] + 1}]
  }
  set limit [llength $tracks]
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    set limit [expr {min([lindex $chosen $i], $limit - 1)}]
    lset chosen $i $limit
  }
  lmap index $chosen { lindex $tracks $index }
}

# Sort every port into a group: its slice's stretch of the north or south
# edge, or the spine's stretch of the north edge
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wish ""
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[info exists slice_number($inst)]} {
      set box [$iterm getBBox]
      set wish [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set wish_slice $slice_number($inst)
    }
  }
  if {[regexp {^(?:tx|rx)(\d+)_} $name -> number]} {
    set group north$number
  } elseif {[regexp {^phy(\d+)_} $name -> number]} {
    set group south$number
  } else {
    set group spine
  }
  if {$group eq "spine"} {
    # Spine ports line up by the slice that they serve, west to east
    set order [expr {$wish eq "" || $name eq "scan_en" || [string match *rst* $name] ? $west_last + 0.5 : $wish_slice}]
    lappend members(spine) [list $order $name]
  } else {
    if {$wish eq ""} {
      set wish [expr {[tcl::mathop::+ {*}$span($number)] / 2}]
    }
    lappend members($group) [list $wish $name]
  }
}

# Place the spine's ports around the clock pin, which sits at the centre of the spine
set clock_x [lindex [free_tracks $spine_centre [expr {$spine_centre + 1}]] 0]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $die_height] \
  -pin_size {0.024 0.3} -force_to_die_boundary
set spine_ports [lmap entry [lsort -real -index 0 [lsort -dictionary -index 1 $members(spine)]] {
  lindex $entry 1
}]
set spine_ports [lsearch -all -inline -not -exact $spine_ports core_clk]
set west [expr {[llength $spine_ports] / 2}]
set east [expr {[llength $spine_ports] - $west}]
set west_tracks [lrange [free_tracks [expr {$spine_x0 + 0.5}] [expr {$clock_x - 0.5}]] end-[expr {$west - 1}] end]
set east_tracks [lrange [free_tracks [expr {$clock_x + 0.5}] [expr {$spine_x1 - 0.5}]] 0 [expr {$east - 1}]]
if {[llength $west_tracks] < $west || [llength $east_tracks] < $east} {
  error "pins: the spine has [llength $west_tracks] and [llength $east_tracks] free tracks for $west and $east ports"
}
foreach name $spine_ports x [concat $west_tracks $east_tracks] {
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] \
    -pin_size {0.024 0.3} -force_to_die_boundary
}
puts "pins: spine [llength $spine_ports] + core_clk at $clock_x um"

# Place the stream and PHY ports over their slice, one um clear of its sides
foreach group [lsort [array names members]] {
  if {$group eq "spine"} continue
  regexp {^(north|south)(\d+)$} $group -> edge number
  set y [expr {$edge eq "north" ? $die_height : 0}]
  set entries [lsort -real -index 0 $members($group)]
  lassign $span($number) x0 x1
  set tracks [free_tracks [expr {$x0 + 1}] [expr {$x1 - 1}]]
  set places [assign_tracks [lmap entry $entries { lindex $entry 0 }] $tracks]
  set shift 0.0
  foreach entry $entries x $places {
    set shift [expr {max($shift, abs($x - [lindex $entry 0]))}]
    place_pin -pin_name [lindex $entry 1] -layer M5 -location [list $x $y] \
      -pin_size {0.024 0.3} -force_to_die_boundary
  }
  puts [format "pins: %s %d pins on %d free tracks, at most %.2f um from the slice pin" \
    $group [llength $entries] [llength $tracks] $shift]
}

write_db $results/3_pins.odb
write_def $results/3_pins.def
