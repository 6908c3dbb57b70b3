# c2c_slice pin placement

# North and south pins on M5 tracks, inner and outer pins on M4 tracks.
# Pins reach 0.3 um into the slice: the top's router enters a pin at a
# crossing track and runs its wire 39 nm past it, which left the slice's
# 84 nm pins and ran into its blockage 147 times.
set m5_pin_size {0.024 0.3}
set m4_pin_size {0.3 0.024}
set m5_offset 0.012
set m5_pitch 0.048
set m4_offset 0.012
set m4_pitch 0.048

proc on_track {value offset pitch} {
  expr {$offset + $pitch * round(($value - $offset) / $pitch)}
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  return $names
}

# Spread ports in order along a stretch of the north or south edge
proc spread_ports {names y from to} {
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set x [on_track [expr {$from + ($index + 0.5) * $step}] $::m5_offset $::m5_pitch]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size $::m5_pin_size -force_to_die_boundary
    incr index
  }
}

set mid_x [expr {$die_width / 2}]
set north_y $die_height
set south_y 0.0

# Core clock at the middle of the north edge, the same place in mirrored copies
place_pin -pin_name core_clk -layer M5 -location [list [on_track $mid_x $m5_offset $m5_pitch] $north_y] -pin_size $m5_pin_size -force_to_die_boundary

# Reset and scan beside the clock
set window 3.0
spread_ports [port_names {core_rst_n scan_en}] $north_y [expr {$mid_x - $window}] [expr {$mid_x - 0.5}]
spread_ports [port_names {scan_in[*] scan_out[*]}] $north_y [expr {$mid_x + 0.5}] [expr {$mid_x + $window}]

# Receive stream above the receive part, split round the clock window
set rx_stream [port_names {rx_valid rx_first rx_last rx_error rx_reg rx_data[*]}]
set west_width [expr {$mid_x - $window - $margin - 1.0}]
set east_width [expr {$boundary_x - 1.0 - $mid_x - $window}]
set west_count [expr {round([llength $rx_stream] * $west_width / ($west_width + $east_width))}]
spread_ports [lrange $rx_stream 0 [expr {$west_count - 1}]] $north_y [expr {$margin + 1.0}] [expr {$mid_x - $window}]
spread_ports [lrange $rx_stream $west_count end] $north_y [expr {$mid_x + $window}] [expr {$boundary_x - 1.0}]

# Transmit stream above the transmit part
spread_ports [port_names {tx_valid tx_first tx_reg tx_data[*]}] $north_y [expr {$boundary_x + 1.0}] [expr {$core_right - 1.0}]

# PHY words on the south edge, each clock and reset in the middle of its word
set rx_word [port_names {phy_rx_data[*]}]
set rx_word [linsert $rx_word 256 phy_rx_clk phy_rx_rst_n]
spread_ports $rx_word $south_y [expr {$margin + 1.0}] [expr {$boundary_x - 1.0}]
set tx_word [port_names {phy_tx_data[*]}]
set tx_word [linsert $tx_word 256 phy_tx_clk phy_tx_rst_n]
spread_ports $tx_word $south_y [expr {$boundary_x + 1.0}] [expr {$core_right - 1.0}]

# Neighbour hops in the strip above the receive macros, each outer pin at
# the height of its inner partner, so that a hop is a straight wire in
# mirrored copies too
set hop_pairs {
  {sched_in[*]} {sched_out[*]}
  {cfg_fwd_in_valid cfg_fwd_in_first cfg_fwd_in_data[*]} {cfg_fwd_out_valid cfg_fwd_out_first cfg_fwd_out_data[*]}
  {cfg_ret_out_valid cfg_ret_out_first cfg_ret_out_data[*]} {cfg_ret_in_valid cfg_ret_in_first cfg_ret_in_data[*]}
}
set hop_pitch [expr {4 * $m4_pitch}]
set y [expr {$die_height - 1.5}]
foreach {inner outer} $hop_pairs {
  foreach inner_name [port_names $inner] outer_name [port_names $outer] {
    set track_y [on_track $y $m4_offset $m4_pitch]
    place_pin -pin_name $inner_name -layer M4 -location [list 0 $track_y] -pin_size $m4_pin_size -force_to_die_boundary
    place_pin -pin_name $outer_name -layer M4 -location [list $die_width $track_y] -pin_size $m4_pin_size -force_to_die_boundary
    set y [expr {$y - $hop_pitch}]
  }
}

# Strap inputs on the inner edge below the hops
foreach name [concat [port_names {slice_id[*]}] [port_names {slice_position[*]}]] {
  place_pin -pin_name $name -layer M4 -location [list 0 [on_track $y $m4_offset $m4_pitch]] -pin_size $m4_pin_size -force_to_die_boundary
  set y [expr {$y - $hop_pitch}]
}
