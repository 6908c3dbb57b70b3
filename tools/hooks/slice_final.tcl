# GDS of the routed slice

# Stream the kit's cell layouts in; the register files have no layout and
# stay empty cells
set cell_gds [glob $::platform/gds/asap7sc7p5t_28_*_220121a.gds]
write_gds -tech $::platform/KLayout/asap7.lyt -cells $cell_gds -allow_empty {fakeregfile_.*} $::build/6_final.gds
puts "final: wrote $::build/6_final.gds"
