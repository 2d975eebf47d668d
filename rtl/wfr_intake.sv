// Each registered slope beat gives, through u = sx + sy and v = sx - sy, two
// finished points of phase row Y and two partial points of row Y + 1, which
// wait one row in a shift register. Finished points are narrowed to b, packed
// eight to a word and written into the r banks as each word completes. After
// the last beat, row 60 is flushed and rows 61 to 63 are written as zeros.
// The intake is b's write site: it narrows at b_exponent and learns the next
// frame's exponent from the largest |G| of each frame it completes.
module wfr_intake (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ready_west,
  input  logic         frame_ready,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic [3:0]   iterations,
  output logic         frame_start,
  output logic [3:0]   frame_iterations,
  output logic         frame_loaded,
  output logic         slope_last,
  output logic         framing_event,
  output logic         b_we,
  output logic [5:0]   b_row,
  output logic [2:0]   b_word,
  output logic [127:0] b_data,
  output logic [3:0]   b_saturations,
  output logic [3:0]   b_exponent
);

  typedef enum logic [2:0] {
    ST_DISCARD,
    ST_RECEIVE,
    ST_FLUSH,
    ST_DRAIN,
    ST_ZERO,
    ST_LOADED,
    ST_DONE
  } state_t;

  localparam logic [4:0] LAST_COL = 5'd29;
  localparam logic [5:0] LAST_ROW = 6'd59;
  localparam logic [5:0] EDGE_ROW = 6'd60;
  localparam logic [5:0] FIRST_ZERO_ROW = 6'd61;
  localparam logic [4:0] LAST_ZERO = 5'd23;
  localparam int         DEPTH = 30;

  state_t      state;
  state_t      state_next;
  logic        accept_q;
  logic        accept_next;
  logic        beat_taken;
  logic        frame_beat;
  logic        last_position;
  logic        frame_error;
  logic        good_last;
  logic [4:0]  col;
  logic [5:0]  row;
  logic [4:0]  zero_index;
  logic        flushing;

  logic        s0_valid;
  logic [63:0] s0_data;
  logic [4:0]  s0_col;
  logic [5:0]  s0_row;

  logic               s1_valid;
  logic signed [16:0] s1_u0;
  logic signed [16:0] s1_v0;
  logic signed [16:0] s1_u1;
  logic signed [16:0] s1_v1;
  logic [4:0]         s1_col;
  logic [5:0]         s1_row;

  logic               partial_clk;
  logic [35:0]        partial_row [DEPTH];
  logic signed [17:0] edge_partial;
  logic signed [16:0] u_carry;
  logic signed [16:0] v_carry;
  logic               first_col;
  logic               top_row;
  logic signed [17:0] head0;
  logic signed [17:0] head1;
  logic signed [17:0] head_edge;
  logic signed [16:0] u_left;
  logic signed [16:0] v_left;
  logic signed [19:0] g0;
  logic signed [19:0] g1;
  logic signed [19:0] g_edge;
  logic signed [17:0] next0;
  logic signed [17:0] next1;

  logic               s2_valid;
  logic signed [19:0] s2_g0;
  logic signed [19:0] s2_g1;
  logic signed [19:0] s2_g_edge;
  logic [4:0]         s2_col;
  logic [5:0]         s2_row;

  logic [16:0]  narrow0;
  logic [16:0]  narrow1;
  logic [16:0]  narrow_edge;
  logic [19:0]  largest;
  logic [4:0]   largest_length;
  logic [95:0]  word_q;
  logic [3:0]   word_saturations;
  logic [3:0]   pair_saturations;
  logic         word_end;
  logic         row_end;

  // b = narrow(16 G, s), with bit 16 set on a clamp
  function automatic logic [16:0] narrow_b(input logic signed [19:0] g, input logic [3:0] s);
    logic signed [23:0] wide;
    logic signed [23:0] floor_q;
    logic [23:0]        below;
    logic               guard;
    logic               sticky;
    logic signed [24:0] rounded;
    logic [16:0]        result;
    wide = {g, 4'd0};
    floor_q = wide >>> s;
    below = wide & ((24'd1 << s) - 24'd1);
    guard = (s != 4'd0) && ((below & (24'd1 << (s - 4'd1))) != '0);
    sticky = (s > 4'd1) && ((below & ((24'd1 << (s - 4'd1)) - 24'd1)) != '0);
    rounded = 25'(floor_q) + 25'(guard && (sticky || floor_q[0]));
    if (rounded > 25'sd32767) begin
      result = {1'b1, 16'h7FFF};
    end
    else if (rounded < -25'sd32768) begin
      result = {1'b1, 16'h8000};
    end
    else begin
      result = {1'b0, rounded[15:0]};
    end
    return result;
  endfunction

  function automatic logic [19:0] magnitude(input logic signed [19:0] g);
    magnitude = g[19] ? 20'(-g) : 20'(g);
  endfunction

  // framing
  assign s_axis_tready = accept_q & ready_west;
  assign beat_taken = s_axis_tvalid & s_axis_tready;
  assign frame_beat = beat_taken && (state == ST_RECEIVE);
  assign last_position = (col == LAST_COL) && (row == LAST_ROW);
  assign frame_error = frame_beat && (s_axis_tlast != last_position);
  assign good_last = frame_beat && s_axis_tlast && last_position;
  assign flushing = (state == ST_FLUSH);

  always_comb begin
    state_next = state;
    case (state)
      ST_DISCARD: begin
        if (beat_taken && s_axis_tlast) begin
          state_next = ST_RECEIVE;
        end
      end
      ST_RECEIVE: begin
        if (frame_error) begin
          state_next = ST_DISCARD;
        end
        else if (good_last) begin
          state_next = ST_FLUSH;
        end
      end
      ST_FLUSH: begin
        if (col == LAST_COL) begin
          state_next = ST_DRAIN;
        end
      end
      ST_DRAIN: begin
        if (s2_valid && (s2_row == EDGE_ROW) && (s2_col == LAST_COL)) begin
          state_next = ST_ZERO;
        end
      end
      ST_ZERO: begin
        if (zero_index == LAST_ZERO) begin
          state_next = ST_LOADED;
        end
      end
      ST_LOADED: begin
        state_next = ST_DONE;
      end
      default: begin
        state_next = ST_RECEIVE;
      end
    endcase
  end

  // Ready is held low in the frame_loaded cycle, because the solver drops
  // frame_ready only at the edge where it sees frame_loaded.
  assign accept_next = ((state_next == ST_DISCARD) || (state_next == ST_RECEIVE)) && frame_ready && !frame_loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_DISCARD;
      accept_q <= 1'b0;
    end
    else begin
      state <= state_next;
      accept_q <= accept_next;
    end
  end

  // beat position
  always_ff @(posedge clk) begin
    if (rst) begin
      col <= 5'd0;
      row <= 6'd0;
    end
    else if (good_last) begin
      col <= 5'd0;
      row <= EDGE_ROW;
    end
    else if (frame_error || ((state != ST_RECEIVE) && !flushing)) begin
      col <= 5'd0;
      row <= 6'd0;
    end
    else if (frame_beat || flushing) begin
      if (col == LAST_COL) begin
        col <= 5'd0;
        row <= row + 6'd1;
      end
      else begin
        col <= col + 5'd1;
      end
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start <= 1'b0;
      slope_last <= 1'b0;
      framing_event <= 1'b0;
      frame_loaded <= 1'b0;
    end
    else begin
      frame_start <= frame_beat && (col == 5'd0) && (row == 6'd0);
      slope_last <= good_last;
      framing_event <= frame_error;
      frame_loaded <= (state == ST_LOADED);
    end
  end

  // iteration count, taken with the first beat
  // A CONTROL write that completes on this edge belongs to the next frame,
  // so the count is copied here and not on the edge after, with frame_start.
  always_ff @(posedge clk) begin
    if (frame_beat && (col == 5'd0) && (row == 6'd0)) begin
      frame_iterations <= iterations;
    end
  end

  // beat register
  // A dropped frame stops at the beat that shows the fault, so none of its
  // words or saturations reach the solver once the next frame has started.
  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end
    else begin
      s0_valid <= (frame_beat && !frame_error) || flushing;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_beat) begin
      s0_data <= s_axis_tdata;
      s0_col <= col;
      s0_row <= row;
    end
    else if (flushing) begin
      s0_data <= 64'd0;
      s0_col <= col;
      s0_row <= row;
    end
  end

  // u and v of both subapertures
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end
    else begin
      s1_valid <= s0_valid && !frame_error;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_u0 <= $signed({s0_data[15], s0_data[15:0]}) + $signed({s0_data[31], s0_data[31:16]});
      s1_v0 <= $signed({s0_data[15], s0_data[15:0]}) - $signed({s0_data[31], s0_data[31:16]});
      s1_u1 <= $signed({s0_data[47], s0_data[47:32]}) + $signed({s0_data[63], s0_data[63:48]});
      s1_v1 <= $signed({s0_data[47], s0_data[47:32]}) - $signed({s0_data[63], s0_data[63:48]});
      s1_col <= s0_col;
      s1_row <= s0_row;
    end
  end

  // G for two points of row Y, partial sums for row Y + 1
  assign first_col = (s1_col == 5'd0);
  assign top_row = (s1_row == 6'd0);
  assign head0 = top_row ? 18'sd0 : $signed(partial_row[0][17:0]);
  assign head1 = top_row ? 18'sd0 : $signed(partial_row[0][35:18]);
  assign head_edge = top_row ? 18'sd0 : edge_partial;
  assign u_left = first_col ? 17'sd0 : u_carry;
  assign v_left = first_col ? 17'sd0 : v_carry;
  assign g0 = 20'(head0) + 20'(v_left) - 20'(s1_u0);
  assign g1 = 20'(head1) + 20'(s1_v0) - 20'(s1_u1);
  assign g_edge = 20'(head_edge) + 20'(s1_v1);
  assign next0 = 18'(u_left) - 18'(s1_v0);
  assign next1 = 18'(s1_u0) - 18'(s1_v1);

  // The partial sums and the second stage hold in most cycles, so they take
  // a clock only with a valid first stage.
  wfr_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    if (!scan_en) begin
      assert (s1_valid !== 1'b0);
    end
    for (int i = 0; i < DEPTH - 1; i++) begin
      partial_row[i] <= partial_row[i + 1];
    end
    partial_row[DEPTH - 1] <= {next1, next0};
    u_carry <= s1_u1;
    v_carry <= s1_v1;
    if (s1_col == LAST_COL) begin
      edge_partial <= 18'(s1_u1);
    end
    s2_g0 <= g0;
    s2_g1 <= g1;
    s2_g_edge <= g_edge;
    s2_col <= s1_col;
    s2_row <= s1_row;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end
    else begin
      s2_valid <= s1_valid && !frame_error;
    end
  end

  // narrow and pack
  assign narrow0 = narrow_b(s2_g0, b_exponent);
  assign narrow1 = narrow_b(s2_g1, b_exponent);
  assign narrow_edge = narrow_b(s2_g_edge, b_exponent);
  assign row_end = (s2_col == LAST_COL);
  assign word_end = row_end || (s2_col[1:0] == 2'd3);
  assign pair_saturations = {3'd0, narrow0[16]} + {3'd0, narrow1[16]};

  always_ff @(posedge clk) begin
    if (s2_valid && !word_end) begin
      case (s2_col[1:0])
        2'd0: word_q[31:0] <= {narrow1[15:0], narrow0[15:0]};
        2'd1: word_q[63:32] <= {narrow1[15:0], narrow0[15:0]};
        default: word_q[95:64] <= {narrow1[15:0], narrow0[15:0]};
      endcase
      if (s2_col[1:0] == 2'd0) begin
        word_saturations <= pair_saturations;
      end
      else begin
        word_saturations <= word_saturations + pair_saturations;
      end
    end
  end

  // writes into the r banks
  always_ff @(posedge clk) begin
    if (rst) begin
      b_we <= 1'b0;
    end
    else begin
      b_we <= (s2_valid && word_end) || (state == ST_ZERO);
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_ZERO) begin
      b_row <= FIRST_ZERO_ROW + {4'd0, zero_index[4:3]};
      b_word <= zero_index[2:0];
      b_data <= 128'd0;
      b_saturations <= 4'd0;
    end
    else if (s2_valid && row_end) begin
      b_row <= s2_row;
      b_word <= 3'd7;
      b_data <= {48'd0, narrow_edge[15:0], narrow1[15:0], narrow0[15:0], word_q[31:0]};
      b_saturations <= word_saturations + pair_saturations + {3'd0, narrow_edge[16]};
    end
    else if (s2_valid && word_end) begin
      b_row <= s2_row;
      b_word <= s2_col[4:2];
      b_data <= {narrow1[15:0], narrow0[15:0], word_q};
      b_saturations <= word_saturations + pair_saturations;
    end
  end

  // largest |G| of the frame, as the OR of the magnitudes
  always_ff @(posedge clk) begin
    if (frame_beat && (col == 5'd0) && (row == 6'd0)) begin
      largest <= '0;
    end
    else if (s2_valid) begin
      largest <= largest | magnitude(s2_g0) | magnitude(s2_g1) | (row_end ? magnitude(s2_g_edge) : '0);
    end
  end

  // b's exponent for the next frame: bitlen(16 G) - 14, kept when G is all zero
  always_comb begin
    largest_length = '0;
    for (int b = 0; b < 20; b++) begin
      if (largest[b]) begin
        largest_length = 5'(b + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_exponent <= 4'd7;
    end
    else if ((state == ST_LOADED) && (largest != '0)) begin
      b_exponent <= (largest_length > 5'd10) ? 4'(largest_length - 5'd10) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      zero_index <= 5'd0;
    end
    else if (state == ST_ZERO) begin
      zero_index <= zero_index + 5'd1;
    end
    else begin
      zero_index <= 5'd0;
    end
  end

endmodule
