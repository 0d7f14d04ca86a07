set corner $::env(VIEW_CORNER)
set final build/final
set library build/handoff/mgu_$corner.lib
set report $final/check_views_$corner.rpt
set tolerance 1.0
source flow/port_timing.tcl

# PORTS WITHOUT TIMING
# clk and pclk are the clocks, and their arcs in the model are the clock tree paths. scan_en is held at 0 in the
# functional mode. No writable register field lies in write data bits 15:12 or 31:28, so those inputs reach no
# register. Removal is not checked on rst_n and presetn, because their release passes the reset synchronizers.
set untimed {
  clk {max min}
  pclk {max min}
  scan_en {max min}
  apb_pwdata[12] {max min}
  apb_pwdata[13] {max min}
  apb_pwdata[14] {max min}
  apb_pwdata[15] {max min}
  apb_pwdata[28] {max min}
  apb_pwdata[29] {max min}
  apb_pwdata[30] {max min}
  apb_pwdata[31] {max min}
  rst_n min
  presetn min
}

# VIEW AROUND ONE CELL
foreach library_file [expr {$corner eq "ss" ? $::env(LIB_SS) : $::env(LIB_FF)}] {
  read_liberty $library_file
}
read_liberty $library
write_wrapper $final/mgu_wrapper.v
read_verilog $final/mgu_wrapper.v
link_design mgu_wrapper
read_port_constraints $final/mgu_func_ports.sdc
set view [port_slacks {}]
set block [read_port_slacks $final/mgu_${corner}_block.tsv]

# EVERY SIGNAL PIN
# The abstract lists the pins that the chip connects, so a pin missing from the model still gets a line.
set directions {}
set handle [open build/handoff/mgu.lef]
set abstract [read $handle]
close $handle
foreach {match name direction} [regexp -all -inline {\n  PIN (\S+)\n    DIRECTION (\w+) ;\n    USE SIGNAL ;} $abstract] {
  dict set directions $name [string tolower $direction]
}
if {![dict size $directions]} {
  error "no signal pin was found in build/handoff/mgu.lef"
}
foreach port [concat [all_inputs] [all_outputs]] {
  dict set directions [get_full_name $port] [get_property $port direction]
}
foreach port [dict keys $untimed] {
  if {![dict exists $directions $port]} {
    error "$port is listed without timing but is no pin of the macro"
  }
}

# WORST SLACK OF EACH PORT AND CHECK
proc worst_by_port {slacks} {
  set worst {}
  dict for {key slack} $slacks {
    lassign $key direction port clock transition side load
    if {$load eq "constraints" && (![dict exists $worst $port $side] || $slack < [dict get $worst $port $side])} {
      dict set worst $port $side $slack
    }
  }
  return $worst
}
set block [worst_by_port $block]
set view [worst_by_port $view]

# COMPARISON
set lines {}
set failures 0
set compared 0
set untimed_count 0
set optimism_list {}
foreach port [lsort -dictionary [dict keys $directions]] {
  set direction [dict get $directions $port]
  set labels [expr {$direction eq "input" ? {setup hold} : {max min}}]
  set fields [format "%-16s %-6s" $port $direction]
  set results {}
  foreach side {max min} label $labels {
    set block_slack [expr {[dict exists $block $port $side] ? [dict get $block $port $side] : ""}]
    set view_slack [expr {[dict exists $view $port $side] ? [dict get $view $port $side] : ""}]
    set by_design [expr {[dict exists $untimed $port] && $side in [dict get $untimed $port]}]
    if {$block_slack ne "" && $view_slack ne ""} {
      set optimism [expr {$view_slack - $block_slack}]
      lappend optimism_list [list $optimism $port $label]
      append fields [format " %-5s %9.2f %9.2f %8.2f" $label $block_slack $view_slack $optimism]
      if {$by_design} {
        lappend results "$label timed where none is expected"
      } elseif {$optimism > $tolerance} {
        lappend results "$label optimistic"
      }
    } else {
      append fields [format " %-5s %9s %9s %8s" $label \
        [expr {$block_slack eq "" ? "-" : [format %.2f $block_slack]}] \
        [expr {$view_slack eq "" ? "-" : [format %.2f $view_slack]}] -]
      if {$by_design && $block_slack eq "" && $view_slack eq ""} {
        continue
      } elseif {$by_design} {
        lappend results "$label timed where none is expected"
      } elseif {$view_slack eq ""} {
        lappend results "$label without an arc in the view"
      } else {
        lappend results "$label without a path in the block"
      }
    }
  }
  if {[llength $results]} {
    incr failures
    append fields "  FAIL [join $results {, }]"
  } elseif {[dict exists $untimed $port] && [llength [dict get $untimed $port]] == 2} {
    incr untimed_count
    append fields "  no timing by design"
  } else {
    incr compared
    append fields "  ok"
  }
  lappend lines $fields
}

# REPORT
if {![llength $optimism_list]} {
  error "no port of $library could be compared with the block"
}
set worst_ports [lrange [lsort -real -decreasing -index 0 $optimism_list] 0 4]
set handle [open $report w]
puts $handle "Liberty view $library against the block at [string toupper $corner]"
puts $handle "Block: $final/mgu.odb with mgu_$corner.spef and its derates. Both sessions: $final/mgu_func_ports.sdc."
puts $handle "Slacks in ps. Optimism is the view's slack less the block's, and more than $tolerance ps fails."
puts $handle ""
puts $handle [format "%-16s %-6s %-5s %9s %9s %8s %-5s %9s %9s %8s  %s" port dir check block view optimism \
  check block view optimism result]
puts $handle [join $lines \n]
puts $handle ""
puts $handle "Most optimistic:"
foreach entry $worst_ports {
  lassign $entry optimism port label
  puts $handle [format "  %-16s %-5s %8.2f ps" $port $label $optimism]
}
lassign [lindex $worst_ports 0] optimism port label
set summary [format "%d ports compared, %d without timing by design, %d failed, worst optimism %.2f ps at %s %s" \
  $compared $untimed_count $failures $optimism $port $label]
puts $handle ""
puts $handle "VIEWS [expr {$failures ? "FAIL" : "PASS"}] [string toupper $corner]: $summary"
close $handle
puts "VIEWS [expr {$failures ? "FAIL" : "PASS"}] [string toupper $corner]: $summary"
