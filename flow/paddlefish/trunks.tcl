# each partition's clock pin gets a trunk of its own from the port: repeaters at most 90 um apart along the south strip,
# the last one beside the pin, so that the long wire to a partition never loads the top's tree; at 50 um the repeaters
# alone took 26 ps a stage
set trunk_y [expr {[ord::dbu_to_microns $port_y] + 5.4}]
set trunk_pitch 90.0
foreach iterm $::held_clock_pins {
  set inst [$iterm getInst]
  if {[string match fakeram* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
  lassign [$iterm getAvgXY] - x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  $iterm connect [$port getNet]
  set load $pin
  set stops [list [list $x [expr {$y - 3.0}]]]
  set legs [expr {int(ceil(abs($x - $port_x) / $trunk_pitch))}]
  for {set leg 1} {$leg <= $legs} {incr leg} {
    lappend stops [list [expr {$x + ($port_x - $x) * $leg / $legs}] $trunk_y]
  }
  set stage 0
  foreach stop $stops {
    set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $load -location $stop \
      -buffer_name ${name}_trunk_$stage -net_name ${name}_trunk_$stage]
    set load [sta::find_pin [get_full_name $buffer]/A]
    lappend trunk_cells $buffer
    incr stage
  }
  set master [[$inst getMaster] getName]
  set insertion [partition_insertion $master]
  lappend trunks [list $name $pin $load $insertion]
  utl::info FLW 16 "$name: trunk of $stage repeaters, partition insertion [format %.1f $insertion] ps at SS"
}
if {[llength $trunks]} {
  detailed_placement
  estimate_parasitics -placement
}

# a partition's registers are aimed 25 ps after the top's mean at SS: its compact tree is relatively faster at FF than
# the top's long one, and came 35 ps ahead there when balanced at SS; the top's root waits for the latest of them
set partition_lag 25.0
foreach trunk $trunks {
  lassign $trunk name pin head insertion
  set target [expr {max($target, [slow_arrival $pin] + $insertion - $partition_lag)}]
}
