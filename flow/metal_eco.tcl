source flow/settings.tcl
source flow/reports.tcl
foreach name {METAL_ECO_STEP METAL_ECO_DIR} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set eco_dir $::env(METAL_ECO_DIR)
file mkdir $eco_dir
set started [clock milliseconds]

# Sorted "instance pin" pairs of every signal net, ports as "PIN name".
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend list "PIN [$bterm getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Rectangles of a net's routing by layer, the cuts and enclosures of each
# via included, as "x1 y1 x2 y2" in database units.
proc routing_shapes {net} {
  set shapes [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      dict lappend shapes [[$shape getTechLayer] getName] \
        "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set box [$via getBBox]
    set x [expr {[$shape xMin] - [$box xMin]}]
    set y [expr {[$shape yMin] - [$box yMin]}]
    foreach part [$via getBoxes] {
      dict lappend shapes [[$part getTechLayer] getName] [format "%d %d %d %d" \
        [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]]
    }
  }
  return $shapes
}

proc read_layout {def} {
  global kit_dir
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach lef [lsort [glob $kit_dir/lef/asap7sc7p5t_28_*.lef]] {
    read_lef $lef
  }
  foreach macro $::macro_masters {
    read_lef $kit_dir/lef/$macro.lef
  }
  read_def $def
}

if {$::env(METAL_ECO_STEP) eq "route"} {
  foreach name {METAL_ECO_BASE METAL_ECO_PATCH} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  read_layout $::env(METAL_ECO_BASE)
  set block [ord::get_db_block]
  set before [net_pins]

  # PATCH
  # Lines are applied in order: "net NAME", "disconnect INST PIN" and
  # "connect INST PIN NET", where NET may be INST/PIN for the net on that
  # pin. A pin is connected only once it is free, so that every connection
  # that the fix breaks is named in the patch.
  proc patch_pin {where inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      error "$where: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "$where: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
      error "$where: $inst_name/$pin_name is a supply pin"
    }
    return $iterm
  }

  set created {}
  set channel [open $::env(METAL_ECO_PATCH)]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set where "[file tail $::env(METAL_ECO_PATCH)]:$number"
    regsub {#.*} $line "" line
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} {
      continue
    }
    set arguments [lrange $words 1 end]
    switch -- [lindex $words 0] {
      net {
        if {[llength $arguments] != 1} {
          error "$where: net takes one name"
        }
        set name [lindex $arguments 0]
        if {[$block findNet $name] ne "NULL"} {
          error "$where: net $name exists"
        }
        odb::dbNet_create $block $name
        lappend created $name
      }
      disconnect {
        if {[llength $arguments] != 2} {
          error "$where: disconnect takes an instance and a pin"
        }
        set iterm [patch_pin $where {*}$arguments]
        if {[$iterm getNet] eq "NULL"} {
          error "$where: [join $arguments /] is not connected"
        }
        $iterm disconnect
      }
      connect {
        if {[llength $arguments] != 3} {
          error "$where: connect takes an instance, a pin and a net"
        }
        lassign $arguments inst_name pin_name target
        set iterm [patch_pin $where $inst_name $pin_name]
        if {[$iterm getNet] ne "NULL"} {
          error "$where: $inst_name/$pin_name is on [[$iterm getNet] getName]; disconnect it first"
        }
        set net [$block findNet $target]
        if {$net eq "NULL"} {
          if {![regexp {^(.+)/([^/]+)$} $target -> source_inst source_pin]} {
            error "$where: no net $target"
          }
          set net [[patch_pin $where $source_inst $source_pin] getNet]
          if {$net eq "NULL"} {
            error "$where: $target is not connected"
          }
        }
        if {[$net getSigType] in {POWER GROUND}} {
          error "$where: $target is a supply net"
        }
        $iterm connect $net
      }
      default {
        error "$where: unknown command [lindex $words 0]; a patch may only create nets and connect or disconnect pins"
      }
    }
  }
  close $channel

  # TOUCHED NETS
  # A net is touched when its pins differ from the base, or when the patch
  # created it.
  set after [net_pins]
  set touched {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend touched $name
    }
  }
  if {[llength $touched] == 0} {
    error "the patch changes no connection"
  }
  set names [open $eco_dir/touched_nets.txt w]
  set routing [open $eco_dir/base_routing.txt w]
  foreach name $touched {
    set net [$block findNet $name]
    puts $names $name
    puts $routing [list $name [llength [$net getITerms]] [expr {$name in $created}] [routing_shapes $net]]
  }
  close $names
  close $routing
  puts "the patch touches [llength $touched] nets, [llength $created] of them new"

  # HELD NETS
  # Every other signal net becomes special, its wire shapes special wires
  # segment by segment and via by via, so the routers take them as fixed
  # shapes and route only the touched nets. This design is never saved.
  set held 0
  set unrouted {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $touched} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
      }
      $net setSpecial
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  puts "held $held routed nets as special wires"
  set channel [open $eco_dir/unrouted.txt w]
  foreach name $unrouted {
    puts $channel $name
  }
  close $channel
  if {[llength $unrouted] > 0} {
    puts "[llength $unrouted] nets of the base have pins but no wire, and stay so"
  }

  # ROUTE
  # Violations that name a touched net send the nets to the next layer
  # range. Others lie between held shapes alone, were in the base, and are
  # listed.
  set others 0
  foreach layers $metal_eco_layer_ranges {
    foreach name $touched {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    lassign [split $layers -] bottom_layer top_layer
    set_routing_layers -signal $layers
    if {[catch {global_route -verbose} message]} {
      puts "global routing on $layers failed: $message"
      set faults -1
      continue
    }
    file delete -force $eco_dir/drc.rpt
    detailed_route -output_drc $eco_dir/drc.rpt -droute_end_iter $metal_eco_route_iterations \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

    set faults 0
    set others 0
    if {[file exists $eco_dir/drc.rpt]} {
      set channel [open $eco_dir/drc.rpt]
      set text [read $channel]
      close $channel
      foreach violation [regexp -all -inline {violation type:[^\n]*\n(?:[ \t][^\n]*\n?)*} $text] {
        set ours 0
        foreach {-> name} [regexp -all -inline {net:(\S+)} $violation] {
          if {$name in $touched} {
            set ours 1
          }
        }
        incr [expr {$ours ? "faults" : "others"}]
      }
    }
    puts "routing on $layers leaves $faults violations on touched nets"
    if {$faults == 0} {
      break
    }
  }

  set channel [open $eco_dir/route.txt w]
  puts $channel "held $held"
  puts $channel "layers $layers"
  puts $channel "drc_touched $faults"
  puts $channel "drc_other $others"
  puts $channel "started $started"
  puts $channel "route_seconds [expr {([clock milliseconds] - $started) / 1000.0}]"
  close $channel
  if {$faults != 0} {
    error "the touched nets did not route clean on any of $metal_eco_layer_ranges; see $eco_dir/drc.rpt"
  }
  write_def $eco_dir/routed.def
  exit
}

# CHECK
# A fresh session reads the spliced layout: placement, the touched nets'
# connections, the netlist, extracted timing at both corners and the
# clock's sink arrivals. In a folder without the route step's files it
# only times the layout, which gives the base's figures.
read_kit {SS FF}
read_def $::env(METAL_ECO_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_timing
open_spare_gates

check_placement -verbose

set touched {}
if {[file exists $eco_dir/base_routing.txt]} {
  set channel [open $eco_dir/base_routing.txt]
  while {[gets $channel line] >= 0} {
    lappend touched $line
  }
  close $channel
}

# CONNECTIONS
# Each touched net's metal must join all of its pins in one piece. Shapes
# on one layer join where they touch; a via joins its own shapes on three
# layers. A pin joins the metal that touches it on the pin's layer.
proc touching {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc find_root {parents item} {
  while {[dict get $parents $item] != $item} {
    set item [dict get $parents $item]
  }
  return $item
}

proc join_items {a b} {
  upvar parents parents
  set root_a [find_root $parents $a]
  set root_b [find_root $parents $b]
  if {$root_a != $root_b} {
    dict set parents $root_a $root_b
  }
}

set opens {}
set new_shapes [dict create]
foreach entry $touched {
  lassign $entry name pin_count
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in [file tail $::env(METAL_ECO_DEF)]"
  }
  set shapes [routing_shapes $net]
  dict set new_shapes $name $shapes

  # One item for each shape and each pin shape, with its layer.
  set items {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set via_groups {}
  if {[$net getWire] ne "NULL"} {
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {![$shape isVia]} {
        lappend items [list [[$shape getTechLayer] getName] \
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] wire]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      set group {}
      foreach part [$via getBoxes] {
        lappend group [llength $items]
        lappend items [list [[$part getTechLayer] getName] [list [expr {[$part xMin] + $x}] \
          [expr {[$part yMin] + $y}] [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]] wire]
      }
      lappend via_groups $group
    }
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set group {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend group [llength $items]
      lappend items [list [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $pin]
    }
    lappend pins $pin $group
  }
  foreach bterm [$net getBTerms] {
    set group {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend group [llength $items]
        lappend items [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          [$bterm getName]]
      }
    }
    lappend pins [$bterm getName] $group
  }

  set parents [dict create]
  for {set i 0} {$i < [llength $items]} {incr i} {
    dict set parents $i $i
  }
  foreach group $via_groups {
    foreach i [lrange $group 1 end] {
      join_items [lindex $group 0] $i
    }
  }
  foreach {pin group} $pins {
    foreach i [lrange $group 1 end] {
      join_items [lindex $group 0] $i
    }
  }
  for {set i 0} {$i < [llength $items]} {incr i} {
    lassign [lindex $items $i] layer_i rect_i
    for {set j [expr {$i + 1}]} {$j < [llength $items]} {incr j} {
      lassign [lindex $items $j] layer_j rect_j
      if {$layer_i eq $layer_j && [touching $rect_i $rect_j]} {
        join_items $i $j
      }
    }
  }
  set roots [dict create]
  foreach {pin group} $pins {
    if {[llength $group] > 0} {
      dict set roots [find_root $parents [lindex $group 0]] 1
    }
  }
  if {[dict size $roots] > 1} {
    lappend opens "$name: pins in [dict size $roots] pieces"
  }
}

# ANTENNAS
set antenna_faults 0
foreach entry $touched {
  set count [check_antennas -net [lindex $entry 0]]
  if {$count ne "" && $count > 0} {
    incr antenna_faults $count
  }
}

if {[llength $opens] > 0 || $antenna_faults > 0} {
  error "touched nets have [llength $opens] opens ([join $opens {, }]) and $antenna_faults antenna violations"
}

# VIEWS
write_verilog $eco_dir/tjd.v

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/tjd.spef
read_spef -corner ss $eco_dir/tjd.spef
read_spef -corner ff $eco_dir/tjd.spef

# TIMING
report_stage_timing $eco_dir
report_clock_latency_band $eco_dir
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 > $eco_dir/worst_hold.rpt
# Clock pins without an arrival are left out.
set earliest 1e9
set latest -1e9
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || [string match -nocase *inf* $arrival]} {
    continue
  }
  set earliest [expr {min($earliest, $arrival)}]
  set latest [expr {max($latest, $arrival)}]
}
set channel [open $eco_dir/timing.txt w]
puts $channel [format "setup_ss %.1f" [worst_slack -max -corner ss]]
puts $channel [format "hold_ff %.1f" [worst_slack -min -corner ff]]
puts $channel [format "core_clk_sinks %.1f %.1f" $earliest $latest]
close $channel

if {[llength $touched] == 0} {
  exit
}

# REPORT
proc read_figures {path} {
  set figures [dict create]
  if {[file exists $path]} {
    set channel [open $path]
    while {[gets $channel line] >= 0} {
      dict set figures [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
  }
  return $figures
}

set all_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[regexp {^[MV]\d+$} [$layer getName]]} {
    lappend all_layers [$layer getName]
  }
}
set lines {}
foreach entry $touched {
  lassign $entry name pin_count new old_shapes
  set old_layers [lsort [dict keys $old_shapes]]
  set new_layers [lsort [dict keys [dict get $new_shapes $name]]]
  lappend lines [format "| %-40s | %5d | %-3s | %-22s | %-22s |" $name $pin_count [expr {$new ? "yes" : "no"}] \
    [join [lsearch -all -inline -regexp $old_layers {^M}] " "] [join [lsearch -all -inline -regexp $new_layers {^M}] " "]]
}

# A layer has changed when the touched nets' shapes on it, taken together,
# differ from the base's. Shapes that only pass from one touched net to
# another, as in a swap of like pins, leave the mask as it was.
set changed_layers {}
set kept_layers {}
foreach layer $all_layers {
  set old_set {}
  set new_set {}
  foreach entry $touched {
    lassign $entry name pin_count new old_shapes
    set shapes [dict get $new_shapes $name]
    if {[dict exists $old_shapes $layer]} {
      lappend old_set {*}[dict get $old_shapes $layer]
    }
    if {[dict exists $shapes $layer]} {
      lappend new_set {*}[dict get $shapes $layer]
    }
  }
  if {[lsort -unique $old_set] ne [lsort -unique $new_set]} {
    lappend changed_layers $layer
  } else {
    lappend kept_layers $layer
  }
}

set route [read_figures $eco_dir/route.txt]
set base [read_figures [expr {[info exists ::env(METAL_ECO_BEFORE)] ? $::env(METAL_ECO_BEFORE) : ""}]]
set after [read_figures $eco_dir/timing.txt]
set channel [open $eco_dir/report.txt w]
puts $channel "Metal-only ECO [file tail $eco_dir] on [file tail $::env(METAL_ECO_DEF)]"
puts $channel ""
puts $channel "| net                                      | pins  | new | layers before          | layers after           |"
foreach line $lines {
  puts $channel $line
}
puts $channel ""
puts $channel "touched nets: [llength $touched]"
puts $channel "held nets: [dict get $route held]"
puts $channel "routing layers: [dict get $route layers]"
puts $channel "layers with changed shapes: [join $changed_layers { }]"
puts $channel "layers unchanged: [join $kept_layers { }]"
puts $channel "routing violations on touched nets: [dict get $route drc_touched]"
puts $channel "routing violations between held shapes only: [dict get $route drc_other]"
puts $channel "opens on touched nets: [llength $opens]"
foreach open $opens {
  puts $channel "  $open"
}
puts $channel "antenna violations on touched nets: $antenna_faults"
puts $channel "placement: check_placement passed, and the splice found the components as in the base"
puts $channel ""
puts $channel "Not done by the stage:"
puts $channel "- timing, slew and antenna repair: the figures below are reported, not mended"
puts $channel "- partial reroutes: a touched net loses all of its old wire, also on layers that it only needed to keep"
set list_file [open $eco_dir/unrouted.txt]
set unrouted [llength [regexp -all -inline {\S+} [read $list_file]]]
close $list_file
if {$unrouted > 0} {
  puts $channel "- $unrouted nets without wire in the base, left so (unrouted.txt)"
}
if {[dict get $route drc_other] > 0} {
  puts $channel "- [dict get $route drc_other] violations between held shapes, in the base already (drc.rpt)"
}
puts $channel ""
puts $channel "| figure                    | base              | patched           |"
foreach {key label} {setup_ss "setup slack SS (ps)" hold_ff "hold slack FF (ps)" core_clk_sinks "core_clk sinks SS (ps)"} {
  set before [expr {[dict exists $base $key] ? [join [dict get $base $key] " to "] : "not timed"}]
  puts $channel [format "| %-25s | %-17s | %-17s |" $label $before [join [dict get $after $key] " to "]]
}
puts $channel ""
puts $channel [format "run time %.1f s from the start of the route step: route step %.1f s, check step %.1f s" \
  [expr {([clock milliseconds] - [dict get $route started]) / 1000.0}] [dict get $route route_seconds] \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
close $channel

