// Self-checking top-level testbench of the jitter tracker.
`timescale 1ns/1ps

module jtr_tb;

  // SPECIFICATION FIGURES
  localparam int LATENCY = 111;
  localparam int LATENCY_LIMIT = 112;
  localparam int BLOCK_CYCLES = 32;
  localparam int LANES = 32;
  localparam int SYM_RESET_CYCLES = 8;
  localparam int FAB_RESET_CYCLES = 4;
  localparam int BIST_CYCLES = 5422;
  localparam int STATUS_DELAY_CYCLES = 40;
  localparam real FAB_PERIOD = 2.0;
  localparam int FAB_PERIOD_PS = 2000;
  localparam int PILOT_TO_LOAD = 30;
  localparam int COUNT_LIMIT = 65535;
  localparam int WRITE_WAITS_LOW = 5;
  localparam int SPLINE_EVALS = 1;
  localparam int KNOT_MIN = -8192;
  localparam int KNOT_MAX = 8191;
  localparam int MU_MAX = 255;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] GAIN_ADDRESS = 12'h008;
  localparam logic [11:0] BIST_ADDRESS = 12'h00C;
  localparam logic [11:0] PILOT_X0_ADDRESS = 12'h010;
  localparam logic [11:0] PILOT_X1_ADDRESS = 12'h014;
  localparam logic [11:0] PILOT_Y0_ADDRESS = 12'h018;
  localparam logic [11:0] PILOT_Y1_ADDRESS = 12'h01C;
  localparam logic [11:0] STATUS_ADDRESS = 12'h020;
  localparam logic [11:0] RESTART_COUNT_ADDRESS = 12'h024;
  localparam logic [11:0] MISSING_COUNT_ADDRESS = 12'h028;
  localparam logic [11:0] INVALID_PILOT_COUNT_ADDRESS = 12'h02C;
  localparam logic [11:0] BIST_RESULT_ADDRESS = 12'h030;
  localparam logic [11:0] RESET_CAUSE_ADDRESS = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h4A54_5201;

  // REGISTER FIELDS
  localparam logic [31:0] STICKY_BITS = 32'h0000_000F;
  localparam logic [31:0] RESTART_BIT = 32'h0000_0001;
  localparam logic [31:0] CLAMP_BIT = 32'h0000_0008;
  localparam logic [31:0] ENABLED_BIT = 32'h0000_0100;
  localparam logic [31:0] BIST_BUSY_BIT = 32'h0000_0200;
  localparam logic [31:0] FRAMED_BIT = 32'h0000_0400;
  localparam logic [31:0] COUNT_FIELD = 32'h0000_FFFF;
  localparam logic [31:0] GAIN_FIELD = 32'h0000_FFFF;
  localparam logic [31:0] ALL_BITS = 32'hFFFF_FFFF;
  localparam logic [31:0] BIST_DONE_ALL = 32'h0000_00FF;
  localparam logic [31:0] BIST_FIELDS = 32'h00FF_FFFF;
  localparam logic [2:0] WORD = 3'b010;

  // BENCH CODES
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int EITHER = 3;
  localparam int SRC_QUIET = 0;
  localparam int SRC_RANDOM = 1;
  localparam int SRC_CASE = 2;
  localparam int SRC_SCRIPTED = 3;
  localparam int SRC_PILOTS = 4;
  localparam int MON_OFF = 0;
  localparam int MON_ANY = 1;
  localparam int MON_NONE = 2;
  localparam int MON_CASE = 3;
  localparam int MON_KNOTS = 4;
  localparam int KNOT_MODEL = 0;
  localparam int KNOT_FREE = 1;
  localparam int KNOT_ZERO = 2;
  localparam int MAX_ROWS = 16384;
  localparam int HISTORY = 1024;
  localparam int MAX_BLOCKS = 1024;
  localparam int MAX_WRITES = 512;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // DUT PORTS
  logic clk_sym = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_sym_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic [1023:0] sym_in_data = '0;
  logic sym_in_valid = 1'b0;
  logic sym_in_strobe = 1'b0;
  logic [1023:0] sym_out_data;
  logic sym_out_valid;
  logic sym_out_strobe;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = WORD;
  logic [2:0] ahb_hburst = 3'b000;
  logic [3:0] ahb_hprot = 4'b0011;
  logic ahb_hmastlock = 1'b0;
  logic ahb_hready;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  // The block is the only slave on this bus, so the bus ready is its own ready.
  assign ahb_hready = ahb_hreadyout;

  jtr_top dut (
    .clk_sym        (clk_sym),
    .rst_sym_n      (rst_sym_n),
    .sym_in_data    (sym_in_data),
    .sym_in_valid   (sym_in_valid),
    .sym_in_strobe  (sym_in_strobe),
    .sym_out_data   (sym_out_data),
    .sym_out_valid  (sym_out_valid),
    .sym_out_strobe (sym_out_strobe),
    .clk_fab        (clk_fab),
    .rst_fab_n      (rst_fab_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hmastlock  (ahb_hmastlock),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // RUN SETTINGS
  string test_name = "";
  real sym_period = 0.909;
  int fab_phase_ps = 1000;
  int unsigned seed = 1;
  bit failed = 1'b0;
  bit checks_on = 1'b0;

  // CASE DATA
  logic [1027:0] in_rows [MAX_ROWS];
  logic [1027:0] out_rows [MAX_ROWS];
  logic [31:0] case_config [32];
  string case_name = "";
  int in_count = 0;
  int out_expected = 0;
  int first_strobe_row = 0;

  // INPUT SOURCE
  int source = SRC_QUIET;
  int case_index = 0;
  bit case_done = 1'b0;
  longint case_start_cycle = NEVER;
  longint last_row_cycle = 0;
  longint first_strobe_cycle = -1;
  int random_phase = 0;
  longint cycle = 0;
  bit strobe_every_row = 1'b0;
  bit strobe_plan [longint];
  longint case_start_plan = NEVER;
  bit invalid_plan [longint];  // scripted rows without valid

  // FRAMING MODEL
  bit history_valid [HISTORY];
  bit history_accepted [HISTORY];
  int history_row [HISTORY];
  int history_discard [HISTORY];  // 0 kept, 1 either, 2 discarded by a later restart
  int history_block [HISTORY];
  bit frame_tracking = 1'b0;
  bit framed = 1'b0;
  int frame_phase = 0;
  int model_restarts = 0;
  int model_missing = 0;
  int model_invalid = 0;
  int model_outputs = 0;
  int discarded_sure = 0;
  int discarded_maybe = 0;
  bit first_strobe_kept = 1'b1;
  int block_count = 0;
  int block_first [MAX_BLOCKS];  // first block of the framing
  longint block_knot_cycle [MAX_BLOCKS];  // input cycle of the pilot row that gives the block's knot
  longint block_start_cycle [MAX_BLOCKS];
  int block_source [MAX_BLOCKS];  // block whose pilot row gives the knot

  // OUTPUT MONITOR
  int monitor_mode = MON_OFF;
  bit timing_check = 1'b0;
  bit identity_check = 1'b0;
  bit lanes_check = 1'b0;
  longint quiet_from = NEVER;
  int out_count = 0;
  longint first_out_cycle = -1;
  longint last_out_cycle = -1;
  longint first_strobe_out_cycle = -1;
  int lanes_rows_checked = 0;
  bit lane_figures_seen = 1'b0;

  // GAIN CHANGE IN MID-TRAFFIC
  bit gain_switch = 1'b0;
  longint switch_first = NEVER;
  longint switch_last = NEVER;
  int segment_rows [3];  // checked against the model, not checked, checked as unchanged
  bit pilot_detour = 1'b0;  // the switch is a wrong PILOT_X0 and its repair, not GAIN 0
  int free_rows_differing = 0;

  // OWN KNOTS
  bit knot_check = 1'b0;  // output rows also checked against the bench's own knots
  logic [31:0] reference_words [4];  // PILOT_X0, PILOT_X1, PILOT_Y0, PILOT_Y1 ahead of the first logged write
  logic [15:0] reference_gain = '0;
  logic [1023:0] stream_pilot_row = '0;
  longint stream_start_cycle = 0;
  int logged_writes = 0;
  longint logged_first [MAX_WRITES];  // cycle in which the write was presented
  longint logged_last [MAX_WRITES];  // cycle in which it completed, NEVER until then
  logic [31:0] logged_words [MAX_WRITES][4];
  logic [15:0] logged_gain [MAX_WRITES];
  int block_knots [MAX_BLOCKS][4];  // knots the block's pilot row may give
  int block_knot_count [MAX_BLOCKS];  // 0 until worked out
  int knot_rows = 0;
  int knots_in_flight = 0;
  int knots_told_apart = 0;

  // BUS AND RESET STATE
  real sym_reset_time = 0.0;
  bit data_phase = 1'b0;
  real address_time = 0.0;
  real complete_time = 0.0;

  // ALIGNED WRITES
  real align_time = 0.0;
  real align_ns = 0.0;  // least common multiple of the clock periods
  longint align_cycle = 0;
  int align_cycles = 0;
  int race_trials = 0;
  int clamp_kept_restart = 0;  // the row from which STATUS.RESTART outlives its clearing write

  // MEMORY FAULT
  bit memory_fault = 1'b0;  // the register file model was given a faulty cell
  logic [31:0] bist_expected = BIST_DONE_ALL;

  // REPORTING

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL test=%s %s", test_name, reason);
      $finish;
    end
  endtask

  function automatic string hex32(input logic [31:0] value);
    return $sformatf("0x%08h", value);
  endfunction

  // CLOCKS

  task automatic run_sym_clock();
    real low_time;
    real high_time;
    low_time = $floor(sym_period * 500.0) / 1000.0;
    high_time = sym_period - low_time;
    forever begin
      #(low_time) clk_sym = 1'b1;
      #(high_time) clk_sym = 1'b0;
    end
  endtask

  task automatic run_fab_clock();
    #(fab_phase_ps / 1000.0);
    forever begin
      clk_fab = 1'b1;
      #(FAB_PERIOD / 2.0) clk_fab = 1'b0;
      #(FAB_PERIOD / 2.0);
    end
  endtask

  always @(posedge clk_sym) begin
    cycle <= cycle + 1;
  end

  // The simulation time is copied to a variable before any arithmetic, because Verilator 5 scales $realtime
  // wrongly inside a product.
  function automatic real now_ns();
    real now;
    now = $realtime;
    return now;
  endfunction

  // Time of the next rising edge of clk_fab strictly after now, in ns.
  function automatic real next_fab_rise();
    longint now_ps;
    longint edges;
    now_ps = longint'(now_ns() * 1000.0);
    edges = (now_ps - fab_phase_ps) / FAB_PERIOD_PS + 1;
    if (now_ps < fab_phase_ps) edges = 0;
    return (fab_phase_ps + edges * FAB_PERIOD_PS) / 1000.0;
  endfunction

  function automatic real fab_edge_distance(input real at);
    real since;
    since = at - fab_phase_ps / 1000.0;
    since = since - FAB_PERIOD * $floor(since / FAB_PERIOD);
    return since < FAB_PERIOD - since ? since : FAB_PERIOD - since;
  endfunction

  // A reset that ends on a clk_fab edge would race the transfer that the bench presents as it ends.
  task automatic clear_fab_edge(input real length);
    while (fab_edge_distance(now_ns() + length) < 0.05) #0.1;
  endtask

  task automatic wait_sym(input int cycles);
    repeat (cycles) @(posedge clk_sym);
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(posedge clk_fab);
  endtask

  task automatic wait_sym_cycle(input longint target);
    while (cycle < target) @(posedge clk_sym);
  endtask

  // AHB MASTER

  task automatic bus_idle();
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    data_phase = 1'b0;
  endtask

  // Bus inputs are sampled 100 ps ahead of the rising edge that the slave uses.
  task automatic wait_fab_sample();
    real delay;
    delay = next_fab_rise() - 0.1 - now_ns();
    if (delay > 0.0) #(delay);
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, input bit immediate,
                              output int response, output logic [31:0] read_data, output int waits);
    bit error_seen;
    response = OKAY;
    read_data = '0;
    waits = 0;
    error_seen = 1'b0;
    if (!immediate) @(negedge clk_fab);
    if (!rst_fab_n) begin
      response = ABORTED;
      return;
    end

    // address phase
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    forever begin
      wait_fab_sample();
      if (!rst_fab_n) begin
        bus_idle();
        response = ABORTED;
        return;
      end
      if (ahb_hready) break;
      @(posedge clk_fab);
    end
    @(posedge clk_fab);
    address_time = now_ns();
    data_phase = 1'b1;

    // data phase
    @(negedge clk_fab);
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    if (write) ahb_hwdata = write_data;
    forever begin
      wait_fab_sample();
      if (!rst_fab_n) begin
        bus_idle();
        response = ABORTED;
        return;
      end
      if ($isunknown({ahb_hreadyout, ahb_hresp})) fail($sformatf("unknown ready or response at address 0x%03h", address));
      if (ahb_hreadyout) begin
        if (ahb_hresp && !error_seen) fail($sformatf("one-cycle ERROR response at address 0x%03h", address));
        if (!ahb_hresp && error_seen) fail($sformatf("ERROR first cycle followed by OKAY at address 0x%03h", address));
        response = ahb_hresp ? ERROR : OKAY;
        read_data = ahb_hrdata;
        break;
      end
      if (error_seen) fail($sformatf("ERROR response longer than two cycles at address 0x%03h", address));
      error_seen = ahb_hresp;
      waits++;
      if (waits > 400) fail($sformatf("no response after 400 wait states at address 0x%03h", address));
      @(posedge clk_fab);
    end
    @(posedge clk_fab);
    complete_time = now_ns();
    data_phase = 1'b0;
  endtask

  function automatic string response_name(input int response);
    case (response)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      ABORTED: return "abandoned";
      default: return "either";
    endcase
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input int expected, input string what);
    int response;
    int waits;
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, WORD, 1'b0, response, unused, waits);
    if (expected != EITHER && response != expected)
      fail($sformatf("%s: write of %s to 0x%03h answered %s, expected %s", what, hex32(data), address,
                     response_name(response), response_name(expected)));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value, input string what);
    int response;
    int waits;
    ahb_transfer(1'b0, address, '0, WORD, 1'b0, response, value, waits);
    if (response != OKAY) fail($sformatf("%s: read of 0x%03h answered %s", what, address, response_name(response)));
    if (waits != 0) fail($sformatf("%s: read of 0x%03h took %0d wait states", what, address, waits));
    if ($isunknown(value)) fail($sformatf("%s: read of 0x%03h returned unknown bits", what, address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    reg_read(address, value, what);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: 0x%03h reads %s, expected %s under mask %s", what, address, hex32(value), hex32(expected),
                     hex32(mask)));
  endtask

  // The status copy may trail the symbol side by about 30 clk_fab cycles, so a change that the bench has just caused
  // must show within 40.
  task automatic reg_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                          input string what);
    logic [31:0] value;
    real deadline;
    deadline = now_ns() + STATUS_DELAY_CYCLES * FAB_PERIOD;
    do begin
      reg_read(address, value, what);
      if ((value & mask) == (expected & mask)) return;
    end while (now_ns() < deadline);
    fail($sformatf("%s: 0x%03h still reads %s after %0d clk_fab cycles, expected %s under mask %s", what, address,
                   hex32(value), STATUS_DELAY_CYCLES, hex32(expected), hex32(mask)));
  endtask

  task automatic reg_hold(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                          input int reads, input string what);
    for (int attempt = 0; attempt < reads; attempt++) begin
      reg_expect(address, mask, expected, what);
      wait_fab(4);
    end
  endtask

  task automatic raw_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input int expected, input string what);
    int response;
    int waits;
    logic [31:0] unused;
    ahb_transfer(write, address, data, size, 1'b0, response, unused, waits);
    if (response != expected)
      fail($sformatf("%s: %s of 0x%03h with size %0d answered %s, expected %s", what, write ? "write" : "read", address,
                     size, response_name(response), response_name(expected)));
  endtask

  // Bus cycles outside a data phase are IDLE or BUSY and must see a zero-wait OKAY.
  always @(negedge clk_fab) begin
    if (checks_on && !failed) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) fail("unknown ahb_hreadyout or ahb_hresp");
      if (!rst_fab_n && (!ahb_hreadyout || ahb_hresp)) fail("ahb_hreadyout low or ahb_hresp high while rst_fab_n is low");
      if (rst_fab_n && !data_phase && (!ahb_hreadyout || ahb_hresp))
        fail("wait state or ERROR outside a data phase");
    end
  end

  // RESETS

  // The cycle count is read 1 ps after the reset falls, so that a reset on a clock edge counts from that edge.
  task automatic sym_reset_pulse(input int cycles = SYM_RESET_CYCLES);
    clear_fab_edge(cycles * sym_period);
    rst_sym_n = 1'b0;
    sym_reset_time = now_ns();
    #0.001;
    if (cycle + 2 < quiet_from) quiet_from = cycle + 2;
    #(cycles * sym_period - 0.001);
    rst_sym_n = 1'b1;
  endtask

  // The symbol side sees rst_fab_n through a synchronizer, so the outputs get three cycles more.
  task automatic fab_reset_pulse();
    clear_fab_edge(FAB_RESET_CYCLES * FAB_PERIOD);
    rst_fab_n = 1'b0;
    ahb_htrans = 2'b00;
    #0.001;
    if (cycle + 5 < quiet_from) quiet_from = cycle + 5;
    #0.099;
    if (!ahb_hreadyout || ahb_hresp) fail("ahb_hreadyout low or ahb_hresp high just after rst_fab_n fell");
    #(FAB_RESET_CYCLES * FAB_PERIOD - 0.1);
    rst_fab_n = 1'b1;
  endtask

  task automatic power_on_reset(input bit shortest);
    real fab_start;
    if (shortest) begin
      rst_sym_n = 1'b0;
      rst_fab_n = 1'b1;
      fab_start = $urandom_range(0, 6000) / 1000.0;
      fork
        #(SYM_RESET_CYCLES * sym_period) rst_sym_n = 1'b1;
        begin
          #(fab_start) rst_fab_n = 1'b0;
          #(FAB_RESET_CYCLES * FAB_PERIOD) rst_fab_n = 1'b1;
        end
      join
    end else begin
      rst_sym_n = 1'b0;
      rst_fab_n = 1'b0;
      wait_fab(12);
      #($urandom_range(0, 1999) / 1000.0);
      rst_fab_n = 1'b1;
      #($urandom_range(0, 999) / 1000.0);
      rst_sym_n = 1'b1;
    end
    wait_fab(2);
    checks_on = 1'b1;
    monitor_mode = MON_NONE;
    wait_fab(20);
  endtask

  // INPUT DRIVER AND OUTPUT MONITOR

  function automatic int history_index(input longint at);
    return int'(at % HISTORY);
  endfunction

  function automatic int sample_of(input int row, input int lane, input int stream);
    if (row < 0) return 0;
    return int'($signed(in_rows[row][32 * lane + 8 * stream +: 8]));
  endfunction

  function automatic int farrow(input int a, input int b, input int c, input int d, input int v);
    int c0;
    int c1;
    int c2;
    int c3;
    int h2;
    int h1;
    int y;
    c0 = 16 * c;
    c3 = ((d - a + 3 * (b - c)) * 10923 + 2048) >>> 12;
    c1 = 8 * (d - b) - c3;
    c2 = 8 * (d + b) - 16 * c;
    h2 = c2 + ((c3 * v + 128) >>> 8);
    h1 = c1 + ((h2 * v + 128) >>> 8);
    y = c0 + ((h1 * v + 128) >>> 8);
    y = (y + 8) >>> 4;
    if (y > 127) return 127;
    if (y < -128) return -128;
    return y;
  endfunction

  // Whether lane k of the output row matches the Farrow filter on its own taps at delay v.
  function automatic bit lane_matches(input longint row_cycle, input int lane, input int v);
    int rows [3];
    int position;
    int row;
    int taps [4];
    for (int offset = -1; offset <= 1; offset++) rows[offset + 1] = history_row[history_index(row_cycle + offset)];
    for (int stream = 0; stream < 4; stream++) begin
      for (int tap = 0; tap < 4; tap++) begin
        position = lane + tap - 2;
        row = position < 0 ? rows[0] : (position >= LANES ? rows[2] : rows[1]);
        taps[tap] = sample_of(row, (position + LANES) % LANES, stream);
      end
      if (farrow(taps[0], taps[1], taps[2], taps[3], v) != int'($signed(sym_out_data[32 * lane + 8 * stream +: 8])))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Lanes 0, 1 and 31 cross the ring wrap and lanes 15 and 16 a slice boundary. With a constant delay every lane
  // fits one common v, found on the other lanes.
  task automatic check_lanes(input longint row_cycle);
    bit common [256];
    int count;
    int low;
    int high;
    bit found;
    int boundary [5] = '{0, 1, 15, 16, 31};
    for (int v = -128; v <= 127; v++) common[v + 128] = 1'b1;
    for (int lane = 2; lane < LANES - 1; lane++) begin
      if (lane == 15 || lane == 16) continue;
      for (int v = -128; v <= 127; v++)
        if (common[v + 128] && !lane_matches(row_cycle, lane, v)) common[v + 128] = 1'b0;
    end
    count = 0;
    low = 999;
    high = -999;
    for (int v = -128; v <= 127; v++)
      if (common[v + 128]) begin
        count++;
        if (v < low) low = v;
        high = v;
      end
    if (count == 0) fail($sformatf("the inner lanes of output %0d fit no common Farrow delay", out_count));
    foreach (boundary[i]) begin
      found = 1'b0;
      for (int v = low; v <= high; v++)
        if (common[v + 128] && lane_matches(row_cycle, boundary[i], v)) found = 1'b1;
      if (!found)
        fail($sformatf("lane %0d of output %0d does not fit its own taps at the delay of the inner lanes (%0d to %0d)",
                       boundary[i], out_count, low, high));
    end
    if (lanes_rows_checked == 0) $display("lanes: output rows fit the common delay %0d to %0d", low, high);
    lanes_rows_checked++;
  endtask

  // Samples of input row 10 worked out by hand for lanes 0, 1, 15, 16 and 31 of the lanes case.
  task automatic check_lane_figures(input int row);
    int lanes [5] = '{0, 1, 15, 16, 31};
    int figures [5][4] = '{'{-85, 85, -23, 27}, '{-54, 54, -24, 35}, '{-3, 3, -24, 47}, '{1, -1, -24, 48},
                           '{46, -46, -23, 60}};
    int sample;
    if (row != 10) return;
    foreach (lanes[i])
      for (int stream = 0; stream < 4; stream++) begin
        sample = int'($signed(sym_out_data[32 * lanes[i] + 8 * stream +: 8]));
        if (sample != figures[i][stream])
          fail($sformatf("lane %0d stream %0d of row 10 is %0d, worked out as %0d", lanes[i], stream, sample,
                         figures[i][stream]));
      end
    lane_figures_seen = 1'b1;
  endtask

  // A knot whose pilot row was in flight while GAIN changed may use either gain. Later knots are 0, because the
  // change is to GAIN 0. After a pilot detour, knots whose pilot rows came after the repair follow the model again.
  function automatic int knot_kind(input int block);
    longint pilot_cycle;
    if (block >= block_count) return KNOT_FREE;
    pilot_cycle = block_knot_cycle[block % MAX_BLOCKS];
    if (pilot_cycle + PILOT_TO_LOAD < switch_first) return KNOT_MODEL;
    if (pilot_cycle > switch_last) return pilot_detour ? KNOT_MODEL : KNOT_ZERO;
    return KNOT_FREE;
  endfunction

  // Segment m runs through knots m-1 to m+2, and knot m-1 of a framing start is a copy of knot m.
  function automatic int segment_kind(input int block);
    int first;
    int kinds [3];
    if (!gain_switch) return KNOT_MODEL;
    if (block < 0) return KNOT_FREE;
    first = block > block_first[block % MAX_BLOCKS] ? block - 1 : block;
    kinds = '{0, 0, 0};
    for (int knot = first; knot <= block + 2; knot++) kinds[knot_kind(knot)]++;
    if (kinds[KNOT_MODEL] == block + 3 - first) return KNOT_MODEL;
    if (kinds[KNOT_ZERO] == block + 3 - first) return KNOT_ZERO;
    return KNOT_FREE;
  endfunction

  task automatic check_identity(input longint row_cycle);
    int row;
    row = history_row[history_index(row_cycle)];
    if (row < 0) fail($sformatf("valid output in cycle %0d for an input row that was not valid", cycle));
    if (in_rows[row][1023:0] !== sym_out_data)
      fail($sformatf("output %0d differs from its input row %0d with GAIN 0", out_count, row));
  endtask

  task automatic compare_output(input longint row_cycle);
    logic [1027:0] expected;
    int kind;
    if (out_count >= out_expected)
      fail($sformatf("valid output %0d in cycle %0d, but the model expects %0d", out_count + 1, cycle, out_expected));
    expected = out_rows[out_count];
    kind = segment_kind(history_block[history_index(row_cycle)]);
    segment_rows[kind]++;
    if (kind == KNOT_ZERO) check_identity(row_cycle);
    if (kind == KNOT_FREE && expected[1023:0] !== sym_out_data) free_rows_differing++;
    if ((kind == KNOT_MODEL && expected[1023:0] !== sym_out_data) || expected[1024] !== sym_out_strobe) begin
      for (int lane = 0; lane < LANES; lane++)
        if (kind == KNOT_MODEL && expected[32 * lane +: 32] !== sym_out_data[32 * lane +: 32]) begin
          $display("mismatch at output %0d (cycle %0d) lane %0d: expected %s, got %s", out_count, cycle, lane,
                   hex32(expected[32 * lane +: 32]), hex32(sym_out_data[32 * lane +: 32]));
          break;
        end
      if (expected[1024] !== sym_out_strobe)
        $display("mismatch at output %0d (cycle %0d): strobe expected %0b, got %0b", out_count, cycle, expected[1024],
                 sym_out_strobe);
      fail($sformatf("output %0d of case %s differs from the model", out_count, case_name));
    end
    if (identity_check) check_identity(row_cycle);
    if (knot_check) check_knots(row_cycle);
    if (lanes_check) begin
      check_lanes(row_cycle);
      check_lane_figures(history_row[history_index(row_cycle)]);
    end
    if (first_out_cycle < 0) first_out_cycle = cycle;
    if (sym_out_strobe && first_strobe_out_cycle < 0) first_strobe_out_cycle = cycle;
    last_out_cycle = cycle;
    out_count++;
  endtask

  // OWN KNOT REFERENCE

  // Knot of a pilot row by the specification's detector and fit. The first pass of each polarization takes symbols
  // 0 to 15 and the pairs that end on them with first_words, and its second pass the other symbols and pairs with
  // second_words, pilot 15 included. Two different word sets give the row that a pilot write between the passes
  // would leave. A set bit 2n of a pilot word turns the real part of pilot n to -1, and bit 2n+1 its imaginary part.
  function automatic int pilot_knot(input logic [1023:0] data, input logic [31:0] first_words [4],
                                    input logic [31:0] second_words [4], input logic [15:0] gain);
    logic [63:0] pilots;
    int xi;
    int xq;
    int before_i;
    int before_q;
    int pilot_re;
    int pilot_im;
    int before_re;
    int before_im;
    longint z_re;
    longint z_im;
    longint s0_re;
    longint s0_im;
    longint s1_re;
    longint s1_im;
    longint correlation_re;
    longint correlation_im;
    longint r0;
    longint r1;
    longint w;
    longint knot;
    r0 = 0;
    r1 = 0;
    for (int polarization = 0; polarization < 2; polarization++) begin
      s0_re = 0;
      s0_im = 0;
      s1_re = 0;
      s1_im = 0;
      correlation_re = 0;
      correlation_im = 0;
      before_i = 0;
      before_q = 0;
      for (int n = 0; n < LANES; n++) begin
        pilots = {second_words[2 * polarization + 1], n < 16 ? first_words[2 * polarization]
                                                             : second_words[2 * polarization]};
        xi = int'($signed(data[32 * n + 16 * polarization +: 8]));
        xq = int'($signed(data[32 * n + 16 * polarization + 8 +: 8]));
        pilot_re = pilots[2 * n] ? -1 : 1;
        pilot_im = pilots[2 * n + 1] ? -1 : 1;
        correlation_re += xi * pilot_re + xq * pilot_im;
        correlation_im += xq * pilot_re - xi * pilot_im;
        if (n > 0) begin
          before_re = pilots[2 * n - 2] ? -1 : 1;
          before_im = pilots[2 * n - 1] ? -1 : 1;
          z_re = (xi * before_re + xq * before_im) - (before_i * pilot_re + before_q * pilot_im);
          z_im = (xq * before_re - xi * before_im) - (before_q * pilot_re - before_i * pilot_im);
          s0_re += z_re;
          s0_im += z_im;
          s1_re += (2 * n - 32) * z_re;
          s1_im += (2 * n - 32) * z_im;
        end
        before_i = xi;
        before_q = xq;
      end
      r0 += s0_re * correlation_re + s0_im * correlation_im;
      r1 += s1_re * correlation_re + s1_im * correlation_im;
    end
    w = (320 * r0 - 31 * r1) >>> 16;
    knot = (w * longint'($signed(gain)) + 32768) >>> 16;
    if (knot > KNOT_MAX) return KNOT_MAX;
    if (knot < KNOT_MIN) return KNOT_MIN;
    return int'(knot);
  endfunction

  // mu of a lane in row phase of the segment through knots m-1 to m+2. Lanes that the slice does not evaluate
  // step from the evaluated lane below them along the chord.
  function automatic int reference_mu(input int knots [4], input int phase, input int lane);
    longint a0;
    longint a1;
    longint a2;
    longint a3;
    longint g;
    longint t;
    int slice_lane;
    int evaluated;
    int offset;
    int mu;
    a0 = 2 * knots[1];
    a1 = knots[2] - knots[0];
    a2 = 2 * knots[0] - 5 * knots[1] + 4 * knots[2] - knots[3];
    a3 = -knots[0] + 3 * knots[1] - 3 * knots[2] + knots[3];
    slice_lane = lane % 4;
    evaluated = 0;
    for (int j = 0; j < SPLINE_EVALS; j++)
      if (4 * j / SPLINE_EVALS <= slice_lane) evaluated = 4 * j / SPLINE_EVALS;
    offset = slice_lane - evaluated;
    t = BLOCK_CYCLES * phase + lane - offset;
    g = a2 + ((a3 * t + 512) >>> 10);
    g = a1 + ((g * t + 512) >>> 10);
    g = a0 + ((g * t + 512) >>> 10);
    if (offset != 0) g = g + ((offset * 2 * longint'(knots[2] - knots[1]) + 512) >>> 10);
    mu = int'((g + 4096 + 16) >>> 5);
    if (mu < 0) return 0;
    if (mu > MU_MAX) return MU_MAX;
    return mu;
  endfunction

  // Knots that the pilot row of block source may give. The words that held before the row come from the last
  // logged write completed before it, and each write that overlaps the row's flight, from its cycle on sym_in_data
  // to PILOT_TO_LOAD cycles later, adds the words after it.
  task automatic work_out_knots(input int source);
    int index;
    longint pilot_cycle;
    int row;
    int knot;
    int sets;
    int writes [8];  // logged writes whose words the row may take, -1 for the reference words
    bit known;
    logic [31:0] words [4];
    logic [15:0] gain;
    index = source % MAX_BLOCKS;
    if (block_knot_count[index] != 0) return;
    pilot_cycle = block_knot_cycle[index];
    row = history_row[history_index(pilot_cycle)];
    if (cycle - pilot_cycle >= HISTORY || row < 0)
      fail($sformatf("the pilot row of cycle %0d is no longer held for its knot", pilot_cycle));
    writes[0] = -1;
    sets = 1;
    for (int write = 0; write < logged_writes; write++) begin
      if (logged_last[write] < pilot_cycle) writes[0] = write;
      if (logged_first[write] <= pilot_cycle + PILOT_TO_LOAD && logged_last[write] >= pilot_cycle) begin
        if (sets == 8) fail($sformatf("over seven writes overlap the pilot row of cycle %0d", pilot_cycle));
        writes[sets] = write;
        sets++;
      end
    end
    for (int set = 0; set < sets; set++) begin
      if (writes[set] < 0) begin
        words = reference_words;
        gain = reference_gain;
      end else begin
        words = logged_words[writes[set]];
        gain = logged_gain[writes[set]];
      end
      knot = pilot_knot(in_rows[row][1023:0], words, words, gain);
      known = 1'b0;
      for (int choice = 0; choice < block_knot_count[index]; choice++)
        if (block_knots[index][choice] == knot) known = 1'b1;
      if (!known) begin
        if (block_knot_count[index] == 4)
          fail($sformatf("the pilot row of cycle %0d may give over four knots", pilot_cycle));
        block_knots[index][block_knot_count[index]] = knot;
        block_knot_count[index]++;
      end
    end
    if (block_knot_count[index] > 1) knots_in_flight++;
  endtask

  // A row fits when every lane matches the Farrow filter at the delay of one choice of its four knots. Where all
  // choices that fit agree on a knot, that knot is settled for the later rows.
  task automatic check_knots(input longint row_cycle);
    int block;
    int phase;
    int knot_block;
    int sources [4];
    int slot_of [4];
    int slots;
    int choice [4];
    int first_fit [4];
    bit agreed [4];
    int total;
    int fits;
    int remaining;
    int knots [4];
    bit lanes_fit;
    string offered;
    block = history_block[history_index(row_cycle)];
    if (block < 0) fail($sformatf("valid output in cycle %0d outside any block", cycle));
    phase = int'(row_cycle - block_start_cycle[block % MAX_BLOCKS]);
    slots = 0;
    for (int position = 0; position < 4; position++) begin
      knot_block = block - 1 + position;
      if (knot_block < block_first[block % MAX_BLOCKS]) knot_block = block_first[block % MAX_BLOCKS];
      if (knot_block >= block_count) fail($sformatf("output in cycle %0d needs knot %0d before its pilot row", cycle,
                                                    knot_block));
      knot_block = block_source[knot_block % MAX_BLOCKS];
      slot_of[position] = -1;
      for (int slot = 0; slot < slots; slot++)
        if (sources[slot] == knot_block) slot_of[position] = slot;
      if (slot_of[position] < 0) begin
        sources[slots] = knot_block;
        slot_of[position] = slots;
        slots++;
      end
    end

    total = 1;
    for (int slot = 0; slot < slots; slot++) begin
      work_out_knots(sources[slot]);
      total *= block_knot_count[sources[slot] % MAX_BLOCKS];
      agreed[slot] = 1'b1;
    end
    fits = 0;
    for (int combination = 0; combination < total; combination++) begin
      remaining = combination;
      for (int slot = 0; slot < slots; slot++) begin
        choice[slot] = remaining % block_knot_count[sources[slot] % MAX_BLOCKS];
        remaining /= block_knot_count[sources[slot] % MAX_BLOCKS];
      end
      for (int position = 0; position < 4; position++)
        knots[position] = block_knots[sources[slot_of[position]] % MAX_BLOCKS][choice[slot_of[position]]];
      lanes_fit = 1'b1;
      for (int lane = 0; lane < LANES && lanes_fit; lane++)
        lanes_fit = lane_matches(row_cycle, lane, reference_mu(knots, phase, lane) - 128);
      if (lanes_fit) begin
        for (int slot = 0; slot < slots; slot++)
          if (fits == 0) first_fit[slot] = choice[slot];
          else if (choice[slot] != first_fit[slot]) agreed[slot] = 1'b0;
        fits++;
      end
    end

    if (fits == 0) begin
      offered = "";
      for (int position = 0; position < 4; position++) begin
        knot_block = sources[slot_of[position]] % MAX_BLOCKS;
        offered = {offered, position == 0 ? "{" : ", {"};
        for (int choice_index = 0; choice_index < block_knot_count[knot_block]; choice_index++)
          offered = {offered, choice_index == 0 ? "" : " ", $sformatf("%0d", block_knots[knot_block][choice_index])};
        offered = {offered, "}"};
      end
      fail($sformatf("output in cycle %0d, row %0d of block %0d, fits none of the knots its pilot rows may give: %s",
                     cycle, phase, block, offered));
    end
    for (int slot = 0; slot < slots; slot++)
      if (block_knot_count[sources[slot] % MAX_BLOCKS] > 1 && agreed[slot]) begin
        block_knots[sources[slot] % MAX_BLOCKS][0] = block_knots[sources[slot] % MAX_BLOCKS][first_fit[slot]];
        block_knot_count[sources[slot] % MAX_BLOCKS] = 1;
        knots_told_apart++;
      end
    knot_rows++;
  endtask

  task automatic check_timing(input longint row_cycle);
    bit expect_valid;
    bit expect_strobe;
    int discard;
    if (row_cycle < case_start_cycle) begin
      expect_valid = 1'b0;
      expect_strobe = 1'b0;
    end else begin
      expect_valid = history_valid[history_index(row_cycle)];
      expect_strobe = history_accepted[history_index(row_cycle)];
      discard = history_discard[history_index(row_cycle)];
      if (discard == 1) return;
      if (discard == 2) expect_valid = 1'b0;
    end
    if (sym_out_valid !== expect_valid)
      fail($sformatf("sym_out_valid is %0b in cycle %0d, expected %0b for the input of cycle %0d (%0d cycles before)",
                     sym_out_valid, cycle, expect_valid, row_cycle, LATENCY));
    if (sym_out_strobe !== (expect_valid && expect_strobe))
      fail($sformatf("sym_out_strobe is %0b in cycle %0d, expected %0b", sym_out_strobe, cycle,
                     expect_valid && expect_strobe));
  endtask

  task automatic check_outputs();
    longint row_cycle;
    row_cycle = cycle - LATENCY;
    if ($isunknown({sym_out_valid, sym_out_strobe})) fail($sformatf("unknown sym_out_valid or strobe in cycle %0d", cycle));
    if (sym_out_valid && cycle >= quiet_from)
      fail($sformatf("sym_out_valid high in cycle %0d, after a disable or reset that ended output at cycle %0d", cycle,
                     quiet_from));
    case (monitor_mode)
      MON_NONE: begin
        if (sym_out_valid) fail($sformatf("sym_out_valid high in cycle %0d while no output may leave", cycle));
      end
      MON_CASE: begin
        if (timing_check) check_timing(row_cycle);
        if (sym_out_valid) compare_output(row_cycle);
      end
      MON_KNOTS: begin
        if (timing_check) check_timing(row_cycle);
        if (sym_out_valid) check_knots(row_cycle);
      end
      default: begin
      end
    endcase
  endtask

  // A framing start in cycle s discards every earlier row whose output would leave in cycle s or later. Outputs
  // within two cycles of that boundary may go either way.
  task automatic discard_in_flight();
    int state;
    int index;
    for (longint row_cycle = cycle - 2 - LATENCY; row_cycle < cycle; row_cycle++) begin
      index = history_index(row_cycle);
      if (row_cycle >= case_start_cycle && history_valid[index]) begin
        state = row_cycle + LATENCY >= cycle + 3 ? 2 : 1;
        if (state > history_discard[index]) begin
          if (history_discard[index] == 1) discarded_maybe--;
          if (state == 1) discarded_maybe++;
          else discarded_sure++;
          history_discard[index] = state;
          if (row_cycle == first_strobe_cycle) first_strobe_kept = 1'b0;
        end
      end
    end
  endtask

  function automatic void start_block(input bit first, input bit pilot_kept);
    int block;
    int previous;
    block = block_count % MAX_BLOCKS;
    previous = (block_count + MAX_BLOCKS - 1) % MAX_BLOCKS;
    block_first[block] = first ? block_count : block_first[previous];
    block_knot_cycle[block] = pilot_kept ? cycle : block_knot_cycle[previous];
    block_start_cycle[block] = cycle;
    block_source[block] = pilot_kept ? block_count : block_source[previous];
    block_knot_count[block] = 0;
    block_count++;
  endfunction

  task automatic update_framing(input bit valid, input bit strobe, output bit expect_valid, output bit accepted);
    bit counted;
    counted = valid && strobe;
    accepted = 1'b0;
    if (frame_tracking) begin
      if (!framed) begin
        if (counted) begin
          framed = 1'b1;
          frame_phase = 0;
          accepted = 1'b1;
          start_block(1'b1, 1'b1);
        end
      end else begin
        frame_phase = (frame_phase + 1) % BLOCK_CYCLES;
        if (counted && frame_phase != 0) begin
          frame_phase = 0;
          accepted = 1'b1;
          model_restarts++;
          discard_in_flight();
          start_block(1'b1, 1'b1);
        end else if (frame_phase == 0) begin
          if (!valid) model_invalid++;
          else if (!strobe) model_missing++;
          else accepted = 1'b1;
          start_block(1'b0, accepted);
        end
      end
    end
    expect_valid = valid && framed && frame_tracking;
    if (expect_valid) model_outputs++;
  endtask

  task automatic drive_inputs();
    bit valid;
    bit strobe;
    bit expect_valid;
    bit accepted;
    int row;
    logic [1023:0] data;
    row = -1;
    valid = 1'b0;
    strobe = 1'b0;
    data = '0;
    if (cycle == case_start_plan) begin
      source = SRC_CASE;
      case_start_plan = NEVER;
    end
    case (source)
      SRC_RANDOM: begin
        random_phase = (random_phase + 1) % BLOCK_CYCLES;
        valid = $urandom_range(0, 15) != 0;
        strobe = random_phase == 0 ? $urandom_range(0, 15) != 0 : $urandom_range(0, 63) == 0;
        for (int word = 0; word < LANES; word++) data[32 * word +: 32] = $urandom();
      end
      SRC_SCRIPTED: begin
        valid = !invalid_plan.exists(cycle);
        strobe = strobe_every_row || strobe_plan.exists(cycle);
      end
      SRC_PILOTS: begin
        row = case_index;
        if (row == 0) begin
          case_start_cycle = cycle;
          stream_start_cycle = cycle;
        end
        valid = 1'b1;
        strobe = (cycle - stream_start_cycle) % BLOCK_CYCLES == 0;
        if (strobe) data = stream_pilot_row;
        else for (int word = 0; word < LANES; word++) data[32 * word +: 32] = $urandom();
        if (row >= MAX_ROWS) fail("the pilot stream ran past the row store");
        in_rows[row] = {2'b00, strobe, valid, data};
        case_index++;
      end
      SRC_CASE: begin
        row = case_index;
        {strobe, valid, data} = in_rows[row][1025:0];
        if (row == 0) case_start_cycle = cycle;
        if (row == first_strobe_row) first_strobe_cycle = cycle;
        last_row_cycle = cycle;
        case_index++;
        if (case_index >= in_count) begin
          source = SRC_QUIET;
          case_done = 1'b1;
        end
      end
      default: begin
      end
    endcase
    sym_in_data = data;
    sym_in_valid = valid;
    sym_in_strobe = strobe;
    update_framing(valid, strobe, expect_valid, accepted);
    history_valid[history_index(cycle)] = expect_valid;
    history_accepted[history_index(cycle)] = accepted;
    history_row[history_index(cycle)] = row;
    history_discard[history_index(cycle)] = 0;
    history_block[history_index(cycle)] = framed && frame_tracking ? block_count - 1 : -1;
  endtask

  // Outputs are read and inputs driven on the falling edge, half a cycle from the edges the block uses.
  always @(negedge clk_sym) begin
    if (!failed) begin
      if (checks_on && monitor_mode != MON_OFF) check_outputs();
      drive_inputs();
    end
  end

  // CASES

  task automatic load_case(input string name);
    string folder;
    folder = "tb/vectors/";
    for (int word = 0; word < 32; word++) case_config[word] = '0;
    $readmemh({folder, name, ".cfg.hex"}, case_config);
    $readmemh({folder, name, ".in.hex"}, in_rows);
    $readmemh({folder, name, ".out.hex"}, out_rows);
    case_name = name;
    in_count = int'(case_config[0]);
    out_expected = int'(case_config[1]);
    first_strobe_row = int'(case_config[12]);
    if (in_count <= 0 || in_count > MAX_ROWS) fail($sformatf("case %s has %0d input rows", name, in_count));
    if (out_expected < 0 || out_expected > MAX_ROWS) fail($sformatf("case %s has %0d output rows", name, out_expected));
    if (int'(case_config[11]) != LATENCY)
      fail($sformatf("case %s states latency %0d, the specification %0d", name, case_config[11], LATENCY));
    if (first_strobe_row >= in_count) fail($sformatf("case %s has its first strobe at row %0d", name, first_strobe_row));
    for (int row = 0; row < in_count; row++)
      if ($isunknown(in_rows[row]) || in_rows[row][1027:1026] != 2'b00)
        fail($sformatf("row %0d of %s.in.hex is not a 257-digit input line", row, name));
    for (int row = 0; row < out_expected; row++)
      if ($isunknown(out_rows[row]) || out_rows[row][1027:1025] != 3'b000)
        fail($sformatf("row %0d of %s.out.hex is not a 257-digit output line", row, name));
  endtask

  task automatic program_case(input bit gain_written);
    if (!gain_written) reg_write(GAIN_ADDRESS, case_config[2] & GAIN_FIELD, OKAY, "GAIN");
    reg_write(PILOT_X0_ADDRESS, case_config[3], OKAY, "PILOT_X0");
    reg_write(PILOT_X1_ADDRESS, case_config[4], OKAY, "PILOT_X1");
    reg_write(PILOT_Y0_ADDRESS, case_config[5], OKAY, "PILOT_Y0");
    reg_write(PILOT_Y1_ADDRESS, case_config[6], OKAY, "PILOT_Y1");
    reg_expect(GAIN_ADDRESS, GAIN_FIELD, case_config[2], "GAIN read-back");
    reg_expect(PILOT_X0_ADDRESS, ALL_BITS, case_config[3], "PILOT_X0 read-back");
    reg_expect(PILOT_X1_ADDRESS, ALL_BITS, case_config[4], "PILOT_X1 read-back");
    reg_expect(PILOT_Y0_ADDRESS, ALL_BITS, case_config[5], "PILOT_Y0 read-back");
    reg_expect(PILOT_Y1_ADDRESS, ALL_BITS, case_config[6], "PILOT_Y1 read-back");
  endtask

  task automatic clear_status();
    reg_write(STATUS_ADDRESS, STICKY_BITS, OKAY, "STATUS clear");
    reg_write(RESTART_COUNT_ADDRESS, '0, OKAY, "RESTART_COUNT clear");
    reg_write(MISSING_COUNT_ADDRESS, '0, OKAY, "MISSING_COUNT clear");
    reg_write(INVALID_PILOT_COUNT_ADDRESS, '0, OKAY, "INVALID_PILOT_COUNT clear");
    reg_poll(STATUS_ADDRESS, STICKY_BITS, '0, "sticky bits after clearing");
    reg_poll(RESTART_COUNT_ADDRESS, COUNT_FIELD, '0, "RESTART_COUNT after clearing");
    reg_poll(MISSING_COUNT_ADDRESS, COUNT_FIELD, '0, "MISSING_COUNT after clearing");
    reg_poll(INVALID_PILOT_COUNT_ADDRESS, COUNT_FIELD, '0, "INVALID_PILOT_COUNT after clearing");
  endtask

  task automatic enable_datapath(input string what);
    source = SRC_QUIET;
    monitor_mode = MON_NONE;
    quiet_from = NEVER;
    reg_write(CTRL_ADDRESS, 32'h1, OKAY, what);
    reg_poll(STATUS_ADDRESS, ENABLED_BIT, ENABLED_BIT, {what, ": STATUS.ENABLED"});
    wait_sym(8);
  endtask

  task automatic disable_and_settle(input string what);
    reg_write(CTRL_ADDRESS, 32'h0, OKAY, {"disable after ", what});
    frame_tracking = 1'b0;
    quiet_from = cycle + 2;
    monitor_mode = MON_NONE;
    reg_poll(STATUS_ADDRESS, ENABLED_BIT, '0, {"STATUS.ENABLED after ", what});
  endtask

  task automatic prepare_case(input string name);
    monitor_mode = MON_NONE;
    source = SRC_QUIET;
    load_case(name);
    program_case(1'b0);
    clear_status();
    enable_datapath({"enable for ", name});
  endtask

  // The case's pilot words and gain, which the bench's own knots start from.
  task automatic take_case_words();
    for (int word = 0; word < 4; word++) reference_words[word] = case_config[3 + word];
    reference_gain = case_config[2][15:0];
    logged_writes = 0;
  endtask

  task automatic start_case(input bit identity, input bit lanes, input longint at = NEVER);
    @(posedge clk_sym);
    out_count = 0;
    first_out_cycle = -1;
    last_out_cycle = -1;
    first_strobe_out_cycle = -1;
    first_strobe_cycle = -1;
    case_start_cycle = NEVER;
    discarded_sure = 0;
    discarded_maybe = 0;
    first_strobe_kept = 1'b1;
    model_restarts = 0;
    model_missing = 0;
    model_invalid = 0;
    model_outputs = 0;
    framed = 1'b0;
    frame_phase = 0;
    block_count = 0;
    gain_switch = 1'b0;
    pilot_detour = 1'b0;
    switch_first = NEVER;
    switch_last = NEVER;
    segment_rows = '{0, 0, 0};
    free_rows_differing = 0;
    identity_check = identity;
    lanes_check = lanes;
    lanes_rows_checked = 0;
    timing_check = 1'b1;
    frame_tracking = 1'b1;
    monitor_mode = MON_CASE;
    case_index = 0;
    case_done = 1'b0;
    take_case_words();
    if (at == NEVER) source = SRC_CASE;
    else case_start_plan = at;
  endtask

  // Framing stops with the disable, which is placed just after a pilot phase so that trailing rows without valid
  // are counted exactly.
  task automatic finish_case();
    int invalid_at_end;
    int trailing_low;
    int trailing_high;
    logic [31:0] sticky;
    logic [31:0] value;
    logic [31:0] framed_bit;
    wait (case_done);
    invalid_at_end = model_invalid;
    if (model_restarts != int'(case_config[8]) || model_missing != int'(case_config[9]) ||
        model_invalid != int'(case_config[10]))
      fail($sformatf("the framing rules give restart %0d, missing %0d, invalid %0d for %s, its file %0d, %0d, %0d",
                     model_restarts, model_missing, model_invalid, case_name, case_config[8], case_config[9],
                     case_config[10]));
    if (out_expected > model_outputs - discarded_sure || out_expected < model_outputs - discarded_sure - discarded_maybe)
      fail($sformatf("the framing rules give %0d to %0d valid outputs for %s, its file %0d",
                     model_outputs - discarded_sure - discarded_maybe, model_outputs - discarded_sure, case_name,
                     out_expected));
    wait_sym_cycle(last_row_cycle + LATENCY + 4);
    framed_bit = framed ? FRAMED_BIT : '0;
    reg_poll(STATUS_ADDRESS, ENABLED_BIT | FRAMED_BIT | BIST_BUSY_BIT, ENABLED_BIT | framed_bit,
             "STATUS at the end of the case");
    do @(posedge clk_sym); while (framed && frame_phase != 1);
    trailing_low = model_invalid - invalid_at_end;
    reg_write(CTRL_ADDRESS, 32'h0, OKAY, "disable after the case");
    trailing_high = model_invalid - invalid_at_end;
    frame_tracking = 1'b0;
    quiet_from = cycle + 2;
    if (out_count != out_expected)
      fail($sformatf("case %s gave %0d valid outputs, the model %0d", case_name, out_count, out_expected));
    if (first_strobe_out_cycle < 0 || first_strobe_cycle < 0) fail($sformatf("case %s gave no output strobe", case_name));
    if (first_strobe_kept && first_strobe_out_cycle - first_strobe_cycle != LATENCY)
      fail($sformatf("latency %0d cycles, the specification %0d", first_strobe_out_cycle - first_strobe_cycle, LATENCY));

    // status and counters after the case
    reg_poll(STATUS_ADDRESS, ENABLED_BIT | FRAMED_BIT | BIST_BUSY_BIT, '0, "STATUS after the disable");
    wait_fab(40);
    reg_read(STATUS_ADDRESS, sticky, "STATUS after the case");
    if (trailing_low > 0 && !sticky[2]) fail("STATUS.INVALID_PILOT clear after trailing pilot phases without valid");
    if (trailing_high == 0 && sticky[2] != case_config[7][2])
      fail($sformatf("STATUS.INVALID_PILOT reads %0b, the model %0b", sticky[2], case_config[7][2]));
    if ((sticky & 32'hB) != (case_config[7] & 32'hB))
      fail($sformatf("STATUS sticky bits read %s, the model %s", hex32(sticky & STICKY_BITS),
                     hex32(case_config[7] & STICKY_BITS)));
    reg_expect(RESTART_COUNT_ADDRESS, COUNT_FIELD, case_config[8], "RESTART_COUNT after the case");
    reg_expect(MISSING_COUNT_ADDRESS, COUNT_FIELD, case_config[9], "MISSING_COUNT after the case");
    reg_read(INVALID_PILOT_COUNT_ADDRESS, value, "INVALID_PILOT_COUNT after the case");
    if (value[15:0] < case_config[10] + trailing_low || value[15:0] > case_config[10] + trailing_high)
      fail($sformatf("INVALID_PILOT_COUNT reads %0d, expected %0d plus %0d to %0d trailing pilot phases", value[15:0],
                     case_config[10], trailing_low, trailing_high));
    $display("case %s: %0d outputs match the model, latency %0d cycles", case_name, out_count,
             first_strobe_out_cycle - first_strobe_cycle);
    monitor_mode = MON_NONE;
  endtask

  task automatic run_case(input string name, input bit identity, input bit lanes);
    prepare_case(name);
    start_case(identity, lanes);
    finish_case();
  endtask

  // RANDOM STATE

  task automatic random_configuration();
    reg_write(GAIN_ADDRESS, $urandom() & GAIN_FIELD, OKAY, "random GAIN");
    reg_write(PILOT_X0_ADDRESS, $urandom(), OKAY, "random PILOT_X0");
    reg_write(PILOT_Y1_ADDRESS, $urandom(), OKAY, "random PILOT_Y1");
  endtask

  // Enabled, framed, with random faults in the traffic, so that status and the delay line are busy.
  task automatic random_start(input int cycles_low, input int cycles_high);
    monitor_mode = MON_ANY;
    quiet_from = NEVER;
    source = SRC_RANDOM;
    random_configuration();
    reg_write(CTRL_ADDRESS, 32'h1, OKAY, "enable for random traffic");
    wait_sym($urandom_range(cycles_low, cycles_high));
    #($urandom_range(1, 899) / 1000.0);
  endtask

  // From the end of rst_sym_n, reads of STATUS are refused until the fabric side sees the symbol side again, and
  // then return the cleared status, never a snapshot from before the reset.
  task automatic watch_status_after_reset(input string what);
    int response;
    int waits;
    int answered;
    logic [31:0] value;
    answered = 0;
    for (int read = 0; read < 24; read++) begin
      ahb_transfer(1'b0, STATUS_ADDRESS, '0, WORD, 1'b0, response, value, waits);
      if (response == OKAY && value != '0)
        fail($sformatf("%s: STATUS reads %s in the read %0d after the reset", what, hex32(value), read));
      if (response == ABORTED) fail($sformatf("%s: read of STATUS abandoned", what));
      if (response == OKAY) answered++;
    end
    if (answered == 0) fail($sformatf("%s: STATUS still refused 24 reads after the reset", what));
  endtask

  task automatic check_cleared(input logic [31:0] cause, input bit symbol_side, input bit gain_cleared, input string what);
    wait_fab(12);
    reg_poll(RESET_CAUSE_ADDRESS, cause, cause, {what, ": RESET_CAUSE"});
    reg_write(RESET_CAUSE_ADDRESS, cause, OKAY, {what, ": RESET_CAUSE clear"});
    reg_expect(RESET_CAUSE_ADDRESS, ALL_BITS, '0, {what, ": RESET_CAUSE after clearing"});
    reg_expect(CTRL_ADDRESS, ALL_BITS, '0, {what, ": CTRL"});
    if (gain_cleared) reg_expect(GAIN_ADDRESS, ALL_BITS, '0, {what, ": GAIN"});
    reg_expect(PILOT_X0_ADDRESS, ALL_BITS, '0, {what, ": PILOT_X0"});
    reg_expect(PILOT_Y1_ADDRESS, ALL_BITS, '0, {what, ": PILOT_Y1"});
    reg_poll(STATUS_ADDRESS, ENABLED_BIT, '0, {what, ": STATUS.ENABLED"});
    if (symbol_side) begin
      reg_hold(STATUS_ADDRESS, ALL_BITS, '0, 6, {what, ": STATUS"});
      reg_expect(RESTART_COUNT_ADDRESS, ALL_BITS, '0, {what, ": RESTART_COUNT"});
      reg_expect(MISSING_COUNT_ADDRESS, ALL_BITS, '0, {what, ": MISSING_COUNT"});
      reg_expect(INVALID_PILOT_COUNT_ADDRESS, ALL_BITS, '0, {what, ": INVALID_PILOT_COUNT"});
      reg_expect(BIST_RESULT_ADDRESS, ALL_BITS, '0, {what, ": BIST_RESULT"});
    end else begin
      reg_hold(STATUS_ADDRESS, ENABLED_BIT | FRAMED_BIT, '0, 6, {what, ": STATUS"});
    end
  endtask

  // Time of a symbol write without interference, from its address edge to its last edge.
  task automatic measure_write(output real span);
    reg_write(GAIN_ADDRESS, 32'h0000_1357, OKAY, "timed write");
    span = complete_time - address_time;
    reg_write(GAIN_ADDRESS, 32'h0, OKAY, "timed write");
    $display("a symbol register write takes %0.3f ns (%0d clk_fab cycles)", span, int'(span / FAB_PERIOD));
  endtask

  // The write is presented on the next falling edge of clk_fab and its address is taken 2.95 ns after the call.
  task automatic write_under_reset(input logic [11:0] address, input logic [31:0] data, input real offset,
                                   input bit fabric, output int response);
    logic [31:0] unused;
    int waits;
    @(negedge clk_fab);
    #0.05;
    fork
      ahb_transfer(1'b1, address, data, WORD, 1'b0, response, unused, waits);
      begin
        #(2.95 + offset);
        if (fabric) fab_reset_pulse();
        else sym_reset_pulse();
      end
    join
  endtask

  function automatic real jitter();
    int picoseconds;
    picoseconds = $urandom_range(0, 100);
    return (picoseconds - 50) / 1000.0;
  endfunction

  // IDLE RUN

  task automatic test_idle();
    int waits;
    logic [31:0] value;
    logic [31:0] written [4];
    logic [11:0] unmapped [8] = '{12'h034, 12'h038, 12'h03C, 12'h044, 12'h080, 12'h400, 12'hFFC, 12'h006};
    logic [11:0] pilots [4] = '{PILOT_X0_ADDRESS, PILOT_X1_ADDRESS, PILOT_Y0_ADDRESS, PILOT_Y1_ADDRESS};
    source = SRC_RANDOM;
    monitor_mode = MON_NONE;

    // identification and reset causes
    reg_expect(ID_ADDRESS, ALL_BITS, ID_VALUE, "ID");
    reg_expect(RESET_CAUSE_ADDRESS, ALL_BITS, 32'h3, "RESET_CAUSE after power-on");
    reg_write(RESET_CAUSE_ADDRESS, 32'hFFFF_FFFC, OKAY, "RESET_CAUSE with the causes low");
    reg_expect(RESET_CAUSE_ADDRESS, ALL_BITS, 32'h3, "RESET_CAUSE after a write with the causes low");
    reg_write(RESET_CAUSE_ADDRESS, 32'h1, OKAY, "RESET_CAUSE clear of SYM_RESET");
    reg_expect(RESET_CAUSE_ADDRESS, ALL_BITS, 32'h2, "RESET_CAUSE after clearing SYM_RESET");
    reg_write(RESET_CAUSE_ADDRESS, 32'h2, OKAY, "RESET_CAUSE clear of FAB_RESET");
    reg_expect(RESET_CAUSE_ADDRESS, ALL_BITS, 32'h0, "RESET_CAUSE after clearing FAB_RESET");

    // reset values
    reg_expect(CTRL_ADDRESS, ALL_BITS, '0, "CTRL reset value");
    reg_expect(GAIN_ADDRESS, ALL_BITS, '0, "GAIN reset value");
    foreach (pilots[i]) reg_expect(pilots[i], ALL_BITS, '0, "PILOT reset value");
    reg_expect(STATUS_ADDRESS, ALL_BITS, '0, "STATUS reset value");
    reg_expect(BIST_ADDRESS, ALL_BITS, '0, "BIST reads");
    reg_expect(BIST_RESULT_ADDRESS, ALL_BITS, '0, "BIST_RESULT reset value");
    reg_expect(RESTART_COUNT_ADDRESS, ALL_BITS, '0, "RESTART_COUNT reset value");
    reg_expect(MISSING_COUNT_ADDRESS, ALL_BITS, '0, "MISSING_COUNT reset value");
    reg_expect(INVALID_PILOT_COUNT_ADDRESS, ALL_BITS, '0, "INVALID_PILOT_COUNT reset value");

    // read-back of every RW register
    reg_write(CTRL_ADDRESS, 32'h0, OKAY, "CTRL");
    reg_expect(CTRL_ADDRESS, 32'h1, 32'h0, "CTRL read-back");
    foreach (pilots[i]) begin
      value = $urandom();
      reg_write(pilots[i], value, OKAY, "PILOT");
      reg_expect(pilots[i], ALL_BITS, value, "PILOT read-back");
      written[i] = ~value;
      reg_write(pilots[i], written[i], OKAY, "PILOT");
      reg_expect(pilots[i], ALL_BITS, written[i], "PILOT read-back");
    end
    reg_write(GAIN_ADDRESS, 32'h0000_A5C3, OKAY, "GAIN");
    reg_expect(GAIN_ADDRESS, GAIN_FIELD, 32'h0000_A5C3, "GAIN read-back");

    // bits outside the fields read 0
    reg_write(GAIN_ADDRESS, 32'h9E37_8001, OKAY, "GAIN with upper bits");
    reg_expect(GAIN_ADDRESS, ALL_BITS, 32'h0000_8001, "GAIN read-back of a write with upper bits");
    reg_write(CTRL_ADDRESS, 32'hFFFF_FFFE, OKAY, "CTRL with ENABLE low and the other bits high");
    reg_expect(CTRL_ADDRESS, ALL_BITS, '0, "CTRL read-back of a write with ENABLE low");
    reg_write(STATUS_ADDRESS, ~STICKY_BITS, OKAY, "STATUS with the read-only bits high");
    reg_write(BIST_ADDRESS, 32'hFFFF_FFFE, OKAY, "BIST with START low");
    reg_hold(STATUS_ADDRESS, ALL_BITS, '0, 4, "STATUS after writes that change nothing");
    reg_expect(BIST_RESULT_ADDRESS, ALL_BITS, '0, "BIST_RESULT after a write of START low");

    reg_write(GAIN_ADDRESS, 32'h0000_5A3C, OKAY, "GAIN");
    reg_expect(GAIN_ADDRESS, GAIN_FIELD, 32'h0000_5A3C, "GAIN read-back");

    // a read right behind a write waits for it
    @(negedge clk_fab);
    ahb_htrans = 2'b10;
    ahb_haddr = PILOT_X1_ADDRESS;
    ahb_hwrite = 1'b1;
    ahb_hsize = WORD;
    wait_fab_sample();
    @(posedge clk_fab);
    data_phase = 1'b1;
    @(negedge clk_fab);
    ahb_hwdata = 32'hC0DE_0FAB;
    ahb_hwrite = 1'b0;
    waits = 0;
    forever begin
      wait_fab_sample();
      if (ahb_hreadyout) break;
      waits++;
      if (waits > 400) fail("pipelined write never completes");
      @(posedge clk_fab);
    end
    if (ahb_hresp) fail("pipelined write answered ERROR");
    @(posedge clk_fab);
    @(negedge clk_fab);
    ahb_htrans = 2'b00;
    wait_fab_sample();
    if (!ahb_hreadyout || ahb_hresp) fail("read behind a write was not answered with a zero-wait OKAY");
    if (ahb_hrdata !== 32'hC0DE_0FAB) fail($sformatf("read behind a write returned %s", hex32(ahb_hrdata)));
    @(posedge clk_fab);
    data_phase = 1'b0;
    written[1] = 32'hC0DE_0FAB;

    // the unused bus attributes change nothing
    ahb_hburst = 3'b001;
    ahb_hprot = 4'b1110;
    ahb_hmastlock = 1'b1;
    reg_write(GAIN_ADDRESS, 32'h0000_3CA5, OKAY, "GAIN with other attributes");
    reg_expect(GAIN_ADDRESS, GAIN_FIELD, 32'h0000_3CA5, "GAIN read-back with other attributes");
    reg_write(GAIN_ADDRESS, 32'h0000_5A3C, OKAY, "GAIN with other attributes");
    reg_expect(GAIN_ADDRESS, GAIN_FIELD, 32'h0000_5A3C, "GAIN read-back with other attributes");
    reg_expect(ID_ADDRESS, ALL_BITS, ID_VALUE, "ID with other attributes");

    // clearing writes with nothing to clear
    reg_write(STATUS_ADDRESS, ALL_BITS, OKAY, "STATUS clear");
    reg_write(RESTART_COUNT_ADDRESS, ALL_BITS, OKAY, "RESTART_COUNT clear");
    reg_write(MISSING_COUNT_ADDRESS, ALL_BITS, OKAY, "MISSING_COUNT clear");
    reg_write(INVALID_PILOT_COUNT_ADDRESS, ALL_BITS, OKAY, "INVALID_PILOT_COUNT clear");
    reg_expect(STATUS_ADDRESS, ALL_BITS, '0, "STATUS after a clearing write");
    reg_expect(RESTART_COUNT_ADDRESS, ALL_BITS, '0, "RESTART_COUNT after a clearing write");

    // errors, each leaving the registers as they were
    foreach (unmapped[i]) begin
      raw_transfer(1'b1, unmapped[i], ALL_BITS, WORD, ERROR, "unmapped address");
      raw_transfer(1'b0, unmapped[i], '0, WORD, ERROR, "unmapped address");
    end
    raw_transfer(1'b1, GAIN_ADDRESS, 32'h0000_1111, 3'b000, ERROR, "byte write");
    raw_transfer(1'b1, GAIN_ADDRESS, 32'h0000_2222, 3'b001, ERROR, "halfword write");
    raw_transfer(1'b0, GAIN_ADDRESS, '0, 3'b001, ERROR, "halfword read");
    raw_transfer(1'b1, GAIN_ADDRESS, 32'h0000_3333, 3'b011, ERROR, "doubleword write");
    raw_transfer(1'b1, PILOT_Y0_ADDRESS, 32'h0, 3'b000, ERROR, "byte write");
    raw_transfer(1'b1, ID_ADDRESS, 32'h0, WORD, ERROR, "write to ID");
    raw_transfer(1'b1, BIST_RESULT_ADDRESS, ALL_BITS, WORD, ERROR, "write to BIST_RESULT");
    reg_expect(ID_ADDRESS, ALL_BITS, ID_VALUE, "ID after a refused write");
    reg_expect(BIST_RESULT_ADDRESS, ALL_BITS, '0, "BIST_RESULT after a refused write");
    reg_expect(GAIN_ADDRESS, GAIN_FIELD, 32'h0000_5A3C, "GAIN after refused transfers");
    foreach (pilots[i]) reg_expect(pilots[i], ALL_BITS, written[i], "PILOT after refused transfers");
    reg_expect(CTRL_ADDRESS, ALL_BITS, '0, "CTRL after refused transfers");

    // IDLE and BUSY cycles, and a transfer to another slave
    @(negedge clk_fab);
    ahb_htrans = 2'b00;
    wait_fab(4);
    @(negedge clk_fab);
    ahb_htrans = 2'b01;
    wait_fab(4);
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_haddr = GAIN_ADDRESS;
    ahb_hwrite = 1'b1;
    @(negedge clk_fab);
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h0000_7777;
    wait_fab(20);
    ahb_hsel = 1'b1;
    reg_expect(GAIN_ADDRESS, GAIN_FIELD, 32'h0000_5A3C, "GAIN after a write to another slave");

    // traffic keeps running and nothing leaves
    wait_sym(3000);
    reg_expect(STATUS_ADDRESS, ALL_BITS, '0, "STATUS after idle traffic");
    reg_expect(RESTART_COUNT_ADDRESS, ALL_BITS, '0, "RESTART_COUNT after idle traffic");
    reg_expect(MISSING_COUNT_ADDRESS, ALL_BITS, '0, "MISSING_COUNT after idle traffic");
    reg_expect(INVALID_PILOT_COUNT_ADDRESS, ALL_BITS, '0, "INVALID_PILOT_COUNT after idle traffic");

    test_write_timing();
    test_test_mode();
  endtask

  // A symbol write holds its data for one cycle, raises the request, passes two clk_sym stages, is applied and
  // acknowledged in the next clk_sym cycle, and the acknowledge passes two clk_fab stages. That is 5 or 6 wait
  // states with the phase of the clocks, so the writes start at six phases of clk_sym in turn.
  task automatic test_write_timing();
    int response;
    int waits;
    int counts [2];
    int phase;
    real since;
    logic [31:0] unused;
    counts = '{0, 0};
    for (int write = 0; write < 30; write++) begin
      do begin
        @(negedge clk_fab);
        since = now_ns();
        since = since - sym_period * $floor(since / sym_period);
        phase = int'($floor(6.0 * since / sym_period));
      end while (phase != write % 6);
      ahb_transfer(1'b1, GAIN_ADDRESS, 32'h0000_1000 + write, WORD, 1'b1, response, unused, waits);
      if (response != OKAY) fail($sformatf("timed write %0d answered %s", write, response_name(response)));
      if (waits < WRITE_WAITS_LOW || waits > WRITE_WAITS_LOW + 1)
        fail($sformatf("symbol write %0d took %0d wait states, expected %0d or %0d", write, waits, WRITE_WAITS_LOW,
                       WRITE_WAITS_LOW + 1));
      counts[waits - WRITE_WAITS_LOW]++;
    end
    $display("idle: %0d symbol writes took %0d wait states, %0d took %0d", counts[0], WRITE_WAITS_LOW, counts[1],
             WRITE_WAITS_LOW + 1);
    if (counts[0] == 0 || counts[1] == 0) fail("symbol writes across the clock phase did not see both wait counts");
    reg_expect(GAIN_ADDRESS, GAIN_FIELD, 32'h0000_1000 + 29, "GAIN after the timed writes");
  endtask

  task automatic fab_reset_then_read(output int waits);
    int response;
    logic [31:0] value;
    fab_reset_pulse();
    ahb_transfer(1'b0, ID_ADDRESS, '0, WORD, 1'b1, response, value, waits);
    bus_idle();
    if (response != OKAY || value != ID_VALUE)
      fail($sformatf("read of ID right after rst_fab_n answered %s with %s", response_name(response), hex32(value)));
  endtask

  // In test mode the clock gates pass the clock and the resets come straight from their ports. With the datapath
  // disabled, sym_out_data holds behind the closed gates and moves once test mode opens them. The register port
  // leaves reset with rst_fab_n itself, so a read in the first cycle after it has no wait state, where in
  // functional mode it waits for the synchronizer.
  task automatic test_test_mode();
    logic [1023:0] held;
    int changes;
    int waits;
    source = SRC_RANDOM;
    monitor_mode = MON_NONE;
    wait_sym(4);
    held = sym_out_data;
    for (int row = 0; row < 64; row++) begin
      @(negedge clk_sym);
      if (sym_out_data !== held) fail("sym_out_data moved with the datapath disabled");
    end
    fab_reset_then_read(waits);
    if (waits == 0) fail("read in the first cycle after rst_fab_n took no wait state in functional mode");

    test_mode = 1'b1;
    changes = 0;
    for (int row = 0; row < LATENCY + 64; row++) begin
      @(negedge clk_sym);
      if (sym_out_data !== held) changes++;
      held = sym_out_data;
    end
    $display("idle: sym_out_data changed in %0d of %0d cycles in test mode", changes, LATENCY + 64);
    if (changes < 32) fail($sformatf("sym_out_data changed in only %0d cycles in test mode", changes));
    fab_reset_then_read(waits);
    if (waits != 0) fail($sformatf("read in the first cycle after rst_fab_n took %0d wait states in test mode", waits));
    reg_expect(RESET_CAUSE_ADDRESS, 32'h2, 32'h2, "RESET_CAUSE after rst_fab_n in test mode");
    reg_expect(GAIN_ADDRESS, ALL_BITS, '0, "GAIN after rst_fab_n in test mode");
    test_mode = 1'b0;
    test_sym_release();
  endtask

  // Index of the first clk_fab edge after the end of a minimum rst_sym_n at which a symbol write is taken and
  // answered OKAY. The reset ends at the given time after a clk_fab edge, and each attempt has a reset of its own.
  task automatic first_write_after_sym_reset(input real phase, output int first);
    int response;
    int waits;
    logic [31:0] unused;
    first = -1;
    for (int edges = 0; edges < 10 && first < 0; edges++) begin
      @(posedge clk_fab);
      #(phase + FAB_PERIOD - SYM_RESET_CYCLES * sym_period + 4.0 * FAB_PERIOD);
      rst_sym_n = 1'b0;
      if (cycle + 2 < quiet_from) quiet_from = cycle + 2;
      #(SYM_RESET_CYCLES * sym_period);
      rst_sym_n = 1'b1;
      repeat (edges) @(posedge clk_fab);
      #0.3;
      ahb_transfer(1'b1, GAIN_ADDRESS, 32'h0000_0101, WORD, 1'b1, response, unused, waits);
      bus_idle();
      if (response == ABORTED) fail("write after rst_sym_n abandoned");
      if (response == OKAY) first = edges;
      wait_fab(8);
    end
    if (first < 0) fail($sformatf("no symbol write answered OKAY within 10 clk_fab cycles of rst_sym_n in %s mode",
                                  test_mode ? "test" : "functional"));
  endtask

  // In test mode the symbol side leaves reset with rst_sym_n itself, two clk_sym edges ahead of its synchronizer,
  // so the register port may take symbol writes that many nanoseconds sooner. Over four phases of the reset's end
  // against clk_fab, test mode is never later and is earlier at least once.
  task automatic test_sym_release();
    int functional [4];
    int bypassed [4];
    int earlier;
    earlier = 0;
    for (int step = 0; step < 4; step++) begin
      test_mode = 1'b0;
      first_write_after_sym_reset(0.5 * step + 0.25, functional[step]);
      test_mode = 1'b1;
      first_write_after_sym_reset(0.5 * step + 0.25, bypassed[step]);
      test_mode = 1'b0;
      if (bypassed[step] > functional[step])
        fail($sformatf("symbol write first accepted %0d clk_fab edges after rst_sym_n in test mode, %0d in functional",
                       bypassed[step], functional[step]));
      if (bypassed[step] < functional[step]) earlier++;
    end
    $display("idle: first symbol write after rst_sym_n at clk_fab edge %0d %0d %0d %0d, in test mode %0d %0d %0d %0d",
             functional[0], functional[1], functional[2], functional[3], bypassed[0], bypassed[1], bypassed[2],
             bypassed[3]);
    if (earlier == 0) fail("test mode did not take rst_sym_n straight from its port");
    reg_write(RESET_CAUSE_ADDRESS, 32'h1, OKAY, "RESET_CAUSE clear after the release trials");
  endtask

  // FRAMING RUN

  // Sticky bits clear one at a time and counters clear on any write, each leaving the others. The datapath is
  // disabled, so nothing sets them again, and a read right behind a clearing write returns its effect.
  task automatic test_framing();
    logic [31:0] sticky;
    logic [31:0] counts [3];
    logic [11:0] counters [3] = '{RESTART_COUNT_ADDRESS, MISSING_COUNT_ADDRESS, INVALID_PILOT_COUNT_ADDRESS};
    run_case("framing", 1'b0, 1'b0);
    reg_read(STATUS_ADDRESS, sticky, "STATUS before clearing");
    sticky &= STICKY_BITS;
    if (sticky[2:0] != 3'b111) fail($sformatf("framing case leaves sticky bits %s, expected all three framing bits",
                                              hex32(sticky)));
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (sticky[bit_index]) begin
        reg_write(STATUS_ADDRESS, 32'h1 << bit_index, OKAY, "STATUS W1C");
        sticky[bit_index] = 1'b0;
        reg_expect(STATUS_ADDRESS, STICKY_BITS, sticky, "STATUS right after W1C");
        reg_hold(STATUS_ADDRESS, STICKY_BITS, sticky, 12, "STATUS after W1C");
      end
    end
    foreach (counters[i]) begin
      reg_read(counters[i], counts[i], "counter before clearing");
      if (counts[i][15:0] == 0) fail($sformatf("counter 0x%03h is 0 after the framing case", counters[i]));
    end
    foreach (counters[i]) begin
      reg_write(counters[i], 32'hFFFF_FFFF, OKAY, "counter clear");
      counts[i] = '0;
      reg_expect(counters[i], ALL_BITS, '0, "counter right after clearing");
      reg_hold(counters[i], ALL_BITS, '0, 12, "counter after clearing");
      foreach (counters[j]) reg_expect(counters[j], COUNT_FIELD, counts[j], "other counters after clearing one");
    end
    test_races();
    test_snapshots();
    test_saturation();
    test_clamp_race();
  endtask

  // Both clocks come back to the same relative phase after the least common multiple of their periods, so writes
  // issued at the same point of that span are applied in the same clk_sym cycle relative to it.
  task automatic align_clocks();
    int sym_ps;
    int divisor;
    int other;
    int remainder;
    real since;
    real rise;
    sym_ps = int'(sym_period * 1000.0);
    divisor = sym_ps;
    other = FAB_PERIOD_PS;
    while (other != 0) begin
      remainder = divisor % other;
      divisor = other;
      other = remainder;
    end
    align_cycles = FAB_PERIOD_PS / divisor;
    align_ns = sym_ps * align_cycles / 1000.0;

    // start on a falling clk_fab edge well clear of both clk_sym edges
    rise = $floor(sym_period * 500.0) / 1000.0;
    forever begin
      @(negedge clk_fab);
      since = now_ns();
      since = since - sym_period * $floor(since / sym_period);
      if (since > 0.05 && since < sym_period - 0.05 && (since < rise - 0.05 || since > rise + 0.05)) break;
    end
    align_time = now_ns();
    align_cycle = cycle;
    race_trials = 1;
  endtask

  // A write issued at the next aligned point, with restart strobes 40 and 20 rows ahead of the row at the given
  // offset and in that row, or with that row as the only missing pilot phase, or as the only one without valid.
  // Returns whether the event outlived the write.
  task automatic race_trial(input logic [11:0] address, input logic [31:0] data, input int kind, input int offset,
                            output bit kept);
    real target;
    longint base;
    int response;
    int waits;
    logic [31:0] value;
    target = align_time + race_trials * align_ns;
    base = align_cycle + longint'(race_trials) * align_cycles;
    race_trials++;
    if (target - now_ns() < 200.0) fail("the aligned write is too close to plan its strobes");
    strobe_plan.delete();
    invalid_plan.delete();
    if (kind == 2) invalid_plan[base + offset] = 1'b1;
    if (kind != 0) begin
      for (int ahead = 32; offset - ahead >= -80; ahead += 20) strobe_plan[base + offset - ahead] = 1'b1;
      for (int behind = 32; behind <= 4 * BLOCK_CYCLES; behind += BLOCK_CYCLES) strobe_plan[base + offset + behind] = 1'b1;
    end else begin
      for (int ahead = 0; ahead <= 40; ahead += 20) strobe_plan[base + offset - ahead] = 1'b1;
    end
    #(target - now_ns());
    if (cycle != base) fail($sformatf("aligned write in clk_sym cycle %0d, expected %0d", cycle, base));
    ahb_transfer(1'b1, address, data, WORD, 1'b1, response, value, waits);
    bus_idle();
    if (response != OKAY) fail($sformatf("clearing write of 0x%03h answered %s", address, response_name(response)));
    wait_sym_cycle(base + offset + 8);
    wait_fab(STATUS_DELAY_CYCLES + 4);
    reg_read(address, value, "register after a clearing write");
    kept = address == STATUS_ADDRESS ? value[kind] : value[15:0] != 0;
  endtask

  // A restart in the cycle that a clearing write is applied keeps STATUS.RESTART set and leaves RESTART_COUNT at 0,
  // so the counter keeps restarts from one row later than the sticky bit. For each register the first trials put
  // the last restart 30 rows ahead of the write and 60 rows after it, and the others halve the span between. The
  // missing pilot race works the same way: restarts every 20 rows up to 32 rows ahead of the chosen row leave
  // that row as the only missing pilot phase, and accepted strobes follow it. With valid low in that row it is
  // the only pilot phase without valid instead.
  task automatic test_races();
    logic [11:0] addresses [6] = '{STATUS_ADDRESS, RESTART_COUNT_ADDRESS, STATUS_ADDRESS, MISSING_COUNT_ADDRESS,
                                   STATUS_ADDRESS, INVALID_PILOT_COUNT_ADDRESS};
    logic [31:0] clearing [6] = '{RESTART_BIT, 32'h0, 32'h2, 32'h0, 32'h4, 32'h0};
    string names [6] = '{"STATUS.RESTART", "RESTART_COUNT", "STATUS.MISSING", "MISSING_COUNT", "STATUS.INVALID_PILOT",
                         "INVALID_PILOT_COUNT"};
    int first_kept [6];
    int low;
    int high;
    int offset;
    bit kept;
    source = SRC_SCRIPTED;
    monitor_mode = MON_ANY;
    quiet_from = NEVER;
    strobe_plan.delete();
    reg_write(CTRL_ADDRESS, 32'h1, OKAY, "enable for the races");
    reg_poll(STATUS_ADDRESS, ENABLED_BIT, ENABLED_BIT, "STATUS.ENABLED for the races");
    strobe_plan[cycle + 4] = 1'b1;
    reg_poll(STATUS_ADDRESS, FRAMED_BIT, FRAMED_BIT, "STATUS.FRAMED for the races");

    // read-only bits of STATUS ignore writes
    reg_write(STATUS_ADDRESS, ~STICKY_BITS, OKAY, "STATUS with the read-only bits high");
    reg_hold(STATUS_ADDRESS, ENABLED_BIT | FRAMED_BIT | BIST_BUSY_BIT, ENABLED_BIT | FRAMED_BIT, 4,
             "STATUS after a write to its read-only bits");

    align_clocks();
    foreach (addresses[target]) begin
      low = -30;
      high = 60;
      for (int trial = 0; trial < 2 || high - low > 1; trial++) begin
        offset = trial == 0 ? low : (trial == 1 ? high : (low + high) / 2);
        race_trial(addresses[target], clearing[target], target / 2, offset, kept);
        if (trial == 0 && kept) fail($sformatf("%s kept an event 30 rows ahead of its clearing write", names[target]));
        if (trial == 1 && !kept) fail($sformatf("%s lost an event 60 rows after its clearing write", names[target]));
        if (trial >= 2 && kept) high = offset;
        if (trial >= 2 && !kept) low = offset;
      end
      first_kept[target] = high;
    end
    clamp_kept_restart = first_kept[0];
    $display("framing: restarts from row %0d of a clearing write survive in STATUS, from row %0d in RESTART_COUNT",
             first_kept[0], first_kept[1]);
    $display("framing: missing pilots from row %0d of a clearing write survive in STATUS, from row %0d in MISSING_COUNT",
             first_kept[2], first_kept[3]);
    $display("framing: pilot phases without valid from row %0d of a clearing write survive in STATUS, from row %0d in %s",
             first_kept[4], first_kept[5], "INVALID_PILOT_COUNT");
    for (int target = 0; target < 6; target += 2)
      if (first_kept[target + 1] != first_kept[target] + 1)
        fail($sformatf("%s keeps events from row %0d of the write, %s from row %0d", names[target + 1],
                       first_kept[target + 1], names[target], first_kept[target]));
    for (int target = 2; target < 6; target += 2)
      if (first_kept[target] != first_kept[0])
        fail($sformatf("%s keeps events from row %0d of a clearing write, STATUS.RESTART from row %0d", names[target],
                       first_kept[target], first_kept[0]));
  endtask

  // An event sets its sticky bit and counts in the same clk_sym cycle, and status crosses as one snapshot, so a
  // sticky bit read set means its counter, read right behind it, counts the event too. Each trial clears the
  // counters ahead of the sticky bits and then plants one restart among the missing pilots of every block.
  task automatic test_snapshots();
    logic [31:0] sticky;
    logic [31:0] restarts;
    logic [31:0] missing;
    int pairs;
    pairs = 0;
    for (int trial = 0; trial < 16; trial++) begin
      reg_write(RESTART_COUNT_ADDRESS, '0, OKAY, "RESTART_COUNT clear for a snapshot trial");
      reg_write(MISSING_COUNT_ADDRESS, '0, OKAY, "MISSING_COUNT clear for a snapshot trial");
      reg_write(STATUS_ADDRESS, STICKY_BITS, OKAY, "STATUS clear for a snapshot trial");
      strobe_plan.delete();
      strobe_plan[cycle + $urandom_range(4, 40)] = 1'b1;
      for (int read = 0; read < 20; read++) begin
        reg_read(STATUS_ADDRESS, sticky, "STATUS in a snapshot trial");
        reg_read(RESTART_COUNT_ADDRESS, restarts, "RESTART_COUNT in a snapshot trial");
        reg_read(MISSING_COUNT_ADDRESS, missing, "MISSING_COUNT in a snapshot trial");
        if (sticky[0] && restarts[15:0] == 0) fail("STATUS.RESTART read set ahead of its count");
        if (sticky[1] && missing[15:0] == 0) fail("STATUS.MISSING read set ahead of its count");
        if (sticky[0]) pairs++;
      end
    end
    $display("framing: %0d reads saw STATUS.RESTART with its count", pairs);
    if (pairs == 0) fail("no snapshot trial saw its restart");
  endtask

  // A restart in every row counts past the counter's range, which must hold at its top.
  task automatic test_saturation();
    strobe_every_row = 1'b1;
    reg_write(RESTART_COUNT_ADDRESS, '0, OKAY, "RESTART_COUNT clear under restarts");
    wait_sym(COUNT_LIMIT + 64);
    strobe_every_row = 1'b0;
    reg_poll(RESTART_COUNT_ADDRESS, ALL_BITS, COUNT_LIMIT, "RESTART_COUNT after a restart in every row");
    reg_hold(RESTART_COUNT_ADDRESS, ALL_BITS, COUNT_LIMIT, 4, "RESTART_COUNT after a restart in every row");
    reg_write(RESTART_COUNT_ADDRESS, '0, OKAY, "RESTART_COUNT clear at its top");
    reg_poll(RESTART_COUNT_ADDRESS, ALL_BITS, '0, "RESTART_COUNT cleared at its top");
    reg_write(CTRL_ADDRESS, 32'h0, OKAY, "disable after the races");
    quiet_from = cycle + 2;
    source = SRC_QUIET;
  endtask

  // The only clamp of case clamp_first is symbol 0 of its first pilot row, and ctl_clamp reports row P in cycle
  // P + 7 + D, so STATUS.CLAMP is set 103 cycles after a restart strobe in that row would set STATUS.RESTART.
  // The case is started so that the clamp falls at the given offset of an aligned write that clears CLAMP.
  localparam int CLAMP_AFTER_RESTART = 103;

  task automatic clamp_trial(input int offset, output bit kept);
    real target;
    longint base;
    longint start;
    int response;
    int waits;
    logic [31:0] value;
    prepare_case("clamp_first");
    do begin
      target = align_time + race_trials * align_ns;
      base = align_cycle + longint'(race_trials) * align_cycles;
      race_trials++;
      start = base + offset - CLAMP_AFTER_RESTART - first_strobe_row;
    end while (start < cycle + 20 || target - now_ns() < 200.0);
    start_case(1'b0, 1'b0, start);
    #(target - now_ns());
    if (cycle != base) fail($sformatf("aligned write in clk_sym cycle %0d, expected %0d", cycle, base));
    ahb_transfer(1'b1, STATUS_ADDRESS, CLAMP_BIT, WORD, 1'b1, response, value, waits);
    bus_idle();
    if (response != OKAY) fail($sformatf("clearing write of STATUS.CLAMP answered %s", response_name(response)));
    if (first_strobe_cycle != start + first_strobe_row)
      fail($sformatf("clamp_first started its pilot row in cycle %0d, planned %0d", first_strobe_cycle,
                     start + first_strobe_row));
    wait (case_done);
    wait_sym_cycle(last_row_cycle + LATENCY + 4);
    if (out_count != out_expected)
      fail($sformatf("case %s gave %0d valid outputs, the model %0d", case_name, out_count, out_expected));
    wait_fab(STATUS_DELAY_CYCLES + 4);
    reg_read(STATUS_ADDRESS, value, "STATUS after a clearing write of CLAMP");
    kept = value[3];
    disable_and_settle("a clamp trial");
  endtask

  // Setting wins for CLAMP as for the framing bits, so its clamp must survive from the same row of the write on.
  task automatic test_clamp_race();
    int low;
    int high;
    int offset;
    bit kept;
    low = -30;
    high = 60;
    for (int trial = 0; trial < 2 || high - low > 1; trial++) begin
      offset = trial == 0 ? low : (trial == 1 ? high : (low + high) / 2);
      clamp_trial(offset, kept);
      if (trial == 0 && kept) fail("STATUS.CLAMP kept a clamp 30 rows ahead of its clearing write");
      if (trial == 1 && !kept) fail("STATUS.CLAMP lost a clamp 60 rows after its clearing write");
      if (trial >= 2 && kept) high = offset;
      if (trial >= 2 && !kept) low = offset;
    end
    $display("framing: a clamp from row %0d of a clearing write survives in STATUS", high);
    if (high != clamp_kept_restart)
      fail($sformatf("STATUS.CLAMP keeps clamps from row %0d of a clearing write, STATUS.RESTART from row %0d", high,
                     clamp_kept_restart));
  endtask

  // ENABLE RUN

  function automatic int disable_row();
    int chosen;
    chosen = -1;
    for (int row = 0; row + 10 < in_count; row++)
      if (in_rows[row][1025] && in_rows[row][1024]) begin
        if (chosen < 0 || (row >= first_strobe_row + LATENCY && row + 60 <= in_count)) chosen = row;
      end
    return chosen;
  endfunction

  // The second and third passes cut the workload, whose segments clamp, by a disable and by a restart in every row.
  // Rows of a segment cut by the disable would set CLAMP if they were evaluated after the next enable, and rows
  // after the last segment's row 31 would if they were evaluated past it. A restart in every row frames at once and
  // lets no new segment load.
  task automatic test_enable();
    string names [3] = '{"enable_a", "workload", "workload"};
    int pilot_row;
    int before_disable;
    logic [31:0] value;
    foreach (names[pass]) begin
      load_case(names[pass]);
      pilot_row = disable_row();
      if (pilot_row < 0) fail($sformatf("%s has no pilot row to disable after", names[pass]));
      prepare_case(names[pass]);
      start_case(1'b0, 1'b0);
      wait (case_index > pilot_row + 10);
      timing_check = 1'b0;

      // restarts after the last segment
      if (pass == 2) begin
        frame_tracking = 1'b0;
        monitor_mode = MON_ANY;
        strobe_every_row = 1'b1;
        source = SRC_SCRIPTED;
        wait_sym(3 * BLOCK_CYCLES);
        reg_read(STATUS_ADDRESS, value, "STATUS after clamping segments");
        if (!value[3]) fail("STATUS.CLAMP clear after clamping segments");
        reg_write(STATUS_ADDRESS, CLAMP_BIT, OKAY, "STATUS.CLAMP clear under restarts");
        reg_hold(STATUS_ADDRESS, ENABLED_BIT | FRAMED_BIT | CLAMP_BIT, ENABLED_BIT | FRAMED_BIT, 10,
                 "STATUS under restarts after clamping segments");
        strobe_every_row = 1'b0;
        source = SRC_QUIET;
        reg_write(CTRL_ADDRESS, 32'h0, OKAY, "disable after the restarts");
        quiet_from = cycle + 2;
        reg_poll(STATUS_ADDRESS, ENABLED_BIT, '0, "STATUS.ENABLED after the restarts");
        continue;
      end

      reg_write(CTRL_ADDRESS, 32'h0, OKAY, "disable in mid-traffic");
      quiet_from = cycle + 2;
      before_disable = out_count;
      $display("enable: disabled %s 10 cycles after pilot row %0d, %0d of %0d outputs had left", names[pass], pilot_row,
               before_disable, out_expected);
      if (before_disable == 0) fail("no output had left before the disable");
      reg_poll(STATUS_ADDRESS, ENABLED_BIT | FRAMED_BIT, '0, "STATUS after the disable");
      if (pass == 0) begin
        wait (case_done);
        wait_sym(LATENCY + 40);
        frame_tracking = 1'b0;
        monitor_mode = MON_NONE;
        run_case("enable_b", 1'b0, 1'b0);
        continue;
      end

      // CLAMP after the cut
      frame_tracking = 1'b0;
      source = SRC_QUIET;
      reg_read(STATUS_ADDRESS, value, "STATUS after clamping segments");
      if (!value[3]) fail("STATUS.CLAMP clear after clamping segments");
      reg_write(STATUS_ADDRESS, CLAMP_BIT, OKAY, "STATUS.CLAMP clear while disabled");
      reg_write(GAIN_ADDRESS, '0, OKAY, "GAIN 0 while disabled");
      reg_hold(STATUS_ADDRESS, CLAMP_BIT, '0, 4, "STATUS.CLAMP while disabled");
      monitor_mode = MON_ANY;
      quiet_from = NEVER;
      strobe_every_row = 1'b1;
      source = SRC_SCRIPTED;
      reg_write(CTRL_ADDRESS, 32'h1, OKAY, "enable with a strobe in every row");
      wait_sym(3 * BLOCK_CYCLES);
      reg_poll(STATUS_ADDRESS, ENABLED_BIT | FRAMED_BIT | CLAMP_BIT, ENABLED_BIT | FRAMED_BIT,
               "STATUS after an enable that cut clamping segments");
      reg_hold(STATUS_ADDRESS, CLAMP_BIT, '0, 6, "STATUS.CLAMP after an enable that cut clamping segments");
      strobe_every_row = 1'b0;
      source = SRC_QUIET;
      reg_write(CTRL_ADDRESS, 32'h0, OKAY, "disable at the end");
      quiet_from = cycle + 2;
      reg_poll(STATUS_ADDRESS, ENABLED_BIT, '0, "STATUS.ENABLED at the end");
    end
  endtask

  // TRACK RUN

  // GAIN and the pilots are written while enabled and before the first strobe, so every knot of the case depends on
  // them. GAIN 0 in mid-traffic then makes every segment after the change pass its rows unchanged.
  task automatic test_track();
    int switch_row;
    load_case("track");
    monitor_mode = MON_NONE;
    source = SRC_QUIET;
    reg_expect(GAIN_ADDRESS, ALL_BITS, '0, "GAIN before the enable");
    reg_expect(PILOT_X0_ADDRESS, ALL_BITS, '0, "PILOT_X0 before the enable");
    clear_status();
    enable_datapath("enable ahead of the configuration");
    program_case(1'b0);
    start_case(1'b0, 1'b0);
    switch_row = first_strobe_row + 4 * BLOCK_CYCLES + 8;
    wait (case_index > switch_row);
    switch_first = cycle;
    gain_switch = 1'b1;
    reg_write(GAIN_ADDRESS, '0, OKAY, "GAIN 0 in mid-traffic");
    switch_last = cycle;
    finish_case();
    $display("track: %0d rows before the GAIN change match the model, %0d after it are unchanged, %0d in between",
             segment_rows[KNOT_MODEL], segment_rows[KNOT_ZERO], segment_rows[KNOT_FREE]);
    if (segment_rows[KNOT_MODEL] < 2 * BLOCK_CYCLES || segment_rows[KNOT_ZERO] < 3 * BLOCK_CYCLES)
      fail("too few rows on either side of the GAIN change");

    test_pilot_detour();

    // a tracking case whose only clamp is symbol 0 of its first pilot row, and one whose only clamp is lane 3 of
    // slice 4, at a rounding step of a flat trough, both also checked against the bench's own knots
    knot_check = 1'b1;
    run_case("clamp_first", 1'b0, 1'b0);
    run_case("clamp_slice4", 1'b0, 1'b0);
    knot_check = 1'b0;
    $display("track: %0d rows of the clamp cases fit the bench's own knots", knot_rows);

    test_pilot_writes();
  endtask

  // A wrong PILOT_X0 is written while enabled, one block after the first strobe, and the case's own word is
  // written back a block later. Knots from pilot rows in flight at either write, or between them, are free, so
  // their segments are not checked, but some of their rows must differ from the model. Every other segment
  // must match it.
  task automatic test_pilot_detour();
    int detour_row;
    prepare_case("track");
    start_case(1'b0, 1'b0);
    detour_row = first_strobe_row + BLOCK_CYCLES + 8;
    wait (case_index > detour_row);
    switch_first = cycle;
    gain_switch = 1'b1;
    pilot_detour = 1'b1;
    reg_write(PILOT_X0_ADDRESS, case_config[3] ^ 32'h5555_5555, OKAY, "wrong PILOT_X0 in mid-traffic");
    wait (case_index > detour_row + BLOCK_CYCLES + 12);
    reg_write(PILOT_X0_ADDRESS, case_config[3], OKAY, "PILOT_X0 repaired in mid-traffic");
    switch_last = cycle;
    finish_case();
    $display("track: %0d rows outside a pilot detour match the model, %0d of %0d rows within it differ",
             segment_rows[KNOT_MODEL], free_rows_differing, segment_rows[KNOT_FREE]);
    if (segment_rows[KNOT_MODEL] < 3 * BLOCK_CYCLES) fail("too few rows after the pilot detour");
    if (free_rows_differing == 0) fail("a wrong PILOT_X0 written while enabled changed no output");
  endtask

  // PILOT WRITES AGAINST PILOT ROWS

  function automatic void latest_words(output logic [31:0] words [4]);
    if (logged_writes == 0) words = reference_words;
    else words = logged_words[logged_writes - 1];
  endfunction

  function automatic int distance(input int first, input int second);
    return first > second ? first - second : second - first;
  endfunction

  task automatic log_write_start(input int word, input logic [31:0] value);
    if (logged_writes >= MAX_WRITES) fail("too many logged writes");
    logged_first[logged_writes] = cycle;
    logged_last[logged_writes] = NEVER;
    latest_words(logged_words[logged_writes]);
    logged_words[logged_writes][word] = value;
    logged_gain[logged_writes] = reference_gain;
    logged_writes++;
  endtask

  // Random payload with the same pilot row in every block, framed from its first row.
  task automatic start_pilot_stream();
    @(posedge clk_sym);
    out_count = 0;
    case_start_cycle = NEVER;
    framed = 1'b0;
    frame_phase = 0;
    block_count = 0;
    gain_switch = 1'b0;
    identity_check = 1'b0;
    lanes_check = 1'b0;
    knot_check = 1'b0;
    timing_check = 1'b1;
    frame_tracking = 1'b1;
    monitor_mode = MON_KNOTS;
    case_index = 0;
    knot_rows = 0;
    knots_in_flight = 0;
    knots_told_apart = 0;
    source = SRC_PILOTS;
  endtask

  // The writes are a whole number of clk_fab cycles apart, which is an odd number of clk_sym cycles within a small
  // drift, so 32 writes in turn are applied once in each of the 32 cycles of a block. The writes toggle between two
  // words, and a skipped slot after each 32 pairs the cycles with the other direction, so four rounds apply a
  // change each way in every cycle of the block twice. The drift over all slots stays below one clk_sym cycle, so
  // it can shift the cycles of at most one round.
  localparam int PILOT_ROUNDS = 4;

  task automatic pilot_write_sweep(input logic [11:0] address, input int word, input logic [31:0] changed,
                                   input string name);
    logic [31:0] original;
    logic [31:0] value;
    logic [31:0] unused;
    logic [31:0] old_words [4];
    logic [31:0] new_words [4];
    int old_knot;
    int new_knot;
    int mixed [2];
    int slots;
    int step_fab;
    int step_sym;
    int response;
    int waits;
    int writes;
    int flight_before;
    int told_before;
    real step;
    real drift;
    real start;

    // knots of both words, and of rows that would mix them
    latest_words(old_words);
    original = old_words[word];
    new_words = old_words;
    new_words[word] = changed;
    old_knot = pilot_knot(stream_pilot_row, old_words, old_words, reference_gain);
    new_knot = pilot_knot(stream_pilot_row, new_words, new_words, reference_gain);
    mixed[0] = pilot_knot(stream_pilot_row, old_words, new_words, reference_gain);
    mixed[1] = pilot_knot(stream_pilot_row, new_words, old_words, reference_gain);
    $display("track: %s %s gives knot %0d, %s knot %0d, and a row that changed words between its passes %0d or %0d",
             name, hex32(original), old_knot, hex32(changed), new_knot, mixed[0], mixed[1]);
    foreach (mixed[i])
      if (distance(mixed[i], old_knot) < 16 || distance(mixed[i], new_knot) < 16)
        fail($sformatf("%s: a row that mixes the words cannot be told from either, which needs 16 knot units", name));

    // write step
    slots = PILOT_ROUNDS * (BLOCK_CYCLES + 1) - 1;
    step_fab = 0;
    for (int fab_cycles = 9; fab_cycles <= 64 && step_fab == 0; fab_cycles++) begin
      step_sym = int'(fab_cycles * FAB_PERIOD / sym_period);
      drift = fab_cycles * FAB_PERIOD - step_sym * sym_period;
      if (step_sym % 2 == 1 && (drift < 0.0 ? -drift : drift) * slots < sym_period) step_fab = fab_cycles;
    end
    if (step_fab == 0) fail($sformatf("no write step sweeps the block at clk_sym %0.3f ns", sym_period));
    step = step_fab * FAB_PERIOD;
    flight_before = knots_in_flight;
    told_before = knots_told_apart;

    writes = 0;
    @(negedge clk_fab);
    start = now_ns();
    for (int slot = 0; slot < slots; slot++) begin
      if (slot % (BLOCK_CYCLES + 1) == BLOCK_CYCLES) continue;
      if (now_ns() > start + slot * step) fail($sformatf("%s write %0d missed its slot", name, writes));
      #(start + slot * step - now_ns());
      value = writes % 2 == 0 ? changed : original;
      log_write_start(word, value);
      ahb_transfer(1'b1, address, value, WORD, 1'b1, response, unused, waits);
      bus_idle();
      logged_last[logged_writes - 1] = cycle;
      if (response != OKAY) fail($sformatf("%s write %0d in mid-traffic answered %s", name, writes,
                                           response_name(response)));
      writes++;
    end
    if (logged_words[logged_writes - 1][word] != original)
      fail($sformatf("%s sweep did not end on its first word", name));

    // every knot in flight waits for its rows
    wait_sym(LATENCY + 4 * BLOCK_CYCLES);
    reg_expect(address, ALL_BITS, original, {name, " after the sweep"});
    $display("track: %0d writes of %s, %0d clk_sym cycles apart, %0d pilot rows in flight, %0d of them told apart",
             writes, name, step_sym, knots_in_flight - flight_before, knots_told_apart - told_before);
    if (knots_told_apart == told_before) fail($sformatf("%s sweep told no knot in flight apart", name));
  endtask

  // The pilot row of case lanes and its registers, with PILOT_X0 and then PILOT_Y0 written in every cycle of the
  // block. Each pilot row must give the knot of the words before a write or after it, and never one of the rows
  // that derotate with one word in one pass and the other in the next. The new words were chosen so that such a row
  // differs from both patterns by at least 93 knot units for PILOT_X0 and 34 for PILOT_Y0.
  task automatic test_pilot_writes();
    load_case("lanes");
    stream_pilot_row = in_rows[first_strobe_row][1023:0];
    monitor_mode = MON_NONE;
    source = SRC_QUIET;
    program_case(1'b0);
    take_case_words();
    enable_datapath("enable for the pilot writes");
    start_pilot_stream();
    wait_sym(LATENCY + 4 * BLOCK_CYCLES);
    if (knot_rows == 0) fail("no output from the pilot stream");
    pilot_write_sweep(PILOT_X0_ADDRESS, 0, 32'h0CBB_DBF0, "PILOT_X0");
    pilot_write_sweep(PILOT_Y0_ADDRESS, 2, 32'hB0EC_E3D1, "PILOT_Y0");
    source = SRC_QUIET;
    wait_sym(LATENCY + 8);
    $display("track: %0d rows of the pilot stream fit their knots", knot_rows);
    disable_and_settle("the pilot writes");
  endtask

  // IDENTITY RUN

  // With GAIN 0 every knot is 0 whatever the pilots, so pilots written in mid-traffic leave the rows unchanged.
  task automatic test_identity();
    logic [31:0] pilots [4];
    logic [11:0] addresses [4] = '{PILOT_X0_ADDRESS, PILOT_X1_ADDRESS, PILOT_Y0_ADDRESS, PILOT_Y1_ADDRESS};
    prepare_case("identity");
    start_case(1'b1, 1'b0);
    wait (case_index > first_strobe_row + BLOCK_CYCLES + 8);
    foreach (addresses[i]) begin
      pilots[i] = $urandom();
      reg_write(addresses[i], pilots[i], OKAY, "PILOT in mid-traffic");
    end
    foreach (addresses[i]) reg_expect(addresses[i], ALL_BITS, pilots[i], "PILOT read-back in mid-traffic");
    finish_case();
  endtask

  // BIST RUN

  // One memory test from its start to its result, while the datapath is disabled.
  task automatic run_bist();
    logic [31:0] value;
    longint started;
    int reads;
    reg_write(BIST_ADDRESS, 32'h1, OKAY, "BIST.START from idle");
    started = cycle;
    reg_write(CTRL_ADDRESS, 32'h1, ERROR, "CTRL.ENABLE while BIST runs");
    reg_write(BIST_ADDRESS, 32'h1, ERROR, "BIST.START while BIST runs");
    reg_write(CTRL_ADDRESS, 32'h0, OKAY, "CTRL.ENABLE low while BIST runs");
    reg_write(BIST_ADDRESS, 32'h0, OKAY, "BIST.START low while BIST runs");
    reg_expect(BIST_ADDRESS, ALL_BITS, '0, "BIST reads");
    reg_poll(STATUS_ADDRESS, BIST_BUSY_BIT | ENABLED_BIT, BIST_BUSY_BIT, "STATUS.BIST_BUSY after the start");
    reg_expect(BIST_RESULT_ADDRESS, ALL_BITS, '0, "BIST_RESULT while BIST runs");
    reg_expect(CTRL_ADDRESS, ALL_BITS, '0, "CTRL after a refused enable");
    reads = 0;
    do begin
      wait_fab(2);
      reg_read(STATUS_ADDRESS, value, "STATUS during BIST");
      if (value & ENABLED_BIT) fail("datapath enabled during BIST");
      reads++;
      if (reads > 10000) fail("BIST_BUSY still high after 40000 clk_fab cycles");
    end while (value & BIST_BUSY_BIT);
    $display("bist: BIST_BUSY read low %0d clk_sym cycles after the start", cycle - started);
    if (cycle - started < BIST_CYCLES - 20 || cycle - started > BIST_CYCLES + 150)
      fail($sformatf("BIST_BUSY read low %0d clk_sym cycles after the start, the test takes %0d", cycle - started,
                     BIST_CYCLES));
    reg_poll(BIST_RESULT_ADDRESS, BIST_DONE_ALL, BIST_DONE_ALL, "BIST_RESULT done bits");
    reg_expect(BIST_RESULT_ADDRESS, BIST_FIELDS, bist_expected, "BIST_RESULT fail bits");

    // a write of START low keeps the result
    reg_write(BIST_ADDRESS, 32'h0, OKAY, "BIST.START low after the test");
    reg_expect(BIST_RESULT_ADDRESS, ALL_BITS, bist_expected, "BIST_RESULT after a write of START low");
    reg_hold(STATUS_ADDRESS, BIST_BUSY_BIT | ENABLED_BIT, '0, 12, "STATUS after a write of START low");
    reg_expect(BIST_RESULT_ADDRESS, ALL_BITS, bist_expected, "BIST_RESULT after a write of START low");
  endtask

  // The second test starts after traffic, and its start clears the first one's result. With a faulty cell the
  // traffic is random and unchecked, since the faulty SRAM corrupts its lanes.
  task automatic test_bist();
    source = SRC_RANDOM;
    monitor_mode = MON_ANY;
    reg_write(CTRL_ADDRESS, 32'h1, OKAY, "enable before BIST");
    reg_poll(STATUS_ADDRESS, ENABLED_BIT, ENABLED_BIT, "STATUS.ENABLED before BIST");
    reg_write(BIST_ADDRESS, 32'h0, OKAY, "BIST.START low while enabled");
    reg_write(BIST_ADDRESS, 32'h1, ERROR, "BIST.START while enabled");
    reg_hold(STATUS_ADDRESS, ENABLED_BIT | BIST_BUSY_BIT, ENABLED_BIT, 4, "STATUS after BIST writes while enabled");
    reg_write(CTRL_ADDRESS, 32'h0, OKAY, "disable for BIST");
    quiet_from = cycle + 2;
    reg_poll(STATUS_ADDRESS, ENABLED_BIT | BIST_BUSY_BIT, '0, "STATUS after the disable");
    reg_expect(BIST_RESULT_ADDRESS, ALL_BITS, '0, "BIST_RESULT before BIST");
    monitor_mode = MON_NONE;
    run_bist();
    if (memory_fault) begin
      source = SRC_RANDOM;
      monitor_mode = MON_ANY;
      quiet_from = NEVER;
      reg_write(CTRL_ADDRESS, 32'h1, OKAY, "enable for traffic between the tests");
      wait_sym(1000);
      reg_write(CTRL_ADDRESS, 32'h0, OKAY, "disable after traffic between the tests");
      quiet_from = cycle + 2;
      reg_poll(STATUS_ADDRESS, ENABLED_BIT, '0, "STATUS.ENABLED after traffic between the tests");
      monitor_mode = MON_NONE;
    end else begin
      run_case("identity", 1'b1, 1'b0);
    end
    reg_expect(BIST_RESULT_ADDRESS, BIST_FIELDS, bist_expected, "BIST_RESULT kept after traffic");
    source = SRC_RANDOM;
    run_bist();
    if (!memory_fault) test_bist_lockstep();
  endtask

  // Every slice's test takes 5,422 cycles from the same start, so no read of BIST_RESULT may show some slices done
  // and others not. The free-running status crossing takes a snapshot about every 17 clk_sym cycles, so each trial
  // moves the start by two more clk_fab cycles against it, and every copy is read while the tests end. With the
  // sign-off's seed, the second trial's snapshot falls in the cycle before the done bits are taken (probe run).
  localparam int LOCKSTEP_TRIALS = 6;

  task automatic test_bist_lockstep();
    logic [31:0] value;
    longint started;
    int copies;
    copies = 0;
    for (int trial = 0; trial < LOCKSTEP_TRIALS; trial++) begin
      wait_fab(2 * trial);
      reg_write(BIST_ADDRESS, 32'h1, OKAY, "BIST.START for a lockstep trial");
      started = cycle;
      wait_sym_cycle(started + BIST_CYCLES - 40);
      do begin
        reg_read(BIST_RESULT_ADDRESS, value, "BIST_RESULT as the tests end");
        copies++;
        if (value[7:0] != 8'h00 && value[7:0] != 8'hFF)
          fail($sformatf("BIST_RESULT reads done bits %b, but every slice's test ends in the same cycle", value[7:0]));
      end while (value[7:0] != 8'hFF && cycle < started + BIST_CYCLES + 150);
      if (value[7:0] != 8'hFF) fail("BIST_RESULT done bits not all set 150 cycles after the test's length");
      if (value != bist_expected) fail($sformatf("BIST_RESULT reads %s after a lockstep trial", hex32(value)));
    end
    $display("bist: %0d trials, %0d reads of BIST_RESULT as the tests ended, no partial done bits", LOCKSTEP_TRIALS,
             copies);
  endtask

  // SYMBOL RESET RUN

  // The fabric side learns of rst_sym_n through its synchronizers, within two clk_fab edges of a clk_sym edge, and
  // keeps it until after the symbol side leaves reset. So a transfer taken 5.5 to 7.5 ns into a reset of minimum
  // length must see it.
  task automatic sym_reset_with_access(input int kind);
    int response;
    int waits;
    logic [31:0] value;
    real rise;
    fork
      sym_reset_pulse();
      begin
        wait (!rst_sym_n);
        rise = next_fab_rise();
        while (rise < sym_reset_time + 5.5) rise = rise + FAB_PERIOD;
        #(rise - 1.0 - now_ns());
        case (kind)
          0: begin
            ahb_transfer(1'b1, GAIN_ADDRESS, 32'h0000_4321, WORD, 1'b1, response, value, waits);
            if (response != ERROR) fail($sformatf("write to GAIN during rst_sym_n answered %s", response_name(response)));
          end
          1: begin
            ahb_transfer(1'b0, CTRL_ADDRESS, '0, WORD, 1'b1, response, value, waits);
            if (response != ERROR) fail($sformatf("read of CTRL during rst_sym_n answered %s", response_name(response)));
          end
          default: begin
            ahb_transfer(1'b0, ID_ADDRESS, '0, WORD, 1'b1, response, value, waits);
            if (response != OKAY || value != ID_VALUE)
              fail($sformatf("read of ID during rst_sym_n answered %s with %s", response_name(response), hex32(value)));
          end
        endcase
        bus_idle();
      end
    join
    monitor_mode = MON_NONE;
  endtask

  // An access in the first clk_fab cycle after the reset may be refused, but never answered apart from its effect.
  task automatic sym_reset_then_enable();
    int response;
    int waits;
    logic [31:0] value;
    source = SRC_QUIET;
    wait_sym(LATENCY);
    sym_reset_pulse();
    ahb_transfer(1'b1, CTRL_ADDRESS, 32'h1, WORD, 1'b1, response, value, waits);
    bus_idle();
    $display("reset_sym: enable in the first clk_fab cycle after the reset answered %s", response_name(response));
    if (response == OKAY) begin
      reg_expect(CTRL_ADDRESS, ALL_BITS, 32'h1, "CTRL after an enable answered OKAY");
      reg_poll(STATUS_ADDRESS, ENABLED_BIT, ENABLED_BIT, "STATUS.ENABLED after an enable answered OKAY");
      reg_write(CTRL_ADDRESS, 32'h0, OKAY, "disable");
      reg_poll(STATUS_ADDRESS, ENABLED_BIT, '0, "STATUS.ENABLED after the disable");
    end else if (response == ERROR) begin
      reg_expect(CTRL_ADDRESS, ALL_BITS, '0, "CTRL after an enable answered ERROR");
      reg_hold(STATUS_ADDRESS, ENABLED_BIT, '0, 20, "STATUS.ENABLED after an enable answered ERROR");
    end else begin
      fail("enable after rst_sym_n abandoned");
    end
    reg_write(RESET_CAUSE_ADDRESS, 32'h1, OKAY, "RESET_CAUSE clear");
  endtask

  task automatic test_reset_sym();
    real span;
    real offset;
    int response;
    int iteration;
    int outcomes [3];
    logic [11:0] address;
    logic [31:0] data;
    reg_write(RESET_CAUSE_ADDRESS, 32'h3, OKAY, "RESET_CAUSE clear after power-on");

    // alone, in mid-traffic, with an access during it
    for (int kind = 0; kind < 3; kind++) begin
      random_start(150, 600);
      sym_reset_with_access(kind);
      check_cleared(32'h1, 1'b1, 1'b1, "after rst_sym_n in mid-traffic");
      wait_sym(LATENCY + 20);
    end
    sym_reset_then_enable();

    // sweep across the handshakes of a symbol write and of the status copy
    measure_write(span);
    outcomes = '{0, 0, 0};
    iteration = 0;
    for (offset = -1.0; offset <= span + 4.0; offset += 0.3) begin
      if (iteration % 2 == 1) begin
        random_start(64, 96);
        address = PILOT_X1_ADDRESS;
        data = $urandom();
      end else begin
        source = SRC_RANDOM;
        address = iteration % 4 == 0 ? CTRL_ADDRESS : BIST_ADDRESS;
        data = 32'h1;
      end
      write_under_reset(address, data, offset + jitter(), 1'b0, response);
      outcomes[response]++;
      monitor_mode = MON_NONE;
      watch_status_after_reset($sformatf("after rst_sym_n %0.2f ns into a write", offset));
      check_cleared(32'h1, 1'b1, 1'b1, $sformatf("after rst_sym_n %0.2f ns into a write of 0x%03h answered %s", offset,
                                           address, response_name(response)));
      wait_sym_cycle(quiet_from + LATENCY + 20);
      reg_expect(address, ALL_BITS, '0, "swept register after the reset");
      reg_expect(STATUS_ADDRESS, ALL_BITS, '0, "STATUS after the sweep step");
      iteration++;
    end
    $display("reset_sym: %0d resets across the write, answered OKAY %0d, ERROR %0d", iteration, outcomes[OKAY],
             outcomes[ERROR]);
    if (outcomes[ABORTED] != 0) fail("a write was abandoned without rst_fab_n");
    test_refused_under_reset(span);
    run_case("lanes", 1'b0, 1'b0);
  endtask

  // A write that the symbol side refuses is never applied, so a symbol reset in its wait states must end it with
  // ERROR, and after the reset the datapath stays disabled and no memory test runs. The two kinds of refused write
  // take turns while the reset steps by 0.125 ns, so each kind sees eight phases of every clk_fab cycle, from one
  // cycle ahead of the address phase to one after the write would complete.
  task automatic test_refused_under_reset(input real span);
    string names [2] = '{"BIST.START while enabled", "CTRL.ENABLE while the memory test runs"};
    logic [11:0] address;
    real offset;
    int kind;
    int response;
    int trials;
    trials = 0;
    for (offset = -FAB_PERIOD; offset <= span + FAB_PERIOD; offset += 0.125) begin
      kind = trials % 2;
      source = SRC_RANDOM;
      quiet_from = NEVER;
      if (kind == 0) begin
        monitor_mode = MON_ANY;
        reg_write(CTRL_ADDRESS, 32'h1, OKAY, "enable ahead of a refused write");
        address = BIST_ADDRESS;
      end else begin
        monitor_mode = MON_NONE;
        reg_write(BIST_ADDRESS, 32'h1, OKAY, "BIST.START ahead of a refused write");
        address = CTRL_ADDRESS;
      end
      write_under_reset(address, 32'h1, offset + jitter(), 1'b0, response);
      if (response != ERROR)
        fail($sformatf("%s answered %s with rst_sym_n falling %0.2f ns into it", names[kind], response_name(response),
                       offset));
      monitor_mode = MON_NONE;
      check_cleared(32'h1, 1'b1, 1'b1, $sformatf("after rst_sym_n %0.2f ns into a refused write of %s", offset,
                                           names[kind]));
      wait_sym_cycle(quiet_from + LATENCY + 20);
      trials++;
    end
    $display("reset_sym: %0d refused writes cut by rst_sym_n, all answered ERROR", trials);
  endtask

  // FABRIC RESET RUN

  task automatic fab_reset_with_write(input logic [11:0] address, input logic [31:0] data);
    int response;
    int waits;
    logic [31:0] unused;
    fab_reset_pulse();
    ahb_transfer(1'b1, address, data, WORD, 1'b1, response, unused, waits);
    bus_idle();
    if (response != OKAY)
      fail($sformatf("write of 0x%03h in the first clk_fab cycle after rst_fab_n answered %s", address,
                     response_name(response)));
  endtask

  task automatic test_reset_fab();
    real span;
    real offset;
    int response;
    int first_response;
    int waits;
    int iteration;
    int outcomes [3];
    logic [31:0] gain;
    logic [31:0] unused;
    reg_write(RESET_CAUSE_ADDRESS, 32'h3, OKAY, "RESET_CAUSE clear after power-on");

    // alone, in mid-traffic, with a write right after it
    random_start(200, 600);
    #($urandom_range(0, 1999) / 1000.0);
    fab_reset_with_write(GAIN_ADDRESS, 32'h0000_7A5B);
    monitor_mode = MON_NONE;
    reg_expect(GAIN_ADDRESS, GAIN_FIELD, 32'h0000_7A5B, "GAIN written in the first cycle after rst_fab_n");
    check_cleared(32'h2, 1'b0, 1'b0, "after rst_fab_n in mid-traffic");
    wait_sym_cycle(quiet_from + LATENCY + 20);

    // sweep across the handshakes of a symbol write, with the status copy busy on every other step
    measure_write(span);
    outcomes = '{0, 0, 0};
    iteration = 0;
    for (offset = -1.0; offset <= span + 4.0; offset += 0.3) begin
      if (iteration % 2 == 1) random_start(40, 80);
      else source = SRC_RANDOM;
      gain = $urandom() & GAIN_FIELD;
      fork
        write_under_reset(CTRL_ADDRESS, 32'h1, offset + jitter(), 1'b1, response);
        begin
          wait (!rst_fab_n);
          wait (rst_fab_n);
          ahb_transfer(1'b1, GAIN_ADDRESS, gain, WORD, 1'b1, first_response, unused, waits);
          if (first_response != OKAY)
            fail($sformatf("write in the first clk_fab cycle after rst_fab_n answered %s", response_name(first_response)));
        end
      join
      outcomes[response]++;
      monitor_mode = MON_NONE;
      reg_expect(GAIN_ADDRESS, GAIN_FIELD, gain, "GAIN written in the first cycle after rst_fab_n");
      check_cleared(32'h2, 1'b0, 1'b0, $sformatf("after rst_fab_n %0.2f ns into a write answered %s", offset,
                                           response_name(response)));
      wait_sym_cycle(quiet_from + LATENCY + 20);
      reg_expect(STATUS_ADDRESS, ENABLED_BIT, '0, "STATUS.ENABLED after the sweep step");
      iteration++;
    end
    $display("reset_fab: %0d resets across the write, answered OKAY %0d, ERROR %0d, abandoned %0d", iteration,
             outcomes[OKAY], outcomes[ERROR], outcomes[ABORTED]);

    // an enable in the first cycle after the reset reaches the symbol side
    source = SRC_QUIET;
    wait_sym(LATENCY);
    fab_reset_with_write(CTRL_ADDRESS, 32'h1);
    monitor_mode = MON_NONE;
    reg_expect(CTRL_ADDRESS, ALL_BITS, 32'h1, "CTRL written in the first cycle after rst_fab_n");
    reg_poll(STATUS_ADDRESS, ENABLED_BIT, ENABLED_BIT, "STATUS.ENABLED after an enable right after rst_fab_n");
    reg_hold(STATUS_ADDRESS, ENABLED_BIT, ENABLED_BIT, 10, "STATUS.ENABLED after an enable right after rst_fab_n");

    // and so does a gain, which the case then depends on
    load_case("gaps");
    fab_reset_with_write(GAIN_ADDRESS, case_config[2] & GAIN_FIELD);
    reg_expect(RESET_CAUSE_ADDRESS, ALL_BITS, 32'h2, "RESET_CAUSE after rst_fab_n");
    reg_write(RESET_CAUSE_ADDRESS, 32'h2, OKAY, "RESET_CAUSE clear");
    reg_hold(STATUS_ADDRESS, ENABLED_BIT, '0, 10, "STATUS.ENABLED after rst_fab_n");
    program_case(1'b1);
    clear_status();
    enable_datapath("enable for gaps");
    start_case(1'b0, 1'b0);
    finish_case();
  endtask

  // BOTH RESETS RUN

  task automatic test_reset_both();
    real offsets [10] = '{-9.7, -6.1, -3.3, -1.2, -0.4, 0.0, 0.45, 1.3, 3.9, 7.6};
    int response;
    int waits;
    logic [31:0] value;
    logic [31:0] gain;
    reg_expect(RESET_CAUSE_ADDRESS, ALL_BITS, 32'h3, "RESET_CAUSE after the shortest power-on resets");
    check_cleared(32'h3, 1'b1, 1'b1, "after the shortest power-on resets");
    foreach (offsets[i]) begin
      case (i % 3)
        0: random_start(150, 500);
        1: begin
          source = SRC_RANDOM;
          monitor_mode = MON_NONE;
          reg_write(BIST_ADDRESS, 32'h1, OKAY, "BIST.START before the resets");
          wait_sym($urandom_range(20, 600));
        end
        default: begin
          random_start(100, 200);
          fork
            reg_write(GAIN_ADDRESS, 32'h0000_0BAD, EITHER, "write cut by the resets");
          join_none
          #($urandom_range(0, 12000) / 1000.0);
        end
      endcase
      fork
        begin
          if (offsets[i] < 0.0) #(-offsets[i]);
          sym_reset_pulse();
        end
        begin
          if (offsets[i] > 0.0) #(offsets[i]);
          fab_reset_pulse();
        end
      join
      gain = $urandom() & GAIN_FIELD;
      ahb_transfer(1'b1, GAIN_ADDRESS, gain, WORD, 1'b1, response, value, waits);
      monitor_mode = MON_NONE;
      if (response == ABORTED) fail("write after both resets abandoned");
      wait_fab(12);
      reg_expect(GAIN_ADDRESS, GAIN_FIELD, response == OKAY ? gain : '0,
                 $sformatf("GAIN after a write answered %s right after both resets", response_name(response)));
      check_cleared(32'h3, 1'b1, 1'b0, $sformatf("after both resets %0.2f ns apart", offsets[i]));
      wait_sym_cycle(quiet_from + LATENCY + 20);
    end
    run_case("track", 1'b0, 1'b0);
  endtask

  // WORKLOAD RUN

  task automatic test_workload();
    real start_ns;
    real end_ns;
    int window;
    prepare_case("workload");
    start_ns = now_ns();
    start_case(1'b0, 1'b0);
    wait (case_done);
    end_ns = now_ns();
    finish_case();
    window = int'(last_out_cycle - first_out_cycle + 1);
    $display("FIGURE symbols_per_cycle %0.3f", real'(LANES) * out_count / window);
    $display("FIGURE latency_cycles %0d", first_strobe_out_cycle - first_strobe_cycle);
    $display("FIGURE workload_start_ns %0.3f", start_ns);
    $display("FIGURE workload_end_ns %0.3f", end_ns);
    if (first_strobe_out_cycle - first_strobe_cycle > LATENCY_LIMIT) fail("latency over the limit");
  endtask

  // MAIN

  function automatic int unsigned name_hash(input string name);
    int unsigned hash;
    hash = 17;
    for (int index = 0; index < name.len(); index++) hash = hash * 31 + name[index];
    return hash;
  endfunction

  initial begin : watchdog
    real limit;
    limit = 200000.0;
    #(limit);
    fail($sformatf("watchdog after %0.0f ns", limit));
  end

  initial begin : main
    string fault_kind;
    string fault_sram;
    int fault_slice;
    for (int index = 0; index < HISTORY; index++) begin
      history_valid[index] = 1'b0;
      history_accepted[index] = 1'b0;
      history_row[index] = -1;
      history_discard[index] = 0;
      history_block[index] = -1;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", sym_period)) sym_period = 0.909;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("fault=%s", fault_kind)) begin
      memory_fault = 1'b1;
      if (!$value$plusargs("fault_slice=%d", fault_slice) || !$value$plusargs("fault_sram=%s", fault_sram) ||
          fault_slice < 0 || fault_slice > 7 || (fault_sram != "X" && fault_sram != "Y"))
        fail("a memory fault needs +fault_slice=0 to 7 and +fault_sram=X or Y");
      bist_expected[8 + 2 * fault_slice + (fault_sram == "Y" ? 1 : 0)] = 1'b1;
      $display("test %s: %s fault in the %s SRAM of slice %0d, BIST_RESULT must read %s", test_name, fault_kind,
               fault_sram, fault_slice, hex32(bist_expected));
    end
    seed = seed + name_hash(test_name);
    void'($urandom(seed));
    fab_phase_ps = 100 + int'(seed % 1800);
    $display("test %s: clk_sym %0.3f ns, clk_fab 2.000 ns starting at %0.3f ns", test_name, sym_period,
             fab_phase_ps / 1000.0);
    fork
      run_sym_clock();
      run_fab_clock();
    join_none
    power_on_reset(test_name == "reset_both");

    if (test_name == "workload") test_workload();
    else if (test_name == "track") test_track();
    else if (test_name == "lanes") begin
      run_case("lanes", 1'b0, 1'b1);
      if (!lane_figures_seen || lanes_rows_checked != out_expected) fail("the lane checks did not see every output row");
      run_case("gaps", 1'b0, 1'b0);
    end
    else if (test_name == "identity") test_identity();
    else if (test_name == "framing") test_framing();
    else if (test_name == "gaps") run_case("gaps", 1'b0, 1'b0);
    else if (test_name == "enable") test_enable();
    else if (test_name == "idle") test_idle();
    else if (test_name == "bist") test_bist();
    else if (test_name == "reset_sym") test_reset_sym();
    else if (test_name == "reset_fab") test_reset_fab();
    else if (test_name == "reset_both") test_reset_both();
    else fail({"unknown test ", test_name});

    $display("FIGURE cycles %0d", cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
