// Chip buffer with its four memories: pairs in both orders, halves, reads
module tb_chip_buffer;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int N_CHAN = 13;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #444 clk = ~clk;

  logic         res_valid = 1'b0;
  logic [3:0]   res_chan = '0;
  logic [6:0]   res_pos = '0;
  logic [31:0]  res_data = '0;
  logic         half_valid;
  logic [3:0]   half_chan;
  logic         half_index;
  logic         rd_valid = 1'b0;
  logic         rd_ready;
  logic [3:0]   rd_chan = '0;
  logic [4:0]   rd_quad = '0;
  logic         rd_data_valid;
  logic [127:0] rd_data;
  logic [3:0]   ram_ce;
  logic [3:0]   ram_we;
  logic [7:0]   ram_addr [4];
  logic [63:0]  ram_wdata [4];
  logic [63:0]  ram_rdata [4];

  cckrx_chip_buffer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .res_valid     (res_valid),
    .res_chan      (res_chan),
    .res_pos       (res_pos),
    .res_data      (res_data),
    .half_valid    (half_valid),
    .half_chan     (half_chan),
    .half_index    (half_index),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_chan       (rd_chan),
    .rd_quad       (rd_quad),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .ram_ce        (ram_ce),
    .ram_we        (ram_we),
    .ram_addr      (ram_addr),
    .ram_wdata     (ram_wdata),
    .ram_rdata     (ram_rdata)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_ram
    cckrx_sram_256x64 u_ram (
      .clk   (clk),
      .ce    (ram_ce[bank]),
      .we    (ram_we[bank]),
      .addr  (ram_addr[bank]),
      .wdata (ram_wdata[bank]),
      .rdata (ram_rdata[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // reference: the ring of every channel, and which pairs are complete
  // ---------------------------------------------------------------------------
  int          errors = 0;
  logic [31:0] ring [N_CHAN][128];
  bit          written [N_CHAN][128];
  int          halves_expected [$];
  int          halves_seen = 0;
  int          reads_checked = 0;
  int          reads_blocked = 0;
  int          pairs_reversed = 0;
  int          pairs_in_order = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  int next_chip [N_CHAN];
  int fill [N_CHAN];

  // complete, and far enough behind the write position that no chip of it
  // is rewritten while the request waits
  function automatic bit quad_ready(input int chan, input int quad);
    int behind;
    behind = (next_chip[chan] - 4 * quad + 128) % 128;
    if (behind < 8 || behind > 100) begin
      return 1'b0;
    end
    for (int chip = 0; chip < 4; chip++) begin
      if (!written[chan][4*quad + chip]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // half announcements
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n && half_valid) begin
      if (halves_expected.size() == 0) begin
        fail($sformatf("unexpected half %0d of channel %0d", half_index, half_chan));
      end else if (halves_expected[0] != int'({half_chan, half_index})) begin
        fail($sformatf("half %0d of channel %0d announced, expected %h", half_index, half_chan,
                       5'(halves_expected[0])));
        void'(halves_expected.pop_front());
      end else begin
        void'(halves_expected.pop_front());
      end
      halves_seen++;
    end
  end

  // ---------------------------------------------------------------------------
  // reads: random requests of complete quads, data checked two cycles later
  // ---------------------------------------------------------------------------
  typedef struct {
    int          chan;
    int          quad;
    logic [127:0] data;
  } read_t;

  read_t pending [$];
  bit    reads_on = 1'b0;
  int    taken_at [$];
  int    cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rd_data_valid) begin
      if (pending.size() == 0) begin
        fail("read data with no request");
      end else begin
        if (cycle - taken_at[0] != 2) begin
          fail($sformatf("read data %0d cycles after the request", cycle - taken_at[0]));
        end
        if (rd_data !== pending[0].data) begin
          fail($sformatf("channel %0d quad %0d read %h, expected %h", pending[0].chan,
                         pending[0].quad, rd_data, pending[0].data));
        end
        void'(pending.pop_front());
        void'(taken_at.pop_front());
        reads_checked++;
      end
    end
    if (rd_valid && rd_ready) begin
      read_t request;
      request.chan = int'(rd_chan);
      request.quad = int'(rd_quad);
      for (int chip = 0; chip < 4; chip++) begin
        request.data[32*chip +: 32] = ring[rd_chan][4*rd_quad + chip];
      end
      pending.push_back(request);
      taken_at.push_back(cycle);
    end
    if (rd_valid && !rd_ready) begin
      reads_blocked++;
    end
    if (!rd_valid || rd_ready) begin
      rd_valid <= 1'b0;
      if (reads_on && $urandom_range(0, 99) < 40) begin
        int chan;
        int quad;
        chan = $urandom_range(0, N_CHAN - 1);
        quad = $urandom_range(0, 31);
        if (quad_ready(chan, quad)) begin
          rd_valid <= 1'b1;
          rd_chan <= 4'(chan);
          rd_quad <= 5'(quad);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // results
  // ---------------------------------------------------------------------------

  // Inputs change on the falling edge: the simulator may let a value driven at
  // the rising edge reach the flops on that same edge.
  task automatic send(input int chan, input int chip);
    logic [31:0] value;
    value = $urandom();
    @(negedge clk);
    res_valid = 1'b1;
    res_chan = 4'(chan);
    res_pos = 7'(chip);
    res_data = value;
    @(negedge clk);
    res_valid = 1'b0;
    res_data = $urandom();
    written[chan][chip % 128] = 1'b0;
    ring[chan][chip % 128] = value;
  endtask

  // A pair is complete once both chips have gone in; it reaches the memory a
  // few cycles later, so it is marked after them.
  task automatic mark_pair(input int chan, input int chip);
    repeat (4) @(posedge clk);
    written[chan][chip % 128] = 1'b1;
    written[chan][(chip + 1) % 128] = 1'b1;
  endtask

  // one pair of one channel, in the given order, with a gap of idle cycles
  task automatic send_pair(input int chan, input bit reversed, input int gap);
    int even;
    even = next_chip[chan];
    if (reversed) begin
      send(chan, even + 1);
      repeat (gap) @(posedge clk);
      send(chan, even);
      pairs_reversed++;
    end else begin
      send(chan, even);
      repeat (gap) @(posedge clk);
      send(chan, even + 1);
      pairs_in_order++;
    end
    next_chip[chan] = even + 2;
    fill[chan]++;
    if (fill[chan] == 32) begin
      fill[chan] = 0;
      halves_expected.push_back(int'({4'(chan), 1'((even % 128) / 64)}));
    end
    fork
      mark_pair(chan, even);
    join_none
  endtask

  // Channels interleave, and a channel's pair may wait while others complete
  // theirs, so several pair registers are busy at once.
  task automatic interleaved(input int rounds, input int reversed_percent);
    for (int round = 0; round < rounds; round++) begin
      int order [N_CHAN];
      for (int chan = 0; chan < N_CHAN; chan++) begin
        order[chan] = chan;
      end
      order.shuffle();
      for (int slot = 0; slot < N_CHAN; slot++) begin
        int chan;
        chan = order[slot];
        if (chan % 3 == round % 3) begin
          continue;
        end
        send_pair(chan, $urandom_range(0, 99) < reversed_percent, $urandom_range(0, 3));
      end
    end
  endtask

  // first chips of many channels, then their partners, in reverse order
  task automatic open_pairs();
    int even [N_CHAN];
    for (int chan = 0; chan < N_CHAN; chan++) begin
      even[chan] = next_chip[chan];
      send(chan, even[chan] + chan % 2);
    end
    for (int chan = N_CHAN - 1; chan >= 0; chan--) begin
      send(chan, even[chan] + 1 - chan % 2);
      next_chip[chan] = even[chan] + 2;
      fill[chan]++;
      if (fill[chan] == 32) begin
        fill[chan] = 0;
        halves_expected.push_back(int'({4'(chan), 1'((even[chan] % 128) / 64)}));
      end
      fork
        mark_pair(chan, even[chan]);
      join_none
    end
  endtask

  initial begin
    $display("chip buffer: pairs in both orders, 13 channels, reads against writes");
    for (int chan = 0; chan < N_CHAN; chan++) begin
      next_chip[chan] = 0;
      fill[chan] = 0;
      for (int chip = 0; chip < 128; chip++) begin
        written[chan][chip] = 1'b0;
      end
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    reads_on = 1'b1;
    interleaved(40, 50);
    open_pairs();
    interleaved(60, 20);
    open_pairs();
    open_pairs();
    interleaved(120, 80);
    repeat (20) @(posedge clk);
    reads_on = 1'b0;
    repeat (20) @(posedge clk);

    $display("  pairs: %0d in order, %0d reversed; halves %0d; reads %0d checked, %0d waited",
             pairs_in_order, pairs_reversed, halves_seen, reads_checked, reads_blocked);
    if (halves_expected.size() != 0) begin
      fail($sformatf("%0d halves never announced", halves_expected.size()));
    end
    if (halves_seen < 13 || reads_checked < 500 || reads_blocked == 0) begin
      fail("the run did not reach its cases");
    end
    if (errors == 0) begin
      $display("TEST PASS tb_chip_buffer");
    end else begin
      $fatal(1, "TEST FAIL tb_chip_buffer: %0d errors", errors);
    end
    $finish;
  end

endmodule
