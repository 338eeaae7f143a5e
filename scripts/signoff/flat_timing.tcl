set failures 0

proc report {ok name detail} {
  puts [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  puts "flat-timing $::mode $::corner: [expr {$::failures ? "FAIL, $::failures failed" : "PASS"}]"
  exit [expr {$::failures ? 1 : 0}]
}

proc read_parasitics {path args} {
  if {[catch {read_spef {*}$args [need $path]} error]} {
    report 0 input "$path: $error"
    finish
  }
}

proc need {path} {
  if {![file readable $path]} {
    report 0 input "$path is missing"
    finish
  }
  return $path
}

# inputs, each named by the environment
set mode ""
set corner ""
foreach name {MODE CORNER TOP NETLISTS LIBS SDC SPEF_TOP PARTITIONS CLOCK OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    report 0 input "$name is not set"
    finish
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set clock_name $::env(CLOCK)
file mkdir $::env(OUT)

# netlists of every level, linked at the top
foreach lib $::env(LIBS) {
  read_liberty [need $lib]
}
foreach netlist $::env(NETLISTS) {
  read_verilog [need $netlist]
}
link_design $::env(TOP)

# parasitics: the top's, then each partition's at every instance of it
read_parasitics $::env(SPEF_TOP)
set instances {}
foreach module $::env(PARTITIONS) {
  set copies [get_cells -filter "ref_name == $module" *]
  if {![llength $copies] || ![info exists ::env(SPEF_$module)]} {
    report 0 input "partition $module: [llength $copies] instances, SPEF_$module [expr {[info exists ::env(SPEF_$module)] ? "set" : "not set"}]"
    finish
  }
  foreach copy $copies {
    read_parasitics $::env(SPEF_$module) -path [get_full_name $copy]
    lappend instances [get_full_name $copy]
  }
}

# every driver with loads must have its wires, or the SPEF and the netlists do not match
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

# constraints of the mode, port budgets from the built tree
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc [need $sdc]
}
set_propagated_clock [all_clocks]

# setup and hold over every endpoint, with the worst path's ends
foreach {side check} {max setup min hold} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  report [expr {$wns >= 0}] "$check" [format "WNS %.1f ps, TNS %.1f ps, %s -> %s" $wns $tns \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# paths through each partition's ports, one per endpoint, all listed in the boundary report
set listing [open $::env(OUT)/boundary_${mode}_$corner.txt w]
puts $listing [format "%-6s %-9s %-10s %s" check slack partition "start -> end"]
foreach instance $instances {
  set pins [lmap pin [get_pins $instance/*] { if {[get_full_name $pin] eq "$instance/$clock_name"} continue; set pin }]
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    set worst ""
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < 0} {
        incr failing
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      puts $listing [format "%-6s %-9.1f %-10s %s -> %s" $check $slack $instance \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    report [expr {[llength $paths] && $failing == 0}] "boundary-$check $instance" \
      [expr {[llength $paths] ? [format "%d endpoints, %d failing, worst %.1f ps" [llength $paths] $failing $worst] : "no timed path crosses it"}]
  }
}
close $listing

proc level {pin} {
  set owner [lindex [split [get_full_name $pin] /] 0]
  expr {$owner in $::instances ? $owner : "top"}
}

# the worst path of each group: each partition's inputs and outputs, the top's register-to-register paths and the
# chip's ports, and the worst setup and hold path in full
set groups {}
foreach instance $instances {
  set inputs [lmap pin [get_pins $instance/*] {
    if {[get_full_name $pin] eq "$instance/$clock_name" || [get_property $pin direction] ne "input"} continue
    set pin
  }]
  set outputs [lmap pin [get_pins $instance/*] { if {[get_property $pin direction] ne "output"} continue; set pin }]
  lappend groups "$instance inputs" [list -through $inputs] "$instance outputs" [list -through $outputs]
}
set top_clock_pins [lmap pin [all_registers -clock_pins] { if {[level $pin] ne "top"} continue; set pin }]
set top_data_pins [lmap pin [all_registers -data_pins] { if {[level $pin] ne "top"} continue; set pin }]
lappend groups "top registers" [list -from $top_clock_pins -to $top_data_pins] \
  "chip inputs" [list -from [all_inputs]] "chip outputs" [list -to [all_outputs]]
set excerpt [open $::env(OUT)/paths_${mode}_$corner.txt w]
puts $excerpt [format "%-20s %-6s %9s  %s" group check slack "start -> end"]
foreach {group selection} $groups {
  foreach {side check} {max setup min hold} {
    set path [lindex [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      puts $excerpt [format "%-20s %-6s %9s  %s" $group $check - "no timed path"]
      continue
    }
    puts $excerpt [format "%-20s %-6s %9.1f  %s -> %s" $group $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts $excerpt ""
close $excerpt
foreach side {max min} {
  with_output_to_variable text { report_checks -path_delay $side -format full_clock_expanded -digits 1 }
  set handle [open $::env(OUT)/paths_${mode}_$corner.txt a]
  puts $handle $text
  close $handle
}

# late clock arrival, derated, at every register and memory clock pin and at the first loads of each partition clock port

set unclocked 0

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq ""} {
    incr ::unclocked
    return ""
  }
  format %.2f $value
}

set table [open $::env(OUT)/arrival_${mode}_$corner.csv w]
puts $table "level,kind,pin,arrival_ps"
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
set memory_names [lmap memory $memories { get_full_name $memory }]
set registers {}
foreach pin [all_registers -clock_pins -clock $clock_name] {
  if {[get_full_name [get_cells -of_objects $pin]] in $memory_names} continue
  lappend registers $pin
  puts $table "[level $pin],flop,[get_full_name $pin],[arrival $pin]"
}
foreach memory $memories {
  set pin [get_pins [get_full_name $memory]/clk]
  puts $table "[level $pin],sram,[get_full_name $pin],[arrival $pin]"
}
foreach instance $instances {
  set loads [get_pins -of_objects [get_nets $instance/$clock_name] -filter "direction == input"]
  set inside [lsearch -all -inline -glob [lmap pin $loads { list [get_full_name $pin] [arrival $pin] }] "$instance/*"]
  set first [lindex [lsort -real -index 1 [lsearch -all -inline -not -index 1 $inside ""]] 0]
  puts $table "$instance,port,$instance/$clock_name,[lindex $first 1]"
}
close $table
report [expr {[llength $registers] > 0 && [llength $memories] > 0 && !$unclocked}] arrival-table \
  "[llength $registers] register and [llength $memories] memory clock pins written, $unclocked without a clock arrival"

finish
