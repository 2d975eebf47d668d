// Single-port 256x128 macro on a gated clock, with its read register
module wfr_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         macro_clk;
  logic [127:0] macro_rdata;
  logic         read_pending;

  // The macro sees an edge only in its access cycles. It has no reset, so
  // the gate is not held open during one.
  wfr_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (ce),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  // the macro is clocked only in its access cycles
  always_ff @(posedge macro_clk) begin
    if (!scan_en) begin
      assert (ce !== 1'b0);
    end
  end

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // read register
  always_ff @(posedge clk) begin
    read_pending <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
