# Block timing view of one corner, with the slices' insides

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set view_top [setting VIEW_TOP c2c_top]
set view_slice_module c2c_slice
set view_slice_count [setting VIEW_SLICE_COUNT [expr {$view_top eq "c2c_top8" ? 8 : 6}]]
set view_top_netlist $::env(VIEW_TOP_NETLIST)
set view_slice_netlist $::env(VIEW_SLICE_NETLIST)
set view_top_spef $::env(VIEW_TOP_SPEF)
set view_slice_spef $::env(VIEW_SLICE_SPEF)
set view_sdc [setting VIEW_SDC constraints/${view_top}_func.sdc]
set view_output $::env(VIEW_OUTPUT)
set view_name [dict get {SS slow TT typical FF fast} [setting KIT_CORNER SS]]

# Stop on a missing input
foreach input [list $view_top_netlist $view_slice_netlist $view_top_spef $view_slice_spef $view_sdc] {
  if {![file readable $input]} {
    puts "views: FAIL: input $input is missing"
    exit 1
  }
}
puts "views: $view_top $view_name corner from $view_top_netlist and $view_slice_netlist"

# Read the kit at this corner alone, then both netlists with their hierarchy
source flow/common/kit.tcl
read_verilog $view_slice_netlist
read_verilog $view_top_netlist
link_design -hier $view_top

# Find the slices by their module, which a hierarchical link may suffix with the instance name
set view_slices {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  set name [get_full_name $cell]
  set module [get_property $cell ref_name]
  if {$module eq $view_slice_module || $module eq "${view_slice_module}_$name"} {
    lappend view_slices $name
  }
}
puts "views: [llength $view_slices] slices: $view_slices"
if {[llength $view_slices] != $view_slice_count} {
  puts "views: FAIL: found [llength $view_slices] slices, expected $view_slice_count"
  exit 1
}

# Read the top's parasitics, then each slice's at its instance
read_spef $view_top_spef
foreach instance $view_slices {
  read_spef -path $instance $view_slice_spef
}
with_output_to_variable annotation {report_parasitic_annotation}
puts "views: parasitics: [string trim $annotation]"

# Read the constraints without port drivers and with the built tree. Their
# 5% derates stay, as in the slice's views: the delay arcs come out without
# them and the reading level derates those again, but its derates never
# reach a check arc, so the input checks keep the block's own variation.
set port_drivers 0
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Add the slices' register file derates, which the top's constraints do not
# hold, as flat timing does. They stand in for the corners that these
# macros lack, so they stay in the view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_*]

# Record the constraints as read, for the driving cell check
write_sdc [setting VIEW_SDC_RECORD [file rootname $view_output].sdc]

write_timing_model -library_name ${view_top}_$view_name $view_output
puts "views: wrote $view_output for the $view_name corner"
