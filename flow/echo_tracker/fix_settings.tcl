# echo_tracker fix-stage settings of its routed part, read by the fix stage alone so that a change here
# leaves the ECO as built

# The buffer put just outside a partition input whose edge is over the view's limit: a BUFx4 drives the
# pin's 0.7 fF and a stub of a few um well inside the 91.8 ps that p7's fast view allows.
set fix_pin_buffer BUFx4_ASAP7_75t_R

# Routes again after a stop at a pin without an access point (DRT-1231), each with that pin's net cleared.
set fix_route_attempts 4
