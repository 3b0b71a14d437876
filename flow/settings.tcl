# ----------------------------------------------------------------------------
# settings.tcl              Layout settings by stage of the flow
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set design_name         wfp
set kit_root            $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir            $kit_root/sg13g2_stdcell
set sram_dir            $kit_root/sg13g2_sram

set sram_masters {
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

# Sign-off reads the layout with the technology and cell LEF of the kit's
# platform, whose via rules are named otherwise than the PDK's, so the layout
# is made with those two files
set platform_dir        $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef            $platform_dir/lef/sg13g2_tech.lef
set cell_lef            $platform_dir/lef/sg13g2_stdcell.lef

# Wire resistance and capacitance by layer, fitted to extraction; those of the
# LEF alone give wires a quarter of their resistance and half their capacitance
set platform_rc         $platform_dir/setRC.tcl
set macro_lefs          [lmap master $sram_masters {string cat $sram_dir/lef/$master.lef}]

# Sign-off times the cells with the platform's copy of their Liberty
# (revision 0.1.3), whose slow corner is about 6% faster than the kit's
# newer 0.1.4, so the layout and its checks time with the same files
set cell_lib_dir        $platform_dir/lib

# Slow corner, 1.08 V and 125 C
set slow_libs           [list $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
  lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
}

set site_name           CoreSite
set site_width          0.48
set row_height          3.78
set thread_count        4

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Routed timing takes the parasitics that sign-off extracts: OpenROAD's
# extractor on the DEF with the kit's rules, each cut at the kit's
# resistance (the platform's wire values give vias a tenth of it), and wire
# capacitance scaled by corner as the spread of the kit's rule sets
set extraction_rules    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_resistance {
  Cont      22.0
  Via1      20.0
  Via2      20.0
  Via3      20.0
  Via4      20.0
  TopVia1    4.0
  TopVia2    2.2
}
set capacitance_scale {
  slow      1.12
  fast      0.88
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is fixed since the RTL freeze, so that every release drops into
# the same place on the chip; the utilization target only reports against it
set target_utilization  0.52
set core_width          3039.36
set core_height         763.56
set core_margin_x       4.80
set core_margin_y       3.78

# Routing tracks on the cells' grid; TopMetal2 gets none and stays free
set track_layers {
  Metal1     0.48  0.42  0.00  0.00
  Metal2     0.48  0.42  0.00  0.00
  Metal3     0.48  0.42  0.00  0.00
  Metal4     0.48  0.42  0.00  0.00
  Metal5     0.48  0.42  0.00  0.00
  TopMetal1  3.28  3.28  1.64  1.64
}

set signal_layers       Metal2-TopMetal1
set clock_layers        Metal4-TopMetal1

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro_halo          20.0
set macro_gap           4.80

# Rows of macros, west to east, by wrapper instance. Positions are in core
# coordinates: a south row starts at its west edge, the north row ends flush
# with the east edge of the core.
set south_raw_x         350.0
set south_raw_row       {u_raw_g0_0 u_raw_g0_1 u_raw_g1_0 u_raw_g1_1}
set south_irtx_x        1860.0
set south_irtx_row      {u_irtx_0 u_irtx_1}
set north_row           {u_surf u_dcv_0 u_dcv_1}

# South row mirrored so that the pins face north into the core
set south_orient        MX
set north_orient        R0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_ns        Metal4
set pin_layer_we        Metal3
set pin_pitch           4.80

# Bits of a bus, in the order given
proc bits {bus first last} {
  set step [expr {$first <= $last ? 1 : -1}]
  set names {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Lane groups on the south edge, west to east, each with its clock in the middle
set lane_group_x        {1402.5 1527.5 1652.5 1777.5}
set lane_groups {}
foreach lane {0 1 2 3} {
  lappend lane_groups [concat \
    [bits lane_data$lane 0 7] lane_valid$lane lane_clk$lane lane_rst_n$lane \
    [bits lane_data$lane 8 15]]
}

# Records on the north edge of the west end
set record_x            165.0
set record_pins         [concat [bits rec_data 0 63] rec_valid rec_ready]

# West and east edges, north to south, spread evenly over a span of y. The
# scan ports of the core chains rise with the chain number, as the bands that
# the chains are stitched through do, and core_clk enters at mid-height.
set west_span           {40.0 -40.0}
set west_pins [concat \
  [bits scan_in 11 6] {scan_in[16]} ring_clk ring_rst_n ring_in_frame \
  [bits ring_in_data 7 2] core_clk [bits ring_in_data 1 0] \
  core_rst_n test_clk test_mode scan_en [bits scan_in 15 12] [bits scan_in 5 0]]

# The east end of the north row is flush with the edge, so the east pins stay
# below its halo
set east_span           {20.0 460.0}
set east_pins [concat \
  [bits scan_out 11 6] ring_out_frame [bits ring_out_data 7 0] {scan_out[16]} \
  [bits scan_out 15 12] [bits scan_out 5 0]]

# ----------------------------------------------------------------------------
# Lane fence
# ----------------------------------------------------------------------------

set fence_name          lane_fence
set fence_x             {1340.0 1840.0}
set fence_patterns {
  g_lane[[]*].u_lane_fifo.*
  g_lane_rst[[]*
  g_lane_clk[[]*
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net           VDD
set ground_net          VSS
set rail_width          0.44
set strap_layer         TopMetal1
set strap_width         6.00
set strap_pitch         80.0
set strap_offset        20.0
set macro_stripe_layer  Metal5
set macro_stripe_width  3.00
set macro_stripe_pitch  24.0
set macro_stripe_offset 6.00

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_twins {
  sg13g2_dfrbp_1    sg13g2_sdfrbp_1
  sg13g2_dfrbp_2    sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2
}

# First chain of each domain and how many chains it takes
set chain_domains {
  core  0   12
  lane0 12  1
  lane1 13  1
  lane2 14  1
  lane3 15  1
  ring  16  1
}

# Clock mux that roots each domain
set domain_roots {
  u_core_clk_mux.u_cell                 core
  g_lane_clk[0].u_lane_clk_mux.u_cell   lane0
  g_lane_clk[1].u_lane_clk_mux.u_cell   lane1
  g_lane_clk[2].u_lane_clk_mux.u_cell   lane2
  g_lane_clk[3].u_lane_clk_mux.u_cell   lane3
  u_ring_clk_mux.u_cell                 ring
}

# First stage of a synchronizer, which must never end a chain
set sync_first_stage    {*.stage1$*}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group: kind, master and count. Gate inputs are tied low, and the
# flip-flops' data and reset high, each tie with at most the library's
# fanout limit of loads.
set spare_kinds {
  inv    sg13g2_inv_1      2
  nand2  sg13g2_nand2_1    2
  nor2   sg13g2_nor2_1     2
  mux2   sg13g2_mux2_1     2
  sdff   sg13g2_sdfrbpq_1  2
}
set spare_tie_fanout    8

# 58 groups of 10 cells, about 1% of the placed instances of release 2.0,
# one of them at each lane end in the fence and the rest shared among the
# core units by their cell area
set spare_groups        58

# Units that draw groups, by the names of their cells
set spare_units {
  echo_fitter     u_echo_fitter.*
  deconv          u_deconv.*
  reg_bank        u_reg_bank.*
  depth_unit      u_depth_unit.*
  shot_sequencer  u_shot_sequencer.*
  surface_finder  u_surface_finder.*
  record_out      u_record_out.*
  ring_station    u_ring_station.*
  shot_writer     u_shot_writer.*
  lane_deskew     u_lane_deskew.*
}
set spare_lane_units {
  lane0  g_lane[[]0].u_lane_fifo.*
  lane1  g_lane[[]1].u_lane_fifo.*
  lane2  g_lane[[]2].u_lane_fifo.*
  lane3  g_lane[[]3].u_lane_fifo.*
}

# Density bins, the window of bins that smooths them, the least distance
# between two group centres and the width of a group's three rows
set spare_bin           50.0
set spare_window        1
set spare_spacing       120.0
set spare_row_width     24.0

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

# Synthesis ties every unreset flop to one cell, thousands of loads apart.
# Placement splits each such net into ties beside their loads, and repair then
# lets neighbours share one, which keeps about 1,800 of 7,600.
set tie_cells {
  sg13g2_tiehi/L_HI
  sg13g2_tielo/L_LO
}

# Cells that placement repair must not pick: clock and scan cells are placed
# by the RTL or by the later stages, and fill and decap by the router's flow
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dl*
  sg13g2_ebufn*
  sg13g2_einvn*
  sg13g2_antennanp
  sg13g2_fill*
  sg13g2_decap*
}

set place_density       0.62

# Placement repairs setup 0.25 ns past zero, so that paths reach the tree
# with room for what clock skew and routing take at 8.0 ns
set setup_margin        0.25
set repair_utilization  80

# ----------------------------------------------------------------------------
# Regions of the plan
# ----------------------------------------------------------------------------

# West edge in core coordinates, placeable area and cell area needed at 52%
# of the plan's core of 2,790 x 697 um; the last region runs to the east edge
set plan_regions {
  west_end     0.0     230000  206000
  mac_array    330.0   490000  460000
  lane_fence   1340.0  280000  260000
  channel      1840.0  329000  302000
}
