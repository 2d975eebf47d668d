// Vector lanes with the dot-product reduction, the x sum and the counters
module wfr_lanes
  import wfr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // pass settings
  input  logic [2:0]                    mode,
  input  logic                          dot_rz,
  input  logic [3:0]                    narrow_shift,
  input  logic [3:0]                    value_shift,
  input  logic [PW-1:0]                 coef,
  input  logic [6:0]                    shift_q,
  input  logic [6:0]                    shift_p,
  input  logic [16:0]                   mean,
  input  logic                          track_clear,

  // operands
  input  logic [LANES-1:0][AW-1:0]      a2_value,
  input  logic [LANES-1:0][GW-1:0]      centre_g,
  input  logic [LANES-1:0][15:0]        centre_m,
  input  logic [127:0]                  pointwise_a,
  input  logic [127:0]                  pointwise_b,
  input  logic                          pa_sub,
  input  logic                          pb_sub,
  input  logic [1:0]                    pb_pick,
  input  logic [LANES-1:0][31:0]        restrict_value,

  // strobes
  input  logic [LANES-1:0]              main_count,
  input  logic [LANES-1:0]              x_count,
  input  logic                          dot_clear,
  input  logic                          dot_take,
  input  logic                          sum_clear,
  input  logic                          sum_take,
  input  logic                          r_sum_clear,
  input  logic                          r_sum_take,
  input  logic                          hold_take,
  input  logic                          late_word,

  // results
  output logic [127:0]                  main_word,
  output logic [127:0]                  x_word,
  output logic [DW-1:0]                 dot_result,
  output logic [29:0]                   x_sum,
  output logic [4:0]                    sat_events,
  output logic [28:0]                   track_all
);

  logic [LANES-1:0]        main_sat;
  logic [LANES-1:0]        x_sat;
  logic [LANES-1:0][15:0]  main_step;
  logic [LANES-1:0][15:0]  x_step;
  logic [LANES-1:0][28:0]  track;
  logic [LANES-1:0][41:0]  product_q;
  logic [LANES-1:0][33:0]  product_p;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    wfr_lane u_lane (
      .clk            (clk),
      .rst            (rst),
      .mode           (mode),
      .dot_rz         (dot_rz),
      .narrow_shift   (narrow_shift),
      .value_shift    (value_shift),
      .coef           (coef),
      .shift_q        (shift_q),
      .shift_p        (shift_p),
      .mean           (mean),
      .track_clear    (track_clear),
      .a2_value       (a2_value[k]),
      .centre_g       (centre_g[k]),
      .centre_m       (centre_m[k]),
      .pointwise_a    (pointwise_a[16 * (LANES * int'(pa_sub) + k) +: 16]),
      .pointwise_b    (pointwise_b[16 * (LANES * int'(pb_sub) + k) +: 16]),
      .p_first        (pointwise_b[16 * k +: 16]),
      .p_second       (pointwise_b[16 * (LANES * (SUB - 1) + k) +: 16]),
      .p_pick         (pb_pick),
      .restrict_value (restrict_value[k]),
      .main_count     (main_count[k]),
      .x_count        (x_count[k]),
      .main_out       (main_step[k]),
      .main_sat       (main_sat[k]),
      .x_out          (x_step[k]),
      .x_sat          (x_sat[k]),
      .track          (track[k]),
      .product_q      (product_q[k]),
      .product_p      (product_p[k])
    );
  end

  // words for the macros: with half words the first half is kept until the
  // second is narrowed, and F5 and the coarse passes write a cycle later still
  if (LANES == 8) begin : g_whole
    logic unused_half_controls;

    assign main_word = main_step;
    assign x_word = x_step;
    assign unused_half_controls = hold_take | late_word;
  end else begin : g_half
    logic [LANES-1:0][15:0] main_first;
    logic [LANES-1:0][15:0] x_first;
    logic [127:0]           main_late;

    always_ff @(posedge clk) begin
      if (hold_take) begin
        main_first <= main_step;
        x_first <= x_step;
      end
      main_late <= {main_step, main_first};
    end

    assign main_word = late_word ? main_late : {main_step, main_first};
    assign x_word = {x_step, x_first};
  end

  // RZ (F4) or PQ (F1), decoded here
  logic from_rz;

  always_ff @(posedge clk) begin
    from_rz <= dot_rz;
  end

  // reduction tree
  logic signed [DW-1:0] word_dot;

  always_ff @(posedge clk) begin
    logic signed [45:0] total;
    total = '0;
    for (int k = 0; k < LANES; k++) begin
      if (from_rz) begin
        total = total + 46'(signed'(product_p[k]));
      end else begin
        total = total + 46'(signed'(product_q[k]));
      end
    end
    word_dot <= DW'(total);
  end

  // accumulator
  logic [DW-1:0] dot_total;
  logic          dot_take_d;

  always_ff @(posedge clk) begin
    dot_take_d <= dot_take;
  end

  always_ff @(posedge clk) begin
    if (dot_clear) begin
      dot_total <= '0;
    end else if (dot_take_d) begin
      dot_total <= dot_total + word_dot;
    end
  end

  // sum of the new x (F2) or of z (F4)
  logic signed [19:0] step_sum;
  logic [29:0]        x_sum_next;

  always_comb begin
    step_sum = '0;
    for (int k = 0; k < LANES; k++) begin
      if (from_rz) begin
        step_sum = step_sum + 20'(signed'(main_step[k]));
      end else begin
        step_sum = step_sum + 20'(signed'(x_step[k]));
      end
    end
  end

  always_comb begin
    if (sum_clear) begin
      x_sum_next = '0;
    end else if (sum_take) begin
      x_sum_next = x_sum + 30'(step_sum);
    end else begin
      x_sum_next = x_sum;
    end
  end

  always_ff @(posedge clk) begin
    x_sum <= x_sum_next;
  end

  // sum of r (F3), scaled by 4509 for the piston part of RZ
  logic signed [19:0] word_r_sum;
  logic               r_sum_take_d;
  logic signed [29:0] r_sum;
  logic signed [40:0] r_scaled;

  always_ff @(posedge clk) begin
    logic signed [19:0] total;
    total = '0;
    for (int k = 0; k < LANES; k++) begin
      total = total + 20'(signed'(centre_m[k]));
    end
    word_r_sum <= total;
    r_sum_take_d <= r_sum_take;
  end

  always_ff @(posedge clk) begin
    if (r_sum_clear) begin
      r_sum <= '0;
    end else if (r_sum_take_d) begin
      r_sum <= r_sum + 30'(word_r_sum);
    end
    r_scaled <= 41'(r_sum) * 41'sd4509;
  end

  // RZ less floor(sum r * sum z * 4509 / 2^24). One multiplier takes the two
  // halves of the z sum on alternate cycles; both products are of the final
  // sum two cycles after it settles, and the piston term one cycle later.
  // The half is selected from the next sum and phase and registered, so the
  // multiplier starts from flops rather than from the phase's select tree.
  logic                 piston_phase;
  logic                 piston_phase_next;
  logic signed [15:0]   piston_half;
  logic signed [55:0]   piston_high;
  logic signed [55:0]   piston_low;
  logic signed [DW-1:0] piston;

  assign piston_phase_next = rst ? 1'b0 : !piston_phase;

  always_ff @(posedge clk) begin
    piston_phase <= piston_phase_next;
    piston_half <= piston_phase_next ? 16'(signed'(x_sum_next[29:15])) : {1'b0, x_sum_next[14:0]};
  end

  always_ff @(posedge clk) begin
    logic signed [55:0] product;
    product = 56'(r_scaled) * 56'(piston_half);
    if (piston_phase) begin
      piston_high <= product;
    end else begin
      piston_low <= product;
    end
  end

  always_ff @(posedge clk) begin
    logic signed [69:0] piston_product;
    piston_product = (70'(piston_high) <<< 15) + 70'(piston_low);
    piston <= DW'(piston_product >>> 24);
  end

  always_ff @(posedge clk) begin
    dot_result <= from_rz ? (dot_total - piston) : dot_total;
  end

  // saturation events of this cycle
  always_comb begin
    sat_events = '0;
    for (int k = 0; k < LANES; k++) begin
      sat_events = sat_events + 5'(main_sat[k]) + 5'(x_sat[k]);
    end
  end

  always_comb begin
    track_all = '0;
    for (int k = 0; k < LANES; k++) begin
      track_all = track_all | track[k];
    end
  end

endmodule
