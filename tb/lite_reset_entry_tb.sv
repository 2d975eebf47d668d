// Testbench of the AXI4-Lite reset entry, with transfers offered in every cycle around the fall of lite_rst_n
`timescale 1ns/1ps

module lite_reset_entry_tb;

  localparam real PERIOD_NS = 0.909;
  localparam int OFFSETS = 12;
  localparam int HOLD_CYCLES = 6;
  localparam int SETTLE_EDGES = 12;
  localparam int WATCHDOG_CYCLES = 20000;

  localparam logic [7:0]  REG_ID = 8'h00;
  localparam logic [7:0]  REG_CONTROL = 8'h04;
  localparam logic [31:0] ID_VALUE = 32'h5746_5231;
  localparam logic [1:0]  OKAY = 2'd0;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lite_rst_n = 1'b0;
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
  logic [7:0]   s_axil_awaddr = REG_CONTROL;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = 32'd3;
  logic [3:0]   s_axil_wstrb = 4'h1;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr = REG_ID;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         lite_phase;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  huntsman_wfr dut (.*);

  // monitor state
  int cycle = 0;
  int failures = 0;
  int trial = -1;
  bit running = 1'b0;
  bit stopping = 1'b0;
  int rise_cycle = 0;
  int lite_low = 0;
  int lite_edge_index = 0;
  int first_take_index = 0;
  int last_phase_edge = 0;
  int last_valid_edge = 0;
  int discarded = 0;
  int answered = 0;
  int aw_edges [$];
  int w_edges [$];
  int ar_edges [$];
  bit drop_aw = 1'b0;
  bit drop_w = 1'b0;
  bit drop_ar = 1'b0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL trial %0d: %s (cycle %0d)", trial, message, cycle);
  endtask

  // Outputs are sampled three quarters into a cycle, and a handshake counts
  // at the rising edge that ends the sampled cycle.
  initial begin
    forever begin
      bit lite_edge;
      bit aw_take;
      bit w_take;
      bit ar_take;
      bit b_take;
      bit r_take;
      bit ready_any;

      @(posedge clk);
      #(PERIOD_NS * 0.75);
      cycle++;
      lite_edge = lite_phase;
      aw_take = lite_edge && s_axil_awvalid && s_axil_awready;
      w_take = lite_edge && s_axil_wvalid && s_axil_wready;
      ar_take = lite_edge && s_axil_arvalid && s_axil_arready;
      b_take = lite_edge && s_axil_bvalid && s_axil_bready;
      r_take = lite_edge && s_axil_rvalid && s_axil_rready;
      ready_any = s_axil_awready || s_axil_wready || s_axil_arready;

      if (running) begin
        if ($isunknown({lite_phase, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
          fail("an AXI4-Lite control output or lite_phase is unknown");

        // entry and hold
        if (!lite_rst_n) begin
          lite_low++;
          lite_edge_index = 0;
          first_take_index = 0;
          if (ready_any)
            fail($sformatf("a ready is high at edge %0d after lite_rst_n fell", lite_low));
          if (aw_take || w_take || ar_take)
            fail($sformatf("transfer taken at lite edge %0d after lite_rst_n fell", lite_low));
          if (lite_edge)
            last_phase_edge = lite_low;
          if (s_axil_bvalid || s_axil_rvalid)
            last_valid_edge = lite_low;
        end

        // release
        else begin
          // responses still owed before the fall are discarded by the reset
          if (lite_low > 0) begin
            $display("trial %0d: lite_phase last high before edge %0d after the fall, bvalid or rvalid before edge %0d",
                     trial, last_phase_edge, last_valid_edge);
            discarded += ar_edges.size() + (aw_edges.size() > w_edges.size() ? aw_edges.size() : w_edges.size());
            aw_edges.delete();
            w_edges.delete();
            ar_edges.delete();
            last_phase_edge = 0;
            last_valid_edge = 0;
            rise_cycle = cycle;
          end
          lite_low = 0;
          if (lite_edge) begin
            lite_edge_index++;
            if (lite_edge_index == 1 && trial >= 0)
              $display("trial %0d: first lite edge at edge %0d after the rise", trial, cycle - rise_cycle + 1);
            if (lite_edge_index <= 2 && (ready_any || s_axil_bvalid || s_axil_rvalid))
              fail($sformatf("AXI4-Lite port active at lite edge %0d after release", lite_edge_index));
            if ((aw_take || ar_take) && first_take_index == 0) begin
              first_take_index = lite_edge_index;
              if (first_take_index != 3)
                fail($sformatf("first transfer after release taken at lite edge %0d, want 3", first_take_index));
            end
          end
        end

        // responses
        if (b_take) begin
          if (aw_edges.size() == 0 || w_edges.size() == 0)
            fail("write response with no write taken");
          else begin
            void'(aw_edges.pop_front());
            void'(w_edges.pop_front());
            answered++;
          end
          if (s_axil_bresp != OKAY)
            fail($sformatf("write response %0d, want OKAY", s_axil_bresp));
        end
        if (r_take) begin
          if (ar_edges.size() == 0)
            fail("read response with no read taken");
          else begin
            void'(ar_edges.pop_front());
            answered++;
          end
          if (s_axil_rresp != OKAY || s_axil_rdata != ID_VALUE)
            fail($sformatf("read response %0d data %h, want OKAY and %h", s_axil_rresp, s_axil_rdata, ID_VALUE));
        end
        if (aw_take)
          aw_edges.push_back(cycle);
        if (w_take)
          w_edges.push_back(cycle);
        if (ar_take)
          ar_edges.push_back(cycle);
      end

      // the master lets a valid go only once it is taken
      drop_aw = stopping && aw_take;
      drop_w = stopping && w_take;
      drop_ar = stopping && ar_take;
    end
  end

  // master outputs change at the falling edge
  always @(negedge clk) begin
    if (drop_aw)
      s_axil_awvalid = 1'b0;
    if (drop_w)
      s_axil_wvalid = 1'b0;
    if (drop_ar)
      s_axil_arvalid = 1'b0;
  end

  task automatic wait_lite_edges(input int count);
    int target;
    target = lite_edge_index + count;
    while (lite_edge_index < target)
      @(negedge clk);
  endtask

  // The fall lands offset cycles after a lite edge, at the falling edge of clk
  // or a tenth of a period after the rising edge.
  task automatic reset_trial(input int offset, input bit early);
    wait_lite_edges(SETTLE_EDGES);
    repeat (offset)
      @(negedge clk);
    if (early) begin
      @(posedge clk);
      #(PERIOD_NS * 0.1);
    end
    else begin
      @(negedge clk);
    end
    trial++;
    lite_rst_n = 1'b0;
    repeat (HOLD_CYCLES)
      @(negedge clk);
    lite_rst_n = 1'b1;
  endtask

  initial begin
    repeat (6)
      @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    running = 1'b1;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;

    for (int offset = 0; offset < OFFSETS; offset++) begin
      reset_trial(offset, 1'b0);
      reset_trial(offset, 1'b1);
    end

    // drain
    wait_lite_edges(SETTLE_EDGES);
    stopping = 1'b1;
    wait_lite_edges(8);
    if (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid)
      fail("last transfers not taken");
    if (aw_edges.size() + w_edges.size() + ar_edges.size() > 0)
      fail($sformatf("%0d transfers taken outside a reset have no response", aw_edges.size() + ar_edges.size()));

    $display("%0d trials, %0d responses, %0d transfers discarded by a reset before their response", trial + 1,
             answered, discarded);
    if (failures > 0) begin
      $display("BENCH FAIL lite reset entry: %0d failures", failures);
      $fatal(1, "lite reset entry");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(PERIOD_NS * WATCHDOG_CYCLES);
    $display("BENCH FAIL lite reset entry: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $fatal(1, "watchdog");
  end

endmodule
