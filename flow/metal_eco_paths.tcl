set mode $::env(MODE)
set corner $::env(CORNER)
set delay [expr {$corner eq "ss" ? "max" : "min"}]

# DESIGN
foreach lib $::env(CELLS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design tjd
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# PATHS THROUGH THE TOUCHED NETS
# The worst path through each net of the patch, setup at the slow corner and hold at the fast one,
# with slack in the libraries' unit (ps).
set channel [open $::env(NETS)]
set names [split [string trim [read $channel]] "\n"]
close $channel
set out [open $::env(OUT) w]
foreach name $names {
  set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $out [format "%-6s %-3s %-4s %-28s %9s  %s" $mode $corner $delay $name "-" "no constrained path"]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $out [format "%-6s %-3s %-4s %-28s %9.1f  %s" $mode $corner $delay $name $slack $endpoint]
}
close $out
