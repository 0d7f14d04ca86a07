source flow/corners.tcl
read_db build/cts/mgu.odb
set ::clock_tree_built 1
read_sdc constraints/mgu_flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
source $platform/setRC.tcl
set out build/route
file mkdir $out

# GLOBAL ROUTING
# Signals stay on M2 to M7, and the M8 and M9 tracks carry only the grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 30 -congestion_report_file $out/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
# Slew and capacitance keep a fifth of their limits in hand. In run route-03 a net of 99 loads met the 320 ps slew
# limit on global routes and reached 350 ps once routed, which cost 11 ps of setup at SS.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_design.rpt
estimate_parasitics -global_routing
# Setup is repaired in the functional mode, with scan_en at 0, because scan shift runs at 10 ns. With scan_en free,
# its buffer tree to some 8,000 SE pins took the repair's effort in run route-09 and left functional paths short.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
# Hold keeps the margin of the clock tree stage, so that only what global routing took is repaired here. A higher
# margin rebuffers every shift path between the two, about 3,500 in run route-06.
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes ss -format slack_only > $out/global.rpt
report_tns >> $out/global.rpt
report_checks -path_delay min -scenes ff -format slack_only >> $out/global.rpt
report_checks -path_delay min -scenes ss -format slack_only >> $out/global.rpt
unset_case_analysis [get_ports scan_en]
write_db $out/global.odb

# ANTENNAS
# The ASAP7 technology file has no antenna rules, so this normally finds nothing to repair.
repair_antennas
check_antennas -report_file $out/antenna.rpt

# DETAILED ROUTING
set_thread_count 8
detailed_route -output_drc $out/drc.rpt -verbose 1 -drc_report_iter_step 5

# FILL
# Only plain fillers go in after routing, because decap cells could break spacing to the wires. Rows next to SLVT
# cells need SLVT fillers.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $out/mgu.odb

# ROUTED PARASITICS
# Extraction drops the router's patches from the database in memory, so it runs only after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/mgu.spef
