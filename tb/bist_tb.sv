// Memory test of every slice through the register port, from reset to BIST_RESULT.
`timescale 1ns/1ps

module bist_tb;

  // SPECIFICATION FIGURES
  localparam real SYM_PERIOD = 0.909;
  localparam real FAB_PERIOD = 2.0;
  localparam int SLICES = 8;
  localparam int BIST_CYCLES = 5422;
  localparam int STATUS_DELAY_CYCLES = 40;
  localparam int RESET_CYCLES = 16;        // clk_fab cycles, beyond both resets' minimum lengths

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] BIST_ADDRESS = 12'h00C;
  localparam logic [11:0] STATUS_ADDRESS = 12'h020;
  localparam logic [11:0] BIST_RESULT_ADDRESS = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4A54_5201;
  localparam logic [31:0] BIST_BUSY_BIT = 32'h0000_0200;
  localparam logic [31:0] DONE_ALL = 32'h0000_00FF;

  // DUT PORTS
  logic          clk_sym = 1'b0;
  logic          clk_fab = 1'b0;
  logic          rst_sym_n = 1'b0;
  logic          rst_fab_n = 1'b0;
  logic [1023:0] sym_out_data;
  logic          sym_out_valid;
  logic          sym_out_strobe;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [31:0]   ahb_hwdata = '0;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [7:0]    scan_out;

  // The block is the only slave on this bus, so the bus ready is its own ready.
  jtr_top dut (
    .clk_sym        (clk_sym),
    .rst_sym_n      (rst_sym_n),
    .sym_in_data    ('0),
    .sym_in_valid   (1'b0),
    .sym_in_strobe  (1'b0),
    .sym_out_data   (sym_out_data),
    .sym_out_valid  (sym_out_valid),
    .sym_out_strobe (sym_out_strobe),
    .clk_fab        (clk_fab),
    .rst_fab_n      (rst_fab_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (3'b010),
    .ahb_hburst     (3'b000),
    .ahb_hprot      (4'b0011),
    .ahb_hmastlock  (1'b0),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  // CLOCKS
  // The fabric clock starts 0.3 ns late, so that its edges do not fall on symbol clock edges.
  longint sym_cycles = 0;

  initial begin
    forever begin
      #(SYM_PERIOD / 2.0) clk_sym = 1'b1;
      #(SYM_PERIOD / 2.0) clk_sym = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever begin
      #(FAB_PERIOD / 2.0) clk_fab = 1'b1;
      #(FAB_PERIOD / 2.0) clk_fab = 1'b0;
    end
  end

  always @(posedge clk_sym) sym_cycles <= sym_cycles + 1;

  // REPORTING
  // The calling process may run on after $finish, so only the first verdict counts.
  bit finished = 1'b0;

  task automatic finish(input bit passed, input string reason);
    real now;
    if (finished) return;
    finished = 1'b1;
    now = $realtime;
    $display("simulated %0.3f us", now / 1000.0);
    if (passed) $display("BENCH PASS");
    else $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  initial begin
    #(50_000.0);
    finish(1'b0, "watchdog: no result after 50 us");
  end

  // AHB MASTER
  // Inputs change on the falling edge of clk_fab and outputs are read 100 ps ahead of the rising edge.
  task automatic before_rise();
    @(negedge clk_fab);
    #(FAB_PERIOD / 2.0 - 0.1);
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
    int waits;
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    #(FAB_PERIOD / 2.0 - 0.1);
    while (!ahb_hreadyout) before_rise();

    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? data : '0;
    #(FAB_PERIOD / 2.0 - 0.1);
    waits = 0;
    while (!ahb_hreadyout) begin
      waits++;
      if (waits > 400) finish(1'b0, $sformatf("no response after 400 wait states at 0x%03h", address));
      before_rise();
    end
    if ($isunknown(ahb_hresp) || $isunknown(ahb_hrdata)) begin
      finish(1'b0, $sformatf("unknown response or data at 0x%03h", address));
    end
    error = ahb_hresp;
    read_data = ahb_hrdata;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit error;
    transfer(1'b0, address, '0, value, error);
    if (error) finish(1'b0, $sformatf("read of 0x%03h answered ERROR", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit error;
    logic [31:0] unused;
    transfer(1'b1, address, data, unused, error);
    if (error) finish(1'b0, $sformatf("write of 0x%08h to 0x%03h answered ERROR", data, address));
  endtask

  // EXPECTED RESULT
  // Every slice must be done, and a fault plusarg (tb/fakeregfile_128x64.sv) sets the fail bit of its
  // own slice and SRAM alone. The bad case overrides this with +expected_result=HEX.
  function automatic logic [31:0] expected_result();
    logic [31:0] result;
    string       kind;
    string       sram;
    int          slice;
    result = DONE_ALL;
    if ($value$plusargs("fault=%s", kind)) begin
      slice = -1;
      sram = "";
      void'($value$plusargs("fault_slice=%d", slice));
      void'($value$plusargs("fault_sram=%s", sram));
      if (slice < 0 || slice >= SLICES || (sram != "X" && sram != "Y")) begin
        $display("BENCH FAIL +fault needs +fault_slice=0..%0d and +fault_sram=X or Y", SLICES - 1);
        $finish;
      end
      result[8 + 2 * slice + (sram == "Y")] = 1'b1;
    end
    void'($value$plusargs("expected_result=%h", result));
    return result;
  endfunction

  // TEST
  initial begin
    logic [31:0] value;
    logic [31:0] expected;
    longint      started;
    int          reads;

    expected = expected_result();

    repeat (RESET_CYCLES) @(posedge clk_fab);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    #0.4;
    rst_sym_n = 1'b1;
    repeat (8) @(posedge clk_fab);

    read_register(ID_ADDRESS, value);
    if (value !== ID_VALUE) finish(1'b0, $sformatf("ID reads 0x%08h", value));
    read_register(BIST_RESULT_ADDRESS, value);
    if (value !== '0) finish(1'b0, $sformatf("BIST_RESULT reads 0x%08h after reset", value));

    write_register(BIST_ADDRESS, 32'h1);
    started = sym_cycles;
    $display("BIST.START written at %0.3f us", $realtime / 1000.0);

    // The status copy may trail the symbol side by 40 clk_fab cycles.
    reads = 0;
    do begin
      read_register(STATUS_ADDRESS, value);
      reads++;
      if (reads > STATUS_DELAY_CYCLES) finish(1'b0, "STATUS.BIST_BUSY never rose");
    end while (!(value & BIST_BUSY_BIT));
    reads = 0;
    do begin
      repeat (4) @(posedge clk_fab);
      read_register(STATUS_ADDRESS, value);
      reads++;
      if (reads > 2 * BIST_CYCLES) finish(1'b0, "STATUS.BIST_BUSY still high");
    end while (value & BIST_BUSY_BIT);
    $display("FIGURE bist_cycles %0d", sym_cycles - started);

    reads = 0;
    do begin
      read_register(BIST_RESULT_ADDRESS, value);
      reads++;
      if (reads > STATUS_DELAY_CYCLES) finish(1'b0, $sformatf("BIST_RESULT done bits read 0x%02h", value[7:0]));
    end while (value[7:0] != DONE_ALL[7:0]);
    repeat (STATUS_DELAY_CYCLES) @(posedge clk_fab);
    read_register(BIST_RESULT_ADDRESS, value);

    $display("BIST_RESULT 0x%08h expected 0x%08h", value, expected);
    if (value !== expected) finish(1'b0, $sformatf("BIST_RESULT 0x%08h, expected 0x%08h", value, expected));
    finish(1'b1, "");
  end

endmodule
