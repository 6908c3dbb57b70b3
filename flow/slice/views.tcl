# c2c_slice timing view of one corner

set build $::env(SLICE_BUILD)
source flow/common/kit.tcl

read_db $build/5_eco.odb
set port_drivers 0
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# Leave on-chip variation to the level that reads the view, which derates
# the slice's arcs again. The register files keep the derates of their own
# cells, which stand in for the corners that these macros lack.
foreach side {early late} {
  set_timing_derate -$side 1.0 -cell_delay
  set_timing_derate -$side 1.0 -net_delay
}
read_spef $build/6_final.spef

set view [dict get {SS slow TT typical FF fast} $corner]

# Mean core clock arrival at the registers at this corner, counted from the
# slice pin, which the top's spine branch is built to match at SS and FF.
# Each register's arrival is taken midway between early and late, as the
# tree stage and the top's spine branch measure it, on the extracted wires.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set values {}
  foreach {all early late} [regexp -all -inline {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    lappend values [expr {($early + $late) / 2}]
  }
  if {![llength $values]} {
    error "views: no clock arrival at [get_full_name $pin]"
  }
  tcl::mathfunc::min {*}$values
}
set arrivals {}
foreach pin [get_pins [all_registers -clock core_clk -edge_triggered -clock_pins]] {
  if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend arrivals [clock_arrival $pin]
}
set latency [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set file [open $build/core_clk_latency_$view.txt w]
puts $file [format %.1f $latency]
close $file
puts [format "views: core clock arrives at %d registers %.1f ps after the pin on average (%s)" \
  [llength $arrivals] $latency $corner]

write_timing_model -library_name c2c_slice_$view $build/c2c_slice_$view.lib
puts "views: wrote $build/c2c_slice_$view.lib for the $view corner from the routed slice"
