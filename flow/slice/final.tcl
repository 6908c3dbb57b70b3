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
set arrivals [lmap pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  get_property $pin arrival_max_rise
}]
set latency [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set file [open $build/core_clk_latency.txt w]
puts $file [format %.1f $latency]
close $file
puts [format "final: core clock arrives at %d registers %.1f ps after the pin on average (SS)" [llength $arrivals] $latency]
