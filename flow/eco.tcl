source flow/corners.tcl
read_db build/route/mgu.odb
set out build/eco
set final build/final
file mkdir $out $final
set block [ord::get_db_block]

# CONSTRAINTS
# The parasitics of the routing stage are read after the constraints, because a load set later is not timed until
# then. The rules hold one RC set, so both corners read the same file. With extracted wires the SRAM pins keep the
# hold uncertainty of the constraints.
set ::clock_tree_built 1
read_sdc constraints/mgu_flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
source $platform/setRC.tcl
read_spef -corner ss build/route/mgu.spef
read_spef -corner ff build/route/mgu.spef

proc report_slack {file} {
  report_checks -path_delay max -scenes ss -format slack_only > $file
  report_tns -max >> $file
  report_checks -path_delay min -scenes ff -format slack_only >> $file
  report_checks -path_delay min -scenes ss -format slack_only >> $file
  report_check_types -violators -max_slew -max_capacitance -max_fanout >> $file
}
report_slack $out/before.rpt
report_checks -path_delay min -scenes ss -group_path_count 20 -format end > $out/hold_before.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end >> $out/hold_before.rpt
puts [exec cat $out/before.rpt]

# CLOCK SKEW
# The tree stage balances the branches on estimated wires, and extraction after routing moves whole branches apart
# again: in run route-13 the estimate put the mean register arrival at 348.1 ps and the extraction at 311.0 ps, and the
# skew reached 61.9 ps at SS against the plan's 60 ps. The earliest registers then hung below two clock gates, each
# with its own four- or eight-leaf tree, and the latest below two others, so the error lay in branches, not in leaves.
# The routed tree is trimmed here on its own extraction. Every cell of the tree is SLVT; the same cell in LVT has the
# same outline and pins and is slower, so a swap changes no wire and needs no routing. Each step tries every cell that
# lies above the earliest sink and not above the latest one in LVT, and every LVT cell above the latest sink and not
# above the earliest one back in SLVT, times the whole tree again, and keeps the swap that leaves the least skew. It
# stops within the target, which leaves 4 ps to the plan's 60 ps, or when no swap lowers the skew by 0.1 ps.
# Skew is measured as tests/flow/clock_report.tcl measures it: rising arrival, latest minus earliest, over every
# register and SRAM clock pin of the core clock.
set skew_target 56.0
proc clock_tree {} {
  global block
  set sinks {}
  set parent {}
  set pending [list [list [[$block findBTerm clk] getNet] ""]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net driver
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match ICG* $master] && $pin eq "CLK"} {
        dict set parent [$inst getName] $driver
        lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        dict set parent [$inst getName] $driver
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [$inst getName]]
        }
      } elseif {($master eq "fakeram7_256x32" && $pin eq "clk") || $pin eq "CLK"} {
        lappend sinks [list [get_pins "[$inst getName]/$pin"] $driver]
      } else {
        error "unexpected load $master/$pin of clock net [$net getName]"
      }
    }
  }
  return [list $sinks $parent]
}
proc tree_path {parent cell} {
  set path {}
  while {$cell ne ""} {
    lappend path $cell
    set cell [dict get $parent $cell]
  }
  return $path
}
proc clock_extremes {sinks} {
  set latest -1e9
  set earliest 1e9
  foreach sink $sinks {
    set arrival [get_property [lindex $sink 0] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [get_full_name [lindex $sink 0]]"
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_sink $sink
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_sink $sink
    }
  }
  return [list [expr {$latest - $earliest}] $earliest_sink $earliest $latest_sink $latest]
}
proc swap_vt {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}
lassign [clock_tree] sinks parent
set skew_report [open $out/skew.rpt w]
lassign [clock_extremes $sinks] skew earliest_sink earliest latest_sink latest
puts $skew_report [format "routed tree at SS: %d sinks, earliest %.1f ps, latest %.1f ps, skew %.1f ps" \
  [llength $sinks] $earliest $latest $skew]
set swaps 0
while {$skew > $skew_target} {
  set early_path [tree_path $parent [lindex $earliest_sink 1]]
  set late_path [tree_path $parent [lindex $latest_sink 1]]
  set candidates {}
  foreach cell $early_path {
    set master [[[$block findInst $cell] getMaster] getName]
    if {$cell ni $late_path && [regsub {_SL$} $master {_L} slower] && [[ord::get_db] findMaster $slower] ne "NULL"} {
      lappend candidates [list $cell $master $slower]
    }
  }
  foreach cell $late_path {
    set master [[[$block findInst $cell] getMaster] getName]
    if {$cell ni $early_path && [regsub {_L$} $master {_SL} faster] && [[ord::get_db] findMaster $faster] ne "NULL"} {
      lappend candidates [list $cell $master $faster]
    }
  }
  set best ""
  set best_skew [expr {$skew - 0.1}]
  foreach candidate $candidates {
    lassign $candidate cell master other
    swap_vt $cell $other
    set trial [lindex [clock_extremes $sinks] 0]
    swap_vt $cell $master
    if {$trial < $best_skew} {
      set best $candidate
      set best_skew $trial
    }
  }
  if {$best eq ""} {
    puts $skew_report [format "no swap of %d candidates lowers the skew of %.1f ps" [llength $candidates] $skew]
    break
  }
  lassign $best cell master other
  swap_vt $cell $other
  incr swaps
  lassign [clock_extremes $sinks] skew earliest_sink earliest latest_sink latest
  puts $skew_report [format "%s %s -> %s: earliest %.1f ps, latest %.1f ps, skew %.1f ps" $cell $master $other \
    $earliest $latest $skew]
}
puts $skew_report [format "%d cells swapped, skew %.1f ps (target %.1f ps)" $swaps $skew $skew_target]
close $skew_report
puts [exec cat $out/skew.rpt]

# MISSES
# Setup counts with scan_en at 0, as in the functional mode, since shift runs at 10 ns. Hold counts with scan_en free,
# which covers both modes.
set hold_slack [sta::worst_slack_cmd min]
set_case_analysis 0 [get_ports scan_en]
set setup_slack [sta::worst_slack_cmd max]
unset_case_analysis [get_ports scan_en]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: setup %.2f ps, hold %.2f ps, %d slew or capacitance violations" [expr {$setup_slack * 1e12}] \
  [expr {$hold_slack * 1e12}] $electrical]

# Sign-off read hold on the scan input paths 2.6 to 4.1 ps below this estimate (route-08: 3.14 against 7.27 ps,
# route-09: -0.88 against 1.68 ps), because the port budgets count from its own mean clock arrival. Hold is therefore
# mended up to 8 ps here, and setup up to 6 ps, the release's margins with that difference in hand.
set hold_target 8
set setup_target 6
if {$setup_slack >= $setup_target * 1e-12 && $hold_slack >= $hold_target * 1e-12 && $electrical == 0} {
  # Nothing to mend, so the routed database stands with the swaps above, which move no pin, and the router does not
  # run again.
  write_db $final/mgu.odb
  write_def $final/mgu.def
  exit
}

# WIRES BEFORE REPAIR
# The router may touch nets beyond those it is asked to route, so every net's wiring is noted.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return [list [$wire length] [$wire count]]
}
set signatures {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set signatures [$net getName] [wire_signature $net]
  }
}

# PLACEMENT BEFORE REPAIR
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# Only the new and resized cells may move, so the routed neighbours stay where they are.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $hold_target
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_target
unset_case_analysis [get_ports scan_en]
# The spare cells are locked already and stay so.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CHANGED NETS
# A net whose pins were added, removed, moved or resized loses its wires and is routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set changed [$net getName] $net
  }
}
foreach {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# ROUTING
# In run route-16 the router stopped in its first pass with DRT-1231, a pin without an access point, on the SE pin of a
# flip-flop whose net had kept its wires. The preferred access points of the flip-flop's pins, computed again, were
# those of the routing stage, and no cell near the flip-flop had changed. The routed net met the pin on M2 at the left
# end of the pin shape, 5 nm left of a global routing cell edge (x = 35.910 um), while the pin's access point lies
# 1 um right of that edge; the router seems to have met the pin in a routing window that does not hold its access
# point. Such a net is routed again here from its global route, and the router restarts. It stops for good on any
# other error, or after four restarts.
set restarts 0
while 1 {
  utl::teeFileBegin $out/route_attempt.log
  set failed [catch {detailed_route -output_drc $out/drc.rpt -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} break
  set log [open $out/route_attempt.log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
  if {$message ne "DRT-1231" || [llength $pins] == 0 || [incr restarts] > 4} {
    error $message
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "eco: restart $restarts routes [$net getName] again, since the router found no access point on $pin"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set changed [$net getName] $net
  }
}

# WIRES AFTER REPAIR
# The router also rewires nets beside the change, and in run route-02 it left one of them open without a violation.
# Every net that it touched is checked once extracted: its resistor network must join all of its pins.
set touched [dict keys $changed]
set rewired 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $changed $name] || ![dict exists $signatures $name]} continue
  if {[dict get $signatures $name] ne [wire_signature $net]} {
    lappend touched $name
    incr rewired
  }
}
puts "eco: the router rewired $rewired nets beside the change"

# FILL
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Extraction drops the router's patches in memory, so the database is written first and copied once it passes.
write_db $out/mgu.odb
write_def $out/mgu.def

# OPEN NETS
proc open_nets {spef names} {
  set wanted {}
  foreach name $names {
    dict set wanted [string map {\\ {}} $name] 1
  }
  set ids {}
  set broken {}
  set handle [open $spef]
  set id ""
  while {[gets $handle line] >= 0} {
    set fields [split [string trim $line]]
    set key [lindex $fields 0]
    if {$id eq ""} {
      if {[llength $fields] == 2 && [regexp {^\*[0-9]+$} $key]} {
        set name [string map {\\ {}} [lindex $fields 1]]
        if {[dict exists $wanted $name]} {
          dict set ids $key $name
        }
      } elseif {$key eq "*D_NET" && [dict exists $ids [lindex $fields 1]]} {
        set id [lindex $fields 1]
        set pins {}
        set parent {}
        set section ""
      }
      continue
    }
    switch -- $key {
      *CONN - *CAP - *RES {
        set section $key
      }
      *END {
        set roots {}
        foreach pin $pins {
          set node $pin
          while {[dict exists $parent $node]} {
            set node [dict get $parent $node]
          }
          dict set roots $node 1
        }
        if {[dict size $roots] > 1} {
          lappend broken [dict get $ids $id]
        }
        set id ""
      }
      default {
        if {$section eq "*CONN" && $key in {*I *P}} {
          lappend pins [lindex $fields 1]
        } elseif {$section eq "*RES" && [llength $fields] >= 3} {
          set a [lindex $fields 1]
          set b [lindex $fields 2]
          while {[dict exists $parent $a]} {
            set a [dict get $parent $a]
          }
          while {[dict exists $parent $b]} {
            set b [dict get $parent $b]
          }
          if {$a ne $b} {
            dict set parent $a $b
          }
        }
      }
    }
  }
  close $handle
  return $broken
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
set broken [open_nets $out/eco.spef $touched]
if {[llength $broken]} {
  error "[llength $broken] of [llength $touched] routed nets do not join all their pins: [lrange $broken 0 9]"
}
file copy -force $out/mgu.odb $final/mgu.odb
file copy -force $out/mgu.def $final/mgu.def

# TIMING AFTER THE ECO
read_spef -corner ss $out/eco.spef
read_spef -corner ff $out/eco.spef
report_slack $out/after.rpt
puts [exec cat $out/after.rpt]
