set clk_period 943
set pclk_period 5000
# scan_en stays free in the flow, so that repair also sees the shift paths through the clock gates.
set scan_mode ""
source constraints/mgu_common.sdc

# SCAN ENABLE
set scan_enable [get_ports scan_en]
set_input_delay {*}$core -max 377 $scan_enable
set_input_delay {*}$core -min 0 $scan_enable
set_input_delay {*}$apb -max 2500 -add_delay $scan_enable
set_input_delay {*}$apb -min 0 -add_delay $scan_enable
# The enable is static during capture and shift. Each domain times it against its own clock, and the two launch
# clocks of the port never meet at one register.
set_false_path -from [get_clocks pclk] -through $scan_enable -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through $scan_enable -to [get_clocks pclk]
