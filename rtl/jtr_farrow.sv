// Farrow array of sixteen real streams, four lanes of X I, X Q, Y I and Y Q.
module jtr_farrow (
  input  logic         clk,
  input  logic [191:0] exchange_window,  // exchange stage, left lanes 2 and 3, own lanes 0 to 3
  input  logic [191:0] window,           // alignment stage, left lane 3, own lanes 0 to 3, right lane 0
  input  logic [31:0]  delay,            // v of lanes 0 to 3, sub-filter stage
  output logic [127:0] out_row
);

  localparam logic signed [24:0] THIRD_SCALE = 25'sd10923;  // 2^15 / 3, rounded
  localparam logic signed [24:0] THIRD_ROUND = 25'sd2048;

  // DELAY PIPELINE
  logic [31:0] delay_stage [1:4];

  always_ff @(posedge clk) begin
    delay_stage[1] <= delay;
    for (int stage = 2; stage <= 4; stage++) begin
      delay_stage[stage] <= delay_stage[stage-1];
    end
  end

  // STREAMS
  // C3 is too deep for one stage, so its first half runs in the exchange stage.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar part = 0; part < 4; part++) begin : g_part
      logic signed [12:0] c3;

      if (lane < 3) begin : g_early
        logic signed [10:0] early_a;
        logic signed [10:0] early_b;
        logic signed [10:0] early_c;
        logic signed [10:0] early_d;
        logic signed [10:0] bracket_q;

        assign early_a = 11'(signed'(exchange_window[32*lane + 8*part +: 8]));
        assign early_b = 11'(signed'(exchange_window[32*(lane + 1) + 8*part +: 8]));
        assign early_c = 11'(signed'(exchange_window[32*(lane + 2) + 8*part +: 8]));
        assign early_d = 11'(signed'(exchange_window[32*(lane + 3) + 8*part +: 8]));

        always_ff @(posedge clk) begin
          bracket_q <= early_d - early_a + ((early_b - early_c) <<< 1) + (early_b - early_c);
        end

        assign c3 = 13'((bracket_q * THIRD_SCALE + THIRD_ROUND) >>> 12);
      end else begin : g_late
        // Lane 3 takes x[n+1] from the right neighbour, which reaches slice 7 only in the alignment
        // stage. The early half therefore leaves d out, and d joins in the sub-filter stage.
        logic signed [24:0] early_a;
        logic signed [24:0] early_b;
        logic signed [24:0] early_c;
        logic signed [24:0] late_d;
        logic signed [24:0] partial_q;

        assign early_a = 25'(signed'(exchange_window[32*lane + 8*part +: 8]));
        assign early_b = 25'(signed'(exchange_window[32*(lane + 1) + 8*part +: 8]));
        assign early_c = 25'(signed'(exchange_window[32*(lane + 2) + 8*part +: 8]));
        assign late_d = 25'(signed'(window[32*(lane + 2) + 8*part +: 8]));

        // 3 * 10923 = 2^15 + 1
        always_ff @(posedge clk) begin
          partial_q <= ((early_b - early_c) <<< 15) + (early_b - early_c) - early_a * THIRD_SCALE;
        end

        assign c3 = 13'((partial_q + late_d * THIRD_SCALE + THIRD_ROUND) >>> 12);
      end

      jtr_farrow_stream u_stream (
        .clk          (clk),
        .c3           (c3),
        .tap_b        (window[32*lane + 8*part +: 8]),
        .tap_c        (window[32*(lane + 1) + 8*part +: 8]),
        .tap_d        (window[32*(lane + 2) + 8*part +: 8]),
        .delay_first  (delay[8*lane +: 8]),
        .delay_second (delay_stage[2][8*lane +: 8]),
        .delay_third  (delay_stage[4][8*lane +: 8]),
        .sample       (out_row[32*lane + 8*part +: 8])
      );
    end
  end

endmodule
