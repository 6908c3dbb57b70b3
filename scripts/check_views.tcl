# Flat port timing of a routed block

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set views_corner [setting KIT_CORNER SS]
set views_top [setting VIEWS_TOP c2c_slice]
set views_netlist [setting VIEWS_NETLIST build/c2c_slice/6_final.v]
set views_spef [setting VIEWS_SPEF build/c2c_slice/6_final.spef]
set views_sdc [setting VIEWS_SDC constraints/c2c_slice_func.sdc]
set views_load [setting VIEWS_LOAD 0]
set views_out [setting VIEWS_FLAT build/views/flat_$views_corner.txt]

proc fail {text} {
  puts "check-views: FAIL: $text"
  exit 1
}

puts "check-views: flat run at $views_corner of $views_netlist with $views_spef and $views_sdc"
foreach input [list $views_netlist $views_spef $views_sdc] {
  if {![file readable $input]} {
    fail "input $input is missing"
  }
}

# Read the kit at one corner, the netlist and its parasitics. A block with
# hardened parts reads their netlist too, and their parasitics at each
# instance.
set views_part [setting VIEWS_PART ""]
set views_part_netlist [setting VIEWS_PART_NETLIST ""]
set views_part_spef [setting VIEWS_PART_SPEF ""]
source flow/common/kit.tcl
if {$views_part ne ""} {
  foreach input [list $views_part_netlist $views_part_spef] {
    if {![file readable $input]} {
      fail "input $input is missing"
    }
  }
  read_verilog $views_part_netlist
}
read_verilog $views_netlist
if {$views_part ne ""} {
  link_design -hier $views_top
} else {
  link_design $views_top
}
read_spef $views_spef
if {$views_part ne ""} {
  # Linking may give each instance a module of its own, named after it
  set part_instances {}
  foreach cell [get_cells -filter "is_hierarchical == 1" *] {
    set module [get_property $cell ref_name]
    if {$module eq $views_part || $module eq "${views_part}_[get_full_name $cell]"} {
      lappend part_instances $cell
    }
  }
  if {![llength $part_instances]} {
    fail "no instance of $views_part in $views_top"
  }
  foreach instance $part_instances {
    read_spef -path [get_full_name $instance] $views_part_spef
  }
  puts "check-views: [llength $part_instances] instances of $views_part read with $views_part_spef"
}
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation all unannotated]} {
  fail "no parasitic annotation summary"
}
puts "check-views: $unannotated drivers without parasitics"

# Read the constraints for their clocks and exceptions. Port budgets are
# read before the tree, so they carry no reference pin and can be replaced.
set port_drivers 0
set ::clock_tree_built 0
read_sdc $views_sdc
set_propagated_clock [all_clocks]

# Take out what a timing view leaves to the level that reads it:
# uncertainty, port delays and loads. The design's derates stay for the
# input checks, which the views carry with them, and are taken out for the
# output arcs below.
# A block with hardened parts keeps their register files' 10% derates,
# which the part's own constraints set inside it, as flat timing does
if {$views_part ne ""} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_*]
  puts "check-views: register files of $views_part derated 10% either way, as in its constraints"
}
# Bounds that a Liberty arc cannot hold are taken out, so that flat timing
# gives the clocked checks that the view carries in their place: the top
# bounds each reset input by a delay that ignores clock latency, and its
# view holds the reset synchronizers' recovery checks against the clock
# pin. Each group is a list of port patterns as the constraints name them.
foreach group [split [setting VIEWS_UNBOUND ""] ";"] {
  if {[string trim $group] eq ""} continue
  set ports [get_ports -quiet [string trim $group]]
  if {![llength $ports]} {
    fail "no port matches '$group' of VIEWS_UNBOUND"
  }
  unset_path_exceptions -setup -from $ports
  puts "check-views: setup bounds from [llength $ports] ports ($group) taken out, the view holds clocked checks"
}
set_clock_uncertainty 0 [all_clocks]
foreach clock [all_clocks] {
  set_clock_uncertainty 0 -rise_from $clock -fall_to $clock
}
set clock_ports [get_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set data_inputs {}
foreach port [all_inputs] {
  if {$port ni $clock_ports} {
    lappend data_inputs $port
  }
}
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_input_delay -clock $clock -clock_fall [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
  unset_output_delay -clock $clock -clock_fall [all_outputs]
}
set_load $views_load [all_outputs]

set handle [open $views_out.new w]
puts $handle "corner $views_corner"

# Setup and hold constraint of each input against each clock that captures
# its data, as the worst over the registers that it reaches. The input
# starts on the clock's rising edge, so setup counts against the next one.
set start [clock seconds]
set timed_ports {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  lassign [$clock waveform] rise_time fall_time
  set fall_time [expr {$period * $fall_time / [$clock period]}]
  set_input_delay 0 -clock $clock $data_inputs
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach side {max min} check {setup hold} {
        foreach path [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          if {[get_name [get_property $path endpoint_clock]] ne $clock_name} continue
          if {[get_name [get_property $path startpoint_clock]] ne $clock_name} continue
          set slack [get_property $path slack]

          # A falling-edge register captures at the falling edge after the
          # launch for setup, and its hold counts from the falling edge
          # before it, as the clock's waveform puts them
          set end_cell [get_cells -of_objects [get_property $path endpoint]]
          if {[regexp {^(SDFL|DFFL)} [get_property $end_cell ref_name]]} {
            set edge fall
            set value [expr {$side eq "max" ? $fall_time - $slack : $period - $fall_time - $slack}]
          } else {
            set edge rise
            set value [expr {$side eq "max" ? $period - $slack : -$slack}]
          }
          puts $handle [format "input %s %s %s %s %s %.3f" $name $clock_name $edge $check $rf $value]
          dict set timed_ports $name 1
        }
      }
    }
  }
  unset_input_delay -clock $clock $data_inputs
}
foreach port $data_inputs {
  if {![dict exists $timed_ports [get_full_name $port]]} {
    puts $handle "untimed [get_full_name $port]"
  }
}
set timed [dict size $timed_ports]
puts "check-views: [llength $data_inputs] inputs, $timed with timed paths, [expr {[clock seconds] - $start}] s"

# Clock to output, earliest and latest, from each clock edge, without the
# design's derates (those of single cells stay), which the reading level
# puts on these arcs
foreach side {early late} {
  set_timing_derate -$side 1.0 -cell_delay
  set_timing_derate -$side 1.0 -net_delay
}
set clock_edges {}
foreach clock [all_clocks] {
  lassign [$clock waveform] rise_time fall_time
  dict set clock_edges "[get_name $clock] ^" [list rise $rise_time]
  dict set clock_edges "[get_name $clock] v" [list fall $fall_time]
}
set timed 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  with_output_to_variable text {report_arrival -digits 3 $port}
  set found 0
  set lines [regexp -all -line -inline {^\s*\(.*$} $text]
  set arrivals [regexp -all -inline {\((\S+) ([v^])\) r (-?[0-9.]+):(-?[0-9.]+) f (-?[0-9.]+):(-?[0-9.]+)} $text]
  if {[llength $lines] * 7 != [llength $arrivals]} {
    fail "cannot read the arrivals at $name: [string trim $text]"
  }
  foreach {all clock mark rise_min rise_max fall_min fall_max} $arrivals {
    if {![dict exists $clock_edges "$clock $mark"]} continue
    lassign [dict get $clock_edges "$clock $mark"] edge edge_time
    foreach rf {rise fall} low [list $rise_min $fall_min] high [list $rise_max $fall_max] {
      puts $handle [format "output %s %s %s max %s %.3f" $name $clock $edge $rf [expr {$high - $edge_time}]]
      puts $handle [format "output %s %s %s min %s %.3f" $name $clock $edge $rf [expr {$low - $edge_time}]]
    }
    set found 1
  }
  if {$found} {
    incr timed
  } else {
    puts $handle "untimed $name"
  }
}
puts "check-views: [llength [all_outputs]] outputs, $timed with clocked arrivals"

puts $handle end
close $handle
file rename -force $views_out.new $views_out
puts "check-views: wrote $views_out"
