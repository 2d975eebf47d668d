// Huntsman-WFR top level
module huntsman_wfr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tlast,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [7:0]   s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  output logic         lite_phase,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic               core_gclk;
  logic               core_rst;
  logic               core_run;
  logic               core_fresh;
  logic               ready_west_q;
  logic               lite_clk;
  logic               lite_rst;
  logic               lite_close;
  logic               lite_open;
  logic               lite_enable;

  logic               frame_ready;
  logic               frame_start;
  logic [3:0]         iterations;
  logic [3:0]         frame_iterations;
  logic               frame_loaded;
  logic               slope_last;
  logic               framing_event;
  logic               b_we;
  logic [5:0]         b_row;
  logic [2:0]         b_word;
  logic [127:0]       b_data;
  logic [3:0]         b_saturations;
  logic [3:0]         b_exponent;
  logic               out_valid;
  logic [127:0]       out_data;
  logic               out_last;
  logic               busy;
  logic [31:0]        sat_count;
  logic [7:0]         turnaround_max;
  logic               frame_done;
  logic [31:0]        latency;
  logic [31:0]        frames;

  logic [9:0]         mem_ce;
  logic [9:0]         mem_we;
  logic [9:0][7:0]    mem_addr;
  logic [9:0][127:0]  mem_wdata;
  logic [9:0][127:0]  mem_rdata;

  // The scan chains are stitched after placement, so the outputs are tied low
  // here and the inputs are left open.
  logic [7:0]         scan_in_unused;

  assign scan_in_unused = scan_in;
  assign scan_out = 8'd0;

  // clocks and resets
  wfr_clocks u_clocks (
    .clk           (clk),
    .rst_n         (rst_n),
    .lite_rst_n    (lite_rst_n),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .core_gclk     (core_gclk),
    .core_rst      (core_rst),
    .core_run      (core_run),
    .core_fresh    (core_fresh),
    .ready_west_q  (ready_west_q),
    .lite_clk      (lite_clk),
    .lite_rst      (lite_rst),
    .lite_close    (lite_close),
    .lite_open     (lite_open),
    .lite_enable   (lite_enable),
    .lite_phase    (lite_phase)
  );

  // registers
  wfr_csr u_csr (
    .lite_clk       (lite_clk),
    .lite_rst       (lite_rst),
    .lite_close     (lite_close),
    .lite_open      (lite_open),
    .lite_enable    (lite_enable),
    .core_clk       (clk),
    .core_rst       (core_rst),
    .core_fresh     (core_fresh),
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
    .framing_event  (framing_event),
    .frame_done     (frame_done),
    .busy           (busy),
    .sat_count      (sat_count),
    .latency        (latency),
    .turnaround_max (turnaround_max),
    .frames         (frames),
    .iterations     (iterations)
  );

  // slope intake
  wfr_intake u_intake (
    .clk           (core_gclk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .ready_west    (ready_west_q),
    .frame_ready   (frame_ready),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .iterations    (iterations),
    .frame_start   (frame_start),
    .frame_iterations (frame_iterations),
    .frame_loaded  (frame_loaded),
    .slope_last    (slope_last),
    .framing_event (framing_event),
    .b_we          (b_we),
    .b_row         (b_row),
    .b_word        (b_word),
    .b_data        (b_data),
    .b_saturations (b_saturations),
    .b_exponent    (b_exponent)
  );

  // phase output
  wfr_output u_output (
    .clk           (clk),
    .rst           (core_rst),
    .core_run      (core_run),
    .core_fresh    (core_fresh),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_last      (out_last),
    .slope_last    (slope_last),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .latency       (latency),
    .frames        (frames)
  );

  // solver core
  wfr_solver u_solver (
    .clk            (core_gclk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .frame_ready    (frame_ready),
    .frame_start    (frame_start),
    .iterations     (frame_iterations),
    .frame_loaded   (frame_loaded),
    .b_we           (b_we),
    .b_row          (b_row),
    .b_word         (b_word),
    .b_data         (b_data),
    .b_saturations  (b_saturations),
    .b_exponent     (b_exponent),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_last       (out_last),
    .busy           (busy),
    .sat_count      (sat_count),
    .turnaround_max (turnaround_max),
    .frame_done     (frame_done),
    .mem_ce         (mem_ce),
    .mem_we         (mem_we),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .mem_rdata      (mem_rdata)
  );

  // memories, index order x0 x1 r0 r1 p0 p1 z0 z1 cb ce
  wfr_sram u_sram_x0 (
    .clk   (core_gclk),
    .scan_en (scan_en),
    .ce    (mem_ce[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[0]),
    .wdata (mem_wdata[0]),
    .rdata (mem_rdata[0])
  );

  wfr_sram u_sram_x1 (
    .clk   (core_gclk),
    .scan_en (scan_en),
    .ce    (mem_ce[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[1]),
    .wdata (mem_wdata[1]),
    .rdata (mem_rdata[1])
  );

  wfr_sram u_sram_r0 (
    .clk   (core_gclk),
    .scan_en (scan_en),
    .ce    (mem_ce[2]),
    .we    (mem_we[2]),
    .addr  (mem_addr[2]),
    .wdata (mem_wdata[2]),
    .rdata (mem_rdata[2])
  );

  wfr_sram u_sram_r1 (
    .clk   (core_gclk),
    .scan_en (scan_en),
    .ce    (mem_ce[3]),
    .we    (mem_we[3]),
    .addr  (mem_addr[3]),
    .wdata (mem_wdata[3]),
    .rdata (mem_rdata[3])
  );

  wfr_sram u_sram_p0 (
    .clk   (core_gclk),
    .scan_en (scan_en),
    .ce    (mem_ce[4]),
    .we    (mem_we[4]),
    .addr  (mem_addr[4]),
    .wdata (mem_wdata[4]),
    .rdata (mem_rdata[4])
  );

  wfr_sram u_sram_p1 (
    .clk   (core_gclk),
    .scan_en (scan_en),
    .ce    (mem_ce[5]),
    .we    (mem_we[5]),
    .addr  (mem_addr[5]),
    .wdata (mem_wdata[5]),
    .rdata (mem_rdata[5])
  );

  wfr_sram u_sram_z0 (
    .clk   (core_gclk),
    .scan_en (scan_en),
    .ce    (mem_ce[6]),
    .we    (mem_we[6]),
    .addr  (mem_addr[6]),
    .wdata (mem_wdata[6]),
    .rdata (mem_rdata[6])
  );

  wfr_sram u_sram_z1 (
    .clk   (core_gclk),
    .scan_en (scan_en),
    .ce    (mem_ce[7]),
    .we    (mem_we[7]),
    .addr  (mem_addr[7]),
    .wdata (mem_wdata[7]),
    .rdata (mem_rdata[7])
  );

  wfr_sram u_sram_cb (
    .clk   (core_gclk),
    .scan_en (scan_en),
    .ce    (mem_ce[8]),
    .we    (mem_we[8]),
    .addr  (mem_addr[8]),
    .wdata (mem_wdata[8]),
    .rdata (mem_rdata[8])
  );

  wfr_sram u_sram_ce (
    .clk   (core_gclk),
    .scan_en (scan_en),
    .ce    (mem_ce[9]),
    .we    (mem_we[9]),
    .addr  (mem_addr[9]),
    .wdata (mem_wdata[9]),
    .rdata (mem_rdata[9])
  );

endmodule
