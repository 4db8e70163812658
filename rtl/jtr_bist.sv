// March C- test of both payload SRAMs, run side by side on one address sequence.
module jtr_bist (
  input  logic        clk,
  input  logic        clk_gated,
  input  logic        reset_active,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic [1:0]  fail,           // [0] X SRAM, [1] Y SRAM
  output logic        read_enable,
  output logic [6:0]  read_address,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  input  logic [63:0] read_word_x,    // read register
  input  logic [63:0] read_word_y
);

  localparam logic [2:0] LAST_BACKGROUND = 3'd6;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [7:0] LAST_STEP = 8'd128;

  // A read reaches the read register three cycles after it is issued.
  localparam int CHECK_STAGES = 3;
  localparam int LAST_CHECK = CHECK_STAGES - 1;
  localparam logic [1:0] LAST_DRAIN = 2'(CHECK_STAGES - 2);

  // Data backgrounds are solid and then stripes of 1, 2, 4, 8, 16 and 32 bits, each run true and inverted.
  // Every pair of bits in a word is then seen both equal and different, which exposes coupling inside a word.
  function automatic logic [63:0] background_word(input logic [2:0] index);
    case (index)
      3'd1:    return 64'hAAAA_AAAA_AAAA_AAAA;
      3'd2:    return 64'hCCCC_CCCC_CCCC_CCCC;
      3'd3:    return 64'hF0F0_F0F0_F0F0_F0F0;
      3'd4:    return 64'hFF00_FF00_FF00_FF00;
      3'd5:    return 64'hFFFF_0000_FFFF_0000;
      3'd6:    return 64'hFFFF_FFFF_0000_0000;
      default: return 64'h0000_0000_0000_0000;
    endcase
  endfunction

  // SEQUENCER
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0.
  // Step i reads address i and writes address i - 1. A cell is written in the cycle after its read,
  // and the two ports never address the same word.
  logic [2:0] background;
  logic [2:0] element;
  logic [7:0] step;
  logic       draining;
  logic [1:0] drain_count;
  logic [6:0] previous_address;
  logic       finish;
  logic       last_step;
  logic       descending;
  logic       element_reads;
  logic       element_writes;
  logic       read_polarity;
  logic       write_polarity;

  assign last_step = step == LAST_STEP;
  assign finish = draining && drain_count == LAST_DRAIN;
  assign descending = element >= 3'd3;
  assign element_reads = element != 3'd0;
  assign element_writes = element != LAST_ELEMENT;
  assign read_polarity = element == 3'd2 || element == 3'd4;
  assign write_polarity = element == 3'd1 || element == 3'd3;

  always_ff @(posedge clk_gated) begin
    if (reset_active || finish) begin
      background <= 3'd0;
      element <= 3'd0;
      step <= 8'd0;
      draining <= 1'b0;
      drain_count <= 2'd0;
      previous_address <= 7'd0;
    end else if (busy) begin
      previous_address <= read_address;
      if (draining) begin
        drain_count <= drain_count + 2'd1;
      end else if (!last_step) begin
        step <= step + 8'd1;
      end else begin
        step <= 8'd0;
        if (element != LAST_ELEMENT) begin
          element <= element + 3'd1;
        end else if (background != LAST_BACKGROUND) begin
          element <= 3'd0;
          background <= background + 3'd1;
        end else begin
          draining <= 1'b1;
        end
      end
    end
  end

  // SRAM COMMANDS
  assign read_enable = busy && !draining && element_reads && !last_step;
  assign read_address = descending ? ~step[6:0] : step[6:0];
  assign write_enable = busy && !draining && element_writes && step != 8'd0;
  assign write_address = previous_address;
  assign write_data = background_word(background) ^ {64{write_polarity}};

  // CHECK PIPELINE
  logic [CHECK_STAGES-1:0] check_valid;
  logic [2:0]              check_background [CHECK_STAGES];
  logic [CHECK_STAGES-1:0] check_polarity;
  logic [63:0]             expected;
  logic [1:0]              mismatch;

  always_ff @(posedge clk_gated) begin
    if (reset_active) begin
      check_valid <= '0;
    end else begin
      check_valid <= {check_valid[CHECK_STAGES-2:0], read_enable};
    end
  end

  always_ff @(posedge clk_gated) begin
    check_background[0] <= background;
    check_polarity[0] <= read_polarity;
    for (int stage = 1; stage < CHECK_STAGES; stage++) begin
      check_background[stage] <= check_background[stage-1];
      check_polarity[stage] <= check_polarity[stage-1];
    end
  end

  assign expected = background_word(check_background[LAST_CHECK]) ^ {64{check_polarity[LAST_CHECK]}};
  assign mismatch[0] = check_valid[LAST_CHECK] && read_word_x != expected;
  assign mismatch[1] = check_valid[LAST_CHECK] && read_word_y != expected;

  // STATUS
  // Busy, done and fail run on the root clock, because busy opens the slice clock gate and a start
  // arrives while the gate is closed.
  always_ff @(posedge clk) begin
    if (reset_active) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 2'b00;
    end else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= 2'b00;
    end else if (busy) begin
      fail <= fail | mismatch;
      if (finish) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
