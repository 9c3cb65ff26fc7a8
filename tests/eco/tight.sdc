# ECO trial constraints
# Read after constraints/func.sdc, they add 40 ps of setup uncertainty to core_clk and
# 20 ps of hold uncertainty to both clocks.

set_clock_uncertainty -setup 68 [get_clocks core_clk]
set_clock_uncertainty -hold 28 [get_clocks {core_clk pclk}]
