set means [top_means]

# each trunk waits at its head until its partition's offsets at SS and FF add up to the aim, with the count of delay
# buffers that comes nearest it; a delay buffer adds 27 to 32 ps to their sum (run 021), the measured gain of each
# sets the next, and the last is taken out again where it overshot
foreach trunk $trunks {
  lassign $trunk name pin head insertion
  set step 0
  set gain 28.0
  lassign [partition_offsets $trunk $means] slow fast
  while {$slow + $fast + $gain / 2 < $::partition_aim && $step < 16} {
    set delay [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $head \
      -location [list $port_x [expr {$trunk_y + 3.0}]] -buffer_name ${name}_trunk_delay_$step \
      -net_name ${name}_trunk_delay_$step]
    lappend trunk_cells $delay
    set head [sta::find_pin [get_full_name $delay]/A]
    detailed_placement
    estimate_parasitics -placement
    set before [expr {$slow + $fast}]
    lassign [partition_offsets $trunk $means] slow fast
    set gain [expr {max(4.0, $slow + $fast - $before)}]
    incr step
  }

  # a last step larger than assumed can land farther from the aim than the trunk stood before it
  if {$step > 0 && abs($slow + $fast - $::partition_aim) > abs($before - $::partition_aim)} {
    remove_buffers [list $delay]
    set trunk_cells [lrange $trunk_cells 0 end-1]
    detailed_placement
    estimate_parasitics -placement
    lassign [partition_offsets $trunk $means] slow fast
    incr step -1
  }
  utl::info FLW 18 "$name registers [format %+.1f $slow] ps at SS and [format %+.1f $fast] ps at FF from the top's mean\
    after $step delay buffers"
}
utl::info FLW 19 "top registers' mean clock arrival [format %.1f/%.1f {*}[top_means]] ps at SS/FF"

# the repairs that follow keep the trunks as built
foreach cell $trunk_cells {
  set_dont_touch $cell
}
