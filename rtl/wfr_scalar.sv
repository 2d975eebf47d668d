// Scalar unit: alpha and beta by a radix-4 divider, and the piston mean
//
// A division takes the magnitudes of its operands, finds their bit lengths,
// keeps the top 24 bits of each, and runs nine radix-4 steps with the three
// multiples of the divisor compared in parallel, which gives the 17-bit
// quotient. The mantissa, the exponent and both lane shift amounts are then
// formed and loaded into the broadcast registers 14 cycles after the start.
module wfr_scalar
  import wfr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 start_alpha,
  input  logic                 start_beta,
  input  logic                 store_rz,
  input  logic                 start_mean,
  input  logic [DW-1:0]        dot_total,
  input  logic [29:0]          x_sum,
  input  logic [8:0]           div_shift,
  input  logic [3:0]           p_shift,

  output logic [PW-1:0]        coef,
  output logic [6:0]           shift_q,
  output logic [6:0]           shift_p,
  output logic                 coef_ready,
  output logic [16:0]          mean
);

  // RZ of the last V-cycle
  logic signed [DW-1:0] rz;

  always_ff @(posedge clk) begin
    if (store_rz || start_beta) begin
      rz <= dot_total;
    end
  end

  // divider control
  logic [3:0] step;
  logic       running;
  logic       finish;
  logic       load_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      step <= '0;
      finish <= 1'b0;
      load_out <= 1'b0;
      coef_ready <= 1'b0;
    end else begin
      finish <= running && (step == 4'd10);
      load_out <= finish;
      if (start_alpha || start_beta) begin
        running <= 1'b1;
        step <= '0;
        coef_ready <= 1'b0;
      end else if (running) begin
        step <= step + 4'd1;
        if (step == 4'd10) begin
          running <= 1'b0;
        end
      end
      if (load_out) begin
        coef_ready <= 1'b1;
      end
    end
  end

  // magnitudes and signs
  logic [DW-1:0]      num_mag;
  logic [DW-1:0]      den_mag;
  logic               negative;
  logic               zero;
  logic signed [8:0]  shift_in;
  logic [3:0]         p_shift_in;

  always_ff @(posedge clk) begin
    if (start_alpha || start_beta) begin
      logic signed [DW-1:0] num;
      logic signed [DW-1:0] den;
      num = start_alpha ? rz : signed'(dot_total);
      den = start_alpha ? signed'(dot_total) : rz;
      num_mag <= num[DW-1] ? DW'(-num) : DW'(num);
      den_mag <= den[DW-1] ? DW'(-den) : DW'(den);
      negative <= num[DW-1] ^ den[DW-1];
      zero <= (num == '0) || (den == '0);
      shift_in <= signed'(div_shift);
      p_shift_in <= p_shift;
    end
  end

  // bit lengths
  function automatic logic [5:0] bit_length(input logic [DW-1:0] value);
    bit_length = '0;
    for (int b = 0; b < DW; b++) begin
      if (value[b]) begin
        bit_length = 6'(b + 1);
      end
    end
  endfunction

  logic [5:0] num_len;
  logic [5:0] den_len;

  always_ff @(posedge clk) begin
    if (running && step == 4'd0) begin
      num_len <= bit_length(num_mag);
      den_len <= bit_length(den_mag);
    end
  end

  // top 24 bits, then nine radix-4 steps
  logic [25:0] remainder;
  logic [23:0] divisor;
  logic [17:0] quotient;

  always_ff @(posedge clk) begin
    if (running && step == 4'd1) begin
      remainder <= 26'((num_mag << (6'(DW) - num_len)) >> (DW - 24));
      divisor <= 24'((den_mag << (6'(DW) - den_len)) >> (DW - 24));
      quotient <= '0;
    end else if (running && step >= 4'd2) begin
      logic [25:0] partial;
      logic [25:0] one;
      logic [25:0] two;
      logic [25:0] three;
      logic [1:0]  digit;
      partial = (step == 4'd2) ? remainder : (remainder << 2);
      one = 26'(divisor);
      two = 26'(divisor) << 1;
      three = (26'(divisor) << 1) + 26'(divisor);
      if (partial >= three) begin
        digit = 2'd3;
      end else if (partial >= two) begin
        digit = 2'd2;
      end else if (partial >= one) begin
        digit = 2'd1;
      end else begin
        digit = 2'd0;
      end
      remainder <= partial - 26'(digit) * one;
      quotient <= {quotient[15:0], digit};
    end
  end

  // mantissa, exponent and lane shifts
  // The lanes take scale(P, k) with k clamped to -40 to 8 as a right shift:
  // bit 6 set for k = 8 (no shift), else 7 - k, the shift before rounding.
  function automatic logic [6:0] clamp_shift(input logic signed [10:0] value);
    if (value >= 11'sd8) begin
      clamp_shift = 7'b100_0000;
    end else if (value < -11'sd40) begin
      clamp_shift = 7'd47;
    end else begin
      clamp_shift = 7'(11'sd7 - value);
    end
  endfunction

  logic [PW-1:0] coef_next;
  logic [6:0]    shift_q_next;
  logic [6:0]    shift_p_next;

  always_ff @(posedge clk) begin
    if (finish) begin
      logic signed [10:0] exponent;
      exponent = 11'(num_len) - 11'(den_len) - 11'sd16 + 11'(shift_in);
      if (zero) begin
        exponent = '0;
      end
      coef_next <= zero ? '0 : (negative ? PW'(-quotient) : quotient);
      shift_q_next <= clamp_shift(exponent + 11'(p_shift_in) - 11'sd4);
      shift_p_next <= clamp_shift(exponent + 11'(p_shift_in));
    end
  end

  // broadcast registers
  always_ff @(posedge clk) begin
    if (load_out) begin
      coef <= coef_next;
      shift_q <= shift_q_next;
      shift_p <= shift_p_next;
    end
  end

  // xm = floor(SX 4509 / 2^24)
  logic signed [43:0] mean_high;
  logic signed [43:0] mean_low;
  logic               mean_step;

  always_ff @(posedge clk) begin
    logic signed [43:0] sum;
    sum = 44'(signed'(x_sum));
    mean_high <= (sum <<< 12) + (sum <<< 8) + (sum <<< 7) + (sum <<< 4);
    mean_low <= (sum <<< 3) + (sum <<< 2) + sum;
    mean_step <= start_mean;
    if (mean_step) begin
      mean <= 17'((mean_high + mean_low) >>> 24);
    end
  end

endmodule
