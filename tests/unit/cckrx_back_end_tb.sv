// Unit testbench of the back end: PLCP bit streams through to the MAC stream
module cckrx_back_end_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import cckrx_pkg::*;

  logic clk = 1'b0;

  always #444 clk = ~clk;

  logic             rst_n;
  logic             ingress_lost;
  logic             sym_valid;
  logic [3:0]       sym_chan;
  logic [7:0]       sym_bits;
  logic [3:0]       sym_nbits;
  logic             sym_psdu;
  logic             ack_valid;
  logic [3:0]       ack_chan;
  logic [1:0]       ack_action;
  logic [1:0]       ack_rate;
  logic [IDX_W-1:0] ack_count;
  logic             ovr_valid;
  logic [3:0]       ovr_chan;
  logic             release_valid;
  logic [3:0]       release_chan;
  logic             m_axis_tvalid;
  logic             m_axis_tready;
  logic [31:0]      m_axis_tdata;
  logic [3:0]       m_axis_tkeep;
  logic             m_axis_tlast;
  logic [3:0]       m_axis_tid;
  logic             m_axis_tuser;
  logic             evt_valid;
  logic [1:0]       evt_type;
  logic [3:0]       evt_chan;

  cckrx_back_end dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ingress_lost  (ingress_lost),
    .sym_valid     (sym_valid),
    .sym_chan      (sym_chan),
    .sym_bits      (sym_bits),
    .sym_nbits     (sym_nbits),
    .sym_psdu      (sym_psdu),
    .ack_valid     (ack_valid),
    .ack_chan      (ack_chan),
    .ack_action    (ack_action),
    .ack_rate      (ack_rate),
    .ack_count     (ack_count),
    .ovr_valid     (ovr_valid),
    .ovr_chan      (ovr_chan),
    .release_valid (release_valid),
    .release_chan  (release_chan),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .evt_valid     (evt_valid),
    .evt_type      (evt_type),
    .evt_chan      (evt_chan)
  );

  // ---------------------------------------------------------------------------
  // results
  // ---------------------------------------------------------------------------
  int failures = 0;
  int test_failures = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      test_failures++;
      $display("  mismatch: %s", what);
    end
  endtask

  task automatic finish_test(input string name);
    if (test_failures == 0) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s (%0d mismatches)", name, test_failures);
      failures++;
    end
    test_failures = 0;
  endtask

  // ---------------------------------------------------------------------------
  // transmitter (IEEE Std 802.11b, clause 18.2)
  // ---------------------------------------------------------------------------
  bit           tx_bits [N_CHAN][$];
  byte unsigned tx_bytes [N_CHAN][$];
  int           tx_start [N_CHAN];
  int           tx_sfd_end [N_CHAN];
  int           tx_header_end [N_CHAN];
  int           tx_rate [N_CHAN];
  int           tx_symbols [N_CHAN];

  function automatic logic [15:0] crc16(input bit bits [$]);
    logic [15:0] crc;
    bit          feedback;
    crc = 16'hFFFF;
    foreach (bits[i]) begin
      feedback = bits[i] ^ crc[15];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic int bits_per_symbol(input int rate);
    case (rate)
      RATE_1M: return 1;
      RATE_2M: return 2;
      RATE_5M5: return 4;
      default: return 8;
    endcase
  endfunction

  // signal_code < 0 takes the code of the rate, length < 0 the length of the bytes
  function automatic void tx_frame(input int chan, input bit short_preamble, input int rate,
                                   input int nbytes, input int start, input int signal_code,
                                   input int length, input bit bad_crc);
    bit          plain [$];
    bit          header [$];
    logic [6:0]  scrambler;
    logic [7:0]  signal;
    logic [7:0]  service;
    logic [15:0] field_length;
    logic [15:0] sfd;
    logic [15:0] fcs;
    bit          sent;
    int          extension;

    tx_bits[chan].delete();
    tx_bytes[chan].delete();
    tx_start[chan] = start;
    tx_rate[chan] = rate;

    repeat (short_preamble ? 56 : 128) begin
      plain.push_back(!short_preamble);
    end
    sfd = short_preamble ? 16'h05CF : 16'hF3A0;
    for (int i = 0; i < 16; i++) begin
      plain.push_back(sfd[i]);
    end
    tx_sfd_end[chan] = plain.size();

    service = 8'h00;
    case (rate)
      RATE_1M: begin
        signal = 8'h0A;
        field_length = 16'(8 * nbytes);
      end
      RATE_2M: begin
        signal = 8'h14;
        field_length = 16'(4 * nbytes);
      end
      RATE_5M5: begin
        signal = 8'h37;
        field_length = 16'((16 * nbytes + 10) / 11);
      end
      default: begin
        signal = 8'h6E;
        field_length = 16'((8 * nbytes + 10) / 11);
        extension = (int'(field_length) * 11) / 8 - nbytes;
        service[7] = extension[0];
      end
    endcase
    if (signal_code >= 0) begin
      signal = 8'(signal_code);
    end
    if (length >= 0) begin
      field_length = 16'(length);
    end
    for (int i = 0; i < 8; i++) begin
      header.push_back(signal[i]);
    end
    for (int i = 0; i < 8; i++) begin
      header.push_back(service[i]);
    end
    for (int i = 0; i < 16; i++) begin
      header.push_back(field_length[i]);
    end
    fcs = ~crc16(header);
    if (bad_crc) begin
      fcs[3] = !fcs[3];
    end
    for (int i = 15; i >= 0; i--) begin
      header.push_back(fcs[i]);
    end
    foreach (header[i]) begin
      plain.push_back(header[i]);
    end
    tx_header_end[chan] = plain.size();

    for (int n = 0; n < nbytes; n++) begin
      byte unsigned value;
      value = 8'($urandom);
      tx_bytes[chan].push_back(value);
      for (int i = 0; i < 8; i++) begin
        plain.push_back(value[i]);
      end
    end
    tx_symbols[chan] = nbytes * 8 / bits_per_symbol(rate);

    scrambler = short_preamble ? 7'b0011011 : 7'b1101100;
    foreach (plain[i]) begin
      sent = plain[i] ^ scrambler[3] ^ scrambler[6];
      scrambler = {scrambler[5:0], sent};
      tx_bits[chan].push_back(sent);
    end
  endfunction

  // a preamble that never reaches its SFD
  function automatic void tx_sync_only(input int chan, input int nbits);
    logic [6:0] scrambler;
    bit         sent;
    tx_bits[chan].delete();
    tx_bytes[chan].delete();
    tx_start[chan] = 0;
    tx_sfd_end[chan] = -1;
    tx_header_end[chan] = -1;
    scrambler = 7'b1101100;
    repeat (nbits) begin
      sent = 1'b1 ^ scrambler[3] ^ scrambler[6];
      scrambler = {scrambler[5:0], sent};
      tx_bits[chan].push_back(sent);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // engine model: one symbol a cycle at most, waits for the answer to every
  // symbol before the PSDU. Like the engine, it releases a channel after the
  // last symbol of a frame, with each overrun, on lost samples and when the
  // channel is disabled, one release a cycle, lowest channel first.
  // ---------------------------------------------------------------------------
  localparam int ENG_IDLE = 0;
  localparam int ENG_PREAMBLE = 1;
  localparam int ENG_PSDU = 2;
  localparam int ENG_DONE = 3;

  int eng_phase [N_CHAN];
  int eng_pos [N_CHAN];
  int eng_nbits [N_CHAN];
  bit eng_wait [N_CHAN];
  bit eng_first [N_CHAN];
  int eng_left [N_CHAN];
  int eng_abort_pos [N_CHAN];
  int eng_modes [N_CHAN];
  int eng_gap = 0;
  int eng_next = 0;
  int overrun_request = -1;
  int lost_request = 0;
  int race_delay [N_CHAN];
  int race_timer [N_CHAN];
  bit eng_hold [N_CHAN];
  int release_due [N_CHAN];
  int end_release_delay = -1;
  int disable_request = -1;
  int disable_pos [N_CHAN];

  // extra cycles from the last symbol of a frame to its release
  function automatic int end_release();
    return end_release_delay >= 0 ? end_release_delay : int'($urandom_range(0, 8));
  endfunction

  function automatic bit can_send(input int c);
    if (eng_pos[c] + eng_nbits[c] > tx_bits[c].size()) begin
      return 1'b0;
    end
    if (eng_hold[c]) begin
      return 1'b0;
    end
    return (eng_phase[c] == ENG_PREAMBLE && !eng_wait[c]) || (eng_phase[c] == ENG_PSDU && eng_left[c] > 0);
  endfunction

  always @(posedge clk) begin
    int c;
    logic [7:0] bits;

    if (ack_valid) begin
      c = int'(ack_chan);
      if (eng_phase[c] == ENG_PREAMBLE) begin
        check(eng_wait[c], $sformatf("chan %0d: answer without a symbol", c));
        eng_wait[c] = 1'b0;
        case (ack_action)
          ACK_MODE: begin
            check(eng_pos[c] == tx_sfd_end[c],
                  $sformatf("chan %0d: SFD found at bit %0d, sent at %0d", c, eng_pos[c], tx_sfd_end[c]));
            eng_nbits[c] = (ack_rate == RATE_2M) ? 2 : 1;
            eng_modes[c]++;
          end
          ACK_PSDU: begin
            check(eng_pos[c] == tx_header_end[c],
                  $sformatf("chan %0d: header ended at bit %0d, sent at %0d", c, eng_pos[c], tx_header_end[c]));
            check(int'(ack_rate) == tx_rate[c],
                  $sformatf("chan %0d: rate %0d, sent %0d", c, ack_rate, tx_rate[c]));
            check(int'(ack_count) == tx_symbols[c],
                  $sformatf("chan %0d: %0d PSDU symbols, sent %0d", c, ack_count, tx_symbols[c]));
            eng_nbits[c] = bits_per_symbol(int'(ack_rate));
            eng_left[c] = int'(ack_count);
            eng_phase[c] = ENG_PSDU;
          end
          ACK_ABORT: begin
            eng_phase[c] = ENG_DONE;
            eng_abort_pos[c] = eng_pos[c];
            release_due[c] = end_release();
          end
          default: begin
          end
        endcase
      end
    end

    sym_valid <= 1'b0;
    ovr_valid <= 1'b0;
    release_valid <= 1'b0;

    // an overrun timed against the header's last symbol
    for (int k = 0; k < N_CHAN; k++) begin
      if (race_timer[k] == 0) begin
        ovr_valid <= 1'b1;
        ovr_chan <= 4'(k);
        eng_phase[k] = ENG_DONE;
        race_timer[k] = -1;
        release_due[k] = 0;
      end else if (race_timer[k] > 0) begin
        race_timer[k]--;
      end
    end

    if (overrun_request >= 0) begin
      ovr_valid <= 1'b1;
      ovr_chan <= 4'(overrun_request);
      eng_phase[overrun_request] = ENG_DONE;
      release_due[overrun_request] = 0;
      overrun_request = -1;
    end

    if (lost_request > 0) begin
      ingress_lost <= 1'b1;
      lost_request--;
      for (int k = 0; k < N_CHAN; k++) begin
        if (eng_phase[k] != ENG_IDLE) begin
          eng_phase[k] = ENG_DONE;
        end
        if (!ingress_lost) begin
          release_due[k] = 0;
        end
      end
    end else begin
      ingress_lost <= 1'b0;
    end

    // a disabled channel sends nothing more and is released
    if (disable_request >= 0) begin
      if (eng_phase[disable_request] != ENG_IDLE) begin
        eng_phase[disable_request] = ENG_DONE;
      end
      disable_pos[disable_request] = eng_pos[disable_request];
      release_due[disable_request] = 0;
      disable_request = -1;
    end

    if (!rst_n) begin
      for (int k = 0; k < N_CHAN; k++) begin
        release_due[k] = -1;
      end
    end

    for (int k = 0; k < N_CHAN; k++) begin
      if (release_due[k] == 0) begin
        release_valid <= 1'b1;
        release_chan <= 4'(k);
        release_due[k] = -1;
        break;
      end
    end
    for (int k = 0; k < N_CHAN; k++) begin
      if (release_due[k] > 0) begin
        release_due[k]--;
      end
    end

    if (lost_request == 0 && $urandom_range(99) >= eng_gap) begin
      for (int k = 0; k < N_CHAN; k++) begin
        c = (eng_next + k) % N_CHAN;
        if (can_send(c)) begin
          bits = '0;
          for (int i = 0; i < eng_nbits[c]; i++) begin
            bits[i] = tx_bits[c][eng_pos[c] + i];
          end
          // the first decision after lock has no phase reference
          if (eng_first[c]) begin
            bits[0] = !bits[0];
            eng_first[c] = 1'b0;
          end
          sym_valid <= 1'b1;
          sym_chan <= 4'(c);
          sym_bits <= bits;
          sym_nbits <= 4'(eng_nbits[c]);
          sym_psdu <= eng_phase[c] == ENG_PSDU;
          eng_pos[c] += eng_nbits[c];
          if (eng_phase[c] == ENG_PSDU) begin
            eng_left[c]--;
            if (eng_left[c] == 0) begin
              eng_phase[c] = ENG_DONE;
              release_due[c] = end_release();
            end
          end else begin
            eng_wait[c] = 1'b1;
            if (race_delay[c] >= 0 && eng_pos[c] == tx_header_end[c]) begin
              race_timer[c] = race_delay[c];
              eng_hold[c] = 1'b1;
            end
          end
          eng_next = c + 1;
          break;
        end
      end
    end
  end

  task automatic start_engine(input int c);
    eng_phase[c] = ENG_PREAMBLE;
    eng_pos[c] = tx_start[c];
    eng_nbits[c] = 1;
    eng_wait[c] = 1'b0;
    eng_first[c] = 1'b1;
    eng_left[c] = 0;
    eng_abort_pos[c] = -1;
    eng_modes[c] = 0;
    eng_hold[c] = 1'b0;
  endtask

  function automatic bit engines_done();
    for (int c = 0; c < N_CHAN; c++) begin
      if (eng_phase[c] == ENG_PREAMBLE || eng_phase[c] == ENG_PSDU) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_engines(input int limit);
    int waited;
    waited = 0;
    while (!engines_done() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(engines_done(), "engines still running at the time limit");
    repeat (100) @(negedge clk);
    for (int c = 0; c < N_CHAN; c++) begin
      eng_phase[c] = ENG_IDLE;
    end
  endtask

  // ---------------------------------------------------------------------------
  // MAC side: stream sink and protocol check
  // ---------------------------------------------------------------------------
  logic [41:0] rx_words [$];
  bit          mac_stall = 1'b0;
  int          mac_ready_pct = 100;
  logic        held;
  logic [37:0] held_word;
  logic        in_reset;
  bit          started = 1'b0;

  // outputs are checked from the second edge, when the first reset has acted
  always @(posedge clk) begin
    if (started && in_reset) begin
      check(!m_axis_tvalid && !ack_valid && !evt_valid, "valid output while in reset");
    end
    if (started && !in_reset) begin
      check(!$isunknown({m_axis_tvalid, ack_valid, evt_valid}), "unknown valid output");
    end
    started <= 1'b1;
    in_reset <= !rst_n;
    if (held && rst_n) begin
      check(m_axis_tvalid && {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata} == held_word,
            "stream word changed while stalled");
    end
    held <= m_axis_tvalid && !m_axis_tready;
    held_word <= {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    if (m_axis_tvalid && m_axis_tready) begin
      rx_words.push_back({m_axis_tid, m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata});
    end
    m_axis_tready <= !mac_stall && $urandom_range(99) < mac_ready_pct;
  end

  // The register file samples events on every second core edge. Two samplers,
  // one per phase, must each see every event exactly once.
  int evt_seen [2][4][N_CHAN];

  always @(posedge clk) begin
    if (evt_valid) begin
      evt_seen[cycle % 2][evt_type][evt_chan]++;
    end
  end

  task automatic clear_events();
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 4; t++) begin
        for (int c = 0; c < N_CHAN; c++) begin
          evt_seen[p][t][c] = 0;
        end
      end
    end
  endtask

  task automatic expect_event(input int kind, input int c, input int n);
    check(evt_seen[0][kind][c] == n && evt_seen[1][kind][c] == n,
          $sformatf("chan %0d: event %0d seen %0d/%0d times, expected %0d", c, kind,
                    evt_seen[0][kind][c], evt_seen[1][kind][c], n));
  endtask

  task automatic expect_no_other_events(input int c, input int kind);
    for (int t = 0; t < 4; t++) begin
      if (t != kind) begin
        expect_event(t, c, 0);
      end
    end
  endtask

  // one frame from the channel's words, bytes in order by tkeep
  task automatic take_frame(input int c, output byte unsigned bytes [$], output bit cut, output int words);
    logic [41:0] word;
    bit          ended;
    int          index;
    bytes.delete();
    cut = 1'b0;
    words = 0;
    ended = 1'b0;
    index = 0;
    while (!ended && index < rx_words.size()) begin
      word = rx_words[index];
      if (int'(word[41:38]) != c) begin
        index++;
        continue;
      end
      rx_words.delete(index);
      words++;
      for (int i = 0; i < 4; i++) begin
        if (word[32 + i]) begin
          bytes.push_back(word[8*i +: 8]);
        end
      end
      ended = word[36];
      cut = word[37];
      if (!ended) begin
        check(word[35:32] == 4'hF, $sformatf("chan %0d: partial word before the frame end", c));
        check(!word[37], $sformatf("chan %0d: tuser before the frame end", c));
      end
    end
    check(ended, $sformatf("chan %0d: frame without tlast", c));
  endtask

  task automatic expect_frame(input int c);
    byte unsigned bytes [$];
    bit           cut;
    int           words;
    take_frame(c, bytes, cut, words);
    check(!cut, $sformatf("chan %0d: complete frame marked cut", c));
    check(bytes.size() == tx_bytes[c].size(),
          $sformatf("chan %0d: %0d bytes, sent %0d", c, bytes.size(), tx_bytes[c].size()));
    foreach (bytes[i]) begin
      if (i < tx_bytes[c].size()) begin
        check(bytes[i] == tx_bytes[c][i],
              $sformatf("chan %0d: byte %0d is %02x, sent %02x", c, i, bytes[i], tx_bytes[c][i]));
      end
    end
  endtask

  // returns the number of bytes that the cut frame carried
  task automatic expect_cut_frame(input int c, output int delivered);
    byte unsigned bytes [$];
    bit           cut;
    int           words;
    take_frame(c, bytes, cut, words);
    check(cut, $sformatf("chan %0d: cut frame without tuser", c));
    foreach (bytes[i]) begin
      check(bytes[i] == tx_bytes[c][i],
            $sformatf("chan %0d: byte %0d is %02x, sent %02x", c, i, bytes[i], tx_bytes[c][i]));
    end
    delivered = bytes.size();
  endtask

  task automatic expect_no_words(input int c);
    int left;
    left = 0;
    foreach (rx_words[i]) begin
      if (int'(rx_words[i][41:38]) == c) begin
        left++;
      end
    end
    check(left == 0, $sformatf("chan %0d: %0d words left over", c, left));
  endtask

  // ---------------------------------------------------------------------------
  // tests
  // ---------------------------------------------------------------------------
  // the header CRC of a 16-byte frame at 1 Mb/s, as the worked example gives it
  task automatic test_crc_example();
    bit header [$];
    logic [7:0]  signal;
    logic [7:0]  service;
    logic [15:0] length;
    logic [15:0] remainder;
    signal = 8'h0A;
    service = 8'h00;
    length = 16'h0080;
    for (int i = 0; i < 8; i++) begin
      header.push_back(signal[i]);
    end
    for (int i = 0; i < 8; i++) begin
      header.push_back(service[i]);
    end
    for (int i = 0; i < 16; i++) begin
      header.push_back(length[i]);
    end
    remainder = crc16(header);
    check(remainder == 16'hC2CA, $sformatf("remainder %04x", remainder));
    check(~remainder == 16'h3D35, "sent CRC");
    finish_test("crc_example");
  endtask

  task automatic test_long_1m();
    clear_events();
    tx_frame(0, 1'b0, RATE_1M, 23, 40, -1, -1, 1'b0);
    start_engine(0);
    wait_engines(20000);
    check(eng_modes[0] == 1, "ACK_MODE count");
    expect_frame(0);
    expect_no_words(0);
    expect_event(EVT_FRAME_OK, 0, 1);
    expect_no_other_events(0, EVT_FRAME_OK);
    finish_test("long_1m");
  endtask

  // Every rate and both preambles at once, interleaved, with the MAC taking
  // words at random. Channel 1 locks 24 bits before its SFD ends, the latest
  // lock at which the SFD is still found. Channel 8 sends the header of the
  // worked example.
  task automatic test_rates();
    clear_events();
    mac_ready_pct = 60;
    eng_gap = 30;
    tx_frame(1, 1'b0, RATE_2M, 17, 120, -1, -1, 1'b0);
    tx_frame(2, 1'b0, RATE_5M5, 30, 60, -1, -1, 1'b0);
    tx_frame(3, 1'b0, RATE_11M, 18, 90, -1, -1, 1'b0);
    tx_frame(4, 1'b1, RATE_11M, 33, 20, -1, -1, 1'b0);
    tx_frame(5, 1'b1, RATE_5M5, 7, 33, -1, -1, 1'b0);
    tx_frame(6, 1'b1, RATE_2M, 12, 10, -1, -1, 1'b0);
    tx_frame(7, 1'b0, RATE_11M, 7, 100, -1, -1, 1'b0);
    tx_frame(8, 1'b0, RATE_1M, 16, 70, -1, -1, 1'b0);
    for (int c = 1; c <= 8; c++) begin
      start_engine(c);
    end
    wait_engines(40000);
    for (int c = 1; c <= 8; c++) begin
      expect_frame(c);
      expect_no_words(c);
      expect_event(EVT_FRAME_OK, c, 1);
      expect_no_other_events(c, EVT_FRAME_OK);
    end
    mac_ready_pct = 100;
    eng_gap = 0;
    finish_test("rates");
  endtask

  task automatic test_header_failures();
    clear_events();
    tx_frame(7, 1'b0, RATE_1M, 10, 50, -1, -1, 1'b1);
    tx_frame(8, 1'b0, RATE_1M, 10, 50, 8'h0B, -1, 1'b0);
    tx_frame(9, 1'b1, RATE_1M, 10, 20, -1, 0, 1'b0);
    tx_frame(10, 1'b0, RATE_1M, 10, 50, -1, 16'd32776, 1'b0);
    for (int c = 7; c <= 10; c++) begin
      start_engine(c);
    end
    wait_engines(20000);
    for (int c = 7; c <= 10; c++) begin
      check(eng_abort_pos[c] == tx_header_end[c],
            $sformatf("chan %0d: aborted at bit %0d", c, eng_abort_pos[c]));
      expect_no_words(c);
      expect_event(EVT_HDR_FAIL, c, 1);
      expect_no_other_events(c, EVT_HDR_FAIL);
    end
    finish_test("header_failures");
  endtask

  task automatic test_sfd_timeout();
    clear_events();
    tx_sync_only(10, 400);
    start_engine(10);
    wait_engines(20000);
    check(eng_abort_pos[10] == 256, $sformatf("aborted after %0d symbols", eng_abort_pos[10]));
    expect_no_words(10);
    expect_no_other_events(10, -1);
    finish_test("sfd_timeout");
  endtask

  // The MAC holds tready low through a whole frame. The output stage and 19
  // data words fill, the 21st word goes out cut, and a short frame of another
  // channel that never reached the MAC disappears.
  task automatic test_mac_stall();
    int delivered;
    clear_events();
    mac_stall = 1'b1;
    tx_frame(11, 1'b0, RATE_11M, 120, 100, -1, -1, 1'b0);
    start_engine(11);
    wait_engines(20000);
    tx_frame(12, 1'b0, RATE_11M, 3, 100, -1, -1, 1'b0);
    start_engine(12);
    wait_engines(20000);
    repeat (50) @(negedge clk);
    mac_stall = 1'b0;
    repeat (100) @(negedge clk);
    expect_cut_frame(11, delivered);
    check(delivered == 84, $sformatf("cut frame carried %0d bytes", delivered));
    expect_no_words(11);
    expect_no_words(12);
    expect_event(EVT_DROP, 11, 1);
    expect_no_other_events(11, EVT_DROP);
    expect_event(EVT_DROP, 12, 1);
    expect_no_other_events(12, EVT_DROP);

    // the same channel decodes again once the MAC takes words
    clear_events();
    tx_frame(11, 1'b0, RATE_11M, 10, 100, -1, -1, 1'b0);
    start_engine(11);
    wait_engines(20000);
    expect_frame(11);
    expect_no_words(11);
    expect_event(EVT_FRAME_OK, 11, 1);
    finish_test("mac_stall");
  endtask

  // Samples are lost while channel 0 is in its PSDU and channel 1 in its header.
  task automatic test_ingress_lost();
    int delivered;
    clear_events();
    eng_gap = 50;
    tx_frame(0, 1'b1, RATE_11M, 60, 20, -1, -1, 1'b0);
    tx_frame(1, 1'b0, RATE_1M, 10, 100, -1, -1, 1'b0);
    start_engine(0);
    start_engine(1);
    while (!(eng_phase[0] == ENG_PSDU && eng_pos[0] >= tx_header_end[0] + 9 * 8)) begin
      @(negedge clk);
    end
    check(eng_pos[1] > tx_sfd_end[1] && eng_pos[1] < tx_header_end[1], "channel 1 not in its header");
    lost_request = 20;
    wait_engines(20000);
    expect_cut_frame(0, delivered);
    check(delivered >= 9 && delivered < 60, $sformatf("cut frame carried %0d bytes", delivered));
    expect_no_words(0);
    expect_no_words(1);
    expect_event(EVT_DROP, 0, 1);
    expect_no_other_events(0, EVT_DROP);
    expect_no_other_events(1, -1);

    // both channels start clean afterwards
    clear_events();
    eng_gap = 0;
    tx_frame(0, 1'b0, RATE_2M, 6, 100, -1, -1, 1'b0);
    tx_frame(1, 1'b1, RATE_11M, 9, 30, -1, -1, 1'b0);
    start_engine(0);
    start_engine(1);
    wait_engines(20000);
    expect_frame(0);
    expect_frame(1);
    expect_event(EVT_FRAME_OK, 0, 1);
    expect_event(EVT_FRAME_OK, 1, 1);
    finish_test("ingress_lost");
  endtask

  // The engine gives channel 2 up 100 bits into a 1 Mb/s PSDU. Three words are
  // out, and the cut word holds no whole byte.
  task automatic test_overrun();
    int delivered;
    clear_events();
    tx_frame(2, 1'b0, RATE_1M, 40, 60, -1, -1, 1'b0);
    start_engine(2);
    while (!(eng_phase[2] == ENG_PSDU && eng_pos[2] >= tx_header_end[2] + 100)) begin
      @(negedge clk);
    end
    overrun_request = 2;
    wait_engines(20000);
    expect_cut_frame(2, delivered);
    check(delivered == 12, $sformatf("cut frame carried %0d bytes", delivered));
    expect_no_words(2);
    expect_event(EVT_OVERRUN, 2, 1);
    expect_no_other_events(2, EVT_OVERRUN);
    finish_test("overrun");
  endtask

  // The engine gives a channel up 0 to 9 cycles after the header's last
  // symbol, while the header check is still in flight. Whatever the back end
  // answered, the channel must come out of it in SFD search with nothing sent.
  task automatic test_abort_races();
    clear_events();
    for (int c = 0; c < 10; c++) begin
      tx_frame(c, 1'b0, RATE_2M, 8, 120, -1, -1, 1'b0);
      race_delay[c] = c;
      start_engine(c);
      wait_engines(20000);
      race_delay[c] = -1;
    end
    for (int c = 0; c < 10; c++) begin
      expect_no_words(c);
      expect_event(EVT_OVERRUN, c, 1);
      expect_no_other_events(c, EVT_OVERRUN);
    end

    clear_events();
    for (int c = 0; c < 10; c++) begin
      tx_frame(c, 1'b1, RATE_11M, 6, 25, -1, -1, 1'b0);
      start_engine(c);
    end
    wait_engines(20000);
    for (int c = 0; c < 10; c++) begin
      expect_frame(c);
      expect_event(EVT_FRAME_OK, c, 1);
    end
    finish_test("abort_races");
  endtask

  // waits until channel c has sent the given number of bits past a mark
  task automatic wait_bits(input int c, input int mark, input int bits);
    int waited;
    waited = 0;
    while (eng_pos[c] < mark + bits && eng_phase[c] != ENG_DONE && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    check(eng_pos[c] >= mark + bits && eng_phase[c] != ENG_DONE,
          $sformatf("chan %0d: bit %0d not reached", c, mark + bits));
  endtask

  task automatic disable_channel(input int c);
    disable_request = c;
    @(negedge clk);
  endtask

  // Channel 4 (11 Mb/s) is disabled with nine words out and three bytes of
  // the tenth gathered, channel 8 (2 Mb/s) with three words out and three
  // symbols into its 13th byte. Each frame ends in a cut word holding the
  // whole bytes gathered, which for channel 8 is a word with tkeep 0.
  task automatic test_disable_mid_psdu();
    int delivered;
    int decided;
    int chans [2];
    clear_events();
    mac_ready_pct = 50;
    tx_frame(4, 1'b1, RATE_11M, 60, 20, -1, -1, 1'b0);
    tx_frame(8, 1'b0, RATE_2M, 30, 50, -1, -1, 1'b0);
    start_engine(4);
    start_engine(8);
    wait_bits(4, tx_header_end[4], 39 * 8);
    disable_channel(4);
    wait_bits(8, tx_header_end[8], 12 * 8 + 6);
    disable_channel(8);
    wait_engines(40000);
    chans = '{4, 8};
    foreach (chans[i]) begin
      decided = (disable_pos[chans[i]] - tx_header_end[chans[i]]) / 8;
      expect_cut_frame(chans[i], delivered);
      check(delivered == decided, $sformatf("chan %0d: cut frame carried %0d bytes, %0d were decided",
                                            chans[i], delivered, decided));
      expect_no_words(chans[i]);
      expect_event(EVT_DROP, chans[i], 1);
      expect_no_other_events(chans[i], EVT_DROP);
    end
    mac_ready_pct = 100;
    finish_test("disable_mid_psdu");
  endtask

  // Channel 5 is disabled 20 bits into its header and leaves no trace.
  // Channel 6 is disabled two bytes into its PSDU, before its first word:
  // nothing reaches the MAC, and the frame counts as dropped.
  task automatic test_disable_before_words();
    clear_events();
    tx_frame(5, 1'b0, RATE_1M, 20, 40, -1, -1, 1'b0);
    tx_frame(6, 1'b1, RATE_11M, 20, 30, -1, -1, 1'b0);
    start_engine(5);
    wait_bits(5, tx_sfd_end[5], 20);
    disable_channel(5);
    start_engine(6);
    wait_bits(6, tx_header_end[6], 16);
    disable_channel(6);
    wait_engines(20000);
    expect_no_words(5);
    expect_no_other_events(5, -1);
    expect_no_words(6);
    expect_event(EVT_DROP, 6, 1);
    expect_no_other_events(6, EVT_DROP);
    finish_test("disable_before_words");
  endtask

  // Channel 9 is released one to eight cycles after the last symbol of a frame,
  // while the MAC is slow and the frame's last word still waits, and then
  // disabled once more. Every frame arrives whole.
  task automatic test_disable_after_end();
    clear_events();
    mac_ready_pct = 20;
    for (int d = 0; d < 8; d++) begin
      end_release_delay = d;
      tx_frame(9, 1'b1, RATE_11M, 13, 30, -1, -1, 1'b0);
      start_engine(9);
      wait_engines(20000);
      disable_channel(9);
      repeat (100) @(negedge clk);
      expect_frame(9);
      expect_no_words(9);
    end
    expect_event(EVT_FRAME_OK, 9, 8);
    expect_no_other_events(9, EVT_FRAME_OK);
    end_release_delay = -1;
    mac_ready_pct = 100;
    finish_test("disable_after_end");
  endtask

  // The channels disabled above are enabled again and find new frames from
  // SFD search.
  task automatic test_reenable();
    int chans [4];
    clear_events();
    tx_frame(4, 1'b0, RATE_5M5, 15, 40, -1, -1, 1'b0);
    tx_frame(5, 1'b1, RATE_2M, 9, 20, -1, -1, 1'b0);
    tx_frame(6, 1'b0, RATE_11M, 22, 60, -1, -1, 1'b0);
    tx_frame(8, 1'b1, RATE_1M, 5, 10, -1, -1, 1'b0);
    chans = '{4, 5, 6, 8};
    foreach (chans[i]) begin
      start_engine(chans[i]);
    end
    wait_engines(40000);
    foreach (chans[i]) begin
      expect_frame(chans[i]);
      expect_no_words(chans[i]);
      expect_event(EVT_FRAME_OK, chans[i], 1);
      expect_no_other_events(chans[i], EVT_FRAME_OK);
    end
    finish_test("reenable");
  endtask

  // A reset in the middle of a frame abandons it without tlast. The first
  // symbol of a new frame is taken on the first edge out of reset.
  task automatic test_reset_mid_frame();
    clear_events();
    mac_ready_pct = 30;
    tx_frame(3, 1'b0, RATE_11M, 80, 100, -1, -1, 1'b0);
    start_engine(3);
    while (!(eng_phase[3] == ENG_PSDU && eng_pos[3] >= tx_header_end[3] + 40 * 8)) begin
      @(negedge clk);
    end
    mac_stall = 1'b1;
    repeat (4) @(negedge clk);
    check(m_axis_tvalid, "stream word waiting before the reset");
    rst_n = 1'b0;
    for (int c = 0; c < N_CHAN; c++) begin
      eng_phase[c] = ENG_IDLE;
    end
    repeat (6) @(negedge clk);
    rx_words.delete();
    clear_events();
    mac_ready_pct = 100;
    mac_stall = 1'b0;
    tx_frame(3, 1'b1, RATE_11M, 10, 30, -1, -1, 1'b0);
    start_engine(3);
    @(negedge clk);
    rst_n = 1'b1;
    wait_engines(20000);
    expect_frame(3);
    expect_no_words(3);
    expect_event(EVT_FRAME_OK, 3, 1);
    expect_no_other_events(3, EVT_FRAME_OK);
    finish_test("reset_mid_frame");
  endtask

  initial begin
    rst_n = 1'b0;
    ingress_lost = 1'b0;
    sym_valid = 1'b0;
    ovr_valid = 1'b0;
    release_valid = 1'b0;
    m_axis_tready = 1'b0;
    held = 1'b0;
    for (int c = 0; c < N_CHAN; c++) begin
      eng_phase[c] = ENG_IDLE;
      race_delay[c] = -1;
      race_timer[c] = -1;
      eng_hold[c] = 1'b0;
      release_due[c] = -1;
      disable_pos[c] = -1;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    test_crc_example();
    test_long_1m();
    test_rates();
    test_header_failures();
    test_sfd_timeout();
    test_mac_stall();
    test_ingress_lost();
    test_overrun();
    test_abort_races();
    test_disable_mid_psdu();
    test_disable_before_words();
    test_disable_after_end();
    test_reenable();
    test_reset_mid_frame();

    $display("back end: %0d failed", failures);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
