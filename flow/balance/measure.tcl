# the clock trim's measurements, at one corner, flat over both levels on sign-off's extraction: each register group's
# mean and late spread, and what each move of the plan does to the clock arrival of the groups; the moves are a
# threshold-voltage swap of a trunk cell or of a cell of the top's tree that clocks one top group alone, and a delay
# buffer added at a trunk's head, whose delay is read off the trunks' own delay buffers
set failures 0
proc report {ok name detail} {
  puts [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}
proc finish {} {
  puts "trim-measure $::corner: [expr {$::failures ? "FAIL, $::failures failed" : "complete"}]"
  exit [expr {$::failures ? 1 : 0}]
}
set corner ""
foreach name {CORNER TOP NETLISTS LIBS SDC SPEF_TOP PARTITIONS CLOCK OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    report 0 input "$name is not set"
  }
}
if {$failures} {
  finish
}
set corner $::env(CORNER)
set clock_name $::env(CLOCK)
set out $::env(OUT)
file mkdir $out
foreach path [concat $::env(LIBS) $::env(NETLISTS) $::env(SDC) [list $::env(SPEF_TOP)]] {
  if {![file readable $path]} {
    report 0 input "$path is missing"
  }
}
if {$failures} {
  finish
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)
read_spef $::env(SPEF_TOP)
set instances {}
foreach module $::env(PARTITIONS) {
  set copies [get_cells -filter "ref_name == $module" *]
  if {![llength $copies] || ![info exists ::env(SPEF_$module)] || ![file readable $::env(SPEF_$module)]} {
    report 0 input "partition $module: [llength $copies] instances, no readable SPEF_$module"
    finish
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(SPEF_$module)
    lappend instances [get_full_name $copy]
  }
}
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# the groups of the project's clock-offsets table
proc level {name} {
  set owner [lindex [split $name /] 0]
  expr {$owner in $::instances ? $owner : "top"}
}
proc group_of {name} {
  set level [level $name]
  if {$level ne "top"} {
    return $level
  }
  if {[regexp {^g_port\[\d+\]\.u_ingress\.} $name] || [regexp -nocase {ingress} $name]} {
    return "top ingress"
  }
  if {[regexp {^g_port\[\d+\]\.u_egress\.} $name]} {
    return "top egress"
  }
  return "top other"
}

# each group's mean arrival midway between early and late, as the offsets table takes it, and the late arrival's
# least and greatest over the group's registers and memories, as the clock-arrival check takes the skew
set found [::clock_arrival::sinks $clock_name]
if {[dict size $found] != 1} {
  report 0 sinks "[dict size $found] corners hold the sinks of $clock_name, where one was loaded"
  finish
}
set midway [lindex $found 1]
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
set memory_names [lmap memory $memories { get_full_name $memory }]
set late_pins {}
foreach pin [all_registers -clock_pins -clock $clock_name] {
  if {[get_full_name [get_cells -of_objects $pin]] in $memory_names} continue
  lappend late_pins $pin
}
foreach memory $memories {
  lappend late_pins [get_pins [get_full_name $memory]/clk]
}

proc survey {} {
  set sums {}
  dict for {pin time} $::midway {
    if {[get_full_name [get_cells -of_objects $pin]] in $::memory_names} continue
    dict lappend sums [group_of [get_full_name $pin]] $time
  }
  set spans {}
  foreach pin $::late_pins {
    set late [get_property $pin arrival_max_rise]
    if {$late eq ""} {
      report 0 survey "[get_full_name $pin] has no clock arrival"
      finish
    }
    set group [group_of [get_full_name $pin]]
    if {![dict exists $spans $group]} {
      dict set spans $group [list $late $late]
    }
    lassign [dict get $spans $group] low high
    dict set spans $group [list [expr {min($low, $late)}] [expr {max($high, $late)}]]
  }
  set rows {}
  dict for {group times} $sums {
    lassign [dict get $spans $group] low high
    lappend rows [list $group [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high]
  }
  return $rows
}
set table [open $out/groups_$corner.csv w]
puts $table "group,count,midway_mean_ps,late_min_ps,late_max_ps"
foreach row [survey] {
  lassign $row group count mean low high
  puts $table [format "%s,%d,%.3f,%.3f,%.3f" $group $count $mean $low $high]
}
close $table

# the tree's cells: each register's chain of drivers back to the clock port
proc driver_cell {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $driver]} {
    return ""
  }
  return [get_cells -of_objects $driver]
}
proc input_pin {cell} {
  foreach name {A CLK} {
    set pin [get_pins -quiet "[get_full_name $cell]/$name"]
    if {[llength $pin]} {
      return $pin
    }
  }
  return ""
}
set cones {}
dict for {pin time} $midway {
  set group [group_of [get_full_name $pin]]
  if {![string match top* $group] || [get_full_name [get_cells -of_objects $pin]] in $memory_names} continue
  set cell [driver_cell $pin]
  set depth 0
  while {$cell ne "" && $depth < 40} {
    set name [get_full_name $cell]
    set count [expr {[dict exists $cones $name $group] ? [dict get $cones $name $group] + 1 : 1}]
    dict set cones $name $group $count
    set input [input_pin $cell]
    set cell [expr {$input eq "" ? "" : [driver_cell $input]}]
    incr depth
  }
}

# each partition's trunk: the cells from its clock pin back to the buffer that the trunks and the top's tree share
set trunks {}
set shared ""
foreach instance $instances {
  set chain {}
  set cell [driver_cell [get_pins $instance/$clock_name]]
  while {$cell ne ""} {
    set input [input_pin $cell]
    set next [expr {$input eq "" ? "" : [driver_cell $input]}]
    if {$next eq ""} {
      set shared [get_full_name $cell]
      break
    }
    set chain [linsert $chain 0 [get_full_name $cell]]
    set cell $next
  }
  dict set trunks $instance $chain
}
report [expr {$shared ne "" && [dict size $trunks] == [llength $instances]}] trunks \
  "[dict size $trunks] trunks from $shared: [join [lmap {instance chain} $trunks { format "%s %d cells" $instance [llength $chain] }] {, }]"

# each trunk's stages as built: every cell's input and output arrival, late, and the partition pin's
set stage_table [open $out/stages_$corner.csv w]
puts $stage_table "partition,position,cell,master,input_ps,output_ps"
dict for {instance chain} $trunks {
  set position 0
  foreach name [concat [list $shared] $chain] {
    set cell [get_cells $name]
    puts $stage_table [format "%s,%d,%s,%s,%.3f,%.3f" $instance $position $name [get_property $cell ref_name] \
      [get_property [input_pin $cell] arrival_max_rise] [get_property [get_pins $name/Y] arrival_max_rise]]
    incr position
  }
  set pin [get_pins $instance/$clock_name]
  puts $stage_table [format "%s,%d,%s,pin,%.3f," $instance $position [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $stage_table

# a cell's threshold-voltage variants: the same cell in each of the three libraries
proc variants {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem vt]} {
    return {}
  }
  lmap other {L R SL} { if {$other eq $vt} continue; list $other ${stem}$other }
}

set moves [open $out/moves_$corner.csv w]
puts $moves "kind,target,cell,from,to,delta_ps"
proc record {kind target cell from to delta} {
  puts $::moves [format "%s,%s,%s,%s,%s,%.3f" $kind $target $cell $from $to $delta]
}

# trunk swaps, each undone after its reading at the partition's clock pin
dict for {instance chain} $trunks {
  set pin [get_pins $instance/$clock_name]
  set before [get_property $pin arrival_max_rise]
  foreach name $chain {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    foreach variant [variants $master] {
      lassign $variant vt other
      replace_cell $cell $other
      record swap $instance $name $master $other [expr {[get_property $pin arrival_max_rise] - $before}]
      replace_cell $cell $master
    }
  }
}

# a delay buffer added at a trunk's head takes the delay of a delay buffer inside a chain of them, from the input of
# one to the next, in each variant
set stages {}
dict for {instance chain} $trunks {
  foreach name [lrange $chain 0 end-1] next [lrange $chain 1 end] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {$master ne [get_property [get_cells $next] ref_name] || ![string match BUFx4f_* $master]} continue
    set from [input_pin $cell]
    set to [input_pin [get_cells $next]]
    set delay [expr {[get_property $to arrival_max_rise] - [get_property $from arrival_max_rise]}]
    dict lappend stages $master $delay
    foreach variant [variants $master] {
      lassign $variant vt other
      replace_cell $cell $other
      dict lappend stages $other [expr {[get_property $to arrival_max_rise] - [get_property $from arrival_max_rise]}]
      replace_cell $cell $master
    }
  }
}
report [expr {[dict size $stages] == 3}] delay-stages \
  [join [lmap {master delays} $stages { format "%s %.1f ps over %d stages" $master [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] [llength $delays] }] ", "]
dict for {master delays} $stages {
  record add all - - $master [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# the top's tree: a cell that clocks 200 registers or more, all of them in one top group, swapped to a faster variant, so
# that no path from the port budgets' other groups ends under it; its reading is at its output, and the offsets move by the share of each group in its cone
set trunk_cells [concat {*}[dict values $trunks]]
set cone_table [open $out/cones_$corner.csv w]
puts $cone_table "cell,group,count"
dict for {name counts} $cones {
  if {$name in $trunk_cells || $name eq $shared} continue
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set biggest [lindex [lsort -integer -decreasing [dict values $counts]] 0]
  if {$total < 200 || [dict size $counts] != 1} continue
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  set output [get_pins -quiet $name/Y]
  if {![llength $output] || ![string match BUF* $master]} continue
  dict for {group count} $counts {
    puts $cone_table "$name,$group,$count"
  }
  set before [get_property $output arrival_max_rise]
  foreach variant [variants $master] {
    lassign $variant vt other
    replace_cell $cell $other
    record swap top $name $master $other [expr {[get_property $output arrival_max_rise] - $before}]
    replace_cell $cell $master
  }
}
close $cone_table
close $moves
finish
