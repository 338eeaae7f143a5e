read_db $::env(STAGE).odb

# the scan outputs, which the RTL ties low and layout stitches, leave this copy of the netlist
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST)
