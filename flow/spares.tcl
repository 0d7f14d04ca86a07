source flow/setup.tcl
read_db build/datapath/mgu.odb
set out build/spares
file mkdir $out

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ISLAND CONTENTS
# The library has no 2:1 multiplexer, so a spare AO22 with a spare inverter on its select serves as one.
set kinds {
  flop     SDFHx1_ASAP7_75t_L  3
  ao22     AO22x1_ASAP7_75t_L  4
  xor2     XOR2x1_ASAP7_75t_L  3
  aoi21    AOI21x1_ASAP7_75t_L 3
  oai21    OAI21x1_ASAP7_75t_L 3
  nand2    NAND2x1_ASAP7_75t_L 5
  nor2     NOR2x1_ASAP7_75t_L  5
  buffer   BUFx2_ASAP7_75t_L   4
  inverter INVx1_ASAP7_75t_L   6
}
set island_rows 4
set tie_low [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_L]

# Cells go to the island's rows widest first, each to the row with the least width so far.
set cells {}
foreach {kind master count} $kinds {
  set width [[$db findMaster $master] getWidth]
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list ${kind}_$index $master $width]
  }
}
set cells [lsort -integer -decreasing -index 2 $cells]
set row_widths [lrepeat $island_rows [$tie_low getWidth]]
set row_cells [lrepeat $island_rows {}]
foreach cell $cells {
  set row 0
  for {set index 1} {$index < $island_rows} {incr index} {
    if {[lindex $row_widths $index] < [lindex $row_widths $row]} {
      set row $index
    }
  }
  lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $cell 2]}]
  set cells_of_row [lindex $row_cells $row]
  lappend cells_of_row $cell
  lset row_cells $row $cells_of_row
}
set shortest 0
for {set index 1} {$index < $island_rows} {incr index} {
  if {[lindex $row_widths $index] < [lindex $row_widths $shortest]} {
    set shortest $index
  }
}
lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [$tie_high getWidth]}]
set island_width 0
foreach width $row_widths {
  set island_width [expr {max($island_width, $width)}]
}
set island_height [expr {$island_rows * $row_height}]

# KEEP-OUTS
# Islands keep 2 um from the SRAM rows, which covers their pin channels, and from the datapath slots.
set clearance [expr {2 * $dbu}]
set bin [expr {$dbu}]
set blocked [dict create]
proc block_box {x0 y0 x1 y1} {
  upvar blocked blocked bin bin
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      dict set blocked $i,$j 1
    }
  }
}
proc box_free {x0 y0 x1 y1} {
  upvar blocked blocked bin bin
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      if {[dict exists $blocked $i,$j]} {
        return 0
      }
    }
  }
  return 1
}
set sram_rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set side [expr {[$box yMin] < ([$core yMin] + [$core yMax]) / 2 ? "south" : "north"}]
    if {[dict exists $sram_rows $side]} {
      lassign [dict get $sram_rows $side] x0 y0 x1 y1
      dict set sram_rows $side [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set sram_rows $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  } elseif {[$inst getPlacementStatus] eq "FIRM"} {
    block_box [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]
  }
}
dict for {side box} $sram_rows {
  lassign $box x0 y0 x1 y1
  block_box [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]
}

# ISLAND CENTRES
# A grid of 7 by 4 over the core leaves no point more than 20.8 um from a centre. A centre that falls on a keep-out
# moves to the nearest free place, and one that would come within 12 um of another island is dropped.
set columns 7
set grid_rows 4
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set step_x [expr {round(0.5 * $dbu / $site_width) * $site_width}]
set search [expr {30 * $dbu}]
set offsets {}
for {set dx [expr {-$search}]} {$dx <= $search} {incr dx $step_x} {
  for {set dy [expr {-$search}]} {$dy <= $search} {incr dy $row_height} {
    lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
  }
}
set offsets [lsort -real -index 0 $offsets]
set edge [expr {3 * $dbu}]
set islands {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $grid_rows} {incr row} {
    set target_x [expr {[$core xMin] + round(($column + 0.5) * $core_width / $columns)}]
    set target_y [expr {[$core yMin] + round(($row + 0.5) * $core_height / $grid_rows)}]
    set found {}
    foreach offset $offsets {
      lassign $offset distance dx dy
      set x0 [expr {$target_x + $dx - $island_width / 2}]
      set x0 [expr {$x0 - ($x0 - [$core xMin]) % $site_width}]
      set y0 [expr {$target_y + $dy - $island_height / 2}]
      set y0 [expr {$y0 - ($y0 - [$core yMin]) % $row_height}]
      set x1 [expr {$x0 + $island_width}]
      set y1 [expr {$y0 + $island_height}]
      if {$x0 < [$core xMin] + $edge || $y0 < [$core yMin] + $edge} continue
      if {$x1 > [$core xMax] - $edge || $y1 > [$core yMax] - $edge} continue
      if {[box_free $x0 $y0 $x1 $y1]} {
        set found [list $x0 $y0 $distance]
        break
      }
    }
    if {$found eq ""} {
      puts "spares: no free place within 30 um of grid point $column,$row"
      continue
    }
    lassign $found x0 y0 distance
    set crowded 0
    foreach island $islands {
      lassign $island other_x other_y
      if {hypot($x0 - $other_x, $y0 - $other_y) < 12 * $dbu} {
        set crowded 1
      }
    }
    if {$crowded} {
      puts "spares: grid point $column,$row dropped, its nearest free place lies within 12 um of another island"
      continue
    }
    lappend islands [list $x0 $y0 $distance]
  }
}

# OCCUPIED SITES
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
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
proc row_at {y x} {
  upvar block block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      return $row
    }
  }
  error "no row at [expr {$x / 1000.0}], [expr {$y / 1000.0}] um"
}

# SPARE CELLS
# Every input is tied low by a tie cell of its own row, the outputs stay open, and the flop's clock is tied low too,
# so the spares take no clock power and no place in the clock tree or the scan chains. The high tie cell is itself a
# spare. Both instances and tie nets are marked do-not-touch, so no repair resizes, buffers or removes them.
set report [open $out/spares.rpt w]
puts $report "island\tx_um\ty_um\tmoved_um\tcells"
set spares {}
set tie_nets {}
set island_index 0
foreach island $islands {
  lassign $island x0 y0 distance
  set prefix [format spare_%02d $island_index]
  set placed 0
  for {set row 0} {$row < $island_rows} {incr row} {
    set y [expr {$y0 + $row * $row_height}]
    set members [list [list low_$row TIELOx1_ASAP7_75t_L [$tie_low getWidth]]]
    if {$row == $shortest} {
      lappend members [list high TIEHIx1_ASAP7_75t_L [$tie_high getWidth]]
    }
    lappend members {*}[lindex $row_cells $row]
    set x $x0
    set low_net ""
    foreach member $members {
      lassign $member name master width
      set x [free_x $y $x $width]
      set row_object [row_at $y $x]
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
      $inst setOrient [$row_object getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      lappend spares $inst
      dict lappend taken $y [list $x [expr {$x + $width}]]
      set x [expr {$x + $width}]
      incr placed
      if {$master eq "TIELOx1_ASAP7_75t_L"} {
        set low_net [odb::dbNet_create $block ${prefix}_tie_$row]
        [$inst findITerm L] connect $low_net
        lappend tie_nets $low_net
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low_net
        }
      }
    }
  }
  puts $report [format "%s\t%.3f\t%.3f\t%.1f\t%d" $prefix [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($distance) / $dbu}] $placed]
  incr island_index
}
close $report
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts [exec cat $out/spares.rpt]

write_db $out/mgu.odb
