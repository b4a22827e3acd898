// Engine context of the 13 channels, in flops, one writer per field
module cckrx_chan_context
  import cckrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // the channel whose context the sequencer reads and writes
  input  logic [3:0]        sel_chan,

  // block state, read at block start and written back at block end
  output logic              rd_locked,
  output logic [1:0]        rd_rate,
  output logic              rd_psdu,
  output logic [IDX_W-1:0]  rd_next_start,
  output logic [3:0]        rd_search_offset,
  output logic              rd_search_valid,
  output logic              rd_started,
  output logic [3:0]        rd_last_angle,
  output logic [1:0]        rd_last_quadrant,
  output logic [5:0]        rd_last_codeword,
  output logic [IDX_W-1:0]  rd_count,
  output logic              rd_odd,
  output logic              rd_taps_in_use,
  output logic              rd_sfd_found,

  input  logic              wr_valid,
  input  logic              wr_locked,
  input  logic [1:0]        wr_rate,
  input  logic              wr_psdu,
  input  logic [IDX_W-1:0]  wr_next_start,
  input  logic [3:0]        wr_search_offset,
  input  logic              wr_search_valid,
  input  logic [3:0]        wr_last_angle,
  input  logic [1:0]        wr_last_quadrant,
  input  logic [5:0]        wr_last_codeword,
  input  logic [IDX_W-1:0]  wr_count,
  input  logic              wr_odd,
  input  logic              wr_taps_in_use,
  input  logic              wr_sfd_found,

  // switch posted by the trainer, consumed by the sequencer
  input  logic              sw_valid,
  input  logic [3:0]        sw_chan,
  input  logic [IDX_W-1:0]  sw_chip,
  input  logic [3:0]        sw_angle,
  input  logic              sw_consume,
  output logic              rd_sw_pending,
  output logic [IDX_W-1:0]  rd_sw_chip,
  output logic [3:0]        rd_sw_angle,

  // trained taps that no block has kept the grid on yet
  input  logic              prove,
  output logic              rd_taps_unproven,

  // filled halves: base index and index modulo 11 of the next half
  input  logic              arrive_valid,
  input  logic [3:0]        arrive_chan,
  output logic [9:0]        rd_next_half,
  output logic [3:0]        rd_next_phase,

  // back to search
  input  logic [N_CHAN-1:0] clear
);

  logic              locked [N_CHAN];
  logic [1:0]        rate [N_CHAN];
  logic              psdu [N_CHAN];
  logic [IDX_W-1:0]  next_start [N_CHAN];
  logic [3:0]        search_offset [N_CHAN];
  logic              search_valid [N_CHAN];
  logic              started [N_CHAN];
  logic [3:0]        last_angle [N_CHAN];
  logic [1:0]        last_quadrant [N_CHAN];
  logic [5:0]        last_codeword [N_CHAN];
  logic [IDX_W-1:0]  count [N_CHAN];
  logic              odd [N_CHAN];
  logic              taps_in_use [N_CHAN];
  logic              sfd_found [N_CHAN];
  logic              sw_pending [N_CHAN];
  logic [IDX_W-1:0]  sw_chip_q [N_CHAN];
  logic [3:0]        sw_angle_q [N_CHAN];
  logic              taps_unproven [N_CHAN];
  logic [9:0]        next_half [N_CHAN];
  logic [3:0]        next_phase [N_CHAN];

  for (genvar c = 0; c < N_CHAN; c++) begin : g_chan
    logic write;
    logic post;
    logic arrive;

    assign write = wr_valid && sel_chan == 4'(c);
    assign post = sw_valid && sw_chan == 4'(c);
    assign arrive = arrive_valid && arrive_chan == 4'(c);

    // state that decides what a block does
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        locked[c] <= 1'b0;
        psdu[c] <= 1'b0;
        search_valid[c] <= 1'b0;
        started[c] <= 1'b0;
        taps_in_use[c] <= 1'b0;
        sfd_found[c] <= 1'b0;
      end else if (clear[c]) begin
        locked[c] <= 1'b0;
        psdu[c] <= 1'b0;
        search_valid[c] <= 1'b0;
        taps_in_use[c] <= 1'b0;
        sfd_found[c] <= 1'b0;
      end else if (write) begin
        locked[c] <= wr_locked;
        psdu[c] <= wr_psdu;
        search_valid[c] <= wr_search_valid;
        started[c] <= 1'b1;
        taps_in_use[c] <= wr_taps_in_use;
        sfd_found[c] <= wr_sfd_found;
      end
    end

    // values that a locked block sets before it uses them
    always_ff @(posedge clk) begin
      if (write) begin
        rate[c] <= wr_rate;
        next_start[c] <= wr_next_start;
        search_offset[c] <= wr_search_offset;
        last_angle[c] <= wr_last_angle;
        last_quadrant[c] <= wr_last_quadrant;
        last_codeword[c] <= wr_last_codeword;
        count[c] <= wr_count;
        odd[c] <= wr_odd;
      end
    end

    // A post in the cycle of a consume is a newer switch and survives it.
    // A post in the cycle of a clear belongs to the frame being dropped.
    always_ff @(posedge clk) begin
      if (!rst_n || clear[c]) begin
        sw_pending[c] <= 1'b0;
      end else if (post) begin
        sw_pending[c] <= 1'b1;
      end else if (sw_consume && sel_chan == 4'(c)) begin
        sw_pending[c] <= 1'b0;
      end
    end

    // A post in the cycle of a prove is a newer training and stays unproven.
    always_ff @(posedge clk) begin
      if (!rst_n || clear[c]) begin
        taps_unproven[c] <= 1'b0;
      end else if (post) begin
        taps_unproven[c] <= 1'b1;
      end else if (prove && sel_chan == 4'(c)) begin
        taps_unproven[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (post) begin
        sw_chip_q[c] <= sw_chip;
        sw_angle_q[c] <= sw_angle;
      end
    end

    // 64 chips advance the index by 9 modulo 11
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_half[c] <= '0;
        next_phase[c] <= '0;
      end else if (arrive) begin
        next_half[c] <= next_half[c] + 10'd1;
        next_phase[c] <= next_phase[c] >= 4'd2 ? next_phase[c] - 4'd2 : next_phase[c] + 4'd9;
      end
    end
  end

  // read side
  logic [3:0] index;

  assign index = sel_chan < 4'(N_CHAN) ? sel_chan : 4'd0;

  assign rd_locked = locked[index];
  assign rd_rate = rate[index];
  assign rd_psdu = psdu[index];
  assign rd_next_start = next_start[index];
  assign rd_search_offset = search_offset[index];
  assign rd_search_valid = search_valid[index];
  assign rd_started = started[index];
  assign rd_last_angle = last_angle[index];
  assign rd_last_quadrant = last_quadrant[index];
  assign rd_last_codeword = last_codeword[index];
  assign rd_count = count[index];
  assign rd_odd = odd[index];
  assign rd_taps_in_use = taps_in_use[index];
  assign rd_sfd_found = sfd_found[index];
  assign rd_sw_pending = sw_pending[index];
  assign rd_sw_chip = sw_chip_q[index];
  assign rd_sw_angle = sw_angle_q[index];
  assign rd_taps_unproven = taps_unproven[index];
  assign rd_next_half = next_half[index];
  assign rd_next_phase = next_phase[index];

endmodule
