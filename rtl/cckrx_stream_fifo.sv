// Word FIFO in flops with a registered output stage
module cckrx_stream_fifo #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 42
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  output logic [$clog2(DEPTH):0]     used,
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [WIDTH-1:0]           out_data
);

  localparam int COUNT_W = $clog2(DEPTH) + 1;

  // One-hot pointers keep the read select off a wide decoder, since every
  // pointer bit would otherwise fan out to the whole word mux.
  logic [WIDTH-1:0]   memory [DEPTH];
  logic [DEPTH-1:0]   write_slot;
  logic [DEPTH-1:0]   read_slot;
  logic [COUNT_W-1:0] used_q;
  logic               out_valid_q;
  logic [WIDTH-1:0]   out_data_q;
  logic [WIDTH-1:0]   head;
  logic               pop;

  assign pop = (!out_valid_q || out_ready) && used_q != '0;

  // storage
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_slot[i]) begin
        memory[i] <= push_data;
      end
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head |= memory[i] & {WIDTH{read_slot[i]}};
    end
  end

  // pointers and fill count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      used_q <= '0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      if (push && !pop) begin
        used_q <= used_q + 1'b1;
      end else if (pop && !push) begin
        used_q <= used_q - 1'b1;
      end
    end
  end

  // output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (pop) begin
      out_valid_q <= 1'b1;
    end else if (out_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data_q <= head;
    end
  end

  assign used = used_q;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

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

  // the back end reserves room for frame ends, so a push never meets a full FIFO
  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1) begin
      assert (!(push && used_q == COUNT_W'(DEPTH) && !pop))
        else $error("stream FIFO overflow");
    end
  end
`endif

endmodule
