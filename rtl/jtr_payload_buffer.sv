// Payload buffer of one SRAM per polarization, holding rows until their delays are known.
module jtr_payload_buffer
  import jtr_pkg::*;
(
  input  logic         clk,
  input  logic         reset_active,
  input  logic [127:0] row,
  input  logic         bist_busy,
  input  logic         bist_read_enable,
  input  logic [6:0]   bist_read_address,
  input  logic         bist_write_enable,
  input  logic [6:0]   bist_write_address,
  input  logic [63:0]  bist_write_data,
  output logic [127:0] read_row,
  output logic [63:0]  read_word_x,
  output logic [63:0]  read_word_y
);

  localparam int BUFFER_WORDS = 128;

  // The read address trails the write address by BUFFER_DELAY - 1 words. With the read latency of one
  // cycle, a row leaves the SRAM BUFFER_DELAY cycles after it was at the write pins.
  localparam logic [6:0] READ_OFFSET = 7'(BUFFER_WORDS + 1 - BUFFER_DELAY);

  logic [6:0]  next_address;
  logic [6:0]  write_address_q;
  logic [6:0]  read_address_q;
  logic        write_enable_q;
  logic        read_enable_q;
  logic [63:0] write_word_x;
  logic [63:0] write_word_y;
  logic [63:0] sram_word_x;
  logic [63:0] sram_word_y;

  assign next_address = write_address_q + 7'd1;

  // WRITE REGISTER
  always_ff @(posedge clk) begin
    if (reset_active) begin
      write_enable_q <= 1'b1;
      read_enable_q <= 1'b1;
      write_address_q <= 7'd0;
      read_address_q <= READ_OFFSET;
    end else if (bist_busy) begin
      write_enable_q <= bist_write_enable;
      read_enable_q <= bist_read_enable;
      write_address_q <= bist_write_address;
      read_address_q <= bist_read_address;
    end else begin
      write_enable_q <= 1'b1;
      read_enable_q <= 1'b1;
      write_address_q <= next_address;
      read_address_q <= next_address + READ_OFFSET;
    end
  end

  // Each SRAM word holds the I and Q bytes of one polarization for lanes 0 to 3.
  always_ff @(posedge clk) begin
    if (bist_busy) begin
      write_word_x <= bist_write_data;
      write_word_y <= bist_write_data;
    end else begin
      write_word_x <= {row[111:96], row[79:64], row[47:32], row[15:0]};
      write_word_y <= {row[127:112], row[95:80], row[63:48], row[31:16]};
    end
  end

  // SRAMS
  jtr_sram_128x64 u_sram_x (
    .clk           (clk),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (sram_word_x),
    .write_enable  (write_enable_q),
    .write_address (write_address_q),
    .write_data    (write_word_x)
  );

  jtr_sram_128x64 u_sram_y (
    .clk           (clk),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (sram_word_y),
    .write_enable  (write_enable_q),
    .write_address (write_address_q),
    .write_data    (write_word_y)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    read_word_x <= sram_word_x;
    read_word_y <= sram_word_y;
  end

  assign read_row = {
    read_word_y[63:48], read_word_x[63:48],
    read_word_y[47:32], read_word_x[47:32],
    read_word_y[31:16], read_word_x[31:16],
    read_word_y[15:0],  read_word_x[15:0]
  };

endmodule
