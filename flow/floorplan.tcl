source flow/settings.tcl

# NETLIST
read_kit
read_verilog $::env(NETLIST)
link_design tjd

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA WITH SCAN FLOPS
# Flops are counted at the size of their scan twin, because they are swapped after the floorplan.
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
set site_width 0.054
set row_height 0.27
foreach {name size grid} [list core_width $core_width $site_width core_height $core_height $row_height] {
  if {abs($size / $grid - round($size / $grid)) > 1e-6} {
    error "$name $size um is off the $grid um grid"
  }
}

# OUTLINE FROM THE NETLIST
set derived_area [expr {($cell_area + $macro_area) / $core_utilization}]
set derived_width [expr {round(sqrt($derived_area * $core_aspect) / $site_width) * $site_width}]
set derived_height [expr {round($derived_width / $core_aspect / $row_height) * $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, netlist gives core %.2f x %.2f um" \
  $cell_area $macro_area $derived_width $derived_height]
puts [format "outline: fixed core %.3f x %.3f um, %.3f:1, starting utilization %.1f%%" \
  $core_width $core_height [expr {$core_width / $core_height}] [expr {100 * $utilization}]]
lassign $utilization_band low high
if {$utilization < $low || $utilization > $high} {
  puts [format "WARNING: starting utilization %.1f%% lies outside %.0f%% to %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO PLACEMENT
# Macro x sits on the site grid and y on the M4 track grid, so that every
# pin on the macro's west edge lands on a routing track.
set scale_x [expr {$core_width / $plan_width}]
set scale_y [expr {$core_height / $plan_height}]
set track_y 0.048

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc put_macro {name x y orient} {
  global core_margin site_width track_y dbu
  set die_x [expr {floor(($core_margin + $x) / $site_width + 1e-6) * $site_width}]
  set die_y [expr {floor(($core_margin + $y) / $track_y + 1e-6) * $track_y}]
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($die_x * $dbu)}] [expr {round($die_y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macro %s %s at %.3f %.3f" $name $orient $die_x $die_y]
}

set survivor [macros_of fakeram7_256x32]
set delay [macros_of fakeram_256x64]
set zone_table [macros_of fakeram7_64x256]
if {[llength $survivor] != 4 || [llength $delay] != 2 || [llength $zone_table] != 1} {
  error "expected 4 survivor, 2 delay and 1 zone-table macros"
}

# Survivor banks: two columns of two in the north-east corner. The east
# column keeps its pins to the west, the west column is mirrored, so both
# face the channel that holds the survivor write and traceback logic. The
# small gap between the stacked banks gives the lowest pin of the upper bank
# room from the lower bank's obstruction, which the router cannot clear.
set survivor_width 8.36
set survivor_height 42.0
set east_column_x [expr {$core_width - $survivor_width}]
set west_column_x [expr {$east_column_x - $survivor_channel - $survivor_width}]
set upper_y [expr {$core_height - $survivor_height}]
set lower_y [expr {$upper_y - $survivor_gap - $survivor_height}]
put_macro [lindex $survivor 0] $east_column_x $upper_y R0
put_macro [lindex $survivor 1] $east_column_x $lower_y R0
put_macro [lindex $survivor 2] $west_column_x $upper_y MY
put_macro [lindex $survivor 3] $west_column_x $lower_y MY

# Sample delay banks: south-west corner, pins facing across the delay channel
set delay_width 16.72
put_macro [lindex $delay 0] 0 0 MY
put_macro [lindex $delay 1] [expr {$delay_width + $delay_channel}] 0 R0

# Zone table: flush south, pins facing west toward the adaptation logic
set zone_table_x [expr {100.0 * $scale_x}]
put_macro [lindex $zone_table 0] $zone_table_x 0 R0

# PIN EDGE BLOCKAGES
# Partial blockages beside each pin edge keep the placer from packing the
# pin-access channels. The zone table gets a double strip for its 520 pins.
set zone_table_keepout [expr {2 * $pin_edge_keepout}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set llx [expr {[$box xMin] / double($dbu)}]
  set lly [expr {[$box yMin] / double($dbu)}]
  set urx [expr {[$box xMax] / double($dbu)}]
  set ury [expr {[$box yMax] / double($dbu)}]
  set keepout [expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? $zone_table_keepout : $pin_edge_keepout}]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list $urx $lly [expr {$urx + $keepout}] $ury] -max_density $pin_edge_density
  } else {
    create_blockage -region [list [expr {$llx - $keepout}] $lly $llx $ury] -max_density $pin_edge_density
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# PINS
# Every signal pin stands where release 1.0 put it (flow/pins.tcl, taken from
# that release's LEF abstract), so that a chip routed to 1.0 fits later
# releases. Release 1.0 had placed them inside the plan's regions: samples
# west, decisions east, AHB, clocks and resets south, scan north.
source flow/pins.tcl
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "no position in flow/pins.tcl for [join $unplaced {, }]"
}

save_stage 1_floorplan
