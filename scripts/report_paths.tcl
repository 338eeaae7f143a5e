foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_tns -max

# failing paths, worst per endpoint: slack, cells on the path, start and end
proc owner {name} {
  regsub {\.[^.]*$} [regsub -all {\\} $name {}] {} module
  expr {[string first . $name] < 0 ? "top" : $module}
}

# every failing endpoint, or the five worst where none fails, grouped by the modules of start and end
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts "failing endpoints: [llength $paths]"
if {![llength $paths]} {
  set paths [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1]
}
set groups [dict create]
set count [dict create]
foreach path $paths {
  set cells {}
  foreach point [get_property $path points] {
    set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
    if {[lindex $cells end] ne $cell} {
      lappend cells $cell
    }
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key "[owner $start] -> [owner $end]"
  set slack [get_property $path slack]
  if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 0]} {
    dict set groups $key [list $slack [expr {[llength $cells] - 2}] $start $end]
  }
  dict incr count $key
}
puts [format "%-9s %-6s %-6s %-45s %s" slack depth ends "from -> to" "worst start / end"]
foreach {key value} [lsort -real -stride 2 -index {1 0} $groups] {
  lassign $value slack depth start end
  puts [format "%-9.1f %-6d %-6d %-45s %s / %s" $slack $depth [dict get $count $key] $key $start $end]
}
