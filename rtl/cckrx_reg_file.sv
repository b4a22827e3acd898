// Register file on cfg_clk: AXI4-Lite slave, configuration, interrupt, event
// counters and the firmware tap window. Signals from the core are sampled into
// cfg flops before use, since a core edge can fall half way through a cfg
// cycle. A TAP_CMD write is answered only after the core has done the command,
// through a level handshake on fw_req and fw_done.
module cckrx_reg_file
  import cckrx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_rst_n,
  input  logic                  core_ready,

  // AXI4-Lite
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [15:0]           s_axil_awaddr,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  output logic [1:0]            s_axil_bresp,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  input  logic [15:0]           s_axil_araddr,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  output logic                  irq,

  // configuration
  output logic                  rx_enable,
  output logic [N_CHAN-1:0]     chan_enable,
  output logic [N_CHAN-1:0]     train_enable,
  output logic [3:0]            detect_ratio,
  output logic [15:0]           detect_min,

  // firmware tap commands
  output logic                  fw_req,
  output logic [1:0]            fw_op,
  output logic [3:0]            fw_chan,
  output logic [1:0]            fw_chain,
  output logic [TAP_WORD_W-1:0] fw_wdata,
  input  logic                  fw_done,
  input  logic                  fw_error,
  input  logic [TAP_WORD_W-1:0] fw_rdata,

  // events from the back end
  input  logic                  evt_valid,
  input  logic [1:0]            evt_type,
  input  logic [3:0]            evt_chan
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // word addresses
  localparam logic [13:0] REG_ID = 14'h0000;
  localparam logic [13:0] REG_CTRL = 14'h0001;
  localparam logic [13:0] REG_CHAN_EN = 14'h0002;
  localparam logic [13:0] REG_TRAIN_EN = 14'h0003;
  localparam logic [13:0] REG_DETECT = 14'h0004;
  localparam logic [13:0] REG_STATUS = 14'h0005;
  localparam logic [13:0] REG_IRQ_STATUS = 14'h0006;
  localparam logic [13:0] REG_IRQ_ENABLE = 14'h0007;
  localparam logic [13:0] REG_TAP_CMD = 14'h0008;

  localparam logic [31:0] BLOCK_ID = 32'h0CC0_0B01;

  localparam logic [1:0] TAP_IDLE = 2'd0;
  localparam logic [1:0] TAP_REQ = 2'd1;
  localparam logic [1:0] TAP_RELEASE = 2'd2;

  // ---------------------------------------------------------------------------
  // core signals sampled on cfg_clk
  // ---------------------------------------------------------------------------
  logic       core_up;
  logic       core_ready_q;
  logic       fw_done_q;
  logic       fw_error_q;
  logic       evt_q;
  logic [1:0] evt_type_q;
  logic [3:0] evt_chan_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up <= 1'b0;
      core_ready_q <= 1'b0;
      fw_done_q <= 1'b0;
      evt_q <= 1'b0;
    end else begin
      core_up <= core_rst_n;
      core_ready_q <= core_ready;
      fw_done_q <= fw_done;
      evt_q <= evt_valid;
    end
  end

  always_ff @(posedge clk) begin
    fw_error_q <= fw_error;
    evt_type_q <= evt_type;
    evt_chan_q <= evt_chan;
  end

  // ---------------------------------------------------------------------------
  // registers
  // ---------------------------------------------------------------------------
  logic              rx_enable_q;
  logic [N_CHAN-1:0] chan_enable_q;
  logic [N_CHAN-1:0] train_enable_q;
  logic [3:0]        detect_ratio_q;
  logic [15:0]       detect_min_q;
  logic [4:0]        irq_status_q;
  logic [4:0]        irq_enable_q;
  logic              irq_q;
  logic [31:0]       tap_data_q [N_TAPS];
  logic [1:0]        tap_state;
  logic              fw_req_q;
  logic [1:0]        fw_op_q;
  logic [3:0]        fw_chan_q;
  logic [1:0]        fw_chain_q;

  // ---------------------------------------------------------------------------
  // write channel
  // ---------------------------------------------------------------------------
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        aw_full;
  logic        w_full;
  logic [13:0] wr_word;
  logic        wr_aligned;
  logic [31:0] wr_data;
  logic        wr_strobe;
  logic        wr_go;

  always_ff @(posedge clk) begin
    if (s_axil_awvalid && awready_q) begin
      wr_word <= s_axil_awaddr[15:2];
      wr_aligned <= s_axil_awaddr[1:0] == 2'b00;
    end
    if (s_axil_wvalid && wready_q) begin
      wr_data <= s_axil_wdata;
      wr_strobe <= s_axil_wstrb != '0;
    end
  end

  assign wr_go = aw_full && w_full && !bvalid_q;

  // a TAP_CMD write waits for the core's answer
  logic tap_busy;

  assign tap_busy = wr_go && wr_aligned && wr_word == REG_TAP_CMD && wr_strobe;

  // write decode
  logic       wr_done;
  logic [1:0] wr_resp;
  logic       wr_apply;
  logic       wr_is_tap_data;
  logic       wr_is_counter;
  logic       tap_cmd_bad;
  logic       tap_issue;
  logic       tap_finish;
  logic       tap_refused;

  assign wr_is_tap_data = wr_word[13:3] == 11'h002;
  assign wr_is_counter = wr_word[13:6] == 8'h01 && wr_word[5:2] < 4'(N_CHAN);
  assign tap_cmd_bad = wr_data[1:0] == 2'd3 || wr_data[11:8] >= 4'(N_CHAN);

  always_comb begin
    wr_done = 1'b0;
    wr_resp = RESP_OKAY;
    wr_apply = 1'b0;
    tap_issue = 1'b0;
    tap_finish = 1'b0;
    tap_refused = 1'b0;
    if (wr_go) begin
      if (!wr_aligned) begin
        wr_done = 1'b1;
        wr_resp = RESP_DECERR;
      end else if (wr_word == REG_ID || wr_word == REG_STATUS) begin
        wr_done = 1'b1;
        wr_resp = RESP_SLVERR;
      end else if (wr_word == REG_TAP_CMD) begin
        if (!wr_strobe) begin
          wr_done = 1'b1;
        end else if (tap_state == TAP_REQ && fw_done_q) begin
          wr_done = 1'b1;
          wr_resp = fw_error_q ? RESP_SLVERR : RESP_OKAY;
          tap_finish = 1'b1;
        end else if (!core_up || tap_cmd_bad) begin
          wr_done = 1'b1;
          wr_resp = RESP_SLVERR;
          tap_refused = 1'b1;
        end else if (tap_state == TAP_IDLE && !fw_done_q) begin
          tap_issue = 1'b1;
        end
      end else if (wr_word <= REG_IRQ_ENABLE || wr_is_tap_data || wr_is_counter) begin
        wr_done = 1'b1;
        wr_apply = wr_strobe;
      end else begin
        wr_done = 1'b1;
        wr_resp = RESP_DECERR;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      if (bvalid_q && s_axil_bready) begin
        aw_full <= 1'b0;
        w_full <= 1'b0;
        awready_q <= 1'b1;
        wready_q <= 1'b1;
        bvalid_q <= 1'b0;
      end else begin
        if (s_axil_awvalid && awready_q) begin
          aw_full <= 1'b1;
        end
        if (s_axil_wvalid && wready_q) begin
          w_full <= 1'b1;
        end
        awready_q <= !aw_full && !(s_axil_awvalid && awready_q);
        wready_q <= !w_full && !(s_axil_wvalid && wready_q);
        if (wr_done) begin
          bvalid_q <= 1'b1;
          bresp_q <= wr_resp;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // tap command handshake
  // ---------------------------------------------------------------------------
  // A command starts only once fw_done is low again, because the core can
  // still hold it for a command that a cfg reset cut off.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_state <= TAP_IDLE;
      fw_req_q <= 1'b0;
    end else begin
      case (tap_state)
        TAP_IDLE: begin
          if (tap_issue) begin
            tap_state <= TAP_REQ;
            fw_req_q <= 1'b1;
          end
        end
        TAP_REQ: begin
          if (tap_finish || tap_refused) begin
            tap_state <= TAP_RELEASE;
            fw_req_q <= 1'b0;
          end
        end
        default: begin
          if (!fw_done_q) begin
            tap_state <= TAP_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (tap_issue) begin
      fw_op_q <= wr_data[1:0];
      fw_chain_q <= wr_data[5:4];
      fw_chan_q <= wr_data[11:8];
    end
  end

  // ---------------------------------------------------------------------------
  // register writes
  // ---------------------------------------------------------------------------
  logic [4:0] irq_set;
  logic [4:0] irq_clear;

  always_comb begin
    irq_set[0] = evt_q && evt_type_q == EVT_FRAME_OK;
    irq_set[1] = evt_q && evt_type_q == EVT_HDR_FAIL;
    irq_set[2] = evt_q && evt_type_q == EVT_DROP;
    irq_set[3] = evt_q && evt_type_q == EVT_OVERRUN;
    irq_set[4] = tap_finish;
  end

  assign irq_clear = (wr_apply && wr_word == REG_IRQ_STATUS) ? wr_data[4:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_enable_q <= 1'b1;
      chan_enable_q <= '1;
      train_enable_q <= '1;
      detect_ratio_q <= 4'd2;
      detect_min_q <= 16'h0040;
      irq_status_q <= '0;
      irq_enable_q <= '0;
      irq_q <= 1'b0;
    end else begin
      if (wr_apply && wr_word == REG_CTRL) begin
        rx_enable_q <= wr_data[0];
      end
      if (wr_apply && wr_word == REG_CHAN_EN) begin
        chan_enable_q <= wr_data[N_CHAN-1:0];
      end
      if (wr_apply && wr_word == REG_TRAIN_EN) begin
        train_enable_q <= wr_data[N_CHAN-1:0];
      end
      if (wr_apply && wr_word == REG_DETECT) begin
        detect_ratio_q <= wr_data[3:0];
        detect_min_q <= wr_data[31:16];
      end
      if (wr_apply && wr_word == REG_IRQ_ENABLE) begin
        irq_enable_q <= wr_data[4:0];
      end
      // an event in the same cycle as its clear stays set
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      irq_q <= (irq_status_q & irq_enable_q) != '0;
    end
  end

  // staging words, and the word that a read command returns
  always_ff @(posedge clk) begin
    for (int i = 0; i < N_TAPS; i++) begin
      if (!rst_n) begin
        tap_data_q[i] <= '0;
      end else if (wr_apply && wr_is_tap_data && wr_word[2:0] == 3'(i)) begin
        tap_data_q[i] <= wr_data;
      end else if (tap_finish && fw_op_q == TAP_OP_READ && !fw_error_q) begin
        tap_data_q[i] <= fw_rdata[32*i +: 32];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // event counters
  // ---------------------------------------------------------------------------
  logic [13:0] rd_word;
  logic        rd_aligned;
  logic [15:0] counter_value;

  cckrx_event_counters u_event_counters (
    .clk         (clk),
    .rst_n       (rst_n),
    .evt_valid   (evt_q && evt_chan_q < 4'(N_CHAN)),
    .evt_index   ({evt_chan_q, evt_type_q}),
    .clear_valid (wr_apply && wr_is_counter),
    .clear_index (wr_word[5:0]),
    .read_index  (rd_word[5:0]),
    .read_data   (counter_value)
  );

  // ---------------------------------------------------------------------------
  // read channel
  // ---------------------------------------------------------------------------
  logic        arready_q;
  logic        rd_pending;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic        rd_is_tap_data;
  logic        rd_is_counter;
  logic [31:0] rd_value;
  logic [1:0]  rd_resp;

  always_ff @(posedge clk) begin
    if (s_axil_arvalid && arready_q) begin
      rd_word <= s_axil_araddr[15:2];
      rd_aligned <= s_axil_araddr[1:0] == 2'b00;
    end
  end

  assign rd_is_tap_data = rd_word[13:3] == 11'h002;
  assign rd_is_counter = rd_word[13:6] == 8'h01 && rd_word[5:2] < 4'(N_CHAN);

  always_comb begin
    rd_value = '0;
    rd_resp = RESP_OKAY;
    if (!rd_aligned) begin
      rd_resp = RESP_DECERR;
    end else if (rd_is_tap_data) begin
      rd_value = tap_data_q[rd_word[2:0]];
    end else if (rd_is_counter) begin
      rd_value = {16'h0000, counter_value};
    end else begin
      case (rd_word)
        REG_ID: rd_value = BLOCK_ID;
        REG_CTRL: rd_value = {31'd0, rx_enable_q};
        REG_CHAN_EN: rd_value = 32'(chan_enable_q);
        REG_TRAIN_EN: rd_value = 32'(train_enable_q);
        REG_DETECT: rd_value = {detect_min_q, 12'h000, detect_ratio_q};
        REG_STATUS: begin
          if (core_up) begin
            rd_value = {30'd0, tap_busy, core_ready_q};
          end else begin
            rd_resp = RESP_SLVERR;
          end
        end
        REG_IRQ_STATUS: rd_value = {27'd0, irq_status_q};
        REG_IRQ_ENABLE: rd_value = {27'd0, irq_enable_q};
        REG_TAP_CMD: rd_resp = RESP_SLVERR;
        default: rd_resp = RESP_DECERR;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
      rd_pending <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      if (s_axil_arvalid && arready_q) begin
        arready_q <= 1'b0;
        rd_pending <= 1'b1;
      end else if (rd_pending) begin
        rd_pending <= 1'b0;
        rvalid_q <= 1'b1;
      end else if (rvalid_q && s_axil_rready) begin
        rvalid_q <= 1'b0;
        arready_q <= 1'b1;
      end else if (!rd_pending && !rvalid_q) begin
        arready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_pending) begin
      rdata_q <= rd_value;
      rresp_q <= rd_resp;
    end
  end

  // ---------------------------------------------------------------------------
  // outputs
  // ---------------------------------------------------------------------------
  assign s_axil_awready = awready_q;
  assign s_axil_wready = wready_q;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = bresp_q;
  assign s_axil_arready = arready_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = rresp_q;
  assign irq = irq_q;

  assign rx_enable = rx_enable_q;
  assign chan_enable = chan_enable_q;
  assign train_enable = train_enable_q;
  assign detect_ratio = detect_ratio_q;
  assign detect_min = detect_min_q;

  assign fw_req = fw_req_q;
  assign fw_op = fw_op_q;
  assign fw_chan = fw_chan_q;
  assign fw_chain = fw_chain_q;

  always_comb begin
    for (int i = 0; i < N_TAPS; i++) begin
      fw_wdata[32*i +: 32] = tap_data_q[i];
    end
  end

endmodule
