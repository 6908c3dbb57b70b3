# Top layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_SLICE_LEF)
read_def $::env(IMAGE_DEF)

# Draw cells, slices and clock wires without the supply grid: the whole
# strip, then the spine with its two neighbours
set image [file normalize $::env(IMAGE_PNG)]
set spine_image [file rootname $image]_spine.png
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set middle [expr {$width / 2}]
set spine_area [list [expr {$middle - 230}] 0 [expr {$middle + 230}] $height]
gui::show "
  gui::set_display_controls {Nets/Signal} visible false
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::fit
  save_image -resolution [expr {$width / 2400.0}] $image
  save_image -area {$spine_area} -resolution [expr {460.0 / 2400}] $spine_image
" false
