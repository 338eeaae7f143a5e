# the routed ECO timed on its extraction with the layout's constraints, then the release's fill put back wherever no new
# cell took its sites, and the gaps around the new cells filled anew
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_2_route.odb eco_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]

set added {}
foreach inst [$block getInsts] {
  if {[string match eco_ipv6_* [$inst getName]]} {
    lappend added $inst
    foreach supply {VDD VSS} {
      set iterm [$inst findITerm $supply]
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply} {
        utl::error FLW 36 "[$inst getName] has its $supply pin off the $supply net"
      }
    }
  }
}

source $::env(FLOW_DIR)/final_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_2_route.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# the new logic's endpoint and the design's worst paths at each corner
set endpoint [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" -of_objects \
  [get_nets -of_objects [get_pins eco_ipv6_exception_2/Y]]] -filter "direction == input && name == D"]
foreach corner $::env(CORNERS) {
  utl::info FLW 37 [format "%s: setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
utl::info FLW 40 [format "ECO endpoint %s: setup %.1f ps, hold %.1f ps over the corners" [get_full_name $endpoint] \
  [get_property $endpoint slack_max] [get_property $endpoint slack_min]]
report_checks -path_delay max -through [get_pins eco_ipv6_exception_2/Y] -format full_clock_expanded -digits 1
report_checks -path_delay min -through [get_pins eco_ipv6_exception_2/Y] -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# a release fill cell goes back where it overlaps no new cell
set boxes {}
foreach inst $added {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fill_in [open $::env(RESULTS_DIR)/eco_fill.txt]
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
set report [open $::env(RESULTS_DIR)/eco_fill_removed.txt w]
puts $report [join $left_out \n]
close $report
utl::info FLW 38 "$restored release fill cells put back, [llength $left_out] left out under new cells"

filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
check_placement -verbose
set new_fill 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    incr new_fill
  }
}
utl::info FLW 39 "$new_fill fill cells added around the new cells"

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/eco_0_start.sdc $::env(RESULTS_DIR)/5_route.sdc
