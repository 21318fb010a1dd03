# echo_tracker fix-stage settings, read by the fix stage alone so that a change here leaves the ECO as built

# The buffer put just outside a partition input whose edge is over the view's limit: a BUFx4 drives the
# pin's 0.7 fF and a stub of a few um well inside the 91.8 ps that p7's fast view allows.
set fix_pin_buffer BUFx4_ASAP7_75t_R

# Routes again after a stop at a pin without an access point (DRT-1231), each with that pin's net cleared.
set fix_route_attempts 4

# Setup swaps: paths short of this margin at SS, ps, in the ECO's view. Sign-off read the scan outputs of
# top-eco-6 5.4 ps worse than the flow did (-37.4 against -32.0 ps at scan_out[7]), so the margin covers
# that with room.
set fix_setup_margin 10
set fix_swap_rounds 30

# A swap stands while hold through the swapped cell keeps this much slack, ps, at SS and FF in the ECO's
# view, which already carries 30 ps more hold uncertainty at the partitions' clock pins than sign-off.
set fix_hold_guard 5
