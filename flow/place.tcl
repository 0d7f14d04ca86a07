source flow/setup.tcl
read_db build/global/mgu.odb
read_sdc constraints/mgu_flow.sdc
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set out build/place
file mkdir $out

# PORT BUFFERS
# Every switching port meets one buffer beside its pin, so that the logic behind it sees a known drive and load. The
# clock ports get theirs from the clock trees.
buffer_ports -inputs -outputs

# REPAIR AT SS WITH IDEAL CLOCKS
estimate_parasitics -placement
repair_design
# Setup is repaired in the functional mode, with scan_en at 0, because scan shift runs at 10 ns. With scan_en free,
# its buffer tree to some 8,000 SE pins took the repair's effort in run route-09 and left functional paths short.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_case_analysis [get_ports scan_en]
detailed_placement
check_placement -verbose

# Buffers from repair need their supply pins joined to the grid.
global_connect

# SUPPLY AND CONSTRAINT CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
# check_power_grid judges the grid's shapes only, so every supply pin is also checked for its net.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are not on VDD or VSS"
}
# check_setup returns 1 when it finds nothing.
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "unconstrained endpoints after placement"
}

# FUNCTIONAL TIMING AT SS
estimate_parasitics -placement
# The report takes the functional mode, in which scan_en is held at 0.
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max > $out/timing.rpt
report_tns >> $out/timing.rpt
report_design_area >> $out/timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout >> $out/timing.rpt
puts [exec head -4 $out/timing.rpt]

write_db $out/mgu.odb
