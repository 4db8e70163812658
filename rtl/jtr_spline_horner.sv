// One spline evaluation in Horner form, three steps of a multiply stage and an add-and-round stage.
module jtr_spline_horner
  import jtr_pkg::*;
(
  input  logic                             clk,
  input  logic [9:0]                       position_first,   // t in stage 0
  input  logic [9:0]                       position_second,  // t in stage 2
  input  logic [9:0]                       position_third,   // t in stage 4
  input  logic signed [COEF_WORD_BITS-1:0] a3,               // stage 0
  input  logic signed [COEF_WORD_BITS-1:0] a2,               // stage 1
  input  logic signed [COEF_WORD_BITS-1:0] a1,               // stage 3
  input  logic signed [COEF_WORD_BITS-1:0] a0,               // stage 5
  output logic signed [COEF_WORD_BITS-1:0] g0                // stage 6
);

  localparam int WORD = COEF_WORD_BITS;
  localparam int PRODUCT = COEF_WORD_BITS + 10;
  localparam int KEPT = COEF_WORD_BITS + 1;

  // Each product register keeps bits 9 and up, because bit 9 decides the rounding of the shift by 10.
  logic signed [PRODUCT-1:0] product3;
  logic signed [PRODUCT-1:0] product2;
  logic signed [PRODUCT-1:0] product1;
  logic signed [KEPT-1:0]    product3_q;
  logic signed [KEPT-1:0]    product2_q;
  logic signed [KEPT-1:0]    product1_q;
  logic signed [WORD-1:0]    g2_q;
  logic signed [WORD-1:0]    g1_q;
  logic signed [10:0]        t_first;
  logic signed [10:0]        t_second;
  logic signed [10:0]        t_third;

  assign t_first = {1'b0, position_first};
  assign t_second = {1'b0, position_second};
  assign t_third = {1'b0, position_third};

  // STEP 3
  assign product3 = a3 * t_first;

  always_ff @(posedge clk) begin
    product3_q <= KEPT'(product3 >>> 9);
  end

  always_ff @(posedge clk) begin
    g2_q <= a2 + product3_q[WORD:1] + WORD'(product3_q[0]);
  end

  // STEP 2
  assign product2 = g2_q * t_second;

  always_ff @(posedge clk) begin
    product2_q <= KEPT'(product2 >>> 9);
  end

  always_ff @(posedge clk) begin
    g1_q <= a1 + product2_q[WORD:1] + WORD'(product2_q[0]);
  end

  // STEP 1
  assign product1 = g1_q * t_third;

  always_ff @(posedge clk) begin
    product1_q <= KEPT'(product1 >>> 9);
  end

  always_ff @(posedge clk) begin
    g0 <= a0 + product1_q[WORD:1] + WORD'(product1_q[0]);
  end

endmodule
