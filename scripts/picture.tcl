set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# an offscreen session writes no image until its view has been drawn once, which this first save does
save_image $::env(PNG)
gui::fit
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Blockages/*" visible false
if {![info exists ::env(SHOW_WIRES)]} {
  gui::set_display_controls "Layers/*" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
# the cells and nets that an ECO added, marked
if {[info exists ::env(HIGHLIGHT)]} {
  select -type Inst -name $::env(HIGHLIGHT) -highlight 0
  select -type Net -name $::env(HIGHLIGHT) -highlight 1
}
set die [[ord::get_db_block] getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $corner }]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PNG)
