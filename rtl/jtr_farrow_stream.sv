// One real stream of the cubic Lagrange interpolator, in Horner form over the fractional delay.
module jtr_farrow_stream (
  input  logic               clk,
  input  logic signed [12:0] c3,            // C3, into the sub-filter register
  input  logic signed [7:0]  tap_b,         // x[n-1], alignment stage
  input  logic signed [7:0]  tap_c,         // x[n]
  input  logic signed [7:0]  tap_d,         // x[n+1]
  input  logic signed [7:0]  delay_first,   // v, sub-filter stage
  input  logic signed [7:0]  delay_second,  // v, two cycles later
  input  logic signed [7:0]  delay_third,   // v, four cycles later
  output logic signed [7:0]  sample
);

  // SUB-FILTERS
  logic signed [12:0] c2_next;
  logic signed [12:0] c3_q;
  logic signed [12:0] c2_q;
  logic signed [8:0]  slope_q;     // d - b, for C1 = 8 (d - b) - C3
  logic signed [7:0]  center_q;    // c, for C0 = 16 c

  assign c2_next = ((13'(tap_d) + 13'(tap_b)) <<< 3) - (13'(tap_c) <<< 4);

  always_ff @(posedge clk) begin
    c3_q <= c3;
    c2_q <= c2_next;
    slope_q <= 9'(tap_d) - 9'(tap_b);
    center_q <= tap_c;
  end

  // Each product register keeps bits 7 and up, because bit 7 decides the rounding of the shift by 8.

  // STEP 3
  logic signed [20:0] product3;
  logic signed [12:0] product3_q;
  logic signed [12:0] c2_stage7;
  logic signed [13:0] c1_stage7;
  logic signed [7:0]  center_stage7;

  assign product3 = c3_q * delay_first;

  always_ff @(posedge clk) begin
    product3_q <= 13'(product3 >>> 7);
    c2_stage7 <= c2_q;
    c1_stage7 <= (14'(slope_q) <<< 3) - 14'(c3_q);
    center_stage7 <= center_q;
  end

  logic signed [13:0] h2_q;
  logic signed [13:0] c1_stage8;
  logic signed [7:0]  center_stage8;

  always_ff @(posedge clk) begin
    h2_q <= 14'(c2_stage7) + 14'(product3_q >>> 1) + 14'(product3_q[0]);
    c1_stage8 <= c1_stage7;
    center_stage8 <= center_stage7;
  end

  // STEP 2
  logic signed [21:0] product2;
  logic signed [13:0] product2_q;
  logic signed [13:0] c1_stage9;
  logic signed [7:0]  center_stage9;

  assign product2 = h2_q * delay_second;

  always_ff @(posedge clk) begin
    product2_q <= 14'(product2 >>> 7);
    c1_stage9 <= c1_stage8;
    center_stage9 <= center_stage8;
  end

  logic signed [13:0] h1_q;
  logic signed [7:0]  center_stage10;

  always_ff @(posedge clk) begin
    h1_q <= c1_stage9 + 14'(product2_q >>> 1) + 14'(product2_q[0]);
    center_stage10 <= center_stage9;
  end

  // STEP 1
  logic signed [21:0] product1;
  logic signed [13:0] product1_q;
  logic signed [7:0]  center_stage11;

  assign product1 = h1_q * delay_third;

  always_ff @(posedge clk) begin
    product1_q <= 14'(product1 >>> 7);
    center_stage11 <= center_stage10;
  end

  logic signed [13:0] y_q;

  always_ff @(posedge clk) begin
    y_q <= (14'(center_stage11) <<< 4) + 14'(product1_q >>> 1) + 14'(product1_q[0]);
  end

  // ROUND AND SATURATE
  logic signed [9:0] rounded;

  assign rounded = 10'(y_q >>> 4) + 10'(y_q[3]);

  always_ff @(posedge clk) begin
    if (rounded > 10'sd127) begin
      sample <= 8'sd127;
    end else if (rounded < -10'sd128) begin
      sample <= -8'sd128;
    end else begin
      sample <= rounded[7:0];
    end
  end

endmodule
