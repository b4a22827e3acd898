// Single port of the tap store. Lane L owns every cycle whose slot is L and
// reads in it when its job needs a word. Any other cycle goes first to the reset
// sweep and then, round robin, to firmware, trainer writes and builder reads.
// Requests are registered before the macro, so read data is on ram_rdata two
// cycles after the grant.
module cckrx_tap_port
  import cckrx_pkg::*;
#(
  parameter int LANES = N_LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,

  input  logic [LANES-1:0]      lane_rd,
  input  logic [5:0]            lane_addr [LANES],

  input  logic                  fw_valid,
  input  logic                  fw_we,
  input  logic [5:0]            fw_addr,
  input  logic [TAP_WORD_W-1:0] fw_wdata,
  output logic                  fw_grant,
  output logic                  fw_rvalid,
  output logic [TAP_WORD_W-1:0] fw_rdata,

  input  logic                  trn_valid,
  input  logic [5:0]            trn_addr,
  input  logic [TAP_WORD_W-1:0] trn_wdata,
  output logic                  trn_ready,

  input  logic                  bld_valid,
  input  logic [5:0]            bld_addr,
  output logic                  bld_ready,
  output logic                  bld_rvalid,

  output logic                  sweep_done,
  output logic                  waiting,

  output logic                  ram_ce,
  output logic                  ram_we,
  output logic [5:0]            ram_addr,
  output logic [TAP_WORD_W-1:0] ram_wdata,
  input  logic [TAP_WORD_W-1:0] ram_rdata
);

  // unit tap at position 5: I = 16384 in bits 175:160
  localparam logic [TAP_WORD_W-1:0] DEFAULT_WORD = TAP_WORD_W'(16384) << (5 * 2 * TAP_W);

  // A lane that is held from new starts gives up its slot within 24 cycles,
  // and with eight lanes the other two requesters may be served first.
  localparam int WAIT_LIMIT = (LANES < 8) ? 24 : 26;

  // ---------------------------------------------------------------------------
  // lane reads
  // ---------------------------------------------------------------------------
  // Only the lane whose slot it is may assert its read, so an OR selects it.
  logic       lane_req;
  logic [5:0] lane_pick;

  always_comb begin
    lane_req = 1'b0;
    lane_pick = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_req = lane_req | lane_rd[lane];
      lane_pick = lane_pick | (lane_addr[lane] & {6{lane_rd[lane]}});
    end
  end

  // ---------------------------------------------------------------------------
  // arbiter
  // ---------------------------------------------------------------------------
  logic       sweep_done_q;
  logic [5:0] sweep_addr_q;
  logic       trn_ready_q;
  logic       bld_ready_q;
  logic       trn_req;
  logic       bld_req;
  logic [2:0] request;
  logic [1:0] last_q;
  logic [2:0] grant;
  logic       grant_sweep;
  logic       open_slot;

  // A granted trainer or builder request stays valid for one more cycle, until
  // it sees ready, and must not be granted twice.
  assign trn_req = trn_valid & ~trn_ready_q;
  assign bld_req = bld_valid & ~bld_ready_q;
  assign request = {bld_req, trn_req, fw_valid};
  assign open_slot = ~lane_req;
  assign grant_sweep = open_slot & ~sweep_done_q;

  // round robin: the last one granted has the lowest priority, and last_q
  // reads zero after a builder grant
  always_comb begin
    grant = '0;
    if (open_slot && sweep_done_q) begin
      if (last_q[0]) begin
        grant = request[1] ? 3'b010 : (request[2] ? 3'b100 : {2'b00, request[0]});
      end else if (last_q[1]) begin
        grant = request[2] ? 3'b100 : (request[0] ? 3'b001 : {1'b0, request[1], 1'b0});
      end else begin
        grant = request[0] ? 3'b001 : (request[1] ? 3'b010 : {request[2], 2'b00});
      end
    end
  end

  assign fw_grant = grant[0];
  assign waiting = sweep_done_q & (|request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= '0;
      sweep_done_q <= 1'b0;
      sweep_addr_q <= '0;
      trn_ready_q <= 1'b0;
      bld_ready_q <= 1'b0;
    end else begin
      if (|grant) begin
        last_q <= grant[1:0];
      end
      if (grant_sweep) begin
        sweep_addr_q <= sweep_addr_q + 6'd1;
        sweep_done_q <= sweep_addr_q == 6'd63;
      end
      trn_ready_q <= grant[1];
      bld_ready_q <= grant[2];
    end
  end

  assign sweep_done = sweep_done_q;
  assign trn_ready = trn_ready_q;
  assign bld_ready = bld_ready_q;

  // ---------------------------------------------------------------------------
  // macro inputs
  // ---------------------------------------------------------------------------
  logic                  ce_q;
  logic                  we_q;
  logic [5:0]            addr_q;
  logic [2:0]            write_source_q;
  logic [5:0]            grant_addr;

  always_comb begin
    grant_addr = sweep_addr_q;
    if (grant[0]) begin
      grant_addr = fw_addr;
    end
    if (grant[1]) begin
      grant_addr = trn_addr;
    end
    if (grant[2]) begin
      grant_addr = bld_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      write_source_q <= '0;
    end else begin
      ce_q <= lane_req | grant_sweep | (|grant);
      we_q <= grant_sweep | grant[1] | (grant[0] & fw_we);
      write_source_q <= {grant_sweep, grant[1], grant[0] & fw_we};
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= lane_req ? lane_pick : grant_addr;
  end

  // Firmware and trainer hold their data until they see the grant's outcome,
  // so the write data needs no register of its own.
  assign ram_ce = ce_q;
  assign ram_we = we_q;
  assign ram_addr = addr_q;
  assign ram_wdata = ({TAP_WORD_W{write_source_q[0]}} & fw_wdata)
                   | ({TAP_WORD_W{write_source_q[1]}} & trn_wdata)
                   | ({TAP_WORD_W{write_source_q[2]}} & DEFAULT_WORD);

  // ---------------------------------------------------------------------------
  // read returns
  // ---------------------------------------------------------------------------
  logic [1:0]            fw_read_q;
  logic                  bld_rvalid_q;
  logic                  fw_rvalid_q;
  logic                  fw_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fw_read_q <= '0;
      fw_rvalid_q <= 1'b0;
      bld_rvalid_q <= 1'b0;
    end else begin
      fw_read_q <= {fw_read_q[0], grant[0] & ~fw_we};
      fw_rvalid_q <= fw_read_q[1];
      bld_rvalid_q <= bld_ready_q;
    end
  end

  // Firmware needs the word for several cycles, so it is captured.
  cckrx_clock_gate u_fw_gate (
    .clk         (clk),
    .enable      (fw_read_q[1]),
    .test_enable (scan_mode),
    .gclk        (fw_data_clk)
  );

  always_ff @(posedge fw_data_clk) begin
    fw_rdata <= ram_rdata;
  end

  assign fw_rvalid = fw_rvalid_q;
  assign bld_rvalid = bld_rvalid_q;

  // ---------------------------------------------------------------------------
  // checks
  // ---------------------------------------------------------------------------
  logic [4:0] wait_q [3];

  always_ff @(posedge clk) begin
    for (int source = 0; source < 3; source++) begin
      if (!rst_n || !sweep_done_q || !request[source] || grant[source]) begin
        wait_q[source] <= '0;
      end else begin
        wait_q[source] <= wait_q[source] + 5'd1;
      end
    end
  end

`ifndef SYNTHESIS
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1) begin
      for (int source = 0; source < 3; source++) begin
        assert (wait_q[source] <= 5'(WAIT_LIMIT))
          else $error("tap port request %0d waited %0d cycles", source, wait_q[source]);
      end
      assert ((lane_rd & (lane_rd - 1'b1)) == '0)
        else $error("two lanes read the tap store in one cycle");
    end
  end
`endif

endmodule
