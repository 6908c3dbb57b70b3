# Synthesis of one unit with behavioural register files

lassign $argv top netlist file_list stages macros
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# Slow corner, three thresholds
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICG*}

# Register files as the kit's cells, or built from their models
if {$macros eq "boxes"} {
  read_liberty [glob $platform/lib/NLDM/fakeregfile_*.lib]
}

# Registers as written, so that the check can pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Build the 128x64 model from registers too, where it is read
set_memory_limit 8192

set sources {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line ne ""} { lappend sources $line }
}
close $channel
read_rtl -top $top $sources

synthesize -period 678 -stages $stages
report_results
write_netlist -flat -paths $netlist
