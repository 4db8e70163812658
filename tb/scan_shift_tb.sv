// Scan shift through every chain of a slice or top netlist, against the traced chain lengths.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 10.0;  // shift clock, 100 MHz on both clock ports

  logic              clk_sym = 1'b0;
  logic              clk_fab = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // DEVICE
  // Functional inputs are left open and read as 0. Resets stay released, since in test mode they
  // come straight from their ports. Scan enable and test mode are tied high as constants, so the
  // simulator can drop the functional logic before it schedules the netlist.
`ifdef SCAN_TOP
  jtr_top dut (
    .clk_sym   (clk_sym),
    .clk_fab   (clk_fab),
    .rst_sym_n (1'b1),
    .rst_fab_n (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .scan_en   (1'b1),
    .test_mode (1'b1)
  );
`else
  jtr_slice dut (
    .clk_sym   (clk_sym),
    .rst_n     (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .scan_en   (1'b1),
    .test_mode (1'b1)
  );
`endif

  // CHAIN TABLE
  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  bit          traced [CHAINS];
  int unsigned margin = 64;
  int unsigned seed = 1;
  int unsigned cycles = 0;

  // PATTERNS
  // One xorshift generator per chain, so every chain gets its own pattern.
  int unsigned state [CHAINS];
  bit          sent [CHAINS][$];
  int unsigned compared [CHAINS];
  int unsigned mismatches [CHAINS];
  int          first_mismatch [CHAINS];

  function automatic bit next_bit(int chain);
    int unsigned value;
    value = state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state[chain] = value;
    return value[31];
  endfunction

  initial begin
    int unsigned value;
    int          expected;

    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      traced[chain] = $value$plusargs($sformatf("length%0d=%%d", chain), value) != 0;
      length[chain] = traced[chain] ? value : 0;
      invert[chain] = 1'b0;
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        invert[chain] = value[0];
      end
      state[chain] = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b) ^ (chain * 32'hc2b2_ae35);
      if (state[chain] == 0) begin
        state[chain] = 1;
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;

      // Every bit of the pattern must come out, so the run lasts two lengths plus the margin.
      if (traced[chain] && 2 * length[chain] + margin > cycles) begin
        cycles = 2 * length[chain] + margin;
      end
    end

    // SHIFT
    // Inputs change while both clocks are low, where the entry latches are open, and outputs
    // are read late in the high phase, one cycle after the edge that moved them.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = next_bit(chain);
        sent[chain].push_back(scan_in[chain]);
      end
      #(PERIOD / 2);
      clk_sym = 1'b1;
      clk_fab = 1'b1;
      #(PERIOD * 0.4);

      for (int chain = 0; chain < CHAINS; chain++) begin
        expected = cycle - int'(length[chain]) + 1;
        if (traced[chain] && length[chain] > 0 && expected >= 0 && expected < int'(length[chain] + margin)) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][expected] ^ invert[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end

      #(PERIOD * 0.1);
      clk_sym = 1'b0;
      clk_fab = 1'b0;
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d invert %0d compared %0d mismatches %0d first %0d",
               chain, length[chain], invert[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
    end
    $display("SCAN cycles %0d", cycles);
    $finish;
  end

endmodule
