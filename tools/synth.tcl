# Synthesis of one level

lassign $argv top netlist sdc file_list blackboxes
set out_dir [file dirname $netlist]
set platform $::env(FLOW_HOME)/platforms/asap7
set thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set_thread_count $thread_count

# Slow corner, three thresholds, register files last
set vt_list {LVT RVT SLVT}
foreach vt $vt_list {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty [glob $platform/lib/NLDM/fakeregfile_*.lib]

# Layout views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
read_lef [glob $platform/lef/fakeregfile_*.lef]

# Cells kept out: the smallest drives crowd ASAP7's pins, DFFHQx4,
# DFFLQx4 and the latch cells have no scan twin, scan flops and clock
# gates come only from the scan step and the wrappers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICG*}

# Registers as written, for the equivalence and structure checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set sources {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $channel
set rtl_options [list -top $top]
foreach box $blackboxes { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options $sources

# Keep the slice's units apart, so that every cell name carries its unit
if {$top eq "c2c_slice"} {
  set_keep_hierarchy c2c_rx_link c2c_rx_release c2c_tx_path c2c_ring_node c2c_regs c2c_sched
}

# Constraints, or one core period where a level has none
set period_option {}
if {$sdc eq "-"} {
  set period_option [list -period 678]
} else {
  read_sdc -read_dir /opt/signoff $sdc
}

synthesize {*}$period_option
report_results
report_results > $out_dir/$top.results.txt
report_cell_usage -flat > $out_dir/$top.cells.txt
report_cell_usage > $out_dir/$top.cells_by_module.txt
report_estimate > $out_dir/$top.estimate.txt
write_netlist -flat -paths $netlist
