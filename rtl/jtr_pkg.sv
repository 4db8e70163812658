// Shared sizes, formats and pipeline offsets of the jitter tracker.
package jtr_pkg;

  // FRAMING
  localparam int SLICES = 8;
  localparam int SLICE_LANES = 4;
  localparam int LANES = SLICES * SLICE_LANES;
  localparam int BLOCK_CYCLES = 32;
  localparam int SAMPLE_BITS = 8;
  localparam int SYMBOL_BITS = 4 * SAMPLE_BITS;

  // SIZING
  localparam int SPLINE_EVALS = 1;  // spline evaluations per slice per cycle, 1 to 4

  // PIPELINE
  localparam int BUFFER_DELAY = 96;  // SRAM write pins to read data, in cycles
  localparam int LATENCY = BUFFER_DELAY + 15;  // sym_in to sym_out
  localparam int COEF_LOAD_OFFSET = BUFFER_DELAY - 3;  // coef_load after in_pilot, at the slice pins

  // NUMBER FORMATS
  localparam int KNOT_BITS = 14;  // signed, 2^-12 symbol
  localparam int COEF_WORD_BITS = 20;  // signed, 2^-12 symbol, twice the cubic's coefficient
  localparam int STEP_BITS = 15;  // signed knot difference, used below four evaluations
  localparam int COEF_BITS = 4 * COEF_WORD_BITS + (SPLINE_EVALS < 4 ? STEP_BITS : 0);
  localparam int MU_BITS = 8;
  localparam int GAIN_BITS = 16;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_GAIN = 12'h008;
  localparam logic [11:0] ADDR_BIST = 12'h00C;
  localparam logic [11:0] ADDR_PILOT_X0 = 12'h010;
  localparam logic [11:0] ADDR_PILOT_X1 = 12'h014;
  localparam logic [11:0] ADDR_PILOT_Y0 = 12'h018;
  localparam logic [11:0] ADDR_PILOT_Y1 = 12'h01C;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_RESTART_COUNT = 12'h024;
  localparam logic [11:0] ADDR_MISSING_COUNT = 12'h028;
  localparam logic [11:0] ADDR_INVALID_PILOT_COUNT = 12'h02C;
  localparam logic [11:0] ADDR_BIST_RESULT = 12'h030;
  localparam logic [11:0] ADDR_RESET_CAUSE = 12'h040;
  localparam logic [31:0] BLOCK_ID = 32'h4A54_5201;

endpackage
