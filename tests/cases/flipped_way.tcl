set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# session way 0 unmirrored, so that its pins face the west edge of the die
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {u_session*gen_way*0*u_macro} [$inst getName]]} {
    set box [$inst getBBox]
    set corner [list [$box xMin] [$box yMin]]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$corner
    $inst setPlacementStatus FIRM
  }
}

# an ingress pin on the south edge
place_pin -pin_name in_valid -layer M5 -location {10 0} -force_to_die_boundary

write_def $::env(OUT)
