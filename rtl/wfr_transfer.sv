// Grid transfer: prolongation into the stencil's field and restriction of its result
//
// Prolongation keeps the two coarse rows of the current pair in a coarse-row
// buffer (slot = coarse row parity) and forms 4 P(e) in mantissa units for
// the two fine rows of each step; the sequencer refills a slot word by word
// once the fine rows no longer need it. Restriction filters each output step
// horizontally (1, 2, 1), adds it into a one-row accumulator with weights
// (1, 2, 1) down the rows, and hands LANES coarse points to the lanes every
// second step.
module wfr_transfer
  import wfr_pkg::*;
(
  input  logic                          clk,
  input  logic                          g1_clk,
  input  logic                          restrict_clk,
  input  logic                          coarse_clk,
  input  logic [1:0]                    level,

  // coarse-row buffer fill
  input  logic                          coarse_slot,
  input  logic [1:0]                    coarse_word,
  input  logic                          coarse_zero,
  input  logic [127:0]                  coarse_data,

  // prolongation: the step a cycle before G1
  input  logic [5:0]                    g0_row,
  input  logic [2:0]                    g0_word,
  input  logic                          g0_sub,
  output logic [LANES-1:0][PW-1:0]      prolong_i,
  output logic [LANES-1:0][PW-1:0]      prolong_j,

  // restriction at R1
  input  logic [5:0]                    r1_row,
  input  logic [2:0]                    r1_word,
  input  logic                          r1_sub,
  input  logic [LANES-1:0][AW-1:0]      a2_value,
  output logic [LANES-1:0][31:0]        restrict_value
);

  // pass settings decoded here; they change only between passes
  logic [1:0] tap_level;
  logic [6:0] fine_active;
  logic [6:0] coarse_active;

  always_ff @(posedge clk) begin
    tap_level <= level;
    fine_active <= level_active(level);
    coarse_active <= level_active(level + 2'd1);
  end

  // coarse-row buffer
  logic [127:0] coarse_row [0:1][0:3];

  // coarse_clk has an edge only with coarse_load
  always_ff @(posedge coarse_clk) begin
    coarse_row[coarse_slot][coarse_word] <= coarse_zero ? 128'd0 : coarse_data;
  end

  // coarse points under the step, LANES/2 + 1 of each row of the pair
  localparam int SPAN = LANES / 2 + 1;

  logic signed [16:0] top_e [0:SPAN-1];
  logic signed [16:0] bot_e [0:SPAN-1];

  // where the step's points are, registered a cycle before G1
  logic                   pair_slot;
  logic                   row_odd;
  logic                   row_i_ok;
  logic                   row_j_ok;
  logic [SPAN-1:0][4:0]   point_x;
  logic [SPAN-1:0]        point_ok;
  logic [LANES-1:0]       col_ok;

  always_ff @(posedge clk) begin
    logic [6:0] first_x;
    first_x = {2'b00, g0_word, 2'b00} + 7'((LANES / 2) * int'(g0_sub));
    pair_slot <= g0_row[1];
    row_odd <= g0_row[0];
    row_i_ok <= {1'b0, g0_row} < fine_active;
    row_j_ok <= {1'b0, g0_row} + 7'd1 < fine_active;
    for (int t = 0; t < SPAN; t++) begin
      point_x[t] <= 5'(first_x + 7'(t));
      point_ok[t] <= first_x + 7'(t) < coarse_active;
    end
    for (int k = 0; k < LANES; k++) begin
      col_ok[k] <= {1'b0, g0_word, 3'd0} + 7'(LANES * int'(g0_sub)) + 7'(k) < fine_active;
    end
  end

  // each point is picked from its coarse row directly; the rows of the pair
  // are swapped only after the pick
  always_comb begin
    for (int t = 0; t < SPAN; t++) begin
      logic [15:0] from_0;
      logic [15:0] from_1;
      from_0 = point_ok[t] ? coarse_row[0][point_x[t][4:3]][16*point_x[t][2:0] +: 16] : 16'd0;
      from_1 = point_ok[t] ? coarse_row[1][point_x[t][4:3]][16*point_x[t][2:0] +: 16] : 16'd0;
      top_e[t] = 17'(signed'(pair_slot ? from_1 : from_0));
      bot_e[t] = 17'(signed'(pair_slot ? from_0 : from_1));
    end
  end

  // vertical then horizontal combination, 4 P(e)
  logic signed [17:0] vert_i [0:SPAN-1];
  logic signed [17:0] vert_j [0:SPAN-1];

  always_comb begin
    for (int t = 0; t < SPAN; t++) begin
      if (row_odd) begin
        vert_i[t] = 18'(top_e[t]) + 18'(bot_e[t]);
        vert_j[t] = 18'(bot_e[t]) <<< 1;
      end else begin
        vert_i[t] = 18'(top_e[t]) <<< 1;
        vert_j[t] = 18'(top_e[t]) + 18'(bot_e[t]);
      end
    end
  end

  always_ff @(posedge g1_clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (k % 2 == 0) begin
        prolong_i[k] <= (row_i_ok && col_ok[k]) ? PW'(vert_i[k/2] <<< 1) : '0;
        prolong_j[k] <= (row_j_ok && col_ok[k]) ? PW'(vert_j[k/2] <<< 1) : '0;
      end else begin
        prolong_i[k] <= (row_i_ok && col_ok[k]) ? PW'(vert_i[k/2] + vert_i[k/2+1]) : '0;
        prolong_j[k] <= (row_j_ok && col_ok[k]) ? PW'(vert_j[k/2] + vert_j[k/2+1]) : '0;
      end
    end
  end

  // restriction: horizontal filter
  localparam int HALF = LANES / 2;
  localparam int DEPTH = 8 * SUB;

  logic signed [TW-1:0]   t_word [0:LANES];
  logic signed [TW+1:0]   h [0:HALF-1];
  logic [TW-1:0]          t_last;

  always_comb begin
    t_word[0] = (r1_word == 3'd0 && r1_sub == 1'b0) ? '0 : signed'(t_last);
    for (int k = 0; k < LANES; k++) begin
      t_word[k+1] = TW'(signed'(a2_value[k]));
    end
    for (int c = 0; c < HALF; c++) begin
      h[c] = (TW+2)'(t_word[2*c]) + ((TW+2)'(t_word[2*c+1]) <<< 1) + (TW+2)'(t_word[2*c+2]);
    end
  end

  // the coarse value only feeds a narrowing, so it is clamped to 32 bits
  function automatic logic [31:0] clamp32(input logic signed [RW-1:0] value);
    if (value > 38'sd2147483647) begin
      clamp32 = 32'h7fff_ffff;
    end else if (value < -38'sd2147483648) begin
      clamp32 = 32'h8000_0000;
    end else begin
      clamp32 = value[31:0];
    end
  endfunction

  // row accumulator, one group of coarse points a step
  logic [HALF-1:0][RW-1:0]  accumulator [0:DEPTH-1];
  logic [HALF-1:0][RW-1:0]  acc_old;
  logic [HALF-1:0][RW-1:0]  acc_new;
  logic [HALF-1:0][31:0]    coarse_value;
  logic [HALF-1:0][31:0]    half_word;
  logic [6:0]               first_coarse;
  logic                     second;

  assign first_coarse = {2'b00, r1_word, 2'b00} + 7'(HALF * int'(r1_sub));
  assign second = (LANES == 8) ? r1_word[0] : r1_sub;

  always_comb begin
    for (int c = 0; c < HALF; c++) begin
      logic signed [RW-1:0] sum;
      if (r1_row[0]) begin
        sum = signed'(acc_old[c]) + RW'(h[c]);
        acc_new[c] = RW'(h[c]);
      end else begin
        sum = ((r1_row == 6'd0) ? RW'(0) : signed'(acc_old[c])) + (RW'(h[c]) <<< 1);
        acc_new[c] = sum;
      end
      coarse_value[c] = (first_coarse + 7'(c) < coarse_active) ? clamp32(sum >>> 2) : '0;
    end
  end

  // the group a row back is picked as the accumulator shifts
  always_ff @(posedge restrict_clk) begin
    accumulator[0] <= acc_new;
    for (int s = 1; s < DEPTH; s++) begin
      accumulator[s] <= accumulator[s-1];
    end
    case (tap_level)
      LVL_64:  acc_old <= accumulator[8*SUB-2];
      LVL_32:  acc_old <= accumulator[4*SUB-2];
      default: acc_old <= accumulator[2*SUB-2];
    endcase
    t_last <= TW'(a2_value[LANES-1]);
    if (second) begin
      restrict_value <= {coarse_value, half_word};
    end else begin
      half_word <= coarse_value;
    end
  end

endmodule
