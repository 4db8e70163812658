# The entry latches of slice chains 0 and 1 drive each other's first flop, so each chain ends at
# the other's scan output.
s/\.Q(scan_lockup_0_clk_sym_q)/.Q(scan_lockup_swapped_q)/
s/\.Q(scan_lockup_1_clk_sym_q)/.Q(scan_lockup_0_clk_sym_q)/
s/\.Q(scan_lockup_swapped_q)/.Q(scan_lockup_1_clk_sym_q)/
