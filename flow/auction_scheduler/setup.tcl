# ---------------------------------------------------------------------------
# setup.tcl: auction scheduler settings by flow stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Design and folders
# ---------------------------------------------------------------------------
set design        auction_scheduler
set design_json   [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set out_dir       [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/$design"}]
set platform_dir  [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7"}]
set threads       8

set sdc_func      constraints/func.sdc
set sdc_flow      constraints/flow.sdc
set sdc_shift     constraints/shift.sdc

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef

# Standard cells of one threshold flavour and corner
proc cell_libs {flavour corner} {
  global lib_dir
  set libs {}
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib.gz]
  }
  lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
  return $libs
}

set libs_ss       [concat [cell_libs LVT SS] [cell_libs SLVT SS]]
set libs_ff       [concat [cell_libs LVT FF] [cell_libs SLVT FF]]
set libs_synth    [cell_libs LVT SS]

# SRAM macros, typical view only
set macro_cells   {fakeram_256x64 fakeram7_256x32}
set macro_libs    {}
set macro_lefs    {}
foreach cell $macro_cells {
  lappend macro_libs $lib_dir/$cell.lib
  lappend macro_lefs $lef_dir/$cell.lef
}

set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs     [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# DFFHQx4 has no scan twin; every flop must map to DFFHQN so that the scan
# swap finds an SDFH of the same polarity.
set dont_use_synth {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set abc_script     flow/abc.script
set abc_period_ps  1250
set abc_driver     BUFx2_ASAP7_75t_L
set abc_load_ff    3.898
set tie_high       {TIEHIx1_ASAP7_75t_L H}
set tie_low        {TIELOx1_ASAP7_75t_L L}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set site             asap7sc7p5t
set core_margin      1.08
# Outline fixed at RTL freeze (specification, section 8.1), 1.5:1 at 56% of
# the cells and macros synthesized then
set core_size        {185.49 123.66}
set tap_cell         TAPCELL_ASAP7_75t_L
set tap_distance     25
set macro_row_halo   {2.16 2.16}
set pin_layer_hor    M4
set pin_layer_ver    M5

# ---------------------------------------------------------------------------
# Placement and repair
# ---------------------------------------------------------------------------
set dont_use_place      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set place_density       0.62
set scan_flop_map       {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_leaf_buffer  BUFx6f_ASAP7_75t_L
set scan_enable_buffer       BUFx12f_ASAP7_75t_L
set scan_enable_leaf_fanout  32
set scan_enable_upper_fanout 8
set slvt_max_share      0.32
set setup_margin_ps     30
set hold_margin_ps      10
# Setup slack that the ECO stage's threshold-flavour swap reaches on the
# routed database's extraction (flow/eco.tcl): the specification's setup
# target at SS is +45.8 ps, and the flow's extraction read 1.7 to 1.8 ps
# below sign-off's on runs release-1.3-2 and release-1.3-b.
set eco_flavour_margin_ps 60

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# One cluster in every area of spare_pitch um or less, with the cells of a
# typical fix of control logic, and a second set of the commonest ones in the
# clusters nearest each control unit (specification, spare cells).
#                kind   master                base  control
set spare_cells {
                 dff    SDFHx1_ASAP7_75t_L    1     1
                 xor2   XOR2x2_ASAP7_75t_L    1     0
                 xnor2  XNOR2x2_ASAP7_75t_L   1     0
                 nand3  NAND3x1_ASAP7_75t_L   1     0
                 nor3   NOR3x1_ASAP7_75t_L    1     0
                 aoi22  AOI22x1_ASAP7_75t_L   1     0
                 oai22  OAI22x1_ASAP7_75t_L   1     0
                 aoi21  AOI21x1_ASAP7_75t_L   1     1
                 oai21  OAI21x1_ASAP7_75t_L   1     1
                 nand2  NAND2x1_ASAP7_75t_L   1     1
                 nor2   NOR2x1_ASAP7_75t_L    1     1
                 buf    BUFx4f_ASAP7_75t_L    1     0
                 inv    INVx1_ASAP7_75t_L     1     1
                 tiehi  TIEHIx1_ASAP7_75t_L   1     0
                 tielo  TIELOx1_ASAP7_75t_L   1     0
}
set spare_pitch            22
set spare_cluster_width    3.0
set spare_control_clusters 2
set spare_control_units    {u_close_sequencer u_close_queue u_side_lane u_host_interface u_evaluator u_index_lookup}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set min_routing_layer      M2
set max_routing_layer      M7
set min_clk_routing_layer  M4

#                          layer  adjustment
set routing_adjustment {
                           M2     0.30
                           M3     0.25
                           M4     0.15
                           M5     0.15
                           M6     0.10
                           M7     0.10
}
set fill_cells  {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
                 FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
