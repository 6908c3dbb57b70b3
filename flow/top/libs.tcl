# Top views

set results $::env(TOP_BUILD)
source flow/common/kit.tcl

# Read the slice's slow corner view
read_liberty $::env(TOP_SLICE_LIB)

# The slices' own clock insertion from their taps to their registers, ps.
# 400 is the plan's share: 650 in all, of which about 250 in the H-tree.
set slice_latency [expr {[info exists ::env(TOP_SLICE_LATENCY)] ? $::env(TOP_SLICE_LATENCY) : 400.0}]

# A slice view written before the slice's own clock tree puts every
# register's clock pin on core_clk. The H-tree is then timed against this
# stand-in for the slice's tree root at each tap.
set tap_standin BUFx4_ASAP7_75t_R
set tap_standin_above 100.0
