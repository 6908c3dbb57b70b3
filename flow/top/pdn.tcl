# Top power grid

source [file join [file dirname [info script]] libs.tcl]
read_db $results/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform gives M8 and M9 no resistance, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the margins from the slices as placed
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]
set south_margin $die_height
set north_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "c2c_slice"} continue
  set box [$inst getBBox]
  set south_margin [expr {min($south_margin, [$box yMin] / double($dbu))}]
  set north_edge [expr {max($north_edge, [$box yMax] / double($dbu))}]
}

# M8 pairs: one centred on each margin, the rest evenly between, so that
# the short M5 straps of the margins reach the grid. The via stacks down to
# M5 leave an M6 pad as wide as the strap, and M6 allows 640 nm at most, so
# the straps are 0.6 um wide (0.8 um broke the rule 3,808 times). Because
# they cannot be wider, the pairs stand about 2.6 um apart, which gives each
# slice pin a via stack every 2.6 um and halves the resistance of M8.
set m8_width 0.6
set m8_spacing 0.5
set pair [expr {2 * $m8_width + $m8_spacing}]
set south_centre [expr {$south_margin / 2}]
set north_centre [expr {($north_edge + $die_height) / 2}]
set span [expr {$north_centre - $south_centre}]
set m8_pitch [expr {round($span / round($span / 2.6) * 1000) / 1000.0}]
set m8_offset [expr {$south_centre - $pair / 2}]
puts [format "pdn: M8 pairs of %.2f um at %.3f um pitch from %.3f um" $m8_width $m8_pitch $m8_offset]

# Rails and straps of the spine, channels and margins; the slices cut the M5
# straps. M5 every 2.7 um, as in the slices, because the H-tree's buffers in
# the spine were the worst point with 5.4 um.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.5
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The stack passes V6, whose spacing the default arrays break
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.114 0.114}
# Default arrays between M8 and M9 break the cut spacing in the GDS
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop via stacks from the M8 straps onto the slices' M5 supply pins
define_pdn_grid -macro -cells c2c_slice -name slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M5 M8} -cut_pitch {0.114 0.114}

pdngen

# Model the bumps as 16 um pads in five rows, at 1/10 to 9/10 of the
# block's height, 25 um apart along a row and alternating between the
# rails, so that each rail's bumps stand 50 um apart. Two rows left 10.5%
# of drop midway between them. With four rows (1/8 to 7/8) and each slice at
# its power while vectors stream, 73.20 mW, the drop at the slices' centre
# height, midway between two rows, would have been about 3% against the
# top's 2.5%; the middle row stands at that height. Every M9 strap of the
# pad's rail under the pad gets four source points, because one point per
# bump overstates the drop on the thin M9.
set die_width [expr {[$die dx] / double($dbu)}]
set pad 16.0
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps($net) [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    }
  }
  set straps($net) [lsort -real -unique $straps($net)]
  set sources($net) {}
}
set bumps 0
foreach row {0 1 2 3 4} bump_y [lmap tenth {1 3 5 7 9} { expr {$tenth * $die_height / 10} }] {
  for {set index 0} {25.0 * ($index + 1) < $die_width} {incr index} {
    set net [expr {($index + $row) % 2 ? "VSS" : "VDD"}]
    set bump_x [expr {25.0 * ($index + 1)}]
    incr bumps
    foreach x $straps($net) {
      if {abs($x - $bump_x) > $pad / 2} continue
      foreach dy {-6 -2 2 6} {
        lappend sources($net) [format {["M9", %.3f, %.3f]} $x [expr {$bump_y + $dy}]]
      }
    }
  }
}
set out [open $results/power_sources.toml w]
puts $out "# Bump source points on the M9 straps, written by flow/top/pdn.tcl"
puts $out "\[power\]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \[[join $sources($net) {, }]\]"
}
close $out
puts "pdn: $bumps bumps, [llength $sources(VDD)] VDD and [llength $sources(VSS)] VSS source points"

write_db $results/2_pdn.odb
write_def $results/2_pdn.def
