// Miter of the lane-3 C3 partial product against a copy with bit 1 of early_c stuck at 0 in one difference.
module proof_farrow_late_partial #(
  parameter bit SHIFTED_TERM = 1'b0     // 1 puts the stuck bit in the shifted difference, which must fail
) (
  input  logic signed [7:0] sample_a,
  input  logic signed [7:0] sample_b,
  input  logic signed [7:0] sample_c,
  input  logic signed [7:0] sample_d,
  output logic              same
);

  localparam logic signed [24:0] THIRD_SCALE = 25'sd10923;
  localparam logic signed [24:0] THIRD_ROUND = 25'sd2048;

  logic signed [24:0] early_a;
  logic signed [24:0] early_b;
  logic signed [24:0] early_c;
  logic signed [24:0] stuck_c;
  logic signed [24:0] late_d;
  logic signed [24:0] partial;
  logic signed [24:0] partial_stuck;
  logic signed [12:0] c3;
  logic signed [12:0] c3_stuck;

  assign early_a = 25'(sample_a);
  assign early_b = 25'(sample_b);
  assign early_c = 25'(sample_c);
  assign stuck_c = 25'(signed'({sample_c[7:2], 1'b0, sample_c[0]}));
  assign late_d = 25'(sample_d);

  assign partial = ((early_b - early_c) <<< 15) + (early_b - early_c) - early_a * THIRD_SCALE;
  assign partial_stuck = SHIFTED_TERM ? ((early_b - stuck_c) <<< 15) + (early_b - early_c) - early_a * THIRD_SCALE
                                      : ((early_b - early_c) <<< 15) + (early_b - stuck_c) - early_a * THIRD_SCALE;

  assign c3 = 13'((partial + late_d * THIRD_SCALE + THIRD_ROUND) >>> 12);
  assign c3_stuck = 13'((partial_stuck + late_d * THIRD_SCALE + THIRD_ROUND) >>> 12);
  assign same = c3 == c3_stuck;

endmodule
