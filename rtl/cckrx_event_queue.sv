// Event queue from the core to the register file, each event shown for two core cycles
module cckrx_event_queue #(
  parameter int DEPTH = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [1:0] push_type,
  input  logic [3:0] push_chan,
  output logic       evt_valid,
  output logic [1:0] evt_type,
  output logic [3:0] evt_chan
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [5:0]       memory [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   used;
  logic             full;
  logic             accept;
  logic             pop;
  logic             evt_valid_q;
  logic             second_q;
  logic [5:0]       evt_q;

  assign full = used == (PTR_W + 1)'(DEPTH);
  assign accept = push && (!full || pop);

  // The register file samples on every second core edge, so an event held for
  // two core cycles is seen there exactly once.
  assign pop = (!evt_valid_q || second_q) && used != '0;

  always_ff @(posedge clk) begin
    if (accept) begin
      memory[write_ptr] <= {push_type, push_chan};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      used <= '0;
    end else begin
      if (accept) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (accept && !pop) begin
        used <= used + 1'b1;
      end else if (pop && !accept) begin
        used <= used - 1'b1;
      end
    end
  end

  // output, held two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid_q <= 1'b0;
      second_q <= 1'b0;
    end else if (evt_valid_q && !second_q) begin
      second_q <= 1'b1;
    end else begin
      evt_valid_q <= pop;
      second_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      evt_q <= memory[read_ptr];
    end
  end

  assign evt_valid = evt_valid_q;
  assign evt_type = evt_q[5:4];
  assign evt_chan = evt_q[3:0];

  // at most two events per channel can meet in a burst, well inside the depth
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && full && !pop))
        else $error("event queue overflow");
    end
  end

endmodule
