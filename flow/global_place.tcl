source flow/settings.tcl
load_stage 3_pdn
read_timing

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density

save_stage 4_global_place
