// Behavioural model of the kit's 128x64 register file, with the pins of its abstract.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // FAULT INJECTION
  // The memory test bench makes one cell of one register file faulty by plusargs (tb/bist_tb.sv).
  // Each instance finds its slice and SRAM in its own path, which the RTL and the final netlists
  // both spell with gen_slice[S] and u_sram_x or u_sram_y. Without +fault the model is the plain one.
  // Plusargs: +fault=stuck0|stuck1|flip|force0|force1, +fault_slice, +fault_sram=X|Y, +fault_word and
  // +fault_bit, and for a coupling fault +fault_victim_word, +fault_victim_bit and +fault_edge=rise|fall.
  localparam int NO_FAULT = 0;
  localparam int STUCK = 1;
  localparam int COUPLING = 2;

  int         fault_kind = NO_FAULT;
  logic [6:0] fault_word;
  logic [5:0] fault_bit;
  logic       stuck_value;
  logic [6:0] victim_word;
  logic [5:0] victim_bit;
  logic       victim_flips;
  logic       victim_value;
  logic       trigger_rise;
  logic       trigger_fall;

  function automatic int find(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) return index;
    end
    return -1;
  endfunction

  initial begin : fault_setup
    string path;
    string index_text;
    string kind;
    string sram;
    string wanted_sram;
    string edge_name;
    int    slice;
    int    wanted_slice;
    int    value;
    int    at;

    path = $sformatf("%m");
    at = find(path, "gen_slice[");
    slice = -1;
    if (at >= 0) begin
      index_text = path.substr(at + 10, path.len() - 1);
      slice = index_text.atoi();
    end
    sram = find(path, "u_sram_x") >= 0 ? "X" : (find(path, "u_sram_y") >= 0 ? "Y" : "");

    if ($value$plusargs("fault=%s", kind)) begin
      wanted_slice = -1;
      void'($value$plusargs("fault_slice=%d", wanted_slice));
      if (!$value$plusargs("fault_sram=%s", wanted_sram)) wanted_sram = "";
      if (slice == wanted_slice && sram != "" && wanted_sram == sram) begin
        value = 0;
        void'($value$plusargs("fault_word=%d", value));
        fault_word = 7'(value);
        value = 0;
        void'($value$plusargs("fault_bit=%d", value));
        fault_bit = 6'(value);
        value = 0;
        void'($value$plusargs("fault_victim_word=%d", value));
        victim_word = 7'(value);
        value = 0;
        void'($value$plusargs("fault_victim_bit=%d", value));
        victim_bit = 6'(value);
        if (!$value$plusargs("fault_edge=%s", edge_name)) edge_name = "both";
        if (edge_name != "rise" && edge_name != "fall" && edge_name != "both") begin
          $fatal(1, "unknown fault edge '%s'", edge_name);
        end
        trigger_rise = edge_name != "fall";
        trigger_fall = edge_name != "rise";

        if (kind == "stuck0" || kind == "stuck1") begin
          fault_kind = STUCK;
          stuck_value = kind == "stuck1";
          $display("FAULT %s at word %0d bit %0d of the %s SRAM in slice %0d (%s)", kind, fault_word, fault_bit,
                   sram, slice, path);
        end else if (kind == "flip" || kind == "force0" || kind == "force1") begin
          fault_kind = COUPLING;
          victim_flips = kind == "flip";
          victim_value = kind == "force1";
          if (edge_name == "rise") edge_name = "rises";
          else if (edge_name == "fall") edge_name = "falls";
          else edge_name = "changes";
          $display("FAULT %s of word %0d bit %0d when word %0d bit %0d %s, %s SRAM in slice %0d (%s)", kind,
                   victim_word, victim_bit, fault_word, fault_bit, edge_name, sram, slice, path);
        end else begin
          $fatal(1, "unknown fault kind '%s'", kind);
        end
      end
    end
  end

  // Stuck-at faults act on both ports, so a cell that was never written still reads its stuck value.
  function automatic logic [63:0] with_stuck(input logic [6:0] address, input logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (fault_kind == STUCK && address == fault_word) result[fault_bit] = stuck_value;
    return result;
  endfunction

  function automatic logic coupling_fires(input logic [6:0] address, input logic [63:0] old_word,
                                          input logic [63:0] new_word);
    if (fault_kind != COUPLING || address != fault_word) return 1'b0;
    return (trigger_rise && old_word[fault_bit] === 1'b0 && new_word[fault_bit] === 1'b1)
        || (trigger_fall && old_word[fault_bit] === 1'b1 && new_word[fault_bit] === 1'b0);
  endfunction

  function automatic logic coupled(input logic victim);
    return victim_flips ? ~victim : victim_value;
  endfunction

  // READ PORT
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= with_stuck(raddr_in, memory[raddr_in]);
    end
  end

  // WRITE PORT
  // A coupling victim in the written word takes its fault after the write.
  always_ff @(posedge wclk) begin
    logic [63:0] written;
    if (wen_in) begin
      written = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (coupling_fires(waddr_in, memory[waddr_in], written)) begin
        if (victim_word == waddr_in) begin
          written[victim_bit] = coupled(written[victim_bit]);
        end else begin
          memory[victim_word][victim_bit] <= coupled(memory[victim_word][victim_bit]);
        end
      end
      memory[waddr_in] <= with_stuck(waddr_in, written);
    end
  end

endmodule
