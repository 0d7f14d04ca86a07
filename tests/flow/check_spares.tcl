read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# PLAN
# Twenty-six islands of 41 cells each, as the specification's spare cell section gives them.
set planned_islands 26
set plan {
  SDFHx1_ASAP7_75t_L  3
  AO22x1_ASAP7_75t_L  4
  XOR2x1_ASAP7_75t_L  3
  AOI21x1_ASAP7_75t_L 3
  OAI21x1_ASAP7_75t_L 3
  NAND2x1_ASAP7_75t_L 5
  NOR2x1_ASAP7_75t_L  5
  BUFx2_ASAP7_75t_L   4
  INVx1_ASAP7_75t_L   6
  TIELOx1_ASAP7_75t_L 4
  TIEHIx1_ASAP7_75t_L 1
}
set register_reach 25.0
set channel_reach 50.0
set clearance 2.0

# SPARES BY ISLAND
set islands [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} continue
  dict lappend islands $island $inst
}
if {[dict size $islands] != $planned_islands} {
  fail "[dict size $islands] spare islands, planned $planned_islands"
}

# COUNTS, PLACEMENT AND TIES
set centres {}
set spare_count 0
set spare_area 0.0
dict for {island insts} $islands {
  set counts [dict create]
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst $insts {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict incr counts $master
    incr spare_count
    set box [$inst getBBox]
    set spare_area [expr {$spare_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    if {![$inst isPlaced] || [$inst getPlacementStatus] ne "LOCKED"} {
      fail "$name is [$inst getPlacementStatus], not placed and locked"
    }
    if {![$inst isDoNotTouch]} {
      fail "$name is not marked do-not-touch"
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {[string match TIELO* $master]} {
          if {$net eq "NULL" || ![$net isDoNotTouch]} {
            fail "$name/$pin drives no do-not-touch tie net"
            continue
          }
          foreach load [$net getITerms] {
            set owner [[$load getInst] getName]
            if {$load ne $iterm && ![string match spare_${island}_* $owner]} {
              fail "tie net [$net getName] reaches $owner outside its island"
            }
          }
          if {[llength [$net getBTerms]]} {
            fail "tie net [$net getName] reaches a port"
          }
        } elseif {$net ne "NULL"} {
          fail "$name/$pin is connected to [$net getName]"
        }
      } else {
        set driver ""
        if {$net ne "NULL"} {
          foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
              set driver $term
            }
          }
        }
        if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]] ||
            ![string match spare_${island}_* [[$driver getInst] getName]]} {
          fail "$name/$pin is not tied low within island $island"
        }
      }
    }
  }
  dict for {master count} $plan {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$found != $count} {
      fail "island $island holds $found $master, planned $count"
    }
  }
  dict for {master count} $counts {
    if {![dict exists $plan $master]} {
      fail "island $island holds $count $master, which the plan does not name"
    }
  }
  lappend centres [list $island [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] \
    [list $x0 $y0 $x1 $y1]]
}

# KEEP-OUTS
# No island comes within the clearance of an SRAM row, which holds the pin channels, or of a datapath slot.
set sram_rows [dict create]
set core [$block getCoreArea]
set slots {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set side [expr {[$box yMin] < ([$core yMin] + [$core yMax]) / 2 ? "south" : "north"}]
    dict lappend sram_rows $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[$inst getPlacementStatus] eq "FIRM"} {
    lappend slots [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $sram_rows] != 2 || [llength $slots] == 0} {
  fail "expected two SRAM rows and the datapath slots, found [dict size $sram_rows] rows and [llength $slots] slots"
}
proc apart {a b gap} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax1 + $gap <= $bx0 || $bx1 + $gap <= $ax0 || $ay1 + $gap <= $by0 || $by1 + $gap <= $ay0}]
}
set gap [expr {round($clearance * $dbu)}]
set row_boxes {}
set channels {}
dict for {side boxes} $sram_rows {
  set boxes [lsort -integer -index 0 $boxes]
  set x0 [lindex $boxes 0 0]
  set y0 [lindex $boxes 0 1]
  set x1 [lindex $boxes end 2]
  set y1 [lindex $boxes end 3]
  lappend row_boxes [list $x0 $y0 $x1 $y1]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    set west [lindex $boxes [expr {$index - 1}] 2]
    set east [lindex $boxes $index 0]
    if {$east - $west > $dbu} {
      lappend channels [list $west $y0 $east $y1]
    }
  }
}
foreach centre $centres {
  lassign $centre island x y box
  foreach row $row_boxes {
    if {![apart $box $row $gap]} {
      fail "island $island lies within $clearance um of an SRAM row"
    }
  }
  foreach slot $slots {
    if {![apart $box $slot $gap]} {
      fail "island $island lies within $clearance um of a datapath slot"
      break
    }
  }
}

# REACH
# Every register of every unit lies within the register reach of an island centre. Registers inside an SRAM pin
# channel are measured against the channel reach, since no island may stand in a channel. Global placement is not yet
# legal and leaves registers over the SRAMs, so the reach is measured only from detailed placement on.
set reach [dict create]
set global_stage [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "global"}]
if {$global_stage} {
  puts "reach not measured on a global placement"
}
foreach inst [expr {$global_stage ? {} : [$block getInsts]}] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master] || [string match spare_* [$inst getName]]} continue
  if {![regexp {^(u_[a-z_]+)\.} [string map {\\ {}} [$inst getName]] -> unit]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set limit $register_reach
  foreach channel $channels {
    lassign $channel cx0 cy0 cx1 cy1
    if {$x >= $cx0 && $x <= $cx1 && $y >= $cy0 && $y <= $cy1} {
      set limit $channel_reach
    }
  }
  set nearest 1e9
  foreach centre $centres {
    lassign $centre island ix iy
    set nearest [expr {min($nearest, hypot($x / $dbu - $ix, $y / $dbu - $iy))}]
  }
  if {![dict exists $reach $unit]} {
    dict set reach $unit [list 0 0.0 0]
  }
  lassign [dict get $reach $unit] registers farthest beyond
  incr registers
  set farthest [expr {max($farthest, $nearest)}]
  if {$nearest > $limit} {
    incr beyond
    if {$beyond == 1} {
      fail "[$inst getName] of $unit lies [format %.1f $nearest] um from the nearest island, more than $limit um"
    }
  }
  dict set reach $unit [list $registers $farthest $beyond]
}
if {!$global_stage && [dict size $reach] == 0} {
  fail "no unit registers found"
}

# REPORT
puts [format "%-24s %9s %11s %7s" unit registers farthest_um beyond]
dict for {unit figures} $reach {
  lassign $figures registers farthest beyond
  puts [format "%-24s %9d %11.1f %7d" $unit $registers $farthest $beyond]
}
puts [format "spare cells %d in %d islands, %.1f um2" $spare_count [dict size $islands] $spare_area]
if {$failures} {
  puts "SPARES FAIL $failures"
  exit 1
}
puts "SPARES PASS $spare_count cells in [dict size $islands] islands"
