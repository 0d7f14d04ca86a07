set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/place/mgu.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# OUTLINE AND UTILIZATION
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.6) > 0.005} {
  fail "die aspect [format %.4f $aspect], expected 1.6"
}
set handle [open build/floorplan/floorplan.rpt]
set floorplan [read $handle]
close $handle
if {![regexp {utilization_pct\s+([0-9.]+)} $floorplan -> utilization]} {
  error "no utilization in the floorplan report"
}
if {abs($utilization - 54.0) > 0.5} {
  fail "starting utilization $utilization%, expected 54%"
}

# Outline fixed at RTL freeze
if {[$die dx] != 199152 * $dbu / 1000 || [$die dy] != 124470 * $dbu / 1000} {
  fail [format "die %.3f x %.3f um, the frozen outline is 199.152 x 124.470 um" [um [$die dx]] [um [$die dy]]]
}
if {[$core dx] != 196992 * $dbu / 1000 || [$core dy] != 122310 * $dbu / 1000} {
  fail [format "core %.3f x %.3f um, the frozen outline is 196.992 x 122.310 um" [um [$core dx]] [um [$core dy]]]
}

# LEVEL BUFFER SRAMS
# Expected row, orientation and pair order of every bank.
set expected {
  a0 {south MY 0} b0 {south R0 1} a2 {south MY 2} b2 {south R0 3}
  a1 {north R180 0} b1 {north MX 1} a3 {north R180 2} b3 {north MX 3}
}
set halo_x [expr {int(round(1.0 * $dbu))}]
set halo_y [expr {int(round(1.08 * $dbu))}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_level_buffers\.u_bank_([ab][0-3])\.} [$inst getName] -> bank]} {
    fail "unexpected macro [$inst getName]"
    continue
  }
  dict set macros $bank $inst
}
if {[dict size $macros] != 8} {
  fail "[dict size $macros] level-buffer SRAMs, expected 8"
}
dict for {bank place} $expected {
  if {![dict exists $macros $bank]} continue
  lassign $place row orient order
  set inst [dict get $macros $bank]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    fail "SRAM $bank is not fixed"
  }
  if {[$inst getOrient] ne $orient} {
    fail "SRAM $bank is [$inst getOrient], expected $orient"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "SRAM $bank leaves the core"
  }
  if {$row eq "south" && [$box yMin] - [$core yMin] > $row_height} {
    fail "SRAM $bank is not on the south edge of the core"
  }
  if {$row eq "north" && [$core yMax] - [$box yMax] > $row_height} {
    fail "SRAM $bank is not on the north edge of the core"
  }
  dict set boxes $bank [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach {west east} {a0 b0 a2 b2 a1 b1 a3 b3} {
  if {![dict exists $boxes $west] || ![dict exists $boxes $east]} continue
  set channel [um [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]]
  if {$channel < 5.5 || $channel > 6.5} {
    fail "pin channel between $west and $east is [format %.3f $channel] um, expected about 6"
  }
}
foreach {west east} {b0 a2 b1 a3} {
  if {![dict exists $boxes $west] || ![dict exists $boxes $east]} continue
  if {[lindex [dict get $boxes $west] 2] > [lindex [dict get $boxes $east] 0]} {
    fail "SRAM $west is not west of $east"
  }
}
# The north row starts at the west edge of the core, the south row one corner column of 10.8 um east of it.
if {[dict exists $boxes a1] && [lindex [dict get $boxes a1] 0] - [$core xMin] > $row_height} {
  fail "the north SRAM row does not start at the west edge of the core"
}
if {[dict exists $boxes a0] && abs([lindex [dict get $boxes a0] 0] - [$core xMin] - 10.8 * $dbu) > $row_height} {
  fail "the south SRAM row does not start 10.8 um east of the west edge of the core"
}

# KEEP-OUTS
# Every SRAM keeps out 1.0 um east and west and 1.08 um (four rows) north and south. The floorplan cuts the rows
# there, so no cell can be placed in a keep-out: the rows must be the core's full rows less each keep-out, rounded
# inwards to whole sites, with no piece shorter than ten sites. A keep-out of another size, or none, changes them.
set row_min_sites 10
set row_pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax]]
}
set core_rows [expr {[$core dy] / $row_height}]
set row_faults 0
for {set index 0} {$index < $core_rows} {incr index} {
  set bottom [expr {[$core yMin] + $index * $row_height}]
  set top [expr {$bottom + $row_height}]
  set blocked {}
  dict for {bank sram} $boxes {
    lassign $sram left sram_bottom right sram_top
    if {$top > $sram_bottom - $halo_y && $bottom < $sram_top + $halo_y} {
      lappend blocked [list [expr {$left - $halo_x}] [expr {$right + $halo_x}]]
    }
  }
  set expected {}
  set start [$core xMin]
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span block_left block_right
    lappend expected [list $start $block_left]
    set start [expr {max($start, $block_right)}]
  }
  lappend expected [list $start [$core xMax]]
  set pieces {}
  foreach piece $expected {
    lassign $piece piece_left piece_right
    set piece_left [expr {[$core xMin] + (($piece_left - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    set piece_right [expr {[$core xMin] + (($piece_right - [$core xMin]) / $site_width) * $site_width}]
    if {$piece_right - $piece_left >= $row_min_sites * $site_width} {
      lappend pieces [list $piece_left $piece_right]
    }
  }
  set actual [expr {[dict exists $row_pieces $bottom] ? [lsort -integer -index 0 [dict get $row_pieces $bottom]] : {}}]
  if {$actual ne $pieces} {
    incr row_faults
    if {$row_faults <= 5} {
      set show {}
      foreach piece $actual {
        lappend show [format "%.3f-%.3f" [um [lindex $piece 0]] [um [lindex $piece 1]]]
      }
      set want {}
      foreach piece $pieces {
        lappend want [format "%.3f-%.3f" [um [lindex $piece 0]] [um [lindex $piece 1]]]
      }
      fail [format "row at y = %.3f um spans {%s}, the SRAM keep-outs leave {%s}" [um $bottom] $show $want]
    }
  }
}
if {$row_faults > 5} {
  fail "[expr {$row_faults - 5}] more rows differ from the SRAM keep-outs"
}
if {[dict size $row_pieces] > $core_rows} {
  fail "rows outside the core's [expr {int($core_rows)}] row positions"
}
puts "rows checked against the SRAM keep-outs: [expr {int($core_rows)}] row positions, $row_faults differ"

# Global placement is not yet legal, so its cells may overlap a keep-out. The cells are checked against the
# keep-outs from detailed placement on, and the final database's check holds them.
set intruders [dict create]
set legal [expr {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) ne "global"}]
if {!$legal} {
  puts "cells not checked against the keep-outs: global placement is not legal"
}
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict for {bank sram} $boxes {
    lassign $sram left bottom right top
    if {[$box xMax] > $left - $halo_x && [$box xMin] < $right + $halo_x && [$box yMax] > $bottom - $halo_y && [$box yMin] < $top + $halo_y} {
      dict lappend intruders $bank [$inst getName]
    }
  }
}
dict for {bank names} $intruders {
  fail "[llength $names] cells lie in the halo of SRAM $bank, first [lindex $names 0]"
}

# PIN SIDES
# The clock, resets and APB lie within 12 um of the south-west corner on the south edge, clk nearest the corner.
set corner_window [expr {12 * $dbu}]
set corner_x [dict create]
set south_top [expr {[$core yMin] + 42 * $dbu}]
set north_bottom [expr {[$core yMax] - 42 * $dbu}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$layer ni {M2 M3 M4 M5 M6 M7}} {
    fail "port $name is on $layer, outside the signal layers"
  }
  if {[string match src_* $name]} {
    if {[$box xMin] != [$die xMin] || $y < $south_top || $y > $north_bottom} {
      fail "port $name is not on the west edge between the SRAM rows"
    }
  } elseif {[string match res_* $name]} {
    if {[$box xMax] != [$die xMax]} {
      fail "port $name is not on the east edge"
    }
  } elseif {[string match scan_* $name]} {
    if {[$box yMax] != [$die yMax]} {
      fail "port $name is not on the north edge"
    }
  } elseif {$name in {clk rst_n pclk presetn} || [string match apb_* $name]} {
    if {[$box yMin] != [$die yMin] || [$box xMax] > [$die xMin] + $corner_window} {
      fail [format "port %s at (%.3f, %.3f) um is outside the south-west corner window" $name [um $x] [um $y]]
    }
    dict set corner_x $name $x
  } else {
    fail "port $name has no assigned side"
  }
}

if {[dict exists $corner_x clk]} {
  dict for {name x} $corner_x {
    if {$x < [dict get $corner_x clk]} {
      fail "port $name lies nearer the south-west corner than clk"
    }
  }
}

# SUPPLY LAYERS
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "$net_name has no $layer straps"
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[[$pin_box getTechLayer] getName] ne "M9"} {
          fail "$net_name pin on [[$pin_box getTechLayer] getName], expected M9"
        }
      }
    }
  }
}
# SUPPLY GRID
# Every shape of each supply net must connect to its pins. Before detailed placement the cells are off their rows, so
# the grid's shapes alone are judged there, and the supply pins below.
set grid_mode [expr {$legal ? {} : {-floorplanning}}]
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name {*}$grid_mode} connected] || $connected != 1} {
    fail "$net_name grid is not connected: $connected"
  }
}

# SUPPLY PINS
# Every instance's power pin must be on VDD and its ground pin on VSS, from global placement on.
set supply_pins 0
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr unconnected
      if {$unconnected <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], expected $wanted"
      }
    }
  }
}
if {$unconnected > 5} {
  fail "[expr {$unconnected - 5}] more supply pins are not on their supply net"
}
if {$supply_pins == 0} {
  fail "no supply pins found"
}
puts "supply pins checked: $supply_pins, $unconnected not on their supply net"

# ROUTING LAYERS
# Every stage that estimates or routes wires sets signals on M2 to M7 and the clock on M4 to M7, and no flow script
# sets other layers.
set layer_setting "set_routing_layers -signal M2-M7 -clock M4-M7"
set layer_scripts {}
foreach script [lsort [glob flow/*.tcl]] {
  set handle [open $script]
  set text [read $handle]
  close $handle
  foreach line [regexp -all -inline -line {^\s*set_routing_layers.*$} $text] {
    if {[string trim $line] ne $layer_setting} {
      fail "$script sets other routing layers: [string trim $line]"
    } else {
      lappend layer_scripts [file tail $script]
    }
  }
}
foreach script {global_place.tcl place.tcl cts.tcl route.tcl} {
  if {$script ni $layer_scripts} {
    fail "flow/$script does not set '$layer_setting'"
  }
}

# DATAPATH SLOTS
set handle [open build/datapath/slots.tsv]
set slots 0
while {[gets $handle line] >= 0} {
  if {[llength [split $line \t]] != 4} {
    error "unreadable slot line: $line"
  }
  lassign [split $line \t] name x y orient
  set inst [$block findInst $name]
  incr slots
  if {$inst eq "NULL"} {
    fail "datapath register $name is missing"
    continue
  }
  lassign [$inst getLocation] actual_x actual_y
  if {$actual_x != $x || $actual_y != $y || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne "FIRM"} {
    fail "datapath register $name is off its slot"
  }
}
close $handle
if {$slots == 0} {
  fail "no datapath slots"
}

# SCAN CHAINS
# A chain is followed from its scan input through SI and QN, across any buffers, to its scan output.
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
      lappend loads {*}[loads_through_buffers [$output getNet]]
    } else {
      lappend loads [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port $bterm]
  }
  return $loads
}
# A spare flip-flop that a fix has put to use is no longer tied, and it must sit in a chain like every other.
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL" \
        && ![string match spare_*_tie_* [[$scan_input getNet] getName]]} {
      incr scan_flops
    }
    continue
  } elseif {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master] && ![regexp {^u_(clk_reset|result_reset|pclk_reset|core_reset_pclk)_sync\.} [$inst getName]]} {
    fail "flip-flop [$inst getName] is not a scan flop"
  }
}
set chained 0
for {set chain 0} {$chain < 17} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set next {}
    foreach load [loads_through_buffers $net] {
      lassign $load kind term
      if {$kind eq "pin" && [[$term getMTerm] getName] eq "SI"} {
        lappend next $term
      }
    }
    if {[llength $next] != 1} break
    set last [[lindex $next 0] getInst]
    set net [[$last findITerm QN] getNet]
    incr length
    if {$length > $scan_flops} {
      fail "chain $chain loops"
      break
    }
  }
  set ends {}
  foreach load [loads_through_buffers $net] {
    lassign $load kind term
    if {$kind eq "port"} {
      lappend ends [$term getName]
    }
  }
  if {"scan_out\[$chain\]" ni $ends} {
    fail "chain $chain does not reach scan_out\[$chain\] after $length flops"
  }
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set drivers 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    fail "scan_out\[$chain\] has $drivers drivers"
  }
  # A port on a net of another name leaves the old net free to carry the port's name into the netlist.
  if {[$port_net getName] ne "scan_out\[$chain\]"} {
    fail "scan_out\[$chain\] is on net [$port_net getName]"
  }
  if {$last ne "" && [string match *sync.stage1_q* [$last getName]]} {
    fail "chain $chain ends on synchronizer [$last getName]"
  }
  incr chained $length
}
if {$chained != $scan_flops} {
  fail "chains hold $chained of $scan_flops scan flops"
}

# SLVT SHARE
# Fillers and tap cells are not logic and are left out of the count.
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  incr logic_cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt_cells
  } elseif {![string match *_ASAP7_75t_L $master]} {
    fail "cell [$inst getName] is $master, neither LVT nor SLVT"
  }
}
set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
puts [format "SLVT share %.2f%% (%d of %d cells)" $slvt_share $slvt_cells $logic_cells]
if {$slvt_share > 32.0} {
  fail [format "SLVT share %.2f%% over the limit of 32%%" $slvt_share]
}

puts "checked $database: $slots datapath slots, $chained flops in 17 chains, $failures failures"
if {$failures} {
  exit 1
}
