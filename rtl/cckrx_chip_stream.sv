// Chip buffer reader: reads whole quads of a chip range and hands out one chip a cycle
module cckrx_chip_stream
  import cckrx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // range, inclusive, at most 128 chips
  input  logic             start,
  input  logic [3:0]       start_chan,
  input  logic [IDX_W-1:0] first_chip,
  input  logic [IDX_W-1:0] last_chip,
  input  logic             flush,

  // chip buffer read port
  output logic             cb_rd_valid,
  input  logic             cb_rd_ready,
  output logic [3:0]       cb_rd_chan,
  output logic [4:0]       cb_rd_quad,
  input  logic             cb_rd_data_valid,
  input  logic [127:0]     cb_rd_data,

  // chips in order
  output logic             chip_valid,
  input  logic             chip_ready,
  output logic [31:0]      chip_data,
  output logic [IDX_W-1:0] chip_index
);

  // Two quads are in flight or held at most: the one being handed out and
  // the next. A quad lasts four cycles and a read returns in two, so two
  // are enough for one chip a cycle.
  logic             active;
  logic [3:0]       chan;
  logic [4:0]       read_quad;
  logic [5:0]       quads_left;
  logic [7:0]       chips_left;
  logic [IDX_W-1:0] out_index;
  logic [127:0]     quad_data [2];
  logic             head;
  logic [1:0]       held;
  logic             returning_1;
  logic             returning_2;
  logic             keep_1;
  logic             keep_2;
  logic             read_fire;
  logic             chip_fire;
  logic             pop;
  logic [1:0]       in_use;

  assign in_use = held + 2'(keep_1) + 2'(keep_2);
  assign cb_rd_valid = active & (quads_left != 6'd0) & (in_use < 2'd2);
  assign cb_rd_chan = chan;
  assign cb_rd_quad = read_quad;
  assign read_fire = cb_rd_valid & cb_rd_ready;

  assign chip_valid = active & (held != 2'd0) & (chips_left != 8'd0);
  assign chip_data = quad_data[head][32 * out_index[1:0] +: 32];
  assign chip_index = out_index;
  assign chip_fire = chip_valid & chip_ready;
  assign pop = chip_fire & ((out_index[1:0] == 2'd3) | (chips_left == 8'd1));

  // range and read side
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      active <= 1'b0;
      quads_left <= '0;
      chips_left <= '0;
      keep_1 <= 1'b0;
      keep_2 <= 1'b0;
    end else begin
      keep_1 <= read_fire;
      keep_2 <= keep_1;
      if (start) begin
        active <= 1'b1;
        quads_left <= 6'(last_chip[IDX_W-1:2] - first_chip[IDX_W-1:2]) + 6'd1;
        chips_left <= 8'(last_chip - first_chip) + 8'd1;
      end else begin
        if (read_fire) begin
          quads_left <= quads_left - 6'd1;
        end
        if (chip_fire) begin
          chips_left <= chips_left - 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      chan <= start_chan;
      read_quad <= first_chip[6:2];
      out_index <= first_chip;
    end else begin
      if (read_fire) begin
        read_quad <= read_quad + 5'd1;
      end
      if (chip_fire) begin
        out_index <= out_index + IDX_W'(1);
      end
    end
  end

  // quad store
  always_ff @(posedge clk) begin
    if (!rst_n || flush || start) begin
      head <= 1'b0;
      held <= '0;
    end else begin
      if (pop) begin
        head <= !head;
      end
      held <= held + 2'(keep_2) - 2'(pop);
    end
  end

  // The slot behind the held quads is free whether or not the head pops.
  always_ff @(posedge clk) begin
    if (keep_2) begin
      quad_data[head ^ held[0]] <= cb_rd_data;
    end
  end

  // A flush drops the reads in flight, but their data still comes back
  // exactly two cycles after each accepted read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returning_1 <= 1'b0;
      returning_2 <= 1'b0;
    end else begin
      returning_1 <= read_fire;
      returning_2 <= returning_1;
    end
  end

`ifndef SYNTHESIS
  // Checked only after the first edge with the reset low, and while the
  // reset is known to be high. Until the synchronizer has taken three edges
  // its output is unknown, and in runs whose flops start at random values
  // the counters mean nothing before that edge.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1) begin
      assert (cb_rd_data_valid == returning_2)
        else $error("chip buffer read data out of step");
    end
  end
`endif

endmodule
