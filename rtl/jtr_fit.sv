// Derotation, least-squares knot and gain of a block's pilot estimate.
module jtr_fit
  import jtr_pkg::*;
(
  input  logic                        clk,
  input  logic signed [14:0]          s0_re,           // X, then Y two cycles later
  input  logic signed [14:0]          s0_im,
  input  logic signed [17:0]          s1_re,           // half of S1
  input  logic signed [17:0]          s1_im,
  input  logic signed [14:0]          corr_re,
  input  logic signed [14:0]          corr_im,
  input  logic signed [GAIN_BITS-1:0] gain,
  output logic signed [KNOT_BITS-1:0] knot
);

  localparam int PARTIAL_BITS = 19;
  localparam int COMBINED_BITS = 25;
  localparam int TERM_BITS = 39;
  localparam int V_BITS = 40;
  localparam int W_BITS = 24;
  localparam int PRODUCT_BITS = W_BITS + GAIN_BITS;

  // COMBINED TERM
  // V = 320 R0 - 31 R1 is linear in S0 and S1, so each polarization gives Re(U c*) with
  // U = 320 S0 - 31 S1 = 64 (5 S0 - S1/2) + S1, and only two products per polarization remain.
  logic signed [PARTIAL_BITS-1:0]  partial_re;
  logic signed [PARTIAL_BITS-1:0]  partial_im;
  logic signed [17:0]              s1_re_delayed;
  logic signed [17:0]              s1_im_delayed;
  logic signed [14:0]              corr_re_delayed [2];
  logic signed [14:0]              corr_im_delayed [2];
  logic signed [COMBINED_BITS-1:0] combined_re;
  logic signed [COMBINED_BITS-1:0] combined_im;

  always_ff @(posedge clk) begin
    partial_re <= (PARTIAL_BITS'(s0_re) <<< 2) + PARTIAL_BITS'(s0_re) - PARTIAL_BITS'(s1_re);
    partial_im <= (PARTIAL_BITS'(s0_im) <<< 2) + PARTIAL_BITS'(s0_im) - PARTIAL_BITS'(s1_im);
    s1_re_delayed <= s1_re;
    s1_im_delayed <= s1_im;
    corr_re_delayed[0] <= corr_re;
    corr_im_delayed[0] <= corr_im;
  end

  always_ff @(posedge clk) begin
    combined_re <= (COMBINED_BITS'(partial_re) <<< 6) + (COMBINED_BITS'(s1_re_delayed) <<< 1);
    combined_im <= (COMBINED_BITS'(partial_im) <<< 6) + (COMBINED_BITS'(s1_im_delayed) <<< 1);
    corr_re_delayed[1] <= corr_re_delayed[0];
    corr_im_delayed[1] <= corr_im_delayed[0];
  end

  // DEROTATION PRODUCTS
  // U = 4096 Uh + Ul and c = 256 ch + cl, with Ul and cl unsigned, give four products of at most 13x9 per part.
  logic signed [13:0] combined_re_low;
  logic signed [11:0] combined_re_high;
  logic signed [13:0] combined_im_low;
  logic signed [11:0] combined_im_high;
  logic signed [8:0]  corr_re_low;
  logic signed [6:0]  corr_re_high;
  logic signed [8:0]  corr_im_low;
  logic signed [6:0]  corr_im_high;
  logic signed [22:0] product_re [4];        // low-low, low-high, high-low, high-high
  logic signed [22:0] product_im [4];

  assign combined_re_low = $signed({1'b0, combined_re[12:0]});
  assign combined_re_high = combined_re[24:13];
  assign combined_im_low = $signed({1'b0, combined_im[12:0]});
  assign combined_im_high = combined_im[24:13];
  assign corr_re_low = $signed({1'b0, corr_re_delayed[1][7:0]});
  assign corr_re_high = corr_re_delayed[1][14:8];
  assign corr_im_low = $signed({1'b0, corr_im_delayed[1][7:0]});
  assign corr_im_high = corr_im_delayed[1][14:8];

  always_ff @(posedge clk) begin
    product_re[0] <= combined_re_low * corr_re_low;
    product_re[1] <= combined_re_low * corr_re_high;
    product_re[2] <= combined_re_high * corr_re_low;
    product_re[3] <= combined_re_high * corr_re_high;
    product_im[0] <= combined_im_low * corr_im_low;
    product_im[1] <= combined_im_low * corr_im_high;
    product_im[2] <= combined_im_high * corr_im_low;
    product_im[3] <= combined_im_high * corr_im_high;
  end

  // POLARIZATION TERM
  // Re(U c*) = Ur cr + Ui ci, summed first over the products that share a weight.
  localparam int SUM_BITS = 31;

  logic signed [SUM_BITS-1:0]  term_low;
  logic signed [SUM_BITS-1:0]  term_high;
  logic signed [TERM_BITS-1:0] term;
  logic signed [TERM_BITS-1:0] term_delayed [2];
  logic signed [W_BITS-1:0]    fit_scaled;

  always_ff @(posedge clk) begin
    term_low <= SUM_BITS'(product_re[0]) + SUM_BITS'(product_im[0])
               + (SUM_BITS'(product_re[1]) <<< 8) + (SUM_BITS'(product_im[1]) <<< 8);
    term_high <= SUM_BITS'(product_re[2]) + SUM_BITS'(product_im[2])
                + (SUM_BITS'(product_re[3]) <<< 8) + (SUM_BITS'(product_im[3]) <<< 8);
  end

  always_ff @(posedge clk) begin
    term <= TERM_BITS'(term_low) + (TERM_BITS'(term_high) <<< 13);
    term_delayed[0] <= term;
    term_delayed[1] <= term_delayed[0];
  end

  // The two polarizations arrive two cycles apart, so V is the sum of terms two cycles apart and W = V >>> 16.
  always_ff @(posedge clk) begin
    fit_scaled <= W_BITS'((V_BITS'(term) + V_BITS'(term_delayed[1])) >>> 16);
  end

  // GAIN PRODUCTS
  // W G is taken as four 12x8 products of W = 4096 Wh + Wl and G = 256 Gh + Gl, with Wl and Gl unsigned.
  logic signed [12:0] scaled_low;
  logic signed [11:0] scaled_high;
  logic signed [8:0]  gain_low;
  logic signed [7:0]  gain_high;
  logic signed [20:0] product_low_low;
  logic signed [20:0] product_low_high;
  logic signed [20:0] product_high_low;
  logic signed [19:0] product_high_high;

  assign scaled_low = $signed({1'b0, fit_scaled[11:0]});
  assign scaled_high = fit_scaled[23:12];
  assign gain_low = $signed({1'b0, gain[7:0]});
  assign gain_high = gain[15:8];

  always_ff @(posedge clk) begin
    product_low_low <= scaled_low * gain_low;
    product_low_high <= scaled_low * gain_high;
    product_high_low <= scaled_high * gain_low;
    product_high_high <= scaled_high * gain_high;
  end

  // GAIN SUMS
  // The rounding constant 2^15 goes into the low sum.
  logic signed [29:0]       sum_low;
  logic signed [29:0]       sum_high;
  logic signed [W_BITS-1:0] rounded;

  always_ff @(posedge clk) begin
    sum_low <= 30'(product_low_low) + (30'(product_low_high) <<< 8) + 30'sd32768;
    sum_high <= 30'(product_high_low) + (30'(product_high_high) <<< 8);
  end

  always_ff @(posedge clk) begin
    rounded <= W_BITS'((PRODUCT_BITS'(sum_low) + (PRODUCT_BITS'(sum_high) <<< 12)) >>> 16);
  end

  // SATURATION
  localparam logic signed [W_BITS-1:0] KNOT_MAX = W_BITS'(2 ** (KNOT_BITS - 1) - 1);
  localparam logic signed [W_BITS-1:0] KNOT_MIN = -W_BITS'(2 ** (KNOT_BITS - 1));

  always_ff @(posedge clk) begin
    if (rounded > KNOT_MAX) begin
      knot <= KNOT_MAX[KNOT_BITS-1:0];
    end else if (rounded < KNOT_MIN) begin
      knot <= KNOT_MIN[KNOT_BITS-1:0];
    end else begin
      knot <= rounded[KNOT_BITS-1:0];
    end
  end

endmodule
