# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_SLICE_LEF)
read_def $::env(IMAGE_DEF)

# Draw the whole strip, then a close view of the spine and its neighbours
save_image -resolution 1.0 $::env(IMAGE_PNG)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set height [expr {[$die dy] / double($dbu)}]
save_image -area [list [expr {$middle - 240}] 0 [expr {$middle + 240}] $height] -resolution 0.25 \
  [file rootname $::env(IMAGE_PNG)]_spine.png
