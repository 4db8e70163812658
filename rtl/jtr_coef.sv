// Knot history and Catmull-Rom coefficients of each segment, with the broadcast register to the slices.
module jtr_coef
  import jtr_pkg::*;
(
  input  logic                        clk,
  input  logic signed [KNOT_BITS-1:0] knot,
  input  logic                        knot_push,
  input  logic                        knot_first,
  input  logic                        knot_compute,
  input  logic                        coef_load_next,
  output logic [COEF_BITS-1:0]        coef_data
);

  // KNOT HISTORY
  // history[0] to history[3] hold knots m-1 to m+2. The first knot of a framing also stands for the knots before it.
  logic signed [KNOT_BITS-1:0] history [4];

  always_ff @(posedge clk) begin
    if (knot_push) begin
      if (knot_first) begin
        history[0] <= knot;
        history[1] <= knot;
        history[2] <= knot;
        history[3] <= knot;
      end else begin
        history[0] <= history[1];
        history[1] <= history[2];
        history[2] <= history[3];
        if (knot_compute) begin
          history[3] <= knot;
        end
      end
    end
  end

  // CATMULL-ROM COEFFICIENTS
  // Two stages: differences of the knots, then the words. The history holds still long before the load.
  logic signed [COEF_WORD_BITS-1:0] p0;
  logic signed [COEF_WORD_BITS-1:0] p1;
  logic signed [COEF_WORD_BITS-1:0] p2;
  logic signed [COEF_WORD_BITS-1:0] p3;
  logic signed [COEF_WORD_BITS-1:0] a0;
  logic signed [COEF_WORD_BITS-1:0] a1;
  logic signed [COEF_WORD_BITS-1:0] a2_even;           // 2 P0 + 4 P2 - P1
  logic signed [COEF_WORD_BITS-1:0] a2_odd;            // -4 P1 - P3
  logic signed [COEF_WORD_BITS-1:0] inner;             // P1 - P2
  logic signed [COEF_WORD_BITS-1:0] outer;             // P3 - P0
  logic signed [COEF_WORD_BITS-1:0] a2;
  logic signed [COEF_WORD_BITS-1:0] a3;
  logic [COEF_BITS-1:0]             coefficients;

  assign p0 = COEF_WORD_BITS'(history[0]);
  assign p1 = COEF_WORD_BITS'(history[1]);
  assign p2 = COEF_WORD_BITS'(history[2]);
  assign p3 = COEF_WORD_BITS'(history[3]);

  always_ff @(posedge clk) begin
    a0 <= p1 <<< 1;
    a1 <= p2 - p0;
    a2_even <= (p0 <<< 1) + (p2 <<< 2) - p1;
    a2_odd <= -(p1 <<< 2) - p3;
    inner <= p1 - p2;
    outer <= p3 - p0;
  end

  assign a2 = a2_even + a2_odd;
  assign a3 = (inner <<< 1) + inner + outer;

  if (SPLINE_EVALS < 4) begin : gen_step
    logic signed [STEP_BITS-1:0] step;

    always_ff @(posedge clk) begin
      step <= STEP_BITS'(history[2]) - STEP_BITS'(history[1]);
    end

    assign coefficients = {step, a3, a2, a1, a0};
  end else begin : gen_no_step
    assign coefficients = {a3, a2, a1, a0};
  end

  // BROADCAST REGISTER
  always_ff @(posedge clk) begin
    if (coef_load_next) begin
      coef_data <= coefficients;
    end
  end

endmodule
