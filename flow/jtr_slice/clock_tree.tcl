# SLICE CLOCK TREE
# Sourced by flow/clock_tree.tcl ahead of the tree builder. The entry lock-up latches take a feed of
# their own at the port registers' mean arrival (LOCK-UP LATCH FEED there).
set latch_feed 1
