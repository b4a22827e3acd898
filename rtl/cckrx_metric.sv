// Correlation metric max(|I|, |Q|) + min(|I|, |Q|) / 4, rounded down
module cckrx_metric #(
  parameter int W = 20
) (
  input  logic signed [W-1:0] re,
  input  logic signed [W-1:0] im,
  output logic [W-1:0]        metric
);

  // Both orderings are summed while the signs of re + im and re - im
  // decide which one holds the larger part, so the compare does not wait
  // for the absolute values. |re| is ones_re plus the sign bit, and a
  // quarter of |im| is ones_im / 4 plus one when im is negative and the
  // two low bits of ones_im are both set.
  logic         negative_re;
  logic         negative_im;
  logic [W-1:0] ones_re;
  logic [W-1:0] ones_im;
  logic [W-1:0] re_major;
  logic [W-1:0] im_major;
  logic [W:0]   plus;
  logic [W:0]   minus;
  logic         re_larger;

  assign negative_re = re[W-1];
  assign negative_im = im[W-1];
  assign ones_re = re ^ {W{negative_re}};
  assign ones_im = im ^ {W{negative_im}};

  assign re_major = ones_re + W'(negative_re) + (ones_im >> 2) + W'(&ones_im[1:0] & negative_im);
  assign im_major = ones_im + W'(negative_im) + (ones_re >> 2) + W'(&ones_re[1:0] & negative_re);

  assign plus = (W+1)'(re) + (W+1)'(im);
  assign minus = (W+1)'(re) - (W+1)'(im);
  assign re_larger = plus[W] == minus[W];

  assign metric = re_larger ? re_major : im_major;

endmodule
