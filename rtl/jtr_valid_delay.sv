// Delay line of the row valid and strobe flags, from the west registers to the east port.
module jtr_valid_delay
  import jtr_pkg::*;
(
  input  logic clk,
  input  logic clear,
  input  logic restart,
  input  logic row_valid,
  input  logic row_strobe,
  output logic sym_out_valid,
  output logic sym_out_strobe
);

  // The west registers and the east registers take two of the LATENCY cycles.
  localparam int STAGES = LATENCY - 2;

  logic [STAGES-1:0] valid_line;
  logic [STAGES-1:0] strobe_line;

  // A restart keeps only its own row, so no row from before it reaches the port afterwards.
  always_ff @(posedge clk) begin
    if (clear) begin
      valid_line <= '0;
      strobe_line <= '0;
      sym_out_valid <= 1'b0;
      sym_out_strobe <= 1'b0;
    end else if (restart) begin
      valid_line <= STAGES'(row_valid);
      strobe_line <= STAGES'(row_strobe);
      sym_out_valid <= 1'b0;
      sym_out_strobe <= 1'b0;
    end else begin
      valid_line <= {valid_line[STAGES-2:0], row_valid};
      strobe_line <= {strobe_line[STAGES-2:0], row_strobe};
      sym_out_valid <= valid_line[STAGES-1];
      sym_out_strobe <= strobe_line[STAGES-1];
    end
  end

endmodule
