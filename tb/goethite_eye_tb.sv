// Goethite-EYE top-level testbench
`timescale 1ps/1ps

module goethite_eye_tb;

  localparam int TIME_BINS = 16;
  localparam int MEAN_RAMS = (30 * TIME_BINS + 32 + 63) / 64;
  localparam int MEAN_PAIRS = (MEAN_RAMS + 1) / 2;
  localparam int EYE_BEATS = TIME_BINS * 64;
  localparam int FRAME_BEATS = EYE_BEATS + 64 * MEAN_PAIRS;
  localparam int HISTORY = 1 << 18;
  localparam int CASE_RECORDS = 1024;
  localparam int ROW_CAP = (1 << 22) - 1;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_EVENTS = 8'h0C;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE = 8'h10;
  localparam logic [7:0] ADDRESS_BINNING = 8'h14;
  localparam logic [7:0] ADDRESS_WINDOW = 8'h18;
  localparam logic [7:0] ADDRESS_STOP_INDEX = 8'h1C;
  localparam logic [7:0] ADDRESS_UI_COUNT = 8'h20;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h24;
  localparam logic [31:0] ID_VALUE = 32'h4745_0002 + (TIME_BINS << 8);

  localparam logic [3:0] CLEAR = 4'd1;
  localparam logic [3:0] START = 4'd2;
  localparam logic [3:0] STOP = 4'd4;
  localparam logic [3:0] DRAIN = 4'd8;

  localparam int IDLE = 0;
  localparam int CLEARING = 1;
  localparam int ACQUIRING = 2;
  localparam int STOPPING = 3;
  localparam int FROZEN = 4;
  localparam int DRAINING = 5;

  localparam int EVENT_REFUSED = 0;
  localparam int EVENT_SATURATED = 1;
  localparam int EVENT_ROW_FULL = 2;
  localparam int EVENT_ABORTED = 3;
  localparam int EVENT_STOP_DONE = 4;
  localparam int EVENT_DRAIN_DONE = 5;
  localparam int EVENT_CLEAR_DONE = 6;
  localparam int EVENT_FULL = 7;

  localparam int MODE_TOGGLE = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_CONSTANT = 2;
  localparam int MODE_CASE = 3;
  localparam int MODE_FIXED = 4;

  localparam int FULL_LEVEL = 16'hFFF0;
  localparam int FULL_LEAD = 8;
  localparam int FULL_AFTER = 7;
  localparam int FIXED_BIN = 16;

  // Ports
  logic                     core_clk = 0;
  logic                     core_rst_n = 0;
  logic                     cfg_clk = 0;
  logic                     cfg_rst_n = 0;
  logic                     rd_clk = 0;
  logic                     rd_rst_n = 0;
  logic [8*TIME_BINS-1:0]   rec_sample = '0;
  logic                     rec_bit = 0;
  logic                     rec_valid = 0;
  logic                     trig_stop = 0;
  logic [127:0]             m_axis_tdata;
  logic                     m_axis_tlast;
  logic                     m_axis_tvalid;
  logic                     m_axis_tready = 0;
  logic [7:0]               s_axil_awaddr = '0;
  logic                     s_axil_awvalid = 0;
  logic                     s_axil_awready;
  logic [31:0]              s_axil_wdata = '0;
  logic [3:0]               s_axil_wstrb = '0;
  logic                     s_axil_wvalid = 0;
  logic                     s_axil_wready;
  logic [1:0]               s_axil_bresp;
  logic                     s_axil_bvalid;
  logic                     s_axil_bready = 0;
  logic [7:0]               s_axil_araddr = '0;
  logic                     s_axil_arvalid = 0;
  logic                     s_axil_arready;
  logic [31:0]              s_axil_rdata;
  logic [1:0]               s_axil_rresp;
  logic                     s_axil_rvalid;
  logic                     s_axil_rready = 0;
  logic                     cfg_irq;
  logic                     scan_en = 0;
  logic                     test_mode = 0;
  logic [15:0]              scan_in = '0;
  logic [15:0]              scan_out;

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

  // Run state
  string test_name;
  int    errors = 0;
  int    seed = 1;
  int    core_period = 889;
  int    rd_period = 1250;
  real   period_ns;

  bit    fail_request = 0;
  string fail_message;

  task automatic fail(input string message);
    wait (!fail_request);
    fail_message = message;
    fail_request = 1;
    wait (!fail_request);
  endtask

  always begin
    wait (fail_request);
    fail_body(fail_message);
    fail_request = 0;
  end

  task automatic fail_body(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
    if (errors >= 12) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic note(input string message);
    $display("[%0t ps] %s", $time, message);
  endtask

  // Clocks
  // Core and cfg edges come from one process, so a cfg flop never sees a core flop's new value at a shared edge.
  // While rd_ratio is set, the same process also drives rd_clk, with rd_ratio core cycles to an rd cycle and
  // its rising edge rd_shift half core cycles after a core rising edge.
  int rd_ratio = 0;
  int rd_shift = 0;
  int core_half = 0;

  task automatic follow_rd();
    int position;
    core_half++;
    if (rd_ratio != 0) begin
      position = (core_half - 1 - rd_shift) % (2 * rd_ratio);
      if (position < 0) position += 2 * rd_ratio;
      rd_clk = (position < rd_ratio);
    end
  endtask

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period = int'(period_ns * 1000.0);
    end
    #1000;
    forever begin
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      follow_rd();
      #(core_period / 2);
      core_clk = 0;
      follow_rd();
      #(core_period - core_period / 2);
    end
  end

  initial begin
    #313;
    forever begin
      if (rd_ratio == 0) rd_clk = ~rd_clk;
      #(rd_period / 2);
    end
  end

  // Edge counters
  int core_edge = 0;
  int cfg_edge = 0;
  int rd_edge = 0;

  always @(posedge cfg_clk) cfg_edge = cfg_edge + 1;

  // Record history and driver
  logic [8*TIME_BINS-1:0] history_sample [HISTORY];
  bit                     history_bit [HISTORY];
  bit                     history_valid [HISTORY];

  int          stimulus_mode = MODE_TOGGLE;
  int          valid_percent = 0;
  int          sample_style = 0;
  int          sample_spread = 8;
  logic [7:0]  constant_sample = 8'd40;
  int          constant_step = 0;
  int          constant_phase = 0;
  bit          constant_bit = 0;
  int          trig_from = -1;
  int          trig_until = -1;
  int          invalid_from = -1;
  int          invalid_until = -1;
  int          invalid_edge = -1;
  logic [135:0] case_stimulus [CASE_RECORDS];
  int          case_pointer = 0;
  int          case_length = 0;
  int          case_start_edge = -1;
  int          case_trig_edge = -1;
  logic [7:0]  lane [TIME_BINS];
  logic [7:0]  fixed_lane [TIME_BINS];

  function automatic logic [8*TIME_BINS-1:0] pack_lanes();
    logic [8*TIME_BINS-1:0] word;
    for (int t = 0; t < TIME_BINS; t++) begin
      for (int b = 0; b < 8; b++) begin
        word[b * TIME_BINS + t] = lane[t][b];
      end
    end
    return word;
  endfunction

  function automatic logic [7:0] lane_of(logic [8*TIME_BINS-1:0] word, int t);
    logic [7:0] value;
    for (int b = 0; b < 8; b++) begin
      value[b] = word[b * TIME_BINS + t];
    end
    return value;
  endfunction

  always @(posedge core_clk) begin
    int next;
    bit valid;
    bit bit_value;
    bit trig;
    logic [8*TIME_BINS-1:0] word;
    core_edge = core_edge + 1;
    #1;
    next = core_edge + 1;
    trig = (next >= trig_from) && (next < trig_until);

    // Choose the record captured at the next edge
    if (stimulus_mode == MODE_CASE && case_pointer < case_length) begin
      word = case_stimulus[case_pointer][127:0];
      bit_value = case_stimulus[case_pointer][128];
      valid = case_stimulus[case_pointer][129];
      if (case_stimulus[case_pointer][130]) begin
        trig = 1;
        case_trig_edge = next;
      end
      if (case_pointer == 0) begin
        case_start_edge = next;
      end
      case_pointer++;
    end else begin
      if (stimulus_mode == MODE_CASE) begin
        stimulus_mode = MODE_TOGGLE;
        valid_percent = 0;
      end
      if (stimulus_mode == MODE_CONSTANT) begin
        bit_value = constant_bit;
        valid = 1;
        for (int t = 0; t < TIME_BINS; t++) lane[t] = 8'(constant_sample + constant_step * ((t + constant_phase) % 4));
      end else if (stimulus_mode == MODE_FIXED) begin
        bit_value = constant_bit;
        valid = 1;
        for (int t = 0; t < TIME_BINS; t++) lane[t] = fixed_lane[t];
      end else begin
        bit_value = 1'($urandom);
        valid = ($urandom_range(0, 99) < valid_percent);
        for (int t = 0; t < TIME_BINS; t++) begin
          if (sample_style == 0) begin
            lane[t] = 8'($urandom);
          end else begin
            lane[t] = 8'((bit_value ? 180 : 70) + int'($urandom_range(0, sample_spread)) + (t < 3 ? 20 : 0));
          end
        end
      end
      word = pack_lanes();
      if (stimulus_mode == MODE_TOGGLE && valid_percent == 0) valid = 0;
    end
    if (next >= invalid_from && next < invalid_until) valid = 0;
    if (next == invalid_edge) valid = 0;

    rec_sample = word;
    rec_bit = bit_value;
    rec_valid = valid;
    trig_stop = trig;
    history_sample[next % HISTORY] = word;
    history_bit[next % HISTORY] = bit_value;
    history_valid[next % HISTORY] = valid;
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #2;
  endtask

  task automatic cfg_wait(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
    #2;
  endtask

  // Scoreboard
  int unsigned expected_eye [TIME_BINS][512];
  int unsigned expected_sum [64][TIME_BINS];
  int unsigned expected_count [64];
  int unsigned expected_ui = 0;
  bit          expected_saturated = 0;
  bit          expected_row_full = 0;
  logic [15:0] register_binning = 16'h0800;
  logic [15:0] register_window = 16'(((TIME_BINS - 1) << 8));
  logic [15:0] snapshot_binning = 16'h0800;
  logic [15:0] snapshot_window = 16'(((TIME_BINS - 1) << 8));
  bit          register_control = 0;
  bit          full_taken = 0;
  int          model_stop;
  int          model_crossing;
  int          model_through;
  bit          model_full;

  function automatic int bin_of(logic [7:0] sample, logic [7:0] offset, logic [7:0] gain);
    int product;
    int value;
    product = (int'(sample) - int'(offset)) * int'(gain);
    value = product >>> 5;
    if (value < 0) value = 0;
    if (value > 63) value = 63;
    return value;
  endfunction

  task automatic scoreboard_clear();
    for (int t = 0; t < TIME_BINS; t++) begin
      for (int i = 0; i < 512; i++) expected_eye[t][i] = 0;
    end
    for (int r = 0; r < 64; r++) begin
      expected_count[r] = 0;
      for (int t = 0; t < TIME_BINS; t++) expected_sum[r][t] = 0;
    end
    expected_ui = 0;
    snapshot_binning = register_binning;
    snapshot_window = register_window;
  endtask

  // Count the records of one acquisition, index 0 at edge first, stop marked at edge stop
  // With STOP_ON_FULL taken, the first counted record that leaves a counter at FULL_LEVEL or more moves the mark to
  // the record FULL_LEAD after it, unless the given stop comes first.
  task automatic score_body(input int first, input int stop);
    int counted = 0;
    int requested = stop;
    model_crossing = -1;
    model_through = 0;
    for (int n = first + 3; n < stop; n++) begin
      bit ok = 1;
      bit crossed = 0;
      logic [5:0] pattern;
      int plane;
      for (int d = -3; d <= 2; d++) begin
        if (!history_valid[(n + d) % HISTORY]) ok = 0;
        pattern = {pattern[4:0], history_bit[(n + d) % HISTORY]};
      end
      if (!ok) continue;
      counted++;
      plane = int'(pattern[3:1]);
      if (expected_ui != 32'hFFFF_FFFF) expected_ui++;
      for (int t = 0; t < TIME_BINS; t++) begin
        if (t >= int'(snapshot_window[3:0]) && t <= int'(snapshot_window[11:8])) begin
          int index;
          index = plane * 64 + bin_of(lane_of(history_sample[n % HISTORY], t), snapshot_binning[7:0], snapshot_binning[15:8]);
          if (expected_eye[t][index] == 65535) expected_saturated = 1;
          else expected_eye[t][index]++;
          if (expected_eye[t][index] >= FULL_LEVEL) crossed = 1;
        end
      end
      if (full_taken && crossed && model_crossing < 0) begin
        model_crossing = n;
        model_through = counted;
        if (n + FULL_LEAD < stop) stop = n + FULL_LEAD;
      end
      if (expected_count[pattern] == ROW_CAP) begin
        expected_row_full = 1;
      end else begin
        expected_count[pattern]++;
        for (int t = 0; t < TIME_BINS; t++) begin
          if (t >= int'(snapshot_window[3:0]) && t <= int'(snapshot_window[11:8])) begin
            expected_sum[pattern][t] = (expected_sum[pattern][t] + int'(lane_of(history_sample[n % HISTORY], t))) & 32'h3FFF_FFFF;
          end
        end
      end
    end
    model_stop = stop;
    model_full = (model_crossing >= 0 && model_crossing + FULL_LEAD <= requested);
    note($sformatf("scoreboard: %0d records counted (index 0 at edge %0d, stop at edge %0d)", counted, first, stop));
    if (model_crossing >= 0) begin
      note($sformatf("scoreboard: crossing record at index %0d, %0d counted after it, %s", model_crossing - first, counted - model_through, model_full ? "stopped on full" : "stop came first"));
    end
  endtask

  function automatic logic [63:0] mean_word(int macro, int row);
    logic [63:0] word;
    word = '0;
    if (macro < TIME_BINS / 2) begin
      word[29:0] = expected_sum[row][2 * macro][29:0];
      word[59:30] = expected_sum[row][2 * macro + 1][29:0];
      word[63:60] = expected_count[row][4 * macro +: 4];
    end else if (macro == TIME_BINS / 2 && TIME_BINS / 2 < 8) begin
      word = 64'(expected_count[row] >> (4 * (TIME_BINS / 2)));
    end
    return word;
  endfunction

  function automatic logic [127:0] expected_beat(int index);
    logic [127:0] beat;
    beat = '0;
    if (index < EYE_BEATS) begin
      for (int j = 0; j < 8; j++) begin
        beat[16 * j +: 16] = expected_eye[index / 64][8 * (index % 64) + j][15:0];
      end
    end else begin
      int row;
      int pair;
      row = (index - EYE_BEATS) / MEAN_PAIRS;
      pair = (index - EYE_BEATS) % MEAN_PAIRS;
      beat[63:0] = mean_word(2 * pair, row);
      if (2 * pair + 1 < MEAN_RAMS) beat[127:64] = mean_word(2 * pair + 1, row);
    end
    return beat;
  endfunction

  // Stream receiver and protocol checks
  logic [127:0] frame_ring [4][FRAME_BEATS];
  int   ring_length [4];
  int   rx_index = 0;
  int   frames_done = 0;
  int   frame_length = 0;
  int   frames_allowed = 0;
  int   beats_total = 0;
  int   ready_mode = 0;
  int   ready_percent = 100;
  bit   prev_stall = 0;
  logic [127:0] prev_data;
  bit   prev_last;
  int   rd_reset_edges = 0;
  int   first_valid_edge = -1;

  // A reset asserted by an edge clears m_axis_tvalid at the first rd_clk edge, the power-up reset only once its
  // synchronizer has been clocked
  int   valid_reset_edges = 3;

  always @(negedge rd_rst_n) valid_reset_edges = 2;

  always @(posedge rd_clk) begin
    rd_edge = rd_edge + 1;
    if (!rd_rst_n) begin
      rd_reset_edges++;
      if (rd_reset_edges >= valid_reset_edges && m_axis_tvalid) begin
        fail($sformatf("m_axis_tvalid high at rd_clk edge %0d of rd_rst_n", rd_reset_edges));
      end
      if (rx_index != 0) note($sformatf("stream: rd_rst_n dropped a partial frame of %0d beats", rx_index));
      rx_index = 0;
      prev_stall = 0;
      first_valid_edge = -1;
    end else begin
      rd_reset_edges = 0;
      if (m_axis_tvalid && first_valid_edge < 0) first_valid_edge = rd_edge;
      if (prev_stall) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid fell before m_axis_tready");
        else if (m_axis_tdata !== prev_data || m_axis_tlast !== prev_last) fail("stream payload changed while stalled");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (rx_index == 0) begin
          if (frames_allowed <= 0) fail("stream beat without a drain");
          frames_allowed--;
        end
        if (rx_index < FRAME_BEATS) frame_ring[frames_done % 4][rx_index] = m_axis_tdata;
        beats_total++;
        if (m_axis_tlast) begin
          frame_length = rx_index + 1;
          ring_length[frames_done % 4] = frame_length;
          frames_done++;
          if (frame_length != FRAME_BEATS) begin
            if (m_axis_tdata != '0) fail($sformatf("tlast on beat %0d that is not a zero closing beat", rx_index));
            note($sformatf("stream: short frame of %0d beats ended by a closing beat", frame_length));
          end
          rx_index = 0;
        end else begin
          if (rx_index == FRAME_BEATS - 1) fail("no tlast on the last beat of a frame");
          rx_index++;
        end
      end
      prev_stall = m_axis_tvalid && !m_axis_tready;
      prev_data = m_axis_tdata;
      prev_last = m_axis_tlast;
    end
    #1;
    case (ready_mode)
      0: m_axis_tready = 1;
      1: m_axis_tready = ($urandom_range(0, 99) < ready_percent);
      3: m_axis_tready = rd_edge[0];
      default: m_axis_tready = 0;
    endcase
  end

  // AXI4-Lite checks
  bit   write_pending = 0;
  bit   read_pending = 0;
  int   ready_guard = 0;
  int   reset_edges = 0;
  bit   prev_bwait = 0;
  bit   prev_rwait = 0;
  logic [1:0] prev_bresp;
  logic [31:0] prev_rdata;
  logic [1:0] prev_rresp;

  always @(posedge cfg_clk) begin
    bit readies;
    readies = s_axil_awready || s_axil_wready || s_axil_arready;
    // Synchronous resets take effect at the first edge after assertion, and the core reset one register later
    if (!cfg_rst_n || !core_rst_n) begin
      reset_edges++;
      if (readies && reset_edges > 2) fail($sformatf("AXI4-Lite ready high %0d cycles into a reset", reset_edges));
      ready_guard = 2;
    end else if (ready_guard > 0) begin
      reset_edges = 0;
      if (readies) fail($sformatf("AXI4-Lite ready high %0d cycles after reset", 3 - ready_guard));
      ready_guard--;
    end
    if (cfg_rst_n) begin
      if (prev_bwait && (!s_axil_bvalid || s_axil_bresp !== prev_bresp)) fail("bvalid or bresp changed before bready");
      if (prev_rwait && (!s_axil_rvalid || s_axil_rdata !== prev_rdata || s_axil_rresp !== prev_rresp)) fail("rvalid or rdata changed before rready");
      if (s_axil_bvalid && !write_pending) fail("bvalid without a write");
      if (s_axil_rvalid && !read_pending) fail("rvalid without a read");
    end
    prev_bwait = cfg_rst_n && s_axil_bvalid && !s_axil_bready;
    prev_rwait = cfg_rst_n && s_axil_rvalid && !s_axil_rready;
    prev_bresp = s_axil_bresp;
    prev_rdata = s_axil_rdata;
    prev_rresp = s_axil_rresp;
  end

  // Handshake and interrupt edges
  // Sampled just after the cfg edge, so that the core edge count has settled.
  time  read_accept_time = 0;
  time  write_accept_time = 0;
  bit   address_seen = 0;
  bit   data_seen = 0;
  int   irq_rise_edge = -1;
  int   irq_fall_edge = -1;
  bit   irq_before = 0;

  always @(posedge cfg_clk) begin
    if (s_axil_arvalid && s_axil_arready) read_accept_time = $time;
    if (s_axil_awvalid && s_axil_awready) address_seen = 1;
    if (s_axil_wvalid && s_axil_wready) data_seen = 1;
    if (address_seen && data_seen) begin
      write_accept_time = $time;
      address_seen = 0;
      data_seen = 0;
    end
    #1;
    if (cfg_irq === 1'b1 && !irq_before) irq_rise_edge = core_edge;
    if (cfg_irq === 1'b0 && irq_before) irq_fall_edge = core_edge;
    irq_before = (cfg_irq === 1'b1);
  end

  // AXI4-Lite master
  int   accept_edge = 0;
  int   accept_cfg_edge = 0;
  int   write_order = -1;
  event write_accepted;

  task automatic axi_write_body(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response, input bit immediate);
    int order;
    bit aw_done;
    bit w_done;
    int guard;
    order = write_order < 0 ? $urandom_range(0, 3) : write_order;
    aw_done = 0;
    w_done = 0;
    guard = 0;
    response = 2'b11;
    if (!immediate) begin
      @(posedge cfg_clk);
      #1;
    end
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = (order != 2);
    s_axil_wvalid = (order != 1);
    while (!(aw_done && w_done)) begin
      @(posedge cfg_clk);
      if (s_axil_awvalid && s_axil_awready) aw_done = 1;
      if (s_axil_wvalid && s_axil_wready) w_done = 1;
      #1;
      if (aw_done) s_axil_awvalid = 0;
      if (w_done) s_axil_wvalid = 0;
      if (!aw_done) s_axil_awvalid = 1;
      if (!w_done) s_axil_wvalid = 1;
      guard++;
      if (guard > 400) begin
        fail($sformatf("write to 0x%02h not accepted", address));
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        return;
      end
    end
    accept_edge = core_edge;
    accept_cfg_edge = cfg_edge;
    write_pending = 1;
    -> write_accepted;
    s_axil_bready = ($urandom_range(0, 2) == 0);
    guard = 0;
    forever begin
      @(posedge cfg_clk);
      if (s_axil_bvalid && s_axil_bready) begin
        response = s_axil_bresp;
        break;
      end
      // A cfg reset drops the transaction in flight
      if (!cfg_rst_n) begin
        note($sformatf("write to 0x%02h dropped by cfg_rst_n", address));
        break;
      end
      #1;
      s_axil_bready = 1;
      guard++;
      if (guard > 400) begin
        fail($sformatf("no write response from 0x%02h", address));
        break;
      end
    end
    #1;
    write_pending = 0;
    s_axil_bready = 0;
  endtask

  task automatic axi_read_body(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response, input bit immediate);
    int guard;
    guard = 0;
    data = 'x;
    response = 2'b11;
    if (!immediate) begin
      @(posedge cfg_clk);
      #1;
    end
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    forever begin
      @(posedge cfg_clk);
      if (s_axil_arready) break;
      guard++;
      if (guard > 400) begin
        fail($sformatf("read of 0x%02h not accepted", address));
        #1;
        s_axil_arvalid = 0;
        return;
      end
    end
    #1;
    read_pending = 1;
    s_axil_arvalid = 0;
    s_axil_rready = ($urandom_range(0, 2) == 0);
    guard = 0;
    forever begin
      @(posedge cfg_clk);
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        break;
      end
      if (!cfg_rst_n) begin
        note($sformatf("read of 0x%02h dropped by cfg_rst_n", address));
        break;
      end
      #1;
      s_axil_rready = 1;
      guard++;
      if (guard > 400) begin
        fail($sformatf("no read data from 0x%02h", address));
        break;
      end
    end
    #1;
    read_pending = 0;
    s_axil_rready = 0;
  endtask

  // Request slots served by one process each, so the long bodies are elaborated once
  bit          write_request = 0;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  write_response;
  bit          write_immediate = 0;
  bit          read_request = 0;
  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  bit          read_immediate;
  bit          score_request = 0;
  int          score_first;
  int          score_stop;
  bit          compare_request = 0;
  string       compare_what;

  always begin
    wait (write_request);
    axi_write_body(write_address, write_data, write_strobe, write_response, write_immediate);
    write_request = 0;
  end

  always begin
    wait (read_request);
    axi_read_body(read_address, read_data, read_response, read_immediate);
    read_request = 0;
  end

  always begin
    wait (score_request);
    score_body(score_first, score_stop);
    score_request = 0;
  end

  always begin
    wait (compare_request);
    compare_frame_body(compare_what);
    compare_request = 0;
  end

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    wait (!write_request);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_immediate = 0;
    write_request = 1;
    wait (!write_request);
    response = write_response;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response, input bit immediate = 0);
    wait (!read_request);
    read_address = address;
    read_immediate = immediate;
    read_request = 1;
    wait (!read_request);
    data = read_data;
    response = read_response;
  endtask

  task automatic score(input int first, input int stop);
    score_first = first;
    score_stop = stop;
    score_request = 1;
    wait (!score_request);
  endtask

  task automatic compare_frame(input string what);
    compare_what = what;
    compare_request = 1;
    wait (!compare_request);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response != 2'b00) fail($sformatf("write 0x%02h response %0d", address, response));
    if (address == ADDRESS_BINNING) register_binning = data[15:0];
    if (address == ADDRESS_WINDOW) register_window = data[15:0] & 16'h0F0F;
    if (address == ADDRESS_CONTROL) register_control = data[0];
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != 2'b00) fail($sformatf("read 0x%02h response %0d", address, response));
  endtask

  task automatic expect_register_body(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask)) fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value, mask));
  endtask

  // Status helpers
  task automatic read_status(output logic [31:0] status);
    read_register(ADDRESS_STATUS, status);
  endtask

  task automatic wait_state_body(input int state, input int limit, input string what);
    logic [31:0] status;
    int waited;
    waited = 0;
    forever begin
      read_status(status);
      if (int'(status[2:0]) == state) break;
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: state stays %0d, expected %0d (status 0x%02h)", what, status[2:0], state, status));
        break;
      end
      cfg_wait(4);
    end
  endtask

  task automatic clear_events();
    logic [1:0] response;
    axi_write(ADDRESS_EVENTS, 32'hFF, 4'hF, response);
  endtask

  // Write one command, then check the refusal event after it has settled
  task automatic command_body(input logic [3:0] bits, input bit refused, input string what);
    logic [1:0] response;
    logic [31:0] events;
    axi_write(ADDRESS_COMMAND, {28'd0, bits}, 4'hF, response);
    if (response != 2'b00) fail($sformatf("%s: COMMAND write response %0d", what, response));
    core_wait(24);
    read_register(ADDRESS_EVENTS, events);
    if (events[EVENT_REFUSED] != refused) begin
      fail($sformatf("%s: command 0x%0h %s", what, bits, refused ? "was not refused" : "was refused"));
    end
    if (events[EVENT_REFUSED]) axi_write(ADDRESS_EVENTS, 32'h1, 4'hF, response);
  endtask

  // Slots for the register checks
  bit          expect_request = 0;
  logic [7:0]  expect_address;
  logic [31:0] expect_mask;
  logic [31:0] expect_value;
  string       expect_what;
  bit          state_request = 0;
  int          state_value;
  int          state_limit;
  string       state_what;
  bit          command_request = 0;
  logic [3:0]  command_bits;
  bit          command_refused;
  string       command_what;

  always begin
    wait (expect_request);
    expect_register_body(expect_address, expect_mask, expect_value, expect_what);
    expect_request = 0;
  end

  always begin
    wait (state_request);
    wait_state_body(state_value, state_limit, state_what);
    state_request = 0;
  end

  always begin
    wait (command_request);
    command_body(command_bits, command_refused, command_what);
    command_request = 0;
  end

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    wait (!expect_request);
    expect_address = address;
    expect_mask = mask;
    expect_value = value;
    expect_what = what;
    expect_request = 1;
    wait (!expect_request);
  endtask

  task automatic wait_state(input int state, input int limit, input string what);
    wait (!state_request);
    state_value = state;
    state_limit = limit;
    state_what = what;
    state_request = 1;
    wait (!state_request);
  endtask

  task automatic command(input logic [3:0] bits, input bit refused, input string what);
    wait (!command_request);
    command_bits = bits;
    command_refused = refused;
    command_what = what;
    command_request = 1;
    wait (!command_request);
  endtask

  task automatic command_quick(input logic [3:0] bits);
    logic [1:0] response;
    axi_write(ADDRESS_COMMAND, {28'd0, bits}, 4'hF, response);
  endtask

  task automatic expect_refused_since(input bit refused, input string what);
    logic [31:0] events;
    logic [1:0] response;
    read_register(ADDRESS_EVENTS, events);
    if (events[EVENT_REFUSED] != refused) fail($sformatf("%s: refusal event %0d, expected %0d", what, events[EVENT_REFUSED], refused));
    axi_write(ADDRESS_EVENTS, 32'h1, 4'hF, response);
  endtask

  // Resets
  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    #1;
    core_rst_n = 0;
    repeat (cycles) @(posedge core_clk);
    #1;
    core_rst_n = 1;
  endtask

  task automatic pulse_cfg_reset(input int cycles);
    @(posedge cfg_clk);
    #1;
    cfg_rst_n = 0;
    repeat (cycles) @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1;
    register_binning = 16'h0800;
    register_window = 16'(((TIME_BINS - 1) << 8));
    register_control = 0;
  endtask

  task automatic pulse_rd_reset(input int cycles);
    @(posedge rd_clk);
    #1;
    rd_rst_n = 0;
    repeat (cycles) @(posedge rd_clk);
    #1;
    rd_rst_n = 1;
  endtask

  // Release each reset after a count of its own clock edges
  int core_reset_left = 0;
  int cfg_reset_left = 0;
  int rd_reset_left = 0;

  always @(posedge core_clk) begin
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        #1;
        core_rst_n = 1;
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_reset_left > 0) begin
      cfg_reset_left--;
      if (cfg_reset_left == 0) begin
        #1;
        cfg_rst_n = 1;
      end
    end
  end

  always @(posedge rd_clk) begin
    if (rd_reset_left > 0) begin
      rd_reset_left--;
      if (rd_reset_left == 0) begin
        #1;
        rd_rst_n = 1;
      end
    end
  end

  // Start a write in the background, from the next cfg_clk cycle or at once
  task automatic post_write(input logic [7:0] address, input logic [31:0] data, input bit immediate = 0);
    wait (!write_request);
    write_address = address;
    write_data = data;
    write_strobe = 4'hF;
    write_immediate = immediate;
    write_request = 1;
  endtask

  // Note the edge count at which each reset port is released
  int core_release_edge = 0;
  int cfg_release_edge = 0;
  int rd_release_edge = 0;

  always @(posedge core_rst_n) core_release_edge = cfg_edge;
  always @(posedge cfg_rst_n) cfg_release_edge = cfg_edge;
  always @(posedge rd_rst_n) rd_release_edge = rd_edge;

  // Assert every reset at an arbitrary time and release each after its minimum length
  task automatic all_resets();
    #($urandom_range(1, 1777));
    core_rst_n = 0;
    cfg_rst_n = 0;
    rd_rst_n = 0;
    core_reset_left = 16;
    cfg_reset_left = 8;
    rd_reset_left = 12;
    wait (core_rst_n && cfg_rst_n && rd_rst_n);
    register_binning = 16'h0800;
    register_window = 16'(((TIME_BINS - 1) << 8));
    register_control = 0;
  endtask

  // Check an access made in the first cycle after a reset ends, then the reset values
  task automatic access_after_reset(input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(ADDRESS_ID, data, response, 1);
    if (data !== ID_VALUE || response !== 2'b00) fail($sformatf("%s: ID reads 0x%08h response %0d", what, data, response));
  endtask

  task automatic expect_defaults(input string what, input logic [31:0] events_mask = 32'hFF);
    expect_register(ADDRESS_EVENTS, events_mask, 32'h0, {what, ", EVENTS"});
    expect_register(ADDRESS_IRQ_ENABLE, 32'hFF, 32'h0, {what, ", IRQ_ENABLE"});
    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h0, {what, ", CONTROL"});
    expect_register(ADDRESS_BINNING, 32'hFFFF, 32'h0800, {what, ", BINNING"});
    expect_register(ADDRESS_WINDOW, 32'h0F0F, (TIME_BINS - 1) << 8, {what, ", WINDOW"});
  endtask

  // Sequences
  task automatic do_clear(input string what);
    command(CLEAR, 0, {what, ", CLEAR"});
    wait_state(IDLE, 200, {what, ", clear"});
    expect_register(ADDRESS_STATUS, 32'h3F, 32'h08, {what, ", status after clear"});
    scoreboard_clear();
  endtask

  int start_edge = 0;

  task automatic do_start(input string what);
    full_taken = register_control;
    command_quick(START);
    start_edge = accept_edge;
  endtask

  int latency_min = 1000;
  int latency_max = -1;
  int last_first = 0;
  int start_slack = 40;
  int last_stop = 0;

  // Stop at a known record with trig_stop, then score the run
  task automatic stop_by_trigger(input int stop, input string what);
    logic [31:0] stop_index;
    int first;
    trig_from = stop;
    trig_until = stop + 1;
    while (core_edge < stop + 2) core_wait(1);
    wait_state(FROZEN, 100, {what, ", stop"});
    read_register(ADDRESS_STOP_INDEX, stop_index);
    first = stop - int'(stop_index);
    if (first <= start_edge || first > start_edge + start_slack) begin
      fail($sformatf("%s: STOP_INDEX %0d puts index 0 at edge %0d, START accepted at edge %0d", what, stop_index, first, start_edge));
    end else begin
      if (first - start_edge < latency_min) latency_min = first - start_edge;
      if (first - start_edge > latency_max) latency_max = first - start_edge;
    end
    last_first = first;
    last_stop = stop;
    score(first, stop);
    trig_from = -1;
    trig_until = -1;
  endtask

  task automatic check_ui_count(input string what);
    expect_register(ADDRESS_UI_COUNT, 32'hFFFF_FFFF, expected_ui, {what, ", UI_COUNT"});
  endtask

  task automatic wait_frame(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (frames_done < count) begin
      core_wait(16);
      waited += 16;
      if (waited > limit) begin
        fail($sformatf("%s: frame not received (%0d beats of it so far)", what, rx_index));
        break;
      end
    end
  endtask

  function automatic logic [127:0] frame(int index);
    return frame_ring[(frames_done - 1) % 4][index];
  endfunction

  task automatic compare_frame_body(input string what);
    int mismatches;
    mismatches = 0;
    if (frame_length != FRAME_BEATS) fail($sformatf("%s: frame has %0d beats", what, frame_length));
    for (int i = 0; i < FRAME_BEATS; i++) begin
      if (frame(i) !== expected_beat(i)) begin
        mismatches++;
        if (mismatches <= 4) begin
          $display("  beat %0d: got %032h expected %032h", i, frame(i), expected_beat(i));
        end
      end
    end
    if (mismatches != 0) fail($sformatf("%s: %0d of %0d beats differ from the scoreboard", what, mismatches, FRAME_BEATS));
    else note($sformatf("%s: frame matches the scoreboard", what));
  endtask

  task automatic drain_and_compare(input string what);
    int frames_before;
    frames_before = frames_done;
    frames_allowed++;
    command(DRAIN, 0, {what, ", DRAIN"});
    wait_frame(frames_before + 1, 40000, what);
    compare_frame(what);
  endtask

  // Check that the prefix of an aborted frame matches the scoreboard
  task automatic compare_aborted(input string what);
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < frame_length - 1; i++) begin
      if (frame(i) !== expected_beat(i)) mismatches++;
    end
    if (mismatches != 0) fail($sformatf("%s: %0d beats of the aborted frame differ", what, mismatches));
    else note($sformatf("%s: aborted frame of %0d beats holds the right prefix", what, frame_length));
  endtask

  // Check that the bank and mean region clocks stay still for 100 core cycles
  // The macro models count their clock edges, because the region clocks reach no port and the bench must not
  // reach inside the design, whose netlists are flat. The state must be idle or frozen, with no command on its way.
  task automatic expect_regions_still(input string what);
    int unsigned bank_edges;
    int unsigned mean_edges;
    core_wait(8);
    bank_edges = fakeregfile_128x64_clock::edges;
    mean_edges = fakeregfile_64x64_clock::edges;
    core_wait(100);
    bank_edges = fakeregfile_128x64_clock::edges - bank_edges;
    mean_edges = fakeregfile_64x64_clock::edges - mean_edges;
    if (bank_edges != 0 || mean_edges != 0) begin
      fail($sformatf("%s: %0d bank and %0d mean macro clock edges in 100 idle core cycles", what, bank_edges, mean_edges));
    end else begin
      note($sformatf("regions: bank and mean clocks still for 100 core cycles %s", what));
    end
  endtask

  // Bring the block up and check the register defaults
  // The reset opens every region, so each macro model must count edges during it, or the idle checks judge nothing.
  task automatic power_up();
    int unsigned bank_edges;
    int unsigned mean_edges;
    bank_edges = fakeregfile_128x64_clock::edges;
    mean_edges = fakeregfile_64x64_clock::edges;
    all_resets();
    if (fakeregfile_128x64_clock::edges == bank_edges || fakeregfile_64x64_clock::edges == mean_edges) begin
      fail("power-up: the macro models counted no clock edge during the reset");
    end
    cfg_wait(4);
    access_after_reset("power-up");
    expect_register(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_defaults("power-up");
    expect_register(ADDRESS_STATUS, 32'h6F, 32'h00, "status after power-up");
    expect_register(ADDRESS_STOP_INDEX, 32'hFFFF_FFFF, 0, "STOP_INDEX after power-up");
    expect_register(ADDRESS_UI_COUNT, 32'hFFFF_FFFF, 0, "UI_COUNT after power-up");
  endtask

  // Start with random traffic, stop after some records with trig_stop
  task automatic acquire(input int records, input string what);
    do_start(what);
    stop_by_trigger(start_edge + records, what);
  endtask

  // Tests
  task automatic test_workload();
    real ui_per_cycle;
    int first_counted;
    int last_counted;
    longint counted;
    logic [31:0] ui_count;
    note("workload: sustained records, full-load and idle windows");
    stimulus_mode = MODE_RANDOM;
    sample_style = 1;
    sample_spread = 40;
    valid_percent = 100;
    do_clear("workload");
    do_start("workload");
    core_wait(40);
    $display("FIGURE full_start_ns %0.3f", $realtime / 1000.0);
    core_wait(1200);
    $display("FIGURE full_end_ns %0.3f", $realtime / 1000.0);
    stop_by_trigger(core_edge + 20, "workload");
    core_wait(20);
    $display("FIGURE idle_start_ns %0.3f", $realtime / 1000.0);
    core_wait(1200);
    $display("FIGURE idle_end_ns %0.3f", $realtime / 1000.0);
    read_register(ADDRESS_UI_COUNT, ui_count);
    check_ui_count("workload");
    drain_and_compare("workload");
    counted = 0;
    for (int i = EYE_BEATS; i < FRAME_BEATS; i++) begin
      if ((i - EYE_BEATS) % MEAN_PAIRS == 0) begin
        longint row_count;
        row_count = 0;
        for (int j = 0; j < MEAN_PAIRS; j++) begin
          for (int half = 0; half < 2; half++) begin
            int macro;
            logic [127:0] beat;
            macro = 2 * j + half;
            beat = frame(i + j);
            if (macro < TIME_BINS / 2) row_count |= longint'(beat[64 * half + 60 +: 4]) << (4 * macro);
            else if (macro == TIME_BINS / 2 && TIME_BINS / 2 < 8) row_count |= longint'(beat[64 * half +: 32]) << (4 * macro);
          end
        end
        counted += row_count;
      end
    end
    // Span from the first counted record (index 3) to the one frames_before the stop mark
    first_counted = last_first + 3;
    last_counted = last_stop - 1;
    ui_per_cycle = real'(counted) / real'(last_counted - first_counted + 1);
    note($sformatf("workload: %0d UIs in the frame, UI_COUNT %0d, records %0d to %0d", counted, ui_count, first_counted, last_counted));
    $display("FIGURE ui_per_cycle %0.4f", ui_per_cycle);
    if (counted != expected_ui) fail("workload: frame counts differ from UI_COUNT expectation");
  endtask

  // Play a case generated by the model and compare with its frame
  logic [31:0]  case_setup [8];
  logic [127:0] case_frame [FRAME_BEATS];

  task automatic run_case(input string name);
    logic [31:0] ui_count;
    logic [31:0] stop_index;
    int mismatches;
    int frames_before;
    note($sformatf("case %s", name));
    $readmemh({"tests/cases/", name, ".setup.hex"}, case_setup);
    $readmemh({"tests/cases/", name, ".stim.hex"}, case_stimulus);
    $readmemh({"tests/cases/", name, ".frame.hex"}, case_frame);
    write_register(ADDRESS_BINNING, case_setup[0]);
    write_register(ADDRESS_WINDOW, case_setup[1]);
    do_clear(name);
    case_length = int'(case_setup[2]);
    case_pointer = 0;
    do_start(name);
    stimulus_mode = MODE_CASE;
    while (stimulus_mode == MODE_CASE) core_wait(8);
    wait_state(FROZEN, 100, {name, ", stop"});
    read_register(ADDRESS_UI_COUNT, ui_count);
    read_register(ADDRESS_STOP_INDEX, stop_index);
    if (ui_count != case_setup[4]) fail($sformatf("%s: UI_COUNT %0d, model %0d", name, ui_count, case_setup[4]));
    if (case_trig_edge - int'(stop_index) <= start_edge || case_trig_edge - int'(stop_index) > start_edge + 40) fail($sformatf("%s: STOP_INDEX %0d does not fit the START", name, stop_index));
    if (case_trig_edge - case_start_edge != int'(case_setup[3])) fail($sformatf("%s: stimulus stop at record %0d, file says %0d", name, case_trig_edge - case_start_edge, case_setup[3]));
    score(case_trig_edge - int'(stop_index), case_trig_edge);
    frames_before = frames_done;
    frames_allowed++;
    command(DRAIN, 0, {name, ", DRAIN"});
    wait_frame(frames_before + 1, 40000, name);
    mismatches = 0;
    for (int i = 0; i < FRAME_BEATS; i++) begin
      if (frame(i) !== case_frame[i]) begin
        mismatches++;
        if (mismatches <= 4) $display("  beat %0d: got %032h model %032h", i, frame(i), case_frame[i]);
      end
    end
    if (mismatches != 0) fail($sformatf("%s: %0d beats differ from the model", name, mismatches));
    else note($sformatf("%s: frame matches the model", name));
    compare_frame({name, " scoreboard"});
  endtask

  task automatic test_directed();
    run_case("neighbour");
    run_case("patterns");
    run_case("binning");
    run_case("stop_mark");

    // Noisy level in one word, pattern 111, gain 8
    note("directed: noisy level across word boundaries with constant patterns across START");
    write_register(ADDRESS_BINNING, 32'h0800);
    write_register(ADDRESS_WINDOW, 32'h0F00);
    do_clear("constant");
    stimulus_mode = MODE_CONSTANT;
    constant_bit = 1;
    constant_sample = 8'd132;
    do_start("constant 111111");
    core_wait(60);
    stop_by_trigger(core_edge + 5, "constant 111111");
    check_ui_count("constant 111111");
    constant_bit = 0;
    constant_sample = 8'd3;
    do_start("constant 000000");
    core_wait(60);
    stop_by_trigger(core_edge + 7, "constant 000000");
    stimulus_mode = MODE_RANDOM;
    sample_style = 1;
    sample_spread = 7;
    valid_percent = 85;
    do_start("noisy level");
    core_wait(300);
    stop_by_trigger(core_edge + 3, "noisy level");
    check_ui_count("directed");
    drain_and_compare("directed constant and noisy");

    // Low gains at the bin edges
    // Odd and even gains with uniform samples put the product on every residue below one bin step, so a partial
    // product that is one or two too large moves some records into the next bin.
    stimulus_mode = MODE_RANDOM;
    sample_style = 0;
    valid_percent = 100;
    for (int step = 0; step < 5; step++) begin
      logic [7:0] gain;
      logic [7:0] offset;
      gain = step == 0 ? 8'd1 : step == 1 ? 8'd2 : step == 2 ? 8'd6 : step == 3 ? 8'd130 : 8'd200;
      offset = step == 2 ? 8'd37 : step == 4 ? 8'd60 : 8'd0;

      // A high gain just above the clamp needs every carry of the upper rows
      if (step == 4) begin
        sample_style = 1;
        sample_spread = 8;
      end
      note($sformatf("directed: gain %0d, offset %0d, uniform samples", gain, offset));
      write_register(ADDRESS_BINNING, {16'd0, gain, offset});
      do_clear("gain edges");
      acquire(400, "gain edges");
      check_ui_count("gain edges");
      drain_and_compare($sformatf("gain %0d offset %0d", gain, offset));
    end
    write_register(ADDRESS_BINNING, 32'h0800);
  endtask

  // Stops at every offset after START, accumulating without CLEAR
  task automatic test_stops();
    logic [31:0] ui_before;
    logic [31:0] ui_after;
    logic [31:0] stop_index;
    int valid_start;
    int stop;
    int first;
    stimulus_mode = MODE_RANDOM;
    sample_style = 0;
    valid_percent = 100;
    do_clear("stops");
    for (int offset = 0; offset < 12; offset++) begin
      note($sformatf("stops: trig_stop %0d cycles after the START write", offset));
      do_start("stops");
      // Hold trig_stop from the offset on, so an offset frames_before START took effect marks index 0
      trig_from = start_edge + offset;
      trig_until = start_edge + 1000000;
      if (trig_from <= core_edge + 1) trig_from = core_edge + 2;
      wait_state(FROZEN, 100, "stops");
      read_register(ADDRESS_STOP_INDEX, stop_index);
      if (stop_index == 0) begin
        note("stops: marked index 0, nothing counted");
      end else begin
        score(trig_from - int'(stop_index), trig_from);
      end
      trig_from = -1;
      trig_until = -1;
      check_ui_count("stops");
    end
    for (int offset = 0; offset < 8; offset++) begin
      note($sformatf("stops: trig_stop at offset %0d behind a valid gap, held %0d cycles", offset, 1 + offset % 3));
      do_start("stops gap");
      core_wait(30 + offset);
      invalid_from = core_edge + 10;
      invalid_until = core_edge + 11 + offset % 2;
      stop = core_edge + 10 + offset;
      trig_from = stop;
      trig_until = stop + 1 + offset % 3;
      while (core_edge < trig_until + 2) core_wait(1);
      wait_state(FROZEN, 100, "stops gap");
      read_register(ADDRESS_STOP_INDEX, stop_index);
      score(stop - int'(stop_index), stop);
      trig_from = -1;
      trig_until = -1;
      check_ui_count("stops gap");
    end
    drain_and_compare("trig_stop offsets");

    // Host STOP at each offset; the invalid lead-in fixes the first counted record whatever the command latency
    for (int offset = 0; offset < 8; offset++) begin
      note($sformatf("stops: host STOP at offset %0d", offset));
      read_register(ADDRESS_UI_COUNT, ui_before);
      invalid_from = core_edge;
      invalid_until = core_edge + 60;
      do_start("host stop");
      valid_start = invalid_until;
      while (core_edge < valid_start + 20 + offset) core_wait(1);
      command_quick(STOP);
      wait_state(FROZEN, 100, "host stop");
      read_register(ADDRESS_UI_COUNT, ui_after);
      read_register(ADDRESS_STOP_INDEX, stop_index);
      stop = int'(ui_after - ui_before) + valid_start + 3;
      first = stop - int'(stop_index);
      if (stop < accept_edge || stop > accept_edge + 40) fail($sformatf("host stop: UI_COUNT puts the mark at edge %0d, STOP accepted at edge %0d", stop, accept_edge));
      if (first <= start_edge || first > start_edge + 40) fail($sformatf("host stop: STOP_INDEX %0d puts index 0 at edge %0d, START at %0d", stop_index, first, start_edge));
      note($sformatf("host stop: mark %0d cycles after the STOP write", stop - accept_edge));
      score(first, stop);
      check_ui_count("host stop");
    end
    invalid_from = -1;
    invalid_until = -1;
    drain_and_compare("host STOP offsets");

    // A level held from before the START marks index 0
    note("stops: trig_stop held high across START");
    read_register(ADDRESS_UI_COUNT, ui_before);
    trig_from = core_edge + 2;
    trig_until = core_edge + 1000000;
    core_wait(4);
    do_start("held trig_stop");
    wait_state(FROZEN, 100, "held trig_stop");
    read_register(ADDRESS_STOP_INDEX, stop_index);
    if (stop_index != 0) fail($sformatf("trig_stop held across START: STOP_INDEX %0d, expected 0", stop_index));
    expect_register(ADDRESS_UI_COUNT, 32'hFFFF_FFFF, ui_before, "UI_COUNT after trig_stop held across START");
    core_wait(40);
    expect_register(ADDRESS_STATUS, 32'h7, FROZEN, "one stop for a held trig_stop");
    expect_refused_since(0, "trig_stop held across START");
    trig_from = -1;
    trig_until = -1;

    event_meets_clear();

    // CLEAR empties everything
    do_clear("stops final");
    expect_register(ADDRESS_UI_COUNT, 32'hFFFF_FFFF, 0, "UI_COUNT after CLEAR");
    expect_register(ADDRESS_STOP_INDEX, 32'hFFFF_FFFF, 0, "STOP_INDEX after CLEAR");
    drain_and_compare("after CLEAR");
    note($sformatf("stops: START latency %0d to %0d cycles", latency_min, latency_max));
  endtask

  // Set the stop-done event in the cycle of a write that clears it
  // The stop latency and the clear latency are both taken from cfg_irq, which follows EVENTS by one register.
  // Offsets of -2, 0 and +2 core edges put the set one cfg cycle before, in and after the clearing cycle.
  task automatic event_meets_clear();
    int set_latency;
    int clear_latency;
    int trigger;
    int planned;
    int wait_cycles;
    logic [31:0] events;
    note("stops: stop-done event set and cleared in the same cycle");
    write_register(ADDRESS_IRQ_ENABLE, 32'h10);
    clear_events();

    // Measure the stop latency
    do_start("event latency");
    core_wait(40);
    @(posedge cfg_clk);
    #2;
    trigger = core_edge + 6;
    trig_from = trigger;
    trig_until = trigger + 1;
    irq_rise_edge = -1;
    wait_state(FROZEN, 100, "event latency");
    set_latency = irq_rise_edge - trigger;

    // Measure the clear latency
    @(posedge cfg_clk);
    #2;
    planned = core_edge + 4;
    irq_fall_edge = -1;
    write_order = 0;
    post_write(ADDRESS_EVENTS, 32'h10);
    wait (!write_request);
    write_order = -1;
    cfg_wait(4);
    clear_latency = irq_fall_edge - accept_edge;
    note($sformatf("stops: stop to cfg_irq %0d core cycles, EVENTS write to cfg_irq %0d", set_latency, clear_latency));
    if (irq_rise_edge < 0 || irq_fall_edge < 0 || accept_edge != planned) begin
      fail($sformatf("event timing not measured (rise %0d, fall %0d, write at %0d, planned %0d)", irq_rise_edge, irq_fall_edge, accept_edge, planned));
      return;
    end

    for (int offset = -2; offset <= 2; offset += 2) begin
      clear_events();
      do_start("event meets clear");
      core_wait(40);
      @(posedge cfg_clk);
      #2;
      wait_cycles = (set_latency - clear_latency - offset) / 2;
      if (wait_cycles < 1) wait_cycles = 1;
      planned = core_edge + 2 * wait_cycles + 4;
      trigger = planned + clear_latency + offset - set_latency;
      trig_from = trigger;
      trig_until = trigger + 1;
      cfg_wait(wait_cycles);
      write_order = 0;
      post_write(ADDRESS_EVENTS, 32'h10);
      wait (!write_request);
      write_order = -1;
      wait_state(FROZEN, 100, "event meets clear");
      trig_from = -1;
      trig_until = -1;
      if (accept_edge != planned) fail($sformatf("event meets clear: write at edge %0d, bench planned %0d", accept_edge, planned));
      read_register(ADDRESS_EVENTS, events);
      note($sformatf("stops: stop done %0d cfg cycles after the clearing write, EVENTS[4] reads %0d", offset / 2, events[EVENT_STOP_DONE]));
      if (events[EVENT_STOP_DONE] != (offset >= 0)) begin
        fail($sformatf("stop done set %0d cfg cycles after a write that clears it: EVENTS[4] %0d", offset / 2, events[EVENT_STOP_DONE]));
      end
    end
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    clear_events();
  endtask

  // Put a trig_stop so that a command written now arrives a few cycles into stopping
  int trig_lead = 4;

  task automatic command_in_stopping(input logic [3:0] bits);
    int predicted;
    @(posedge cfg_clk);
    #2;
    // Both channels at the next cfg edge, accepted one cfg cycle later
    predicted = core_edge + 4;
    trig_from = predicted + latency_min - trig_lead;
    trig_until = trig_from + 1;
    write_order = 0;
    command_quick(bits);
    write_order = -1;
    note($sformatf("stopping: trig_stop at edge %0d for a command accepted at edge %0d", trig_from, accept_edge));
    if (accept_edge != predicted) fail($sformatf("stopping: command accepted at edge %0d, bench planned %0d", accept_edge, predicted));
  endtask

  task automatic test_commands();
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] stop_index;
    logic [1:0] response;
    int frames_before;
    int stop;
    stimulus_mode = MODE_RANDOM;
    sample_style = 0;
    valid_percent = 95;

    note("commands: idle before any CLEAR");
    command(START, 1, "idle uncleared START");
    command(STOP, 1, "idle STOP");
    command(START | STOP, 1, "two bits");
    command(CLEAR | DRAIN, 1, "two bits");
    command(4'd0, 0, "no bits");
    axi_write(ADDRESS_COMMAND, 32'h1, 4'hE, response);
    core_wait(24);
    expect_register(ADDRESS_STATUS, 32'h7, IDLE, "COMMAND without wstrb[0]");
    expect_register(ADDRESS_COMMAND, 32'hFFFF_FFFF, 0, "COMMAND reads 0");
    write_register(ADDRESS_IRQ_ENABLE, 32'h1);
    command_quick(STOP);
    core_wait(24);
    if (!cfg_irq) fail("cfg_irq not raised by a refused command");
    clear_events();
    cfg_wait(4);
    if (cfg_irq) fail("cfg_irq stays high after EVENTS cleared");
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);

    note("commands: CLEAR held in clearing, START refused with the slot full");
    command_quick(CLEAR);
    command_quick(CLEAR);
    core_wait(16);
    read_status(status);
    if (status[2:0] != CLEARING || !status[5]) fail($sformatf("CLEAR in clearing not held (status 0x%02h)", status));
    command_quick(START);
    core_wait(12);
    expect_refused_since(1, "START with the slot full");
    // The held CLEAR runs after one idle cycle, so a poll can land between the two clears.
    for (int round = 0; round < 3; round++) begin
      wait_state(IDLE, 200, "double clear");
      read_status(status);
      if (status[2:0] == IDLE && !status[5]) break;
    end
    if (status[2:0] != IDLE || status[5]) fail($sformatf("double clear does not end idle (status 0x%02h)", status));
    expect_register(ADDRESS_EVENTS, 32'h40, 32'h40, "clear done");
    clear_events();

    note("commands: CLEAR, START, STOP back to back");
    command_quick(CLEAR);
    command_quick(START);
    command_quick(STOP);
    core_wait(16);
    read_status(status);
    if (status[2:0] != CLEARING || status[5]) fail($sformatf("STOP did not cancel the held START (status 0x%02h)", status));
    wait_state(IDLE, 200, "clear, start, stop");
    core_wait(100);
    expect_register(ADDRESS_STATUS, 32'h3F, 32'h08, "no acquisition after a cancelled START");
    expect_register(ADDRESS_UI_COUNT, 32'hFFFF_FFFF, 0, "UI_COUNT after a cancelled START");
    expect_refused_since(0, "STOP cancelling a held START");
    scoreboard_clear();

    note("commands: CLEAR and START, cfg reset during clearing");
    command_quick(CLEAR);
    command_quick(START);
    core_wait(16);
    read_status(status);
    if (status[2:0] != CLEARING || !status[5]) fail($sformatf("START in clearing not held (status 0x%02h)", status));
    pulse_cfg_reset(8);
    access_after_reset("cfg reset in clearing");
    wait_state(IDLE, 200, "cfg reset in clearing");
    core_wait(100);
    expect_register(ADDRESS_STATUS, 32'h3F, 32'h08, "held START after cfg reset");
    expect_register(ADDRESS_UI_COUNT, 32'hFFFF_FFFF, 0, "UI_COUNT after cfg reset in clearing");
    scoreboard_clear();

    note("commands: CLEAR and DRAIN held in clearing");
    command_quick(CLEAR);
    frames_before = frames_done;
    frames_allowed++;
    command_quick(DRAIN);
    wait_frame(frames_before + 1, 40000, "held DRAIN");
    compare_frame("held DRAIN after CLEAR");
    expect_refused_since(0, "held DRAIN");

    note("commands: CLEAR, START, DRAIN back to back");
    command_quick(CLEAR);
    command_quick(START);
    start_edge = accept_edge;
    command_quick(DRAIN);
    core_wait(12);
    expect_refused_since(1, "DRAIN with START held");
    wait_state(ACQUIRING, 200, "held START");
    command(CLEAR, 1, "acquiring CLEAR");
    command(START, 1, "acquiring START");
    command(DRAIN, 1, "acquiring DRAIN");
    stop = core_edge + 4;
    trig_from = stop;
    trig_until = stop + 1;
    core_wait(10);
    wait_state(FROZEN, 100, "acquiring stop");
    read_register(ADDRESS_STOP_INDEX, stop_index);
    score(stop - int'(stop_index), stop);
    trig_from = -1;
    trig_until = -1;
    check_ui_count("held START");

    note("commands: frozen");
    command(STOP, 1, "frozen STOP");
    drain_and_compare("frozen DRAIN");
    acquire(80, "frozen START");
    check_ui_count("frozen START");
    note($sformatf("commands: START latency %0d cycles", latency_min));

    note("commands: STOP in stopping is ignored");
    do_start("stopping STOP");
    core_wait(30);
    command_in_stopping(STOP);
    stop = trig_from;
    wait_state(FROZEN, 100, "stopping STOP");
    core_wait(12);
    expect_refused_since(0, "STOP in stopping");
    read_register(ADDRESS_STOP_INDEX, stop_index);
    score(stop - int'(stop_index), stop);
    check_ui_count("stopping STOP");

    note("commands: START held in stopping");
    do_start("stopping START");
    core_wait(30);
    command_in_stopping(START);
    stop = trig_from;
    core_wait(30);
    read_status(status);
    if (status[2:0] != ACQUIRING) fail($sformatf("START in stopping: state %0d", status[2:0]));
    expect_refused_since(0, "START in stopping");
    read_register(ADDRESS_STOP_INDEX, stop_index);
    score(stop - int'(stop_index), stop);
    start_slack = 120;
    stop_by_trigger(core_edge + 10, "after held START");
    start_slack = 40;
    check_ui_count("START held in stopping");

    note("commands: CLEAR held in stopping");
    do_start("stopping CLEAR");
    core_wait(30);
    command_in_stopping(CLEAR);
    wait_state(IDLE, 200, "CLEAR in stopping");
    expect_refused_since(0, "CLEAR in stopping");
    expect_register(ADDRESS_STATUS, 32'h3F, 32'h08, "after CLEAR held in stopping");
    scoreboard_clear();

    note("commands: DRAIN held in stopping");
    acquire(60, "stopping DRAIN first");
    do_start("stopping DRAIN");
    core_wait(30);
    frames_before = frames_done;
    frames_allowed++;
    command_in_stopping(DRAIN);
    stop = trig_from;
    wait_frame(frames_before + 1, 40000, "DRAIN in stopping");
    read_register(ADDRESS_STOP_INDEX, stop_index);
    score(stop - int'(stop_index), stop);
    trig_from = -1;
    trig_until = -1;
    compare_frame("DRAIN held in stopping");
    expect_refused_since(0, "DRAIN in stopping");
    wait_state(FROZEN, 100, "after DRAIN in stopping");

    note("commands: settings change between runs");
    do_clear("settings");
    acquire(100, "settings first run");
    write_register(ADDRESS_WINDOW, 32'h0A04);
    expect_register(ADDRESS_STATUS, 32'h10, 32'h10, "settings differ flag");
    command(START, 1, "START after a window change");
    write_register(ADDRESS_WINDOW, 32'h0F00);
    expect_register(ADDRESS_STATUS, 32'h10, 32'h00, "settings restored");
    acquire(60, "settings restored run");
    write_register(ADDRESS_BINNING, 32'h0C10);
    command(START, 1, "START after a binning change");
    do_clear("settings new");
    write_register(ADDRESS_WINDOW, 32'h0E02);
    command(START, 1, "START after a window change in idle");
    do_clear("settings window");
    acquire(150, "settings window run");
    check_ui_count("settings window run");
    drain_and_compare("settings window frame");

    note("commands: draining under long backpressure");
    ready_mode = 2;
    frames_before = frames_done;
    frames_allowed++;
    command(DRAIN, 0, "DRAIN with tready low");
    core_wait(400);
    read_status(status);
    if (status[2:0] != DRAINING || !status[6]) fail($sformatf("drain under backpressure: status 0x%02h", status));
    command(CLEAR, 1, "draining CLEAR");
    command(START, 1, "draining START");
    command(STOP, 1, "draining STOP");
    command(DRAIN, 1, "draining DRAIN");
    core_wait(2000);
    ready_mode = 1;
    ready_percent = 30;
    wait_frame(frames_before + 1, 60000, "backpressured drain");
    compare_frame("backpressured drain");
    ready_mode = 0;
    wait_state(FROZEN, 100, "after drain");
    expect_register(ADDRESS_EVENTS, 32'h20, 32'h20, "drain done");

    note("commands: STOP then DRAIN back to back");
    do_start("stop drain");
    core_wait(50);
    frames_before = frames_done;
    frames_allowed++;
    command_quick(STOP);
    command_quick(DRAIN);
    wait_frame(frames_before + 1, 40000, "STOP then DRAIN");
    begin
      logic [31:0] stop_index;
      logic [31:0] ui_count;
      read_register(ADDRESS_STOP_INDEX, stop_index);
      read_register(ADDRESS_UI_COUNT, ui_count);
      note($sformatf("STOP then DRAIN: stop index %0d, UI_COUNT %0d", stop_index, ui_count));
    end
    expect_refused_since(0, "STOP then DRAIN");
    if (frame_length != FRAME_BEATS) fail("STOP then DRAIN frame short");

    note("commands: unmapped and read-only addresses");
    begin
      logic [31:0] data;
      axi_read(8'h28, data, response);
      if (data != 0 || response != 2'b10) fail($sformatf("unmapped read 0x%08h response %0d", data, response));
      axi_write(8'h80, 32'hFFFF_FFFF, 4'hF, response);
      if (response != 2'b10) fail("unmapped write not SLVERR");
      axi_write(ADDRESS_BINNING, 32'h0000_5A33, 4'h1, response);
      expect_register(ADDRESS_BINNING, 32'hFFFF, {16'd0, register_binning[15:8], 8'h33}, "wstrb on BINNING");
      axi_write(ADDRESS_ID, 32'h0, 4'hF, response);
      expect_register(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after write");
      write_register(ADDRESS_BINNING, 32'h0800);
    end

    note("commands: read and write of one register in the same cycle");
    write_register(ADDRESS_IRQ_ENABLE, 32'h11);
    read_meets_write(ADDRESS_IRQ_ENABLE, 32'hA2, 32'hFF, 32'h11, 32'hA2, "IRQ_ENABLE");
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    write_register(ADDRESS_BINNING, 32'h0000_1234);
    read_meets_write(ADDRESS_BINNING, 32'h0000_0800, 32'hFFFF, 32'h1234, 32'h0800, "BINNING");
    register_binning = 16'h0800;
    command_quick(STOP);
    core_wait(24);
    read_meets_write(ADDRESS_EVENTS, 32'h1, 32'h1, 32'h1, 32'h0, "EVENTS");
  endtask

  // Accept a read and a write of one register at the same edge
  task automatic read_meets_write(input logic [7:0] address, input logic [31:0] data, input logic [31:0] mask, input logic [31:0] old_value, input logic [31:0] new_value, input string what);
    logic [31:0] value;
    logic [1:0] response;
    write_order = 0;
    post_write(address, data);
    axi_read(address, value, response);
    wait (!write_request);
    write_order = -1;
    if (read_accept_time != write_accept_time) begin
      fail($sformatf("%s: read accepted at %0t, write at %0t, bench planned one cycle", what, read_accept_time, write_accept_time));
    end else if ((value & mask) !== (old_value & mask)) begin
      fail($sformatf("%s: read in the cycle of a write returns 0x%08h, expected the old value 0x%08h", what, value, old_value));
    end else begin
      note($sformatf("commands: %s read in the cycle of its write returns the old value", what));
    end
    expect_register(address, mask, new_value, {what, " after the write"});
  endtask

  // Drive one eye counter past 65,535
  // Lane t sits in bin 10 + t mod 4, so each bank saturates a different counter of its words.
  task automatic test_saturate();
    logic [31:0] events;
    note("saturate: constant record for 70,000 UIs, STOP_ON_FULL = 0");
    write_register(ADDRESS_IRQ_ENABLE, 32'h2);
    do_clear("saturate");

    // Set and clear STOP_ON_FULL, so the START must take the last value written
    write_register(ADDRESS_CONTROL, 32'h1);
    write_register(ADDRESS_CONTROL, 32'h0);
    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h0, "saturate, CONTROL");
    stimulus_mode = MODE_CONSTANT;
    constant_sample = 8'd40;
    constant_step = 4;
    constant_phase = 0;
    constant_bit = 0;
    do_start("saturate");
    core_wait(1000);
    if (cfg_irq) fail("saturate: cfg_irq before any counter is full");
    core_wait(65000);
    expect_register(ADDRESS_STATUS, 32'h7, ACQUIRING, "saturate, still acquiring past 65,530 records");
    core_wait(4000);
    stop_by_trigger(core_edge + 3, "saturate");
    read_register(ADDRESS_EVENTS, events);
    if (!events[EVENT_SATURATED]) fail("saturate: saturation event not set");
    if (events[EVENT_ROW_FULL]) fail("saturate: row full event set");
    if (events[EVENT_FULL]) fail("saturate: stopped-on-full event set with STOP_ON_FULL = 0");
    if (!cfg_irq) fail("saturate: cfg_irq not raised");
    check_ui_count("saturate");

    // Fill the other three counters past 2^14
    for (int phase = 1; phase < 4; phase++) begin
      note($sformatf("saturate: lanes moved by %0d bins, 16,400 UIs", phase));
      constant_phase = phase;
      do_start("saturate phase");
      core_wait(16400);
      stop_by_trigger(core_edge + 3, "saturate phase");
    end
    constant_step = 0;
    constant_phase = 0;
    check_ui_count("saturate phases");
    stimulus_mode = MODE_RANDOM;
    valid_percent = 100;
    acquire(200, "after saturation");
    drain_and_compare("saturate");

    // Check the counters of the first run in the frame
    for (int t = 0; t < TIME_BINS; t++) begin
      logic [15:0] counter;
      counter = frame(64 * t + 1)[16 * (2 + t % 4) +: 16];
      if (counter != 16'hFFFF) fail($sformatf("saturate: bank %0d counter of bin %0d reads 0x%04h, expected 0xFFFF", t, 10 + t % 4, counter));
    end
    expect_register(ADDRESS_EVENTS, 32'h80, 32'h00, "saturate, no stopped-on-full event");
  endtask

  // Stop on full
  // Bank t sees bin FIXED_BIN + t on plane 7 in the fixed input, so one table loaded into every bank gives each
  // bank its own counter.
  logic [15:0] preload_table [512];
  int          valid_start = 0;

  function automatic int fixed_counter(int t);
    return 7 * 64 + FIXED_BIN + t;
  endfunction

  task automatic use_fixed_input();
    for (int t = 0; t < TIME_BINS; t++) fixed_lane[t] = 8'(4 * (FIXED_BIN + t) + 1);
    constant_bit = 1;
    stimulus_mode = MODE_FIXED;
  endtask

  // Fill the table with low counts
  task automatic preload_begin();
    for (int i = 0; i < 512; i++) preload_table[i] = 16'($urandom_range(0, 4000));
  endtask

  // Load the table into every eye bank and into the scoreboard
  // The models are written behind the design's back, so the state must be idle or frozen with nothing in flight.
  task automatic preload_apply();
    for (int i = 0; i < 512; i++) fakeregfile_128x64_clock::preload_counter[i] = preload_table[i];
    -> fakeregfile_128x64_clock::preload;
    for (int t = 0; t < TIME_BINS; t++) begin
      for (int i = 0; i < 512; i++) expected_eye[t][i] = int'(preload_table[i]);
    end
    core_wait(1);
  endtask

  task automatic clear_full_events();
    clear_events();
    expected_saturated = 0;
  endtask

  // Start with rec_valid low until STATUS reads acquiring, then let every record be valid from valid_start
  // valid_start is chosen so that the edge action_offset after it is a cfg_clk rising edge. A control value of 0
  // or 1 is written to CONTROL while acquiring, before the first valid record.
  task automatic start_gap(input int action_offset, input string what, input int control = -1);
    int cfg_rise;
    invalid_from = core_edge;
    invalid_until = 32'h7FFF_FFFF;
    do_start(what);
    wait_state(ACQUIRING, 100, what);
    if (control >= 0) write_register(ADDRESS_CONTROL, 32'(control));
    @(posedge cfg_clk);
    #2;
    cfg_rise = core_edge;
    valid_start = cfg_rise + 6;
    if ((valid_start + action_offset - cfg_rise) % 2 != 0) valid_start++;
    invalid_until = valid_start;
  endtask

  // Wait until just after the cfg_clk rising edge that is core edge target
  task automatic wait_cfg_rise(input int target, input string what);
    while (core_edge < target) begin
      @(posedge cfg_clk);
      #2;
    end
    if (core_edge != target) fail($sformatf("%s: planned cfg_clk edge at core edge %0d, now at %0d", what, target, core_edge));
  endtask

  // Post a command so that both channels are taken at core edge accept
  task automatic command_at(input logic [3:0] bits, input int accept, input string what);
    wait_cfg_rise(accept - 4, what);
    write_order = 0;
    command_quick(bits);
    write_order = -1;
    if (accept_edge != accept) fail($sformatf("%s: command taken at edge %0d, bench planned %0d", what, accept_edge, accept));
  endtask

  task automatic end_gap();
    trig_from = -1;
    trig_until = -1;
    invalid_from = -1;
    invalid_until = -1;
    invalid_edge = -1;
  endtask

  // Check how many counted records followed the crossing record
  // With the stop from the crossing and the records around it valid, the count must be exactly FULL_AFTER.
  task automatic check_crossing(input int ui_run, input string what);
    int after;
    bit steady;
    if (model_crossing < 0) return;
    after = ui_run - model_through;
    steady = 1;
    for (int n = model_crossing + 1; n <= model_crossing + FULL_LEAD + 1; n++) begin
      if (!history_valid[n % HISTORY]) steady = 0;
    end
    note($sformatf("%s: %0d counted records after the crossing record", what, after));
    if (after > FULL_AFTER) fail($sformatf("%s: %0d counted records after the crossing record, at most %0d allowed", what, after, FULL_AFTER));
    if (steady && model_stop == model_crossing + FULL_LEAD && after != FULL_AFTER) begin
      fail($sformatf("%s: %0d counted records after the crossing record with every record valid, expected %0d", what, after, FULL_AFTER));
    end
  endtask

  // Judge a run whose records are valid from valid_start, with a stop of its own marked at edge other_stop
  // UI_COUNT places the mark, and STOP_INDEX must then put index 0 just after the START.
  task automatic judge_gap_run(input int other_stop, input logic [31:0] ui_before, input string what);
    logic [31:0] stop_index;
    logic [31:0] ui_count;
    int mark;
    int first;
    wait_state(FROZEN, 200, what);
    read_register(ADDRESS_STOP_INDEX, stop_index);
    read_register(ADDRESS_UI_COUNT, ui_count);
    mark = valid_start + 3 + int'(ui_count - ui_before);
    first = mark - int'(stop_index);
    if (first <= start_edge || first > start_edge + 40) begin
      fail($sformatf("%s: STOP_INDEX %0d puts index 0 at edge %0d, START taken at edge %0d", what, stop_index, first, start_edge));
    end
    score(first, other_stop);
    if (model_stop != mark) begin
      fail($sformatf("%s: UI_COUNT puts the mark at edge %0d, the model at %0d (crossing record at %0d, other stop at %0d)", what, mark, model_stop, model_crossing, other_stop));
    end
    check_crossing(int'(ui_count - ui_before), what);
    check_ui_count(what);
  endtask

  // Judge a run whose records were all the same and valid from before the START
  // Such a run gives the same indices whichever edge took the START, so index 0 is put just after it.
  task automatic judge_steady_run(input logic [31:0] ui_before, input int interface_index, input string what);
    logic [31:0] stop_index;
    logic [31:0] ui_count;
    int first;
    wait_state(FROZEN, 200, what);
    read_register(ADDRESS_STOP_INDEX, stop_index);
    read_register(ADDRESS_UI_COUNT, ui_count);
    first = start_edge + 1;
    score(first, first + 4000);
    if (model_stop - first != interface_index) fail($sformatf("%s: the model stops at index %0d, the interface at %0d", what, model_stop - first, interface_index));
    if (int'(stop_index) != interface_index) fail($sformatf("%s: STOP_INDEX %0d, expected %0d", what, stop_index, interface_index));
    check_crossing(int'(ui_count - ui_before), what);
    check_ui_count(what);
  endtask

  // Check the events of a run against the model, and cfg_irq for the enables in use
  task automatic check_full_events(input logic [31:0] irq_enable, input string what);
    logic [31:0] events;
    read_register(ADDRESS_EVENTS, events);
    note($sformatf("%s: EVENTS 0x%02h", what, events[7:0]));
    if (events[EVENT_FULL] != model_full) fail($sformatf("%s: EVENTS[7] %0d, expected %0d", what, events[EVENT_FULL], model_full));
    if (!events[EVENT_STOP_DONE]) fail($sformatf("%s: no stop-done event", what));
    if (events[EVENT_SATURATED] != expected_saturated) fail($sformatf("%s: EVENTS[1] %0d, expected %0d", what, events[EVENT_SATURATED], expected_saturated));
    if (events[EVENT_REFUSED]) fail($sformatf("%s: command-refused event", what));
    if (events[EVENT_ROW_FULL] || events[EVENT_ABORTED]) fail($sformatf("%s: EVENTS 0x%02h", what, events[7:0]));
    cfg_wait(2);
    if (cfg_irq !== ((events & irq_enable) != 0)) fail($sformatf("%s: cfg_irq %b with EVENTS 0x%02h and IRQ_ENABLE 0x%02h", what, cfg_irq, events[7:0], irq_enable[7:0]));
  endtask

  // Check one counter of the last frame
  task automatic expect_frame_counter(input int t, input int index, input logic [15:0] value, input string what);
    logic [15:0] counter;
    counter = frame(64 * t + index / 8)[16 * (index % 8) +: 16];
    if (counter !== value) fail($sformatf("%s: bank %0d counter %0d reads 0x%04h in the frame, expected 0x%04h", what, t, index, counter, value));
  endtask

  // Whole run from a cleared state on a fixed input, stopped by its own crossing
  task automatic test_full_length();
    logic [31:0] stop_index;
    logic [31:0] ui_count;
    int first;
    note("stop on full: every record valid and the same, STOP_ON_FULL = 1, from a cleared state");
    stimulus_mode = MODE_CONSTANT;
    constant_sample = 8'd40;
    constant_step = 4;
    constant_phase = 0;
    constant_bit = 0;
    write_register(ADDRESS_IRQ_ENABLE, 32'h80);
    do_clear("full length");
    write_register(ADDRESS_CONTROL, 32'h1);
    clear_full_events();
    do_start("full length");

    // Check the run half way and just before the predicted stop
    core_wait(30000);
    expect_register(ADDRESS_STATUS, 32'h7, ACQUIRING, "full length, half way");
    if (cfg_irq !== 1'b0) fail("full length: cfg_irq before the crossing");
    core_wait(35400);
    expect_register(ADDRESS_STATUS, 32'h7, ACQUIRING, "full length, 100 records before the predicted stop");
    wait_state(FROZEN, 200, "full length");

    // Compare with the model and with the figures of the interface
    read_register(ADDRESS_STOP_INDEX, stop_index);
    read_register(ADDRESS_UI_COUNT, ui_count);
    note($sformatf("full length: STOP_INDEX %0d, UI_COUNT %0d", stop_index, ui_count));
    first = start_edge + 1;
    score(first, first + 70000);
    if (model_crossing - first != 65522) fail($sformatf("full length: the model crosses at index %0d, the interface at 65,522", model_crossing - first));
    if (model_stop - first != 65530) fail($sformatf("full length: the model stops at index %0d, the interface at 65,530", model_stop - first));
    if (stop_index != 65530) fail($sformatf("full length: STOP_INDEX %0d, expected 65,530", stop_index));
    if (ui_count != 65527) fail($sformatf("full length: UI_COUNT %0d, expected 65,527", ui_count));
    check_crossing(int'(ui_count), "full length");
    check_ui_count("full length");
    check_full_events(32'h80, "full length");
    if (!model_full || expected_saturated) fail("full length: the model does not stop on full without saturation");

    // Check that the state stays frozen, then the frame
    core_wait(200);
    expect_register(ADDRESS_STATUS, 32'h3F, 32'h0C, "full length, frozen and cleared");
    expect_register(ADDRESS_UI_COUNT, 32'hFFFF_FFFF, 65527, "full length, UI_COUNT after the stop");
    expect_regions_still("after a stop on full");
    drain_and_compare("full length");
    for (int t = 0; t < TIME_BINS; t++) expect_frame_counter(t, 10 + t % 4, 16'hFFF7, "full length");
    expect_register(ADDRESS_STATUS, 32'h7, FROZEN, "full length, frozen after the drain");
    expect_register(ADDRESS_STOP_INDEX, 32'hFFFF_FFFF, 65530, "full length, STOP_INDEX after the drain");

    write_register(ADDRESS_CONTROL, 32'h0);
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    clear_full_events();
    constant_step = 0;
  endtask

  // Crossing record against a trig_stop offset records from the stop that the crossing asks for
  // Bank 3 starts at 0xFFED, so the third counted record crosses.
  task automatic full_trig_case(input int offset, input bit drain);
    string what;
    int crossing;
    int trig;
    what = $sformatf("trig_stop %0d from the crossing's stop", offset);
    note($sformatf("stop on full: %s", what));
    do_clear(what);
    preload_begin();
    preload_table[fixed_counter(3)] = 16'hFFED;
    preload_apply();
    clear_full_events();
    start_gap(0, what);
    crossing = valid_start + 5;
    trig = crossing + FULL_LEAD + offset;
    trig_from = trig;
    trig_until = trig + 1;
    while (core_edge < trig + 2) core_wait(1);
    judge_gap_run(trig, 0, what);
    end_gap();
    check_full_events(32'h80, what);
    if (drain) drain_and_compare(what);
  endtask

  // Crossing record against a host STOP whose mark lands offset records from the crossing's stop
  task automatic full_stop_case(input int offset, input int latency);
    string what;
    int accept_offset;
    int accept;
    what = $sformatf("host STOP %0d from the crossing's stop", offset);
    note($sformatf("stop on full: %s", what));
    do_clear(what);
    preload_begin();
    preload_table[fixed_counter(6)] = 16'hFFED;
    preload_apply();
    clear_full_events();
    accept_offset = 5 + FULL_LEAD + offset - latency;
    start_gap(accept_offset, what);
    accept = valid_start + accept_offset;
    command_at(STOP, accept, what);
    judge_gap_run(accept + latency, 0, what);
    end_gap();
    check_full_events(32'h80, what);
  endtask

  // EVENTS[7] is RW1C under wstrb[0], and cfg_irq follows EVENTS[7] and IRQ_ENABLE[7]
  task automatic full_event_register();
    logic [1:0] response;
    note("stop on full: EVENTS[7] and IRQ_ENABLE[7]");
    axi_write(ADDRESS_EVENTS, 32'h20, 4'hF, response);
    expect_register(ADDRESS_EVENTS, 32'hFF, 32'h90, "EVENTS after a stop on full and a drain");
    write_register(ADDRESS_IRQ_ENABLE, 32'h6F);
    cfg_wait(2);
    if (cfg_irq !== 1'b0) fail("cfg_irq with EVENTS[7] and EVENTS[4] set but not enabled");
    write_register(ADDRESS_IRQ_ENABLE, 32'h80);
    cfg_wait(2);
    if (cfg_irq !== 1'b1) fail("cfg_irq low with EVENTS[7] and IRQ_ENABLE[7] set");
    axi_write(ADDRESS_EVENTS, 32'h7F, 4'hF, response);
    expect_register(ADDRESS_EVENTS, 32'hFF, 32'h80, "EVENTS[7] after writing ones to the other bits");
    axi_write(ADDRESS_EVENTS, 32'h80, 4'hE, response);
    expect_register(ADDRESS_EVENTS, 32'hFF, 32'h80, "EVENTS[7] after a write without wstrb[0]");
    cfg_wait(2);
    if (cfg_irq !== 1'b1) fail("cfg_irq fell with EVENTS[7] still set");
    write_register(ADDRESS_IRQ_ENABLE, 32'h7F);
    cfg_wait(2);
    if (cfg_irq !== 1'b0) fail("cfg_irq stays high after IRQ_ENABLE[7] cleared");
    write_register(ADDRESS_IRQ_ENABLE, 32'h80);
    cfg_wait(2);
    if (cfg_irq !== 1'b1) fail("cfg_irq not raised again by IRQ_ENABLE[7]");
    axi_write(ADDRESS_EVENTS, 32'hFFFF_FF80, 4'h1, response);
    if (response != 2'b00) fail($sformatf("EVENTS write response %0d", response));
    expect_register(ADDRESS_EVENTS, 32'hFF, 32'h00, "EVENTS[7] after writing 1");
    cfg_wait(2);
    if (cfg_irq !== 1'b0) fail("cfg_irq stays high after EVENTS[7] cleared");
  endtask

  task automatic test_full_commands();
    logic [31:0] data;
    logic [31:0] ui_before;
    logic [1:0] response;
    int stop_latency;
    int accept;
    int trig;

    // CONTROL holds bit 0 alone, under wstrb like the other RW registers
    note("stop on full: CONTROL register");
    write_register(ADDRESS_BINNING, 32'h0800);
    write_register(ADDRESS_WINDOW, 32'h0F00);
    axi_read(ADDRESS_CONTROL, data, response);
    if (data !== 32'h0 || response !== 2'b00) fail($sformatf("CONTROL reads 0x%08h response %0d before any write", data, response));
    axi_write(ADDRESS_CONTROL, 32'hFFFF_FFFF, 4'hF, response);
    if (response !== 2'b00) fail($sformatf("CONTROL write response %0d", response));
    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL after writing ones");
    axi_write(ADDRESS_CONTROL, 32'h0, 4'hE, response);
    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL after a write without wstrb[0]");
    axi_write(ADDRESS_CONTROL, 32'hFFFF_FF00, 4'h1, response);
    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after a write of byte 0");

    // Refuse addresses with bits [1:0] set
    axi_read(8'h03, data, response);
    if (data !== 32'h0 || response !== 2'b10) fail($sformatf("read of 0x03 reads 0x%08h response %0d", data, response));
    axi_read(8'h22, data, response);
    if (data !== 32'h0 || response !== 2'b10) fail($sformatf("read of 0x22 reads 0x%08h response %0d", data, response));
    axi_write(8'h27, 32'h1, 4'h1, response);
    if (response !== 2'b10) fail($sformatf("write to 0x27 response %0d", response));
    axi_read(8'h25, data, response);
    if (data !== 32'h0 || response !== 2'b10) fail($sformatf("read of 0x25 reads 0x%08h response %0d", data, response));
    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL after a write to 0x27, which acts on its word address");
    write_register(ADDRESS_CONTROL, 32'h0);
    write_register(ADDRESS_CONTROL, 32'h1);
    read_meets_write(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, 32'h1, 32'h0, "CONTROL");
    register_control = 0;
    axi_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF, response);
    expect_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 32'hFF, "IRQ_ENABLE after writing ones");
    axi_write(ADDRESS_IRQ_ENABLE, 32'h0, 4'hE, response);
    expect_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 32'hFF, "IRQ_ENABLE after a write without wstrb[0]");
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    clear_full_events();
    do_clear("CONTROL across CLEAR");
    write_register(ADDRESS_CONTROL, 32'h1);
    do_clear("CONTROL across CLEAR");
    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL after CLEAR");
    expect_register(ADDRESS_STATUS, 32'h10, 32'h00, "CONTROL is not a compared setting");
    write_register(ADDRESS_CONTROL, 32'h0);
    expect_register(ADDRESS_STATUS, 32'h10, 32'h00, "CONTROL is not a compared setting");

    // Measure the STOP latency at the phase that command_at uses
    use_fixed_input();
    note("stop on full: STOP latency at a fixed cfg_clk phase");
    do_clear("STOP latency");
    start_gap(20, "STOP latency");
    accept = valid_start + 20;
    command_at(STOP, accept, "STOP latency");
    wait_state(FROZEN, 200, "STOP latency");
    read_register(ADDRESS_UI_COUNT, data);
    stop_latency = valid_start + 3 + int'(data) - accept;
    note($sformatf("stop on full: STOP marks the record %0d core cycles after the write is taken", stop_latency));
    judge_gap_run(accept + stop_latency, 0, "STOP latency");
    end_gap();

    // trig_stop around the crossing's stop, and the event register after the first stop on full
    write_register(ADDRESS_CONTROL, 32'h1);
    write_register(ADDRESS_IRQ_ENABLE, 32'h80);
    full_trig_case(0, 1);
    full_event_register();
    for (int offset = -9; offset <= 3; offset++) begin
      if (offset == 0 || offset == -6 || offset == -5 || offset == -3 || offset == -2 || offset == 2) continue;
      full_trig_case(offset, offset == -4);
    end

    // Host STOP before, at and after the crossing's stop
    full_stop_case(-3, stop_latency);
    full_stop_case(0, stop_latency);
    full_stop_case(1, stop_latency);

    // Crossings in several banks at once and in a row
    note("stop on full: banks 5 and 9 cross on one record, banks 12 and 13 on the next two");
    do_clear("banks");
    preload_begin();
    preload_table[fixed_counter(5)] = 16'hFFED;
    preload_table[fixed_counter(9)] = 16'hFFED;
    preload_table[fixed_counter(12)] = 16'hFFEC;
    preload_table[fixed_counter(13)] = 16'hFFEB;
    preload_apply();
    clear_full_events();
    do_start("banks");
    judge_steady_run(0, 13, "banks");
    check_full_events(32'h80, "banks");

    // START from frozen with counters at 0xFFF7 and below
    note("stop on full: START from frozen with counters at 0xFFF7, 0xFFF6 and 0xFFF5");
    read_register(ADDRESS_UI_COUNT, ui_before);
    clear_full_events();
    do_start("frozen at 0xFFF7");
    judge_steady_run(ui_before, 11, "frozen at 0xFFF7");
    check_full_events(32'h80, "frozen at 0xFFF7");
    if (expected_saturated) fail("frozen at 0xFFF7: the model saturates a counter that started at 0xFFF7");
    drain_and_compare("frozen at 0xFFF7");
    expect_frame_counter(5, fixed_counter(5), 16'hFFFF, "frozen at 0xFFF7");
    expect_frame_counter(12, fixed_counter(12), 16'hFFFE, "frozen at 0xFFF7");

    // START from frozen with counters above 0xFFF7, which may saturate before the stop
    note("stop on full: START from frozen with counters at 0xFFFE, 0xFFF8 and 0xFFF0");
    wait_state(FROZEN, 100, "frozen at 0xFFFE");
    preload_begin();
    preload_table[fixed_counter(7)] = 16'hFFFE;
    preload_table[fixed_counter(2)] = 16'hFFF8;
    preload_table[fixed_counter(3)] = 16'hFFF0;
    preload_apply();
    read_register(ADDRESS_UI_COUNT, ui_before);
    clear_full_events();
    do_start("frozen at 0xFFFE");
    judge_steady_run(ui_before, 11, "frozen at 0xFFFE");
    check_full_events(32'h80, "frozen at 0xFFFE");
    if (!expected_saturated) fail("frozen at 0xFFFE: the model does not saturate");
    drain_and_compare("frozen at 0xFFFE");
    expect_frame_counter(7, fixed_counter(7), 16'hFFFF, "frozen at 0xFFFE");
    expect_frame_counter(2, fixed_counter(2), 16'hFFFF, "frozen at 0xFFFE");
    expect_frame_counter(3, fixed_counter(3), 16'hFFF8, "frozen at 0xFFFE");

    // A hit on a counter that is already saturated still crosses
    note("stop on full: START from frozen with one counter at 0xFFFF and the rest low");
    preload_begin();
    preload_table[fixed_counter(11)] = 16'hFFFF;
    preload_apply();
    read_register(ADDRESS_UI_COUNT, ui_before);
    clear_full_events();
    do_start("frozen at 0xFFFF");
    judge_steady_run(ui_before, 11, "frozen at 0xFFFF");
    check_full_events(32'h80, "frozen at 0xFFFF");

    // A rec_valid gap after the crossing record leaves the mark where it was
    // Record n + 4 is invalid, so only record n + 1 of the seven can be counted, and UI_COUNT no longer places the
    // mark. The model gives it, and STOP_INDEX must then put index 0 just after the START.
    note("stop on full: invalid record 4 after the crossing record");
    do_clear("gap after crossing");
    preload_begin();
    preload_table[fixed_counter(14)] = 16'hFFED;
    preload_apply();
    clear_full_events();
    start_gap(0, "gap after crossing");
    invalid_edge = valid_start + 5 + 4;
    wait_state(FROZEN, 200, "gap after crossing");
    begin
      logic [31:0] stop_index;
      int first;
      read_register(ADDRESS_STOP_INDEX, stop_index);
      score(start_edge + 1, valid_start + 1000);
      first = model_stop - int'(stop_index);
      if (model_stop != valid_start + 5 + FULL_LEAD) fail($sformatf("gap after crossing: the model marks edge %0d, the interface %0d", model_stop, valid_start + 5 + FULL_LEAD));
      if (first <= start_edge || first > start_edge + 40) begin
        fail($sformatf("gap after crossing: STOP_INDEX %0d puts index 0 at edge %0d, START taken at edge %0d", stop_index, first, start_edge));
      end
      read_register(ADDRESS_UI_COUNT, data);
      check_crossing(int'(data), "gap after crossing");
      check_ui_count("gap after crossing");
    end
    end_gap();
    check_full_events(32'h80, "gap after crossing");

    // A bank outside the window never crosses
    note("stop on full: bank 5 at 0xFFEF outside the window, bank 10 at 0xFFE0 inside");
    write_register(ADDRESS_WINDOW, 32'h0F08);
    do_clear("window");
    preload_begin();
    preload_table[fixed_counter(5)] = 16'hFFEF;
    preload_table[fixed_counter(10)] = 16'hFFE0;
    preload_apply();
    clear_full_events();
    do_start("window");
    judge_steady_run(0, 26, "window");
    check_full_events(32'h80, "window");
    write_register(ADDRESS_WINDOW, 32'h0F00);

    // CLEAR after a stop on full, then an ordinary run
    note("stop on full: CLEAR after a stop on full, then a run of random records");
    do_clear("after a stop on full");
    expect_register(ADDRESS_EVENTS, 32'h80, 32'h80, "EVENTS[7] kept through CLEAR");
    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL kept through CLEAR");
    clear_full_events();
    stimulus_mode = MODE_RANDOM;
    sample_style = 0;
    valid_percent = 100;
    acquire(300, "after a stop on full");
    check_ui_count("after a stop on full");
    expect_register(ADDRESS_EVENTS, 32'hFF, 32'h10, "after a stop on full, stop done alone");
    if (cfg_irq !== 1'b0) fail("after a stop on full: cfg_irq without EVENTS[7]");
    drain_and_compare("run after a stop on full");

    // STOP_ON_FULL written while acquiring applies from the next START
    use_fixed_input();
    note("stop on full: STOP_ON_FULL = 0 taken, 1 written while acquiring");
    write_register(ADDRESS_CONTROL, 32'h0);
    do_clear("set while acquiring");
    preload_begin();
    preload_table[fixed_counter(4)] = 16'hFFED;
    preload_apply();
    clear_full_events();
    start_gap(0, "set while acquiring", 1);
    trig = valid_start + 5 + 20;
    trig_from = trig;
    trig_until = trig + 1;
    while (core_edge < trig + 2) core_wait(1);
    judge_gap_run(trig, 0, "set while acquiring");
    end_gap();
    check_full_events(32'h80, "set while acquiring");
    if (!expected_saturated || model_crossing >= 0) fail("set while acquiring: the model should count through to saturation");
    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL written while acquiring");

    note("stop on full: STOP_ON_FULL = 1 taken, 0 written while acquiring");
    do_clear("cleared while acquiring");
    preload_begin();
    preload_table[fixed_counter(4)] = 16'hFFED;
    preload_apply();
    clear_full_events();
    start_gap(0, "cleared while acquiring", 0);
    while (core_edge < valid_start + 5 + FULL_LEAD + 2) core_wait(1);
    judge_gap_run(valid_start + 1000, 0, "cleared while acquiring");
    end_gap();
    check_full_events(32'h80, "cleared while acquiring");

    note("stop on full: the next START from frozen takes STOP_ON_FULL = 0");
    read_register(ADDRESS_UI_COUNT, ui_before);
    clear_full_events();
    start_gap(0, "next START");
    trig = valid_start + 30;
    trig_from = trig;
    trig_until = trig + 1;
    while (core_edge < trig + 2) core_wait(1);
    judge_gap_run(trig, ui_before, "next START");
    end_gap();
    check_full_events(32'h80, "next START");
    drain_and_compare("STOP_ON_FULL written while acquiring");

    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    write_register(ADDRESS_CONTROL, 32'h0);
    clear_full_events();
    stimulus_mode = MODE_RANDOM;
  endtask

  // Resets that meet a stop on full
  task automatic test_full_resets();
    logic [31:0] data;
    int reset_latency;
    int reset_edge;
    int crossing;

    note("stop on full: CONTROL and IRQ_ENABLE[7] through a core reset, then a cfg reset");
    wait_state(IDLE, 300, "CONTROL across resets");
    write_register(ADDRESS_BINNING, 32'h0800);
    write_register(ADDRESS_WINDOW, 32'h0F00);
    write_register(ADDRESS_CONTROL, 32'h1);
    write_register(ADDRESS_IRQ_ENABLE, 32'h80);
    pulse_core_reset(16);
    access_after_reset("core reset with CONTROL set");
    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL after a core reset");
    expect_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h80, "IRQ_ENABLE after a core reset");
    pulse_cfg_reset(8);
    access_after_reset("cfg reset with CONTROL set");
    expect_defaults("cfg reset with CONTROL set");

    // Measure where a cfg reset taken at a cfg_clk edge marks
    use_fixed_input();
    note("stop on full: cfg reset latency to its mark");
    do_clear("cfg reset latency");
    start_gap(20, "cfg reset latency");
    reset_edge = valid_start + 20;
    wait_cfg_rise(reset_edge, "cfg reset latency");
    cfg_rst_n = 0;
    cfg_reset_left = 8;
    wait (cfg_rst_n);
    register_binning = 16'h0800;
    register_window = 16'(((TIME_BINS - 1) << 8));
    register_control = 0;
    access_after_reset("cfg reset latency");
    wait_state(FROZEN, 200, "cfg reset latency");
    read_register(ADDRESS_UI_COUNT, data);
    reset_latency = valid_start + 3 + int'(data) - reset_edge;
    note($sformatf("stop on full: a cfg reset marks the record %0d core cycles after cfg_rst_n falls", reset_latency));
    judge_gap_run(reset_edge + reset_latency, 0, "cfg reset latency");
    end_gap();

    // cfg reset of minimum length whose stop follows, meets or comes before the crossing's
    // When the crossing's stop comes one cycle before the reset, its events cross while the reset is taking hold,
    // so EVENTS[7] and EVENTS[4] may be recorded or not.
    for (int offset = 1; offset >= -5; offset -= offset == 0 ? 5 : 1) begin
      string what;
      int reset_offset;
      what = offset == 1 ? "cfg reset one cycle after the crossing's stop" : offset == 0 ? "cfg reset at the crossing's stop" : "cfg reset with the crossing in flight";
      note($sformatf("stop on full: %s", what));
      write_register(ADDRESS_CONTROL, 32'h1);
      do_clear(what);
      preload_begin();
      preload_table[fixed_counter(8)] = 16'hFFED;
      preload_apply();
      clear_full_events();
      reset_offset = 5 + FULL_LEAD + offset - reset_latency;
      start_gap(reset_offset, what);
      reset_edge = valid_start + reset_offset;
      wait_cfg_rise(reset_edge, what);
      cfg_rst_n = 0;
      cfg_reset_left = 8;
      wait (cfg_rst_n);
      register_binning = 16'h0800;
      register_window = 16'(((TIME_BINS - 1) << 8));
      register_control = 0;
      access_after_reset(what);
      judge_gap_run(reset_edge + reset_latency, 0, what);
      end_gap();
      read_register(ADDRESS_EVENTS, data);
      note($sformatf("%s: EVENTS 0x%02h", what, data[7:0]));
      if ((data & (offset == 1 ? 32'h6F : 32'hFF)) != 0) fail($sformatf("%s: EVENTS 0x%02h, expected no event recorded", what, data[7:0]));
      expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h0, {what, ", CONTROL"});
      expect_register(ADDRESS_STATUS, 32'h3F, 32'h0C, {what, ", frozen"});
      if (cfg_irq !== 1'b0) fail($sformatf("%s: cfg_irq high", what));
    end

    // The START after the cfg reset takes STOP_ON_FULL = 0 and counts on
    note("stop on full: START after the cfg reset counts past the crossing");
    begin
      logic [31:0] ui_before;
      int trig;
      read_register(ADDRESS_UI_COUNT, ui_before);
      clear_full_events();
      start_gap(0, "START after cfg reset");
      trig = valid_start + 25;
      trig_from = trig;
      trig_until = trig + 1;
      while (core_edge < trig + 2) core_wait(1);
      judge_gap_run(trig, ui_before, "START after cfg reset");
      end_gap();
      check_full_events(32'h00, "START after cfg reset");
      drain_and_compare("cfg reset with a crossing in flight");
    end

    // Core reset of minimum length with the crossing record in the pipeline
    for (int lead = 4; lead <= 7; lead += 3) begin
      string what;
      what = $sformatf("core reset %0d cycles after the crossing record", lead);
      note($sformatf("stop on full: %s", what));
      write_register(ADDRESS_CONTROL, 32'h1);
      write_register(ADDRESS_IRQ_ENABLE, 32'h80);
      wait_state(FROZEN, 300, what);
      do_clear(what);
      preload_begin();
      preload_table[fixed_counter(10)] = 16'hFFED;
      preload_apply();
      clear_full_events();
      start_gap(0, what);
      crossing = valid_start + 5;
      while (core_edge < crossing + lead) core_wait(1);
      core_rst_n = 0;
      core_reset_left = 16;
      wait (core_rst_n);
      access_after_reset(what);
      core_wait(60);
      end_gap();
      expect_register(ADDRESS_STATUS, 32'h2F, 32'h00, {what, ", idle and not cleared"});
      expect_register(ADDRESS_UI_COUNT, 32'hFFFF_FFFF, 0, {what, ", UI_COUNT"});
      expect_register(ADDRESS_STOP_INDEX, 32'hFFFF_FFFF, 0, {what, ", STOP_INDEX"});
      expect_register(ADDRESS_EVENTS, 32'h92, 32'h00, {what, ", no stop and no saturation"});
      expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h1, {what, ", CONTROL"});
      expect_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h80, {what, ", IRQ_ENABLE"});
      if (cfg_irq !== 1'b0) fail($sformatf("%s: cfg_irq high", what));

      // The next START takes STOP_ON_FULL again
      do_clear({what, ", then a run"});
      preload_begin();
      preload_table[fixed_counter(10)] = 16'hFFED;
      preload_apply();
      clear_full_events();
      do_start({what, ", then a run"});
      judge_steady_run(0, 13, {what, ", then a run"});
      check_full_events(32'h80, {what, ", then a run"});
    end
    drain_and_compare("run after a core reset");

    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    write_register(ADDRESS_CONTROL, 32'h0);
    clear_full_events();
    stimulus_mode = MODE_RANDOM;
  endtask

  // Make some random state: commands, traffic and maybe a drain under backpressure
  task automatic random_state(input int choice);
    stimulus_mode = MODE_RANDOM;
    valid_percent = $urandom_range(50, 100);
    case (choice % 4)
      0: begin
        command_quick(CLEAR);
        core_wait($urandom_range(1, 120));
      end
      1: begin
        do_clear("random state");
        do_start("random state");
        core_wait($urandom_range(1, 200));
      end
      2: begin
        do_clear("random state");
        acquire(100, "random state");
        ready_mode = 1;
        ready_percent = 20;
        frames_allowed++;
        command_quick(DRAIN);
        core_wait($urandom_range(50, 600));
      end
      default: begin
        core_wait($urandom_range(1, 50));
      end
    endcase
  endtask

  // Wait out any frame in flight, then forget it
  task automatic settle_stream();
    ready_mode = 0;
    core_wait(3000);
    if (rx_index != 0) fail($sformatf("stream stopped inside a frame after %0d beats", rx_index));
    frames_allowed = 0;
  endtask

  // Check that the block works from the current state with a whole run
  task automatic full_run(input string what);
    wait_state(IDLE, 300, what);
    do_clear(what);
    acquire($urandom_range(60, 160), what);
    check_ui_count(what);
    drain_and_compare(what);
  endtask

  task automatic test_resets();
    logic [31:0] status;
    for (int round = 0; round < 8; round++) begin
      int which;
      which = round % 4;
      note($sformatf("resets: round %0d, %s reset from a random state", round, which == 0 ? "core" : which == 1 ? "cfg" : which == 2 ? "rd" : "every"));
      random_state($urandom_range(0, 3));
      case (which)
        0: begin
          write_register(ADDRESS_CONTROL, 32'h1);
          pulse_core_reset(16);
          access_after_reset("core reset");
          expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL after core reset");
          write_register(ADDRESS_CONTROL, 32'h0);
          read_status(status);
          if (status[3] || status[5]) fail($sformatf("core reset: status 0x%02h", status));
          expect_register(ADDRESS_UI_COUNT, 32'hFFFF_FFFF, 0, "UI_COUNT after core reset");
          expect_register(ADDRESS_STOP_INDEX, 32'hFFFF_FFFF, 0, "STOP_INDEX after core reset");
          command(START, 1, "START after core reset");
        end
        1: begin
          // A clear, stop or drain of the random state goes on through a cfg reset, and its done event is
          // recorded once the reset has ended
          write_register(ADDRESS_CONTROL, 32'h1);
          pulse_cfg_reset(8);
          access_after_reset("cfg reset");
          expect_defaults("cfg reset", 32'h8F);
        end
        2: begin
          pulse_rd_reset(12);
          access_after_reset("rd reset");
        end
        default: begin
          all_resets();
          access_after_reset("all resets");
          expect_defaults("all resets");
          expect_register(ADDRESS_STATUS, 32'h6F, 32'h00, "status after all resets");
        end
      endcase
      settle_stream();
      read_status(status);
      if (status[2:0] == FROZEN || status[2:0] == ACQUIRING || status[2:0] == STOPPING) begin
        if (status[2:0] == ACQUIRING) command_quick(STOP);
        wait_state(FROZEN, 200, "resets stop");
        command_quick(CLEAR);
      end
      clear_events();
      full_run("after reset");
    end

    // Resets straight from the ports
    note("resets: test_mode, every reset bypasses its synchronizer");
    settle_stream();
    test_mode = 1;
    all_resets();
    access_after_reset("test mode");
    expect_defaults("test mode");
    expect_register(ADDRESS_STATUS, 32'h6F, 32'h00, "status after resets in test mode");
    full_run("test mode");
    pulse_cfg_reset(8);
    access_after_reset("cfg reset in test mode");
    expect_defaults("cfg reset in test mode");
    pulse_core_reset(16);
    access_after_reset("core reset in test mode");
    command(START, 1, "START after core reset in test mode");
    clear_events();
    full_run("after core reset in test mode");
    test_mode = 0;
    all_resets();
    access_after_reset("back from test mode");
    full_run("back from test mode");
  endtask

  // Each reset alone after each command, mid-traffic
  task automatic test_reset_commands();
    logic [31:0] status;
    int frames_before;
    stimulus_mode = MODE_RANDOM;
    valid_percent = 100;
    for (int which = 0; which < 3; which++) begin
      string name;
      name = which == 0 ? "core" : which == 1 ? "cfg" : "rd";
      note($sformatf("reset commands: %s reset after CLEAR, START, STOP", name));
      do_clear(name);
      acquire(120, name);
      core_wait(30);
      case (which)
        0: pulse_core_reset(16);
        1: pulse_cfg_reset(8);
        default: pulse_rd_reset(12);
      endcase
      access_after_reset(name);
      core_wait(200);
      read_status(status);
      if (which == 0) begin
        if (status[2:0] != IDLE || status[3]) fail($sformatf("core reset after stop: status 0x%02h", status));
      end else begin
        if (status[2:0] != FROZEN) fail($sformatf("%s reset after stop: status 0x%02h, planes no longer frozen", name, status));
      end
      drain_and_compare({name, " reset after CLEAR, START, STOP"});

      note($sformatf("reset commands: %s reset while acquiring", name));
      wait_state(which == 0 ? IDLE : FROZEN, 100, name);
      do_clear(name);
      do_start(name);
      core_wait(150);
      case (which)
        0: pulse_core_reset(16);
        1: pulse_cfg_reset(8);
        default: pulse_rd_reset(12);
      endcase
      access_after_reset(name);
      core_wait(100);
      read_status(status);
      if (which == 0 && (status[2:0] != IDLE || status[3])) fail($sformatf("core reset while acquiring: status 0x%02h", status));
      if (which == 1 && status[2:0] != FROZEN) fail($sformatf("cfg reset while acquiring: status 0x%02h, expected frozen", status));
      if (which == 2 && status[2:0] != ACQUIRING) fail($sformatf("rd reset while acquiring: status 0x%02h", status));
      if (which == 1) begin
        logic [31:0] stop_index;
        logic [31:0] ui_count;
        read_register(ADDRESS_STOP_INDEX, stop_index);
        read_register(ADDRESS_UI_COUNT, ui_count);
        score(start_edge + latency_min, start_edge + latency_min + int'(stop_index));
        if (ui_count != expected_ui) fail($sformatf("cfg reset stop: UI_COUNT %0d, expected %0d with index 0 at START latency %0d", ui_count, expected_ui, latency_min));
        drain_and_compare("cfg reset stop");
      end
      if (which == 2) begin
        stop_by_trigger(core_edge + 5, "rd reset acquiring");
        drain_and_compare("rd reset acquiring");
      end
      if (which == 0) begin
        command(START, 1, "START after core reset");
      end

      note($sformatf("reset commands: %s reset after DRAIN", name));
      if (which == 0) begin
        do_clear(name);
        acquire(100, name);
      end
      wait_state(FROZEN, 100, name);
      frames_before = frames_done;
      frames_allowed++;
      ready_mode = 1;
      ready_percent = 50;
      command_quick(DRAIN);
      core_wait(200 + 37 * which);
      case (which)
        0: pulse_core_reset(16);
        1: pulse_cfg_reset(8);
        default: pulse_rd_reset(12);
      endcase
      access_after_reset(name);
      settle_stream();
      if (which == 0) begin
        expect_register(ADDRESS_EVENTS, 32'h08, 32'h08, "frame aborted by core reset");
        compare_aborted("core reset in drain");
      end
      if (which == 1) begin
        if (frames_done != frames_before + 1) fail("cfg reset in drain: frame lost");
        compare_frame("cfg reset in drain");
      end
      if (which == 2) begin
        if (frames_done != frames_before) fail("rd reset in drain: frame completed");
        expect_register(ADDRESS_EVENTS, 32'h08, 32'h08, "frame aborted by rd reset");
      end
      clear_events();
      core_wait(100);
      read_status(status);
      if (status[6]) fail($sformatf("%s reset in drain: stream still busy", name));
      if (which != 0 && status[2:0] != FROZEN) fail($sformatf("%s reset in drain: state %0d, expected frozen", name, status[2:0]));
      if (which != 0) command_quick(CLEAR);
    end

    note("reset commands: core reset at each cycle of a command crossing");
    for (int offset = 0; offset < 6; offset++) begin
      int release_time;
      wait_state(IDLE, 300, "toggle core");
      do_clear("toggle core");
      acquire(80, "toggle core");
      invalid_from = core_edge;
      invalid_until = core_edge + 200;
      post_write(ADDRESS_COMMAND, {28'd0, START});
      @(write_accepted);
      repeat (offset) @(posedge core_clk);
      #1;
      core_rst_n = 0;
      core_reset_left = 16;
      wait (core_rst_n);
      wait (!write_request);
      access_after_reset("toggle core");
      core_wait(60);
      expect_register(ADDRESS_STATUS, 32'h2F, 32'h00, $sformatf("core reset %0d cycles into START", offset));
      invalid_from = -1;
      invalid_until = -1;
      drain_and_compare($sformatf("core reset %0d cycles into START", offset));
    end

    note("reset commands: cfg reset at each cycle of a command crossing");
    for (int offset = 0; offset < 6; offset++) begin
      wait_state(IDLE, 300, "toggle cfg");
      do_clear("toggle cfg");
      acquire(80, "toggle cfg");
      invalid_from = core_edge;
      invalid_until = core_edge + 400;
      post_write(ADDRESS_COMMAND, {28'd0, START});
      @(write_accepted);
      repeat (offset) @(posedge core_clk);
      #1;
      cfg_rst_n = 0;
      cfg_reset_left = 8;
      wait (cfg_rst_n);
      register_binning = 16'h0800;
      register_window = 16'(((TIME_BINS - 1) << 8));
      register_control = 0;
      wait (!write_request);
      access_after_reset("toggle cfg");
      core_wait(60);
      expect_register(ADDRESS_STATUS, 32'h2F, 32'h0C, $sformatf("cfg reset %0d cycles into START", offset));
      invalid_from = -1;
      invalid_until = -1;
      core_wait(100);
      expect_register(ADDRESS_STATUS, 32'h07, FROZEN, "no command after cfg reset");
      drain_and_compare($sformatf("cfg reset %0d cycles into START", offset));
      command_quick(CLEAR);
    end
  endtask

  // Resets that meet the stream
  task automatic test_stream();
    logic [31:0] status;
    int frames_before;
    stimulus_mode = MODE_RANDOM;
    valid_percent = 100;

    note("stream: core reset during a stalled drain, then CLEAR, START, STOP, DRAIN with tready low");
    do_clear("stalled");
    acquire(150, "stalled");
    ready_mode = 1;
    ready_percent = 100;
    frames_allowed++;
    command_quick(DRAIN);
    core_wait(30);
    ready_mode = 2;
    core_wait(300);
    frames_before = frames_done;
    pulse_core_reset(16);
    access_after_reset("stalled drain");
    core_wait(20);
    begin
      logic [127:0] old_frame [FRAME_BEATS];
      bit busy;
      for (int i = 0; i < FRAME_BEATS; i++) old_frame[i] = expected_beat(i);
      read_status(status);
      busy = status[6];
      note($sformatf("stream: stream busy %0d after the core reset", busy));
      do_clear("after stalled reset");
      acquire(200, "after stalled reset");
      if (busy) begin
        command(DRAIN, 1, "DRAIN while the closing beat is pending");
      end else begin
        frames_allowed++;
        command(DRAIN, 0, "DRAIN behind the closing beat");
      end
      core_wait(300);
      ready_mode = 0;
      wait_frame(frames_before + 1, 40000, "aborted frame");
      begin
        int mismatches;
        mismatches = 0;
        for (int i = 0; i < ring_length[frames_before % 4] - 1; i++) begin
          if (frame_ring[frames_before % 4][i] !== old_frame[i]) mismatches++;
        end
        if (mismatches != 0 || ring_length[frames_before % 4] == FRAME_BEATS) fail($sformatf("aborted frame: %0d beats, %0d differ", ring_length[frames_before % 4], mismatches));
        else note($sformatf("stream: aborted frame of %0d beats with a closing beat", ring_length[frames_before % 4]));
      end
      expect_register(ADDRESS_EVENTS, 32'h08, 32'h08, "frame aborted event");
      if (busy) begin
        core_wait(100);
        frames_allowed++;
        command(DRAIN, 0, "DRAIN after the closing beat");
      end
      wait_frame(frames_before + 2, 40000, "later drain");
      compare_frame("later drain after the abort");
    end
    clear_events();

    note("stream: core reset after the last beat entered the FIFO");
    wait_state(FROZEN, 100, "last beat");
    frames_before = frames_done;
    frames_allowed++;
    ready_mode = 0;
    command_quick(DRAIN);
    while (rx_index < FRAME_BEATS - 6 && frames_done == frames_before) begin
      @(posedge rd_clk);
    end
    #2;
    ready_mode = 2;
    wait_state(FROZEN, 200, "drain done under stall");
    read_status(status);
    if (status[6]) fail("stream busy after the last beat entered the FIFO");
    pulse_core_reset(16);
    access_after_reset("reset after last beat");
    core_wait(100);
    ready_mode = 0;
    wait_frame(frames_before + 1, 4000, "frame after reset");
    compare_frame("frame completed after the core reset");
    core_wait(400);
    if (frames_done != frames_before + 1 || rx_index != 0) fail("extra beat after a frame with its own tlast");
    expect_register(ADDRESS_EVENTS, 32'h28, 32'h20, "no abort for a frame already in the FIFO");
    clear_events();

    note("stream: core reset at each cycle of a beat transfer");
    for (int offset = 0; offset < 6; offset++) begin
      frames_before = frames_done;
      wait_state(IDLE, 200, "beat reset");
      frames_allowed++;
      ready_mode = 1;
      ready_percent = 60;
      command_quick(DRAIN);
      while (rx_index < 20 + offset) @(posedge rd_clk);
      repeat (offset) @(posedge core_clk);
      pulse_core_reset(16);
      wait_frame(frames_before + 1, 40000, "beat reset");
      compare_aborted($sformatf("core reset at offset %0d", offset));
      expect_register(ADDRESS_EVENTS, 32'h08, 32'h08, "frame aborted event");
      clear_events();
    end

    note("stream: rd reset at each cycle of a beat transfer");
    for (int offset = 0; offset < 4; offset++) begin
      frames_before = frames_done;
      wait_state(IDLE, 200, "rd beat reset");
      frames_allowed++;
      ready_mode = 1;
      ready_percent = 60;
      command_quick(DRAIN);
      while (rx_index < 30 + offset) @(posedge rd_clk);
      #($urandom_range(1, 1249));
      rd_rst_n = 0;
      repeat (12) @(posedge rd_clk);
      #1;
      rd_rst_n = 1;
      access_after_reset("rd beat reset");
      wait_state(IDLE, 3000, "after rd reset");
      core_wait(200);
      if (rx_index != 0) fail("beats arrived after rd_rst_n aborted the frame");
      expect_register(ADDRESS_EVENTS, 32'h08, 32'h08, "frame aborted by rd_rst_n");
      frames_allowed = 0;
      clear_events();
      ready_mode = 0;
      drain_and_compare($sformatf("drain after rd reset %0d", offset));
    end

    stream_phases();
  endtask

  // Reset timing

  // Write in the first cycle after a reset ends, then check the cfg_clk edge that took the write and its effect
  // AXI4-Lite takes nothing while the cfg or core reset is in effect and for two cfg_clk cycles after. Each
  // synchronizer holds its reset two edges past the port, except in test_mode, so the write is taken at the
  // fifth cfg_clk edge after the later port, or at the third in test_mode. An rd reset alone holds nothing.
  task automatic write_after_reset(input int which, input bit use_command);
    string name;
    string register_name;
    string reset_name;
    int released;
    int expected;
    register_name = use_command ? "COMMAND" : "IRQ_ENABLE";
    case (which)
      0: reset_name = "a core reset";
      1: reset_name = "a cfg reset";
      2: reset_name = "an rd reset";
      default: reset_name = "all resets";
    endcase
    name = $sformatf("%s write after %s", register_name, reset_name);
    if (test_mode) name = {name, " in test_mode"};
    note($sformatf("reset timing: %s, presented in the first cycle after it", name));
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    clear_events();
    cfg_wait(2);

    // Reset, then present the write at once
    case (which)
      0: pulse_core_reset(16);
      1: pulse_cfg_reset(8);
      2: pulse_rd_reset(12);
      default: all_resets();
    endcase
    if (which == 2) begin
      released = cfg_edge;
      expected = cfg_edge + 1;
    end else begin
      // A reset alone has just been released, all resets have waited for their last release
      released = (which < 2) ? cfg_edge : (core_release_edge > cfg_release_edge) ? core_release_edge : cfg_release_edge;
      expected = released + (test_mode ? 3 : 5);
      if (expected < cfg_edge + 1) expected = cfg_edge + 1;
    end
    write_order = 0;
    post_write(use_command ? ADDRESS_COMMAND : ADDRESS_IRQ_ENABLE, use_command ? 32'(CLEAR) : 32'h2A, 1);
    wait (!write_request);
    write_order = -1;

    // Check the handshake edge and the response
    if (write_response != 2'b00) fail($sformatf("%s: response %0d", name, write_response));
    if (accept_cfg_edge != expected) begin
      fail($sformatf("%s: taken at cfg_clk edge %0d after the release, expected %0d", name, accept_cfg_edge - released, expected - released));
    end else begin
      note($sformatf("reset timing: %s, taken at cfg_clk edge %0d after the release", name, accept_cfg_edge - released));
    end

    // Check that it acted once
    if (use_command) begin
      core_wait(24);
      wait_state(IDLE, 200, name);
      expect_register(ADDRESS_STATUS, 32'h3F, 32'h08, {name, ", status after the CLEAR"});
      expect_register(ADDRESS_EVENTS, 32'hFF, 32'h40, {name, ", clear done and nothing else"});
      clear_events();
      core_wait(200);
      expect_register(ADDRESS_EVENTS, 32'hFF, 32'h00, {name, ", no second CLEAR"});
      expect_register(ADDRESS_STATUS, 32'h3F, 32'h08, {name, ", still idle and cleared"});
      scoreboard_clear();
    end else begin
      expect_register(ADDRESS_IRQ_ENABLE, 32'hFF, 32'h2A, {name, ", IRQ_ENABLE"});
      write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    end
  endtask

  // Present a DRAIN at steps of one core cycle up to the release of rd_rst_n, with m_axis_tready toggling at
  // every rd_clk edge
  // A DRAIN that reaches the core while the stream reset is in effect there is refused and sends nothing. The
  // last one is presented at the release, so its toggle crosses after the core side has left reset and it must
  // be taken. The state must be frozen or idle with the scoreboard up to date.
  task automatic stream_after_rd_reset(input string what);
    logic [31:0] events;
    int frames_before;
    int accepted;
    accepted = 0;
    ready_mode = 3;
    for (int lead = 7; lead >= 0; lead--) begin
      string name;
      name = $sformatf("%s, DRAIN %0d core cycles before the release", what, lead);
      frames_before = frames_done;
      clear_events();

      // Reset for 12 rd_clk cycles and present the DRAIN lead core cycles before its end
      @(posedge rd_clk);
      #1;
      rd_rst_n = 0;
      rd_reset_left = 12;
      frames_allowed = 1;
      #(12 * rd_period - lead * core_period);
      post_write(ADDRESS_COMMAND, 32'(DRAIN), 1);
      wait (rd_rst_n);
      wait (!write_request);
      core_wait(40);
      read_register(ADDRESS_EVENTS, events);

      // Refused, or a whole frame
      if (events[EVENT_REFUSED]) begin
        frames_allowed = 0;
        if (lead == 0) fail($sformatf("%s: refused", name));
        core_wait(200);
        if (frames_done != frames_before || rx_index != 0 || m_axis_tvalid) fail($sformatf("%s: refused, yet beats were sent", name));
        else note($sformatf("reset timing: %s refused, nothing sent", name));
      end else begin
        wait_frame(frames_before + 1, 40000, name);
        note($sformatf("reset timing: %s taken, first beat valid at rd_clk edge %0d after the release", name, first_valid_edge - rd_release_edge));
        compare_frame(name);
        accepted++;
      end
    end
    clear_events();
    ready_mode = 0;
    note($sformatf("reset timing: %s, %0d of 8 DRAINs taken", what, accepted));
  endtask

  // rd_rst_n alone in test_mode, while acquiring and while a frame is on the stream
  task automatic rd_reset_in_test_mode();
    logic [31:0] status;
    int frames_before;
    test_mode = 1;
    stimulus_mode = MODE_RANDOM;
    valid_percent = 100;

    note("reset timing: rd_rst_n alone in test_mode while acquiring");
    do_clear("test_mode rd reset");
    do_start("test_mode rd reset");
    core_wait(150);
    pulse_rd_reset(12);
    access_after_reset("test_mode rd reset");
    core_wait(50);
    read_status(status);
    if (status[2:0] != ACQUIRING) fail($sformatf("rd reset in test_mode while acquiring: status 0x%02h", status));
    stop_by_trigger(core_edge + 5, "test_mode rd reset acquiring");
    check_ui_count("test_mode rd reset acquiring");

    note("reset timing: rd_rst_n alone in test_mode during a drain");
    frames_before = frames_done;
    frames_allowed++;
    ready_mode = 1;
    ready_percent = 50;
    command_quick(DRAIN);
    core_wait(300);
    pulse_rd_reset(12);
    access_after_reset("test_mode rd reset in drain");
    settle_stream();
    if (frames_done != frames_before) fail("rd reset in test_mode during a drain: frame completed");
    expect_register(ADDRESS_EVENTS, 32'h08, 32'h08, "frame aborted by rd_rst_n in test_mode");
    clear_events();
    read_status(status);
    if (status[6] || status[2:0] != FROZEN) fail($sformatf("rd reset in test_mode during a drain: status 0x%02h", status));
    drain_and_compare("drain after an rd reset in test_mode");

    stream_after_rd_reset("rd reset in test_mode");
    test_mode = 0;
  endtask

  // Start the source of a clear-done or stop-done event and give the core edge from which its latency counts
  task automatic event_source(input int event_bit, output int origin);
    if (event_bit == EVENT_CLEAR_DONE) begin
      @(posedge cfg_clk);
      #2;
      origin = core_edge + 4;
      write_order = 0;
      post_write(ADDRESS_COMMAND, 32'(CLEAR));
      wait (!write_request);
      write_order = -1;
      if (accept_edge != origin) fail($sformatf("event source: CLEAR taken at edge %0d, bench planned %0d", accept_edge, origin));
    end else begin
      do_start("event source");
      core_wait(40);
      origin = core_edge + 6;
      trig_from = origin;
      trig_until = origin + 1;
    end
  endtask

  // Start a core reset at each core cycle before an event reaches EVENTS, and once well before it
  // Each round first measures the latency to cfg_irq, because a core reset can move the core's two-cycle event
  // phase against cfg_clk. EVENTS loads one cfg_clk cycle before cfg_irq. A reset after that edge must leave
  // the event, one before the event's source has finished must leave none, and in between the event crosses
  // whole or not at all: once an earlier reset has dropped it, no later round may show it.
  task automatic reset_in_event_crossing(input int event_bit, input string what);
    logic [31:0] events;
    int latency;
    int origin;
    int dropped_at;
    dropped_at = -1;
    write_register(ADDRESS_IRQ_ENABLE, 32'(1 << event_bit));
    for (int round = 0; round <= 10; round++) begin
      int lead;
      int reset_edge;
      bit seen;
      if (event_bit == EVENT_STOP_DONE) do_clear(what);

      // Measure the latency
      clear_events();
      irq_rise_edge = -1;
      event_source(event_bit, origin);
      if (event_bit == EVENT_CLEAR_DONE) begin
        core_wait(24);
        wait_state(IDLE, 200, what);
      end else begin
        wait_state(FROZEN, 100, what);
      end
      cfg_wait(4);
      trig_from = -1;
      trig_until = -1;
      if (irq_rise_edge < 0) begin
        fail($sformatf("%s: latency not measured", what));
        break;
      end
      latency = irq_rise_edge - origin;

      // Repeat the event with a core reset lead core cycles before EVENTS loads
      lead = round < 10 ? round : (event_bit == EVENT_CLEAR_DONE ? 40 : latency - 2);
      clear_events();
      irq_rise_edge = -1;
      event_source(event_bit, origin);
      reset_edge = origin + latency - 2 - lead;
      while (core_edge < reset_edge) core_wait(1);
      core_rst_n = 0;
      core_reset_left = 16;
      wait (core_rst_n);
      trig_from = -1;
      trig_until = -1;
      core_wait(120);
      read_register(ADDRESS_EVENTS, events);
      seen = events[event_bit];
      note($sformatf("reset timing: core reset %0d core cycles before %s loads EVENTS (latency %0d), EVENTS reads 0x%02h", lead, what, latency, events[7:0]));

      // Judge the round
      if ((events[7:0] & ~8'(1 << event_bit)) != 0) fail($sformatf("%s: reset %0d cycles ahead set other events 0x%02h", what, lead, events[7:0]));
      if (lead == 0 && !seen) fail($sformatf("%s: core reset after EVENTS loaded lost the event", what));
      if (round == 10 && seen) fail($sformatf("%s: event set by a sequence that the reset cut %0d cycles ahead", what, lead));
      if (seen && dropped_at >= 0) fail($sformatf("%s: event kept by a reset %0d cycles ahead, dropped by one %0d cycles ahead", what, lead, dropped_at));
      if (!seen && dropped_at < 0) dropped_at = lead;
      clear_events();
      core_wait(100);
      expect_register(ADDRESS_EVENTS, 32'hFF, 32'h00, $sformatf("%s, no event again after a reset %0d cycles ahead", what, lead));
      expect_register(ADDRESS_STATUS, 32'h2F, 32'h00, $sformatf("%s, idle and not cleared after a reset %0d cycles ahead", what, lead));
    end
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    clear_events();
    note($sformatf("reset timing: %s dropped from a reset %0d core cycles ahead of EVENTS on", what, dropped_at));
  endtask

  task automatic test_reset_timing();
    stimulus_mode = MODE_RANDOM;
    valid_percent = 100;

    // Writes in the first cycle after each reset
    for (int mode = 0; mode < 2; mode++) begin
      test_mode = mode;
      for (int which = 0; which < 4; which++) begin
        write_after_reset(which, 1);
        write_after_reset(which, 0);
      end
    end
    test_mode = 0;

    // Stream in the first rd_clk cycles after rd_rst_n
    note("reset timing: DRAIN against the end of rd_rst_n");
    do_clear("stream after rd reset");
    acquire(100, "stream after rd reset");
    stream_after_rd_reset("rd reset");
    rd_reset_in_test_mode();

    // Core reset across the event crossing
    note("reset timing: core reset in each cycle of the clear-done crossing");
    reset_in_event_crossing(EVENT_CLEAR_DONE, "clear done");
    note("reset timing: core reset in each cycle of the stop-done crossing");
    reset_in_event_crossing(EVENT_STOP_DONE, "stop done");

    // Region clocks while idle
    note("reset timing: bank and mean clocks after CLEAR, drains and a core reset");
    do_clear("regions");
    expect_regions_still("after CLEAR");
    drain_and_compare("drain from idle");
    expect_regions_still("after a drain from idle");
    acquire(100, "regions");
    expect_regions_still("frozen");
    drain_and_compare("drain from frozen");
    expect_regions_still("after a drain from frozen");
    pulse_core_reset(16);
    expect_regions_still("after a core reset");
    full_run("after the reset timing tests");
  endtask

  // Drain with rd_clk locked to core_clk, so that every FIFO word and pointer crosses at one phase
  // Without delays only the order of edges matters, so one and two core cycles to an rd cycle, with the rd rising
  // edge on each core rising and falling edge, give every order that the free-running clock meets by chance.
  task automatic stream_phases();
    stimulus_mode = MODE_RANDOM;
    valid_percent = 100;
    do_clear("phases");
    acquire(120, "phases");
    for (int ratio = 1; ratio <= 2; ratio++) begin
      for (int shift = 0; shift < 2 * ratio; shift++) begin
        note($sformatf("stream: rd_clk locked to %0d core cycles, rising %0d half cycles after core_clk", ratio, shift));
        rd_ratio = ratio;
        rd_shift = shift;
        core_wait(8);
        drain_and_compare($sformatf("locked rd_clk, ratio %0d, shift %0d", ratio, shift));
      end
    end
    rd_ratio = 0;
    core_wait(8);
  endtask

  // Random settings, traffic and backpressure
  task automatic test_random();
    for (int round = 0; round < 3; round++) begin
      logic [3:0] first;
      logic [3:0] last;
      first = 4'($urandom_range(0, TIME_BINS - 1));
      last = 4'($urandom_range(first, TIME_BINS - 1));
      note($sformatf("random: round %0d", round));
      write_register(ADDRESS_BINNING, {16'd0, 8'($urandom_range(1, 40)), 8'($urandom_range(0, 200))});
      write_register(ADDRESS_WINDOW, {20'd0, last, 4'd0, first});
      do_clear("random");
      for (int run = 0; run < 3; run++) begin
        stimulus_mode = MODE_RANDOM;
        sample_style = $urandom_range(0, 1);
        sample_spread = $urandom_range(3, 60);
        valid_percent = $urandom_range(70, 100);
        acquire($urandom_range(40, 400), "random");
        check_ui_count("random");
      end
      ready_mode = 1;
      ready_percent = $urandom_range(10, 100);
      drain_and_compare("random");
      ready_mode = 0;
    end
  endtask

  // Watchdog
  initial begin
    int limit_us;
    limit_us = 400;
    void'($value$plusargs("timeout_us=%d", limit_us));
    #(longint'(limit_us) * 1000000);
    $display("ERROR watchdog after %0d us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // Main
  int  test_number = -1;
  bit  test_done = 0;

  initial begin
    wait (test_number == 0);
    test_workload();
    test_done = 1;
  end

  initial begin
    wait (test_number == 1);
    test_directed();
    test_done = 1;
  end

  initial begin
    wait (test_number == 2);
    test_stops();
    test_full_length();
    test_done = 1;
  end

  initial begin
    wait (test_number == 3);
    test_commands();
    test_full_commands();
    test_done = 1;
  end

  initial begin
    wait (test_number == 4);
    test_saturate();
    test_done = 1;
  end

  initial begin
    wait (test_number == 5);
    test_resets();
    test_done = 1;
  end

  initial begin
    wait (test_number == 6);
    test_reset_commands();
    test_full_resets();
    test_done = 1;
  end

  initial begin
    wait (test_number == 7);
    test_stream();
    test_done = 1;
  end

  initial begin
    wait (test_number == 8);
    test_random();
    test_done = 1;
  end

  initial begin
    wait (test_number == 9);
    test_reset_timing();
    test_done = 1;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("goethite_eye_tb: test %s, seed %0d", test_name, seed);
    power_up();

    // Check the idle regions, except in the workload, whose windows are recorded figures
    if (test_name != "workload") expect_regions_still("after power-up");
    stimulus_mode = MODE_RANDOM;
    valid_percent = 100;
    case (test_name)
      "workload": test_number = 0;
      "directed": test_number = 1;
      "stops": test_number = 2;
      "commands": test_number = 3;
      "saturate": test_number = 4;
      "resets": test_number = 5;
      "reset_commands": test_number = 6;
      "stream": test_number = 7;
      "random": test_number = 8;
      "reset_timing": test_number = 9;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_done = 1;
      end
    endcase
    wait (test_done);
    core_wait(100);
    if (rx_index != 0) fail($sformatf("run ends inside a frame at beat %0d", rx_index));
    $display("test %s: %0d errors, %0d frames, %0d beats, %0d core cycles", test_name, errors, frames_done, beats_total, core_edge);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
