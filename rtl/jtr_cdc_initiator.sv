// Sending half of a four-phase request and acknowledge handshake between clock domains.
module jtr_cdc_initiator (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,          // drop the request and start over
  input  logic start,          // taken once the acknowledge reads low
  output logic done,           // acknowledge seen while requesting
  output logic request,
  input  logic acknowledge
);

  logic acknowledge_sync;
  logic ready;

  // The synchronizer leaves reset reading a busy far side, so a new request waits until the acknowledge is really low.
  jtr_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign ready = !request && !acknowledge_sync;
  assign done = request && acknowledge_sync;

  always_ff @(posedge clk) begin
    if (clear) begin
      request <= 1'b0;
    end else if (start && ready) begin
      request <= 1'b1;
    end else if (done) begin
      request <= 1'b0;
    end
  end

endmodule
