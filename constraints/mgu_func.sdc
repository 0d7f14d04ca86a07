set clk_period 943
set pclk_period 5000
set scan_mode 0
source constraints/mgu_common.sdc
