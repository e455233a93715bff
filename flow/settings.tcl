# KIT
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set vt_list {RVT LVT SLVT}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set macro_masters {fakeram7_256x32 fakeram_256x64 fakeram7_64x256}

set_thread_count 4

# FLOORPLAN
# The core is fixed at RTL freeze, on the site and row grid. The floorplan
# still derives an outline from the netlist and warns when the fixed one
# leaves the utilization band.
set core_width 172.908
set core_height 133.11
set core_aspect 1.3
set core_utilization 0.52
set utilization_band {0.50 0.54}
set core_margin 2.16
set plan_width 180.0
set plan_height 138.0
set survivor_channel 16.0
set survivor_gap 0.48
set delay_channel 14.0
set pin_edge_keepout 3.0
set pin_edge_density 25

# TAPS
set tap_distance 25
set row_halo_x 0.54
set row_halo_y 0.54

# LAYERS
set signal_layers M1-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# TIMING
set sdc_file [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/func.sdc"}]
set sdc_shift [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "constraints/shift.sdc"}]

proc read_timing {} {
  global sdc_file platform_dir
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# The kit's extraction rules, from which later estimates forecast the wires.
proc read_extraction_rules {} {
  set_extraction_rules_file $::extraction_rules
}

# A spare gate's enable is on scan_en, which the functional constraints
# hold at 0, so its two flops take no clock there and the timer gives them
# no arrival. The stages from the tree on time them with the gate open, as
# a fix that uses them opens it, so that the band and the leaf sizing see
# them.
proc open_spare_gates {} {
  set pins [get_pins -quiet spare_x*_gate/ENA]
  if {[llength $pins] > 0} {
    set_case_analysis 1 $pins
  }
  return [llength $pins]
}

# PLACEMENT
set place_density 0.60
set placed_utilization_max 0.70
set scan_chains 16
set port_buffer BUFx4_ASAP7_75t_R

# SPARES
# Clusters on a grid of at most spare_pitch, so that no site lies farther
# than spare_reach from one. The cluster mix and its cost are derived in
# the specification's spare plan.
set spare_pitch 20.0
set spare_reach 15.0
set spare_search 0.5
set spare_distance_cost 0.2
set spare_fabric_clusters 2
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_rows {
  {flop0 SDFHx1_ASAP7_75t_R flop1 SDFHx1_ASAP7_75t_R gate ICGx1_ASAP7_75t_R}
  {low0 TIELOx1_ASAP7_75t_R low1 TIELOx1_ASAP7_75t_R low2 TIELOx1_ASAP7_75t_R high TIEHIx1_ASAP7_75t_R inv0 INVx2_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R nand3 NAND3x1_ASAP7_75t_R nor3 NOR3x1_ASAP7_75t_R}
  {and2 AND2x2_ASAP7_75t_R or2 OR2x2_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R ao22 AO22x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R}
}

# CLOCK TREE
# Every buffer of both clock trees is LVT, the tree's one threshold voltage
# (specification, Clock plan and Vt plan): at RVT the same cells put the
# latest sink over the 350 ps cap before any delay is added, and SLVT costs
# internal power on every edge.
set clock_vt L
set clock_buffers {}
foreach size {4 8 12} {
  lappend clock_buffers BUFx${size}_ASAP7_75t_$clock_vt
}
set clock_root_buffer BUFx12_ASAP7_75t_$clock_vt
set latency_band {320 350}
# From the tree stage on, estimates forecast wires from the kit's extraction rules. On the release
# 2.1 tree the tree stage's estimate read the sinks at 327.2 to 342.6 ps, the flow's extraction at
# 323.2 to 341.4 ps and sign-off's at 325.7 to 342.9 ps (run record "Routed layout of release 2.1").
# The margins over the band's floor and under its cap cover those offsets.
set extraction_rules $platform_dir/rcx_patterns.rules
set latency_margin 9
set latency_top_margin 8
# Delay at the root, to bring the latest sink up to the band's target, comes from these cells.
set root_delay_cells {}
foreach size {2 3 4 6f 8 12} {
  lappend root_delay_cells BUFx${size}_ASAP7_75t_$clock_vt
}
# The tree's own root buffer is sized among these when the root delay is trimmed.
set tree_root_cells {}
foreach size {8 12 16f 24} {
  lappend tree_root_cells BUFx${size}_ASAP7_75t_$clock_vt
}
# Delay in front of a leaf whose sinks arrive under the band's floor at its smallest size, from the
# slowest of these that lifts it enough.
set leaf_delay_cells {}
foreach size {2 3 4} {
  lappend leaf_delay_cells BUFx${size}_ASAP7_75t_$clock_vt
}
# Options of the router's own tree builder come from the tools make include.
set clock_tree_options [expr {[info exists ::env(CLOCK_TREE_OPTIONS)] ? $::env(CLOCK_TREE_OPTIONS) : ""}]

# REPAIR
# Margins are in the libraries' time unit (ps). Hold keeps 20 ps in hand,
# because its repair runs on estimated wires, which put the clock later than
# the extracted layout does.
set setup_margin 0
set hold_margin 20

# ROUTING
# The router lays signal wires from M2 up and leaves M1 to the cells. Its
# M1 jumpers between two vias on one pin cross the horizontal pin stubs of
# some cells right over their V0 cuts, which the deck rejects (V0.M1.AUX.3).
set route_signal_layers M2-M7

# Every threshold voltage needs fill of its own implant.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# ECO
set eco_slew_margin 10
set eco_hold_margin 5
set root_trim_least 12
set sram_leaf_cells {}
foreach size {12 10 8 6f 5 4 3 2} {
  lappend sram_leaf_cells BUFx${size}_ASAP7_75t_$clock_vt
}
# An SRAM clock pin within this much of the flops' median keeps its leaf.
set sram_median_tolerance 2.0
# A gated SRAM clock pin hangs alone on its clock gate, which is sized among
# these at its own threshold voltage.
set sram_gate_sizes {1 2 3 4 5}
set root_trim_cells $root_delay_cells

# METAL ECO
# The nets that a patch touches take the first of these layer ranges that
# routes them clean, so that a fix changes as few masks as it can.
set metal_eco_layer_ranges {M2-M3 M2-M4 M2-M5}
set metal_eco_route_iterations 64

# CORNERS
proc kit_libs {corner} {
  global kit_dir vt_list
  set libs {}
  foreach vt $vt_list {
    lappend libs {*}[lsort [glob -nocomplain $kit_dir/lib/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib]]
  }
  foreach macro $::macro_masters {
    lappend libs $kit_dir/lib/$macro.lib
  }
  return $libs
}

proc read_libs {{corners {SS}}} {
  if {[llength $corners] == 1} {
    foreach lib [kit_libs [lindex $corners 0]] {
      read_liberty $lib
    }
  } else {
    define_corners {*}[string tolower $corners]
    foreach corner $corners {
      foreach lib [kit_libs $corner] {
        read_liberty -corner [string tolower $corner] $lib
      }
    }
  }
}

proc read_kit {{corners {SS}}} {
  global kit_dir
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach lef [lsort [glob $kit_dir/lef/asap7sc7p5t_28_*.lef]] {
    read_lef $lef
  }
  foreach macro $::macro_masters {
    read_lef $kit_dir/lef/$macro.lef
  }
  read_libs $corners
}

proc load_stage {stage {corners {SS}}} {
  global flow_dir
  read_libs $corners
  read_db $flow_dir/$stage.odb
}

proc save_stage {stage} {
  global flow_dir
  file mkdir $flow_dir
  write_db $flow_dir/$stage.odb
  write_def $flow_dir/$stage.def
}
