// Vector lanes with the dot-product reduction, the x sum and the counters
module wfr_lanes
  import wfr_pkg::*;
(
  input  logic                          clk,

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
  logic [LANES-1:0][28:0]  track;
  logic [LANES-1:0][41:0]  product_q;
  logic [LANES-1:0][33:0]  product_p;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    wfr_lane u_lane (
      .clk            (clk),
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
      .pointwise_a    (pointwise_a[16*k +: 16]),
      .pointwise_b    (pointwise_b[16*k +: 16]),
      .restrict_value (restrict_value[k]),
      .main_count     (main_count[k]),
      .x_count        (x_count[k]),
      .main_out       (main_word[16*k +: 16]),
      .main_sat       (main_sat[k]),
      .x_out          (x_word[16*k +: 16]),
      .x_sat          (x_sat[k]),
      .track          (track[k]),
      .product_q      (product_q[k]),
      .product_p      (product_p[k])
    );
  end

  // reduction tree
  logic signed [DW-1:0] word_dot;

  always_ff @(posedge clk) begin
    logic signed [DW-1:0] total;
    total = '0;
    for (int k = 0; k < LANES; k++) begin
      if (dot_rz) begin
        total = total + DW'(signed'(product_p[k]));
      end else begin
        total = total + DW'(signed'(product_q[k]));
      end
    end
    word_dot <= total;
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
  logic signed [19:0] word_sum;
  logic               sum_take_d;

  always_ff @(posedge clk) begin
    logic signed [19:0] total;
    total = '0;
    for (int k = 0; k < LANES; k++) begin
      if (dot_rz) begin
        total = total + 20'(signed'(main_word[16*k +: 16]));
      end else begin
        total = total + 20'(signed'(x_word[16*k +: 16]));
      end
    end
    word_sum <= total;
    sum_take_d <= sum_take;
  end

  always_ff @(posedge clk) begin
    if (sum_clear) begin
      x_sum <= '0;
    end else if (sum_take_d) begin
      x_sum <= x_sum + 30'(word_sum);
    end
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

  // RZ less floor(sum r * sum z * 4509 / 2^24), in two stages after the z sum
  logic signed [55:0] piston_high;
  logic signed [55:0] piston_low;
  logic signed [69:0] piston_product;
  logic signed [DW-1:0] piston;

  always_ff @(posedge clk) begin
    piston_high <= 56'(r_scaled) * 56'(signed'(x_sum[29:15]));
    piston_low <= 56'(r_scaled) * 56'(signed'({1'b0, x_sum[14:0]}));
  end

  always_comb begin
    piston_product = (70'(piston_high) <<< 15) + 70'(piston_low);
    piston = DW'(piston_product >>> 24);
  end

  always_ff @(posedge clk) begin
    dot_result <= dot_rz ? (dot_total - piston) : dot_total;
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
