// Top of the jitter tracker: port registers, estimator, coefficient broadcast, register file and the slice ring.
module jtr_top
  import jtr_pkg::*;
(
  input  logic          clk_sym,
  input  logic          rst_sym_n,
  input  logic [1023:0] sym_in_data,
  input  logic          sym_in_valid,
  input  logic          sym_in_strobe,
  output logic [1023:0] sym_out_data,
  output logic          sym_out_valid,
  output logic          sym_out_strobe,
  input  logic          clk_fab,
  input  logic          rst_fab_n,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  input  logic          ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          ahb_hready,
  input  logic [31:0]   ahb_hwdata,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,
  input  logic          scan_en,
  input  logic          test_mode
);

  localparam int ROW_BITS = LANES * SYMBOL_BITS;
  localparam int SLICE_BITS = SLICE_LANES * SYMBOL_BITS;

  // SYMBOL-SIDE RESETS
  logic sym_reset_sync_n;
  logic fab_reset_sync_sym_n;
  logic sym_reset;                     // symbol side in reset
  logic config_clear;                  // either reset, for the symbol-side configuration
  logic sym_ready;                     // out of reset, for the fabric side's synchronizer
  logic slice_reset_n;

  jtr_reset_sync u_sym_reset_sync (
    .clk       (clk_sym),
    .rst_in_n  (rst_sym_n),
    .test_mode (test_mode),
    .rst_out_n (sym_reset_sync_n)
  );

  jtr_reset_sync u_fab_reset_sym_sync (
    .clk       (clk_sym),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (fab_reset_sync_sym_n)
  );

  always_ff @(posedge clk_sym) begin
    sym_reset <= !sym_reset_sync_n;
    config_clear <= !sym_reset_sync_n || !fab_reset_sync_sym_n;
    sym_ready <= sym_reset_sync_n;
    slice_reset_n <= sym_reset_sync_n;
  end

  // FABRIC-SIDE RESETS
  logic fab_reset_sync_n;
  logic sym_alive;

  jtr_reset_sync u_fab_reset_sync (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (fab_reset_sync_n)
  );

  // The fabric side's view of the symbol reset has no reset of its own, so it stays true through a fabric reset.
  jtr_sync u_sym_ready_sync (
    .clk      (clk_fab),
    .rst_n    (1'b1),
    .async_in (sym_ready),
    .sync_out (sym_alive)
  );

  // REGISTER FILE
  logic                 config_request;
  logic [3:0]           config_index;
  logic [31:0]          config_data;
  logic                 config_acknowledge;
  logic                 config_refused;
  logic                 status_request;
  logic                 status_acknowledge;
  logic [3:0]           status_sticky;
  logic [2:0]           status_flags;
  logic [47:0]          status_counts;
  logic [23:0]          status_bist;
  logic                 enable;
  logic [GAIN_BITS-1:0] gain;
  logic [127:0]         pilots;
  logic                 framed;
  logic                 restart_event;
  logic                 missing_event;
  logic                 invalid_event;
  logic [SLICES-1:0]    slice_clamp;
  logic [SLICES-1:0]    slice_bist_done;
  logic [2*SLICES-1:0]  slice_bist_fail;
  logic                 bist_start;

  jtr_regs_fab u_regs_fab (
    .clk                (clk_fab),
    .rst_fab_n          (rst_fab_n),
    .rst_n              (fab_reset_sync_n),
    .sym_alive          (sym_alive),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hready         (ahb_hready),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .config_request     (config_request),
    .config_index       (config_index),
    .config_data        (config_data),
    .config_acknowledge (config_acknowledge),
    .config_refused     (config_refused),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_sticky      (status_sticky),
    .status_flags       (status_flags),
    .status_counts      (status_counts),
    .status_bist        (status_bist)
  );

  jtr_regs_sym u_regs_sym (
    .clk                (clk_sym),
    .reset              (sym_reset),
    .config_clear       (config_clear),
    .config_request     (config_request),
    .config_index       (config_index),
    .config_data        (config_data),
    .config_acknowledge (config_acknowledge),
    .config_refused     (config_refused),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_sticky      (status_sticky),
    .status_flags       (status_flags),
    .status_counts      (status_counts),
    .status_bist        (status_bist),
    .enable             (enable),
    .gain               (gain),
    .pilots             (pilots),
    .framed             (framed),
    .restart_event      (restart_event),
    .missing_event      (missing_event),
    .invalid_event      (invalid_event),
    .clamp              (slice_clamp),
    .bist_done          (slice_bist_done),
    .bist_fail          (slice_bist_fail),
    .bist_start         (bist_start)
  );

  // DATAPATH CLOCK GATE
  // Reset opens the gate as well as enable, so the gated registers see clock edges through a reset.
  logic clk_datapath;

  jtr_clock_gate u_datapath_gate (
    .clk         (clk_sym),
    .enable      (enable || sym_reset),
    .test_enable (test_mode),
    .gated_clk   (clk_datapath)
  );

  // FRAMING AND VALID PATH
  logic       pilot;
  logic       row_valid;
  logic       row_strobe;
  logic       restart;
  logic [3:0] capture_beat;
  logic       knot_push;
  logic       knot_first;
  logic       knot_compute;
  logic       coef_load_next;
  logic       coef_load;

  jtr_framing u_framing (
    .clk            (clk_sym),
    .reset          (sym_reset),
    .enable         (enable),
    .sym_in_valid   (sym_in_valid),
    .sym_in_strobe  (sym_in_strobe),
    .pilot          (pilot),
    .row_valid      (row_valid),
    .row_strobe     (row_strobe),
    .restart        (restart),
    .framed         (framed),
    .restart_event  (restart_event),
    .missing_event  (missing_event),
    .invalid_event  (invalid_event),
    .capture_beat   (capture_beat),
    .knot_push      (knot_push),
    .knot_first     (knot_first),
    .knot_compute   (knot_compute),
    .coef_load_next (coef_load_next),
    .coef_load      (coef_load)
  );

  jtr_valid_delay u_valid_delay (
    .clk            (clk_sym),
    .clear          (config_clear || !enable),
    .restart        (restart),
    .row_valid      (row_valid),
    .row_strobe     (row_strobe),
    .sym_out_valid  (sym_out_valid),
    .sym_out_strobe (sym_out_strobe)
  );

  // SLICE CONTROL REGISTERS
  logic slice_enable;

  always_ff @(posedge clk_sym) begin
    if (sym_reset) begin
      slice_enable <= 1'b0;
    end else begin
      slice_enable <= enable;
    end
  end

  // PORT REGISTERS
  logic [ROW_BITS-1:0] west_data;
  logic [ROW_BITS-1:0] slice_out_data;

  always_ff @(posedge clk_datapath) begin
    west_data <= sym_in_data;
    sym_out_data <= slice_out_data;
  end

  // PILOT CAPTURE AND ESTIMATOR
  logic [SLICES*SYMBOL_BITS-1:0] tap_data;
  logic [SLICES-1:0]             tap_valid;
  logic [ROW_BITS-1:0]           pilot_row;
  logic signed [14:0]            s0_re;
  logic signed [14:0]            s0_im;
  logic signed [17:0]            s1_re;
  logic signed [17:0]            s1_im;
  logic signed [14:0]            corr_re;
  logic signed [14:0]            corr_im;
  logic signed [KNOT_BITS-1:0]   knot;
  logic [COEF_BITS-1:0]          coef_data;

  jtr_capture u_capture (
    .clk       (clk_datapath),
    .tap_data  (tap_data),
    .tap_valid (tap_valid),
    .beat      (capture_beat),
    .row       (pilot_row)
  );

  jtr_detector u_detector (
    .clk     (clk_datapath),
    .reset   (sym_reset),
    .start   (capture_beat[3]),
    .row     (pilot_row),
    .pilots  (pilots),
    .s0_re   (s0_re),
    .s0_im   (s0_im),
    .s1_re   (s1_re),
    .s1_im   (s1_im),
    .corr_re (corr_re),
    .corr_im (corr_im)
  );

  jtr_fit u_fit (
    .clk     (clk_datapath),
    .s0_re   (s0_re),
    .s0_im   (s0_im),
    .s1_re   (s1_re),
    .s1_im   (s1_im),
    .corr_re (corr_re),
    .corr_im (corr_im),
    .gain    (gain),
    .knot    (knot)
  );

  jtr_coef u_coef (
    .clk            (clk_datapath),
    .knot           (knot),
    .knot_push      (knot_push),
    .knot_first     (knot_first),
    .knot_compute   (knot_compute),
    .coef_load_next (coef_load_next),
    .coef_data      (coef_data)
  );

  // SLICE RING
  // Slice 0 takes slice 7's symbols of the previous row, so that link passes one register.
  logic [63:0] right_out [SLICES];
  logic [31:0] left_out [SLICES];
  logic [63:0] ring_data;
  logic [7:0]  scan_chain [SLICES+1];

  always_ff @(posedge clk_datapath) begin
    ring_data <= right_out[SLICES-1];
  end

  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    logic [63:0] left_in;
    logic [31:0] right_in;

    if (s == 0) begin : gen_wrap_left
      assign left_in = ring_data;
    end else begin : gen_left
      assign left_in = right_out[s-1];
    end

    assign right_in = left_out[(s+1) % SLICES];

    jtr_slice u_slice (
      .clk_sym         (clk_sym),
      .rst_n           (slice_reset_n),
      .in_data         (west_data[SLICE_BITS*s +: SLICE_BITS]),
      .in_pilot        (pilot),
      .out_data        (slice_out_data[SLICE_BITS*s +: SLICE_BITS]),
      .nbr_left_in     (left_in),
      .nbr_left_out    (left_out[s]),
      .nbr_right_in    (right_in),
      .nbr_right_out   (right_out[s]),
      .tap_data        (tap_data[SYMBOL_BITS*s +: SYMBOL_BITS]),
      .tap_valid       (tap_valid[s]),
      .coef_data       (coef_data),
      .coef_load       (coef_load),
      .ctl_slice_index (3'(s)),
      .ctl_enable      (slice_enable),
      .ctl_bist_start  (bist_start),
      .ctl_bist_done   (slice_bist_done[s]),
      .ctl_bist_fail   (slice_bist_fail[2*s +: 2]),
      .ctl_clamp       (slice_clamp[s]),
      .scan_in         (scan_chain[s]),
      .scan_out        (scan_chain[s+1]),
      .scan_en         (scan_en),
      .test_mode       (test_mode)
    );
  end

endmodule
