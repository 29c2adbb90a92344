source constraints/dwb_func.sdc

# 500 ps more setup uncertainty leaves 470 ps of the cycle, less than the read-compare path takes
set_clock_uncertainty -setup 530 [get_clocks clk]
