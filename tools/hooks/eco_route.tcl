# Router options of the metal-only ECO

# Cure antennas with metal bridges alone, since the router's default cure adds diodes
lappend ::eco_route_options -bridge_antennas
