# Static drop of the supply grid

source flow/common/kit.tcl

# IR_LEVEL is slice (the slice alone), top (the slices as blocks) or flat
# (the top with every cell and the supply wiring of its slices)
set level $::env(IR_LEVEL)
set report $::env(IR_REPORT)
set limit_pct $::env(IR_LIMIT_PCT)
set macro_mw $::env(IR_MACRO_MW)
set supply [expr {[info exists ::env(IR_SUPPLY_V)] ? $::env(IR_SUPPLY_V) : 0.7}]
set expected_slices [expr {[info exists ::env(IR_SLICE_COUNT)] ? $::env(IR_SLICE_COUNT) : ""}]
file mkdir $report
puts "ir: $level, limit $limit_pct% of $supply V per rail, $macro_mw mW per register file"

proc fail {message} {
  puts "ir: FAIL: $message"
  exit 1
}

proc peak_memory_gb {} {
  set file [open /proc/self/status]
  set text [read $file]
  close $file
  if {![regexp {VmHWM:\s+(\d+) kB} $text -> kilobytes]} {
    return -1
  }
  return [expr {$kilobytes / 1048576.0}]
}

# Read a power table in watts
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

proc physical_cell {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $master]
}

# Read the layout
if {$level eq "top"} {
  read_lef $::env(IR_SLICE_LEF)
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Set the layer resistances on the technology layers, where the solver
# reads them. A metal's value per square is the platform's value per length
# times the layer's minimum width, and a via's is per cut.
set path $platform/setRC.tcl
set file [open $path]
set rc_text [read $file]
close $file
set ohms [dict create V0 0.0]
set origins [dict create V0 "no resistance"]
for {set index 1} {$index <= 9} {incr index} {
  foreach {kind name} [list layer M$index via V$index] {
    if {![regexp -line "^\\s*set_layer_rc\\s+-$kind\\s+$name\\s+-resistance\\s+(\\S+)" $rc_text -> kohms]} {
      continue
    }
    if {![string is double -strict $kohms] || $kohms <= 0} {
      fail "$path: resistance of $name is '$kohms'"
    }
    if {$kind eq "via"} {
      dict set ohms $name [format %.3f [expr {$kohms * 1e3}]]
      dict set origins $name "$kohms kohm per cut"
      continue
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getWidth] <= 0} {
      fail "no minimum width of $name in the technology LEF"
    }
    set width [expr {[$layer getWidth] / double($dbu)}]
    dict set ohms $name [format %.3f [expr {$kohms * 1e3 * $width}]]
    dict set origins $name "$kohms kohm/um x $width um"
  }
}

# The platform gives nothing above M7 and V8, so M8, M9 and Pad take M7's
# 0.401 ohm per square and V9 takes V8's cut, as in the sign-off command.
# That is above the extraction rules' M8 and M9 values (8.4e-3 and 8.9e-3
# kohm/um, 0.336 and 0.356 ohm per square at minimum width).
foreach {name model} {M8 M7 M9 M7 Pad M7 V9 V8} {
  if {![dict exists $ohms $name] && [dict exists $ohms $model]} {
    dict set ohms $name [dict get $ohms $model]
    dict set origins $name "$model's value"
  }
}
foreach name {V0 M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
  if {![dict exists $ohms $name]} {
    fail "$path gives no resistance for $name"
  }
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "no layer $name in the technology"
  }
  $layer setResistance [dict get $ohms $name]
  set unit [expr {[string match V* $name] ? "ohm per cut" : "ohm per square"}]
  puts [format "ir: layer %-3s %7.3f %s (%s)" $name [dict get $ohms $name] $unit [dict get $origins $name]]
}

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
set slice_mw [expr {$slice_logic_mw + $slice_macros * $macro_mw}]
puts [format "ir: slice logic %.3f mW, register files %d x %.3f mW, %.3f mW in all" \
  $slice_logic_mw $slice_macros $macro_mw $slice_mw]

# Give every instance its power in mW. Register files take the
# specification's macro power, slices as blocks their logic and 16 of
# them, and the top's own cells the router's power at the typical corner
# with the functional clocks and default activity.
set powers [dict create]
set levels [dict create]
if {$level eq "slice"} {
  set matched 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[dict exists $slice_table $name]} {
      lassign [dict get $slice_table $name] cell power
      if {$cell ne $master} {
        fail "$name is a $master in the layout and a $cell in its power table"
      }
      if {[string match fakeregfile_* $cell]} {
        set power $macro_mw
      }
      incr matched
    } elseif {[physical_cell $master]} {
      set power 0.0
    } else {
      fail "no power for $name ($master)"
    }
    dict set powers $name $power
    dict set levels $name slice
  }
  if {$matched != [dict size $slice_table]} {
    fail "[expr {[dict size $slice_table] - $matched}] instances of the power table are not in $::env(IR_DEF)"
  }
} elseif {$level eq "top"} {
  read_sdc $::env(IR_SDC)
  set_propagated_clock [all_clocks]
  set scene [sta::cmd_scene]
  set table_path $report/instances.tsv
  set out [open $table_path.new w]
  puts $out "instance\tcell\ttotal_w"
  set slice_count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master eq "c2c_slice"} {
      set power $slice_mw
      incr slice_count
    } else {
      set timing_inst [sta::find_instance [$inst getName]]
      if {$timing_inst eq "NULL" || $timing_inst eq ""} {
        fail "$name is not in the timing network"
      }
      set power [expr {[lindex [sta::instance_power $timing_inst $scene] 3] * 1e3}]
      if {$power <= 0 && ![physical_cell $master]} {
        fail "no power for $name ($master)"
      }
    }
    dict set powers $name $power
    dict set levels $name top
    puts $out "$name\t$master\t[expr {$power * 1e-3}]"
  }
  close $out
  file rename -force $table_path.new $table_path
  set design_mw [expr {[lindex [sta::design_power $scene] 3] * 1e3}]
  puts [format "ir: top cells %.3f mW at the router's power, written to %s" $design_mw $table_path]
  if {$slice_count == 0} {
    fail "no slice in $::env(IR_DEF)"
  }
  if {$expected_slices ne "" && $slice_count != $expected_slices} {
    fail "$slice_count slices in $::env(IR_DEF), expected $expected_slices"
  }
  puts [format "ir: %d slices at %.3f mW each" $slice_count $slice_mw]
} else {
  set top_table [read_power $::env(IR_TOP_POWER)]
  set slices {}
  dict for {name entry} $top_table {
    if {[lindex $entry 0] eq "c2c_slice"} {
      lappend slices $name
    }
  }
  if {[llength $slices] == 0} {
    fail "$::env(IR_TOP_POWER) lists no slice"
  }
  if {$expected_slices ne "" && [llength $slices] != $expected_slices} {
    fail "[llength $slices] slices in $::env(IR_TOP_POWER), expected $expected_slices"
  }
  set counts [dict create top 0]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    set owner top
    set table $top_table
    set local $name
    set separator [string first / $name]
    if {$separator > 0 && [string range $name 0 [expr {$separator - 1}]] in $slices} {
      set owner [string range $name 0 [expr {$separator - 1}]]
      set table $slice_table
      set local [string range $name [expr {$separator + 1}] end]
    }
    if {![dict exists $table $local]} {
      fail "no power for $name ($master)"
    }
    lassign [dict get $table $local] cell power
    if {$cell ne $master} {
      fail "$name is a $master in the layout and a $cell in its power table"
    }
    if {[string match fakeregfile_* $cell]} {
      set power $macro_mw
    }
    dict set powers $name $power
    dict set levels $name $owner
    dict incr counts $owner
  }
  foreach owner $slices {
    if {![dict exists $counts $owner] || [dict get $counts $owner] != [dict size $slice_table]} {
      fail "$owner has [expr {[dict exists $counts $owner] ? [dict get $counts $owner] : 0}] cells in the layout, its power table [dict size $slice_table]"
    }
  }
  if {[dict get $counts top] != [dict size $top_table] - [llength $slices]} {
    fail "the top has [dict get $counts top] own cells in the layout, its power table [expr {[dict size $top_table] - [llength $slices]}]"
  }
}

# Hand the powers to the solver
set total_mw 0.0
set level_mw [dict create]
dict for {name power} $powers {
  if {[catch {set_pdnsim_inst_power -inst $name -power [expr {$power * 1e-3}]} message]} {
    fail "power of $name not taken: $message"
  }
  set total_mw [expr {$total_mw + $power}]
  set owner [dict get $levels $name]
  if {![dict exists $level_mw $owner]} {
    dict set level_mw $owner 0.0
  }
  dict set level_mw $owner [expr {[dict get $level_mw $owner] + $power}]
}
if {$level eq "flat"} {
  dict for {owner power} $level_mw {
    puts [format "ir: %-8s %.3f mW" $owner $power]
  }
}
puts [format "ir: %d instances set, %.3f mW in all" [dict size $powers] $total_mw]

# Feed points. The slice is fed over its pins, the top at the bump points
# of its grid step.
if {$level eq "slice"} {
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
} else {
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
}

# Sum the via currents of each level around a point, a stack at a time.
# Cuts of one via stand closer than 0.5 um, stacks at least 2 um apart.
proc via_stacks {path x y radius} {
  set file [open $path]
  gets $file header
  if {![string match "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,*,Current*" $header]} {
    fail "$path: unknown header '$header'"
  }
  set cuts [dict create]
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    lassign $fields lower cut_x cut_y upper - - current
    if {[llength $fields] != 7 || ![string is double -strict $current]} {
      fail "$path: unparsed line '$line'"
    }
    if {$lower eq $upper} continue
    if {$lower > $upper} {
      lassign [list $upper $lower] lower upper
    }
    set pair "$lower-$upper"
    if {$pair ni {M5-M6 M6-M7 M7-M8 M8-M9}} continue
    if {hypot($cut_x - $x, $cut_y - $y) > $radius} continue
    dict lappend cuts $pair [list $cut_x $cut_y $current]
  }
  close $file
  set result {}
  foreach pair {M5-M6 M6-M7 M7-M8 M8-M9} {
    set stacks {}
    if {[dict exists $cuts $pair]} {
      foreach cut [lsort -real -index 0 [dict get $cuts $pair]] {
        lassign $cut cut_x cut_y current
        set joined -1
        for {set index 0} {$index < [llength $stacks]} {incr index} {
          foreach member [lindex $stacks $index] {
            if {abs([lindex $member 0] - $cut_x) < 0.5 && abs([lindex $member 1] - $cut_y) < 0.5} {
              set joined $index
              break
            }
          }
          if {$joined >= 0} break
        }
        if {$joined < 0} {
          lappend stacks [list $cut]
        } else {
          lset stacks $joined [concat [lindex $stacks $joined] [list $cut]]
        }
      }
    }
    set summary {}
    foreach stack $stacks {
      set sum_x 0.0
      set sum_y 0.0
      set sum_current 0.0
      foreach cut $stack {
        lassign $cut cut_x cut_y current
        set sum_x [expr {$sum_x + $cut_x}]
        set sum_y [expr {$sum_y + $cut_y}]
        set sum_current [expr {$sum_current + $current}]
      }
      set count [llength $stack]
      lappend summary [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count $sum_current]
    }
    dict set result $pair $summary
  }
  return $result
}

# Solve each rail, then find its worst pin and its worst instances
set instance_count [llength [$block getInsts]]
set status 0
foreach {net volts} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set feed {}
  if {$level ne "slice"} {
    set file [open $report/$net.vsrc w]
    foreach point $sources($net) {
      puts $file [format "%.3f, %.3f, %.3f, %.4f" {*}$point $source_size $volts]
    }
    close $file
    set feed [list -vsrc $report/$net.vsrc]
    puts "ir: $net fed at [llength $sources($net)] points"
  }
  file delete $report/$net.voltage.csv $report/$net.errors.txt $report/$net.current.csv
  set start [clock milliseconds]
  if {[catch {
    analyze_power_grid -net $net {*}$feed -voltage_file $report/$net.voltage.csv \
      -error_file $report/$net.errors.txt -enable_em -em_outfile $report/$net.current.csv
  } message]} {
    fail "analysis of $net stopped: $message"
  }
  puts [format "ir: %s solved in %.1f s, peak memory of the run %.2f GB" \
    $net [expr {([clock milliseconds] - $start) / 1e3}] [peak_memory_gb]]
  if {[file exists $report/$net.errors.txt] && [file size $report/$net.errors.txt] > 0} {
    fail "$net has unconnected parts, see $report/$net.errors.txt"
  }
  if {![file readable $report/$net.voltage.csv] || ![file readable $report/$net.current.csv]} {
    fail "no voltage or current file of $net"
  }

  # Read the pin voltages
  set file [open $report/$net.voltage.csv]
  gets $file header
  if {![string match "Instance,Terminal,Layer,X location,Y location,Voltage*" $header]} {
    fail "$net.voltage.csv: unknown header '$header'"
  }
  set worst_drop -1.0
  set pins 0
  set instance_drop [dict create]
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
    if {![dict exists $instance_drop $inst] || [lindex [dict get $instance_drop $inst] 0] < $drop} {
      dict set instance_drop $inst [list $drop $x $y]
    }
  }
  close $file
  if {[dict size $instance_drop] != $instance_count} {
    fail "$net.voltage.csv lists [dict size $instance_drop] of $instance_count instances, so some are not joined to the grid"
  }

  # Report the worst pin, the worst of each level and the worst instances
  lassign $worst inst layer worst_x worst_y
  set name [string map {\\ {}} $inst]
  set owner [dict get $levels $name]
  set local [expr {$owner in {top slice} ? $name : [string range $name [string length $owner/] end]}]
  set drop_pct [expr {100.0 * $worst_drop / $supply}]
  set verdict [expr {$drop_pct <= $limit_pct ? "pass" : "FAIL"}]
  puts [format "ir: %s %s: worst drop %.2f mV (%.3f%%, limit %s%%) at %s in %s (%.3f, %.3f) on %s, %d pins" \
    $verdict $net [expr {$worst_drop * 1e3}] $drop_pct $limit_pct $local $owner $worst_x $worst_y $layer $pins]
  if {$verdict ne "pass"} {
    set status 1
  }
  set ranked {}
  dict for {inst entry} $instance_drop {
    lappend ranked [list $inst {*}$entry]
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  if {$level eq "flat"} {
    set level_worst [dict create]
    foreach entry $ranked {
      set owner [dict get $levels [string map {\\ {}} [lindex $entry 0]]]
      if {![dict exists $level_worst $owner]} {
        dict set level_worst $owner $entry
      }
    }
    foreach owner [lsort [dict keys $level_worst]] {
      lassign [dict get $level_worst $owner] inst drop x y
      puts [format "ir: %s worst in %-8s %.2f mV (%.3f%%) at (%.3f, %.3f)" \
        $net $owner [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $x $y]
    }
  }
  foreach entry [lrange $ranked 0 9] {
    lassign $entry inst drop x y
    set name [string map {\\ {}} $inst]
    puts [format "ir: %s instance %.2f mV %-8s %s (%.3f, %.3f) %s" $net [expr {$drop * 1e3}] \
      [dict get $levels $name] $name $x $y [[[$block findInst $inst] getMaster] getName]]
  }

  # Current of the upper via stacks around the worst pin
  if {$level eq "flat"} {
    set radius 5.0
    dict for {pair stacks} [via_stacks $report/$net.current.csv $worst_x $worst_y $radius] {
      set sum 0.0
      foreach stack $stacks {
        set sum [expr {$sum + [lindex $stack 3]}]
      }
      puts [format "ir: %s vias %s within %.0f um: %d stacks, %.3f mA" $net $pair $radius [llength $stacks] [expr {$sum * 1e3}]]
      foreach stack [lsort -real -decreasing -index 3 $stacks] {
        lassign $stack stack_x stack_y cuts current
        puts [format "ir: %s vias %s at (%.3f, %.3f), %.1f um away, %d nodes: %.4f mA" $net $pair \
          $stack_x $stack_y [expr {hypot($stack_x - $worst_x, $stack_y - $worst_y)}] $cuts [expr {$current * 1e3}]]
      }
    }
  }
}
exit $status
