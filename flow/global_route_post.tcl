# ----------------------------------------------------------------------------
# global_route_post.tcl   Antenna repair on the global routes
# ----------------------------------------------------------------------------

# A margin of 30% keeps the detailed route's longer wires inside the rule
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas
