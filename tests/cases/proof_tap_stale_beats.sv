// Miter of the pilot tap-off as the top captures it, against copies that keep stale beats or a stale pilot flag.
module proof_tap_stale_beats #(
  parameter int VARIANT = 0     // 0 beat count kept over a disable, 1 pilot flag kept, 2 pilot flag lost (must fail)
) (
  input  logic         clk,
  input  logic         sym_reset,
  input  logic         enable,
  input  logic         bist_busy,
  input  logic         sym_in_valid,
  input  logic         sym_in_strobe,
  input  logic [127:0] in_data,
  output logic         same
);

  // TOP: FRAMING AND SLICE CONTROL REGISTERS
  logic       pilot;
  logic [3:0] capture_beat;
  logic       slice_enable;

  jtr_framing u_framing (
    .clk            (clk),
    .reset          (sym_reset),
    .enable         (enable),
    .sym_in_valid   (sym_in_valid),
    .sym_in_strobe  (sym_in_strobe),
    .pilot          (pilot),
    .row_valid      (),
    .row_strobe     (),
    .restart        (),
    .framed         (),
    .restart_event  (),
    .missing_event  (),
    .invalid_event  (),
    .capture_beat   (capture_beat),
    .knot_push      (),
    .knot_first     (),
    .knot_compute   (),
    .coef_load_next (),
    .coef_load      ()
  );

  always_ff @(posedge clk) begin
    if (sym_reset) begin
      slice_enable <= 1'b0;
    end else begin
      slice_enable <= enable;
    end
  end

  // SLICE: CLOCK ROOT AND INPUT REGISTERS
  // The slice's reset register follows the top's slice_reset_n, which is registered beside sym_reset.
  logic         reset_active;
  logic         enable_q;
  logic         gate_enable;
  logic [127:0] row_q;
  logic         pilot_q;
  logic         pilot_other;

  always_ff @(posedge clk) begin
    reset_active <= sym_reset;
    if (reset_active) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= slice_enable;
    end
  end

  assign gate_enable = enable_q || reset_active || bist_busy;

  // The gated flops are clocked on every edge here. A captured beat depends only on gated edges from the pilot
  // row's input register on, and the gate is asserted open at all of them below.
  always_ff @(posedge clk) begin
    row_q <= in_data;
  end

  always_ff @(posedge clk) begin
    if (reset_active || !enable_q) begin
      pilot_q <= 1'b0;
    end else begin
      pilot_q <= pilot;
    end
  end

  always_ff @(posedge clk) begin
    if (VARIANT == 1) begin
      pilot_other <= reset_active ? 1'b0 : pilot;
    end else if (VARIANT == 2) begin
      pilot_other <= (reset_active || enable_q) ? 1'b0 : pilot;
    end else begin
      pilot_other <= (reset_active || !enable_q) ? 1'b0 : pilot;
    end
  end

  // SLICE: TAP-OFF, AS DESIGNED AND WITH THE BEAT COUNT RUNNING THROUGH A DISABLE
  logic [31:0] tap_data;
  logic        tap_valid;
  logic [31:0] other_data;
  logic        other_valid;

  jtr_tap u_tap (
    .clk          (clk),
    .clk_gated    (clk),
    .reset_active (reset_active),
    .enable       (enable_q),
    .pilot        (pilot_q),
    .row          (row_q),
    .tap_data     (tap_data),
    .tap_valid    (tap_valid)
  );

  proof_tap_counting #(
    .COUNT_THROUGH (VARIANT == 0)
  ) u_other (
    .clk          (clk),
    .reset_active (reset_active),
    .enable       (enable_q),
    .pilot        (pilot_other),
    .row          (row_q),
    .tap_data     (other_data),
    .tap_valid    (other_valid)
  );

  // CAPTURE
  // The top takes beat b of a slice when capture_beat[b] and tap_valid are high, so both copies must agree on
  // tap_valid there, and on tap_data where it is taken. The gate must have been open from the pilot row's input
  // register on, which is b + 2 cycles.
  logic [5:0] gate_history;

  always_ff @(posedge clk) begin
    gate_history <= {gate_history[4:0], gate_enable};
  end

  always_comb begin
    same = 1'b1;
    for (int beat = 0; beat < 4; beat++) begin
      if (capture_beat[beat]) begin
        if (tap_valid != other_valid) same = 1'b0;
        if (tap_valid && tap_data != other_data) same = 1'b0;
        if ((gate_history & 6'((1 << (beat + 2)) - 1)) != 6'((1 << (beat + 2)) - 1)) same = 1'b0;
      end
    end
  end

endmodule

// Copy of jtr_tap whose beat count may go on counting through a disable or reset, as slice mutant 3 has it.
module proof_tap_counting #(
  parameter bit COUNT_THROUGH = 1'b0
) (
  input  logic         clk,
  input  logic         reset_active,
  input  logic         enable,
  input  logic         pilot,
  input  logic [127:0] row,
  output logic [31:0]  tap_data,
  output logic         tap_valid
);

  logic [1:0]  beats_left;
  logic [95:0] held_lanes;

  always_ff @(posedge clk) begin
    if (reset_active || !enable) begin
      tap_valid <= 1'b0;
    end else if (pilot) begin
      tap_valid <= 1'b1;
    end else begin
      tap_valid <= beats_left != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!COUNT_THROUGH && (reset_active || !enable)) begin
      beats_left <= 2'd0;
    end else if (pilot) begin
      beats_left <= 2'd3;
    end else if (beats_left != 2'd0) begin
      beats_left <= beats_left - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pilot) begin
      tap_data <= row[31:0];
      held_lanes <= row[127:32];
    end else begin
      tap_data <= held_lanes[31:0];
      held_lanes <= held_lanes >> 32;
    end
  end

endmodule
