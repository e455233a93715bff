source flow/handoff.tcl
load_layout SS

# ABSTRACT
# Every layer the block uses is closed over its whole area, so the chip router passes over it on
# nothing but the layers above M9.
write_abstract_lef -bloat_occupied_layers $handoff_dir/tjd.lef

# NETLISTS
# Tap, fill and decap cells have no function and no timing view, so only the netlist with supply
# connections keeps them.
write_verilog -remove_cells [concat $tap_master $fill_cells] $handoff_dir/tjd.v
write_verilog -include_pwr_gnd $handoff_dir/tjd_power.v
