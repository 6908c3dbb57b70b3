# Hold repair of the top on global routes

# Pad only the ends that miss the margin. By default the repair also pads
# ends that meet it narrowly, and the routed repair pads those again on
# extracted wires: padded at both steps, the routed c2c_top8 carried 5,087
# hold cells against 2,611 at the same spine stage.
set global_hold_options {-hold_missed_only}
