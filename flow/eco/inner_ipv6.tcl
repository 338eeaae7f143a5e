# release 1.2's functional ECO on release 1.1's routed lane: the parser's exception register bit 2 also rises where bit 3
# rises with no outer exception (code 8, which no later parser code shares) and the inner version nibble is 6, so that
# code 8 becomes 12 there; the nibble is the OR over the walk's final position bits of the window's bits 7:4 at each
# position, as the RTL builds it, and is built anew from the registers, since synthesis merged its own nibble into the
# version compare
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# registers by their RTL names, whatever cell and suffix synthesis gave them
set wanted {u_parser.walk_done_q u_parser.parse_exception u_parser.early_exception_q u_ingress.parse_beat0 u_ingress.parse_beat1 \
  u_ingress.parse_beat2 u_ingress.parse_beat3}
set registers [dict create]
foreach inst [$block getInsts] {
  # the database keeps the escapes before the brackets of a bit
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^([^\[]+)\[([0-9]+)\]\$} $name -> base bit] && $base in $wanted} {
    # timing repair copied a few registers, whose copies add a suffix to the name: the original serves
    if {[dict exists $registers $base $bit]} {
      set other [dict get $registers $base $bit]
      if {[string length [$other getName]] == [string length [$inst getName]]} {
        utl::error FLW 30 "two registers hold $base\[$bit\]"
      }
      if {[string length [$other getName]] < [string length [$inst getName]]} {
        continue
      }
    }
    dict set registers $base $bit $inst
  }
}

proc register {base bit} {
  if {![dict exists $::registers $base $bit]} {
    utl::error FLW 31 "no register holds $base\[$bit\]"
  }
  return [dict get $::registers $base $bit]
}

# every register here has only an inverted output, so the new logic takes the complements
proc inverted_output {base bit} {
  set iterm [[register $base $bit] findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 32 "$base\[$bit\] has no connected QN output"
  }
  return [$iterm getNet]
}

# window byte 4w, bit b, from the parse beats: beat 0 holds bytes 0 to 31, bytes 32 to 35 are zero, beat 1 holds bytes 36
# to 63, beat 2 bytes 64 to 95 and beat 3 bytes 96 to 127
proc window_bit {byte bit} {
  set position [expr {1023 - 8 * $byte - (7 - $bit)}]
  foreach {beat low} {parse_beat0 768 parse_beat1 512 parse_beat2 256 parse_beat3 0} {
    if {$position >= $low} {
      return [inverted_output u_ingress.$beat [expr {$position - $low}]]
    }
  }
}

# the walk's final position w (words 9 to 27) is bit w + 12 of the walk register, above its count and containers
set first_word 9
set last_word 27
proc position {word} {
  return [inverted_output u_parser.walk_done_q [expr {$word + 12}]]
}

set code_d {}
foreach bit {2 3} {
  set iterm [[register u_parser.parse_exception $bit] findITerm D]
  dict set code_d $bit [list $iterm [$iterm getNet]]
}

# new cells and nets, each cell placed at the mean of the cells on its nets, before legalization
set added {}
set new_nets {}
# a net takes its driver's name with _net, as Verilog keeps cell and wire names apart
proc add_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  lappend ::new_nets $net
  return $net
}

proc add_cell {master name connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set x 0
  set y 0
  set count 0
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other ne $inst && [$other isPlaced]} {
        lassign [$other getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

# the nibble, bit by bit: an OAI22 gives the OR of two positions' terms, each the NOR of two complemented inputs
set halves [dict create]
foreach bit {7 6 5 4} {
  set terms {}
  for {set word $first_word} {$word <= $last_word} {incr word 2} {
    set term [add_net eco_ipv6_term_${bit}_$word]
    if {$word < $last_word} {
      set next [expr {$word + 1}]
      add_cell OAI22x1_ASAP7_75t_R eco_ipv6_term_${bit}_$word [list Y $term \
        A1 [position $word] A2 [window_bit [expr {4 * $word}] $bit] \
        B1 [position $next] B2 [window_bit [expr {4 * $next}] $bit]]
    } else {
      add_cell NOR2x1_ASAP7_75t_R eco_ipv6_term_${bit}_$word [list Y $term \
        A [position $word] B [window_bit [expr {4 * $word}] $bit]]
    }
    lappend terms $term
  }
  foreach half {0 1} {
    set net [add_net eco_ipv6_version_${bit}_$half]
    set inputs [lrange $terms [expr {5 * $half}] [expr {5 * $half + 4}]]
    add_cell OR5x1_ASAP7_75t_R eco_ipv6_version_${bit}_$half \
      [list Y $net A [lindex $inputs 0] B [lindex $inputs 1] C [lindex $inputs 2] D [lindex $inputs 3] E [lindex $inputs 4]]
    dict set halves $bit $half $net
  }
}

# version 6 is 0110: bits 7 and 4 clear, bits 6 and 5 set
set high_or_low [add_net eco_ipv6_bits_7_4]
add_cell OR4x1_ASAP7_75t_R eco_ipv6_bits_7_4 [list Y $high_or_low \
  A [dict get $halves 7 0] B [dict get $halves 7 1] C [dict get $halves 4 0] D [dict get $halves 4 1]]
set neither [add_net eco_ipv6_bits_7_4_clear]
add_cell INVx1_ASAP7_75t_R eco_ipv6_bits_7_4_clear [list Y $neither A $high_or_low]
# bit 3 marks code 8 only where the precompute register holds no outer exception: that register's unused codes 8 to 15
# would pass through with bit 3 set, and the equivalence proof takes every register state
set no_outer [add_net eco_ipv6_no_outer]
add_cell AND4x1_ASAP7_75t_R eco_ipv6_no_outer [list Y $no_outer A [inverted_output u_parser.early_exception_q 0] \
  B [inverted_output u_parser.early_exception_q 1] C [inverted_output u_parser.early_exception_q 2] \
  D [inverted_output u_parser.early_exception_q 3]]
set both [add_net eco_ipv6_bits_6_5]
add_cell OA221x2_ASAP7_75t_R eco_ipv6_bits_6_5 [list Y $both \
  A1 [dict get $halves 6 0] A2 [dict get $halves 6 1] B1 [dict get $halves 5 0] B2 [dict get $halves 5 1] C $no_outer]

# exception bit 2 becomes its old value, or bit 3 with version 6 and no outer exception
lassign [dict get $code_d 2] d2_iterm d2_old
lassign [dict get $code_d 3] d3_iterm d3
$d2_iterm disconnect
set d2_new [add_net eco_ipv6_exception_2]
$d2_iterm connect $d2_new
# bit 3 comes last, at the end of the old logic's slowest path in the lane; a single AO31 stage after it kept the most
# setup slack at SS of the forms tried: 50 ps, against 42 ps for an AND2 with an AO21 and 6 ps for an AND3 with an OR2
add_cell AO31x2_ASAP7_75t_R eco_ipv6_exception_2 [list Y $d2_new A1 $d3 A2 $both A3 $neither B $d2_old]
global_connect

utl::info FLW 33 "[llength $added] cells and [llength $new_nets] nets added"

# the release's fill comes out, to be put back after routing wherever no new cell took its sites
set fill_record [open $::env(RESULTS_DIR)/eco_fill.txt w]
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    puts $fill_record [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
close $fill_record
utl::info FLW 34 "$fill_count fill cells taken out"

# only the new cells move; the nets they join lose their wires and are routed anew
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
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/eco_1_place.odb

set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict set touched [$d2_new getName] $d2_new
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 35 "[dict size $touched] nets to route, $rerouted of them routed before"
set report [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $report [join [lsort [dict keys $touched]] \n]
close $report

global_route -end_incremental

# the router moves sound wires near the new pins to make way: holding every other net fixed left two pins without access,
# and freeing only the nets that pass within 2 um of a new cell moved as many neighbours as this does
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
orfs_write_db $::env(RESULTS_DIR)/eco_2_route.odb
