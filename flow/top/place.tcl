# Top placement

source [file join [file dirname [info script]] libs.tcl]
read_db $results/4_htree.odb
set scan_en_free 1
read_sdc $design_sdc
bound_slice_resets
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
set_routing_layers -signal M2-M7
set_dont_use [concat $dont_use_cells {*_SL}]

# Give every port its own buffer, and every tied pin its own tie cell.
# buffer_ports passes over clock ports: the H-tree root serves core_clk,
# and each word clock gets a buffer of its own.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
foreach port [get_ports {phy*_rx_clk phy*_tx_clk}] {
  set name [get_name $port]
  insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${name}_buffer \
    -net_name ${name}_buffered
}
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_R/H

# Until the spine's leaf tree exists, time on ideal clocks that carry the
# latencies of the tree: the H-tree's own arrival at the slice taps, as its
# step estimated it, and the slices' mean register arrival, which the
# spine's branch matches, on the rest. Port delays then count from that
# mean, as they will after the tree.
set tap_latency [[odb::dbDoubleProperty_find [ord::get_db_block] htree_tap_arrival] getValue]
set taps [get_pins -of_objects [get_cells -filter "ref_name == c2c_slice" *] -filter "name == core_clk"]
set_clock_latency [expr {$tap_latency + $slice_latency}] [get_clocks core_clk]
# A slice view written before the slice's own tree counts its arcs from its
# registers, one written after it from the tap
set view_latency $tap_latency
if {[get_property [get_lib_pins c2c_slice/core_clk] capacitance] > $tap_standin_above} {
  set view_latency [expr {$tap_latency + $slice_latency}]
}
set_clock_latency $view_latency $taps
puts [format "place: core clock latency %.1f ps at the slice taps, slice arcs from %.1f ps, %.1f ps elsewhere" \
  $tap_latency $view_latency [expr {$tap_latency + $slice_latency}]]

# Swap the spine's flops for scan flops
source flow/common/scan_swap.tcl

# Place the spine, the port buffers and the tie cells around the fixed tree
global_placement -timing_driven -density 0.6

# Stitch the spine's flops into the top's own chain by location. It is
# the last scan bit, after three chains a slice.
set chain_clocks {core_clk}
set first_chain [expr {3 * [llength [get_cells -filter "ref_name == c2c_slice" *]]}]
source flow/common/scan_stitch.tcl

# Move the port buffer of each scan output beside its pin at the spine and
# hold it there, with the spine chain's own scan buffers. Left free, the
# placer stood them near the slices, repair then hung load and slew buffers
# 11 to 54 um from the pins (top-route-17), and the block's timing views,
# which end an output arc at the driving buffer, left out the wire after
# it: up to 20.8 ps early against flat timing at SS. Held at the pin, the
# long wire from a slice's scan output lies before the buffer, inside the
# arc; the pin's own stub is kept free of further buffers.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set held_cells {}
foreach port [get_ports scan_out*] {
  set bterm [$block findBTerm [get_name $port]]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  set pin_box [$bterm getBBox]
  set x [expr {min(max([$pin_box xCenter], [$core xMin] + 2 * $dbu), [$core xMax] - 4 * $dbu)}]
  set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - $dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend held_cells $inst
}
foreach inst [$block getInsts] {
  if {[regexp {^scan_(in|out)_buffer_} [$inst getName]] && [lsearch -exact $held_cells $inst] < 0} {
    lappend held_cells $inst
  }
}
detailed_placement
set scan_port_nets {}
foreach inst $held_cells {
  $inst setPlacementStatus FIRM
}
foreach port [get_ports scan_out*] {
  lappend scan_port_nets [get_nets -of_objects $port]
}
set_dont_touch $scan_port_nets
set farthest 0.0
foreach port [get_ports scan_out*] {
  set bterm [$block findBTerm [get_name $port]]
  set inst [[[$bterm getNet] getFirstOutput] getInst]
  set pin_box [$bterm getBBox]
  set location [$inst getLocation]
  set distance [expr {(abs([lindex $location 0] - [$pin_box xCenter]) + abs([lindex $location 1] - [$pin_box yCenter])) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "place: %d scan buffers held beside their pins, scan output drivers at most %.1f um from their pins" \
  [llength $held_cells] $farthest]

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
write_db $results/5_1_place.odb
write_def $results/5_1_place.def

# Repair setup on ideal clocks, then legalize again. Setup repair may use
# SLVT: without it the far slices' scan outputs and the spine's counter miss
# by up to 6 ps, and the top's few hundred cells barely move the block's
# SLVT share.
unset_dont_use {*_SL}
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Mend the slews that setup repair left, where it took out buffers
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1

# Report each interface of the top: worst setup and hold slack at its ends
proc interface_slack {label ends} {
  set line [format "place: %-22s %5d ends" $label [llength $ends]]
  foreach side {max min} {
    set paths [find_timing_paths -to $ends -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    append line [expr {$worst eq "" ? "  $side none" : [format "  %s %7.1f ps" $side $worst]}]
  }
  puts $line
}
set spine_registers {}
foreach pin [all_registers -data_pins] {
  if {![string match u_slice* [get_full_name $pin]]} {
    lappend spine_registers $pin
  }
}
interface_slack "stream in" [get_pins u_slice*/tx_*]
interface_slack "stream out" [get_ports rx*]
interface_slack "PHY in" [get_pins u_slice*/phy_rx_data*]
interface_slack "PHY out" [get_ports phy*_tx_data*]
interface_slack "hops into slices" [get_pins {u_slice*/sched_in* u_slice*/cfg_fwd_in_* u_slice*/cfg_ret_in_*}]
interface_slack "spine registers" $spine_registers
interface_slack "resets" [get_pins {u_slice*/core_rst_n u_slice*/phy_*_rst_n}]
interface_slack "scan into slices" [get_pins u_slice*/scan_in*]
interface_slack "scan out" [get_ports scan_out*]

# Report the top's own share of each port path: port buffer and wire
proc port_share {label ports pattern replacement inward} {
  set worst 0.0
  foreach port $ports {
    set name [get_name $port]
    set pin [get_pins [regsub $pattern $name $replacement]]
    set from [expr {$inward ? $port : $pin}]
    set to [expr {$inward ? $pin : $port}]
    set share [expr {[get_property $to arrival_max_rise] - [get_property $from arrival_max_rise]}]
    set worst [expr {max($worst, $share)}]
  }
  puts [format "place: %-22s buffer and wire at most %.1f ps" $label $worst]
}
port_share "stream in" [get_ports tx*] {^tx(\d)_(.*)$} {u_slice\1/tx_\2} 1
port_share "stream out" [get_ports rx*] {^rx(\d)_(.*)$} {u_slice\1/rx_\2} 0
port_share "PHY in" [get_ports phy*_rx_data*] {^phy(\d)_(.*)$} {u_slice\1/phy_\2} 1
port_share "PHY out" [get_ports phy*_tx_data*] {^phy(\d)_(.*)$} {u_slice\1/phy_\2} 0

write_db $results/5_place.odb
write_def $results/5_place.def
