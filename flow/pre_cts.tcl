# clock wires on M5, where the tree runs, for the tree builder; the placement estimate that post_cts.tcl balances with
# takes each layer's own figure and does not read this
set_wire_rc -clock -layer M5

# memories and partitions leave the clock net while the tree is built: the builder would give memories a macro tree of
# their own, far from the registers' arrival, and reach the partitions late through the registers' tree; post_cts.tcl
# hangs each on the tree where it arrives in step with the registers
set ::held_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    set iterm [$inst findITerm clk]
  } elseif {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm core_clk]
  } else {
    continue
  }
  if {[$iterm getNet] eq "NULL"} continue
  lappend ::held_clock_pins $iterm
  $iterm disconnect
}
utl::info FLW 11 "[llength $::held_clock_pins] memory and partition clock pins off the clock net"

# every output port gets a buffer of its own where none drives it, kept through the repairs: a scan output is joined
# straight to the last flop of its chain
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
  set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }]
  if {[llength $drivers] != 1 || [regexp {^(BUF|HB)} [[[[lindex $drivers 0] getInst] getMaster] getName]]} continue
  set name [string map {[ _ ] {}} [$bterm getName]]
  set port_net [odb::dbNet_create $block ${name}_port]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [$bterm getFirstPinLocation] - x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells ${name}_buffer]
  utl::info FLW 15 "[$bterm getName] buffered"
}
