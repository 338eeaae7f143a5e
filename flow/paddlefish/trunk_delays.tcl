# each trunk waits at its head until the partition's registers come the lag after the top's mean at SS
foreach trunk $trunks {
  lassign $trunk name pin head insertion
  set step 0
  while {[slow_arrival $pin] + $insertion < $mean + $partition_lag - 6 && $step < 12} {
    set delay [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $head \
      -location [list $port_x [expr {$trunk_y + 3.0}]] -buffer_name ${name}_trunk_delay_$step \
      -net_name ${name}_trunk_delay_$step]
    lappend trunk_cells $delay
    set head [sta::find_pin [get_full_name $delay]/A]
    detailed_placement
    estimate_parasitics -placement
    incr step
  }
  set offset [expr {[slow_arrival $pin] + $insertion - $mean}]
  utl::info FLW 18 "$name registers [format %+.1f $offset] ps from the top's mean at SS after $step delay buffers"
}

# the repairs that follow keep the trunks as built
foreach cell $trunk_cells {
  set_dont_touch $cell
}
