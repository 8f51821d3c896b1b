// Eye bank unit testbench
`timescale 1ns / 1ps

module eye_bank_tb;

  logic        clk = 1'b0;
  logic        rst;
  logic [7:0]  sample;
  logic [2:0]  plane;
  logic        count;
  logic        mark;
  logic        in_window;
  logic [7:0]  offset;
  logic [7:0]  gain;
  logic        flush;
  logic        clear_en;
  logic [6:0]  clear_addr;
  logic        drain_en;
  logic [6:0]  drain_addr;
  logic [63:0] drain_data;
  logic        mark_written;
  logic        saturated;
  logic        full;

  eye_bank dut (.*);

  always #5 clk = ~clk;

  // Reference pipeline
  // Each edge brings one record into the unit at its edge 3. The record is read at edge 5, committed
  // at edge 6 and written at edge 7, so a record captured at edge c is read at c+2 and written at c+4.
  // A CLEAR enters the write stage at its edge and is written two edges later.
  typedef struct {
    int          capture;
    logic [6:0]  address;
    logic [1:0]  field;
    bit          counted;
    bit          mark;
    bit          lost;
    bit          no_forward;
    bit          older_ok;
    bit          saturating;
    logic [63:0] result;
  } record_t;

  typedef struct {
    int         at;
    logic [6:0] address;
    bit         lost;
  } access_t;

  record_t     records [8];
  access_t     clears [4];
  access_t     drains [4];
  logic [63:0] model [128];
  int unsigned ideal [128][4];
  bit          ideal_valid = 1'b0;
  bit          model_on = 1'b0;
  int          edge_index = 0;

  // Statistics of the reference pipeline
  int newer_forwards = 0;
  int older_forwards = 0;
  int random_reads = 0;
  int dropped_forwards = 0;
  int lost_records = 0;
  int memory_writes = 0;
  int saturations = 0;
  int fulls = 0;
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

  // Compute the bin as the interface defines it
  function automatic int reference_bin(input logic [7:0] value, input logic [7:0] bin_offset,
                                       input logic [7:0] bin_gain);
    int product;
    product = (int'(value) - int'(bin_offset)) * int'(bin_gain);
    product = product >>> 5;
    if (product < 0) begin
      return 0;
    end
    if (product > 63) begin
      return 63;
    end
    return product;
  endfunction

  function automatic bit present(input int capture);
    return capture >= 0 && records[capture % 8].capture == capture;
  endfunction

  function automatic bit live(input int capture);
    return present(capture) && records[capture % 8].counted && !records[capture % 8].lost;
  endfunction

  function automatic bit clear_live(input int at);
    return at >= 0 && clears[at % 4].at == at && !clears[at % 4].lost;
  endfunction

  // A write to the same word at the edge of a read makes the macro return random data
  function automatic bit written_at(input int at, input logic [6:0] address);
    return (live(at - 4) && records[(at - 4) % 8].address == address) ||
           (clear_live(at - 2) && clears[(at - 2) % 4].address == address);
  endfunction

  // Advance the reference by one edge and check the ports
  function automatic void step();
    int          at;
    int          bin;
    record_t     incoming;
    record_t     current;
    logic [63:0] old_word;
    logic [15:0] counter;
    logic [63:0] mask;
    bit          expect_write;
    bit          expect_mark;
    bit          expect_saturated;
    bit          expect_full;

    at = edge_index;

    // Take the record of this edge
    bin = reference_bin(sample, offset, gain);
    incoming.capture = at;
    incoming.address = {plane, 4'(bin >> 2)};
    incoming.field = 2'(bin);
    incoming.counted = count & in_window;
    incoming.mark = mark;
    incoming.lost = rst;
    incoming.no_forward = 1'b0;
    incoming.older_ok = 1'b1;
    incoming.saturating = 1'b0;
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

    // Clear the forward selects and the commit count bit
    if (rst || flush) begin
      if (present(at - 2)) begin
        records[(at - 2) % 8].no_forward = 1'b1;
      end
      if (present(at - 3)) begin
        records[(at - 3) % 8].older_ok = 1'b0;
      end
    end

    // Merge the record read at this edge
    if (live(at - 2)) begin
      current = records[(at - 2) % 8];
      if (!current.no_forward && live(at - 3) && records[(at - 3) % 8].address == current.address) begin
        old_word = records[(at - 3) % 8].result;
        newer_forwards++;
      end else if (!current.no_forward && live(at - 4) && records[(at - 4) % 8].older_ok &&
                   records[(at - 4) % 8].address == current.address) begin
        old_word = records[(at - 4) % 8].result;
        older_forwards++;
      end else if (written_at(at, current.address)) begin
        old_word = dut.u_ram.rdata;
        random_reads++;
      end else begin
        old_word = model[current.address];
      end
      if ((live(at - 3) && records[(at - 3) % 8].address == current.address ||
           live(at - 4) && records[(at - 4) % 8].address == current.address) && current.no_forward) begin
        dropped_forwards++;
      end
      counter = old_word[16*current.field +: 16];
      current.saturating = &counter;
      current.result = old_word;
      current.result[16*current.field +: 16] = current.saturating ? counter : counter + 16'd1;
      records[(at - 2) % 8] = current;
    end

    // Check a drain read at this edge
    if (drains[(at - 1) % 4].at == at - 1 && !drains[(at - 1) % 4].lost) begin
      if (!written_at(at, drains[(at - 1) % 4].address)) begin
        drains_checked++;
        if (drain_data !== model[drains[(at - 1) % 4].address]) begin
          fail("drain", $sformatf("word %0d read %h, expected %h", drains[(at - 1) % 4].address, drain_data,
                                  model[drains[(at - 1) % 4].address]));
        end
      end
    end

    // Apply the writes of this edge
    if (live(at - 4)) begin
      current = records[(at - 4) % 8];
      model[current.address][16*current.field +: 16] = current.result[16*current.field +: 16];
    end
    if (clear_live(at - 2)) begin
      model[clears[(at - 2) % 4].address] = '0;
    end

    // Check the write of the next edge
    expect_write = live(at - 3) || clear_live(at - 1);
    if (dut.u_ram.wen !== expect_write) begin
      fail("write", $sformatf("wen %b, expected %b", dut.u_ram.wen, expect_write));
    end else if (live(at - 3)) begin
      current = records[(at - 3) % 8];
      mask = 64'hFFFF << (16 * current.field);
      memory_writes++;
      if (dut.u_ram.waddr !== current.address || dut.u_ram.wmask !== mask ||
          (dut.u_ram.wdata & mask) !== (current.result & mask)) begin
        fail("write", $sformatf("word %0d mask %h data %h, expected word %0d mask %h data %h",
                                dut.u_ram.waddr, dut.u_ram.wmask, dut.u_ram.wdata & dut.u_ram.wmask,
                                current.address, mask, current.result & mask));
      end
    end else if (expect_write) begin
      if (dut.u_ram.waddr !== clears[(at - 1) % 4].address || dut.u_ram.wmask !== '1 || dut.u_ram.wdata !== '0) begin
        fail("write", $sformatf("clear of word %0d wrote word %0d mask %h data %h", clears[(at - 1) % 4].address,
                                dut.u_ram.waddr, dut.u_ram.wmask, dut.u_ram.wdata));
      end
    end

    // Check the read of the next edge
    if (live(at - 1)) begin
      if (dut.u_ram.ren !== 1'b1 || dut.u_ram.raddr !== records[(at - 1) % 8].address) begin
        fail("read", $sformatf("ren %b word %0d, expected a read of word %0d", dut.u_ram.ren, dut.u_ram.raddr,
                               records[(at - 1) % 8].address));
      end
    end
    if (drain_en && !rst) begin
      if (dut.u_ram.ren !== 1'b1 || dut.u_ram.raddr !== drain_addr) begin
        fail("read", $sformatf("ren %b word %0d, expected a drain of word %0d", dut.u_ram.ren, dut.u_ram.raddr,
                               drain_addr));
      end
    end

    // Check the mark and the saturation pulse after edge 6
    expect_mark = present(at - 3) && records[(at - 3) % 8].mark && !records[(at - 3) % 8].lost;
    expect_saturated = live(at - 3) && records[(at - 3) % 8].saturating;
    marks += int'(expect_mark);
    saturations += int'(expect_saturated);
    if (mark_written !== expect_mark) begin
      fail("mark", $sformatf("mark_written %b, expected %b", mark_written, expect_mark));
    end
    if (saturated !== expect_saturated) begin
      fail("saturated", $sformatf("saturated %b, expected %b", saturated, expect_saturated));
    end

    // Check the full flag after edge 7
    // The flag follows the commit stage, so it needs the commit count bit of edge 6 and no flush or
    // reset at edge 7.
    expect_full = live(at - 4) && records[(at - 4) % 8].older_ok && !rst && !flush &&
                  records[(at - 4) % 8].result[16*records[(at - 4) % 8].field +: 16] >= 16'hFFF0;
    fulls += int'(expect_full);
    if (full !== expect_full) begin
      fail("full", $sformatf("full %b, expected %b", full, expect_full));
    end
  endfunction

  // Start the reference at the first reset edge, from the memory as it stands
  always @(posedge clk) begin
    #1;
    edge_index++;
    if (rst && !model_on) begin
      for (int word = 0; word < 128; word++) begin
        model[word] = dut.u_ram.u_macro.memory[word];
      end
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
    sample = 8'($urandom);
    plane = 3'($urandom);
    count = 1'b0;
    mark = 1'b0;
    in_window = 1'b1;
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

  // Drive one record on a word and field, and count it in the ideal model
  // The default binning maps a sample to sample / 4, so bin {word[3:0], field} comes from four times the bin.
  task automatic put(input int word, input int field, input bit counted = 1'b1, input bit windowed = 1'b1,
                     input bit marked = 1'b0);
    int bin;
    @(negedge clk);
    drive_idle();
    bin = (word % 16) * 4 + field;
    sample = 8'(4 * bin + $urandom_range(0, 3));
    plane = 3'(word / 16);
    count = counted;
    in_window = windowed;
    mark = marked;
    if (counted && windowed && ideal[word][field] < 65535) begin
      ideal[word][field]++;
    end
  endtask

  // Drive a record from a raw sample under the binning in use
  task automatic put_sample(input int value, input int record_plane, input bit counted, input bit windowed,
                            input bit marked);
    int bin;
    @(negedge clk);
    drive_idle();
    sample = 8'(value);
    plane = 3'(record_plane);
    count = counted;
    in_window = windowed;
    mark = marked;
    bin = reference_bin(sample, offset, gain);
    if (counted && windowed && ideal[record_plane * 16 + bin / 4][bin % 4] < 65535) begin
      ideal[record_plane * 16 + bin / 4][bin % 4]++;
    end
  endtask

  task automatic clear_words(input int first, input int words, input bit with_flush);
    for (int word = first; word < first + words; word++) begin
      @(negedge clk);
      drive_idle();
      clear_en = 1'b1;
      clear_addr = 7'(word);
      flush = with_flush;
      for (int field = 0; field < 4; field++) begin
        ideal[word][field] = 0;
      end
    end
  endtask

  // Drain every word back to back and compare the reference with the ideal model
  task automatic check_all(input string phase);
    int before_errors;
    int before_drains;
    before_errors = errors;
    before_drains = drains_checked;
    for (int word = 0; word < 128; word++) begin
      @(negedge clk);
      drive_idle();
      drain_en = 1'b1;
      drain_addr = 7'(word);
    end
    rest(4);
    if (drains_checked - before_drains != 128) begin
      fail("plan", $sformatf("%s: %0d drains checked, expected 128", phase, drains_checked - before_drains));
    end
    if (ideal_valid) begin
      for (int word = 0; word < 128; word++) begin
        for (int field = 0; field < 4; field++) begin
          if (model[word][16*field +: 16] != 16'(ideal[word][field])) begin
            fail("ideal", $sformatf("%s: word %0d field %0d holds %0d, expected %0d", phase, word, field,
                                    model[word][16*field +: 16], ideal[word][field]));
          end
        end
      end
    end
    $display("eye_bank_tb: %s: drained 128 words%s, %0d errors", phase,
             ideal_valid ? " against the ideal count" : "", errors - before_errors);
  endtask

  // Take the ideal model from the reference after a phase that drops records or forwards
  task automatic resync_ideal();
    rest(6);
    for (int word = 0; word < 128; word++) begin
      for (int field = 0; field < 4; field++) begin
        ideal[word][field] = model[word][16*field +: 16];
      end
    end
    ideal_valid = 1'b1;
  endtask

  // Write counters straight into the macro model, the reference and the ideal model
  task automatic preload(input int word, input int field, input int value);
    dut.u_ram.u_macro.memory[word][16*field +: 16] = 16'(value);
    model[word][16*field +: 16] = 16'(value);
    ideal[word][field] = value;
  endtask

  // Check that a scenario exercised the merge path that it is meant to
  int start_newer, start_older, start_random, start_dropped, start_lost, start_saturations, start_fulls, start_marks;

  task automatic begin_scenario();
    start_newer = newer_forwards;
    start_older = older_forwards;
    start_random = random_reads;
    start_dropped = dropped_forwards;
    start_lost = lost_records;
    start_saturations = saturations;
    start_fulls = fulls;
  endtask

  task automatic end_scenario(input string name, input int newer, input int older, input int random);
    rest(6);
    if ((newer >= 0 && newer_forwards - start_newer != newer) || (older >= 0 && older_forwards - start_older != older) ||
        (random >= 0 && random_reads - start_random != random)) begin
      fail("plan", $sformatf("%s: %0d newer, %0d older forwards and %0d random reads, expected %0d, %0d, %0d", name,
                             newer_forwards - start_newer, older_forwards - start_older, random_reads - start_random,
                             newer, older, random));
    end
    $display("eye_bank_tb: %s: %0d newer and %0d older forwards, %0d random reads, %0d dropped, %0d lost", name,
             newer_forwards - start_newer, older_forwards - start_older, random_reads - start_random,
             dropped_forwards - start_dropped, lost_records - start_lost);
  endtask

  // Repeat one word at a fixed distance, with fillers of one kind in the gaps
  // Filler kind 0 is an uncounted record on the same word, 1 a counted record on another word and 2 a
  // record on the same word outside the window.
  // The counted fillers use a word per gap and per round parity, so that no filler word repeats within
  // three records.
  task automatic distance_run(input int word, input int distance, input bit rotate, input int filler);
    for (int round = 0; round < 24; round++) begin
      put(word, rotate ? round % 4 : 1);
      for (int gap = 1; gap < distance; gap++) begin
        case (filler)
          0: put(word, 2, 1'b0, 1'b1);
          1: put(word ^ (32 + 2 * gap + round % 2), gap % 4);
          default: put(word, 1, 1'b1, 1'b0);
        endcase
      end
    end
  endtask

  initial begin
    rst = 1'b1;
    sample = 8'd0;
    plane = 3'd0;
    count = 1'b0;
    mark = 1'b0;
    in_window = 1'b1;
    offset = 8'd0;
    gain = 8'd8;
    flush = 1'b0;
    clear_en = 1'b0;
    clear_addr = 7'd0;
    drain_en = 1'b0;
    drain_addr = 7'd0;
    repeat (4) @(negedge clk);
    drive_idle();

    // Clear the planes as the sequencer does, with flush high
    $display("eye_bank_tb: clearing 128 words");
    clear_words(0, 128, 1'b1);
    rest(4);
    ideal_valid = 1'b1;
    check_all("clear");

    // Repeat one word at distances 1 to 4
    for (int distance = 1; distance <= 4; distance++) begin
      for (int rotate = 0; rotate < 2; rotate++) begin
        for (int filler = 0; filler < 3; filler++) begin
          begin_scenario();
          distance_run(40 + 8 * distance + filler, distance, rotate[0], filler);
          end_scenario($sformatf("distance %0d, %s field, filler %0d", distance, rotate ? "rotating" : "one", filler),
                       distance == 1 ? 23 : 0, distance == 2 ? 23 : 0, 0);
        end
      end
    end
    check_all("distances");

    // Hit one word at n, n+1 and n+2 with equal and different fields
    $display("eye_bank_tb: three records in flight on one word");
    for (int pattern = 0; pattern < 6; pattern++) begin
      int fields [6][3] = '{'{0, 0, 0}, '{0, 1, 0}, '{0, 1, 2}, '{0, 0, 1}, '{0, 1, 1}, '{3, 3, 3}};
      begin_scenario();
      for (int round = 0; round < 4; round++) begin
        for (int position = 0; position < 3; position++) begin
          put(100 + pattern, fields[pattern][position]);
        end
        rest(round % 3);
      end
      end_scenario($sformatf("fields %0d %0d %0d", fields[pattern][0], fields[pattern][1], fields[pattern][2]),
                   -1, -1, 0);
    end

    // Follow the worked example, bins 33, 34 and 33 on plane 7 in word 120
    begin_scenario();
    put_sample(4 * 33, 7, 1'b1, 1'b1, 1'b0);
    put_sample(4 * 34, 7, 1'b1, 1'b1, 1'b0);
    put_sample(4 * 33, 7, 1'b1, 1'b1, 1'b0);
    end_scenario("worked example", 2, 0, 0);

    // Mix the distances at random on two words of one plane
    begin_scenario();
    for (int round = 0; round < 600; round++) begin
      case ($urandom_range(0, 5))
        0: put(112, $urandom_range(0, 3), 1'b0, 1'b1);
        1: put(113, $urandom_range(0, 3));
        2: rest(1);
        default: put(112, $urandom_range(0, 3));
      endcase
    end
    end_scenario("mixed distances", -1, -1, 0);
    check_all("mixed");

    // Saturate at 65535 with repeats at distances 1 and 2 and in a mix
    $display("eye_bank_tb: saturation at 65535");
    rest(6);
    for (int field = 0; field < 4; field++) begin
      preload(70, field, 65533);
    end
    begin_scenario();
    repeat (6) put(70, 0);
    rest(4);
    repeat (6) begin
      put(70, 1);
      rest(1);
    end
    rest(4);
    repeat (3) begin
      put(70, 2);
      put(70, 3);
      put(70, 2);
    end
    end_scenario("saturation", -1, -1, 0);
    if (saturations - start_saturations != 4 + 4 + 4 + 1) begin
      fail("plan", $sformatf("saturation: %0d pulses, expected 13", saturations - start_saturations));
    end

    // Count one counter from zero to the top at distance 1
    preload(71, 3, 0);
    begin_scenario();
    repeat (65537) put(71, 3);
    end_scenario("65537 records on one counter", 65536, 0, 0);
    if (saturations - start_saturations != 2) begin
      fail("plan", $sformatf("long count: %0d pulses, expected 2", saturations - start_saturations));
    end
    if (fulls - start_fulls != 18) begin
      fail("plan", $sformatf("long count: full for %0d edges, expected 18", fulls - start_fulls));
    end
    check_all("saturation");

    // Write each value from 0xFFE0 to 0xFFFF once, then 0xFFFF again at saturation
    $display("eye_bank_tb: full flag");
    rest(6);
    begin_scenario();
    for (int value = 16'hFFE0; value <= 16'hFFFF; value++) begin
      preload(76, value % 4, value - 1);
      put(76, value % 4);
      rest(5);
    end
    preload(76, 2, 16'hFFFF);
    put(76, 2);
    rest(5);

    // Write 0xFFF0 with one bit of the compare low
    for (int bit_index = 4; bit_index < 16; bit_index++) begin
      preload(76, bit_index % 4, (16'hFFF0 ^ (1 << bit_index)) - 1);
      put(76, bit_index % 4);
      rest(5);
    end
    end_scenario("full at single values", 0, 0, 0);
    if (fulls - start_fulls != 17) begin
      fail("plan", $sformatf("full at single values: full for %0d edges, expected 17", fulls - start_fulls));
    end

    // Cross 0xFFF0 at distances 1 and 2 and on all fields of one word
    // The distance 2 gaps hold records on the same counter that are uncounted or outside the window.
    preload(77, 1, 16'hFFEB);
    preload(77, 2, 16'hFFEB);
    for (int field = 0; field < 4; field++) begin
      preload(78, field, 16'hFFEE);
    end
    begin_scenario();
    repeat (8) put(77, 1);
    rest(4);
    for (int round = 0; round < 8; round++) begin
      put(77, 2);
      put(77, 2, round % 2 == 0, round % 2 == 1);
    end
    rest(4);
    repeat (4) begin
      for (int field = 0; field < 4; field++) begin
        put(78, field);
      end
    end
    end_scenario("full across 0xFFF0", 7 + 15, 7, 0);
    if (fulls - start_fulls != 4 + 4 + 12) begin
      fail("plan", $sformatf("full across 0xFFF0: full for %0d edges, expected 20", fulls - start_fulls));
    end

    // Leave the flag low for uncounted records and a CLEAR of a word above 0xFFF0
    preload(79, 0, 16'hFFF8);
    begin_scenario();
    put(79, 0, 1'b0, 1'b1);
    put(79, 0, 1'b1, 1'b0);
    put(79, 0, 1'b0, 1'b0);
    rest(5);
    clear_words(79, 1, 1'b0);
    rest(5);
    end_scenario("uncounted records and CLEAR", 0, 0, 0);
    if (fulls != start_fulls || model[79] != '0) begin
      fail("plan", $sformatf("uncounted records and CLEAR: full for %0d edges, word 79 %h", fulls - start_fulls,
                             model[79]));
    end

    // Flush at each edge of a crossing record
    // A flush at edge 6 drops the commit count bit, and one at edge 7 clears the flag as it loads.
    begin_scenario();
    for (int stage = 0; stage < 7; stage++) begin
      preload(79, 1, 16'hFFF4);
      put(79, 1);
      for (int cycle = 0; cycle <= 6; cycle++) begin
        if (cycle > 0) begin
          rest(1);
        end
        if (cycle == stage) begin
          flush = 1'b1;
        end
      end
    end
    end_scenario("flush with a crossing record", 0, 0, 0);
    if (fulls - start_fulls != 5) begin
      fail("plan", $sformatf("flush with a crossing record: full for %0d edges, expected 5", fulls - start_fulls));
    end
    check_all("full");

    // Reset at each edge of a crossing record, with flush low
    // A reset at edges 3 to 6 drops the record, so its kept commit count bit must not raise the flag.
    ideal_valid = 1'b0;
    begin_scenario();
    for (int stage = 0; stage < 7; stage++) begin
      preload(79, 2, 16'hFFF4);
      put(79, 2);
      for (int cycle = 0; cycle <= 6; cycle++) begin
        if (cycle > 0) begin
          rest(1);
        end
        if (cycle == stage) begin
          rst = 1'b1;
        end
      end
    end
    end_scenario("reset with a crossing record", 0, 0, 0);
    if (fulls - start_fulls != 2 || lost_records - start_lost != 4) begin
      fail("plan", $sformatf("reset with a crossing record: full for %0d edges and %0d lost, expected 2 and 4",
                             fulls - start_fulls, lost_records - start_lost));
    end
    resync_ideal();
    check_all("full after reset");

    // Flush at each stage of a burst on one word
    // A flush drops the forwards that it meets, so the ideal model no longer holds until it is taken again.
    $display("eye_bank_tb: flush at each stage");
    ideal_valid = 1'b0;
    for (int stage = 0; stage < 12; stage++) begin
      begin_scenario();
      for (int position = 0; position < 12; position++) begin
        case (position)
          5: put(81, 0);
          8: put(80, 0, 1'b0, 1'b1);
          10, 11: rest(1);
          default: put(80, position % 2);
        endcase
        if (position == stage) begin
          flush = 1'b1;
        end
      end
      end_scenario($sformatf("flush with record %0d", stage), -1, -1, -1);
    end
    if (dropped_forwards == 0 || random_reads == 0) begin
      fail("plan", "the flush sweep dropped no forward or read no random word");
    end
    resync_ideal();
    check_all("flush");

    // Clear words in mid-stream
    // The CLEAR enters the write stage three edges after the last counted record, and counting resumes on
    // the edge after the last clear address, the closest spacing at which no count bit meets the clear.
    for (int with_flush = 0; with_flush < 2; with_flush++) begin
      begin_scenario();
      for (int round = 0; round < 12; round++) begin
        put(90 + round % 2, round % 4);
        if (round % 5 == 0) begin
          put(90, 3, 1'b0, 1'b1);
        end
      end
      rest(2);
      clear_words(89, 3, with_flush[0]);
      for (int round = 0; round < 12; round++) begin
        put(90 + round % 3 / 2, round % 4);
      end
      end_scenario($sformatf("CLEAR in mid-stream%s", with_flush ? " with flush" : ""), -1, -1, 0);
    end
    check_all("clear in mid-stream");

    // Reset in mid-traffic at each stage, then count on the same word
    $display("eye_bank_tb: reset in mid-traffic");
    ideal_valid = 1'b0;
    for (int stage = 0; stage < 9; stage++) begin
      begin_scenario();
      for (int position = 0; position < 8; position++) begin
        put(60, position % 3 == 2 ? 1 : 0, position != 4, 1'b1, position == 5);
        if (position == stage || (stage == 8 && position >= 2 && position <= 4)) begin
          rst = 1'b1;
        end
      end
      for (int position = 0; position < 8; position++) begin
        put(60, position % 2);
        if (position == 3) begin
          put(60, 2);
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
    begin_scenario();
    start_marks = marks;
    put(30, 0, 1'b1, 1'b1, 1'b1);
    rest(3);
    put(30, 0, 1'b0, 1'b1, 1'b1);
    put(31, 1, 1'b1, 1'b1, 1'b1);
    rest(8);
    if (marks - start_marks != 3) begin
      fail("plan", $sformatf("%0d marks passed, expected 3", marks - start_marks));
    end
    $display("eye_bank_tb: stop marks: %0d passed", marks - start_marks);

    // Random records with two settings
    $display("eye_bank_tb: random records");
    for (int setting = 0; setting < 2; setting++) begin
      rest(6);
      offset = setting == 0 ? 8'd0 : 8'd70;
      gain = setting == 0 ? 8'd8 : 8'd23;
      begin_scenario();
      for (int round = 0; round < 3000; round++) begin
        if ($urandom_range(0, 7) == 0) begin
          rest($urandom_range(1, 3));
        end
        put_sample(100 + $urandom_range(0, 12) - 6 + 60 * $urandom_range(0, 1), $urandom_range(0, 7) & 3'b101,
                   $urandom_range(0, 9) != 0, $urandom_range(0, 15) != 0, 1'b0);
      end
      end_scenario($sformatf("random, offset %0d gain %0d", offset, gain), -1, -1, 0);
    end
    check_all("random");

    $display("eye_bank_tb: %0d memory writes, %0d newer and %0d older forwards, %0d random reads, %0d drains checked",
             memory_writes, newer_forwards, older_forwards, random_reads, drains_checked);
    $display("eye_bank_tb: %0d saturation pulses, full for %0d edges", saturations, fulls);
    if (errors == 0) begin
      $display("PASS eye_bank_tb");
      $finish;
    end else begin
      foreach (failures[check]) begin
        $display("eye_bank_tb: %0d %s failures", failures[check], check);
      end
      $display("FAIL eye_bank_tb: %0d errors", errors);
      $fatal(1, "eye_bank_tb failed");
    end
  end

endmodule
