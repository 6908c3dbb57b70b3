# Slice port budgets from the constraints
#
# tclsh scripts/handoff/budgets.tcl CONSTRAINTS_DIR OUTPUT.toml [COMMIT [BLOCK]]

lassign $argv constraints_dir output_file commit block
if {$output_file eq ""} {
  puts stderr "usage: budgets.tcl CONSTRAINTS_DIR OUTPUT.toml \[COMMIT \[BLOCK\]\]"
  exit 2
}
if {$commit eq ""} {
  set commit unknown
}
if {$block eq ""} {
  set block c2c_top
}

# Figures of the derivation that the constraints do not hold as values. They
# are the specification's (Lynton-C2C specification, sections Port budgets
# and Core clock tree), and the arithmetic below must close on them.
set stream_port_wire {input 30 output 79}
set tap_spread_target 20
set unshared_variation 25
set phy_margin 50
set hop_skew 60
set hop_channel 10
set hop_hold_skew 40

set failures 0
proc fail {text} {
  puts "budgets: FAIL: $text"
  incr ::failures
}

# Read one mode's constraints in a child interpreter whose SDC commands
# only record what they are given. The sign-off helper is not read, so
# at_mean_arrival stands for the mean register arrival of its clock.
proc read_mode {sdc_file} {
  set reader [interp create]
  $reader eval {
    set records {}
    rename source tcl_source
    proc source {path} {
      if {$path eq "/opt/signoff/sdc.tcl"} {
        return
      }
      uplevel 1 [list tcl_source $path]
    }
    # A bus index in double quotes, as in "data[*]", is left as written, as
    # the timer's own unknown handler does
    proc unknown {args} {
      if {[llength $args] == 1 && [regexp {^(\*|[0-9]+)$} [lindex $args 0]]} {
        return "\[[lindex $args 0]\]"
      }
      error "budgets: unknown command $args"
    }
    proc get_ports {args} { list ports [lindex $args end] }
    proc get_clocks {args} { lindex $args end }
    proc all_clocks {} { return * }
    proc all_inputs {} { list ports {all inputs} }
    proc all_outputs {} { list ports {all outputs} }
    proc get_lib_cells {args} { lindex $args end }
    proc at_mean_arrival {clock} { list -clock $clock -reference mean }
    proc create_clock {args} {
      array set option {-name {} -period {}}
      array set option [lrange $args 0 3]
      lappend ::records [list clock $option(-name) $option(-period)]
    }
    proc set_clock_uncertainty {args} {
      lappend ::records [list uncertainty [lindex $args 0] [lindex $args 1]]
    }
    foreach command {set_timing_derate set_load set_driving_cell set_case_analysis set_false_path} {
      proc $command {args} {}
    }
    proc set_max_delay {args} {
      set from [lsearch -exact $args -from]
      if {$from >= 0 && [lindex $args $from+1 0] eq "ports"} {
        lappend ::records [list bound [lindex $args 0] [lindex $args $from+1 1]]
      }
    }
    proc port_delay {direction arguments} {
      set clock {}
      set reference pin
      set sides {}
      set values {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
          -clock { set clock [lindex $arguments [incr index]] }
          -reference { set reference [lindex $arguments [incr index]] }
          -max - -min { lappend sides [string range $word 1 end] }
          default { lappend values $word }
        }
      }
      if {![llength $sides]} {
        set sides {min max}
      }
      lassign $values delay objects
      foreach side $sides {
        lappend ::records [list delay $direction $clock $reference $side $delay [lindex $objects 1]]
      }
    }
    proc set_input_delay {args} { port_delay input $args }
    proc set_output_delay {args} { port_delay output $args }
  }
  $reader eval [list source $sdc_file]
  set records [$reader eval {set records}]
  interp delete $reader
  return $records
}

# Port groups of one mode as {ports direction clock reference} -> {min max}
proc port_windows {records} {
  set windows [dict create]
  foreach record $records {
    if {[lindex $record 0] ne "delay"} continue
    lassign $record kind direction clock reference side delay ports
    set key [list $ports $direction $clock $reference]
    dict set windows $key $side [expr {double($delay)}]
  }
  return $windows
}

proc mode_value {records kind name} {
  foreach record $records {
    if {[lindex $record 0] eq $kind && [lindex $record 1] eq $name} {
      return [lindex $record 2]
    }
  }
  error "no $kind $name"
}

proc window_of {windows ports direction} {
  dict for {key window} $windows {
    if {[lindex $key 0] eq $ports && [lindex $key 1] eq $direction} {
      return $window
    }
  }
  return {}
}

proc ps {value} {
  if {$value == round($value)} {
    return [format %d [expr {round($value)}]]
  }
  return [format %.1f $value]
}

proc toml_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc toml_list {items} {
  return "\[[join [lmap item $items { toml_string $item }] {, }]\]"
}

# Stream and PHY groups of the slice and their groups at the top
set top_groups {
  {tx_valid tx_first tx_reg tx_data[*]} {input tx*}
  {rx_valid rx_first rx_last rx_error rx_reg rx_data[*]} {output rx*}
  {phy_rx_data[*]} {input phy0_rx_data[*]}
  {phy_tx_data[*]} {output phy0_tx_data[*]}
}
set hop_inputs {sched_in[*] cfg_fwd_in_* cfg_ret_in_*}
set hop_outputs {sched_out[*] cfg_fwd_out_* cfg_ret_out_*}

set lines {}
lappend lines "# Lynton-C2C slice port budgets. Generated by scripts/handoff/budgets.tcl"
lappend lines "# from the slice and $block constraints at commit $commit. Do not edit:"
lappend lines "# change the constraints and run make handoff again."
lappend lines "#"
lappend lines "# Each \[\[budget\]\] is one port group of one mode. Its window is the SDC's"
lappend lines "# input or output delay, min_ps to max_ps, on the clock named, counted from"
lappend lines "# the reference: \"mean\" is the mean arrival of that clock at the slice's"
lappend lines "# registers (at_mean_arrival in the SDC), \"pin\" the clock at the slice pin."
lappend lines "# Each \[\[bound\]\] is a set_max_delay from ports that carry no budget."
lappend lines ""
lappend lines "units = \"ps\""
lappend lines "level = \"c2c_slice\""
lappend lines "block = \"$block\""
lappend lines "tap_spread_target_ps = $tap_spread_target"

foreach mode {func shift} {
  set slice_sdc [file join $constraints_dir c2c_slice_$mode.sdc]
  set top_sdc [file join $constraints_dir ${block}_$mode.sdc]
  puts "budgets: reading $slice_sdc and $top_sdc"
  set slice_records [read_mode $slice_sdc]
  set top_records [read_mode $top_sdc]
  set slice_windows [port_windows $slice_records]
  set top_windows [port_windows $top_records]
  if {$mode eq "func"} {
    set func_windows $slice_windows
  }
  set period [mode_value $slice_records clock core_clk]
  set setup_uncertainty [mode_value $slice_records uncertainty -setup]
  if {[mode_value $top_records clock core_clk] != $period} {
    fail "$mode: core_clk period differs between the slice and the top"
  }

  lappend lines "" "\[mode.$mode\]"
  foreach record $slice_records {
    if {[lindex $record 0] eq "clock"} {
      lappend lines "[lindex $record 1]_period_ps = [ps [lindex $record 2]]"
    }
  }
  lappend lines "setup_uncertainty_ps = [ps $setup_uncertainty]"
  lappend lines "hold_uncertainty_ps = [ps [mode_value $slice_records uncertainty -hold]]"

  # The hop outputs and inputs share one cycle between two slices
  set out_window [window_of $slice_windows $hop_outputs output]
  set in_window [window_of $slice_windows $hop_inputs input]
  if {$out_window eq "" || $in_window eq ""} {
    fail "$mode: no hop input or output budget in $slice_sdc"
    continue
  }
  set cycle [expr {$period - $setup_uncertainty}]
  set sender [expr {$cycle - [dict get $out_window max]}]
  set receiver [expr {$cycle - [dict get $in_window max]}]
  set arrival [expr {$sender + $hop_skew + $hop_channel}]
  set hold_cover [expr {-[dict get $out_window min] - [dict get $in_window min]}]

  dict for {key window} $slice_windows {
    lassign $key ports direction clock reference
    if {![dict exists $window min] || ![dict exists $window max]} {
      fail "$mode: $ports has no min or no max $direction delay"
      continue
    }
    set minimum [dict get $window min]
    set maximum [dict get $window max]
    set derivation ""

    if {[dict exists $top_groups $ports]} {
      lassign [dict get $top_groups $ports] top_direction top_ports
      set top_window [window_of $top_windows $top_ports $top_direction]
      if {$top_window eq ""} {
        fail "$mode: no top budget on $top_ports for slice ports $ports"
        continue
      }
      set top_max [dict get $top_window max]
      set share [expr {$maximum - $top_max}]
      if {$minimum != [dict get $top_window min]} {
        fail "$mode: $ports min [ps $minimum] differs from the top's [ps [dict get $top_window min]]"
      }
      if {[string match phy_* $ports]} {
        if {$share != $phy_margin} {
          fail "$mode: $ports max [ps $maximum] is the top's [ps $top_max] plus [ps $share], not plus $phy_margin"
        }
        set derivation "The block's budget on $top_ports, [ps [dict get $top_window min]] to [ps $top_max] ps,\
          plus [ps $share] ps on the maximum, as the specification gives."
      } else {
        set wire [dict get $stream_port_wire $direction]
        set parts [expr {$wire + $tap_spread_target + $unshared_variation}]
        if {$share < $parts} {
          fail "$mode: $ports max [ps $maximum] is the top's [ps $top_max] plus [ps $share],\
            less than the $parts ps of the top's share"
        }
        if {$direction eq "input"} {
          set kept "the slice keeps [ps [expr {$period - $setup_uncertainty - $maximum}]] ps from its pin to its register"
        } else {
          set kept "the slice keeps [ps [expr {$period - $setup_uncertainty - $maximum}]] ps from its register to its pin"
        }
        set derivation "The block's budget on $top_ports, [ps [dict get $top_window min]] to [ps $top_max] ps,\
          plus the top's share of [ps $share] ps on the maximum: its port buffer and wire ($wire ps as measured\
          at the top's placement), the H-tree's tap spread ($tap_spread_target ps) and 5% on the clock paths\
          that the slice's registers and the top's reference do not share ($unshared_variation ps)[expr {$share > $parts ?\
          ", with [ps [expr {$share - $parts}]] ps of rounding" : ""}]. Of the cycle after uncertainty, $kept."
      }
    } elseif {$mode ne "func" && ($ports eq $hop_outputs || $ports eq $hop_inputs)} {
      set func_window [window_of $func_windows $ports $direction]
      if {$func_window ne $window} {
        fail "$mode: $ports window differs from the functional mode's"
      }
      set derivation "The functional mode's window, kept unchanged at the [ps $period] ps shift period."
    } elseif {$ports eq $hop_outputs} {
      set derivation "One core cycle from a register in this slice to one in the neighbour. Of the\
        [ps $period] - [ps $setup_uncertainty] = [ps $cycle] ps after uncertainty, the sending slice keeps\
        [ps $cycle] - [ps $maximum] = [ps $sender] ps to its pin. For hold, outputs change no earlier than\
        [ps [expr {-$minimum}]] ps after the clock."
    } elseif {$ports eq $hop_inputs} {
      set derivation "Of the [ps $cycle] ps after uncertainty, the sending slice takes [ps $sender] ps to its pin,\
        $hop_skew ps cover the skew between neighbours (the H-tree's tap spread, $tap_spread_target ps at most,\
        and its on-chip variation) and $hop_channel ps the channel, so the inputs arrive by [ps $arrival] ps,\
        within the [ps $maximum] ps allowed here, and the receiving slice keeps [ps $receiver] ps across it.\
        For hold, inputs may change [ps [expr {-$minimum}]] ps before the clock, so that with the outputs'\
        [ps [expr {-[dict get $out_window min]}]] ps the hop covers [ps $hold_cover] ps of skew at FF."
      if {$arrival > $maximum} {
        fail "$mode: hop inputs arrive by [ps $arrival] ps, after the [ps $maximum] ps allowed"
      }
      if {$hold_cover != $hop_hold_skew} {
        fail "$mode: hop hold windows cover [ps $hold_cover] ps of skew, not $hop_hold_skew"
      }
    } elseif {[string match scan_* $ports]} {
      set clock_period [mode_value $slice_records clock $clock]
      set derivation "A fifth of the $clock period, 0.2 x [ps $clock_period] ps, each way, as at the block."
      if {abs($maximum - 0.2 * $clock_period) > 0.05} {
        fail "$mode: $ports max [ps $maximum] is not a fifth of the $clock period"
      }
    } elseif {$minimum == 0 && $maximum == 0} {
      set derivation "Zero delay that marks a timed input. The bound below limits the wire."
    } else {
      fail "$mode: no derivation for $ports"
    }

    lappend lines "" "\[\[budget\]\]"
    lappend lines "mode = [toml_string $mode]"
    lappend lines "ports = [toml_list $ports]"
    lappend lines "direction = [toml_string $direction]"
    lappend lines "clock = [toml_string $clock]"
    lappend lines "reference = [toml_string $reference]"
    lappend lines "min_ps = [ps $minimum]"
    lappend lines "max_ps = [ps $maximum]"
    lappend lines "derivation = [toml_string [regsub -all {\s+} $derivation { }]]"
    puts [format "budgets: %-5s %-6s %-10s %-4s %7s to %7s ps  %s" $mode $direction $clock $reference \
      [ps $minimum] [ps $maximum] $ports]
  }

  foreach record $slice_records {
    if {[lindex $record 0] ne "bound"} continue
    lassign $record kind delay ports
    lappend lines "" "\[\[bound\]\]"
    lappend lines "mode = [toml_string $mode]"
    lappend lines "ports = [toml_list $ports]"
    lappend lines "max_delay_ps = [ps $delay]"
    lappend lines "derivation = \"One period of the clock that reads these static or asynchronous inputs;\
no hold check.\""
  }
}

if {$failures} {
  puts "budgets: FAIL: $failures failures, $output_file not written"
  exit 1
}
file mkdir [file dirname $output_file]
set handle [open $output_file w]
puts $handle [join $lines \n]
close $handle
puts "budgets: wrote $output_file"
