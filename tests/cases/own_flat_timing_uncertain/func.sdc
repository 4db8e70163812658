# The top's functional constraints with 500 ps of setup uncertainty on the symbol clock in place of
# 27 ps, as if the period were 436 ps. Flat timing must report negative setup slack.
source flow/jtr_top/func.sdc
set_clock_uncertainty -setup 500 [get_clocks clk_sym]
