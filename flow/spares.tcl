source flow/settings.tcl
load_stage 4_global_place

set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# ROWS
# A cluster stands on rows of the standard-cell area only, which the taps
# stage has already cut around the macros and their halos.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [$row getOrient]]
}
set rows [lsort -real -index 0 $rows]

proc row_orient {y x1 x2} {
  foreach row $::rows {
    lassign $row row_y row_x1 row_x2 orient
    if {abs($row_y - $y) < 1e-3 && $row_x1 <= $x1 + 1e-6 && $x2 <= $row_x2 + 1e-6} {
      return $orient
    }
  }
  return ""
}

# KEEP-OUTS
# Fixed cells (taps, macros) and the pin-access strips in front of the
# macros' pin edges take no spares.
set keepouts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc clear_of_keepouts {x1 y1 x2 y2} {
  foreach box $::keepouts {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 - 1e-6 && $bx1 < $x2 - 1e-6 && $y1 < $by2 - 1e-6 && $by1 < $y2 - 1e-6} {
      return 0
    }
  }
  return 1
}

# CELL DENSITY AFTER GLOBAL PLACEMENT
# Cell area per bin of one row by 1.08 um, by cell centre. A cluster goes
# where the fewest cells must make room for it in legalization.
set density_bin 1.08
set density [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set key [expr {int(floor($x / $density_bin))}],[expr {int(floor($y / $row_height))}]
  set master [$inst getMaster]
  dict incr density $key [expr {[$master getWidth] * [$master getHeight]}]
}

proc occupied_area {x1 y1 x2 y2} {
  global density density_bin row_height dbu
  set area 0
  for {set row [expr {int(floor(($y1 + 1e-6) / $row_height))}]} {$row * $row_height < $y2 - 1e-6} {incr row} {
    for {set bin [expr {int(floor($x1 / $density_bin))}]} {$bin * $density_bin < $x2} {incr bin} {
      if {[dict exists $density $bin,$row]} {
        incr area [dict get $density $bin,$row]
      }
    }
  }
  return [expr {$area / double($dbu * $dbu)}]
}

# CLUSTER SHAPE
set cluster_width 0.0
foreach row $spare_rows {
  set width 0
  foreach {name master_name} $row {
    set master [$database findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name is not in the library"
    }
    incr width [$master getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width / double($dbu))}]
}
set cluster_width [expr {ceil($cluster_width / $site_width - 1e-6) * $site_width}]
set cluster_height [expr {[llength $spare_rows] * $row_height}]

# Legal lower-left corners for a cluster within a square of the given
# half size around a point, on the site grid, best first. Near its grid
# point the emptiest place is best; a point moved out of a macro takes the
# nearest place.
proc cluster_places {x y half} {
  global cluster_width cluster_height row_height site_width spare_rows
  set places {}
  set first_row [expr {int(ceil(($y - $half - $cluster_height / 2) / $row_height))}]
  set last_row [expr {int(floor(($y + $half - $cluster_height / 2) / $row_height))}]
  set first_site [expr {int(ceil(($x - $half - $cluster_width / 2) / $site_width))}]
  set last_site [expr {int(floor(($x + $half - $cluster_width / 2) / $site_width))}]
  for {set row $first_row} {$row <= $last_row} {incr row} {
    set y1 [expr {$row * $row_height}]
    for {set site $first_site} {$site <= $last_site} {incr site 4} {
      set x1 [expr {$site * $site_width}]
      set x2 [expr {$x1 + $cluster_width}]
      set y2 [expr {$y1 + $cluster_height}]
      set fits 1
      for {set level 0} {$level < [llength $spare_rows]} {incr level} {
        if {[row_orient [expr {$y1 + $level * $row_height}] $x1 $x2] eq ""} {
          set fits 0
          break
        }
      }
      if {!$fits || ![clear_of_keepouts $x1 $y1 $x2 $y2]} {
        continue
      }
      set distance [expr {hypot($x1 + $cluster_width / 2 - $x, $y1 + $cluster_height / 2 - $y)}]
      if {$half > $::spare_search + 1e-6} {
        set cost $distance
      } else {
        set cost [expr {[occupied_area $x1 $y1 $x2 $y2] + $::spare_distance_cost * $distance}]
      }
      lappend places [list $cost $x1 $y1]
    }
  }
  return [lsort -real -index 0 $places]
}

# GRID
# Grid points sit at the centres of equal cells of at most spare_pitch on a
# side over the core. A point in a macro, its halo or a pin strip moves to
# the nearest free place within a pitch, or is dropped where that place
# lies within half a pitch of another cluster.
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set columns [expr {int(ceil(($core_x2 - $core_x1) / $spare_pitch))}]
set grid_rows [expr {int(ceil(($core_y2 - $core_y1) / $spare_pitch))}]
set pitch_x [expr {($core_x2 - $core_x1) / $columns}]
set pitch_y [expr {($core_y2 - $core_y1) / $grid_rows}]
puts [format "spare grid: %d x %d points, pitch %.2f x %.2f um" $columns $grid_rows $pitch_x $pitch_y]

# Points with room near them are placed first, so that a moved point
# never displaces one that stands where the grid puts it.
set clusters {}
set moved {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x1 + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_y1 + ($row + 0.5) * $pitch_y}]
    set places [cluster_places $x $y $spare_search]
    if {[llength $places] == 0} {
      lappend moved [list $column $row $x $y]
      continue
    }
    lassign [lindex $places 0] cost x1 y1
    lappend clusters [list spare_x${column}y${row} $x1 $y1]
    lappend keepouts [list $x1 $y1 [expr {$x1 + $cluster_width}] [expr {$y1 + $cluster_height}]]
  }
}

foreach point $moved {
  lassign $point column row x y
  set places {}
  for {set half $spare_search} {[llength $places] == 0 && $half < min($pitch_x, $pitch_y)} \
      {set half [expr {$half + $spare_search}]} {
    set places [cluster_places $x $y $half]
  }
  if {[llength $places] == 0} {
    puts [format "spare grid point x%dy%d at %.1f %.1f um is dropped" $column $row $x $y]
    continue
  }
  lassign [lindex $places 0] cost x1 y1
  set near ""
  foreach cluster $clusters {
    lassign $cluster name other_x1 other_y1
    if {hypot($other_x1 - $x1, $other_y1 - $y1) < min($pitch_x, $pitch_y) / 2} {
      set near $name
    }
  }
  if {$near ne ""} {
    puts [format "spare grid point x%dy%d moves next to %s and is dropped" $column $row $near]
    continue
  }
  puts [format "spare grid point x%dy%d at %.1f %.1f um moves to %.1f %.1f um" $column $row $x $y \
    [expr {$x1 + $cluster_width / 2}] [expr {$y1 + $cluster_height / 2}]]
  lappend clusters [list spare_x${column}y${row} $x1 $y1]
  lappend keepouts [list $x1 $y1 [expr {$x1 + $cluster_width}] [expr {$y1 + $cluster_height}]]
}

# FABRIC CLUSTERS
# The clusters nearest the bus flops take the fabric clock, so that a fix
# in the bus clock domain finds spare flops of its own.
proc clock_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return ""
}

set fabric_x 0.0
set fabric_y 0.0
set fabric_flops 0
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[clock_port [$clock getNet]] eq "hclk"} {
    set box [$inst getBBox]
    set fabric_x [expr {$fabric_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set fabric_y [expr {$fabric_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr fabric_flops
  }
}
if {$fabric_flops == 0} {
  error "no scan flop on hclk"
}
set fabric_x [expr {$fabric_x / $fabric_flops}]
set fabric_y [expr {$fabric_y / $fabric_flops}]
set by_distance {}
foreach cluster $clusters {
  lassign $cluster name x1 y1
  lappend by_distance [list [expr {hypot($x1 - $fabric_x, $y1 - $fabric_y)}] $name]
}
set fabric_clusters {}
foreach entry [lrange [lsort -real -index 0 $by_distance] 0 [expr {$spare_fabric_clusters - 1}]] {
  lappend fabric_clusters [lindex $entry 1]
}
puts [format "bus flops centred at %.1f %.1f um, fabric spare clusters %s" $fabric_x $fabric_y $fabric_clusters]

# SPARE CELLS
proc connect_pin {inst pin_name net} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin_name"
  }
  $iterm connect $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set spare_count 0
foreach cluster $clusters {
  lassign $cluster cluster_name x1 y1
  set clock_name [expr {$cluster_name in $fabric_clusters ? "hclk" : "core_clk"}]
  set cells {}
  set y $y1
  foreach row $spare_rows {
    set x $x1
    foreach {name master_name} $row {
      set master [$database findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${cluster_name}_$name]
      $inst setOrient [row_orient $y $x1 [expr {$x1 + $cluster_width}]]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      dict set cells $name $inst
      set x [expr {$x + [$master getWidth] / double($dbu)}]
      incr spare_count
    }
    set y [expr {$y + $row_height}]
  }

  # TIES
  # Every spare input is held by one of the cluster's tie-low cells, at
  # most 16 inputs to a tie. The flops' scan inputs are left to the chain
  # stitching.
  set low_nets {}
  dict for {name inst} $cells {
    if {[[$inst getMaster] getName] eq $spare_tie_low} {
      set net [odb::dbNet_create $block ${cluster_name}_tie_$name]
      [$inst findITerm L] connect $net
      lappend low_nets $net
    }
  }
  set inputs {}
  dict for {name inst} $cells {
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      switch -glob -- $master_name,$pin {
        SDFH*,CLK - SDFH*,SE - SDFH*,SI - ICG*,CLK - ICG*,SE {}
        default {lappend inputs [list $inst $pin]}
      }
    }
  }
  if {[llength $inputs] > 16 * [llength $low_nets]} {
    error "$cluster_name has [llength $inputs] spare inputs for [llength $low_nets] tie cells"
  }
  set index 0
  foreach input $inputs {
    lassign $input inst pin
    connect_pin $inst $pin [lindex $low_nets [expr {$index * [llength $low_nets] / [llength $inputs]}]]
    incr index
  }

  # CLOCK AND SCAN
  # The spare flops and the spare clock gate hang on the clock net like
  # every other register, so that the chains through them are timed. The
  # gate's enable is tied low and its output left open. The tree stage
  # moves the flops behind the gate, so that the placement stays that of
  # release 2.0 (run record "Routed layout of release 2.1").
  set clock_net [[$block findBTerm $clock_name] getNet]
  dict for {name inst} $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      connect_pin $inst CLK $clock_net
      connect_pin $inst SE $scan_enable
    }
  }
  set gate [dict get $cells gate]
  connect_pin $gate CLK $clock_net
  connect_pin $gate SE $scan_enable

  # Logic spares and their ties stay as they are through repair. The flops
  # and the clock gate are left free, because the clock tree builder stops
  # on a flop that may not be touched.
  dict for {name inst} $cells {
    if {![string match SDFH* [[$inst getMaster] getName]] && $name ne "gate"} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $low_nets {
    $net setDoNotTouch 1
  }
}
global_connect
puts "spare cells: $spare_count in [llength $clusters] clusters of [expr {$spare_count / max(1, [llength $clusters])}]"

# REACH
# The farthest site centre from its nearest cluster, every tenth site;
# the spare check measures every site on the final layout.
set farthest 0.0
foreach row $rows {
  lassign $row row_y row_x1 row_x2
  set row_y [expr {$row_y + $row_height / 2}]
  for {set x [expr {$row_x1 + $site_width / 2}]} {$x < $row_x2} {set x [expr {$x + 10 * $site_width}]} {
    set nearest 1e9
    foreach cluster $clusters {
      lassign $cluster name x1 y1
      set nearest [expr {min($nearest, hypot($x - $x1 - $cluster_width / 2, $row_y - $y1 - $cluster_height / 2))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_at [format "%.1f %.1f" $x $row_y]
    }
  }
}
puts [format "farthest row point from a spare cluster: %.1f um at %s um (reach %.1f um)" \
  $farthest $farthest_at $spare_reach]

save_stage 4_spares
