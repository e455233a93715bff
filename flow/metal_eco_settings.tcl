# METAL ECO
# The nets that a patch touches take the first of these layer ranges that
# routes them clean, so that a fix changes as few masks as it can.
set metal_eco_layer_ranges {M2-M3 M2-M4 M2-M5}
set metal_eco_route_iterations 64
