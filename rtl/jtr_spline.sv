// Cubic spline evaluator giving every lane of the slice its fractional delay.
module jtr_spline
  import jtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 clk_gated,
  input  logic                 reset_active,
  input  logic                 enable,
  input  logic [2:0]           slice_index,
  input  logic [COEF_BITS-1:0] coef_data,
  input  logic                 coef_load,
  output logic [31:0]          delay,        // v of lanes 0 to 3
  output logic                 clamp
);

  localparam int WORD = COEF_WORD_BITS;
  localparam int OFFSET_BITS = 14;
  localparam logic [OFFSET_BITS-1:0] MU_OFFSET = 14'd4112;  // half a symbol, and 16 to round the shift by 5

  // COEFFICIENT PIN REGISTERS
  logic [COEF_BITS-1:0] coef_q;
  logic                 load_q;

  always_ff @(posedge clk_gated) begin
    coef_q <= coef_data;
  end

  // BLOCK-CYCLE COUNTER
  logic       running;
  logic [4:0] block_cycle;
  logic [6:0] row_valid;     // stages 1 to 7
  logic [3:0] clamped_q;

  // The counter and the row flags run on the root clock and clear while the datapath is disabled. A segment
  // cut by a disable then never reports a clamp after the next enable.
  always_ff @(posedge clk) begin
    if (reset_active || !enable) begin
      load_q <= 1'b0;
      running <= 1'b0;
      block_cycle <= 5'd0;
      row_valid <= 7'd0;
      clamp <= 1'b0;
    end else begin
      load_q <= coef_load;
      row_valid <= {row_valid[5:0], running};
      clamp <= row_valid[6] && clamped_q != 4'd0;
      if (load_q) begin
        running <= 1'b1;
        block_cycle <= 5'd0;
      end else if (block_cycle != 5'd31) begin
        block_cycle <= block_cycle + 5'd1;
      end else begin
        running <= 1'b0;
      end
    end
  end

  // SEGMENT
  logic [COEF_BITS-1:0] segment;

  always_ff @(posedge clk_gated) begin
    if (load_q) begin
      segment <= coef_q;
    end
  end

  // Every row carries its own coefficient copies, because a new segment loads while the last rows of the
  // previous one are still in the Horner stages.
  logic [WORD-1:0] a2_stage1;
  logic [WORD-1:0] a1_stage [1:3];
  logic [WORD-1:0] a0_stage [1:5];
  logic [4:0]      cycle_stage [1:4];

  always_ff @(posedge clk_gated) begin
    a2_stage1 <= segment[3*WORD-1:2*WORD];
    a1_stage[1] <= segment[2*WORD-1:WORD];
    a0_stage[1] <= segment[WORD-1:0];
    cycle_stage[1] <= block_cycle;
    for (int stage = 2; stage <= 3; stage++) begin
      a1_stage[stage] <= a1_stage[stage-1];
    end
    for (int stage = 2; stage <= 5; stage++) begin
      a0_stage[stage] <= a0_stage[stage-1];
    end
    for (int stage = 2; stage <= 4; stage++) begin
      cycle_stage[stage] <= cycle_stage[stage-1];
    end
  end

  // EVALUATORS
  logic signed [WORD-1:0] g0 [SPLINE_EVALS];

  for (genvar evaluator = 0; evaluator < SPLINE_EVALS; evaluator++) begin : g_evaluator
    localparam logic [1:0] LANE = 2'((4 * evaluator) / SPLINE_EVALS);

    jtr_spline_horner u_horner (
      .clk             (clk_gated),
      .position_first  ({block_cycle, slice_index, LANE}),
      .position_second ({cycle_stage[2], slice_index, LANE}),
      .position_third  ({cycle_stage[4], slice_index, LANE}),
      .a3              (segment[4*WORD-1:3*WORD]),
      .a2              (a2_stage1),
      .a1              (a1_stage[3]),
      .a0              (a0_stage[5]),
      .g0              (g0[evaluator])
    );
  end

  // CHORD STEPS
  logic [4*OFFSET_BITS-1:0] offset;  // stage 6, per lane

  if (SPLINE_EVALS < 4) begin : g_chord
    logic signed [STEP_BITS-1:0] step_stage [1:5];

    always_ff @(posedge clk_gated) begin
      step_stage[1] <= segment[COEF_BITS-1:4*WORD];
      for (int stage = 2; stage <= 5; stage++) begin
        step_stage[stage] <= step_stage[stage-1];
      end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      localparam int SOURCE = ((lane + 1) * SPLINE_EVALS + 3) / 4 - 1;
      localparam int DISTANCE = lane - (4 * SOURCE) / SPLINE_EVALS;

      if (DISTANCE == 0) begin : g_evaluated
        assign offset[OFFSET_BITS*lane +: OFFSET_BITS] = MU_OFFSET;
      end else begin : g_stepped
        localparam logic signed [17:0] SCALE = 18'(2 * DISTANCE);
        logic signed [17:0]     chord;
        logic [OFFSET_BITS-1:0] offset_q;

        assign chord = SCALE * step_stage[5];

        always_ff @(posedge clk_gated) begin
          offset_q <= MU_OFFSET + OFFSET_BITS'((chord + 18'sd512) >>> 10);
        end

        assign offset[OFFSET_BITS*lane +: OFFSET_BITS] = offset_q;
      end
    end
  end else begin : g_no_chord
    assign offset = {4{MU_OFFSET}};
  end

  // CLAMP
  for (genvar lane = 0; lane < 4; lane++) begin : g_clamp
    localparam int SOURCE = ((lane + 1) * SPLINE_EVALS + 3) / 4 - 1;
    logic [WORD:0]   mu_sum;
    logic [WORD-5:0] mu_wide;  // mu before the clamp
    logic [7:0]      delay_q;
    logic            clamped;

    assign mu_sum = (WORD + 1)'(g0[SOURCE]) + (WORD + 1)'(offset[OFFSET_BITS*lane +: OFFSET_BITS]);
    assign mu_wide = (WORD - 4)'(mu_sum >> 5);

    always_ff @(posedge clk_gated) begin
      if (mu_wide[WORD-5]) begin
        delay_q <= 8'h80;
        clamped <= 1'b1;
      end else if (mu_wide[WORD-6:8] != '0) begin
        delay_q <= 8'h7f;
        clamped <= 1'b1;
      end else begin
        delay_q <= {~mu_wide[7], mu_wide[6:0]};
        clamped <= 1'b0;
      end
    end

    assign delay[8*lane +: 8] = delay_q;
    assign clamped_q[lane] = clamped;
  end

endmodule
