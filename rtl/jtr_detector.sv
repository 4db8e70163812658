// Mueller-Muller timing terms and pilot correlation of a pilot row, one half row of one polarization per cycle.
module jtr_detector
  import jtr_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         start,        // the row is complete from the next cycle on
  input  logic [LANES*SYMBOL_BITS-1:0] row,          // captured pilot row
  input  logic [4*LANES-1:0]           pilots,       // PILOT_Y1, PILOT_Y0, PILOT_X1, PILOT_X0
  output logic signed [14:0]           s0_re,        // valid two cycles apart, X first
  output logic signed [14:0]           s0_im,
  output logic signed [17:0]           s1_re,        // half of S1
  output logic signed [17:0]           s1_im,
  output logic signed [14:0]           corr_re,
  output logic signed [14:0]           corr_im
);

  localparam int HALF_LANES = LANES / 2;
  localparam int GROUPS = HALF_LANES / 4;
  localparam int DEROTATED_BITS = 10;
  localparam int PAIR_BITS = 11;
  localparam int GROUP_BITS = 13;
  localparam int GROUP_CORR_BITS = 12;
  localparam int HALF_BITS = 15;
  localparam int HALF_CORR_BITS = 14;
  localparam int WEIGHTED_BITS = 17;
  localparam int S1_BITS = 18;

  // Conditional negation as an inverted value plus a carry-in, which the adder trees absorb.
  function automatic logic signed [PAIR_BITS-1:0] flip(input logic signed [PAIR_BITS-1:0] value, input logic negate);
    return value ^ {PAIR_BITS{negate}};
  endfunction

  function automatic logic signed [PAIR_BITS-1:0] carry(input logic negate);
    return PAIR_BITS'({1'b0, negate});
  endfunction

  // PASS SEQUENCE
  // Passes X first half, X second half, Y first half and Y second half follow the row's capture.
  logic [1:0] pass;                   // [1] polarization, [0] second half

  always_ff @(posedge clk) begin
    if (reset || start) begin
      pass <= 2'd0;
    end else begin
      pass <= pass + 2'd1;
    end
  end

  // PILOTS OF THE ROW
  // The four pilot words are taken when the row starts, so all four passes derotate the row with one pattern and a
  // write applied during them takes effect from the next row.
  logic [4*LANES-1:0] row_pilots;

  always_ff @(posedge clk) begin
    if (start) begin
      row_pilots <= pilots;
    end
  end

  // DEROTATED SAMPLES
  // y[n] = x[n] a*[n] for the 16 symbols of the half row and the symbol before it. Each pilot is also kept as its
  // quadrant q, with a = sqrt(2) exp(j (pi/4 + q pi/2)).
  logic signed [DEROTATED_BITS-1:0] derotated_re [HALF_LANES+1];
  logic signed [DEROTATED_BITS-1:0] derotated_im [HALF_LANES+1];
  logic [1:0]                       quadrant [HALF_LANES+1];
  logic                             first_pair_open;

  for (genvar m = 0; m <= HALF_LANES; m++) begin : gen_derotate
    localparam int FIRST_HALF_SYMBOL = m == 0 ? 0 : m - 1;
    localparam int SECOND_HALF_SYMBOL = HALF_LANES + m - 1;

    logic [2*SAMPLE_BITS-1:0]    sample;
    logic [1:0]                  pilot;
    logic signed [PAIR_BITS-1:0] sample_i;
    logic signed [PAIR_BITS-1:0] sample_q;

    assign sample = pass == 2'd0 ? row[SYMBOL_BITS*FIRST_HALF_SYMBOL +: 2*SAMPLE_BITS]
                  : pass == 2'd1 ? row[SYMBOL_BITS*SECOND_HALF_SYMBOL +: 2*SAMPLE_BITS]
                  : pass == 2'd2 ? row[SYMBOL_BITS*FIRST_HALF_SYMBOL + 2*SAMPLE_BITS +: 2*SAMPLE_BITS]
                  : row[SYMBOL_BITS*SECOND_HALF_SYMBOL + 2*SAMPLE_BITS +: 2*SAMPLE_BITS];
    assign pilot = pass == 2'd0 ? row_pilots[2*FIRST_HALF_SYMBOL +: 2]
                 : pass == 2'd1 ? row_pilots[2*SECOND_HALF_SYMBOL +: 2]
                 : pass == 2'd2 ? row_pilots[2*LANES + 2*FIRST_HALF_SYMBOL +: 2]
                 : row_pilots[2*LANES + 2*SECOND_HALF_SYMBOL +: 2];
    assign sample_i = PAIR_BITS'($signed(sample[SAMPLE_BITS-1:0]));
    assign sample_q = PAIR_BITS'($signed(sample[2*SAMPLE_BITS-1:SAMPLE_BITS]));

    always_ff @(posedge clk) begin
      derotated_re[m] <= DEROTATED_BITS'(flip(sample_i, pilot[0]) + flip(sample_q, pilot[1])
                                         + carry(pilot[0]) + carry(pilot[1]));
      derotated_im[m] <= DEROTATED_BITS'(flip(sample_q, pilot[0]) + flip(sample_i, !pilot[1])
                                         + carry(pilot[0]) + carry(!pilot[1]));
      quadrant[m] <= {pilot[1], pilot[0] ^ pilot[1]};
    end
  end

  // The first half row has no symbol before it, so its first pair term is zero.
  always_ff @(posedge clk) begin
    first_pair_open <= pass[0];
  end

  // PAIR TERMS AND GROUP CORRELATION
  // With r = a[n] a*[n-1] / 2 = j^k, the pair term x[n] a*[n-1] - x[n-1] a*[n] is y[n] r - y[n-1] r*, so each
  // part is a sum of two parts of y picked by k and negated. Pair j of the half row ends on its symbol j.
  logic signed [PAIR_BITS-1:0]       pair_re [HALF_LANES];
  logic signed [PAIR_BITS-1:0]       pair_im [HALF_LANES];
  logic signed [GROUP_CORR_BITS-1:0] group_corr_re [GROUPS];
  logic signed [GROUP_CORR_BITS-1:0] group_corr_im [GROUPS];

  for (genvar j = 0; j < HALF_LANES; j++) begin : gen_pair
    logic [1:0]                  turn;
    logic                        odd;
    logic                        negate_current_re;
    logic                        negate_previous_re;
    logic                        negate_current_im;
    logic                        negate_previous_im;
    logic signed [PAIR_BITS-1:0] current_re;
    logic signed [PAIR_BITS-1:0] current_im;
    logic signed [PAIR_BITS-1:0] previous_re;
    logic signed [PAIR_BITS-1:0] previous_im;
    logic signed [PAIR_BITS-1:0] sum_re;
    logic signed [PAIR_BITS-1:0] sum_im;

    assign turn = quadrant[j+1] - quadrant[j];
    assign odd = turn[0];
    assign negate_current_re = turn[0] ^ turn[1];
    assign negate_previous_re = !turn[1];
    assign negate_current_im = turn[1];
    assign negate_previous_im = !(turn[0] ^ turn[1]);
    assign current_re = PAIR_BITS'(odd ? derotated_im[j+1] : derotated_re[j+1]);
    assign current_im = PAIR_BITS'(odd ? derotated_re[j+1] : derotated_im[j+1]);
    assign previous_re = PAIR_BITS'(odd ? derotated_im[j] : derotated_re[j]);
    assign previous_im = PAIR_BITS'(odd ? derotated_re[j] : derotated_im[j]);
    assign sum_re = flip(current_re, negate_current_re) + flip(previous_re, negate_previous_re)
                  + carry(negate_current_re) + carry(negate_previous_re);
    assign sum_im = flip(current_im, negate_current_im) + flip(previous_im, negate_previous_im)
                  + carry(negate_current_im) + carry(negate_previous_im);

    always_ff @(posedge clk) begin
      if (j == 0 && !first_pair_open) begin
        pair_re[j] <= '0;
        pair_im[j] <= '0;
      end else begin
        pair_re[j] <= sum_re;
        pair_im[j] <= sum_im;
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group_corr
    always_ff @(posedge clk) begin
      group_corr_re[g] <= GROUP_CORR_BITS'(derotated_re[4*g+1]) + GROUP_CORR_BITS'(derotated_re[4*g+2])
                        + GROUP_CORR_BITS'(derotated_re[4*g+3]) + GROUP_CORR_BITS'(derotated_re[4*g+4]);
      group_corr_im[g] <= GROUP_CORR_BITS'(derotated_im[4*g+1]) + GROUP_CORR_BITS'(derotated_im[4*g+2])
                        + GROUP_CORR_BITS'(derotated_im[4*g+3]) + GROUP_CORR_BITS'(derotated_im[4*g+4]);
    end
  end

  // GROUP SUMS
  // Over the four pairs of group g (j = 4g + l): Z, their sum, and W, their sum weighted by l.
  logic signed [GROUP_BITS-1:0]     group_re [GROUPS];
  logic signed [GROUP_BITS-1:0]     group_im [GROUPS];
  logic signed [GROUP_BITS-1:0]     lane_weighted_re [GROUPS];
  logic signed [GROUP_BITS-1:0]     lane_weighted_im [GROUPS];
  logic signed [HALF_CORR_BITS-1:0] half_corr_re;
  logic signed [HALF_CORR_BITS-1:0] half_corr_im;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    always_ff @(posedge clk) begin
      group_re[g] <= GROUP_BITS'(pair_re[4*g]) + GROUP_BITS'(pair_re[4*g+1])
                   + GROUP_BITS'(pair_re[4*g+2]) + GROUP_BITS'(pair_re[4*g+3]);
      group_im[g] <= GROUP_BITS'(pair_im[4*g]) + GROUP_BITS'(pair_im[4*g+1])
                   + GROUP_BITS'(pair_im[4*g+2]) + GROUP_BITS'(pair_im[4*g+3]);
      lane_weighted_re[g] <= GROUP_BITS'(pair_re[4*g+1]) + (GROUP_BITS'(pair_re[4*g+2]) <<< 1)
                           + (GROUP_BITS'(pair_re[4*g+3]) <<< 1) + GROUP_BITS'(pair_re[4*g+3]);
      lane_weighted_im[g] <= GROUP_BITS'(pair_im[4*g+1]) + (GROUP_BITS'(pair_im[4*g+2]) <<< 1)
                           + (GROUP_BITS'(pair_im[4*g+3]) <<< 1) + GROUP_BITS'(pair_im[4*g+3]);
    end
  end

  always_ff @(posedge clk) begin
    half_corr_re <= HALF_CORR_BITS'(group_corr_re[0]) + HALF_CORR_BITS'(group_corr_re[1])
                  + HALF_CORR_BITS'(group_corr_re[2]) + HALF_CORR_BITS'(group_corr_re[3]);
    half_corr_im <= HALF_CORR_BITS'(group_corr_im[0]) + HALF_CORR_BITS'(group_corr_im[1])
                  + HALF_CORR_BITS'(group_corr_im[2]) + HALF_CORR_BITS'(group_corr_im[3]);
  end

  // HALF-ROW SUMS
  // T = sum over j of j z = sum over g of 4 g Z_g + W_g, in two parts.
  logic signed [HALF_BITS-1:0]      half_re;
  logic signed [HALF_BITS-1:0]      half_im;
  logic signed [WEIGHTED_BITS-1:0]  weighted_low_re;
  logic signed [WEIGHTED_BITS-1:0]  weighted_low_im;
  logic signed [WEIGHTED_BITS-1:0]  weighted_high_re;
  logic signed [WEIGHTED_BITS-1:0]  weighted_high_im;
  logic signed [HALF_CORR_BITS-1:0] corr_delayed_re;
  logic signed [HALF_CORR_BITS-1:0] corr_delayed_im;

  function automatic logic signed [WEIGHTED_BITS-1:0] wide(input logic signed [GROUP_BITS-1:0] value);
    return WEIGHTED_BITS'(value);
  endfunction

  always_ff @(posedge clk) begin
    half_re <= HALF_BITS'(group_re[0]) + HALF_BITS'(group_re[1]) + HALF_BITS'(group_re[2]) + HALF_BITS'(group_re[3]);
    half_im <= HALF_BITS'(group_im[0]) + HALF_BITS'(group_im[1]) + HALF_BITS'(group_im[2]) + HALF_BITS'(group_im[3]);
    weighted_low_re <= wide(lane_weighted_re[0]) + wide(lane_weighted_re[1])
                     + (wide(group_re[1]) <<< 2) + (wide(group_re[2]) <<< 3);
    weighted_low_im <= wide(lane_weighted_im[0]) + wide(lane_weighted_im[1])
                     + (wide(group_im[1]) <<< 2) + (wide(group_im[2]) <<< 3);
    weighted_high_re <= wide(lane_weighted_re[2]) + wide(lane_weighted_re[3])
                      + (wide(group_re[3]) <<< 3) + (wide(group_re[3]) <<< 2);
    weighted_high_im <= wide(lane_weighted_im[2]) + wide(lane_weighted_im[3])
                      + (wide(group_im[3]) <<< 3) + (wide(group_im[3]) <<< 2);
    corr_delayed_re <= half_corr_re;
    corr_delayed_im <= half_corr_im;
  end

  // HALF-ROW RESULTS
  // [0] holds this pass and [1] the pass before.
  logic signed [HALF_BITS-1:0]      s0_half_re [2];
  logic signed [HALF_BITS-1:0]      s0_half_im [2];
  logic signed [WEIGHTED_BITS-1:0]  weighted_re [2];
  logic signed [WEIGHTED_BITS-1:0]  weighted_im [2];
  logic signed [HALF_CORR_BITS-1:0] corr_half_re [2];
  logic signed [HALF_CORR_BITS-1:0] corr_half_im [2];

  always_ff @(posedge clk) begin
    s0_half_re[0] <= half_re;
    s0_half_im[0] <= half_im;
    weighted_re[0] <= weighted_low_re + weighted_high_re;
    weighted_im[0] <= weighted_low_im + weighted_high_im;
    corr_half_re[0] <= corr_delayed_re;
    corr_half_im[0] <= corr_delayed_im;
    s0_half_re[1] <= s0_half_re[0];
    s0_half_im[1] <= s0_half_im[0];
    weighted_re[1] <= weighted_re[0];
    weighted_im[1] <= weighted_im[0];
    corr_half_re[1] <= corr_half_re[0];
    corr_half_im[1] <= corr_half_im[0];
  end

  // S0, S1 AND CORRELATION
  // After a second half row, [1] holds the first half of the same polarization. Its weights are j - 16, hence the
  // extra -16 S0 of that half.
  always_ff @(posedge clk) begin
    s0_re <= s0_half_re[0] + s0_half_re[1];
    s0_im <= s0_half_im[0] + s0_half_im[1];
    s1_re <= S1_BITS'(weighted_re[0]) + S1_BITS'(weighted_re[1]) - (S1_BITS'(s0_half_re[1]) <<< 4);
    s1_im <= S1_BITS'(weighted_im[0]) + S1_BITS'(weighted_im[1]) - (S1_BITS'(s0_half_im[1]) <<< 4);
    corr_re <= 15'(corr_half_re[0]) + 15'(corr_half_re[1]);
    corr_im <= 15'(corr_half_im[0]) + 15'(corr_half_im[1]);
  end

endmodule
