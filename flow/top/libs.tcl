# Top views

set results $::env(TOP_BUILD)
source flow/common/kit.tcl

# Read the slice's slow corner view
read_liberty $::env(TOP_SLICE_LIB)

# The slices' own clock insertion from their taps to their registers, ps.
# 400 is the plan's share: 650 in all, of which about 250 in the H-tree.
set slice_latency [expr {[info exists ::env(TOP_SLICE_LATENCY)] ? $::env(TOP_SLICE_LATENCY) : 400.0}]
