set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set centre [expr {$width / 2}]

# ports in bus order, whole names first
proc ports {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        regexp {\[(\d+)\]$} $name -> bit
        lappend found [list [expr {[info exists bit] ? $bit : -1}] $name]
        unset -nocomplain bit
      }
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# evenly spaced along one edge, from one coordinate to another
proc spread {names side from to} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {double($to - $from) / $count}]
  set layer [expr {$side in {north south} ? "M5" : "M4"}]
  set i 0
  foreach name $names {
    set along [expr {$from + ($i + 0.5) * $step}]
    switch $side {
      north { set location [list $along $height] }
      south { set location [list $along 0] }
      east { set location [list $width $along] }
      west { set location [list 0 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr i
  }
}

switch $::env(DESIGN_NAME) {
  lane {
    spread [ports {in_valid in_first in_ready in_data*}] north 2 [expr {$width - 2}]
    set egress [ports {out_valid out_ready out_result* out_data*}]
    set half [expr {[llength $egress] / 2}]
    spread [lrange $egress 0 $half-1] south 2 [expr {$centre - 1}]
    spread [lrange $egress $half end] south [expr {$centre + 1}] [expr {$width - 2}]
    spread [ports {core_clk}] south [expr {$centre - 1}] [expr {$centre + 1}]
    spread [ports {rreq_* rrsp_*}] east 8 58
    spread [ports {cfg_* core_rst_n scan_en test_mode scan_in* scan_out*}] east 62 150
  }
  route {
    spread [ports {cfg_* core_rst_n}] south 2 30
    spread [ports {req_*}] south 30 [expr {$centre - 1}]
    spread [ports {core_clk}] south [expr {$centre - 1}] [expr {$centre + 1}]
    spread [ports {rsp_*}] south [expr {$centre + 1}] [expr {$width - 30}]
    spread [ports {scan_en test_mode scan_in* scan_out*}] south [expr {$width - 30}] [expr {$width - 2}]
  }
  paddlefish {
    source $::env(FLOW_DIR)/paddlefish/row.tcl
    foreach i {0 1 2 3} {
      lassign $row(lane$i) x0 x1
      spread [ports [list in${i}_valid in${i}_first in${i}_ready in${i}_data*]] north $x0 $x1
      spread [ports [list out${i}_valid out${i}_ready out${i}_result* out${i}_data*]] south $x0 $x1
    }
    spread [ports {core_clk}] south [expr {$centre - 1}] [expr {$centre + 1}]
    spread [ports {core_rst_n}] south [expr {$centre + 1}] [expr {$centre + 3}]
    spread [ports {fabric_clk fabric_rst_n ahb_*}] west 10 [expr {$height - 10}]
    spread [ports {scan_en test_mode scan_in* scan_out*}] east 1.5 [expr {$row_y - 1.5}]
  }
}
