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
