# c2c_slice power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 along the rows, straps on M5, which are the pins.
# Straps every 5.4 um gave 1.1% of static drop at the register files,
# against the slice's share of 0.5%.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Register files: their M4 supply pins meet the M5 straps that cross them
define_pdn_grid -name macros -macro -cells {fakeregfile_.*} -halo 1.08 -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# A strap that crosses a register file's pin edge puts M4-M5 vias on the
# macro's M4 supply pins 48 nm inside that edge, 27 nm from the ends of
# the signal pins and their access wires on the same tracks, against the
# deck's 40 nm end-to-end spacing on M4 (M4.S.2, 34 markers in the top's
# sign-off run signoff-top-3, all at one receive register file's pin edge
# in each slice). Those vias are taken out; the strap keeps its vias on
# the rails and the macro keeps those of its other straps.
proc remove_vias_at_pin_edges {block} {
  set dbu [$block getDefUnits]
  set reach [expr {round(0.045 * $dbu)}]
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set low 1e12; set high -1e12
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      set low [expr {min($low, [$box xMin])}]
      set high [expr {max($high, [$box xMax])}]
    }
    set macro_box [$inst getBBox]
    lappend spans [list [expr {$low - $reach}] [expr {$high + $reach}] [$macro_box yMin] [$macro_box yMax]]
  }
  set removed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} { set via [$sbox getTechVia] }
        if {![string match VIA45* [$via getName]]} continue
        foreach span $spans {
          lassign $span x0 x1 y0 y1
          if {[$sbox xMax] > $x0 && [$sbox xMin] < $x1 && [$sbox yMin] >= $y0 && [$sbox yMax] <= $y1} {
            odb::dbSBox_destroy $sbox
            incr removed
            break
          }
        }
      }
    }
  }
  puts "floorplan: removed $removed M4-M5 supply vias within 45 nm of register file signal pins"
}
remove_vias_at_pin_edges [ord::get_db_block]
