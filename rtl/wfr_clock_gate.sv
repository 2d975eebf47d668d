// Clock gate around the kit ICG cell
module wfr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gclk
);

  logic enable_any;

  assign enable_any = enable | reset;

  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable_any),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
