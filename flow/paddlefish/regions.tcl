# placement guides for the top's own logic: ingress ports above their lanes, egress ports below them, the arbiter, the
# steering and the table access control under the route, midway to every partition, the AHB slave, bridge and resets at
# the west end; the rows along the die's edges stay free for the port buffers
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set north [expr {$row_y + [ord::dbu_to_microns [[[ord::get_db] findMaster lane] getHeight]]}]
lassign $row(lane1) - lane1_east
lassign $row(lane2) lane2_west -

proc region {name x0 y0 x1 y1 prefixes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set instance [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $instance] == 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  utl::info FLW 7 "region $name: $members cells"
}

set edge_rows 2.16
foreach i {0 1 2 3} {
  lassign $row(lane$i) x0 x1
  region ingress$i $x0 $north $x1 [expr {$core_uy - $edge_rows}] [list "g_port\[$i\].u_ingress."]
  region egress$i $x0 [expr {$core_ly + $edge_rows}] $x1 $row_y [list "g_port\[$i\].u_egress."]
}
region arbiter $lane1_east [expr {$core_ly + $edge_rows}] $lane2_west $row_y {u_arbiter. u_steering. u_control.}
region west_end $core_lx $core_ly [lindex $row(lane0) 0] $core_uy {u_ahb. u_bridge. u_reset.}

# the top's own glue cells, such as the inverters behind the flops' inverted outputs, join the guide of the cells they
# connect to most, over nets of up to 32 pins
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [string first . [$inst getName]] >= 0} continue
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL"} {
        dict incr votes [$group getName]
      }
    }
  }
  if {[dict size $votes]} {
    set winner [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    [$block findGroup $winner] addInst $inst
    incr joined
  }
}
utl::info FLW 8 "$joined glue cells joined a guide"
