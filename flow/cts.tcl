source flow/corners.tcl
read_db build/place/mgu.odb
read_sdc constraints/mgu_flow.sdc
set_dont_use $dont_use
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set out build/cts
file mkdir $out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the registers. Their
# clock pins leave the net here and join a leaf of the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}
if {[llength $srams] != 8} {
  error "found [llength $srams] SRAMs, expected 8"
}

# SINK CENTROID
# Every register of the core clock counts once, whether it hangs on the root or behind a clock gate.
set pending [list [[$block findBTerm clk] getNet]]
set sink_count 0
set sum_x 0.0
set sum_y 0.0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lassign [center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr sink_count
    }
  }
}
set centroid_x [expr {round($sum_x / $sink_count)}]
set centroid_y [expr {round($sum_y / $sink_count)}]

# CLOCK TRUNK
# Large buffers lead from the pin at the south-west corner to the centroid, one beside the pin, one at the centroid
# and one more for every further 100 um. The last one drives the tap net, and the tree builder works below it.
set trunk_cell BUFx24_ASAP7_75t_SL
set trunk_pitch [expr {100 * $dbu}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set start_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set start_y [expr {[$core yMin] + 2 * $dbu}]
set length [expr {abs($centroid_x - $start_x) + abs($centroid_y - $start_y)}]
set stages [expr {int(ceil(double($length) / $trunk_pitch)) + 1}]
set trunk_nets {}
# insert_buffer takes every load of the net it is given, so the buffers are inserted from the centroid back to the pin.
for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
  set fraction [expr {double($stage) / ($stages - 1)}]
  set x [expr {($start_x + $fraction * ($centroid_x - $start_x)) / double($dbu)}]
  set y [expr {($start_y + $fraction * ($centroid_y - $start_y)) / double($dbu)}]
  insert_buffer -net clk -buffer_cell $trunk_cell -location [list $x $y] \
    -buffer_name clk_trunk_buffer_$stage -net_name clk_trunk_$stage
}
set tap_net [[$block findBTerm clk] getNet]
for {set stage 0} {$stage < $stages} {incr stage} {
  lappend trunk_nets $tap_net
  set loads [lmap iterm [$tap_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
  set buffer [lindex $loads 0]
  set tap_net [[$buffer findITerm Y] getNet]
}
set report [open $out/trunk.rpt w]
puts $report [format "sinks %d centroid %.2f %.2f stages %d length %.1f um" $sink_count \
  [expr {double($centroid_x) / $dbu}] [expr {double($centroid_y) / $dbu}] $stages [expr {double($length) / $dbu}]]
close $report

# The trunk wires keep twice the default spacing, which halves their coupling. They keep the default width, since the
# deck forbids a width of an even multiple of the minimum (M4.W.3), which double-width jogs broke in run route-02. The
# stub from the pin keeps the default rule, because the next pin stands at the normal pitch beside it.
create_ndr -name clock_trunk -spacing {M2:M7 *2}
foreach net [lrange $trunk_nets 1 end] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# CLOCK GATES
# Synthesis leaves every gate at ICGx2 in LVT, which is too weak for a leaf tree of up to a hundred registers.
set gate_cell [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_cell
  }
}

# CLOCK GATES SPLIT BY CLUSTER
# A gate whose registers lie in two groups far apart gets a second gate on the same clock, enable and test enable,
# and each gate then drives one group. The output counter's write-back gate clocks the word and position registers
# beside the level buffers and the data registers 130 um east of them; the tree builder hung three data registers
# on a leaf beside the first group, and their clock pins reached 67.5 ps of slew at TT in run route-04, against 60.
# Gates whose registers span more than 120 um, half-perimeter, are split in two by a two-means clustering.
set split_limit [expr {120 * $dbu}]
set split_report {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[center [$iterm getInst]]]
    }
  }
  if {[llength $sinks] < 2} continue
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
  if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] <= $split_limit} continue
  # Two-means from the two extreme sinks along the longer side.
  if {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]} {
    set axis 1
  } else {
    set axis 2
  }
  set ordered [lsort -integer -index $axis $sinks]
  set means [list [lrange [lindex $ordered 0] 1 2] [lrange [lindex $ordered end] 1 2]]
  for {set round 0} {$round < 20} {incr round} {
    set groups {{} {}}
    foreach sink $sinks {
      lassign $sink iterm x y
      set distances [lmap mean $means { expr {abs($x - [lindex $mean 0]) + abs($y - [lindex $mean 1])} }]
      set side [expr {[lindex $distances 1] < [lindex $distances 0] ? 1 : 0}]
      lset groups $side [concat [lindex $groups $side] [list $sink]]
    }
    set means [lmap group $groups {
      list [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}] \
        [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
    }]
  }
  set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone]
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set clone_net [odb::dbNet_create $block [$gated getName]_clone]
  $clone_net setSigType CLOCK
  [$clone findITerm GCLK] connect $clone_net
  foreach sink [lindex $groups 1] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $clone_net
  }
  $clone setLocation {*}[lindex $means 1]
  $clone setPlacementStatus PLACED
  lappend split_report [format "%s split: %d and %d registers, groups at (%.1f, %.1f) and (%.1f, %.1f) um" \
    [$inst getName] [llength [lindex $groups 0]] [llength [lindex $groups 1]] \
    {*}[lmap value [concat {*}$means] { expr {double($value) / $dbu} }]]
}
global_connect

# CLOCK GATES BESIDE THEIR REGISTERS
# Placement leaves a gate near its enable logic, up to 120 um from its registers, and the tree builder then balances
# the whole clock to that gate's deep subtree. Each gate moves to the centroid of its registers, and its enable path
# takes the distance instead.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count} {
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  }
}
detailed_placement

# TREE BELOW THE TRUNK
# The tree builder gives the clock gates a tree of their own, as it does macros. Clusters of up to 16 gates within
# 100 um keep that tree shallower than the default clusters do.
set_routing_layers -signal M2-M7 -clock M4-M7
# Sign-off holds clock pins to 60 ps of slew at TT. The tree's repair works at SS, where slews run about a fifth longer.
set_max_transition -clock_path 55 [get_clocks clk]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -macro_clustering_size 16 -macro_clustering_max_diameter 100 -repair_clock_nets \
  -apply_ndr none

# CLOCK BRANCHES TOWARDS THE MEAN
# The tree builder balances the gated branches against the ungated tree in whole delay buffers and with clusters of
# gates up to 100 um across, which left gated branches 35 ps ahead of the mean and the ungated leaves beside the SRAMs
# 35 ps behind it. Each clock gate, and each ungated leaf buffer that drives only registers, moves to the net of the
# ungated tree within 40 um whose arrival brings its registers' mean closest to the mean of all registers. Two passes
# let the nets settle after their loads change.
set_propagated_clock [get_clocks clk]
proc arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}
proc branch_registers {net} {
  set registers {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend registers $inst
      }
    }
  }
  return $registers
}
set balance_report {}
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement

  # Ungated tree buffers and the branches that hang on them
  set taps {}
  set branches {}
  set pending [list $tap_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend branches [list $iterm [branch_registers [[$inst findITerm GCLK] getNet]]]
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        # A tap above a large ungated subtree would slow all of it with the loads it takes.
        if {[llength [branch_registers $output]] <= 30} {
          lappend taps $inst
        }
        lappend pending $output
        set only_registers 1
        foreach load [$output getITerms] {
          if {[$load isInputSignal] && ([[$load getMTerm] getName] ne "CLK" || [string match ICG* [[[$load getInst] getMaster] getName]])} {
            set only_registers 0
          }
        }
        if {$only_registers} {
          lappend branches [list $iterm [branch_registers $output]]
        }
      }
    }
  }
  set arrival_sum 0.0
  set register_count 0
  foreach branch $branches {
    foreach register [lindex $branch 1] {
      set arrival_sum [expr {$arrival_sum + [arrival $register CLK]}]
      incr register_count
    }
  }
  set target [expr {$arrival_sum / $register_count}]

  set moved 0
  set added {}
  foreach branch $branches {
    lassign $branch iterm registers
    if {![llength $registers]} continue
    set sum 0.0
    foreach register $registers {
      set sum [expr {$sum + [arrival $register CLK]}]
    }
    set branch_arrival [expr {$sum / [llength $registers]}]
    if {abs($branch_arrival - $target) <= 15} continue
    set inst [$iterm getInst]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    lassign [center $inst] load_x load_y
    lassign [center $driver] x y
    set offset [expr {$branch_arrival - [arrival $driver Y] - 0.25 * abs($x - $load_x) / $dbu - 0.25 * abs($y - $load_y) / $dbu}]
    set best ""
    foreach candidate $taps {
      if {$candidate eq $inst} continue
      lassign [center $candidate] x y
      set distance [expr {double(abs($x - $load_x) + abs($y - $load_y)) / $dbu}]
      if {$distance > 40} continue
      if {[llength [[[$candidate findITerm Y] getNet] getITerms]] > 24} continue
      if {[dict exists $added [$candidate getName]] && [dict get $added [$candidate getName]] >= 3} continue
      set predicted [expr {[arrival $candidate Y] + $offset + 0.25 * $distance}]
      if {$best eq "" || abs($predicted - $target) < abs($best_predicted - $target)} {
        set best $candidate
        set best_predicted $predicted
      }
    }
    # A branch may not cross the mean by more than 5 ps. Extraction takes less off the short branches near the trunk's
    # root than off the mean, so one moved past the mean became the latest sink in run route-10.
    set crosses [expr {($best_predicted - $target) * ($branch_arrival - $target) < 0 && abs($best_predicted - $target) > 5}]
    if {$best ne "" && $best ne $driver && !$crosses && abs($best_predicted - $target) < abs($branch_arrival - $target) - 5} {
      set net [[$best findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $net
      incr moved
      dict incr added [$best getName]
      lappend balance_report [format "pass %d: %s from %s to %s, %.1f ps to %.1f ps estimated, mean %.1f ps" $pass \
        [$inst getName] [$driver getName] [$best getName] $branch_arrival \
        $best_predicted $target]
    }
  }
  lappend balance_report [format "pass %d: %d branches, %d moved" $pass [llength $branches] $moved]
}
estimate_parasitics -placement

# SRAMS ON THE UNGATED TREE
# Each SRAM gets a buffer of its own, so that its 25 fF pin slows no shared net. The buffer first hangs beside the
# nearest leaf of the ungated register tree, which gives its own delay to the pin. It then moves to the net of the
# ungated tree, within 60 um of the pin, whose arrival plus that delay and 0.25 ps/um of wire comes closest to the mean
# arrival at the registers. On the nearest leaf alone the SRAMs were clocked up to 55 ps after that mean.
set leaves {}
set tree_buffers {}
set pending [list $tap_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      # The tree builder's dummy loads are buffers with no output net.
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
        lappend tree_buffers $inst
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers && $net ne $tap_net} {
    lappend leaves $net
  }
}
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set sram_buffers {}
foreach sram $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach net $leaves {
    set leaf [[$net getFirstOutput] getInst]
    lassign [center $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  regexp {u_bank_([ab][0-3])} [$sram getName] -> bank
  set buffer [odb::dbInst_create $block $sram_buffer clk_sram_buffer_$bank]
  set net [odb::dbNet_create $block clk_sram_$bank]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [center $best] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer $sram
}
global_connect
detailed_placement

# Arrivals with the tree's wires estimated on M5
estimate_parasitics -placement
set pending [list [[$block findBTerm clk] getNet]]
set arrival_sum 0.0
set register_count 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {[string match ICG* $master]} {
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      set arrival_sum [expr {$arrival_sum + [arrival $inst CLK]}]
      incr register_count
    }
  }
}
set mean_arrival [expr {$arrival_sum / $register_count}]
set report [open $out/trunk.rpt a]
foreach line [concat $split_report $balance_report] {
  puts $report $line
}
puts $report [format "mean register arrival %.1f ps over %d registers, estimated" $mean_arrival $register_count]
foreach {buffer sram} $sram_buffers {
  set delay [expr {[arrival $sram clk] - [arrival $buffer A]}]
  lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
  set best ""
  foreach driver $tree_buffers {
    lassign [center $driver] x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    if {$distance > 60} continue
    set cost [expr {abs([arrival $driver Y] + $delay + 0.25 * $distance - $mean_arrival)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $driver
      set best_cost $cost
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [[$best findITerm Y] getNet]
  lassign [center $best] x y
  $buffer setLocation $x $y
}
detailed_placement
estimate_parasitics -placement
foreach {buffer sram} $sram_buffers {
  set driver [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  puts $report [format "%s on the net of %s, clock at %.1f ps, estimated" [$sram getName] [$driver getName] \
    [arrival $sram clk]]
}

# PORT REGISTERS
# A register on a port path must be clocked within 5% of the period of the mean arrival, since the port budgets count
# from that mean. One that lies more than 30 ps away moves to the clock net of its own gate's tree, within 40 um,
# whose arrival brings it closest to the mean.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}
set port_registers {}
set forward {}
set backward {}
foreach name {src_valid src_data src_last res_ready scan_in src_ready res_valid res_data res_level res_last scan_out} {
  foreach bterm [$block getBTerms] {
    set parts [split [$bterm getName] {[]}]
    if {[lindex $parts 0] ne $name} continue
    if {[string match scan_* $name] && [lindex $parts 1] == 16} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
}
set seen {}
while {[llength $forward]} {
  set net [lindex $forward 0]
  set forward [lrange $forward 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set port_registers [$inst getName] $inst
    } elseif {[[$inst getMaster] findMTerm CLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
}
set seen {}
while {[llength $backward]} {
  set net [lindex $backward 0]
  set backward [lrange $backward 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[is_register $inst]} {
    dict set port_registers [$inst getName] $inst
  } elseif {[[$inst getMaster] findMTerm CLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend backward [$input getNet]
      }
    }
  }
}
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] || [string match clk_trunk_buffer* [$inst getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}
set domain_drivers {}
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [string match clk_sram* [$output getName]]} continue
  dict lappend domain_drivers [[clock_root $output] getName] $inst
}
set moved 0
set outliers 0
dict for {name inst} $port_registers {
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set register_arrival [arrival $inst CLK]
  if {abs($register_arrival - $mean_arrival) <= 30} continue
  incr outliers
  set driver [[$net getFirstOutput] getInst]
  set pin_delay [expr {$register_arrival - [arrival $driver Y]}]
  lassign [center $inst] register_x register_y
  set root [[clock_root $net] getName]
  if {![dict exists $domain_drivers $root]} continue
  set best ""
  # A net takes at most 24 loads. Arrivals are not estimated again between moves, so in run route-10 55 registers
  # went to the one best net, whose clock pins then reached 72.6 ps of slew at TT.
  foreach candidate [dict get $domain_drivers $root] {
    lassign [center $candidate] x y
    if {abs($x - $register_x) + abs($y - $register_y) > 40 * $dbu} continue
    if {[llength [[[$candidate findITerm Y] getNet] getITerms]] > 24} continue
    set cost [expr {abs([arrival $candidate Y] + $pin_delay - $mean_arrival)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  if {$best ne "" && $best ne $driver && $best_cost < abs($register_arrival - $mean_arrival)} {
    $clock_pin disconnect
    $clock_pin connect [[$best findITerm Y] getNet]
    incr moved
  }
}
estimate_parasitics -placement
set remaining 0
dict for {name inst} $port_registers {
  if {abs([arrival $inst CLK] - $mean_arrival) > 47} {
    incr remaining
  }
}
puts $report [format "%d port registers, %d more than 30 ps from the mean, %d moved, %d beyond 47 ps after" \
  [dict size $port_registers] $outliers $moved $remaining]
close $report

# CHAINS BY CLOCK LEAF
# Placement stitched each chain by location, before the leaves existed, and a shift path whose capture leaf is
# clocked later than its launch leaf needs hold buffers. Each chain keeps its flops and its ends, with the flops
# grouped by leaf, the leaves in falling clock arrival and the flops of a leaf by location.
set successor {}
set heads {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$inst isDoNotTouch]} continue
  set driver [[$si getNet] getFirstOutput]
  if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
    dict set successor [[$driver getInst] getName] $inst
  } else {
    lappend heads $inst
  }
}
foreach head $heads {
  set flops [list $head]
  while {[dict exists $successor [[lindex $flops end] getName]]} {
    lappend flops [dict get $successor [[lindex $flops end] getName]]
  }
  set input_net [[$head findITerm SI] getNet]
  set tail_loads {}
  foreach iterm [[[[lindex $flops end] findITerm QN] getNet] getITerms] {
    if {[string match scan_out_buffer_* [[$iterm getInst] getName]]} {
      lappend tail_loads $iterm
    }
  }
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ranked {}
  dict for {leaf members} $leaves {
    set total 0.0
    foreach inst $members {
      set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]}]
    }
    lappend ranked [list [expr {$total / [llength $members]}] $members]
  }
  set ordered {}
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    set points [lmap inst [lindex $entry 1] { concat [center $inst] [list $inst] }]
    foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
      lappend ordered [lindex $point 2]
    }
  }
  # A chain must not end on a synchronizer's first stage, so such a flop trades places with its predecessor.
  if {[string match *sync.stage1_q* [[lindex $ordered end] getName]]} {
    set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
  }
  if {[string match *sync.stage1_q* [[lindex $ordered end] getName]]} {
    error "scan chain ends on synchronizer [[lindex $ordered end] getName]"
  }
  set previous $input_net
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  foreach iterm $tail_loads {
    $iterm disconnect
    $iterm connect $previous
    [$iterm getInst] setLocation {*}[center [lindex $ordered end]]
  }
}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/mgu_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max > $out/timing.rpt
report_tns >> $out/timing.rpt
report_worst_slack -min >> $out/timing.rpt
puts [exec cat $out/timing.rpt]

# REPAIR AT SS AND FF
# Setup is repaired in the functional mode, with scan_en at 0, because scan shift runs at 10 ns. With scan_en free,
# its buffer tree to some 8,000 SE pins took the repair's effort in run route-09 and left functional paths short.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
# The placement estimate was within 4 ps of the extracted hold slack on 99% of the endpoints of run route-06, and
# within 10 ps on all of them, with the 8 ps of uncertainty on top.
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# REPORTS
# The reports take the functional mode, in which scan_en is held at 0.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes ss -format slack_only > $out/timing.rpt
report_tns >> $out/timing.rpt
report_checks -path_delay min -scenes ff -format slack_only >> $out/timing.rpt
report_checks -path_delay min -scenes ss -format slack_only >> $out/timing.rpt
report_design_area >> $out/timing.rpt
report_clock_latency -clocks clk >> $out/timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} >> $out/timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 >> $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout >> $out/timing.rpt

# Clock-pin slew, estimated at the corners loaded; sign-off holds it to 60 ps at TT from the extracted wires.
set worst_slew 0.0
set worst_pin ""
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set pin [get_pins [$inst getName]/CLK]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [$inst getName]/CLK
  }
}
set report [open $out/trunk.rpt a]
puts $report [format "worst register clock-pin slew %.1f ps at %s, estimated" $worst_slew $worst_pin]
close $report

write_db $out/mgu.odb
