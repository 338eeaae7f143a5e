# release 1.3's clock trim on release 1.2's routed top: the plan's threshold-voltage swaps, which keep each cell's place,
# pins and wires, and its delay buffers added at the trunks' heads, each in free sites beside the head; only the nets of
# the added cells are routed again; the cells and nets are found by query, and every change is written to trim_changes.txt
source $::env(SCRIPTS_DIR)/load.tcl
load_design trim_0_start.odb trim_0_start.sdc
source $::env(TRIM_PLAN)
set block [ord::get_db_block]
set db [ord::get_db]
set changes [open $::env(RESULTS_DIR)/trim_changes.txt w]
puts $changes "# written by flow/balance/apply.tcl from $::env(TRIM_PLAN)"

# swaps: the cell must stand as the plan found it
foreach row $trim_swaps {
  lassign $row name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 50 "no cell $name in the start layout"
  }
  if {[[$inst getMaster] getName] ne $from} {
    utl::error FLW 51 "$name is [[$inst getMaster] getName], where the plan found $from"
  }
  set master [$db findMaster $to]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
    utl::error FLW 52 "$to is no variant of $from of the same size"
  }
  # the trunks were built dont_touch, so that the repairs after them kept them as built
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
  puts $changes "swap $name $from $to"
}
utl::info FLW 53 "[llength $trim_swaps] cells swapped to another threshold voltage in place"

# a trunk's head: the first cell after the buffer that the trunks and the top's tree share, which the port drives; the
# delay buffers go in after the head, so that the shared buffer's net, which also feeds the top's tree, keeps its wires:
# rerouting it put the top's registers 3 ps later against the partitions (the first trial of run 026)
proc driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}
proc trunk_cells {partition} {
  set inst [$::block findInst $partition]
  if {$inst eq "NULL"} {
    utl::error FLW 54 "no partition $partition"
  }
  set chain {}
  set iterm [$inst findITerm core_clk]
  while 1 {
    set driver [driver_inst $iterm]
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [driver_inst $input] eq ""} {
      # the driver is fed by the port itself: the shared buffer
      break
    }
    set chain [linsert $chain 0 $driver]
    set iterm $input
  }
  if {[llength $chain] < 2} {
    utl::error FLW 55 "$partition has no trunk of two cells or more"
  }
  return $chain
}

# the release's fill comes out, to be put back after routing wherever no new cell took its sites
set fill_record [open $::env(RESULTS_DIR)/trim_fill.txt w]
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    puts $fill_record [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
close $fill_record
utl::info FLW 56 "$fill_count fill cells taken out"

# added delay buffers, each in front of its trunk's head, placed beside it and legalized into free sites
set added {}
set serial [dict create]
foreach row $trim_adds {
  lassign $row partition master
  lassign [trunk_cells $partition] head next
  set number [expr {[dict exists $serial $partition] ? [dict get $serial $partition] : 0}]
  dict set serial $partition [expr {$number + 1}]
  lassign [$head getLocation] x y
  set name ${partition}_trunk_trim_$number
  set kept [$next isDoNotTouch]
  set next_net [[$next findITerm A] getNet]
  set net_kept [$next_net isDoNotTouch]
  $next setDoNotTouch 0
  $next_net setDoNotTouch 0
  set buffer [insert_buffer -buffer_cell $master -load_pins [sta::find_pin [$next getName]/A] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + 2160}]]] -buffer_name $name -net_name $name]
  set inst [$block findInst [get_full_name $buffer]]
  $next setDoNotTouch $kept
  $next_net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  lappend added $inst
  puts $changes "add $name $master after [$head getName]"
}

set touched [dict create]
if {[llength $added]} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
    }
  }
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -start_incremental
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $added {
    lassign [$inst getLocation] x y
    puts $changes [format "place %s %.3f %.3f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $changes "route $name"
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/trim_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
check_placement -verbose
utl::info FLW 57 "[llength $added] delay buffers added, [dict size $touched] nets routed again"
close $changes
set report [open $::env(RESULTS_DIR)/trim_nets.txt w]
puts $report [join [lsort [dict keys $touched]] \n]
close $report
orfs_write_db $::env(RESULTS_DIR)/trim_1_route.odb
