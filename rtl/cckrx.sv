// CCKRX: 802.11b receiver for thirteen channels on four chains, with the
// 6 GHz receive bus passing through. The top holds the clocks, resets,
// memories and the wiring between units; all logic sits in the units.
module cckrx
  import cckrx_pkg::*;
(
  // clocks and resets
  input  logic                    core_clk,
  input  logic                    cfg_clk,
  input  logic                    chip_clk,
  input  logic                    bus_clk,
  input  logic                    core_rst_n,
  input  logic                    cfg_rst_n,
  input  logic                    chip_rst_n,

  // samples from the channelizer
  input  logic                    smp_valid,
  output logic                    smp_ready,
  input  logic [3:0]              smp_chan,
  input  logic [63:0]             smp_data,

  // registers
  input  logic                    s_axil_awvalid,
  output logic                    s_axil_awready,
  input  logic [15:0]             s_axil_awaddr,
  input  logic                    s_axil_wvalid,
  output logic                    s_axil_wready,
  input  logic [31:0]             s_axil_wdata,
  input  logic [3:0]              s_axil_wstrb,
  output logic                    s_axil_bvalid,
  input  logic                    s_axil_bready,
  output logic [1:0]              s_axil_bresp,
  input  logic                    s_axil_arvalid,
  output logic                    s_axil_arready,
  input  logic [15:0]             s_axil_araddr,
  output logic                    s_axil_rvalid,
  input  logic                    s_axil_rready,
  output logic [31:0]             s_axil_rdata,
  output logic [1:0]              s_axil_rresp,
  output logic                    irq,

  // bytes to the MAC
  output logic                    m_axis_tvalid,
  input  logic                    m_axis_tready,
  output logic [31:0]             m_axis_tdata,
  output logic [3:0]              m_axis_tkeep,
  output logic                    m_axis_tlast,
  output logic [3:0]              m_axis_tid,
  output logic                    m_axis_tuser,

  // pass-through bus
  input  logic [PT_W-1:0]         pt_in,
  output logic [PT_W-1:0]         pt_out,

  // scan
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // Chains are stitched after placement; until then the outputs are tied low
  // and scan_en reaches no cell.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // resets
  // ---------------------------------------------------------------------------
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;
  logic fifo_wr_rst_n;
  logic fifo_rd_rst_n;
  logic ingress_lost;

  cckrx_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  cckrx_reset_sync u_cfg_rst (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (cfg_rst_sync_n)
  );

  // The ingress FIFO is reset as one unit: each side synchronizes both port
  // resets in its own clock and stays in reset while either is asserted.
  logic chip_rst_chip_n;
  logic core_rst_chip_n;
  logic chip_rst_core_n;

  cckrx_reset_sync u_chip_rst (
    .clk       (chip_clk),
    .rst_in_n  (chip_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (chip_rst_chip_n)
  );

  cckrx_reset_sync u_core_rst_chip (
    .clk       (chip_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_chip_n)
  );

  cckrx_reset_sync u_chip_rst_core (
    .clk       (core_clk),
    .rst_in_n  (chip_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (chip_rst_core_n)
  );

  assign fifo_wr_rst_n = chip_rst_chip_n & core_rst_chip_n;
  assign fifo_rd_rst_n = chip_rst_core_n & core_rst_sync_n;

  // a chip reset alone is seen by the core as lost samples
  assign ingress_lost = core_rst_sync_n & ~fifo_rd_rst_n;

  // ---------------------------------------------------------------------------
  // pass-through bus
  // ---------------------------------------------------------------------------
  cckrx_pt_pipe u_pt_pipe (
    .clk    (bus_clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // ---------------------------------------------------------------------------
  // configuration from the register file (cfg_clk levels, timed into core)
  // ---------------------------------------------------------------------------
  logic                  cfg_rx_enable;
  logic [N_CHAN-1:0]     cfg_chan_enable;
  logic [N_CHAN-1:0]     cfg_train_enable;
  logic [3:0]            cfg_detect_ratio;
  logic [15:0]           cfg_detect_min;
  logic                  fw_req;
  logic [1:0]            fw_op;
  logic [3:0]            fw_chan;
  logic [1:0]            fw_chain;
  logic [TAP_WORD_W-1:0] fw_wdata;
  logic                  fw_done;
  logic                  fw_error;
  logic [TAP_WORD_W-1:0] fw_rdata;
  logic                  evt_valid;
  logic [1:0]            evt_type;
  logic [3:0]            evt_chan;
  logic                  core_ready;

  // ---------------------------------------------------------------------------
  // ingress FIFO and sample window
  // ---------------------------------------------------------------------------
  logic                  pop_valid;
  logic                  pop_ready;
  logic [3:0]            pop_chan;
  logic [63:0]           pop_data;

  cckrx_ingress_fifo u_ingress_fifo (
    .scan_mode (scan_mode),
    .wr_clk     (chip_clk),
    .wr_rst_n   (fifo_wr_rst_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_chan   (smp_chan),
    .smp_data   (smp_data),
    .rd_clk     (core_clk),
    .rd_rst_n   (fifo_rd_rst_n),
    .rd_open    (core_ready),
    .pop_valid  (pop_valid),
    .pop_ready  (pop_ready),
    .pop_chan   (pop_chan),
    .pop_data   (pop_data)
  );

  logic                  beat_valid;
  logic [3:0]            beat_chan;
  logic [IDX_W-1:0]      beat_index;
  logic [63:0]           beat_data;
  logic                  job_valid;
  logic                  job_ready;
  logic [3:0]            job_chan;
  logic [IDX_W-1:0]      job_chip;
  logic [2:0]            job_residue;
  logic [JOB_W-1:0]      job_samples;

  cckrx_sample_window u_sample_window (
    .scan_mode (scan_mode),
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .chan_enable  (cfg_chan_enable & {N_CHAN{cfg_rx_enable}}),
    .pop_valid    (pop_valid),
    .pop_ready    (pop_ready),
    .pop_chan     (pop_chan),
    .pop_data     (pop_data),
    .beat_valid   (beat_valid),
    .beat_chan    (beat_chan),
    .beat_index   (beat_index),
    .beat_data    (beat_data),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job_chan     (job_chan),
    .job_chip     (job_chip),
    .job_residue  (job_residue),
    .job_samples  (job_samples)
  );

  // ---------------------------------------------------------------------------
  // lane scheduler, tap port and tap store
  // ---------------------------------------------------------------------------
  logic [2:0]            slot;
  logic [N_LANES-1:0]    lane_start;
  logic [N_LANES-1:0]    lane_busy;
  logic [3:0]            lane_job_chan;
  logic [IDX_W-1:0]      lane_job_chip;
  logic [2:0]            lane_job_residue;
  logic [JOB_W-1:0]      lane_job_samples;
  logic [1:0]            lane_job_mode;
  logic [1:0]            lane_job_chain;
  logic [3:0]            lane_job_set;
  logic [3:0]            lane_cur_set [N_LANES];
  logic [N_LANES-1:0]    lane_tap_rd;
  logic [5:0]            lane_tap_addr [N_LANES];
  logic [TAP_WORD_W-1:0] tap_rdata;

  logic                  tap_ram_ce;
  logic                  tap_ram_we;
  logic [5:0]            tap_ram_addr;
  logic [TAP_WORD_W-1:0] tap_ram_wdata;

  logic                  lock_valid;
  logic [3:0]            lock_chan;
  logic [1:0]            lock_chain;
  logic                  release_valid;
  logic [3:0]            release_chan;
  logic                  trn_wr_valid;
  logic                  trn_wr_ready;
  logic                  trn_wr_first;
  logic [1:0]            trn_wr_chain;
  logic [TAP_WORD_W-1:0] trn_wr_data;
  logic                  sw_valid;
  logic [3:0]            sw_chan;
  logic [IDX_W-1:0]      sw_chip;
  logic [3:0]            sw_angle;
  logic                  bld_tap_valid;
  logic                  bld_tap_ready;
  logic [3:0]            bld_tap_chan;
  logic [1:0]            bld_tap_chain;
  logic                  bld_tap_rvalid;
  logic                  rebuild_valid;
  logic [3:0]            rebuild_chan;
  logic                  tap_sweep_done;
  logic                  pat_sweep_done;

  cckrx_lane_sched u_lane_sched (
    .scan_mode (scan_mode),
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .train_enable     (cfg_train_enable),
    .sweep_done       (tap_sweep_done),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_chan         (job_chan),
    .job_chip         (job_chip),
    .job_residue      (job_residue),
    .job_samples      (job_samples),
    .slot             (slot),
    .lane_start       (lane_start),
    .lane_busy        (lane_busy),
    .lane_job_chan    (lane_job_chan),
    .lane_job_chip    (lane_job_chip),
    .lane_job_residue (lane_job_residue),
    .lane_job_samples (lane_job_samples),
    .lane_job_mode    (lane_job_mode),
    .lane_job_chain   (lane_job_chain),
    .lane_job_set     (lane_job_set),
    .lane_cur_set     (lane_cur_set),
    .lane_tap_rd      (lane_tap_rd),
    .lane_tap_addr    (lane_tap_addr),
    .ram_ce           (tap_ram_ce),
    .ram_we           (tap_ram_we),
    .ram_addr         (tap_ram_addr),
    .ram_wdata        (tap_ram_wdata),
    .ram_rdata        (tap_rdata),
    .lock_valid       (lock_valid),
    .lock_chan        (lock_chan),
    .lock_chain       (lock_chain),
    .release_valid    (release_valid),
    .release_chan     (release_chan),
    .trn_wr_valid     (trn_wr_valid),
    .trn_wr_ready     (trn_wr_ready),
    .trn_wr_first     (trn_wr_first),
    .trn_wr_chain     (trn_wr_chain),
    .trn_wr_data      (trn_wr_data),
    .sw_valid         (sw_valid),
    .sw_chan          (sw_chan),
    .sw_chip          (sw_chip),
    .fw_req           (fw_req),
    .fw_op            (fw_op),
    .fw_chan          (fw_chan),
    .fw_chain         (fw_chain),
    .fw_wdata         (fw_wdata),
    .fw_done          (fw_done),
    .fw_error         (fw_error),
    .fw_rdata         (fw_rdata),
    .bld_tap_valid    (bld_tap_valid),
    .bld_tap_ready    (bld_tap_ready),
    .bld_tap_chan     (bld_tap_chan),
    .bld_tap_chain    (bld_tap_chain),
    .bld_tap_rvalid   (bld_tap_rvalid),
    .rebuild_valid    (rebuild_valid),
    .rebuild_chan     (rebuild_chan)
  );

  cckrx_sram_64x256 u_tap_ram (
    .clk   (core_clk),
    .ce    (tap_ram_ce),
    .we    (tap_ram_we),
    .addr  (tap_ram_addr),
    .wdata (tap_ram_wdata),
    .rdata (tap_rdata)
  );

  // ---------------------------------------------------------------------------
  // MAC lanes
  // ---------------------------------------------------------------------------
  logic [N_LANES-1:0]    res_valid_lane;
  logic [3:0]            res_chan_lane [N_LANES];
  logic [IDX_W-1:0]      res_chip_lane [N_LANES];
  logic [31:0]           res_data_lane [N_LANES];

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane
    cckrx_mac_lane #(.LANE(lane)) u_lane (
      .scan_mode (scan_mode),
      .clk          (core_clk),
      .rst_n        (core_rst_sync_n),
      .slot         (slot),
      .start        (lane_start[lane]),
      .job_chan     (lane_job_chan),
      .job_chip     (lane_job_chip),
      .job_residue  (lane_job_residue),
      .job_samples  (lane_job_samples),
      .job_mode     (lane_job_mode),
      .job_chain    (lane_job_chain),
      .job_set      (lane_job_set),
      .busy         (lane_busy[lane]),
      .cur_set      (lane_cur_set[lane]),
      .tap_rd       (lane_tap_rd[lane]),
      .tap_addr     (lane_tap_addr[lane]),
      .tap_rdata    (tap_rdata),
      .res_valid    (res_valid_lane[lane]),
      .res_chan     (res_chan_lane[lane]),
      .res_chip     (res_chip_lane[lane]),
      .res_data     (res_data_lane[lane])
    );
  end

  // Lanes start only in their own slot and take exactly 32 cycles, so at most
  // one lane finishes in any cycle and the results can share one bus.
  logic                  res_valid;
  logic [3:0]            res_chan;
  logic [IDX_W-1:0]      res_chip;
  logic [31:0]           res_data;

  always_comb begin
    res_valid = 1'b0;
    res_chan = '0;
    res_chip = '0;
    res_data = '0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (res_valid_lane[lane]) begin
        res_valid = 1'b1;
        res_chan = res_chan_lane[lane];
        res_chip = res_chip_lane[lane];
        res_data = res_data_lane[lane];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // tap trainer
  // ---------------------------------------------------------------------------
  logic                  det_valid;
  logic [3:0]            det_chan;
  logic [1:0]            det_chain;
  logic [IDX_W-1:0]      det_sym_chip;
  logic                  psdu_valid;
  logic [3:0]            psdu_chan;
  logic [IDX_W-1:0]      psdu_chip;
  logic                  miss_valid;
  logic [3:0]            miss_chan;
  logic [N_CHAN-1:0]     long_sync;

  cckrx_tap_trainer u_tap_trainer (
    .scan_mode (scan_mode),
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .train_enable  (cfg_train_enable),
    .long_sync     (long_sync),
    .beat_valid    (beat_valid),
    .beat_chan     (beat_chan),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .det_valid     (det_valid),
    .det_chan      (det_chan),
    .det_chain     (det_chain),
    .det_sym_chip  (det_sym_chip),
    .release_valid (release_valid),
    .release_chan  (release_chan),
    .psdu_valid    (psdu_valid),
    .psdu_chan     (psdu_chan),
    .psdu_chip     (psdu_chip),
    .miss_valid    (miss_valid),
    .miss_chan     (miss_chan),
    .wr_valid      (trn_wr_valid),
    .wr_ready      (trn_wr_ready),
    .wr_first      (trn_wr_first),
    .wr_chain      (trn_wr_chain),
    .wr_data       (trn_wr_data),
    .sw_valid      (sw_valid),
    .sw_chan       (sw_chan),
    .sw_chip       (sw_chip),
    .sw_angle      (sw_angle)
  );

  // ---------------------------------------------------------------------------
  // chip buffer and its four memories
  // ---------------------------------------------------------------------------
  logic                  half_valid;
  logic [3:0]            half_chan;
  logic                  half_index;
  logic                  cb_rd_valid;
  logic                  cb_rd_ready;
  logic [3:0]            cb_rd_chan;
  logic [4:0]            cb_rd_quad;
  logic                  cb_rd_data_valid;
  logic [127:0]          cb_rd_data;
  logic [3:0]            chip_ram_ce;
  logic [3:0]            chip_ram_we;
  logic [7:0]            chip_ram_addr [4];
  logic [63:0]           chip_ram_wdata [4];
  logic [63:0]           chip_ram_rdata [4];

  cckrx_chip_buffer u_chip_buffer (
    .scan_mode (scan_mode),
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .res_valid     (res_valid),
    .res_chan      (res_chan),
    .res_pos       (res_chip[6:0]),
    .res_data      (res_data),
    .half_valid    (half_valid),
    .half_chan     (half_chan),
    .half_index    (half_index),
    .rd_valid      (cb_rd_valid),
    .rd_ready      (cb_rd_ready),
    .rd_chan       (cb_rd_chan),
    .rd_quad       (cb_rd_quad),
    .rd_data_valid (cb_rd_data_valid),
    .rd_data       (cb_rd_data),
    .ram_ce        (chip_ram_ce),
    .ram_we        (chip_ram_we),
    .ram_addr      (chip_ram_addr),
    .ram_wdata     (chip_ram_wdata),
    .ram_rdata     (chip_ram_rdata)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_chip_ram
    cckrx_sram_256x64 u_ram (
      .clk   (core_clk),
      .ce    (chip_ram_ce[bank]),
      .we    (chip_ram_we[bank]),
      .addr  (chip_ram_addr[bank]),
      .wdata (chip_ram_wdata[bank]),
      .rdata (chip_ram_rdata[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // decision engine and the pattern table
  // ---------------------------------------------------------------------------
  logic [4:0]            pat_ram_ce;
  logic [4:0]            pat_ram_we;
  logic [5:0]            pat_ram_addr [5];
  logic [255:0]          pat_ram_wdata [5];
  logic [255:0]          pat_ram_rdata [5];
  logic                  bld_pat_valid;
  logic                  bld_pat_ready;
  logic [2:0]            bld_pat_bank;
  logic [5:0]            bld_pat_addr;
  logic                  bld_pat_we;
  logic [255:0]          bld_pat_wdata;
  logic                  bld_pat_rvalid;
  logic [255:0]          bld_pat_rdata;
  logic [N_CHAN-1:0]     pat_ready;
  logic                  sym_valid;
  logic [3:0]            sym_chan;
  logic [7:0]            sym_bits;
  logic [3:0]            sym_nbits;
  logic                  sym_psdu;
  logic                  ack_valid;
  logic [3:0]            ack_chan;
  logic [1:0]            ack_action;
  logic [1:0]            ack_rate;
  logic [IDX_W-1:0]      ack_count;
  logic                  ovr_valid;
  logic [3:0]            ovr_chan;

  cckrx_engine u_engine (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .chan_enable      (cfg_chan_enable & {N_CHAN{cfg_rx_enable}}),
    .train_enable     (cfg_train_enable),
    .detect_ratio     (cfg_detect_ratio),
    .detect_min       (cfg_detect_min),
    .ingress_lost     (ingress_lost),
    .half_valid       (half_valid),
    .half_chan        (half_chan),
    .half_index       (half_index),
    .cb_rd_valid      (cb_rd_valid),
    .cb_rd_ready      (cb_rd_ready),
    .cb_rd_chan       (cb_rd_chan),
    .cb_rd_quad       (cb_rd_quad),
    .cb_rd_data_valid (cb_rd_data_valid),
    .cb_rd_data       (cb_rd_data),
    .pat_ram_ce       (pat_ram_ce),
    .pat_ram_we       (pat_ram_we),
    .pat_ram_addr     (pat_ram_addr),
    .pat_ram_wdata    (pat_ram_wdata),
    .pat_ram_rdata    (pat_ram_rdata),
    .bld_valid        (bld_pat_valid),
    .bld_ready        (bld_pat_ready),
    .bld_bank         (bld_pat_bank),
    .bld_addr         (bld_pat_addr),
    .bld_we           (bld_pat_we),
    .bld_wdata        (bld_pat_wdata),
    .bld_rvalid       (bld_pat_rvalid),
    .bld_rdata        (bld_pat_rdata),
    .pat_ready        (pat_ready),
    .lock_valid       (lock_valid),
    .lock_chan        (lock_chan),
    .lock_chain       (lock_chain),
    .release_valid    (release_valid),
    .release_chan     (release_chan),
    .det_valid        (det_valid),
    .det_chan         (det_chan),
    .det_chain        (det_chain),
    .det_sym_chip     (det_sym_chip),
    .psdu_valid       (psdu_valid),
    .psdu_chan        (psdu_chan),
    .psdu_chip        (psdu_chip),
    .sw_valid         (sw_valid),
    .sw_chan          (sw_chan),
    .sw_chip          (sw_chip),
    .sw_angle         (sw_angle),
    .miss_valid       (miss_valid),
    .miss_chan        (miss_chan),
    .sym_valid        (sym_valid),
    .sym_chan         (sym_chan),
    .sym_bits         (sym_bits),
    .sym_nbits        (sym_nbits),
    .sym_psdu         (sym_psdu),
    .ack_valid        (ack_valid),
    .ack_chan         (ack_chan),
    .ack_action       (ack_action),
    .ack_rate         (ack_rate),
    .ack_count        (ack_count),
    .ovr_valid        (ovr_valid),
    .ovr_chan         (ovr_chan)
  );

  for (genvar bank = 0; bank < 5; bank++) begin : g_pat_ram
    cckrx_sram_64x256 u_ram (
      .clk   (core_clk),
      .ce    (pat_ram_ce[bank]),
      .we    (pat_ram_we[bank]),
      .addr  (pat_ram_addr[bank]),
      .wdata (pat_ram_wdata[bank]),
      .rdata (pat_ram_rdata[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // pattern builder
  // ---------------------------------------------------------------------------
  cckrx_pattern_builder u_pattern_builder (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .sweep_done     (pat_sweep_done),
    .rebuild_valid  (rebuild_valid),
    .rebuild_chan   (rebuild_chan),
    .tap_valid      (bld_tap_valid),
    .tap_ready      (bld_tap_ready),
    .tap_chan       (bld_tap_chan),
    .tap_chain      (bld_tap_chain),
    .tap_rvalid     (bld_tap_rvalid),
    .tap_rdata      (tap_rdata),
    .pat_valid      (bld_pat_valid),
    .pat_ready_in   (bld_pat_ready),
    .pat_bank       (bld_pat_bank),
    .pat_addr       (bld_pat_addr),
    .pat_we         (bld_pat_we),
    .pat_wdata      (bld_pat_wdata),
    .pat_rvalid     (bld_pat_rvalid),
    .pat_rdata      (bld_pat_rdata),
    .pat_ready      (pat_ready)
  );

  assign core_ready = tap_sweep_done & pat_sweep_done;

  // ---------------------------------------------------------------------------
  // back end
  // ---------------------------------------------------------------------------
  cckrx_back_end u_back_end (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .ingress_lost   (ingress_lost),
    .sym_valid      (sym_valid),
    .sym_chan       (sym_chan),
    .sym_bits       (sym_bits),
    .sym_nbits      (sym_nbits),
    .sym_psdu       (sym_psdu),
    .ack_valid      (ack_valid),
    .ack_chan       (ack_chan),
    .ack_action     (ack_action),
    .ack_rate       (ack_rate),
    .ack_count      (ack_count),
    .ovr_valid      (ovr_valid),
    .ovr_chan       (ovr_chan),
    .release_valid  (release_valid),
    .release_chan   (release_chan),
    .long_sync      (long_sync),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tuser   (m_axis_tuser),
    .evt_valid      (evt_valid),
    .evt_type       (evt_type),
    .evt_chan       (evt_chan)
  );

  // ---------------------------------------------------------------------------
  // register file
  // ---------------------------------------------------------------------------
  cckrx_reg_file u_reg_file (
    .clk              (cfg_clk),
    .rst_n            (cfg_rst_sync_n),
    .core_rst_n       (core_rst_sync_n),
    .core_ready       (core_ready),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .irq              (irq),
    .rx_enable        (cfg_rx_enable),
    .chan_enable      (cfg_chan_enable),
    .train_enable     (cfg_train_enable),
    .detect_ratio     (cfg_detect_ratio),
    .detect_min       (cfg_detect_min),
    .fw_req           (fw_req),
    .fw_op            (fw_op),
    .fw_chan          (fw_chan),
    .fw_chain         (fw_chain),
    .fw_wdata         (fw_wdata),
    .fw_done          (fw_done),
    .fw_error         (fw_error),
    .fw_rdata         (fw_rdata),
    .evt_valid        (evt_valid),
    .evt_type         (evt_type),
    .evt_chan         (evt_chan)
  );

endmodule
