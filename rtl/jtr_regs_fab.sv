// Fabric-side register file and its AHB-Lite slave port.
module jtr_regs_fab
  import jtr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_fab_n,             // bus reset, released on a clock edge
  input  logic        rst_n,                 // register file reset, from its synchronizer
  input  logic        sym_alive,             // the symbol side is out of reset
  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  // configuration crossing
  output logic        config_request,
  output logic [3:0]  config_index,
  output logic [31:0] config_data,
  input  logic        config_acknowledge,
  input  logic        config_refused,
  // status crossing
  output logic        status_request,
  input  logic        status_acknowledge,
  input  logic [3:0]  status_sticky,
  input  logic [2:0]  status_flags,          // FRAMED, BIST_BUSY, ENABLED
  input  logic [47:0] status_counts,         // invalid pilot, missing, restart
  input  logic [23:0] status_bist            // fail per SRAM, done per slice
);

  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  typedef enum logic [2:0] {
    PORT_READY,
    PORT_ERROR,
    PORT_ERROR_LAST,
    PORT_HOLD,
    PORT_WRITE_DATA,
    PORT_WRITE_WAIT
  } port_state_t;

  port_state_t state;
  port_state_t state_next;

  // ADDRESS PHASE
  // The capture runs on the bus reset itself, so a transfer in the first cycle after release is kept and held
  // in PORT_HOLD until the register file leaves reset.
  logic        accept;
  logic [11:0] held_address;
  logic        held_write;
  logic        held_word_size;

  assign accept = ahb_hsel && ahb_hready && (ahb_htrans == TRANS_NONSEQ || ahb_htrans == TRANS_SEQ)
               && (state == PORT_READY || state == PORT_ERROR_LAST);

  always_ff @(posedge clk) begin
    if (accept) begin
      held_address <= ahb_haddr;
      held_write <= ahb_hwrite;
      held_word_size <= ahb_hsize == SIZE_WORD;
    end
  end

  // DECODE
  logic [11:0] address;
  logic        write;
  logic        word_size;
  logic        symbol_register;
  logic        read_only;
  logic        mapped;
  logic        refused_now;

  always_comb begin
    if (state == PORT_HOLD) begin
      address = held_address;
      write = held_write;
      word_size = held_word_size;
    end else begin
      address = ahb_haddr;
      write = ahb_hwrite;
      word_size = ahb_hsize == SIZE_WORD;
    end
  end

  assign symbol_register = address[11:6] == 6'd0 && address[1:0] == 2'd0 && address[5:2] != 4'd0
                        && address[5:2] <= ADDR_BIST_RESULT[5:2];
  assign read_only = address == ADDR_ID || address == ADDR_BIST_RESULT;
  assign mapped = symbol_register || address == ADDR_ID || address == ADDR_RESET_CAUSE;
  assign refused_now = !word_size || !mapped || (write && read_only) || (symbol_register && !sym_alive);

  // CONFIGURATION CROSSING
  logic config_done;
  logic config_okay;

  jtr_cdc_initiator u_config_initiator (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (!rst_n || !sym_alive),
    .start       (state == PORT_WRITE_WAIT),
    .done        (config_done),
    .request     (config_request),
    .acknowledge (config_acknowledge)
  );

  assign config_okay = state == PORT_WRITE_WAIT && config_done && !config_refused;

  always_ff @(posedge clk) begin
    if (state == PORT_WRITE_DATA) begin
      config_index <= held_address[5:2];
      config_data <= ahb_hwdata;
    end
  end

  // PORT STATE
  logic decide;
  logic hreadyout_next;
  logic hresp_next;
  logic fabric_write;
  logic fabric_write_next;
  logic read_load;

  assign decide = rst_n && (state == PORT_HOLD || accept);

  always_comb begin
    state_next = state;
    fabric_write_next = 1'b0;
    read_load = 1'b0;
    case (state)
      PORT_READY, PORT_ERROR_LAST: begin
        state_next = PORT_READY;
        if (accept && !rst_n) begin
          state_next = PORT_HOLD;
        end
      end
      PORT_ERROR: state_next = PORT_ERROR_LAST;
      PORT_WRITE_DATA: state_next = PORT_WRITE_WAIT;
      // A served write is answered by its outcome, also in the cycle in which the symbol side is seen in reset.
      PORT_WRITE_WAIT: begin
        if (config_done && config_refused) begin
          state_next = PORT_ERROR;
        end else if (config_done) begin
          state_next = PORT_READY;
        end else if (!sym_alive) begin
          state_next = PORT_ERROR;
        end
      end
      default: ;
    endcase
    if (decide) begin
      if (refused_now) begin
        state_next = PORT_ERROR;
      end else if (!write) begin
        state_next = PORT_READY;
        read_load = 1'b1;
      end else if (address == ADDR_RESET_CAUSE) begin
        state_next = PORT_READY;
        fabric_write_next = 1'b1;
      end else begin
        state_next = PORT_WRITE_DATA;
      end
    end
  end

  assign hreadyout_next = state_next == PORT_READY || state_next == PORT_ERROR_LAST;
  assign hresp_next = state_next == PORT_ERROR || state_next == PORT_ERROR_LAST;

  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (!rst_fab_n) begin
      state <= PORT_READY;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      fabric_write <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      state <= state_next;
      hreadyout_q <= hreadyout_next;
      hresp_q <= hresp_next;
      fabric_write <= fabric_write_next;
      if (read_load) begin
        ahb_hrdata <= read_value;
      end
    end
  end

  // The bus reset bypasses the response flops, so the port is ready with OKAY from the moment rst_fab_n falls.
  assign ahb_hreadyout = hreadyout_q || !rst_fab_n;
  assign ahb_hresp = hresp_q && rst_fab_n;

  // RESET CAUSE
  // SYM_RESET follows the symbol side alone, so it has no reset of its own and a fabric reset leaves it as it was.
  // Each cause stays set while its reset lasts, over a clearing write.
  logic       sym_cause;
  logic       fab_cause;
  logic [1:0] reset_cause_next;

  assign reset_cause_next[0] = !sym_alive || (sym_cause && !(fabric_write && ahb_hwdata[0]));
  assign reset_cause_next[1] = fab_cause && !(fabric_write && ahb_hwdata[1]);

  always_ff @(posedge clk) begin
    sym_cause <= reset_cause_next[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_cause <= 1'b1;
    end else begin
      fab_cause <= reset_cause_next[1];
    end
  end

  // CONFIGURATION COPY
  logic                 copy_enable;
  logic [GAIN_BITS-1:0] copy_gain;
  logic [31:0]          copy_pilots [4];     // X0, X1, Y0, Y1

  always_ff @(posedge clk) begin
    if (!rst_n || !sym_alive) begin
      copy_enable <= 1'b0;
      copy_gain <= '0;
      for (int index = 0; index < 4; index++) begin
        copy_pilots[index] <= '0;
      end
    end else if (config_okay) begin
      case (config_index)
        ADDR_CTRL[5:2]: copy_enable <= config_data[0];
        ADDR_GAIN[5:2]: copy_gain <= config_data[GAIN_BITS-1:0];
        ADDR_PILOT_X0[5:2]: copy_pilots[0] <= config_data;
        ADDR_PILOT_X1[5:2]: copy_pilots[1] <= config_data;
        ADDR_PILOT_Y0[5:2]: copy_pilots[2] <= config_data;
        ADDR_PILOT_Y1[5:2]: copy_pilots[3] <= config_data;
        default: ;
      endcase
    end
  end

  // STATUS COPY
  // A snapshot requested before a write was acknowledged may predate it, so it is dropped and the copy takes the
  // write's known effect instead until the next snapshot.
  logic        status_done;
  logic        status_fresh;
  logic [3:0]  copy_sticky;
  logic [2:0]  copy_flags;
  logic [15:0] copy_counts [3];       // restart, missing, invalid pilot
  logic [23:0] copy_bist;

  jtr_cdc_initiator u_status_initiator (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (!rst_n || !sym_alive),
    .start       (1'b1),
    .done        (status_done),
    .request     (status_request),
    .acknowledge (status_acknowledge)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || !sym_alive) begin
      status_fresh <= 1'b0;
    end else if (!status_request) begin
      status_fresh <= 1'b1;
    end else if (config_okay) begin
      status_fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !sym_alive) begin
      copy_sticky <= '0;
      copy_flags <= '0;
      for (int counter = 0; counter < 3; counter++) begin
        copy_counts[counter] <= '0;
      end
      copy_bist <= '0;
    end else if (config_okay) begin
      case (config_index)
        ADDR_CTRL[5:2]: begin
          copy_flags[0] <= config_data[0];
          if (!config_data[0]) begin
            copy_flags[2] <= 1'b0;
          end
        end
        ADDR_BIST[5:2]: begin
          if (config_data[0]) begin
            copy_flags[1] <= 1'b1;
            copy_bist <= '0;
          end
        end
        ADDR_STATUS[5:2]: copy_sticky <= copy_sticky & ~config_data[3:0];
        ADDR_RESTART_COUNT[5:2]: copy_counts[0] <= '0;
        ADDR_MISSING_COUNT[5:2]: copy_counts[1] <= '0;
        ADDR_INVALID_PILOT_COUNT[5:2]: copy_counts[2] <= '0;
        default: ;
      endcase
    end else if (status_done && status_fresh) begin
      copy_sticky <= status_sticky;
      copy_flags <= status_flags;
      copy_counts[0] <= status_counts[15:0];
      copy_counts[1] <= status_counts[31:16];
      copy_counts[2] <= status_counts[47:32];
      copy_bist <= status_bist;
    end
  end

  // READ DATA
  // RESET_CAUSE reads its next value, so a read right behind a clearing write sees the clear.
  always_comb begin
    read_value = '0;
    case (address)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CTRL: read_value[0] = copy_enable;
      ADDR_GAIN: read_value[GAIN_BITS-1:0] = copy_gain;
      ADDR_PILOT_X0: read_value = copy_pilots[0];
      ADDR_PILOT_X1: read_value = copy_pilots[1];
      ADDR_PILOT_Y0: read_value = copy_pilots[2];
      ADDR_PILOT_Y1: read_value = copy_pilots[3];
      ADDR_STATUS: begin
        read_value[3:0] = copy_sticky;
        read_value[10:8] = copy_flags;
      end
      ADDR_RESTART_COUNT: read_value[15:0] = copy_counts[0];
      ADDR_MISSING_COUNT: read_value[15:0] = copy_counts[1];
      ADDR_INVALID_PILOT_COUNT: read_value[15:0] = copy_counts[2];
      ADDR_BIST_RESULT: read_value[23:0] = copy_bist;
      ADDR_RESET_CAUSE: read_value[1:0] = reset_cause_next;
      default: ;
    endcase
  end

endmodule
