// CCKRX top-level self-checking testbench
`timescale 1ns/1ps

module cckrx_tb;
  import cckrx_tb_pkg::*;

  localparam int PT_W = cckrx_pkg::PT_W;
  localparam int SCAN_CHAINS = cckrx_pkg::SCAN_CHAINS;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_CHAN_EN = 16'h0008;
  localparam logic [15:0] REG_TRAIN_EN = 16'h000C;
  localparam logic [15:0] REG_DETECT = 16'h0010;
  localparam logic [15:0] REG_STATUS = 16'h0014;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0018;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h001C;
  localparam logic [15:0] REG_TAP_CMD = 16'h0020;
  localparam logic [15:0] REG_TAP_DATA = 16'h0040;
  localparam logic [15:0] REG_FRAMES_OK = 16'h0100;
  localparam logic [15:0] REG_HDR_FAIL = 16'h0104;
  localparam logic [15:0] REG_DROPPED = 16'h0108;
  localparam logic [15:0] REG_OVERRUN = 16'h010C;

  localparam logic [31:0] ID_VALUE = 32'h0CC0_0B01;
  localparam logic [31:0] DETECT_DEFAULT = 32'h0040_0002;

  // The matched filter's composite peak lies 5 chips after the strongest
  // path, for the default taps (a unit tap h[5]) and trained taps alike.
  localparam int PEAK_LAG = 5;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_COMMIT = 2;

  // IRQ_STATUS bits
  localparam int IRQ_FRAME_OK = 0;
  localparam int IRQ_HDR_FAIL = 1;
  localparam int IRQ_DROP = 2;
  localparam int IRQ_OVERRUN = 3;
  localparam int IRQ_TAP_DONE = 4;

  // A port may still complete a transfer on the first four edges after its
  // raw reset falls (three synchronizer stages and the port flop), and it
  // stays closed for four edges after the raw reset rises.
  localparam int RST_CLOSE_EDGES = 5;
  localparam int RST_OPEN_EDGES = 4;

  // levels used by most runs, in sample units
  localparam real AMPLITUDE = 40.0;
  localparam real SIGMA = 3.0;

  // One beat of every channel at 11 Mchip/s, against 308 MHz. Runs that
  // need no real-time interleave offer a beat on every edge instead, and
  // the lanes set the pace.
  localparam real FULL_BAND_RATE = 143.0 / 308.0;
  localparam real OFFER_ALL = 1.0;

  // Idle after a frame fills the half that holds its last chip. That half
  // ends at most 63 + PEAK_LAG + 7 stream chips after the frame.
  localparam int TAIL_CHIPS = 80;

  // ---------------------------------------------------------------------------
  // clocks and resets
  // ---------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic chip_clk = 1'b0;
  logic bus_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic chip_rst_n = 1'b0;

  real core_period_ns = 0.888889;

  // cfg_clk rises on every second rising edge of core_clk, in the same step
  initial begin : core_and_cfg_clocks
    real half;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    half = core_period_ns / 2.0;
    forever begin
      #(half);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(half);
      core_clk = 1'b0;
    end
  end

  // 3246.753 ps, asynchronous to the core
  initial begin : chip_clock
    #(1.379);
    forever begin
      chip_clk = 1'b1;
      #(1.623);
      chip_clk = 1'b0;
      #(1.624);
    end
  end

  initial begin : bus_clock
    #(0.25);
    forever begin
      bus_clk = 1'b1;
      #(0.5);
      bus_clk = 1'b0;
      #(0.5);
    end
  end

  // ---------------------------------------------------------------------------
  // design
  // ---------------------------------------------------------------------------
  logic                   smp_valid = 1'b0;
  logic                   smp_ready;
  logic [3:0]             smp_chan = '0;
  logic [63:0]            smp_data = '0;

  logic                   s_axil_awvalid = 1'b0;
  logic                   s_axil_awready;
  logic [15:0]            s_axil_awaddr = '0;
  logic                   s_axil_wvalid = 1'b0;
  logic                   s_axil_wready;
  logic [31:0]            s_axil_wdata = '0;
  logic [3:0]             s_axil_wstrb = '0;
  logic                   s_axil_bvalid;
  logic                   s_axil_bready = 1'b0;
  logic [1:0]             s_axil_bresp;
  logic                   s_axil_arvalid = 1'b0;
  logic                   s_axil_arready;
  logic [15:0]            s_axil_araddr = '0;
  logic                   s_axil_rvalid;
  logic                   s_axil_rready = 1'b0;
  logic [31:0]            s_axil_rdata;
  logic [1:0]             s_axil_rresp;
  logic                   irq;

  logic                   m_axis_tvalid;
  logic                   m_axis_tready = 1'b0;
  logic [31:0]            m_axis_tdata;
  logic [3:0]             m_axis_tkeep;
  logic                   m_axis_tlast;
  logic [3:0]             m_axis_tid;
  logic                   m_axis_tuser;

  logic [PT_W-1:0]        pt_in = '0;
  logic [PT_W-1:0]        pt_out;

  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  cckrx dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .chip_clk       (chip_clk),
    .bus_clk        (bus_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .chip_rst_n     (chip_rst_n),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_chan       (smp_chan),
    .smp_data       (smp_data),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tuser   (m_axis_tuser),
    .pt_in          (pt_in),
    .pt_out         (pt_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // results
  // ---------------------------------------------------------------------------
  int errors = 0;
  string test_name = "workload";
  int seed = 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("%0.1f ns  ERROR: %s", $realtime, message);
    if (errors == 40) $display("further errors are counted only");
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns  %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // reset windows seen from the ports
  // ---------------------------------------------------------------------------
  int core_low_edges = 0;
  int core_high_edges = 0;
  int cfg_low_edges = 0;
  int cfg_high_edges = 0;
  int fifo_low_edges = 0;
  int fifo_high_edges = 0;
  int core_since_low = 0;

  // Outputs are judged only once each domain's first reset has acted.
  bit core_armed = 0;
  bit cfg_armed = 0;
  bit fifo_armed = 0;

  function automatic bit closed(logic raw_n, int low_edges, int high_edges);
    return (!raw_n && low_edges >= RST_CLOSE_EDGES) || (raw_n && high_edges <= RST_OPEN_EDGES);
  endfunction

  // ---------------------------------------------------------------------------
  // sample driver
  // ---------------------------------------------------------------------------
  chip_stream streams [N_CHAN];
  real smp_rate = FULL_BAND_RATE;
  real smp_credit = 0.0;
  int rr_next = 0;
  int junk_every = 0;
  int junk_count = 0;
  longint beats_accepted = 0;
  longint beats_held = 0;

  // beats put on the port per channel, and a limit that holds a channel back
  // (negative for none)
  int beats_offered [N_CHAN];
  int beat_limit [N_CHAN];

  // a channel that waits for another channel's beats (negative for none)
  int held_by [N_CHAN];
  int held_until [N_CHAN];

  always @(posedge chip_clk) begin : sample_driver
    if (chip_rst_n && core_rst_n) begin
      fifo_high_edges++;
      fifo_low_edges = 0;
    end else begin
      fifo_low_edges++;
      fifo_high_edges = 0;
      if (fifo_low_edges >= RST_CLOSE_EDGES) fifo_armed = 1;
    end

    if (fifo_armed && smp_valid && smp_ready) begin
      if (closed(chip_rst_n & core_rst_n, fifo_low_edges, fifo_high_edges))
        fail("sample beat accepted while the ingress FIFO is in reset");
      beats_accepted++;
      if (show_beats) $display("B %0d %h", smp_chan, smp_data);
    end
    if (fifo_armed && smp_valid && !smp_ready) beats_held++;
    if (fifo_armed && smp_ready && closed(chip_rst_n & core_rst_n, fifo_low_edges, fifo_high_edges))
      fail("smp_ready high while the ingress FIFO is in reset");

    if (!smp_valid || smp_ready) begin
      int chosen;
      smp_valid <= 1'b0;
      smp_credit += smp_rate;
      chosen = -1;
      if (smp_credit >= 1.0) begin
        for (int i = 0; i < N_CHAN; i++) begin
          int c;
          c = (rr_next + i) % N_CHAN;
          if (chosen < 0 && streams[c] != null && streams[c].has_chip() &&
              (beat_limit[c] < 0 || beats_offered[c] < beat_limit[c]) &&
              (held_by[c] < 0 || beats_offered[held_by[c]] >= held_until[c]))
            chosen = c;
        end
      end
      if (chosen < 0 && smp_credit > 1.0) smp_credit = 1.0;
      if (chosen >= 0) begin
        smp_credit -= 1.0;
        junk_count++;
        if (junk_every > 0 && junk_count % junk_every == 0) begin
          // channels 13 to 15 are accepted and ignored
          smp_valid <= 1'b1;
          smp_chan <= 4'(13 + junk_count % 3);
          smp_data <= {$urandom, $urandom};
        end else begin
          rr_next = (chosen + 1) % N_CHAN;
          beats_offered[chosen]++;
          smp_valid <= 1'b1;
          smp_chan <= 4'(chosen);
          smp_data <= streams[chosen].next_beat($realtime);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // stream monitor
  // ---------------------------------------------------------------------------
  rx_book books [N_CHAN];
  realtime last_word_at [N_CHAN];
  int tready_percent = 100;
  bit tready_hold_low = 0;
  longint words_seen = 0;
  bit axis_pending = 0;
  logic [31:0] axis_last_data = '0;
  logic [3:0] axis_last_keep = '0;
  logic axis_last_last = 1'b0;
  logic [3:0] axis_last_id = '0;
  logic axis_last_user = 1'b0;

  function automatic bit keep_ok(logic [3:0] keep, bit allow_empty);
    return keep == 4'h1 || keep == 4'h3 || keep == 4'h7 || keep == 4'hF || (allow_empty && keep == 4'h0);
  endfunction

  function automatic int keep_count(logic [3:0] keep);
    return int'(keep[0]) + int'(keep[1]) + int'(keep[2]) + int'(keep[3]);
  endfunction

  // Does the word fit frame f as its word number index?
  function automatic bit word_fits(rx_expect f, int index, logic [31:0] data, logic [3:0] keep,
                                   logic last, logic user, output string why);
    int left;
    left = f.size() - 4 * index;
    why = "";
    if (left <= 0) begin
      why = "word beyond the end of the frame";
      return 0;
    end
    if (user) begin
      if (!f.may_drop) begin
        why = "tuser set on a frame that must arrive whole";
        return 0;
      end
      if (!last) begin
        why = "tuser without tlast";
        return 0;
      end
      if (!keep_ok(keep, 1) || keep_count(keep) > left) begin
        why = $sformatf("tkeep %h on a cut word with %0d bytes left", keep, left);
        return 0;
      end
    end else if (left > 4) begin
      if (keep != 4'hF || last) begin
        why = $sformatf("tkeep %h tlast %0d where %0d bytes remain", keep, last, left);
        return 0;
      end
    end else if (keep != 4'((1 << left) - 1) || !last) begin
      why = $sformatf("tkeep %h tlast %0d on the last word of %0d bytes", keep, last, left);
      return 0;
    end
    for (int i = 0; i < 4; i++) begin
      if (keep[i] && data[8 * i +: 8] != f.at(4 * index + i)) begin
        why = $sformatf("byte %0d is %h, expected %h", 4 * index + i, data[8 * i +: 8], f.at(4 * index + i));
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void take_word(logic [31:0] data, logic [3:0] keep, logic last, logic [3:0] id, logic user);
    rx_book book;
    rx_expect f;
    string why;
    words_seen++;
    if (show_words) $display("%0.1f ns  WORD %0d %h %h %0d %0d", $realtime, id, data, keep, last, user);
    if (id >= N_CHAN) begin
      fail($sformatf("stream word with tid %0d", id));
      return;
    end
    book = books[id];
    if (book.current == null) begin
      while (book.pending.size() > 0 && book.current == null) begin
        f = book.pending[0];
        if (word_fits(f, 0, data, keep, last, user, why)) begin
          book.current = f;
          void'(book.pending.pop_front());
        end else if (f.required) begin
          // the next required frame must be this one, read with errors
          fail($sformatf("channel %0d: word %h keep %h does not start %s (%s)", id, data, keep,
                         f.frame.describe(), why));
          f.corrupt = 1;
          book.current = f;
          void'(book.pending.pop_front());
        end else begin
          if (show_words) $display("%0.1f ns  channel %0d skips %s: %s", $realtime, id, f.frame.describe(), why);
          void'(book.pending.pop_front());
        end
      end
      if (book.current == null) begin
        fail($sformatf("channel %0d: word %h keep %h last %0d user %0d belongs to no frame", id, data, keep,
                       last, user));
        return;
      end
      book.current.started = 1;
    end

    // After its first mismatch a frame is taken without checks up to its
    // tlast, so that one decoding error is reported once.
    f = book.current;
    if (!f.corrupt && !word_fits(f, f.words, data, keep, last, user, why)) begin
      fail($sformatf("channel %0d, %s, word %0d: %s", id, f.frame.describe(), f.words, why));
      f.corrupt = 1;
    end
    f.words++;
    if (last) begin
      f.finished = 1;
      last_word_at[id] = $realtime;
      book.current = null;
      if (user) begin
        f.dropped = 1;
        book.drop_count++;
      end else begin
        book.ok_count++;
      end
    end
  endfunction

  always @(posedge core_clk) begin : stream_monitor
    if (core_rst_n) begin
      core_high_edges++;
      core_low_edges = 0;
      core_since_low++;
    end else begin
      core_low_edges++;
      core_high_edges = 0;
      core_since_low = 0;
      if (core_low_edges >= RST_CLOSE_EDGES) core_armed = 1;
    end

    if (core_armed && closed(core_rst_n, core_low_edges, core_high_edges)) begin
      if (m_axis_tvalid) fail("m_axis_tvalid high while the core is in reset");
    end else if (core_armed && core_since_low > 8) begin
      if (axis_pending && !m_axis_tvalid)
        fail("m_axis_tvalid fell before the word was taken");
      if (axis_pending && m_axis_tvalid &&
          {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tid, m_axis_tuser} !=
          {axis_last_data, axis_last_keep, axis_last_last, axis_last_id, axis_last_user})
        fail("m_axis word changed before it was taken");
    end

    if (core_armed && m_axis_tvalid && m_axis_tready && !closed(core_rst_n, core_low_edges, core_high_edges))
      take_word(m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tid, m_axis_tuser);

    axis_pending = m_axis_tvalid && !m_axis_tready;
    axis_last_data = m_axis_tdata;
    axis_last_keep = m_axis_tkeep;
    axis_last_last = m_axis_tlast;
    axis_last_id = m_axis_tid;
    axis_last_user = m_axis_tuser;

    if (tready_hold_low)
      m_axis_tready <= 1'b0;
    else
      m_axis_tready <= ($urandom_range(0, 99) < tready_percent);
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master and protocol checks
  // ---------------------------------------------------------------------------
  localparam int AXIL_TIMEOUT = 20000;

  // one write and one read in flight, as the slave sees them
  bit aw_open = 0;
  bit w_open = 0;
  bit r_open = 0;
  logic [15:0] aw_addr_open = '0;
  logic [15:0] ar_addr_open = '0;
  int write_wait = -1;
  int read_wait = -1;
  bit b_hold = 0;
  bit r_hold = 0;
  longint axil_transfers = 0;
  logic [1:0] b_hold_resp = '0;
  logic [33:0] r_hold_value = '0;
  realtime ar_taken_at = 0.0;
  realtime irq_rose_at = 0.0;
  logic irq_before = 1'b0;

  // The write response and read data come two edges after the handshake
  // that completes the request. TAP_CMD waits for the core and is not timed
  // here.
  always @(posedge cfg_clk) begin : axil_monitor
    if (cfg_rst_n) begin
      cfg_high_edges++;
      cfg_low_edges = 0;
    end else begin
      cfg_low_edges++;
      cfg_high_edges = 0;
      if (cfg_low_edges >= RST_CLOSE_EDGES) cfg_armed = 1;
    end

    if (cfg_armed && closed(cfg_rst_n, cfg_low_edges, cfg_high_edges)) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready)
        fail("AXI4-Lite ready high while the register file is in reset");
      if (s_axil_bvalid || s_axil_rvalid)
        fail("AXI4-Lite response valid while the register file is in reset");
      if (!cfg_rst_n) begin
        aw_open = 0;
        w_open = 0;
        r_open = 0;
        write_wait = -1;
        read_wait = -1;
        b_hold = 0;
        r_hold = 0;
      end
    end else if (cfg_armed) begin
      // responses
      if (s_axil_bvalid && !(aw_open && w_open))
        fail("BVALID without a written address and data");
      if (s_axil_rvalid && !r_open)
        fail("RVALID without a read address");
      if (b_hold && (!s_axil_bvalid || s_axil_bresp != b_hold_resp))
        fail("write response changed before it was taken");
      if (r_hold && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != r_hold_value))
        fail("read response changed before it was taken");
      if (s_axil_rvalid && s_axil_rresp != RESP_OKAY && s_axil_rdata != 0)
        fail($sformatf("read data %h with an error response", s_axil_rdata));

      // ready on the edge after the synchronized release, so high when
      // sampled on the fifth edge
      if (cfg_high_edges == RST_OPEN_EDGES + 1 && !aw_open && !w_open && !r_open &&
          !(s_axil_awready && s_axil_wready && s_axil_arready))
        fail("AXI4-Lite ready outputs still low five edges after cfg_rst_n rose");

      // one transfer outstanding
      if (aw_open && s_axil_awready) fail("AWREADY high while a write is outstanding");
      if (w_open && s_axil_wready) fail("WREADY high while a write is outstanding");
      if (r_open && s_axil_arready) fail("ARREADY high while a read is outstanding");

      // latency
      if (write_wait >= 0) begin
        write_wait++;
        if (s_axil_bvalid)
          write_wait = -1;
        else if (write_wait > 2 && aw_addr_open != REG_TAP_CMD)
          fail($sformatf("no write response two edges after the write to %h", aw_addr_open));
      end
      if (read_wait >= 0) begin
        read_wait++;
        if (s_axil_rvalid)
          read_wait = -1;
        else if (read_wait > 2)
          fail($sformatf("no read data two edges after the read of %h", ar_addr_open));
      end

      // handshakes of this edge
      if (show_axi) begin
        if (s_axil_awvalid && s_axil_awready) $display("%0.1f ns  AW %h", $realtime, s_axil_awaddr);
        if (s_axil_wvalid && s_axil_wready) $display("%0.1f ns  W %h %h", $realtime, s_axil_wdata, s_axil_wstrb);
        if (s_axil_bvalid && s_axil_bready) $display("%0.1f ns  B %b", $realtime, s_axil_bresp);
        if (s_axil_arvalid && s_axil_arready) $display("%0.1f ns  AR %h", $realtime, s_axil_araddr);
        if (s_axil_rvalid && s_axil_rready) $display("%0.1f ns  R %b %h", $realtime, s_axil_rresp, s_axil_rdata);
      end
      if ((s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready)) axil_transfers++;
      if (s_axil_bvalid && s_axil_bready) begin
        aw_open = 0;
        w_open = 0;
        write_wait = -1;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        r_open = 0;
        read_wait = -1;
      end
      if (s_axil_awvalid && s_axil_awready) begin
        aw_open = 1;
        aw_addr_open = s_axil_awaddr;
        if (w_open) write_wait = 0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_open = 1;
        if (aw_open) write_wait = 0;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        r_open = 1;
        ar_addr_open = s_axil_araddr;
        read_wait = 0;
        ar_taken_at = $realtime;
      end
      if (irq && !irq_before) irq_rose_at = $realtime;
      irq_before = irq;
      b_hold = s_axil_bvalid && !s_axil_bready;
      b_hold_resp = s_axil_bresp;
      r_hold = s_axil_rvalid && !s_axil_rready;
      r_hold_value = {s_axil_rresp, s_axil_rdata};
    end
    if (!cfg_rst_n && cfg_low_edges >= RST_CLOSE_EDGES && irq)
      fail("irq high while the register file is in reset");
  end

  // Register accesses drive 100 ps after the cfg_clk edge at which they
  // sampled the slave, because Verilator runs a nonblocking assignment in a
  // task like a blocking one and the slave would see it on that same edge.
  localparam realtime DRIVE_DELAY = 0.1;

  task automatic axil_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [1:0] resp, input int order = -1);
    int lead;
    if (order < 0) order = $urandom_range(0, 2);
    lead = $urandom_range(1, 3);
    fork
      begin
        if (order == 2) repeat (lead) @(posedge cfg_clk);
        #(DRIVE_DELAY);
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = addr;
        for (int n = 0; n < AXIL_TIMEOUT; n++) begin
          @(posedge cfg_clk);
          if (s_axil_awready) break;
          if (n == AXIL_TIMEOUT - 1) fail($sformatf("AWREADY never came for %h", addr));
        end
        #(DRIVE_DELAY);
        s_axil_awvalid = 1'b0;
      end
      begin
        if (order == 1) repeat (lead) @(posedge cfg_clk);
        #(DRIVE_DELAY);
        s_axil_wvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = strb;
        for (int n = 0; n < AXIL_TIMEOUT; n++) begin
          @(posedge cfg_clk);
          if (s_axil_wready) break;
          if (n == AXIL_TIMEOUT - 1) fail($sformatf("WREADY never came for %h", addr));
        end
        #(DRIVE_DELAY);
        s_axil_wvalid = 1'b0;
      end
    join
    repeat ($urandom_range(0, 2)) @(posedge cfg_clk);
    #(DRIVE_DELAY);
    s_axil_bready = 1'b1;
    resp = 2'bxx;
    for (int n = 0; n < AXIL_TIMEOUT; n++) begin
      @(posedge cfg_clk);
      if (s_axil_bvalid) begin
        resp = s_axil_bresp;
        break;
      end
      if (n == AXIL_TIMEOUT - 1) fail($sformatf("no write response for %h", addr));
    end
    #(DRIVE_DELAY);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    #(DRIVE_DELAY);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = addr;
    for (int n = 0; n < AXIL_TIMEOUT; n++) begin
      @(posedge cfg_clk);
      if (s_axil_arready) break;
      if (n == AXIL_TIMEOUT - 1) fail($sformatf("ARREADY never came for %h", addr));
    end
    #(DRIVE_DELAY);
    s_axil_arvalid = 1'b0;
    repeat ($urandom_range(0, 2)) @(posedge cfg_clk);
    #(DRIVE_DELAY);
    s_axil_rready = 1'b1;
    data = 'x;
    resp = 2'bxx;
    for (int n = 0; n < AXIL_TIMEOUT; n++) begin
      @(posedge cfg_clk);
      if (s_axil_rvalid) begin
        data = s_axil_rdata;
        resp = s_axil_rresp;
        break;
      end
      if (n == AXIL_TIMEOUT - 1) fail($sformatf("no read response for %h", addr));
    end
    #(DRIVE_DELAY);
    s_axil_rready = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data,
                           input logic [1:0] want = RESP_OKAY);
    logic [1:0] resp;
    @(posedge cfg_clk);
    axil_write(addr, data, 4'hF, resp);
    if (resp !== want) fail($sformatf("write %h to %h answered %b, expected %b", data, addr, resp, want));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    @(posedge cfg_clk);
    axil_read(addr, data, resp);
    if (resp !== RESP_OKAY) fail($sformatf("read of %h answered %b", addr, resp));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] want,
                            input logic [1:0] want_resp = RESP_OKAY, input logic [31:0] mask = '1);
    logic [31:0] data;
    logic [1:0] resp;
    @(posedge cfg_clk);
    axil_read(addr, data, resp);
    if (resp !== want_resp)
      fail($sformatf("read of %h answered %b, expected %b", addr, resp, want_resp));
    else if (want_resp != RESP_OKAY && data !== 0)
      fail($sformatf("read of %h gave %h with an error response", addr, data));
    else if (want_resp == RESP_OKAY && (data & mask) !== (want & mask))
      fail($sformatf("read of %h gave %h, expected %h", addr, data, want));
  endtask

  // The core must be out of its sweep before a tap command or traffic.
  task automatic wait_core_ready();
    logic [31:0] data;
    logic [1:0] resp;
    for (int n = 0; n < 2000; n++) begin
      @(posedge cfg_clk);
      axil_read(REG_STATUS, data, resp);
      if (resp === RESP_OKAY && data[0]) return;
      repeat (8) @(posedge cfg_clk);
    end
    fail("STATUS never showed the core ready");
  endtask

  // A tap command: the staging word first, then TAP_CMD, whose response
  // comes when the core has done it. While samples flow that takes at most
  // 64 cfg_clk cycles, and the handshakes add six.
  localparam int TAP_CMD_CYCLES = 70;

  bit samples_flowing = 0;

  task automatic tap_command(input int op, input int chan, input int chain, input bit [255:0] word,
                             input logic [1:0] want);
    realtime start;
    if (op == OP_WRITE)
      for (int i = 0; i < 8; i++) reg_write(REG_TAP_DATA + 16'(4 * i), word[32 * i +: 32]);
    start = $realtime;
    reg_write(REG_TAP_CMD, 32'(op) | (32'(chain) << 4) | (32'(chan) << 8), want);
    if (samples_flowing && $realtime - start > TAP_CMD_CYCLES * 2.0 * core_period_ns)
      fail($sformatf("tap command %0d on channel %0d took %0.0f ns", op, chan, $realtime - start));
  endtask

  task automatic tap_read_word(input int chan, input int chain, output bit [255:0] word);
    logic [31:0] data;
    tap_command(OP_READ, chan, chain, '0, RESP_OKAY);
    for (int i = 0; i < 8; i++) begin
      reg_read(REG_TAP_DATA + 16'(4 * i), data);
      word[32 * i +: 32] = data;
    end
  endtask

  // Check irq against IRQ_STATUS and IRQ_ENABLE while no event arrives.
  task automatic check_irq();
    logic [31:0] status;
    logic [31:0] enable;
    reg_read(REG_IRQ_STATUS, status);
    reg_read(REG_IRQ_ENABLE, enable);
    repeat (4) @(posedge cfg_clk);
    if (irq !== ((status & enable & 32'h1F) != 0))
      fail($sformatf("irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", irq, status, enable));
  endtask

  // ---------------------------------------------------------------------------
  // pass-through bus: pt_out follows pt_in by two bus_clk edges
  // ---------------------------------------------------------------------------
  logic [PT_W-1:0] pt_sampled [2];
  int pt_edges = 0;
  longint pt_checked = 0;

  logic [PT_W-1:0] pt_next;

  initial for (int i = 0; i < PT_W / 32; i++) pt_next[32 * i +: 32] = $urandom;

  always @(posedge bus_clk) begin : pass_through
    if (pt_edges >= 3) begin
      pt_checked++;
      if (pt_out !== pt_sampled[1]) fail("pt_out differs from pt_in two bus_clk edges earlier");
    end
    pt_sampled[1] = pt_sampled[0];
    pt_sampled[0] = pt_in;
    pt_edges++;
    pt_next = {pt_next[PT_W-2:0], pt_next[PT_W-1] ^ pt_next[PT_W-6] ^ pt_next[PT_W-11] ^ pt_next[PT_W-101]};
    pt_in <= pt_next;
  end

  // ---------------------------------------------------------------------------
  // stimulus helpers
  // ---------------------------------------------------------------------------
  int next_frame_id = 1;
  bit show_frames = 0;
  bit show_words = 0;
  bit show_beats = 0;
  bit show_axi = 0;
  int hdr_fail_expected [N_CHAN];
  int overrun_least [N_CHAN];
  int overrun_most [N_CHAN];

  function automatic plcp_frame make_frame(tx_rate_t rate, bit short_preamble, int bytes);
    plcp_frame f;
    f = new(rate, short_preamble, bytes, next_frame_id);
    next_frame_id++;
    return f;
  endfunction

  // Queue a built frame on a channel after some idle chips. Frames with a
  // bad header are counted, not expected.
  function automatic rx_expect send_frame(int chan, plcp_frame f, int idle_before, bit idle_noise = 1);
    stream_item item;
    rx_expect e;
    f.build();
    if (show_frames) begin
      string bytes;
      bytes = "";
      foreach (f.psdu[i]) bytes = {bytes, $sformatf("%02x", f.psdu[i])};
      $display("FRAME %0d %0d %0d %0d %s", chan, f.id, f.rate, f.header_good(), bytes);
    end
    if (idle_before > 0) void'(streams[chan].add(null, idle_before, idle_noise));
    item = streams[chan].add(f, 0, 1'b1);
    e = new(chan, f, item);
    if (f.header_good())
      books[chan].expect_frame(e);
    else if (!f.sfd_error)
      hdr_fail_expected[chan]++;
    return e;
  endfunction

  function automatic void send_idle(int chan, int chips, bit noise_on = 1);
    void'(streams[chan].add(null, chips, noise_on));
  endfunction

  // Start a channel's stream once another channel has sent the given number
  // of beats more. Unlike idle chips this costs no lane time, so it spaces
  // frames for the trainer cheaply.
  function automatic void hold_after(int chan, int other, int beats);
    held_by[chan] = other;
    held_until[chan] = beats_offered[other] + beats;
  endfunction

  // Idle after a channel's last frame up to the stream chip that fills the
  // half holding the frame's last combined chip.
  function automatic void send_tail(int chan, bit noise_on = 1);
    longint last;
    last = streams[chan].chips_planned - 1 + PEAK_LAG + streams[chan].channel.strongest_delay();
    send_idle(chan, int'((last | 63) - last) + PEAK_LAG + streams[chan].channel.strongest_delay() + 1, noise_on);
  endfunction

  // Idle chips before f so that its first PSDU chip lands at the given
  // offset within a 64-chip half. The combined chip that carries stream
  // chip n has index n + PEAK_LAG + L, L being the strongest path's delay.
  function automatic int idle_for_offset(int chan, plcp_frame f, int offset, int least);
    longint psdu_chip;
    int lead;
    f.build();
    lead = streams[chan].channel.strongest_delay();
    psdu_chip = streams[chan].chips_planned + least + f.psdu_start + PEAK_LAG + lead;
    return least + int'((64 + offset - psdu_chip % 64) % 64);
  endfunction

  function automatic void set_channel(int chan, real amplitude, real sigma, real d0, real d1, real d2, real d3);
    real degrees [N_CHAINS];
    degrees = '{d0, d1, d2, d3};
    streams[chan].channel.set_flat(amplitude, degrees);
    streams[chan].channel.sigma = sigma;
  endfunction

  // Strongest path second, chip 2; weaker paths before and after it.
  function automatic void set_multipath_mild(int chan, real sigma);
    real flip [N_CHAINS];
    real scale [N_CHAINS];
    flip = '{0.0, 180.0, 0.0, 180.0};
    scale = '{1.0, 0.9, 0.8, 1.1};
    for (int k = 0; k < N_CHAINS; k++) begin
      streams[chan].channel.add_path(k, 0, AMPLITUDE * scale[k] * 0.2, flip[k] + 28.6 + 40.0 * k);
      streams[chan].channel.add_path(k, 2, AMPLITUDE * scale[k], flip[k]);
      streams[chan].channel.add_path(k, 4, AMPLITUDE * scale[k] * 0.2, flip[k] - 57.3 + 25.0 * k);
      streams[chan].channel.add_path(k, 6, AMPLITUDE * scale[k] * 0.1, flip[k] + 114.6);
    end
    streams[chan].channel.sigma = sigma;
  endfunction

  // Strongest path second, chip 1, with strong echoes 3 and 4 chips after it.
  // At 11 Mb/s they leave ISI on the next codeword's first chips.
  function automatic void set_multipath_strong(int chan, real sigma);
    real flip [N_CHAINS];
    real scale [N_CHAINS];
    flip = '{0.0, 180.0, 0.0, 180.0};
    scale = '{1.0, 0.9, 0.8, 1.1};
    for (int k = 0; k < N_CHAINS; k++) begin
      streams[chan].channel.add_path(k, 0, AMPLITUDE * scale[k] * 0.15, flip[k] + 28.6);
      streams[chan].channel.add_path(k, 1, AMPLITUDE * scale[k], flip[k]);
      streams[chan].channel.add_path(k, 4, AMPLITUDE * scale[k] * 0.45, flip[k] - 57.3);
      streams[chan].channel.add_path(k, 5, AMPLITUDE * scale[k] * 0.25, flip[k] + 114.6);
    end
    streams[chan].channel.sigma = sigma;
  endfunction

  // Severe ISI, an echo of 0.78 two chips after the main path and weaker
  // ones at one and three chips. At 11 Mb/s about one codeword in ten is
  // decided wrongly unless the previous codeword's ISI is subtracted.
  function automatic void set_multipath_severe(int chan, real sigma);
    real flip [N_CHAINS];
    flip = '{0.0, 180.0, 0.0, 180.0};
    for (int k = 0; k < N_CHAINS; k++) begin
      streams[chan].channel.add_path(k, 0, AMPLITUDE, flip[k]);
      streams[chan].channel.add_path(k, 1, AMPLITUDE * 0.29, flip[k] + 90.0);
      streams[chan].channel.add_path(k, 2, AMPLITUDE * 0.78, flip[k]);
      streams[chan].channel.add_path(k, 3, AMPLITUDE * 0.5, flip[k] + 90.0);
    end
    streams[chan].channel.sigma = sigma;
  endfunction

  function automatic bit streams_busy();
    for (int c = 0; c < N_CHAN; c++)
      if (streams[c].items.size() > 0) return 1;
    return 0;
  endfunction

  // pad every stream to the same length so the band stays full to the end
  function automatic void equalize_streams();
    longint longest;
    longest = 0;
    for (int c = 0; c < N_CHAN; c++)
      if (streams[c].chips_planned > longest) longest = streams[c].chips_planned;
    for (int c = 0; c < N_CHAN; c++)
      if (streams[c].chips_planned < longest) send_idle(c, int'(longest - streams[c].chips_planned));
  endfunction

  // A core reset ends the frames on their way out without tlast.
  function automatic void abandon_open_frames();
    for (int c = 0; c < N_CHAN; c++) begin
      if (books[c].current != null) begin
        if (!books[c].current.may_abandon)
          fail($sformatf("channel %0d: %s was open at a core reset", c, books[c].current.frame.describe()));
        books[c].current.finished = 1;
        books[c].current = null;
      end
    end
  endfunction

  function automatic bit frames_outstanding();
    for (int c = 0; c < N_CHAN; c++) begin
      if (books[c].current != null) return 1;
      foreach (books[c].pending[i])
        if (books[c].pending[i].required) return 1;
    end
    return 0;
  endfunction

  // Let every planned chip go out, then give the receiver time to finish.
  task automatic wait_traffic_done(realtime grace_ns = 30000.0);
    realtime streams_end;
    while (streams_busy()) repeat (64) @(posedge core_clk);
    streams_end = $realtime;
    while (frames_outstanding() && $realtime - streams_end < grace_ns) repeat (64) @(posedge core_clk);
    repeat (200) @(posedge core_clk);
  endtask

  task automatic wait_chips(stream_item item, int chips);
    while (item.sent < chips && item.last_time == 0) @(posedge chip_clk);
  endtask

  task automatic wait_words(rx_expect e, int count, realtime limit_ns = 60000.0);
    realtime start;
    start = $realtime;
    while (e.words < count && !e.finished) begin
      @(posedge core_clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("channel %0d: %s gave %0d words, %0d awaited", e.chan, e.frame.describe(), e.words, count));
        return;
      end
    end
  endtask

  // Counters against what the monitor saw. Reads clear nothing. With
  // clear_each, every counter is cleared by a write after it is read, and
  // must then read zero while the ones after it keep their values.
  task automatic check_counters(bit exact_drops = 1, bit clear_each = 0);
    logic [31:0] value;
    for (int c = 0; c < N_CHAN; c++) begin
      reg_read(REG_FRAMES_OK + 16'(16 * c), value);
      if (value[15:0] != 16'(books[c].ok_count))
        fail($sformatf("FRAMES_OK[%0d] is %0d, the MAC saw %0d", c, value[15:0], books[c].ok_count));
      if (clear_each) clear_counter(REG_FRAMES_OK + 16'(16 * c));
      reg_read(REG_HDR_FAIL + 16'(16 * c), value);
      if (value[15:0] != 16'(hdr_fail_expected[c]))
        fail($sformatf("HDR_FAIL[%0d] is %0d, expected %0d", c, value[15:0], hdr_fail_expected[c]));
      if (clear_each) clear_counter(REG_HDR_FAIL + 16'(16 * c));
      reg_read(REG_DROPPED + 16'(16 * c), value);
      if (exact_drops ? value[15:0] != 16'(books[c].drop_count) : value[15:0] < 16'(books[c].drop_count))
        fail($sformatf("DROPPED[%0d] is %0d, the MAC saw %0d cut frames", c, value[15:0], books[c].drop_count));
      if (clear_each) clear_counter(REG_DROPPED + 16'(16 * c));
      reg_read(REG_OVERRUN + 16'(16 * c), value);
      if (value[15:0] < 16'(overrun_least[c]) || value[15:0] > 16'(overrun_most[c]))
        fail($sformatf("OVERRUN[%0d] is %0d, expected %0d to %0d", c, value[15:0], overrun_least[c],
                       overrun_most[c]));
      if (clear_each) clear_counter(REG_OVERRUN + 16'(16 * c));
    end
    if (clear_each) begin
      for (int c = 0; c < N_CHAN; c++) begin
        books[c].ok_count = 0;
        books[c].drop_count = 0;
        hdr_fail_expected[c] = 0;
        overrun_least[c] = 0;
        overrun_most[c] = 0;
      end
      note("counters of all thirteen channels read against the stream and cleared one by one");
    end else begin
      note("counters of all thirteen channels read against the stream");
    end
  endtask

  task automatic clear_counter(input logic [15:0] addr);
    reg_write(addr, $urandom);
    reg_expect(addr, 32'h0);
  endtask

  // Every required frame came, and every frame that began also ended.
  function automatic void check_frames();
    int delivered;
    int cut;
    delivered = 0;
    cut = 0;
    for (int c = 0; c < N_CHAN; c++) begin
      if (books[c].current != null && !books[c].current.may_abandon)
        fail($sformatf("channel %0d: %s stopped after %0d words", c, books[c].current.frame.describe(),
                       books[c].current.words));
      foreach (books[c].pending[i])
        if (books[c].pending[i].required)
          fail($sformatf("channel %0d: %s never reached the MAC", c, books[c].pending[i].frame.describe()));
      delivered += books[c].ok_count;
      cut += books[c].drop_count;
    end
    note($sformatf("checked %0d frames delivered whole and %0d cut frames against the transmitted PSDUs",
                   delivered, cut));
  endfunction

  // A cut frame that had sent no word sends nothing but still counts.
  function automatic void require_dropped(rx_expect e);
    if (!e.started)
      books[e.chan].drop_count++;
    else if (!e.dropped)
      fail($sformatf("channel %0d: %s was not cut with tuser", e.chan, e.frame.describe()));
  endfunction

  // ---------------------------------------------------------------------------
  // runs
  // ---------------------------------------------------------------------------
  // all resets low for 120 ns, then released apart
  task automatic power_on();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    chip_rst_n = 1'b0;
    #(120.0);
    cfg_rst_n = 1'b1;
    #(3.1);
    chip_rst_n = 1'b1;
    #(2.3);
    core_rst_n = 1'b1;
    wait_core_ready();
  endtask

  // channels whose taps read back trained
  bit [N_CHAN-1:0] trained_mask = '0;

  // Full band on all thirteen channels, then the sample port saturated.
  // Every channel starts a preamble within 63 chips of the others, eight of
  // them long and five short, more than the trainer can take by their
  // deadlines, so a channel that misses its training decodes on one chain.
  // The four frames at 1 Mb/s have their PSDU start at offsets 0, 5, 37 and
  // 63 within a half. Channels 0 and 2 have mild multipath and channels 1
  // and 10 strong late echoes. The short preambles carry bad headers, each
  // followed by a good frame on the same channel. Odd channels idle without
  // noise.
  localparam logic [N_CHAN-1:0] WORKLOAD_TRAINED = 13'b1_1100_1011_1111;

  task automatic run_workload();
    tx_rate_t rates [N_CHAN];
    int bytes [N_CHAN];
    int offsets [4];
    int all_chans [$];
    int trained;
    int early;
    int slow;
    rx_expect bad_header [N_CHAN];
    realtime band_start;
    realtime band_end;
    longint band_beats;
    longint band_held;
    realtime window_start;
    longint window_beats;
    real window_ns;
    real figure;

    rates = '{TX_1M, TX_11M, TX_5M5, TX_1M, TX_11M, TX_5M5, TX_11M, TX_1M, TX_11M, TX_11M, TX_2M, TX_11M, TX_1M};
    bytes = '{1, 16, 8, 1, 9, 4, 6, 1, 10, 7, 2, 16, 1};
    offsets = '{0, 5, 37, 63};
    power_on();
    note("full band: thirteen channels at 11 Mchip/s, preambles starting together, every rate");
    note("bad headers: SIGNAL 0x1E and 0x6F on channels 4 and 5, CRC on 6, LENGTH 0 and 0xFFFF on 8 and 9");
    tready_percent = 80;
    smp_rate = FULL_BAND_RATE;
    slow = 0;
    for (int c = 0; c < N_CHAN; c++) begin
      plcp_frame f;
      if (c == 0 || c == 2)
        set_multipath_mild(c, 2.0);
      else if (c == 1 || c == 10)
        set_multipath_strong(c, 2.0);
      else
        set_channel(c, AMPLITUDE, SIGMA, 0.0, 90.0 + 7.0 * c, 180.0, 270.0 - 7.0 * c);
      streams[c].idle_noise = c[0];
      case (c)
        4, 5, 6, 8, 9: begin
          f = make_frame(c == 5 ? TX_5M5 : TX_11M, 1'b1, 2);
          case (c)
            4: f.signal_override = 'h1E;
            5: f.signal_override = 'h6F;
            6: f.crc_error = 1;
            8: f.length_override = 0;
            default: f.length_override = 'hFFFF;
          endcase
          bad_header[c] = send_frame(c, f, 48, c[0]);
          void'(send_frame(c, make_frame(rates[c], 1'b1, bytes[c]), 40, c[0]));
        end
        0, 3, 7, 12: begin
          f = make_frame(TX_1M, 1'b0, bytes[c]);
          void'(send_frame(c, f, idle_for_offset(c, f, offsets[slow], 48), c[0]));
          note($sformatf("channel %0d: %s, PSDU at offset %0d of its half", c, f.describe(), offsets[slow]));
          slow++;
        end
        default: begin
          void'(send_frame(c, make_frame(rates[c], 1'b0, bytes[c]), 48, c[0]));
        end
      endcase
      send_tail(c, c[0]);
    end

    equalize_streams();
    band_start = $realtime;
    band_beats = beats_accepted;
    band_held = beats_held;
    fork
      while (streams_busy()) @(posedge chip_clk);

      // When channel 4's training ends, channel 5 shares the earliest
      // deadline with channels 6, 8, 9 and 11 and is the lowest of them, so
      // it is trained on its first preamble, ahead of channel 0.
      begin
        wait_chips(bad_header[5].item, bad_header[5].frame.psdu_start);
        check_trained_taps('{5}, early, 1);
        if (early != 1) fail("channel 5 was not trained on its first preamble");
      end
    join
    band_end = $realtime;
    band_beats = beats_accepted - band_beats;
    band_held = beats_held - band_held;
    wait_traffic_done();
    figure = real'(band_beats) / (band_end - band_start);
    $display("FIGURE fullband_start_ns %0.1f", band_start);
    $display("FIGURE fullband_end_ns %0.1f", band_end);
    $display("FIGURE fullband_beats_per_ns %0.5f", figure);
    $display("FIGURE fullband_cmac_gps %0.4f", 32.0 * figure);
    note($sformatf("%0d beats in the full band, held back by smp_ready on %0d chip_clk edges", band_beats, band_held));

    // Saturate: every channel idle with noise, a beat offered on every
    // chip_clk edge. The trained taps are read meanwhile, through slots that
    // the lanes leave free.
    note("saturating the sample port with noise on all thirteen channels");
    smp_rate = OFFER_ALL;
    for (int c = 0; c < N_CHAN; c++) begin
      streams[c].idle_noise = 1;
      streams[c].keep_alive = 1;
      all_chans.push_back(c);
    end
    fork
      begin
        repeat (1000) @(posedge core_clk);
        window_start = $realtime;
        window_beats = beats_accepted;
        repeat (4000) @(posedge core_clk);
        window_ns = $realtime - window_start;
        window_beats = beats_accepted - window_beats;
      end
      check_trained_taps(all_chans, trained, 1);
    join
    $display("FIGURE saturation_start_ns %0.1f", window_start);
    $display("FIGURE saturation_end_ns %0.1f", window_start + window_ns);
    $display("FIGURE cmac_gps %0.4f", 32.0 * real'(window_beats) / window_ns);
    for (int c = 0; c < N_CHAN; c++) streams[c].keep_alive = 0;
    smp_rate = FULL_BAND_RATE;
    repeat (300) @(posedge core_clk);

    // The first two short channels and every long one are trained, the
    // long ones after their reports.
    if (trained_mask != WORKLOAD_TRAINED)
      fail($sformatf("channels %b trained, expected %b", trained_mask, WORKLOAD_TRAINED));
    else note($sformatf("%0d of thirteen channels trained", trained));
    check_frames();
    check_counters();
  endtask

  // A training holds the trainer for about 11 symbols, and a channel that
  // waits 16 symbols is not trained. Channels that must all be trained start
  // their frames this many chips apart, so that each finds the trainer free
  // or nearly so.
  localparam int TRAIN_SPACING = 200;

  // Trained taps miss the paths by noise, rounding and the residue of the
  // Barker sidelobes, up to 3 sample units on the mild channels. The limit
  // is 4 sample units in tap units. Default taps miss the main path by 20 or
  // more.
  localparam int TRAINED_TAP_SLACK = 1024;

  // one 16-bit tap component, I of tap i at 2i and Q at 2i + 1
  function automatic int tap_part(bit [255:0] word, int index);
    return int'($signed(word[16 * index +: 16]));
  endfunction

  // Trained taps of each channel read back against its own paths. The
  // estimate takes the sign of its first SYNC symbol, so each channel is
  // matched up to one common sign.
  // With allow_default, a channel whose four words are still the default
  // taps counts as untrained instead of failing.
  task automatic check_trained_taps(input int channels [$], output int trained, input bit allow_default = 0);
    bit [255:0] got [N_CHAINS];
    bit [255:0] want [N_CHAINS];
    longint dot;
    int sign;
    int gap;
    int worst;
    int worst_chain;
    int worst_part;
    bit untouched;
    trained = 0;
    foreach (channels[n]) begin
      int c;
      c = channels[n];
      dot = 0;
      untouched = 1;
      for (int k = 0; k < N_CHAINS; k++) begin
        tap_read_word(c, k, got[k]);
        if (got[k] !== default_taps()) untouched = 0;
        want[k] = streams[c].channel.matched_word(k, PEAK_LAG);
        for (int i = 0; i < 16; i++) dot += longint'(tap_part(got[k], i)) * tap_part(want[k], i);
      end
      sign = dot < 0 ? -1 : 1;
      if (allow_default && untouched) begin
        note($sformatf("channel %0d: not trained, default taps", c));
        continue;
      end
      trained++;
      trained_mask[c] = 1'b1;

      worst = 0;
      worst_chain = 0;
      worst_part = 0;
      for (int k = 0; k < N_CHAINS; k++) begin
        for (int i = 0; i < 16; i++) begin
          gap = tap_part(got[k], i) - sign * tap_part(want[k], i);
          if (gap < 0) gap = -gap;
          if (gap > worst) begin
            worst = gap;
            worst_chain = k;
            worst_part = i;
          end
        end
      end

      if (worst > TRAINED_TAP_SLACK) begin
        int tap;
        tap = worst_part / 2;
        fail($sformatf("channel %0d: chain %0d tap %0d is (%0d, %0d), its paths give (%0d, %0d)", c, worst_chain, tap,
                       tap_part(got[worst_chain], 2 * tap), tap_part(got[worst_chain], 2 * tap + 1),
                       sign * tap_part(want[worst_chain], 2 * tap), sign * tap_part(want[worst_chain], 2 * tap + 1)));
      end else begin
        note($sformatf("channel %0d: trained taps within %0d of its paths", c, worst));
      end
    end
  endtask

  // Multipath whose strongest path is not the first, chain phases 0, 180,
  // 0, 180 degrees, on short preambles (the workload run has long ones).
  // Mild multipath at 2 and 5.5 Mb/s and strong late echoes at 11 Mb/s on
  // channels 4 and 5 all start together, so the trainer can take only some
  // of them by their deadlines and the others decode on one chain. Channel
  // 3 follows with strong echoes once the trainer is free again, and its
  // patterns are rebuilt while channels 4 and 5 of the same pattern bank
  // decode CCK. The 2 Mb/s PSDU starts at offset 0 within a half, and beats
  // of channels 13 to 15 are mixed in.
  task automatic run_multipath();
    plcp_frame f;
    int chans [5];
    int trained;

    power_on();
    tready_percent = 80;
    junk_every = 37;
    smp_rate = OFFER_ALL;

    note("mild multipath at 2 and 5.5 Mb/s, strong late echoes at 11 Mb/s on channels 4 and 5");
    set_multipath_mild(1, 2.0);
    f = make_frame(TX_2M, 1'b1, 6);
    void'(send_frame(1, f, idle_for_offset(1, f, 0, 30)));
    set_multipath_mild(2, 2.0);
    void'(send_frame(2, make_frame(TX_5M5, 1'b1, 12), 47));
    for (int c = 4; c < 6; c++) begin
      set_multipath_strong(c, 2.0);
      void'(send_frame(c, make_frame(TX_11M, 1'b1, 24), 25 + 19 * (c - 4)));
    end

    note("strong late echoes on channel 3, trained while channels 4 and 5 of its pattern bank decode CCK");
    set_multipath_strong(3, 2.0);
    void'(send_frame(3, make_frame(TX_11M, 1'b1, 24), 25));
    // late enough for the rebuild to meet the CCK reads of channels 4 and 5
    hold_after(3, 1, 950);

    chans = '{1, 2, 3, 4, 5};
    foreach (chans[i]) send_tail(chans[i]);
    wait_traffic_done();
    check_frames();
    check_counters();
    check_trained_taps('{1, 2, 4, 5}, trained, 1);
    if (trained_mask[5:1] != 5'b11001)
      fail($sformatf("channels %b of 5 to 1 trained, expected 11001", trained_mask[5:1]));
    check_trained_taps('{3}, trained);
  endtask

  // 11 Mb/s over the severe ISI channel on one channel of each pattern
  // bank, trained on short preambles that start far enough apart for the
  // trainer to take each in turn. The PSDUs start at offsets 1 to 56 of a
  // half, so that the first codeword ends in the same half as the header.
  // Bank 3 is served by channel 9 here and by channel 10 in the late run.
  task automatic run_isi();
    int isi_chans [5];
    int offsets [5];
    int trained;

    power_on();
    tready_percent = 85;
    smp_rate = OFFER_ALL;
    isi_chans = '{0, 4, 8, 9, 12};
    offsets = '{1, 19, 37, 50, 56};
    note("severe ISI at 11 Mb/s on channels 0, 4, 8, 9 and 12, one in each pattern bank");
    foreach (isi_chans[k]) begin
      plcp_frame f;
      int c;
      c = isi_chans[k];
      set_multipath_severe(c, 2.0);
      f = make_frame(TX_11M, 1'b1, 64);
      void'(send_frame(c, f, idle_for_offset(c, f, offsets[k], 20)));
      send_tail(c);
      if (k > 0) hold_after(c, isi_chans[k - 1], TRAIN_SPACING);
      note($sformatf("channel %0d: %s, PSDU at offset %0d of its half", c, f.describe(), offsets[k]));
    end

    wait_traffic_done();
    check_frames();
    check_counters();
    check_trained_taps('{0, 4, 8, 9, 12}, trained);
  endtask

  // value times j to the power turns
  function automatic void turn(input real re, input real im, input int turns, output real out_re,
                               output real out_im);
    case (turns % 4)
      0: begin
        out_re = re;
        out_im = im;
      end
      1: begin
        out_re = -im;
        out_im = re;
      end
      2: begin
        out_re = -re;
        out_im = -im;
      end
      default: begin
        out_re = im;
        out_im = -re;
      end
    endcase
  endfunction

  // How far a frame's codeword number index (0 for the first) stays ahead of
  // the best other codeword, as a share of its own correlation, after the
  // matched filter and the sum over the chains, without noise. The weight
  // previous_weight scales the ISI that the symbol before leaves on chips 0
  // to 2: 0 when it is cancelled, 2 when the opposite pattern is subtracted.
  // ISI from the next codeword stays.
  function automatic real codeword_margin(chain_channel channel, plcp_frame f, int index, int previous_weight);
    real g_re [2 * N_PATHS - 1];
    real g_im [2 * N_PATHS - 1];
    real y_re [8];
    real y_im [8];
    int chip [8];
    int start;
    int sent;
    real sent_size;
    real best_other;

    // combined response h(n + l) conj(h(n)), lag l at l + N_PATHS - 1
    for (int l = 1 - N_PATHS; l < N_PATHS; l++) begin
      g_re[l + N_PATHS - 1] = 0.0;
      g_im[l + N_PATHS - 1] = 0.0;
      for (int k = 0; k < N_CHAINS; k++) begin
        for (int n = 0; n < N_PATHS; n++) begin
          if (n + l < 0 || n + l >= N_PATHS) continue;
          g_re[l + N_PATHS - 1] += channel.gain_re[k][n + l] * channel.gain_re[k][n] +
                                   channel.gain_im[k][n + l] * channel.gain_im[k][n];
          g_im[l + N_PATHS - 1] += channel.gain_im[k][n + l] * channel.gain_re[k][n] -
                                   channel.gain_re[k][n + l] * channel.gain_im[k][n];
        end
      end
    end

    // the codeword as the correlator sees it
    start = f.psdu_start + 8 * index;
    for (int i = 0; i < 8; i++) begin
      chip[i] = int'(f.chips[start + i]);
      y_re[i] = 0.0;
      y_im[i] = 0.0;
      for (int l = 1 - N_PATHS; l < N_PATHS; l++) begin
        int m;
        real weight;
        real term_re;
        real term_im;
        m = start + i - l;
        if (m < 0 || m >= f.chips.size()) continue;
        weight = (m < start && i < 3) ? real'(previous_weight) : 1.0;
        turn(g_re[l + N_PATHS - 1], g_im[l + N_PATHS - 1], int'(f.chips[m]), term_re, term_im);
        y_re[i] += weight * term_re;
        y_im[i] += weight * term_im;
      end
    end

    // sent codeword phi2 + 4 phi3 + 16 phi4, from its chips 3, 5 and 6
    sent = (chip[6] - chip[7] + 6) % 4 + 4 * ((chip[5] - chip[7] + 4) % 4) + 16 * ((chip[3] - chip[7] + 6) % 4);

    sent_size = 0.0;
    best_other = 0.0;
    for (int codeword = 0; codeword < 64; codeword++) begin
      int p2;
      int p3;
      int p4;
      int quads [8];
      real sum_re;
      real sum_im;
      real size;
      p2 = codeword % 4;
      p3 = codeword / 4 % 4;
      p4 = codeword / 16;
      quads = '{p2 + p3 + p4, p3 + p4, p2 + p4, p4 + 2, p2 + p3, p3, p2 + 2, 0};
      sum_re = 0.0;
      sum_im = 0.0;
      for (int i = 0; i < 8; i++) begin
        real part_re;
        real part_im;
        turn(y_re[i], y_im[i], 4 - quads[i] % 4, part_re, part_im);
        sum_re += part_re;
        sum_im += part_im;
      end
      size = $sqrt(sum_re * sum_re + sum_im * sum_im);
      if (codeword == sent)
        sent_size = size;
      else if (size > best_other)
        best_other = size;
    end
    return (sent_size - best_other) / sent_size;
  endfunction

  // Over the severe channel a few codewords in a hundred come within 5% of
  // another one, because ISI from the next codeword is not cancelled, and
  // noise then decides them. Such losses were seen at margins up to 4%. The
  // late run keeps every codeword at 8% or more, so that it fails for a
  // wrong preset and not for that known limit.
  localparam real LATE_MARGIN = 0.08;

  // A random 11 Mb/s payload for the late run, drawn until every codeword
  // keeps LATE_MARGIN. With flat_end, the last three chips are equal, so
  // the last codeword has phi2 = 180 and phi3 = 0 degrees and leaves the
  // ISI of codeword 2. With sensitive, the first codeword is lost by 10% if
  // the header's ISI is doubled.
  function automatic plcp_frame make_late_frame(int chan, int bytes, bit flat_end, bit sensitive);
    plcp_frame f;
    f = make_frame(TX_11M, 1'b1, bytes);
    for (int draw = 0; draw < 2000; draw++) begin
      bit good;
      int last;
      foreach (f.psdu[i]) f.psdu[i] = byte'($urandom);
      f.build();
      last = f.chips.size() - 1;
      good = !flat_end || (f.chips[last] == f.chips[last - 1] && f.chips[last] == f.chips[last - 2]);
      if (good && sensitive) good = codeword_margin(streams[chan].channel, f, 0, 2) < -0.1;
      for (int index = 0; good && index < bytes; index++)
        good = codeword_margin(streams[chan].channel, f, index, 0) >= LATE_MARGIN;
      if (good) return f;
    end
    fail($sformatf("channel %0d: no payload found for %s", chan, f.describe()));
    return f;
  endfunction

  // The same channels, each with a second frame whose PSDU starts at offset
  // 0 or 57 to 63 of a half. Its first codeword then ends in the next half,
  // where the engine presets the correlator from the channel context, not
  // from the header's answer. The first frame ends in a codeword of the
  // class of codeword 2, so a context that still held it at the Barker
  // quadrant would subtract the header's ISI with the wrong sign, doubling
  // it. The second frame's first codeword is one that is then lost.
  task automatic run_isi_late();
    int isi_chans [5];
    int fitting [5];
    int offsets [5];
    int trained;

    power_on();
    tready_percent = 85;
    smp_rate = OFFER_ALL;
    isi_chans = '{0, 4, 8, 10, 12};
    fitting = '{1, 19, 37, 50, 56};
    offsets = '{0, 57, 60, 62, 63};
    note("severe ISI at 11 Mb/s on channels 0, 4, 8, 10 and 12, second PSDUs late in their half");
    foreach (isi_chans[k]) begin
      plcp_frame f;
      int c;
      c = isi_chans[k];
      set_multipath_severe(c, 2.0);

      f = make_late_frame(c, 8, 1'b1, 1'b0);
      void'(send_frame(c, f, idle_for_offset(c, f, fitting[k], 20)));
      send_tail(c);
      note($sformatf("channel %0d: %s, PSDU at offset %0d of its half", c, f.describe(), fitting[k]));

      f = make_late_frame(c, 16, 1'b0, 1'b1);
      void'(send_frame(c, f, idle_for_offset(c, f, offsets[k], 20)));
      send_tail(c);
      note($sformatf("channel %0d: %s, PSDU at offset %0d of its half", c, f.describe(), offsets[k]));

      if (k > 0) hold_after(c, isi_chans[k - 1], TRAIN_SPACING);
    end

    wait_traffic_done();
    check_frames();
    check_counters();
    check_trained_taps('{0, 4, 8, 10, 12}, trained);
  endtask

  // Random 11 Mb/s payloads over the severe ISI channel. Each payload is
  // sent twice on its channel, once with its PSDU at offset 0 or 57 to 63 of
  // a half and once at a random offset from 1 to 56 as a control. The
  // channels start TRAIN_SPACING beats apart and every frame gets a slot of
  // LATE_SLOT chips, so that each preamble finds the trainer free. The run
  // counts the frames of each kind that lose a codeword.
  // Payloads are not screened against LATE_MARGIN, so a codeword within a
  // few percent of another can be lost to noise at any offset. Seeds 12 and
  // 23 lose one late frame each that way.
  localparam int LATE_SLOT = 1400;

  task automatic run_isi_late_random();
    int isi_chans [4];
    int late_offsets [8];
    rx_expect late_frames [$];
    rx_expect fitting_frames [$];
    int late_lost;
    int fitting_lost;

    power_on();
    tready_percent = 85;
    smp_rate = OFFER_ALL;
    isi_chans = '{0, 4, 8, 12};
    late_offsets = '{0, 57, 58, 59, 60, 61, 62, 63};
    note("severe ISI at 11 Mb/s on channels 0, 4, 8 and 12, random payloads late in their half and fitting");
    foreach (isi_chans[k]) begin
      int c;
      c = isi_chans[k];
      set_multipath_severe(c, 2.0);
      for (int slot = 0; slot < 4; slot++) begin
        plcp_frame f;
        rx_expect e;
        int offset;
        int pair;
        bit late;
        pair = 2 * k + slot / 2;
        late = slot % 2 == 0;
        if (late) begin
          f = make_frame(TX_11M, 1'b1, 16);
          foreach (f.psdu[i]) f.psdu[i] = byte'($urandom);
          offset = late_offsets[pair];
        end else begin
          plcp_frame first;
          first = late_frames[late_frames.size() - 1].frame;
          f = make_frame(TX_11M, 1'b1, 16);
          f.psdu = first.psdu;
          offset = $urandom_range(1, 56);
        end
        if (streams[c].chips_planned < slot * LATE_SLOT)
          send_idle(c, int'(longint'(slot * LATE_SLOT) - streams[c].chips_planned));
        e = send_frame(c, f, idle_for_offset(c, f, offset, 20));
        if (late) late_frames.push_back(e);
        else fitting_frames.push_back(e);
        send_tail(c);
        note($sformatf("channel %0d: %s, PSDU at offset %0d of its half", c, f.describe(), offset));
      end
      if (k > 0) hold_after(c, isi_chans[k - 1], TRAIN_SPACING);
    end

    wait_traffic_done();
    check_frames();
    check_counters();

    late_lost = 0;
    fitting_lost = 0;
    foreach (late_frames[i])
      if (late_frames[i].corrupt || !late_frames[i].finished) late_lost++;
    foreach (fitting_frames[i])
      if (fitting_frames[i].corrupt || !fitting_frames[i].finished) fitting_lost++;
    $display("FIGURE late_frames_lost %0d of %0d", late_lost, late_frames.size());
    $display("FIGURE fitting_frames_lost %0d of %0d", fitting_lost, fitting_frames.size());
  endtask

  // 5.5 Mb/s with noise of sigma 16 on an amplitude of 40 per chain, about
  // 5 dB per chain. From sigma 18 on, the reference model itself loses a
  // byte now and then, and a design that rounds differently loses other
  // ones, so the run stays below that. The trained channels start one after
  // another, so that each is trained on its short preamble, and have their
  // PSDU start at offsets 0, 5, 37 and 63 within a half.
  task automatic run_noise55();
    plcp_frame f;
    int offsets [4];

    offsets = '{0, 5, 37, 63};
    power_on();
    tready_percent = 80;
    smp_rate = OFFER_ALL;
    reg_write(REG_TRAIN_EN, 32'h1FFF & ~32'h30);
    note("5.5 Mb/s, sigma 16 on an amplitude of 40 per chain; channels 0 to 3 trained, 4 and 5 on default taps");
    for (int c = 0; c < 6; c++) begin
      if (c < 4)
        set_channel(c, AMPLITUDE, 16.0, 10.0 * c, 70.0, 160.0 + 5.0 * c, 250.0);
      else
        set_channel(c, AMPLITUDE, 16.0, 30.0 * c, 30.0 * c, 30.0 * c, 30.0 * c);
      f = make_frame(TX_5M5, 1'b1, 24);
      if (c < 4) begin
        void'(send_frame(c, f, idle_for_offset(c, f, offsets[c], 20 + 11 * c), 1'b0));
        note($sformatf("channel %0d: %s, PSDU at offset %0d of its half", c, f.describe(), offsets[c]));
      end else begin
        void'(send_frame(c, f, 20 + 11 * c, 1'b0));
      end
      send_idle(c, 40, 1'b1);
      send_tail(c, 1'b0);
      if (c > 0 && c < 4) hold_after(c, c - 1, TRAIN_SPACING);
    end
    wait_traffic_done();
    check_frames();
    check_counters();
  endtask

  // A tap read whose handshake comes two edges after the first edge here,
  // and cfg_rst_n asserted just after edge offset, so that the reset lands
  // from before the handshake to while the core works on the read. A
  // response that comes before the reset is taken, and none may follow it.
  task automatic tap_read_cut_by_cfg_reset(input int chan, input int offset);
    @(posedge cfg_clk);
    s_axil_bready = 1'b1;
    fork
      begin
        @(posedge cfg_clk);
        #(DRIVE_DELAY);
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = REG_TAP_CMD;
        s_axil_wvalid = 1'b1;
        s_axil_wdata = 32'(OP_READ) | (32'(chan) << 8);
        s_axil_wstrb = 4'hF;
        do @(posedge cfg_clk); while (!(s_axil_awready && s_axil_wready));
        #(DRIVE_DELAY);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      begin
        repeat (offset) @(posedge cfg_clk);
        #(0.37);
        cfg_rst_n = 1'b0;
        #(40.0);
        cfg_rst_n = 1'b1;
      end
    join
    repeat (RST_OPEN_EDGES + 1) @(posedge cfg_clk);
    #(DRIVE_DELAY);
    s_axil_bready = 1'b0;
    reg_expect(REG_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h0);
  endtask

  // one unit tap at the peak lag, as the sweep writes it
  function automatic bit [255:0] default_taps();
    bit [255:0] word;
    word = '0;
    word[32 * PEAK_LAG +: 16] = 16'd16384;
    return word;
  endfunction

  // Each reset alone in mid-traffic, and an access in the first cycle after
  // it ends.
  task automatic run_resets();
    rx_expect round [$];
    bit [255:0] word;
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] write_resp;

    power_on();
    tready_percent = 85;
    smp_rate = OFFER_ALL;
    for (int c = 0; c < 2; c++) set_channel(c, AMPLITUDE, SIGMA, 40.0 * c, 0.0, 90.0, 180.0);
    reg_write(REG_IRQ_ENABLE, 32'h1F);

    // core reset
    note("core reset alone, in the PSDU of two frames");
    for (int c = 0; c < 2; c++) begin
      rx_expect e;
      e = send_frame(c, make_frame(c == 1 ? TX_2M : TX_11M, 1'b1, c == 1 ? 8 : 24), 30 + 21 * c);
      e.required = 0;
      e.may_abandon = 1;
      round.push_back(e);
    end
    wait_words(round[0], 3);
    // raw resets change 370 ps after an edge, clear of every clock's edges
    #(0.37);
    core_rst_n = 1'b0;
    repeat (12) @(posedge cfg_clk);
    abandon_open_frames();
    reg_expect(REG_STATUS, 0, RESP_SLVERR);
    reg_expect(REG_IRQ_ENABLE, 32'h1F);
    reg_write(REG_TAP_CMD, 32'(OP_READ), RESP_SLVERR);
    #(30.0);
    core_rst_n = 1'b1;
    for (int c = 0; c < 2; c++) streams[c].cut_current();
    // read at once, while the core may still be in reset or sweeping
    @(posedge cfg_clk);
    axil_read(REG_STATUS, data, resp);
    if (!(resp === RESP_SLVERR || (resp === RESP_OKAY && data[0] == 1'b0)))
      fail($sformatf("STATUS read just after a core reset answered %b with %h", resp, data));
    wait_core_ready();
    reg_expect(REG_IRQ_ENABLE, 32'h1F);
    reg_expect(REG_CHAN_EN, 32'h1FFF);
    round.delete();
    for (int c = 0; c < 2; c++) begin
      round.push_back(send_frame(c, make_frame(c == 1 ? TX_2M : TX_11M, 1'b1, c == 1 ? 8 : 24), 40 + 13 * c));
      send_idle(c, TAIL_CHIPS);
    end

    // cfg reset: the first frames after the core reset must go on untouched
    wait_words(round[0], 2);
    note("cfg reset alone, in the PSDU of two frames that must arrive whole");
    #(0.37);
    cfg_rst_n = 1'b0;
    for (int c = 0; c < N_CHAN; c++) begin
      books[c].ok_count = 0;
      books[c].drop_count = 0;
      hdr_fail_expected[c] = 0;
    end
    // A read and a write offered once the port has closed wait through the
    // reset and are the accesses of the first cycle after it.
    repeat (RST_CLOSE_EDGES) @(posedge cfg_clk);
    fork
      axil_read(REG_CTRL, data, resp);
      axil_write(REG_IRQ_ENABLE, 32'h3, 4'hF, write_resp, 0);
      begin
        #(40.0);
        cfg_rst_n = 1'b1;
      end
    join
    if (resp !== RESP_OKAY || data !== 32'h1) fail($sformatf("CTRL read across a cfg reset gave %b %h", resp, data));
    if (write_resp !== RESP_OKAY) fail("write held across a cfg reset was refused");
    reg_expect(REG_IRQ_ENABLE, 32'h3);
    reg_expect(REG_DETECT, DETECT_DEFAULT);
    reg_expect(REG_TAP_DATA, 32'h0);
    for (int c = 0; c < N_CHAN; c++) reg_expect(REG_FRAMES_OK + 16'(16 * c), books[c].ok_count, RESP_OKAY, 32'hFFFF);
    foreach (round[i]) wait_words(round[i], (round[i].size() + 3) / 4);

    // No frame is in flight here, so the counters that these resets clear
    // stay in step with the books.
    note("cfg resets from two edges before to five edges after the handshake of a tap read of channel 9");
    for (int offset = 0; offset < 8; offset++) tap_read_cut_by_cfg_reset(9, offset);
    for (int c = 0; c < N_CHAN; c++) begin
      books[c].ok_count = 0;
      books[c].drop_count = 0;
    end
    tap_read_word(9, 0, word);
    if (word !== default_taps())
      fail($sformatf("channel 9 chain 0 taps read %h after the cut tap commands", word));
    reg_expect(REG_IRQ_STATUS, 32'h10, RESP_OKAY, 32'h10);

    // chip reset
    round.delete();
    for (int c = 0; c < 2; c++) begin
      rx_expect e;
      e = send_frame(c, make_frame(c == 1 ? TX_2M : TX_11M, 1'b1, c == 1 ? 8 : 24), 50 + 9 * c);
      e.required = 0;
      e.may_drop = 1;
      round.push_back(e);
    end
    wait_words(round[0], 3);
    note("chip reset alone, in the PSDU of two frames");
    #(0.37);
    chip_rst_n = 1'b0;
    #(40.0);
    chip_rst_n = 1'b1;
    for (int c = 0; c < 2; c++) streams[c].cut_current();
    // the beat held on smp_valid is the first-cycle access
    for (int c = 0; c < 2; c++) begin
      void'(send_frame(c, make_frame(c == 1 ? TX_2M : TX_11M, 1'b1, c == 1 ? 4 : 12), 100 + 7 * c));
      send_idle(c, TAIL_CHIPS);
    end
    wait_traffic_done();
    foreach (round[i])
      if (round[i].started && !round[i].finished)
        fail($sformatf("channel %0d: %s was left open by the chip reset", round[i].chan, round[i].frame.describe()));
    check_frames();
    check_counters(0);
  endtask

  // MAC back-pressure long enough for the drop rule.
  task automatic run_backpressure();
    rx_expect stalled [$];
    rx_expect later [$];
    plcp_frame f;
    int offsets [4];
    int idles [4];
    int stall_chans [4];
    int late_chans [2];
    int trained;
    int early;

    power_on();
    tready_percent = 100;
    smp_rate = OFFER_ALL;
    for (int c = 0; c < 6; c++) set_channel(c, AMPLITUDE, SIGMA, 0.0, 120.0, 240.0, 33.0 * c);

    // Four frames of ten words fill the stream FIFO while tready is low,
    // which has room for about five words of each. The frames after them
    // start their preambles during the stall, and their PSDUs at offsets 0,
    // 5, 37 and 63 within a half.
    // The idle chips set exact trainer deadlines. Channel 2 is detected at
    // chip 132 and channel 5 at chip 134, so when channel 3's training ends
    // channel 2 reaches its start search one chip too late and goes back to
    // the queue, and channel 5, the next in line, is taken at once.
    offsets = '{0, 5, 37, 63};
    idles = '{20, 30, 39, 47};
    stall_chans = '{0, 5, 2, 3};
    late_chans = '{4, 1};
    foreach (stall_chans[i]) begin
      rx_expect e;
      int c;
      c = stall_chans[i];
      e = send_frame(c, make_frame(TX_11M, 1'b1, 40), idles[i]);
      e.required = 0;
      e.may_drop = 1;
      stalled.push_back(e);
      f = make_frame(TX_11M, 1'b1, 12);
      later.push_back(send_frame(c, f, idle_for_offset(c, f, offsets[i], 40)));
      send_tail(c);
    end
    // these start their PSDU after the stall, at 2 Mb/s at offset 37
    foreach (late_chans[i]) begin
      int c;
      c = late_chans[i];
      f = make_frame(c == 4 ? TX_11M : TX_2M, 1'b1, c == 4 ? 16 : 8);
      later.push_back(send_frame(c, f, c == 4 ? 40 : idle_for_offset(c, f, 37, 40), c == 4));
      send_tail(c);
      hold_after(c, 0, stalled[0].frame.psdu_start);
    end

    // Channel 2 stops at the last chip of its 16 symbols and channel 5 one
    // chip short of its own, until channel 3 has sent 100 chips past its
    // switch at chip 316. The trainer then takes channel 2 exactly at its
    // deadline, however the beats fall against the core clock. Channel 5
    // waits 16 more beats of channel 2, so that it is taken before its next
    // beat. Channels 2 and 5 then lag the others by about 100 chips, and
    // their second preambles queue behind channel 3's with four symbols or
    // more to spare.
    beat_limit[2] = 132 + 11 * 15 + 1;
    beat_limit[5] = 134 + 11 * 15;
    wait (beats_offered[3] >= 316 + 100);
    beat_limit[2] = -1;
    wait (beats_offered[2] >= 132 + 11 * 15 + 16);
    beat_limit[5] = -1;

    // hold tready low from the first PSDU chip until every word is due
    wait_chips(stalled[0].item, stalled[0].frame.psdu_start);
    note("tready held low while four 11 Mb/s frames run");
    tready_hold_low = 1;
    check_trained_taps('{5}, early, 1);
    if (early != 1) fail("channel 5 was not trained on its first preamble");
    foreach (stalled[i]) wait_chips(stalled[i].item, stalled[i].frame.psdu_start + 10 * 32 + 200);
    tready_hold_low = 0;
    note("tready released");
    wait_traffic_done();
    foreach (stalled[i]) require_dropped(stalled[i]);
    check_frames();

    // Channel 5 was checked on the taps of its first preamble. Channel 2's
    // come from its second.
    check_trained_taps('{0, 1, 2, 3, 4}, trained, 1);
    if (trained != 5)
      fail($sformatf("channels %b of 5 to 0 trained, expected 111111", trained_mask[5:0]));

    run_overrun();
    check_frames();
    check_counters(1, 1);
  endtask

  // the first count from the given one on at which the next beat fills a half
  function automatic int before_half_end(int count);
    return count + (127 - count % 64) % 64;
  endfunction

  // A source that feeds one channel far faster than the others. Every
  // channel is held one beat short of a full half, channel 12 inside the
  // PSDU of a frame. Channels 0 to 11 then get their last beat, so twelve
  // blocks wait ahead of channel 12, which the engine serves last and which
  // is fed alone meanwhile until it fills two more halves.
  task automatic run_overrun();
    rx_expect victim;
    logic [31:0] status;
    int solo;

    note("channel 12 fed alone behind twelve waiting blocks, until it overruns in its PSDU");
    set_channel(12, AMPLITUDE, SIGMA, 0.0, 120.0, 240.0, 300.0);
    for (int c = 0; c < N_CHAN; c++) streams[c].keep_alive = 1;
    victim = send_frame(12, make_frame(TX_11M, 1'b1, 48), 20);
    victim.required = 0;
    victim.may_drop = 1;
    for (int c = 0; c < N_CHAN - 1; c++) beat_limit[c] = before_half_end(beats_offered[c]);
    beat_limit[12] = before_half_end(beats_offered[12] + 20 + victim.frame.psdu_start + 128);
    for (int c = 0; c < N_CHAN; c++) wait (beats_offered[c] >= beat_limit[c]);
    repeat (300) @(posedge core_clk);
    if (victim.words == 0) fail("channel 12 sent no word before its overrun");

    solo = 3 * 64;
    for (int c = 0; c < N_CHAN - 1; c++) beat_limit[c]++;
    beat_limit[12] += solo;
    wait (beats_offered[12] >= beat_limit[12]);
    repeat (1000) @(posedge core_clk);
    for (int c = 0; c < N_CHAN; c++) begin
      beat_limit[c] = -1;
      streams[c].keep_alive = 0;
    end
    send_idle(12, TAIL_CHIPS);
    wait_traffic_done();

    // a frame cut by an overrun counts as an overrun and not as a drop
    if (!victim.dropped)
      fail($sformatf("channel 12: %s was not cut with tuser by the overrun", victim.frame.describe()));
    else
      books[12].drop_count--;
    overrun_least[12] = 1;
    overrun_most[12] = solo / 128;
    reg_read(REG_IRQ_STATUS, status);
    if (status[IRQ_OVERRUN] !== 1'b1) fail($sformatf("IRQ_STATUS %h after an overrun", status));
  endtask

  // A header CRC failure after a long preamble and a missing SFD, each
  // followed by a good frame, and a PBCC header at 11 Mb/s followed by the
  // same header without PBCC. The workload run has the other header
  // failures. Then frames that follow a preamble cut after detection, and
  // two frames a SIFS apart, on channels that lock on a stale or wrong grid
  // unless the engine checks the grid before the SFD.
  localparam int PBCC_START = 2500;

  task automatic run_hdrfail();
    plcp_frame f;
    rx_expect late;
    rx_expect pbcc;
    rx_expect clean;
    logic [31:0] status;

    power_on();
    tready_percent = 75;
    smp_rate = OFFER_ALL;
    set_channel(0, AMPLITUDE, SIGMA, 0.0, 0.0, 90.0, 270.0);
    set_channel(4, AMPLITUDE, SIGMA, 0.0, 120.0, 240.0, 300.0);
    set_channel(8, AMPLITUDE, SIGMA, 0.0, 45.0, 90.0, 270.0);

    // A failed frame's Barker PSDU can be found again by the search, which
    // then holds the channel for up to 256 symbols, so this one is short.
    f = make_frame(TX_2M, 1'b0, 1);
    f.crc_error = 1;
    void'(send_frame(0, f, 30));
    // The good frame is joined at SYNC symbol 106, so that the channel is
    // trained late and switches in the SFD. Channel 0 has sent more than
    // 2,048 chips by then, so the switch chip uses the upper index bits.
    note("bad header: CRC of a long preamble on channel 0, then a good frame at 1 Mb/s that switches in its SFD");
    f = make_frame(TX_1M, 1'b0, 3);
    f.sync_missed = 106;
    late = send_frame(0, f, idle_for_offset(0, f, 0, 40));
    send_tail(0);

    // Channel 4 starts only after channel 0 has switched, near its chip
    // 2,480. Lane time taken by its samples before that shifts channel 0's
    // training, and the switch then comes one symbol earlier, where a
    // switch made too early loses no frame. The PBCC header ends while
    // channel 8 receives its good preamble.
    note("channel 4: a PBCC header at 11 Mb/s, then the same header without PBCC");
    hold_after(4, 0, PBCC_START);
    f = make_frame(TX_11M, 1'b1, 2);
    f.pbcc = 1;
    pbcc = send_frame(4, f, 20);
    clean = send_frame(4, make_frame(TX_11M, 1'b1, 2), 40);
    send_tail(4);

    // The SFD search gives up 256 symbols after lock, about 2,950 chips
    // into this frame, which still sends Barker symbols on the locked grid
    // then, and neither a frame nor an event may come of it. The search can
    // lock again on the last PSDU symbols, and the grid check releases that
    // lock at most two halves after they end, before the good frame.
    f = make_frame(TX_1M, 1'b0, 12);
    f.sfd_error = 1;
    void'(send_frame(8, f, 20));
    note("channel 8: a long preamble whose SFD never matches, then a good frame after the search gives up");
    f = make_frame(TX_2M, 1'b1, 3);
    f.pbcc = 1;
    void'(send_frame(8, f, idle_for_offset(8, f, 63, 300)));
    note("channel 8: the good frame is at 2 Mb/s with SERVICE bit 3 set and its PSDU at offset 63 of its half");
    send_tail(8);

    // Channel 0's header failure is cleared from IRQ_STATUS before the PBCC
    // header, so that only channel 4 can set the bit again.
    fork
      wait_traffic_done();
      begin
        wait_chips(late.item, 200);
        reg_expect(REG_IRQ_STATUS, 32'(1 << IRQ_HDR_FAIL), RESP_OKAY, 32'(1 << IRQ_HDR_FAIL));
        reg_write(REG_IRQ_STATUS, 32'(1 << IRQ_HDR_FAIL));
        reg_expect(REG_IRQ_STATUS, 32'h0, RESP_OKAY, 32'(1 << IRQ_HDR_FAIL));
        if (pbcc.item.sent >= pbcc.frame.psdu_start)
          fail("channel 4: the PBCC header was sent before IRQ_STATUS was cleared");

        // the half that ends the PBCC header has been decided
        wait_chips(clean.item, TAIL_CHIPS);
        repeat (200) @(posedge core_clk);
        reg_expect(REG_IRQ_STATUS, 32'(1 << IRQ_HDR_FAIL), RESP_OKAY, 32'(1 << IRQ_HDR_FAIL));
        reg_expect(REG_HDR_FAIL + 16'(16 * 4), 32'h1);
        if (clean.started) fail("channel 4: a word of the PBCC frame reached the stream");
      end
    join
    check_frames();
    check_counters(1, 1);

    reg_read(REG_IRQ_STATUS, status);
    if (status[IRQ_FRAME_OK] !== 1'b1 || status[IRQ_HDR_FAIL] !== 1'b1 || status[IRQ_DROP] !== 1'b0)
      fail($sformatf("IRQ_STATUS %h after good and bad headers", status));
    check_irq();

    // Channels 1, 2, 3, 5, 6 and 11 have sent nothing so far, so their chip
    // indices still start at 0.
    send_cut_preambles();
    send_sifs_pair();
    send_frame_after_short_cut();
    wait_traffic_done();
    check_frames();
    check_counters(1, 1);
  endtask

  // Idle chips before a long preamble so that its first combined chip opens
  // a half. The search then detects it at the end of its second half.
  function automatic int idle_to_half(int chan, int least);
    longint first;
    first = streams[chan].chips_planned + least + PEAK_LAG + streams[chan].channel.strongest_delay();
    return least + int'((64 - first % 64) % 64);
  endfunction

  // A long preamble that stops a given number of chips after the block
  // that detects it, zero samples, then a short 11 Mb/s frame whose symbols
  // start a few chips off the preamble's. Where the cut comes late, the
  // trainer has already started on symbols that run across it. One round
  // on each of four channels, each channel held until the one before has
  // sent 200 chips more so that the trainer can take it.
  task automatic send_cut_preambles();
    int chans [4];
    int cuts [4];
    int gaps [4];
    int shifts [4];
    plcp_frame f;
    int preamble;
    int idle;
    int c;

    chans = '{1, 2, 3, 5};
    cuts = '{0, 40, 90, 120};
    gaps = '{200, 300, 250, 200};
    shifts = '{3, 1, 2, 6};
    note("channels 1, 2, 3 and 5: long preambles cut 0 to 120 chips after detection, then 11 Mb/s frames 1 to 6 chips off their grid");
    foreach (chans[k]) begin
      c = chans[k];
      set_channel(c, AMPLITUDE, 0.0, 0.0, 0.0, 0.0, 0.0);
      f = make_frame(TX_1M, 1'b0, 1);
      f.build();
      preamble = 128 + cuts[k];
      while (f.chips.size() > preamble) void'(f.chips.pop_back());
      void'(streams[c].add(null, idle_to_half(c, 40), 1'b0));
      void'(streams[c].add(f, 0, 1'b1));
      idle = gaps[k] + ((shifts[k] - preamble - gaps[k]) % 11 + 11) % 11;
      void'(send_frame(c, make_frame(TX_11M, 1'b1, 30), idle, 1'b0));
      send_tail(c, 1'b0);
      if (k > 0) hold_after(c, chans[k - 1], TRAIN_SPACING);
    end
  endtask

  // A long preamble cut 42 chips after its lock, 29 chips of silence, then
  // a short 11 Mb/s frame whose symbols start one chip early on the
  // preamble's grid. The trainer is free and takes the channel at once, so
  // its six symbols run from the preamble across the cut into the new
  // frame, and taps trained on them put the frame's peak on the old grid.
  // The grid check must release the channel before the switch takes hold,
  // so that the frame is found again on its own grid and comes out whole.
  task automatic send_frame_after_short_cut();
    plcp_frame f;
    rx_expect after_cut;

    note("channel 6: a long preamble cut 42 chips after its lock, then an 11 Mb/s frame 29 chips later, one chip early on its grid");
    set_channel(6, AMPLITUDE, 0.0, 163.0, 202.0, 333.0, 168.0);
    f = make_frame(TX_2M, 1'b0, 1);
    f.build();
    while (f.chips.size() > 179) void'(f.chips.pop_back());

    // detected at the end of half 5, on chain 1
    void'(streams[6].add(null, 256, 1'b0));
    void'(streams[6].add(f, 0, 1'b1));

    // Fixed bytes, because some random PSDUs still decode right on the old
    // grid.
    f = make_frame(TX_11M, 1'b1, 30);
    foreach (f.psdu[i]) f.psdu[i] = 8'(i);
    after_cut = send_frame(6, f, 29, 1'b0);
    send_tail(6, 1'b0);

    // start once channel 5 has sent all its chips
    hold_after(6, 5, int'(streams[5].chips_planned) - beats_offered[5]);
  endtask

  // The layout of two frames 121 chips apart, on a channel without
  // training, in which the search locked the second frame on a wrong grid.
  // The last half before it holds only the first frame's last chips, and
  // the next one only the first 9 combined chips of the second frame,
  // whose partial windows at even shifts all give the Barker sidelobe. Both
  // halves pass the detection test on offset 0, while the frame's symbols
  // start at 6 modulo 11.
  task automatic send_sifs_pair();
    plcp_frame first;
    reg_write(REG_TRAIN_EN, 32'h1FFF & ~32'(1 << 11));
    set_channel(11, AMPLITUDE, 0.0, 0.0, 0.0, 0.0, 0.0);
    first = make_frame(TX_11M, 1'b1, 3);
    first.psdu = '{8'h01, 8'h00, 8'h00};
    note("channel 11: frames of 3 and 1 bytes at 11 Mb/s, 121 chips apart");
    void'(send_frame(11, first, 65, 1'b0));
    void'(send_frame(11, make_frame(TX_11M, 1'b1, 1), 121, 1'b0));
    send_tail(11, 1'b0);
  endtask

  // Firmware taps: writes, commits, reads, refused commands, training off.
  task automatic run_fwtaps();
    bit [255:0] word;
    bit [255:0] unit;
    bit [255:0] flipped;
    logic [31:0] status;
    rx_expect e;
    plcp_frame f;

    unit = '0;
    unit[32 * PEAK_LAG +: 16] = 16'd16384;
    flipped = '0;
    flipped[32 * PEAK_LAG +: 16] = 16'hC000;

    // staging word and training bits set while the core is still in reset
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    chip_rst_n = 1'b0;
    #(120.0);
    cfg_rst_n = 1'b1;
    chip_rst_n = 1'b1;
    reg_write(REG_TRAIN_EN, 32'h1FFF & ~32'h1C);
    for (int i = 0; i < 8; i++) reg_write(REG_TAP_DATA + 16'(4 * i), unit[32 * i +: 32]);
    #(0.37);
    core_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    note("tap write to channel 2 chain 0 issued during the reset sweep, STATUS read while it waits");
    fork
      reg_write(REG_TAP_CMD, 32'(OP_WRITE) | (32'd0 << 4) | (32'd2 << 8));
      begin
        repeat (16) @(posedge cfg_clk);
        reg_expect(REG_STATUS, 32'h2);
      end
    join
    reg_expect(REG_STATUS, 32'h0, RESP_OKAY, 32'h2);
    wait_core_ready();
    tready_percent = 90;
    smp_rate = OFFER_ALL;

    set_channel(0, AMPLITUDE, SIGMA, 0.0, 90.0, 180.0, 270.0);
    set_channel(1, AMPLITUDE, SIGMA, 10.0, 190.0, 10.0, 190.0);
    set_channel(2, AMPLITUDE, SIGMA, 0.0, 180.0, 0.0, 180.0);
    set_multipath_mild(3, SIGMA);
    set_channel(4, AMPLITUDE, SIGMA, 60.0, 60.0, 60.0, 60.0);
    // Channel 0 runs on, so that samples flow through every tap command.
    streams[0].keep_alive = 1;
    samples_flowing = 1;
    tap_read_word(5, 0, word);
    if (word !== unit) fail($sformatf("default tap word of channel 5 reads %h", word));

    note("channel 4: training off, default taps, equal chain phases");
    void'(send_frame(4, make_frame(TX_11M, 1'b1, 8), 20));
    send_tail(4);
    note("channel 2: training off, chains at 0, 180, 0, 180 degrees cancel on default taps");
    e = send_frame(2, make_frame(TX_11M, 1'b1, 8), 20);
    e.required = 0;
    send_tail(2);
    void'(send_frame(0, make_frame(TX_11M, 1'b1, 8), 40));
    f = make_frame(TX_2M, 1'b1, 4);
    void'(send_frame(1, f, idle_for_offset(1, f, 5, 40)));
    send_tail(1);
    wait_chips(e.item, e.frame.chips.size());
    repeat (3000) @(posedge core_clk);
    if (e.started) fail("channel 2 decoded a frame through cancelling default taps");

    note("channel 2 taps completed and committed while channel 0 runs on its trained taps");
    tap_command(OP_WRITE, 3, 0, streams[3].channel.matched_word(0, PEAK_LAG), RESP_SLVERR);
    tap_command(OP_WRITE, 2, 1, flipped, RESP_OKAY);
    tap_command(OP_WRITE, 2, 2, unit, RESP_OKAY);
    tap_command(OP_WRITE, 2, 3, unit, RESP_OKAY);
    tap_command(OP_WRITE, 2, 3, flipped, RESP_OKAY);
    tap_command(OP_COMMIT, 2, 0, '0, RESP_OKAY);
    tap_read_word(2, 0, word);
    if (word !== unit) fail($sformatf("channel 2 chain 0 taps read back %h, the sweep-time write was lost", word));
    tap_read_word(2, 1, word);
    if (word !== flipped) fail($sformatf("channel 2 chain 1 taps read back %h", word));
    tap_read_word(2, 3, word);
    if (word !== flipped) fail($sformatf("channel 2 chain 3 taps read back %h, not the later write", word));

    note("refused: a commit with no pending set, a commit of an incomplete set, which discards it");
    tap_command(OP_COMMIT, 4, 0, '0, RESP_SLVERR);
    tap_command(OP_WRITE, 3, 0, streams[3].channel.matched_word(0, PEAK_LAG), RESP_OKAY);
    tap_command(OP_WRITE, 3, 1, streams[3].channel.matched_word(1, PEAK_LAG), RESP_OKAY);
    tap_command(OP_COMMIT, 3, 0, '0, RESP_SLVERR);
    tap_command(OP_WRITE, 3, 2, streams[3].channel.matched_word(2, PEAK_LAG), RESP_OKAY);
    tap_command(OP_WRITE, 3, 3, streams[3].channel.matched_word(3, PEAK_LAG), RESP_OKAY);
    tap_command(OP_COMMIT, 3, 0, '0, RESP_SLVERR);
    for (int k = 0; k < 4; k++) tap_command(OP_WRITE, 3, k, streams[3].channel.matched_word(k, PEAK_LAG), RESP_OKAY);
    tap_command(OP_COMMIT, 3, 0, '0, RESP_OKAY);
    for (int k = 0; k < 4; k++) begin
      tap_read_word(3, k, word);
      if (word !== streams[3].channel.matched_word(k, PEAK_LAG))
        fail($sformatf("channel 3 chain %0d taps read back %h", k, word));
    end
    reg_read(REG_IRQ_STATUS, status);
    if (status[IRQ_TAP_DONE] !== 1'b1) fail("IRQ_STATUS shows no finished tap command");
    note("firmware taps committed on channels 2 (sign flips) and 3 (matched to its multipath)");

    void'(send_frame(2, make_frame(TX_11M, 1'b1, 12), 30));
    void'(send_frame(3, make_frame(TX_11M, 1'b1, 16), 30));
    f = make_frame(TX_1M, 1'b0, 2);
    f.sync_missed = 88;
    void'(send_frame(3, f, 40));
    void'(send_frame(0, make_frame(TX_5M5, 1'b1, 8), 30));

    // A commit waits a cycle when a job starts in its cycle, which happens
    // often at this load, so some of these commits meet one.
    note("channel 9: 16 sets written and committed one after another while the lanes are busy");
    for (int i = 0; i < 7; i++) reg_write(REG_TAP_DATA + 16'(4 * i), unit[32 * i +: 32]);
    for (int n = 1; n <= 16; n++) begin
      logic [31:0] value;
      reg_write(REG_TAP_DATA + 16'h1C, 32'(n));
      for (int k = 0; k < 4; k++) reg_write(REG_TAP_CMD, 32'(OP_WRITE) | (32'(k) << 4) | (32'd9 << 8));
      reg_write(REG_TAP_CMD, 32'(OP_COMMIT) | (32'd9 << 8));
      reg_write(REG_TAP_DATA + 16'h1C, 32'h0);
      reg_write(REG_TAP_CMD, 32'(OP_READ) | (32'd9 << 8));
      reg_read(REG_TAP_DATA + 16'h1C, value);
      if (value !== 32'(n)) fail($sformatf("channel 9 chain 0 tap 7 reads %h after commit %0d", value, n));
    end
    tap_read_word(4, 0, word);
    if (word !== unit) fail($sformatf("channel 4 chain 0 reads %h after the commits of channel 9", word));

    streams[0].keep_alive = 0;
    for (int c = 0; c < 4; c++) if (c != 1) send_tail(c);
    samples_flowing = 0;
    wait_traffic_done();
    check_frames();
    check_counters();
    check_irq();
  endtask

  // Read a counter and clear it on one edge, so that a frame's event reaches
  // the register file in the cycle after. The event is sampled on the first
  // cfg_clk edge two or more core edges after the frame's last word, and irq
  // (frame ok alone enabled) rises three edges after an access that it met.
  task automatic read_clear_at_event(input int chan, input logic [15:0] addr, output logic [31:0] read_value);
    rx_expect e;
    logic [1:0] resp;
    logic [1:0] read_resp;
    real lag;
    reg_write(REG_IRQ_STATUS, 32'h1F);
    e = send_frame(chan, make_frame(TX_11M, 1'b1, 4), 20);
    send_idle(chan, TAIL_CHIPS);
    wait_words(e, 2);
    while ($realtime < last_word_at[chan] + 0.5 * core_period_ns) @(posedge core_clk);
    fork
      axil_write(addr, $urandom, 4'hF, resp, 0);
      axil_read(addr, read_value, read_resp);
    join
    if (resp !== RESP_OKAY || read_resp !== RESP_OKAY)
      fail($sformatf("read and clear of %h answered %b and %b", addr, read_resp, resp));
    for (int n = 0; n < 20 && irq_rose_at < ar_taken_at; n++) @(posedge cfg_clk);
    lag = (irq_rose_at - ar_taken_at) / (2.0 * core_period_ns);
    if (lag < 2.5 || lag > 3.5)
      fail($sformatf("the event of channel %0d reached the register file %0d cfg_clk cycles after the access, not 1",
                     chan, int'(lag - 2.0)));
    wait_traffic_done();
  endtask

  // Eleven long preambles keep the trainer busy, channels 0 to 4 and 6 to 10
  // together and channel 11 a half later. Channels 5 and 12 start with them,
  // but only the last 35 of their SYNC symbols are heard. Each is detected
  // about 12 symbols into them, so its 200-byte PSDU at 11 Mb/s starts about
  // 86 symbols after the detection, within the 88 symbols of its long
  // deadline. Its SFD moves the deadline to 74 symbols. Both must be trained,
  // their frames must come out whole, and their taps must read the same at
  // the PSDU's first chip and after the frame, so no switch fell in the PSDU.
  task automatic run_latejoin();
    rx_expect late [$];
    plcp_frame f;
    bit [255:0] at_psdu [$];
    bit [255:0] at_end;
    int trained;

    power_on();
    tready_percent = 80;
    smp_rate = OFFER_ALL;
    note("eleven long preambles and channels 5 and 12 joined at SYNC symbol 93 with 200-byte PSDUs at 11 Mb/s");
    for (int c = 0; c < N_CHAN; c++) begin
      set_channel(c, AMPLITUDE, SIGMA, $urandom_range(0, 359), $urandom_range(0, 359), $urandom_range(0, 359),
                  $urandom_range(0, 359));
      if (c != 5 && c < N_CHAN - 1) begin
        void'(send_frame(c, make_frame(TX_1M, 1'b0, 2), c == N_CHAN - 2 ? 48 + 64 : 48));
      end else begin
        f = make_frame(TX_11M, 1'b0, 200);
        f.sync_missed = 93;
        late.push_back(send_frame(c, f, 60));
      end
      send_tail(c);
    end
    equalize_streams();

    foreach (late[i]) begin
      bit [255:0] word;
      wait_chips(late[i].item, late[i].frame.psdu_start);
      tap_read_word(late[i].chan, 0, word);
      at_psdu.push_back(word);
    end
    wait_traffic_done();
    foreach (late[i]) begin
      tap_read_word(late[i].chan, 0, at_end);
      if (at_end !== at_psdu[i]) fail($sformatf("channel %0d: taps switched inside the PSDU", late[i].chan));
    end
    check_frames();
    check_counters();
    check_trained_taps('{5, 12}, trained, 1);
    if (trained != 2) fail($sformatf("%0d of the late channels 5 and 12 trained, expected both", trained));
  endtask

  // Register map: reset values, access types and responses.
  task automatic run_registers();
    logic [31:0] read_value;
    logic [31:0] count_before;
    logic [1:0] resp;
    logic [1:0] read_resp;
    logic [15:0] unmapped [8];
    rx_expect e;
    rx_expect cut;
    plcp_frame f;

    power_on();
    note("reset values");
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'h1);
    reg_expect(REG_CHAN_EN, 32'h1FFF);
    reg_expect(REG_TRAIN_EN, 32'h1FFF);
    reg_expect(REG_DETECT, DETECT_DEFAULT);
    reg_expect(REG_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_ENABLE, 32'h0);
    for (int i = 0; i < 8; i++) reg_expect(REG_TAP_DATA + 16'(4 * i), 32'h0);
    for (int c = 0; c < N_CHAN; c++)
      for (int k = 0; k < 4; k++) reg_expect(REG_FRAMES_OK + 16'(16 * c + 4 * k), 32'h0);
    if (irq !== 1'b0) fail("irq high after reset");

    note("read-write fields and their widths");
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h1);
    reg_write(REG_CHAN_EN, 32'hFFFF_FFFF);
    reg_expect(REG_CHAN_EN, 32'h1FFF);
    reg_write(REG_CHAN_EN, 32'h0000_0A5A);
    reg_expect(REG_CHAN_EN, 32'h0000_0A5A);
    reg_write(REG_TRAIN_EN, 32'hFFFF_E5A5);
    reg_expect(REG_TRAIN_EN, 32'h0000_05A5);
    reg_write(REG_DETECT, 32'hFFFF_FFFF);
    reg_expect(REG_DETECT, 32'hFFFF_000F);
    reg_write(REG_DETECT, 32'h1234_5678);
    reg_expect(REG_DETECT, 32'h1234_0008);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h1F);
    for (int i = 0; i < 8; i++) reg_write(REG_TAP_DATA + 16'(4 * i), 32'h9E37_79B9 * (i + 1));
    for (int i = 0; i < 8; i++) reg_expect(REG_TAP_DATA + 16'(4 * i), 32'h9E37_79B9 * (i + 1));

    note("write strobes: all zero writes nothing, any other writes the word");
    @(posedge cfg_clk);
    axil_write(REG_TAP_DATA, 32'h0BAD_F00D, 4'h0, resp);
    if (resp !== RESP_OKAY) fail("write with no strobe was refused");
    reg_expect(REG_TAP_DATA, 32'h9E37_79B9);
    @(posedge cfg_clk);
    axil_write(REG_TAP_DATA, 32'h1234_5678, 4'h2, resp);
    reg_expect(REG_TAP_DATA, 32'h1234_5678);
    @(posedge cfg_clk);
    axil_write(REG_TAP_CMD, 32'(OP_READ), 4'h0, resp);
    if (resp !== RESP_OKAY) fail("TAP_CMD write with no strobe was refused");
    reg_expect(REG_TAP_DATA, 32'h1234_5678);
    reg_expect(REG_STATUS, 32'h1);

    note("SLVERR for writes to read-only registers, DECERR for unmapped addresses");
    reg_write(REG_ID, 32'h0, RESP_SLVERR);
    reg_write(REG_STATUS, 32'h0, RESP_SLVERR);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h1);
    unmapped = '{16'h0024, 16'h0030, 16'h003C, 16'h0060, 16'h00FC, 16'h01D0, 16'h4000, 16'hFFFC};
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 0, RESP_DECERR);
      reg_write(unmapped[i], 32'hFFFF_FFFF, RESP_DECERR);
    end
    note("DECERR for addresses off the word grid, SLVERR for reading TAP_CMD");
    reg_expect(REG_CHAN_EN + 16'h2, 0, RESP_DECERR);
    reg_write(REG_IRQ_ENABLE + 16'h1, 32'h1F, RESP_DECERR);
    reg_expect(REG_IRQ_ENABLE, 32'h1F);
    reg_expect(REG_TAP_CMD, 0, RESP_SLVERR);
    note("tap commands refused at once: op 3, channel 13");
    reg_write(REG_TAP_CMD, 32'h3, RESP_SLVERR);
    reg_write(REG_TAP_CMD, 32'h1 | (32'd13 << 8), RESP_SLVERR);
    reg_expect(REG_IRQ_STATUS, 32'h0);

    note("read and write meeting on one register");
    reg_write(REG_IRQ_ENABLE, 32'h5);
    @(posedge cfg_clk);
    fork
      axil_write(REG_IRQ_ENABLE, 32'hA, 4'hF, resp, 0);
      axil_read(REG_IRQ_ENABLE, read_value, read_resp);
    join
    if (resp !== RESP_OKAY || read_resp !== RESP_OKAY || read_value !== 32'h5)
      fail($sformatf("read taken with a write of the same register gave %h (%b, %b)", read_value, resp, read_resp));
    reg_expect(REG_IRQ_ENABLE, 32'hA);
    @(posedge cfg_clk);
    fork
      axil_write(REG_TAP_DATA + 16'h4, 32'hCAFE_0001, 4'hF, resp, 1);
      axil_read(REG_TAP_DATA + 16'h8, read_value, read_resp);
    join
    if (read_value !== 32'h9E37_79B9 * 3) fail($sformatf("TAP_DATA2 read beside a write gave %h", read_value));
    reg_expect(REG_TAP_DATA + 16'h4, 32'hCAFE_0001);

    // defaults back, then events
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_TRAIN_EN, 32'h1FFF);
    reg_write(REG_DETECT, DETECT_DEFAULT);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_CHAN_EN, 32'h1FFF & ~32'h4);
    note("a good frame, a bad header, a frame on a disabled channel and one whose channel is disabled mid-PSDU");
    tready_percent = 60;
    smp_rate = OFFER_ALL;
    for (int c = 0; c < 4; c++) set_channel(c, AMPLITUDE, SIGMA, 0.0, 10.0, 20.0, 30.0);
    void'(send_frame(0, make_frame(TX_11M, 1'b1, 8), 20));
    f = make_frame(TX_2M, 1'b1, 8);
    f.crc_error = 1;
    void'(send_frame(1, f, 20));
    e = send_frame(2, make_frame(TX_11M, 1'b1, 8), 20);
    e.required = 0;
    cut = send_frame(3, make_frame(TX_11M, 1'b1, 40), 40);
    cut.required = 0;
    cut.may_drop = 1;
    for (int c = 0; c < 4; c++) send_idle(c, TAIL_CHIPS);
    wait_words(cut, 4);
    reg_write(REG_CHAN_EN, 32'h1FFF & ~32'hC);
    wait_traffic_done();
    if (e.started) fail("a disabled channel delivered a frame");
    require_dropped(cut);
    check_frames();
    check_counters();

    note("IRQ_STATUS is write-one-to-clear and irq follows the enabled bits");
    reg_expect(REG_IRQ_STATUS, 32'h7);
    check_irq();
    reg_write(REG_IRQ_ENABLE, 32'h2);
    check_irq();
    if (irq !== 1'b1) fail("irq low with a header failure enabled");
    reg_write(REG_IRQ_STATUS, 32'h2);
    reg_expect(REG_IRQ_STATUS, 32'h5);
    check_irq();
    if (irq !== 1'b0) fail("irq high after its status bit was cleared");

    note("a write clears a counter");
    reg_write(REG_FRAMES_OK, 32'h0);
    reg_expect(REG_FRAMES_OK, 32'h0);
    reg_write(REG_HDR_FAIL + 16'h10, 32'hFFFF);
    reg_expect(REG_HDR_FAIL + 16'h10, 32'h0);

    note("rx_enable low stops every channel, enable bits set again restart them");
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CHAN_EN, 32'h1FFF);
    e = send_frame(0, make_frame(TX_11M, 1'b1, 8), 20);
    e.required = 0;
    send_idle(0, TAIL_CHIPS);
    wait_traffic_done(3000.0);
    repeat (1000) @(posedge core_clk);
    if (e.started) fail("a frame came through with rx_enable low");
    reg_write(REG_CTRL, 32'h1);
    void'(send_frame(3, make_frame(TX_5M5, 1'b1, 6), 20));
    send_idle(3, TAIL_CHIPS);
    wait_traffic_done();
    check_frames();

    note("a counter read and cleared on one edge, with an event of another counter or its own in the next cycle");
    tready_percent = 100;
    reg_write(REG_TRAIN_EN, 32'h0);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_read(REG_DROPPED + 16'h30, count_before);
    read_clear_at_event(3, REG_DROPPED + 16'h30, read_value);
    if (read_value !== count_before)
      fail($sformatf("DROPPED[3] read with its clear, beside an event of FRAMES_OK[3], gave %0d, not %0d",
                     read_value, count_before));
    reg_expect(REG_DROPPED + 16'h30, 32'h0);
    reg_read(REG_FRAMES_OK + 16'h30, count_before);
    read_clear_at_event(3, REG_FRAMES_OK + 16'h30, read_value);
    if (read_value !== count_before)
      fail($sformatf("FRAMES_OK[3] read with its clear, beside its own event, gave %0d, not %0d",
                     read_value, count_before));
    reg_expect(REG_FRAMES_OK + 16'h30, 32'h1);
    check_frames();
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // Search threshold: with every chain at (8, 0), a window on the symbol
  // offset has the magnitude 11 x 16 x 8 = 1408, and a block holds at most
  // six windows of one offset (64 windows over 11 offsets).
  localparam int PEAK_SUM = 6 * 11 * 16 * 8;

  // firmware tap word with the one tap (re, im) at the given lag
  function automatic bit [255:0] lag_tap(int lag, int re, int im);
    bit [255:0] word;
    word = '0;
    word[32 * lag +: 16] = re[15:0];
    word[32 * lag + 16 +: 16] = im[15:0];
    return word;
  endfunction

  // Exact low-level signals with the noise off. On the unit tap a chip is 16
  // times its sample, so every correlation here is known to the bit, and a
  // single wrong bit in the chip path can decide the outcome.
  task automatic run_lowlevel();
    rx_expect e;
    bit [255:0] word;

    power_on();
    tready_percent = 90;
    smp_rate = OFFER_ALL;
    for (int c = 0; c < N_CHAN; c++) streams[c].idle_noise = 0;

    note($sformatf("channel 6: block sums of %0d at most against detect_min %0d", PEAK_SUM, PEAK_SUM + 1));
    reg_write(REG_DETECT, (32'(PEAK_SUM + 1) << 16) | 32'd2);
    for (int k = 0; k < N_CHAINS; k++) streams[6].channel.gain_re[k][0] = 8.0;
    e = send_frame(6, make_frame(TX_2M, 1'b1, 2), 30, 1'b0);
    e.required = 0;
    send_idle(6, TAIL_CHIPS, 1'b0);
    wait_traffic_done();
    if (e.started) fail("channel 6 detected a preamble whose block sums stay below detect_min");

    // A detection that the grid check releases again delivers no frame, but
    // it leaves the trainer's taps in the channel's set.
    for (int k = 0; k < N_CHAINS; k++) begin
      tap_read_word(6, k, word);
      if (word !== default_taps()) fail($sformatf("channel 6 chain %0d taps read back %h after no detection", k, word));
    end
    reg_write(REG_DETECT, DETECT_DEFAULT);

    // Channels 1 and 10 at 11 Mb/s with training off and their own taps.
    // Chain 0 carries the signal at (1, 0). Chains 1 to 3 carry nothing but
    // have a tap of (32767, 32767) at lags 1, 2 and 3, where a wrong sample
    // in a window slot moves a chip by 64 or more. One tap a chain leaves
    // the composite without post-cursors from these chains.
    note("channels 1 and 10: probe taps at lags 1 to 3 on the silent chains 1 to 3, 11 Mb/s from (1, 0) on chain 0");
    reg_write(REG_TRAIN_EN, 32'h1FFF & ~32'h0402);
    streams[1].channel.add_path(0, 0, 1.0, 0.0);
    streams[10].channel.add_path(0, 0, 1.0, 0.0);

    // Channel 1 has chips of 2 through a tap of 2048, so that the best
    // codeword leads the next by a few units.
    note("channel 1: chips of 2");
    tap_command(OP_WRITE, 1, 0, lag_tap(PEAK_LAG, 2048, 0), RESP_OKAY);
    for (int k = 1; k < N_CHAINS; k++) tap_command(OP_WRITE, 1, k, lag_tap(k, 32767, 32767), RESP_OKAY);
    tap_command(OP_COMMIT, 1, 0, '0, RESP_OKAY);
    void'(send_frame(1, make_frame(TX_11M, 1'b1, 32), 25, 1'b0));
    send_tail(1, 1'b0);

    // Channel 10 has chips of 4 from a tap of 4096 and a tap of (0, 64)
    // three lags earlier. That small tap rounds away in the lanes but gives
    // the composite a post-cursor of -j at lag 3, so the canceller takes -j
    // off chip 2 of every codeword: a pattern of -1, in which every bit
    // above bit 0 is set.
    note("channel 10: chips of 4 beside a post-cursor of -j at lag 3");
    word = lag_tap(PEAK_LAG, 4096, 0) | lag_tap(PEAK_LAG - 3, 0, 64);
    tap_command(OP_WRITE, 10, 0, word, RESP_OKAY);
    for (int k = 1; k < N_CHAINS; k++) tap_command(OP_WRITE, 10, k, lag_tap(k, 32767, 32767), RESP_OKAY);
    tap_command(OP_COMMIT, 10, 0, '0, RESP_OKAY);
    void'(send_frame(10, make_frame(TX_11M, 1'b1, 64), 20, 1'b0));
    send_tail(10, 1'b0);

    wait_traffic_done();
    tap_read_word(10, 1, word);
    if (word !== lag_tap(1, 32767, 32767)) fail($sformatf("channel 10 chain 1 taps read back %h", word));
    check_frames();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // main
  // ---------------------------------------------------------------------------
  // every run ends within 230 us of simulated time
  realtime watchdog_ns = 300_000.0;

  initial begin : watchdog
    forever begin
      #(10000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    show_frames = $test$plusargs("show_frames");
    show_words = $test$plusargs("show_words");
    show_beats = $test$plusargs("show_beats");
    show_axi = $test$plusargs("show_axi");
    void'($urandom(seed));
    for (int c = 0; c < N_CHAN; c++) begin
      streams[c] = new(seed * 64 + c);
      books[c] = new();
      hdr_fail_expected[c] = 0;
      overrun_least[c] = 0;
      overrun_most[c] = 0;
      beats_offered[c] = 0;
      beat_limit[c] = -1;
      held_by[c] = -1;
      held_until[c] = 0;
    end
    note($sformatf("run %s, seed %0d, core period %0.6f ns", test_name, seed, core_period_ns));

    case (test_name)
      "workload": run_workload();
      "multipath": run_multipath();
      "noise55": run_noise55();
      "resets": run_resets();
      "backpressure": run_backpressure();
      "hdrfail": run_hdrfail();
      "fwtaps": run_fwtaps();
      "registers": run_registers();
      "lowlevel": run_lowlevel();
      "latejoin": run_latejoin();
      "isi": run_isi();
      "isi_late": run_isi_late();
      "isi_late_random": run_isi_late_random();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    note($sformatf("%0d beats accepted, %0d stream words, %0d register accesses, %0d pass-through words compared",
                   beats_accepted, words_seen, axil_transfers, pt_checked));
    $display("FIGURE cycles %0d", longint'($realtime / core_period_ns));
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
