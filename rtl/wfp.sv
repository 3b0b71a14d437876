// ----------------------------------------------------------------------------
// wfp.sv                    Waveform separator top level
// ----------------------------------------------------------------------------

module wfp #(
  parameter logic [7:0] STATION     = 8'h01,
  parameter int         MAC_COLUMNS = 8
) (
  // Lanes, south edge
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,
  input  logic [15:0] lane_data0,
  input  logic [15:0] lane_data1,
  input  logic [15:0] lane_data2,
  input  logic [15:0] lane_data3,
  input  logic        lane_valid0,
  input  logic        lane_valid1,
  input  logic        lane_valid2,
  input  logic        lane_valid3,

  // Records, north edge
  output logic [63:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready,

  // Register ring, west in and east out
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // Core clock, reset and test, west edge
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic       clk_core;
  logic [3:0] clk_lane;
  logic       clk_ring;
  logic [3:0] lane_clk_port;
  logic [3:0] lane_rst_port_n;
  logic [15:0] lane_data_port [4];
  logic [3:0] lane_valid_port;

  assign lane_clk_port   = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_rst_port_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};
  assign lane_data_port  = '{lane_data0, lane_data1, lane_data2, lane_data3};
  assign lane_valid_port = {lane_valid3, lane_valid2, lane_valid1, lane_valid0};

  clock_mux u_core_clk_mux (
    .clk_func (core_clk),
    .clk_test (test_clk),
    .sel      (test_mode),
    .clk_out  (clk_core)
  );

  // Lane and ring test clocks come from the core tree, so that every register
  // shifts on one balanced clock
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clk
    clock_mux u_lane_clk_mux (
      .clk_func (lane_clk_port[lane]),
      .clk_test (clk_core),
      .sel      (test_mode),
      .clk_out  (clk_lane[lane])
    );
  end

  clock_mux u_ring_clk_mux (
    .clk_func (ring_clk),
    .clk_test (clk_core),
    .sel      (test_mode),
    .clk_out  (clk_ring)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic       rst_core_n;
  logic       rst_ring_n;
  logic [3:0] rst_lane_n;
  logic [3:0] rst_lane_wptr_n;
  logic [3:0] lane_in_reset;
  logic       ring_in_reset;
  logic       core_in_reset;
  // High from a core reset to the first edge after it, while the gates of
  // registers with a reset are open (the register bank's settle[0] low)
  logic       core_starting;

  reset_sync u_core_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  reset_sync u_ring_rst_sync (
    .clk       (clk_ring),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_n)
  );

  // A lane reset clears the lane end only. The write pointer is cleared by the
  // core reset alone, so that the Gray bus never jumps while the core reads it.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_rst
    reset_sync u_lane_rst_sync (
      .clk       (clk_lane[lane]),
      .rst_in_n  (lane_rst_port_n[lane] & core_rst_n),
      .test_mode (test_mode),
      .rst_out_n (rst_lane_n[lane])
    );

    reset_sync u_lane_wptr_rst_sync (
      .clk       (clk_lane[lane]),
      .rst_in_n  (core_rst_n),
      .test_mode (test_mode),
      .rst_out_n (rst_lane_wptr_n[lane])
    );

    sync_2ff u_lane_in_reset_sync (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (~lane_rst_port_n[lane]),
      .q     (lane_in_reset[lane])
    );
  end

  sync_2ff u_ring_in_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (~ring_rst_n),
    .q     (ring_in_reset)
  );

  sync_2ff u_core_in_reset_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (~core_rst_n),
    .q     (core_in_reset)
  );

  // --------------------------------------------------------------------------
  // Lane receive
  // --------------------------------------------------------------------------

  logic [63:0] fifo_head;
  logic [3:0]  fifo_head_valid;
  logic [19:0] fifo_fill;
  logic [3:0]  fifo_overflow;
  logic [3:0]  fifo_pop;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    lane_fifo u_lane_fifo (
      .lane_clk        (clk_lane[lane]),
      .lane_rst_n      (rst_lane_n[lane]),
      .lane_wptr_rst_n (rst_lane_wptr_n[lane]),
      .lane_data       (lane_data_port[lane]),
      .lane_valid      (lane_valid_port[lane]),
      .clk             (clk_core),
      .rst_n           (rst_core_n),
      .scan_en         (scan_en),
      .lane_in_reset   (lane_in_reset[lane]),
      .pop             (fifo_pop[lane]),
      .head            (fifo_head[16*lane +: 16]),
      .head_valid      (fifo_head_valid[lane]),
      .fill            (fifo_fill[5*lane +: 5]),
      .overflow        (fifo_overflow[lane])
    );
  end

  logic        al_valid;
  logic        al_first;
  logic [9:0]  al_index;
  logic [63:0] al_data;
  logic        al_last;
  logic        al_abort;
  logic        deskew_drop;
  logic [3:0]  lane_error;

  lane_deskew u_lane_deskew (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .starting      (core_starting),
    .head          (fifo_head),
    .head_valid    (fifo_head_valid),
    .fill          (fifo_fill),
    .overflow      (fifo_overflow),
    .lane_in_reset (lane_in_reset),
    .pop           (fifo_pop),
    .al_valid      (al_valid),
    .al_first      (al_first),
    .al_index      (al_index),
    .al_data       (al_data),
    .al_last       (al_last),
    .al_abort      (al_abort),
    .drop          (deskew_drop),
    .lane_error    (lane_error)
  );

  logic        rx_set_ready;
  logic        rx_set;
  logic        rx_claim;
  logic        rx_nobuf;
  logic        rx_done;
  logic        rx_abort;
  logic        rx_refused_abort;
  logic [15:0] hdr_shot;
  logic [15:0] hdr_angle;
  logic [15:0] hdr_range;
  logic [15:0] hdr_flags;

  logic        wr_raw_en;
  logic        wr_raw_set;
  logic [8:0]  wr_raw_addr;
  logic [15:0] wr_raw_din_g0;
  logic [15:0] wr_raw_din_g1;
  logic        wr_irtx_en;
  logic        wr_irtx_set;
  logic [7:0]  wr_irtx_addr;
  logic [31:0] wr_irtx_din;

  shot_writer u_shot_writer (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .al_valid     (al_valid),
    .al_first     (al_first),
    .al_last      (al_last),
    .al_abort     (al_abort),
    .al_index     (al_index),
    .al_data      (al_data),
    .rx_set_ready (rx_set_ready),
    .rx_set       (rx_set),
    .rx_claim     (rx_claim),
    .rx_nobuf     (rx_nobuf),
    .rx_done      (rx_done),
    .rx_abort     (rx_abort),
    .rx_refused_abort (rx_refused_abort),
    .hdr_shot     (hdr_shot),
    .hdr_angle    (hdr_angle),
    .hdr_range    (hdr_range),
    .hdr_flags    (hdr_flags),
    .raw_en       (wr_raw_en),
    .raw_set      (wr_raw_set),
    .raw_addr     (wr_raw_addr),
    .raw_din_g0   (wr_raw_din_g0),
    .raw_din_g1   (wr_raw_din_g1),
    .irtx_en      (wr_irtx_en),
    .irtx_set     (wr_irtx_set),
    .irtx_addr    (wr_irtx_addr),
    .irtx_din     (wr_irtx_din)
  );

  // --------------------------------------------------------------------------
  // Register ring and register bank
  // --------------------------------------------------------------------------

  logic        req_toggle;
  logic        req_toggle_sync;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic        ack_toggle_sync;
  logic [31:0] ack_rdata;

  ring_station #(.STATION(STATION)) u_ring_station (
    .ring_clk        (clk_ring),
    .ring_rst_n      (rst_ring_n),
    .scan_en         (scan_en),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .core_in_reset   (core_in_reset),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack_toggle_sync (ack_toggle_sync),
    .ack_rdata       (ack_rdata)
  );

  sync_2ff u_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (req_toggle),
    .q     (req_toggle_sync)
  );

  sync_2ff u_ack_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (ack_toggle),
    .q     (ack_toggle_sync)
  );

  logic         dcv_start;
  logic         dep_start;
  logic [383:0] kernel;
  logic [4:0]   ref_tap;
  logic [15:0]  cfg_roll;
  logic [15:0]  cfg_pitch;
  logic [15:0]  cfg_index;
  logic [11:0]  cfg_ir_threshold;
  logic [11:0]  cfg_tx_threshold;
  logic [8:0]   cfg_fit_offset;
  logic [8:0]   cfg_fit_length;
  logic [3:0]   cfg_guard;
  logic [15:0]  cfg_min_echo;
  logic [16:0]  cfg_range_scale;
  logic [15:0]  drop_total;
  logic         srf_clearing;

  reg_bank u_reg_bank (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .ring_in_reset   (ring_in_reset),
    .req_toggle_sync (req_toggle_sync),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack_toggle      (ack_toggle),
    .ack_rdata       (ack_rdata),
    .dcv_start       (dcv_start),
    .dep_start       (dep_start),
    .kernel          (kernel),
    .ref_tap         (ref_tap),
    .roll            (cfg_roll),
    .pitch           (cfg_pitch),
    .index           (cfg_index),
    .ir_threshold    (cfg_ir_threshold),
    .tx_threshold    (cfg_tx_threshold),
    .fit_offset      (cfg_fit_offset),
    .fit_length      (cfg_fit_length),
    .guard           (cfg_guard),
    .min_echo        (cfg_min_echo),
    .range_scale     (cfg_range_scale),
    .drop_total      (drop_total),
    .lane_error      (lane_error),
    .clearing        (srf_clearing),
    .starting        (core_starting)
  );

  // --------------------------------------------------------------------------
  // Shot sequencer
  // --------------------------------------------------------------------------

  logic        dcv_in_set;
  logic        dcv_out_set;
  logic        dcv_done;
  logic        srf_start;
  logic        srf_set;
  logic [15:0] srf_angle;
  logic [15:0] srf_range;
  logic [15:0] srf_flags;
  logic        srf_done;
  logic [12:0] srf_surface;
  logic        srf_from_model;
  logic        srf_none;
  logic        fit_start;
  logic        fit_set;
  logic [12:0] fit_surface;
  logic        fit_skip;
  logic        fit_done;
  logic [8:0]  fit_bottom;
  logic        fit_channel;
  logic        fit_found;
  logic        fit_settled;
  logic [2:0]  fit_sweeps;
  logic [12:0] dep_surface;
  logic [8:0]  dep_bottom;
  logic [15:0] dep_angle;
  logic        dep_done;
  logic [15:0] dep_depth;
  logic [15:0] dep_offset;
  logic        rec_push;
  logic [63:0] rec_word;
  logic        rec_full;

  shot_sequencer u_shot_sequencer (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .starting       (core_starting),
    .rx_claim       (rx_claim),
    .rx_nobuf       (rx_nobuf),
    .rx_done        (rx_done),
    .rx_abort       (rx_abort),
    .rx_refused_abort (rx_refused_abort),
    .rx_write       (wr_raw_en),
    .rx_write_set   (wr_raw_set),
    .deskew_drop    (deskew_drop),
    .hdr_shot       (hdr_shot),
    .hdr_angle      (hdr_angle),
    .hdr_range      (hdr_range),
    .hdr_flags      (hdr_flags),
    .rx_set_ready   (rx_set_ready),
    .rx_set         (rx_set),
    .dcv_start      (dcv_start),
    .dcv_in_set     (dcv_in_set),
    .dcv_out_set    (dcv_out_set),
    .dcv_done       (dcv_done),
    .srf_start      (srf_start),
    .srf_set        (srf_set),
    .srf_angle      (srf_angle),
    .srf_range      (srf_range),
    .srf_flags      (srf_flags),
    .srf_done       (srf_done),
    .srf_surface    (srf_surface),
    .srf_from_model (srf_from_model),
    .srf_none       (srf_none),
    .srf_clearing   (srf_clearing),
    .fit_start      (fit_start),
    .fit_set        (fit_set),
    .fit_surface    (fit_surface),
    .fit_skip       (fit_skip),
    .fit_done       (fit_done),
    .fit_bottom     (fit_bottom),
    .fit_channel    (fit_channel),
    .fit_found      (fit_found),
    .fit_settled    (fit_settled),
    .fit_sweeps     (fit_sweeps),
    .dep_start      (dep_start),
    .dep_surface    (dep_surface),
    .dep_bottom     (dep_bottom),
    .dep_angle      (dep_angle),
    .dep_done       (dep_done),
    .dep_depth      (dep_depth),
    .dep_offset     (dep_offset),
    .rec_push       (rec_push),
    .rec_word       (rec_word),
    .rec_full       (rec_full),
    .drop_total     (drop_total)
  );

  // --------------------------------------------------------------------------
  // Filter stage
  // --------------------------------------------------------------------------

  logic        dc_raw_en;
  logic        dc_raw_set;
  logic [8:0]  dc_raw_addr;
  logic [63:0] raw_q;
  logic        dc_dcv_en;
  logic        dc_dcv_set;
  logic [8:0]  dc_dcv_addr;
  logic [31:0] dc_dcv_din;
  logic [31:0] dc_dcv_bm;

  deconv #(.MAC_COLUMNS(MAC_COLUMNS)) u_deconv (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .scan_en  (scan_en),
    .start    (dcv_start),
    .in_set   (dcv_in_set),
    .out_set  (dcv_out_set),
    .done     (dcv_done),
    .kernel   (kernel),
    .ref_tap  (ref_tap),
    .raw_en   (dc_raw_en),
    .raw_set  (dc_raw_set),
    .raw_addr (dc_raw_addr),
    .raw_q    (raw_q),
    .dcv_en   (dc_dcv_en),
    .dcv_set  (dc_dcv_set),
    .dcv_addr (dc_dcv_addr),
    .dcv_din  (dc_dcv_din),
    .dcv_bm   (dc_dcv_bm)
  );

  logic        sf_irtx_en;
  logic        sf_irtx_set;
  logic [7:0]  sf_irtx_addr;
  logic [63:0] irtx_q;
  logic        surf_en;
  logic        surf_we;
  logic [8:0]  surf_addr;
  logic [31:0] surf_din;
  logic [31:0] surf_q;

  surface_finder u_surface_finder (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .start            (srf_start),
    .set              (srf_set),
    .done             (srf_done),
    .hdr_angle        (srf_angle),
    .hdr_range        (srf_range),
    .hdr_flags        (srf_flags),
    .cfg_ir_threshold (cfg_ir_threshold),
    .cfg_tx_threshold (cfg_tx_threshold),
    .surface          (srf_surface),
    .from_model       (srf_from_model),
    .none             (srf_none),
    .irtx_en          (sf_irtx_en),
    .irtx_set         (sf_irtx_set),
    .irtx_addr        (sf_irtx_addr),
    .irtx_q           (irtx_q),
    .surf_en          (surf_en),
    .surf_we          (surf_we),
    .surf_addr        (surf_addr),
    .surf_din         (surf_din),
    .surf_q           (surf_q),
    .clearing         (srf_clearing)
  );

  // --------------------------------------------------------------------------
  // Fit and depth stages
  // --------------------------------------------------------------------------

  logic        ef_dcv_en;
  logic        ef_dcv_set;
  logic [8:0]  ef_dcv_addr;
  logic [63:0] dcv_q;

  echo_fitter u_echo_fitter (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .starting       (core_starting),
    .start          (fit_start),
    .set            (fit_set),
    .skip           (fit_skip),
    .surface        (fit_surface),
    .cfg_fit_offset (cfg_fit_offset),
    .cfg_fit_length (cfg_fit_length),
    .cfg_guard      (cfg_guard),
    .cfg_min_echo   (cfg_min_echo),
    .done           (fit_done),
    .bottom         (fit_bottom),
    .channel        (fit_channel),
    .found          (fit_found),
    .settled        (fit_settled),
    .sweeps         (fit_sweeps),
    .dcv_en         (ef_dcv_en),
    .dcv_set        (ef_dcv_set),
    .dcv_addr       (ef_dcv_addr),
    .dcv_q          (dcv_q)
  );

  depth_unit u_depth_unit (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .starting        (core_starting),
    .start           (dep_start),
    .surface         (dep_surface),
    .bottom          (dep_bottom),
    .angle           (dep_angle),
    .cfg_roll        (cfg_roll),
    .cfg_pitch       (cfg_pitch),
    .cfg_index       (cfg_index),
    .cfg_range_scale (cfg_range_scale),
    .done            (dep_done),
    .depth           (dep_depth),
    .offset          (dep_offset)
  );

  record_out u_record_out (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .push      (rec_push),
    .word      (rec_word),
    .full      (rec_full),
    .rec_data  (rec_data),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready)
  );

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  // Each memory has one writer and one reader, and the sequencer never gives
  // both the same set in one shot, so the requests of the two are ORed

  for (genvar bank = 0; bank < 2; bank++) begin : g_set
    logic        raw_wr;
    logic        raw_rd;
    logic [8:0]  raw_addr;
    logic        irtx_wr;
    logic        irtx_rd;
    logic [7:0]  irtx_addr;
    logic        dcv_wr;
    logic        dcv_rd;
    logic [8:0]  dcv_addr;

    assign raw_wr    = wr_raw_en & (wr_raw_set == 1'(bank));
    assign raw_rd    = dc_raw_en & (dc_raw_set == 1'(bank));
    assign raw_addr  = (raw_wr ? wr_raw_addr : 9'd0) | (raw_rd ? dc_raw_addr : 9'd0);
    assign irtx_wr   = wr_irtx_en & (wr_irtx_set == 1'(bank));
    assign irtx_rd   = sf_irtx_en & (sf_irtx_set == 1'(bank));
    assign irtx_addr = (irtx_wr ? wr_irtx_addr : 8'd0) | (irtx_rd ? sf_irtx_addr : 8'd0);
    assign dcv_wr    = dc_dcv_en & (dc_dcv_set == 1'(bank));
    assign dcv_rd    = ef_dcv_en & (ef_dcv_set == 1'(bank));
    assign dcv_addr  = (dcv_wr ? dc_dcv_addr : 9'd0) | (dcv_rd ? ef_dcv_addr : 9'd0);
  end

  sram_512x16 u_raw_g0_0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .en      (g_set[0].raw_wr | g_set[0].raw_rd),
    .we      (g_set[0].raw_wr),
    .addr    (g_set[0].raw_addr),
    .din     (wr_raw_din_g0),
    .q       (raw_q[15:0])
  );

  sram_512x16 u_raw_g1_0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .en      (g_set[0].raw_wr | g_set[0].raw_rd),
    .we      (g_set[0].raw_wr),
    .addr    (g_set[0].raw_addr),
    .din     (wr_raw_din_g1),
    .q       (raw_q[31:16])
  );

  sram_512x16 u_raw_g0_1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .en      (g_set[1].raw_wr | g_set[1].raw_rd),
    .we      (g_set[1].raw_wr),
    .addr    (g_set[1].raw_addr),
    .din     (wr_raw_din_g0),
    .q       (raw_q[47:32])
  );

  sram_512x16 u_raw_g1_1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .en      (g_set[1].raw_wr | g_set[1].raw_rd),
    .we      (g_set[1].raw_wr),
    .addr    (g_set[1].raw_addr),
    .din     (wr_raw_din_g1),
    .q       (raw_q[63:48])
  );

  sram_256x32 u_irtx_0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .en      (g_set[0].irtx_wr | g_set[0].irtx_rd),
    .we      (g_set[0].irtx_wr),
    .addr    (g_set[0].irtx_addr),
    .din     (wr_irtx_din),
    .q       (irtx_q[31:0])
  );

  sram_256x32 u_irtx_1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .en      (g_set[1].irtx_wr | g_set[1].irtx_rd),
    .we      (g_set[1].irtx_wr),
    .addr    (g_set[1].irtx_addr),
    .din     (wr_irtx_din),
    .q       (irtx_q[63:32])
  );

  sram_512x32 u_dcv_0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .en      (g_set[0].dcv_wr | g_set[0].dcv_rd),
    .we      (g_set[0].dcv_wr),
    .addr    (g_set[0].dcv_addr),
    .din     (dc_dcv_din),
    .bm      (dc_dcv_bm),
    .q       (dcv_q[31:0])
  );

  sram_512x32 u_dcv_1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .en      (g_set[1].dcv_wr | g_set[1].dcv_rd),
    .we      (g_set[1].dcv_wr),
    .addr    (g_set[1].dcv_addr),
    .din     (dc_dcv_din),
    .bm      (dc_dcv_bm),
    .q       (dcv_q[63:32])
  );

  sram_512x32 u_surf (
    .clk     (clk_core),
    .scan_en (scan_en),
    .en      (surf_en),
    .we      (surf_we),
    .addr    (surf_addr),
    .din     (surf_din),
    .bm      (32'hFFFF_FFFF),
    .q       (surf_q)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after placement, which rewires these outputs
  assign scan_out = 17'd0;

endmodule
