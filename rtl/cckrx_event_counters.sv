// Per-channel event counters with one increment port and one read port
module cckrx_event_counters
  import cckrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        evt_valid,
  input  logic [5:0]  evt_index,
  input  logic        clear_valid,
  input  logic [5:0]  clear_index,
  input  logic [5:0]  read_index,
  output logic [15:0] read_data
);

  localparam int N_COUNTERS = 4 * N_CHAN;

  logic [15:0] count_q [N_COUNTERS];
  logic [15:0] selected;
  logic [15:0] base;
  logic [15:0] incremented;

  // counter of the event
  always_comb begin
    selected = '0;
    for (int i = 0; i < N_COUNTERS; i++) begin
      if (evt_index == 6'(i)) begin
        selected = count_q[i];
      end
    end
  end

  // a clear in the same cycle goes first, so the event is counted after it
  assign base = (clear_valid && clear_index == evt_index) ? 16'd0 : selected;
  assign incremented = (base == 16'hFFFF) ? base : base + 1'b1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < N_COUNTERS; i++) begin
      if (!rst_n) begin
        count_q[i] <= '0;
      end else if (evt_valid && evt_index == 6'(i)) begin
        count_q[i] <= incremented;
      end else if (clear_valid && clear_index == 6'(i)) begin
        count_q[i] <= '0;
      end
    end
  end

  // The read has its own mux and never waits for an event, so it always sees
  // the count from before a clear taken with it.
  always_comb begin
    read_data = '0;
    for (int i = 0; i < N_COUNTERS; i++) begin
      if (read_index == 6'(i)) begin
        read_data = count_q[i];
      end
    end
  end

endmodule
