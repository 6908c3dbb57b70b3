# Top libraries

set platform $::env(PLATFORM_DIR)
set results $::env(TOP_RESULTS)
set_thread_count $::env(TOP_THREADS)

# Read the slow corner, all three thresholds, and the slice view
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $::env(TOP_SLICE_LIB)
