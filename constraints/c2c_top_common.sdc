# Block constraints shared by both modes and both slice counts

# Core clock, from the spine's north pin
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Word clocks, one pair per slice from its PHY on the south edge. A receive
# word clock may be high for 40% to 60% of its period, and takes the
# longest high phase here.
foreach k $slices {
  create_clock -name phy${k}_rx_clk -period $word_period -waveform [list 0 [expr {0.6 * $word_period}]] \
    [get_ports phy${k}_rx_clk]
  create_clock -name phy${k}_tx_clk -period $word_period [get_ports phy${k}_tx_clk]
}

# Clock margins
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Receive word clock duty cycle. The 60% high phase of the waveforms leaves
# the falling-to-rising paths their shortest time. The PHY inputs, captured
# on the falling edge, have theirs at a 40% high phase, so a rising-to-falling
# path loses the 20% of the period between the two as setup uncertainty.
foreach k $slices {
  set_clock_uncertainty -setup [expr {20 + 0.2 * $word_period}] \
    -rise_from [get_clocks phy${k}_rx_clk] -fall_to [get_clocks phy${k}_rx_clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port electrical environment. The block's timing views are written with
# port_drivers set to 0, because a driving cell would count into every arc.
set_load 5 [all_outputs]
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Transmit and receive streams, north edge
set_input_delay {*}$core_outside -max 340 [get_ports {tx*}]
set_input_delay {*}$core_outside -min 0 [get_ports {tx*}]
set_output_delay {*}$core_outside -max 340 [get_ports {rx*}]
set_output_delay {*}$core_outside -min 0 [get_ports {rx*}]

# Sync pulse, into the spine's north register
set_input_delay {*}$core_outside -max 370 [get_ports sync_pulse]
set_input_delay {*}$core_outside -min 0 [get_ports sync_pulse]

# PHY words, counted from the word clock at the pin because the PHY
# forwards that clock with its data
foreach k $slices {
  set_input_delay -clock phy${k}_rx_clk -max 420 [get_ports "phy${k}_rx_data[*]"]
  set_input_delay -clock phy${k}_rx_clk -min 0 [get_ports "phy${k}_rx_data[*]"]
  set_output_delay -clock phy${k}_tx_clk -max 420 [get_ports "phy${k}_tx_data[*]"]
  set_output_delay -clock phy${k}_tx_clk -min 0 [get_ports "phy${k}_tx_data[*]"]
}

# Scan chains: bits 3k to 3k+2 are slice k's core, receive word and
# transmit word chains, the last bit is the spine's. A fifth of the period
# each way.
set spine_chain [expr {3 * [llength $slices]}]
set scan_core_in "scan_in\[$spine_chain\]"
set scan_core_out "scan_out\[$spine_chain\]"
foreach k $slices {
  lappend scan_core_in "scan_in[[expr {3 * $k}]]"
  lappend scan_core_out "scan_out[[expr {3 * $k}]]"
  foreach chain {rx tx} offset {1 2} {
    set bit [expr {3 * $k + $offset}]
    set clock phy${k}_${chain}_clk
    set_input_delay -clock $clock -max [expr {0.2 * $word_period}] [get_ports "scan_in[$bit]"]
    set_input_delay -clock $clock -min 0 [get_ports "scan_in[$bit]"]
    set_output_delay -clock $clock -max [expr {0.2 * $word_period}] [get_ports "scan_out[$bit]"]
    set_output_delay -clock $clock -min 0 [get_ports "scan_out[$bit]"]
  }
}
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] [get_ports $scan_core_in]
set_input_delay {*}$core_outside -min 0 [get_ports $scan_core_in]
set_output_delay {*}$core_outside -max [expr {0.2 * $core_period}] [get_ports $scan_core_out]
set_output_delay {*}$core_outside -min 0 [get_ports $scan_core_out]

# Reset inputs assert asynchronously into the reset synchronizers of the
# spine and the slices, and their release is resynchronized there, so the
# wire only keeps a bound of one period of the clock that it resets
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Hold has no meaning on an asynchronous assertion
set_false_path -hold -from [get_ports core_rst_n]
# Word resets run from the south pins into their own slice, bounded as above
set_max_delay $word_period -ignore_clock_latency -from [get_ports {phy*_rx_rst_n phy*_tx_rst_n}]
# Hold has no meaning on an asynchronous assertion
set_false_path -hold -from [get_ports {phy*_rx_rst_n phy*_tx_rst_n}]
