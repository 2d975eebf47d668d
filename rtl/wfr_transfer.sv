// Grid transfer: prolongation into the stencil's field and restriction of its result
//
// Prolongation keeps the two coarse rows of the current pair in a coarse-row
// buffer (slot = coarse row parity) and forms 4 P(e) in mantissa units for
// the two fine rows of each step; the sequencer refills a slot word by word
// once the fine rows no longer need it. Restriction filters each output word
// horizontally (1, 2, 1), adds it into a one-row accumulator with weights
// (1, 2, 1) down the rows, and assembles a coarse word every second word.
module wfr_transfer
  import wfr_pkg::*;
(
  input  logic                          clk,
  input  logic                          g1_clk,
  input  logic                          restrict_clk,
  input  logic [1:0]                    level,

  // coarse-row buffer fill
  input  logic                          coarse_load,
  input  logic                          coarse_slot,
  input  logic [1:0]                    coarse_word,
  input  logic                          coarse_zero,
  input  logic [127:0]                  coarse_data,

  // prolongation at G1
  input  logic [5:0]                    g1_row,
  input  logic [2:0]                    g1_word,
  input  logic                          g1_sub,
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
  logic [3:0] coarse_words;

  always_ff @(posedge clk) begin
    tap_level <= level;
    fine_active <= level_active(level);
    coarse_active <= level_active(level + 2'd1);
    coarse_words <= level_words(level + 2'd1);
  end

  // coarse-row buffer
  logic [127:0] coarse_row [0:1][0:3];

  always_ff @(posedge clk) begin
    if (coarse_load) begin
      coarse_row[coarse_slot][coarse_word] <= coarse_zero ? 128'd0 : coarse_data;
    end
  end

  // coarse points under the step, LANES/2 + 1 of each row of the pair
  localparam int SPAN = LANES / 2 + 1;

  logic signed [16:0] top_e [0:SPAN-1];
  logic signed [16:0] bot_e [0:SPAN-1];
  logic               pair_slot;
  logic [1:0]         word_c;
  logic [6:0]         first_x;
  logic [3:0]         offset;

  assign pair_slot = g1_row[1];
  assign word_c = g1_word[2:1];
  assign first_x = {2'b00, g1_word, 2'b00} + 7'((LANES / 2) * int'(g1_sub));
  assign offset = {1'b0, first_x[2:0]};

  always_comb begin
    logic [127:0] top_hi;
    logic [127:0] bot_hi;
    logic [255:0] top_window;
    logic [255:0] bot_window;
    top_hi = coarse_row[pair_slot][word_c + 2'd1];
    bot_hi = coarse_row[~pair_slot][word_c + 2'd1];
    if ({2'b00, word_c} + 4'd1 >= coarse_words) begin
      top_hi = '0;
      bot_hi = '0;
    end
    top_window = {top_hi, coarse_row[pair_slot][word_c]};
    bot_window = {bot_hi, coarse_row[~pair_slot][word_c]};
    for (int t = 0; t < SPAN; t++) begin
      logic [3:0] point;
      point = offset + 4'(t);
      if (first_x + 7'(t) < coarse_active) begin
        top_e[t] = 17'(signed'(top_window[16*point +: 16]));
        bot_e[t] = 17'(signed'(bot_window[16*point +: 16]));
      end else begin
        top_e[t] = '0;
        bot_e[t] = '0;
      end
    end
  end

  // vertical then horizontal combination, 4 P(e)
  logic signed [17:0] vert_i [0:SPAN-1];
  logic signed [17:0] vert_j [0:SPAN-1];
  logic               row_odd;
  logic               row_i_ok;
  logic               row_j_ok;

  assign row_odd = g1_row[0];
  assign row_i_ok = {1'b0, g1_row} < fine_active;
  assign row_j_ok = {1'b0, g1_row} + 7'd1 < fine_active;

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
      logic       col_ok;
      col_ok = {1'b0, g1_word, 3'd0} + 7'(LANES * int'(g1_sub)) + 7'(k) < fine_active;
      if (k % 2 == 0) begin
        prolong_i[k] <= (row_i_ok && col_ok) ? PW'(vert_i[k/2] <<< 1) : '0;
        prolong_j[k] <= (row_j_ok && col_ok) ? PW'(vert_j[k/2] <<< 1) : '0;
      end else begin
        prolong_i[k] <= (row_i_ok && col_ok) ? PW'(vert_i[k/2] + vert_i[k/2+1]) : '0;
        prolong_j[k] <= (row_j_ok && col_ok) ? PW'(vert_j[k/2] + vert_j[k/2+1]) : '0;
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
    case (tap_level)
      LVL_64:  acc_old = accumulator[8*SUB-1];
      LVL_32:  acc_old = accumulator[4*SUB-1];
      default: acc_old = accumulator[2*SUB-1];
    endcase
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

  always_ff @(posedge restrict_clk) begin
    accumulator[0] <= acc_new;
    for (int s = 1; s < DEPTH; s++) begin
      accumulator[s] <= accumulator[s-1];
    end
    t_last <= TW'(a2_value[LANES-1]);
    if (second) begin
      restrict_value <= {coarse_value, half_word};
    end else begin
      half_word <= coarse_value;
    end
  end

endmodule
