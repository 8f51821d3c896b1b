// Four-state reset testbench
`timescale 1ps/1ps

module reset_x_tb;

  localparam int TIME_BINS = 16;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int RD_RESET_CYCLES = 12;
  localparam int CHECK_CYCLES = 600;

  // Ports
  logic                   core_clk = 0;
  logic                   core_rst_n = 0;
  logic                   cfg_clk = 0;
  logic                   cfg_rst_n = 0;
  logic                   rd_clk = 0;
  logic                   rd_rst_n = 0;
  logic [8*TIME_BINS-1:0] rec_sample = '0;
  logic                   rec_bit = 0;
  logic                   rec_valid = 0;
  logic                   trig_stop = 0;
  wire  [127:0]           m_axis_tdata;
  wire                    m_axis_tlast;
  wire                    m_axis_tvalid;
  logic                   m_axis_tready = 1;
  logic [7:0]             s_axil_awaddr = '0;
  logic                   s_axil_awvalid = 0;
  wire                    s_axil_awready;
  logic [31:0]            s_axil_wdata = '0;
  logic [3:0]             s_axil_wstrb = '0;
  logic                   s_axil_wvalid = 0;
  wire                    s_axil_wready;
  wire  [1:0]             s_axil_bresp;
  wire                    s_axil_bvalid;
  logic                   s_axil_bready = 0;
  logic [7:0]             s_axil_araddr = '0;
  logic                   s_axil_arvalid = 0;
  wire                    s_axil_arready;
  wire  [31:0]            s_axil_rdata;
  wire  [1:0]             s_axil_rresp;
  wire                    s_axil_rvalid;
  logic                   s_axil_rready = 0;
  wire                    cfg_irq;
  logic                   scan_en = 0;
  logic                   test_mode = 0;
  logic [15:0]            scan_in = '0;
  wire  [15:0]            scan_out;

  goethite_eye dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .rd_clk         (rd_clk),
    .rd_rst_n       (rd_rst_n),
    .rec_sample     (rec_sample),
    .rec_bit        (rec_bit),
    .rec_valid      (rec_valid),
    .trig_stop      (trig_stop),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .cfg_irq        (cfg_irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  string broken = "";
  int    errors = 0;
  bit    checking = 0;
  int    core_edges = 0;
  int    cfg_edges = 0;
  int    rd_edges = 0;

  // Clocks
  initial begin
    #1000;
    forever begin
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      #444;
      core_clk = 0;
      #445;
    end
  end

  initial begin
    #1313;
    forever begin
      rd_clk = ~rd_clk;
      #625;
    end
  end

  // Records with defined values
  always @(posedge core_clk) begin
    core_edges++;
    #1;
    rec_sample = {$urandom, $urandom, $urandom, $urandom};
    rec_bit = $urandom;
    rec_valid = $urandom;
  end

  always @(posedge cfg_clk) cfg_edges++;
  always @(posedge rd_clk) rd_edges++;

  // Break one input on request
  initial begin
    if ($value$plusargs("break=%s", broken)) $display("reset_x: broken input \"%s\"", broken);
    if (broken == "cfg_reset") cfg_rst_n = 1;
    if (broken == "x_arvalid") s_axil_arvalid = 1'bx;
  end

  // Release each reset after its minimum length

  always @(posedge core_clk) begin
    if (!core_rst_n && core_edges == CORE_RESET_CYCLES) begin
      #1;
      core_rst_n = 1;
      $display("reset_x: core_rst_n released after %0d core_clk cycles", core_edges);
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n && cfg_edges == CFG_RESET_CYCLES) begin
      #1;
      cfg_rst_n = 1;
      $display("reset_x: cfg_rst_n released after %0d cfg_clk cycles", cfg_edges);
    end
  end

  always @(posedge rd_clk) begin
    if (!rd_rst_n && rd_edges == RD_RESET_CYCLES) begin
      #1;
      rd_rst_n = 1;
      $display("reset_x: rd_rst_n released after %0d rd_clk cycles", rd_edges);
    end
  end

  // Check the outputs between edges
  task automatic check_defined(input string name, input logic [127:0] value);
    if ((^value) === 1'bx) begin
      errors++;
      if (errors <= 20) $display("reset_x: ERROR %0t ps: %s has an X or Z bit", $time, name);
    end
  endtask

  always @(negedge cfg_clk) begin
    if (checking) begin
      check_defined("s_axil_awready", s_axil_awready);
      check_defined("s_axil_wready", s_axil_wready);
      check_defined("s_axil_bvalid", s_axil_bvalid);
      check_defined("s_axil_bresp", s_axil_bresp);
      check_defined("s_axil_arready", s_axil_arready);
      check_defined("s_axil_rvalid", s_axil_rvalid);
      check_defined("s_axil_rresp", s_axil_rresp);
      check_defined("cfg_irq", cfg_irq);
      check_defined("scan_out", scan_out);
      if (s_axil_rvalid === 1'b1) check_defined("s_axil_rdata", s_axil_rdata);
    end
  end

  int beats = 0;
  bit frame_done = 0;

  always @(posedge rd_clk) begin
    if (rd_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beats++;
      if (m_axis_tlast === 1'b1) frame_done = 1;
    end
  end

  always @(negedge rd_clk) begin
    if (checking) begin
      check_defined("m_axis_tvalid", m_axis_tvalid);
      check_defined("m_axis_tlast", m_axis_tlast);
      if (m_axis_tvalid === 1'b1) check_defined("m_axis_tdata", m_axis_tdata);
    end
  end

  // One write and one read
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    int guard = 0;
    @(posedge cfg_clk);
    #1;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    s_axil_bready = 1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      @(posedge cfg_clk);
      if (s_axil_awready === 1'b1) s_axil_awvalid <= 0;
      if (s_axil_wready === 1'b1) s_axil_wvalid <= 0;
      guard++;
      if (guard > 100) break;
      #1;
    end
    while (s_axil_bvalid !== 1'b1 && guard <= 100) begin
      @(posedge cfg_clk);
      #1;
      guard++;
    end
    if (guard > 100) begin
      errors++;
      $display("reset_x: ERROR write to 0x%02h not completed", address);
    end else begin
      $display("reset_x: write 0x%08h to 0x%02h, response %b", data, address, s_axil_bresp);
    end
    @(posedge cfg_clk);
    #1;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    int guard = 0;
    @(posedge cfg_clk);
    #1;
    s_axil_araddr = address;
    if (broken != "x_arvalid") s_axil_arvalid = 1;
    s_axil_rready = 1;
    data = 'x;
    while (guard <= 100) begin
      @(posedge cfg_clk);
      if (s_axil_arready === 1'b1 && broken != "x_arvalid") s_axil_arvalid <= 0;
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        break;
      end
      guard++;
      #1;
    end
    if (guard > 100) begin
      errors++;
      $display("reset_x: ERROR read of 0x%02h not completed", address);
    end else begin
      $display("reset_x: read 0x%08h from 0x%02h, response %b", data, address, s_axil_rresp);
    end
    #1;
    if (broken != "x_arvalid") s_axil_arvalid = 0;
    s_axil_rready = 0;
  endtask

  // Main
  initial begin
    logic [31:0] data;
    $display("reset_x: all resets applied together at time 0");
    wait (core_rst_n && cfg_rst_n && rd_rst_n);
    checking = 1;
    $display("reset_x: every reset released at %0t ps, checking the outputs", $time);
    repeat (40) @(posedge cfg_clk);
    axi_write(8'h10, 32'h0000_007F);
    axi_read(8'h00, data);
    if (data !== 32'h4745_0002 + (TIME_BINS << 8)) begin
      errors++;
      $display("reset_x: ERROR ID reads 0x%08h", data);
    end
    axi_read(8'h08, data);
    repeat (CHECK_CYCLES / 2) @(posedge core_clk);
    $display("reset_x: %0d core_clk cycles checked after the resets", CHECK_CYCLES / 2);

    // Drain the uncleared macros
    axi_write(8'h04, 32'h0000_0008);
    repeat (4000) begin
      @(posedge core_clk);
      if (frame_done) break;
    end
    if (frame_done && beats == 1280) begin
      $display("reset_x: drain sent %0d beats up to tlast", beats);
    end else begin
      errors++;
      $display("reset_x: ERROR drain sent %0d beats, tlast %0d", beats, frame_done);
    end
    repeat (CHECK_CYCLES / 2) @(posedge core_clk);
    $display("reset_x: %0d core_clk, %0d cfg_clk and %0d rd_clk cycles in all", core_edges, cfg_edges, rd_edges);
    if (errors == 0) $display("reset_x PASS");
    else $display("reset_x FAIL: %0d X or Z samples or failed accesses", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #20000000;
    $display("reset_x FAIL: watchdog");
    $finish;
  end

endmodule
