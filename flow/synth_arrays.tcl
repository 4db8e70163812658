# Synthesis hook, sourced by the flow after reading the sources (SYNTH_CANONICALIZE_TCL).
# Register arrays become plain registers here, one per row and bit, before the flow's memory passes
# can merge their rows into one wide word. Merged, the rows' registers take their place in one
# flattened vector as their name (check_background[0][3] for row 1, bit 0), which the sign-off's
# comparison with the RTL, where each row keeps its own index, cannot pair by name.
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean

# The register port's state machine keeps its RTL encoding. Re-encoded one-hot (the top's only
# extracted machine, u_regs_fab.state), it left a binary copy of the old state on three unnamed
# flops, and the sign-off's comparison with the RTL, which pairs registers by name, could not pair
# hreadyout_q and hresp_q. The flow's first coarse pass of a hierarchical synthesis runs without
# SYNTH_ARGS, so -nofsm there would not reach it.
yosys setattr -set fsm_encoding {"none"} w:state
