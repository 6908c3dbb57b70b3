# Static drop of the supply grid

source flow/common/kit.tcl

set level $::env(IR_LEVEL)
set report $::env(IR_REPORT)
set limit_pct $::env(IR_LIMIT_PCT)
set macro_mw $::env(IR_MACRO_MW)
set supply [expr {[info exists ::env(IR_SUPPLY_V)] ? $::env(IR_SUPPLY_V) : 0.7}]
file mkdir $report
puts "ir: $level, limit $limit_pct% of $supply V per rail, $macro_mw mW per register file"

proc fail {message} {
  puts "ir: FAIL: $message"
  exit 1
}

# Read the sign-off power run's table: instance, cell and power in W
proc read_power {path} {
  if {![file readable $path]} {
    fail "no power table $path"
  }
  set file [open $path]
  set header [split [gets $file] \t]
  set name_column [lsearch -exact $header instance]
  set cell_column [lsearch -exact $header cell]
  set power_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $cell_column < 0 || $power_column < 0} {
    fail "$path: no instance, cell or total_w column in its header ($header)"
  }
  set table [dict create]
  set line_number 1
  while {[gets $file line] >= 0} {
    incr line_number
    set fields [split $line \t]
    set power [lindex $fields $power_column]
    if {[llength $fields] != [llength $header] || ![string is double -strict $power] || $power < 0} {
      fail "$path:$line_number: unparsed line '$line'"
    }
    dict set table [lindex $fields $name_column] [list [lindex $fields $cell_column] [expr {$power * 1e3}]]
  }
  close $file
  if {[dict size $table] == 0} {
    fail "$path holds no instance"
  }
  puts "ir: read [dict size $table] instance powers from $path"
  return $table
}

# Read the layout
if {$level eq "top"} {
  read_lef $::env(IR_SLICE_LEF)
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the platform's layer and via resistances. It gives M8 and M9 none,
# so they get the extraction rules' values, as in the top's grid step.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# Split the slice's power into register files and logic
set slice_table [read_power $::env(IR_SLICE_POWER)]
set slice_logic_mw 0.0
set slice_macros 0
dict for {name entry} $slice_table {
  lassign $entry cell power
  if {[string match fakeregfile_* $cell]} {
    incr slice_macros
  } else {
    set slice_logic_mw [expr {$slice_logic_mw + $power}]
  }
}
if {$slice_macros != 16} {
  fail "$::env(IR_SLICE_POWER) lists $slice_macros register files, not 16"
}
puts [format "ir: slice logic %.3f mW, register files %d x %.3f mW" $slice_logic_mw $slice_macros $macro_mw]

# Set every instance's power: register files and slices by the
# specification's macro power, the rest from the table
set powers [dict create]
if {$level eq "slice"} {
  dict for {name entry} $slice_table {
    lassign $entry cell power
    if {[string match fakeregfile_* $cell]} {
      set power $macro_mw
    }
    dict set powers $name $power
  }
} else {
  set slice_mw [expr {$slice_logic_mw + $slice_macros * $macro_mw}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "c2c_slice"} {
      dict set powers [$inst getName] $slice_mw
    }
  }
  puts [format "ir: %d slices at %.3f mW each" [dict size $powers] $slice_mw]
}

# Find each instance in the layout
set total_mw 0.0
dict for {name power} $powers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "instance $name of the power table is not in $::env(IR_DEF)"
  }
  set_pdnsim_inst_power -inst $name -power [expr {$power * 1e-3}]
  set total_mw [expr {$total_mw + $power}]
}

# Taps, fill and decap cells of the slice draw nothing, and any other
# instance that the table leaves out stops the check
if {$level eq "slice"} {
  set physical 0
  foreach inst [$block getInsts] {
    if {[dict exists $powers [string map {\\ {}} [$inst getName]]]} continue
    set master [$inst getMaster]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      fail "no power for [$inst getName] ([$master getName])"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    incr physical
  }
  puts "ir: $physical taps and fill cells at no power"
}

puts [format "ir: %d instances set, %.3f mW in all" [dict size $powers] $total_mw]

# Leave the top's own cells at the router's power at the typical corner,
# with the functional clocks and its default activity. The slices have no
# Liberty view here, so the sum is that of the top's cells alone.
if {$level eq "top"} {
  read_sdc $::env(IR_SDC)
  set_propagated_clock [all_clocks]
  set top_cells_mw [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]
  puts [format "ir: top cells %.3f mW at the router's power" $top_cells_mw]
}

# Feed points. The analysis feeds a block over all pins of the net, here
# the slice's M5 straps. The top is fed at the bump points of its grid step.
if {$level eq "top"} {
  set source_size [expr {[info exists ::env(IR_SOURCE_UM)] ? $::env(IR_SOURCE_UM) : 1.6}]
  set path $::env(IR_SOURCES)
  if {![file readable $path]} {
    fail "no source file $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  foreach net {VDD VSS} {
    if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\$" $text -> list]} {
      fail "$path has no sources.$net line"
    }
    set sources($net) {}
    foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $list] {
      if {$layer ne "M9"} {
        fail "$path: source of $net on $layer, not on M9"
      }
      lappend sources($net) [list $x $y]
    }
    if {[llength $sources($net)] == 0} {
      fail "no source points on $net in $path"
    }
  }
} else {
  foreach net {VDD VSS} {
    set pins 0
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        incr pins [llength [$bpin getBoxes]]
      }
    }
    if {$pins == 0} {
      fail "$net has no block pin to feed it"
    }
    puts "ir: $net fed over $pins pin shapes"
  }
}

# Solve each rail and find its worst pin
set status 0
foreach {net volts} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set feed {}
  if {$level eq "top"} {
    set file [open $report/$net.vsrc w]
    foreach point $sources($net) {
      puts $file [format "%.3f, %.3f, %.3f, %.4f" {*}$point $source_size $volts]
    }
    close $file
    set feed [list -vsrc $report/$net.vsrc]
    puts "ir: $net fed at [llength $sources($net)] points"
  }
  file delete $report/$net.voltage.csv $report/$net.errors.txt
  if {[catch {
    analyze_power_grid -net $net {*}$feed -voltage_file $report/$net.voltage.csv \
      -error_file $report/$net.errors.txt -enable_em -em_outfile $report/$net.current.csv
  } message]} {
    fail "analysis of $net stopped: $message"
  }
  if {[file exists $report/$net.errors.txt] && [file size $report/$net.errors.txt] > 0} {
    fail "$net has unconnected parts, see $report/$net.errors.txt"
  }
  if {![file readable $report/$net.voltage.csv]} {
    fail "no voltage file of $net"
  }

  set file [open $report/$net.voltage.csv]
  gets $file header
  if {![string match "Instance,Terminal,Layer,X location,Y location,Voltage*" $header]} {
    fail "$net.voltage.csv: unknown header '$header'"
  }
  set worst_drop -1.0
  set pins 0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    lassign $fields inst terminal layer x y voltage
    if {[llength $fields] != 6 || ![string is double -strict $voltage]} {
      fail "$net.voltage.csv: unparsed line '$line'"
    }
    incr pins
    set drop [expr {$net eq "VSS" ? $voltage - $volts : $volts - $voltage}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst [list $inst $layer $x $y]
    }
  }
  close $file
  if {$pins == 0} {
    fail "$net.voltage.csv lists no pin"
  }

  lassign $worst inst layer x y
  set drop_pct [expr {100.0 * $worst_drop / $supply}]
  set verdict [expr {$drop_pct <= $limit_pct ? "pass" : "FAIL"}]
  puts [format "ir: %s %s: worst drop %.2f mV (%.3f%%, limit %s%%) at %s (%.3f, %.3f) on %s, %d pins" \
    $verdict $net [expr {$worst_drop * 1e3}] $drop_pct $limit_pct $inst $x $y $layer $pins]
  if {$verdict ne "pass"} {
    set status 1
  }
}
exit $status
