# SLEW BUDGET
# The transition that the top may bring to a slice pin, at every corner (ps). The slice's views are
# written for it and carry it as the pins' max_transition, which the top's repair and sign-off then
# hold. The tenth top brought 25 to 85 ps to the slice clock pins at SS, and a median of 99 ps to
# the data pins, the broadcast coefficients and the symbol buses up to 645 ps.
set data_slew_budget 100
set clock_slew_budget 60

# The test controls are constant in every mode, so they have no port slack to keep. They are held to
# the kit's default_max_transition, the range of the cell tables behind them.
set test_slew_budget 320
