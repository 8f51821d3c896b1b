// Mean unit testbench
`timescale 1ns / 1ps

module mean_unit_tb;

  localparam int TIME_BINS = 16;
  localparam int MEAN_RAMS = 8;
  localparam int ROW_BITS = 64 * MEAN_RAMS;
  localparam longint ROW_CAP = 4194303;

  logic                   clk = 1'b0;
  logic                   rst;
  logic [8*TIME_BINS-1:0] samples;
  logic [5:0]             pattern;
  logic                   count;
  logic                   mark;
  logic [TIME_BINS-1:0]   in_window;
  logic                   flush;
  logic                   clear_en;
  logic [5:0]             clear_addr;
  logic                   drain_en;
  logic [5:0]             drain_addr;
  logic [ROW_BITS-1:0]    drain_row;
  logic                   mark_written;
  logic                   row_full;

  mean_unit #(.TIME_BINS(TIME_BINS)) dut (.*);

  always #5 clk = ~clk;

  // Memory interface of the eight macros
  logic [MEAN_RAMS-1:0] memory_wen;
  logic [MEAN_RAMS-1:0] memory_ren;
  logic [5:0]           memory_waddr [MEAN_RAMS];
  logic [5:0]           memory_raddr [MEAN_RAMS];
  logic [ROW_BITS-1:0]  memory_wdata;
  logic [ROW_BITS-1:0]  memory_wmask;
  logic [ROW_BITS-1:0]  memory_rdata;
  logic [ROW_BITS-1:0]  preload_data;
  int                   preload_row;
  event                 preload_event;

  for (genvar ram = 0; ram < MEAN_RAMS; ram++) begin : g_memory
    assign memory_wen[ram] = dut.g_ram[ram].u_ram.wen;
    assign memory_ren[ram] = dut.g_ram[ram].u_ram.ren;
    assign memory_waddr[ram] = dut.g_ram[ram].u_ram.waddr;
    assign memory_raddr[ram] = dut.g_ram[ram].u_ram.raddr;
    assign memory_wdata[64*ram +: 64] = dut.g_ram[ram].u_ram.wdata;
    assign memory_wmask[64*ram +: 64] = dut.g_ram[ram].u_ram.wmask;
    assign memory_rdata[64*ram +: 64] = dut.g_ram[ram].u_ram.rdata;

    always @(preload_event) begin
      dut.g_ram[ram].u_ram.u_macro.memory[preload_row] = preload_data[64*ram +: 64];
    end
  end

  // Row map from the specification
  function automatic logic [29:0] row_sum(input logic [ROW_BITS-1:0] row, input int bin);
    return row[64*(bin/2) + 30*(bin%2) +: 30];
  endfunction

  function automatic logic [31:0] row_count(input logic [ROW_BITS-1:0] row);
    logic [31:0] value;
    for (int ram = 0; ram < MEAN_RAMS; ram++) begin
      value[4*ram +: 4] = row[64*ram + 60 +: 4];
    end
    return value;
  endfunction

  function automatic logic [ROW_BITS-1:0] add_record(input logic [ROW_BITS-1:0] row,
                                                     input logic [8*TIME_BINS-1:0] values);
    logic [ROW_BITS-1:0] result;
    logic [31:0]         total;
    total = row_count(row) + 32'd1;
    for (int ram = 0; ram < MEAN_RAMS; ram++) begin
      result[64*ram +: 64] = {total[4*ram +: 4], row_sum(row, 2*ram+1) + 30'(values[8*(2*ram+1) +: 8]),
                              row_sum(row, 2*ram) + 30'(values[8*(2*ram) +: 8])};
    end
    return result;
  endfunction

  // Reference pipeline
  // Each edge brings one record into the unit at its edge 3. The row is read at edge 5, committed at
  // edge 6 and written at edge 7, so a record captured at edge c is read at c+2 and written at c+4. A
  // CLEAR enters the write stage at its edge and is written two edges later.
  typedef struct {
    int                     capture;
    logic [5:0]             address;
    logic [8*TIME_BINS-1:0] values;
    bit                     counted;
    bit                     mark;
    bit                     lost;
    bit                     no_forward;
    bit                     older_ok;
    bit                     full;
    bit                     accumulate;
    logic [ROW_BITS-1:0]    result;
  } record_t;

  typedef struct {
    int         at;
    logic [5:0] address;
    bit         lost;
  } access_t;

  record_t             records [8];
  access_t             clears [4];
  access_t             drains [4];
  logic [ROW_BITS-1:0] model [64];
  longint              ideal_sum [64][TIME_BINS];
  longint              ideal_count [64];
  bit                  ideal_valid = 1'b0;
  bit                  model_on = 1'b0;
  int                  edge_index = 0;

  // Statistics of the reference pipeline
  int newer_forwards = 0;
  int older_forwards = 0;
  int random_reads = 0;
  int dropped_forwards = 0;
  int lost_records = 0;
  int memory_writes = 0;
  int full_records = 0;
  int marks = 0;
  int drains_checked = 0;

  int errors = 0;
  int failures [string];

  function automatic void fail(input string check, input string text);
    if (!failures.exists(check)) begin
      failures[check] = 0;
    end
    if (failures[check] < 10) begin
      $display("FAIL %s: %s (edge %0d)", check, text, edge_index);
    end
    failures[check]++;
    errors++;
  endfunction

  function automatic bit present(input int capture);
    return capture >= 0 && records[capture % 8].capture == capture;
  endfunction

  function automatic bit live(input int capture);
    return present(capture) && records[capture % 8].counted && !records[capture % 8].lost;
  endfunction

  function automatic bit adding(input int capture);
    return live(capture) && records[capture % 8].accumulate;
  endfunction

  function automatic bit clear_live(input int at);
    return at >= 0 && clears[at % 4].at == at && !clears[at % 4].lost;
  endfunction

  // A write to the same row at the edge of a read makes the macros return random data
  function automatic bit written_at(input int at, input logic [5:0] address);
    return (adding(at - 4) && records[(at - 4) % 8].address == address) ||
           (clear_live(at - 2) && clears[(at - 2) % 4].address == address);
  endfunction

  // Advance the reference by one edge and check the ports
  function automatic void step();
    int                  at;
    record_t             incoming;
    record_t             current;
    logic [ROW_BITS-1:0] old_row;
    logic [ROW_BITS-1:0] expected_row;
    bit                  expect_write;
    bit                  expect_mark;
    bit                  expect_full;

    at = edge_index;

    // Take the record of this edge, with the samples outside the window zeroed
    incoming.capture = at;
    incoming.address = pattern;
    for (int bin = 0; bin < TIME_BINS; bin++) begin
      incoming.values[8*bin +: 8] = in_window[bin] ? samples[8*bin +: 8] : 8'd0;
    end
    incoming.counted = count;
    incoming.mark = mark;
    incoming.lost = rst;
    incoming.no_forward = 1'b0;
    incoming.older_ok = 1'b1;
    incoming.full = 1'b0;
    incoming.accumulate = 1'b0;
    incoming.result = '0;
    records[at % 8] = incoming;
    clears[at % 4] = '{at: clear_en ? at : -1, address: clear_addr, lost: rst};
    drains[at % 4] = '{at: drain_en ? at : -1, address: drain_addr, lost: rst};

    // Drop what a reset meets between edges 3 and 6
    if (rst) begin
      lost_records += int'(incoming.counted);
      for (int back = 1; back <= 3; back++) begin
        if (live(at - back)) begin
          lost_records++;
        end
        if (present(at - back)) begin
          records[(at - back) % 8].lost = 1'b1;
        end
      end
      if (clear_live(at - 1)) begin
        clears[(at - 1) % 4].lost = 1'b1;
      end
    end

    // Clear the forward selects and the commit accumulate bit
    if (rst || flush) begin
      if (present(at - 2)) begin
        records[(at - 2) % 8].no_forward = 1'b1;
      end
      if (present(at - 3)) begin
        records[(at - 3) % 8].older_ok = 1'b0;
      end
    end

    // Merge the record read at this edge
    // Rows that stopped at the cap are neither written nor forwarded.
    if (live(at - 2)) begin
      current = records[(at - 2) % 8];
      if (!current.no_forward && adding(at - 3) && records[(at - 3) % 8].address == current.address) begin
        old_row = records[(at - 3) % 8].result;
        newer_forwards++;
      end else if (!current.no_forward && adding(at - 4) && records[(at - 4) % 8].older_ok &&
                   records[(at - 4) % 8].address == current.address) begin
        old_row = records[(at - 4) % 8].result;
        older_forwards++;
      end else if (written_at(at, current.address)) begin
        old_row = memory_rdata;
        random_reads++;
      end else begin
        old_row = model[current.address];
      end
      if ((adding(at - 3) && records[(at - 3) % 8].address == current.address ||
           adding(at - 4) && records[(at - 4) % 8].address == current.address) && current.no_forward) begin
        dropped_forwards++;
      end
      current.full = 64'(row_count(old_row)) >= ROW_CAP;
      current.accumulate = !current.full;
      current.result = add_record(old_row, current.values);
      records[(at - 2) % 8] = current;
    end

    // Check a drain read at this edge
    if (drains[(at - 1) % 4].at == at - 1 && !drains[(at - 1) % 4].lost) begin
      if (!written_at(at, drains[(at - 1) % 4].address)) begin
        drains_checked++;
        if (drain_row !== model[drains[(at - 1) % 4].address]) begin
          fail("drain", $sformatf("row %0d read count %0d sum 15 %0d, expected count %0d sum 15 %0d",
                                  drains[(at - 1) % 4].address, row_count(drain_row), row_sum(drain_row, 15),
                                  row_count(model[drains[(at - 1) % 4].address]),
                                  row_sum(model[drains[(at - 1) % 4].address], 15)));
        end
      end
    end

    // Apply the writes of this edge
    if (adding(at - 4)) begin
      model[records[(at - 4) % 8].address] = records[(at - 4) % 8].result;
    end
    if (clear_live(at - 2)) begin
      model[clears[(at - 2) % 4].address] = '0;
    end

    // Check the write of the next edge on all eight macros
    expect_write = adding(at - 3) || clear_live(at - 1);
    expected_row = adding(at - 3) ? records[(at - 3) % 8].result : '0;
    if (memory_wen !== {MEAN_RAMS{expect_write}}) begin
      fail("write", $sformatf("wen %b, expected %b", memory_wen, {MEAN_RAMS{expect_write}}));
    end else if (expect_write) begin
      memory_writes++;
      for (int ram = 0; ram < MEAN_RAMS; ram++) begin
        if (memory_waddr[ram] !== (adding(at - 3) ? records[(at - 3) % 8].address : clears[(at - 1) % 4].address)) begin
          fail("write", $sformatf("macro %0d writes row %0d", ram, memory_waddr[ram]));
        end
      end
      if (memory_wmask !== '1 || memory_wdata !== expected_row) begin
        fail("write", $sformatf("row %0d written with count %0d sum 15 %0d, expected count %0d sum 15 %0d",
                                memory_waddr[0], row_count(memory_wdata), row_sum(memory_wdata, 15),
                                row_count(expected_row), row_sum(expected_row, 15)));
      end
    end

    // Check the read of the next edge
    if (live(at - 1)) begin
      for (int ram = 0; ram < MEAN_RAMS; ram++) begin
        if (memory_ren[ram] !== 1'b1 || memory_raddr[ram] !== records[(at - 1) % 8].address) begin
          fail("read", $sformatf("macro %0d ren %b row %0d, expected a read of row %0d", ram, memory_ren[ram],
                                 memory_raddr[ram], records[(at - 1) % 8].address));
        end
      end
    end
    if (drain_en && !rst) begin
      for (int ram = 0; ram < MEAN_RAMS; ram++) begin
        if (memory_ren[ram] !== 1'b1 || memory_raddr[ram] !== drain_addr) begin
          fail("read", $sformatf("macro %0d ren %b row %0d, expected a drain of row %0d", ram, memory_ren[ram],
                                 memory_raddr[ram], drain_addr));
        end
      end
    end

    // Check the mark and the row-full pulse after edge 6
    expect_mark = present(at - 3) && records[(at - 3) % 8].mark && !records[(at - 3) % 8].lost;
    expect_full = live(at - 3) && records[(at - 3) % 8].full;
    marks += int'(expect_mark);
    full_records += int'(expect_full);
    if (mark_written !== expect_mark) begin
      fail("mark", $sformatf("mark_written %b, expected %b", mark_written, expect_mark));
    end
    if (row_full !== expect_full) begin
      fail("row_full", $sformatf("row_full %b, expected %b", row_full, expect_full));
    end
  endfunction

  // Start the reference at the first reset edge
  // The macros power up random, so nothing is compared with them before the first CLEAR.
  always @(posedge clk) begin
    #1;
    edge_index++;
    if (rst && !model_on) begin
      for (int slot = 0; slot < 8; slot++) begin
        records[slot].capture = -1;
      end
      for (int slot = 0; slot < 4; slot++) begin
        clears[slot].at = -1;
        drains[slot].at = -1;
      end
      model_on = 1'b1;
    end
    if (model_on) begin
      step();
    end
  end

  // Stimulus

  task automatic drive_idle();
    samples = {$urandom, $urandom, $urandom, $urandom};
    pattern = 6'($urandom);
    count = 1'b0;
    mark = 1'b0;
    in_window = 16'($urandom);
    flush = 1'b0;
    rst = 1'b0;
    clear_en = 1'b0;
    drain_en = 1'b0;
  endtask

  task automatic rest(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      drive_idle();
    end
  endtask

  // Count a record in the ideal model
  function automatic void count_ideal(input int row, input logic [TIME_BINS-1:0] window);
    if (ideal_count[row] < ROW_CAP) begin
      ideal_count[row]++;
      for (int bin = 0; bin < TIME_BINS; bin++) begin
        if (window[bin]) begin
          ideal_sum[row][bin] += samples[8*bin +: 8];
        end
      end
    end
  endfunction

  function automatic void clear_ideal(input int row);
    ideal_count[row] = 0;
    for (int bin = 0; bin < TIME_BINS; bin++) begin
      ideal_sum[row][bin] = 0;
    end
  endfunction

  // Drive one record with random samples, and count it in the ideal model
  task automatic put(input int row, input bit counted = 1'b1, input logic [TIME_BINS-1:0] window = 16'hFFFF,
                     input bit marked = 1'b0);
    @(negedge clk);
    drive_idle();
    pattern = 6'(row);
    count = counted;
    in_window = window;
    mark = marked;
    if (counted) begin
      count_ideal(row, window);
    end
  endtask

  task automatic clear_rows(input int first, input int rows, input bit with_flush);
    for (int row = first; row < first + rows; row++) begin
      @(negedge clk);
      drive_idle();
      clear_en = 1'b1;
      clear_addr = 6'(row);
      flush = with_flush;
      clear_ideal(row);
    end
  endtask

  // Compare the reference with the ideal model
  function automatic void compare_ideal(input string phase);
    if (ideal_valid) begin
      for (int row = 0; row < 64; row++) begin
        if (64'(row_count(model[row])) != ideal_count[row]) begin
          fail("ideal", $sformatf("%s: row %0d count %0d, expected %0d", phase, row, row_count(model[row]),
                                  ideal_count[row]));
        end
        for (int bin = 0; bin < TIME_BINS; bin++) begin
          if (64'(row_sum(model[row], bin)) != ideal_sum[row][bin]) begin
            fail("ideal", $sformatf("%s: row %0d sum %0d is %0d, expected %0d", phase, row, bin,
                                    row_sum(model[row], bin), ideal_sum[row][bin]));
          end
        end
      end
    end
  endfunction

  // Drain every row back to back and compare the reference with the ideal model
  task automatic check_all(input string phase);
    int before_errors;
    int before_drains;
    before_errors = errors;
    before_drains = drains_checked;
    for (int row = 0; row < 64; row++) begin
      @(negedge clk);
      drive_idle();
      drain_en = 1'b1;
      drain_addr = 6'(row);
    end
    rest(4);
    if (drains_checked - before_drains != 64) begin
      fail("plan", $sformatf("%s: %0d drains checked, expected 64", phase, drains_checked - before_drains));
    end
    compare_ideal(phase);
    $display("mean_unit_tb: %s: drained 64 rows%s, %0d errors", phase, ideal_valid ? " against the ideal sums" : "",
             errors - before_errors);
  endtask

  // Take the ideal model from the reference after a phase that drops records or forwards
  function automatic void take_ideal();
    for (int row = 0; row < 64; row++) begin
      ideal_count[row] = 64'(row_count(model[row]));
      for (int bin = 0; bin < TIME_BINS; bin++) begin
        ideal_sum[row][bin] = 64'(row_sum(model[row], bin));
      end
    end
    ideal_valid = 1'b1;
  endfunction

  task automatic resync_ideal();
    rest(6);
    take_ideal();
  endtask

  // Write a row straight into the macro models, the reference and the ideal model
  function automatic void pack_preload(input int row, input longint total, input longint sums [TIME_BINS]);
    logic [31:0] value;
    value = 32'(total);
    for (int ram = 0; ram < MEAN_RAMS; ram++) begin
      preload_data[64*ram +: 64] = {value[4*ram +: 4], 30'(sums[2*ram+1]), 30'(sums[2*ram])};
    end
    preload_row = row;
    model[row] = preload_data;
    ideal_count[row] = total;
    for (int bin = 0; bin < TIME_BINS; bin++) begin
      ideal_sum[row][bin] = sums[bin];
    end
  endfunction

  task automatic preload(input int row, input longint total, input longint sums [TIME_BINS]);
    pack_preload(row, total, sums);
    -> preload_event;
    #0;
  endtask

  // Check that a scenario exercised the merge path that it is meant to
  int start_newer, start_older, start_random, start_dropped, start_lost, start_full, start_marks;

  task automatic begin_scenario();
    start_newer = newer_forwards;
    start_older = older_forwards;
    start_random = random_reads;
    start_dropped = dropped_forwards;
    start_lost = lost_records;
    start_full = full_records;
  endtask

  task automatic end_scenario(input string name, input int newer, input int older, input int random);
    rest(6);
    if ((newer >= 0 && newer_forwards - start_newer != newer) || (older >= 0 && older_forwards - start_older != older) ||
        (random >= 0 && random_reads - start_random != random)) begin
      fail("plan", $sformatf("%s: %0d newer, %0d older forwards and %0d random reads, expected %0d, %0d, %0d", name,
                             newer_forwards - start_newer, older_forwards - start_older, random_reads - start_random,
                             newer, older, random));
    end
    $display("mean_unit_tb: %s: %0d newer and %0d older forwards, %0d random reads, %0d full, %0d dropped, %0d lost",
             name, newer_forwards - start_newer, older_forwards - start_older, random_reads - start_random,
             full_records - start_full, dropped_forwards - start_dropped, lost_records - start_lost);
  endtask

  // Repeat one row at a fixed distance, with fillers of one kind in the gaps
  // Filler kind 0 is an uncounted record on the same row and 1 a counted record on another row, a row
  // per gap and per round parity, so that no filler row repeats within three records.
  task automatic distance_run(input int row, input int distance, input int filler);
    for (int round = 0; round < 24; round++) begin
      put(row, 1'b1, round % 3 == 0 ? 16'hFFFF : 16'($urandom));
      for (int gap = 1; gap < distance; gap++) begin
        if (filler == 0) begin
          put(row, 1'b0);
        end else begin
          put(row ^ (32 + 2 * gap + round % 2));
        end
      end
    end
  endtask

  // Run a row into the cap at one spacing
  // Spacing 0 mixes records at distances 1 and 2.
  task automatic cap_run(input int row, input longint start, input int spacing, input int records_run);
    longint sums [TIME_BINS];
    for (int bin = 0; bin < TIME_BINS; bin++) begin
      sums[bin] = 1000003 * bin;
    end
    preload(row, start, sums);
    for (int index = 0; index < records_run; index++) begin
      put(row);
      if (spacing == 2 || (spacing == 0 && index % 3 == 2)) begin
        rest(1);
      end
    end
  endtask

  initial begin
    longint sums [TIME_BINS];

    rst = 1'b1;
    samples = '0;
    pattern = 6'd0;
    count = 1'b0;
    mark = 1'b0;
    in_window = '1;
    flush = 1'b0;
    clear_en = 1'b0;
    clear_addr = 6'd0;
    drain_en = 1'b0;
    drain_addr = 6'd0;
    repeat (4) @(negedge clk);
    drive_idle();

    // Clear the table as the sequencer does, with flush high
    $display("mean_unit_tb: clearing 64 rows");
    clear_rows(0, 64, 1'b1);
    rest(4);
    ideal_valid = 1'b1;
    check_all("clear");

    // Repeat one row at distances 1 to 4
    for (int distance = 1; distance <= 4; distance++) begin
      for (int filler = 0; filler < 2; filler++) begin
        begin_scenario();
        distance_run(4 * distance + filler, distance, filler);
        end_scenario($sformatf("distance %0d, filler %0d", distance, filler), distance == 1 ? 23 : 0,
                     distance == 2 ? 23 : 0, 0);
      end
    end
    check_all("distances");

    // Hit one row at n, n+1 and n+2, with gaps of 0 to 2 between the groups
    $display("mean_unit_tb: three records in flight on one row");
    for (int gap = 0; gap < 3; gap++) begin
      begin_scenario();
      for (int round = 0; round < 5; round++) begin
        put(40 + gap);
        put(40 + gap, 1'b1, 16'h00FF);
        put(40 + gap, 1'b1, 16'hF00F);
        rest(gap);
      end
      end_scenario($sformatf("groups of three, gap %0d", gap), gap == 0 ? 14 : 10, gap == 1 ? 4 : 0, 0);
    end

    // Mix the distances at random on two rows
    begin_scenario();
    for (int round = 0; round < 600; round++) begin
      case ($urandom_range(0, 5))
        0: put(44, 1'b0);
        1: put(45);
        2: rest(1);
        default: put(44, 1'b1, 16'($urandom));
      endcase
    end
    end_scenario("mixed distances", -1, -1, 0);
    check_all("mixed");

    // Reach the row cap with repeats at distances 1 and 2 and in a mix
    // Each row starts three records below the cap, so the first three records add and the rest leave
    // the row unchanged, with no write and no forward.
    $display("mean_unit_tb: row cap at %0d", ROW_CAP);
    rest(6);
    for (int spacing = 0; spacing <= 2; spacing++) begin
      begin_scenario();
      cap_run(21 + spacing, ROW_CAP - 3, spacing, 8);
      end_scenario($sformatf("row cap, spacing %0d", spacing), -1, -1, 0);
      if (full_records - start_full != 5) begin
        fail("plan", $sformatf("row cap, spacing %0d: %0d full records, expected 5", spacing, full_records - start_full));
      end
    end
    begin_scenario();
    cap_run(24, ROW_CAP - 1, 1, 6);
    end_scenario("row cap from one below", -1, -1, 0);
    if (full_records - start_full != 5) begin
      fail("plan", $sformatf("row cap from one below: %0d full records, expected 5", full_records - start_full));
    end
    check_all("row cap");

    // Carry into the top bits of the sums and across the count nibbles
    // Each sum starts just below a power of two between 2^22 and 2^29, and the count just below 2^20, so
    // that the carries cross macro words.
    $display("mean_unit_tb: sums near their top");
    for (int spacing = 1; spacing <= 2; spacing++) begin
      for (int bin = 0; bin < TIME_BINS; bin++) begin
        sums[bin] = (64'd1 << (22 + bin % 8)) - 64'd200 - longint'(bin);
      end
      sums[15] = (64'd1 << 30) - 64'd1 - 64'd255 * 6;
      preload(30 + spacing, 64'h000F_FFFD, sums);
      begin_scenario();
      for (int index = 0; index < 6; index++) begin
        put(30 + spacing);
        if (spacing == 2) begin
          rest(1);
        end
      end
      end_scenario($sformatf("sums near the top, distance %0d", spacing), spacing == 1 ? 5 : 0, spacing == 2 ? 5 : 0, 0);
      if (ideal_sum[30 + spacing][15] >= (64'd1 << 30)) begin
        fail("plan", "sum 15 went past 30 bits in the ideal model");
      end
    end
    clear_rows(31, 2, 1'b0);
    rest(2);
    check_all("sums near the top");

    // Flush at each stage of a burst on one row
    // A flush drops the forwards that it meets, so the ideal model no longer holds until it is taken again.
    // A dropped forward at distance 2 reads the row at the edge of its write, and the random count that
    // comes back is almost always above the cap. Record 7 follows such a record 6 at distance 1 and must
    // then read the row from the memory, because a full row is not forwarded.
    $display("mean_unit_tb: flush at each stage");
    ideal_valid = 1'b0;
    for (int stage = 0; stage < 12; stage++) begin
      begin_scenario();
      for (int position = 0; position < 12; position++) begin
        case (position)
          5: put(51);
          8: put(50, 1'b0);
          10, 11: rest(1);
          default: put(50);
        endcase
        if (position == stage) begin
          flush = 1'b1;
        end
      end
      end_scenario($sformatf("flush with record %0d", stage), -1, -1, -1);
    end
    if (dropped_forwards == 0 || random_reads == 0) begin
      fail("plan", "the flush sweep dropped no forward or read no random row");
    end
    resync_ideal();
    check_all("flush");

    // Clear rows in mid-stream
    // The CLEAR enters the write stage three edges after the last counted record, and counting resumes on
    // the edge after the last clear address, the closest spacing at which no count bit meets the clear.
    for (int with_flush = 0; with_flush < 2; with_flush++) begin
      begin_scenario();
      for (int round = 0; round < 12; round++) begin
        put(54 + round % 2);
        if (round % 5 == 0) begin
          put(54, 1'b0);
        end
      end
      rest(2);
      clear_rows(53, 3, with_flush[0]);
      for (int round = 0; round < 12; round++) begin
        put(54 + round % 3 / 2);
      end
      end_scenario($sformatf("CLEAR in mid-stream%s", with_flush ? " with flush" : ""), -1, -1, 0);
    end
    check_all("clear in mid-stream");

    // Reset in mid-traffic at each stage, then count on the same row
    $display("mean_unit_tb: reset in mid-traffic");
    ideal_valid = 1'b0;
    for (int stage = 0; stage < 9; stage++) begin
      begin_scenario();
      for (int position = 0; position < 8; position++) begin
        put(60, position != 4, 16'hFFFF, position == 5);
        if (position == stage || (stage == 8 && position >= 2 && position <= 4)) begin
          rst = 1'b1;
        end
      end
      for (int position = 0; position < 8; position++) begin
        put(60);
        if (position == 3) begin
          put(60);
          rest(1);
        end
      end
      end_scenario($sformatf("reset with record %0d", stage), -1, -1, 0);
      if (lost_records == start_lost) begin
        fail("plan", $sformatf("reset with record %0d lost no record", stage));
      end
    end
    resync_ideal();
    check_all("reset");

    // Pass stop marks on counted and uncounted records
    start_marks = marks;
    put(10, 1'b1, 16'hFFFF, 1'b1);
    rest(3);
    put(10, 1'b0, 16'hFFFF, 1'b1);
    put(11, 1'b1, 16'hFFFF, 1'b1);
    rest(8);
    if (marks - start_marks != 3) begin
      fail("plan", $sformatf("%0d marks passed, expected 3", marks - start_marks));
    end
    $display("mean_unit_tb: stop marks: %0d passed", marks - start_marks);

    // Random records on a few rows
    $display("mean_unit_tb: random records");
    begin_scenario();
    for (int round = 0; round < 4000; round++) begin
      if ($urandom_range(0, 7) == 0) begin
        rest($urandom_range(1, 3));
      end
      case ($urandom_range(0, 5))
        0: put(0, $urandom_range(0, 4) != 0, 16'($urandom));
        1: put(63, $urandom_range(0, 4) != 0, 16'($urandom));
        2: put(42, $urandom_range(0, 4) != 0, 16'($urandom));
        default: put($urandom_range(0, 63), $urandom_range(0, 4) != 0, 16'($urandom));
      endcase
    end
    end_scenario("random", -1, -1, 0);
    check_all("random");

    $display("mean_unit_tb: %0d memory writes, %0d newer and %0d older forwards, %0d random reads, %0d drains checked",
             memory_writes, newer_forwards, older_forwards, random_reads, drains_checked);
    if (errors == 0) begin
      $display("PASS mean_unit_tb");
      $finish;
    end else begin
      foreach (failures[check]) begin
        $display("mean_unit_tb: %0d %s failures", failures[check], check);
      end
      $display("FAIL mean_unit_tb: %0d errors", errors);
      $fatal(1, "mean_unit_tb failed");
    end
  end

endmodule
