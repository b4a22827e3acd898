// Per-channel event counters behind one increment and read port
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
  logic [5:0]  select;
  logic [15:0] selected;
  logic [15:0] base;
  logic [15:0] incremented;

  // An event takes the port, and a read of a counter waits for a cycle without one.
  assign select = evt_valid ? evt_index : read_index;

  always_comb begin
    selected = '0;
    for (int i = 0; i < N_COUNTERS; i++) begin
      if (select == 6'(i)) begin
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

  assign read_data = selected;

endmodule
