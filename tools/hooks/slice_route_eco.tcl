# Timing repair of the routed slice

# Repair setup and hold on extracted wires, with margins for the top's
# reading of the views, route the changes and count the router's
# violations again
repair_routed_timing -setup_margin 10 -hold_margin 10 \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
detailed_route -check_only -output_drc $::build/5_eco_drc.rpt
