# The router cures antennas with diodes unless told otherwise, and a metal-only change adds no cell, so the
# ECO stage's routes cure them with metal bridges alone.
set ::eco_route_args {-bridge_antennas}
