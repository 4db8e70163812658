// Symbol-side registers: configuration, status, counters and memory test control.
module jtr_regs_sym
  import jtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 config_clear,           // either reset
  // configuration crossing
  input  logic                 config_request,
  input  logic [3:0]           config_index,           // word address bits [5:2]
  input  logic [31:0]          config_data,
  output logic                 config_acknowledge,
  output logic                 config_refused,
  // status crossing
  input  logic                 status_request,
  output logic                 status_acknowledge,
  output logic [3:0]           status_sticky,
  output logic [2:0]           status_flags,           // FRAMED, BIST_BUSY, ENABLED
  output logic [47:0]          status_counts,          // invalid pilot, missing, restart
  output logic [23:0]          status_bist,            // fail per SRAM, done per slice
  // configuration
  output logic                 enable,
  output logic [GAIN_BITS-1:0] gain,
  output logic [127:0]         pilots,                 // PILOT_Y1, PILOT_Y0, PILOT_X1, PILOT_X0
  // framing
  input  logic                 framed,
  input  logic                 restart_event,
  input  logic                 missing_event,
  input  logic                 invalid_event,
  // slices
  input  logic [SLICES-1:0]    clamp,
  input  logic [SLICES-1:0]    bist_done,
  input  logic [2*SLICES-1:0]  bist_fail,
  output logic                 bist_start
);

  localparam int COUNT_BITS = 16;

  // SLICE PIN REGISTERS
  logic                clamp_any;
  logic [SLICES-1:0]   done_pin;
  logic [SLICES-1:0]   done_last;
  logic [2*SLICES-1:0] fail_pin;

  always_ff @(posedge clk) begin
    if (reset) begin
      clamp_any <= 1'b0;
      done_pin <= '0;
      done_last <= '0;
      fail_pin <= '0;
    end else begin
      clamp_any <= |clamp;
      done_pin <= bist_done;
      done_last <= done_pin;
      fail_pin <= bist_fail;
    end
  end

  // CONFIGURATION WRITES
  logic       serve;
  logic       refuse;
  logic       apply;
  logic       bist_busy;
  logic [3:0] index;

  jtr_cdc_responder u_config_responder (
    .clk         (clk),
    .clear       (reset),
    .hold        (config_clear),
    .request     (config_request),
    .serve       (serve),
    .acknowledge (config_acknowledge)
  );

  assign index = config_index;
  assign refuse = (index == ADDR_CTRL[5:2] && config_data[0] && bist_busy)
               || (index == ADDR_BIST[5:2] && config_data[0] && (enable || bist_busy));
  assign apply = serve && !refuse;

  // The outcome of the last served write has no reset: it holds still from the acknowledge until the next serve,
  // through either reset, while the fabric side reads it.
  always_ff @(posedge clk) begin
    if (serve) begin
      config_refused <= refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (config_clear) begin
      enable <= 1'b0;
      gain <= '0;
      pilots <= '0;
    end else if (apply) begin
      case (index)
        ADDR_CTRL[5:2]: enable <= config_data[0];
        ADDR_GAIN[5:2]: gain <= config_data[GAIN_BITS-1:0];
        ADDR_PILOT_X0[5:2]: pilots[31:0] <= config_data;
        ADDR_PILOT_X1[5:2]: pilots[63:32] <= config_data;
        ADDR_PILOT_Y0[5:2]: pilots[95:64] <= config_data;
        ADDR_PILOT_Y1[5:2]: pilots[127:96] <= config_data;
        default: ;
      endcase
    end
  end

  // STICKY STATUS
  // A bit set in the cycle of its clearing write stays set.
  logic [3:0] sticky;
  logic [3:0] sticky_set;
  logic [3:0] sticky_clear;

  assign sticky_set = {clamp_any && framed, invalid_event, missing_event, restart_event};
  assign sticky_clear = apply && index == ADDR_STATUS[5:2] ? config_data[3:0] : 4'b0000;

  always_ff @(posedge clk) begin
    if (reset) begin
      sticky <= 4'b0000;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // COUNTERS
  // A clearing write wins over a count in the same cycle.
  logic [COUNT_BITS-1:0] counts [3];
  logic [2:0]            count_event;
  logic [2:0]            count_clear;

  assign count_event = {invalid_event, missing_event, restart_event};
  assign count_clear[0] = apply && index == ADDR_RESTART_COUNT[5:2];
  assign count_clear[1] = apply && index == ADDR_MISSING_COUNT[5:2];
  assign count_clear[2] = apply && index == ADDR_INVALID_PILOT_COUNT[5:2];

  for (genvar counter = 0; counter < 3; counter++) begin : gen_counter
    always_ff @(posedge clk) begin
      if (reset || count_clear[counter]) begin
        counts[counter] <= '0;
      end else if (count_event[counter] && counts[counter] != '1) begin
        counts[counter] <= counts[counter] + COUNT_BITS'(1);
      end
    end
  end

  // MEMORY TEST
  // Done is taken on its rising edge, because a slice still shows the last test's done until the start reaches it.
  logic                start;
  logic [SLICES-1:0]   done_rise;
  logic [SLICES-1:0]   result_done;
  logic [2*SLICES-1:0] result_fail;

  assign start = apply && index == ADDR_BIST[5:2] && config_data[0];
  assign done_rise = done_pin & ~done_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_start <= 1'b0;
      bist_busy <= 1'b0;
      result_done <= '0;
      result_fail <= '0;
    end else if (start) begin
      bist_start <= 1'b1;
      bist_busy <= 1'b1;
      result_done <= '0;
      result_fail <= '0;
    end else begin
      bist_start <= 1'b0;
      if (bist_busy) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          if (done_rise[slice]) begin
            result_done[slice] <= 1'b1;
            result_fail[2*slice +: 2] <= fail_pin[2*slice +: 2];
          end
        end
        if (&(result_done | done_rise)) begin
          bist_busy <= 1'b0;
        end
      end
    end
  end

  // STATUS SNAPSHOT
  // The snapshot holds still from the acknowledge until the next request, while the fabric side copies it.
  logic status_serve;

  jtr_cdc_responder u_status_responder (
    .clk         (clk),
    .clear       (reset),
    .hold        (1'b0),
    .request     (status_request),
    .serve       (status_serve),
    .acknowledge (status_acknowledge)
  );

  always_ff @(posedge clk) begin
    if (status_serve) begin
      status_sticky <= sticky;
      status_flags <= {framed, bist_busy, enable};
      status_counts <= {counts[2], counts[1], counts[0]};
      status_bist <= {result_fail, result_done};
    end
  end

endmodule
