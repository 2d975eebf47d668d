// Scan shift flush through every chain of a netlist with scan stitched
`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chain_plan::*;

  localparam real PERIOD_NS = 10.0;
  localparam int  FLUSH     = LONGEST + 16;
  localparam int  PATTERN   = LONGEST + 512;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         lite_rst_n = 1'b1;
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
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  huntsman_wfr dut (.*);

  // The resets stay inactive and scan_en stays high for the whole run, as on
  // the tester. Inputs change and outputs are sampled at the falling edge.
  bit          sent [CHAINS][PATTERN];
  logic        level [CHAINS];
  int          measured [CHAINS];
  int          mismatches [CHAINS];
  int          unknown [CHAINS];
  int          failed_chains;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end

    // flush
    repeat (FLUSH) begin
      @(negedge clk);
      scan_in = '0;
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      level[chain] = scan_out[chain];
    end

    // marker, then random bits
    for (int cycle = 0; cycle < PATTERN; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic out;
        out = scan_out[chain];
        if ($isunknown(out)) begin
          unknown[chain]++;
        end else if (measured[chain] < 0) begin
          if (out !== level[chain]) begin
            measured[chain] = cycle;
          end
        end else if (out !== (sent[chain][cycle - measured[chain]] ^ level[chain])) begin
          mismatches[chain]++;
        end
        sent[chain][cycle] = (cycle == 0) ? 1'b1 : 1'($urandom_range(1));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // results against the traced chains
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      bit    inverted;
      inverted = (level[chain] === 1'b1);
      verdict = "ok";
      if ($isunknown(level[chain])) begin
        verdict = "output unknown after the flush";
      end else if (measured[chain] < 0) begin
        verdict = "marker never arrived";
      end else if (measured[chain] != LENGTH[chain]) begin
        verdict = $sformatf("length %0d, traced %0d", measured[chain], LENGTH[chain]);
      end else if (inverted != INVERTED[chain]) begin
        verdict = $sformatf("inversion %0d, traced %0d", inverted, INVERTED[chain]);
      end else if (mismatches[chain] > 0 || unknown[chain] > 0) begin
        verdict = $sformatf("%0d bits wrong, %0d unknown", mismatches[chain], unknown[chain]);
      end
      $display("chain %0d: length %0d inverted %0d checked %0d bits: %s", chain, measured[chain],
               inverted, (measured[chain] < 0) ? 0 : PATTERN - measured[chain], verdict);
      if (verdict != "ok") begin
        failed_chains++;
      end
    end

    if (failed_chains > 0) begin
      $error("SCAN SHIFT FAIL %0d of %0d chains", failed_chains, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS %0d chains", CHAINS);
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * (FLUSH + PATTERN + 64));
    $error("SCAN SHIFT FAIL watchdog");
    $finish;
  end

endmodule
