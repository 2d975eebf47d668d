// The core clock is gated at the root by the registered m_axis_tready, so the
// whole core freezes in the cycle after ready was sampled low. The lite clock is
// the free-running clock gated on alternate cycles by a toggle register. On a
// lite reset lite_phase stops after at most one more pulse, while the divider
// gate is held open so that the lite registers take their reset from
// power-up on. The lite reset is held for the first two lite edges after
// release, so the first lite cycle is a full period.
module wfr_clocks (
  input  logic clk,
  input  logic rst_n,
  input  logic lite_rst_n,
  input  logic m_axis_tready,
  input  logic scan_en,
  output logic core_gclk,
  output logic core_rst,
  output logic core_run,
  output logic core_fresh,
  output logic ready_west_q,
  output logic lite_clk,
  output logic lite_rst,
  output logic lite_close,
  output logic lite_open,
  output logic lite_enable,
  output logic lite_phase
);

  logic ready_q;
  logic core_reset_pin;
  logic lite_reset_pin;
  logic lite_rst_sync;
  logic lite_hold;
  logic lite_gate_hold;
  logic lite_toggle;
  logic toggle_next;
  logic [1:0] stretch;

  // reset synchronizers
  assign core_reset_pin = ~rst_n;
  assign lite_reset_pin = ~lite_rst_n;

  wfr_sync u_core_sync (
    .clk (clk),
    .d   (core_reset_pin),
    .q   (core_rst)
  );

  wfr_sync u_lite_sync (
    .clk (clk),
    .d   (lite_reset_pin),
    .q   (lite_rst_sync)
  );

  // registered ready, east and west copies
  always_ff @(posedge clk) begin
    ready_q <= m_axis_tready;
    ready_west_q <= m_axis_tready;
  end

  assign core_run = ready_q | core_rst;

  // high in a cycle that follows an enabled core edge
  always_ff @(posedge clk) begin
    core_fresh <= core_run;
  end

  // stall gate
  wfr_clock_gate u_stall_gate (
    .clk         (clk),
    .enable      (ready_q),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gclk        (core_gclk)
  );

  // The toggle stops one cycle after the synchronized reset, after at most
  // one more lite edge. The divider gate is held open only from the cycle
  // after that, so every lite edge up to then is one that lite_phase shows.
  always_ff @(posedge clk) begin
    lite_hold <= lite_rst_sync;
    lite_gate_hold <= lite_hold;
  end

  assign toggle_next = ~lite_toggle & ~lite_hold;

  always_ff @(posedge clk) begin
    lite_toggle <= toggle_next;
    lite_phase <= toggle_next;
  end

  assign lite_enable = lite_toggle;

  // two lite edges of reset after release
  always_ff @(posedge clk) begin
    if (lite_gate_hold) begin
      stretch <= 2'd0;
    end
    else if (lite_toggle && !stretch[1]) begin
      stretch <= stretch + 2'd1;
    end
  end

  // The AXI4-Lite port closes at the last lite edge that lite_phase shows,
  // and the registers behind it take the reset only at the edges that the
  // held-open gate gives after it. The port stays closed while any stage
  // of the reset is high, so a pulse of a single cycle can't reopen it.
  assign lite_close = lite_rst_sync | lite_hold | lite_gate_hold | ~stretch[1];
  assign lite_rst = lite_gate_hold | ~stretch[1];
  assign lite_open = ~lite_rst_sync & ~lite_hold & ~lite_gate_hold & (stretch == 2'd1);

  // Held open during the reset, so that the lite registers are known before
  // release even from an unknown power-up state. The outside master still
  // sees lite_phase low, so it never runs at the core rate.
  wfr_clock_gate u_lite_gate (
    .clk         (clk),
    .enable      (lite_toggle),
    .reset       (lite_gate_hold),
    .test_enable (scan_en),
    .gclk        (lite_clk)
  );

  // ready copies agree
  assert property (@(posedge clk) ready_q === ready_west_q);

  // lite_phase copies the toggle, while the gate enable also takes the reset
  assert property (@(posedge clk) lite_phase === lite_toggle);

endmodule
