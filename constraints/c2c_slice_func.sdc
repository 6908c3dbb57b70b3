# c2c_slice functional mode

set core_period 678
set word_period 1204.7

create_clock -name core_clk -period $core_period [get_ports core_clk]
# The PHY may hold its forwarded clock high for 40% to 60% of the period.
# The clock takes the longest high phase, and the common constraints charge
# the shortest one to the paths that it limits.
create_clock -name phy_rx_clk -period $word_period -waveform [list 0 [expr {0.6 * $word_period}]] \
  [get_ports phy_rx_clk]
create_clock -name phy_tx_clk -period $word_period [get_ports phy_tx_clk]

# The layout flow sets scan_en_free, so that repair also sees the shift paths
if {![info exists scan_en_free]} {
  # scan_en is 0 whenever the functional clocks run
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] c2c_slice_common.sdc]
