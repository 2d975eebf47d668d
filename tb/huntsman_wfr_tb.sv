// Self-checking top-level testbench of huntsman_wfr
`timescale 1ns/1ps

module huntsman_wfr_tb;

  localparam int BEATS_IN = 1800;
  localparam int BEATS_OUT = 488;
  localparam int MAX_FRAMES = 16;
  localparam int SEQUENCES = 7;
  localparam logic [31:0] ID_VALUE = 32'h5746_5231;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_SAT_COUNT = 8'h0C;
  localparam logic [7:0] REG_LATENCY = 8'h10;
  localparam logic [7:0] REG_TURNAROUND = 8'h14;
  localparam logic [7:0] REG_FRAMES = 8'h18;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int SEQ_WORKLOAD = 0;
  localparam int SEQ_ITERS = 1;
  localparam int SEQ_EXTREMES = 2;
  localparam int SEQ_TILT = 3;
  localparam int SEQ_TINY = 4;
  localparam int SEQ_SMALL_TILT = 5;
  localparam int SEQ_STEPS = 6;

  localparam int KIND_GOOD = 0;
  localparam int KIND_EARLY_LAST = 1;
  localparam int KIND_NO_LAST = 2;
  localparam int KIND_FLUSH = 3;

  // Run options
  string test_name;
  string case_folder;
  int seed;
  real period_ns;
  int watchdog_cycles;

  // Clock and sampling points
  logic clk = 1'b0;
  logic strobe = 1'b0;
  event late_drive;
  real high_ns, late_ns, strobe_ns, rest_ns;

  // Ports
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

  huntsman_wfr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .lite_phase     (lite_phase),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Case data
  logic [63:0]  slope_mem [SEQUENCES * MAX_FRAMES * BEATS_IN];
  logic [127:0] phase_mem [SEQUENCES * MAX_FRAMES * BEATS_OUT];
  logic [63:0]  info_mem [SEQUENCES * MAX_FRAMES];
  int           frame_total [SEQUENCES];
  bit           loaded [SEQUENCES];

  // Failure reporting
  // At the strobe, cycle is the number of the rising edge that ends the cycle.
  int cycle = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    $error("%s", message);
    $finish;
  endtask

  function automatic string sequence_name(input int seq);
    case (seq)
      SEQ_WORKLOAD: return "workload";
      SEQ_ITERS: return "iters";
      SEQ_EXTREMES: return "extremes";
      SEQ_TILT: return "tilt";
      SEQ_TINY: return "tiny";
      SEQ_SMALL_TILT: return "small_tilt";
      default: return "steps";
    endcase
  endfunction

  task automatic load_sequence(input int seq);
    string base;
    int count;
    if (loaded[seq])
      return;
    base = {case_folder, "/", sequence_name(seq)};
    for (int i = 0; i < MAX_FRAMES; i++)
      info_mem[seq * MAX_FRAMES + i] = '1;
    for (int i = 0; i < MAX_FRAMES * BEATS_OUT; i++)
      phase_mem[seq * MAX_FRAMES * BEATS_OUT + i] = '1;
    $readmemh({base, "_info.hex"}, info_mem, seq * MAX_FRAMES);
    $readmemh({base, "_slopes.hex"}, slope_mem, seq * MAX_FRAMES * BEATS_IN);
    $readmemh({base, "_phase.hex"}, phase_mem, seq * MAX_FRAMES * BEATS_OUT);
    count = 0;
    while (count < MAX_FRAMES && info_mem[seq * MAX_FRAMES + count] !== '1)
      count++;
    if (count == 0)
      fail({"no frames in ", base, "_info.hex"});
    for (int f = 0; f < count; f++) begin
      if (frame_iterations(seq, f) < 1 || frame_iterations(seq, f) > 8)
        fail($sformatf("%s frame %0d: iteration count %0d out of range", base, f, frame_iterations(seq, f)));
      if (info_mem[seq * MAX_FRAMES + f][55:48] > 1)
        fail($sformatf("%s frame %0d: reset-before flag is not 0 or 1", base, f));
    end
    // Word 7 of a row always has zeros in columns 61 to 63, so an all-ones last beat means a short file.
    if (phase_mem[(seq * MAX_FRAMES + count - 1) * BEATS_OUT + BEATS_OUT - 1] === '1)
      fail({base, "_phase.hex holds fewer frames than its info file"});
    if (info_mem[seq * MAX_FRAMES][55:48] == 0)
      fail({base, " does not start with a reset-before frame"});
    frame_total[seq] = count;
    loaded[seq] = 1;
    $display("cases: %s, %0d frames", sequence_name(seq), count);
  endtask

  function automatic int frame_iterations(input int seq, input int f);
    return int'(info_mem[seq * MAX_FRAMES + f][63:56]);
  endfunction

  function automatic bit frame_reset_before(input int seq, input int f);
    return info_mem[seq * MAX_FRAMES + f][48];
  endfunction

  function automatic int frame_saturations(input int seq, input int f);
    return int'(info_mem[seq * MAX_FRAMES + f][31:0]);
  endfunction

  // Random numbers (xorshift, the same sequence in every simulator)
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Clock generation
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = int'(period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    late_ns = (period_ps / 8) / 1000.0;
    strobe_ns = (period_ps / 8) / 1000.0;
    rest_ns = (period_ps - period_ps / 2 - 2 * (period_ps / 8)) / 1000.0;
    #(1.0);
    // The bench drives inputs at the falling edge and samples outputs at the strobe, three
    // quarters into the cycle, so no sample races a clock edge of the block's gated clocks.
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(late_ns);
      -> late_drive;
      #(strobe_ns);
      strobe = 1'b1;
      #(rest_ns);
      strobe = 1'b0;
    end
  end

  // Monitor state
  int core_low = 0;
  int core_epoch = 0;
  int core_release_cycle = 0;
  int lite_low = 0;
  int lite_epoch = 0;
  int lite_since_release = 0;
  bit lite_toggling = 0;
  int lite_edge_index = 0;
  int first_ar_index = 0;
  bit started = 0;

  bit s_take_q = 0;
  bit m_take_q = 0;
  bit lite_edge_q = 0;
  bit aw_take_q = 0;
  bit w_take_q = 0;
  bit b_take_q = 0;
  bit ar_take_q = 0;
  bit r_take_q = 0;
  int aw_takes = 0;
  int w_takes = 0;
  logic [1:0] bresp_q;
  logic [1:0] rresp_q;
  logic [31:0] rdata_q;

  bit prev_m_ready = 1;
  bit prev_lite_phase = 0;
  bit prev_m_waiting = 0;
  logic [127:0] prev_m_data;
  logic prev_m_last;
  logic [4:0] prev_lite_out;
  logic [1:0] prev_lite_bresp;
  logic [33:0] prev_lite_rdata;
  bit prev_b_waiting = 0;
  logic [1:0] prev_bresp;
  bit prev_r_waiting = 0;
  logic [33:0] prev_r_data;
  int low_count = 0;
  int low_intake = 0;
  int low_solve = 0;
  int low_output = 0;

  // Source state, read by the monitor
  int src_seq = 0;
  int src_frame = 0;
  int src_beat = 0;
  int src_kind = KIND_FLUSH;
  int src_last_index = 0;
  bit src_busy = 0;

  // Frames in flight: a good frame enters when its last slope beat is taken
  typedef struct packed {
    int seq;
    int frame;
    int first_edge;
    int last_edge;
    int low_start;
    int sat;
  } flight_t;

  typedef struct packed {
    int seq;
    int frame;
    int latency;
    int duration;
    int stalls;
    int end_edge;
    int frames_expected;
    int sat;
    int sat_sticky;
    int epoch;
    int span_x;
    int span_y;
  } done_t;

  flight_t in_flight[$];
  done_t to_check[$];
  done_t finished[$];
  int out_beat = 0;
  int span_x = 0;
  int span_y = 0;
  int start_edge = 0;
  int start_low = 0;
  int frames_since_reset = 0;
  bit sat_sticky = 0;
  bit framing_expected = 0;
  int cut_frames = 0;
  int flush_delay = 0;
  int frame_mismatches = 0;
  string first_mismatch;
  int bad_frames = 0;
  bit report_all = 0;
  string first_bad_frame;
  bit checker_busy = 0;
  int max_turnaround = 0;
  int max_latency = 0;

  function automatic bit inflight_saturates();
    if (src_busy && src_kind == KIND_GOOD && frame_saturations(src_seq, src_frame) > 0)
      return 1;
    foreach (in_flight[i])
      if (in_flight[i].sat > 0)
        return 1;
    return 0;
  endfunction

  function automatic logic [127:0] expected_word(input int seq, input int f, input int beat);
    return phase_mem[(seq * MAX_FRAMES + f) * BEATS_OUT + beat];
  endfunction

  always @(posedge strobe) begin
    logic [4:0] lite_out;
    cycle++;

    // Core reset bookkeeping
    if (!rst_n) begin
      core_low++;
    end else begin
      if (core_low > 0)
        core_release_cycle = cycle;
      core_low = 0;
    end

    // Lite reset bookkeeping
    if (!lite_rst_n) begin
      lite_low++;
      lite_since_release = 0;
      lite_toggling = 0;
      lite_edge_index = 0;
      first_ar_index = 0;
    end else begin
      lite_low = 0;
      lite_since_release++;
    end

    if (started) begin
      // Unknown outputs
      if ($isunknown({s_axis_tready, m_axis_tvalid, lite_phase, s_axil_awready, s_axil_wready,
                      s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
        fail("a control output is unknown");
      if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tlast}))
        fail("m_axis_tdata or m_axis_tlast unknown while m_axis_tvalid is high");
      if (s_axil_bvalid && $isunknown(s_axil_bresp))
        fail("s_axil_bresp unknown while s_axil_bvalid is high");
      if (s_axil_rvalid && $isunknown({s_axil_rdata, s_axil_rresp}))
        fail("s_axil_rdata or s_axil_rresp unknown while s_axil_rvalid is high");

      // Core reset at the ports
      if (core_low >= 4) begin
        if (s_axis_tready)
          fail("s_axis_tready high while the core reset is held");
        if (m_axis_tvalid)
          fail("m_axis_tvalid high while the core reset is held");
      end

      // Lite reset at the ports
      if (lite_low >= 4) begin
        if (lite_phase)
          fail("lite_phase high while the AXI4-Lite reset is held");
      end

      // The port closes at the last lite edge that lite_phase marks, and the
      // registers behind it take the reset at edge 5.
      if (lite_low >= 6) begin
        if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
          fail("an AXI4-Lite ready or valid output is high after edge 5 of the AXI4-Lite reset");
      end

      // lite_phase alternates once it runs
      if (lite_rst_n) begin
        if (lite_toggling && lite_phase == prev_lite_phase)
          fail($sformatf("lite_phase did not alternate (held at %0d for two cycles)", lite_phase));
        if (!lite_toggling && lite_phase)
          lite_toggling = 1;
        if (!lite_toggling && lite_since_release > 8)
          fail("lite_phase does not toggle within 8 cycles of the AXI4-Lite reset release");
      end
      if (lite_phase && lite_rst_n)
        lite_edge_index++;

      // The port stays in reset for the first two lite edges after release
      if (lite_phase && lite_rst_n && lite_edge_index <= 2 &&
          (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
        fail($sformatf("AXI4-Lite port active at lite edge %0d after its reset", lite_edge_index));

      // AXI4-Lite outputs move only at lite edges
      lite_out = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid};
      if (lite_rst_n && lite_since_release > 4 && !prev_lite_phase) begin
        if (lite_out != prev_lite_out)
          fail("an AXI4-Lite ready or valid output changed at a core edge that is not a lite edge");
        if (s_axil_bvalid && s_axil_bresp != prev_lite_bresp)
          fail("s_axil_bresp changed at a core edge that is not a lite edge");
        if (s_axil_rvalid && {s_axil_rdata, s_axil_rresp} != prev_lite_rdata)
          fail("s_axil_rdata or s_axil_rresp changed at a core edge that is not a lite edge");
      end
      prev_lite_out = lite_out;
      prev_lite_bresp = s_axil_bresp;
      prev_lite_rdata = {s_axil_rdata, s_axil_rresp};

      // AXI4-Lite responses held until taken
      if (lite_phase && lite_rst_n) begin
        if (prev_b_waiting && (!s_axil_bvalid || s_axil_bresp != prev_bresp))
          fail("s_axil_bvalid or s_axil_bresp changed before the response was taken");
        if (prev_r_waiting && (!s_axil_rvalid || {s_axil_rdata, s_axil_rresp} != prev_r_data))
          fail("s_axil_rvalid, s_axil_rdata or s_axil_rresp changed before the response was taken");
        prev_b_waiting = s_axil_bvalid && !s_axil_bready;
        prev_bresp = s_axil_bresp;
        prev_r_waiting = s_axil_rvalid && !s_axil_rready;
        prev_r_data = {s_axil_rdata, s_axil_rresp};
      end
      if (!lite_rst_n) begin
        prev_b_waiting = 0;
        prev_r_waiting = 0;
      end

      // No new address while a response of the same direction waits
      if (s_axil_rvalid && s_axil_arready)
        fail("s_axil_arready high while s_axil_rvalid is high");
      if (s_axil_bvalid && (s_axil_awready || s_axil_wready))
        fail("s_axil_awready or s_axil_wready high while s_axil_bvalid is high");

      // Phase stream held until taken
      if (prev_m_waiting && rst_n && core_low == 0) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before the beat was taken");
        else if (m_axis_tdata != prev_m_data || m_axis_tlast != prev_m_last)
          fail("m_axis_tdata or m_axis_tlast changed before the beat was taken");
      end

      // Slope ready rules
      if (s_axis_tready && !prev_m_ready)
        fail("s_axis_tready high in the cycle after m_axis_tready was sampled low");
      if (s_axis_tready && in_flight.size() > 0)
        fail("s_axis_tready high before the last phase beat of the frame in flight was taken");
    end

    // Handshakes at the coming edge
    s_take_q = s_axis_tvalid && s_axis_tready;
    m_take_q = m_axis_tvalid && m_axis_tready;
    lite_edge_q = lite_phase;
    aw_take_q = lite_phase && s_axil_awvalid && s_axil_awready;
    w_take_q = lite_phase && s_axil_wvalid && s_axil_wready;
    b_take_q = lite_phase && s_axil_bvalid && s_axil_bready;
    ar_take_q = lite_phase && s_axil_arvalid && s_axil_arready;
    r_take_q = lite_phase && s_axil_rvalid && s_axil_rready;
    bresp_q = s_axil_bresp;
    rresp_q = s_axil_rresp;
    rdata_q = s_axil_rdata;
    if (ar_take_q && first_ar_index == 0)
      first_ar_index = lite_edge_index;
    aw_takes += int'(aw_take_q);
    w_takes += int'(w_take_q);

    // Slope beats
    if (s_take_q && started) begin
      if (src_kind == KIND_FLUSH && core_release_cycle > 0) begin
        flush_delay = cycle - core_release_cycle;
        core_release_cycle = 0;
      end
      if (src_kind != KIND_FLUSH && src_beat == 0) begin
        start_edge = cycle;
        start_low = low_count;
      end
      if (src_kind == KIND_GOOD && src_beat == BEATS_IN - 1) begin
        flight_t entry;
        entry = '{seq: src_seq, frame: src_frame, first_edge: start_edge, last_edge: cycle,
                  low_start: start_low, sat: frame_saturations(src_seq, src_frame)};
        in_flight.push_back(entry);
      end
      if ((src_kind == KIND_EARLY_LAST || src_kind == KIND_NO_LAST) && src_beat == src_last_index)
        framing_expected = 1;
    end

    // Phase beats
    if (m_take_q && started) begin
      if (core_low >= 4)
        fail("phase beat taken while the core reset is held");
      if (in_flight.size() == 0)
        fail($sformatf("phase beat %0d taken with no frame in flight", out_beat));
      begin
        flight_t head;
        logic [127:0] want;
        head = in_flight[0];
        want = expected_word(head.seq, head.frame, out_beat);
        if (m_axis_tdata !== want) begin
          if (frame_mismatches == 0)
            first_mismatch = $sformatf("first at beat %0d (row %0d word %0d): got %h want %h", out_beat,
                                       out_beat / 8, out_beat % 8, m_axis_tdata, want);
          frame_mismatches++;
        end
        if (out_beat % 8 == 7 && m_axis_tdata[127:80] != 0)
          fail($sformatf("beat %0d: columns 61 to 63 are not zero", out_beat));
        if (m_axis_tlast != (out_beat == BEATS_OUT - 1))
          fail($sformatf("m_axis_tlast is %0d on beat %0d", m_axis_tlast, out_beat + 1));

        // ramp across the returned phase, column 60 less column 0 and row 60 less row 0
        if (out_beat % 8 == 0)
          span_x -= int'($signed(m_axis_tdata[15:0]));
        if (out_beat % 8 == 7)
          span_x += int'($signed(m_axis_tdata[79:64]));
        for (int k = 0; k < 8; k++) begin
          if (out_beat < 8)
            span_y -= int'($signed(m_axis_tdata[16 * k +: 16]));
          if (out_beat >= BEATS_OUT - 8)
            span_y += int'($signed(m_axis_tdata[16 * k +: 16]));
        end
        out_beat++;
        if (out_beat == BEATS_OUT) begin
          done_t entry;
          out_beat = 0;
          void'(in_flight.pop_front());
          frames_since_reset++;
          if (head.sat > 0)
            sat_sticky = 1;
          entry = '{seq: head.seq, frame: head.frame, latency: cycle - head.last_edge,
                    duration: cycle - head.first_edge, stalls: low_count - head.low_start, end_edge: cycle,
                    frames_expected: frames_since_reset, sat: head.sat, sat_sticky: int'(sat_sticky),
                    epoch: core_epoch, span_x: span_x, span_y: span_y};
          span_x = 0;
          span_y = 0;
          to_check.push_back(entry);
          finished.push_back(entry);
          if (entry.latency > max_latency)
            max_latency = entry.latency;
          $display("frame %s %0d done at cycle %0d: latency %0d, first slope to last phase %0d, stalled %0d",
                   sequence_name(head.seq), head.frame, cycle, entry.latency, entry.duration, entry.stalls);
          if (frame_mismatches > 0) begin
            string summary;
            summary = $sformatf("%s frame %0d: %0d of %0d phase beats differ from the model, %s",
                                sequence_name(head.seq), head.frame, frame_mismatches, BEATS_OUT, first_mismatch);
            frame_mismatches = 0;
            if (!report_all)
              fail(summary);
            $display("MISMATCH %s", summary);
            if (bad_frames == 0)
              first_bad_frame = summary;
            bad_frames++;
          end
        end
      end
    end

    // Core reset ends the frames in flight
    if (core_low == 4) begin
      if (frame_mismatches > 0)
        fail($sformatf("phase frame cut by the core reset: %0d of its %0d beats differ from the model, %s",
                       frame_mismatches, out_beat, first_mismatch));
      if (out_beat > 0) begin
        cut_frames++;
        $display("phase frame cut by the core reset after %0d beats", out_beat);
      end
      out_beat = 0;
      span_x = 0;
      span_y = 0;
      in_flight.delete();
      frames_since_reset = 0;
      sat_sticky = 0;
      framing_expected = 0;
    end

    // State for the next cycle
    prev_m_waiting = m_axis_tvalid && !m_axis_tready;
    prev_m_data = m_axis_tdata;
    prev_m_last = m_axis_tlast;
    prev_m_ready = m_axis_tready;
    prev_lite_phase = lite_phase;
    if (!m_axis_tready) begin
      low_count++;
      if (in_flight.size() > 0 && out_beat > 0)
        low_output++;
      else if (in_flight.size() > 0)
        low_solve++;
      else if (src_busy && src_kind == KIND_GOOD && src_beat > 0)
        low_intake++;
    end
  end

  // Watchdog
  initial begin
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 400000;
    forever begin
      @(negedge clk);
      if (cycle > watchdog_cycles)
        fail($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Consumer: ready high, or random stalls
  int stall_mode = 0;
  int stall_left = 0;
  int stall_permille = 0;
  int long_percent = 0;

  always @(negedge clk) begin
    if (stall_mode == 0) begin
      m_axis_tready = 1'b1;
    end else if (stall_left > 0) begin
      m_axis_tready = 1'b0;
      stall_left--;
    end else if (random_range(0, 999) < stall_permille) begin
      m_axis_tready = 1'b0;
      if (random_range(0, 99) < long_percent)
        stall_left = random_range(20, 300) - 1;
      else
        stall_left = random_range(1, 4) - 1;
    end else begin
      m_axis_tready = 1'b1;
    end
  end

  // Source
  int source_gap_percent = 0;
  bit fresh = 0;

  task automatic offer_beat(input logic [63:0] data, input logic last, output bit taken);
    int epoch;
    epoch = core_epoch;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tlast = last;
    do
      @(negedge clk);
    while (!s_take_q && epoch == core_epoch);
    taken = epoch == core_epoch;
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_frame(input int seq, input int f, input int kind, input int cut);
    int beats;
    bit taken;
    beats = kind == KIND_EARLY_LAST ? cut : BEATS_IN;
    if (kind == KIND_GOOD && fresh && !frame_reset_before(seq, f))
      fail($sformatf("%s frame %0d needs the state of the frame before it", sequence_name(seq), f));
    if (kind == KIND_GOOD && !fresh && frame_reset_before(seq, f))
      fail($sformatf("%s frame %0d needs a core reset before it", sequence_name(seq), f));
    fresh = 0;
    src_seq = seq;
    src_frame = f;
    src_kind = kind;
    src_last_index = beats - 1;
    src_busy = 1;
    for (int b = 0; b < beats; b++) begin
      logic last;
      last = (kind == KIND_GOOD && b == BEATS_IN - 1) || (kind == KIND_EARLY_LAST && b == beats - 1);
      if (source_gap_percent > 0 && b > 0 && random_range(0, 99) < source_gap_percent)
        wait_cycles(random_range(1, 6));
      src_beat = b;
      offer_beat(slope_mem[(seq * MAX_FRAMES + f) * BEATS_IN + b], last, taken);
      if (!taken)
        break;
    end
    src_busy = 0;
  endtask

  task automatic send_flush();
    bit taken;
    src_kind = KIND_FLUSH;
    src_beat = 0;
    offer_beat(64'd0, 1'b1, taken);
  endtask

  // Core reset; the flush beat is offered while the reset is held and stays offered after it ends
  task automatic core_reset(input int hold);
    bit taken;
    @(negedge clk);
    core_epoch++;
    s_axis_tvalid = 1'b0;
    rst_n = 1'b0;
    src_busy = 0;
    wait_cycles(4);
    src_kind = KIND_FLUSH;
    src_beat = 0;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = 64'd0;
    s_axis_tlast = 1'b1;
    wait_cycles(hold - 4);
    rst_n = 1'b1;
    offer_beat(64'd0, 1'b1, taken);
    $display("core reset for %0d cycles; flush beat taken %0d cycles after release", hold, flush_delay);
    if (flush_delay > 64)
      fail("flush beat not taken within 64 cycles of the core reset release");
    fresh = 1;
  endtask

  // AXI4-Lite master, moving only right after a lite edge
  bit write_busy = 0;
  bit read_busy = 0;
  logic [3:0] control_shadow = 4;
  int lite_timeout = 400;

  task automatic lite_step(input int epoch, output bit alive);
    do
      @(negedge clk);
    while (!(lite_edge_q && lite_rst_n && lite_toggling && lite_edge_index >= 2) && epoch == lite_epoch);
    alive = epoch == lite_epoch;
  endtask

  task automatic lite_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                            input int order, output logic [1:0] response, output bit ok);
    int epoch;
    int steps;
    bit aw_done;
    bit w_done;
    bit alive;
    while (write_busy)
      @(negedge clk);
    write_busy = 1;
    epoch = lite_epoch;
    ok = 0;
    response = 2'bxx;
    lite_step(epoch, alive);
    aw_done = 0;
    w_done = 0;
    steps = 0;
    if (alive) begin
      if (order != 2) begin
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = address;
      end
      if (order != 1) begin
        s_axil_wvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = strobes;
      end
    end
    while (alive && !(aw_done && w_done)) begin
      lite_step(epoch, alive);
      if (!alive)
        break;
      if (s_axil_awvalid && aw_take_q) begin
        aw_done = 1;
        s_axil_awvalid = 1'b0;
      end
      if (s_axil_wvalid && w_take_q) begin
        w_done = 1;
        s_axil_wvalid = 1'b0;
      end
      if (order == 1 && aw_done && !w_done && !s_axil_wvalid) begin
        s_axil_wvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = strobes;
      end
      if (order == 2 && w_done && !aw_done && !s_axil_awvalid) begin
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = address;
      end
      if (++steps > lite_timeout)
        fail($sformatf("write to %h: address or data not taken", address));
    end
    if (alive)
      s_axil_bready = 1'b1;
    steps = 0;
    while (alive) begin
      lite_step(epoch, alive);
      if (alive && b_take_q) begin
        response = bresp_q;
        ok = 1;
        break;
      end
      if (++steps > lite_timeout)
        fail($sformatf("write to %h: no response", address));
    end
    s_axil_bready = 1'b0;
    write_busy = 0;
  endtask

  task automatic lite_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit ok);
    int epoch;
    int steps;
    bit alive;
    while (read_busy)
      @(negedge clk);
    read_busy = 1;
    epoch = lite_epoch;
    ok = 0;
    data = 'x;
    response = 2'bxx;
    lite_step(epoch, alive);
    if (alive) begin
      s_axil_arvalid = 1'b1;
      s_axil_araddr = address;
    end
    steps = 0;
    while (alive) begin
      lite_step(epoch, alive);
      if (alive && ar_take_q) begin
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b1;
        break;
      end
      if (++steps > lite_timeout)
        fail($sformatf("read of %h: address not taken", address));
    end
    steps = 0;
    while (alive) begin
      lite_step(epoch, alive);
      if (alive && r_take_q) begin
        data = rdata_q;
        response = rresp_q;
        ok = 1;
        break;
      end
      if (++steps > lite_timeout)
        fail($sformatf("read of %h: no data", address));
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    read_busy = 0;
  endtask

  function automatic string register_name(input logic [7:0] address);
    case (address)
      REG_ID: return "ID";
      REG_CONTROL: return "CONTROL";
      REG_STATUS: return "STATUS";
      REG_SAT_COUNT: return "SAT_COUNT";
      REG_LATENCY: return "LATENCY";
      REG_TURNAROUND: return "TURNAROUND";
      REG_FRAMES: return "FRAMES";
      default: return $sformatf("address %h", address);
    endcase
  endfunction

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit ok;
    lite_read(address, data, response, ok);
    if (!ok)
      fail({"read of ", register_name(address), " cut by the AXI4-Lite reset"});
    if (response != OKAY)
      fail($sformatf("read of %s: response %0d", register_name(address), response));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] want);
    logic [31:0] data;
    read_register(address, data);
    if (data !== want)
      fail($sformatf("%s reads %h, want %h", register_name(address), data, want));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [1:0] want);
    logic [1:0] response;
    bit ok;
    lite_write(address, data, 4'hF, 0, response, ok);
    if (!ok)
      fail({"write to ", register_name(address), " cut by the AXI4-Lite reset"});
    if (response !== want)
      fail($sformatf("write of %h to %s: response %0d, want %0d", data, register_name(address), response, want));
  endtask

  task automatic set_iterations(input int count);
    if (control_shadow != 4'(count)) begin
      write_register(REG_CONTROL, count, OKAY);
      control_shadow = 4'(count);
    end
  endtask

  // Register checks after every finished frame
  initial begin : register_checks
    forever begin
      done_t entry;
      logic [31:0] data;
      while (to_check.size() == 0)
        @(negedge clk);
      checker_busy = 1;
      entry = to_check[0];
      wait_cycles(4);
      if (entry.epoch == core_epoch) begin
        read_register(REG_SAT_COUNT, data);
        $display("frame %s %0d: SAT_COUNT %0d, model %0d", sequence_name(entry.seq), entry.frame, data, entry.sat);
        if (data != entry.sat)
          fail($sformatf("%s frame %0d: SAT_COUNT %0d, model %0d", sequence_name(entry.seq), entry.frame,
                         data, entry.sat));
        read_register(REG_LATENCY, data);
        if (data != entry.latency)
          fail($sformatf("%s frame %0d: LATENCY %0d, measured at the ports %0d", sequence_name(entry.seq),
                         entry.frame, data, entry.latency));
        read_register(REG_TURNAROUND, data);
        if (data == 0)
          fail($sformatf("%s frame %0d: TURNAROUND is 0", sequence_name(entry.seq), entry.frame));
        if (int'(data) > max_turnaround)
          max_turnaround = int'(data);
        read_register(REG_FRAMES, data);
        if (data != entry.frames_expected)
          fail($sformatf("FRAMES %0d, want %0d", data, entry.frames_expected));
        read_register(REG_STATUS, data);
        if (entry.sat_sticky != 0 && !data[2])
          fail($sformatf("%s frame %0d: STATUS.saturated clear after a frame with saturations",
                         sequence_name(entry.seq), entry.frame));
        if (entry.sat_sticky == 0 && data[2] && !inflight_saturates())
          fail($sformatf("%s frame %0d: STATUS.saturated set with no saturation since it was cleared",
                         sequence_name(entry.seq), entry.frame));
        if (data[0] != framing_expected)
          fail($sformatf("STATUS.framing is %0d, want %0d", data[0], framing_expected));
      end
      void'(to_check.pop_front());
      checker_busy = 0;
    end
  end

  task automatic wait_quiet();
    while (src_busy || in_flight.size() > 0 || to_check.size() > 0 || checker_busy)
      @(negedge clk);
  endtask

  task automatic wait_out_beats(input int count);
    while (out_beat < count)
      @(negedge clk);
  endtask

  // Play frames of a sequence as the model ran them
  task automatic play(input int seq, input int first, input int last);
    load_sequence(seq);
    if (last >= frame_total[seq])
      fail($sformatf("%s has %0d frames, the run needs %0d", sequence_name(seq), frame_total[seq], last + 1));
    for (int f = first; f <= last; f++) begin
      if (frame_reset_before(seq, f) && !fresh) begin
        wait_quiet();
        core_reset(8);
      end
      set_iterations(frame_iterations(seq, f));
      send_frame(seq, f, KIND_GOOD, 0);
    end
  endtask

  // Registers cleared by a core reset
  task automatic expect_core_registers_clear();
    expect_register(REG_SAT_COUNT, 0);
    expect_register(REG_LATENCY, 0);
    expect_register(REG_TURNAROUND, 0);
    expect_register(REG_FRAMES, 0);
    expect_register(REG_STATUS, 0);
  endtask

  task automatic expect_busy(input bit want);
    logic [31:0] data;
    read_register(REG_STATUS, data);
    if (data[1] != want)
      fail($sformatf("STATUS.busy is %0d, want %0d", data[1], want));
  endtask

  // Tests

  task automatic test_workload();
    int frames;
    load_sequence(SEQ_WORKLOAD);
    frames = frame_total[SEQ_WORKLOAD] < 3 ? frame_total[SEQ_WORKLOAD] : 3;
    for (int f = 0; f < frames; f++)
      if (frame_iterations(SEQ_WORKLOAD, f) != 4)
        fail($sformatf("workload frame %0d is not at 4 iterations", f));
    play(SEQ_WORKLOAD, 0, frames - 1);
    wait_quiet();
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE turnaround_cycles %0d", max_turnaround);
  endtask

  task automatic test_stalls();
    int frames;
    int reference[$];
    load_sequence(SEQ_WORKLOAD);
    frames = 2;

    // unstalled pass
    play(SEQ_WORKLOAD, 0, frames - 1);
    wait_quiet();
    foreach (finished[i])
      reference.push_back(finished[i].duration);

    // the same frames with random stalls
    low_intake = 0;
    low_solve = 0;
    low_output = 0;
    stall_mode = 1;
    // odd seeds give mostly short stalls, even seeds more long ones
    stall_permille = seed % 2 == 1 ? 60 : 15;
    long_percent = seed % 2 == 1 ? 1 : 15;
    play(SEQ_WORKLOAD, 0, frames - 1);
    wait_quiet();
    stall_mode = 0;
    $display("ready low for %0d cycles in intake, %0d in solve, %0d in output", low_intake, low_solve, low_output);
    if (low_intake == 0 || low_solve == 0 || low_output == 0)
      fail("stalls did not reach intake, solve and output");
    for (int i = 0; i < frames; i++) begin
      done_t entry;
      entry = finished[frames + i];
      $display("frame %0d: %0d cycles unstalled, %0d stalled, ready low for %0d", i, reference[i],
               entry.duration, entry.stalls);
      if (entry.stalls == 0)
        fail($sformatf("frame %0d saw no stall", i));
      if (entry.duration != reference[i] + entry.stalls)
        fail($sformatf("frame %0d took %0d cycles with %0d stall cycles, want %0d", i, entry.duration,
                       entry.stalls, reference[i] + entry.stalls));
    end
  endtask

  // Reads of ID, back to back, while a core reset comes and goes
  bit keep_reading = 0;
  int reads_across = 0;

  task automatic read_id_loop();
    logic [31:0] data;
    while (keep_reading) begin
      expect_register(REG_ID, ID_VALUE);
      reads_across++;
      // leave the read channel to the other reader for a while
      wait_cycles(3);
    end
  endtask

  task automatic core_reset_with_lite(input int hold);
    keep_reading = 1;
    reads_across = 0;
    fork
      read_id_loop();
    join_none
    wait_cycles(6);
    fork
      core_reset(hold);
      begin
        // the lite side works during the reset
        wait_cycles(6);
        write_register(REG_CONTROL, 7, OKAY);
        expect_register(REG_CONTROL, 7);
        expect_register(REG_FRAMES, 0);
        expect_register(REG_SAT_COUNT, 0);
        write_register(REG_CONTROL, 32'(control_shadow), OKAY);
      end
    join
    wait_cycles(12);
    keep_reading = 0;
    while (read_busy)
      @(negedge clk);
    if (reads_across < 4)
      fail("too few AXI4-Lite reads across the core reset");
    expect_register(REG_CONTROL, 32'(control_shadow));
    expect_core_registers_clear();
  endtask

  task automatic test_core_reset();
    int seq;
    seq = SEQ_ITERS;
    load_sequence(seq);

    // mid-solve
    set_iterations(frame_iterations(seq, 0));
    send_frame(seq, 0, KIND_GOOD, 0);
    wait_cycles(2500);
    expect_busy(1);
    if (in_flight.size() != 1 || out_beat != 0)
      fail("the frame is not in its solve when the core reset comes");
    core_reset_with_lite(24);
    send_frame(seq, 0, KIND_GOOD, 0);
    wait_quiet();

    // mid-intake
    set_iterations(frame_iterations(seq, 1));
    fork
      send_frame(seq, 1, KIND_GOOD, 0);
    join_none
    while (src_beat < 900)
      @(negedge clk);
    core_reset_with_lite(16);
    set_iterations(frame_iterations(seq, 0));
    send_frame(seq, 0, KIND_GOOD, 0);
    wait_quiet();

    // mid-output
    set_iterations(frame_iterations(seq, 1));
    send_frame(seq, 1, KIND_GOOD, 0);
    wait_out_beats(200);
    core_reset(12);
    if (cut_frames != 1)
      fail("the core reset during output did not cut the phase frame");
    set_iterations(frame_iterations(seq, 0));
    send_frame(seq, 0, KIND_GOOD, 0);
    wait_quiet();
    if (finished.size() != 3)
      fail($sformatf("%0d frames finished, want 3", finished.size()));
  endtask

  // Lite reset with a write response and a read response pending and a write address offered
  task automatic lite_reset_mid_traffic(input int hold);
    int epoch;
    bit alive;
    while (write_busy || read_busy)
      @(negedge clk);
    write_busy = 1;
    read_busy = 1;
    epoch = lite_epoch;
    lite_step(epoch, alive);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = REG_CONTROL;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'd2;
    s_axil_wstrb = 4'hF;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = REG_FRAMES;
    repeat (8) begin
      lite_step(epoch, alive);
      if (aw_take_q)
        s_axil_awvalid = 1'b0;
      if (w_take_q)
        s_axil_wvalid = 1'b0;
      if (ar_take_q)
        s_axil_arvalid = 1'b0;
    end
    if (!s_axil_bvalid || !s_axil_rvalid)
      fail("responses not pending before the AXI4-Lite reset");
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = REG_STATUS;
    wait_cycles(1);

    // reset; the master drops its valid outputs while the reset is held
    lite_epoch++;
    lite_rst_n = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    wait_cycles(hold);
    lite_rst_n = 1'b1;
    control_shadow = 4;
    write_busy = 0;
    read_busy = 0;

    // first allowed access
    expect_register(REG_CONTROL, 4);
    if (first_ar_index != 3)
      fail($sformatf("first read after the AXI4-Lite reset taken at lite edge %0d, want 3", first_ar_index));
    expect_register(REG_ID, ID_VALUE);
  endtask

  task automatic test_lite_reset();
    int seq;
    int count;
    seq = SEQ_ITERS;
    load_sequence(seq);
    count = frame_iterations(seq, 0);

    // mid-solve, with a count other than 4 copied by the frame
    if (count == 4)
      $display("note: iters frame 0 runs at 4 iterations, the count kept through the reset is the reset value");
    set_iterations(count);
    send_frame(seq, 0, KIND_GOOD, 0);
    wait_cycles(1500);
    if (in_flight.size() != 1 || out_beat != 0)
      fail("the frame is not in its solve when the AXI4-Lite reset comes");
    lite_reset_mid_traffic(6);
    wait_quiet();
    expect_register(REG_CONTROL, 4);
    expect_register(REG_FRAMES, 1);

    // mid-output
    set_iterations(frame_iterations(seq, 1));
    send_frame(seq, 1, KIND_GOOD, 0);
    wait_out_beats(100);
    lite_reset_mid_traffic(10);
    wait_quiet();
    expect_register(REG_FRAMES, 2);
    if (finished.size() != 2)
      fail($sformatf("%0d frames finished, want 2", finished.size()));
  endtask

  // A CONTROL write completing on the edge at which the frame's first slope beat is taken
  task automatic write_control_at_frame_start(input int seq, input int f, input int count);
    int epoch;
    bit alive;
    epoch = lite_epoch;
    while (write_busy)
      @(negedge clk);
    write_busy = 1;
    lite_step(epoch, alive);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = REG_CONTROL;
    do
      lite_step(epoch, alive);
    while (!aw_take_q);
    s_axil_awvalid = 1'b0;
    while (!s_axis_tready)
      lite_step(epoch, alive);
    s_axil_wvalid = 1'b1;
    s_axil_wdata = count;
    s_axil_wstrb = 4'hF;

    // offer beat 0 late in the cycle whose edge will take the write data
    forever begin
      @(late_drive);
      if (lite_phase && s_axil_wready && s_axis_tready)
        break;
    end
    src_seq = seq;
    src_frame = f;
    src_kind = KIND_GOOD;
    src_beat = 0;
    src_busy = 1;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = slope_mem[(seq * MAX_FRAMES + f) * BEATS_IN];
    s_axis_tlast = 1'b0;
    @(negedge clk);
    if (!w_take_q || !s_take_q)
      fail("the CONTROL write and the first slope beat did not meet on one edge");
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    fresh = 0;
    fork
      begin
        bit taken;
        for (int b = 1; b < BEATS_IN; b++) begin
          src_beat = b;
          offer_beat(slope_mem[(seq * MAX_FRAMES + f) * BEATS_IN + b], b == BEATS_IN - 1, taken);
        end
        src_busy = 0;
      end
      begin
        do
          lite_step(epoch, alive);
        while (!b_take_q);
        s_axil_bready = 1'b0;
        if (bresp_q != OKAY)
          fail("CONTROL write at the frame start refused");
        control_shadow = 4'(count);
        write_busy = 0;
      end
    join
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                              input int order, input logic [1:0] want);
    logic [1:0] response;
    bit ok;
    lite_write(address, data, strobes, order, response, ok);
    if (!ok || response !== want)
      fail($sformatf("write of %h to %s with strobes %b: response %0d, want %0d", data, register_name(address),
                     strobes, response, want));
  endtask

  task automatic expect_read_error(input logic [7:0] address);
    logic [31:0] data;
    logic [1:0] response;
    bit ok;
    lite_read(address, data, response, ok);
    if (!ok || response !== SLVERR || data !== 0)
      fail($sformatf("read of %h: response %0d data %h, want SLVERR and 0", address, response, data));
  endtask

  // A read and a write of CONTROL completing on one lite edge
  task automatic read_write_collision(input int old_count, input int new_count);
    int epoch;
    bit alive;
    logic [31:0] data;
    epoch = lite_epoch;
    while (write_busy || read_busy)
      @(negedge clk);
    write_busy = 1;
    read_busy = 1;
    lite_step(epoch, alive);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = REG_CONTROL;
    do
      lite_step(epoch, alive);
    while (!aw_take_q);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = new_count;
    s_axil_wstrb = 4'hF;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = REG_CONTROL;
    lite_step(epoch, alive);
    if (!(w_take_q && ar_take_q))
      fail("the bench could not make the CONTROL read and write meet on one lite edge");
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    begin
      bit got_b;
      bit got_r;
      got_b = 0;
      got_r = 0;
      while (!(got_b && got_r)) begin
        lite_step(epoch, alive);
        if (b_take_q) begin
          got_b = 1;
          s_axil_bready = 1'b0;
        end
        if (r_take_q) begin
          got_r = 1;
          data = rdata_q;
          s_axil_rready = 1'b0;
        end
      end
    end
    write_busy = 0;
    read_busy = 0;
    if (data != old_count)
      fail($sformatf("read meeting a CONTROL write returned %0d, want the old value %0d", data, old_count));
    control_shadow = 4'(new_count);
    expect_register(REG_CONTROL, new_count);
  endtask

  // A second read offered while the first response waits for rready
  task automatic read_backpressure(input logic [7:0] first, input logic [31:0] first_want,
                                   input logic [7:0] second, input logic [31:0] second_want);
    int epoch;
    int steps;
    int held;
    bit alive;
    epoch = lite_epoch;
    while (read_busy)
      @(negedge clk);
    read_busy = 1;
    s_axil_rready = 1'b0;
    lite_step(epoch, alive);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = first;
    steps = 0;
    do begin
      lite_step(epoch, alive);
      if (++steps > lite_timeout)
        fail($sformatf("read of %h: address not taken", first));
    end while (!ar_take_q);

    // the second address stays offered from the next lite cycle on
    s_axil_araddr = second;
    held = 0;
    steps = 0;
    while (held < 6) begin
      lite_step(epoch, alive);
      if (ar_take_q)
        fail($sformatf("read of %h taken while the response to %h waited", second, first));
      if (s_axil_rvalid)
        held++;
      if (++steps > lite_timeout)
        fail($sformatf("read of %h: no data", first));
    end

    // the first response goes, and the second address is not taken on the same edge
    s_axil_rready = 1'b1;
    lite_step(epoch, alive);
    if (!r_take_q)
      fail($sformatf("read of %h: response not taken with rready high", first));
    if (ar_take_q)
      fail($sformatf("read of %h taken on the edge that took the response to %h", second, first));
    if (rdata_q !== first_want || rresp_q !== OKAY)
      fail($sformatf("read of %h under back-pressure: data %h response %0d, want %h and OKAY", first, rdata_q,
                     rresp_q, first_want));
    s_axil_rready = 1'b0;
    steps = 0;
    do begin
      lite_step(epoch, alive);
      if (++steps > lite_timeout)
        fail($sformatf("read of %h: address not taken after the response to %h", second, first));
    end while (!ar_take_q);
    s_axil_arvalid = 1'b0;

    // the second response waits too, then must carry its own register
    repeat (3)
      lite_step(epoch, alive);
    s_axil_rready = 1'b1;
    steps = 0;
    do begin
      lite_step(epoch, alive);
      if (++steps > lite_timeout)
        fail($sformatf("read of %h: no data", second));
    end while (!r_take_q);
    s_axil_rready = 1'b0;
    read_busy = 0;
    if (rdata_q !== second_want || rresp_q !== OKAY)
      fail($sformatf("read of %h after back-pressure: data %h response %0d, want %h and OKAY", second, rdata_q,
                     rresp_q, second_want));
  endtask

  // A second CONTROL write offered while the first response waits for bready
  task automatic write_backpressure(input int first_count, input int second_count);
    int epoch;
    int steps;
    int held;
    int takes;
    bit alive;
    bit aw_done;
    bit w_done;
    epoch = lite_epoch;
    while (write_busy)
      @(negedge clk);
    write_busy = 1;
    s_axil_bready = 1'b0;
    lite_step(epoch, alive);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = REG_CONTROL;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = first_count;
    s_axil_wstrb = 4'hF;
    aw_done = 0;
    w_done = 0;
    steps = 0;
    while (!(aw_done && w_done)) begin
      lite_step(epoch, alive);
      if (aw_take_q) begin
        aw_done = 1;
        s_axil_awvalid = 1'b0;
      end
      if (w_take_q) begin
        w_done = 1;
        s_axil_wvalid = 1'b0;
      end
      if (++steps > lite_timeout)
        fail("first CONTROL write: address or data not taken");
    end

    // the second write stays offered while the response waits
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = second_count;
    takes = aw_takes + w_takes;
    held = 0;
    steps = 0;
    while (held < 6) begin
      lite_step(epoch, alive);
      if (s_axil_bvalid)
        held++;
      if (++steps > lite_timeout)
        fail("first CONTROL write: no response");
    end
    expect_register(REG_CONTROL, first_count);
    if (aw_takes + w_takes != takes)
      fail("second CONTROL write taken while the first response waited");

    // the first response goes, then the second write completes
    s_axil_bready = 1'b1;
    lite_step(epoch, alive);
    if (!b_take_q || bresp_q !== OKAY)
      fail("first CONTROL write under back-pressure: response not taken as OKAY");
    if (aw_take_q || w_take_q)
      fail("second CONTROL write taken on the edge that took the first response");
    s_axil_bready = 1'b0;
    aw_done = 0;
    w_done = 0;
    steps = 0;
    while (!(aw_done && w_done)) begin
      lite_step(epoch, alive);
      if (aw_take_q) begin
        aw_done = 1;
        s_axil_awvalid = 1'b0;
      end
      if (w_take_q) begin
        w_done = 1;
        s_axil_wvalid = 1'b0;
      end
      if (++steps > lite_timeout)
        fail("second CONTROL write: address or data not taken after the first response");
    end
    s_axil_bready = 1'b1;
    steps = 0;
    do begin
      lite_step(epoch, alive);
      if (++steps > lite_timeout)
        fail("second CONTROL write: no response");
    end while (!b_take_q);
    s_axil_bready = 1'b0;
    write_busy = 0;
    if (bresp_q !== OKAY)
      fail("second CONTROL write refused");
    control_shadow = 4'(second_count);
    expect_register(REG_CONTROL, second_count);
  endtask

  task automatic test_iterations();
    int seq;
    int frames;
    seq = SEQ_ITERS;
    load_sequence(seq);
    frames = frame_total[seq];
    if (frames < 3)
      fail("the iterations run needs three frames of the iters sequence");

    // register map
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CONTROL, 4);
    expect_write(REG_CONTROL, 0, 4'hF, 0, SLVERR);
    expect_register(REG_CONTROL, 4);
    expect_write(REG_CONTROL, 9, 4'hF, 1, SLVERR);
    expect_register(REG_CONTROL, 4);
    expect_write(REG_CONTROL, 2, 4'hE, 2, OKAY);
    expect_register(REG_CONTROL, 4);
    expect_write(REG_ID, 0, 4'hF, 0, OKAY);
    expect_register(REG_ID, ID_VALUE);
    expect_write(REG_FRAMES, 5, 4'hF, 0, OKAY);
    expect_register(REG_FRAMES, 0);
    expect_write(8'h05, 2, 4'hF, 0, SLVERR);
    expect_write(8'h1C, 2, 4'hF, 0, SLVERR);
    expect_register(REG_CONTROL, 4);
    expect_read_error(8'h01);
    expect_read_error(8'h06);
    expect_read_error(8'h1C);
    expect_read_error(8'hFC);
    read_write_collision(4, 8);
    read_write_collision(8, 4);
    read_backpressure(REG_ID, ID_VALUE, REG_CONTROL, 4);
    read_backpressure(REG_CONTROL, 4, REG_ID, ID_VALUE);
    write_backpressure(6, 3);

    // frames with their counts, the change written during the frame before
    set_iterations(frame_iterations(seq, 0));
    send_frame(seq, 0, KIND_GOOD, 0);
    set_iterations(frame_iterations(seq, 1));
    wait_quiet();
    expect_busy(0);

    // a count written on the edge that copies it belongs to the next frame
    if (frame_iterations(seq, 2) == frame_iterations(seq, 1))
      fail("iters frames 1 and 2 need different counts");
    write_control_at_frame_start(seq, 1, frame_iterations(seq, 2));
    source_gap_percent = 5;
    send_frame(seq, 2, KIND_GOOD, 0);
    source_gap_percent = 0;
    for (int f = 3; f < frames; f++) begin
      if (frame_reset_before(seq, f) && !fresh) begin
        wait_quiet();
        core_reset(8);
      end
      set_iterations(frame_iterations(seq, f));
      send_frame(seq, f, KIND_GOOD, 0);
    end
    wait_quiet();
    if (finished.size() != frames)
      fail($sformatf("%0d frames finished, want %0d", finished.size(), frames));
  endtask

  task automatic expect_framing(input bit want);
    logic [31:0] data;
    read_register(REG_STATUS, data);
    if (data[0] != want)
      fail($sformatf("STATUS.framing is %0d, want %0d", data[0], want));
  endtask

  task automatic test_framing();
    int seq;
    logic [31:0] data;
    seq = SEQ_WORKLOAD;
    load_sequence(seq);
    if (frame_total[seq] < 3)
      fail("the framing run needs three workload frames");
    expect_framing(0);
    send_frame(seq, 0, KIND_GOOD, 0);
    wait_quiet();
    expect_framing(0);

    // early s_axis_tlast, then a flush beat and the next frame
    send_frame(seq, 1, KIND_EARLY_LAST, 900);
    send_flush();
    wait_cycles(4);
    expect_framing(1);
    expect_register(REG_FRAMES, 1);
    write_register(REG_STATUS, 32'h1, OKAY);
    framing_expected = 0;
    expect_framing(0);
    source_gap_percent = 3;
    send_frame(seq, 1, KIND_GOOD, 0);
    source_gap_percent = 0;
    wait_quiet();

    // missing s_axis_tlast
    send_frame(seq, 2, KIND_NO_LAST, 0);
    send_flush();
    wait_cycles(4);
    expect_framing(1);
    expect_register(REG_FRAMES, 2);
    send_frame(seq, 2, KIND_GOOD, 0);
    wait_quiet();
    write_register(REG_STATUS, 32'h1, OKAY);
    framing_expected = 0;
    expect_framing(0);

    // a saturating frame dropped at beat 1,000, then a good frame that must count only its own saturations
    load_sequence(SEQ_EXTREMES);
    if (frame_total[seq] < 5 || frame_total[SEQ_EXTREMES] < 5 || frame_saturations(SEQ_EXTREMES, 4) == 0)
      fail("the framing run needs five workload frames and the saturating extremes frame 4");
    if (sat_sticky)
      fail("workload frames 0 to 2 saturate, so the drop cannot be judged by STATUS.saturated");
    send_frame(SEQ_EXTREMES, 4, KIND_EARLY_LAST, 1000);
    send_flush();
    wait_cycles(4);
    read_register(REG_STATUS, data);
    if (data[0] != 1 || data[2] != 0)
      fail($sformatf("after the saturating frame was dropped STATUS.framing is %0d and STATUS.saturated %0d, want 1 and 0",
                     data[0], data[2]));
    expect_register(REG_FRAMES, 3);
    expect_register(REG_SAT_COUNT, frame_saturations(seq, 2));
    write_register(REG_STATUS, 32'h1, OKAY);
    framing_expected = 0;

    // frame 4 too, since the exponents that frame 3 leaves behind show only in the next frame
    send_frame(seq, 3, KIND_GOOD, 0);
    send_frame(seq, 4, KIND_GOOD, 0);
    wait_quiet();
    if (finished.size() != 5)
      fail($sformatf("%0d frames finished, want 5", finished.size()));
  endtask

  // Uniform small tilts: the phase must hold the ramp that the slopes ask for
  int ramp_percent = 10;

  task automatic test_small_tilt();
    int seq;
    int failures;
    seq = SEQ_SMALL_TILT;
    test_sequence(seq);
    failures = 0;
    foreach (finished[i]) begin
      done_t entry;
      real ideal_x, ideal_y, got_x, got_y, allowed;
      bit settled;
      string held;
      entry = finished[i];
      ideal_x = 60.0 * mean_slope(seq, entry.frame, 0);
      ideal_y = 60.0 * mean_slope(seq, entry.frame, 1);
      got_x = entry.span_x / 61.0;
      got_y = entry.span_y / 61.0;
      allowed = (ideal_x * ideal_x > ideal_y * ideal_y ? ideal_x : ideal_y);
      allowed = (allowed < 0 ? -allowed : allowed) * ramp_percent / 100.0;
      // frame 0 is the one that the exponents learn from after the reset
      settled = entry.frame > 0;
      held = settled ? "held to the bound" : "not held";
      $display("small_tilt frame %0d: ramp in x %.1f (ideal %.1f), in y %.1f (ideal %.1f), %s", entry.frame, got_x,
               ideal_x, got_y, ideal_y, held);
      if (settled && (got_x - ideal_x > allowed || ideal_x - got_x > allowed ||
                      got_y - ideal_y > allowed || ideal_y - got_y > allowed)) begin
        $display("small_tilt frame %0d: ramp off its ideal by more than %0d%%", entry.frame, ramp_percent);
        failures++;
      end
    end
    if (failures > 0)
      fail($sformatf("%0d small_tilt frames lose the tilt", failures));
  endtask

  function automatic real mean_slope(input int seq, input int f, input int axis);
    real total;
    total = 0.0;
    for (int b = 0; b < BEATS_IN; b++) begin
      logic [63:0] beat;
      logic signed [15:0] left, right;
      beat = slope_mem[(seq * MAX_FRAMES + f) * BEATS_IN + b];
      left = beat[16 * axis +: 16];
      right = beat[32 + 16 * axis +: 16];
      total += left;
      total += right;
    end
    return total / (2.0 * BEATS_IN);
  endfunction

  // A 16 times larger input and a change of count; the log shows how many frames SAT_COUNT needs to return to 0
  task automatic test_steps();
    int seq;
    int jump;
    int recovered;
    seq = SEQ_STEPS;
    test_sequence(seq);
    jump = -1;
    recovered = -1;
    foreach (finished[i]) begin
      if (jump < 0 && finished[i].sat > 0)
        jump = i;
      if (jump >= 0 && recovered < 0 && finished[i].sat == 0)
        recovered = i;
    end
    if (jump < 0)
      $display("steps: no frame saturates");
    else if (recovered < 0)
      $display("steps: SAT_COUNT still above 0 at the last frame, from frame %0d", jump);
    else
      $display("steps: SAT_COUNT above 0 from frame %0d, back to 0 at frame %0d", jump, recovered);
  endtask

  task automatic test_sequence(input int seq);
    logic [31:0] data;
    load_sequence(seq);
    play(seq, 0, frame_total[seq] - 1);
    wait_quiet();
    if (sat_sticky) begin
      write_register(REG_STATUS, 32'h4, OKAY);
      read_register(REG_STATUS, data);
      if (data[2])
        fail("STATUS.saturated not cleared by writing 1");
    end
    if (finished.size() != frame_total[seq])
      fail($sformatf("%0d frames finished, want %0d", finished.size(), frame_total[seq]));
  endtask

  // Main
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    report_all = $test$plusargs("report_all");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    void'(next_random());

    // both resets at power-on, then the flush beat
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    m_axis_tready = 1'b1;
    repeat (8) @(negedge clk);
    started = 1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    fork
      begin
        send_flush();
        if (flush_delay > 64)
          fail("flush beat not taken within 64 cycles of the reset release");
        fresh = 1;
      end
      begin
        expect_register(REG_ID, ID_VALUE);
        if (first_ar_index != 3)
          fail($sformatf("first read after power-on taken at lite edge %0d, want 3", first_ar_index));
      end
    join
    expect_register(REG_CONTROL, 4);
    expect_core_registers_clear();

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "core_reset": test_core_reset();
      "lite_reset": test_lite_reset();
      "iterations": test_iterations();
      "framing": test_framing();
      "extremes": test_sequence(SEQ_EXTREMES);
      "tilt": test_sequence(SEQ_TILT);
      "tiny": test_sequence(SEQ_TINY);
      "small_tilt": test_small_tilt();
      "steps": test_steps();
      default: fail({"unknown test ", test_name});
    endcase

    wait_quiet();
    wait_cycles(20);
    $display("%0d frames checked, %0d cycles", finished.size(), cycle);
    if (bad_frames > 0)
      fail($sformatf("%0d frames differ from the model; %s", bad_frames, first_bad_frame));
    $display("BENCH PASS");
    $finish;
  end

endmodule
