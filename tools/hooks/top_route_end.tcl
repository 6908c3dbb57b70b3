# Timing repair of the routed top

# Repair setup and hold at both corners on extracted wires, route the
# changes and count the router's violations again. The top closes on the
# slices' views with a margin for their difference from flat timing. That
# difference was up to 15 ps either way when the views were written with
# a driving cell and several corners in one session; since each corner is
# written alone, every arc of the slice views agrees with flat timing
# within 8 ps (make check-views), so hold is repaired to 10 ps, as on the
# global routes. At 15 ps the routed repair added about 4,000 hold buffers
# on the transmit stream inputs of a trial layout whose worst hold was
# already +8.0 ps.
# The repair weighs area against period; at its default it stopped on the
# spine's counter and the far slices' scan outputs with ample free area
# (a trial top at -24.5 ps), so a period is given more weight here
set_opt_config -area_per_period 10
# Pad only the ends that miss the block's hold margin, as on the global
# routes, where the margins are given.
# Padding ends that met it narrowly put 3,997 hold cells into c2c_top
# (top-route-25), two of them on tx5_data[72], whose 58.8 ps at SS then
# failed flat timing by 7.2 ps. Without the cells, flat timing still gave
# that input 16 ps of hold at FF.
repair_routed_timing -setup_margin 20 -hold_margin $::hold_margin -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
detailed_route -check_only -output_drc $::results/6_drc.rpt
