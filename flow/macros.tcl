set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# macro instances of one master whose name matches, by the number that the pattern captures
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp $pattern [$inst getName] -> index]} {
      lappend found [list [expr {$index eq "" ? 0 : $index}] $inst]
    }
  }
  if {![llength $found]} {
    utl::error FLW 1 "no $master instance matches $pattern"
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc width_of {inst} {
  ord::dbu_to_microns [[$inst getMaster] getWidth]
}

proc height_of {inst} {
  ord::dbu_to_microns [[$inst getMaster] getHeight]
}

# 0.432 um holds whole sites and M5 tracks, 2.16 um whole rows and M4 tracks
proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  if {$direction eq "down"} {
    return [expr {floor($steps + 1e-6) * $grid}]
  }
  return [expr {ceil($steps - 1e-6) * $grid}]
}

# lower left corner as given, fixed for the macro placer; a partition goes onto the nearest tracks instead, since a mirrored one
# would else have its pins half a pitch off them
proc put {inst x y orientation {exact -exact}} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation {*}$exact
  $inst setPlacementStatus FIRM
}

# memories stacked in a column stand six M4 tracks apart: their outermost pins lie 0.048 um from the edge, and the next
# memory's obstruction would break the 0.072 um spacing to wide metal if they abutted
set stack_gap 0.288

switch $::env(DESIGN_NAME) {
  lane {
    set ways [macros_of fakeram_256x64 {u_session.*gen_way\\?\[(\d+)\\?\].*u_macro$}]
    set column [expr {[llength $ways] * [height_of [lindex $ways 0]] + ([llength $ways] - 1) * $stack_gap}]
    set west [snap $core_lx 0.432 up]
    set y [snap [expr {($core_ly + $core_uy + $column) / 2}] 2.16 down]
    foreach way $ways {
      set y [expr {$y - [height_of $way]}]
      put $way $west $y MY
      set y [expr {$y - $stack_gap}]
    }

    set rules [macros_of fakeram_256x128 {u_rules.*()u_macro$}]
    set x [snap [expr {$core_ux - [width_of $rules]}] 0.432 down]
    put $rules $x [snap [expr {$core_uy - [height_of $rules]}] 2.16 down] R0

    set buffer [macros_of fakeram7_64x256 {u_buffer.*()u_macro$}]
    set x [snap [expr {$core_ux - [width_of $buffer]}] 0.432 down]
    put $buffer $x [snap $core_ly 2.16 up] R0
  }
  route {
    set channel 12.0
    set bitmaps [macros_of fakeram7_64x256 {u_level(\d).*u_bitmap.*u_macro$}]
    set children [macros_of fakeram_256x64 {u_level(\d).*u_child.*u_macro$}]
    set bitmap_width [width_of [lindex $bitmaps 0]]
    set child_width [width_of [lindex $children 0]]

    set top [snap $core_uy 2.16 down]
    set west [snap $core_lx 0.432 up]
    set east [snap [expr {$core_ux - $bitmap_width}] 0.432 down]
    set west_inner [snap [expr {$west + $bitmap_width + $channel}] 0.432 up]
    set east_inner [snap [expr {$east - $channel - $child_width}] 0.432 down]
    foreach level {1 2 3 4} {
      set bitmap [lindex $bitmaps $level-1]
      set child [lindex $children $level-1]
      set tier [expr {$level in {2 3} ? 1 : 2}]
      set bitmap_y [expr {$top - $tier * [height_of $bitmap] - ($tier - 1) * $stack_gap}]
      set child_y [expr {$top - $tier * [height_of $child] - ($tier - 1) * $stack_gap}]
      if {$level <= 2} {
        put $bitmap $west $bitmap_y MY
        put $child $west_inner $child_y R0
      } else {
        put $bitmap $east $bitmap_y R0
        put $child $east_inner $child_y MY
      }
    }

    set vrf [macros_of fakeram7_64x28 {u_vrf.*()u_macro$}]
    put $vrf [snap [expr {($core_lx + $core_ux - [width_of $vrf]) / 2}] 0.432 down] [snap $core_ly 2.16 up] R0
  }
  paddlefish {
    source $::env(FLOW_DIR)/paddlefish/row.tcl
    foreach name {lane0 lane1 route lane2 lane3} {
      set inst [$block findInst u_$name]
      put $inst [lindex $row($name) 0] $row_y [expr {$name in {lane2 lane3} ? "MY" : "R0"}] {}
    }
    source $::env(FLOW_DIR)/paddlefish/regions.tcl
  }
}
