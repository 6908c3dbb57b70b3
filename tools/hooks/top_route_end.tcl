# Timing repair of the routed top

# Repair setup and hold at both corners on extracted wires, route the
# changes and count the router's violations again. Flat timing and the
# slices' views differ by up to 15 ps either way (a stream output was 15 ps
# later flat, the spine's scan output 5 ps earlier at FF), so the top
# closes on the views with a margin.
# The repair weighs area against period; at its default it stopped on the
# spine's counter and the far slices' scan outputs with ample free area
# (a trial top at -24.5 ps), so a period is given more weight here
set_opt_config -area_per_period 10
repair_routed_timing -setup_margin 20 -hold_margin 15 \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
detailed_route -check_only -output_drc $::results/6_drc.rpt
