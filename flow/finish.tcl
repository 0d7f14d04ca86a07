source flow/corners.tcl
read_db build/final/mgu.odb
set final build/final

# NETLIST
write_verilog -remove_cells [get_lib_cells {*/FILLER* */TAPCELL*}] $final/mgu.v

# PARASITICS
# The rules hold one RC set, so the SS and FF files come from one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/mgu_ss.spef
file copy -force $final/mgu_ss.spef $final/mgu_ff.spef

# ROUTED TIMING IN THE FUNCTIONAL MODE
# The parasitics are read again after the constraints, because a load set later is not timed until then.
read_spef -corner ss $final/mgu_ss.spef
read_spef -corner ff $final/mgu_ff.spef
set ::clock_tree_built 1
read_sdc constraints/mgu_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner ss $final/mgu_ss.spef
read_spef -corner ff $final/mgu_ff.spef
# The hand-off SDC is written from this session, with the port budgets resolved against the built tree.
write_sdc -no_timestamp $final/mgu.sdc
report_checks -path_delay max -scenes ss -format slack_only > $final/timing.rpt
report_tns >> $final/timing.rpt
report_checks -path_delay min -scenes ff -format slack_only >> $final/timing.rpt
report_checks -path_delay min -scenes ss -format slack_only >> $final/timing.rpt
report_clock_latency -clocks clk >> $final/timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} >> $final/timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 >> $final/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout >> $final/timing.rpt
puts [exec head -20 $final/timing.rpt]
