set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set design [$block getName]
set failures 0

proc report {ok name detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# the floorplan of each level: utilization with macros, port sides, chains, top signal and supply layers
set plan {
  lane {
    utilization 54 max_layer M6 supply_layer M6 chains {0 1}
    sides {north {in_*} south {out_* core_clk} east {rreq_* rrsp_*}}
  }
  route {
    utilization 52 max_layer M6 supply_layer M6 chains {0 1}
    sides {south {req_* rsp_* core_clk}}
  }
  paddlefish {
    utilization {} max_layer M7 supply_layer {} chains {10 11}
    sides {north {in?_*} south {out?_* core_clk core_rst_n} west {ahb_* fabric_clk fabric_rst_n} east {scan_* test_mode}}
  }
}
set level [dict get $plan $design]
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization, macros and taps counted, over the core
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]]}]
set target [dict get $level utilization]
if {$target eq ""} {
  foreach macro $macros {
    set master [$macro getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area - $area}]
    set free_area [expr {$free_area - $area}]
  }
  set utilization [expr {100.0 * $cell_area / $free_area}]
  report [expr {$utilization <= 70}] utilization [format "%.1f%% of the core outside the partitions, at most 70%%" $utilization]
} else {
  set utilization [expr {100.0 * $cell_area / $free_area}]
  report [expr {abs($utilization - $target) <= 6}] utilization [format "%.1f%% against the planned %d%% +-6" $utilization $target]
}

# macros legal: inside the core, on the manufacturing grid, apart from each other
set illegal {}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach macro $macros {
  set box [$macro getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set apart 1
  foreach other $macros {
    if {$other eq $macro} continue
    set o [$other getBBox]
    if {[$o xMax] > [$box xMin] && [$o xMin] < [$box xMax] && [$o yMax] > [$box yMin] && [$o yMin] < [$box yMax]} {
      set apart 0
    }
  }
  if {!($inside && $on_grid && $apart && [$macro isFixed])} {
    lappend illegal [$macro getName]
  }
}
report [expr {![llength $illegal]}] macros-legal "[llength $macros] macros, [expr {[llength $illegal] ? "illegal: [join $illegal {, }]" : "all inside the core, on grid, apart and fixed"}]"

# supplies: every supply pin of every instance on a supply net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr open
    }
  }
}
report [expr {$open == 0}] supplies "$open supply pins off their supply net"

# keep-outs: no row, and so no legal cell place, within 1 um of a macro
set intruders 0
set grow [ord::microns_to_dbu 1.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set halo [$macro getBBox]
    if {[$box xMax] > [$halo xMin] - $grow && [$box xMin] < [$halo xMax] + $grow &&
        [$box yMax] > [$halo yMin] - $grow && [$box yMin] < [$halo yMax] + $grow} {
      incr intruders
      break
    }
  }
}
report [expr {$intruders == 0}] keep-outs "$intruders rows within 1 um of a macro"

# memory pin edges: the signal pins of each fakeram must face free room inside the core, not its edge or another macro
set blocked {}
set memories [lsearch -all -inline -glob [lmap macro $macros { list [[$macro getMaster] getName] $macro }] fakeram*]
foreach entry $memories {
  set macro [lindex $entry 1]
  set box [$macro getBBox]
  set xs {}
  set ys {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set gaps [dict create west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  set reach [ord::microns_to_dbu 2.0]
  switch $edge {
    west { set front [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]] }
    east { set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]] }
    south { set front [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]] }
    north { set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]] }
  }
  lassign $front fx0 fy0 fx1 fy1
  set free [expr {$fx0 >= [$core xMin] && $fx1 <= [$core xMax] && $fy0 >= [$core yMin] && $fy1 <= [$core yMax]}]
  foreach other $macros {
    if {$other eq $macro} continue
    set o [$other getBBox]
    if {[$o xMax] > $fx0 && [$o xMin] < $fx1 && [$o yMax] > $fy0 && [$o yMin] < $fy1} {
      set free 0
    }
  }
  if {!$free} {
    lappend blocked "[$macro getName] ([$macro getOrient], pins $edge)"
  }
}
report [expr {![llength $blocked]}] macro-orientation "[llength $memories] memories, pins facing the logic: [expr {[llength $blocked] ? [join $blocked {, }] : {all}}]"

# partitions at the top: lanes 2 and 3 mirrored, channels of at most 12 um
if {$design eq "paddlefish"} {
  set row {}
  foreach name {u_lane0 u_lane1 u_route u_lane2 u_lane3} {
    set inst [$block findInst $name]
    lappend row $inst
    set expected [expr {$name in {u_lane2 u_lane3} ? "MY" : "R0"}]
    report [expr {[$inst getOrient] eq $expected}] orientation-$name "[$inst getOrient], planned $expected"
  }
  set widest 0
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set widest [expr {max($widest, [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]])}]
  }
  report [expr {$widest <= 12.0}] channels [format "widest %.2f um, at most 12" $widest]
}

# port sides, the clock at the middle of the south edge
set misplaced {}
dict for {side patterns} [dict get $level sides] {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![llength [lmap pattern $patterns { if {[string match $pattern $name]} { set pattern } else { continue } }]]} continue
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set edge [ord::microns_to_dbu 1.0]
    set on [dict create north [expr {$y >= [$die yMax] - $edge}] south [expr {$y <= [$die yMin] + $edge}] \
      east [expr {$x >= [$die xMax] - $edge}] west [expr {$x <= [$die xMin] + $edge}]]
    if {![dict get $on $side]} {
      lappend misplaced $name
    }
    if {$name eq "core_clk" && abs([um [expr {$x - ([$die xMin] + [$die xMax]) / 2}]]) > 3.0} {
      lappend misplaced "$name (off the centre)"
    }
  }
}
report [expr {![llength $misplaced]}] pin-sides "[expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] {, }] : {every port on its planned edge}}]"

# layers: the flow's top routing layer and no pin above it, supply pins on the planned layer
set max_layer [dict get $level max_layer]
report [expr {$::env(MAX_ROUTING_LAYER) eq $max_layer}] routing-layer "flow routes to $::env(MAX_ROUTING_LAYER), planned $max_layer"
set tech [ord::get_db_tech]
set limit [[$tech findLayer $max_layer] getRoutingLevel]
set high {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $limit} {
        lappend high [$bterm getName]
      }
    }
  }
}
report [expr {![llength $high]}] pin-layers "[llength $high] signal pins above $max_layer"
set supply [dict get $level supply_layer]
if {$supply ne ""} {
  report [expr {[dict keys $supply_layers] eq $supply}] supply-pins "on [join [dict keys $supply_layers] {, }], planned $supply"
}

# scan: no plain flop left, each chain from its scan_in to its scan_out, every scan flop on one chain
set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
  } elseif {[string match SDF* $master]} {
    incr scan_flops
  }
}
report [expr {$plain == 0}] scan-flops "$scan_flops scan flops, $plain plain flops"

# the next stop along a chain, through buffers and inverters: {flop INST}, {port SCAN_OUT} or nothing
proc next_stop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
      if {$pin eq "A" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

set stitched 0
foreach index [dict get $level chains] {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set length 0
  set last ""
  while {[lindex [set stop [next_stop $net]] 0] eq "flop" && $length <= $scan_flops} {
    set last [lindex $stop 1]
    incr length
    set net [[$last findITerm QN] getNet]
  }
  set ends [expr {$stop eq [list port scan_out\[$index\]]}]
  set synchronizer [expr {$last ne "" && [string match *first_stage* [$last getName]]}]
  report [expr {$ends && $length > 0 && !$synchronizer}] chain-$index \
    "$length flops[expr {$ends ? {} : {, does not reach its scan_out}}][expr {$synchronizer ? {, ends on a synchronizer's first stage} : {}}]"
  incr stitched $length
}
report [expr {$stitched == $scan_flops}] chains-complete "$stitched of $scan_flops scan flops on a chain"

puts "check-floorplan $design: [expr {$failures ? "FAIL, $failures failed" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
