# Bad input for the gating slack check: the func constraints with 950 ps of setup
# uncertainty on core_clk, which no clock gate enable can meet
source constraints/func.sdc
set_clock_uncertainty -setup 950 [get_clocks core_clk]
