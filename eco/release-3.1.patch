diff --git a/rtl/csr.sv b/rtl/csr.sv
index 839e69b..ba62fd1 100644
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -32,13 +32,14 @@ module csr
   output logic [3:0]              window_first,
   output logic [3:0]              window_last,
   output logic                    stop_on_full,
+  output logic                    ignore_trig,
   input  logic [STATUS_WIDTH-1:0] status,
   input  logic [EVENT_COUNT-1:0]  core_events,
   input  logic [31:0]             stop_index,
   input  logic [31:0]             ui_count
 );
 
-  localparam logic [31:0] IDENTITY = {16'h4745, 8'(TIME_BINS), 8'h02};
+  localparam logic [31:0] IDENTITY = {16'h4745, 8'(TIME_BINS), 8'h03};
   localparam logic [3:0]  LAST_BIN = 4'(TIME_BINS - 1);
 
   logic [1:0]             access_hold;
@@ -48,6 +49,7 @@ module csr
   logic [7:0]             write_address;
   logic [15:0]            write_data;
   logic [1:0]             write_strobe;
+  logic [1:0]             write_lanes;
   logic                   address_accept;
   logic                   data_accept;
   logic                   read_accept;
@@ -131,8 +133,12 @@ module csr
 
   assign write_mapped = (write_address[1:0] == 2'b00) && (write_address[7:2] <= REGISTER_CONTROL);
 
+  // Drop the byte lanes of a misaligned write
+  // Such a write answers SLVERR and must change no register, command or event.
+  assign write_lanes = (write_address[1:0] == 2'b00) ? write_strobe : 2'b00;
+
   // Decode the command word
-  assign command_write = write_perform & (write_address[7:2] == REGISTER_COMMAND) & write_strobe[0];
+  assign command_write = write_perform & (write_address[7:2] == REGISTER_COMMAND) & write_lanes[0];
   assign command_bits = write_data[3:0];
   assign command_error = command_write & ((command_bits & (command_bits - 4'd1)) != 4'd0);
 
@@ -161,35 +167,37 @@ module csr
       window_first <= 4'h0;
       window_last <= LAST_BIN;
       stop_on_full <= 1'b0;
+      ignore_trig <= 1'b0;
     end else begin
-      if (write_address[7:2] == REGISTER_IRQ_ENABLE && write_strobe[0]) begin
+      if (write_address[7:2] == REGISTER_IRQ_ENABLE && write_lanes[0]) begin
         irq_enable <= write_data[EVENT_COUNT-1:0];
       end
       if (write_address[7:2] == REGISTER_BINNING) begin
-        if (write_strobe[0]) begin
+        if (write_lanes[0]) begin
           offset <= write_data[7:0];
         end
-        if (write_strobe[1]) begin
+        if (write_lanes[1]) begin
           gain <= write_data[15:8];
         end
       end
       if (write_address[7:2] == REGISTER_WINDOW) begin
-        if (write_strobe[0]) begin
+        if (write_lanes[0]) begin
           window_first <= write_data[3:0];
         end
-        if (write_strobe[1]) begin
+        if (write_lanes[1]) begin
           window_last <= write_data[11:8];
         end
       end
-      if (write_address[7:2] == REGISTER_CONTROL && write_strobe[0]) begin
+      if (write_address[7:2] == REGISTER_CONTROL && write_lanes[0]) begin
         stop_on_full <= write_data[0];
+        ignore_trig <= write_data[1];
       end
     end
   end
 
   // Collect the events
   // A new event wins over a clear of the same bit.
-  assign event_clear = (write_perform && write_address[7:2] == REGISTER_EVENTS && write_strobe[0]) ?
+  assign event_clear = (write_perform && write_address[7:2] == REGISTER_EVENTS && write_lanes[0]) ?
                        write_data[EVENT_COUNT-1:0] : '0;
 
   always_ff @(posedge clk) begin
@@ -215,7 +223,7 @@ module csr
       REGISTER_WINDOW:     read_value = {20'h00000, window_last, 4'h0, window_first};
       REGISTER_STOP_INDEX: read_value = stop_index;
       REGISTER_UI_COUNT:   read_value = ui_count;
-      REGISTER_CONTROL:    read_value = {31'd0, stop_on_full};
+      REGISTER_CONTROL:    read_value = {30'd0, ignore_trig, stop_on_full};
       default:             read_value = 32'h0000_0000;
     endcase
   end
diff --git a/rtl/goethite_eye.sv b/rtl/goethite_eye.sv
index 09830eb..1027da4 100644
--- a/rtl/goethite_eye.sv
+++ b/rtl/goethite_eye.sv
@@ -99,6 +99,7 @@ module goethite_eye
   logic [3:0]                window_first;
   logic [3:0]                window_last;
   logic                      stop_on_full;
+  logic                      ignore_trig;
   logic [STATUS_WIDTH-1:0]   status;
   logic [EVENT_COUNT-1:0]    core_events;
   logic [31:0]               stop_index;
@@ -281,6 +282,7 @@ module goethite_eye
     .window_first       (window_first),
     .window_last        (window_last),
     .stop_on_full       (stop_on_full),
+    .ignore_trig        (ignore_trig),
     .status             (status),
     .events             (core_events),
     .stop_index         (stop_index),
@@ -372,6 +374,7 @@ module goethite_eye
     .window_first   (window_first),
     .window_last    (window_last),
     .stop_on_full   (stop_on_full),
+    .ignore_trig    (ignore_trig),
     .status         (status),
     .core_events    (core_events),
     .stop_index     (stop_index),
diff --git a/rtl/readout.sv b/rtl/readout.sv
index 9c01e6a..1b040d9 100644
--- a/rtl/readout.sv
+++ b/rtl/readout.sv
@@ -25,6 +25,7 @@ module readout
   input  logic [3:0]                 window_first,
   input  logic [3:0]                 window_last,
   input  logic                       stop_on_full,
+  input  logic                       ignore_trig,
   output logic [STATUS_WIDTH-1:0]    status,
   output logic [EVENT_COUNT-1:0]     events,
   output logic [31:0]                stop_index,
@@ -94,6 +95,7 @@ module readout
 
   logic                trig_q;
   logic                stop_on_full_run;
+  logic                ignore_trig_run;
   logic                full_q;
   logic                open_q;
   logic                phase;
@@ -324,7 +326,7 @@ module readout
   // Register the stop input and the open flag with the record
   // A record is open when it is captured while acquiring and before the stop mark. A configuration reset
   // stops the acquisition like a host STOP.
-  assign stop_now = open_q & (trig_q | stop_host | cfg_rst | full_q);
+  assign stop_now = open_q & ((trig_q & ~ignore_trig_run) | stop_host | cfg_rst | full_q);
   assign open_record = open_q;
   assign stop_record = stop_now;
 
@@ -338,12 +340,14 @@ module readout
     end
   end
 
-  // Take the stop-on-full setting at START
+  // Take the stop-on-full and ignore-trigger settings at START
   always_ff @(posedge clk) begin
     if (rst) begin
       stop_on_full_run <= 1'b0;
+      ignore_trig_run <= 1'b0;
     end else if (start_accept) begin
       stop_on_full_run <= stop_on_full;
+      ignore_trig_run <= ignore_trig;
     end
   end
 
diff --git a/tb/goethite_eye_tb.sv b/tb/goethite_eye_tb.sv
index 8cf9f71..c845c8d 100644
--- a/tb/goethite_eye_tb.sv
+++ b/tb/goethite_eye_tb.sv
@@ -22,7 +22,7 @@ module goethite_eye_tb;
   localparam logic [7:0] ADDRESS_STOP_INDEX = 8'h1C;
   localparam logic [7:0] ADDRESS_UI_COUNT = 8'h20;
   localparam logic [7:0] ADDRESS_CONTROL = 8'h24;
-  localparam logic [31:0] ID_VALUE = 32'h4745_0002 + (TIME_BINS << 8);
+  localparam logic [31:0] ID_VALUE = 32'h4745_0003 + (TIME_BINS << 8);
 
   localparam logic [3:0] CLEAR = 4'd1;
   localparam logic [3:0] START = 4'd2;
@@ -235,6 +235,7 @@ module goethite_eye_tb;
   bit          constant_bit = 0;
   int          trig_from = -1;
   int          trig_until = -1;
+  int          trig_step = 1;
   int          invalid_from = -1;
   int          invalid_until = -1;
   int          invalid_edge = -1;
@@ -273,7 +274,7 @@ module goethite_eye_tb;
     core_edge = core_edge + 1;
     #1;
     next = core_edge + 1;
-    trig = (next >= trig_from) && (next < trig_until);
+    trig = (next >= trig_from) && (next < trig_until) && ((next - trig_from) % trig_step == 0);
 
     // Choose the record captured at the next edge
     if (stimulus_mode == MODE_CASE && case_pointer < case_length) begin
@@ -1953,6 +1954,7 @@ module goethite_eye_tb;
     invalid_from = -1;
     invalid_until = -1;
     invalid_edge = -1;
+    trig_step = 1;
   endtask
 
   // Check how many counted records followed the crossing record
@@ -2175,7 +2177,7 @@ module goethite_eye_tb;
     int accept;
     int trig;
 
-    // CONTROL holds bit 0 alone, under wstrb like the other RW registers
+    // CONTROL holds bits 1 and 0, under wstrb like the other RW registers
     note("stop on full: CONTROL register");
     write_register(ADDRESS_BINNING, 32'h0800);
     write_register(ADDRESS_WINDOW, 32'h0F00);
@@ -2183,9 +2185,9 @@ module goethite_eye_tb;
     if (data !== 32'h0 || response !== 2'b00) fail($sformatf("CONTROL reads 0x%08h response %0d before any write", data, response));
     axi_write(ADDRESS_CONTROL, 32'hFFFF_FFFF, 4'hF, response);
     if (response !== 2'b00) fail($sformatf("CONTROL write response %0d", response));
-    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL after writing ones");
+    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h3, "CONTROL after writing ones");
     axi_write(ADDRESS_CONTROL, 32'h0, 4'hE, response);
-    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL after a write without wstrb[0]");
+    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h3, "CONTROL after a write without wstrb[0]");
     axi_write(ADDRESS_CONTROL, 32'hFFFF_FF00, 4'h1, response);
     expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after a write of byte 0");
 
@@ -2198,7 +2200,7 @@ module goethite_eye_tb;
     if (response !== 2'b10) fail($sformatf("write to 0x27 response %0d", response));
     axi_read(8'h25, data, response);
     if (data !== 32'h0 || response !== 2'b10) fail($sformatf("read of 0x25 reads 0x%08h response %0d", data, response));
-    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL after a write to 0x27, which acts on its word address");
+    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after a write to 0x27, which changes nothing");
     write_register(ADDRESS_CONTROL, 32'h0);
     write_register(ADDRESS_CONTROL, 32'h1);
     read_meets_write(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, 32'h1, 32'h0, "CONTROL");
@@ -3271,29 +3273,540 @@ module goethite_eye_tb;
     core_wait(8);
   endtask
 
+  // Aligned writes and IGNORE_TRIG
+
+  function automatic string register_name(int word);
+    case (word)
+      0: return "ID";
+      1: return "COMMAND";
+      2: return "STATUS";
+      3: return "EVENTS";
+      4: return "IRQ_ENABLE";
+      5: return "BINNING";
+      6: return "WINDOW";
+      7: return "STOP_INDEX";
+      8: return "UI_COUNT";
+      default: return "CONTROL";
+    endcase
+  endfunction
+
+  // Note every register and cfg_irq, then check them against the note
+  logic [31:0] held_register [10];
+  bit          held_irq;
+
+  task automatic hold_registers();
+    for (int word = 0; word < 10; word++) read_register(8'(4 * word), held_register[word]);
+    cfg_wait(2);
+    held_irq = cfg_irq;
+  endtask
+
+  task automatic expect_held(input string what);
+    logic [31:0] data;
+    for (int word = 0; word < 10; word++) begin
+      read_register(8'(4 * word), data);
+      if (data !== held_register[word]) fail($sformatf("%s: %s reads 0x%08h, was 0x%08h", what, register_name(word), data, held_register[word]));
+    end
+    if (cfg_irq !== held_irq) fail($sformatf("%s: cfg_irq %b, was %b", what, cfg_irq, held_irq));
+  endtask
+
+  // Write every word, or only the word given, at offsets 1 to 3 with every wstrb, then check that nothing changed
+  // The state must be frozen with EVENTS[0] clear, so that each command taken by mistake shows, either as its
+  // own effect or as a refusal. Commands get 24 core cycles to take effect before the check.
+  task automatic misaligned_writes(input int only);
+    logic [31:0] data;
+    logic [1:0]  response;
+    logic [31:0] values [6];
+    logic [7:0]  base;
+    logic [7:0]  address;
+    int          count;
+    int          writes;
+    writes = 0;
+    for (int word = 0; word < 12; word++) begin
+      if (only >= 0 && word != only) continue;
+      base = word < 10 ? 8'(4 * word) : word == 10 ? 8'h28 : 8'hFC;
+      count = 1;
+      if (word == 1) begin
+        values[0] = 32'(CLEAR);
+        values[1] = 32'(START);
+        values[2] = 32'(STOP);
+        values[3] = 32'(DRAIN);
+        values[4] = 32'(START | STOP);
+        values[5] = 32'hF;
+        count = 6;
+      end else if ((word >= 4 && word <= 6) || word == 9) begin
+        values[0] = ~held_register[word];
+      end else begin
+        values[0] = 32'hFFFF_FFFF;
+      end
+      note($sformatf("release31: misaligned writes to 0x%02h + 1 to 3, %0d values, each wstrb", base, count));
+      for (int offset = 1; offset < 4; offset++) begin
+        address = base + 8'(offset);
+        axi_read(address, data, response);
+        if (data !== 32'h0 || response !== 2'b10) fail($sformatf("read of 0x%02h reads 0x%08h response %0d", address, data, response));
+        for (int strobe = 0; strobe < 16; strobe++) begin
+          for (int k = 0; k < count; k++) begin
+            string what;
+            what = $sformatf("write of 0x%08h to 0x%02h with wstrb 0x%0h", values[k], address, strobe);
+            axi_write(address, values[k], 4'(strobe), response);
+            if (response !== 2'b10) fail($sformatf("%s: response %0d, expected SLVERR", what, response));
+            if (word == 1) core_wait(24);
+            else cfg_wait(2);
+            expect_held(what);
+            writes++;
+          end
+        end
+      end
+    end
+    note($sformatf("release31: %0d misaligned writes, none changed a register, a command or an event", writes));
+  endtask
+
+  // Run with START and STOP taken at planned edges and every record valid from a fixed edge between them
+  // Both commands meet the same cfg_clk phase, so a run that only the STOP ends gives the same STOP_INDEX and
+  // UI_COUNT every time. trig_stop pulses every step edges for span edges from offset edges after the START
+  // write is taken (step 0 for none). A control value of 0 to 3 is written to CONTROL while acquiring.
+  localparam int PLAN_VALID = 60;
+  localparam int PLAN_STOP = 140;
+  int plan_index;
+  int plan_counted;
+  int plan_latency;
+  int planned_stop_latency;
+
+  task automatic planned_run(input int offset, input int span, input int step, input int control, input string what);
+    logic [31:0] ui_before;
+    logic [31:0] stop_index;
+    logic [31:0] ui_count;
+    int accept;
+    int mark;
+    read_register(ADDRESS_UI_COUNT, ui_before);
+    clear_events();
+    invalid_from = core_edge;
+    invalid_until = 32'h7FFF_FFFF;
+    @(posedge cfg_clk);
+    #2;
+    accept = core_edge + 4;
+    if (step > 0) begin
+      trig_from = accept + offset;
+      trig_until = trig_from + span;
+      trig_step = step;
+    end
+    full_taken = register_control;
+    command_at(START, accept, what);
+    start_edge = accept_edge;
+    valid_start = accept + PLAN_VALID;
+    invalid_until = valid_start;
+    wait_state(ACQUIRING, 20, what);
+    if (control >= 0) write_register(ADDRESS_CONTROL, 32'(control));
+
+    // Check that the run goes on through the pulses
+    while (core_edge < valid_start + 10) core_wait(1);
+    expect_register(ADDRESS_STATUS, 32'h7, ACQUIRING, {what, ", still acquiring"});
+    expect_register(ADDRESS_EVENTS, 32'h11, 32'h0, {what, ", no stop and no refusal yet"});
+    command_at(STOP, accept + PLAN_STOP, what);
+    wait_state(FROZEN, 100, what);
+    end_gap();
+
+    // Place the mark from UI_COUNT and score the run
+    read_register(ADDRESS_STOP_INDEX, stop_index);
+    read_register(ADDRESS_UI_COUNT, ui_count);
+    mark = valid_start + 3 + int'(ui_count - ui_before);
+    plan_index = int'(stop_index);
+    plan_counted = int'(ui_count - ui_before);
+    plan_latency = mark - (accept + PLAN_STOP);
+    note($sformatf("%s: STOP_INDEX %0d, %0d records counted, mark %0d cycles after the STOP", what, plan_index, plan_counted, plan_latency));
+    score(mark - plan_index, mark);
+    check_ui_count(what);
+    expect_register(ADDRESS_EVENTS, 32'hFF, 32'h10, {what, ", stop done alone"});
+  endtask
+
+  task automatic expect_plan(input int index, input int counted, input string what);
+    if (plan_index != index || plan_counted != counted) begin
+      fail($sformatf("%s: STOP_INDEX %0d with %0d records counted, the run without IGNORE_TRIG gives %0d and %0d", what, plan_index, plan_counted, index, counted));
+    end
+  endtask
+
+  // Take a cfg reset at core edge reset_edge, which must be a cfg_clk rising edge
+  task automatic cfg_reset_at(input int reset_edge, input string what);
+    wait_cfg_rise(reset_edge, what);
+    cfg_rst_n = 0;
+    cfg_reset_left = 8;
+    wait (cfg_rst_n);
+    register_binning = 16'h0800;
+    register_window = 16'(((TIME_BINS - 1) << 8));
+    register_control = 0;
+    access_after_reset(what);
+  endtask
+
+  task automatic release31_control();
+    logic [1:0] response;
+    note("release31: ID revision 0x03 and CONTROL[1] IGNORE_TRIG");
+    expect_register(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
+    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after power-up");
+    write_register(ADDRESS_CONTROL, 32'h2);
+    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h2, "CONTROL after writing IGNORE_TRIG alone");
+    write_register(ADDRESS_CONTROL, 32'h3);
+    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h3, "CONTROL after writing both bits");
+    axi_write(ADDRESS_CONTROL, 32'h0, 4'hE, response);
+    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h3, "CONTROL after a write of 0 without wstrb[0]");
+    axi_write(ADDRESS_CONTROL, 32'hFFFF_FF01, 4'h1, response);
+    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL after a byte-0 write of 0x01");
+    axi_write(ADDRESS_CONTROL, 32'h0000_0002, 4'h1, response);
+    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h2, "CONTROL after a byte-0 write of 0x02");
+    write_register(ADDRESS_CONTROL, 32'hFFFF_FFFE);
+    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h2, "CONTROL after writing ones but bit 0");
+
+    note("release31: IGNORE_TRIG through CLEAR and a core reset, then a cfg reset");
+    do_clear("IGNORE_TRIG across CLEAR");
+    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h2, "CONTROL after CLEAR");
+    expect_register(ADDRESS_STATUS, 32'h10, 32'h00, "IGNORE_TRIG set is not a compared setting");
+    write_register(ADDRESS_CONTROL, 32'h0);
+    expect_register(ADDRESS_STATUS, 32'h10, 32'h00, "IGNORE_TRIG cleared is not a compared setting");
+    write_register(ADDRESS_CONTROL, 32'h2);
+    pulse_core_reset(16);
+    access_after_reset("core reset with IGNORE_TRIG set");
+    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h2, "CONTROL after a core reset");
+    expect_register(ADDRESS_STATUS, 32'h2F, 32'h00, "idle and not cleared after a core reset");
+    do_clear("IGNORE_TRIG after a core reset");
+    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h2, "CONTROL after a core reset and CLEAR");
+    write_register(ADDRESS_CONTROL, 32'h3);
+    pulse_cfg_reset(8);
+    access_after_reset("cfg reset with IGNORE_TRIG set");
+    expect_defaults("cfg reset with IGNORE_TRIG set");
+  endtask
+
+  task automatic release31_runs();
+    logic [31:0] status;
+    logic [31:0] stop_index;
+    logic [31:0] ui_before;
+    logic [31:0] ui_count;
+    int reference_index;
+    int reference_counted;
+    int accept;
+    int mark;
+    int first;
+    int clear_edge;
+    int acquiring_edge;
+    stimulus_mode = MODE_RANDOM;
+    sample_style = 0;
+    valid_percent = 100;
+    write_register(ADDRESS_CONTROL, 32'h0);
+    do_clear("release31 runs");
+    acquire(80, "release31 first run");
+
+    note("release31: reference run from frozen, IGNORE_TRIG = 0 and no trig_stop");
+    planned_run(0, 0, 0, -1, "reference run");
+    reference_index = plan_index;
+    reference_counted = plan_counted;
+    planned_stop_latency = plan_latency;
+
+    note("release31: IGNORE_TRIG = 1, trig_stop pulses every 9 cycles from the START to past the STOP");
+    write_register(ADDRESS_CONTROL, 32'h2);
+    planned_run(10, PLAN_STOP + 20, 9, -1, "pulses ignored");
+    expect_plan(reference_index, reference_counted, "pulses ignored");
+
+    note("release31: IGNORE_TRIG = 1, trig_stop high from before the START to past the STOP");
+    planned_run(-3, PLAN_STOP + 40, 1, -1, "level ignored");
+    expect_plan(reference_index, reference_counted, "level ignored");
+
+    note("release31: IGNORE_TRIG = 1 taken, 0 written while acquiring, pulses still ignored");
+    planned_run(10, PLAN_STOP + 20, 7, 0, "0 written while acquiring");
+    expect_plan(reference_index, reference_counted, "0 written while acquiring");
+    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL written while acquiring");
+
+    note("release31: the next START takes IGNORE_TRIG = 0, so a trig_stop pulse stops the run");
+    acquire(70, "IGNORE_TRIG = 0 at the next START");
+    check_ui_count("IGNORE_TRIG = 0 at the next START");
+
+    note("release31: IGNORE_TRIG = 0 taken, 1 written while acquiring, trig_stop still stops");
+    do_start("1 written while acquiring");
+    wait_state(ACQUIRING, 20, "1 written while acquiring");
+    write_register(ADDRESS_CONTROL, 32'h2);
+    stop_by_trigger(core_edge + 20, "1 written while acquiring");
+    check_ui_count("1 written while acquiring");
+    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h2, "CONTROL written while acquiring");
+
+    note("release31: the next START takes IGNORE_TRIG = 1");
+    planned_run(10, PLAN_STOP + 20, 5, -1, "IGNORE_TRIG = 1 at the next START");
+    expect_plan(reference_index, reference_counted, "IGNORE_TRIG = 1 at the next START");
+
+    note("release31: IGNORE_TRIG = 0, trig_stop high across the START marks record 0");
+    write_register(ADDRESS_CONTROL, 32'h0);
+    clear_events();
+    read_register(ADDRESS_UI_COUNT, ui_before);
+    trig_from = core_edge + 2;
+    trig_until = 32'h7FFF_FFFF;
+    core_wait(4);
+    do_start("trig_stop high at START");
+    wait_state(FROZEN, 100, "trig_stop high at START");
+    read_register(ADDRESS_STOP_INDEX, stop_index);
+    if (stop_index != 0) fail($sformatf("trig_stop high at START with IGNORE_TRIG = 0: STOP_INDEX %0d, expected 0", stop_index));
+    expect_register(ADDRESS_UI_COUNT, 32'hFFFF_FFFF, ui_before, "UI_COUNT after trig_stop high at START");
+    core_wait(40);
+    expect_register(ADDRESS_STATUS, 32'h7, FROZEN, "one stop for trig_stop high at START");
+    expect_register(ADDRESS_EVENTS, 32'hFF, 32'h10, "trig_stop high at START, stop done alone");
+    end_gap();
+    drain_and_compare("IGNORE_TRIG runs");
+
+    note("release31: IGNORE_TRIG written while a START is held in clearing, the run takes the new value");
+    clear_events();
+    invalid_from = core_edge;
+    invalid_until = 32'h7FFF_FFFF;
+    trig_from = core_edge + 2;
+    trig_until = 32'h7FFF_FFFF;
+    trig_step = 5;
+    command_quick(CLEAR);
+    clear_edge = accept_edge;
+    command_quick(START);
+    start_edge = accept_edge;
+    full_taken = 0;
+    read_status(status);
+    if (status[2:0] != CLEARING || !status[5]) fail($sformatf("START in clearing not held (status 0x%02h)", status));
+    write_register(ADDRESS_CONTROL, 32'h2);
+    scoreboard_clear();
+    wait_state(ACQUIRING, 200, "held START");
+    acquiring_edge = core_edge;
+    @(posedge cfg_clk);
+    #2;
+    valid_start = core_edge + 6;
+    invalid_until = valid_start;
+    accept = valid_start + 60;
+
+    // Check that the trig_stop pulses make no stop before the host STOP
+    while (core_edge < valid_start + 10) core_wait(1);
+    expect_register(ADDRESS_STATUS, 32'h7, ACQUIRING, "held START, still acquiring through the pulses");
+    expect_register(ADDRESS_EVENTS, 32'h11, 32'h0, "held START, no stop and no refusal yet");
+    command_at(STOP, accept, "held START");
+    wait_state(FROZEN, 100, "held START");
+    end_gap();
+
+    // Bound index 0 by the clear and by the STATUS read that showed acquiring
+    // The command delay is not part of the interface, and the gap between the CLEAR and START writes follows the
+    // random AXI handshakes, so index 0 is judged against the CLEAR write rather than the START write.
+    read_register(ADDRESS_STOP_INDEX, stop_index);
+    read_register(ADDRESS_UI_COUNT, ui_count);
+    mark = valid_start + 3 + int'(ui_count);
+    first = mark - int'(stop_index);
+    if (mark != accept + planned_stop_latency) fail($sformatf("held START: UI_COUNT puts the mark at edge %0d, the STOP at %0d", mark, accept + planned_stop_latency));
+    if (first <= clear_edge + 128 || first > acquiring_edge) begin
+      fail($sformatf("held START: STOP_INDEX %0d puts index 0 at edge %0d, CLEAR written at edge %0d, acquiring read at edge %0d", stop_index, first, clear_edge, acquiring_edge));
+    end
+    note($sformatf("held START: index 0 at edge %0d, %0d cycles after the CLEAR write and %0d after the START write", first, first - clear_edge, first - start_edge));
+    score(first, mark);
+    check_ui_count("held START");
+    expect_register(ADDRESS_EVENTS, 32'hFF, 32'h50, "held START, clear done and stop done");
+    drain_and_compare("IGNORE_TRIG taken by a held START");
+    write_register(ADDRESS_CONTROL, 32'h0);
+    clear_events();
+  endtask
+
+  task automatic release31_full();
+    string what;
+    what = "STOP_ON_FULL and IGNORE_TRIG";
+    note("release31: STOP_ON_FULL = 1 and IGNORE_TRIG = 1, trig_stop high throughout, bank 3 crosses on the third record");
+    use_fixed_input();
+    write_register(ADDRESS_IRQ_ENABLE, 32'h80);
+    write_register(ADDRESS_CONTROL, 32'h3);
+    do_clear(what);
+    preload_begin();
+    preload_table[fixed_counter(3)] = 16'hFFED;
+    preload_apply();
+    clear_full_events();
+    trig_from = core_edge + 2;
+    trig_until = 32'h7FFF_FFFF;
+    start_gap(0, what);
+    judge_gap_run(valid_start + 1000, 0, what);
+    end_gap();
+    check_full_events(32'h80, what);
+    if (!model_full || expected_saturated) fail($sformatf("%s: the model does not stop on full without saturation", what));
+    drain_and_compare(what);
+    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
+    write_register(ADDRESS_CONTROL, 32'h0);
+    clear_full_events();
+    stimulus_mode = MODE_RANDOM;
+  endtask
+
+  task automatic release31_resets();
+    logic [31:0] data;
+    logic [31:0] ui_before;
+    int reset_latency;
+    int reset_edge;
+    int accept;
+    int trig;
+    stimulus_mode = MODE_RANDOM;
+    valid_percent = 100;
+
+    note("release31: cfg reset latency to its mark, IGNORE_TRIG = 0");
+    read_register(ADDRESS_UI_COUNT, ui_before);
+    start_gap(20, "cfg reset latency");
+    reset_edge = valid_start + 20;
+    cfg_reset_at(reset_edge, "cfg reset latency");
+    wait_state(FROZEN, 200, "cfg reset latency");
+    read_register(ADDRESS_UI_COUNT, data);
+    reset_latency = valid_start + 3 + int'(data - ui_before) - reset_edge;
+    note($sformatf("release31: a cfg reset marks the record %0d core cycles after cfg_rst_n falls", reset_latency));
+    judge_gap_run(reset_edge + reset_latency, ui_before, "cfg reset latency");
+    end_gap();
+
+    note("release31: cfg reset during a run with IGNORE_TRIG = 1 and trig_stop pulses every 4 cycles");
+    write_register(ADDRESS_CONTROL, 32'h2);
+    read_register(ADDRESS_UI_COUNT, ui_before);
+    trig_from = core_edge + 2;
+    trig_until = 32'h7FFF_FFFF;
+    trig_step = 4;
+    start_gap(20, "cfg reset with IGNORE_TRIG");
+    reset_edge = valid_start + 20;
+    cfg_reset_at(reset_edge, "cfg reset with IGNORE_TRIG");
+    judge_gap_run(reset_edge + reset_latency, ui_before, "cfg reset with IGNORE_TRIG");
+    end_gap();
+    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after a cfg reset during a run");
+    expect_register(ADDRESS_STATUS, 32'h3F, 32'h0C, "frozen after a cfg reset during a run");
+    expect_register(ADDRESS_EVENTS, 32'h01, 32'h00, "no refusal after a cfg reset during a run");
+
+    note("release31: the START after the cfg reset takes IGNORE_TRIG = 0");
+    read_register(ADDRESS_UI_COUNT, ui_before);
+    start_gap(0, "START after the cfg reset");
+    trig = valid_start + 25;
+    trig_from = trig;
+    trig_until = trig + 1;
+    while (core_edge < trig + 2) core_wait(1);
+    judge_gap_run(trig, ui_before, "START after the cfg reset");
+    end_gap();
+    drain_and_compare("cfg resets with IGNORE_TRIG");
+
+    note("release31: a core reset keeps IGNORE_TRIG = 1, and the START after a CLEAR takes it");
+    write_register(ADDRESS_CONTROL, 32'h2);
+    pulse_core_reset(16);
+    access_after_reset("core reset before an ignoring run");
+    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h2, "CONTROL after a core reset");
+    do_clear("run after a core reset");
+    trig_from = core_edge + 2;
+    trig_until = 32'h7FFF_FFFF;
+    trig_step = 6;
+    start_gap(40, "run after a core reset");
+    accept = valid_start + 40;
+    command_at(STOP, accept, "run after a core reset");
+    judge_gap_run(accept + planned_stop_latency, 0, "run after a core reset");
+    end_gap();
+    drain_and_compare("run after a core reset");
+    write_register(ADDRESS_CONTROL, 32'h0);
+    clear_events();
+  endtask
+
+  // Make misaligned writes in a state where each register, command and event bit would show a change
+  task automatic release31_misaligned();
+    logic [1:0] response;
+    string what;
+    int frames_before;
+    what = "saturated stop on full";
+    note("release31: a stop on full through a saturated counter with IGNORE_TRIG = 1, for EVENTS[1] and EVENTS[7]");
+    use_fixed_input();
+    write_register(ADDRESS_IRQ_ENABLE, 32'h80);
+    write_register(ADDRESS_CONTROL, 32'h3);
+    do_clear(what);
+    preload_begin();
+    preload_table[fixed_counter(7)] = 16'hFFFF;
+    preload_apply();
+    clear_full_events();
+    trig_from = core_edge + 2;
+    trig_until = 32'h7FFF_FFFF;
+    trig_step = 4;
+    start_gap(0, what);
+    judge_gap_run(valid_start + 1000, 0, what);
+    end_gap();
+    check_full_events(32'h80, what);
+    if (!model_full || !expected_saturated) fail($sformatf("%s: the model does not saturate and stop on full", what));
+
+    // Set new settings, then CLEAR, run, cut a drain with rd_rst_n and drain for the other events
+    note("release31: settings off their defaults, CLEAR, a run, a drain cut by rd_rst_n and a drain");
+    write_register(ADDRESS_BINNING, 32'h0000_0A35);
+    write_register(ADDRESS_WINDOW, 32'h0000_0C03);
+    write_register(ADDRESS_CONTROL, 32'h0);
+    write_register(ADDRESS_IRQ_ENABLE, 32'h0D);
+    stimulus_mode = MODE_RANDOM;
+    valid_percent = 100;
+    do_clear("misaligned writes");
+    acquire(90, "misaligned writes");
+    check_ui_count("misaligned writes");
+    frames_before = frames_done;
+    frames_allowed++;
+    ready_mode = 1;
+    ready_percent = 50;
+    command_quick(DRAIN);
+    core_wait(300);
+    pulse_rd_reset(12);
+    access_after_reset("rd reset in a drain");
+    settle_stream();
+    if (frames_done != frames_before) fail("rd reset in a drain: frame completed");
+    wait_state(FROZEN, 200, "rd reset in a drain");
+    drain_and_compare("before the misaligned writes");
+    write_register(ADDRESS_CONTROL, 32'h2);
+    expect_register(ADDRESS_EVENTS, 32'hFF, 32'hFA, "EVENTS before the misaligned writes");
+    expect_register(ADDRESS_STATUS, 32'h7F, 32'h0C, "STATUS before the misaligned writes");
+    hold_registers();
+    misaligned_writes(-1);
+    drain_and_compare("after the misaligned writes");
+
+    // Repeat the EVENTS writes with the command-refused event set
+    note("release31: misaligned EVENTS writes with EVENTS[0] set as well");
+    command_quick(STOP);
+    core_wait(24);
+    expect_register(ADDRESS_EVENTS, 32'hFF, 32'hFB, "EVENTS after a refused STOP");
+    hold_registers();
+    misaligned_writes(3);
+
+    // Show that aligned writes of the same kind act in this state
+    note("release31: aligned writes act in the same state");
+    axi_write(ADDRESS_EVENTS, 32'hFFFF_FF11, 4'h1, response);
+    expect_register(ADDRESS_EVENTS, 32'hFF, 32'hEA, "EVENTS after an aligned write of 0x11");
+    command(STOP, 1, "aligned STOP in frozen");
+    axi_write(ADDRESS_CONTROL, 32'h1, 4'h1, response);
+    expect_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL after an aligned write");
+    write_register(ADDRESS_BINNING, 32'h0800);
+    write_register(ADDRESS_WINDOW, 32'h0F00);
+    write_register(ADDRESS_CONTROL, 32'h0);
+    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
+    clear_full_events();
+  endtask
+
+  task automatic test_release31();
+    release31_control();
+    release31_runs();
+    release31_full();
+    release31_resets();
+    release31_misaligned();
+  endtask
+
   // Random settings, traffic and backpressure
+  // A second seed given with +reseed runs three more rounds in the same run.
   task automatic test_random();
-    for (int round = 0; round < 3; round++) begin
-      logic [3:0] first;
-      logic [3:0] last;
-      first = 4'($urandom_range(0, TIME_BINS - 1));
-      last = 4'($urandom_range(first, TIME_BINS - 1));
-      note($sformatf("random: round %0d", round));
-      write_register(ADDRESS_BINNING, {16'd0, 8'($urandom_range(1, 40)), 8'($urandom_range(0, 200))});
-      write_register(ADDRESS_WINDOW, {20'd0, last, 4'd0, first});
-      do_clear("random");
-      for (int run = 0; run < 3; run++) begin
-        stimulus_mode = MODE_RANDOM;
-        sample_style = $urandom_range(0, 1);
-        sample_spread = $urandom_range(3, 60);
-        valid_percent = $urandom_range(70, 100);
-        acquire($urandom_range(40, 400), "random");
-        check_ui_count("random");
+    int reseed;
+    for (int pass = 0; pass < 2; pass++) begin
+      if (pass == 1) begin
+        if (!$value$plusargs("reseed=%d", reseed)) break;
+        note($sformatf("random: seed %0d", reseed));
+        void'($urandom(reseed));
+      end
+      for (int round = 0; round < 3; round++) begin
+        logic [3:0] first;
+        logic [3:0] last;
+        first = 4'($urandom_range(0, TIME_BINS - 1));
+        last = 4'($urandom_range(first, TIME_BINS - 1));
+        note($sformatf("random: round %0d", round));
+        write_register(ADDRESS_BINNING, {16'd0, 8'($urandom_range(1, 40)), 8'($urandom_range(0, 200))});
+        write_register(ADDRESS_WINDOW, {20'd0, last, 4'd0, first});
+        do_clear("random");
+        for (int run = 0; run < 3; run++) begin
+          stimulus_mode = MODE_RANDOM;
+          sample_style = $urandom_range(0, 1);
+          sample_spread = $urandom_range(3, 60);
+          valid_percent = $urandom_range(70, 100);
+          acquire($urandom_range(40, 400), "random");
+          check_ui_count("random");
+        end
+        ready_mode = 1;
+        ready_percent = $urandom_range(10, 100);
+        drain_and_compare("random");
+        ready_mode = 0;
       end
-      ready_mode = 1;
-      ready_percent = $urandom_range(10, 100);
-      drain_and_compare("random");
-      ready_mode = 0;
     end
   endtask
 
@@ -3375,6 +3888,12 @@ module goethite_eye_tb;
     test_done = 1;
   end
 
+  initial begin
+    wait (test_number == 10);
+    test_release31();
+    test_done = 1;
+  end
+
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     void'($value$plusargs("seed=%d", seed));
@@ -3397,6 +3916,7 @@ module goethite_eye_tb;
       "stream": test_number = 7;
       "random": test_number = 8;
       "reset_timing": test_number = 9;
+      "release31": test_number = 10;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         test_done = 1;
diff --git a/tb/reset_x_tb.sv b/tb/reset_x_tb.sv
index 68513b3..596bc8e 100644
--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -275,10 +275,15 @@ module reset_x_tb;
     repeat (40) @(posedge cfg_clk);
     axi_write(8'h10, 32'h0000_007F);
     axi_read(8'h00, data);
-    if (data !== 32'h4745_0002 + (TIME_BINS << 8)) begin
+    if (data !== 32'h4745_0003 + (TIME_BINS << 8)) begin
       errors++;
       $display("reset_x: ERROR ID reads 0x%08h", data);
     end
+    axi_read(8'h24, data);
+    if (data !== 32'h0000_0000) begin
+      errors++;
+      $display("reset_x: ERROR CONTROL reads 0x%08h after the resets", data);
+    end
     axi_read(8'h08, data);
     repeat (CHECK_CYCLES / 2) @(posedge core_clk);
     $display("reset_x: %0d core_clk cycles checked after the resets", CHECK_CYCLES / 2);
