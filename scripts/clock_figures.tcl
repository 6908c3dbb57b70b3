# Clock tree figures of the flat block

set tap_spread_limit [setting FLAT_TAP_SPREAD_PS 20]
set slice_skew_limit [setting FLAT_SLICE_SKEW_PS 60]
set block_skew_limit [setting FLAT_BLOCK_SKEW_PS 120]
set insertion_limit [setting FLAT_INSERTION_PS 650]

# Print one figure and fail when it exceeds its limit
proc figure {name value limit} {
  set shown [format %.1f $value]
  set text "figure: $name $shown ps (limit $limit)"
  puts $text
  lappend ::report_lines $text
  if {$shown > $limit} {
    fail "$name is $shown ps, over its limit of $limit ps"
  }
}

# Clock arrival of the rising edge, midway between early and late
proc clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    return ""
  }
  expr {($late + $early) / 2.0}
}

# Rising-edge flops of a clock, by instance. The register files take their
# clocks from earlier tree nets on purpose, so they are no flops here.
set register_files {fakeregfile_*}

proc clock_sinks {clock_name} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match $::register_files [get_property $cell ref_name]]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      fail "clock $clock_name: no arrival at [get_full_name $pin]"
      continue
    }
    set name [get_full_name $pin]
    set owner spine
    foreach instance $::slice_instances {
      if {[string match $instance/* $name]} {
        set owner $instance
        break
      }
    }
    dict lappend sinks $owner $arrival
  }
  return $sinks
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

set port_arrival [clock_arrival [get_ports core_clk]]
if {$port_arrival eq ""} {
  set port_arrival 0.0
}

# Core clock at each slice's tap: the cells on the net of the slice's clock pin
set taps {}
foreach instance $slice_instances {
  set arrivals {}
  foreach pin [get_pins -quiet -of_objects [get_nets $instance/core_clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    fail "core_clk: no cell on the clock pin of $instance"
    continue
  }
  set tap [expr {[tcl::mathfunc::min {*}$arrivals] - $port_arrival}]
  note [format "clock core_clk tap %-10s %7.1f ps at %d cells" $instance $tap [llength $arrivals]]
  lappend taps $tap
}
if {[llength $taps] == [llength $slice_instances]} {
  figure core_clk_tap_spread [spread $taps] $tap_spread_limit
}

# Core clock flop skew in each slice and across the block, and insertion delay
set sinks [clock_sinks core_clk]
set every_arrival {}
foreach instance $slice_instances {
  if {![dict exists $sinks $instance]} {
    fail "core_clk: no flops in $instance"
    continue
  }
  set arrivals [dict get $sinks $instance]
  note [format "clock core_clk flops %-10s %6d, arrival %7.1f to %7.1f ps" $instance [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  figure core_clk_skew_$instance [spread $arrivals] $slice_skew_limit
}
dict for {owner arrivals} $sinks {
  lappend every_arrival {*}$arrivals
}
if {[dict exists $sinks spine]} {
  set arrivals [dict get $sinks spine]
  note [format "clock core_clk flops %-10s %6d, arrival %7.1f to %7.1f ps" spine [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
if {[llength $every_arrival]} {
  figure core_clk_skew_block [spread $every_arrival] $block_skew_limit
  figure core_clk_insertion [expr {[tcl::mathfunc::max {*}$every_arrival] - $port_arrival}] $insertion_limit
} else {
  fail "core_clk: no flops found"
}

# Each word clock within its own slice
foreach clock_object [get_clocks phy*_clk] {
  set clock_name [get_name $clock_object]
  set port [get_ports -quiet $clock_name]
  set start [expr {[llength $port] ? [clock_arrival $port] : 0.0}]
  if {$start eq ""} {
    set start 0.0
  }
  set sinks [clock_sinks $clock_name]
  set arrivals {}
  dict for {owner values} $sinks {
    lappend arrivals {*}$values
  }
  if {![llength $arrivals]} {
    fail "$clock_name: no flops found"
    continue
  }
  note [format "clock %-13s flops in %s, %d" $clock_name [dict keys $sinks] [llength $arrivals]]
  figure ${clock_name}_skew [spread $arrivals] $slice_skew_limit
  figure ${clock_name}_insertion [expr {[tcl::mathfunc::max {*}$arrivals] - $start}] $insertion_limit
}
