define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
set stage $::env(TREE_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
foreach sdc $::env(SIGNOFF_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set spef $::env(RESULTS_DIR)/[string map {6_report 6_final} $stage].spef
if {[file exists $spef] && [string match 6_* $stage]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

# nominal arrival of the clock's rising edge at a pin, midway between early and late
proc arrival {corner pin} {
  with_output_to_variable text { report_arrival -scene $corner -digits 2 $pin }
  if {![regexp {core_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# the part of the tree a cell belongs to, by the name the flow gave it
proc part {name} {
  foreach {pattern label} {clock_root_buffer* root clock_delay_buffer_* root-delay *_trunk_delay_* trunk-delay
    *_trunk_* trunk held_clock_buffer_* memory-tap *u_icg clock-gate clkbuf_* register-tree} {
    if {[string match $pattern $name]} {
      return $label
    }
  }
  return other
}

proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [ord::dbu_to_microns [$wire getLength]]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] - x y
    lappend xs $x
    lappend ys $y
  }
  ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# walk the core clock from its port through buffers and inverters; a stage is a cell and the net it drives, timed
# from its input to the inputs it drives
set block [ord::get_db_block]
set front [list [list [[$block findBTerm core_clk] getNet] 0]]
set stages {}
while {[llength $front]} {
  set front [lassign $front entry]
  lassign $entry net depth
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set out [$inst findITerm Y]
      set input [sta::find_pin [$inst getName]/A]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set out [$inst findITerm GCLK]
      set input [sta::find_pin [$inst getName]/CLK]
    } else {
      continue
    }
    set out_net [$out getNet]
    if {$out_net eq "NULL"} continue
    set next {}
    foreach load [$out_net getITerms] {
      if {[$load isInputSignal]} {
        lappend next [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    set delays {}
    foreach corner $::env(CORNERS) {
      set start [arrival $corner $input]
      set ends [lmap pin $next { arrival $corner $pin }]
      set ends [lsearch -all -inline -not $ends ""]
      if {$start eq "" || ![llength $ends]} {
        set delays {}
        break
      }
      lappend delays [expr {[tcl::mathop::+ {*}$ends] / [llength $ends] - $start}]
    }
    if {[llength $delays]} {
      lappend stages [list [part [$inst getName]] $depth $master [llength $next] [net_length $out_net] {*}$delays]
    }
    lappend front [list $out_net [expr {$depth + 1}]]
  }
}

# per part and depth: cells, their masters, fanout, wire length and stage delay at each corner with its gain
puts [format "%-14s %5s %5s %-40s %7s %8s %8s %8s %6s" part depth cells masters fanout wire_um slow_ps fast_ps gain]
set groups {}
foreach entry $stages {
  dict lappend groups [lrange $entry 0 1] $entry
}
foreach key [lsort -index 1 -integer [lsort -index 0 [dict keys $groups]]] {
  set entries [dict get $groups $key]
  set count [llength $entries]
  set masters {}
  foreach entry $entries {
    set name [regsub {_ASAP7_75t_} [lindex $entry 2] _]
    dict incr masters $name
  }
  set mix [join [lmap {name number} $masters { list $number $name }] ", "]
  set mean {}
  foreach index {3 4 5 6} {
    lappend mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry $index }]] / $count}]
  }
  lassign $mean fanout wire slow fast
  puts [format "%-14s %5d %5d %-40s %7.1f %8.1f %8.1f %8.1f %6.2f" {*}$key $count [string range $mix 0 39] $fanout \
    $wire $slow $fast [expr {$fast > 0 ? $slow / $fast : 0}]]
}
