# c2c_slice timing view of one corner

set build $::env(SLICE_BUILD)
source flow/common/kit.tcl

read_db $build/5_eco.odb
set port_drivers 0
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# Keep the constraints' 5% derates. The view's delay arcs come out without
# them, and the level that reads the view derates those again. Its setup,
# hold and recovery arcs keep them, because that level's derates never
# reach a check arc. Written without, the views left out 5% of the slice's
# own clock insertion and input paths (21 ps at SS on tx5_data[72] in
# flat-16), which flat timing counts.
read_spef $build/6_final.spef

set view [dict get {SS slow TT typical FF fast} $corner]

# Mean core clock arrival at the registers at this corner, counted from the
# slice pin, which the top's spine branch is built to match at SS and FF.
# Each register's arrival is taken midway between early and late, as the
# tree stage and the top's spine branch measure it, on the extracted wires.
proc clock_arrival {pin {side middle}} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set values {}
  foreach {all early late} [regexp -all -inline {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    lappend values [dict get [list early $early late $late middle [expr {($early + $late) / 2}]] $side]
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

# Early clock insertion of each reset input's synchronizers at this
# corner. The view's reset arc is a recovery check against the slice pin,
# so it counts this insertion as time in hand, which the bound of the reset
# without clock latency does not give. The top takes it off its bound.
set file [open $build/reset_insertion_$view.txt w]
foreach port {core_rst_n phy_rx_rst_n phy_tx_rst_n} {
  set insertion ""
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set register [get_cells -of_objects [get_property $path endpoint]]
    foreach pin [get_pins -of_objects $register -filter "is_clock == 1"] {
      set arrival [clock_arrival $pin early]
      if {$insertion eq "" || $arrival > $insertion} {
        set insertion $arrival
      }
    }
  }
  if {$insertion eq ""} {
    error "views: no reset synchronizer behind $port"
  }
  puts $file [format "%s %.1f" $port $insertion]
  puts [format "views: %s reaches synchronizers clocked %.1f ps after the pin (%s)" $port $insertion $corner]
}
close $file

write_timing_model -library_name c2c_slice_$view $build/c2c_slice_$view.lib
puts "views: wrote $build/c2c_slice_$view.lib for the $view corner from the routed slice"
