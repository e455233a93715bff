source flow/handoff.tcl
set name [string tolower $::env(CORNER)]
load_layout [string toupper $name]

# PARASITICS
# The platform's rules hold one process corner, so every corner's wires come from the same model.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/tjd_$name.spef
read_spef $handoff_dir/tjd_$name.spef

# TIMING MODEL
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name tjd_$name $handoff_dir/tjd_$name.lib
