# c2c_slice timing view of one corner

set build $::env(SLICE_BUILD)
source flow/common/kit.tcl

read_db $build/3_place.odb
set scan_en_free 1
set port_drivers 0
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set view [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name c2c_slice_$view $build/c2c_slice_$view.lib
puts "views: wrote $build/c2c_slice_$view.lib for the $view corner from the placed slice"
