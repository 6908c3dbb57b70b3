# c2c_top functional mode

set core_period 678
set word_period 1204.7

# The layout flow sets scan_en_free, so that repair also sees the shift paths
if {![info exists scan_en_free]} {
  # scan_en is 0 whenever the functional clocks run
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] c2c_top_common.sdc]
