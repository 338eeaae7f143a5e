# the routed hold ECO of the top, run again after the clock trim: the trim moves each partition and the top's trimmed
# branch against the rest, and the registers whose hold that shortens get delay cells at their D pins, as the top's own
# hold ECO gives them; the cells take free sites and only their nets are routed again
source $::env(SCRIPTS_DIR)/load.tcl
load_design trim_1_route.odb trim_0_start.sdc
source $::env(FLOW_DIR)/final_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/trim_2_hold.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# the flow's constraints in the functional mode that sign-off times; the layout's written copy leaves out the derates
# and board drivers, and the ports' budgets count from the built tree only where the tree is declared built
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# flat timing on sign-off's extraction read the chip's ingress paths up to 11.8 ps tighter on hold at FF than this view
# (in3_valid, run 022), from the flat reference register and the two extractions: the ECO alone holds them 12 ps inside
# their budget, which touches only the few ingress bits that come near it
set_input_delay {*}$core -min -12 [get_ports {in?_valid in?_first in?_data*}]
# sign-off's own extraction read the top's hold up to 3.6 ps shorter than this one, on the top's own registers, on
# layouts that the ECO had left at +1.6 and +3.4 ps (run 021): the ECO aims 6 ps inside the flow's view, whose chip ports
# already hold the flat margins
set margin 6.0

set short {}
foreach pin [all_registers -data_pins] {
  set hold [get_property $pin slack_min]
  if {$hold ne "" && $hold < $margin} {
    lappend short $pin
  }
}
utl::info FLW 60 "[llength $short] register inputs short of hold, worst [format %.1f [sta::worst_slack -min]] ps"
# more than a few hundred short inputs is a repair gone wrong before routing, not work for an ECO
if {[llength $short] > 400} {
  utl::error FLW 63 "[llength $short] register inputs short of hold: too many for the hold ECO"
}

# delay cells with their delay at FF and SS (ps), smallest first; a cell goes in only where the setup slack at SS
# keeps the margin after it
set cells {HB1xp67_ASAP7_75t_R 10 22 HB2xp67_ASAP7_75t_R 20 45 HB3xp67_ASAP7_75t_R 27 60 HB4xp67_ASAP7_75t_R 35 80}
set block [ord::get_db_block]
set added {}
foreach pin $short {
  for {set step 0} {$step < 4} {incr step} {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold >= $margin} break
    set chosen ""
    foreach {cell fast slow} $cells {
      if {$setup - $slow < $margin} break
      set chosen $cell
      if {$hold + $fast >= $margin} break
    }
    if {$chosen eq ""} break
    set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
    set name trim_hold_[llength $added]
    set buffer [insert_buffer -buffer_cell $chosen -load_pins $pin \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name $name -net_name ${name}_net]
    lappend added [$block findInst [get_full_name $buffer]]
  }
  utl::info FLW 61 "[get_full_name $pin]: hold [format %.1f [get_property $pin slack_min]] ps, setup\
    [format %.1f [get_property $pin slack_max]] ps"
}

# only the new cells move; their nets lose their wires and are routed anew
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
  set nets {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/trim_hold_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
utl::info FLW 62 "[llength $added] delay cells; hold [format %.1f [sta::worst_slack -min]] ps, setup\
  [format %.1f [sta::worst_slack -max]] ps in the flow's view"
unset_case_analysis [get_ports {scan_en test_mode}]
set record [open $::env(RESULTS_DIR)/trim_hold.txt w]
puts $record "# written by flow/balance/hold.tcl"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $record [format "add %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y]]
}
if {[llength $added]} {
  dict for {name net} $nets {
    puts $record "route $name"
  }
}
close $record
orfs_write_db $::env(RESULTS_DIR)/trim_2_hold.odb
