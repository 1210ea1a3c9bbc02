# Placement and repair aim at the sign-off derate of 5% on late paths.
set_timing_derate -late 1.05
