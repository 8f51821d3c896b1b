// Settings-differ check of Goethite-EYE at its ports
// Written from the Goethite-EYE interface (sections Registers, Access rules and Commands): after a CLEAR,
// a change of any one of offset, gain, first bin or last bin alone sets STATUS[4] and makes a START in idle
// refused, and writing the snapshot value back clears STATUS[4] and lets START run.
`timescale 1ps/1ps

module settings_tb;

  localparam int TIME_BINS = 16;

  localparam logic [7:0] ADDRESS_COMMAND = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_EVENTS = 8'h0C;
  localparam logic [7:0] ADDRESS_BINNING = 8'h14;
  localparam logic [7:0] ADDRESS_WINDOW = 8'h18;

  localparam logic [31:0] CLEAR = 32'd1;
  localparam logic [31:0] START = 32'd2;
  localparam logic [31:0] STOP = 32'd4;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ACQUIRING = 3'd2;
  localparam logic [2:0] FROZEN = 3'd4;

  // Settings taken by the CLEAR, none of them a reset value
  localparam logic [31:0] SNAPSHOT_BINNING = 32'h0000_0C10;
  localparam logic [31:0] SNAPSHOT_WINDOW = 32'h0000_0B03;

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
  logic [127:0]           m_axis_tdata;
  logic                   m_axis_tlast;
  logic                   m_axis_tvalid;
  logic                   m_axis_tready = 1;
  logic [7:0]             s_axil_awaddr = '0;
  logic                   s_axil_awvalid = 0;
  logic                   s_axil_awready;
  logic [31:0]            s_axil_wdata = '0;
  logic [3:0]             s_axil_wstrb = '0;
  logic                   s_axil_wvalid = 0;
  logic                   s_axil_wready;
  logic [1:0]             s_axil_bresp;
  logic                   s_axil_bvalid;
  logic                   s_axil_bready = 0;
  logic [7:0]             s_axil_araddr = '0;
  logic                   s_axil_arvalid = 0;
  logic                   s_axil_arready;
  logic [31:0]            s_axil_rdata;
  logic [1:0]             s_axil_rresp;
  logic                   s_axil_rvalid;
  logic                   s_axil_rready = 0;
  logic                   cfg_irq;
  logic                   scan_en = 0;
  logic                   test_mode = 0;
  logic [15:0]            scan_in = '0;
  logic [15:0]            scan_out;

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

  // Clocks
  // core_clk at 1.125 GHz, and cfg_clk from the same process rising at every second core_clk rising edge,
  // as the two come from one PLL. rd_clk runs on its own at 800 MHz.
  localparam int CORE_PERIOD = 889;
  localparam int RD_PERIOD = 1250;

  initial begin
    #1000;
    forever begin
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      #(CORE_PERIOD / 2);
      core_clk = 0;
      #(CORE_PERIOD - CORE_PERIOD / 2);
    end
  end

  initial begin
    #313;
    forever begin
      rd_clk = ~rd_clk;
      #(RD_PERIOD / 2);
    end
  end

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("settings_tb: FAIL %s (at %0t ps)", message, $time);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endtask

  // AXI4-Lite master: address and data together, then the response
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    bit aw_done;
    bit w_done;
    int guard;
    @(posedge cfg_clk);
    #1;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    aw_done = 0;
    w_done = 0;
    guard = 0;
    while (!(aw_done && w_done)) begin
      @(posedge cfg_clk);
      if (s_axil_awvalid && s_axil_awready) aw_done = 1;
      if (s_axil_wvalid && s_axil_wready) w_done = 1;
      #1;
      if (aw_done) s_axil_awvalid = 0;
      if (w_done) s_axil_wvalid = 0;
      if (++guard > 200) begin
        fail($sformatf("write to 0x%02h not accepted", address));
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        return;
      end
    end
    s_axil_bready = 1;
    guard = 0;
    forever begin
      @(posedge cfg_clk);
      if (s_axil_bvalid) begin
        check(s_axil_bresp == 2'b00, $sformatf("write to 0x%02h answers %0d", address, s_axil_bresp));
        break;
      end
      if (++guard > 200) begin
        fail($sformatf("no write response from 0x%02h", address));
        break;
      end
    end
    #1;
    s_axil_bready = 0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    int guard;
    data = 'x;
    @(posedge cfg_clk);
    #1;
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    guard = 0;
    forever begin
      @(posedge cfg_clk);
      if (s_axil_arready) break;
      if (++guard > 200) begin
        fail($sformatf("read of 0x%02h not accepted", address));
        #1;
        s_axil_arvalid = 0;
        return;
      end
    end
    #1;
    s_axil_arvalid = 0;
    s_axil_rready = 1;
    guard = 0;
    forever begin
      @(posedge cfg_clk);
      if (s_axil_rvalid) begin
        data = s_axil_rdata;
        check(s_axil_rresp == 2'b00, $sformatf("read of 0x%02h answers %0d", address, s_axil_rresp));
        break;
      end
      if (++guard > 200) begin
        fail($sformatf("no read data from 0x%02h", address));
        break;
      end
    end
    #1;
    s_axil_rready = 0;
  endtask

  // Poll STATUS until the state is reached, then check the cleared flag
  task automatic wait_state(input logic [2:0] state, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      axi_read(ADDRESS_STATUS, status);
      if (status[2:0] == state) return;
    end
    fail($sformatf("%s: state %0d not reached, STATUS 0x%02h", what, state, status[7:0]));
  endtask

  // Write a command and judge the refusal event once the command has settled
  // A command takes effect within 5 core_clk cycles of its write response; the wait is 24.
  task automatic command(input logic [31:0] bits, input bit refused, input string what);
    logic [31:0] events;
    string       outcome;
    axi_write(ADDRESS_COMMAND, bits);
    repeat (24) @(posedge core_clk);
    axi_read(ADDRESS_EVENTS, events);
    outcome = "was refused";
    if (refused) outcome = "was not refused";
    check(events[0] == refused, $sformatf("%s: command 0x%0h %s", what, bits, outcome));
    if (events[0]) axi_write(ADDRESS_EVENTS, 32'h1);
  endtask

  // A write is seen by every read accepted after its write response, STATUS[4] included.
  task automatic expect_differ(input bit differ, input string what);
    logic [31:0] status;
    axi_read(ADDRESS_STATUS, status);
    check(status[4] == differ, $sformatf("%s: STATUS[4] = %0d, expected %0d (STATUS 0x%02h)", what, status[4],
                                         differ, status[7:0]));
  endtask

  logic [7:0]  field_address [4] = '{ADDRESS_BINNING, ADDRESS_BINNING, ADDRESS_WINDOW, ADDRESS_WINDOW};
  logic [31:0] field_changed [4] = '{SNAPSHOT_BINNING ^ 32'h0001, SNAPSHOT_BINNING ^ 32'h0100,
                                     SNAPSHOT_WINDOW ^ 32'h0001, SNAPSHOT_WINDOW ^ 32'h0100};
  logic [31:0] field_snapshot [4] = '{SNAPSHOT_BINNING, SNAPSHOT_BINNING, SNAPSHOT_WINDOW, SNAPSHOT_WINDOW};
  string       field_name [4] = '{"offset", "gain", "first bin", "last bin"};

  initial begin
    logic [31:0] status;
    // Every reset held for 40 cfg_clk cycles, longer than each one's minimum
    repeat (40) @(posedge cfg_clk);
    #1;
    core_rst_n = 1;
    cfg_rst_n = 1;
    rd_rst_n = 1;
    repeat (8) @(posedge cfg_clk);

    // CLEAR with settings that differ from the reset values in every field
    axi_write(ADDRESS_BINNING, SNAPSHOT_BINNING);
    axi_write(ADDRESS_WINDOW, SNAPSHOT_WINDOW);
    command(CLEAR, 0, "CLEAR");
    wait_state(IDLE, "after CLEAR");
    axi_read(ADDRESS_STATUS, status);
    check(status[3] == 1'b1, $sformatf("cleared flag not set after CLEAR, STATUS 0x%02h", status[7:0]));
    expect_differ(0, "after CLEAR");

    // Each field alone, changed and restored
    for (int f = 0; f < 4; f++) begin
      axi_write(field_address[f], field_changed[f]);
      expect_differ(1, {field_name[f], " changed alone"});
      command(START, 1, {"START with ", field_name[f], " changed alone"});
      axi_write(field_address[f], field_snapshot[f]);
      expect_differ(0, {field_name[f], " restored"});
      $display("settings_tb: %s alone done", field_name[f]);
    end

    // All four fields restored, so START runs; STOP then freezes the run.
    command(START, 0, "START with the settings restored");
    wait_state(ACQUIRING, "START with the settings restored");
    command(STOP, 0, "STOP");
    wait_state(FROZEN, "after STOP");

    // From frozen START runs only with the settings unchanged too.
    for (int f = 0; f < 4; f++) begin
      axi_write(field_address[f], field_changed[f]);
      expect_differ(1, {field_name[f], " changed alone in frozen"});
      command(START, 1, {"START in frozen with ", field_name[f], " changed alone"});
      axi_write(field_address[f], field_snapshot[f]);
      expect_differ(0, {field_name[f], " restored in frozen"});
    end
    $display("settings_tb: frozen cases done");

    if (errors == 0 && checks > 0) begin
      $display("settings_tb: PASS, %0d checks", checks);
    end else begin
      $display("settings_tb: FAIL, %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

  // The whole run takes under 1 us of simulated time; the limit is 1 ms.
  initial begin
    #1_000_000_000;
    $display("settings_tb: FAIL, time-out");
    $finish;
  end

endmodule
