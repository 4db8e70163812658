// Pilot tap-off, sending the four lanes of a pilot row to the top one lane per cycle.
module jtr_tap (
  input  logic         clk,
  input  logic         clk_gated,
  input  logic         reset_active,
  input  logic         enable,
  input  logic         pilot,
  input  logic [127:0] row,
  output logic [31:0]  tap_data,
  output logic         tap_valid
);

  logic [1:0]  beats_left;
  logic [95:0] held_lanes;

  // BEAT CONTROL
  // These flops run on the root clock and clear while the datapath is disabled, to avoid a tap_valid
  // frozen high behind the closed gate or a beat resumed after the next enable.
  always_ff @(posedge clk) begin
    if (reset_active || !enable) begin
      tap_valid <= 1'b0;
      beats_left <= 2'd0;
    end else if (pilot) begin
      tap_valid <= 1'b1;
      beats_left <= 2'd3;
    end else begin
      tap_valid <= beats_left != 2'd0;
      if (beats_left != 2'd0) begin
        beats_left <= beats_left - 2'd1;
      end
    end
  end

  // BEAT DATA
  always_ff @(posedge clk_gated) begin
    if (pilot) begin
      tap_data <= row[31:0];
      held_lanes <= row[127:32];
    end else begin
      tap_data <= held_lanes[31:0];
      held_lanes <= held_lanes >> 32;
    end
  end

endmodule
