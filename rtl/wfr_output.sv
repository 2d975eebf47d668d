// The phase words enter a two-entry skid buffer on the free-running clock, one
// at every edge for which the stall gate was enabled. Because a low
// m_axis_tready freezes the solver one cycle later, two entries always suffice.
// LATENCY and FRAMES are counted here from the port handshakes.
module wfr_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_run,
  input  logic         core_fresh,
  input  logic         out_valid,
  input  logic [127:0] out_data,
  input  logic         out_last,
  input  logic         slope_last,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [31:0]  latency,
  output logic [31:0]  frames
);

  logic         push;
  logic         pop;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         tail_valid;
  logic [127:0] tail_data;
  logic         tail_last;
  logic         head_from_tail;
  logic         head_from_input;
  logic         tail_from_input;
  logic         start;
  logic         finish;
  logic         running;
  logic [31:0]  elapsed;

  // skid buffer
  assign push = out_valid & core_run;
  assign pop = head_valid & m_axis_tready;
  assign head_from_tail = pop & tail_valid;
  assign head_from_input = push & ~head_from_tail & (pop | ~head_valid);
  assign tail_from_input = push & ~head_from_input;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end
    else begin
      head_valid <= head_from_tail | head_from_input | (head_valid & ~pop);
      tail_valid <= tail_from_input | (tail_valid & ~pop);
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_tail) begin
      head_data <= tail_data;
    end
    else if (head_from_input) begin
      head_data <= out_data;
    end
    if (tail_from_input) begin
      tail_data <= out_data;
    end
  end

  // tlast is reset so that the port shows no unknown after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      head_last <= 1'b0;
      tail_last <= 1'b0;
    end
    else begin
      if (head_from_tail) begin
        head_last <= tail_last;
      end
      else if (head_from_input) begin
        head_last <= out_last;
      end
      if (tail_from_input) begin
        tail_last <= out_last;
      end
    end
  end

  assign m_axis_tvalid = head_valid;
  assign m_axis_tdata = head_data;
  assign m_axis_tlast = head_last;

  // LATENCY and FRAMES
  assign start = slope_last & core_fresh;
  assign finish = head_valid & m_axis_tready & head_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      elapsed <= 32'd0;
    end
    else if (start) begin
      running <= 1'b1;
      elapsed <= 32'd1;
    end
    else if (finish) begin
      running <= 1'b0;
    end
    else if (running) begin
      elapsed <= elapsed + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      latency <= 32'd0;
      frames <= 32'd0;
    end
    else if (finish) begin
      latency <= elapsed + 32'd1;
      frames <= frames + 32'd1;
    end
  end

  // never a third word
  assert property (@(posedge clk) !(rst === 1'b0 && push === 1'b1 && tail_valid === 1'b1 && pop !== 1'b1));

endmodule
