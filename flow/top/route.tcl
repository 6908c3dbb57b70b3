# Top clock tree of the spine and routing

set top_corners {slow fast}
source [file join [file dirname [info script]] libs.tcl]
read_db $results/5_place.odb
set scan_en_free 1
read_sdc $design_sdc
bound_slice_resets
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
set_dont_use [concat $dont_use_cells {*_SL}]
set block [ord::get_db_block]

proc checkpoint {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

proc tns {paths} {
  tcl::mathop::+ 0.0 {*}[lmap path $paths { get_property $path slack }]
}

proc report_stage {name} {
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set setup [find_timing_paths -path_group $clock -scenes slow -sort_by_slack -group_path_count 100000 -slack_max 0]
    set worst [lindex [find_timing_paths -path_group $clock -scenes slow -sort_by_slack] 0]
    if {$worst eq ""} continue
    set hold [find_timing_paths -path_group $clock -scenes fast -path_delay min -sort_by_slack -group_path_count 100000 -slack_max 0]
    set worst_hold [lindex [find_timing_paths -path_group $clock -scenes fast -path_delay min -sort_by_slack] 0]
    puts [format "route: %-8s %-12s setup WNS %7.1f ps, TNS %8.1f ps, %4d failing; hold WNS %7.1f ps, %4d failing (FF)" \
      $name $clock [get_property $worst slack] [tns $setup] [llength $setup] \
      [get_property $worst_hold slack] [llength $hold]]
  }
}

# Leaf tree of the spine's registers below the delayed branch, whose end
# the H-tree step chose to arrive with the slices' registers
set spine_tap [lindex [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match htree_spine_delay* [$inst getName]]} continue
  $inst getName
}]] end]
set spine_net [[[$block findInst $spine_tap] findITerm Y] getNet]
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [$spine_net getName] -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -max_skew 10
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# Clock arrival at a pin in one scene, midway between early and late, in ps
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set values {}
  foreach {all early late} [regexp -all -inline {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    lappend values [expr {($early + $late) / 2}]
  }
  if {![llength $values]} {
    error "route: no clock arrival at [get_full_name $pin] in $scene"
  }
  tcl::mathfunc::min {*}$values
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The repairs weigh area against period; the top has ample free area, and
# at the default weight they stopped on the spine's counter and the far
# slices' scan outputs, so a period is given more weight
set_opt_config -area_per_period 10

# Read the constraints again, so that port budgets follow the built tree
read_sdc $design_sdc
bound_slice_resets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage tree
# No repair yet: the leaf tree hangs on the chain's last stage until the
# stage is chosen below, about 170 ps after the slices' registers at SS,
# and the port budgets count from the spine's registers. Repaired here,
# the top took about 3,900 hold buffers for a spine that late, which stayed
# on the stream outputs once the spine moved to its stage and cost them
# about 20 ps of setup (a trial of this layout). Legalize the tree only.
detailed_placement
checkpoint 6_1_cts

# Keep the H-tree on M6 and M7 and route globally
set tree_nets [list core_clk]
foreach inst [$block getInsts] {
  if {[regexp {^htree_(root|west_|east_|spine_return|spine_inner)} [$inst getName]]} {
    lappend tree_nets [[[$inst findITerm Y] getNet] getName]
  }
}
run_hook top_route_start
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -guide_file $results/6_route.guide -congestion_report_file $results/6_congestion.rpt
estimate_parasitics -global_routing

# Hang the leaf tree on the stage of the spine's delay chain that brings
# the spine's registers to the slices' mean register arrival: the tap
# arrival plus the slice's own insertion. The receive stream outputs and
# the transmit stream inputs count their budgets from the spine's
# registers, so hold on the one gains what the other loses, and the stage
# is aimed at FF. Chosen at SS alone, the spine arrived 16 ps before the
# slices at FF, and the top added about 4,000 hold cells on the transmit
# inputs (top-route-12). This waits for the global routes, because
# estimates from placement put the taps 94 ps and the spine 157 ps later
# than the extracted wires did. Each stage's offset is first predicted
# from the chain's own delays; the prediction missed the spine's arrival
# after the move by 5 to 8 ps (top-route-17 and a trial of this layout),
# so the leaf tree is hung on the nearest stages in turn, their last two
# cells are trimmed, and the offsets measured there decide. Stages past
# the chosen one are removed, and the changed nets are routed again.
set spine_clock_pins [get_pins -of_objects [get_cells -filter "is_sequential == 1" u_spine.*] -filter "is_clock == 1"]
set chain [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match htree_spine_delay* [$inst getName]]} continue
  $inst getName
}]]
set corners [list slow $slice_latency]
if {$slice_latency_fast ne ""} {
  lappend corners fast $slice_latency_fast
}

# Offset of the spine's mean register from the slices' mean register at
# each corner, as the tree now hangs
proc spine_offsets {} {
  global corners spine_clock_pins slice_at spine_at
  set result {}
  foreach {scene latency} $corners {
    set tap_mean [mean [lmap pin [get_pins u_slice*/core_clk] { clock_arrival $pin $scene }]]
    set slice_at($scene) [expr {$tap_mean + $latency}]
    set spine_at($scene) [mean [lmap pin $spine_clock_pins { clock_arrival $pin $scene }]]
    lappend result [expr {$spine_at($scene) - $slice_at($scene)}]
  }
  return $result
}
proc format_offsets {offsets} {
  join [lmap off $offsets { format %+.1f $off }] " / "
}

# The leaf tree's own inputs, on the last stage's net
set leaf_sinks {}
foreach iterm [$spine_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend leaf_sinks $iterm
  }
}
proc hang_leaf_tree {stage} {
  global block leaf_sinks
  set net [[[$block findInst $stage] findITerm Y] getNet]
  global_route -start_incremental
  foreach iterm $leaf_sinks {
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Predict each stage's offsets from the chain as it hangs now
spine_offsets
set offsets {}
foreach {scene latency} $corners {
  set last_out [clock_arrival [get_pins $spine_tap/Y] $scene]
  foreach stage $chain {
    dict lappend offsets $stage \
      [expr {$spine_at($scene) - ($last_out - [clock_arrival [get_pins $stage/Y] $scene]) - $slice_at($scene)}]
  }
}
foreach stage $chain {
  puts [format "route: spine stage %-22s predicted offsets %s ps" $stage [format_offsets [dict get $offsets $stage]]]
}

set db [ord::get_db]
proc set_stage_master {stage master} {
  global block db
  set inst [$block findInst $stage]
  if {[[$inst getMaster] getName] eq $master} return
  unset_dont_touch [get_cells $stage]
  $inst swapMaster [$db findMaster $master]
  set_dont_touch [get_cells $stage]
}

# Trim the chosen stage and the one before it by threshold voltage. The
# three BUFx2 flavours share one footprint and pin shapes, so a swap needs
# neither placement nor new routes. At FF an RVT last stage adds 2.8 ps and
# an SLVT one takes 1.7 off, and on the stage before 7.1 and 2.9, so the
# nine mixes of two stages leave no gap over 3 ps in the 10 ps between
# stages.
set stage_cell BUFx2_ASAP7_75t_L
set trims [list $stage_cell BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL]

# Aim the spine's registers a few ps after the slices' at FF on extracted
# wires. Later, the routed repair pads more receive outputs, and earlier
# more transmit inputs. It also pads many ends that meet the hold margin
# by a few ps, so the count of hold cells moves by hundreds for 1 ps of
# offset. With the tree's west arm loaded like the east one, the routed
# c2c_top8 took 1,636 hold cells at +4.8 ps, 1,484 at +5.6, 1,267 at
# +6.3, 2,293 at +7.0 and 2,305 at +7.9, and c2c_top took 866 at -2.2 and
# 12 at +2.4. Global routes read the spine earlier at FF than the
# extracted wires, by 2.0 to 3.0 ps in c2c_top8 and by -1.4 to -1.5 ps in
# c2c_top, whose branch returns in one leg, so the target on them is that
# much less.
if {[llength [get_pins u_slice*/core_clk]] == 6} {
  set spine_fast_target 4.0
  set global_early -1.4
} else {
  set spine_fast_target 5.5
  set global_early 2.5
}
set fast_target [expr {$spine_fast_target - $global_early}]
# Aim at SS where the slice has no FF latency
set fast_index [expr {[llength $corners] > 2 ? 1 : 0}]
if {$fast_index == 0} {
  set fast_target 0.0
}

# Try the stage predicted nearest at FF and its neighbours, with every
# trim, and keep the one nearest the target at FF. The prediction was 5 ps
# early at FF in a trial of this layout, more than half a stage.
set nearest [lindex [lsort -real -index 1 [lmap stage $chain {
  list $stage [expr {abs([lindex [dict get $offsets $stage] $fast_index] - $fast_target)}]
}]] 0 0]
set nearest_index [lsearch -exact $chain $nearest]
set best ""
foreach index [list [expr {$nearest_index - 1}] $nearest_index [expr {$nearest_index + 1}]] {
  if {$index < 0 || $index >= [llength $chain]} continue
  set stage [lindex $chain $index]
  set trimmed [list $stage]
  if {$index > 0} {
    set trimmed [list [lindex $chain [expr {$index - 1}]] $stage]
  }
  hang_leaf_tree $stage
  foreach first $trims {
    foreach second [expr {[llength $trimmed] > 1 ? $trims : [list ""]}] {
      set_stage_master [lindex $trimmed 0] $first
      if {$second ne ""} {
        set_stage_master [lindex $trimmed 1] $second
      }
      set measured [spine_offsets]
      set masters [lmap inst $trimmed { [[$block findInst $inst] getMaster] getName }]
      puts [format "route: spine stage %-22s %-8s measured offsets %s ps" $stage \
        [join [lmap master $masters { string map {BUFx2_ASAP7_75t_ ""} $master }] /] [format_offsets $measured]]
      set miss [expr {abs([lindex $measured $fast_index] - $fast_target)}]
      if {$best eq "" || $miss < $best_miss} {
        set best $stage
        set best_miss $miss
        set best_masters [list $trimmed $masters]
      }
    }
  }
  foreach inst $trimmed {
    set_stage_master $inst $stage_cell
  }
}
if {$best ne $stage} {
  hang_leaf_tree $best
}
foreach inst [lindex $best_masters 0] master [lindex $best_masters 1] {
  set_stage_master $inst $master
}
puts "route: spine leaf tree on $best, [join [lindex $best_masters 1] { and }] on [join [lindex $best_masters 0] { and }]"
spine_offsets
set slice_mean $slice_at(slow)

# Remove the stages past the chosen one
set removed [lrange $chain [expr {[lsearch -exact $chain $best] + 1}] end]
if {[llength $removed]} {
  global_route -start_incremental
  set leaf_net [[[$block findInst $best] findITerm Y] getNet]
  set removed_nets [lmap stage $removed { [[[$block findInst $stage] findITerm Y] getNet] getName }]
  unset_dont_touch [get_nets [concat [list [$leaf_net getName]] $removed_nets]]
  unset_dont_touch [get_cells $removed]
  foreach stage $removed {
    odb::dbInst_destroy [$block findInst $stage]
  }
  foreach name $removed_nets {
    odb::dbNet_destroy [$block findNet $name]
  }
  set_dont_touch [get_nets [$leaf_net getName]]
  global_route -end_incremental
  estimate_parasitics -global_routing
}
set spine_mean [mean [lmap pin $spine_clock_pins { clock_arrival $pin slow }]]
set fast_taps [lmap pin [get_pins u_slice*/core_clk] { clock_arrival $pin fast }]
set fast_spine [mean [lmap pin $spine_clock_pins { clock_arrival $pin fast }]]
puts [format "route: spine leaf tree on %s, spine registers at %.1f ps against %.1f ps at SS (%+.1f)" \
  $best $spine_mean $slice_mean [expr {$spine_mean - $slice_mean}]]
puts [format "route: at FF the spine registers arrive %.1f ps, %.1f ps after the mean tap" \
  $fast_spine [expr {$fast_spine - [mean $fast_taps]}]]
if {[info exists slice_at(fast)]} {
  puts [format "route: at FF the spine registers arrive %+.1f ps from the slices' mean register" \
    [expr {$fast_spine - $slice_at(fast)}]]
}
report_stage global

# Repair on global routes. A hook may narrow which ends the hold repair
# pads, since the routed repair pads again on extracted wires. This step
# counts the stream ports from one register near the mean arrival at both
# corners, and the sign-off from the register nearest the mean at each
# corner. In c2c_top8 that gave the stream inputs 25 to 35 ps more hold at
# FF than this step saw, and padding to 10 ps left tx3_data[114] 1.6 ps
# short of setup at SS with 34.7 ps of hold (top8-route-9), so it pads to
# 5 ps. In c2c_top the sign-off saw up to 6 ps less hold than this step at
# 5 ps (tx1_data[62], top-route-27), and its stream inputs have 20 ps of
# setup to spare, so it pads to 10 ps.
global_route -start_incremental
repair_design
repair_timing -setup
set global_hold_options {}
run_hook top_global_hold
set ::hold_margin [dict get {c2c_top 10 c2c_top8 5} $::env(TOP_DESIGN)]
repair_timing -hold -hold_margin $::hold_margin {*}$global_hold_options
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage repair
checkpoint 6_2_global

# Route in detail
detailed_route -output_drc $results/6_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
  -droute_time_limit 1800
run_hook top_route_end
set report [open $results/6_drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $report]]
close $report
puts "route: $drc_count violations after detailed route"

# Fill the rows
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement
write_db $results/6_route.odb
write_def $results/6_route.def

# Time on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage extracted
puts "route: [check_wiring] wiring faults, [check_antennas] antenna violations"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
