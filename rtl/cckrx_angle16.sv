// Angle of a complex value in sixteenths of a turn, two cycles after the input
module cckrx_angle16 #(
  parameter int W = 20
) (
  input  logic                clk,
  input  logic signed [W-1:0] re,
  input  logic signed [W-1:0] im,
  output logic [3:0]          angle
);

  localparam int DW = W + 10;

  // The first quadrant is cut at tan(11.25), tan(33.75), tan(56.25) and
  // tan(78.75) degrees, taken as 51/256 and 171/256 and their inverses. A
  // point on a cut goes to the sector nearer the axis it folds onto.
  logic                 negative_re;
  logic                 negative_im;
  logic [W-1:0]         ones_re;
  logic [W-1:0]         ones_im;
  logic signed [DW-1:0] x;
  logic signed [DW-1:0] y;
  logic signed [DW-1:0] low_cut;
  logic signed [DW-1:0] high_cut;
  logic signed [DW-1:0] steep_cut;
  logic signed [DW-1:0] axis_cut;
  logic [3:0]           above;

  assign negative_re = re[W-1];
  assign negative_im = im[W-1];
  assign ones_re = re ^ {W{negative_re}};
  assign ones_im = im ^ {W{negative_im}};

  // |re| is ones_re plus the sign bit. Both terms go into one sum, so no
  // incrementer sits in front of the compares.
  assign x = DW'(ones_re);
  assign y = DW'(ones_im);

  assign low_cut = 256 * y + (DW'(negative_im) <<< 8) - 51 * x - 51 * DW'(negative_re) - 1;
  assign high_cut = 256 * y + (DW'(negative_im) <<< 8) - 171 * x - 171 * DW'(negative_re) - 1;
  assign steep_cut = 171 * y + 171 * DW'(negative_im) - 256 * x - (DW'(negative_re) <<< 8) - 1;
  assign axis_cut = 51 * y + 51 * DW'(negative_im) - 256 * x - (DW'(negative_re) <<< 8) - 1;

  assign above[0] = !low_cut[DW-1];
  assign above[1] = !high_cut[DW-1];
  assign above[2] = !steep_cut[DW-1];
  assign above[3] = !axis_cut[DW-1];

  // stage 1
  logic [3:0] above_q;
  logic       negative_re_q;
  logic       negative_im_q;

  always_ff @(posedge clk) begin
    above_q <= above;
    negative_re_q <= negative_re;
    negative_im_q <= negative_im;
  end

  // unfold the quadrant
  logic [3:0] sector;
  logic [3:0] unfolded;

  assign sector = 4'(above_q[0]) + 4'(above_q[1]) + 4'(above_q[2]) + 4'(above_q[3]);

  always_comb begin
    case ({negative_re_q, negative_im_q})
      2'b00: unfolded = sector;
      2'b10: unfolded = 4'd8 - sector;
      2'b11: unfolded = 4'd8 + sector;
      default: unfolded = 4'd0 - sector;
    endcase
  end

  // stage 2
  always_ff @(posedge clk) begin
    angle <= unfolded;
  end

endmodule
