// 3x3 operator on the points of one step
//
// Each step brings two source rows (i and i+1) of LANES points. We turn them into
// the field g (mantissa, shifted value, S scaling, or S scaling plus the
// prolongation term from the grid transfer), keep row i in a one-row line
// buffer that later serves as row i-1, and apply A16 to the points one step
// behind, so that their right neighbour is already known. Inactive points read
// as zero and the centre weight counts only the active neighbours. The step
// registers run on clocks gated by the step strobes.
module wfr_stencil
  import wfr_pkg::*;
(
  input  logic                          clk,
  input  logic                          g1_clk,
  input  logic                          g2_clk,

  // pass settings
  input  logic [1:0]                    level,
  input  logic [2:0]                    g_mode,
  input  logic [3:0]                    src_shift,
  input  logic [3:0]                    coarse_shift,
  input  logic [1:0]                    a_mode,
  input  logic                          centre_pointwise,
  input  logic [3:0]                    centre_shift,

  // captured words
  input  logic [127:0]                  src_row_i,
  input  logic [127:0]                  src_row_j,
  input  logic [127:0]                  pointwise,
  input  logic [LANES-1:0][PW-1:0]      prolong_i,
  input  logic [LANES-1:0][PW-1:0]      prolong_j,

  // step at G1, output points one cycle ahead of A1, and at A2
  input  logic [5:0]                    g1_row,
  input  logic [2:0]                    g1_word,
  input  logic                          g1_sub,
  input  logic [5:0]                    g2_row,
  input  logic [2:0]                    g2_word,
  input  logic                          g2_sub,
  input  logic [2:0]                    a2_word,
  input  logic                          a2_sub,

  output logic [LANES-1:0][AW-1:0]      a2_value,
  output logic [LANES-1:0][GW-1:0]      a2_centre_g,
  output logic [LANES-1:0][15:0]        a2_centre_m
);

  // column of point k of a step
  function automatic logic [6:0] column_of(input logic [2:0] word, input logic sub, input logic [2:0] k);
    column_of = {1'b0, word, 3'd0} + 7'(LANES * int'(sub)) + 7'(k);
  endfunction

  // words hold LANES points a step, SUB steps a word
  function automatic logic [15:0] point_of(input logic [127:0] word, input logic sub, input int k);
    point_of = word[16 * (LANES * int'(sub) + k) +: 16];
  endfunction

  // pass settings decoded here; they change only between passes
  logic [6:0] active;
  logic [3:0] words;
  logic [1:0] tap_level;
  logic       zero_field;
  logic       scaled;
  logic       prolong;
  logic [3:0] field_shift;
  logic [3:0] prolong_shift;
  logic       smooth;
  logic       q16;
  logic       centre_from_pointwise;
  logic [3:0] centre_by;

  always_ff @(posedge clk) begin
    active <= level_active(level);
    words <= level_words(level);
    tap_level <= level;
    zero_field <= (g_mode == G_ZERO);
    scaled <= (g_mode == G_S) || (g_mode == G_SP);
    prolong <= (g_mode == G_SP);
    field_shift <= (g_mode == G_MANT) ? 4'd0 : src_shift;
    prolong_shift <= coarse_shift;
    smooth <= (a_mode == A_SMOOTH);
    q16 <= (a_mode == A_Q16);
    centre_from_pointwise <= centre_pointwise;
    centre_by <= centre_shift;
  end

  // G1: masked mantissas, and 45 m (S scaling) or 256 m (plain field)
  logic             row_i_ok;
  logic             row_j_ok;

  assign row_i_ok = ({1'b0, g1_row} < active) && !zero_field;
  assign row_j_ok = ({1'b0, g1_row} + 7'd1 < active) && !zero_field;

  logic [LANES-1:0][15:0] g1_m_i;
  logic [LANES-1:0][23:0] g1_x_i;
  logic [LANES-1:0][23:0] g1_x_j;

  always_ff @(posedge g1_clk) begin
    for (int k = 0; k < LANES; k++) begin
      logic        col_ok;
      logic [15:0] m_i;
      logic [15:0] m_j;
      col_ok = column_of(g1_word, g1_sub, 3'(k)) < active;
      m_i = (row_i_ok && col_ok) ? point_of(src_row_i, g1_sub, k) : 16'd0;
      m_j = (row_j_ok && col_ok) ? point_of(src_row_j, g1_sub, k) : 16'd0;
      g1_m_i[k] <= m_i;
      g1_x_i[k] <= scaled ? 24'(signed'(m_i)) * 24'sd45 : {m_i, 8'd0};
      g1_x_j[k] <= scaled ? 24'(signed'(m_j)) * 24'sd45 : {m_j, 8'd0};
    end
  end

  // G2: g = floor(x 2^s / 256) + floor(P4 2^se / 4)
  function automatic logic signed [GW-1:0] field(
    input logic [23:0]   x,
    input logic [PW-1:0] p4,
    input logic          with_prolong,
    input logic [3:0]    shift,
    input logic [3:0]    pshift
  );
    logic signed [GW-1:0] from_x;
    logic signed [GW-1:0] from_p;
    from_x = GW'((39'(signed'(x)) <<< shift) >>> 8);
    from_p = with_prolong ? GW'((35'(signed'(p4)) <<< pshift) >>> 2) : '0;
    field = from_x + from_p;
  endfunction

  logic [LANES-1:0][GW-1:0] next_i;
  logic [LANES-1:0][GW-1:0] next_j;

  // line buffer and window, advanced once a step; one row is 8 SUB steps
  localparam int DEPTH = 8 * SUB;

  logic [LANES-1:0][GW-1:0] line [0:DEPTH];
  logic [LANES-1:0][GW-1:0] cur_j;
  logic [GW-1:0]            prev_j;

  // row i-1 of the window, picked from the line buffer as it shifts, so that
  // A1 starts from registers
  localparam int NEXT_AT_8 = (SUB == 1) ? 0 : SUB - 2;

  logic [LANES-1:0][GW-1:0] top_cur;
  logic [GW-1:0]            top_next;
  logic [GW-1:0]            top_prev;

  always_ff @(posedge g2_clk) begin
    for (int k = 0; k < LANES; k++) begin
      next_i[k] <= field(g1_x_i[k], prolong_i[k], prolong, field_shift, prolong_shift);
      next_j[k] <= field(g1_x_j[k], prolong_j[k], prolong, field_shift, prolong_shift);
    end
    line[0] <= next_i;
    for (int s = 1; s <= DEPTH; s++) begin
      line[s] <= line[s-1];
    end
    cur_j <= next_j;
    prev_j <= cur_j[LANES-1];
    case (tap_level)
      LVL_64: begin
        top_cur <= line[8*SUB-1];
        top_next <= line[8*SUB-2][0];
        top_prev <= line[8*SUB][LANES-1];
      end
      LVL_32: begin
        top_cur <= line[4*SUB-1];
        top_next <= line[4*SUB-2][0];
        top_prev <= line[4*SUB][LANES-1];
      end
      LVL_16: begin
        top_cur <= line[2*SUB-1];
        top_next <= line[2*SUB-2][0];
        top_prev <= line[2*SUB][LANES-1];
      end
      default: begin
        top_cur <= line[SUB-1];
        top_next <= (SUB == 1) ? next_i[0] : line[NEXT_AT_8][0];
        top_prev <= line[SUB][LANES-1];
      end
    endcase
  end

  // centre mantissa of the output word, two cycles behind G1
  logic [LANES-1:0][15:0] centre_d1;
  logic [LANES-1:0][15:0] centre_d2;

  always_ff @(posedge clk) begin
    centre_d1 <= g1_m_i;
    centre_d2 <= centre_d1;
  end

  // A1: rows of the window as columns -1 to LANES
  logic [GW-1:0] top_col [0:LANES+1];
  logic [GW-1:0] mid_col [0:LANES+1];
  logic [GW-1:0] bot_col [0:LANES+1];
  logic             top_off;
  logic             left_off;
  logic             right_off;
  logic             edge_y;
  logic [LANES-1:0] edge_x;

  // edges of the output points, a cycle before A1
  always_ff @(posedge clk) begin
    top_off <= (g2_row == 6'd0);
    left_off <= (g2_word == 3'd0) && (g2_sub == 1'b0);
    right_off <= ({1'b0, g2_word} == words - 4'd1) && (g2_sub == 1'(SUB - 1));
    edge_y <= (g2_row == 6'd0) || ({1'b0, g2_row} == active - 7'd1);
    for (int k = 0; k < LANES; k++) begin
      edge_x[k] <= (column_of(g2_word, g2_sub, 3'(k)) == 7'd0) || (column_of(g2_word, g2_sub, 3'(k)) == active - 7'd1);
    end
  end

  always_comb begin
    top_col[0] = (top_off || left_off) ? '0 : top_prev;
    mid_col[0] = left_off ? '0 : line[1][LANES-1];
    bot_col[0] = left_off ? '0 : prev_j;
    for (int k = 0; k < LANES; k++) begin
      top_col[k+1] = top_off ? '0 : top_cur[k];
      mid_col[k+1] = line[0][k];
      bot_col[k+1] = cur_j[k];
    end
    top_col[LANES+1] = (top_off || right_off) ? '0 : top_next;
    mid_col[LANES+1] = right_off ? '0 : next_i[0];
    bot_col[LANES+1] = right_off ? '0 : next_j[0];
  end

  // A1: vertical pair sums shared by neighbouring points
  logic signed [GW:0] vertical [0:LANES+1];

  always_comb begin
    for (int c = 0; c < LANES + 2; c++) begin
      vertical[c] = (GW+1)'(signed'(top_col[c])) + (GW+1)'(signed'(bot_col[c]));
    end
  end

  logic [LANES-1:0][GW+2:0] a1_diag;
  logic [LANES-1:0][GW+2:0] a1_axial;
  logic [LANES-1:0][GW-1:0] a1_centre_g;
  logic [LANES-1:0][15:0]   a1_centre_m;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      logic signed [GW+2:0] cc;
      logic signed [GW+2:0] centre_diag;
      logic signed [GW+2:0] centre_axial;
      cc = (GW+3)'(signed'(mid_col[k+1]));
      // active neighbours: 4 diagonal and 4 axial inside, fewer at an edge
      case ({edge_y, edge_x[k]})
        2'b00: begin
          centre_diag = cc <<< 2;
          centre_axial = cc <<< 2;
        end
        2'b11: begin
          centre_diag = cc;
          centre_axial = cc <<< 1;
        end
        default: begin
          centre_diag = cc <<< 1;
          centre_axial = (cc <<< 1) + cc;
        end
      endcase
      a1_diag[k] <= centre_diag - (GW+3)'(vertical[k]) - (GW+3)'(vertical[k+2]);
      a1_axial[k] <= centre_axial - (GW+3)'(vertical[k+1]) - (GW+3)'(signed'(mid_col[k]))
                     - (GW+3)'(signed'(mid_col[k+2]));
      a1_centre_g[k] <= mid_col[k+1];
      a1_centre_m[k] <= centre_d2[k];
    end
  end

  // A2: A16 = 16 diag + axial, and the pass formula. With S scaling we need
  // c - floor(A16 / 16), which is c - diag - floor(axial / 16), so every
  // formula is one sum of three terms.
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      logic signed [AW+3:0] centre;
      logic signed [AW+3:0] diag_term;
      logic signed [AW+3:0] axial_term;
      logic [6:0]           column;
      logic                 out_ok;
      centre = centre_from_pointwise ? (AW+4)'(signed'(point_of(pointwise, a2_sub, k)))
                                     : (AW+4)'(signed'(a1_centre_m[k]));
      centre = q16 ? '0 : (centre <<< centre_by);
      diag_term = (AW+4)'(signed'(a1_diag[k]));
      axial_term = (AW+4)'(signed'(a1_axial[k]));
      if (smooth) begin
        axial_term = axial_term >>> 4;
      end else begin
        diag_term = diag_term <<< 4;
      end
      column = column_of(a2_word, a2_sub, 3'(k));
      out_ok = column < active;
      if (!out_ok) begin
        a2_value[k] <= '0;
      end else if (q16) begin
        a2_value[k] <= AW'(diag_term + axial_term);
      end else begin
        a2_value[k] <= AW'(centre - diag_term - axial_term);
      end
      a2_centre_g[k] <= out_ok ? a1_centre_g[k] : '0;
      a2_centre_m[k] <= out_ok ? a1_centre_m[k] : '0;
    end
  end

endmodule
