# Hold slack at FF by endpoint

set top_corners {slow fast}
source flow/top/libs.tcl
set output $::env(HOLD_SLACKS)
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : {^hold[0-9]+$}}]
if {![file readable $::env(HOLD_DB)]} {
  error "hold slack: cannot read $::env(HOLD_DB)"
}
read_db $::env(HOLD_DB)
write_verilog [file rootname $output].v

# Time as the routed repair does, shift paths included
set scan_en_free 1
set ::clock_tree_built 1
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $design_sdc
set_propagated_clock [all_clocks]

# Write each endpoint's worst hold slack, and the slack less the hold
# cells' own delays on that path. The wire around the cells stays counted,
# because without them the same net runs from driver to load.
set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1]
set file [open $output w]
puts $file "# endpoint, hold slack at FF with the hold cells and without their delays (ps)"
set count 0
foreach path $paths {
  set slack [get_property $path slack]
  set cells 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    if {$previous ne "" && [regexp {^(.*)/Y$} $name -> inst] && [regexp $pattern $inst]} {
      set cells [expr {$cells + $arrival - $previous}]
    }
    set previous $arrival
  }
  puts $file [format "%s %.2f %.2f" [get_full_name [get_property $path endpoint]] $slack [expr {$slack - $cells}]]
  incr count
}
close $file
puts "hold slack: $count endpoints written to $output"
