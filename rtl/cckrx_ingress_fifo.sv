// Dual-clock FIFO of 16 beats from the channelizer's chip clock into the core
// clock. Entries are flops, written through one clock gate each, and the
// pointers cross in Gray code. smp_ready is a flop that stays low while the
// write side is in reset and until the read side reports that the core is open,
// so no beat is taken that the core cannot keep.
module cckrx_ingress_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        scan_mode,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [3:0]  smp_chan,
  input  logic [63:0] smp_data,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_open,
  output logic        pop_valid,
  input  logic        pop_ready,
  output logic [3:0]  pop_chan,
  output logic [63:0] pop_data
);

  localparam int DEPTH = 16;
  localparam int ENTRY_W = 68;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [ENTRY_W-1:0] entry_q [DEPTH];
  logic [ENTRY_W-1:0] out_q;
  logic               out_clk;

  logic [4:0] wr_bin_q;
  logic [4:0] wr_gray_q;
  logic [4:0] wr_bin_next;
  logic [4:0] wr_gray_next;
  logic [4:0] rd_gray_wr;
  logic       open_wr;
  logic       smp_ready_q;
  logic       push;
  logic       full_next;

  logic [4:0] rd_bin_q;
  logic [4:0] rd_gray_q;
  logic [4:0] wr_gray_rd;
  logic       open_q;
  logic       pop_valid_q;
  logic       empty;
  logic       take;

  // ---------------------------------------------------------------------------
  // write side
  // ---------------------------------------------------------------------------
  assign push = smp_valid & smp_ready_q;
  assign wr_bin_next = wr_bin_q + {4'd0, push};
  assign wr_gray_next = to_gray(wr_bin_next);
  assign full_next = wr_gray_next == {~rd_gray_wr[4:3], rd_gray_wr[2:0]};

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
      smp_ready_q <= 1'b0;
    end else begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_gray_next;
      smp_ready_q <= open_wr & ~full_next;
    end
  end

  assign smp_ready = smp_ready_q;

  // entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    cckrx_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (push & (wr_bin_q[3:0] == entry)),
      .test_enable (scan_mode),
      .gclk        (entry_clk)
    );

    logic [ENTRY_W-1:0] data_q;

    always_ff @(posedge entry_clk) begin
      data_q <= {smp_chan, smp_data};
    end

    assign entry_q[entry] = data_q;
  end

  // read pointer and open flag into the write side
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_rd_sync
    cckrx_sync_bit u_sync (
      .clk (wr_clk),
      .d   (rd_gray_q[bit_index]),
      .q   (rd_gray_wr[bit_index])
    );
  end

  cckrx_sync_bit u_open_sync (
    .clk (wr_clk),
    .d   (open_q),
    .q   (open_wr)
  );

  // ---------------------------------------------------------------------------
  // read side
  // ---------------------------------------------------------------------------
  assign empty = rd_gray_q == wr_gray_rd;
  assign take = ~empty & (~pop_valid_q | pop_ready);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
      pop_valid_q <= 1'b0;
      open_q <= 1'b0;
    end else begin
      if (take) begin
        rd_bin_q <= rd_bin_q + 5'd1;
        rd_gray_q <= to_gray(rd_bin_q + 5'd1);
      end
      pop_valid_q <= ~empty | (pop_valid_q & ~pop_ready);
      open_q <= rd_open;
    end
  end

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_wr_sync
    cckrx_sync_bit u_sync (
      .clk (rd_clk),
      .d   (wr_gray_q[bit_index]),
      .q   (wr_gray_rd[bit_index])
    );
  end

  // output register
  cckrx_clock_gate u_out_gate (
    .clk         (rd_clk),
    .enable      (take),
    .test_enable (scan_mode),
    .gclk        (out_clk)
  );

  // An entry is stable for two read clocks before its pointer arrives, so this
  // chip-to-core path needs only the bound that the constraints give it.
  always_ff @(posedge out_clk) begin
    out_q <= entry_q[rd_bin_q[3:0]];
  end

  assign pop_valid = pop_valid_q;
  assign pop_chan = out_q[67:64];
  assign pop_data = out_q[63:0];

endmodule
