// PLCP checks that follow a channel update: SFD match, header CRC, rate and
// length. Three stages after the update they answer the engine, post the
// event and write the channel's new mode back. A newer operation on the same
// channel, in the read or the update stage, cancels the work in flight.
module cckrx_header_check
  import cckrx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // work left by the channel update
  input  logic             in_sfd,
  input  logic             in_header,
  input  logic             in_ack,
  input  logic [1:0]       in_action,
  input  logic [3:0]       in_chan,
  input  logic [31:0]      in_word,
  input  logic [15:0]      in_crc,
  input  logic             in_early,
  input  logic             in_timeout,
  input  logic             in_evt,
  input  logic [1:0]       in_evt_type,

  // channels with a newer operation in flight
  input  logic [N_CHAN-1:0] kill,

  // write-back into the channel state
  output logic             wb_valid,
  output logic [3:0]       wb_chan,
  output logic             wb_header,
  output logic             wb_psdu,
  output logic [11:0]      wb_count,

  // answer to the engine
  output logic             ack_valid,
  output logic [3:0]       ack_chan,
  output logic [1:0]       ack_action,
  output logic [1:0]       ack_rate,
  output logic [IDX_W-1:0] ack_count,

  // event to the queue
  output logic             evt_valid,
  output logic [1:0]       evt_type,
  output logic [3:0]       evt_chan
);

  localparam logic [15:0] SFD_LONG = 16'hF3A0;
  localparam logic [15:0] SFD_SHORT = 16'h05CF;

  // Running the CRC over the header and the sent ones' complement leaves this
  // constant in the register when nothing was corrupted.
  localparam logic [15:0] CRC_RESIDUE = 16'h1D0F;

  // stage B: compare
  logic        b_sfd;
  logic        b_header;
  logic        b_ack;
  logic [1:0]  b_action;
  logic [3:0]  b_chan;
  logic [31:0] b_word;
  logic [15:0] b_crc;
  logic        b_early;
  logic        b_timeout;
  logic        b_evt;
  logic [1:0]  b_evt_type;
  logic        b_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_sfd <= 1'b0;
      b_header <= 1'b0;
      b_ack <= 1'b0;
      b_evt <= 1'b0;
    end else begin
      b_sfd <= in_sfd;
      b_header <= in_header;
      b_ack <= in_ack;
      b_evt <= in_evt;
    end
  end

  always_ff @(posedge clk) begin
    b_action <= in_action;
    b_chan <= in_chan;
    b_word <= in_word;
    b_crc <= in_crc;
    b_early <= in_early;
    b_timeout <= in_timeout;
    b_evt_type <= in_evt_type;
  end

  assign b_live = !(b_chan < 4'(N_CHAN) && kill[b_chan]);

  logic        sfd_long;
  logic        sfd_short;
  logic        sfd_found;
  logic        crc_ok;
  logic        signal_ok;
  logic [1:0]  signal_rate;
  logic        pbcc;
  logic [15:0] length;
  logic [19:0] length_x11;

  assign sfd_long = b_word[15:0] == SFD_LONG;
  assign sfd_short = b_word[15:0] == SFD_SHORT;
  assign sfd_found = (sfd_long || sfd_short) && !b_early;
  assign crc_ok = b_crc == CRC_RESIDUE;

  // SIGNAL in units of 100 kb/s
  always_comb begin
    signal_ok = 1'b1;
    case (b_word[7:0])
      8'h0A: signal_rate = RATE_1M;
      8'h14: signal_rate = RATE_2M;
      8'h37: signal_rate = RATE_5M5;
      8'h6E: signal_rate = RATE_11M;
      default: begin
        signal_rate = RATE_1M;
        signal_ok = 1'b0;
      end
    endcase
  end

  // SERVICE bit 3 selects PBCC at 5.5 and 11 Mb/s, which we don't decode, so
  // such a header fails like a bad one
  assign pbcc = b_word[11] && signal_rate[1];

  assign length = b_word[31:16];
  assign length_x11 = {length, 3'b000} + {3'b000, length, 1'b0} + {4'b0000, length};

  // stage C: byte count
  logic        c_ack;
  logic        c_header;
  logic        c_wb;
  logic        c_wb_header;
  logic [1:0]  c_action;
  logic [1:0]  c_rate;
  logic        c_fields_ok;
  logic [15:0] c_length;
  logic [19:0] c_length_x11;
  logic        c_extension;
  logic [3:0]  c_chan;
  logic        c_evt;
  logic [1:0]  c_evt_type;
  logic        c_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_ack <= 1'b0;
      c_header <= 1'b0;
      c_wb <= 1'b0;
      c_evt <= 1'b0;
    end else begin
      c_ack <= b_live && (b_sfd || b_header || b_ack);
      c_header <= b_live && b_header;
      c_wb <= b_live && b_sfd && (sfd_found || b_timeout);
      c_evt <= b_evt;
    end
  end

  always_ff @(posedge clk) begin
    c_wb_header <= sfd_found;
    c_chan <= b_chan;
    c_evt_type <= b_evt_type;
    c_fields_ok <= crc_ok && signal_ok && !pbcc;
    c_length <= length;
    c_length_x11 <= length_x11;
    c_extension <= b_word[15];
    if (b_header) begin
      c_action <= ACK_ABORT;
      c_rate <= signal_rate;
    end else if (b_sfd) begin
      c_action <= sfd_found ? ACK_MODE : (b_timeout ? ACK_ABORT : ACK_CONTINUE);
      c_rate <= sfd_short ? RATE_2M : RATE_1M;
    end else begin
      c_action <= b_action;
      c_rate <= RATE_1M;
    end
  end

  assign c_live = !(c_chan < 4'(N_CHAN) && kill[c_chan]);

  logic [16:0] psdu_bytes;

  always_comb begin
    case (c_rate)
      RATE_1M: psdu_bytes = 17'(c_length >> 3);
      RATE_2M: psdu_bytes = 17'(c_length >> 2);
      RATE_5M5: psdu_bytes = 17'(c_length_x11 >> 4);
      default: psdu_bytes = 17'(c_length_x11 >> 3) - 17'(c_extension);
    endcase
  end

  // stage D: answer and write-back
  logic        d_ack;
  logic        d_header;
  logic        d_wb;
  logic        d_wb_header;
  logic [1:0]  d_action;
  logic [1:0]  d_rate;
  logic        d_fields_ok;
  logic [16:0] d_bytes;
  logic [3:0]  d_chan;
  logic        d_evt;
  logic [1:0]  d_evt_type;
  logic        d_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_ack <= 1'b0;
      d_header <= 1'b0;
      d_wb <= 1'b0;
      d_evt <= 1'b0;
    end else begin
      d_ack <= c_live && c_ack;
      d_header <= c_live && c_header;
      d_wb <= c_live && c_wb;
      d_evt <= c_evt;
    end
  end

  always_ff @(posedge clk) begin
    d_wb_header <= c_wb_header;
    d_action <= c_action;
    d_rate <= c_rate;
    d_fields_ok <= c_fields_ok;
    d_bytes <= psdu_bytes;
    d_chan <= c_chan;
    d_evt_type <= c_evt_type;
  end

  assign d_live = !(d_chan < 4'(N_CHAN) && kill[d_chan]);

  logic                 header_ok;
  logic [1:0]           d_final_action;
  logic [IDX_W-1:0]     psdu_symbols;

  // a frame of no bytes or more than 4095 bytes counts as a bad header
  assign header_ok = d_fields_ok && d_bytes != '0 && d_bytes[16:12] == '0;
  assign d_final_action = d_header ? (header_ok ? ACK_PSDU : ACK_ABORT) : d_action;

  always_comb begin
    case (d_rate)
      RATE_1M: psdu_symbols = {1'b0, d_bytes[11:0], 3'b000};
      RATE_2M: psdu_symbols = {2'b00, d_bytes[11:0], 2'b00};
      RATE_5M5: psdu_symbols = {3'b000, d_bytes[11:0], 1'b0};
      default: psdu_symbols = {4'b0000, d_bytes[11:0]};
    endcase
  end

  assign wb_valid = d_live && (d_wb || d_header);
  assign wb_chan = d_chan;
  assign wb_header = d_wb_header && !d_header;
  assign wb_psdu = d_header && header_ok;
  assign wb_count = wb_psdu ? d_bytes[11:0] : 12'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= d_live && d_ack;
    end
  end

  always_ff @(posedge clk) begin
    ack_chan <= d_chan;
    ack_action <= d_final_action;
    ack_rate <= d_rate;
    ack_count <= (d_header && header_ok) ? psdu_symbols : '0;
  end

  // An update makes at most one event, so a header failure never meets a
  // posted event in the same cycle.
  assign evt_valid = d_evt || (d_live && d_header && !header_ok);
  assign evt_type = d_evt ? d_evt_type : EVT_HDR_FAIL;
  assign evt_chan = d_chan;

endmodule
