set core [[ord::get_db_block] getCoreArea]
set lane_width [ord::dbu_to_microns [[[ord::get_db] findMaster lane] getWidth]]
set route_width [ord::dbu_to_microns [[[ord::get_db] findMaster route] getWidth]]
set west_end 18.792
set channel 10.8
set south_strip 17.28

set x [expr {[ord::dbu_to_microns [$core xMin]] + $west_end}]
foreach name {lane0 lane1 route lane2 lane3} {
  set span [expr {$name eq "route" ? $route_width : $lane_width}]
  set row($name) [list $x [expr {$x + $span}]]
  set x [expr {$x + $span + $channel}]
}
set row_y [expr {[ord::dbu_to_microns [$core yMin]] + $south_strip}]
