# Flat timing of the top and its slices

# Read a setting from the environment, with its default
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# Inputs. The SDC is sourced at global level and sets variables of its own
# (slices, k, bit, clock and more), so the names here keep clear of them.
set flat_mode [setting FLAT_MODE func]
set flat_corner [setting KIT_CORNER SS]
set flat_top [setting FLAT_TOP c2c_top]
set slice_module [setting FLAT_SLICE_MODULE c2c_slice]
set slice_count [setting FLAT_SLICE_COUNT 6]
set top_netlist [setting FLAT_TOP_NETLIST build/$flat_top/7_final.v]
set slice_netlist [setting FLAT_SLICE_NETLIST build/c2c_slice/6_final.v]
set top_spef [setting FLAT_TOP_SPEF ""]
set slice_spef [setting FLAT_SLICE_SPEF ""]
set flat_sdc [setting FLAT_SDC constraints/${flat_top}_${flat_mode}.sdc]
set report_file [setting FLAT_REPORT build/flat/${flat_mode}_[dict get {SS slow TT typical FF fast} $flat_corner].rpt]

set failures {}
set report_lines {}
file mkdir [file dirname $report_file]

proc note {text} {
  puts "flat: $text"
  lappend ::report_lines $text
}

proc fail {text} {
  note "FAIL: $text"
  lappend ::failures $text
}

# Write the report and exit, with 1 on any failure
proc finish {} {
  set handle [open $::report_file w]
  puts $handle [join $::report_lines \n]
  close $handle
  if {[llength $::failures]} {
    puts "flat: FAIL: [llength $::failures] failures, report $::report_file"
    exit 1
  }
  puts "flat: PASS: $::flat_mode mode at $::flat_corner, report $::report_file"
  exit 0
}

note "inputs: mode $flat_mode, corner $flat_corner, constraints $flat_sdc"
note "inputs: top $top_netlist, slice $slice_netlist"
note "inputs: top SPEF [expr {$top_spef eq "" ? "none" : $top_spef}],\
 slice SPEF [expr {$slice_spef eq "" ? "none" : $slice_spef}]"
# Stop at once when an input is missing, since nothing after it can be judged
foreach input [list $top_netlist $slice_netlist $flat_sdc $top_spef $slice_spef] {
  if {$input ne "" && ![file readable $input]} {
    fail "input $input is missing"
  }
}
if {[llength $failures]} {
  finish
}
if {$top_spef eq "" || $slice_spef eq ""} {
  note "without SPEF for both levels the wires are ideal: no sign-off figure"
}

# Read the kit at one corner, then both netlists with their hierarchy
set ::env(KIT_CORNER) $flat_corner
source flow/common/kit.tcl
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier $flat_top

# Find the slices by their module. A hierarchical link may give each copy a
# module name of its own, the slice module's name followed by the instance's.
set slice_instances {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  set name [get_full_name $cell]
  set module [get_property $cell ref_name]
  if {$module eq $slice_module || $module eq "${slice_module}_$name"} {
    lappend slice_instances $name
  }
}
note "slices: [llength $slice_instances] instances of $slice_module: $slice_instances"
if {[llength $slice_instances] != $slice_count} {
  fail "found [llength $slice_instances] slice instances, expected $slice_count"
  finish
}

# Read the top's parasitics, then each slice's at its instance
if {$top_spef ne ""} {
  read_spef $top_spef
}
if {$slice_spef ne ""} {
  foreach instance $slice_instances {
    read_spef -path $instance $slice_spef
  }
}

# Check that every loaded net has its parasitics. Tie cells are left out,
# since their nets carry a constant and extraction may pass them over.
if {$top_spef ne "" || $slice_spef ne ""} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  set ties 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    } elseif {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      incr ties
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
        lappend unannotated $name
        break
      }
    }
  }
  note "parasitics: $ties tie cell nets without parasitics, [llength $unannotated] other loaded nets without"
  if {[llength $unannotated]} {
    fail "parasitics: [llength $unannotated] loaded nets have none, for example [lrange $unannotated 0 4]"
  }
}

# Read the constraints with the port budgets counted from the tree
set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
set core_clock [get_clocks core_clk]
set core_clock_period [get_property $core_clock period]

# Record the constraints as read
set sdc_file [file rootname $report_file].sdc
write_sdc $sdc_file
set handle [open $sdc_file]
set sdc_commands [split [string map [list "\\\n" " "] [read $handle]] \n]
close $handle

proc sdc_has {pattern} {
  foreach command $::sdc_commands {
    if {[regexp -- $pattern $command]} {
      return 1
    }
  }
  return 0
}

# Check the 5% derates, early and late, on cells and nets
foreach side {early late} value {0.95 1.05} {
  set found 0
  foreach command $sdc_commands {
    if {![regexp "^set_timing_derate (.*)-$side (\[0-9.\]+)\\s*$" $command all kinds factor]} {
      continue
    }
    if {abs($factor - $value) > 1e-6} {
      continue
    }
    if {[string trim $kinds] eq ""} {
      incr found 2
    } elseif {[string match "*-cell_delay*" $kinds] || [string match "*-net_delay*" $kinds]} {
      incr found
    }
  }
  if {$found >= 2} {
    note "derates: $side $value on cells and nets, as the constraints set"
  } else {
    fail "derates: no $side derate of $value on both cells and nets in $flat_sdc"
  }
}

# The top's constraints see each slice as one cell and so leave out what the
# slice's own constraints set inside it: the 10% derates of the register
# files, which have a typical view only, and the bounds of the slice's clock
# crossings. Add each of them as the slice sets it, unless the top's
# constraints already carry it.
if {![sdc_has {^set_timing_derate .*-late 1\.1.*fakeregfile}]} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_*]
  note "derates: register files 10% either way and 10% on their checks, added as in the slice constraints"
}
set crossings 0
foreach word_clock [get_clocks phy*_clk] {
  set word [get_name $word_clock]
  foreach {from to} [list core_clk $word $word core_clk] {
    if {[sdc_has "^set_max_delay .*-from .*get_clocks \\{$from\\}.* -to .*get_clocks \\{$to\\}"]} {
      continue
    }
    # Asynchronous crossing in a slice, bounded by one core period as the slice bounds it
    set_max_delay $core_clock_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # Asynchronous crossing in a slice has no hold relation
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    incr crossings
  }
}
if {$crossings} {
  note [format "crossings: %d clock pairs bounded to %.1f ps without latency and no hold, as in the slice constraints" \
    $crossings $core_clock_period]
}

# Worst path of a group, as {slack start end} or empty
proc worst_path {side arguments} {
  set paths [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

set path_reports {}

# Report one named group: worst setup and hold, failing on no path or negative slack
proc report_group {name arguments} {
  foreach {option objects} $arguments {
    if {![llength $objects]} {
      fail "group $name: $option matches nothing in the netlists"
      return
    }
  }
  set line [format "group %-22s" $name]
  foreach side {max min} label {setup hold} {
    set worst [worst_path $side $arguments]
    if {![llength $worst]} {
      fail "group $name: no $label path matched"
      append line [format "  %s %9s" $label none]
      continue
    }
    lassign $worst slack start end
    append line [format "  %s %9.1f ps" $label $slack]
    if {$slack < 0} {
      fail [format "group %s: %s slack %.1f ps from %s to %s" $name $label $slack $start $end]
    }
    with_output_to_variable text {report_checks {*}$arguments -path_delay $side -digits 1 -fields {slew cap}}
    lappend ::path_reports "Group $name, worst $label path" $text
  }
  note $line
}

# Worst setup and hold for each capture clock
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set capture [get_property $path endpoint_clock]
    if {$capture eq ""} {
      continue
    }
    set key "[get_name $capture],$side"
    set slack [get_property $path slack]
    if {![info exists clock_worst($key)] || $slack < $clock_worst($key)} {
      set clock_worst($key) $slack
      set clock_path($key) [get_full_name [get_property $path endpoint]]
    }
  }
}
foreach clock_object [all_clocks] {
  set clock_name [get_name $clock_object]
  set line [format "clock %-22s" $clock_name]
  foreach side {max min} label {setup hold} {
    if {![info exists clock_worst($clock_name,$side)]} {
      append line [format "  %s %9s" $label none]
      continue
    }
    set slack $clock_worst($clock_name,$side)
    append line [format "  %s %9.1f ps" $label $slack]
    if {$slack < 0} {
      fail [format "clock %s: %s slack %.1f ps at %s" $clock_name $label $slack $clock_path($clock_name,$side)]
      with_output_to_variable text {report_checks -to $clock_path($clock_name,$side) -path_delay $side -digits 1 -fields {slew cap}}
      lappend ::path_reports "Clock $clock_name, worst $label path" $text
    }
  }
  note $line
}

# Register names of the groups, from the RTL
set counter_registers [get_cells u_spine.u_counter.count_*]
set entry_registers [get_cells [lmap instance $slice_instances { string cat $instance /u_sched.entry* }]]
if {![llength $counter_registers]} {
  fail "no schedule counter registers in the spine"
}

# Schedule count: each hop into a slice's entry register, from the spine's
# counter or the neighbour's entry register, and on to its compare register
foreach instance $slice_instances {
  report_group "sched hop $instance" [list -from [concat $counter_registers $entry_registers] \
    -to [get_pins $instance/u_sched.entry*/D]]
  report_group "sched compare $instance" [list -to [get_pins $instance/u_sched.count*/D]]
}

# Configuration ring: every hop into a slice, and the hops into the spine's
# pass register and decoder, which carry the crossing of the spine
set spine_registers {}
foreach cell [all_registers -cells] {
  if {[string match u_spine.* [get_full_name $cell]]} {
    lappend spine_registers $cell
  }
}
foreach instance $slice_instances {
  report_group "ring into $instance" [list -through [get_pins "$instance/cfg_fwd_in_* $instance/cfg_ret_in_*"]]
}
report_group "ring into spine" [list \
  -through [get_pins [lmap instance $slice_instances { string cat $instance /cfg_*_out_* }]] \
  -to $spine_registers]

# Playout decision: the tag against the count, to the read enable registers of the eight receive register files
foreach instance $slice_instances {
  set read_enables [get_pins -quiet $instance/u_rx_rel.u_buffer.g_macro*re_q*/D]
  if {[llength $read_enables] != 8} {
    fail "playout $instance: [llength $read_enables] read enable registers, expected 8"
  }
  report_group "playout $instance" [list \
    -from [get_cells "$instance/u_rx_rel.u_playout.release_value* $instance/u_sched.count*"] \
    -to $read_enables]
}

# Ports: streams on the north edge, PHY words on the south edge
report_group "port stream in" [list -from [get_ports tx*]]
report_group "port stream out" [list -to [get_ports rx*]]
report_group "port PHY in" [list -from [get_ports phy*_rx_data*]]
report_group "port PHY out" [list -to [get_ports phy*_tx_data*]]

# Clock figures, at the slow corner
if {[setting FLAT_CLOCK_FIGURES 0]} {
  source [file join [file dirname [info script]] clock_figures.tcl]
}

# Append the worst paths and the design totals to the report
with_output_to_variable totals {
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
lappend report_lines "" $totals
foreach {title text} $path_reports {
  lappend report_lines "" "== $title" $text
}
finish
