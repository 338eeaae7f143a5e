# every port meets a buffer of its own, kept through the repairs that follow: setup repair in placement took some of the
# AHB inputs' buffers away, leaving those ports to meet logic directly; and a port buffer that the flow drew from the
# freed HB delay cells becomes a plain buffer, since those are slow to drive a port
proc port_buffer {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return ""
  }
  if {[string match HB* [[$inst getMaster] getName]]} {
    replace_cell [get_cells [$inst getName]] BUFx2_ASAP7_75t_R
    incr ::port_buffers_swapped
  }
  set_dont_touch [get_cells [$inst getName]]
  return $inst
}

set ::port_buffers_swapped 0
set kept 0
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk fabric_clk}} continue
  if {[$bterm getIoType] eq "OUTPUT"} {
    set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }]
    if {[llength $drivers] == 1 && [port_buffer [lindex $drivers 0]] ne ""} {
      incr kept
    }
    continue
  }
  if {[$bterm getIoType] ne "INPUT"} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [port_buffer [lindex $loads 0]] ne ""} {
    incr kept
    continue
  }
  lassign [$bterm getFirstPinLocation] - x y
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [sta::find_net [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name port_buffer_$added \
    -net_name port_buffer_$added]
  set_dont_touch $buffer
  incr added
}
detailed_placement
utl::info FLW 19 "$kept port buffers kept ($::port_buffers_swapped made plain buffers), $added added"
