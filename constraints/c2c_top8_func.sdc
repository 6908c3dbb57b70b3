# c2c_top8 functional mode

set core_period 678
set word_period 1204.7

# Slices of the strip, west to east
set slices {0 1 2 3 4 5 6 7}

# The layout flow sets scan_en_free, so that repair also sees the shift paths
if {![info exists scan_en_free]} {
  # scan_en is 0 whenever the functional clocks run
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] c2c_top_common.sdc]

# Functional mode holds scan_en at 0, which closes the scan input of every
# scan flop, so no data leaves a scan input port in this mode. The slices'
# timing views keep the setup check at their scan pins all the same, and
# the chains cross up to half the block from the spine, so the setup from
# the scan inputs is dropped here. Shift mode times these paths.
set_false_path -setup -from [get_ports {scan_in[*]}]
