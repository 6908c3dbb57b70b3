# c2c_top scan shift mode

set core_period 10000
set word_period 10000

# Slices of the strip, west to east
set slices {0 1 2 3 4 5}

# Scan shift holds scan_en at 1 for the whole mode
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] c2c_top_common.sdc]
