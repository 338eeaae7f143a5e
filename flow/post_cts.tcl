set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# arrival of the clock's rising edge at a pin at one corner, midway between early and late; empty where the pin sees
# it inverted
proc corner_arrival {corner pin} {
  with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
  if {![regexp {r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc slow_arrival {pin} {
  corner_arrival slow $pin
}

# a partition's own mean clock insertion at one corner, from the final report of its layout
proc partition_insertion {master corner} {
  set report $::env(PROJECT_DIR)/build/$master/final_timing.txt
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp "$corner\\s+clock mean (\[\\d.\]+)" $text -> mean]} {
    utl::error FLW 17 "$report gives no clock mean at $corner"
  }
  return $mean
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
set mean [mean_clock_arrival core_clk slow]

set port [$block findBTerm core_clk]
lassign [$port getFirstPinLocation] - port_x port_y
set port_x [ord::dbu_to_microns $port_x]
set root_y [expr {[ord::dbu_to_microns $port_y] + 2}]
set root_net [$port getNet]
# a tree short of its level's insertion target waits at its root; the top's also waits for the latest partition
set target $::env(CLOCK_INSERTION_TARGET)
set trunks {}
set trunk_cells {}
proc latest_partition {} {
  return -inf
}
if {$::env(DESIGN_NAME) eq "paddlefish"} {
  # the board's BUFx2 drives the clock port, and its slew follows every load on the port's net: a buffer beside the
  # port takes that net alone, so that the root's and the trunks' later cells leave the measured tree as it was
  set loads [lmap iterm [$root_net getITerms] { sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  set root_buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $loads -location [list $port_x $root_y] \
    -buffer_name clock_root_buffer -net_name clock_root]
  set root_net [[[ord::get_db_block] findInst [get_full_name $root_buffer]] findITerm Y]
  set root_net [$root_net getNet]
  set_dont_touch $root_buffer
  detailed_placement
  estimate_parasitics -placement
  source $::env(FLOW_DIR)/paddlefish/port_buffers.tcl
  source $::env(FLOW_DIR)/paddlefish/trunks.tcl
}
set heads [lmap trunk $trunks { lindex $trunk 2 }]
set mean [mean_clock_arrival core_clk slow]
set step 0
while {($mean < $target - 8 || [latest_partition] > 4) && $step < 16} {
  set loads [lmap iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin in $heads} continue
    set pin
  }]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads -location [list $port_x $root_y] \
    -buffer_name clock_delay_buffer_$step -net_name clock_delay_$step
  detailed_placement
  estimate_parasitics -placement
  set mean [mean_clock_arrival core_clk slow]
  incr step
}
utl::info FLW 14 "$step buffers at the clock root, mean arrival at SS [format %.1f $mean] ps against [format %.1f $target]"

if {[llength $trunks]} {
  source $::env(FLOW_DIR)/paddlefish/trunk_delays.tcl
}

# nets of the register tree: reached from the clock port through the tree's buffers and inverters, not through a clock gate
set sources {}
set front [list [[$block findBTerm core_clk] getNet]]
while {[llength $front]} {
  set front [lassign $front net]
  set driver [driver_of $net]
  if {$driver ne ""} {
    lassign [$driver getAvgXY] - driver_x driver_y
    set arrival [slow_arrival [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    if {$arrival ne ""} {
      lappend sources [list $net $driver_x $driver_y $arrival]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend front [[$inst findITerm Y] getNet]
    }
  }
}

# each held memory clock pin gets a buffer of its own beside it, fed from the tree net that brings it in step, about
# 20 ps ahead of the registers' mean at SS, which eases hold on its inputs; a first pick counts 20 ps for the buffer and
# 0.2 ps a micron of wire, and two more correct that by the delay measured. A far net costs 0.1 ps a micron more, since
# its long wire also slows the registers on it, and the best of the three picks stays.
set count 0
foreach iterm $::held_clock_pins {
  set inst [$iterm getInst]
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
  set lead 20
  lassign [$iterm getAvgXY] - x y
  set behind 20
  set per_micron 0.2
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set kept ""
  for {set pick 0} {$pick < 3} {incr pick} {
    set best [lindex [lsort -real -index 0 [lmap source $sources {
      lassign $source net driver_x driver_y arrival
      set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      set miss [expr {abs($arrival + $behind + $per_micron * $distance - ($mean - $lead))}]
      list [expr {$miss + 0.1 * $distance}] $net $arrival $distance
    }]] 0]
    lassign $best - net arrival distance
    if {$pick == 0} {
      $iterm connect $net
      set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pin -location $location \
        -buffer_name held_clock_buffer_$count -net_name held_clock_$count]
      incr count
    } else {
      set input [[sta::sta_to_db_inst $buffer] findITerm A]
      $input disconnect
      $input connect $net
    }
    detailed_placement
    estimate_parasitics -placement
    set error [expr {abs([slow_arrival $pin] - ($mean - $lead))}]
    if {$kept eq "" || $error < [lindex $kept 0]} {
      set kept [list $error $net]
    }
    set behind [expr {[slow_arrival $pin] - $arrival - $per_micron * $distance}]
  }
  if {[lindex $kept 1] ne $net} {
    set input [[sta::sta_to_db_inst $buffer] findITerm A]
    $input disconnect
    $input connect [lindex $kept 1]
    detailed_placement
    estimate_parasitics -placement
  }
  set offset [expr {[slow_arrival $pin] - $mean}]
  utl::info FLW 12 "[$inst getName] clock [format %+.1f $offset] ps from the registers' mean at SS, aimed at -$lead"
}

# port budgets now count from the mean arrival of the built tree
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  utl::info FLW 13 "mean clock arrival at the registers, $corner: [format %.1f [mean_clock_arrival core_clk $corner]] ps"
}
repair_timing_helper
detailed_placement

# the top's hold repair fills the default allowance of buffers with its 1,300 input and egress bits and left one input
# 5 ps short at FF: a second pass may use more
if {$::env(DESIGN_NAME) eq "paddlefish"} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 30
  detailed_placement
}
