// The AXI4-Lite registers run on the lite clock and take one write and one read
// at a time. A write takes effect at the lite edge where the later of its
// address and data is taken, and its response rises one lite edge later. The
// sticky STATUS bits sit on the free-running core clock, because a core reset
// clears them and a lite reset must not, and each write-one-to-clear is applied
// there once, in the first core cycle after the lite edge of the write.
module wfr_csr (
  input  logic        lite_clk,
  input  logic        lite_rst,
  input  logic        lite_close,
  input  logic        lite_open,
  input  logic        lite_enable,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_fresh,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  input  logic        framing_event,
  input  logic        frame_done,
  input  logic        busy,
  input  logic [31:0] sat_count,
  input  logic [31:0] latency,
  input  logic [7:0]  turnaround_max,
  input  logic [31:0] frames,
  output logic [3:0]  iterations
);

  localparam logic [1:0]  RESP_OKAY = 2'd0;
  localparam logic [1:0]  RESP_SLVERR = 2'd2;
  localparam logic [7:0]  ADDR_ID = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL = 8'h04;
  localparam logic [7:0]  ADDR_STATUS = 8'h08;
  localparam logic [7:0]  ADDR_SAT_COUNT = 8'h0C;
  localparam logic [7:0]  ADDR_LATENCY = 8'h10;
  localparam logic [7:0]  ADDR_TURNAROUND = 8'h14;
  localparam logic [7:0]  ADDR_FRAMES = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h5746_5231;
  localparam logic [3:0]  COUNT_RESET = 4'd4;

  logic        port_open;
  logic        port_ready;
  logic        aw_full;
  logic [7:0]  aw_addr_q;
  logic        w_full;
  logic [3:0]  w_data_q;
  logic        w_strb_q;
  logic        resp_pending;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        write_busy;
  logic        aw_take;
  logic        w_take;
  logic        write_go;
  logic [7:0]  write_addr;
  logic [3:0]  write_data;
  logic        write_strb;
  logic        write_known;
  logic        count_ok;
  logic        write_error;
  logic        control_write;
  logic        status_write;
  logic [3:0]  count_q;
  logic [1:0]  clear_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic        ar_take;
  logic [31:0] read_value;
  logic        read_known;
  logic        framing_q;
  logic        saturated_q;
  logic        framing_set;
  logic        saturated_set;
  logic        framing_set_q;
  logic        done_pending;
  logic        saturated_set_q;
  logic [1:0]  clear_now;
  logic        clear_done;

  // upper write data and strobes carry no register bits
  logic [27:0] wdata_unused;
  logic [2:0]  wstrb_unused;

  assign wdata_unused = s_axil_wdata[31:4];
  assign wstrb_unused = s_axil_wstrb[3:1];

  // port_open falls at a lite edge before the first one at which the reset
  // reaches the other registers, so no transfer is taken at those edges.
  assign port_ready = port_open;

  // write channels
  assign write_busy = resp_pending | bvalid_q;
  assign s_axil_awready = port_ready & ~aw_full & ~write_busy;
  assign s_axil_wready = port_ready & ~w_full & ~write_busy;
  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign write_go = (aw_full | aw_take) & (w_full | w_take);
  assign write_addr = aw_full ? aw_addr_q : s_axil_awaddr;
  assign write_data = w_full ? w_data_q : s_axil_wdata[3:0];
  assign write_strb = w_full ? w_strb_q : s_axil_wstrb[0];

  // write decode
  assign write_known = (write_addr[1:0] == 2'd0) && (write_addr <= ADDR_FRAMES);
  assign count_ok = (write_data != 4'd0) && (write_data <= 4'd8);
  assign control_write = write_go && (write_addr == ADDR_CONTROL) && write_strb;
  assign status_write = write_go && (write_addr == ADDR_STATUS) && write_strb;
  assign write_error = !write_known || ((write_addr == ADDR_CONTROL) && write_strb && !count_ok);

  always_ff @(posedge lite_clk) begin
    if (lite_close) begin
      port_open <= lite_open;
    end
    else begin
      port_open <= 1'b1;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
    end
    else if (write_go) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
    end
    else begin
      aw_full <= aw_full | aw_take;
      w_full <= w_full | w_take;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (aw_take) begin
      aw_addr_q <= s_axil_awaddr;
    end
    if (w_take) begin
      w_data_q <= s_axil_wdata[3:0];
      w_strb_q <= s_axil_wstrb[0];
    end
  end

  // write response, one lite edge after the write
  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      resp_pending <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end
    else begin
      resp_pending <= write_go;
      if (write_go) begin
        bresp_q <= write_error ? RESP_SLVERR : RESP_OKAY;
      end
      if (resp_pending) begin
        bvalid_q <= 1'b1;
      end
      else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = bresp_q;

  // CONTROL
  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      count_q <= COUNT_RESET;
    end
    else if (control_write && count_ok) begin
      count_q <= write_data;
    end
  end

  assign iterations = count_q;

  // STATUS clear request, bit 0 framing and bit 1 saturated
  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      clear_q <= 2'b00;
    end
    else if (status_write) begin
      clear_q <= {write_data[2], write_data[0]};
    end
    else begin
      clear_q <= 2'b00;
    end
  end

  // read channel
  assign s_axil_arready = port_ready & ~rvalid_q;
  assign ar_take = s_axil_arvalid & s_axil_arready;

  always_comb begin
    read_known = 1'b1;
    case (s_axil_araddr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CONTROL:    read_value = {28'd0, count_q};
      ADDR_STATUS:     read_value = {29'd0, saturated_q, busy, framing_q};
      ADDR_SAT_COUNT:  read_value = sat_count;
      ADDR_LATENCY:    read_value = latency;
      ADDR_TURNAROUND: read_value = {24'd0, turnaround_max};
      ADDR_FRAMES:     read_value = frames;
      default: begin
        read_value = 32'd0;
        read_known = 1'b0;
      end
    endcase
  end

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
      rdata_q <= 32'd0;
    end
    else if (ar_take) begin
      rvalid_q <= 1'b1;
      rresp_q <= read_known ? RESP_OKAY : RESP_SLVERR;
      rdata_q <= read_value;
    end
    else if (s_axil_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  // no transfer at an edge where the reset clears the registers
  assert property (@(posedge lite_clk) lite_rst |-> !(s_axil_awready | s_axil_wready | s_axil_arready));

  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rresp = rresp_q;
  assign s_axil_rdata = rdata_q;

  // SAT_COUNT is judged in the first core cycle after frame_done, because the
  // solver may load the frame's count at the edge where frame_done falls.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      done_pending <= 1'b0;
    end
    else if (frame_done && core_fresh) begin
      done_pending <= 1'b1;
    end
    else if (core_fresh) begin
      done_pending <= 1'b0;
    end
  end

  // Sticky bits on the core clock. An event that set the bit at the lite
  // edge of the clear is kept, because the clear lands one core cycle later.
  assign framing_set = framing_event & core_fresh;
  assign saturated_set = done_pending & core_fresh & (sat_count != 32'd0);
  // A clear is applied once. When the toggle stops for a lite reset,
  // clear_q can stay high for two cycles with lite_enable low in both.
  assign clear_now = clear_q & {2{~lite_enable & ~clear_done}};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      clear_done <= 1'b0;
    end
    else begin
      clear_done <= |clear_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      framing_set_q <= 1'b0;
      saturated_set_q <= 1'b0;
      framing_q <= 1'b0;
      saturated_q <= 1'b0;
    end
    else begin
      framing_set_q <= framing_set;
      saturated_set_q <= saturated_set;
      framing_q <= framing_set | (framing_set_q & clear_now[0]) | (framing_q & ~clear_now[0]);
      saturated_q <= saturated_set | (saturated_set_q & clear_now[1]) | (saturated_q & ~clear_now[1]);
    end
  end

endmodule
