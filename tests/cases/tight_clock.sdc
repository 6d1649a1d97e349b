# Functional constraints that check_route must reject: an uncertainty of more
# than half the period fails setup and hold on the core clock, and one
# exception names a register that does not exist.
source constraints/func.sdc
set_clock_uncertainty -setup 400 [get_clocks core_clk]
set_clock_uncertainty -hold 400 [get_clocks core_clk]
set_false_path -to [get_pins no_such_register/D]
