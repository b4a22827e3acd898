// Ingress FIFO with its reset synchronizers: order, resets of each side, ready
module tb_ingress_fifo;

  timeunit 1ps;
  timeprecision 1ps;

  localparam real CORE_HALF = 444.4445;
  localparam real CHIP_HALF = 1623.3765;
  localparam int SWEEP_CYCLES = 70;

  logic core_clk = 1'b0;
  logic chip_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic chip_rst_n = 1'b0;
  logic scan_mode = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  initial begin
    #1234;
    forever #(CHIP_HALF) chip_clk = ~chip_clk;
  end

  // resets as the top builds them
  logic core_rst_sync_n;
  logic wr_rst_n;
  logic rd_rst_n;

  cckrx_reset_sync u_core_rst (
    .clk (core_clk), .rst_in_n (core_rst_n), .scan_mode (scan_mode), .rst_out_n (core_rst_sync_n)
  );
  cckrx_reset_sync u_wr_rst (
    .clk (chip_clk), .rst_in_n (chip_rst_n & core_rst_n), .scan_mode (scan_mode), .rst_out_n (wr_rst_n)
  );
  cckrx_reset_sync u_rd_rst (
    .clk (core_clk), .rst_in_n (chip_rst_n & core_rst_n), .scan_mode (scan_mode), .rst_out_n (rd_rst_n)
  );

  // the core opens some cycles after its own reset, as the sweep does
  logic [7:0] sweep_count;
  logic       core_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      sweep_count <= '0;
    end else if (sweep_count != 8'(SWEEP_CYCLES)) begin
      sweep_count <= sweep_count + 8'd1;
    end
  end
  assign core_ready = sweep_count == 8'(SWEEP_CYCLES);

  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [3:0]  smp_chan = '0;
  logic [63:0] smp_data = '0;
  logic        pop_valid;
  logic        pop_ready = 1'b0;
  logic [3:0]  pop_chan;
  logic [63:0] pop_data;

  cckrx_ingress_fifo dut (
    .wr_clk    (chip_clk),
    .wr_rst_n  (wr_rst_n),
    .scan_mode (scan_mode),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_chan  (smp_chan),
    .smp_data  (smp_data),
    .rd_clk    (core_clk),
    .rd_rst_n  (rd_rst_n),
    .rd_open   (core_ready),
    .pop_valid (pop_valid),
    .pop_ready (pop_ready),
    .pop_chan  (pop_chan),
    .pop_data  (pop_data)
  );

  // ---------------------------------------------------------------------------
  // scoreboard
  // ---------------------------------------------------------------------------
  int          errors = 0;
  int          accepted = 0;
  int          popped = 0;
  int          flushed = 0;
  logic [67:0] expected [$];
  logic [63:0] serial = 64'h1000;
  bit          hold_valid = 1'b0;
  int          valid_percent = 70;
  int          ready_percent = 60;
  bit          first_after_reset = 1'b0;
  bit          first_seen = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // writer; a beat taken on the edge that resets the write side is lost with
  // everything not yet popped
  always @(posedge chip_clk) begin
    if (smp_valid && smp_ready) begin
      expected.push_back({smp_chan, smp_data});
      accepted++;
      serial <= serial + 1;
      smp_chan <= 4'($urandom_range(0, 15));
      smp_data <= {serial[31:0] + 32'd1, $urandom()};
    end
    if (!wr_rst_n) begin
      flushed += expected.size();
      expected.delete();
    end
    if (hold_valid) begin
      smp_valid <= 1'b1;
    end else if (!smp_valid || smp_ready) begin
      smp_valid <= $urandom_range(0, 99) < valid_percent;
    end
  end

  // reader
  always @(posedge core_clk) begin
    if (pop_valid && pop_ready) begin
      if (expected.size() == 0) begin
        fail("pop with nothing written");
      end else begin
        if ({pop_chan, pop_data} !== expected[0]) begin
          fail($sformatf("popped %h, expected %h", {pop_chan, pop_data}, expected[0]));
        end
        void'(expected.pop_front());
      end
      popped++;
      if (first_after_reset && !first_seen) begin
        first_seen = 1'b1;
      end
    end
    pop_ready <= $urandom_range(0, 99) < ready_percent;
  end

  // Ready and valid fall on the first edge that samples the reset, together
  // with the logic, and stay low.
  logic wr_rst_seen_n = 1'b1;
  logic rd_rst_seen_n = 1'b1;
  always @(posedge chip_clk) begin
    if (!wr_rst_seen_n && smp_ready) begin
      fail("smp_ready high one cycle into the write side's reset");
    end
    wr_rst_seen_n <= wr_rst_n;
  end
  always @(posedge core_clk) begin
    if (!rd_rst_seen_n && pop_valid) begin
      fail("pop_valid high one cycle into the read side's reset");
    end
    rd_rst_seen_n <= rd_rst_n;
  end

  // smp_ready stays low once the core has been closed for the crossing time
  int closed_cycles = 0;
  always @(posedge chip_clk) begin
    if (smp_ready && closed_cycles >= 4) begin
      fail("smp_ready high while the core is not open");
    end
    closed_cycles <= core_ready ? 0 : closed_cycles + 1;
  end

  // ---------------------------------------------------------------------------
  // sequence
  // ---------------------------------------------------------------------------
  task automatic run_core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic drain();
    int waited;
    valid_percent = 0;
    ready_percent = 100;
    waited = 0;
    while (expected.size() != 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d beats never came out", expected.size()));
    end
  endtask

  task automatic expect_open(input string label);
    int waited;
    waited = 0;
    while (!smp_ready && waited < 400) begin
      @(posedge chip_clk);
      waited++;
    end
    if (!smp_ready) begin
      fail({label, ": smp_ready never rose"});
    end
  endtask

  initial begin
    $display("ingress FIFO: two clocks, random valid and ready, each reset alone");

    // power-up: both resets together
    repeat (6) @(posedge chip_clk);
    chip_rst_n = 1'b1;
    core_rst_n = 1'b1;
    expect_open("power-up");

    // traffic with back-pressure both ways
    valid_percent = 80;
    ready_percent = 30;
    run_core_cycles(3000);
    ready_percent = 100;
    run_core_cycles(2000);
    valid_percent = 100;
    ready_percent = 50;
    run_core_cycles(3000);

    // fill it: 16 entries and the output register
    ready_percent = 0;
    run_core_cycles(1000);
    if (expected.size() != 17) begin
      fail($sformatf("a stalled FIFO holds %0d beats, not 17", expected.size()));
    end
    ready_percent = 3;
    run_core_cycles(1000);
    $display("  traffic: %0d accepted, %0d popped, full at 17", accepted, popped);

    // chip reset alone, with the source holding a beat across it
    valid_percent = 90;
    ready_percent = 20;
    run_core_cycles(400);
    hold_valid = 1'b1;
    @(posedge chip_clk);
    chip_rst_n = 1'b0;
    repeat (8) @(posedge chip_clk);
    chip_rst_n = 1'b1;
    first_after_reset = 1'b1;
    first_seen = 1'b0;
    expect_open("chip reset");
    @(posedge chip_clk);
    hold_valid = 1'b0;
    ready_percent = 60;
    run_core_cycles(2000);
    if (!first_seen) begin
      fail("no beat came out after the chip reset");
    end
    $display("  chip reset alone: %0d beats flushed in total so far", flushed);

    // core reset alone
    valid_percent = 90;
    ready_percent = 20;
    run_core_cycles(400);
    hold_valid = 1'b1;
    @(posedge core_clk);
    core_rst_n = 1'b0;
    run_core_cycles(30);
    core_rst_n = 1'b1;
    first_seen = 1'b0;
    expect_open("core reset");
    @(posedge chip_clk);
    hold_valid = 1'b0;
    ready_percent = 60;
    run_core_cycles(2000);
    if (!first_seen) begin
      fail("no beat came out after the core reset");
    end

    // both again, then a clean drain
    core_rst_n = 1'b0;
    chip_rst_n = 1'b0;
    repeat (6) @(posedge chip_clk);
    core_rst_n = 1'b1;
    chip_rst_n = 1'b1;
    expect_open("both resets");
    valid_percent = 70;
    run_core_cycles(2000);
    drain();

    $display("  %0d accepted, %0d popped, %0d flushed by resets", accepted, popped, flushed);
    if (popped == 0 || accepted != popped + flushed) begin
      fail($sformatf("count mismatch: accepted %0d popped %0d flushed %0d", accepted, popped, flushed));
    end
    if (errors == 0) begin
      $display("TEST PASS tb_ingress_fifo");
    end else begin
      $fatal(1, "TEST FAIL tb_ingress_fifo: %0d errors", errors);
    end
    $finish;
  end

endmodule
