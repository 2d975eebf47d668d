// Testbench of the AXI4-Lite reset entry, with transfers offered in every cycle around the fall of lite_rst_n
`timescale 1ns/1ps

module lite_reset_entry_tb;

  localparam real PERIOD_NS = 0.909;
  localparam int OFFSETS = 12;
  localparam int HOLD_CYCLES = 6;
  localparam int SETTLE_EDGES = 12;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int RESPONSE_EDGES = 16;
  localparam int PULSE_SHORTEST = 1;
  localparam int PULSE_LONGEST = 4;
  localparam int PULSE_OFFSETS = 4;
  localparam int BEAT_WAIT_EDGES = 40;
  localparam int BEAT_OFFSET_FIRST = -8;
  localparam int BEAT_OFFSET_LAST = 6;

  // Edge n is the n-th rising edge of clk after lite_rst_n falls or rises.
  localparam int OPEN_EDGES = 4;       // two marked lite edges
  localparam int RESET_EDGE = 5;       // registers take the reset
  localparam int LAST_SHUT_EDGE = 7;   // readies low until here
  localparam int FIRST_TAKE_EDGE = 9;  // first transfer taken

  localparam logic [7:0]  REG_ID = 8'h00;
  localparam logic [7:0]  REG_CONTROL = 8'h04;
  localparam logic [7:0]  REG_STATUS = 8'h08;
  localparam logic [7:0]  REG_FRAMES = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h5746_5231;
  localparam logic [3:0]  COUNT_RESET = 4'd4;
  localparam logic [1:0]  OKAY = 2'd0;
  localparam logic [1:0]  SLVERR = 2'd2;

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

  // Edge k is the k-th rising edge of clk. A pin change between edges k and
  // k+1 makes edge k+n edge n after it.
  int edges = 0;
  int fall_base = -1000;
  int rise_base = -2000;

  always @(negedge lite_rst_n) fall_base = edges;
  always @(posedge lite_rst_n) rise_base = edges;

  // monitor state
  int cycle = 0;
  int failures = 0;
  int trial = -1;
  string run_name = "power-up";
  bit running = 1'b0;
  int marked_count = 0;
  int latest_mark = -1000;
  int answered = 0;
  int discarded = 0;
  int write_answers = 0;
  int read_answers = 0;
  logic [1:0]  last_bresp = '0;
  logic [31:0] last_rdata = '0;
  logic [3:0]  control_model = COUNT_RESET;
  bit          framing_model = 1'b0;
  bit          framing_known = 1'b1;
  int beats_taken = 0;
  int last_beat_edge = -1;
  int last_write_edge = -1;
  logic [7:0] last_write_address = '0;

  // current lite reset
  bit in_reset = 1'b1;
  bit power_up = 1'b1;
  int fall_judged = -1000;
  int first_marked = 0;
  int last_marked = 0;
  int marks_after_fall = 0;
  int aw_taken_after = 0;
  int w_taken_after = 0;
  int ar_taken_after = 0;
  int b_answered_after = 0;
  int r_answered_after = 0;
  logic [31:0] r_answer_data = '0;
  bit bvalid_at_reset = 1'b0;
  bit rvalid_at_reset = 1'b0;
  bit aw_at_first_take = 1'b0;
  bit w_at_first_take = 1'b0;
  bit ar_at_first_take = 1'b0;
  int first_take_read_edge = -1;
  bit first_take_answered = 1'b0;
  logic [31:0] first_take_data = '0;

  // transfers awaiting response
  typedef struct packed {
    int          taken_edge;
    int          after_fall;  // 0 outside a reset
    bit          check_data;
    logic [1:0]  response;
    logic [7:0]  address;
    logic [31:0] data;
  } transfer_t;

  transfer_t writes [$];
  transfer_t reads [$];
  bit aw_half = 1'b0;
  bit w_half = 1'b0;
  logic [7:0] aw_half_address = '0;
  logic [3:0] w_half_data = '0;
  bit w_half_strobe = 1'b0;
  int aw_half_after = 0;
  int w_half_after = 0;
  int bvalid_due = 0;
  int bvalid_due_edge = 0;

  // master behaviour
  bit keep_writes = 1'b1;   // next write once taken
  bit keep_reads = 1'b1;    // ID and CONTROL in turn
  bit read_at_close = 1'b0; // CONTROL read at close
  bit drop_aw = 1'b0;
  bit drop_w = 1'b0;
  bit drop_ar = 1'b0;
  bit change_araddr = 1'b0;
  bit raise_ar = 1'b0;
  logic [7:0] next_araddr = REG_ID;

  // samples at three quarters
  bit          seen_phase;
  bit          seen_unknown;
  bit          seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid;
  logic [1:0]  seen_bresp, seen_rresp;
  logic [31:0] seen_rdata;
  bit          seen_awvalid, seen_wvalid, seen_arvalid, seen_bready, seen_rready;
  logic [7:0]  seen_awaddr, seen_araddr;
  logic [31:0] seen_wdata;
  logic [3:0]  seen_wstrb;
  bit          seen_tvalid, seen_tready;

  bit          have_previous = 1'b0;
  bit          previous_phase;
  logic [40:0] previous_outputs;
  bit          previous_bvalid, previous_bready, previous_rvalid, previous_rready;
  logic [1:0]  previous_bresp, previous_rresp;
  logic [31:0] previous_rdata;

  task automatic fail(input string message);
    failures++;
    $display("FAIL trial %0d (%s): %s (cycle %0d)", trial, run_name, message, cycle);
  endtask

  function automatic string edge_name(input int number);
    if (in_reset && !power_up && rise_base >= fall_base && number > rise_base)
      return $sformatf("edge %0d after the rise", number - rise_base);
    if (in_reset && !power_up && number > fall_base)
      return $sformatf("edge %0d after the fall", number - fall_base);
    return $sformatf("cycle %0d", number);
  endfunction

  // A ?: of two string literals pads the shorter one in some tools.
  function automatic string pick(input bit choose_first, input string first, input string second);
    if (choose_first)
      return first;
    return second;
  endfunction

  function automatic bit register_known(input logic [7:0] address);
    return (address[1:0] == 2'd0) && (address <= REG_FRAMES);
  endfunction

  // No frame runs, so STATUS.busy, SAT_COUNT, LATENCY, TURNAROUND and FRAMES read 0.
  function automatic logic [31:0] register_value(input logic [7:0] address);
    if (address == REG_ID)
      return ID_VALUE;
    if (address == REG_CONTROL)
      return {28'd0, control_model};
    if (address == REG_STATUS)
      return {31'd0, framing_model};
    return 32'd0;
  endfunction

  task automatic sample();
    seen_unknown = $isunknown({lite_phase, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}) ||
                   (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) ||
                   (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata}));
    seen_phase = lite_phase;
    seen_awready = s_axil_awready;
    seen_wready = s_axil_wready;
    seen_arready = s_axil_arready;
    seen_bvalid = s_axil_bvalid;
    seen_rvalid = s_axil_rvalid;
    seen_bresp = s_axil_bresp;
    seen_rresp = s_axil_rresp;
    seen_rdata = s_axil_rdata;
    seen_awvalid = s_axil_awvalid;
    seen_wvalid = s_axil_wvalid;
    seen_arvalid = s_axil_arvalid;
    seen_bready = s_axil_bready;
    seen_rready = s_axil_rready;
    seen_awaddr = s_axil_awaddr;
    seen_araddr = s_axil_araddr;
    seen_wdata = s_axil_wdata;
    seen_wstrb = s_axil_wstrb;
    seen_tvalid = s_axis_tvalid;
    seen_tready = s_axis_tready;
  endtask

  // Judges the cycle sampled before an edge, at that edge, once the pins'
  // changes before it are known. A handshake counts at an edge that lite_phase marks.
  task automatic judge_edge();
    int current;
    int after_fall;
    int after_rise;
    bit risen;
    bit reset_clock_before;
    bit ready_any;
    bit aw_take;
    bit w_take;
    bit ar_take;
    bit b_take;
    bit r_take;
    bit in_entry;
    logic [40:0] outputs;
    transfer_t transfer;

    current = edges;
    cycle = current;

    // slope beats
    if (seen_tvalid && seen_tready) begin
      beats_taken++;
      last_beat_edge = current;
    end

    // a fall starts a reset
    if (fall_base != fall_judged) begin
      fall_judged = fall_base;
      in_reset = 1'b1;
      power_up = 1'b0;
      first_marked = (latest_mark == fall_base) ? 2 : 1;
      last_marked = first_marked + 2;
      if (running && latest_mark != fall_base && latest_mark != fall_base - 1)
        fail("lite_phase not alternating before the fall");
      marks_after_fall = 0;
      aw_taken_after = 0;
      w_taken_after = 0;
      ar_taken_after = 0;
      b_answered_after = 0;
      r_answered_after = 0;
      bvalid_at_reset = 1'b0;
      rvalid_at_reset = 1'b0;
      aw_at_first_take = 1'b0;
      w_at_first_take = 1'b0;
      ar_at_first_take = 1'b0;
    end
    after_fall = in_reset ? current - fall_base : 0;
    risen = in_reset && rise_base >= fall_base;
    after_rise = risen ? current - rise_base : 0;
    // The block's AXI4-Lite clock runs at every core edge from edge 5 while lite_phase is low.
    reset_clock_before = in_reset && after_fall - 1 >= RESET_EDGE && (!risen || after_rise - 1 <= 4);

    outputs = {seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid, seen_bresp, seen_rresp, seen_rdata};
    ready_any = seen_awready || seen_wready || seen_arready;

    if (running) begin
      if (seen_unknown)
        fail("an AXI4-Lite control output or lite_phase is unknown, or data with its valid high");
      if (seen_arready && seen_rvalid)
        fail($sformatf("arready high while rvalid is high at %s", edge_name(current)));
      if ((seen_awready || seen_wready) && seen_bvalid)
        fail($sformatf("awready or wready high while bvalid is high at %s", edge_name(current)));

      // outputs change at lite edges
      if (have_previous && !reset_clock_before) begin
        if (outputs !== previous_outputs && !previous_phase && previous_outputs[40:38] != 3'b000 && in_reset && !power_up && after_fall - 1 >= 1)
          fail($sformatf("a ready is high at edge %0d after the fall, where the AXI4-Lite outputs change with no lite edge marked (awready wready arready bvalid rvalid %b%b%b%b%b, were %b)",
                         after_fall - 1, seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid, previous_outputs[40:36]));
        else if (outputs !== previous_outputs && !previous_phase)
          fail($sformatf("an AXI4-Lite output changed at %s, which lite_phase did not mark (awready wready arready bvalid rvalid %b%b%b%b%b, were %b)",
                         edge_name(current - 1), seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid, previous_outputs[40:36]));
        if (previous_phase && previous_bvalid && !previous_bready && !(seen_bvalid && seen_bresp === previous_bresp))
          fail($sformatf("bvalid high and not taken at %s, gone or changed after it", edge_name(current - 1)));
        if (previous_phase && previous_rvalid && !previous_rready && !(seen_rvalid && seen_rresp === previous_rresp && seen_rdata === previous_rdata))
          fail($sformatf("rvalid high and not taken at %s, gone or changed after it", edge_name(current - 1)));
      end

      // bvalid one lite edge later
      if (bvalid_due == 2) begin
        if (!seen_bvalid)
          fail($sformatf("write completed at %s, bvalid did not rise at the next lite edge", edge_name(bvalid_due_edge)));
        bvalid_due = 0;
      end

      if (in_reset) begin
        // lite_phase marks
        if (after_fall <= OPEN_EDGES) begin
          if (seen_phase != (after_fall == first_marked || after_fall == last_marked))
            fail($sformatf("lite_phase %s edge %0d after the fall, want edges %0d and %0d marked",
                           pick(seen_phase, "marks", "does not mark"), after_fall, first_marked, last_marked));
        end
        else if (!risen || after_rise <= 4) begin
          if (seen_phase)
            fail($sformatf("lite_phase marks %s, after the last marked lite edge %0d after the fall", edge_name(current), last_marked));
        end
        else if (after_rise <= FIRST_TAKE_EDGE) begin
          if (seen_phase != after_rise[0])
            fail($sformatf("lite_phase %s edge %0d after the rise, want edges 5, 7 and 9 marked",
                           pick(seen_phase, "marks", "does not mark"), after_rise));
        end
        if (seen_phase && after_fall <= OPEN_EDGES)
          marks_after_fall |= 1 << after_fall;

        // first read answered at second
        if (!power_up && after_fall == last_marked && reads.size() > 0 && reads[0].after_fall == first_marked && !seen_rvalid)
          fail($sformatf("read of %h taken at edge %0d after the fall, rvalid low before edge %0d", reads[0].address, first_marked, last_marked));

        // readies low while closed
        if (after_fall > last_marked && (!risen || after_rise <= LAST_SHUT_EDGE) && ready_any) begin
          if (after_fall == RESET_EDGE)
            fail($sformatf("a ready is high at edge %0d after the fall, where the AXI4-Lite registers take the reset (awready wready arready %b%b%b)",
                           after_fall, seen_awready, seen_wready, seen_arready));
          else
            fail($sformatf("a ready is high at %s, after the last marked lite edge %0d after the fall (awready wready arready %b%b%b)",
                           edge_name(current), last_marked, seen_awready, seen_wready, seen_arready));
        end

        // responses withdrawn at edge 5
        if (after_fall > RESET_EDGE && (!risen || after_rise <= FIRST_TAKE_EDGE) && (seen_bvalid || seen_rvalid))
          fail($sformatf("bvalid or rvalid high at %s, after the reset at edge 5 after the fall (bvalid rvalid %b%b)",
                         edge_name(current), seen_bvalid, seen_rvalid));
        if (after_fall == RESET_EDGE) begin
          bvalid_at_reset = seen_bvalid;
          rvalid_at_reset = seen_rvalid;
        end

        // held valids at edge 9
        if (risen && after_rise == FIRST_TAKE_EDGE) begin
          if (seen_awvalid && !seen_awready)
            fail("awvalid held through the reset not taken at edge 9 after the rise");
          if (seen_wvalid && !seen_wready)
            fail("wvalid held through the reset not taken at edge 9 after the rise");
          if (seen_arvalid && !seen_arready)
            fail("arvalid held through the reset not taken at edge 9 after the rise");
        end
      end
      else if (have_previous && seen_phase == previous_phase)
        fail("lite_phase not alternating outside a lite reset");
    end

    // handshakes
    aw_take = 1'b0;
    w_take = 1'b0;
    ar_take = 1'b0;
    if (running && seen_phase) begin
      marked_count++;
      latest_mark = current;
      aw_take = seen_awvalid && seen_awready;
      w_take = seen_wvalid && seen_wready;
      ar_take = seen_arvalid && seen_arready;
      b_take = seen_bvalid && seen_bready;
      r_take = seen_rvalid && seen_rready;
      in_entry = in_reset && !power_up && after_fall >= 1 && after_fall <= OPEN_EDGES;

      if (bvalid_due == 1)
        bvalid_due = 2;

      // write responses
      if (b_take) begin
        if (writes.size() == 0)
          fail($sformatf("write response at %s with no write taken", edge_name(current)));
        else begin
          transfer = writes.pop_front();
          if (transfer.after_fall > 0)
            fail($sformatf("write completed at lite edge %0d after the fall answered at %s (bresp %0d)", transfer.after_fall, edge_name(current), seen_bresp));
          else
            answered++;
          if (seen_bresp !== transfer.response)
            fail($sformatf("write response %0d at %s, want %0d", seen_bresp, edge_name(current), transfer.response));
        end
        write_answers++;
        last_bresp = seen_bresp;
        if (in_entry && b_answered_after == 0)
          b_answered_after = after_fall;
      end

      // read responses
      if (r_take) begin
        if (reads.size() == 0)
          fail($sformatf("read response at %s with no read taken", edge_name(current)));
        else begin
          transfer = reads.pop_front();
          if (transfer.after_fall > 0 && !(transfer.after_fall == first_marked && after_fall == last_marked))
            fail($sformatf("read of %h taken at lite edge %0d after the fall answered at %s (rresp %0d, rdata %h)",
                           transfer.address, transfer.after_fall, edge_name(current), seen_rresp, seen_rdata));
          else
            answered++;
          if (seen_rresp !== transfer.response || (transfer.check_data && seen_rdata !== transfer.data))
            fail($sformatf("read of %h answered at %s with response %0d data %h, want %0d and %h",
                           transfer.address, edge_name(current), seen_rresp, seen_rdata, transfer.response, transfer.data));
          if (transfer.taken_edge == first_take_read_edge) begin
            first_take_answered = 1'b1;
            first_take_data = seen_rdata;
          end
        end
        read_answers++;
        last_rdata = seen_rdata;
        if (in_entry && r_answered_after == 0) begin
          r_answered_after = after_fall;
          r_answer_data = seen_rdata;
        end
      end

      // A read taken at the edge where a write completes returns the old value.
      if (ar_take) begin
        transfer.taken_edge = current;
        transfer.after_fall = in_entry ? after_fall : 0;
        transfer.address = seen_araddr;
        transfer.data = register_value(seen_araddr);
        transfer.check_data = framing_known || seen_araddr != REG_STATUS;
        transfer.response = register_known(seen_araddr) ? OKAY : SLVERR;
        reads.push_back(transfer);
        if (in_entry && ar_taken_after == 0)
          ar_taken_after = after_fall;
        if (in_reset && risen && after_rise == FIRST_TAKE_EDGE) begin
          ar_at_first_take = 1'b1;
          first_take_read_edge = current;
        end
      end
      if (aw_take) begin
        aw_half = 1'b1;
        aw_half_address = seen_awaddr;
        aw_half_after = in_entry ? after_fall : 0;
        if (in_entry && aw_taken_after == 0)
          aw_taken_after = after_fall;
        if (in_reset && risen && after_rise == FIRST_TAKE_EDGE)
          aw_at_first_take = 1'b1;
      end
      if (w_take) begin
        w_half = 1'b1;
        w_half_data = seen_wdata[3:0];
        w_half_strobe = seen_wstrb[0];
        w_half_after = in_entry ? after_fall : 0;
        if (in_entry && w_taken_after == 0)
          w_taken_after = after_fall;
        if (in_reset && risen && after_rise == FIRST_TAKE_EDGE)
          w_at_first_take = 1'b1;
      end

      // write completion
      if (aw_half && w_half) begin
        transfer.taken_edge = current;
        transfer.after_fall = (aw_half_after > w_half_after) ? aw_half_after : w_half_after;
        transfer.address = aw_half_address;
        transfer.data = {28'd0, w_half_data};
        transfer.check_data = 1'b1;
        if (!register_known(aw_half_address) || (aw_half_address == REG_CONTROL && w_half_strobe && (w_half_data == 4'd0 || w_half_data > 4'd8)))
          transfer.response = SLVERR;
        else
          transfer.response = OKAY;
        if (aw_half_address == REG_CONTROL && w_half_strobe && transfer.response == OKAY)
          control_model = w_half_data;
        writes.push_back(transfer);
        last_write_edge = current;
        last_write_address = aw_half_address;
        aw_half = 1'b0;
        w_half = 1'b0;
        bvalid_due = 1;
        bvalid_due_edge = current;
      end

      // next master transfer
      drop_aw = aw_take && !keep_writes;
      drop_w = w_take && !keep_writes;
      drop_ar = ar_take && !keep_reads;
      if (ar_take && keep_reads) begin
        change_araddr = 1'b1;
        next_araddr = (in_entry || seen_araddr == REG_ID) ? REG_CONTROL : REG_ID;
      end
      if (in_reset && read_at_close && after_fall == last_marked && (!seen_arvalid || ar_take))
        raise_ar = 1'b1;
    end

    // reset at edge 5
    if (in_reset && !power_up && after_fall == RESET_EDGE) begin
      discarded += writes.size() + reads.size() + ((aw_half || w_half) ? 1 : 0);
      writes.delete();
      reads.delete();
      aw_half = 1'b0;
      w_half = 1'b0;
      bvalid_due = 0;
      control_model = COUNT_RESET;
    end

    if (in_reset && risen && after_rise == FIRST_TAKE_EDGE + 1) begin
      if (trial >= 0 && (run_name == "sweep" || run_name == "short_pulse"))
        $display("trial %0d (%s): lite_phase marked edges %0d and %0d after the fall, bvalid %0b rvalid %0b at edge 5, rise %0d edges after the fall",
                 trial, run_name, marks_after_fall[2] ? 2 : 1, marks_after_fall[4] ? 4 : 3, bvalid_at_reset, rvalid_at_reset, rise_base - fall_base);
      in_reset = 1'b0;
    end

    have_previous = running;
    previous_phase = seen_phase;
    previous_outputs = outputs;
    previous_bvalid = seen_bvalid;
    previous_bready = seen_bready;
    previous_rvalid = seen_rvalid;
    previous_rready = seen_rready;
    previous_bresp = seen_bresp;
    previous_rresp = seen_rresp;
    previous_rdata = seen_rdata;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      edges++;
      judge_edge();
      #(PERIOD_NS * 0.75);
      sample();
    end
  end

  // master drives at falling edge
  always @(negedge clk) begin
    if (drop_aw)
      s_axil_awvalid = 1'b0;
    if (drop_w)
      s_axil_wvalid = 1'b0;
    if (drop_ar)
      s_axil_arvalid = 1'b0;
    if (change_araddr)
      s_axil_araddr = next_araddr;
    if (raise_ar) begin
      s_axil_araddr = REG_CONTROL;
      s_axil_arvalid = 1'b1;
    end
    drop_aw = 1'b0;
    drop_w = 1'b0;
    drop_ar = 1'b0;
    change_araddr = 1'b0;
    raise_ar = 1'b0;
  end

  // Returns at the falling edge of clk after the count-th lite edge from now.
  task automatic wait_lite_edges(input int count);
    int target;
    target = marked_count + count;
    while (marked_count < target)
      @(negedge clk);
  endtask

  task automatic fall_now();
    trial++;
    lite_rst_n = 1'b0;
  endtask

  task automatic hold_and_rise(input int cycles);
    repeat (cycles)
      @(negedge clk);
    lite_rst_n = 1'b1;
  endtask

  // Called at a falling edge of clk. The fall lands a tenth of a period before
  // or after the next core edge that lite_phase marks, or does not mark.
  task automatic fall_near_edge(input bit marked, input bit after_edge);
    while (lite_phase !== marked)
      @(negedge clk);
    if (after_edge) begin
      @(posedge clk);
      #(PERIOD_NS * 0.1);
    end
    else
      #(PERIOD_NS * 0.4);
    fall_now();
  endtask

  task automatic expect_that(input bit ok, input string message);
    if (!ok)
      fail(message);
  endtask

  task automatic offer_write(input logic [7:0] address, input logic [31:0] data);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'h1;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
  endtask

  task automatic offer_read(input logic [7:0] address);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
  endtask

  // write outside a reset
  task automatic lite_write(input logic [7:0] address, input logic [31:0] data);
    int taken_before;
    int limit;
    taken_before = write_answers;
    wait_lite_edges(1);
    offer_write(address, data);
    limit = marked_count + RESPONSE_EDGES;
    while (write_answers == taken_before && marked_count < limit)
      @(negedge clk);
    expect_that(write_answers != taken_before, $sformatf("write of %h to %h not answered", data, address));
  endtask

  // read outside a reset
  task automatic lite_read_value(input logic [7:0] address, output logic [31:0] value);
    int taken_before;
    int limit;
    taken_before = read_answers;
    wait_lite_edges(1);
    offer_read(address);
    limit = marked_count + RESPONSE_EDGES;
    while (read_answers == taken_before && marked_count < limit)
      @(negedge clk);
    expect_that(read_answers != taken_before, $sformatf("read of %h not answered", address));
    value = last_rdata;
  endtask

  task automatic lite_read(input logic [7:0] address, input logic [31:0] want);
    logic [31:0] value;
    lite_read_value(address, value);
    expect_that(value == want, $sformatf("read of %h returns %h, want %h", address, value, want));
  endtask

  task automatic wait_release();
    while (in_reset)
      @(negedge clk);
  endtask

  // The read of CONTROL that the master offered after the last marked lite
  // edge is taken at edge 9 after the rise, and returns the reset value.
  task automatic check_release(input string what);
    wait_release();
    expect_that(ar_at_first_take, {what, ", the read of CONTROL held through the reset is not taken at edge 9 after the rise"});
    wait_lite_edges(3);
    expect_that(first_take_answered, {what, ", the read of CONTROL taken at edge 9 after the rise is not answered"});
    expect_that(!first_take_answered || first_take_data == {28'd0, COUNT_RESET}, $sformatf("%s, CONTROL reads %0d after the lite reset, want 4", what, first_take_data));
    first_take_answered = 1'b0;
    first_take_read_edge = -1;
  endtask

  task automatic report_trial(input string what);
    $display("trial %0d (%s): %s, marked %0d and %0d, taken aw %0d w %0d ar %0d, answered b %0d r %0d after the fall, bvalid %0b rvalid %0b at edge 5",
             trial, run_name, what, marks_after_fall[2] ? 2 : 1, marks_after_fall[4] ? 4 : 3, aw_taken_after, w_taken_after, ar_taken_after,
             b_answered_after, r_answered_after, bvalid_at_reset, rvalid_at_reset);
  endtask

  // drain and final checks
  task automatic drain();
    wait_lite_edges(SETTLE_EDGES);
    keep_writes = 1'b0;
    keep_reads = 1'b0;
    wait_lite_edges(8);
    if (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid)
      fail("last transfers not taken");
    if (writes.size() + reads.size() > 0)
      fail($sformatf("%0d transfers taken outside a reset have no response", writes.size() + reads.size()));
  endtask

  // per run

  int run_failures = 0;
  int run_trials = 0;

  task automatic run_begin(input string name);
    run_name = name;
    run_failures = failures;
    run_trials = trial;
    keep_writes = 1'b0;
    keep_reads = 1'b0;
    read_at_close = 1'b0;
    wait_lite_edges(2);
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
  endtask

  task automatic run_end();
    $display("RUN %s: %s, %0d trials, %0d failures", run_name, pick(failures == run_failures, "PASS", "FAIL"),
             trial - run_trials, failures - run_failures);
  endtask

  // The fall lands offset cycles after a lite edge, at the falling edge of clk
  // or a tenth of a period after the rising edge, and the rise low_cycles
  // later in the same place of the cycle. With responses held, the master
  // stops taking responses two lite edges before, until edge 5 after the rise.
  task automatic reset_trial(input int offset, input bit early, input bit hold_responses, input int low_cycles);
    wait_lite_edges(SETTLE_EDGES);
    if (hold_responses) begin
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
    end
    wait_lite_edges(2);
    repeat (offset)
      @(negedge clk);
    if (early) begin
      @(posedge clk);
      #(PERIOD_NS * 0.1);
      fall_now();
      repeat (low_cycles)
        @(posedge clk);
      #(PERIOD_NS * 0.1);
      lite_rst_n = 1'b1;
    end
    else begin
      @(negedge clk);
      fall_now();
      hold_and_rise(low_cycles);
    end
    if (hold_responses) begin
      wait_lite_edges(1);
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
    end
  endtask

  task automatic offer_everything();
    keep_writes = 1'b1;
    keep_reads = 1'b1;
    s_axil_awaddr = REG_CONTROL;
    s_axil_wdata = 32'd3;
    s_axil_wstrb = 4'h1;
    s_axil_araddr = REG_ID;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
  endtask

  // Writes of CONTROL and reads of ID and CONTROL offered in every lite cycle,
  // a fall at every offset in the lite cycle.
  task automatic run_sweep();
    run_begin("sweep");
    offer_everything();
    for (int hold = 0; hold < 2; hold++) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        reset_trial(offset, 1'b0, hold != 0, HOLD_CYCLES);
        reset_trial(offset, 1'b1, hold != 0, HOLD_CYCLES);
      end
    end
    drain();
    run_end();
  endtask

  // A fall a tenth of a period before and after each of the two core edges of
  // a lite cycle, with a write offered for the first marked edge after it.
  task automatic run_fall_edges();
    bit marked;
    bit after_edge;
    int want;
    run_begin("fall_edges");
    read_at_close = 1'b1;
    for (int k = 0; k < 4; k++) begin
      marked = (k < 2);
      after_edge = (k % 2 == 1);
      want = (marked == after_edge) ? 2 : 1;
      lite_write(REG_CONTROL, 32'd6);
      wait_lite_edges(1);
      if (marked && after_edge) begin
        fall_near_edge(1'b1, 1'b1);
        @(negedge clk);
        offer_write(REG_CONTROL, 32'd7);
      end
      else begin
        offer_write(REG_CONTROL, 32'd7);
        fall_near_edge(marked, after_edge);
      end
      hold_and_rise(HOLD_CYCLES);
      check_release($sformatf("fall %s a core edge %s", pick(after_edge, "after", "before"), pick(marked, "that lite_phase marks", "that lite_phase does not mark")));
      report_trial($sformatf("fall %s a core edge %s", pick(after_edge, "after", "before"), pick(marked, "that lite_phase marks", "that lite_phase does not mark")));
      expect_that(marks_after_fall == ((1 << want) | (1 << (want + 2))),
                  $sformatf("lite_phase marks edges mask %b after the fall, want edges %0d and %0d", marks_after_fall, want, want + 2));
      expect_that(aw_taken_after == want && w_taken_after == want,
                  $sformatf("write offered for the first marked edge taken at edges %0d and %0d after the fall, want %0d", aw_taken_after, w_taken_after, want));
      expect_that(b_answered_after == 0, $sformatf("write taken after the fall answered at edge %0d", b_answered_after));
      expect_that(bvalid_at_reset, "bvalid of the write taken after the fall not high at edge 5");
    end
    run_end();
  endtask

  task automatic wait_bvalid();
    while (!s_axil_bvalid)
      @(negedge clk);
  endtask

  // write responses around the fall
  task automatic run_write_response();
    run_begin("write_response");
    read_at_close = 1'b1;

    // pending at the fall
    lite_write(REG_CONTROL, 32'd6);
    wait_lite_edges(1);
    offer_write(REG_CONTROL, 32'd7);
    fall_near_edge(1'b1, 1'b1);
    hold_and_rise(HOLD_CYCLES);
    check_release("pending, fall after the write's edge");
    report_trial("response pending, fall after the write's lite edge");
    expect_that(aw_taken_after == 0 && b_answered_after == 4, $sformatf("write taken before the fall answered at edge %0d after the fall, want 4", b_answered_after));

    // pending, fall a cycle later
    lite_write(REG_CONTROL, 32'd6);
    wait_lite_edges(1);
    offer_write(REG_CONTROL, 32'd7);
    @(negedge clk);
    fall_near_edge(1'b0, 1'b1);
    hold_and_rise(HOLD_CYCLES);
    check_release("pending, fall a cycle after the write's edge");
    report_trial("response pending, fall a core edge after the write's lite edge");
    expect_that(aw_taken_after == 0 && b_answered_after == 3, $sformatf("write taken before the fall answered at edge %0d after the fall, want 3", b_answered_after));

    // write at edge 1
    lite_write(REG_CONTROL, 32'd6);
    wait_lite_edges(1);
    offer_write(REG_CONTROL, 32'd7);
    fall_near_edge(1'b1, 1'b0);
    hold_and_rise(HOLD_CYCLES);
    check_release("write taken at edge 1");
    report_trial("write taken at edge 1 after the fall");
    expect_that(aw_taken_after == 1 && b_answered_after == 0 && bvalid_at_reset,
                $sformatf("write taken at edge %0d, answered at %0d, bvalid %0b at edge 5, want 1, none and 1", aw_taken_after, b_answered_after, bvalid_at_reset));

    // write at edge 2
    lite_write(REG_CONTROL, 32'd6);
    wait_lite_edges(1);
    fall_near_edge(1'b1, 1'b1);
    @(negedge clk);
    offer_write(REG_CONTROL, 32'd7);
    hold_and_rise(HOLD_CYCLES - 1);
    check_release("write taken at edge 2");
    report_trial("write taken at edge 2 after the fall");
    expect_that(aw_taken_after == 2 && b_answered_after == 0 && bvalid_at_reset,
                $sformatf("write taken at edge %0d, answered at %0d, bvalid %0b at edge 5, want 2, none and 1", aw_taken_after, b_answered_after, bvalid_at_reset));

    // write at the last mark
    for (int late = 0; late < 2; late++) begin
      lite_write(REG_CONTROL, 32'd6);
      wait_lite_edges(1);
      fall_near_edge(1'b1, late != 0);
      wait_lite_edges(1);
      offer_write(REG_CONTROL, 32'd7);
      hold_and_rise(HOLD_CYCLES - 2);
      check_release("write taken at the last marked edge");
      report_trial($sformatf("write taken at edge %0d after the fall", late != 0 ? 4 : 3));
      expect_that(aw_taken_after == (late != 0 ? 4 : 3) && b_answered_after == 0,
                  $sformatf("write taken at edge %0d and answered at %0d after the fall, want %0d and none", aw_taken_after, b_answered_after, late != 0 ? 4 : 3));
    end

    // given, taken at edge 4
    lite_write(REG_CONTROL, 32'd6);
    wait_lite_edges(1);
    s_axil_bready = 1'b0;
    offer_write(REG_CONTROL, 32'd7);
    wait_bvalid();
    fall_near_edge(1'b1, 1'b1);
    wait_lite_edges(1);
    s_axil_bready = 1'b1;
    hold_and_rise(HOLD_CYCLES - 2);
    check_release("given, taken at edge 4");
    report_trial("response given, bready raised after edge 2");
    expect_that(b_answered_after == 4, $sformatf("response given at the fall taken at edge %0d after the fall, want 4", b_answered_after));

    // given, taken at edge 1
    lite_write(REG_CONTROL, 32'd6);
    wait_lite_edges(1);
    s_axil_bready = 1'b0;
    offer_write(REG_CONTROL, 32'd7);
    wait_bvalid();
    wait_lite_edges(1);
    s_axil_bready = 1'b1;
    fall_near_edge(1'b1, 1'b0);
    hold_and_rise(HOLD_CYCLES);
    check_release("given, taken at edge 1");
    report_trial("response given, taken at edge 1");
    expect_that(b_answered_after == 1, $sformatf("response given at the fall taken at edge %0d after the fall, want 1", b_answered_after));

    // given, never taken
    lite_write(REG_CONTROL, 32'd6);
    wait_lite_edges(1);
    s_axil_bready = 1'b0;
    offer_write(REG_CONTROL, 32'd7);
    wait_bvalid();
    fall_near_edge(1'b0, 1'b1);
    hold_and_rise(HOLD_CYCLES);
    wait_lite_edges(1);
    s_axil_bready = 1'b1;
    check_release("given, never taken");
    report_trial("response given, never taken");
    expect_that(b_answered_after == 0 && bvalid_at_reset,
                $sformatf("response never taken, answered at edge %0d, bvalid %0b at edge 5, want none and 1", b_answered_after, bvalid_at_reset));
    run_end();
  endtask

  // reads around the fall
  task automatic run_read_pending();
    run_begin("read_pending");
    read_at_close = 1'b1;

    // pending read taken late
    lite_write(REG_CONTROL, 32'd7);
    wait_lite_edges(1);
    s_axil_rready = 1'b0;
    offer_read(REG_CONTROL);
    fall_near_edge(1'b1, 1'b1);
    wait_lite_edges(1);
    s_axil_rready = 1'b1;
    hold_and_rise(HOLD_CYCLES - 2);
    check_release("read pending, taken");
    report_trial("read taken before the fall, rready raised after edge 2");
    expect_that(r_answered_after == 4 && r_answer_data == 32'd7,
                $sformatf("read answered at edge %0d after the fall with %h, want edge 4 and 7", r_answered_after, r_answer_data));

    // pending read never taken
    lite_write(REG_CONTROL, 32'd7);
    wait_lite_edges(1);
    s_axil_rready = 1'b0;
    offer_read(REG_CONTROL);
    wait_lite_edges(1);
    fall_near_edge(1'b0, 1'b1);
    hold_and_rise(HOLD_CYCLES);
    wait_lite_edges(1);
    s_axil_rready = 1'b1;
    check_release("read pending, never taken");
    report_trial("read taken before the fall, rvalid never taken");
    expect_that(r_answered_after == 0 && rvalid_at_reset,
                $sformatf("read never taken, answered at edge %0d, rvalid %0b at edge 5, want none and 1", r_answered_after, rvalid_at_reset));

    // read at edge 1
    wait_lite_edges(1);
    offer_read(REG_ID);
    fall_near_edge(1'b1, 1'b0);
    hold_and_rise(HOLD_CYCLES);
    check_release("read taken at edge 1, rready high");
    report_trial("read taken at edge 1 after the fall, rready high");
    expect_that(ar_taken_after == 1 && r_answered_after == 3 && r_answer_data == ID_VALUE,
                $sformatf("read of ID taken at edge %0d after the fall answered at edge %0d with %h, want 1, 3 and %h", ar_taken_after, r_answered_after, r_answer_data, ID_VALUE));

    // read at edge 2
    lite_write(REG_CONTROL, 32'd5);
    wait_lite_edges(1);
    fall_near_edge(1'b1, 1'b1);
    @(negedge clk);
    offer_read(REG_CONTROL);
    hold_and_rise(HOLD_CYCLES - 1);
    check_release("read taken at edge 2, rready high");
    report_trial("read taken at edge 2 after the fall, rready high");
    expect_that(ar_taken_after == 2 && r_answered_after == 4 && r_answer_data == 32'd5,
                $sformatf("read of CONTROL taken at edge %0d after the fall answered at edge %0d with %h, want 2, 4 and 5", ar_taken_after, r_answered_after, r_answer_data));

    // edge 1 read, rready low
    wait_lite_edges(1);
    s_axil_rready = 1'b0;
    offer_read(REG_ID);
    fall_near_edge(1'b1, 1'b0);
    hold_and_rise(HOLD_CYCLES);
    wait_lite_edges(1);
    s_axil_rready = 1'b1;
    check_release("read taken at edge 1, rready low");
    report_trial("read taken at edge 1 after the fall, rready low");
    expect_that(ar_taken_after == 1 && r_answered_after == 0 && rvalid_at_reset,
                $sformatf("read taken at edge %0d, answered at %0d, rvalid %0b at edge 5, want 1, none and 1", ar_taken_after, r_answered_after, rvalid_at_reset));

    // read at the last mark
    for (int late = 0; late < 2; late++) begin
      wait_lite_edges(1);
      fall_near_edge(late != 0, 1'b1);
      wait_lite_edges(1);
      offer_read(REG_ID);
      hold_and_rise(HOLD_CYCLES - 2);
      check_release("read taken at the last marked edge");
      report_trial($sformatf("read taken at edge %0d after the fall", late != 0 ? 4 : 3));
      expect_that(ar_taken_after == (late != 0 ? 4 : 3) && r_answered_after == 0 && rvalid_at_reset,
                  $sformatf("read taken at edge %0d, answered at %0d, rvalid %0b at edge 5, want %0d, none and 1", ar_taken_after, r_answered_after, rvalid_at_reset, late != 0 ? 4 : 3));
    end
    run_end();
  endtask

  // lite reset with core reset
  task automatic run_core_reset();
    run_begin("core_reset");
    read_at_close = 1'b1;

    // core reset alone
    lite_write(REG_CONTROL, 32'd6);
    @(negedge clk);
    rst_n = 1'b0;
    lite_read(REG_CONTROL, 32'd6);
    lite_read(REG_STATUS, 32'd0);
    rst_n = 1'b1;
    lite_read(REG_CONTROL, 32'd6);
    $display("trial %0d (%s): rst_n alone, CONTROL kept and the port ran on", trial, run_name);

    for (int marked = 0; marked < 2; marked++) begin
      // both resets together
      lite_write(REG_CONTROL, 32'd6);
      if (marked == 0)
        @(negedge clk);
      @(negedge clk);
      rst_n = 1'b0;
      fall_now();
      repeat (HOLD_CYCLES)
        @(negedge clk);
      rst_n = 1'b1;
      lite_rst_n = 1'b1;
      check_release("rst_n with lite_rst_n");
      report_trial("rst_n falling and rising with lite_rst_n");
      lite_read(REG_STATUS, 32'd0);
      lite_read(REG_FRAMES, 32'd0);
      lite_read(REG_ID, ID_VALUE);

      // core reset first
      lite_write(REG_CONTROL, 32'd6);
      if (marked == 0)
        @(negedge clk);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (3)
        @(negedge clk);
      fall_now();
      repeat (3)
        @(negedge clk);
      rst_n = 1'b1;
      hold_and_rise(HOLD_CYCLES - 3);
      check_release("rst_n first");
      report_trial("rst_n from 3 cycles before the fall to 3 after it");
      lite_read(REG_STATUS, 32'd0);

      // lite reset first
      lite_write(REG_CONTROL, 32'd6);
      if (marked == 0)
        @(negedge clk);
      @(negedge clk);
      fall_now();
      repeat (2)
        @(negedge clk);
      rst_n = 1'b0;
      hold_and_rise(HOLD_CYCLES - 2);
      repeat (3)
        @(negedge clk);
      rst_n = 1'b1;
      check_release("lite_rst_n first");
      report_trial("rst_n from 2 cycles after the fall to 3 after the rise");
      lite_read(REG_STATUS, 32'd0);
    end
    run_end();
  endtask

  // A low that spans a rising edge of clk is always taken in simulation, so
  // each one runs the whole sequence, counted from the fall up to edge 5 and
  // from the rise after that.
  task automatic run_short_pulse();
    run_begin("short_pulse");

    // every transfer offered
    offer_everything();
    for (int cycles = PULSE_SHORTEST; cycles <= PULSE_LONGEST; cycles++) begin
      for (int hold = 0; hold < 2; hold++) begin
        for (int offset = 0; offset < PULSE_OFFSETS; offset++) begin
          reset_trial(offset, 1'b0, hold != 0, cycles);
          reset_trial(offset, 1'b1, hold != 0, cycles);
        end
      end
    end
    drain();

    // writes and the close read
    read_at_close = 1'b1;
    keep_writes = 1'b1;
    wait_lite_edges(1);
    offer_write(REG_CONTROL, 32'd3);
    for (int cycles = PULSE_SHORTEST; cycles <= PULSE_LONGEST; cycles++) begin
      for (int offset = 0; offset < 2; offset++) begin
        for (int early = 0; early < 2; early++) begin
          reset_trial(offset, early != 0, 1'b0, cycles);
          check_release($sformatf("%0d-cycle pulse", cycles));
          report_trial($sformatf("%0d-cycle pulse from %s", cycles, pick(early != 0, "just after a rising edge", "a falling edge")));
        end
      end
    end
    drain();
    run_end();
  endtask

  // slope stream

  // one slope beat
  task automatic send_beat(input bit last);
    int taken_before;
    int limit;
    taken_before = beats_taken;
    limit = edges + BEAT_WAIT_EDGES;
    s_axis_tvalid = 1'b1;
    s_axis_tlast = last;
    while (beats_taken == taken_before && edges < limit)
      @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    expect_that(beats_taken != taken_before, "slope beat not taken after the core reset");
  endtask

  // core reset and flush
  task automatic core_reset_and_flush();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (HOLD_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
    framing_model = 1'b0;
    send_beat(1'b1);
  endtask

  // A STATUS write of 1 to bit 0 taken at a lite edge, and a beat with
  // s_axis_tlast high, the first of a frame, taken offset core edges after
  // that lite edge. With a lite reset the write is taken at the first or last
  // marked edge after a fall that gives marks at edges 1 and 3 or at 2 and 4.
  task automatic status_trial(input bit with_reset, input bit marks_late, input bit at_last, input int offset, output bit framing);
    int parity;
    int first;
    int fall_edge;
    int clear_edge;
    int beat_edge;
    int rise_edge;
    int last_step;
    logic [31:0] value;

    core_reset_and_flush();
    wait_lite_edges(2);

    // Marked edges keep one parity, and lite_phase high now marks the next edge.
    parity = lite_phase ? (edges + 1) % 2 : edges % 2;
    first = marks_late ? 2 : 1;
    fall_edge = edges + 12;
    if ((fall_edge + first) % 2 != parity)
      fall_edge++;
    clear_edge = fall_edge + first + (at_last ? 2 : 0);
    beat_edge = clear_edge + offset;
    rise_edge = fall_edge + HOLD_CYCLES;
    last_step = (beat_edge > rise_edge) ? beat_edge : rise_edge;

    // beat, fall, clear and rise
    while (edges <= last_step) begin
      if (edges == beat_edge - 1) begin
        s_axis_tvalid = 1'b1;
        s_axis_tlast = 1'b1;
      end
      if (edges == beat_edge) begin
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
      end
      if (with_reset && edges == fall_edge)
        fall_now();
      if (with_reset && edges == rise_edge)
        lite_rst_n = 1'b1;
      if (edges == clear_edge - 1)
        offer_write(REG_STATUS, 32'd1);
      @(negedge clk);
    end
    expect_that(last_beat_edge == beat_edge, $sformatf("beat with s_axis_tlast taken at cycle %0d, want %0d", last_beat_edge, beat_edge));
    expect_that(last_write_edge == clear_edge && last_write_address == REG_STATUS,
                $sformatf("STATUS write taken at cycle %0d, want %0d", last_write_edge, clear_edge));

    if (with_reset) begin
      check_release("STATUS clear");
      expect_that(aw_taken_after == clear_edge - fall_edge && b_answered_after == 0,
                  $sformatf("STATUS write taken at edge %0d and answered at %0d after the fall, want %0d and none", aw_taken_after, b_answered_after, clear_edge - fall_edge));
    end
    else
      wait_lite_edges(4);

    // STATUS after it
    lite_read_value(REG_STATUS, value);
    expect_that(value[31:1] == 0, $sformatf("STATUS reads %h, busy or saturated set with no frame run", value));
    framing = value[0];
    if (with_reset)
      report_trial($sformatf("STATUS clear at edge %0d after the fall, misplaced s_axis_tlast %0d cycles after it, framing %0b",
                             clear_edge - fall_edge, offset, framing));
    else
      $display("%s: STATUS clear outside a reset, misplaced s_axis_tlast %0d cycles after it, framing %0b", run_name, offset, framing);
  endtask

  // The ports do not show how many cycles after a misplaced s_axis_tlast the
  // framing event comes. The run finds the split outside a lite reset, where a
  // clear that meets the event leaves the bit set. It then wants the same split
  // for a clear taken at a marked edge after the fall, relying on the slope port
  // running on through a lite reset and on such a clear taking effect once, at
  // its lite edge, as outside a reset.
  task automatic run_status_clear();
    bit framing;
    int split;
    bit steps;
    run_begin("status_clear");
    read_at_close = 1'b1;
    framing_known = 1'b0;

    // split outside a reset
    split = BEAT_OFFSET_LAST + 1;
    steps = 1'b1;
    for (int offset = BEAT_OFFSET_FIRST; offset <= BEAT_OFFSET_LAST; offset++) begin
      status_trial(1'b0, 1'b0, 1'b0, offset, framing);
      if (framing && split > BEAT_OFFSET_LAST)
        split = offset;
      else if (!framing && split <= BEAT_OFFSET_LAST)
        steps = 1'b0;
    end
    expect_that(steps && split > BEAT_OFFSET_FIRST && split <= BEAT_OFFSET_LAST,
                $sformatf("outside a reset framing does not go from 0 to 1 once between beat offsets %0d and %0d (first 1 at %0d)",
                          BEAT_OFFSET_FIRST, BEAT_OFFSET_LAST, split));
    $display("%s: outside a reset a misplaced s_axis_tlast %0d or more cycles after the clear's lite edge leaves framing set", run_name, split);

    // clear after the fall
    for (int late = 0; late < 2; late++) begin
      for (int at_last = 0; at_last < 2; at_last++) begin
        for (int offset = BEAT_OFFSET_FIRST; offset <= BEAT_OFFSET_LAST; offset++) begin
          status_trial(1'b1, late != 0, at_last != 0, offset, framing);
          expect_that(framing == (offset >= split),
                      $sformatf("STATUS clear at edge %0d after the fall, misplaced s_axis_tlast %0d cycles after it, framing reads %0b, want %0b",
                                (late != 0 ? 2 : 1) + (at_last != 0 ? 2 : 0), offset, framing, offset >= split));
        end
      end
    end

    core_reset_and_flush();
    framing_known = 1'b1;
    lite_read(REG_STATUS, 32'd0);
    run_end();
  endtask

  // first access after the reset
  task automatic run_first_access();
    run_begin("first_access");
    for (int lead = 0; lead < 2; lead++) begin
      lite_write(REG_CONTROL, 32'd7);
      wait_lite_edges(1);
      @(negedge clk);
      fall_now();
      hold_and_rise(HOLD_CYCLES);
      // offered after edge 7 or 5
      wait_lite_edges(lead == 0 ? 2 : 1);
      offer_read(REG_CONTROL);
      offer_write(REG_CONTROL, 32'd6);
      wait_release();
      report_trial($sformatf("access offered after edge %0d after the rise", lead == 0 ? 7 : 5));
      expect_that(ar_at_first_take && aw_at_first_take && w_at_first_take,
                  $sformatf("first access taken at edge 9 after the rise, ar %0b aw %0b w %0b", ar_at_first_take, aw_at_first_take, w_at_first_take));
      wait_lite_edges(4);
      expect_that(first_take_answered && first_take_data == {28'd0, COUNT_RESET},
                  $sformatf("read of CONTROL at edge 9 answered %0b with %h, want 4", first_take_answered, first_take_data));
      expect_that(writes.size() == 0 && last_bresp == OKAY, "write at edge 9 not answered OKAY");
      first_take_answered = 1'b0;
      lite_read(REG_CONTROL, 32'd6);
      lite_read(REG_ID, ID_VALUE);
    end
    run_end();
  endtask

  string test = "all";

  initial begin
    void'($value$plusargs("test=%s", test));
    repeat (6)
      @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    running = 1'b1;
    wait_release();

    if (test == "all" || test == "sweep")
      run_sweep();
    if (test == "all" || test == "fall_edges")
      run_fall_edges();
    if (test == "all" || test == "write_response")
      run_write_response();
    if (test == "all" || test == "read_pending")
      run_read_pending();
    if (test == "all" || test == "core_reset")
      run_core_reset();
    if (test == "all" || test == "short_pulse")
      run_short_pulse();
    if (test == "all" || test == "status_clear")
      run_status_clear();
    if (test == "all" || test == "first_access")
      run_first_access();
    if (run_name == "power-up")
      fail($sformatf("no run named %s", test));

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
