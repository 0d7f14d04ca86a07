source flow/corners.tcl
read_db build/final/mgu.odb
set out build/n1/eco
file mkdir $out
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/mgu_flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef -corner ss build/final/mgu_ss.spef
read_spef -corner ff build/final/mgu_ff.spef

proc report_slack {file} {
  set_case_analysis 0 [get_ports scan_en]
  report_checks -path_delay max -scenes ss -format slack_only > $file
  report_tns -max >> $file
  unset_case_analysis [get_ports scan_en]
  report_checks -path_delay min -scenes ff -format slack_only >> $file
  report_checks -path_delay min -scenes ss -format slack_only >> $file
  report_check_types -violators -max_slew -max_capacitance -max_fanout >> $file
}
report_slack $out/before.rpt

# SCAN CHAINS
# Each chain is traced back from its scan_out port through flip-flops and buffers to its scan_in port.
proc trace_chains {} {
  global block
  set chains {}
  for {set chain 0} {[set port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {incr chain} {
    set net [$port getNet]
    set flops {}
    while 1 {
      if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} break
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "chain $chain: net [$net getName] has no driver"
      }
      set master [[$driver getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend flops [$driver getName]
        set net [[$driver findITerm SI] getNet]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        error "chain $chain: unexpected cell $master ([$driver getName]) on the shift path"
      }
    }
    lappend chains [lreverse $flops]
  }
  return $chains
}
set chains_before [trace_chains]

# NETS OF THE RELEASE 1.1 NETLIST
# The logic of the change reads these nets, named as the database escapes them. Anonymous nets are held to their drivers, so the script stops on any
# other database.
set sources {
  write_status        _060481_                                  _138731_                                  Y
  write_data_10       {u_apb_bridge.write_data_q\[10\]}           _079318_                                  Y
  region_finished     region_finished                           _079002_                                  Y
  reset_n             net8476                                   place8476                                 Y
  select_status_n     _059887_                                  _137878_                                  Y
  read_value_10       _059758_                                  _138624_                                  Y
  chain_previous      _059351_                                  {u_registers.stalls_q\[24\]$_SDFFE_PN0P_}   QN
  scan_enable         net8592                                   place8592                                 Y
  clock_leaf          clknet_leaf_0_clk_trunk_28988_regs        clkbuf_leaf_0_clk_trunk_28988_regs        Y
}
set nets {}
foreach {role name driver pin} $sources {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name ($role) is not in the database"
  }
  set found 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getName] eq $driver && [[$iterm getMTerm] getName] eq $pin} {
      set found 1
    }
  }
  if {!$found} {
    error "net $name ($role) is not driven by $driver/$pin"
  }
  dict set nets $role $net
}
foreach role {done_n done_kept done_next_n done_next read_value_10_n read_value_10_new} {
  dict set nets $role [odb::dbNet_create $block "status_$role"]
}

# CONNECTIONS
# STATUS.DONE sits in the spare flip-flop of island spare_00, next to the register file. The flip-flop has only QN,
# so the logic works on done_n:
#   done_kept    = AOI21(write_status, write_data_10, done_n)   done and not cleared
#   done_next_n  = OAI21(region_finished, done_kept, reset_n)
#   done_next    = INV(done_next_n)                             reset_n & (region_finished | done_kept)
#   read_value_10_new = OAI21(select_status_n, done_n, INV(read_value_10))
# The flip-flop joins scan chain 0 between stalls_q[24] and stalls_q[25], which share its clock leaf.
set connections {
  spare_00_flop_0                            CLK  clock_leaf
  spare_00_flop_0                            D    done_next
  spare_00_flop_0                            SE   scan_enable
  spare_00_flop_0                            SI   chain_previous
  spare_00_flop_0                            QN   done_n
  spare_00_aoi21_0                           A1   write_status
  spare_00_aoi21_0                           A2   write_data_10
  spare_00_aoi21_0                           B    done_n
  spare_00_aoi21_0                           Y    done_kept
  spare_00_oai21_0                           A1   region_finished
  spare_00_oai21_0                           A2   done_kept
  spare_00_oai21_0                           B    reset_n
  spare_00_oai21_0                           Y    done_next_n
  spare_00_inverter_1                        A    done_next_n
  spare_00_inverter_1                        Y    done_next
  spare_00_inverter_2                        A    read_value_10
  spare_00_inverter_2                        Y    read_value_10_n
  spare_00_oai21_1                           A1   select_status_n
  spare_00_oai21_1                           A2   done_n
  spare_00_oai21_1                           B    read_value_10_n
  spare_00_oai21_1                           Y    read_value_10_new
  {u_registers.response_read_data_q\[10\]$_SDFF_PP0_}  D   read_value_10_new
  {u_registers.stalls_q\[25\]$_SDFFE_PN0P_}          SI  done_n
}

# The routing stage's global routes are taken up again, so that only the changed nets are routed.
global_route -start_incremental

set changed {}
foreach {instance pin role} $connections {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "instance $instance is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set net [dict get $nets $role]
  set old [$iterm getNet]
  # The spares and their tie nets are do-not-touch, so the mark is lifted for the change only.
  set locked [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_locked [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_locked
    dict set changed [$old getName] $old
  }
  $iterm connect $net
  $inst setDoNotTouch $locked
  dict set changed [$net getName] $net
  puts [format "eco: %-48s %-3s %-36s -> %s" $instance $pin [expr {$old eq "NULL" ? "open" : [$old getName]}] \
    [$net getName]]
}

# VIA STACKS UNDER THE NORTH SRAM ROW
# The grid generator stopped the seven M5 VDD straps west of x = 47 um on the rail below the north SRAM row's halo,
# since a stack on the last rail (y = 80.19 um) would reach 5 nm into the halo. That rail was then fed only at x =
# 12.37 and 33.97 um, and its clock buffers read the block's worst VDD drop in run route-17 (finding N2). Each missing
# stack is a copy of the one on the rail below, one rail pitch up, with the strap carried up to it.
set vdd [$block findNet VDD]
set pitch 540
set stacks {}
set straps {}
foreach swire [$vdd getSWires] {
  foreach box [$swire getWires] {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {$y > 79640 && $y < 79660 && $x < 47000 && abs($x - 12372) > 100 && abs($x - 33972) > 100 \
          && [regexp {^VIA(23|34|45)} [$via getName]]} {
        lassign [$box getViaXY] via_x via_y
        lappend stacks [list $swire via $via $via_x [expr {$via_y + $pitch}]]
      }
    } elseif {$y > 79640 && $y < 79660 && $x < 47000 && abs($x - 12372) > 100 && abs($x - 33972) > 100 \
        && [[$box getTechLayer] getName] eq "M3"} {
      lappend stacks [list $swire wire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $pitch}] [$box xMax] \
        [expr {[$box yMax] + $pitch}]]
    } elseif {[[$box getTechLayer] getName] eq "M5" && [$box yMax] == 79673 && [$box xMin] < 47000} {
      lappend straps [list $swire [$box getTechLayer] [$box xMin] [$box xMax]]
    }
  }
}
if {[llength $straps] != 7 || [llength $stacks] != 28} {
  error "expected 7 straps and 28 stack shapes under the north SRAM row, found [llength $straps] and [llength $stacks]"
}
foreach item $stacks {
  lassign $item swire kind
  if {$kind eq "via"} {
    lassign $item swire kind via x y
    odb::dbSBox_create $swire $via $x $y STRIPE
  } else {
    odb::dbSBox_create $swire {*}[lrange $item 2 end] STRIPE
  }
}
foreach item $straps {
  lassign $item swire layer x0 x1
  odb::dbSBox_create $swire $layer $x0 79600 $x1 80213 STRIPE
}
puts "eco: [llength $straps] VDD straps carried up to the last rail under the north SRAM row"

# ROUTING
# Every net that gained or lost a pin is routed again from its global route.
foreach {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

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

write_db $out/mgu.odb
write_def $out/mgu.def

# CHAINS AFTER THE CHANGE
set chains_after [trace_chains]
set report [open $out/chains.rpt w]
set index 0
foreach flops $chains_after {
  puts $report "chain $index length [llength $flops] first [lindex $flops 0] last [lindex $flops end]"
  set before [lindex $chains_before $index]
  if {$flops ne $before} {
    puts "eco: chain $index changed from [llength $before] to [llength $flops] flip-flops"
  }
  incr index
}
close $report

# OPEN NETS
# The router left a net open without a violation in run route-02, so every routed net must join all of its pins in
# the extraction.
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

# TIMING AFTER THE CHANGE
read_spef -corner ss $out/eco.spef
read_spef -corner ff $out/eco.spef
report_slack $out/after.rpt
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes ss -through [get_nets status_*] -format end -group_path_count 10 > $out/paths.rpt
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -scenes ff -through [get_nets status_*] -format end -group_path_count 10 >> $out/paths.rpt
report_checks -path_delay max -scenes ss -to [get_pins spare_00_flop_0/D] >> $out/paths.rpt
report_checks -path_delay min -scenes ff -to [get_pins spare_00_flop_0/SI] >> $out/paths.rpt
puts [exec cat $out/before.rpt]
puts [exec cat $out/after.rpt]
