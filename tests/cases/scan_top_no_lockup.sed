# The lock-up latch of top chain 0 between the clk_fab and clk_sym groups becomes a buffer. The
# zero-delay simulation still shifts, so only the trace's clock rule sees it.
/DLLx1_ASAP7_75t_L scan_lockup_0_clk_fab /,/;$/{
s/DLLx1_ASAP7_75t_L/BUFx2_ASAP7_75t_L/
s/\.CLK([^)]*),//
s/\.D(/.A(/
s/\.Q(/.Y(/
}
