# Writes a copy of a placed database whose rows are replaced by those in FAULT_ROWS (from fault_floorplan.tcl).
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
foreach row $rows {
  odb::dbRow_destroy $row
}
set handle [open $::env(FAULT_ROWS)]
set index 0
while {[gets $handle line] >= 0} {
  lassign [split $line \t] x y sites orient
  odb::dbRow_create $block "ROW_$index" $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  incr index
}
close $handle
if {$index == 0} {
  error "no rows in $::env(FAULT_ROWS)"
}
puts "FAULT rows replaced: $index rows from $::env(FAULT_ROWS)"
write_db $::env(FAULT_DB)
