# Tight core clock for the flat timing check

# Take 300 ps more of every core cycle than the 30 ps of setup uncertainty, so that a core path
# with less than 300 ps of setup slack fails
set_clock_uncertainty -setup 330 [get_clocks clk]
