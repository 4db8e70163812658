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
  localparam int SPLINE_EVALS = 4;  // spline evaluations per slice per cycle, 1 to 4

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

endpackage
