// Miter of the symbol side's copy of rst_fab_n against a synchronizer that releases it one clk_sym edge early.
module proof_fab_reset_release #(
  parameter int FAB_RESET_CYCLES = 4,     // shortest rst_fab_n in rising clk_fab edges
  parameter int SYM_RESET_CYCLES = 8      // shortest rst_sym_n in rising clk_sym edges
) (
  input logic clk_sym,
  input logic clk_fab,
  input logic rst_sym_n,
  input logic rst_fab_n,
  input logic write_start                 // the register port's write wait, free in every cycle
);

  (* gclk *) logic global_clock;

  // CLOCKS AND RESETS
  // Between two rising clk_fab edges there are two or three rising clk_sym edges (0.909 ns against 2.0 ns), and
  // no two rising edges meet. Each reset starts asserted and lasts at least its minimum length every time.
  logic       sym_last = 1'b0;
  logic       fab_last = 1'b0;
  logic       sym_rise;
  logic       fab_rise;
  logic [1:0] sym_since_fab = 2'd2;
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
    if (sym_rise) assume (sym_since_fab != 2'd3 || fab_rise);
    if (first_step) assume (!rst_sym_n && !rst_fab_n);
    if (rst_sym_n && !rst_sym_last) assume (sym_low_edges >= SYM_RESET_CYCLES);
    if (rst_fab_n && !rst_fab_last) assume (fab_low_edges >= FAB_RESET_CYCLES);
  end

  // SYMBOL SIDE: RESET SYNCHRONIZERS AS IN JTR_TOP
  logic sym_reset_sync_n;
  logic fab_reset_sync_sym_n;
  logic sym_reset;
  logic sym_ready;
  logic config_clear;

  jtr_reset_sync u_sym_reset_sync (
    .clk       (clk_sym),
    .rst_in_n  (rst_sym_n),
    .test_mode (1'b0),
    .rst_out_n (sym_reset_sync_n)
  );

  jtr_reset_sync u_fab_reset_sym_sync (
    .clk       (clk_sym),
    .rst_in_n  (rst_fab_n),
    .test_mode (1'b0),
    .rst_out_n (fab_reset_sync_sym_n)
  );

  always_ff @(posedge clk_sym) begin
    sym_reset <= !sym_reset_sync_n;
    config_clear <= !sym_reset_sync_n || !fab_reset_sync_sym_n;
    sym_ready <= sym_reset_sync_n;
  end

  // The changed synchronizer: its first stage reads 1 whenever rst_fab_n is high.
  logic early_second_stage;
  logic config_clear_early;

  always_ff @(posedge clk_sym or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      early_second_stage <= 1'b0;
    end else begin
      early_second_stage <= 1'b1;
    end
  end

  always_ff @(posedge clk_sym) begin
    config_clear_early <= !sym_reset_sync_n || !early_second_stage;
  end

  // FABRIC SIDE: REGISTER PORT'S CONFIGURATION INITIATOR
  logic fab_reset_sync_n;
  logic sym_alive;
  logic config_request;
  logic config_acknowledge;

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

  jtr_cdc_initiator u_config_initiator (
    .clk         (clk_fab),
    .rst_n       (fab_reset_sync_n),
    .clear       (!fab_reset_sync_n || !sym_alive),
    .start       (write_start),
    .done        (),
    .request     (config_request),
    .acknowledge (config_acknowledge)
  );

  // SYMBOL SIDE: CONFIGURATION RESPONDER, AS DESIGNED AND WITH THE EARLY RELEASE
  logic serve;
  logic serve_early;
  logic acknowledge_early;

  jtr_cdc_responder u_config_responder (
    .clk         (clk_sym),
    .clear       (sym_reset),
    .hold        (config_clear),
    .request     (config_request),
    .serve       (serve),
    .acknowledge (config_acknowledge)
  );

  jtr_cdc_responder u_config_responder_early (
    .clk         (clk_sym),
    .clear       (sym_reset),
    .hold        (config_clear_early),
    .request     (config_request),
    .serve       (serve_early),
    .acknowledge (acknowledge_early)
  );

  // PROPERTIES
  // Both copies serve in the same cycles and acknowledge alike, within a symbol reset too, and config_clear differs
  // only in a cycle after one in which both were high, so the configuration registers and the delay line's clear
  // (config_clear or not ENABLE) see the same values. The check starts once the first rst_sym_n has ended. The
  // copies' own flops have no reset and start apart, and they agree once the request, which the first rst_fab_n
  // drops, has read low.
  logic config_clear_before;
  logic config_clear_early_before;
  logic settled = 1'b0;

  always_ff @(posedge clk_sym) begin
    config_clear_before <= config_clear;
    config_clear_early_before <= config_clear_early;
  end

  always @(posedge global_clock) begin
    if (rst_sym_n && !first_step) settled <= 1'b1;
  end

  always @* begin
    if (settled) begin
      assert (serve == serve_early);
      assert (config_acknowledge == acknowledge_early);
      if (config_clear != config_clear_early) assert (config_clear_before && config_clear_early_before);
    end
  end

  // A write served after a fabric reset, so the assumptions leave the handshake room to work.
  logic fab_reset_seen = 1'b0;

  always @(posedge global_clock) begin
    if (settled && !rst_fab_n) fab_reset_seen <= 1'b1;
  end

  always @* cover (fab_reset_seen && rst_fab_n && serve);

endmodule
