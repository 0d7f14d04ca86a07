source flow/setup.tcl
read_db build/floorplan/mgu.odb
set_dont_use $dont_use
set out build/scan
file mkdir $out

# SCAN FLOP SWAP
# Every flip-flop but the reset synchronizers becomes its scan twin with SE on scan_en. SI takes the flop's own
# output until the chains are stitched after placement.
set twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set unscanned {u_clk_reset_sync.* u_result_reset_sync.* u_pclk_reset_sync.* u_core_reset_pclk_sync.*}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master] && ![string match DHL* $master] && ![string match DLL* $master]} continue
  set name [$inst getName]
  set synchronizer 0
  foreach pattern $unscanned {
    if {[string match $pattern $name]} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    lappend kept $name
    continue
  }
  if {![dict exists $twins $master]} {
    error "$name ($master) has no scan twin"
  }

  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $nets QN]} {
    dict set nets QN [odb::dbNet_create $block "$name.scan_out"]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect

if {[llength $kept] != 8} {
  error "expected the 8 reset synchronizer flops to stay unscanned, found [llength $kept]: $kept"
}
set report [open $out/scan.rpt w]
puts $report "scan_flops $swapped"
puts $report "unscanned [lsort $kept]"
close $report
puts [exec cat $out/scan.rpt]

write_db $out/mgu.odb
