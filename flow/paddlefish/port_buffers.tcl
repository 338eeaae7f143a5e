# the input ports' buffers stay through the repairs that follow: setup repair took four of the AHB write data inputs'
# away, leaving the ports to meet logic directly
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  if {[llength $loads] != 1} continue
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set_dont_touch [get_cells [$inst getName]]
  incr kept
}
utl::info FLW 19 "$kept input port buffers kept"
