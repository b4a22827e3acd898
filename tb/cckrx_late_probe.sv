// Probe of the decision engine for the late-offset replay, bound in by make late-offset-probe only
`timescale 1ns/1ps

package cckrx_late_probe_pkg;
  int probe_fd = 0;
  bit probe_tried = 0;

  // The file is opened by the first line, so the modules need no start order.
  function automatic void probe_line(string text);
    string name;
    if (!probe_tried) begin
      probe_tried = 1;
      if ($value$plusargs("probe_file=%s", name)) begin
        probe_fd = $fopen(name, "w");
        if (probe_fd == 0) $fatal(1, "probe: cannot write %s", name);
      end
    end
    if (probe_fd != 0) $fwrite(probe_fd, "%s\n", text);
  endfunction
endpackage

// Every sample beat of every channel with its chip index
module cckrx_beat_probe
  import cckrx_late_probe_pkg::*;
(
  input logic        clk,
  input logic        beat_valid,
  input logic [3:0]  beat_chan,
  input logic [15:0] beat_index,
  input logic [63:0] beat_data
);
  always @(posedge clk) begin
    if (beat_valid === 1'b1) begin
      probe_line($sformatf("BEAT %0d %0d %016h", beat_chan, beat_index, beat_data));
    end
  end
endmodule

// Tap words that the pattern builder reads, once for each new word
module cckrx_tap_probe
  import cckrx_late_probe_pkg::*;
(
  input logic         clk,
  input logic         tap_valid,
  input logic         tap_ready,
  input logic [3:0]   tap_chan,
  input logic [1:0]   tap_chain,
  input logic         tap_rvalid,
  input logic [255:0] tap_rdata
);
  logic [5:0]   requested [$];
  logic [255:0] last_word [16][4];
  bit           seen [16][4];

  always @(posedge clk) begin
    if (tap_rvalid === 1'b1 && requested.size() > 0) begin
      logic [5:0] source;
      source = requested.pop_front();
      if (!seen[source[5:2]][source[1:0]] || last_word[source[5:2]][source[1:0]] !== tap_rdata) begin
        seen[source[5:2]][source[1:0]] = 1;
        last_word[source[5:2]][source[1:0]] = tap_rdata;
        probe_line($sformatf("TAPS %0d %0d %064h", source[5:2], source[1:0], tap_rdata));
      end
    end
    if (tap_valid === 1'b1 && tap_ready === 1'b1) begin
      requested.push_back({tap_chan, tap_chain});
    end
  end
endmodule

// A line for each detection, and one for each CCK codeword: the chips that
// enter the canceller and the correlator, the pattern entry read and the
// quadrant it is turned by, then the decision. The next codeword enters the
// loop before this one's symbol leaves, so the entries wait in a queue.
module cckrx_codeword_probe
  import cckrx_late_probe_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic [3:0]  cur_chan,
  input logic        cck_capture,
  input logic [15:0] w_start,
  input logic        issue,
  input logic        loop_compute,
  input logic [31:0] work [8],
  input logic [83:0] pattern,
  input logic [5:0]  codeword,
  input logic [1:0]  quadrant,
  input logic        sym_valid,
  input logic [3:0]  sym_angle,
  input logic [7:0]  sym_bits,
  input logic        block_abort,
  input logic        det_valid,
  input logic [3:0]  det_chan,
  input logic [1:0]  det_chain,
  input logic [15:0] det_sym_chip
);
  logic [15:0] start_q;
  logic [5:0]  address_q;
  string       entered [$];

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (det_valid === 1'b1) begin
        probe_line($sformatf("LOCK %0d %0d %0d", det_chan, det_chain, det_sym_chip));
      end
      if (sym_valid === 1'b1 && entered.size() > 0) begin
        probe_line($sformatf("%s %0d %0d %0d %02h", entered.pop_front(), codeword, quadrant, sym_angle, sym_bits));
      end
      if (block_abort === 1'b1 && entered.size() > 0 && sym_valid !== 1'b1) begin
        probe_line($sformatf("%s aborted", entered.pop_front()));
      end
      if (loop_compute === 1'b1) begin
        string chips;
        chips = "";
        for (int i = 0; i < 8; i++) begin
          chips = {chips, $sformatf(" %0d %0d", $signed(work[i][15:0]), $signed(work[i][31:16]))};
        end
        entered.push_back($sformatf("CW %0d %0d%s %021h %0d %0d", cur_chan, start_q, chips, pattern, address_q,
                                    quadrant));
      end
      if (cck_capture === 1'b1) begin
        start_q <= w_start;
      end
      if (issue === 1'b1) begin
        address_q <= codeword;
      end
    end
  end
endmodule

bind cckrx_tap_trainer cckrx_beat_probe u_beat_probe (
  .clk        (clk),
  .beat_valid (beat_valid),
  .beat_chan  (beat_chan),
  .beat_index (beat_index),
  .beat_data  (beat_data)
);

bind cckrx_pattern_builder cckrx_tap_probe u_tap_probe (
  .clk        (clk),
  .tap_valid  (tap_valid),
  .tap_ready  (tap_ready),
  .tap_chan   (tap_chan),
  .tap_chain  (tap_chain),
  .tap_rvalid (tap_rvalid),
  .tap_rdata  (tap_rdata)
);

bind cckrx_engine cckrx_codeword_probe u_codeword_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .cur_chan     (cur_chan),
  .cck_capture  (cck_capture),
  .w_start      (w_start),
  .issue        (issue),
  .loop_compute (loop_compute),
  .work         (work),
  .pattern      (u_isi_cancel.pattern_q),
  .codeword     (decided_codeword),
  .quadrant     (decided_quadrant),
  .sym_valid    (walsh_sym_valid),
  .sym_angle    (walsh_sym_angle),
  .sym_bits     (walsh_sym_bits),
  .block_abort  (block_abort),
  .det_valid    (det_valid),
  .det_chan     (det_chan),
  .det_chain    (det_chain),
  .det_sym_chip (det_sym_chip)
);
