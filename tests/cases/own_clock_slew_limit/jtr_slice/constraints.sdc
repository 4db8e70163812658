# The slice's constraints with a clock-path transition limit of 10 ps, which no clock tree on this
# kit meets at its registers at the slow corner. The clock slew check must find pins over it.
source flow/jtr_slice/constraints.sdc
set_max_transition -clock_path 10 [get_clocks clk_sym]
