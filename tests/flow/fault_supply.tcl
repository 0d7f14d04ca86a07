# Writes a copy of a placed database with one supply fault, which the floorplan check must name:
# FAULT_KIND=pin takes the power pin of one standard cell off VDD, FAULT_KIND=grid adds a VDD shape on M3 that
# touches no other shape of the grid.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
switch $::env(FAULT_KIND) {
  pin {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      set iterm [$inst findITerm VDD]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      $iterm disconnect
      puts "FAULT supply pin [$inst getName]/VDD taken off VDD"
      break
    }
  }
  grid {
    set net [$block findNet VDD]
    set layer [[[ord::get_db] getTech] findLayer M3]
    set swire [odb::dbSWire_create $net ROUTED]
    set x [expr {int(100.0 * $dbu)}]
    set y [expr {int(60.12 * $dbu)}]
    odb::dbSBox_create $swire $layer $x $y [expr {$x + int(0.5 * $dbu)}] [expr {$y + int(0.072 * $dbu)}] STRIPE
    puts "FAULT VDD shape on M3 at (100.000, 60.120) um"
  }
  default {
    error "FAULT_KIND must be pin or grid"
  }
}
write_db $::env(FAULT_DB)
