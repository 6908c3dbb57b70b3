# Placed top timed with its clock trees' latencies

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc fail {message} {
  puts "place-check: FAIL: $message"
  exit 1
}

set placed_db [setting PLACE_TOP_DB build/c2c_top/5_place.odb]
set route_log [setting PLACE_TOP_ROUTE_LOG build/c2c_top/6_route.log]
set latency_file [setting PLACE_TOP_LATENCY_FILE build/c2c_slice/core_clk_latency_slow.txt]
set slice_view [setting TOP_SLICE_LIB ""]
set slice_count [setting PLACE_TOP_SLICE_COUNT ""]

# Check the inputs before reading the design
if {[setting TOP_BUILD ""] eq "" || $slice_view eq ""} {
  fail "TOP_BUILD and TOP_SLICE_LIB must be set"
}
foreach input [list $placed_db $route_log $latency_file $slice_view] {
  if {![file readable $input]} {
    fail "input $input is missing"
  }
}
puts "place-check: inputs: $placed_db, $route_log, $latency_file, $slice_view"

# Read the slice's mean register arrival from its hand-off
set handle [open $latency_file]
set slice_mean [string trim [read $handle]]
close $handle
if {![string is double -strict $slice_mean] || $slice_mean <= 0} {
  fail "$latency_file holds '$slice_mean', not a latency in ps"
}

# Read the route step's choice of spine stage and the offset it measured.
# The stage is chosen on global routes, after the leaf tree is built, so
# only the route log knows it. Its offset from the slices' mean register
# carries over to this estimate of the taps, while its absolute arrivals
# belong to the routed wires and do not. The route stage reruns whenever
# the placed top's content changes, so its log belongs to this placement.
set handle [open $route_log]
set route_text [read $handle]
close $handle
set choices [regexp -all -inline -line \
  {^route: spine leaf tree on (\S+), spine registers at (-?[0-9.]+) ps against (-?[0-9.]+) ps at SS} $route_text]
if {![llength $choices]} {
  fail "$route_log names no spine stage: the route step stopped before its choice"
}
lassign [lrange $choices end-3 end] -> spine_stage routed_spine routed_slices
set spine_offset [expr {$routed_spine - $routed_slices}]

# Read the placed top as the placement step left it
source flow/top/libs.tcl
read_db $placed_db
set scan_en_free 1
read_sdc $design_sdc
bound_slice_resets
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
set block [ord::get_db_block]

# Find the H-tree's tap estimate, the taps and the chosen stage
set property [odb::dbDoubleProperty_find $block htree_tap_arrival]
if {$property eq "NULL"} {
  fail "$placed_db has no htree_tap_arrival: the H-tree step did not run on it"
}
set tap_arrival [$property getValue]
set slices [get_cells -quiet -filter "ref_name == c2c_slice" *]
set taps [get_pins -quiet -of_objects $slices -filter "name == core_clk"]
if {![llength $slices] || [llength $taps] != [llength $slices]} {
  fail "$placed_db has [llength $slices] slices and [llength $taps] core clock taps"
}
if {$slice_count ne "" && [llength $slices] != $slice_count} {
  fail "$placed_db holds [llength $slices] slices and $design needs $slice_count"
}
if {[$block findInst $spine_stage] eq "NULL"} {
  fail "the route step chose $spine_stage, which is not on the spine chain of $placed_db"
}
puts [format "place-check: $design, %d slices, tap arrival %.1f ps, slice registers %.1f ps after their tap" \
  [llength $taps] $tap_arrival $slice_mean]

# Rising-edge clock arrival at a pin, early and late
proc clock_edge {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    fail "no rising clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

estimate_parasitics -placement

# Put the spine's registers where the chosen stage brings them. The ports
# count from the same arrival, as they will from the spine's register
# nearest the mean once the tree is built.
set spine_arrival [expr {$tap_arrival + $slice_mean + $spine_offset}]
set_clock_latency $spine_arrival [get_clocks core_clk]
set spine_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "is_sequential == 1" u_spine.*] \
  -filter "is_clock == 1"]
if {![llength $spine_clock_pins]} {
  fail "$placed_db has no spine registers"
}
foreach pin $spine_clock_pins {
  foreach arrival [clock_edge $pin] {
    if {abs($arrival - $spine_arrival) > 0.05} {
      fail [format "[get_full_name $pin] arrives at %.1f ps, not with the other spine registers" $arrival]
    }
  }
}
puts [format "place-check: %d spine registers and the port budgets at %.1f ps, %+.1f ps from the slices' mean register (%s)" \
  [llength $spine_clock_pins] $spine_arrival $spine_offset $spine_stage]

# The router's timer takes an ideal latency at a macro's clock pin as that
# of the macro's registers, and moves the pin back by the view's clock tree
# path: early paths by its shortest, late ones by its longest. Set each tap
# so that the pin itself arrives at the H-tree's estimate at both ends, and
# the view's own arcs carry the slice's tree, as on the routed top.
set_clock_latency 0 $taps
set shortest ""
set longest ""
foreach pin $taps {
  lassign [clock_edge $pin] early late
  set_clock_latency -min [expr {$tap_arrival - $early}] $pin
  set_clock_latency -max [expr {$tap_arrival - $late}] $pin
  set shortest [expr {$shortest eq "" ? -$early : min($shortest, -$early)}]
  set longest [expr {$longest eq "" ? -$late : max($longest, -$late)}]
}
foreach pin $taps {
  foreach arrival [clock_edge $pin] {
    if {abs($arrival - $tap_arrival) > 0.05} {
      fail [format "[get_full_name $pin] arrives at %.1f ps, not at the tap estimate" $arrival]
    }
  }
}
puts [format "place-check: slice view's own tree %.1f to %.1f ps from the tap" $shortest $longest]
if {$slice_mean < $shortest || $slice_mean > $longest} {
  fail [format "the slice's mean register arrival of %.1f ps lies outside its view's tree" $slice_mean]
}

# Propagate each word clock through its own buffer to its slice. Left
# ideal, the timer would put the slice's word registers at the port's edge,
# a whole word tree early.
set word_clocks [get_clocks -quiet {phy*_rx_clk phy*_tx_clk}]
if {![llength $word_clocks]} {
  fail "$design_sdc defines no word clocks"
}
set_propagated_clock $word_clocks
set word_arrivals {}
foreach pin [get_pins -quiet -of_objects $slices -filter "name =~ phy_*_clk"] {
  lappend word_arrivals {*}[clock_edge $pin]
}
if {![llength $word_arrivals]} {
  fail "no word clock reaches a slice"
}
puts [format "place-check: word clocks at the slices %.1f to %.1f ps through their buffers" \
  [tcl::mathfunc::min {*}$word_arrivals] [tcl::mathfunc::max {*}$word_arrivals]]

# Report each interface: worst setup and hold slack at its ends
proc interface_slack {label ends} {
  if {![llength $ends]} {
    fail "$label: no ends in the placed top"
  }
  set line [format "place-check: %-22s %5d ends" $label [llength $ends]]
  foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths -to $ends -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      append line "  $side none"
      continue
    }
    set slack [get_property $worst slack]
    append line [format "  %s %7.1f ps" $side $slack]
    if {$slack < 0} {
      set endpoint [get_property $worst endpoint]
      lappend ::misses [list $side $endpoint [format "place-check: %s %s misses by %.1f ps from %s to %s" \
        $label [dict get {max setup min hold} $side] [expr {-$slack}] \
        [get_full_name [get_property $worst startpoint]] [get_full_name $endpoint]]]
    }
  }
  puts $line
}
set misses {}
set spine_registers {}
foreach pin [all_registers -data_pins] {
  if {![string match u_slice* [get_full_name $pin]]} {
    lappend spine_registers $pin
  }
}
interface_slack "stream in" [get_pins -quiet u_slice*/tx_*]
interface_slack "stream out" [get_ports -quiet rx*]
interface_slack "PHY in" [get_pins -quiet u_slice*/phy_rx_data*]
interface_slack "PHY out" [get_ports -quiet phy*_tx_data*]
interface_slack "hops into slices" [get_pins -quiet {u_slice*/sched_in* u_slice*/cfg_fwd_in_* u_slice*/cfg_ret_in_*}]
interface_slack "spine registers" $spine_registers
interface_slack "resets" [get_pins -quiet {u_slice*/core_rst_n u_slice*/phy_*_rst_n}]
interface_slack "scan into slices" [get_pins -quiet u_slice*/scan_in*]
interface_slack "scan out" [get_ports -quiet scan_out*]

# Show each miss and its path
foreach miss $misses {
  lassign $miss side endpoint text
  puts $text
  report_checks -path_delay $side -to $endpoint -digits 1 -fields {slew cap fanout}
}
puts "place-check: done, [llength $misses] interface figures below zero"
