source flow/setup.tcl
read_db build/scan/mgu.odb
set_dont_use $dont_use
set out build/datapath
file mkdir $out

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# STAGE COLUMNS
# One column for each pipeline stage of a lane, west to east in data order.
set columns {
  {u_hsum.s1_*}
  {u_hsum.s2_*}
  {hold_pair_q}
  {u_hrow.s1_*}
  {u_hrow.s2_*}
  {u_vmul.s1_*}
  {u_vmul.s2_*}
  {hold_row_q}
  {u_vsum.s1_*}
  {u_vsum.s2_*}
  {hold_upper_q}
  {u_final.s1_*}
  {u_final.s2_*}
}
set lanes {u_lane_r u_lane_g u_lane_b u_lane_a}

# REGISTERS BY LANE AND COLUMN
set found [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(u_lane_[rgba])\.(.+)$} $name -> lane local]} continue
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set local [string map {\\ ""} $local]
  if {![regexp {^([^\[$]+)(?:\[(\d+)\])?} $local -> register bit]} {
    error "cannot read the register name of $name"
  }
  if {$bit eq ""} {
    set bit 0
  }
  set column -1
  for {set index 0} {$index < [llength $columns]} {incr index} {
    foreach pattern [lindex $columns $index] {
      if {[string match $pattern $register]} {
        set column $index
      }
    }
  }
  if {$column < 0} continue
  dict lappend found $lane,$column [list $register $bit $inst]
}
foreach lane $lanes {
  for {set index 0} {$index < [llength $columns]} {incr index} {
    if {![dict exists $found $lane,$index]} {
      error "no register of $lane in column [lindex $columns $index]"
    }
  }
}

# LANE BANDS
# The four bands fill the middle four fifths of the core, R at the top and A at the bottom.
set core_height [expr {[$core yMax] - [$core yMin]}]
set band_rows [expr {int(0.8 * $core_height / 4 / $row_height)}]
set bands_bottom [expr {[$core yMin] + (($core_height / $row_height) / 2 - 2 * $band_rows) * $row_height}]
set sram_east [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_east [expr {max($sram_east, [[$inst getBBox] xMax])}]
  }
}
set core_width [expr {[$core xMax] - [$core xMin]}]
set lanes_west [expr {$sram_east + 20 * $dbu}]
set lanes_east [expr {[$core xMin] + int(0.7 * $core_width)}]
set column_pitch [expr {($lanes_west < $lanes_east) ? ($lanes_east - $lanes_west) / [llength $columns] : 0}]
if {$column_pitch <= 0} {
  error "no room for the lane columns between the SRAMs and the encoders"
}

# OCCUPIED SITES
# Taps and end caps are already fixed, so a slot that lands on one moves east by whole sites.
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
proc free_x {row_y x width} {
  upvar taken taken site_width site_width
  set moved 1
  while {$moved} {
    set moved 0
    if {![dict exists $taken $row_y]} break
    foreach span [dict get $taken $row_y] {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set x [expr {$right + (($right - $x) % $site_width ? $site_width - ($right - $x) % $site_width : 0)}]
        set moved 1
      }
    }
  }
  return $x
}

# SLOTS
set slots [open $out/slots.tsv w]
set placed 0
for {set lane_index 0} {$lane_index < 4} {incr lane_index} {
  set lane [lindex $lanes $lane_index]
  set band_bottom [expr {$bands_bottom + (3 - $lane_index) * $band_rows * $row_height}]
  for {set index 0} {$index < [llength $columns]} {incr index} {
    set registers [lsort -dictionary -index 0 [lsort -integer -index 1 [dict get $found $lane,$index]]]
    set column_x [expr {$lanes_west + $index * $column_pitch}]
    set column_x [expr {$column_x - ($column_x - [$core xMin]) % $site_width}]
    set count 0
    foreach entry $registers {
      set inst [lindex $entry 2]
      set width [[$inst getMaster] getWidth]
      set row_index [expr {$count % $band_rows}]
      set stack [expr {$count / $band_rows}]
      set y [expr {$band_bottom + $row_index * $row_height}]
      set row [lindex [$block getRows] 0]
      foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $column_x && [$box xMax] > $column_x} {
          set row $candidate
        }
      }
      set x [free_x $y [expr {$column_x + $stack * ($width + 2 * $site_width)}] $width]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      # FIRM is the database's name for a DEF FIXED placement.
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $width}]]
      puts $slots "[$inst getName]\t$x\t$y\t[$row getOrient]"
      incr count
      incr placed
    }
  }
}
close $slots

puts "datapath registers placed: $placed"
write_db $out/mgu.odb
