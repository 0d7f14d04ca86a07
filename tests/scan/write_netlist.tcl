read_db $::env(SCAN_DB)

# Fillers and tap cells carry no signal, so they are left out of the netlist.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog build/scan_shift/mgu.v
