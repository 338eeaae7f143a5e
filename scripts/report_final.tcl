define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
foreach sdc $::env(SIGNOFF_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# slack at each corner, on the extracted wires of each
foreach corner $::env(CORNERS) {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  set setup_tns [sta::total_negative_slack -max -corner $corner]
  set hold_tns [sta::total_negative_slack -min -corner $corner]
  puts [format "%-5s setup wns %7.1f tns %9.1f  hold wns %7.1f tns %9.1f" $corner $setup $setup_tns $hold $hold_tns]
}

# the clock: mean arrival at the registers, their spread, and the memories against the mean
foreach corner $::env(CORNERS) {
  set mean [mean_clock_arrival core_clk $corner]
  set times {}
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
    if {[regexp {core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      lappend times [list [expr {($early + $late) / 2}] [string match fakeram* $cell]]
    }
  }
  set registers [lmap entry $times { if {[lindex $entry 1]} continue; lindex $entry 0 }]
  set memories [lmap entry $times { if {![lindex $entry 1]} continue; expr {[lindex $entry 0] - $mean} }]
  puts [format "%-5s clock mean %.1f, registers %.1f to %.1f, memories %s" $corner $mean \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
    [expr {[llength $memories] ? [format "%+.1f to %+.1f" [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories]] : "none"}]]
}

# hold buffers against the cell area, fill and taps left out
set cells 0.0
set hold 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cells [expr {$cells + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold [expr {$hold + $area}]
  }
}
puts [format "cell area %.1f um2, hold buffers %.1f um2 (%.1f%%)" $cells $hold [expr {100 * $hold / $cells}]]
