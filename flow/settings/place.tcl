# Placement settings

set ::flow(place_density) 0.45
