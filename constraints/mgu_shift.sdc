set clk_period 10000
set pclk_period 10000
set scan_mode 1
source constraints/mgu_common.sdc
