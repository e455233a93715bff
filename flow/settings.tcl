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
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set latency_band {320 350}
set latency_margin 5
# The flow's extraction put the latest core_clk sink of release 1.0 4.8 ps earlier than the
# sign-off extraction did (run record "Release 1.0"), so the top of the band is aimed 10 ps under
# the cap: the difference is covered, and 5 ps remain for the next change to the layout.
set latency_top_margin 10
# Before routing, the tree's latest sink is aimed up to 30 ps above that target. Extraction reads
# the routed tree's latest sink about 10 ps earlier than the tree stage's estimate and its earliest
# about 20 ps earlier, and the ECO stage's threshold voltage swaps pull the latest sinks down by
# about 20 ps (run record "Routed layout of release 2.0"). A tree aimed at the target itself came
# out with its earliest sinks 12 ps under the band, on leaves that were already at their smallest.
set latency_estimate_allowance 30
set root_delay_cell BUFx4_ASAP7_75t_R
set root_delay_step 20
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
  lappend sram_leaf_cells BUFx${size}_ASAP7_75t_R
}
# A gated SRAM clock pin hangs alone on its clock gate, which is sized among these.
set sram_gate_cells {}
foreach vt {R L} {
  foreach size {1 2 3 4 5} {
    lappend sram_gate_cells ICGx${size}_ASAP7_75t_$vt
  }
}
set root_trim_cells {}
foreach vt {R L} {
  foreach size {2 3 4 6f 8 12} {
    lappend root_trim_cells BUFx${size}_ASAP7_75t_$vt
  }
}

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
