// Writes combined chips into the four chip-buffer SRAMs and serves the engine's
// reads. The macros have no write mask and a word holds two chips, so each
// channel keeps the first chip of a pair in its own pair register and the whole
// word is written when the partner arrives, in either order. A fill count per
// channel announces a half after its 32nd pair. Writes take their bank first
// and a read of that half waits one cycle.
module cckrx_chip_buffer
  import cckrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,

  input  logic              res_valid,
  input  logic [3:0]        res_chan,
  input  logic [6:0]        res_pos,
  input  logic [31:0]       res_data,

  output logic              half_valid,
  output logic [3:0]        half_chan,
  output logic              half_index,

  input  logic              rd_valid,
  output logic              rd_ready,
  input  logic [3:0]        rd_chan,
  input  logic [4:0]        rd_quad,
  output logic              rd_data_valid,
  output logic [127:0]      rd_data,

  output logic [3:0]        ram_ce,
  output logic [3:0]        ram_we,
  output logic [7:0]        ram_addr [4],
  output logic [63:0]       ram_wdata [4],
  input  logic [63:0]       ram_rdata [4]
);

  localparam int PAIRS = 32;

  // ---------------------------------------------------------------------------
  // result register
  // ---------------------------------------------------------------------------
  logic              in_valid_q;
  logic [3:0]        in_chan_q;
  logic [6:0]        in_pos_q;
  logic [31:0]       in_data_q;
  logic [N_CHAN-1:0] in_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_chan_q <= res_chan;
    in_pos_q <= res_pos;
    in_data_q <= res_data;
    for (int chan = 0; chan < N_CHAN; chan++) begin
      in_select_q[chan] <= res_valid & (res_chan == 4'(chan));
    end
  end

  // ---------------------------------------------------------------------------
  // pair registers and fill counts
  // ---------------------------------------------------------------------------
  logic [31:0] held_data [N_CHAN];
  logic        held_valid [N_CHAN];
  logic        held_odd [N_CHAN];
  logic [4:0]  fill [N_CHAN];

  logic [31:0] partner;
  logic        partner_valid;
  logic        partner_odd;
  logic [4:0]  fill_now;
  logic        complete;
  logic        held_valid_next;
  logic [4:0]  fill_next;

  always_comb begin
    partner = '0;
    partner_valid = 1'b0;
    partner_odd = 1'b0;
    fill_now = '0;
    for (int chan = 0; chan < N_CHAN; chan++) begin
      if (in_select_q[chan]) begin
        partner = partner | held_data[chan];
        partner_valid = partner_valid | held_valid[chan];
        partner_odd = partner_odd | held_odd[chan];
        fill_now = fill_now | fill[chan];
      end
    end
  end

  assign complete = in_valid_q & partner_valid & (partner_odd != in_pos_q[0]);
  assign held_valid_next = rst_n & ~complete;
  assign fill_next = !rst_n ? '0 : (complete ? fill_now + 5'd1 : fill_now);

  // The gates stay open during reset so that valid bits and counts clear.
  for (genvar chan = 0; chan < N_CHAN; chan++) begin : g_pair
    logic        pair_clk;
    logic [31:0] data_q;
    logic        valid_q;
    logic        odd_q;
    logic [4:0]  fill_q;

    cckrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | in_select_q[chan]),
      .test_enable (scan_mode),
      .gclk        (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      data_q <= in_data_q;
      valid_q <= held_valid_next;
      odd_q <= in_pos_q[0];
      fill_q <= fill_next;
    end

    assign held_data[chan] = data_q;
    assign held_valid[chan] = valid_q;
    assign held_odd[chan] = odd_q;
    assign fill[chan] = fill_q;
  end

  // half announcements
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= complete & (fill_now == 5'(PAIRS - 1));
    end
  end

  always_ff @(posedge clk) begin
    half_chan <= in_chan_q;
    half_index <= in_pos_q[6];
  end

  // ---------------------------------------------------------------------------
  // memory port
  // ---------------------------------------------------------------------------
  logic [1:0]  write_bank;
  logic [7:0]  write_addr;
  logic [7:0]  read_addr;
  logic        read_go;
  logic [3:0]  ce_q;
  logic [3:0]  we_q;
  logic [7:0]  addr_q [4];
  logic [63:0] wdata_q;

  assign write_bank = {in_pos_q[6], in_pos_q[1]};
  assign write_addr = {in_chan_q, in_pos_q[5:2]};
  assign read_addr = {rd_chan, rd_quad[3:0]};

  // Reads wait whenever a result for the same half is in the pair stage, which
  // is a superset of the cycles in which a write takes one of its banks.
  assign rd_ready = ~(in_valid_q & (in_pos_q[6] == rd_quad[4]));
  assign read_go = rd_valid & rd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= '0;
      we_q <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        ce_q[bank] <= (complete & (write_bank == 2'(bank)))
                    | (read_go & (rd_quad[4] == bank[1]));
        we_q[bank] <= complete & (write_bank == 2'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      addr_q[bank] <= (complete & (write_bank == 2'(bank))) ? write_addr : read_addr;
    end
    wdata_q <= in_pos_q[0] ? {in_data_q, partner} : {partner, in_data_q};
  end

  assign ram_ce = ce_q;
  assign ram_we = we_q;
  assign ram_addr = addr_q;
  for (genvar bank = 0; bank < 4; bank++) begin : g_wdata
    assign ram_wdata[bank] = wdata_q;
  end

  // ---------------------------------------------------------------------------
  // read data, two cycles after the request is taken
  // ---------------------------------------------------------------------------
  logic [1:0] read_valid_q;
  logic [1:0] read_half_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= '0;
    end else begin
      read_valid_q <= {read_valid_q[0], read_go};
    end
  end

  always_ff @(posedge clk) begin
    read_half_q <= {read_half_q[0], rd_quad[4]};
  end

  assign rd_data_valid = read_valid_q[1];
  assign rd_data = read_half_q[1] ? {ram_rdata[3], ram_rdata[2]} : {ram_rdata[1], ram_rdata[0]};

endmodule
