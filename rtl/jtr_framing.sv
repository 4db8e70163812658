// Block framing of the symbol stream and the schedule of each block's estimate.
module jtr_framing
  import jtr_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       enable,
  input  logic       sym_in_valid,
  input  logic       sym_in_strobe,
  output logic       pilot,            // in_pilot of the slices
  output logic       row_valid,
  output logic       row_strobe,
  output logic       restart,
  output logic       framed,
  output logic       restart_event,
  output logic       missing_event,
  output logic       invalid_event,
  output logic [3:0] capture_beat,
  output logic       knot_push,
  output logic       knot_first,
  output logic       knot_compute,
  output logic       coef_load_next,
  output logic       coef_load
);

  // Beat b of a pilot row is on the tap pins TAP_AGE + b cycles after in_pilot.
  localparam int TAP_AGE = 2;
  localparam int TAP_BEATS = 4;

  // The estimator takes each half row of X and then of Y in four consecutive cycles through 16 stages, so a knot
  // is ready 19 cycles after the row is complete.
  localparam int ESTIMATOR_CYCLES = 19;
  localparam int KNOT_AGE = TAP_AGE + TAP_BEATS + ESTIMATOR_CYCLES;

  // The broadcast register loads one cycle before coef_load is at the slice pins.
  localparam int LOAD_AGE = COEF_LOAD_OFFSET - 2 * BLOCK_CYCLES - 1;
  localparam int AGE_BITS = $clog2(LOAD_AGE + 1);

  // WEST REGISTERS
  logic valid_west;
  logic strobe_west;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_west <= 1'b0;
      strobe_west <= 1'b0;
      pilot <= 1'b0;
    end else begin
      valid_west <= sym_in_valid;
      strobe_west <= sym_in_strobe;
      pilot <= sym_in_valid && sym_in_strobe;
    end
  end

  // ENABLE SETTLING
  // A strobe counts from the fourth cycle of enable on, once every slice gate is open for the row ahead of it.
  logic [2:0] enable_age;
  logic       armed;

  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      enable_age <= 3'b000;
    end else begin
      enable_age <= {enable_age[1:0], 1'b1};
    end
  end

  assign armed = enable && enable_age[2];

  // FRAMING STATE
  logic       counted;
  logic       locked;
  logic       pilot_phase;
  logic       block_start;
  logic [4:0] phase;
  logic [1:0] knots;                   // knots since the framing start, saturating at 2

  assign counted = armed && valid_west && strobe_west;
  assign locked = armed && framed;
  assign pilot_phase = locked && phase == 5'd0;
  assign block_start = counted || pilot_phase;
  assign restart = counted && locked && phase != 5'd0;
  assign row_valid = valid_west && (locked || counted);
  assign row_strobe = counted;

  always_ff @(posedge clk) begin
    if (reset || !armed) begin
      framed <= 1'b0;
      phase <= 5'd0;
      knots <= 2'd0;
    end else if (counted && !pilot_phase) begin
      framed <= 1'b1;
      phase <= 5'd1;
      knots <= 2'd1;
    end else begin
      phase <= phase + 5'd1;
      if (pilot_phase && knots != 2'd2) begin
        knots <= knots + 2'd1;
      end
    end
  end

  // FRAMING EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      restart_event <= 1'b0;
      missing_event <= 1'b0;
      invalid_event <= 1'b0;
    end else begin
      restart_event <= restart;
      missing_event <= pilot_phase && valid_west && !strobe_west;
      invalid_event <= pilot_phase && !valid_west;
    end
  end

  // BLOCK SCHEDULE
  // Blocks start 32 cycles apart and a schedule lasts LOAD_AGE cycles, so one counter serves. A new framing start
  // restarts it, which drops the older block and its tap beats.
  logic                token_active;
  logic [AGE_BITS-1:0] token_age;
  logic                token_load;

  always_ff @(posedge clk) begin
    if (reset || !armed) begin
      token_active <= 1'b0;
      token_age <= '0;
      knot_first <= 1'b0;
      knot_compute <= 1'b0;
      token_load <= 1'b0;
    end else if (block_start) begin
      token_active <= 1'b1;
      token_age <= AGE_BITS'(1);
      knot_first <= !pilot_phase;
      knot_compute <= counted;
      token_load <= pilot_phase && knots == 2'd2;
    end else if (token_active) begin
      token_age <= token_age + AGE_BITS'(1);
      if (token_age == AGE_BITS'(LOAD_AGE)) begin
        token_active <= 1'b0;
      end
    end
  end

  for (genvar beat = 0; beat < TAP_BEATS; beat++) begin : gen_beat
    assign capture_beat[beat] = token_active && knot_compute && token_age == AGE_BITS'(TAP_AGE + beat);
  end

  assign knot_push = token_active && token_age == AGE_BITS'(KNOT_AGE);
  assign coef_load_next = token_active && token_load && token_age == AGE_BITS'(LOAD_AGE);

  always_ff @(posedge clk) begin
    if (reset) begin
      coef_load <= 1'b0;
    end else begin
      coef_load <= coef_load_next;
    end
  end

endmodule
