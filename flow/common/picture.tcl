# Layout picture from a DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins over the supply straps, without signal wires
set image [file normalize $::env(PICTURE_PNG)]
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 900}]
set resolution [expr {$height / double($pixels)}]
gui::show "
  gui::fit
  gui::set_display_controls {Nets/Signal} visible false
  gui::set_display_controls {Nets/Clock} visible false
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  save_image -resolution $resolution $image
" false
