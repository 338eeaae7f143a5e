# the trimmed top's release fill put back wherever no added cell took its sites, and the gaps around the added cells
# filled anew, for the flow's finishing stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design trim_2_hold.odb trim_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]

set added {}
foreach inst [$block getInsts] {
  if {[string match *_trunk_trim_* [$inst getName]] || [string match trim_hold_* [$inst getName]]} {
    lappend added $inst
  }
}
global_connect
foreach inst $added {
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply} {
      utl::error FLW 70 "[$inst getName] has its $supply pin off the $supply net"
    }
  }
}

set boxes {}
foreach inst $added {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fill_in [open $::env(RESULTS_DIR)/trim_fill.txt]
set restored 0
set left_out {}
while {[gets $fill_in line] >= 0} {
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set overlap 0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $bx0 < $x_max && $y < $by1 && $by0 < $y_max} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend left_out $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  incr restored
}
close $fill_in
global_connect
set report [open $::env(RESULTS_DIR)/trim_fill_removed.txt w]
puts $report [join $left_out \n]
close $report
utl::info FLW 71 "[llength $added] added cells, $restored release fill cells put back, [llength $left_out] left out under them"

filler_placement -prefix TRIM_FILLER_ $::env(FILL_CELLS)
check_placement -verbose
set new_fill 0
foreach inst [$block getInsts] {
  if {[string match TRIM_FILLER_* [$inst getName]]} {
    incr new_fill
  }
}
utl::info FLW 72 "$new_fill fill cells added around the added cells"

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/trim_0_start.sdc $::env(RESULTS_DIR)/5_route.sdc
