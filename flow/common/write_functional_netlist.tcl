read_db $::env(STAGE_ODB)
set block [ord::get_db_block]

# the scan outputs, which the RTL ties low, leave the copy that is compared
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST)
