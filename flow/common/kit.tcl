# ASAP7 views for every layout stage

set platform $::env(FLOW_HOME)/platforms/asap7
set thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 4}]
set_thread_count $thread_count
suppress_message STA 1212

# Technology, cells in three thresholds, register files
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}

# Timing of one corner, slow unless KIT_CORNER names FF, register files last
set corner [expr {[info exists ::env(KIT_CORNER)] ? $::env(KIT_CORNER) : "SS"}]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Cells that repair may not add, as in synthesis
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICG*}

# Tool hooks of the stages
source flow/common/hooks.tcl
