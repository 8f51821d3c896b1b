// Scan shift testbench
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;

  logic        scan_clk;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  wire  [127:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  wire         cfg_irq;

  // Hold the functional inputs and take the resets out of reset
  goethite_eye dut (
    .core_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .cfg_clk        (scan_clk),
    .cfg_rst_n      (1'b1),
    .rd_clk         (scan_clk),
    .rd_rst_n       (1'b1),
    .rec_sample     (128'd0),
    .rec_bit        (1'b0),
    .rec_valid      (1'b0),
    .trig_stop      (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  (8'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .cfg_irq        (cfg_irq),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Scan clock at 200 MHz
  initial scan_clk = 1'b0;
  always #2.5 scan_clk = ~scan_clk;

  logic [31:0] lengths [CHAINS];
  logic [31:0] pattern [CHAINS];
  logic        applied [CHAINS][MAX_CYCLES];
  int          checked [CHAINS];
  int          misses [CHAINS];
  int          first_miss [CHAINS];
  int          cycles;
  int          longest;
  string       length_file;
  logic        expected;

  // Shift a pseudo-random pattern through every chain
  // Every SDFH inverts, so a bit applied at cycle c comes out at cycle c + length,
  // inverted when the length is odd.
  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("scan_shift_tb: no +lengths= file");
      $finish;
    end
    $readmemh(length_file, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] > longest) longest = lengths[chain];
      pattern[chain] = 32'h9e37_79b9 ^ (chain * 32'h0101_0111 + 1);
      checked[chain] = 0;
      misses[chain] = 0;
      first_miss[chain] = -1;
    end
    cycles = 2 * longest + 32;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $display("scan_shift_tb: longest chain %0d, shifting %0d cycles", longest, cycles);
    scan_in = '0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);

      // Compare the outputs before the next edge
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          expected = applied[chain][cycle - lengths[chain]] ^ lengths[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            misses[chain]++;
            if (first_miss[chain] < 0) first_miss[chain] = cycle;
          end
        end
      end

      // Apply the next bits
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
        applied[chain][cycle] = pattern[chain][0];
        scan_in[chain] = pattern[chain][0];
      end

      if (cycle % 200 == 0) $display("scan_shift_tb: cycle %0d of %0d", cycle, cycles);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift_tb: chain %0d length %0d checked %0d misses %0d first_miss %0d",
               chain, lengths[chain], checked[chain], misses[chain], first_miss[chain]);
    end
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
