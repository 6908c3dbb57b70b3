# Timing repair of the routed top

# Repair setup and hold at both corners on extracted wires, route the
# changes and count the router's violations again. The slices' views are
# more pessimistic than the routed slices, so the top closes on them with
# a small margin.
repair_routed_timing -setup_margin 5 -hold_margin 5 \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
detailed_route -check_only -output_drc $::results/6_drc.rpt
