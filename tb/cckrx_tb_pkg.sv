// Transmitter, channel model and frame bookkeeping for the CCKRX testbench
package cckrx_tb_pkg;

  localparam int N_CHAN = 13;
  localparam int N_CHAINS = 4;
  localparam int N_PATHS = 8;

  // chip 0 first
  localparam int BARKER [11] = '{1, -1, 1, 1, -1, 1, 1, 1, -1, -1, -1};

  typedef enum int {
    TX_1M = 0,
    TX_2M = 1,
    TX_5M5 = 2,
    TX_11M = 3
  } tx_rate_t;

  function automatic string rate_name(tx_rate_t rate);
    case (rate)
      TX_1M: return "1M";
      TX_2M: return "2M";
      TX_5M5: return "5.5M";
      default: return "11M";
    endcase
  endfunction

  function automatic bit [7:0] signal_code(tx_rate_t rate);
    case (rate)
      TX_1M: return 8'h0A;
      TX_2M: return 8'h14;
      TX_5M5: return 8'h37;
      default: return 8'h6E;
    endcase
  endfunction

  // CRC-16 of the PLCP header, IEEE Std 802.11b clause 18.2.3.6. Bit 0 of
  // fields goes first in time; the result is sent from bit 15 down.
  function automatic bit [15:0] header_crc(bit [31:0] fields);
    bit [15:0] crc;
    bit feedback;
    crc = 16'hFFFF;
    for (int i = 0; i < 32; i++) begin
      feedback = fields[i] ^ crc[15];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return ~crc;
  endfunction

  // quadrant of a dibit, clause 18.4.6.4 (DQPSK) and 18.4.6.5 (QPSK)
  function automatic int dqpsk_step(bit first, bit second);
    case ({first, second})
      2'b00: return 0;
      2'b01: return 1;
      2'b11: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic int qpsk_phase(bit first, bit second);
    return 2 * first + second;
  endfunction

  // One PPDU as chips. A chip is a quadrant: 0, 1, 2, 3 stand for 1, j, -1, -j.
  class plcp_frame;
    tx_rate_t rate;
    bit short_preamble;
    byte unsigned psdu[$];
    int id;

    // header faults, and an SFD that never matches
    bit crc_error;
    bit sfd_error;
    int signal_override;
    int length_override;

    // SERVICE bit 3, PBCC at 5.5 and 11 Mb/s. The PSDU is still sent as CCK.
    bit pbcc;

    // SYNC symbols sent before the receiver starts to listen, as when a
    // channel is joined in mid-preamble
    int sync_missed;

    byte unsigned chips[$];
    int psdu_start;
    bit [7:0] signal_field;
    bit [7:0] service_field;
    bit [15:0] length_field;
    bit [15:0] crc_field;

    function new(tx_rate_t rate, bit short_preamble, int psdu_bytes, int id);
      this.rate = rate;
      this.short_preamble = short_preamble;
      this.id = id;
      crc_error = 0;
      sfd_error = 0;
      signal_override = -1;
      length_override = -1;
      pbcc = 0;
      sync_missed = 0;
      for (int i = 0; i < psdu_bytes; i++) begin
        if (i == 0)
          psdu.push_back(id[7:0]);
        else if (i == 1)
          psdu.push_back(id[15:8]);
        else
          psdu.push_back(byte'($urandom));
      end
    endfunction

    // the receiver must hand these bytes to the MAC
    function bit header_good();
      return !crc_error && !sfd_error && signal_override < 0 && length_override < 0 && !pbcc_header();
    endfunction

    // The receiver fails a PBCC header. At 1 and 2 Mb/s the bit is reserved
    // and ignored.
    function bit pbcc_header();
      return pbcc && (rate == TX_5M5 || rate == TX_11M);
    endfunction

    function void make_header();
      int bytes;
      int length;
      bytes = psdu.size();
      case (rate)
        TX_1M: length = bytes * 8;
        TX_2M: length = bytes * 4;
        TX_5M5: length = (bytes * 16 + 10) / 11;
        default: length = (bytes * 8 + 10) / 11;
      endcase
      signal_field = signal_code(rate);
      if (signal_override >= 0) signal_field = signal_override[7:0];
      service_field = 8'h04;
      service_field[3] = pbcc;
      if (rate == TX_11M && (length * 11) / 8 - bytes == 1) service_field[7] = 1'b1;
      length_field = length[15:0];
      if (length_override >= 0) length_field = length_override[15:0];
      crc_field = header_crc({length_field, service_field, signal_field});
      if (crc_error) crc_field[3] = ~crc_field[3];
    endfunction

    function void build();
      bit bits[$];
      bit scrambled[$];
      bit [6:0] state;
      bit [15:0] sfd;
      int phase;
      int pos;
      int symbol;
      int p2;
      int p3;
      int p4;

      make_header();
      chips.delete();

      // PLCP preamble and header. The seeds 0011011 (short) and 1101100
      // (long) are written z1 first, and z1 is state[0] here.
      if (short_preamble) begin
        repeat (56) bits.push_back(1'b0);
        sfd = 16'h05CF;
        state = 7'b1101100;
      end else begin
        repeat (128) bits.push_back(1'b1);
        sfd = 16'hF3A0;
        state = 7'b0011011;
      end
      if (sfd_error) sfd[6] = ~sfd[6];
      for (int i = 0; i < 16; i++) bits.push_back(sfd[i]);
      for (int i = 0; i < 8; i++) bits.push_back(signal_field[i]);
      for (int i = 0; i < 8; i++) bits.push_back(service_field[i]);
      for (int i = 0; i < 16; i++) bits.push_back(length_field[i]);
      for (int i = 15; i >= 0; i--) bits.push_back(crc_field[i]);

      // PSDU, octets LSB first
      foreach (psdu[i])
        for (int b = 0; b < 8; b++) bits.push_back(psdu[i][b]);

      // scrambler x^7 + x^4 + 1; state[0] holds the latest output
      foreach (bits[i]) begin
        bit out;
        out = bits[i] ^ state[3] ^ state[6];
        scrambled.push_back(out);
        state = {state[5:0], out};
      end

      // preamble and header: DBPSK, or DBPSK then a DQPSK header
      phase = 0;
      pos = 0;
      while (pos < (short_preamble ? 72 : 192)) begin
        phase = (phase + 2 * scrambled[pos]) % 4;
        pos++;
        push_barker(phase);
      end
      while (short_preamble && pos < 120) begin
        phase = (phase + dqpsk_step(scrambled[pos], scrambled[pos + 1])) % 4;
        pos += 2;
        push_barker(phase);
      end
      psdu_start = chips.size();

      // PSDU
      symbol = 0;
      while (pos < scrambled.size()) begin
        case (rate)
          TX_1M: begin
            phase = (phase + 2 * scrambled[pos]) % 4;
            pos++;
            push_barker(phase);
          end
          TX_2M: begin
            phase = (phase + dqpsk_step(scrambled[pos], scrambled[pos + 1])) % 4;
            pos += 2;
            push_barker(phase);
          end
          TX_5M5: begin
            phase = (phase + dqpsk_step(scrambled[pos], scrambled[pos + 1]) + 2 * (symbol % 2)) % 4;
            p2 = 2 * scrambled[pos + 2] + 1;
            p3 = 0;
            p4 = 2 * scrambled[pos + 3];
            pos += 4;
            push_codeword(phase, p2, p3, p4);
          end
          default: begin
            phase = (phase + dqpsk_step(scrambled[pos], scrambled[pos + 1]) + 2 * (symbol % 2)) % 4;
            p2 = qpsk_phase(scrambled[pos + 2], scrambled[pos + 3]);
            p3 = qpsk_phase(scrambled[pos + 4], scrambled[pos + 5]);
            p4 = qpsk_phase(scrambled[pos + 6], scrambled[pos + 7]);
            pos += 8;
            push_codeword(phase, p2, p3, p4);
          end
        endcase
        symbol++;
      end

      repeat (11 * sync_missed) void'(chips.pop_front());
      psdu_start -= 11 * sync_missed;
    endfunction

    function void push_barker(int phase);
      for (int c = 0; c < 11; c++)
        chips.push_back(byte'((phase + (BARKER[c] < 0 ? 2 : 0)) % 4));
    endfunction

    // clause 18.4.6.5, c0 first in time
    function void push_codeword(int p1, int p2, int p3, int p4);
      chips.push_back(byte'((p1 + p2 + p3 + p4) % 4));
      chips.push_back(byte'((p1 + p3 + p4) % 4));
      chips.push_back(byte'((p1 + p2 + p4) % 4));
      chips.push_back(byte'((p1 + p4 + 2) % 4));
      chips.push_back(byte'((p1 + p2 + p3) % 4));
      chips.push_back(byte'((p1 + p3) % 4));
      chips.push_back(byte'((p1 + p2 + 2) % 4));
      chips.push_back(byte'(p1 % 4));
    endfunction

    function string describe();
      return $sformatf("frame %0d %s %s preamble%s, %0d bytes", id, rate_name(rate),
                       short_preamble ? "short" : "long",
                       sync_missed > 0 ? $sformatf(" joined at SYNC symbol %0d", sync_missed) : "", psdu.size());
    endfunction
  endclass

  // Gaussian noise from an object's own generator, so that each channel's
  // noise does not depend on how the beats of channels interleave.
  class noise_source;
    rand bit [63:0] draw;

    function new(int seed);
      this.srandom(seed);
    endfunction

    function void pair(output real first, output real second);
      real u1;
      real u2;
      real radius;
      void'(this.randomize());
      u1 = (real'(draw[31:0]) + 1.0) / 4294967297.0;
      u2 = real'(draw[63:32]) / 4294967296.0;
      radius = $sqrt(-2.0 * $ln(u1));
      first = radius * $cos(6.283185307179586 * u2);
      second = radius * $sin(6.283185307179586 * u2);
    endfunction
  endclass

  // Four receive chains of one channel: chip-spaced paths, noise and 8-bit
  // saturation, one sample per chip.
  class chain_channel;
    real gain_re [N_CHAINS][N_PATHS];
    real gain_im [N_CHAINS][N_PATHS];
    real sigma;
    int history [N_PATHS];
    noise_source noise;

    // a constant added to every sample of a chain, signal or not
    int offset_re [N_CHAINS];
    int offset_im [N_CHAINS];

    function new(int seed);
      noise = new(seed);
      sigma = 0.0;
      foreach (history[i]) history[i] = -1;
      foreach (gain_re[k, l]) begin
        gain_re[k][l] = 0.0;
        gain_im[k][l] = 0.0;
      end
      foreach (offset_re[k]) begin
        offset_re[k] = 0;
        offset_im[k] = 0;
      end
    endfunction

    function void add_path(int chain, int delay, real amplitude, real degrees);
      gain_re[chain][delay] += amplitude * $cos(degrees * 3.141592653589793 / 180.0);
      gain_im[chain][delay] += amplitude * $sin(degrees * 3.141592653589793 / 180.0);
    endfunction

    // one path per chain, amplitude in sample units
    function void set_flat(real amplitude, real degrees [N_CHAINS]);
      for (int k = 0; k < N_CHAINS; k++) add_path(k, 0, amplitude, degrees[k]);
    endfunction

    function int strongest_delay();
      real best;
      int delay;
      best = -1.0;
      delay = 0;
      for (int l = 0; l < N_PATHS; l++) begin
        real power;
        power = 0.0;
        for (int k = 0; k < N_CHAINS; k++)
          power += gain_re[k][l] * gain_re[k][l] + gain_im[k][l] * gain_im[k][l];
        if (power > best) begin
          best = power;
          delay = l;
        end
      end
      return delay;
    endfunction

    // Matched taps in the tap store's format for one chain: tap i is
    // 256 * conj(h[L + lag - i]) in sample units, L the strongest path, so
    // that the composite peak stays at the filter's lag.
    function bit [255:0] matched_word(int chain, int lag);
      bit [255:0] word;
      int lead;
      lead = strongest_delay();
      word = '0;
      for (int i = 0; i < 8; i++) begin
        int delay;
        int tap_i;
        int tap_q;
        delay = lead + lag - i;
        if (delay >= 0 && delay < N_PATHS) begin
          tap_i = int'(256.0 * gain_re[chain][delay]);
          tap_q = int'(-256.0 * gain_im[chain][delay]);
          word[32 * i +: 16] = tap_i[15:0];
          word[32 * i + 16 +: 16] = tap_q[15:0];
        end
      end
      return word;
    endfunction

    // quad < 0 is silence
    function bit [63:0] sample(int quad, bit noise_on);
      bit [63:0] beat;
      for (int l = N_PATHS - 1; l > 0; l--) history[l] = history[l - 1];
      history[0] = quad;
      beat = '0;
      for (int k = 0; k < N_CHAINS; k++) begin
        real re;
        real im;
        real noise_re;
        real noise_im;
        re = real'(offset_re[k]);
        im = real'(offset_im[k]);
        for (int l = 0; l < N_PATHS; l++) begin
          case (history[l])
            0: begin
              re += gain_re[k][l];
              im += gain_im[k][l];
            end
            1: begin
              re -= gain_im[k][l];
              im += gain_re[k][l];
            end
            2: begin
              re -= gain_re[k][l];
              im -= gain_im[k][l];
            end
            3: begin
              re += gain_im[k][l];
              im -= gain_re[k][l];
            end
            default: ;
          endcase
        end
        if (noise_on && sigma > 0.0) begin
          noise.pair(noise_re, noise_im);
          re += sigma * noise_re;
          im += sigma * noise_im;
        end
        beat[16 * k +: 8] = saturate(re);
        beat[16 * k + 8 +: 8] = saturate(im);
      end
      return beat;
    endfunction

    function bit [7:0] saturate(real value);
      int rounded;
      rounded = int'(value);
      if (rounded > 127) rounded = 127;
      if (rounded < -128) rounded = -128;
      return rounded[7:0];
    endfunction
  endclass

  // A stretch of one channel's chip stream: idle chips or one frame.
  class stream_item;
    plcp_frame frame;
    int idle_chips;
    bit noise_on;
    int sent;
    realtime last_time;

    function new(plcp_frame frame, int idle_chips, bit noise_on);
      this.frame = frame;
      this.idle_chips = idle_chips;
      this.noise_on = noise_on;
      sent = 0;
      last_time = 0;
    endfunction

    function int length();
      return frame != null ? frame.chips.size() : idle_chips;
    endfunction
  endclass

  // One channel's chips in order: items, then idle while kept alive.
  class chip_stream;
    chain_channel channel;
    stream_item items[$];
    bit keep_alive;
    bit idle_noise;
    longint chips_planned;

    function new(int seed);
      channel = new(seed);
      keep_alive = 0;
      idle_noise = 1;
      chips_planned = 0;
    endfunction

    function bit has_chip();
      return items.size() > 0 || keep_alive;
    endfunction

    function stream_item add(plcp_frame frame, int idle_chips, bit noise_on);
      stream_item item;
      item = new(frame, idle_chips, noise_on);
      items.push_back(item);
      chips_planned += item.length();
      return item;
    endfunction

    // Beats sent while kept alive count as chips too, so that chips_planned
    // stays the index of the next chip queued.
    function bit [63:0] next_beat(realtime now);
      stream_item item;
      bit [63:0] beat;
      if (items.size() == 0) begin
        chips_planned++;
        return channel.sample(-1, idle_noise);
      end
      item = items[0];
      if (item.frame != null)
        beat = channel.sample(item.frame.chips[item.sent], 1'b1);
      else
        beat = channel.sample(-1, item.noise_on);
      item.sent++;
      if (item.sent >= item.length()) begin
        item.last_time = now;
        void'(items.pop_front());
      end
      return beat;
    endfunction

    // drop what is left of the item on air, as after a lost stream
    function void cut_current();
      if (items.size() > 0 && items[0].sent > 0) begin
        chips_planned -= items[0].length() - items[0].sent;
        items[0].last_time = $realtime;
        void'(items.pop_front());
      end
    endfunction
  endclass

  // What the MAC must see of one frame.
  class rx_expect;
    int chan;
    plcp_frame frame;
    stream_item item;
    bit required;
    bit may_drop;
    bit may_abandon;
    int words;
    bit started;
    bit finished;
    bit dropped;
    bit corrupt;

    function new(int chan, plcp_frame frame, stream_item item);
      this.chan = chan;
      this.frame = frame;
      this.item = item;
      required = 1;
      may_drop = 0;
      may_abandon = 0;
      words = 0;
      started = 0;
      finished = 0;
      dropped = 0;
      corrupt = 0;
    endfunction

    function int size();
      return frame.psdu.size();
    endfunction

    function byte unsigned at(int index);
      return frame.psdu[index];
    endfunction
  endclass

  // expected frames of one channel, oldest first
  class rx_book;
    rx_expect pending[$];
    rx_expect current;
    int ok_count;
    int drop_count;

    function new();
      current = null;
      ok_count = 0;
      drop_count = 0;
    endfunction

    // Frames are queued through this method, because a push through
    // books[c].pending keeps only the last frame in Verilator 5.046.
    function void expect_frame(rx_expect e);
      pending.push_back(e);
    endfunction
  endclass

endpackage
