# c2c_slice hand-off views

set build $::env(SLICE_BUILD)
source flow/common/kit.tcl

read_db $build/5_eco.odb

# Layout, netlist and abstract
write_def $build/6_final.def
write_verilog $build/6_final.v
write_abstract_lef -bloat_occupied_layers $build/c2c_slice.lef
run_hook slice_final

# Parasitics of the routed wires, one set for every corner, since the kit
# has one extraction rule file. Router faults do not stop the views: the
# route check and sign-off report them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $build/6_final.spef
puts "final: wrote $build/6_final.def, 6_final.v, 6_final.spef and c2c_slice.lef"

# Mean core clock arrival at the registers at SS, which the top's spine
# branch is built to match
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
# Each register's clock arrival midway between early and late, as the tree
# stage and the top's spine branch measure it, on the extracted wires.
# Without them the registers seemed 157 ps after the slice pin where flat
# timing put them about 250 ps after it (route-9).
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set values {}
  foreach {all early late} [regexp -all -inline {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    lappend values [expr {($early + $late) / 2}]
  }
  if {![llength $values]} {
    error "final: no clock arrival at [get_full_name $pin]"
  }
  tcl::mathfunc::min {*}$values
}
set arrivals {}
foreach pin [get_pins [all_registers -clock core_clk -edge_triggered -clock_pins]] {
  if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend arrivals [clock_arrival $pin]
}
set latency [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set file [open $build/core_clk_latency.txt w]
puts $file [format %.1f $latency]
close $file
puts [format "final: core clock arrives at %d registers %.1f ps after the pin on average (SS)" [llength $arrivals] $latency]
