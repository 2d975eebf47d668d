// One point of the vector lanes
//
// The lane multiplies by the broadcast alpha or beta (or forms a dot-product
// term), moves the product into internal units, adds it to the pointwise
// operands of the pass and narrows the result with round to nearest even and
// saturation. A second narrowing chain serves the x update of F2. Every stage
// runs each cycle; the sequencer's strobes tell which results count.
module wfr_lane
  import wfr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // pass settings
  input  logic [2:0]           mode,
  input  logic                 dot_rz,
  input  logic [3:0]           narrow_shift,
  input  logic [3:0]           value_shift,
  input  logic [PW-1:0]        coef,
  input  logic [6:0]           shift_q,
  input  logic [6:0]           shift_p,
  input  logic [16:0]          mean,
  input  logic                 track_clear,

  // operands
  input  logic [AW-1:0]        a2_value,
  input  logic [GW-1:0]        centre_g,
  input  logic [15:0]          centre_m,
  input  logic [15:0]          pointwise_a,
  input  logic [15:0]          pointwise_b,
  input  logic [15:0]          p_first,
  input  logic [15:0]          p_second,
  input  logic [1:0]           p_pick,
  input  logic [31:0]          restrict_value,

  // strobes into N1
  input  logic                 main_count,
  input  logic                 x_count,

  // results
  output logic [15:0]          main_out,
  output logic                 main_sat,
  output logic [15:0]          x_out,
  output logic                 x_sat,
  output logic [28:0]          track,
  output logic [41:0]          product_q,
  output logic [33:0]          product_p
);

  // scale(P, k), rounded half up below the point, then the 32-bit clamp. The
  // shift comes as 7 - k (bit 6 for k = 8); its multiple of 8 is taken with
  // the product, the rest here.
  function automatic logic [31:0] scale(input logic signed [49:0] wide, input logic exact, input logic [2:0] fine);
    logic signed [49:0] moved;
    if (exact) begin
      moved = wide;
    end else begin
      moved = ((wide >>> fine) + 50'sd1) >>> 1;
    end
    scale = clamp32(moved);
  endfunction

  function automatic logic [31:0] clamp32(input logic signed [49:0] value);
    if (value > 50'sd2147483647) begin
      clamp32 = 32'h7fff_ffff;
    end else if (value < -50'sd2147483648) begin
      clamp32 = 32'h8000_0000;
    end else begin
      clamp32 = value[31:0];
    end
  endfunction

  // pass settings decoded next to the lane; they change only between passes
  logic use_dot_q;
  logic use_f2;
  logic use_f5;
  logic use_out;
  logic use_resid;
  logic use_restrict;
  logic use_dot_rz;

  always_ff @(posedge clk) begin
    use_dot_q <= (mode == L_DOTQ);
    use_f2 <= (mode == L_F2);
    use_f5 <= (mode == L_F5);
    use_out <= (mode == L_OUT);
    use_resid <= (mode == L_RESID);
    use_restrict <= (mode == L_RESTR);
    use_dot_rz <= dot_rz;
  end

  // product of alpha with q16, or p with q16 for PQ
  logic signed [PW-1:0] q_left;
  logic signed [29:0]   q_high;
  logic signed [30:0]   q_low;

  assign q_left = use_dot_q ? PW'(signed'(centre_g[15:0])) : signed'(coef);

  always_ff @(posedge clk) begin
    q_high <= q_left * signed'(a2_value[23:12]);
    q_low <= q_left * signed'({1'b0, a2_value[11:0]});
  end

  // product, shifted right by the multiple of 8 of the scale shift; the
  // dot products take it unshifted
  logic signed [49:0] moved_q;

  always_ff @(posedge clk) begin
    logic [2:0]         coarse;
    logic signed [41:0] product;
    coarse = use_dot_q ? 3'd0 : shift_q[5:3];
    product = (42'(q_high) <<< 12) + 42'(q_low);
    moved_q <= (50'(product) <<< 8) >>> {coarse, 3'd0};
  end

  assign product_q = moved_q[49:8];

  // product of alpha or beta with p, or r with z for RZ
  logic [15:0]          centre_d1;
  logic [15:0]          centre_d2;
  logic [15:0]          centre_d3;
  logic [15:0]          centre_d4;
  logic [15:0]          centre_d5;
  logic signed [PW-1:0] p_left;
  logic [15:0]          p_right;
  logic signed [25:0]   p_high;
  logic signed [26:0]   p_low;

  always_ff @(posedge clk) begin
    centre_d1 <= centre_m;
    centre_d2 <= centre_d1;
    centre_d3 <= centre_d2;
    centre_d4 <= centre_d3;
    centre_d5 <= centre_d4;
  end

  // one level of selection in front of the multiplier
  always_comb begin
    p_left = use_dot_rz ? PW'(signed'(centre_d5)) : signed'(coef);
    p_right = ({16{use_dot_rz}} & main_out) | ({16{p_pick[0]}} & p_first) | ({16{p_pick[1]}} & p_second)
              | ({16{use_f2}} & centre_g[15:0]);
  end

  always_ff @(posedge clk) begin
    p_high <= p_left * signed'(p_right[15:8]);
    p_low <= p_left * signed'({1'b0, p_right[7:0]});
  end

  logic signed [41:0] moved_p;

  always_ff @(posedge clk) begin
    logic [2:0]         coarse;
    logic signed [33:0] product;
    coarse = use_dot_rz ? 3'd0 : shift_p[5:3];
    product = (34'(p_high) <<< 8) + 34'(p_low);
    moved_p <= (42'(product) <<< 8) >>> {coarse, 3'd0};
  end

  assign product_p = moved_p[41:8];

  // scale into internal units
  logic signed [31:0] term_q;
  logic signed [31:0] term_p;

  always_ff @(posedge clk) begin
    term_q <= scale(moved_q, shift_q[6], shift_q[2:0]);
    term_p <= scale(50'(moved_p), shift_p[6], shift_p[2:0]);
  end

  // value before narrowing; anything beyond 32 bits saturates for every
  // exponent, so the value is clamped to 32 bits here
  logic signed [31:0] value;
  logic signed [31:0] x_value;

  always_ff @(posedge clk) begin
    logic signed [35:0] base;
    logic signed [35:0] term;
    logic signed [35:0] addend;
    logic signed [36:0] sum;
    logic signed [44:0] smooth;
    logic               subtract;
    // gc + floor(45 d / 256) is floor((45 d + 256 gc) / 256): one sum
    smooth = ((45'(signed'(a2_value)) <<< 5) + (45'(signed'(a2_value)) <<< 3) + (45'(signed'(a2_value)) <<< 2)
              + 45'(signed'(a2_value)) + (45'(signed'(centre_g)) <<< 8)) >>> 8;
    // otherwise one adder: base + term, or base - term
    if (use_f2) begin
      base = 36'(signed'(pointwise_b)) <<< value_shift;
      term = 36'(term_q);
    end else begin
      base = 36'(signed'(pointwise_a)) <<< value_shift;
      term = use_f5 ? 36'(term_p) : 36'(signed'(mean));
    end
    subtract = !use_f5;
    addend = subtract ? ~term : term;
    sum = 37'(base) + 37'(addend) + signed'({36'd0, subtract});
    value <= (use_f2 || use_f5 || use_out) ? clamp32(50'(sum)) : clamp32(50'(smooth));
    x_value <= clamp32((50'(signed'(pointwise_a)) <<< 4) + 50'(term_p));
  end

  logic signed [31:0] main_in;

  always_comb begin
    if (use_resid) begin
      main_in = a2_value[31:0];
    end else if (use_restrict) begin
      main_in = restrict_value;
    end else begin
      main_in = value;
    end
  end

  // N1: floor shift, rounding bits and the largest magnitude; the quotient
  // is clamped to 17 bits, which still saturates wherever the full one does
  // and leaves room for the rounding increment
  function automatic logic [19:0] round_shift(input logic signed [31:0] v, input logic [3:0] s);
    logic signed [31:0] q;
    logic [31:0]        below;
    logic               guard;
    logic               sticky;
    logic signed [17:0] q18;
    q = v >>> s;
    below = v & ((32'd1 << s) - 32'd1);
    guard = (s != 4'd0) && ((below & (32'd1 << (s - 4'd1))) != '0);
    sticky = (s > 4'd1) && ((below & ((32'd1 << (s - 4'd1)) - 32'd1)) != '0);
    if (q > 32'sd65535) begin
      q18 = 18'sd65535;
    end else if (q < -32'sd65536) begin
      q18 = -18'sd65536;
    end else begin
      q18 = q[17:0];
    end
    round_shift = {guard, sticky, q18};
  endfunction

  logic signed [17:0] n1_quot;
  logic               n1_round;
  logic               n1_count;
  logic signed [17:0] x1_quot;
  logic               x1_round;
  logic               x1_count;

  always_ff @(posedge clk) begin
    logic signed [31:0] masked;
    logic [19:0]        parts;
    masked = main_count ? main_in : '0;
    parts = round_shift(masked, narrow_shift);
    n1_quot <= parts[17:0];
    n1_round <= parts[19] && (parts[18] || parts[0]);
    n1_count <= main_count && !rst;
  end

  always_ff @(posedge clk) begin
    logic [31:0] magnitude;
    magnitude = main_in[31] ? 32'(-main_in) : 32'(main_in);
    if (track_clear) begin
      track <= '0;
    end else if (main_count) begin
      track <= track | {(magnitude[31:28] != 4'd0), magnitude[27:0]};
    end
  end

  always_ff @(posedge clk) begin
    logic signed [31:0] masked;
    masked = x_count ? x_value : '0;
    if ((masked >>> 4) > 32'sd65535) begin
      x1_quot <= 18'sd65535;
    end else if ((masked >>> 4) < -32'sd65536) begin
      x1_quot <= -18'sd65536;
    end else begin
      x1_quot <= masked[21:4];
    end
    x1_round <= masked[3] && (masked[2:0] != 3'd0 || masked[4]);
    x1_count <= x_count && !rst;
  end

  // N2: round
  logic signed [17:0] n2_value;
  logic               n2_count;
  logic signed [17:0] x2_value;
  logic               x2_count;

  always_ff @(posedge clk) begin
    n2_value <= n1_quot + 18'(n1_round);
    n2_count <= n1_count && !rst;
    x2_value <= x1_quot + 18'(x1_round);
    x2_count <= x1_count && !rst;
  end

  // N3: saturate
  function automatic logic [16:0] saturate(input logic signed [17:0] v);
    if (v > 18'sd32767) begin
      saturate = {1'b1, 16'h7fff};
    end else if (v < -18'sd32768) begin
      saturate = {1'b1, 16'h8000};
    end else begin
      saturate = {1'b0, v[15:0]};
    end
  endfunction

  logic [15:0] n3_main;
  logic        n3_main_sat;
  logic [15:0] n3_x;
  logic        n3_x_sat;

  always_ff @(posedge clk) begin
    logic [16:0] main_sat_value;
    logic [16:0] x_sat_value;
    main_sat_value = saturate(n2_value);
    x_sat_value = saturate(x2_value);
    n3_main <= main_sat_value[15:0];
    n3_main_sat <= main_sat_value[16] && n2_count && !rst;
    n3_x <= x_sat_value[15:0];
    n3_x_sat <= x_sat_value[16] && x2_count && !rst;
  end

  // N4: write data
  always_ff @(posedge clk) begin
    main_out <= n3_main;
    main_sat <= n3_main_sat && !rst;
    x_out <= n3_x;
    x_sat <= n3_x_sat && !rst;
  end

endmodule
