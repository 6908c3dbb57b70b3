# Top hand-off views

source [file join [file dirname [info script]] libs.tcl]
read_db $results/6_route.odb

# Layout, netlist and abstract
write_def $results/7_final.def
write_verilog $results/7_final.v
write_abstract_lef -bloat_occupied_layers $results/$design.lef
run_hook top_final

# Parasitics of the top's own wires; the slices keep theirs
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $results/7_final.spef
puts "final: wrote $results/7_final.def, 7_final.v, 7_final.spef and $design.lef"
