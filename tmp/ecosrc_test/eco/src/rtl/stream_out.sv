// Stream master
module stream_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         fifo_valid,
  input  logic [128:0] fifo_data,
  output logic         fifo_pop,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  logic beat_clk;

  // Load a beat when none is held or the held one leaves
  assign fifo_pop = fifo_valid & (~m_axis_tvalid | m_axis_tready);

  // Hold the beat
  clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (fifo_pop | rst),
    .scan_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (rst) begin
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tdata <= fifo_data[127:0];
      m_axis_tlast <= fifo_data[128];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
    end else if (fifo_pop) begin
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

endmodule
