# Timing repair of the routed slice

# Repair setup and hold on extracted wires, with margins for the top's
# reading of the views, route the changes and count the router's
# violations again
# The repair weighs area against period; at its default it stopped with a
# hop output 3.7 ps short (sched_out[17], 61% utilization), so a period is
# given more weight here
set_opt_config -area_per_period 10
repair_routed_timing -setup_margin 10 -hold_margin 10 \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
detailed_route -check_only -output_drc $::build/5_eco_drc.rpt
