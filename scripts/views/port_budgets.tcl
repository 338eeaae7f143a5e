set usage "tclsh port_budgets.tcl --out TABLE.rst \[--doc DOC.rst\] PARTITION VIEWS_DIR ..."
set out ""
set doc ""
set partitions {}
while {[llength $argv]} {
  set argv [lassign $argv option]
  switch -- $option {
    --out { set argv [lassign $argv out] }
    --doc { set argv [lassign $argv doc] }
    default { set argv [lassign $argv directory]; lappend partitions $option $directory }
  }
}
if {$out eq "" || ![llength $partitions] || [llength $partitions] % 2} {
  puts "FAIL input: $usage"
  exit 1
}

set failures 0

proc report {ok name detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  puts "port-budgets: [expr {$::failures ? "FAIL, $::failures failed" : "PASS"}]"
  exit [expr {$::failures ? 1 : 0}]
}

proc slurp {path} {
  if {![file readable $path]} {
    report 0 input "$path is missing"
    finish
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# port groups of each partition, in the order of the table
set groups {
  lane {
    ingress {in_*}
    egress {out_*}
    "route request" {rreq_*}
    "route response" {rrsp_*}
    configuration {cfg_*}
    reset {core_rst_n}
    "scan chains" {scan_in* scan_out*}
    "scan control" {scan_en test_mode}
  }
  route {
    "route request" {req_*}
    "route response" {rsp_*}
    configuration {cfg_*}
    reset {core_rst_n}
    "scan chains" {scan_in* scan_out*}
    "scan control" {scan_en test_mode}
  }
}
set clocks {core_clk}

# the ports and their directions, from the abstract
proc read_ports {lef} {
  set ports {}
  foreach {- name direction use} [regexp -all -inline {PIN (\S+)\s+DIRECTION (\w+) ;\s+USE (\w+) ;} [slurp $lef]] {
    if {$use eq "SIGNAL"} {
      dict set ports $name [string tolower $direction]
    }
  }
  return $ports
}

proc matching {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach name [dict keys $::ports] {
      if {[string match [string map {\[ \\\[ \] \\\]} $pattern] $name] && $name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

# an SDC view read by a plain interpreter that keeps the port delays and passes over everything else
proc delay {direction args} {
  set sides {max min}
  set value ""
  set targets {}
  while {[llength $args]} {
    set args [lassign $args word]
    switch -glob -- $word {
      -max { set sides {max} }
      -min { set sides {min} }
      -clock - -reference_pin { set args [lrange $args 1 end] }
      -* {}
      default { if {$value eq ""} { set value $word } else { set targets [concat $targets $word] } }
    }
  }
  foreach port $targets {
    if {[dict get $::ports $port] ne $direction} {
      report 0 direction "$::current: $port is no $direction but has an ${direction} delay"
    }
    foreach side $sides {
      dict set ::delays $::current $port $side $value
    }
  }
}

proc evaluate {sdc} {
  set child [interp create]
  $child alias get_ports matching
  $child alias all_inputs apply {{} { dict keys [dict filter $::ports value input] }}
  $child alias all_outputs apply {{} { dict keys [dict filter $::ports value output] }}
  $child alias delete_from_list apply {{list remove} { lmap item $list { expr {$item in $remove ? [continue] : $item} } }}
  $child alias set_input_delay delay input
  $child alias set_output_delay delay output
  $child eval {
    rename unknown {}
    proc unknown {args} { return "" }
  }
  if {[catch {$child eval [slurp $sdc]} error]} {
    report 0 sdc "$sdc: $error"
  }
  interp delete $child
}

proc budget {partition mode group ports} {
  set cells {}
  set open {}
  foreach port $ports {
    set pair "none"
    if {[dict exists $::delays $mode $port max] && [dict exists $::delays $mode $port min]} {
      set pair "[dict get $::delays $mode $port min] / [dict get $::delays $mode $port max]"
    } else {
      lappend open $port
    }
    if {$pair ni $cells} {
      lappend cells $pair
    }
  }
  if {[llength $open]} {
    report 0 "$partition $mode" "$group: [llength $open] ports without a minimum and a maximum delay, such as [lindex $open 0]"
  }
  expr {[llength $cells] ? [join $cells ", "] : "n/a"}
}

# one row for each port group
set rows {}
foreach {partition directory} $partitions {
  set ports [read_ports $directory/$partition.lef]
  set delays {}
  foreach mode {func shift} {
    set current $mode
    evaluate $directory/${partition}_$mode.sdc
  }
  set grouped {}
  foreach {group patterns} [dict get $groups $partition] {
    set members [matching $patterns]
    set grouped [concat $grouped $members]
    set inputs [lmap port $members { expr {[dict get $ports $port] eq "input" ? $port : [continue]} }]
    set outputs [lmap port $members { expr {[dict get $ports $port] eq "output" ? $port : [continue]} }]
    set row [list $partition $group [join [lmap pattern $patterns { string cat ``$pattern`` }] ", "]]
    foreach mode {func shift} {
      lappend row [budget $partition $mode $group $inputs] [budget $partition $mode $group $outputs]
    }
    lappend rows $row
  }
  set loose [lmap port [dict keys $ports] { expr {$port in $grouped || $port in $clocks ? [continue] : $port} }]
  report [expr {![llength $loose]}] "$partition groups" \
    "[llength $grouped] ports in [dict size [dict get $groups $partition]] groups[expr {[llength $loose] ? ", in none: [join $loose {, }]" : ""}]"
  foreach clock $clocks {
    foreach mode {func shift} {
      if {[dict exists $delays $mode $clock]} {
        report 0 "$partition $mode" "the clock port $clock has a port delay"
      }
    }
  }
}

# the table, as a reStructuredText simple table
set titles {Partition Group Ports "Functional in" "Functional out" "Shift in" "Shift out"}
set widths [lmap title $titles { string length $title }]
foreach row $rows {
  set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc line {widths cells} {
  string trimright [join [lmap width $widths cell $cells { format "%-*s" $width $cell }] "  "]
}
set table [list $rule [line $widths $titles] $rule]
foreach row $rows {
  lappend table [line $widths $row]
}
lappend table $rule

set file [open $out w]
puts $file ".. generated by scripts/views/port_budgets.tcl from the partitions' SDC views"
puts $file ""
puts $file [join $table "\n"]
close $file
puts "written $out"

# the same table in the document, line for line
if {$doc ne ""} {
  set lines [split [slurp $doc] "\n"]
  set start [lsearch -exact $lines [lindex $table 1]]
  if {$start < 1} {
    report 0 document "$doc holds no table titled '[string trim [lindex $table 1]]'"
    finish
  }
  set written [lrange $lines [expr {$start - 1}] [expr {$start - 2 + [llength $table]}]]
  set differences 0
  foreach want $table have $written {
    if {$want ne $have} {
      incr differences
      if {$differences <= 3} {
        puts "  SDC views: $want"
        puts "  document:  $have"
      }
    }
  }
  report [expr {!$differences}] document "[llength $rows] port groups, $differences lines differ from $doc"
}

finish
