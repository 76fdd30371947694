# the metal-only ECO's detailed route: no timing is loaded, and antennas are
# cured by metal bridges alone, since a diode would be a new cell
set route_options {-no_timing -bridge_antennas}
