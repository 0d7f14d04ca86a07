# LEVEL BUFFER SRAMS
# The south row holds the even-x bank positions (0, 2), the north row the odd-x ones (1, 3). Each position's A and B
# SRAMs face each other across one pin channel, and both rows turn their write pins towards the middle channel.
set sram_width 8.36
set sram_height 42.0
set channel 6.0
set halo_x 1.0
set halo_y 1.08

set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  if {![regexp {^u_level_buffers\.u_bank_([ab])([0-3])\.} [$inst getName] -> buffer position]} {
    error "SRAM [$inst getName] is not a level-buffer bank"
  }
  dict set banks $buffer$position [$inst getName]
}
if {[dict size $banks] != 8} {
  error "found [dict size $banks] level-buffer SRAMs, expected 8"
}

# The south row starts a corner column east of the core edge, which leaves the south-west corner to the clock, reset
# and APB pins and to the first clock trunk buffer.
set corner_column 10.8
set north_y [expr {$margin + floor(($core_top - $margin - $sram_height) / $row_height) * $row_height}]
set rows [list \
  [list 0 2 $margin MY R0 [expr {$margin + $corner_column}]] \
  [list 1 3 $north_y R180 MX $margin]]
foreach row $rows {
  lassign $row west_position east_position y a_orient b_orient x
  foreach position [list $west_position $east_position] {
    set b_x [expr {$x + round(($sram_width + $channel) / $site_width) * $site_width}]
    place_macro -macro_name [dict get $banks a$position] -location [list $x $y] -orientation $a_orient
    place_macro -macro_name [dict get $banks b$position] -location [list $b_x $y] -orientation $b_orient
    set x [expr {$b_x + ceil($sram_width / $site_width) * $site_width}]
  }
}
