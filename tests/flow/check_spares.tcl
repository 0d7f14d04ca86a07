set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# USED SPARES
# A metal-only fix lists the spares it wires into the logic, one line each after the header. A list that cannot be
# read ends the check at once, before the database is read.
set used [dict create]
set listed [dict create]
set using [info exists ::env(SPARES_USED)]
if {$using} {
  set list_file $::env(SPARES_USED)
  set message "SPARES_USED is empty"
  if {$list_file eq "" || [catch {
    set channel [open $list_file r]
    set text [read $channel]
    close $channel
  } message]} {
    fail "cannot read the used spare list: $message"
    puts "SPARES FAIL $failures"
    exit 1
  }
  set lines [split $text \n]
  if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
  }
  if {[lindex $lines 0] ne "instance\tmaster\tisland"} {
    fail "$list_file line 1 is not the header instance, master, island (tab separated)"
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![regexp {^\S+\t\S+\tspare_\d+$} $line]} {
      fail "$list_file line $number is malformed: '$line'"
      continue
    }
    lassign $fields name master island
    if {[dict exists $listed $name]} {
      fail "$list_file line $number lists $name again"
      continue
    }
    dict set listed $name [list $master $island]
  }
  if {[dict size $listed] == 0} {
    fail "$list_file lists no spare"
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each listed cell must be a spare of the listed master and island. Tie low cells serve their rows and are no spares.
dict for {name entry} $listed {
  lassign $entry master island
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "used spare $name is not in the database"
    continue
  }
  set actual [[$inst getMaster] getName]
  if {![regexp {^(spare_\d+)_} $name -> prefix] || [string match TIELO* $actual]} {
    fail "used spare $name is not a spare cell"
    continue
  }
  if {$actual ne $master} {
    fail "used spare $name is $actual, listed as $master"
  }
  if {$prefix ne $island} {
    fail "used spare $name lies in island $prefix, listed in $island"
  }
  dict set used $name $prefix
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

# CLOCK NETS
# A used flip-flop must be clocked by a net of the tree. The nets are followed as the clock report follows them, from
# each clock port through buffers, inverters and clock gates.
set clock_nets [dict create]
if {[dict size $used]} {
  foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "clock port $port not found"
      continue
    }
    set pending [list [list [$bterm getNet] ungated]]
    while {[llength $pending]} {
      lassign [lindex $pending 0] net gating
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          set output [[$inst findITerm GCLK] getNet]
          set next gated
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
          set output [[$inst findITerm Y] getNet]
          set next $gating
        } else {
          continue
        }
        if {$output ne "NULL" && ![dict exists $clock_nets [$output getName]]} {
          dict set clock_nets [$output getName] [list $port $next [$inst getName]]
          lappend pending [list $output $next]
        }
      }
    }
  }
}

# COUNTS, PLACEMENT AND TIES
set centres {}
set used_counts [dict create]
set used_clocks {}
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

    # A used spare is held to the rules of the logic around it instead of the tie rules.
    if {[dict exists $used $name]} {
      dict incr used_counts "spare_$island $master"
      set flop [regexp {^(SDF|DFF)} $master]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL"} {
          fail [expr {[$iterm isOutputSignal] ? "used spare $name/$pin drives no net" : "used spare $name/$pin is unconnected"}]
          continue
        }
        set net_name [$net getName]
        set drivers {}
        set loads 0
        foreach term [$net getITerms] {
          if {$term eq $iterm} continue
          if {[$term isOutputSignal]} {
            lappend drivers [[$term getInst] getName] [[[$term getInst] getMaster] getName]
          } elseif {[$term isInputSignal]} {
            incr loads
          }
        }
        foreach port [$net getBTerms] {
          if {[$port getIoType] eq "INPUT"} {
            lappend drivers [$port getName] port
          } else {
            incr loads
          }
        }
        if {[$iterm isOutputSignal]} {
          foreach {driver driver_master} $drivers {
            fail "used spare $name/$pin drives $net_name together with $driver"
          }
          if {!$loads} {
            fail "used spare $name/$pin drives $net_name, which has no load"
          }
          continue
        }
        if {![llength $drivers]} {
          fail "used spare $name/$pin is on $net_name, which has no driver"
          continue
        }
        lassign $drivers driver driver_master
        if {[string match TIE* $driver_master]} {
          fail "used spare $name/$pin is tied by $driver"
        } elseif {$flop && $pin eq "CLK"} {
          if {[dict exists $clock_nets $net_name]} {
            lassign [dict get $clock_nets $net_name] port gating tree_cell
            lappend used_clocks "$name/CLK on $net_name from $tree_cell, $port $gating"
          } else {
            fail "used spare $name/CLK is on $net_name, which no clock tree cell drives"
          }
        }
      }
      continue
    }

    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {[string match TIELO* $master]} {
          # A row whose spares are all used can leave its tie cell with no net, and the cell stays where it is. A spare
          # of that row still meant to be tied fails at its own inputs.
          if {$net eq "NULL" && "spare_$island" in [dict values $used]} {
            continue
          }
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
if {$using} {
  puts [format "%-9s %-20s %4s %7s" island cell used planned]
  foreach key [lsort [dict keys $used_counts]] {
    lassign $key island master
    set planned [expr {[dict exists $plan $master] ? [dict get $plan $master] : 0}]
    puts [format "%-9s %-20s %4d %7d" $island $master [dict get $used_counts $key] $planned]
  }
  foreach line $used_clocks {
    puts $line
  }
  set used_islands [lsort -unique [dict values $used]]
  puts "used spares [dict size $used] of [dict size $listed] listed, in [llength $used_islands] islands"
}
if {$failures} {
  puts "SPARES FAIL $failures"
  exit 1
}
puts "SPARES PASS $spare_count cells in [dict size $islands] islands"
