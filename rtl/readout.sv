// Command control, acquisition control and drain
module readout
  import goethite_pkg::*;
#(
  parameter int TIME_BINS  = 16,
  parameter int MEAN_RAMS  = 8,
  parameter int FIFO_DEPTH = 16,
  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH) + 1
) (
  input  logic                       clk,
  input  logic                       readout_clk,
  input  logic [3:0]                 bank_clk,
  input  logic                       mean_clk,
  input  logic                       rst,
  input  logic                       cfg_rst,
  input  logic                       stream_rst,
  input  logic                       trig_stop,
  output logic                       open_record,
  output logic                       stop_record,
  input  logic                       front_count,
  input  logic                       front_mark,
  input  logic [3:0]                 command_toggle,
  input  logic [7:0]                 offset_setting,
  input  logic [7:0]                 gain_setting,
  input  logic [3:0]                 window_first,
  input  logic [3:0]                 window_last,
  input  logic                       stop_on_full,
  output logic [STATUS_WIDTH-1:0]    status,
  output logic [EVENT_COUNT-1:0]     events,
  output logic [31:0]                stop_index,
  output logic [31:0]                ui_count,
  output logic [8*TIME_BINS-1:0]     bank_offset,
  output logic [8*TIME_BINS-1:0]     bank_gain,
  output logic [TIME_BINS-1:0]       bank_in_window,
  output logic [TIME_BINS-1:0]       mean_in_window,
  output logic                       flush,
  output logic                       clear_enable,
  output logic [6:0]                 clear_address,
  output logic [TIME_BINS-1:0]       bank_drain_enable,
  output logic                       mean_drain_enable,
  output logic [6:0]                 drain_address,
  input  logic [64*TIME_BINS-1:0]    bank_drain_data,
  input  logic [64*MEAN_RAMS-1:0]    mean_drain_row,
  input  logic [TIME_BINS-1:0]       bank_mark_written,
  input  logic                       mean_mark_written,
  input  logic [TIME_BINS-1:0]       bank_saturated,
  input  logic [TIME_BINS-1:0]       bank_full,
  input  logic                       mean_row_full,
  output logic [REGION_COUNT-1:0]    enable_request,
  output logic                       fifo_write_enable,
  output logic [128:0]               fifo_write_data,
  input  logic [POINTER_WIDTH-1:0]   fifo_write_pointer,
  input  logic [POINTER_WIDTH-1:0]   fifo_read_pointer
);

  localparam int REGIONS          = 4;
  localparam int BANKS_PER_REGION = TIME_BINS / REGIONS;
  localparam int SELECT_WIDTH     = $clog2(BANKS_PER_REGION);
  localparam int BANK_WIDTH       = $clog2(TIME_BINS);
  localparam int PAIRS            = (MEAN_RAMS + 1) / 2;
  localparam int PAIR_WIDTH       = (PAIRS > 1) ? $clog2(PAIRS) : 1;
  localparam int CLEAR_WORDS      = 128;
  // The last zero write lands four edges after the sequencer's last address, and clearing runs one edge longer.
  localparam logic [7:0] CLEAR_LAST = 8'(CLEAR_WORDS + 3);

  state_t state;
  state_t state_next;
  state_t return_state;

  logic [3:0] toggle_copy;
  logic [3:0] incoming;
  logic       incoming_taken;
  logic       held_valid;
  logic [3:0] held_command;
  logic       transient;
  logic       run_held;
  logic       stall_stop;
  logic [3:0] command;

  logic clear_accept;
  logic start_accept;
  logic drain_accept;
  logic stop_host;
  logic hold_command;
  logic cancel_held;
  logic refuse;
  logic stop_now;
  logic stop_done;
  logic clear_done;
  logic drain_done;
  logic drain_abort;
  logic stream_busy;
  logic frame_open;

  logic                trig_q;
  logic                stop_on_full_run;
  logic                full_q;
  logic                open_q;
  logic                phase;
  logic [31:0]         record_index;
  logic                count_q;
  logic                count_held;
  logic [1:0]          count_pair;
  logic [32:0]         ui_sum;
  logic                cleared;
  logic [7:0]          offset_snapshot;
  logic [7:0]          gain_snapshot;
  logic [3:0]          first_snapshot;
  logic [3:0]          last_snapshot;
  logic [TIME_BINS-1:0] window_mask;
  logic [REGIONS-1:0]  region_in_window;
  logic                settings_differ;

  logic                front_active;
  logic [REGIONS-1:0]  bank_active;
  logic                mean_active;
  logic                front_active_next;
  logic [REGIONS-1:0]  bank_active_next;
  logic                mean_active_next;
  logic                front_marked;
  logic [REGIONS-1:0]  bank_marked;
  logic                mean_marked;
  logic [TIME_BINS-1:0] saturated_q;
  logic                row_full_q;
  logic [EVENT_COUNT-1:0] event_now;
  logic [EVENT_COUNT-1:0] event_pending;

  logic [7:0]          clear_counter;

  logic                     mean_phase;
  logic [BANK_WIDTH-1:0]    drain_bank;
  logic [1:0]               drain_region;
  logic [SELECT_WIDTH-1:0]  drain_select;
  logic [6:0]               drain_word;
  logic [5:0]               drain_row;
  logic [PAIR_WIDTH-1:0]    drain_pair;
  logic                     issue_done;
  logic                     needs_room;
  logic                     room;
  logic [POINTER_WIDTH-1:0] claim_pointer;
  logic [POINTER_WIDTH-1:0] claimed;
  logic                     issue;
  logic                     issue_last;
  logic                     closing_issue;
  logic                     closing_issued;
  logic                     closing_q;

  // Read tags: valid, mean, region, select, half, pair, last
  typedef struct packed {
    logic                    valid;
    logic                    mean;
    logic [1:0]              region;
    logic [SELECT_WIDTH-1:0] select;
    logic                    half;
    logic [PAIR_WIDTH-1:0]   pair;
    logic                    last;
  } tag_t;

  tag_t tag [4];

  logic [63:0]  region_word [REGIONS];
  logic [127:0] mean_pair;
  logic [128*PAIRS-1:0] mean_row_padded;
  logic [63:0]  low_word;
  logic [63:0]  packer_word;

  // Command receiver

  // Follow the toggles, and act on a change only out of reset
  always_ff @(posedge clk) begin
    toggle_copy <= command_toggle;
    if (rst || cfg_rst) begin
      incoming <= '0;
    end else if (command_toggle != toggle_copy) begin
      incoming <= command_toggle ^ toggle_copy;
    end else if (incoming_taken) begin
      incoming <= '0;
    end
  end

  // Pick the held command first, once its transient state has ended
  // A host STOP waits one cycle in the first acquiring cycle, so that it marks a captured record.
  assign transient = (state == STATE_CLEARING) || (state == STATE_STOPPING);
  assign run_held = held_valid & ~transient & ~cfg_rst;
  assign stall_stop = incoming[COMMAND_STOP] & (state == STATE_ACQUIRING) & ~open_q;
  assign incoming_taken = (incoming != 4'd0) & ~run_held & ~stall_stop & ~cfg_rst;
  assign command = run_held ? held_command : (incoming_taken ? incoming : 4'd0);

  assign stream_busy = frame_open | stream_rst;

  // Judge the command in the present state
  always_comb begin
    clear_accept = 1'b0;
    start_accept = 1'b0;
    drain_accept = 1'b0;
    stop_host = 1'b0;
    hold_command = 1'b0;
    cancel_held = 1'b0;
    refuse = 1'b0;
    unique case (1'b1)
      command[COMMAND_CLEAR]: begin
        if (state == STATE_IDLE || state == STATE_FROZEN) begin
          clear_accept = 1'b1;
        end else if (transient) begin
          hold_command = 1'b1;
        end else begin
          refuse = 1'b1;
        end
      end
      command[COMMAND_START]: begin
        if (state == STATE_IDLE) begin
          start_accept = cleared & ~settings_differ;
          refuse = ~(cleared & ~settings_differ);
        end else if (state == STATE_FROZEN) begin
          start_accept = ~settings_differ;
          refuse = settings_differ;
        end else if (transient) begin
          hold_command = 1'b1;
        end else begin
          refuse = 1'b1;
        end
      end
      command[COMMAND_STOP]: begin
        if (state == STATE_ACQUIRING) begin
          stop_host = 1'b1;
        end else if (state == STATE_CLEARING && held_valid && held_command[COMMAND_START]) begin
          cancel_held = 1'b1;
        end else if (state != STATE_STOPPING) begin
          refuse = 1'b1;
        end
      end
      command[COMMAND_DRAIN]: begin
        if (state == STATE_IDLE || state == STATE_FROZEN) begin
          drain_accept = ~stream_busy;
          refuse = stream_busy;
        end else if (transient) begin
          hold_command = 1'b1;
        end else begin
          refuse = 1'b1;
        end
      end
      default: begin
      end
    endcase
    if (hold_command && held_valid) begin
      hold_command = 1'b0;
      refuse = 1'b1;
    end
  end

  // Keep one held command
  // A configuration reset empties the slot, so that no command outlives the host's view of it.
  always_ff @(posedge clk) begin
    if (rst || cfg_rst) begin
      held_valid <= 1'b0;
      held_command <= '0;
    end else if (run_held || cancel_held) begin
      held_valid <= 1'b0;
    end else if (hold_command) begin
      held_valid <= 1'b1;
      held_command <= command;
    end
  end

  // Command state

  assign clear_done = (state == STATE_CLEARING) && (clear_counter == CLEAR_LAST);
  assign stop_done = (state == STATE_STOPPING) && !front_active && (bank_active == '0) && !mean_active;
  assign drain_done = (state == STATE_DRAINING) && fifo_write_enable && fifo_write_data[128] && !stream_rst;
  assign drain_abort = (state == STATE_DRAINING) && stream_rst;

  always_comb begin
    state_next = state;
    unique case (state)
      STATE_IDLE, STATE_FROZEN: begin
        if (clear_accept) begin
          state_next = STATE_CLEARING;
        end else if (start_accept) begin
          state_next = STATE_ACQUIRING;
        end else if (drain_accept) begin
          state_next = STATE_DRAINING;
        end
      end
      STATE_CLEARING: begin
        if (clear_done) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_ACQUIRING: begin
        if (stop_now) begin
          state_next = STATE_STOPPING;
        end
      end
      STATE_STOPPING: begin
        if (stop_done) begin
          state_next = STATE_FROZEN;
        end
      end
      STATE_DRAINING: begin
        if (drain_done || drain_abort) begin
          state_next = return_state;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      return_state <= STATE_IDLE;
    end else begin
      state <= state_next;
      if (drain_accept) begin
        return_state <= state;
      end
    end
  end

  // Acquisition and stop

  // Register the stop input and the open flag with the record
  // A record is open when it is captured while acquiring and before the stop mark. A configuration reset
  // stops the acquisition like a host STOP.
  assign stop_now = open_q & (trig_q | stop_host | cfg_rst | full_q);
  assign open_record = open_q;
  assign stop_record = stop_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      trig_q <= 1'b0;
      open_q <= 1'b0;
    end else begin
      trig_q <= trig_stop;
      open_q <= (state == STATE_ACQUIRING) & ~stop_now;
    end
  end

  // Take the stop-on-full setting at START
  always_ff @(posedge clk) begin
    if (rst) begin
      stop_on_full_run <= 1'b0;
    end else if (start_accept) begin
      stop_on_full_run <= stop_on_full;
    end
  end

  // Register the banks' full flags beside the stop logic
  // The OR crosses the die from the bank regions, so it is registered once more and the stop lands
  // on the record captured at the crossing record's edge 8.
  always_ff @(posedge clk) begin
    if (rst) begin
      full_q <= 1'b0;
    end else begin
      full_q <= stop_on_full_run & (|bank_full);
    end
  end

  // Index the open records and latch the stop
  always_ff @(posedge clk) begin
    if (rst) begin
      record_index <= '0;
      stop_index <= '0;
    end else begin
      if (open_q) begin
        record_index <= record_index + 32'd1;
      end else begin
        record_index <= '0;
      end
      if (clear_accept) begin
        stop_index <= '0;
      end else if (stop_now) begin
        stop_index <= record_index;
      end
    end
  end

  // Count the counted records in pairs
  // UI_COUNT changes only every second cycle, because the configuration clock samples it at half rate.
  assign count_pair = {1'b0, count_q} + {1'b0, count_held};
  assign ui_sum = {1'b0, ui_count} + {31'd0, count_pair};

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
      count_q <= 1'b0;
      count_held <= 1'b0;
      ui_count <= '0;
    end else begin
      phase <= ~phase;
      count_q <= front_count;
      if (clear_accept) begin
        count_held <= 1'b0;
        ui_count <= '0;
      end else if (phase) begin
        count_held <= 1'b0;
        ui_count <= ui_sum[32] ? 32'hFFFF_FFFF : ui_sum[31:0];
      end else begin
        count_held <= count_q;
      end
    end
  end

  // Track the regions until the stop mark has passed them
  always_ff @(posedge clk) begin
    if (rst) begin
      front_marked <= 1'b0;
      bank_marked <= '0;
      mean_marked <= 1'b0;
    end else begin
      front_marked <= front_mark;
      for (int r = 0; r < REGIONS; r++) begin
        bank_marked[r] <= &bank_mark_written[r*BANKS_PER_REGION +: BANKS_PER_REGION];
      end
      mean_marked <= mean_mark_written;
    end
  end

  assign front_active_next = start_accept | (front_active & ~front_marked);
  assign bank_active_next = ({REGIONS{start_accept}} & region_in_window) | (bank_active & ~bank_marked);
  assign mean_active_next = start_accept | (mean_active & ~mean_marked);

  always_ff @(posedge clk) begin
    if (rst) begin
      front_active <= 1'b0;
      bank_active <= '0;
      mean_active <= 1'b0;
    end else begin
      front_active <= front_active_next;
      bank_active <= bank_active_next;
      mean_active <= mean_active_next;
    end
  end

  // Request the region clocks
  always_comb begin
    enable_request[REGION_FRONT_WEST] = front_active_next;
    enable_request[REGION_FRONT_EAST] = front_active_next;
    for (int r = 0; r < REGIONS; r++) begin
      enable_request[REGION_BANK + r] = bank_active_next[r] | (state_next == STATE_CLEARING) |
                                        (state_next == STATE_DRAINING);
    end
    enable_request[REGION_MEAN] = mean_active_next | (state_next == STATE_CLEARING) |
                                  (state_next == STATE_DRAINING);
    enable_request[REGION_READOUT] = (state_next == STATE_DRAINING) | frame_open;
  end

  // Flush the forward registers outside acquisition
  // The flag lags the state by one edge, so the first clocked edge of a reopened region still sees it.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush <= 1'b1;
    end else begin
      flush <= (state != STATE_ACQUIRING) && (state != STATE_STOPPING);
    end
  end

  // Settings

  // Take the settings at CLEAR
  always_ff @(posedge clk) begin
    if (rst) begin
      offset_snapshot <= 8'h00;
      gain_snapshot <= 8'h08;
      first_snapshot <= 4'h0;
      last_snapshot <= 4'(TIME_BINS - 1);
      settings_differ <= 1'b0;
    end else begin
      if (clear_accept) begin
        offset_snapshot <= offset_setting;
        gain_snapshot <= gain_setting;
        first_snapshot <= window_first;
        last_snapshot <= window_last;
      end
      settings_differ <= (offset_setting != offset_snapshot) || (gain_setting != gain_snapshot) ||
                         (window_first != first_snapshot) || (window_last != last_snapshot);
    end
  end

  // Decode the window
  always_ff @(posedge clk) begin
    for (int t = 0; t < TIME_BINS; t++) begin
      window_mask[t] <= (4'(t) >= first_snapshot) && (4'(t) <= last_snapshot);
    end
    for (int r = 0; r < REGIONS; r++) begin
      region_in_window[r] <= |window_mask[r*BANKS_PER_REGION +: BANKS_PER_REGION];
    end
  end

  // Copy the settings into each bank region
  // The copies sit beside their banks and change only while the region is clocked for a CLEAR.
  for (genvar r = 0; r < REGIONS; r++) begin : g_region_settings
    logic [7:0]                  offset_copy;
    logic [7:0]                  gain_copy;
    logic [BANKS_PER_REGION-1:0] window_copy;

    always_ff @(posedge bank_clk[r]) begin
      offset_copy <= offset_snapshot;
      gain_copy <= gain_snapshot;
      window_copy <= window_mask[r*BANKS_PER_REGION +: BANKS_PER_REGION];
    end

    for (genvar i = 0; i < BANKS_PER_REGION; i++) begin : g_bank
      assign bank_offset[8*(r*BANKS_PER_REGION + i) +: 8] = offset_copy;
      assign bank_gain[8*(r*BANKS_PER_REGION + i) +: 8] = gain_copy;
    end
    assign bank_in_window[r*BANKS_PER_REGION +: BANKS_PER_REGION] = window_copy;
  end

  always_ff @(posedge mean_clk) begin
    mean_in_window <= window_mask;
  end

  // Clear sequencer

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_counter <= '0;
      clear_enable <= 1'b0;
      clear_address <= '0;
      cleared <= 1'b0;
    end else begin
      if (clear_accept) begin
        clear_counter <= '0;
      end else if (state == STATE_CLEARING) begin
        clear_counter <= clear_counter + 8'd1;
      end
      clear_enable <= (state == STATE_CLEARING) && (clear_counter < 8'(CLEAR_WORDS));
      clear_address <= clear_counter[6:0];
      if (clear_done) begin
        cleared <= 1'b1;
      end
    end
  end

  // Drain sequencer

  // Claim FIFO room before each read
  // A bank beat takes two reads, and its room is claimed at the first. The read pointer seen here lags, so
  // the room is never overstated.
  assign claimed = claim_pointer - fifo_read_pointer;
  assign room = claimed < POINTER_WIDTH'(FIFO_DEPTH);
  assign needs_room = mean_phase | ~drain_word[0];
  assign issue = (state == STATE_DRAINING) & ~issue_done & ~stream_rst & (room | ~needs_room);
  assign issue_last = mean_phase & (drain_row == 6'd63) & (drain_pair == PAIR_WIDTH'(PAIRS - 1));

  always_ff @(posedge clk) begin
    if (rst || drain_accept) begin
      mean_phase <= 1'b0;
      drain_bank <= '0;
      drain_region <= '0;
      drain_select <= '0;
      drain_word <= '0;
      drain_row <= '0;
      drain_pair <= '0;
      issue_done <= 1'b0;
    end else if (issue) begin
      if (!mean_phase) begin
        drain_word <= drain_word + 7'd1;
        if (drain_word == 7'd127) begin
          drain_bank <= drain_bank + BANK_WIDTH'(1);
          if (drain_select == SELECT_WIDTH'(BANKS_PER_REGION - 1)) begin
            drain_select <= '0;
            drain_region <= drain_region + 2'd1;
          end else begin
            drain_select <= drain_select + SELECT_WIDTH'(1);
          end
          if (drain_bank == BANK_WIDTH'(TIME_BINS - 1)) begin
            mean_phase <= 1'b1;
          end
        end
      end else begin
        if (drain_pair == PAIR_WIDTH'(PAIRS - 1)) begin
          drain_pair <= '0;
          drain_row <= drain_row + 6'd1;
        end else begin
          drain_pair <= drain_pair + PAIR_WIDTH'(1);
        end
        if (issue_last) begin
          issue_done <= 1'b1;
        end
      end
    end
  end

  // Close a frame left open by a core reset
  assign closing_issue = frame_open & (state != STATE_DRAINING) & ~closing_issued & ~stream_rst & room;

  always_ff @(posedge clk) begin
    if (rst || stream_rst) begin
      closing_issued <= 1'b0;
      closing_q <= 1'b0;
    end else begin
      closing_q <= closing_issue;
      if (closing_issue) begin
        closing_issued <= 1'b1;
      end else if (!frame_open) begin
        closing_issued <= 1'b0;
      end
    end
  end

  // Move the claim pointer
  // A core reset drops the reads in flight, so the claim restarts from the write pointer.
  always_ff @(posedge clk) begin
    if (stream_rst) begin
      claim_pointer <= '0;
    end else if (rst) begin
      claim_pointer <= fifo_write_pointer;
    end else if ((issue && needs_room) || closing_issue) begin
      claim_pointer <= claim_pointer + POINTER_WIDTH'(1);
    end
  end

  // Issue the reads
  always_ff @(posedge clk) begin
    if (rst || stream_rst) begin
      bank_drain_enable <= '0;
      mean_drain_enable <= 1'b0;
      tag[0] <= '0;
    end else begin
      for (int b = 0; b < TIME_BINS; b++) begin
        bank_drain_enable[b] <= issue & ~mean_phase & (drain_bank == BANK_WIDTH'(b));
      end
      mean_drain_enable <= issue & mean_phase;
      tag[0].valid <= issue;
      tag[0].mean <= mean_phase;
      tag[0].region <= drain_region;
      tag[0].select <= drain_select;
      tag[0].half <= drain_word[0];
      tag[0].pair <= drain_pair;
      tag[0].last <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    drain_address <= mean_phase ? {1'b0, drain_row} : drain_word;
  end

  // Follow each read to its data
  always_ff @(posedge clk) begin
    if (rst || stream_rst) begin
      tag[1] <= '0;
      tag[2] <= '0;
      tag[3] <= '0;
    end else begin
      tag[1] <= tag[0];
      tag[2] <= tag[1];
      tag[3] <= tag[2];
    end
  end

  // Select the drained word in each bank region
  for (genvar r = 0; r < REGIONS; r++) begin : g_region_drain
    logic [63:0] word;

    always_ff @(posedge bank_clk[r]) begin
      word <= bank_drain_data[64*(r*BANKS_PER_REGION + int'(tag[2].select)) +: 64];
    end

    assign region_word[r] = word;
  end

  // Select the drained pair in the mean region
  // A missing last macro reads as zero.
  assign mean_row_padded = (128*PAIRS)'(mean_drain_row);

  always_ff @(posedge mean_clk) begin
    mean_pair <= mean_row_padded[128*int'(tag[2].pair) +: 128];
  end

  // Beat packer

  assign packer_word = region_word[tag[3].region];

  always_ff @(posedge readout_clk) begin
    if (rst || stream_rst) begin
      fifo_write_enable <= 1'b0;
    end else begin
      fifo_write_enable <= (tag[3].valid & (tag[3].mean | tag[3].half)) | closing_q;
    end
    if (tag[3].valid && !tag[3].mean && !tag[3].half) begin
      low_word <= packer_word;
    end
    if (closing_q) begin
      fifo_write_data <= {1'b1, 128'd0};
    end else if (tag[3].mean) begin
      fifo_write_data <= {tag[3].last, mean_pair};
    end else begin
      fifo_write_data <= {tag[3].last, packer_word, low_word};
    end
  end

  // Track the open frame
  // Only the stream reset clears the flag, so that a frame cut by a core reset still gets its closing beat.
  always_ff @(posedge readout_clk) begin
    if (stream_rst) begin
      frame_open <= 1'b0;
    end else if (fifo_write_enable) begin
      frame_open <= ~fifo_write_data[128];
    end
  end

  // Status and events

  always_ff @(posedge clk) begin
    if (rst) begin
      saturated_q <= '0;
      row_full_q <= 1'b0;
    end else begin
      saturated_q <= bank_saturated;
      row_full_q <= mean_row_full;
    end
  end

  always_comb begin
    event_now = '0;
    event_now[EVENT_REFUSED] = refuse;
    event_now[EVENT_SATURATED] = |saturated_q;
    event_now[EVENT_ROW_FULL] = row_full_q;
    event_now[EVENT_ABORTED] = closing_issue | drain_abort;
    event_now[EVENT_STOP_DONE] = stop_done;
    event_now[EVENT_DRAIN_DONE] = drain_done;
    event_now[EVENT_CLEAR_DONE] = clear_done;
    event_now[EVENT_FULL_STOP] = open_q & full_q;
  end

  // Present status and events for two cycles
  // The configuration clock samples every second core edge, so each pulse is widened to a pair of cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_pending <= '0;
      events <= '0;
      status <= '0;
    end else if (phase) begin
      event_pending <= '0;
      events <= event_pending | event_now;
      status[2:0] <= state;
      status[STATUS_CLEARED] <= cleared;
      status[STATUS_DIFFER] <= settings_differ;
      status[STATUS_HELD] <= held_valid;
      status[STATUS_STREAM_BUSY] <= frame_open;
    end else begin
      event_pending <= event_pending | event_now;
    end
  end

endmodule
