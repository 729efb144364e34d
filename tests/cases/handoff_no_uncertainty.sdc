# Hand-off constraints fault, appended to a hand-off SDC

# Drop the setup uncertainty of clk_mc, as a writer that missed it would
set_clock_uncertainty -setup 0 [get_clocks clk_mc]
