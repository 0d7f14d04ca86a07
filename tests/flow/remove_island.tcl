read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# ONE ISLAND TAKEN OUT
set removed 0
set nets {}
foreach net [$block getNets] {
  if {[string match spare_05_* [$net getName]]} {
    $net setDoNotTouch 0
    lappend nets $net
  }
}
foreach inst [$block getInsts] {
  if {![string match spare_05_* [$inst getName]]} continue
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
foreach net $nets {
  odb::dbNet_destroy $net
}
if {!$removed} {
  error "island spare_05 is not in $::env(CHECK_DB)"
}
puts "removed $removed cells of island spare_05"
write_db $::env(FAULT_DB)
