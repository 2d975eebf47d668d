// Solver core: sequencer, stencil, grid transfer, lanes and scalar unit
//
// The sequencer drives the ten macros and the read captures below; the
// datapath units run on their own clock gates, open while a frame is solved.
module wfr_solver
  import wfr_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // frame hand-off with the intake
  output logic                frame_ready,
  input  logic                frame_start,
  input  logic [3:0]          iterations,
  input  logic                frame_loaded,
  input  logic                b_we,
  input  logic [5:0]          b_row,
  input  logic [2:0]          b_word,
  input  logic [127:0]        b_data,
  input  logic [3:0]          b_saturations,
  input  logic [3:0]          b_exponent,

  // phase words
  output logic                out_valid,
  output logic [127:0]        out_data,
  output logic                out_last,

  // status
  output logic                busy,
  output logic [31:0]         sat_count,
  output logic [7:0]          turnaround_max,
  output logic                frame_done,

  // macros x0 x1 r0 r1 p0 p1 z0 z1 cb ce
  output logic [9:0]          mem_ce,
  output logic [9:0]          mem_we,
  output logic [9:0][7:0]     mem_addr,
  output logic [9:0][127:0]   mem_wdata,
  input  logic [9:0][127:0]   mem_rdata
);

  // unit clock gates
  logic datapath_clk;
  logic scalar_clk;

  wfr_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (busy),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // step clocks of the stencil and the grid transfer
  logic g1_clk;
  logic g2_clk;
  logic restrict_clk;
  logic g1_valid;
  logic g2_valid;
  logic r1_valid;
  logic restrict_on;

  wfr_clock_gate u_g1_gate (
    .clk         (clk),
    .enable      (g1_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (g1_clk)
  );

  wfr_clock_gate u_g2_gate (
    .clk         (clk),
    .enable      (g2_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (g2_clk)
  );

  wfr_clock_gate u_restrict_gate (
    .clk         (clk),
    .enable      (r1_valid && restrict_on),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (restrict_clk)
  );

  wfr_clock_gate u_scalar_gate (
    .clk         (clk),
    .enable      (busy),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (scalar_clk)
  );

  // sequencer
  logic [9:0]       cmd_ce;
  logic [9:0]       cmd_we;
  logic [9:0][7:0]  cmd_addr;
  logic [9:0][1:0]  cmd_wsel;
  logic             cap_i_en;
  logic [3:0]       cap_i_mem;
  logic             cap_j_en;
  logic [3:0]       cap_j_mem;
  logic             cap_a_en;
  logic [3:0]       cap_a_mem;
  logic             cap_b_en;
  logic [3:0]       cap_b_mem;
  logic             coarse_load;
  logic             coarse_zero;
  logic             coarse_slot;
  logic [1:0]       coarse_word;
  logic [1:0]       level;
  logic [2:0]       g_mode;
  logic [3:0]       src_shift;
  logic [3:0]       coarse_shift;
  logic [1:0]       a_mode;
  logic             centre_pointwise;
  logic [3:0]       centre_shift;
  logic [2:0]       lane_mode;
  logic             dot_rz;
  logic [3:0]       narrow_shift;
  logic [3:0]       value_shift;
  logic [5:0]       g0_row;
  logic [2:0]       g0_word;
  logic             g0_sub;
  logic [5:0]       g1_row;
  logic [2:0]       g1_word;
  logic             g1_sub;
  logic [5:0]       g2_row;
  logic [2:0]       g2_word;
  logic             g2_sub;
  logic [2:0]       a2_word;
  logic             a2_sub;
  logic [5:0]       r1_row;
  logic [2:0]       r1_word;
  logic             r1_sub;
  logic             pa_sub;
  logic             pb_sub;
  logic [1:0]       pb_pick;
  logic             hold_take;
  logic             late_word;
  logic [LANES-1:0] main_count;
  logic [LANES-1:0] x_count;
  logic             track_clear;
  logic             dot_clear;
  logic             dot_take;
  logic             sum_clear;
  logic             sum_take;
  logic             r_sum_clear;
  logic             r_sum_take;
  logic [28:0]      track_all;
  logic [4:0]       sat_events;
  logic             start_alpha;
  logic             start_beta;
  logic             store_rz;
  logic             start_mean;
  logic [8:0]       div_shift;
  logic [3:0]       p_shift;
  logic             coef_ready;

  wfr_sequencer u_sequencer (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst              (rst),
    .frame_ready      (frame_ready),
    .frame_start      (frame_start),
    .iterations       (iterations),
    .frame_loaded     (frame_loaded),
    .b_we             (b_we),
    .b_saturations    (b_saturations),
    .b_exponent       (b_exponent),
    .busy             (busy),
    .sat_count        (sat_count),
    .turnaround_max   (turnaround_max),
    .frame_done       (frame_done),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .cmd_ce           (cmd_ce),
    .cmd_we           (cmd_we),
    .cmd_addr         (cmd_addr),
    .cmd_wsel         (cmd_wsel),
    .cap_i_en         (cap_i_en),
    .cap_i_mem        (cap_i_mem),
    .cap_j_en         (cap_j_en),
    .cap_j_mem        (cap_j_mem),
    .cap_a_en         (cap_a_en),
    .cap_a_mem        (cap_a_mem),
    .cap_b_en         (cap_b_en),
    .cap_b_mem        (cap_b_mem),
    .coarse_load      (coarse_load),
    .coarse_zero      (coarse_zero),
    .coarse_slot      (coarse_slot),
    .coarse_word      (coarse_word),
    .level            (level),
    .g_mode           (g_mode),
    .src_shift        (src_shift),
    .coarse_shift     (coarse_shift),
    .a_mode           (a_mode),
    .centre_pointwise (centre_pointwise),
    .centre_shift     (centre_shift),
    .restrict_on      (restrict_on),
    .lane_mode        (lane_mode),
    .dot_rz           (dot_rz),
    .narrow_shift     (narrow_shift),
    .value_shift      (value_shift),
    .g0_row           (g0_row),
    .g0_word          (g0_word),
    .g0_sub           (g0_sub),
    .g1_valid         (g1_valid),
    .g1_row           (g1_row),
    .g1_word          (g1_word),
    .g1_sub           (g1_sub),
    .g2_valid         (g2_valid),
    .g2_row           (g2_row),
    .g2_word          (g2_word),
    .g2_sub           (g2_sub),
    .a2_word          (a2_word),
    .a2_sub           (a2_sub),
    .r1_valid         (r1_valid),
    .r1_row           (r1_row),
    .r1_word          (r1_word),
    .r1_sub           (r1_sub),
    .pa_sub           (pa_sub),
    .pb_sub           (pb_sub),
    .pb_pick          (pb_pick),
    .hold_take        (hold_take),
    .late_word        (late_word),
    .main_count       (main_count),
    .x_count          (x_count),
    .track_clear      (track_clear),
    .dot_clear        (dot_clear),
    .dot_take         (dot_take),
    .sum_clear        (sum_clear),
    .sum_take         (sum_take),
    .r_sum_clear      (r_sum_clear),
    .r_sum_take       (r_sum_take),
    .track_all        (track_all),
    .sat_events       (sat_events),
    .start_alpha      (start_alpha),
    .start_beta       (start_beta),
    .store_rz         (store_rz),
    .start_mean       (start_mean),
    .div_shift        (div_shift),
    .p_shift          (p_shift),
    .coef_ready       (coef_ready)
  );

  // read captures
  logic [127:0] src_row_i;
  logic [127:0] src_row_j;
  logic [127:0] pointwise_a;
  logic [127:0] pointwise_b;

  function automatic logic [127:0] pick(input logic [9:0][127:0] words, input logic [3:0] index);
    pick = '0;
    for (int m = 0; m < 10; m++) begin
      if (index == 4'(m)) begin
        pick = words[m];
      end
    end
  endfunction

  always_ff @(posedge datapath_clk) begin
    if (cap_i_en) begin
      src_row_i <= pick(mem_rdata, cap_i_mem);
    end
    if (cap_j_en) begin
      src_row_j <= pick(mem_rdata, cap_j_mem);
    end
    if (cap_a_en) begin
      pointwise_a <= pick(mem_rdata, cap_a_mem);
    end
    if (cap_b_en) begin
      pointwise_b <= pick(mem_rdata, cap_b_mem);
    end
  end

  // grid transfer
  logic [LANES-1:0][PW-1:0] prolong_i;
  logic [LANES-1:0][PW-1:0] prolong_j;
  logic [LANES-1:0][AW-1:0] a2_value;
  logic [LANES-1:0][GW-1:0] a2_centre_g;
  logic [LANES-1:0][15:0]   a2_centre_m;
  logic [LANES-1:0][31:0]   restrict_value;

  // coarse-row buffer clock
  logic coarse_clk;

  wfr_clock_gate u_coarse_gate (
    .clk         (datapath_clk),
    .enable      (coarse_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (coarse_clk)
  );

  // the coarse rows take an edge only with coarse_load
  always_ff @(posedge coarse_clk) begin
    if (!scan_en) begin
      assert (coarse_load !== 1'b0);
    end
  end

  wfr_transfer u_transfer (
    .clk            (datapath_clk),
    .g1_clk         (g1_clk),
    .restrict_clk   (restrict_clk),
    .coarse_clk     (coarse_clk),
    .level          (level),
    .coarse_slot    (coarse_slot),
    .coarse_word    (coarse_word),
    .coarse_zero    (coarse_zero),
    .coarse_data    (mem_rdata[MEM_CE]),
    .g0_row         (g0_row),
    .g0_word        (g0_word),
    .g0_sub         (g0_sub),
    .prolong_i      (prolong_i),
    .prolong_j      (prolong_j),
    .r1_row         (r1_row),
    .r1_word        (r1_word),
    .r1_sub         (r1_sub),
    .a2_value       (a2_value),
    .restrict_value (restrict_value)
  );

  // stencil
  wfr_stencil u_stencil (
    .clk              (datapath_clk),
    .g1_clk           (g1_clk),
    .g2_clk           (g2_clk),
    .level            (level),
    .g_mode           (g_mode),
    .src_shift        (src_shift),
    .coarse_shift     (coarse_shift),
    .a_mode           (a_mode),
    .centre_pointwise (centre_pointwise),
    .centre_shift     (centre_shift),
    .src_row_i        (src_row_i),
    .src_row_j        (src_row_j),
    .pointwise        (pointwise_a),
    .prolong_i        (prolong_i),
    .prolong_j        (prolong_j),
    .g1_row           (g1_row),
    .g1_word          (g1_word),
    .g1_sub           (g1_sub),
    .g2_row           (g2_row),
    .g2_word          (g2_word),
    .g2_sub           (g2_sub),
    .a2_word          (a2_word),
    .a2_sub           (a2_sub),
    .a2_value         (a2_value),
    .a2_centre_g      (a2_centre_g),
    .a2_centre_m      (a2_centre_m)
  );

  // scalar unit
  logic [PW-1:0] coef;
  logic [6:0]    shift_q;
  logic [6:0]    shift_p;
  logic [16:0]   mean;
  logic [DW-1:0] dot_result;
  logic [29:0]   x_sum;

  wfr_scalar u_scalar (
    .clk         (scalar_clk),
    .rst         (rst),
    .start_alpha (start_alpha),
    .start_beta  (start_beta),
    .store_rz    (store_rz),
    .start_mean  (start_mean),
    .dot_total   (dot_result),
    .x_sum       (x_sum),
    .div_shift   (div_shift),
    .p_shift     (p_shift),
    .coef        (coef),
    .shift_q     (shift_q),
    .shift_p     (shift_p),
    .coef_ready  (coef_ready),
    .mean        (mean)
  );

  // lanes
  logic [127:0] main_word;
  logic [127:0] x_word;

  wfr_lanes u_lanes (
    .clk            (datapath_clk),
    .rst            (rst),
    .mode           (lane_mode),
    .dot_rz         (dot_rz),
    .narrow_shift   (narrow_shift),
    .value_shift    (value_shift),
    .coef           (coef),
    .shift_q        (shift_q),
    .shift_p        (shift_p),
    .mean           (mean),
    .track_clear    (track_clear),
    .a2_value       (a2_value),
    .centre_g       (a2_centre_g),
    .centre_m       (a2_centre_m),
    .pointwise_a    (pointwise_a),
    .pointwise_b    (pointwise_b),
    .pa_sub         (pa_sub),
    .pb_sub         (pb_sub),
    .pb_pick        (pb_pick),
    .restrict_value (restrict_value),
    .main_count     (main_count),
    .x_count        (x_count),
    .dot_clear      (dot_clear),
    .dot_take       (dot_take),
    .sum_clear      (sum_clear),
    .sum_take       (sum_take),
    .r_sum_clear    (r_sum_clear),
    .r_sum_take     (r_sum_take),
    .hold_take      (hold_take),
    .late_word      (late_word),
    .main_word      (main_word),
    .x_word         (x_word),
    .dot_result     (dot_result),
    .x_sum          (x_sum),
    .sat_events     (sat_events),
    .track_all      (track_all)
  );

  assign out_data = main_word;

  // macro ports; the intake writes b into the r banks while the solver is idle
  always_comb begin
    for (int m = 0; m < 10; m++) begin
      mem_ce[m] = cmd_ce[m];
      mem_we[m] = cmd_we[m];
      mem_addr[m] = cmd_addr[m];
      case (cmd_wsel[m])
        2'd1:    mem_wdata[m] = x_word;
        2'd2:    mem_wdata[m] = src_row_i;
        2'd3:    mem_wdata[m] = '0;
        default: mem_wdata[m] = main_word;
      endcase
    end
    if (b_we) begin
      mem_ce[MEM_R0 + {31'd0, b_row[0]}] = 1'b1;
      mem_we[MEM_R0 + {31'd0, b_row[0]}] = 1'b1;
      mem_addr[MEM_R0 + {31'd0, b_row[0]}] = {b_row[5:1], b_word};
      mem_wdata[MEM_R0 + {31'd0, b_row[0]}] = b_data;
    end
  end

  // the intake writes only while the solver leaves the r banks alone
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(b_we && (cmd_ce[MEM_R0] || cmd_ce[MEM_R0 + 1])));
    end
  end

endmodule
