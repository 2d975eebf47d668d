// Frame and pass sequencer
//
// The sequencer walks a frame pass by pass (F0, the V-cycles, F1 to F5 and
// the output pass). A step covers a word, or half a word when LANES is 4; it
// is issued every cycle on the fine level and every two or three cycles on
// the coarse levels, and pushes a token down a delay line. Reads of the
// source rows go with the step; pointwise reads, writes and the lane strobes
// are taken from the token at the delay that matches the datapath, so a
// read-modify-write never meets a read of its own macro. It also keeps the
// 128 site exponents, the frame counters and the scalar turnaround.
module wfr_sequencer
  import wfr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // frame hand-off
  output logic                          frame_ready,
  input  logic                          frame_start,
  input  logic [3:0]                    iterations,
  input  logic                          frame_loaded,
  input  logic                          b_we,
  input  logic [3:0]                    b_saturations,
  input  logic [3:0]                    b_exponent,

  // status
  output logic                          busy,
  output logic [31:0]                   sat_count,
  output logic [7:0]                    turnaround_max,
  output logic                          frame_done,
  output logic                          out_valid,
  output logic                          out_last,

  // macro commands
  output logic [9:0]                    cmd_ce,
  output logic [9:0]                    cmd_we,
  output logic [9:0][7:0]               cmd_addr,
  output logic [9:0][1:0]               cmd_wsel,

  // captures, at the edge that takes the read data
  output logic                          cap_i_en,
  output logic [3:0]                    cap_i_mem,
  output logic                          cap_j_en,
  output logic [3:0]                    cap_j_mem,
  output logic                          cap_a_en,
  output logic [3:0]                    cap_a_mem,
  output logic                          cap_b_en,
  output logic [3:0]                    cap_b_mem,
  output logic                          coarse_load,
  output logic                          coarse_zero,
  output logic                          coarse_slot,
  output logic [1:0]                    coarse_word,

  // pass settings
  output logic [1:0]                    level,
  output logic [2:0]                    g_mode,
  output logic [3:0]                    src_shift,
  output logic [3:0]                    coarse_shift,
  output logic [1:0]                    a_mode,
  output logic                          centre_pointwise,
  output logic [3:0]                    centre_shift,
  output logic                          restrict_on,
  output logic [2:0]                    lane_mode,
  output logic                          dot_rz,
  output logic [3:0]                    narrow_shift,
  output logic [3:0]                    value_shift,

  // step and output coordinates along the datapath
  output logic [5:0]                    g0_row,
  output logic [2:0]                    g0_word,
  output logic                          g0_sub,
  output logic                          g1_valid,
  output logic [5:0]                    g1_row,
  output logic [2:0]                    g1_word,
  output logic                          g1_sub,
  output logic                          g2_valid,
  output logic [5:0]                    g2_row,
  output logic [2:0]                    g2_word,
  output logic                          g2_sub,
  output logic [2:0]                    a2_word,
  output logic                          a2_sub,
  output logic                          r1_valid,
  output logic [5:0]                    r1_row,
  output logic [2:0]                    r1_word,
  output logic                          r1_sub,
  output logic                          pa_sub,
  output logic                          pb_sub,
  output logic [1:0]                    pb_pick,
  output logic                          hold_take,
  output logic                          late_word,

  // lane strobes
  output logic [LANES-1:0]              main_count,
  output logic [LANES-1:0]              x_count,
  output logic                          track_clear,
  output logic                          dot_clear,
  output logic                          dot_take,
  output logic                          sum_clear,
  output logic                          sum_take,
  output logic                          r_sum_clear,
  output logic                          r_sum_take,
  input  logic [28:0]                   track_all,
  input  logic [4:0]                    sat_events,

  // scalar unit
  output logic                          start_alpha,
  output logic                          start_beta,
  output logic                          store_rz,
  output logic                          start_mean,
  output logic [8:0]                    div_shift,
  output logic [3:0]                    p_shift,
  input  logic                          coef_ready
);

  localparam logic [2:0] V_X  = 3'd0;
  localparam logic [2:0] V_R  = 3'd1;
  localparam logic [2:0] V_P  = 3'd2;
  localparam logic [2:0] V_Z  = 3'd3;
  localparam logic [2:0] V_CB = 3'd4;
  localparam logic [2:0] V_CE = 3'd5;
  localparam logic [2:0] V_NONE = 3'd7;

  localparam logic [1:0] WS_MAIN = 2'd0;
  localparam logic [1:0] WS_X    = 2'd1;
  localparam logic [1:0] WS_COPY = 2'd2;
  localparam logic [1:0] WS_ZERO = 2'd3;

  // The next pass takes its settings W + 2 cycles after the final step and
  // reads from W + 4 on. W covers the last token that the pass still uses
  // (13 on the coarse levels), the site update (once the largest magnitude
  // has been tracked, 13), and for F2 and F5 the divider, whose result must
  // meet the first multiply. Before a fine pass every token must be gone
  // (18), since the fine passes take strobes and scalar starts that late.
  localparam logic [5:0] WAIT_NORMAL = 6'd19;
  localparam logic [5:0] WAIT_COARSE = 6'd14;
  localparam logic [5:0] WAIT_ALPHA  = 6'd16;
  localparam logic [5:0] WAIT_BETA   = 6'd25;
  localparam logic [5:0] SITE_AT     = 6'd13;

  typedef enum logic [2:0] {
    ST_IDLE  = 3'd0,
    ST_START = 3'd1,
    ST_PRE   = 3'd2,
    ST_RUN   = 3'd3,
    ST_WAIT  = 3'd4
  } state_t;

  // frame state
  state_t     state;
  pass_t      pass;
  logic [3:0] iteration;
  logic [3:0] sweep;
  logic [3:0] frame_iterations;
  logic       loaded;
  logic       skip_f0;
  logic       clearing;
  logic [7:0] clear_addr;

  // exponents of the stored vectors
  logic [3:0] exp_r;
  logic [3:0] exp_p;
  logic [3:0] exp_z;
  logic [3:0] exp_cb32;
  logic [3:0] exp_cb16;
  logic [3:0] exp_cb8;
  logic [3:0] exp_ce8;
  logic [3:0] exp_ce16;
  logic [3:0] exp_ce32;
  logic [4:0] exp_rz;
  logic [3:0] exp_b;

  // site table
  logic       site_clk;
  logic       site_load;
  logic [3:0] site_exp [0:SITES-1];
  logic [7:0] site_index;
  logic       site_on;
  logic [3:0] site_value;
  logic       saturated_before;

  // pass settings held for the pass
  logic       coarse_pass;
  logic       pointwise_pass;
  logic [2:0] src_vec;
  logic [7:0] src_base;
  logic [7:0] prolong_base;
  logic       prolong_on;
  logic [2:0] pa_vec;
  logic [7:0] pa_base;
  logic [2:0] pb_vec;
  logic [2:0] out_vec;
  logic [7:0] out_base;
  logic       copy_p;

  // step counters
  logic [5:0] step_row;
  logic [2:0] step_word;
  logic       step_sub;
  logic [1:0] step_slot;
  logic [3:0] pre_count;
  logic [5:0] drain;
  logic [5:0] wait_len;

  logic [6:0] active;
  logic [3:0] words;
  logic [6:0] coarse_active;
  logic [3:0] coarse_words;

  assign active = level_active(level);
  assign words = level_words(level);
  assign coarse_active = level_active(level + 2'd1);
  assign coarse_words = level_words(level + 2'd1);

  // address helpers
  function automatic logic [3:0] fine_mem(input logic [2:0] vec, input logic parity);
    fine_mem = {vec, parity};
  endfunction

  function automatic logic [7:0] fine_addr(input logic [4:0] pair, input logic [2:0] word);
    fine_addr = {pair, word};
  endfunction

  function automatic logic [7:0] coarse_addr(input logic [7:0] base, input logic [1:0] lvl,
                                             input logic [5:0] row, input logic [2:0] word);
    case (lvl)
      LVL_32:  coarse_addr = base + {row, 2'b00} + 8'(word);
      LVL_16:  coarse_addr = base + {1'b0, row, 1'b0} + 8'(word);
      default: coarse_addr = base + {2'b00, row} + 8'(word);
    endcase
  endfunction

  function automatic logic [7:0] site_of(input pass_t p, input logic [3:0] k, input logic [3:0] j);
    logic [7:0] local_site;
    case (p)
      PASS_F0:  local_site = 8'd0;
      PASS_F2:  local_site = 8'd0;
      PASS_F3:  local_site = 8'd1;
      PASS_D32: local_site = 8'd2;
      PASS_D16: local_site = 8'd3;
      PASS_S8:  local_site = 8'd3 + 8'(j);
      PASS_U16: local_site = 8'd12;
      PASS_U32: local_site = 8'd13;
      PASS_F4:  local_site = 8'd14;
      default:  local_site = 8'd15;
    endcase
    site_of = (k == 4'd0) ? local_site : 8'd15 + {k - 4'd1, 4'd0} + local_site;
  endfunction

  // token delay line; each field is kept only as far as it is used
  localparam int SRC_DEPTH = 5;
  localparam int OUT_DEPTH = 17;

  token_t tok_in;
  token_t tok [0:TOKEN_DEPTH-1];
  logic [3:0] ctl_line [0:TOKEN_DEPTH-1];
  logic [9:0] src_line [0:SRC_DEPTH-1];
  logic [9:0] out_line [0:OUT_DEPTH-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < TOKEN_DEPTH; d++) begin
        ctl_line[d] <= '0;
      end
    end else begin
      ctl_line[0] <= {tok_in.valid, tok_in.last, tok_in.has_out, tok_in.writes};
      for (int d = 1; d < TOKEN_DEPTH; d++) begin
        ctl_line[d] <= ctl_line[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    src_line[0] <= {tok_in.src_row, tok_in.src_word, tok_in.src_sub};
    for (int d = 1; d < SRC_DEPTH; d++) begin
      src_line[d] <= src_line[d-1];
    end
    out_line[0] <= {tok_in.out_row, tok_in.out_word, tok_in.out_sub};
    for (int d = 1; d < OUT_DEPTH; d++) begin
      out_line[d] <= out_line[d-1];
    end
  end

  always_comb begin
    for (int d = 0; d < TOKEN_DEPTH; d++) begin
      tok[d] = '0;
      {tok[d].valid, tok[d].last, tok[d].has_out, tok[d].writes} = ctl_line[d];
      if (d < SRC_DEPTH) begin
        {tok[d].src_row, tok[d].src_word, tok[d].src_sub} = src_line[d];
      end
      if (d < OUT_DEPTH) begin
        {tok[d].out_row, tok[d].out_word, tok[d].out_sub} = out_line[d];
      end
    end
  end

  assign g0_row = tok[3].src_row;
  assign g0_word = tok[3].src_word;
  assign g0_sub = tok[3].src_sub;
  assign g1_valid = tok[4].valid;
  assign g1_row = tok[4].src_row;
  assign g1_word = tok[4].src_word;
  assign g1_sub = tok[4].src_sub;
  assign g2_valid = tok[5].valid;
  assign g2_row = tok[5].out_row;
  assign g2_word = tok[5].out_word;
  assign g2_sub = tok[5].out_sub;
  assign a2_word = tok[7].out_word;
  assign a2_sub = tok[7].out_sub;
  assign r1_valid = tok[8].valid && tok[8].has_out;
  assign r1_row = tok[8].out_row;
  assign r1_word = tok[8].out_word;
  assign r1_sub = tok[8].out_sub;

  // step issue
  logic       issue;
  logic       final_step;
  // a coarse step takes three cycles with whole words, two with half words
  localparam logic [1:0] LAST_SLOT = (LANES == 8) ? 2'd2 : 2'd1;
  localparam logic       LAST_SUB = 1'(SUB - 1);

  // F5 takes row pairs alternately when whole words are written, so that a
  // write, 11 cycles after its read, meets the other bank
  logic pairs;

  assign pairs = (pass == PASS_F5) && (LANES == 8);
  assign issue = (state == ST_RUN) && (!coarse_pass || step_slot == LAST_SLOT);

  // coarse refills: at the step itself with whole words; with half words in
  // the first cycle of the second half (or at the first step of a row when
  // the coarse row is a single word), clear of the writes
  logic coarse_refill;

  always_comb begin
    if (LANES == 8) begin
      coarse_refill = issue;
    end else if (coarse_words == 4'd1) begin
      coarse_refill = issue && !step_sub;
    end else begin
      coarse_refill = (state == ST_RUN) && (step_slot == 2'd0) && step_sub;
    end
  end

  always_comb begin
    if (pointwise_pass) begin
      final_step = (step_row == 6'd60) && (step_word == 3'd7) && (step_sub == LAST_SUB) && (!pairs || step_slot[0]);
    end else begin
      final_step = ({1'b0, step_row} == active);
    end
  end

  always_comb begin
    tok_in = '0;
    if (issue) begin
      tok_in.valid = 1'b1;
      tok_in.last = final_step;
      // F1 writes nothing, and F2 starts while its tokens are still on the way
      tok_in.writes = (pass != PASS_F1);
      if (pointwise_pass) begin
        tok_in.has_out = 1'b1;
        tok_in.src_row = pairs ? {step_row[5:1], step_slot[0]} : step_row;
        tok_in.src_word = step_word;
        tok_in.src_sub = step_sub;
        tok_in.out_row = tok_in.src_row;
        tok_in.out_word = step_word;
        tok_in.out_sub = step_sub;
      end else begin
        tok_in.has_out = (step_row != 6'd0) || (step_word != 3'd0) || (step_sub != 1'b0);
        tok_in.src_row = step_row;
        tok_in.src_word = step_word;
        tok_in.src_sub = step_sub;
        if (step_sub != 1'b0) begin
          tok_in.out_row = step_row;
          tok_in.out_word = step_word;
          tok_in.out_sub = 1'b0;
        end else if (step_word == 3'd0) begin
          tok_in.out_row = step_row - 6'd1;
          tok_in.out_word = 3'(words - 4'd1);
          tok_in.out_sub = LAST_SUB;
        end else begin
          tok_in.out_row = step_row;
          tok_in.out_word = step_word - 3'd1;
          tok_in.out_sub = LAST_SUB;
        end
      end
    end
  end

  // output coordinates inside the active square
  function automatic logic [LANES-1:0] out_mask(input logic valid, input logic has_out, input logic [5:0] row,
                                                input logic [2:0] word, input logic sub, input logic [6:0] n);
    for (int k = 0; k < LANES; k++) begin
      out_mask[k] = valid && has_out && ({1'b0, row} < n)
                    && ({1'b0, word, 3'd0} + 7'(LANES * int'(sub)) + 7'(k) < n);
    end
  endfunction

  // restriction: a coarse row is finished on odd rows (or the last row); a
  // group of LANES coarse points is narrowed every second step, and a coarse
  // word is written at odd words
  function automatic logic emits(input logic valid, input logic has_out, input logic [5:0] row,
                                 input logic group_end, input logic [6:0] n);
    emits = valid && has_out && group_end && (row[0] || ({1'b0, row} == n - 7'd1));
  endfunction

  function automatic logic group_end(input logic odd_word, input logic sub);
    group_end = (LANES == 8) ? odd_word : sub;
  endfunction

  // With half words on a coarse level the reads take the first two cycles of
  // each four, and a write 13 cycles after its step would meet the second.
  logic       late_valid;
  logic [5:0] late_row;
  logic [2:0] late_out_word;
  logic       late_sub;
  logic       coarse_valid;
  logic       coarse_has_out;
  logic [5:0] coarse_row;
  logic [2:0] coarse_word_out;
  logic       coarse_sub;
  logic       coarse_late;

  assign late_valid = (LANES == 8) ? tok[11].valid : tok[12].valid;
  assign late_row = (LANES == 8) ? tok[11].out_row : tok[12].out_row;
  assign late_out_word = (LANES == 8) ? tok[11].out_word : tok[12].out_word;
  assign late_sub = (LANES == 8) ? tok[11].out_sub : tok[12].out_sub;
  assign coarse_late = (LANES == 4) && coarse_pass;
  assign coarse_valid = coarse_late ? tok[13].valid : tok[12].valid;
  assign coarse_has_out = coarse_late ? tok[13].has_out : tok[12].has_out;
  assign coarse_row = coarse_late ? tok[13].out_row : tok[12].out_row;
  assign coarse_word_out = coarse_late ? tok[13].out_word : tok[12].out_word;
  assign coarse_sub = coarse_late ? tok[13].out_sub : tok[12].out_sub;

  // memory commands
  logic [15:0]      next_ce;
  logic [9:0]       next_we;
  logic [9:0][7:0]  next_addr;
  logic [9:0][1:0]  next_wsel;
  logic             tag_i_en;
  logic [3:0]       tag_i_mem;
  logic             tag_j_en;
  logic [3:0]       tag_j_mem;
  logic             tag_a_en;
  logic [3:0]       tag_a_mem;
  logic             tag_b_en;
  logic [3:0]       tag_b_mem;
  logic             tag_c_en;
  logic             tag_c_zero;
  logic             tag_c_slot;
  logic [1:0]       tag_c_word;
  logic             read_issued;
  logic             conflict;

  function automatic logic [3:0] vec_mem(input logic [2:0] vec, input logic parity);
    if (vec == V_CB) begin
      vec_mem = 4'd8;
    end else if (vec == V_CE) begin
      vec_mem = 4'd9;
    end else begin
      vec_mem = fine_mem(vec, parity);
    end
  endfunction

  always_comb begin
    logic [5:0] prow;
    logic [5:0] p_row;
    logic [2:0] p_word;
    logic       p_sub;
    logic [3:0] p_block;
    logic signed [5:0] p_lag;
    logic       pread;
    logic [2:0] pword;
    logic signed [5:0] v;
    logic [3:0] mem;

    next_ce = '0;
    next_we = '0;
    next_addr = '0;
    next_wsel = '0;
    tag_i_en = 1'b0;
    tag_i_mem = '0;
    tag_j_en = 1'b0;
    tag_j_mem = '0;
    tag_a_en = 1'b0;
    tag_a_mem = '0;
    tag_b_en = 1'b0;
    tag_b_mem = '0;
    tag_c_en = 1'b0;
    tag_c_zero = 1'b0;
    tag_c_slot = 1'b0;
    tag_c_word = '0;
    read_issued = 1'b0;
    conflict = 1'b0;
    prow = '0;
    p_row = '0;
    p_word = '0;
    p_sub = 1'b0;
    p_block = '0;
    p_lag = '0;
    pread = 1'b0;
    pword = '0;
    v = '0;
    mem = '0;

    // zero fill of x after a core reset
    if (clearing) begin
      next_ce[MEM_X0] = 1'b1;
      next_we[MEM_X0] = 1'b1;
      next_addr[MEM_X0] = clear_addr;
      next_wsel[MEM_X0] = WS_ZERO;
      next_ce[MEM_X1] = 1'b1;
      next_we[MEM_X1] = 1'b1;
      next_addr[MEM_X1] = clear_addr;
      next_wsel[MEM_X1] = WS_ZERO;
    end

    // source rows of a stencil step, read one cycle after the step is pushed
    // on the fine level, and in the two slots ending with the push on a
    // coarse level
    if (!coarse_pass && !pointwise_pass && src_vec != V_NONE && tok[0].valid && !tok[0].src_sub) begin
      if ({1'b0, tok[0].src_row} < active) begin
        mem = fine_mem(src_vec, tok[0].src_row[0]);
        next_ce[mem] = 1'b1;
        next_addr[mem] = fine_addr(tok[0].src_row[5:1], tok[0].src_word);
        tag_i_en = 1'b1;
        tag_i_mem = mem;
        read_issued = 1'b1;
      end
      if ({1'b0, tok[0].src_row} + 7'd1 < active) begin
        mem = fine_mem(src_vec, ~tok[0].src_row[0]);
        next_ce[mem] = 1'b1;
        next_addr[mem] = fine_addr(5'((tok[0].src_row + 6'd1) >> 1), tok[0].src_word);
        tag_j_en = 1'b1;
        tag_j_mem = mem;
        read_issued = 1'b1;
      end
    end
    if (state == ST_RUN && coarse_pass && src_vec != V_NONE && !final_step) begin
      if ((LANES == 8) ? (step_slot == 2'd1) : (step_slot == 2'd1 && !step_sub)) begin
        if ({1'b0, step_row} < active) begin
          mem = vec_mem(src_vec, step_row[0]);
          next_ce[mem] = 1'b1;
          next_addr[mem] = coarse_addr(src_base, level, step_row, step_word);
          tag_i_en = 1'b1;
          tag_i_mem = mem;
          read_issued = 1'b1;
        end
      end else if ((LANES == 8) ? (step_slot == 2'd2) : (step_slot == 2'd0 && step_sub)) begin
        if ({1'b0, step_row} + 7'd1 < active) begin
          mem = vec_mem(src_vec, ~step_row[0]);
          next_ce[mem] = 1'b1;
          next_addr[mem] = coarse_addr(src_base, level, step_row + 6'd1, step_word);
          tag_j_en = 1'b1;
          tag_j_mem = mem;
          read_issued = 1'b1;
        end
      end
    end

    // coarse rows for the prolongation: preload of rows 0 and 1, then refills
    if (prolong_on) begin
      if (state == ST_PRE) begin
        pread = 1'b1;
        prow = {5'd0, pre_count[2]};
        pword = pre_count[2:0] & 3'd3;
        if (coarse_words == 4'd2) begin
          prow = {5'd0, pre_count[1]};
          pword = {2'b00, pre_count[0]};
        end else if (coarse_words == 4'd1) begin
          prow = {5'd0, pre_count[0]};
          pword = '0;
        end
      end else if (coarse_pass ? (coarse_refill && !final_step) : (tok[0].valid && !tok[0].last)) begin
        // refill a word of the coarse row that the fine rows have passed
        p_row = coarse_pass ? step_row : tok[0].src_row;
        p_word = coarse_pass ? step_word : tok[0].src_word;
        p_sub = coarse_pass ? step_sub : tok[0].src_sub;
        p_block = {p_word, 1'b0} + 4'(p_sub);
        if (SUB == 1) begin
          p_block = {1'b0, p_word};
        end
        p_lag = (LANES == 8 && coarse_pass) ? 6'sd0 : 6'sd1;
        if (p_row[0]) begin
          v = signed'({2'b00, p_block}) - p_lag;
          prow = {1'b0, p_row[5:1]} + 6'd2;
        end else begin
          v = signed'({2'b00, p_block}) + signed'(6'(words) * 6'(SUB)) - p_lag;
          prow = {1'b0, p_row[5:1]} + 6'd1;
        end
        if (LANES == 8) begin
          pword = v[3:1] - 3'd1;
          pread = (v >= 6'sd2) && !v[0];
        end else begin
          pword = v[4:2] - 3'd1;
          pread = (v >= 6'sd4) && (v[1:0] == 2'd0);
          // a single coarse word is needed again from the first step of the row
          if (coarse_pass && coarse_words == 4'd1) begin
            pword = '0;
            pread = !p_row[0] && (p_block == 4'd0);
          end
        end
        pread = pread && ({1'b0, pword} < coarse_words) && (p_row[0] || p_row != 6'd0)
                && ({1'b0, p_row} < active);
      end
      if (pread) begin
        tag_c_en = 1'b1;
        tag_c_slot = prow[0];
        tag_c_word = pword[1:0];
        if ({1'b0, prow} < coarse_active) begin
          next_ce[MEM_CE] = 1'b1;
          next_addr[MEM_CE] = coarse_addr(prolong_base, level + 2'd1, prow, pword);
        end else begin
          tag_c_zero = 1'b1;
        end
      end
    end

    // pointwise reads
    case (pass)
      PASS_F0: begin
        if (tok[3].valid && tok[3].has_out && !tok[3].out_sub && {1'b0, tok[3].out_row} < active) begin
          mem = fine_mem(pa_vec, tok[3].out_row[0]);
          next_ce[mem] = 1'b1;
          next_addr[mem] = fine_addr(tok[3].out_row[5:1], tok[3].out_word);
          tag_a_en = 1'b1;
          tag_a_mem = mem;
        end
      end
      PASS_S8: begin
        if (tok[3].valid && tok[3].has_out && !tok[3].out_sub) begin
          next_ce[MEM_CB] = 1'b1;
          next_addr[MEM_CB] = coarse_addr(pa_base, LVL_8, tok[3].out_row, 3'd0);
          tag_a_en = 1'b1;
          tag_a_mem = 4'd8;
        end
      end
      PASS_F2: begin
        if (tok[7].valid && tok[7].has_out && !tok[7].out_sub && {1'b0, tok[7].out_row} < active) begin
          mem = fine_mem(pa_vec, tok[7].out_row[0]);
          next_ce[mem] = 1'b1;
          next_addr[mem] = fine_addr(tok[7].out_row[5:1], tok[7].out_word);
          tag_a_en = 1'b1;
          tag_a_mem = mem;
          mem = fine_mem(pb_vec, tok[7].out_row[0]);
          next_ce[mem] = 1'b1;
          next_addr[mem] = fine_addr(tok[7].out_row[5:1], tok[7].out_word);
          tag_b_en = 1'b1;
          tag_b_mem = mem;
        end
      end
      PASS_F5: begin
        if (tok[0].valid && !tok[0].out_sub && {1'b0, tok[0].out_row} < active) begin
          mem = fine_mem(pb_vec, tok[0].out_row[0]);
          next_ce[mem] = 1'b1;
          next_addr[mem] = fine_addr(tok[0].out_row[5:1], tok[0].out_word);
          tag_b_en = 1'b1;
          tag_b_mem = mem;
          read_issued = 1'b1;
        end
        if (tok[3].valid && !tok[3].out_sub && {1'b0, tok[3].out_row} < active) begin
          mem = fine_mem(pa_vec, tok[3].out_row[0]);
          next_ce[mem] = 1'b1;
          next_addr[mem] = fine_addr(tok[3].out_row[5:1], tok[3].out_word);
          tag_a_en = 1'b1;
          tag_a_mem = mem;
        end
      end
      PASS_OUT: begin
        if (tok[0].valid && !tok[0].out_sub) begin
          mem = fine_mem(pa_vec, tok[0].out_row[0]);
          next_ce[mem] = 1'b1;
          next_addr[mem] = fine_addr(tok[0].out_row[5:1], tok[0].out_word);
          tag_a_en = 1'b1;
          tag_a_mem = mem;
          read_issued = 1'b1;
        end
      end
      default: begin
      end
    endcase

    // writes, from the token that reaches the write stage
    case (pass)
      PASS_F0: begin
        if (tok[11].valid && tok[11].has_out && tok[11].out_sub == LAST_SUB && {1'b0, tok[11].out_row} < active) begin
          mem = fine_mem(out_vec, tok[11].out_row[0]);
          conflict = conflict | next_ce[mem];
          next_ce[mem] = 1'b1;
          next_we[mem] = 1'b1;
          next_addr[mem] = fine_addr(tok[11].out_row[5:1], tok[11].out_word);
          next_wsel[mem] = WS_MAIN;
        end
      end
      PASS_F1: begin
        if (copy_p && tok[3].valid && !tok[3].src_sub && {1'b0, tok[3].src_row} < active) begin
          mem = fine_mem(V_P, tok[3].src_row[0]);
          conflict = conflict | next_ce[mem];
          next_ce[mem] = 1'b1;
          next_we[mem] = 1'b1;
          next_addr[mem] = fine_addr(tok[3].src_row[5:1], tok[3].src_word);
          next_wsel[mem] = WS_COPY;
        end
      end
      PASS_F2: begin
        if (tok[15].valid && tok[15].has_out && tok[15].writes && tok[15].out_sub == LAST_SUB
            && {1'b0, tok[15].out_row} < active) begin
          mem = fine_mem(V_X, tok[15].out_row[0]);
          conflict = conflict | next_ce[mem];
          next_ce[mem] = 1'b1;
          next_we[mem] = 1'b1;
          next_addr[mem] = fine_addr(tok[15].out_row[5:1], tok[15].out_word);
          next_wsel[mem] = WS_X;
          mem = fine_mem(V_R, tok[15].out_row[0]);
          conflict = conflict | next_ce[mem];
          next_ce[mem] = 1'b1;
          next_we[mem] = 1'b1;
          next_addr[mem] = fine_addr(tok[15].out_row[5:1], tok[15].out_word);
          next_wsel[mem] = WS_MAIN;
        end
      end
      PASS_F3, PASS_D32, PASS_D16: begin
        if (emits(coarse_valid, coarse_has_out, coarse_row, group_end(coarse_word_out[0], coarse_sub), active)
            && coarse_word_out[0]) begin
          conflict = conflict | next_ce[MEM_CB];
          next_ce[MEM_CB] = 1'b1;
          next_we[MEM_CB] = 1'b1;
          next_addr[MEM_CB] = coarse_addr(out_base, level + 2'd1, {1'b0, coarse_row[5:1]},
                                          {1'b0, coarse_word_out[2:1]});
          next_wsel[MEM_CB] = WS_MAIN;
        end
      end
      PASS_S8, PASS_U16, PASS_U32: begin
        if (coarse_valid && coarse_has_out && coarse_sub == LAST_SUB) begin
          conflict = conflict | next_ce[MEM_CE];
          next_ce[MEM_CE] = 1'b1;
          next_we[MEM_CE] = 1'b1;
          next_addr[MEM_CE] = coarse_addr(out_base, level, coarse_row, coarse_word_out);
          next_wsel[MEM_CE] = WS_MAIN;
        end
      end
      PASS_F4: begin
        if (tok[12].valid && tok[12].has_out && tok[12].out_sub == LAST_SUB && {1'b0, tok[12].out_row} < active) begin
          mem = fine_mem(V_Z, tok[12].out_row[0]);
          conflict = conflict | next_ce[mem];
          next_ce[mem] = 1'b1;
          next_we[mem] = 1'b1;
          next_addr[mem] = fine_addr(tok[12].out_row[5:1], tok[12].out_word);
          next_wsel[mem] = WS_MAIN;
        end
      end
      PASS_F5: begin
        // with half words the write waits one more cycle, to an odd distance
        // from its read
        if (late_valid && late_sub == LAST_SUB && {1'b0, late_row} < active) begin
          mem = fine_mem(V_P, late_row[0]);
          conflict = conflict | next_ce[mem];
          next_ce[mem] = 1'b1;
          next_we[mem] = 1'b1;
          next_addr[mem] = fine_addr(late_row[5:1], late_out_word);
          next_wsel[mem] = WS_MAIN;
        end
      end
      PASS_OUT: begin
        if (tok[8].valid && tok[8].out_sub == LAST_SUB) begin
          mem = fine_mem(V_X, tok[8].out_row[0]);
          conflict = conflict | next_ce[mem];
          next_ce[mem] = 1'b1;
          next_we[mem] = 1'b1;
          next_addr[mem] = fine_addr(tok[8].out_row[5:1], tok[8].out_word);
          next_wsel[mem] = WS_MAIN;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ce <= '0;
      cmd_we <= '0;
    end else begin
      cmd_ce <= next_ce[9:0];
      cmd_we <= next_we;
    end
    cmd_addr <= next_addr;
    cmd_wsel <= next_wsel;
  end

  // capture tags; the wrapper holds read data one cycle after the macro samples
  logic [1:0]       tag_i_en_d;
  logic [1:0][3:0]  tag_i_mem_d;
  logic [1:0]       tag_j_en_d;
  logic [1:0][3:0]  tag_j_mem_d;
  logic [1:0]       tag_a_en_d;
  logic [1:0][3:0]  tag_a_mem_d;
  logic [1:0]       tag_b_en_d;
  logic [1:0][3:0]  tag_b_mem_d;
  logic [1:0]       tag_c_en_d;
  logic [1:0]       tag_c_zero_d;
  logic [1:0]       tag_c_slot_d;
  logic [1:0][1:0]  tag_c_word_d;
  logic             tag_i_en_q;
  logic [3:0]       tag_i_mem_q;
  logic             tag_j_en_q;
  logic [3:0]       tag_j_mem_q;
  logic             tag_a_en_q;
  logic [3:0]       tag_a_mem_q;
  logic             tag_b_en_q;
  logic [3:0]       tag_b_mem_q;
  logic             tag_c_en_q;
  logic             tag_c_zero_q;
  logic             tag_c_slot_q;
  logic [1:0]       tag_c_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_i_en_q <= 1'b0;
      tag_j_en_q <= 1'b0;
      tag_a_en_q <= 1'b0;
      tag_b_en_q <= 1'b0;
      tag_c_en_q <= 1'b0;
      tag_i_en_d <= '0;
      tag_j_en_d <= '0;
      tag_a_en_d <= '0;
      tag_b_en_d <= '0;
      tag_c_en_d <= '0;
    end else begin
      tag_i_en_q <= tag_i_en;
      tag_j_en_q <= tag_j_en;
      tag_a_en_q <= tag_a_en;
      tag_b_en_q <= tag_b_en;
      tag_c_en_q <= tag_c_en;
      tag_i_en_d <= {tag_i_en_d[0], tag_i_en_q};
      tag_j_en_d <= {tag_j_en_d[0], tag_j_en_q};
      tag_a_en_d <= {tag_a_en_d[0], tag_a_en_q};
      tag_b_en_d <= {tag_b_en_d[0], tag_b_en_q};
      tag_c_en_d <= {tag_c_en_d[0], tag_c_en_q};
    end
    tag_i_mem_q <= tag_i_mem;
    tag_j_mem_q <= tag_j_mem;
    tag_a_mem_q <= tag_a_mem;
    tag_b_mem_q <= tag_b_mem;
    tag_c_zero_q <= tag_c_zero;
    tag_c_slot_q <= tag_c_slot;
    tag_c_word_q <= tag_c_word;
    tag_i_mem_d <= {tag_i_mem_d[0], tag_i_mem_q};
    tag_j_mem_d <= {tag_j_mem_d[0], tag_j_mem_q};
    tag_a_mem_d <= {tag_a_mem_d[0], tag_a_mem_q};
    tag_b_mem_d <= {tag_b_mem_d[0], tag_b_mem_q};
    tag_c_zero_d <= {tag_c_zero_d[0], tag_c_zero_q};
    tag_c_slot_d <= {tag_c_slot_d[0], tag_c_slot_q};
    tag_c_word_d <= {tag_c_word_d[0], tag_c_word_q};
  end

  assign cap_i_en = tag_i_en_d[1];
  assign cap_i_mem = tag_i_mem_d[1];
  assign cap_j_en = tag_j_en_d[1];
  assign cap_j_mem = tag_j_mem_d[1];
  assign cap_a_en = tag_a_en_d[1];
  assign cap_a_mem = tag_a_mem_d[1];
  assign cap_b_en = tag_b_en_d[1];
  assign cap_b_mem = tag_b_mem_d[1];
  assign coarse_load = tag_c_en_d[1];
  assign coarse_zero = tag_c_zero_d[1];
  assign coarse_slot = tag_c_slot_d[1];
  assign coarse_word = tag_c_word_d[1];

  // lane strobes from the token at each stage
  logic [LANES-1:0] main_count_next;
  logic [LANES-1:0] x_count_next;

  always_comb begin
    main_count_next = '0;
    x_count_next = '0;
    dot_take = 1'b0;
    sum_take = 1'b0;
    r_sum_take = 1'b0;
    case (pass)
      PASS_F0:  main_count_next = out_mask(tok[7].valid, tok[7].has_out, tok[7].out_row, tok[7].out_word, tok[7].out_sub, active);
      PASS_F2: begin
        main_count_next = out_mask(tok[11].valid, tok[11].has_out, tok[11].out_row, tok[11].out_word, tok[11].out_sub, active);
        x_count_next = out_mask(tok[11].valid, tok[11].has_out, tok[11].out_row, tok[11].out_word, tok[11].out_sub, active);
        sum_take = tok[16].valid && tok[16].has_out && tok[16].writes;
      end
      PASS_F3, PASS_D32, PASS_D16: begin
        r_sum_take = (pass == PASS_F3) && tok[8].valid && tok[8].has_out;
        for (int k = 0; k < LANES; k++) begin
          main_count_next[k] = emits(tok[8].valid, tok[8].has_out, tok[8].out_row, group_end(tok[8].out_word[0], tok[8].out_sub), active)
                          && ({2'b00, tok[8].out_word, 2'b00} + 7'(LANES / 2 * int'(tok[8].out_sub)) - 7'(LANES / 2) + 7'(k)
                              < coarse_active);
        end
      end
      PASS_S8, PASS_U16, PASS_U32: main_count_next = out_mask(tok[8].valid, tok[8].has_out, tok[8].out_row, tok[8].out_word, tok[8].out_sub, active);
      PASS_F4: begin
        main_count_next = out_mask(tok[8].valid, tok[8].has_out, tok[8].out_row, tok[8].out_word, tok[8].out_sub, active);
        dot_take = tok[15].valid && tok[15].has_out;
        sum_take = tok[13].valid && tok[13].has_out;
      end
      PASS_F1:  dot_take = tok[10].valid && tok[10].has_out;
      PASS_F5:  main_count_next = out_mask(tok[7].valid, tok[7].has_out, tok[7].out_row, tok[7].out_word, tok[7].out_sub, active);
      PASS_OUT: main_count_next = out_mask(tok[4].valid, tok[4].has_out, tok[4].out_row, tok[4].out_word, tok[4].out_sub, active);
      default: begin
      end
    endcase
  end

  // strobes into N1, registered a cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      main_count <= '0;
      x_count <= '0;
    end else begin
      main_count <= main_count_next;
      x_count <= x_count_next;
    end
  end

  // half-word selection at the stages that take the pointwise words, and
  // the first half of a word kept for its write
  function automatic logic first_half(input logic valid, input logic has_out, input logic sub);
    first_half = valid && has_out && !sub;
  endfunction

  logic pa_sub_next;
  logic pb_sub_next;

  // F5 takes p into the multiplier; the half is picked one-hot there
  always_ff @(posedge clk) begin
    pa_sub <= pa_sub_next;
    pb_sub <= pb_sub_next;
    pb_pick[0] <= (pass == PASS_F5) && !tok[3].out_sub;
    pb_pick[1] <= (pass == PASS_F5) && tok[3].out_sub;
  end

  always_comb begin
    pa_sub_next = 1'b0;
    pb_sub_next = 1'b0;
    hold_take = 1'b0;
    case (pass)
      PASS_F0:  hold_take = first_half(tok[12].valid, tok[12].has_out, tok[12].out_sub);
      PASS_F2: begin
        pa_sub_next = tok[10].out_sub;
        pb_sub_next = tok[10].out_sub;
        hold_take = first_half(tok[16].valid && tok[16].writes, tok[16].has_out, tok[16].out_sub);
      end
      PASS_F3, PASS_D32, PASS_D16: begin
        hold_take = emits(tok[13].valid, tok[13].has_out, tok[13].out_row, group_end(tok[13].out_word[0], tok[13].out_sub),
                          active) && !tok[13].out_word[0];
      end
      PASS_S8, PASS_U16, PASS_U32, PASS_F4: hold_take = first_half(tok[13].valid, tok[13].has_out, tok[13].out_sub);
      PASS_F5: begin
        pa_sub_next = tok[6].out_sub;
        pb_sub_next = tok[3].out_sub;
        hold_take = first_half(tok[12].valid, tok[12].has_out, tok[12].out_sub);
      end
      PASS_OUT: begin
        pa_sub_next = tok[3].out_sub;
        hold_take = first_half(tok[9].valid, tok[9].has_out, tok[9].out_sub);
      end
      default: begin
      end
    endcase
  end

  assign late_word = (LANES == 4) && ((pass == PASS_F5) || coarse_pass);

  // scalar starts
  assign start_alpha = (pass == PASS_F1) && tok[13].valid && tok[13].last;
  assign start_beta = (pass == PASS_F4) && (iteration != 4'd0) && tok[18].valid && tok[18].last;
  assign store_rz = (pass == PASS_F4) && (iteration == 4'd0) && tok[18].valid && tok[18].last;
  assign start_mean = (pass == PASS_F2) && (iteration == frame_iterations) && tok[18].valid && tok[18].last
                      && tok[18].writes;

  always_comb begin
    if (pass == PASS_F1) begin
      div_shift = 9'(exp_rz) - {4'd0, exp_p, 1'b0} + 9'd4;
    end else begin
      div_shift = 9'(exp_r) + 9'(exp_z) - 9'(exp_rz);
    end
  end

  assign p_shift = exp_p;

  // pass settings for the next pass
  pass_t      next_pass;
  logic [3:0] next_iteration;
  logic [3:0] next_sweep;
  logic       frame_end;

  always_comb begin
    next_pass = pass;
    next_iteration = iteration;
    next_sweep = sweep;
    frame_end = 1'b0;
    case (pass)
      PASS_F0:  next_pass = PASS_F3;
      PASS_F3:  next_pass = PASS_D32;
      PASS_D32: next_pass = PASS_D16;
      PASS_D16: begin
        next_pass = PASS_S8;
        next_sweep = 4'd1;
      end
      PASS_S8: begin
        if (sweep == 4'd8) begin
          next_pass = PASS_U16;
        end else begin
          next_sweep = sweep + 4'd1;
        end
      end
      PASS_U16: next_pass = PASS_U32;
      PASS_U32: next_pass = PASS_F4;
      PASS_F4: begin
        if (iteration == 4'd0) begin
          next_pass = PASS_F1;
          next_iteration = 4'd1;
        end else begin
          next_pass = PASS_F5;
        end
      end
      PASS_F1:  next_pass = PASS_F2;
      PASS_F2: begin
        if (iteration == frame_iterations) begin
          next_pass = PASS_OUT;
        end else begin
          next_pass = PASS_F3;
        end
      end
      PASS_F5: begin
        next_pass = PASS_F1;
        next_iteration = iteration + 4'd1;
      end
      default: frame_end = 1'b1;
    endcase
  end

  // exponent of the site from its largest magnitude, with three more bits of
  // headroom once the frame has saturated
  function automatic logic [3:0] site_update(input logic [28:0] largest, input logic [3:0] old,
                                             input logic saturated);
    logic [4:0] length;
    logic [4:0] headroom;
    length = '0;
    for (int b = 0; b < 28; b++) begin
      if (largest[b]) begin
        length = 5'(b + 1);
      end
    end
    headroom = saturated ? 5'd11 : 5'd14;
    if (largest == '0) begin
      site_update = old;
    end else if (largest[28] || (length > headroom + 5'd15)) begin
      site_update = 4'd15;
    end else if (length <= headroom) begin
      site_update = 4'd0;
    end else begin
      site_update = 4'(length - headroom);
    end
  endfunction

  // turnaround
  logic       turn_armed;
  logic       first_read;
  logic [7:0] turn_count;
  logic [7:0] turn_frame;
  logic       dot_pass;

  assign dot_pass = (pass == PASS_F1) || (pass == PASS_F4);

  // frame saturation count
  logic [31:0] sat_frame;

  // main state machine
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
      pass <= PASS_NONE;
      iteration <= '0;
      sweep <= 4'd1;
      frame_iterations <= 4'd4;
      exp_b <= 4'd7;
      loaded <= 1'b0;
      skip_f0 <= 1'b1;
      clearing <= 1'b1;
      clear_addr <= '0;
      busy <= 1'b0;
      step_row <= '0;
      step_word <= '0;
      step_sub <= 1'b0;
      step_slot <= '0;
      pre_count <= '0;
      drain <= '0;
      wait_len <= WAIT_NORMAL;
      track_clear <= 1'b0;
      dot_clear <= 1'b0;
      sum_clear <= 1'b0;
      r_sum_clear <= 1'b0;
    end else begin
      track_clear <= 1'b0;
      dot_clear <= 1'b0;
      sum_clear <= 1'b0;
      r_sum_clear <= 1'b0;

      if (clearing) begin
        clear_addr <= clear_addr + 8'd1;
        if (clear_addr == 8'd255) begin
          clearing <= 1'b0;
        end
      end

      case (state)
        ST_IDLE: begin
          if (frame_start) begin
            frame_iterations <= iterations;
            exp_b <= b_exponent;
          end
          if (frame_loaded) begin
            loaded <= 1'b1;
          end
          if ((loaded || frame_loaded) && !clearing) begin
            loaded <= 1'b0;
            busy <= 1'b1;
            pass <= skip_f0 ? PASS_F3 : PASS_F0;
            skip_f0 <= 1'b0;
            iteration <= '0;
            sweep <= 4'd1;
            state <= ST_START;
          end
        end

        ST_START: begin
          step_row <= '0;
          step_word <= '0;
          step_sub <= 1'b0;
          step_slot <= '0;
          pre_count <= '0;
          track_clear <= 1'b1;
          dot_clear <= (pass == PASS_F1) || (pass == PASS_F4);
          sum_clear <= (pass == PASS_F2) || (pass == PASS_F4);
          r_sum_clear <= (pass == PASS_F3);
          state <= (pass == PASS_U16 || pass == PASS_U32 || pass == PASS_F4) ? ST_PRE : ST_RUN;
        end

        ST_PRE: begin
          pre_count <= pre_count + 4'd1;
          if (pre_count == 4'(({1'b0, coarse_words} << 1) - 5'd1)) begin
            state <= ST_RUN;
          end
        end

        ST_RUN: begin
          if (coarse_pass && step_slot != LAST_SLOT) begin
            step_slot <= step_slot + 2'd1;
          end else begin
            step_slot <= coarse_pass ? 2'd0 : (step_slot ^ 2'd1);
            if (final_step) begin
              state <= ST_WAIT;
              drain <= '0;
              if (pass == PASS_F1) begin
                wait_len <= WAIT_ALPHA;
              end else if (pass == PASS_F4 && iteration != 4'd0) begin
                wait_len <= WAIT_BETA;
              end else if (coarse_pass && pass != PASS_U32) begin
                wait_len <= WAIT_COARSE;
              end else begin
                wait_len <= WAIT_NORMAL;
              end
            end else if (pairs) begin
              if (step_slot[0]) begin
                step_word <= step_word + 3'd1;
                if (step_word == 3'd7) begin
                  step_row <= step_row + 6'd2;
                end
              end
            end else if (step_sub != LAST_SUB) begin
              step_sub <= 1'b1;
            end else begin
              step_sub <= 1'b0;
              if ({1'b0, step_word} == words - 4'd1) begin
                step_word <= '0;
                step_row <= step_row + 6'd1;
              end else begin
                step_word <= step_word + 3'd1;
              end
            end
          end
        end

        ST_WAIT: begin
          drain <= drain + 6'd1;
          if (drain >= wait_len && (!site_on || drain > SITE_AT)) begin
            if (frame_end) begin
              state <= ST_IDLE;
              busy <= 1'b0;
              pass <= PASS_NONE;
            end else begin
              pass <= next_pass;
              iteration <= next_iteration;
              sweep <= next_sweep;
              state <= ST_START;
            end
          end
        end

        default: state <= ST_IDLE;
      endcase
    end
  end

  // site exponents
  //
  // One site is updated in a wait of some passes, so the table takes a clock
  // only then, and in every cycle of a core reset, which sets it to 7.
  assign site_load = (state == ST_WAIT) && (drain == SITE_AT) && site_on;

  wfr_clock_gate u_site_gate (
    .clk         (clk),
    .enable      (site_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (site_clk)
  );

  always_ff @(posedge site_clk) begin
    if (!scan_en) begin
      assert ((site_load | rst) !== 1'b0);
    end
    if (rst) begin
      for (int s = 0; s < SITES; s++) begin
        site_exp[s] <= 4'd7;
      end
    end
    else begin
      for (int t = 0; t < SITES; t++) begin
        if (site_index == 8'(t)) begin
          site_exp[t] <= site_update(track_all, site_value, saturated_before);
        end
      end
    end
  end

  // pass settings, loaded in ST_START from the exponents of the moment
  always_ff @(posedge clk) begin
    if (rst) begin
      exp_r <= 4'd7;
      exp_p <= '0;
      exp_z <= '0;
      exp_cb32 <= '0;
      exp_cb16 <= '0;
      exp_cb8 <= '0;
      exp_ce8 <= '0;
      exp_ce16 <= '0;
      exp_ce32 <= '0;
      exp_rz <= '0;
      level <= LVL_64;
      coarse_pass <= 1'b0;
      pointwise_pass <= 1'b0;
      prolong_on <= 1'b0;
      lane_mode <= L_NONE;
      dot_rz <= 1'b0;
      restrict_on <= 1'b0;
      copy_p <= 1'b0;
      site_on <= 1'b0;
    end else begin
      if (state == ST_IDLE && (loaded || frame_loaded) && !clearing) begin
        exp_r <= exp_b;
      end

      if (store_rz || start_beta) begin
        exp_rz <= 5'(exp_r) + 5'(exp_z);
      end

      if (state == ST_START) begin
        logic [7:0] site;
        logic [3:0] e;
        site = site_of(pass, iteration, sweep);
        e = 4'd7;
        for (int t = 0; t < SITES; t++) begin
          if (site == 8'(t)) begin
            e = site_exp[t];
          end
        end
        site_index <= site;
        site_value <= e;
        site_on <= (pass != PASS_F1) && (pass != PASS_OUT);
        // Every saturation of the passes before has reached sat_frame by now,
        // because their tokens are past the narrowing (see the token checks).
        saturated_before <= (sat_frame != '0);

        level <= LVL_64;
        coarse_pass <= 1'b0;
        pointwise_pass <= 1'b0;
        src_vec <= V_NONE;
        src_base <= '0;
        prolong_on <= 1'b0;
        prolong_base <= '0;
        g_mode <= G_MANT;
        src_shift <= '0;
        coarse_shift <= '0;
        a_mode <= A_Q16;
        centre_pointwise <= 1'b0;
        centre_shift <= '0;
        restrict_on <= 1'b0;
        lane_mode <= L_NONE;
        dot_rz <= 1'b0;
        narrow_shift <= e;
        value_shift <= '0;
        pa_vec <= V_NONE;
        pa_base <= '0;
        pb_vec <= V_NONE;
        out_vec <= V_NONE;
        out_base <= '0;
        copy_p <= 1'b0;

        case (pass)
          PASS_F0: begin
            src_vec <= V_X;
            a_mode <= A_RESID;
            centre_pointwise <= 1'b1;
            centre_shift <= exp_r;
            lane_mode <= L_RESID;
            pa_vec <= V_R;
            out_vec <= V_R;
            exp_r <= e;
          end
          PASS_F1: begin
            src_vec <= (iteration == 4'd1) ? V_Z : V_P;
            lane_mode <= L_DOTQ;
            copy_p <= (iteration == 4'd1);
            if (iteration == 4'd1) begin
              exp_p <= exp_z;
            end
          end
          PASS_F2: begin
            src_vec <= V_P;
            lane_mode <= L_F2;
            value_shift <= exp_r;
            pa_vec <= V_X;
            pb_vec <= V_R;
            exp_r <= e;
          end
          PASS_F3: begin
            src_vec <= V_R;
            g_mode <= G_S;
            src_shift <= exp_r;
            a_mode <= A_SMOOTH;
            centre_shift <= exp_r;
            restrict_on <= 1'b1;
            lane_mode <= L_RESTR;
            out_base <= 8'd0;
            exp_cb32 <= e;
          end
          PASS_D32: begin
            level <= LVL_32;
            coarse_pass <= 1'b1;
            src_vec <= V_CB;
            src_base <= 8'd0;
            g_mode <= G_S;
            src_shift <= exp_cb32;
            a_mode <= A_SMOOTH;
            centre_shift <= exp_cb32;
            restrict_on <= 1'b1;
            lane_mode <= L_RESTR;
            out_base <= 8'd128;
            exp_cb16 <= e;
          end
          PASS_D16: begin
            level <= LVL_16;
            coarse_pass <= 1'b1;
            src_vec <= V_CB;
            src_base <= 8'd128;
            g_mode <= G_S;
            src_shift <= exp_cb16;
            a_mode <= A_SMOOTH;
            centre_shift <= exp_cb16;
            restrict_on <= 1'b1;
            lane_mode <= L_RESTR;
            out_base <= 8'd160;
            exp_cb8 <= e;
          end
          PASS_S8: begin
            level <= LVL_8;
            coarse_pass <= 1'b1;
            src_vec <= (sweep == 4'd1) ? V_NONE : V_CE;
            src_base <= sweep[0] ? 8'd160 : 8'd168;
            g_mode <= (sweep == 4'd1) ? G_ZERO : G_EXP;
            src_shift <= exp_ce8;
            a_mode <= A_SMOOTH;
            centre_pointwise <= 1'b1;
            centre_shift <= exp_cb8;
            lane_mode <= L_SMOOTH;
            pa_vec <= V_CB;
            pa_base <= 8'd160;
            out_base <= sweep[0] ? 8'd168 : 8'd160;
            exp_ce8 <= e;
          end
          PASS_U16: begin
            level <= LVL_16;
            coarse_pass <= 1'b1;
            src_vec <= V_CB;
            src_base <= 8'd128;
            g_mode <= G_SP;
            src_shift <= exp_cb16;
            coarse_shift <= exp_ce8;
            prolong_on <= 1'b1;
            prolong_base <= 8'd160;
            a_mode <= A_SMOOTH;
            centre_shift <= exp_cb16;
            lane_mode <= L_SMOOTH;
            out_base <= 8'd128;
            exp_ce16 <= e;
          end
          PASS_U32: begin
            level <= LVL_32;
            coarse_pass <= 1'b1;
            src_vec <= V_CB;
            src_base <= 8'd0;
            g_mode <= G_SP;
            src_shift <= exp_cb32;
            coarse_shift <= exp_ce16;
            prolong_on <= 1'b1;
            prolong_base <= 8'd128;
            a_mode <= A_SMOOTH;
            centre_shift <= exp_cb32;
            lane_mode <= L_SMOOTH;
            out_base <= 8'd0;
            exp_ce32 <= e;
          end
          PASS_F4: begin
            src_vec <= V_R;
            g_mode <= G_SP;
            src_shift <= exp_r;
            coarse_shift <= exp_ce32;
            prolong_on <= 1'b1;
            prolong_base <= 8'd0;
            a_mode <= A_SMOOTH;
            centre_shift <= exp_r;
            lane_mode <= L_SMOOTH;
            dot_rz <= 1'b1;
            exp_z <= e;
          end
          PASS_F5: begin
            pointwise_pass <= 1'b1;
            lane_mode <= L_F5;
            value_shift <= exp_z;
            pa_vec <= V_Z;
            pb_vec <= V_P;
            exp_p <= e;
          end
          PASS_OUT: begin
            pointwise_pass <= 1'b1;
            lane_mode <= L_OUT;
            narrow_shift <= '0;
            pa_vec <= V_X;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // output stream and frame status
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      frame_done <= 1'b0;
      sat_frame <= '0;
      sat_count <= '0;
      turnaround_max <= '0;
      turn_armed <= 1'b0;
      first_read <= 1'b0;
      turn_count <= '0;
      turn_frame <= '0;
    end else begin
      out_valid <= (pass == PASS_OUT) && tok[8].valid && (tok[8].out_sub == LAST_SUB);
      out_last <= (pass == PASS_OUT) && tok[8].valid && tok[8].last;
      frame_done <= (pass == PASS_OUT) && tok[8].valid && tok[8].last;

      // A frame's count starts with its first beat, so the intake events of a
      // frame dropped for its framing are never counted.
      if (frame_start) begin
        sat_frame <= '0;
      end else begin
        // lane events count only while a frame is solved, so nothing left in
        // the lanes from before a reset is counted
        sat_frame <= sat_frame + (busy ? 32'(sat_events) : 32'd0) + ((b_we && frame_ready) ? 32'(b_saturations) : 32'd0);
      end

      if (frame_done) begin
        sat_count <= sat_frame + 32'(sat_events);
        turnaround_max <= turn_frame;
        turn_frame <= '0;
      end

      if (turn_count != 8'hff) begin
        turn_count <= turn_count + 8'd1;
      end
      if (state == ST_START) begin
        first_read <= 1'b1;
      end else if (read_issued) begin
        first_read <= 1'b0;
      end
      if (read_issued) begin
        if (first_read && turn_armed) begin
          turn_armed <= 1'b0;
          if (turn_count + 8'd1 > turn_frame) begin
            turn_frame <= turn_count + 8'd1;
          end
        end
        if (dot_pass) begin
          turn_armed <= 1'b1;
          turn_count <= '0;
        end
      end
    end
  end

  assign frame_ready = (state == ST_IDLE);

  // checks
  logic tokens_early;
  logic tokens_late;

  always_comb begin
    tokens_early = 1'b0;
    tokens_late = 1'b0;
    for (int d = 0; d < TOKEN_DEPTH; d++) begin
      if (d < 15) begin
        tokens_early = tokens_early | tok[d].valid;
      end else begin
        tokens_late = tokens_late | (tok[d].valid && tok[d].writes);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      // a pass takes its settings only when the tokens of the one before can
      // no longer use them
      assert (!(state == ST_START) || !tokens_early);
      assert (!(state == ST_START && !(pass == PASS_D32 || pass == PASS_D16 || pass == PASS_S8 || pass == PASS_U16
                                       || pass == PASS_U32)) || !tokens_late);
      assert (!conflict);
      assert (!((pass == PASS_F2) && tok[8].valid && tok[8].has_out) || coef_ready);
      assert (!((pass == PASS_F5) && tok[4].valid) || coef_ready);
    end
  end

endmodule
