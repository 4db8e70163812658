// Hardened slice of the jitter tracker, resampling four lanes of both polarizations.
module jtr_slice
  import jtr_pkg::*;
(
  input  logic                 clk_sym,
  input  logic                 rst_n,
  input  logic [127:0]         in_data,
  input  logic                 in_pilot,
  output logic [127:0]         out_data,
  input  logic [63:0]          nbr_left_in,
  output logic [31:0]          nbr_left_out,
  input  logic [31:0]          nbr_right_in,
  output logic [63:0]          nbr_right_out,
  output logic [31:0]          tap_data,
  output logic                 tap_valid,
  input  logic [COEF_BITS-1:0] coef_data,
  input  logic                 coef_load,
  input  logic [2:0]           ctl_slice_index,
  input  logic                 ctl_enable,
  input  logic                 ctl_bist_start,
  output logic                 ctl_bist_done,
  output logic [1:0]           ctl_bist_fail,
  output logic                 ctl_clamp,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,
  input  logic                 scan_en,
  input  logic                 test_mode
);

  // CLOCK ROOT
  logic       reset_active;
  logic       enable_q;
  logic       bist_start_q;
  logic [2:0] slice_index_q;
  logic       last_slice_q;
  logic       bist_busy;
  logic       gate_enable;
  logic       clk_gated;

  always_ff @(posedge clk_sym) begin
    reset_active <= !rst_n;
  end

  // The slice index is tied at the top, so these flops need no reset.
  always_ff @(posedge clk_sym) begin
    slice_index_q <= ctl_slice_index;
    last_slice_q <= slice_index_q == 3'd7;
  end

  always_ff @(posedge clk_sym) begin
    if (reset_active) begin
      enable_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      enable_q <= ctl_enable;
      bist_start_q <= ctl_bist_start;
    end
  end

  // Reset and BIST open the gate as well. A reset then reaches every gated flop, and the memory test
  // has a clock while the datapath is disabled.
  assign gate_enable = enable_q || reset_active || bist_busy;

  jtr_clock_gate u_clock_gate (
    .clk         (clk_sym),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_gated)
  );

  // INPUT REGISTER
  logic [127:0] row_q;
  logic         pilot_q;

  always_ff @(posedge clk_gated) begin
    row_q <= in_data;
  end

  // The pilot flag runs on the root clock and clears while disabled, like the tap-off control it starts.
  always_ff @(posedge clk_sym) begin
    if (reset_active || !enable_q) begin
      pilot_q <= 1'b0;
    end else begin
      pilot_q <= in_pilot;
    end
  end

  // PILOT TAP-OFF
  jtr_tap u_tap (
    .clk          (clk_sym),
    .clk_gated    (clk_gated),
    .reset_active (reset_active),
    .enable       (enable_q),
    .pilot        (pilot_q),
    .row          (row_q),
    .tap_data     (tap_data),
    .tap_valid    (tap_valid)
  );

  // PAYLOAD BUFFER
  logic         bist_read_enable;
  logic [6:0]   bist_read_address;
  logic         bist_write_enable;
  logic [6:0]   bist_write_address;
  logic [63:0]  bist_write_data;
  logic [127:0] read_row;
  logic [63:0]  read_word_x;
  logic [63:0]  read_word_y;

  jtr_payload_buffer u_payload_buffer (
    .clk                (clk_gated),
    .reset_active       (reset_active),
    .row                (row_q),
    .bist_busy          (bist_busy),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .read_row           (read_row),
    .read_word_x        (read_word_x),
    .read_word_y        (read_word_y)
  );

  assign nbr_left_out = read_row[31:0];
  assign nbr_right_out = read_row[127:64];

  // NEIGHBOUR EXCHANGE
  logic [191:0] exchange_window;
  logic [191:0] window;

  jtr_exchange u_exchange (
    .clk             (clk_gated),
    .last_slice      (last_slice_q),
    .read_row        (read_row),
    .left_in         (nbr_left_in),
    .right_in        (nbr_right_in),
    .exchange_window (exchange_window),
    .window          (window)
  );

  // SPLINE EVALUATOR
  logic [31:0] delay;

  jtr_spline u_spline (
    .clk          (clk_sym),
    .clk_gated    (clk_gated),
    .reset_active (reset_active),
    .enable       (enable_q),
    .slice_index  (slice_index_q),
    .coef_data    (coef_data),
    .coef_load    (coef_load),
    .delay        (delay),
    .clamp        (ctl_clamp)
  );

  // FARROW ARRAY
  jtr_farrow u_farrow (
    .clk             (clk_gated),
    .exchange_window (exchange_window),
    .window          (window),
    .delay           (delay),
    .out_row         (out_data)
  );

  // MEMORY BIST
  jtr_bist u_bist (
    .clk           (clk_sym),
    .clk_gated     (clk_gated),
    .reset_active  (reset_active),
    .start         (bist_start_q),
    .busy          (bist_busy),
    .done          (ctl_bist_done),
    .fail          (ctl_bist_fail),
    .read_enable   (bist_read_enable),
    .read_address  (bist_read_address),
    .write_enable  (bist_write_enable),
    .write_address (bist_write_address),
    .write_data    (bist_write_data),
    .read_word_x   (read_word_x),
    .read_word_y   (read_word_y)
  );

  // SCAN
  // Chains are stitched after synthesis, so scan_in and scan_en stay open here.
  assign scan_out = 8'd0;

endmodule
