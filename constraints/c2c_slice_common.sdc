# c2c_slice constraints shared by both modes

# Clock margins
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Receive word clock duty cycle. The 60% high phase of its waveform leaves
# the falling-to-rising paths their shortest time. The PHY inputs, captured
# on the falling edge, have theirs at a 40% high phase, so a rising-to-falling
# path loses the 20% of the period between the two as setup uncertainty.
set_clock_uncertainty -setup [expr {20 + 0.2 * $word_period}] \
  -rise_from [get_clocks phy_rx_clk] -fall_to [get_clocks phy_rx_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their arcs get 10%
# either way in place of a slow and a fast corner, and their setup checks
# 10% more
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_*]

# Port electrical environment. The slice's timing views are written with
# port_drivers set to 0, because a driving cell would count into every arc.
set_load 5 [all_outputs]
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Transmit and receive streams: the top's 340 ps outside, plus the top's
# port buffer and wire as measured at its placement (30 ps in, 79 ps out),
# the H-tree's tap spread (20 ps) and 5% on the unshared clock paths of
# the longer, eight-slice tree (30 ps)
set stream_inputs [get_ports {tx_valid tx_first tx_reg tx_data[*]}]
set stream_outputs [get_ports {rx_valid rx_first rx_last rx_error rx_reg rx_data[*]}]
set_input_delay {*}$core_outside -max 420 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 470 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Neighbour hops (schedule count and ring) take one core cycle from the
# register in one slice to the register in the next. Every slice has the
# same tree, so neighbours differ by the tap spread of the top's tree (20 ps)
# and its variation (5% of the unshared part, about 20 ps at SS). Of the
# 658 ps left after uncertainty, the sending slice gets 200 ps to its pin,
# 60 ps cover the skew and 10 ps the 12 um channel, so the receiving slice
# sees its inputs by 300 ps and keeps 358 ps for the path across it (the
# return ring crosses the whole slice). For hold, 40 ps cover the skew at
# FF: outputs change no earlier than 20 ps after the clock, and inputs may
# change 20 ps before it.
set hop_inputs [get_ports {sched_in[*] cfg_fwd_in_* cfg_ret_in_*}]
set hop_outputs [get_ports {sched_out[*] cfg_fwd_out_* cfg_ret_out_*}]
set_input_delay {*}$core_outside -max 300 $hop_inputs
set_input_delay {*}$core_outside -min -20 $hop_inputs
set_output_delay {*}$core_outside -max 478 $hop_outputs
set_output_delay {*}$core_outside -min -20 $hop_outputs

# PHY words: the top's 420 ps plus 50 ps, counted from the word clock at
# the pin because the PHY forwards that clock with its data
set_input_delay -clock phy_rx_clk -max 470 [get_ports {phy_rx_data[*]}]
set_input_delay -clock phy_rx_clk -min 0 [get_ports {phy_rx_data[*]}]
set_output_delay -clock phy_tx_clk -max 470 [get_ports {phy_tx_data[*]}]
set_output_delay -clock phy_tx_clk -min 0 [get_ports {phy_tx_data[*]}]

# Scan chains, one per clock, a fifth of the period each way, counted
# from the mean arrival of the chain's clock like the other ports
set scan_clocks {core_clk phy_rx_clk phy_tx_clk}
set scan_periods [list $core_period $word_period $word_period]
foreach chain {0 1 2} {
  set outside [at_mean_arrival [lindex $scan_clocks $chain]]
  set budget [expr {0.2 * [lindex $scan_periods $chain]}]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Strap and reset inputs are bounded by the exceptions below. A zero
# delay on the clock that reads each of them marks them as timed inputs.
set_input_delay -clock core_clk 0 [get_ports {slice_id[*] slice_position[*] core_rst_n}]
set_input_delay -clock phy_rx_clk 0 [get_ports phy_rx_rst_n]
set_input_delay -clock phy_tx_clk 0 [get_ports phy_tx_rst_n]

# slice_id and slice_position are tied differently in each copy, so case
# analysis cannot fix them. They are static from power-up, so their wires
# keep only a bound of one core period.
set_max_delay $core_period -from [get_ports {slice_id[*] slice_position[*]}]
# A static strap has no hold relation to the clock
set_false_path -hold -from [get_ports {slice_id[*] slice_position[*]}]

# Reset inputs assert asynchronously into the reset synchronizers and
# their release is resynchronized, so the wire keeps a bound of one
# period of the clock that it resets. The bound leaves out clock latency,
# as the blocks' bound does, so that the slice's share of it is the same
# here, at the top and in flat timing.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Hold has no meaning on an asynchronous assertion
set_false_path -hold -from [get_ports core_rst_n]
# Receive word reset, bounded as the core reset
set_max_delay $word_period -ignore_clock_latency -from [get_ports phy_rx_rst_n]
# Hold has no meaning on an asynchronous assertion
set_false_path -hold -from [get_ports phy_rx_rst_n]
# Transmit word reset, bounded as the core reset
set_max_delay $word_period -ignore_clock_latency -from [get_ports phy_tx_rst_n]
# Hold has no meaning on an asynchronous assertion
set_false_path -hold -from [get_ports phy_tx_rst_n]

# Word and core clocks are asynchronous. Every crossing ends in a
# two-stage synchronizer or carries a Gray-coded count, so the wire is
# bounded by one period of the faster clock, without clock latency.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks phy_rx_clk]
# Asynchronous crossing, core to receive word clock, has no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy_rx_clk]
# Asynchronous crossing, receive word clock to core, bounded as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks phy_rx_clk] -to [get_clocks core_clk]
# Asynchronous crossing, receive word clock to core, has no hold relation
set_false_path -hold -from [get_clocks phy_rx_clk] -to [get_clocks core_clk]
# Asynchronous crossing, core to transmit word clock, bounded as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks phy_tx_clk]
# Asynchronous crossing, core to transmit word clock, has no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy_tx_clk]
# Asynchronous crossing, transmit word clock to core, bounded as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks phy_tx_clk] -to [get_clocks core_clk]
# Asynchronous crossing, transmit word clock to core, has no hold relation
set_false_path -hold -from [get_clocks phy_tx_clk] -to [get_clocks core_clk]
