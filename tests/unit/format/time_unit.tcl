set unit $::env(UNIT)
set build $::env(BUILD)

foreach lib [glob $build/lib/*.lib] {
  read_liberty $lib
}
read_verilog $build/$unit.netlist.v
link_design $unit

# CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty 28 [get_clocks clk]

# INTERFACE
# Inputs come from the previous unit's output registers and outputs feed the
# next unit's first stage, so both sides see about one clock-to-output delay.
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 50 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
set_load 2 [all_outputs]

report_checks -path_delay max -group_path_count 3 -format full -fields {fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set margin [expr {943 - $::env(STAGE_LIMIT_PS)}]
if {$worst < $margin} {
  puts "TIMING FAIL: $unit worst slack [format %.1f $worst] ps, below the $margin ps kept for the placed clock and wires"
  exit 1
}
puts "TIMING PASS: $unit worst slack [format %.1f $worst] ps"
exit 0
