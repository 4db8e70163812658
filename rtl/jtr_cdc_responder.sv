// Receiving half of a four-phase request and acknowledge handshake between clock domains.
module jtr_cdc_responder (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,          // wait for the request to read low again
  input  logic hold,           // leave a new request waiting
  input  logic request,
  output logic serve,          // take the held data in this cycle
  output logic acknowledge
);

  logic request_sync;
  logic armed;

  // The synchronizer leaves reset reading a request, so one cut by a reset is never served twice.
  jtr_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign serve = armed && request_sync && !hold && !clear;

  always_ff @(posedge clk) begin
    if (clear) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
      acknowledge <= 1'b0;
    end else if (serve) begin
      armed <= 1'b0;
      acknowledge <= 1'b1;
    end
  end

endmodule
