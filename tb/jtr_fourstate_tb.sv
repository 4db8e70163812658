// Four-state check that no control output of the top is unknown after reset.
`timescale 1ns/1ps
module jtr_fourstate_tb;

  logic          clk_sym = 1'b0;
  logic          clk_fab = 1'b0;
  logic          rst_sym_n = 1'b0;
  logic          rst_fab_n = 1'b0;
  logic [1023:0] sym_in_data = '0;
  logic          sym_in_valid = 1'b0;
  logic          sym_in_strobe = 1'b0;
  logic [1023:0] sym_out_data;
  logic          sym_out_valid;
  logic          sym_out_strobe;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [7:0]    scan_out;
  int            unknown_count = 0;
  int            checked_cycles = 0;

  jtr_top dut (
    .clk_sym       (clk_sym),
    .rst_sym_n     (rst_sym_n),
    .sym_in_data   (sym_in_data),
    .sym_in_valid  (sym_in_valid),
    .sym_in_strobe (sym_in_strobe),
    .sym_out_data  (sym_out_data),
    .sym_out_valid (sym_out_valid),
    .sym_out_strobe(sym_out_strobe),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'h0),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  always #0.4545 clk_sym = ~clk_sym;
  always #1.0 clk_fab = ~clk_fab;

  // Every control output is sampled on its own clock once both resets have had time to act.
  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      if (unknown_count < 10) begin
        $display("UNKNOWN %s at %0t", name, $time);
      end
      unknown_count++;
    end
  endtask

  always @(posedge clk_sym) begin
    if (checked_cycles > 0) begin
      check("sym_out_valid", sym_out_valid);
      check("sym_out_strobe", sym_out_strobe);
    end
  end

  always @(posedge clk_fab) begin
    if (checked_cycles > 0) begin
      check("ahb_hreadyout", ahb_hreadyout);
      check("ahb_hresp", ahb_hresp);
    end
  end

  initial begin
    // Minimum reset lengths of the interface description, from an unknown start.
    repeat (8) @(posedge clk_sym);
    rst_sym_n = 1'b1;
    repeat (4) @(posedge clk_fab);
    rst_fab_n = 1'b1;
    repeat (10) @(posedge clk_sym);
    checked_cycles = 1;
    repeat (400) begin
      @(posedge clk_sym);
      sym_in_valid = 1'b1;
      checked_cycles++;
    end
    if (unknown_count == 0) begin
      $display("FOURSTATE PASS: %0d cycles checked", checked_cycles);
    end else begin
      $display("FOURSTATE FAIL: %0d unknown samples", unknown_count);
    end
    $finish;
  end

endmodule
