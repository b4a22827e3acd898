// Hands sample-window jobs to the lanes and keeps the per-channel lane mode and
// tap word base. A job's mode, chain and tap set are looked up one cycle ahead
// into the dispatch register, and the job starts in the slot of the first free
// lane that comes up. The sixteen tap sets are tracked here too: a channel's base,
// a trainer set waiting for its switch chip, the trainer's and firmware's sets
// being written, sets retiring until no lane uses them, and spares.
module cckrx_lane_sched
  import cckrx_pkg::*;
#(
  parameter int LANES = N_LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  input  logic [N_CHAN-1:0]     train_enable,
  output logic                  sweep_done,

  input  logic                  job_valid,
  output logic                  job_ready,
  input  logic [3:0]            job_chan,
  input  logic [IDX_W-1:0]      job_chip,
  input  logic [2:0]            job_residue,
  input  logic [JOB_W-1:0]      job_samples,

  output logic [2:0]            slot,
  output logic [LANES-1:0]      lane_start,
  input  logic [LANES-1:0]      lane_busy,
  output logic [3:0]            lane_job_chan,
  output logic [IDX_W-1:0]      lane_job_chip,
  output logic [2:0]            lane_job_residue,
  output logic [JOB_W-1:0]      lane_job_samples,
  output logic [1:0]            lane_job_mode,
  output logic [1:0]            lane_job_chain,
  output logic [3:0]            lane_job_set,
  input  logic [3:0]            lane_cur_set [LANES],
  input  logic [LANES-1:0]      lane_tap_rd,
  input  logic [5:0]            lane_tap_addr [LANES],

  output logic                  ram_ce,
  output logic                  ram_we,
  output logic [5:0]            ram_addr,
  output logic [TAP_WORD_W-1:0] ram_wdata,
  input  logic [TAP_WORD_W-1:0] ram_rdata,

  input  logic                  lock_valid,
  input  logic [3:0]            lock_chan,
  input  logic [1:0]            lock_chain,
  input  logic                  release_valid,
  input  logic [3:0]            release_chan,

  input  logic                  trn_wr_valid,
  output logic                  trn_wr_ready,
  input  logic                  trn_wr_first,
  input  logic [1:0]            trn_wr_chain,
  input  logic [TAP_WORD_W-1:0] trn_wr_data,
  input  logic                  sw_valid,
  input  logic [3:0]            sw_chan,
  input  logic [IDX_W-1:0]      sw_chip,

  input  logic                  fw_req,
  input  logic [1:0]            fw_op,
  input  logic [3:0]            fw_chan,
  input  logic [1:0]            fw_chain,
  input  logic [TAP_WORD_W-1:0] fw_wdata,
  output logic                  fw_done,
  output logic                  fw_error,
  output logic [TAP_WORD_W-1:0] fw_rdata,

  input  logic                  bld_tap_valid,
  output logic                  bld_tap_ready,
  input  logic [3:0]            bld_tap_chan,
  input  logic [1:0]            bld_tap_chain,
  output logic                  bld_tap_rvalid,

  output logic                  rebuild_valid,
  output logic [3:0]            rebuild_chan
);

  typedef enum logic [1:0] {
    FW_IDLE,
    FW_PORT,
    FW_READ,
    FW_DONE
  } fw_state_t;

  // per-channel state
  logic [1:0]       mode_q [N_CHAN];
  logic [1:0]       lock_chain_q [N_CHAN];
  logic [3:0]       base_q [N_CHAN];
  logic             switch_pending_q [N_CHAN];
  logic [3:0]       switch_set_q [N_CHAN];
  logic [IDX_W-1:0] switch_chip_q [N_CHAN];

  // tap sets: channel c starts on set c, the rest are spare
  localparam logic [N_SETS-1:0] SPARE_AT_RESET = ~N_SETS'((1 << N_CHAN) - 1);

  logic [N_SETS-1:0] spare_q;
  logic [N_SETS-1:0] retiring_q;
  logic              trn_has_set_q;
  logic [3:0]        trn_set_q;
  logic              fw_pending_q;
  logic [3:0]        fw_pending_chan_q;
  logic [3:0]        fw_set_q;
  logic [3:0]        fw_written_q;

  // ---------------------------------------------------------------------------
  // slot counter
  // ---------------------------------------------------------------------------
  logic [2:0] slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= '0;
    end else begin
      slot_q <= slot_q + 3'd1;
    end
  end

  assign slot = slot_q;

  // ---------------------------------------------------------------------------
  // dispatch register
  // ---------------------------------------------------------------------------
  logic             info_valid_q;
  logic [1:0]       info_mode_q;
  logic [1:0]       info_chain_q;
  logic [3:0]       info_set_q;
  logic             info_switch_q;
  logic [IDX_W-1:0] switch_distance;
  logic             switch_due;
  logic             state_event;
  logic             port_waiting;
  logic             commit;

  // The trainer's switch takes effect at the first job at or past its chip.
  assign switch_distance = job_chip - switch_chip_q[job_chan];
  assign switch_due = switch_pending_q[job_chan] & ~switch_distance[IDX_W-1];

  // A job never starts on a lookup made before a state change.
  assign state_event = lock_valid | release_valid | sw_valid | commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_valid_q <= 1'b0;
    end else begin
      info_valid_q <= job_valid & ~job_ready & ~state_event;
    end
  end

  always_ff @(posedge clk) begin
    info_switch_q <= switch_due;
    info_set_q <= switch_due ? switch_set_q[job_chan] : base_q[job_chan];
    info_chain_q <= (mode_q[job_chan] == JOB_LOCKED) ? lock_chain_q[job_chan] : job_chip[7:6];
    if (!train_enable[job_chan] || switch_due) begin
      info_mode_q <= JOB_TAPS;
    end else begin
      info_mode_q <= mode_q[job_chan];
    end
  end

  // A lane reads the tap store at the start of a TAPS job, so such starts are
  // held while another request waits for a slot.
  always_comb begin
    lane_start = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_start[lane] = info_valid_q
                       & (slot_q == 3'(lane))
                       & ~lane_busy[lane]
                       & ~((info_mode_q == JOB_TAPS) & port_waiting);
    end
  end

  assign job_ready = |lane_start;
  assign lane_job_chan = job_chan;
  assign lane_job_chip = job_chip;
  assign lane_job_residue = job_residue;
  assign lane_job_samples = job_samples;
  assign lane_job_mode = info_mode_q;
  assign lane_job_chain = info_chain_q;
  assign lane_job_set = info_set_q;

  // ---------------------------------------------------------------------------
  // tap set allocation
  // ---------------------------------------------------------------------------
  logic              any_spare;
  logic [3:0]        spare_pick;
  logic              fw_alloc;
  logic              trn_alloc;
  logic              switch_now;

  always_comb begin
    spare_pick = '0;
    for (int set = N_SETS - 1; set >= 0; set--) begin
      if (spare_q[set]) begin
        spare_pick = 4'(set);
      end
    end
  end

  assign any_spare = |spare_q;
  assign switch_now = job_ready & info_switch_q;

  // ---------------------------------------------------------------------------
  // firmware commands
  // ---------------------------------------------------------------------------
  fw_state_t  fw_state_q;
  logic       fw_we_q;
  logic [5:0] fw_addr_q;
  logic [1:0] fw_chain_q;
  logic       fw_dropped_q;
  logic       fw_done_q;
  logic       fw_error_q;
  logic       fw_grant;
  logic       fw_rvalid;
  logic       fw_start;
  logic       fw_chan_ok;
  logic       fw_same;
  logic       fw_other;
  logic       fw_reject;
  logic       fw_finish;
  logic       fw_discard;

  // Commands wait for the sweep, and a commit skips a cycle in which a job
  // starts so that only one base change happens at a time.
  assign fw_start = (fw_state_q == FW_IDLE) & fw_req & sweep_done;
  assign fw_chan_ok = fw_chan < 4'(N_CHAN);
  assign fw_same = fw_pending_q & (fw_pending_chan_q == fw_chan);
  assign fw_other = fw_pending_q & ~fw_same;

  always_comb begin
    fw_reject = 1'b0;
    fw_alloc = 1'b0;
    commit = 1'b0;
    if (fw_start) begin
      case (fw_op)
        TAP_OP_READ: begin
          fw_reject = ~fw_chan_ok;
        end
        TAP_OP_WRITE: begin
          fw_reject = ~fw_chan_ok | fw_other | (~fw_same & ~any_spare);
          fw_alloc = ~fw_reject & ~fw_same;
        end
        TAP_OP_COMMIT: begin
          fw_reject = ~fw_chan_ok | ~fw_same | (fw_written_q != 4'hf);
          commit = ~fw_reject & ~job_ready;
        end
        default: begin
          fw_reject = 1'b1;
        end
      endcase
    end
  end

  // A refused commit gives the pending set back, so that firmware which lost
  // track of its sequence (after a cfg reset) can start again.
  assign fw_discard = fw_start & (fw_op == TAP_OP_COMMIT) & fw_reject & fw_pending_q;

  // a command ends here once its port access or commit is done
  assign fw_finish = ((fw_state_q == FW_PORT) & fw_grant & fw_we_q)
                   | ((fw_state_q == FW_READ) & fw_rvalid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fw_state_q <= FW_IDLE;
      fw_done_q <= 1'b0;
      fw_error_q <= 1'b0;
      fw_dropped_q <= 1'b0;
    end else begin
      case (fw_state_q)
        FW_IDLE: begin
          fw_dropped_q <= 1'b0;
          if (fw_start) begin
            fw_error_q <= fw_reject;
            if (fw_reject || commit) begin
              fw_state_q <= FW_DONE;
              fw_done_q <= 1'b1;
            end else if (fw_op != TAP_OP_COMMIT) begin
              fw_state_q <= FW_PORT;
            end
          end
        end
        FW_PORT: begin
          // An abandoned command that has not reached the port is dropped.
          if (fw_grant && !fw_we_q) begin
            fw_state_q <= FW_READ;
          end else if (fw_finish) begin
            fw_state_q <= fw_req ? FW_DONE : FW_IDLE;
            fw_done_q <= fw_req;
          end else if (!fw_req) begin
            fw_state_q <= FW_IDLE;
          end
        end
        FW_READ: begin
          if (!fw_req) begin
            fw_dropped_q <= 1'b1;
          end
          if (fw_finish) begin
            fw_state_q <= (fw_req && !fw_dropped_q) ? FW_DONE : FW_IDLE;
            fw_done_q <= fw_req & ~fw_dropped_q;
          end
        end
        default: begin
          if (!fw_req) begin
            fw_state_q <= FW_IDLE;
            fw_done_q <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fw_start) begin
      fw_we_q <= fw_op == TAP_OP_WRITE;
      fw_chain_q <= fw_chain;
      if (fw_op == TAP_OP_READ) begin
        fw_addr_q <= {base_q[fw_chan], fw_chain};
      end else if (fw_same) begin
        fw_addr_q <= {fw_set_q, fw_chain};
      end else begin
        fw_addr_q <= {spare_pick, fw_chain};
      end
    end
  end

  assign fw_done = fw_done_q;
  assign fw_error = fw_error_q;

  // ---------------------------------------------------------------------------
  // tap port
  // ---------------------------------------------------------------------------
  logic trn_port_valid;

  assign trn_alloc = trn_wr_valid & ~trn_has_set_q & any_spare & ~fw_alloc;
  assign trn_port_valid = trn_wr_valid & trn_has_set_q;

  cckrx_tap_port #(.LANES(LANES)) u_tap_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .lane_rd    (lane_tap_rd),
    .lane_addr  (lane_tap_addr),
    .fw_valid   (fw_state_q == FW_PORT),
    .fw_we      (fw_we_q),
    .fw_addr    (fw_addr_q),
    .fw_wdata   (fw_wdata),
    .fw_grant   (fw_grant),
    .fw_rvalid  (fw_rvalid),
    .fw_rdata   (fw_rdata),
    .trn_valid  (trn_port_valid),
    .trn_addr   ({trn_set_q, trn_wr_chain}),
    .trn_wdata  (trn_wr_data),
    .trn_ready  (trn_wr_ready),
    .bld_valid  (bld_tap_valid),
    .bld_addr   ({base_q[bld_tap_chan], bld_tap_chain}),
    .bld_ready  (bld_tap_ready),
    .bld_rvalid (bld_tap_rvalid),
    .sweep_done (sweep_done),
    .waiting    (port_waiting),
    .ram_ce     (ram_ce),
    .ram_we     (ram_we),
    .ram_addr   (ram_addr),
    .ram_wdata  (ram_wdata),
    .ram_rdata  (ram_rdata)
  );

  // ---------------------------------------------------------------------------
  // per-channel state
  // ---------------------------------------------------------------------------
  logic release_drops_switch;
  logic post_replaces_switch;
  logic trn_post;

  assign trn_post = sw_valid & trn_has_set_q;
  assign release_drops_switch = release_valid & switch_pending_q[release_chan]
                              & ~(switch_now & (job_chan == release_chan));
  assign post_replaces_switch = trn_post & switch_pending_q[sw_chan]
                              & ~(switch_now & (job_chan == sw_chan));

  // A release wins over a lock or a switch in the same cycle, and a switch
  // posted in that cycle wins over the release.
  always_ff @(posedge clk) begin
    for (int chan = 0; chan < N_CHAN; chan++) begin
      if (!rst_n) begin
        mode_q[chan] <= JOB_SEARCH;
        base_q[chan] <= 4'(chan);
        switch_pending_q[chan] <= 1'b0;
      end else begin
        if (switch_now && job_chan == 4'(chan)) begin
          mode_q[chan] <= JOB_TAPS;
          base_q[chan] <= switch_set_q[chan];
          switch_pending_q[chan] <= 1'b0;
        end
        if (commit && fw_chan == 4'(chan)) begin
          mode_q[chan] <= JOB_TAPS;
          base_q[chan] <= fw_set_q;
        end
        if (lock_valid && lock_chan == 4'(chan)) begin
          mode_q[chan] <= JOB_LOCKED;
        end
        if (release_valid && release_chan == 4'(chan)) begin
          mode_q[chan] <= JOB_SEARCH;
          switch_pending_q[chan] <= 1'b0;
        end
        if (trn_post && sw_chan == 4'(chan)) begin
          switch_pending_q[chan] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int chan = 0; chan < N_CHAN; chan++) begin
      if (trn_post && sw_chan == 4'(chan)) begin
        switch_set_q[chan] <= trn_set_q;
        switch_chip_q[chan] <= sw_chip;
      end
      if (lock_valid && lock_chan == 4'(chan)) begin
        lock_chain_q[chan] <= lock_chain;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // tap sets
  // ---------------------------------------------------------------------------
  logic [N_SETS-1:0] in_use;
  logic [N_SETS-1:0] taken;
  logic [N_SETS-1:0] freed;
  logic [N_SETS-1:0] retired;

  always_comb begin
    in_use = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_busy[lane]) begin
        in_use[lane_cur_set[lane]] = 1'b1;
      end
    end
  end

  always_comb begin
    taken = '0;
    freed = '0;
    retired = '0;
    if (fw_alloc || trn_alloc) begin
      taken[spare_pick] = 1'b1;
    end
    if (release_drops_switch) begin
      freed[switch_set_q[release_chan]] = 1'b1;
    end
    if (post_replaces_switch) begin
      freed[switch_set_q[sw_chan]] = 1'b1;
    end
    if (switch_now) begin
      retired[base_q[job_chan]] = 1'b1;
    end
    if (commit) begin
      retired[base_q[fw_chan]] = 1'b1;
    end
    if (fw_discard) begin
      freed[fw_set_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_q <= SPARE_AT_RESET;
      retiring_q <= '0;
      trn_has_set_q <= 1'b0;
      fw_pending_q <= 1'b0;
    end else begin
      spare_q <= (spare_q & ~taken) | freed | (retiring_q & ~in_use);
      retiring_q <= (retiring_q & in_use) | retired;
      if (trn_alloc) begin
        trn_has_set_q <= 1'b1;
      end else if (trn_post) begin
        trn_has_set_q <= 1'b0;
      end
      if (fw_alloc) begin
        fw_pending_q <= 1'b1;
      end else if (commit || fw_discard) begin
        fw_pending_q <= 1'b0;
      end
    end
  end

  // A training abandoned before its switch keeps its set for the next one.
  always_ff @(posedge clk) begin
    if (trn_alloc) begin
      trn_set_q <= spare_pick;
    end
    if (fw_alloc) begin
      fw_set_q <= spare_pick;
      fw_pending_chan_q <= fw_chan;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fw_alloc) begin
      fw_written_q <= '0;
    end else if (fw_state_q == FW_PORT && fw_grant && fw_we_q) begin
      fw_written_q[fw_chain_q] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // rebuild posts
  // ---------------------------------------------------------------------------
  logic [N_CHAN-1:0] rebuild_pending_q;
  logic [N_CHAN-1:0] rebuild_new;
  logic [N_CHAN-1:0] rebuild_pick;
  logic [3:0]        rebuild_pick_chan;

  always_comb begin
    rebuild_new = '0;
    if (switch_now) begin
      rebuild_new[job_chan] = 1'b1;
    end
    if (commit) begin
      rebuild_new[fw_chan] = 1'b1;
    end
  end

  always_comb begin
    rebuild_pick = '0;
    rebuild_pick_chan = '0;
    for (int chan = N_CHAN - 1; chan >= 0; chan--) begin
      if (rebuild_pending_q[chan]) begin
        rebuild_pick = '0;
        rebuild_pick[chan] = 1'b1;
        rebuild_pick_chan = 4'(chan);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebuild_pending_q <= '0;
      rebuild_valid <= 1'b0;
    end else begin
      rebuild_pending_q <= (rebuild_pending_q & ~rebuild_pick) | rebuild_new;
      rebuild_valid <= |rebuild_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    rebuild_chan <= rebuild_pick_chan;
  end

  // ---------------------------------------------------------------------------
  // checks
  // ---------------------------------------------------------------------------
`ifndef SYNTHESIS
  // The checks start after the first edge with the reset low. In runs whose
  // flops start at random values, the state before that edge means nothing.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1) begin
      assert (!(trn_wr_valid && !trn_wr_first && !trn_has_set_q))
        else $error("trainer write without a first write");
      assert ((retired & (spare_q | retiring_q)) == '0)
        else $error("tap set retired twice");
      assert ((taken & ~spare_q) == '0)
        else $error("tap set allocated while not spare");
    end
  end
`endif

endmodule
