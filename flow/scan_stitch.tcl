set block [ord::get_db_block]

# the single signal input of a buffer, inverter or clock gate
proc cell_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SE ENA}} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  while {[set net [$iterm getNet]] ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "" || [set iterm [cell_input [$driver getInst]]] eq ""} {
      return ""
    }
  }
  return ""
}

proc is_buffer {inst} {
  string match {BUFx*} [[$inst getMaster] getName]
}

# the net that a scan input port reaches behind the port buffers
proc chain_head {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  while {[llength [set loads [$net getITerms]]] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# the pin that feeds a scan output port, in front of the port buffers
proc chain_tail {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set sink $bterm
  set driver [driver_of [$bterm getNet]]
  while {$driver ne "" && [is_buffer [$driver getInst]]} {
    set sink [[$driver getInst] findITerm A]
    set driver [driver_of [$sink getNet]]
  }
  return $sink
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}

# chains of each domain, as named in the configuration
set chains [dict create]
foreach {index clock} [split [join $::env(SCAN_CHAINS) :] :] {
  dict lappend chains $clock $index
}
foreach domain [dict keys $domains] {
  if {![dict exists $chains $domain]} {
    utl::error FLW 4 "[llength [dict get $domains $domain]] scan flops on clock '$domain' have no chain"
  }
}

# by location: a serpentine over bands of rows, cut into equal chains
set band [ord::microns_to_dbu 4.32]
dict for {clock indexes} $chains {
  set ranked {}
  foreach inst [dict get $domains $clock] {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    lappend ranked [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] { lindex $entry 2 }]
  set count [llength $indexes]
  set length [expr {([llength $flops] + $count - 1) / $count}]

  foreach index $indexes {
    set chain [lrange $flops 0 $length-1]
    set flops [lrange $flops $length end]

    # the chain ends at whichever of its two ends lies nearer its scan output pin
    set pin [lindex [[lindex [[$block findBTerm scan_out\[$index\]] getBPins] 0] getBoxes] 0]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set reach {}
    foreach inst [list [lindex $chain 0] [lindex $chain end]] {
      lassign [center $inst] x y
      lappend reach [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }
    if {[lindex $reach 0] < [lindex $reach 1]} {
      set chain [lreverse $chain]
    }

    # a synchronizer's first stage may feed nothing but its second, so no chain ends on one
    if {[string match *first_stage* [[lindex $chain end] getName]]} {
      set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
    }

    set previous [chain_head scan_in\[$index\]]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_[$inst getName]"]
      }
      set previous [$output getNet]
    }

    set sink [chain_tail scan_out\[$index\]]
    set old [$sink getNet]
    $sink disconnect
    $sink connect $previous
    set tie [driver_of $old]
    if {$tie ne "" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $old
    }
    utl::info FLW 5 "chain $index on $clock: [llength $chain] flops"
  }
}

# shift enable tree: the buffers that placement left on the scan_en net come out, and a tree by quadrants goes in
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# items {object x y} cut in halves across their wider span until each part holds at most size
proc clusters {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  concat [clusters [lrange $sorted 0 $half-1] $size] [clusters [lrange $sorted $half end] $size]
}

# one level of the tree: a buffer at the middle of each cluster drives it, and the buffers' inputs are the next level's items
proc buffer_level {items size cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set next {}
  foreach cluster [clusters $items $size] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $cluster { lindex $item 1 }]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $cluster { lindex $item 2 }]] / [llength $cluster]}]
    set name "scan_en_tree_[incr ::scan_tree_count]"
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $output
    foreach item $cluster {
      [lindex $item 0] connect $output
    }
    lappend next [list [$buffer findITerm A] $x $y]
  }
  return $next
}

# leaves of 24 pins, branches of 8, one strong buffer at the root
proc grow_tree {root sinks} {
  set items [lmap sink $sinks { list $sink {*}[pin_center $sink] }]
  set items [buffer_level $items 24 BUFx4f_ASAP7_75t_L]
  while {[llength $items] > 8} {
    set items [buffer_level $items 8 BUFx6f_ASAP7_75t_L]
  }
  set items [buffer_level $items 8 BUFx12f_ASAP7_75t_L]
  [lindex $items 0 0] connect $root
}

set root [[$block findBTerm scan_en] getNet]
set sinks {}
set inverted {}
set drivers {}
set pending [list $root 0]
while {[llength $pending]} {
  set pending [lassign $pending net parity]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      lappend drivers $inst
      lappend pending [[$inst findITerm Y] getNet] [expr {[string match *INV* $master] ? !$parity : $parity}]
    } elseif {$parity} {
      lappend inverted $iterm
    } else {
      lappend sinks $iterm
    }
  }
}
foreach sink [concat $sinks $inverted] {
  $sink disconnect
}
foreach driver $drivers {
  set output [[$driver findITerm Y] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $output
}
set ::scan_tree_count 0
grow_tree $root $sinks

# logic that reads the enable inverted keeps one inverter of its own
if {[llength $inverted]} {
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] scan_en_inverted]
  set location [pin_center [lindex $inverted 0]]
  $inverter setLocation {*}$location
  $inverter setPlacementStatus PLACED
  set output [odb::dbNet_create $block scan_en_inverted]
  [$inverter findITerm A] connect $root
  [$inverter findITerm Y] connect $output
  foreach sink $inverted {
    $sink connect $output
  }
}
global_connect
utl::info FLW 6 "scan_en: [llength $drivers] buffers and inverters of placement replaced by a tree of $::scan_tree_count buffers for [llength $sinks] pins, [llength $inverted] inverted"
