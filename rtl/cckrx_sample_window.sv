// Keeps the last samples of all 52 chain streams and turns every popped beat of
// an enabled channel into a lane job. A channel's seven older samples sit in
// seven slots, and the sample of chip n goes into slot n mod 7 through its own
// clock gate, so nothing shifts. A beat waits in the beat register until the job
// register is free. The job then takes the beat and the channel's slots in slot
// order, and the lane puts them back in time order.
module cckrx_sample_window
  import cckrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic [N_CHAN-1:0] chan_enable,

  input  logic              pop_valid,
  output logic              pop_ready,
  input  logic [3:0]        pop_chan,
  input  logic [63:0]       pop_data,

  output logic              beat_valid,
  output logic [3:0]        beat_chan,
  output logic [IDX_W-1:0]  beat_index,
  output logic [63:0]       beat_data,

  output logic              job_valid,
  input  logic              job_ready,
  output logic [3:0]        job_chan,
  output logic [IDX_W-1:0]  job_chip,
  output logic [2:0]        job_residue,
  output logic [JOB_W-1:0]  job_samples
);

  localparam int SAMPLE_W = 2 * SMP_W;
  localparam int SLOTS = N_TAPS - 1;
  localparam int BEAT_W = N_CHAINS * SAMPLE_W;

  logic [BEAT_W-1:0] slot_q [N_CHAN][SLOTS];
  logic [IDX_W-1:0]  count_q [N_CHAN];
  logic [2:0]        residue_q [N_CHAN];

  // Every slot gate is open during reset, so the slots and counts clear.
  logic clearing;

  assign clearing = ~rst_n;

  // ---------------------------------------------------------------------------
  // beat register
  // ---------------------------------------------------------------------------
  logic              beat_pending_q;
  logic [N_CHAN-1:0] beat_select_q;
  logic [63:0]       beat_data_q;
  logic [3:0]        beat_chan_q;
  logic              beat_clk;
  logic [15:0]       enable_by_code;
  logic              advance;
  logic              keep;

  // Beats of disabled channels and of codes 13 to 15 are popped and dropped.
  assign enable_by_code = {{(16 - N_CHAN){1'b0}}, chan_enable};
  assign pop_ready = ~beat_pending_q & rst_n;
  assign keep = pop_valid & enable_by_code[pop_chan];
  assign advance = beat_pending_q & (~job_valid | job_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_pending_q <= 1'b0;
    end else if (pop_ready) begin
      beat_pending_q <= keep;
    end else if (advance) begin
      beat_pending_q <= 1'b0;
    end
  end

  cckrx_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (pop_ready),
    .test_enable (scan_mode),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_chan_q <= pop_chan;
    beat_data_q <= pop_data;
    for (int chan = 0; chan < N_CHAN; chan++) begin
      beat_select_q[chan] <= pop_chan == 4'(chan);
    end
  end

  // ---------------------------------------------------------------------------
  // slots of the beat's channel
  // ---------------------------------------------------------------------------
  logic [BEAT_W-1:0] old_samples [SLOTS];
  logic [IDX_W-1:0]  chip;
  logic [2:0]        residue;
  logic [IDX_W-1:0]  count_next;
  logic [2:0]        residue_next;
  logic [BEAT_W-1:0] write_data;

  always_comb begin
    chip = '0;
    residue = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      old_samples[slot] = '0;
    end
    for (int chan = 0; chan < N_CHAN; chan++) begin
      if (beat_select_q[chan]) begin
        chip = chip | count_q[chan];
        residue = residue | residue_q[chan];
        for (int slot = 0; slot < SLOTS; slot++) begin
          old_samples[slot] = old_samples[slot] | slot_q[chan][slot];
        end
      end
    end
  end

  assign count_next = clearing ? '0 : chip + 16'd1;
  assign residue_next = (clearing || residue == 3'(SLOTS - 1)) ? '0 : residue + 3'd1;
  assign write_data = clearing ? '0 : beat_data_q;

  // chip counter and its residue per channel, then the slots, each behind a gate
  for (genvar chan = 0; chan < N_CHAN; chan++) begin : g_chan
    logic             count_clk;
    logic [IDX_W-1:0] chan_count_q;
    logic [2:0]       chan_residue_q;

    cckrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (clearing | (advance & beat_select_q[chan])),
      .test_enable (scan_mode),
      .gclk        (count_clk)
    );

    always_ff @(posedge count_clk) begin
      chan_count_q <= count_next;
      chan_residue_q <= residue_next;
    end

    assign count_q[chan] = chan_count_q;
    assign residue_q[chan] = chan_residue_q;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic              slot_clk;
      logic [BEAT_W-1:0] data_q;

      logic write_slot;

      assign write_slot = clearing | (advance & beat_select_q[chan] & (chan_residue_q == 3'(slot)));

      cckrx_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_slot),
        .test_enable (scan_mode),
        .gclk        (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        data_q <= write_data;
      end

      assign slot_q[chan][slot] = data_q;
    end
  end

  // ---------------------------------------------------------------------------
  // job register
  // ---------------------------------------------------------------------------
  logic job_valid_q;
  logic beat_valid_q;
  logic job_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      job_valid_q <= advance | (job_valid_q & ~job_ready);
      beat_valid_q <= advance;
    end
  end

  cckrx_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_mode),
    .gclk        (job_clk)
  );

  // Per chain, entry 0 is the beat (x[n]) and entry 1 + s is slot s, which
  // holds x[n - i] for the i in 1 to 7 with (n - i) mod 7 = s.
  always_ff @(posedge job_clk) begin
    job_chan <= beat_chan_q;
    job_chip <= chip;
    job_residue <= residue;
    for (int chain = 0; chain < N_CHAINS; chain++) begin
      job_samples[chain*N_TAPS*SAMPLE_W +: SAMPLE_W] <= beat_data_q[chain*SAMPLE_W +: SAMPLE_W];
      for (int slot = 0; slot < SLOTS; slot++) begin
        job_samples[(chain*N_TAPS + 1 + slot)*SAMPLE_W +: SAMPLE_W] <=
          old_samples[slot][chain*SAMPLE_W +: SAMPLE_W];
      end
    end
  end

  assign job_valid = job_valid_q;

  // The beat is the newest sample of the job just loaded, so the trainer's copy
  // costs no register beyond the strobe.
  assign beat_valid = beat_valid_q;
  assign beat_chan = job_chan;
  assign beat_index = job_chip;
  always_comb begin
    for (int chain = 0; chain < N_CHAINS; chain++) begin
      beat_data[chain*SAMPLE_W +: SAMPLE_W] = job_samples[chain*N_TAPS*SAMPLE_W +: SAMPLE_W];
    end
  end

endmodule
