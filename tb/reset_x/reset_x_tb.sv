// Four-state reset run: no control output may be unknown after both resets
`timescale 1ns/1ps

module reset_x_tb #(
  parameter bit APPLY_LITE_RESET = 1'b1
);

  localparam real PERIOD_NS    = 0.909;
  localparam int  RESET_CYCLES = 4;
  localparam int  LITE_RESET_CYCLES = 6;
  localparam int  RUN_CYCLES   = 1000;
  localparam int  OUTPUTS      = 17;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lite_rst_n = !APPLY_LITE_RESET;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         lite_phase;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  huntsman_wfr dut (.*);

  // control outputs
  logic [OUTPUTS-1:0] control;
  string              names [OUTPUTS] = '{
    "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready", "s_axil_wready",
    "s_axil_arready", "s_axil_bvalid", "s_axil_rvalid", "lite_phase",
    "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
    "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"};

  assign control = {scan_out, lite_phase, s_axil_rvalid, s_axil_bvalid, s_axil_arready,
                    s_axil_wready, s_axil_awready, m_axis_tlast, m_axis_tvalid, s_axis_tready};

  int  first_unknown [OUTPUTS];
  int  unknown_cycles [OUTPUTS];
  int  cycle;
  bit  running = 1'b0;
  int  beats_taken = 0;
  bit  write_done = 1'b0;
  bit  read_done = 1'b0;

  // Outputs are sampled at the falling edge, half a cycle after they change.
  always @(negedge clk) begin
    if (running) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = cycle;
          end
          unknown_cycles[index]++;
        end
      end
      cycle++;
    end
  end

  // slopes: a flush beat with tlast, then a frame's first beats
  task automatic send_slopes();
    int beat = 0;
    s_axis_tvalid = 1'b1;
    s_axis_tlast = 1'b1;
    s_axis_tdata = 64'h0001_fffe_0002_fffd;
    forever begin
      bit taken;
      taken = (s_axis_tready === 1'b1);
      @(negedge clk);
      if (taken) begin
        beats_taken++;
        beat++;
        s_axis_tlast = 1'b0;
        s_axis_tdata = {4{16'(beat * 7)}};
      end
    end
  endtask

  // AXI4-Lite: lite_phase is high in the core cycle that ends on a lite edge
  task automatic lite_write(input logic [7:0] address, input logic [31:0] data);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    repeat (64) begin
      bit edge_ahead;
      bit aw_taken;
      bit w_taken;
      bit b_taken;
      edge_ahead = (lite_phase === 1'b1);
      aw_taken = edge_ahead && s_axil_awvalid && (s_axil_awready === 1'b1);
      w_taken = edge_ahead && s_axil_wvalid && (s_axil_wready === 1'b1);
      b_taken = edge_ahead && (s_axil_bvalid === 1'b1);
      @(negedge clk);
      if (aw_taken) s_axil_awvalid = 1'b0;
      if (w_taken) s_axil_wvalid = 1'b0;
      if (b_taken) begin
        s_axil_bready = 1'b0;
        write_done = 1'b1;
        break;
      end
    end
  endtask

  task automatic lite_read(input logic [7:0] address);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    repeat (64) begin
      bit edge_ahead;
      bit ar_taken;
      bit r_taken;
      edge_ahead = (lite_phase === 1'b1);
      ar_taken = edge_ahead && s_axil_arvalid && (s_axil_arready === 1'b1);
      r_taken = edge_ahead && (s_axil_rvalid === 1'b1);
      @(negedge clk);
      if (ar_taken) s_axil_arvalid = 1'b0;
      if (r_taken) begin
        s_axil_rready = 1'b0;
        read_done = 1'b1;
        break;
      end
    end
  endtask

  initial begin
    int failed;

    for (int index = 0; index < OUTPUTS; index++) begin
      first_unknown[index] = -1;
      unknown_cycles[index] = 0;
    end

    // each reset for its stated minimum, counted from the later release
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (LITE_RESET_CYCLES - RESET_CYCLES) @(negedge clk);
    lite_rst_n = 1'b1;
    cycle = 0;
    running = 1'b1;

    fork
      send_slopes();
      begin
        repeat (16) @(negedge clk);
        lite_write(8'h04, 32'd4);
        lite_read(8'h00);
      end
    join_none

    repeat (RUN_CYCLES) @(negedge clk);
    running = 1'b0;

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] > 0) begin
        failed++;
        $display("%s: unknown in %0d cycles, first at cycle %0d", names[index], unknown_cycles[index],
                 first_unknown[index]);
      end
    end
    $display("traffic: %0d slope beats taken, AXI4-Lite write %0s, read %0s", beats_taken,
             write_done ? "done" : "not done", read_done ? "done" : "not done");
    if (failed > 0) begin
      $error("RESET X FAIL %0d of %0d control outputs unknown in %0d cycles after reset", failed, OUTPUTS,
             RUN_CYCLES);
    end else begin
      $display("RESET X PASS %0d control outputs known for %0d cycles after reset", OUTPUTS, RUN_CYCLES);
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * (RESET_CYCLES + RUN_CYCLES + 100));
    $error("RESET X FAIL watchdog");
    $finish;
  end

endmodule

// The same run with the AXI4-Lite reset never applied, which must leave the
// AXI4-Lite outputs unknown.
module reset_x_no_lite_reset_tb;
  reset_x_tb #(.APPLY_LITE_RESET(1'b0)) run ();
endmodule
