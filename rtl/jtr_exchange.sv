// Exchange and alignment registers that line up a row with its neighbours' edge symbols.
module jtr_exchange (
  input  logic         clk,
  input  logic         last_slice,
  input  logic [127:0] read_row,
  input  logic [63:0]  left_in,
  input  logic [31:0]  right_in,
  output logic [191:0] exchange_window,  // exchange stage, left lanes 2 and 3, own lanes 0 to 3
  output logic [191:0] window            // alignment stage, left lane 3, own lanes 0 to 3, right lane 0
);

  logic [127:0] own_exchange;
  logic [63:0]  left_exchange;
  logic [31:0]  right_exchange;
  logic [127:0] own_aligned;
  logic [31:0]  left_aligned;
  logic [31:0]  right_symbol;

  // EXCHANGE REGISTER
  always_ff @(posedge clk) begin
    own_exchange <= read_row;
    left_exchange <= left_in;
    right_exchange <= right_in;
  end

  // ALIGNMENT REGISTER
  // Left lane 2 has no alignment register. It is only x[n-2] of lane 0, which the Farrow array
  // consumes in the exchange stage.
  always_ff @(posedge clk) begin
    own_aligned <= own_exchange;
    left_aligned <= left_exchange[63:32];
  end

  // Slice 7 needs lane 0 of the next row, which slice 0 reads one cycle later. It takes that symbol
  // a register early, straight from the port. The select sits ahead of the alignment register
  // because after it the wide fanout of last_slice lay on lane 3's C3 path.
  always_ff @(posedge clk) begin
    right_symbol <= last_slice ? right_in : right_exchange;
  end

  assign exchange_window = {own_exchange, left_exchange};
  assign window = {right_symbol, own_aligned, left_aligned};

endmodule
