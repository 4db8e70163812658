// Miter of the status responder against one that acknowledges any request read high outside a symbol reset.
module proof_status_acknowledge #(
  parameter int FAB_RESET_CYCLES = 4,     // shortest rst_fab_n in rising clk_fab edges
  parameter int SYM_RESET_CYCLES = 8,     // shortest rst_sym_n in rising clk_sym edges
  parameter int WINDOW_SYM_EDGES = 7      // most rising clk_sym edges in three clk_fab periods
) (
  input logic clk_sym,
  input logic clk_fab,
  input logic rst_sym_n,
  input logic rst_fab_n
);

  (* gclk *) logic global_clock;

  // CLOCKS AND RESETS
  // Between two rising clk_fab edges there are two or three rising clk_sym edges (0.909 ns against 2.0 ns), three
  // clk_fab periods (6.0 ns) hold at most seven, and no two rising edges meet. Each reset starts asserted and lasts
  // at least its minimum length every time.
  logic       sym_last = 1'b0;
  logic       fab_last = 1'b0;
  logic       sym_rise;
  logic       fab_rise;
  logic [1:0] sym_since_fab = 2'd2;
  logic [1:0] sym_last_period = 2'd0;
  logic [1:0] sym_period_before = 2'd0;
  logic [3:0] sym_low_edges = 4'd0;
  logic [3:0] fab_low_edges = 4'd0;
  logic       rst_sym_last = 1'b0;
  logic       rst_fab_last = 1'b0;
  logic       first_step = 1'b1;

  assign sym_rise = clk_sym && !sym_last;
  assign fab_rise = clk_fab && !fab_last;

  always @(posedge global_clock) begin
    sym_last <= clk_sym;
    fab_last <= clk_fab;
    rst_sym_last <= rst_sym_n;
    rst_fab_last <= rst_fab_n;
    first_step <= 1'b0;
    if (fab_rise) begin
      sym_since_fab <= 2'd0;
      sym_last_period <= sym_since_fab;
      sym_period_before <= sym_last_period;
    end else if (sym_rise && sym_since_fab != 2'd3) begin
      sym_since_fab <= sym_since_fab + 2'd1;
    end
    if (rst_sym_n) begin
      sym_low_edges <= 4'd0;
    end else if (sym_rise && sym_low_edges != 4'd15) begin
      sym_low_edges <= sym_low_edges + 4'd1;
    end
    if (rst_fab_n) begin
      fab_low_edges <= 4'd0;
    end else if (fab_rise && fab_low_edges != 4'd15) begin
      fab_low_edges <= fab_low_edges + 4'd1;
    end
  end

  always @* begin
    assume (!(sym_rise && fab_rise));
    if (fab_rise) assume (sym_since_fab >= 2'd2);
    if (fab_rise) assume (sym_period_before + sym_last_period + sym_since_fab <= WINDOW_SYM_EDGES);
    if (sym_rise) assume (sym_since_fab != 2'd3 || fab_rise);
    if (first_step) assume (!rst_sym_n && !rst_fab_n);
    if (rst_sym_n && !rst_sym_last) assume (sym_low_edges >= SYM_RESET_CYCLES);
    if (rst_fab_n && !rst_fab_last) assume (fab_low_edges >= FAB_RESET_CYCLES);
  end

  // SYMBOL SIDE: RESET AND READY FLAG AS IN JTR_TOP
  logic sym_reset_sync_n;
  logic sym_reset;
  logic sym_ready;

  jtr_reset_sync u_sym_reset_sync (
    .clk       (clk_sym),
    .rst_in_n  (rst_sym_n),
    .test_mode (1'b0),
    .rst_out_n (sym_reset_sync_n)
  );

  always_ff @(posedge clk_sym) begin
    sym_reset <= !sym_reset_sync_n;
    sym_ready <= sym_reset_sync_n;
  end

  // FABRIC SIDE: REGISTER PORT'S STATUS INITIATOR
  logic fab_reset_sync_n;
  logic sym_alive;
  logic status_request;
  logic status_acknowledge;
  logic status_done;

  jtr_reset_sync u_fab_reset_sync (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .test_mode (1'b0),
    .rst_out_n (fab_reset_sync_n)
  );

  jtr_sync u_sym_ready_sync (
    .clk      (clk_fab),
    .rst_n    (1'b1),
    .async_in (sym_ready),
    .sync_out (sym_alive)
  );

  jtr_cdc_initiator u_status_initiator (
    .clk         (clk_fab),
    .rst_n       (fab_reset_sync_n),
    .clear       (!fab_reset_sync_n || !sym_alive),
    .start       (1'b1),
    .done        (status_done),
    .request     (status_request),
    .acknowledge (status_acknowledge)
  );

  // SYMBOL SIDE: STATUS RESPONDER AS DESIGNED
  logic serve;

  jtr_cdc_responder u_status_responder (
    .clk         (clk_sym),
    .clear       (sym_reset),
    .hold        (1'b0),
    .request     (status_request),
    .serve       (serve),
    .acknowledge (status_acknowledge)
  );

  // SYMBOL SIDE: THE CHANGED RESPONDER
  // Written out from jtr_cdc_responder with hold tied low. Outside a reset it acknowledges a request read high
  // whether it was served or not.
  logic request_sync_changed;
  logic armed_changed;
  logic serve_changed;
  logic acknowledge_changed;

  jtr_sync u_request_sync_changed (
    .clk      (clk_sym),
    .rst_n    (1'b1),
    .async_in (status_request),
    .sync_out (request_sync_changed)
  );

  assign serve_changed = armed_changed && request_sync_changed && !sym_reset;

  always_ff @(posedge clk_sym) begin
    if (!request_sync_changed) begin
      armed_changed <= !sym_reset;
      acknowledge_changed <= 1'b0;
    end else if (sym_reset) begin
      armed_changed <= 1'b0;
    end else begin
      if (serve_changed) begin
        armed_changed <= 1'b0;
      end
      acknowledge_changed <= 1'b1;
    end
  end

  // PROPERTIES
  // Both copies serve in the same cycles, which take the snapshot, and acknowledge alike, which is all that the
  // fabric side reads. The check starts once the first rst_sym_n has ended. The copies' own flops have no reset and
  // start apart, and they agree once the request, which the first rst_fab_n drops, has read low.
  logic settled = 1'b0;

  always @(posedge global_clock) begin
    if (rst_sym_n && !first_step) settled <= 1'b1;
  end

  always @* begin
    if (settled) begin
      assert (serve == serve_changed);
      assert (status_acknowledge == acknowledge_changed);
    end
  end

  // A request read high and not yet acknowledged while a symbol reset disarms the responder, which is where the
  // copies could part, and a snapshot taken and copied after a symbol reset, so the assumptions leave the
  // handshake room to work.
  logic sym_reset_seen = 1'b0;

  always @(posedge global_clock) begin
    if (settled && !rst_sym_n) sym_reset_seen <= 1'b1;
  end

  always @* cover (settled && sym_reset && request_sync_changed && !status_acknowledge);
  always @* cover (sym_reset_seen && rst_sym_n && status_done && sym_alive);

endmodule
