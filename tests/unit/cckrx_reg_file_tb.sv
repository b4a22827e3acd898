// Unit testbench of the register file with a stub of the core's tap port
module cckrx_reg_file_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import cckrx_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // core_clk and cfg_clk rise together on every second core edge
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #444 core_clk = ~core_clk;

  initial begin
    #444;
    forever begin
      cfg_clk = 1'b1;
      #888;
      cfg_clk = 1'b0;
      #888;
    end
  end

  logic                  rst_n;
  logic                  core_rst_n;
  logic                  core_ready;
  logic                  awvalid;
  logic                  awready;
  logic [15:0]           awaddr;
  logic                  wvalid;
  logic                  wready;
  logic [31:0]           wdata;
  logic [3:0]            wstrb;
  logic                  bvalid;
  logic                  bready;
  logic [1:0]            bresp;
  logic                  arvalid;
  logic                  arready;
  logic [15:0]           araddr;
  logic                  rvalid;
  logic                  rready;
  logic [31:0]           rdata;
  logic [1:0]            rresp;
  logic                  irq;
  logic                  rx_enable;
  logic [N_CHAN-1:0]     chan_enable;
  logic [N_CHAN-1:0]     train_enable;
  logic [3:0]            detect_ratio;
  logic [15:0]           detect_min;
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

  cckrx_reg_file dut (
    .clk            (cfg_clk),
    .rst_n          (rst_n),
    .core_rst_n     (core_rst_n),
    .core_ready     (core_ready),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_awaddr  (awaddr),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_araddr  (araddr),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .irq            (irq),
    .rx_enable      (rx_enable),
    .chan_enable    (chan_enable),
    .train_enable   (train_enable),
    .detect_ratio   (detect_ratio),
    .detect_min     (detect_min),
    .fw_req         (fw_req),
    .fw_op          (fw_op),
    .fw_chan        (fw_chan),
    .fw_chain       (fw_chain),
    .fw_wdata       (fw_wdata),
    .fw_done        (fw_done),
    .fw_error       (fw_error),
    .fw_rdata       (fw_rdata),
    .evt_valid      (evt_valid),
    .evt_type       (evt_type),
    .evt_chan       (evt_chan)
  );

  // ---------------------------------------------------------------------------
  // results
  // ---------------------------------------------------------------------------
  int failures = 0;
  int test_failures = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      test_failures++;
      $display("  mismatch: %s", what);
    end
  endtask

  task automatic finish_test(input string name);
    if (test_failures == 0) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s (%0d mismatches)", name, test_failures);
      failures++;
    end
    test_failures = 0;
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite master; signals change 1 ps after a cfg edge
  // ---------------------------------------------------------------------------
  task automatic cfg_step();
    @(posedge cfg_clk);
    #1;
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int aw_delay, input int w_delay, output logic [1:0] resp);
    fork
      begin
        repeat (aw_delay) cfg_step();
        awvalid = 1'b1;
        awaddr = addr;
        do begin
          @(posedge cfg_clk);
        end while (!awready);
        #1;
        awvalid = 1'b0;
      end
      begin
        repeat (w_delay) cfg_step();
        wvalid = 1'b1;
        wdata = data;
        wstrb = strb;
        do begin
          @(posedge cfg_clk);
        end while (!wready);
        #1;
        wvalid = 1'b0;
      end
    join
    bready = 1'b1;
    do begin
      @(posedge cfg_clk);
    end while (!bvalid);
    resp = bresp;
    #1;
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    arvalid = 1'b1;
    araddr = addr;
    do begin
      @(posedge cfg_clk);
    end while (!arready);
    #1;
    arvalid = 1'b0;
    rready = 1'b1;
    do begin
      @(posedge cfg_clk);
    end while (!rvalid);
    data = rdata;
    resp = rresp;
    #1;
    rready = 1'b0;
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, 0, 0, resp);
    check(resp == OKAY, $sformatf("write %04x: response %0d", addr, resp));
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] want);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, 0, 0, resp);
    check(resp == want, $sformatf("write %04x: response %0d, expected %0d", addr, resp, want));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] want, input logic [1:0] want_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    check(resp == want_resp, $sformatf("read %04x: response %0d, expected %0d", addr, resp, want_resp));
    if (want_resp == OKAY) begin
      check(data == want, $sformatf("read %04x: %08x, expected %08x", addr, data, want));
    end
  endtask

  // slave side of the protocol: responses stay until taken, nothing moves in reset
  logic        bvalid_held;
  logic        rvalid_held;
  logic [33:0] r_held;
  logic [1:0]  b_held;
  int          reset_edges = 0;
  bit          started = 1'b0;

  // outputs are checked from the second edge, when the first reset has acted
  always @(posedge cfg_clk) begin
    if (bvalid_held) begin
      check(bvalid && bresp == b_held, "B response changed before it was taken");
    end
    if (rvalid_held) begin
      check(rvalid && {rresp, rdata} == r_held, "R response changed before it was taken");
    end
    if (started && reset_edges == 0) begin
      check(!$isunknown({awready, wready, arready, bvalid, rvalid, irq, fw_req}), "unknown control output");
    end
    if (started && reset_edges > 0) begin
      check(!awready && !wready && !arready && !bvalid && !rvalid, "port open while in reset");
    end
    bvalid_held <= bvalid && !bready;
    rvalid_held <= rvalid && !rready;
    b_held <= bresp;
    r_held <= {rresp, rdata};
    reset_edges <= rst_n ? 0 : reset_edges + 1;
    started <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // core side: events and a stub of the tap port
  // ---------------------------------------------------------------------------
  logic [5:0] evt_queue [$];
  int         evt_hold = 0;
  bit         evt_now = 1'b0;
  logic [5:0] evt_now_value;

  always @(posedge core_clk) begin
    if (evt_hold > 0) begin
      evt_hold--;
      if (evt_hold == 0) begin
        evt_valid <= 1'b0;
      end
    end
    if (evt_hold == 0 && (evt_now || evt_queue.size() > 0)) begin
      logic [5:0] value;
      if (evt_now) begin
        value = evt_now_value;
        evt_now = 1'b0;
      end else begin
        value = evt_queue.pop_front();
      end
      evt_valid <= 1'b1;
      evt_type <= value[5:4];
      evt_chan <= value[3:0];
      evt_hold = 2;
    end
  end

  task automatic post_events(input int kind, input int chan, input int n);
    repeat (n) begin
      evt_queue.push_back({2'(kind), 4'(chan)});
    end
  endtask

  task automatic wait_events();
    while (evt_queue.size() > 0 || evt_hold > 0) begin
      @(posedge core_clk);
    end
    repeat (3) cfg_step();
  endtask

  int          stub_latency = 6;
  int          stub_release = 0;
  int          stub_release_timer = 0;
  bit          stub_refuse = 1'b0;
  int          stub_timer = -1;
  int          stub_commands = 0;
  logic        fw_req_seen;
  logic [1:0]  stub_op;
  logic [3:0]  stub_chan;
  logic [1:0]  stub_chain;
  logic [TAP_WORD_W-1:0] stub_wdata;

  function automatic logic [TAP_WORD_W-1:0] stub_word(input logic [3:0] chan, input logic [1:0] chain);
    logic [TAP_WORD_W-1:0] word;
    for (int i = 0; i < N_TAPS; i++) begin
      word[32*i +: 32] = {8'hC0, 4'(chan), 2'(chain), 2'b00, 8'(i), 8'h5A};
    end
    return word;
  endfunction

  // The tap port acts on the rising edge of fw_req, waits for the reset sweep,
  // and holds fw_done until fw_req drops. A command whose fw_req drops before
  // it is done is abandoned without fw_done.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      fw_done <= 1'b0;
      fw_req_seen <= 1'b0;
      stub_timer = -1;
    end else begin
      fw_req_seen <= fw_req;
      if (fw_req && !fw_req_seen) begin
        check(!fw_done && stub_timer < 0, "tap request while the core is busy with the last one");
        stub_commands++;
        stub_op <= fw_op;
        stub_chan <= fw_chan;
        stub_chain <= fw_chain;
        stub_wdata <= fw_wdata;
        stub_timer = stub_latency;
      end else if (stub_timer >= 0 && !fw_req) begin
        stub_timer = -1;
      end else if (stub_timer > 0) begin
        if (core_ready) begin
          stub_timer--;
        end
      end else if (stub_timer == 0) begin
        fw_done <= 1'b1;
        fw_error <= stub_refuse;
        fw_rdata <= stub_word(stub_chan, stub_chain);
        stub_timer = -1;
      end
      if (fw_done && !fw_req) begin
        if (stub_release_timer >= stub_release) begin
          fw_done <= 1'b0;
          stub_release_timer = 0;
        end else begin
          stub_release_timer++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // tests
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] counter_addr(input int chan, input int kind);
    return 16'(16'h0100 + 16 * chan + 4 * kind);
  endfunction

  task automatic test_reset_values();
    expect_read(16'h0000, 32'h0CC0_0B01, OKAY);
    expect_read(16'h0004, 32'h0000_0001, OKAY);
    expect_read(16'h0008, 32'h0000_1FFF, OKAY);
    expect_read(16'h000C, 32'h0000_1FFF, OKAY);
    expect_read(16'h0010, 32'h0040_0002, OKAY);
    expect_read(16'h0014, 32'h0000_0001, OKAY);
    expect_read(16'h0018, 32'h0000_0000, OKAY);
    expect_read(16'h001C, 32'h0000_0000, OKAY);
    expect_read(16'h0020, 32'h0000_0000, SLVERR);
    for (int i = 0; i < 8; i++) begin
      expect_read(16'(16'h0040 + 4 * i), 32'h0, OKAY);
    end
    for (int c = 0; c < N_CHAN; c++) begin
      for (int k = 0; k < 4; k++) begin
        expect_read(counter_addr(c, k), 32'h0, OKAY);
      end
    end
    expect_read(16'h0024, 32'h0, DECERR);
    expect_read(16'h003C, 32'h0, DECERR);
    expect_read(16'h0060, 32'h0, DECERR);
    expect_read(16'h00FC, 32'h0, DECERR);
    expect_read(16'h01D0, 32'h0, DECERR);
    expect_read(16'hFFFC, 32'h0, DECERR);
    expect_read(16'h0005, 32'h0, DECERR);
    check(rx_enable && chan_enable == 13'h1FFF && train_enable == 13'h1FFF, "enables after reset");
    check(detect_ratio == 4'd2 && detect_min == 16'h0040, "detection settings after reset");
    check(!irq && !fw_req, "irq or fw_req after reset");
    finish_test("reset_values");
  endtask

  task automatic test_read_write();
    logic [1:0] resp;
    write_ok(16'h0004, 32'hFFFF_FFFE);
    expect_read(16'h0004, 32'h0, OKAY);
    check(!rx_enable, "rx_enable after clearing CTRL");
    write_ok(16'h0004, 32'hFFFF_FFFF);
    expect_read(16'h0004, 32'h1, OKAY);
    write_ok(16'h0008, 32'hFFFF_0A5A);
    expect_read(16'h0008, 32'h0000_0A5A, OKAY);
    check(chan_enable == 13'h0A5A, "chan_enable follows CHAN_EN");
    write_ok(16'h000C, 32'h0000_15A5);
    expect_read(16'h000C, 32'h0000_15A5, OKAY);
    check(train_enable == 13'h15A5, "train_enable follows TRAIN_EN");
    write_ok(16'h0010, 32'h1234_FFF7);
    expect_read(16'h0010, 32'h1234_0007, OKAY);
    check(detect_ratio == 4'd7 && detect_min == 16'h1234, "detection settings follow DETECT");
    write_ok(16'h001C, 32'hFFFF_FFFF);
    expect_read(16'h001C, 32'h0000_001F, OKAY);
    write_ok(16'h001C, 32'h0);
    for (int i = 0; i < 8; i++) begin
      write_ok(16'(16'h0040 + 4 * i), 32'hA000_0000 + 32'(i));
    end
    for (int i = 0; i < 8; i++) begin
      expect_read(16'(16'h0040 + 4 * i), 32'hA000_0000 + 32'(i), OKAY);
      check(fw_wdata[32*i +: 32] == 32'hA000_0000 + 32'(i), "fw_wdata follows TAP_DATA");
    end

    // no strobe: nothing written, OKAY
    axi_write(16'h0008, 32'h0, 4'h0, 0, 0, resp);
    check(resp == OKAY, "write without strobes answered");
    expect_read(16'h0008, 32'h0000_0A5A, OKAY);

    // read-only and unmapped
    expect_write(16'h0000, 32'h0, SLVERR);
    expect_write(16'h0014, 32'h0, SLVERR);
    expect_read(16'h0000, 32'h0CC0_0B01, OKAY);
    expect_write(16'h0024, 32'h0, DECERR);
    expect_write(16'h0200, 32'h0, DECERR);
    expect_write(16'h0009, 32'h0, DECERR);
    expect_read(16'h0008, 32'h0000_0A5A, OKAY);

    write_ok(16'h0008, 32'h1FFF);
    write_ok(16'h000C, 32'h1FFF);
    finish_test("read_write");
  endtask

  // AW before W, W before AW, and a read meeting a write of the same register
  task automatic test_orderings();
    logic [1:0]  resp;
    logic [31:0] data;
    logic [1:0]  read_resp;
    axi_write(16'h0040, 32'h1111_1111, 4'hF, 0, 5, resp);
    check(resp == OKAY, "AW first");
    expect_read(16'h0040, 32'h1111_1111, OKAY);
    axi_write(16'h0044, 32'h2222_2222, 4'hF, 7, 0, resp);
    check(resp == OKAY, "W first");
    expect_read(16'h0044, 32'h2222_2222, OKAY);
    axi_write(16'h0048, 32'h3333_3333, 4'h1, 3, 3, resp);
    check(resp == OKAY, "AW and W together");
    expect_read(16'h0048, 32'h3333_3333, OKAY);

    // accepted on the same edge: the read returns the value before the write
    cfg_step();
    fork
      axi_write(16'h0040, 32'h4444_4444, 4'hF, 0, 0, resp);
      axi_read(16'h0040, data, read_resp);
    join
    check(resp == OKAY && read_resp == OKAY, "read and write together");
    check(data == 32'h1111_1111, $sformatf("read beside a write returned %08x", data));
    expect_read(16'h0040, 32'h4444_4444, OKAY);
    finish_test("orderings");
  endtask

  // A counter read, with or without a clear taken on the same edge, and an
  // event in the cycle after that edge
  task automatic read_at_event(input logic [15:0] addr, input logic [5:0] event_value, input bit clear,
                               output logic [31:0] data);
    logic [1:0] resp;
    logic [1:0] read_resp;
    @(posedge cfg_clk);
    #1;
    evt_now_value = event_value;
    evt_now = 1'b1;
    resp = OKAY;
    fork
      if (clear) begin
        axi_write(addr, 32'h0, 4'hF, 0, 0, resp);
      end
      axi_read(addr, data, read_resp);
    join
    check(resp == OKAY && read_resp == OKAY, "counter read beside an event answered");
  endtask

  task automatic test_events();
    logic [31:0] data;
    logic [1:0]  resp;
    write_ok(16'h0018, 32'h1F);
    post_events(EVT_FRAME_OK, 0, 3);
    post_events(EVT_HDR_FAIL, 12, 2);
    post_events(EVT_DROP, 5, 1);
    post_events(EVT_OVERRUN, 7, 4);
    post_events(EVT_FRAME_OK, 12, 1);
    wait_events();
    expect_read(counter_addr(0, 0), 3, OKAY);
    expect_read(counter_addr(12, 1), 2, OKAY);
    expect_read(counter_addr(5, 2), 1, OKAY);
    expect_read(counter_addr(7, 3), 4, OKAY);
    expect_read(counter_addr(12, 0), 1, OKAY);
    expect_read(counter_addr(0, 1), 0, OKAY);
    expect_read(16'h0018, 32'h0F, OKAY);
    check(!irq, "irq while disabled");

    // enabled bit raises irq, W1C lowers it
    write_ok(16'h001C, 32'h04);
    repeat (2) cfg_step();
    check(irq, "irq with DROP enabled");
    write_ok(16'h0018, 32'h04);
    repeat (2) cfg_step();
    check(!irq, "irq after clearing DROP");
    expect_read(16'h0018, 32'h0B, OKAY);

    // an event in the cycle of its clear stays set
    @(posedge cfg_clk);
    #1;
    evt_now_value = {EVT_DROP, 4'd3};
    evt_now = 1'b1;
    axi_write(16'h0018, 32'h1F, 4'hF, 0, 0, resp);
    expect_read(16'h0018, 32'h04, OKAY);
    expect_read(counter_addr(3, 2), 1, OKAY);

    // a clear of a counter in the cycle of its event leaves it at one
    post_events(EVT_DROP, 3, 4);
    wait_events();
    expect_read(counter_addr(3, 2), 5, OKAY);
    @(posedge cfg_clk);
    #1;
    evt_now_value = {EVT_DROP, 4'd3};
    evt_now = 1'b1;
    axi_write(counter_addr(3, 2), 32'h0, 4'hF, 0, 0, resp);
    check(resp == OKAY, "counter clear answered");
    expect_read(counter_addr(3, 2), 1, OKAY);

    // a read taken with the clear returns the count from before it, whether
    // the event in the clear's cycle is the counter's own or another's
    post_events(EVT_DROP, 3, 4);
    wait_events();
    read_at_event(counter_addr(3, 2), {EVT_DROP, 4'd3}, 1'b1, data);
    check(data == 5, $sformatf("read with a clear and its own event returned %0d, not 5", data));
    expect_read(counter_addr(3, 2), 1, OKAY);
    post_events(EVT_HDR_FAIL, 6, 3);
    wait_events();
    read_at_event(counter_addr(6, 1), {EVT_FRAME_OK, 4'd6}, 1'b1, data);
    check(data == 3, $sformatf("read with a clear and another counter's event returned %0d, not 3", data));
    expect_read(counter_addr(6, 1), 0, OKAY);
    expect_read(counter_addr(6, 0), 1, OKAY);

    // a read in the cycle of its counter's event returns the count from before it
    read_at_event(counter_addr(6, 0), {EVT_FRAME_OK, 4'd6}, 1'b0, data);
    check(data == 1, $sformatf("read beside its own event returned %0d, not 1", data));
    expect_read(counter_addr(6, 0), 2, OKAY);

    // reads during a burst of events see a count that only grows
    post_events(EVT_FRAME_OK, 9, 40);
    begin
      logic [31:0] last;
      last = 0;
      repeat (6) begin
        axi_read(counter_addr(9, 0), data, resp);
        check(resp == OKAY && data >= last, "counter read during events");
        last = data;
      end
    end
    wait_events();
    expect_read(counter_addr(9, 0), 40, OKAY);

    // a write clears, and the count stops at 0xFFFF
    write_ok(counter_addr(9, 0), 32'hFFFF_FFFF);
    expect_read(counter_addr(9, 0), 0, OKAY);
    post_events(EVT_OVERRUN, 1, 65537);
    wait_events();
    expect_read(counter_addr(1, 3), 32'h0000_FFFF, OKAY);
    expect_read(counter_addr(1, 2), 0, OKAY);
    write_ok(16'h0018, 32'h1F);
    write_ok(16'h001C, 32'h0);
    finish_test("events");
  endtask

  task automatic test_tap_commands();
    logic [1:0]  resp;
    logic [31:0] data;
    logic [1:0]  read_resp;
    int          issued;

    // write: the core sees the staged word and the fields
    for (int i = 0; i < 8; i++) begin
      write_ok(16'(16'h0040 + 4 * i), 32'h0100_0000 * 32'(i + 1) + 32'h0000_1234);
    end
    stub_latency = 30;
    issued = stub_commands;
    fork
      axi_write(16'h0020, 32'h0000_0321, 4'hF, 0, 0, resp);
      begin
        repeat (6) cfg_step();
        axi_read(16'h0014, data, read_resp);
      end
    join
    check(resp == OKAY, "tap write answered OKAY");
    check(read_resp == OKAY && data == 32'h3, $sformatf("STATUS during a command %08x", data));
    check(stub_commands == issued + 1, "tap write reached the core once");
    check(stub_op == TAP_OP_WRITE && stub_chan == 4'd3 && stub_chain == 2'd2, "tap write fields");
    for (int i = 0; i < 8; i++) begin
      check(stub_wdata[32*i +: 32] == 32'h0100_0000 * 32'(i + 1) + 32'h0000_1234, "tap write data");
    end
    repeat (4) cfg_step();
    expect_read(16'h0014, 32'h1, OKAY);
    expect_read(16'h0018, 32'h10, OKAY);

    // read: the word lands in TAP_DATA
    stub_latency = 4;
    write_ok(16'h0020, 32'h0000_0B10);
    check(stub_op == TAP_OP_READ && stub_chan == 4'd11 && stub_chain == 2'd1, "tap read fields");
    for (int i = 0; i < 8; i++) begin
      expect_read(16'(16'h0040 + 4 * i), {8'hC0, 4'd11, 2'd1, 2'b00, 8'(i), 8'h5A}, OKAY);
    end

    // a refused command answers SLVERR and a refused read leaves TAP_DATA
    stub_refuse = 1'b1;
    expect_write(16'h0020, 32'h0000_0502, SLVERR);
    expect_write(16'h0020, 32'h0000_0200, SLVERR);
    stub_refuse = 1'b0;
    expect_read(16'h0040, {8'hC0, 4'd11, 2'd1, 2'b00, 8'd0, 8'h5A}, OKAY);

    // bad fields never reach the core, and no strobe means no command
    issued = stub_commands;
    expect_write(16'h0020, 32'h0000_0103, SLVERR);
    expect_write(16'h0020, 32'h0000_0D01, SLVERR);
    axi_write(16'h0020, 32'h0000_0101, 4'h0, 0, 0, resp);
    check(resp == OKAY, "TAP_CMD without strobes");
    check(stub_commands == issued, "refused or empty command reached the core");

    // a command during the reset sweep waits for it
    core_ready = 1'b0;
    fork
      begin
        repeat (40) cfg_step();
        expect_read(16'h0014, 32'h2, OKAY);
        core_ready = 1'b1;
      end
      write_ok(16'h0020, 32'h0000_0001);
    join
    write_ok(16'h0018, 32'h1F);
    finish_test("tap_commands");
  endtask

  task automatic test_core_reset();
    logic [1:0] resp;
    int         issued;

    // in reset: STATUS and TAP_CMD answer SLVERR, the rest works
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (3) cfg_step();
    expect_read(16'h0014, 32'h0, SLVERR);
    issued = stub_commands;
    expect_write(16'h0020, 32'h0000_0001, SLVERR);
    check(stub_commands == issued, "tap command reached a core in reset");
    expect_read(16'h0008, 32'h1FFF, OKAY);
    write_ok(16'h0044, 32'h5555_5555);
    expect_read(16'h0044, 32'h5555_5555, OKAY);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    cfg_step();
    expect_read(16'h0014, 32'h1, OKAY);

    // a reset during a command answers it with SLVERR
    stub_latency = 200;
    fork
      begin
        axi_write(16'h0020, 32'h0000_0001, 4'hF, 0, 0, resp);
        check(resp == SLVERR, "command cut by a core reset");
      end
      begin
        repeat (10) cfg_step();
        check(fw_req, "fw_req during the command");
        @(posedge core_clk);
        core_rst_n <= 1'b0;
        repeat (20) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
    join
    check(!fw_req, "fw_req after the cut command");

    // the first access after the core leaves reset
    stub_latency = 5;
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (20) @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(posedge cfg_clk);
    #1;
    fork
      expect_read(16'h0014, 32'h1, OKAY);
      begin
        cfg_step();
        write_ok(16'h0020, 32'h0000_0001);
      end
    join
    finish_test("core_reset");
  endtask

  task automatic test_cfg_reset();
    logic [1:0]  resp;
    logic [31:0] data;
    int          issued;

    write_ok(16'h0008, 32'h0000_0003);
    write_ok(16'h001C, 32'h0000_0001);
    post_events(EVT_FRAME_OK, 4, 2);
    wait_events();
    check(irq, "irq before the cfg reset");

    // a reset in the middle of a command: the port closes and the core
    // abandons the command
    stub_latency = 40;
    issued = stub_commands;
    awvalid = 1'b1;
    awaddr = 16'h0020;
    wvalid = 1'b1;
    wdata = 32'h0000_0601;
    wstrb = 4'hF;
    bready = 1'b1;
    cfg_step();
    awvalid = 1'b0;
    wvalid = 1'b0;
    repeat (5) cfg_step();
    check(fw_req, "command running before the reset");
    @(posedge cfg_clk);
    rst_n <= 1'b0;
    repeat (4) @(posedge cfg_clk);

    // an access is waiting when the reset ends
    #1;
    awvalid = 1'b1;
    awaddr = 16'h0020;
    wvalid = 1'b1;
    wdata = 32'h0000_0701;
    arvalid = 1'b1;
    araddr = 16'h0008;
    rready = 1'b1;
    @(posedge cfg_clk);
    rst_n <= 1'b1;
    check(!fw_req, "fw_req after the cfg reset");
    check(!bvalid, "response to a command cut by a cfg reset");
    check(chan_enable == 13'h1FFF && !irq, "defaults after the cfg reset");

    // the waiting accesses are taken at the first open edge
    do begin
      @(posedge cfg_clk);
    end while (!arready);
    check(awready && wready, "write port opens with the read port");
    #1;
    arvalid = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    do begin
      @(posedge cfg_clk);
    end while (!rvalid);
    check(rresp == OKAY && rdata == 32'h1FFF, "first read after the cfg reset");
    #1;
    rready = 1'b0;

    // the waiting TAP_CMD write goes to the core as a new command
    do begin
      @(posedge cfg_clk);
    end while (!bvalid);
    check(bresp == OKAY, "command after the cfg reset");
    #1;
    bready = 1'b0;
    check(stub_commands == issued + 2, "both commands reached the core");
    check(stub_chan == 4'd7, "second command's channel");
    expect_read(counter_addr(4, 0), 0, OKAY);
    expect_read(16'h0018, 32'h10, OKAY);

    // a slow core still holds fw_done from a command that the reset cut off,
    // and the next command waits for it to drop
    stub_latency = 4;
    stub_release = 40;
    issued = stub_commands;
    fork
      begin
        axi_write(16'h0020, 32'h0000_0801, 4'hF, 0, 0, resp);
      end
      begin
        while (!fw_done) begin
          @(posedge core_clk);
        end
        @(posedge cfg_clk);
        rst_n <= 1'b0;
        repeat (4) @(posedge cfg_clk);
        rst_n <= 1'b1;
      end
    join_any
    disable fork;
    repeat (2) cfg_step();
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    check(fw_done, "fw_done still held after the cfg reset");
    write_ok(16'h0020, 32'h0000_0901);
    check(stub_commands == issued + 2 && stub_chan == 4'd9, "command after a held fw_done");
    stub_release = 0;
    finish_test("cfg_reset");
  endtask

  initial begin
    rst_n = 1'b0;
    core_rst_n = 1'b0;
    core_ready = 1'b1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    evt_valid = 1'b0;
    fw_error = 1'b0;
    awaddr = '0;
    wdata = '0;
    wstrb = '0;
    araddr = '0;
    repeat (4) @(posedge cfg_clk);
    rst_n <= 1'b1;
    core_rst_n <= 1'b1;
    repeat (70) cfg_step();

    test_reset_values();
    test_read_write();
    test_orderings();
    test_events();
    test_tap_commands();
    test_core_reset();
    test_cfg_reset();

    $display("register file: %0d failed", failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
