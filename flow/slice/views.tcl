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
write_timing_model -library_name c2c_slice_$view $build/c2c_slice_$view.lib
puts "views: wrote $build/c2c_slice_$view.lib for the $view corner from the routed slice"
