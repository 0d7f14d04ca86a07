set corner $::env(VIEW_CORNER)
set build [expr {[info exists ::env(IDEAL_BUILD)] ? $::env(IDEAL_BUILD) : "build"}]
set work [expr {[info exists ::env(IDEAL_DIR)] ? $::env(IDEAL_DIR) : "build/ideal_edge"}]
set platform $::env(PLATFORM_DIR)
set libraries [expr {$corner eq "ss" ? $::env(LIB_SS) : $::env(LIB_FF)}]
set report $work/ideal_edge_$corner.rpt
file mkdir $work
source flow/port_timing.tcl

# CONSTRAINTS WITH IDEAL CLOCK EDGES
# The hand-off constraints drive clk and pclk with a BUFx2. Those two lines are taken out here and applied again
# for the second measurement.
set handle [open $build/final/mgu_func_ports.sdc]
set lines [split [read $handle] \n]
close $handle
set kept {}
set clock_drivers {}
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{(clk|pclk)\}\]$} $line]} {
    lappend clock_drivers $line
  } else {
    lappend kept $line
  }
}
if {[llength $clock_drivers] != 2} {
  error "expected a driving cell on clk and on pclk in $build/final/mgu_func_ports.sdc, found [llength $clock_drivers]"
}
set ideal_constraints $work/ports_ideal_$corner.sdc
set handle [open $ideal_constraints w]
puts -nonewline $handle [join $kept \n]
close $handle

# SHORTEST CLOCK-TO-OUTPUT DELAY
# Arrival at each output on its fastest path from a register of the output's own clock, in ps from the launching
# edge, by output transition.
proc shortest {} {
  set delays {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach path [find_timing_paths -${transition}_to $port -path_delay min -group_path_count 10 \
          -endpoint_path_count 10] {
        set clock [$path target_clk]
        set start [get_property $path startpoint_clock]
        if {$clock eq "NULL" || $start eq "NULL" || [get_name $start] ne [get_name $clock]} continue
        set arrival [sta::time_sta_ui [$path data_arrival_time]]
        set key [list $name $transition]
        if {![dict exists $delays $key] || $arrival < [lindex [dict get $delays $key] 1]} {
          dict set delays $key [list [get_name $clock] $arrival]
        }
      }
      if {![dict exists $delays [list $name $transition]]} {
        error "no clock-to-output path to $name ($transition)"
      }
    }
  }
  return $delays
}

# VIEW AROUND ONE CELL
foreach library $libraries {
  read_liberty $library
}
read_liberty $build/handoff/mgu_$corner.lib
if {[get_lib_cells -quiet mgu_$corner/mgu] eq ""} {
  error "$build/handoff/mgu_$corner.lib holds no cell mgu"
}
write_wrapper $work/wrapper_$corner.v
read_verilog $work/wrapper_$corner.v
link_design mgu_wrapper
read_port_constraints $ideal_constraints
set view_ideal [shortest]
foreach line $clock_drivers {
  eval $line
}
set view_driven [shortest]

# BLOCK WITH ITS PARASITICS AND DERATES
# The view is linked first, because the block's netlist defines a module of the same name as the view's cell.
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_verilog $build/handoff/mgu.v
link_design mgu
read_spef $build/handoff/mgu_$corner.spef
read_sdc $ideal_constraints
set block_ideal [shortest]
foreach line $clock_drivers {
  eval $line
}
set block_driven [shortest]

# COMPARISON
# Error is the view's delay less the block's, so a positive error gives the chip hold slack that the block lacks.
if {[lsort [dict keys $view_ideal]] ne [lsort [dict keys $block_ideal]]} {
  error "the outputs of the view and of the block differ"
}
set rows {}
set worst_ideal {-1e9 {}}
set worst_driven {0 {}}
foreach key [lsort -dictionary -index 0 [dict keys $block_ideal]] {
  lassign [dict get $block_ideal $key] clock block_delay
  lassign [dict get $view_ideal $key] view_clock view_delay
  if {$view_clock ne $clock} {
    error "[lindex $key 0] is timed on $view_clock in the view and on $clock in the block"
  }
  set error_ideal [expr {$view_delay - $block_delay}]
  set error_driven [expr {[lindex [dict get $view_driven $key] 1] - [lindex [dict get $block_driven $key] 1]}]
  if {$error_ideal > [lindex $worst_ideal 0]} {
    set worst_ideal [list $error_ideal $key]
  }
  if {abs($error_driven) > abs([lindex $worst_driven 0])} {
    set worst_driven [list $error_driven $key]
  }
  lappend rows [format "%-16s %-4s %-4s %9.2f %9.2f %7.2f %7.2f" {*}$key $clock $block_delay $view_delay \
    $error_ideal $error_driven]
}

# REPORT
set outputs [expr {[llength $rows] / 2}]
set summary [format "%d outputs, largest error %+.2f ps at %s %s; with a BUFx2 on the clocks %+.2f ps at %s %s" \
  $outputs [lindex $worst_ideal 0] {*}[lindex $worst_ideal 1] [lindex $worst_driven 0] {*}[lindex $worst_driven 1]]
set handle [open $report w]
puts $handle "Shortest clock-to-output delay of $build/handoff/mgu_$corner.lib against the block at [string toupper $corner]"
puts $handle "Block: $build/handoff/mgu.v with mgu_$corner.spef and its derates. Delays in ps from the clock edge at the pin."
puts $handle "Ideal: no driver on clk and pclk. BUFx2: the hand-off driver on both, as the views were fitted."
puts $handle ""
puts $handle [format "%-16s %-4s %-4s %9s %9s %7s %7s" port edge clock block view ideal BUFx2]
puts $handle [join $rows \n]
puts $handle ""
puts $handle "IDEAL EDGE [string toupper $corner]: $summary"
close $handle
puts "IDEAL EDGE [string toupper $corner]: $summary"
