// Shared constants of the solver core
package wfr_pkg;

  // macro index order
  localparam int MEM_X0 = 0;
  localparam int MEM_X1 = 1;
  localparam int MEM_R0 = 2;
  localparam int MEM_CB = 8;
  localparam int MEM_CE = 9;

  // Points a step: 8 (one word a cycle) or 4 (half a word a cycle). At 8 the
  // block synthesizes to about 115,000 cells, above the specification's
  // ceiling; 4 comes nearest the planned size, at about 28,000 cycles a frame.
  localparam int LANES = 4;
  localparam int SUB = 8 / LANES;

  // datapath widths
  localparam int GW = 32;
  localparam int AW = 36;
  localparam int TW = 34;
  localparam int RW = 38;
  localparam int PW = 18;
  localparam int DW = 56;

  // passes
  typedef enum logic [3:0] {
    PASS_NONE = 4'd0,
    PASS_F0   = 4'd1,
    PASS_F1   = 4'd2,
    PASS_F2   = 4'd3,
    PASS_F3   = 4'd4,
    PASS_D32  = 4'd5,
    PASS_D16  = 4'd6,
    PASS_S8   = 4'd7,
    PASS_U16  = 4'd8,
    PASS_U32  = 4'd9,
    PASS_F4   = 4'd10,
    PASS_F5   = 4'd11,
    PASS_OUT  = 4'd12
  } pass_t;

  // field used by the stencil at each point
  localparam logic [2:0] G_ZERO = 3'd0;
  localparam logic [2:0] G_MANT = 3'd1;
  localparam logic [2:0] G_EXP  = 3'd2;
  localparam logic [2:0] G_S    = 3'd3;
  localparam logic [2:0] G_SP   = 3'd4;

  // stencil result formula
  localparam logic [1:0] A_RESID = 2'd0;
  localparam logic [1:0] A_Q16   = 2'd1;
  localparam logic [1:0] A_SMOOTH = 2'd2;

  // lane modes
  localparam logic [2:0] L_NONE  = 3'd0;
  localparam logic [2:0] L_RESID = 3'd1;
  localparam logic [2:0] L_F2    = 3'd2;
  localparam logic [2:0] L_SMOOTH = 3'd3;
  localparam logic [2:0] L_RESTR = 3'd4;
  localparam logic [2:0] L_F5    = 3'd5;
  localparam logic [2:0] L_OUT   = 3'd6;
  localparam logic [2:0] L_DOTQ  = 3'd7;

  // levels
  localparam logic [1:0] LVL_64 = 2'd0;
  localparam logic [1:0] LVL_32 = 2'd1;
  localparam logic [1:0] LVL_16 = 2'd2;
  localparam logic [1:0] LVL_8  = 2'd3;

  function automatic logic [6:0] level_active(input logic [1:0] level);
    case (level)
      LVL_64:  level_active = 7'd61;
      LVL_32:  level_active = 7'd31;
      LVL_16:  level_active = 7'd16;
      default: level_active = 7'd8;
    endcase
  endfunction

  function automatic logic [3:0] level_words(input logic [1:0] level);
    case (level)
      LVL_64:  level_words = 4'd8;
      LVL_32:  level_words = 4'd4;
      LVL_16:  level_words = 4'd2;
      default: level_words = 4'd1;
    endcase
  endfunction

  // pipeline token of one step
  typedef struct packed {
    logic       valid;
    logic       last;
    logic       has_out;
    logic       writes;
    logic [5:0] src_row;
    logic [2:0] src_word;
    logic       src_sub;
    logic [5:0] out_row;
    logic [2:0] out_word;
    logic       out_sub;
  } token_t;

  localparam int TOKEN_DEPTH = 19;

  // site table: 15 setup sites, 16 for each of iterations 1 to 7, and F2.r of
  // iteration 8, which ends the frame
  localparam int SITES = 128;

endpackage
