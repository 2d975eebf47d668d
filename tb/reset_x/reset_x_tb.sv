// Four-state reset run: every reset register known at the end of its domain's reset, and no
// control output unknown after both resets
`timescale 1ns/1ps

module reset_x_tb #(
  parameter bit APPLY_LITE_RESET = 1'b1
);

  localparam real PERIOD_NS    = 0.909;
  localparam int  RESET_CYCLES = 4;
  localparam int  LITE_RESET_CYCLES = 6;
  localparam int  RUN_CYCLES   = 1000;
  localparam int  OUTPUTS      = 17;
  localparam int  SHOWN        = 10;

  // The core registers last see core_rst at rising edge RESET_CYCLES + 2, behind the two
  // synchronizer flops, and the AXI4-Lite registers last see lite_rst at rising edge
  // LITE_RESET_CYCLES + 7, the second lite edge after lite_gate_hold falls, so each domain is
  // checked at the falling edge after its own last reset edge.
  localparam int  CORE_CHECK_EDGE = RESET_CYCLES + 2;
  localparam int  LITE_CHECK_EDGE = LITE_RESET_CYCLES + 7;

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

  // reset registers, listed from the RTL for each view
  int    registers_known [2];
  int    registers_unknown [2];
  int    registers_unclocked [2];
  bit    registers_checked [2];
  string domain_names [2] = '{"core", "lite"};
  int    timing_wrong = 0;

`include "reset_registers.svh"

  // The simulator takes a clock going from 0 to X as a rising edge, so a gated RTL clock whose
  // gate may be closed still passes the reset. In the RTL a bit therefore counts as known only
  // where its clock also rose from 0 to 1 while its domain's reset was high.
  function automatic void note_clock(input int clock, input logic value);
    if (clock_previous[clock] === 1'b0 && value === 1'b1) begin
      for (int domain = 0; domain < 2; domain++) begin
        if (reset_net(domain) === 1'b1) begin
          clean_reset_edge[clock][domain] = 1'b1;
        end
      end
    end
    clock_previous[clock] = value;
  endfunction

  function automatic void note_register(input int domain, input int clock, input logic value, input string name);
    if ($isunknown(value)) begin
      if (registers_unknown[domain] < SHOWN) begin
        $display("unknown register: %s (%s reset)", name, domain_names[domain]);
      end
      registers_unknown[domain]++;
    end else if (clock >= 0 && !clean_reset_edge[clock][domain]) begin
      if (registers_unclocked[domain] < SHOWN) begin
        $display("unknown register: %s (%s reset, %s never rose from 0 to 1 during it)", name,
                 domain_names[domain], clock_names[clock]);
      end
      registers_unclocked[domain]++;
    end else begin
      registers_known[domain]++;
    end
  endfunction

  // The reset nets are checked in the RTL only: high before the checked edge and low after it.
  task automatic check_at(input int domain, input int edges);
    logic previous;
    repeat (edges - 1) @(negedge clk);
    previous = reset_net(domain);
    @(negedge clk);
    if (RESET_NETS && !(previous === 1'b1 && reset_net(domain) === 1'b0)) begin
      $display("reset timing: %s reset is %b before edge %0d and %b after it", domain_names[domain], previous,
               edges, reset_net(domain));
      timing_wrong++;
    end
    if (domain == 0) begin
      check_core_registers();
    end else begin
      check_lite_registers();
    end
    registers_checked[domain] = 1'b1;
  endtask

  initial begin
    fork
      check_at(0, CORE_CHECK_EDGE);
      check_at(1, LITE_CHECK_EDGE);
    join_none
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
    int unknown_bits;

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
    unknown_bits = 0;
    for (int domain = 0; domain < 2; domain++) begin
      unknown_bits += registers_unknown[domain] + registers_unclocked[domain];
      $display("REGISTERS %s: %0d known, %0d unknown, %0d without a clean reset edge%s", domain_names[domain],
               registers_known[domain], registers_unknown[domain], registers_unclocked[domain],
               registers_checked[domain] ? "" : ", not checked");
    end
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
    end else if (unknown_bits > 0) begin
      $error("RESET X FAIL %0d reset register bits unknown at the end of reset, %0d control outputs known",
             unknown_bits, OUTPUTS);
    end else if (timing_wrong > 0 || !registers_checked[0] || !registers_checked[1]) begin
      $error("RESET X FAIL registers not checked at the end of reset, %0d control outputs known", OUTPUTS);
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
