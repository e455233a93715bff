source flow/handoff.tcl
set name [string tolower $::env(CORNER)]
load_layout [string toupper $name]

# CUT RESISTANCE
# The technology LEF gives the via layers no resistance, and extraction then guesses it from the
# cut size, which put a third more resistance on the nets than sign-off extracts. The values are
# the platform's via resistances, in ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# PARASITICS
# The platform's rules hold one process corner, so every corner's wires come from the same model.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/tjd_$name.spef
read_spef $handoff_dir/tjd_$name.spef

# TIMING MODEL
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name tjd_$name $handoff_dir/tjd_$name.lib
