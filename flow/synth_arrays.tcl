# Synthesis hook, sourced by the flow after reading the sources (SYNTH_CANONICALIZE_TCL).
# Register arrays become plain registers here, one per row and bit, before the flow's memory passes
# can merge their rows into one wide word. Merged, the rows' registers take their place in one
# flattened vector as their name (check_background[0][3] for row 1, bit 0), which the sign-off's
# comparison with the RTL, where each row keeps its own index, cannot pair by name.
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean
