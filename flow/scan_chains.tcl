# CLOCK DOMAINS
# The scan flops of each domain are found by walking its clock net through the clock gates.
proc domain_flops {port} {
  set block [ord::get_db_block]
  set flops {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAIN ORDER
# Each core chain covers one vertical strip of the die. It runs south along the strip's west half and north along
# its east half, so that both ends lie near the scan pins on the north edge.
proc strip_order {flops} {
  set points {}
  foreach inst $flops {
    lappend points [concat [location $inst] [list $inst]]
  }
  set points [lsort -integer -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set west [lsort -integer -decreasing -index 1 [lrange $points 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 1 [lrange $points $half end]]
  return [lmap point [concat $west $east] { lindex $point 2 }]
}

# A chain must not end on a synchronizer's first stage, so such a flop trades places with its predecessor.
proc safe_end {chain} {
  set last [lindex $chain end]
  if {[string match *sync.stage1_q* [$last getName]]} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  if {[string match *sync.stage1_q* [[lindex $chain end] getName]]} {
    error "scan chain ends on synchronizer [[lindex $chain end] getName]"
  }
  return $chain
}

set core_flops [domain_flops clk]
set apb_flops [domain_flops pclk]
set core_chains 16
set strips [lsort -integer -index 0 [lmap inst $core_flops { concat [location $inst] [list $inst] }]]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $strips] / $core_chains}]
  set last [expr {($chain + 1) * [llength $strips] / $core_chains - 1}]
  lappend chains [safe_end [strip_order [lmap point [lrange $strips $first $last] { lindex $point 2 }]]]
}
lappend chains [safe_end [strip_order $apb_flops]]

# STITCHING
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set report [open $out/chains.rpt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set input_net [$scan_in getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $input_net
  }
  set previous $input_net
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The scan output keeps its net. Its tie-off drivers from synthesis are removed, and the last flop drives it
  # through a buffer.
  set output_net [$scan_out getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $scan_out connect $output_net
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  # The name has no brackets: with scan_out_buffer[N], the timer matched neither net of the buffer to the SPEF.
  set driver [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $output_net
  lassign [location [lindex $flops end]] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  puts $report "chain $chain length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
}
close $report

# Tie cells left without a load are removed. The spare high tie cells keep their open outputs.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
  }
}
global_connect
