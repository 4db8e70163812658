// Receiving half of a four-phase request and acknowledge handshake between clock domains.
module jtr_cdc_responder (
  input  logic clk,
  input  logic clear,          // serve nothing, and wait for the request to read low again
  input  logic hold,           // leave a new request waiting
  input  logic request,
  output logic serve,          // take the held data in this cycle
  output logic acknowledge
);

  logic request_sync;
  logic armed;

  // The synchronizer has no reset: a reset disarms the responder instead, so a request that a reset cut is served
  // only after it has read low again, and no reset edge reaches the served data.
  jtr_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign serve = armed && request_sync && !hold && !clear;

  // The acknowledge follows the request alone, through a reset too, so the outcome of a served request stays
  // readable until the far side has taken it or dropped the request.
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      armed <= !clear;
      acknowledge <= 1'b0;
    end else if (clear) begin
      armed <= 1'b0;
    end else if (serve) begin
      armed <= 1'b0;
      acknowledge <= 1'b1;
    end
  end

endmodule
