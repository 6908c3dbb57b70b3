# GDS of the routed top

# Stream the kit's cells and the routed slice in; the register files have
# no layout and stay empty cells
set cell_gds [concat [glob $::platform/gds/asap7sc7p5t_28_*_220121a.gds] [list $::env(TOP_SLICE_GDS)]]
write_gds -tech $::platform/KLayout/asap7.lyt -cells $cell_gds -allow_empty {fakeregfile_.*} $::results/7_final.gds
puts "final: wrote $::results/7_final.gds"
