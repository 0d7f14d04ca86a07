set out $::env(FAULT_DIR)
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $out

# UNCHANGED COPY
write_db $out/same.odb

# CELLS TO CHANGE
# The first placed buffer and filler are taken, so each run changes the same cells.
set buffer ""
set filler ""
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set master [[$inst getMaster] getName]
  if {$buffer eq "" && $master eq "BUFx2_ASAP7_75t_L"} {
    set buffer $inst
  } elseif {$filler eq "" && [string match FILLER* $master]} {
    set filler $inst
  }
}
if {$buffer eq "" || $filler eq ""} {
  error "no placed BUFx2_ASAP7_75t_L or filler in $::env(FAULT_DB)"
}
lassign [$buffer getLocation] x y
set orient [$buffer getOrient]
puts "fault cells: [$buffer getName] at $x $y $orient, [$filler getName]"

# MOVED BY ONE SITE
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
$buffer setLocation [expr {$x + $site_width}] $y
write_db $out/moved.odb
$buffer setLocation $x $y

# FLIPPED IN PLACE
# setOrient keeps the origin, so the cell is put back on its old lower-left corner after the flip.
$buffer setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
$buffer setLocation $x $y
write_db $out/flipped.odb
$buffer setOrient $orient
$buffer setLocation $x $y

# RESIZED
# BUFx3 is one site wider than BUFx2.
$buffer swapMaster [$db findMaster BUFx3_ASAP7_75t_L]
write_db $out/resized.odb
$buffer swapMaster [$db findMaster BUFx2_ASAP7_75t_L]

# ANOTHER THRESHOLD VOLTAGE
# The SLVT buffer has the LVT one's size and pins, so only its implant layers differ.
$buffer swapMaster [$db findMaster BUFx2_ASAP7_75t_SL]
write_db $out/flavor.odb
$buffer swapMaster [$db findMaster BUFx2_ASAP7_75t_L]

# FILLER REMOVED
odb::dbInst_destroy $filler
write_db $out/unfilled.odb
