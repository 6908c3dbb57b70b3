# Top views

set results $::env(TOP_BUILD)
set design [expr {[info exists ::env(TOP_DESIGN)] ? $::env(TOP_DESIGN) : "c2c_top"}]
set design_sdc constraints/${design}_func.sdc
if {![info exists top_corners]} {
  source flow/common/kit.tcl

  # Read the slice's slow corner view
  read_liberty $::env(TOP_SLICE_LIB)
} else {
  # Slow and fast corners together, for hold repair at FF: the kit's cells,
  # the register files and the slice's view of each corner
  set platform $::env(FLOW_HOME)/platforms/asap7
  set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 4}]
  suppress_message STA 1212
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
  define_corners slow fast
  foreach {scene kit_corner} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $scene \
          [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*]] 0]
      }
    }
    foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
      read_liberty -corner $scene $platform/lib/NLDM/$macro.lib
    }
    read_liberty -corner $scene [regsub {_slow\.lib$} $::env(TOP_SLICE_LIB) _$scene.lib]
  }
  set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICG*}
  source flow/common/hooks.tcl
}

# The slices' own clock insertion from their taps to their registers, ps.
# 400 is the plan's share: 650 in all, of which about 250 in the H-tree.
set slice_latency [expr {[info exists ::env(TOP_SLICE_LATENCY)] ? $::env(TOP_SLICE_LATENCY) : 400.0}]
# The same at FF, where the spine branch is chosen at both corners; without
# it the branch is chosen at SS alone
set slice_latency_fast [expr {[info exists ::env(TOP_SLICE_LATENCY_FAST)] ? $::env(TOP_SLICE_LATENCY_FAST) : ""}]

# A slice view written before the slice's own clock tree puts every
# register's clock pin on core_clk. The H-tree is then timed against this
# stand-in for the slice's tree root at each tap.
set tap_standin BUFx4_ASAP7_75t_R
set tap_standin_above 100.0

# Early clock insertion of the slices' reset synchronizers at SS, from the
# views stage, one reset input a line
set slice_reset_file [expr {[info exists ::env(TOP_SLICE_RESETS)] ? $::env(TOP_SLICE_RESETS) :
  [file join [file dirname $::env(TOP_SLICE_LIB)] reset_insertion_slow.txt]}]

# Tighten the reset bounds by that insertion. The block's bound from a
# reset port leaves out clock latency, but a slice view takes its reset
# pin's arc against the slice's clock pin and so counts the synchronizers'
# insertion as time in hand (260 to 280 ps at SS). Without this the top gave
# the core reset's wire up to 940 ps where flat timing leaves it about
# 636 ps (top8-route-8). The bound stays on the port alone, because one
# that ends at the slice pin makes that pin an endpoint without the view's
# arc. The spine's own synchronizer gets the tighter bound too, which its
# short wire meets. Call this after every read_sdc of the block's
# constraints; flat timing needs no such step.
proc bound_slice_resets {} {
  set handle [open $::slice_reset_file]
  set insertions [string trim [read $handle]]
  close $handle
  set bounds 0
  foreach {port insertion} $insertions {
    if {$port eq "core_rst_n"} {
      set pairs [list core_rst_n core_clk]
    } else {
      regexp {^phy_(rx|tx)_rst_n$} $port -> direction
      set pairs {}
      foreach pin [get_pins -quiet u_slice*/$port] {
        regexp {^u_slice(\d+)/} [get_full_name $pin] -> index
        lappend pairs phy${index}_${direction}_rst_n phy${index}_${direction}_clk
      }
    }
    foreach {source clock} $pairs {
      set period [get_property [get_clocks $clock] period]
      set_max_delay [expr {$period - $insertion}] -ignore_clock_latency -from [get_ports $source]
      incr bounds
    }
  }
  puts [format "constraints: %d reset bounds cut by the slice synchronizers' insertion (%s)" \
    $bounds [join $insertions " "]]
}
