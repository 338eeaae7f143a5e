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
  $iterm connect $root_net
  set load $pin
  set stops [list [list $x [expr {$y - 3.0}]]]
  set legs [expr {int(ceil(abs($x - $port_x) / $trunk_pitch))}]
  for {set leg 1} {$leg <= $legs} {incr leg} {
    lappend stops [list [expr {$x + ($port_x - $x) * $leg / $legs}] $trunk_y]
  }
  set length 0.0
  foreach from [lrange $stops 0 end-1] to [lrange $stops 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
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
  set insertion [list [partition_insertion $master slow] [partition_insertion $master fast]]
  lappend trunks [list $name $pin $load $insertion $length]
  utl::info FLW 16 "$name: trunk of $stage repeaters over [format %.0f $length] um, partition insertion\
    [format %.1f/%.1f {*}$insertion] ps at SS/FF"
}
if {[llength $trunks]} {
  detailed_placement
  estimate_parasitics -placement
}

set ::partition_trunks $trunks

# a partition's registers against the top's mean at SS and at FF; the top's register tree is built of the partitions'
# cells in stages short enough to be cell-bound, so the two gain alike from SS to FF and one aim holds both corners
proc top_means {} {
  set found [::clock_arrival::sinks core_clk]
  lmap corner {slow fast} { ::clock_arrival::mean [dict get $found $corner] }
}

# the placement estimate times the trunks' wires at M5's figures, while the router gives them the tree's non-default
# rule of double spacing across M4 to M7: on the extracted layout each micron of trunk came 0.053 ps earlier at SS and
# 0.039 ps at FF than estimated (run 021), which the offsets take off
proc partition_offsets {trunk means} {
  lassign $trunk name pin head insertion length
  lmap corner {slow fast} inserted $insertion mean $means per_micron {0.053 0.039} {
    expr {[corner_arrival $corner $pin] + $inserted - $mean - $per_micron * $length}
  }
}

# the estimate of the top's own tree, against the routed and extracted layout, puts the partitions about 20 ps early at
# each corner once the trunks are corrected: the sum of their two offsets is aimed at -40 ps, so that they balance once
# routed
set ::partition_aim -40.0

# the top's root waits while a partition, on its bare trunk, comes later than that aim
proc latest_partition {} {
  set latest -inf
  set means [top_means]
  foreach trunk $::partition_trunks {
    lassign [partition_offsets $trunk $means] slow fast
    set latest [expr {max($latest, ($slow + $fast - $::partition_aim) / 2)}]
  }
  return $latest
}
