set failures 0

proc report {ok name detail} {
  puts [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc set_in_environment {name} {
  expr {[info exists ::env($name)] && [string trim $::env($name)] ne ""}
}

proc ps {value} {
  set text [format %.2f $value]
  if {$text eq "-0.00"} {
    set text 0.00
  }
  return $text
}

proc find_row {rows args} {
  foreach row $rows {
    set match 1
    foreach {key value} $args {
      if {[dict get $row $key] ne $value} {
        set match 0
      }
    }
    if {$match} {
      return $row
    }
  }
  return ""
}

proc read_table {path} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set header [split [lindex $lines 0] ,]
  lmap line [lrange $lines 1 end] {
    set row {}
    foreach key $header value [split $line ,] {
      dict set row $key $value
    }
    set row
  }
}

# the summary of the corners' tables, when run outside the timer with SUMMARY_CORNERS set
if {[info exists ::env(SUMMARY_CORNERS)]} {
  set out $::env(OUT)
  set corners $::env(SUMMARY_CORNERS)
  set views {derated nominal}
  set columns [concat {*}[lmap corner $corners { lmap view $views { list $corner $view } }]]
  foreach corner $corners {
    set verdict ""
    foreach file [list offsets_$corner.log offsets_$corner.csv reference_$corner.csv window_$corner.csv] {
      if {![file readable $out/$file]} {
        report 0 "summary $corner" "$out/$file is missing"
      }
    }
    if {[file readable $out/offsets_$corner.log]} {
      set handle [open $out/offsets_$corner.log]
      regexp -line "^clock-offsets $corner: (.*)$" [read $handle] -> verdict
      close $handle
      report [expr {$verdict eq "complete"}] "session $corner" [expr {$verdict eq "" ? "no verdict in the log" : $verdict}]
    }
    set tables($corner) {}
    set references($corner) {}
    set windows($corner) {}
    if {$verdict ne "complete"} continue
    set tables($corner) [read_table $out/offsets_$corner.csv]
    set references($corner) [read_table $out/reference_$corner.csv]
    set windows($corner) [read_table $out/window_$corner.csv]
  }

  set text [open $out/offsets.txt w]
  puts $text "Clock arrival of each register group against the flat mean of the core_clk registers (SRAMs left out),"
  puts $text "midway between early and late, in ps; nominal has every timing derate at 1.0."
  puts $text ""
  puts $text [format "%-14s %7s  %s" group count [join [lmap column $columns { format %11s [join $column " "] }] " "]]
  set groups {}
  foreach corner $corners {
    foreach row $tables($corner) {
      if {[dict get $row group] ni $groups} {
        lappend groups [dict get $row group]
      }
    }
  }
  foreach group $groups {
    set counts {}
    set cells {}
    foreach column $columns {
      lassign $column corner view
      set row [find_row $tables($corner) group $group]
      if {$row eq "" || [dict get $row ${view}_offset_ps] eq ""} {
        set cell -
        if {$group eq "flat" && $row ne ""} {
          set cell [dict get $row ${view}_mean_ps]
        }
        lappend cells [format %11s $cell]
        if {$group ne "flat"} {
          report 0 "summary $corner" "no $view offset for $group"
        }
      } else {
        lappend cells [format %+11.1f [dict get $row ${view}_offset_ps]]
      }
      if {$row ne ""} {
        lappend counts [dict get $row count]
      }
    }
    puts $text [format "%-14s %7s  %s" $group [join [lsort -unique $counts] /] [join $cells " "]]
  }

  puts $text ""
  puts $text "Reference pin of the port budgets (at_mean_arrival core_clk), early / late:"
  foreach corner $corners {
    foreach row $references($corner) {
      puts $text [format "  %-3s %-8s %-48s %7.1f / %7.1f, midway %+.1f from the flat mean" $corner [dict get $row view] \
        [dict get $row pin] [dict get $row early_ps] [dict get $row late_ps] [dict get $row offset_ps]]
    }
  }

  puts $text ""
  puts $text "out_ready window, worst slack in ps, setup / hold:"
  puts $text [format "%-12s %s" port [join [lmap column $columns { format %16s [join $column " "] }] " "]]
  set ports [lsort -unique [concat {*}[lmap corner $corners { lmap row $windows($corner) { dict get $row port } }]]]
  foreach port $ports {
    set cells {}
    foreach column $columns {
      lassign $column corner view
      set pair {}
      foreach check {setup hold} {
        set row [find_row $windows($corner) port $port view $view check $check]
        if {$row eq ""} {
          lappend pair -
          report 0 "summary $corner" "no $view $check slack for $port"
        } else {
          lappend pair [format %.1f [dict get $row slack_ps]]
        }
      }
      lappend cells [format %16s [join $pair " / "]]
    }
    puts $text [format "%-12s %s" $port [join $cells " "]]
  }
  close $text

  set handle [open $out/offsets.txt]
  puts -nonewline [read $handle]
  close $handle
  puts "clock-offsets summary: [expr {$::failures ? "FAIL, $::failures failed" : "complete"}]"
  exit [expr {$::failures ? 1 : 0}]
}

proc finish {} {
  puts "clock-offsets $::corner: [expr {$::failures ? "FAIL, $::failures failed" : "complete"}]"
  exit [expr {$::failures ? 1 : 0}]
}

# inputs, each named by the environment and checked before anything is read
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
foreach name {MODE CORNER TOP NETLISTS LIBS SDC SPEF_TOP PARTITIONS CLOCK OUT} {
  if {![set_in_environment $name]} {
    report 0 input "$name is not set"
  }
}
if {$failures} {
  finish
}
set corner $::env(CORNER)
if {$::env(MODE) ne "func"} {
  report 0 input "mode $::env(MODE): the table is drawn in the functional mode only"
}
set files [concat $::env(LIBS) $::env(NETLISTS) $::env(SDC) [list $::env(SPEF_TOP)]]
foreach module $::env(PARTITIONS) {
  if {![set_in_environment SPEF_$module]} {
    report 0 input "partition $module has no SPEF: SPEF_$module is not set"
    continue
  }
  lappend files $::env(SPEF_$module)
}
foreach path $files {
  if {![file readable $path]} {
    report 0 input "$path is missing"
  }
}
if {$failures} {
  finish
}
set clock_name $::env(CLOCK)
set out $::env(OUT)
file mkdir $out
foreach table {offsets reference window} {
  file delete $out/${table}_$corner.csv
}

# netlists of every level, linked at the top
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)
report [expr {abs([sta::time_sta_ui 1e-12] - 1.0) < 1e-6}] input [format "time unit %.3f ps" [sta::time_sta_ui 1e-12]]

# parasitics: the top's, then each partition's at every instance of it
if {[catch {read_spef $::env(SPEF_TOP)} error]} {
  report 0 input "$::env(SPEF_TOP): $error"
  finish
}
set instances {}
foreach module $::env(PARTITIONS) {
  set copies [get_cells -filter "ref_name == $module" *]
  if {![llength $copies]} {
    report 0 input "partition $module has no instance in $::env(TOP)"
  }
  foreach copy $copies {
    if {[catch {read_spef -path [get_full_name $copy] $::env(SPEF_$module)} error]} {
      report 0 input "$::env(SPEF_$module): $error"
      finish
    }
    lappend instances [get_full_name $copy]
  }
}
if {$failures} {
  finish
}

# every driver with loads must have its wires
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
report [expr {![llength $missing]}] parasitics \
  "[llength $missing] loaded drivers without full parasitics[expr {[llength $missing] ? ", such as [join [lrange $missing 0 2] {, }]" : ""}]"
if {$failures} {
  finish
}

# constraints of the functional mode; the port budgets take their reference pin here, from the derated tree
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set chosen [array names ::clock_arrival::chosen "$clock_name,*"]
if {[llength $chosen] != 1} {
  report 0 reference "at_mean_arrival $clock_name chose [llength $chosen] reference pins while the constraints were read"
  finish
}
set reference $::clock_arrival::chosen([lindex $chosen 0])
set reference_name [get_full_name $reference]

proc level {pin} {
  set owner [lindex [split [get_full_name $pin] /] 0]
  expr {$owner in $::instances ? $owner : "top"}
}

proc register_group {pin} {
  set level [level $pin]
  if {$level ne "top"} {
    return $level
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[regexp {^g_port\[\d+\]\.u_ingress\.} $name] || [regexp -nocase {ingress} $name]} {
    return "top ingress"
  }
  if {[regexp {^g_port\[\d+\]\.u_egress\.} $name]} {
    return "top egress"
  }
  return "top other"
}

set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
set memory_pins [lmap memory $memories { get_pins [get_full_name $memory]/clk }]
set memory_names [lmap pin $memory_pins { get_full_name $pin }]
set groups [concat {{top ingress} {top egress} {top other}} $instances [lmap instance $instances { list $instance sram }]]
foreach pin $memory_pins {
  if {[level $pin] eq "top" && "top sram" ni $groups} {
    lappend groups "top sram"
  }
}

# every register's arrival as at_mean_arrival takes it, grouped by place; the memories from the same midway reading
proc survey {view} {
  lassign [::clock_arrival::measure $::clock_name] name pins means
  if {[dict size $means] != 1} {
    report 0 "survey $view" "$::clock_name has arrivals at [dict size $means] corners, where one was loaded"
    finish
  }
  set session_corner [lindex $means 0]
  dict set ::proc_mean $view [sta::time_sta_ui [lindex $means 1]]
  dict set ::proc_count $view [dict size $pins]
  set arrivals {}
  set flat {}
  set counted_memories 0
  dict for {pin corners} $pins {
    if {[get_full_name $pin] in $::memory_names} {
      incr counted_memories
      continue
    }
    set time [sta::time_sta_ui [dict get $corners $session_corner]]
    dict set ::midway $view [get_full_name $pin] $time
    dict lappend arrivals [register_group $pin] $time
    lappend flat $time
  }
  dict set ::proc_memories $view $counted_memories
  set unclocked {}
  foreach pin $::memory_pins {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    set found {}
    if {$edge ne ""} {
      set found [::clock_arrival::at_vertex $vertex $edge]
    }
    if {![dict exists $found $::clock_name $session_corner]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict lappend arrivals "[level $pin] sram" [sta::time_sta_ui [dict get $found $::clock_name $session_corner]]
  }
  report [expr {![llength $unclocked]}] "memories $view" \
    "[llength $::memory_pins] SRAM clock pins, [llength $unclocked] without an arrival[expr {[llength $unclocked] ? ", such as [lindex $unclocked 0]" : ""}]"

  if {![llength $flat]} {
    report 0 "groups $view" "no register of $::clock_name has a clock arrival"
    finish
  }
  set flat_mean [expr {[tcl::mathop::+ {*}$flat] / [llength $flat]}]
  dict set ::stats $view flat [list [llength $flat] $flat_mean [tcl::mathfunc::min {*}$flat] [tcl::mathfunc::max {*}$flat] ""]
  set empty {}
  foreach group $::groups {
    if {![dict exists $arrivals $group]} {
      lappend empty $group
      continue
    }
    set times [dict get $arrivals $group]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set ::stats $view $group [list [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {$mean - $flat_mean}]]
  }
  report [expr {![llength $empty]}] "groups $view" \
    "[llength $flat] registers in [llength $::groups] groups[expr {[llength $empty] ? ", empty: [join $empty {, }]" : ""}]"
}

proc reference_arrival {view} {
  set early [get_property $::reference arrival_min_rise]
  set late [get_property $::reference arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    report 0 "reference $view" "$::reference_name has no clock arrival"
    finish
  }
  dict set ::reference_times $view [list $early $late]
}

# worst setup and hold path from each out_ready port, with the capture clock, the launch at the reference pin and the
# data path between them
proc window {view} {
  set ports [lsort [lmap port [get_ports -quiet out*_ready] { get_full_name $port }]]
  if {![llength $ports]} {
    report 0 "window $view" "no out_ready port"
    return
  }
  lassign [dict get $::reference_times $view] early late
  set untimed {}
  foreach port $ports {
    foreach {side check launch} [list max setup $late min hold $early] {
      set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        lappend untimed "$port $check"
        continue
      }
      set start [sta::time_sta_ui [[[$path path] start_path] arrival]]
      set arrival [sta::time_sta_ui [$path data_arrival_time]]
      dict set ::windows $view $port $check [list [get_property $path slack] [sta::time_sta_ui [$path target_clk_delay]] \
        $launch [expr {$start - $launch}] [expr {$arrival - $start}] [get_full_name [get_property $path endpoint]]]
    }
  }
  report [expr {![llength $untimed]}] "window $view" \
    "[llength $ports] out_ready ports[expr {[llength $untimed] ? ", no timed path for [join $untimed {, }]" : ""}]"
}

# derated, the constraints as read
survey derated
reference_arrival derated
window derated

# the register nearest the constraints' own mean must be the one they chose; the flat mean here leaves the SRAMs out,
# which the constraints' mean does only where the memories are known as macros
proc nearest {mean} {
  set best ""
  dict for {name time} [dict get $::midway derated] {
    set gap [expr {abs($time - $mean)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $name]
    }
  }
  lindex $best 1
}
set nearest_to_constraints [nearest [dict get $proc_mean derated]]
report [expr {$nearest_to_constraints eq $reference_name}] reference \
  "$reference_name chosen, $nearest_to_constraints nearest the mean of the [dict get $proc_count derated] clock pins the constraints count"
if {[dict get $proc_memories derated]} {
  puts "the constraints' mean counts [dict get $proc_memories derated] SRAM clock pins among its [dict get $proc_count derated];\
    the register nearest the flat mean without them is [nearest [lindex [dict get $stats derated flat] 1]]"
}

# nominal, every derate of the constraints at 1.0, the fakerams' included
foreach side {early late} {
  set_timing_derate -$side -cell_delay 1.0
  set_timing_derate -$side -net_delay 1.0
  set_timing_derate -$side -cell_delay 1.0 [get_lib_cells */fakeram*]
}
survey nominal
reference_arrival nominal
window nominal

set views {derated nominal}
set table [open $out/offsets_$corner.csv w]
puts $table "group,count,[join [lmap view $views { join [lmap figure {mean offset min max} { list ${view}_${figure}_ps }] , }] ,]"
foreach group [concat flat $groups] {
  if {![dict exists $stats derated $group] || ![dict exists $stats nominal $group]} continue
  set row [list $group [lindex [dict get $stats derated $group] 0]]
  foreach view $views {
    lassign [dict get $stats $view $group] count mean least most offset
    if {$offset ne ""} {
      set offset [ps $offset]
    }
    lappend row [ps $mean] $offset [ps $least] [ps $most]
  }
  puts $table [join $row ,]
}
close $table

set table [open $out/reference_$corner.csv w]
puts $table "view,pin,early_ps,late_ps,midway_ps,constraints_mean_ps,constraints_pins,flat_mean_ps,offset_ps"
foreach view $views {
  lassign [dict get $reference_times $view] early late
  set middle [expr {($early + $late) / 2}]
  set flat_mean [lindex [dict get $stats $view flat] 1]
  puts $table [join [list $view $reference_name [ps $early] [ps $late] [ps $middle] [ps [dict get $proc_mean $view]] \
    [dict get $proc_count $view] [ps $flat_mean] [ps [expr {$middle - $flat_mean}]]] ,]
}
close $table

set table [open $out/window_$corner.csv w]
puts $table "port,view,check,slack_ps,capture_clock_ps,launch_reference_ps,input_delay_ps,data_path_ps,endpoint"
foreach view $views {
  if {![dict exists $windows $view]} continue
  dict for {port checks} [dict get $windows $view] {
    dict for {check figures} $checks {
      lassign $figures slack capture launch delay data endpoint
      puts $table [join [list $port $view $check [ps $slack] [ps $capture] [ps $launch] [ps $delay] [ps $data] $endpoint] ,]
    }
  }
}
close $table

# the figures in the log as well
foreach name [list offsets_$corner reference_$corner window_$corner] {
  set handle [open $out/$name.csv]
  puts "$name.csv:\n[read $handle]"
  close $handle
}

finish
