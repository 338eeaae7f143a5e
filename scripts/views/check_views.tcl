set failures 0

proc report {ok name detail} {
  puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  puts "check-views $::level $::mode $::corner: [expr {$::failures ? "FAIL, $::failures failed" : "PASS"}]"
  exit [expr {$::failures ? 1 : 0}]
}

proc guarded {name script} {
  if {[catch {uplevel 1 $script} error]} {
    report 0 $name [lindex [split $error "\n"] 0]
    finish
  }
}

set level ""
set mode ""
set corner ""
foreach name {LEVEL MODE CORNER VIEWS LEFS LIBS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    report 0 input "$name is not set"
    finish
  }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
file mkdir $::env(OUT)

# the views of the level, each of which must be there
set views $::env(VIEWS)
set lef $views/$level.lef
set liberty $views/${level}_$corner.lib
set netlist $views/$level.v
set spef $views/${level}_$corner.spef
set sdc $views/${level}_$mode.sdc
set missing [lmap path [list $lef $liberty $netlist $spef $sdc] { expr {[file readable $path] ? [continue] : $path} }]
foreach path [concat $::env(LEFS) $::env(LIBS)] {
  if {![file readable $path]} {
    lappend missing $path
  }
}
report [expr {![llength $missing]}] input [expr {[llength $missing] ? "missing: [join $missing {, }]" : "LEF, Liberty, netlist, SPEF and SDC"}]
if {[llength $missing]} {
  finish
}

# the kit's and the partitions' views, then the level's own abstract and timing view beside its netlist
guarded lef {
  foreach path $::env(LEFS) {
    read_lef $path
  }
  read_lef $lef
}
guarded liberty {
  foreach path $::env(LIBS) {
    read_liberty $path
  }
  read_liberty $liberty
}
guarded netlist {
  read_verilog $netlist
  link_design $level
}

# the abstract and the timing view carry exactly the netlist's ports
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set master [[ord::get_db] findMaster $level]
set lef_pins {}
if {$master ne "NULL"} {
  set lef_pins [lsort [lmap term [$master getMTerms] { expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]} }]]
}
set lib_pins [lsort [lmap pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
  set name [get_name $pin]
  expr {$name ni $ports && [llength [lsearch -glob $ports "$name\\\[*"]] ? [continue] : $name}
}]]
foreach {name pins} [list lef-pins $lef_pins liberty-pins $lib_pins] {
  set extra [lmap pin $pins { expr {$pin in $ports ? [continue] : $pin} }]
  set absent [lmap port $ports { expr {$port in $pins ? [continue] : $port} }]
  report [expr {[llength $pins] && ![llength $extra] && ![llength $absent]}] $name \
    "[llength $pins] pins for [llength $ports] ports[expr {[llength $extra] ? ", not ports: [join [lrange $extra 0 4] {, }]" : ""}][expr {[llength $absent] ? ", without a pin: [join [lrange $absent 0 4] {, }]" : ""}]"
}

# constraints first, so that no load follows the parasitics; each of their names must match
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set said [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $said]
report [expr {!$failed && ![llength $warnings]}] sdc \
  [expr {$failed ? [lindex [split $error "\n"] 0] : "[llength $warnings] warnings[expr {[llength $warnings] ? ": [lindex $warnings 0]" : ""}]"}]
if {$failed} {
  finish
}
guarded spef {
  read_spef $spef
}

# every net with a driver and loads carries its extracted wires
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
report [expr {![llength $unannotated] && [regexp {Found (\d+) unannotated} $annotation]}] parasitics \
  "[llength $unannotated] loaded drivers without parasitics[expr {[llength $unannotated] ? ", such as [join [lrange $unannotated 0 2] {, }]" : ""}], $unloaded without loads"

# the clock reference written into the SDC sits where the generator found it
set file [open $sdc]
set text [read $file]
close $file
set references [regexp -all -inline {# (\w+) arrives here at ([-\d.]+) ps at SS and ([-\d.]+) ps at FF[^\n]*\n\s*set \w+ \[list -clock \w+ -reference_pin \[get_pins \{([^\}]+)\}\]\]} $text]
if {![llength $references]} {
  report 0 reference "no clock reference register in $sdc"
}
foreach {- clock SS FF name} $references {
  set pin [get_pins -quiet $name]
  set early [expr {[llength $pin] ? [get_property $pin arrival_min_rise] : ""}]
  set late [expr {[llength $pin] ? [get_property $pin arrival_max_rise] : ""}]
  if {$early eq "" || $late eq ""} {
    report 0 reference "$clock: $name has no clock arrival"
    continue
  }
  set arrival [expr {($early + $late) / 2}]
  set written [dict get [list SS $SS FF $FF] $corner]
  report [expr {abs($arrival - $written) <= 1.0}] reference \
    [format "%s at %s: %.1f ps here, %.1f ps written" $clock $name $arrival $written]
}

# no endpoint left without a check
with_output_to_variable setup {check_setup -verbose -unconstrained_endpoints}
set unconstrained [expr {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup -> count] ? $count : 0}]
set listed [lmap line [split $setup "\n"] { expr {[regexp {^\s+(\S+)$} $line -> name] ? $name : [continue]} }]

# the timer counts an endpoint reached from an unclocked port alone as unconstrained, also where a set_max_delay bounds
# it (the asynchronous resets into their synchronizers), so such an endpoint passes only with that bound on its path
set bounded {}
set open {}
foreach name $listed {
  set pin [get_pins -quiet $name]
  with_output_to_variable path [list report_checks -to $pin -path_delay max -digits 1]
  if {[llength $pin] && [regexp {\mmax_delay\M} $path] && [regexp {slack \((MET|VIOLATED)\)} $path]} {
    lappend bounded $name
  } else {
    lappend open $name
  }
}
report [expr {[llength $listed] == $unconstrained && ![llength $open] && ![regexp -nocase {error} $setup]}] constrained \
  "[llength $open] unconstrained endpoints[expr {[llength $open] ? ", such as [join [lrange $open 0 2] {, }]" : ""}][expr {[llength $bounded] ? ", [llength $bounded] bounded by set_max_delay alone: [join $bounded {, }]" : ""}]"

# worst paths, for the record: sign-off judges the slack
set record [open $::env(OUT)/${level}_${mode}_$corner.txt w]
foreach {side check} {max setup min hold} {
  with_output_to_variable paths [list report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1]
  puts $record $paths
  if {![regexp {Startpoint: (\S+)} $paths -> start] || ![regexp {Endpoint: (\S+)} $paths -> end] ||
      ![regexp {(-?[\d.]+)\s+slack} $paths -> slack]} {
    report 0 $check "no timed path"
    continue
  }
  puts [format "     %-14s worst %.1f ps, TNS %.1f ps, %s -> %s" $check $slack [total_negative_slack -$side] $start $end]
}
close $record

finish
