// Capture of a pilot row from the four tap beats of every slice.
module jtr_capture
  import jtr_pkg::*;
(
  input  logic                          clk,
  input  logic [SLICES*SYMBOL_BITS-1:0] tap_data,
  input  logic [SLICES-1:0]             tap_valid,
  input  logic [SLICE_LANES-1:0]        beat,
  output logic [LANES*SYMBOL_BITS-1:0]  row            // symbol n = 4s + b at [32n +: 32]
);

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    for (genvar lane = 0; lane < SLICE_LANES; lane++) begin : gen_lane
      localparam int SYMBOL = SLICE_LANES * slice + lane;

      always_ff @(posedge clk) begin
        if (beat[lane] && tap_valid[slice]) begin
          row[SYMBOL_BITS*SYMBOL +: SYMBOL_BITS] <= tap_data[SYMBOL_BITS*slice +: SYMBOL_BITS];
        end
      end
    end
  end

endmodule
