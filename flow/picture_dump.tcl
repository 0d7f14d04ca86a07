read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_TSV) w]

# DIE AND CORE
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
puts $out "core\t[$core xMin]\t[$core yMin]\t[$core xMax]\t[$core yMax]"

# INSTANCES BY UNIT
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "LOCKED"} {
    set kind fixed
  }
  puts $out "$kind\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t$name"
}
close $out
