// Mean waveform accumulator
module mean_unit #(
  parameter  int TIME_BINS = 16,
  localparam int MEAN_RAMS = (30 * TIME_BINS + 32 + 63) / 64
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [8*TIME_BINS-1:0] samples,
  input  logic [5:0]             pattern,
  input  logic                   count,
  input  logic                   mark,
  input  logic [TIME_BINS-1:0]   in_window,
  input  logic                   flush,
  input  logic                   clear_en,
  input  logic [5:0]             clear_addr,
  input  logic                   drain_en,
  input  logic [5:0]             drain_addr,
  output logic [64*MEAN_RAMS-1:0] drain_row,
  output logic                   mark_written,
  output logic                   row_full
);

  localparam int PAIRS = TIME_BINS / 2;
  localparam int ROW_BITS = 64 * MEAN_RAMS;
  localparam int COUNT_LOW = 4 * PAIRS;
  localparam logic [31:0] ROW_CAP = 32'd4194303;

  logic [8*TIME_BINS-1:0] samples_input;
  logic [5:0]             pattern_input;
  logic                   count_input;
  logic                   mark_input;
  logic [8*TIME_BINS-1:0] samples_read;
  logic [5:0]             read_addr;
  logic                   count_read;
  logic                   mark_read;
  logic                   drain_read;
  logic [8*TIME_BINS-1:0] samples_write;
  logic [5:0]             write_addr;
  logic                   write_count;
  logic                   write_clear;
  logic                   write_mark;
  logic [ROW_BITS-1:0]    ram_rdata;
  logic [5:0]             next_write_addr;
  logic                   hit_newer;
  logic                   hit_older;
  logic [ROW_BITS-1:0]    merged_row;
  logic [29:0]            old_sum [TIME_BINS];
  logic [29:0]            new_sum [TIME_BINS];
  logic [31:0]            old_count;
  logic [31:0]            new_count;
  logic                   full;
  logic                   accumulate;
  logic [ROW_BITS-1:0]    next_row;
  logic                   commit_wen;
  logic                   commit_accumulate;
  logic                   commit_mark;
  logic [5:0]             commit_addr;
  logic [ROW_BITS-1:0]    commit_row;
  logic [ROW_BITS-1:0]    older_row;

  // Register the record
  // Samples outside the window are zeroed here, so the sums add nothing for them.
  for (genvar bin = 0; bin < TIME_BINS; bin++) begin : g_window
    always_ff @(posedge clk) begin
      samples_input[8*bin +: 8] <= in_window[bin] ? samples[8*bin +: 8] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    pattern_input <= pattern;
    samples_read <= samples_input;
    samples_write <= samples_read;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_input <= 1'b0;
      mark_input <= 1'b0;
      count_read <= 1'b0;
      mark_read <= 1'b0;
      drain_read <= 1'b0;
    end else begin
      count_input <= count;
      mark_input <= mark;
      count_read <= count_input;
      mark_read <= mark_input;
      drain_read <= drain_en;
    end
  end

  // Load the read address
  always_ff @(posedge clk) begin
    if (drain_en) begin
      read_addr <= drain_addr;
    end else begin
      read_addr <= pattern_input;
    end
  end

  // Load the write stage
  assign next_write_addr = clear_en ? clear_addr : read_addr;

  always_ff @(posedge clk) begin
    write_addr <= next_write_addr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= 1'b0;
      write_clear <= 1'b0;
      write_mark <= 1'b0;
    end else begin
      write_count <= count_read;
      write_clear <= clear_en;
      write_mark <= mark_read;
    end
  end

  // Merge the rows in flight
  // The row read can miss both, because the older row was written at the read's own edge.
  assign merged_row = hit_newer ? commit_row : hit_older ? older_row : ram_rdata;

  // Unpack the row
  for (genvar bin = 0; bin < TIME_BINS; bin++) begin : g_unpack_sum
    assign old_sum[bin] = merged_row[64*(bin/2) + 30*(bin%2) +: 30];
  end

  for (genvar ram = 0; ram < PAIRS; ram++) begin : g_unpack_count
    assign old_count[4*ram +: 4] = merged_row[64*ram + 60 +: 4];
  end

  if (COUNT_LOW < 32) begin : g_unpack_count_high
    assign old_count[31:COUNT_LOW] = merged_row[64*PAIRS +: 32-COUNT_LOW];
  end

  // Add the record
  // Only the low byte of each sum gets an addend, the upper bits only take its carry.
  for (genvar bin = 0; bin < TIME_BINS; bin++) begin : g_add
    assign new_sum[bin] = old_sum[bin] + {22'd0, samples_write[8*bin +: 8]};
  end

  assign new_count = old_count + 32'd1;

  // Leave a full row unchanged
  assign full = old_count >= ROW_CAP;
  assign accumulate = write_count & ~full;

  // Pack the row
  for (genvar ram = 0; ram < PAIRS; ram++) begin : g_pack
    assign next_row[64*ram +: 64] = {new_count[4*ram +: 4], new_sum[2*ram+1], new_sum[2*ram]};
  end

  if (COUNT_LOW < 32) begin : g_pack_count_high
    assign next_row[64*PAIRS +: 64] = 64'(new_count[31:COUNT_LOW]);
  end

  // Register the write
  // A full row is loaded too but neither written nor forwarded, because accumulate is low. This
  // keeps the late row cap decision off the enables of the commit registers.
  always_ff @(posedge clk) begin
    if (write_count || write_clear) begin
      commit_row <= write_clear ? '0 : next_row;
      commit_addr <= write_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_wen <= 1'b0;
      commit_mark <= 1'b0;
    end else begin
      commit_wen <= accumulate | write_clear;
      commit_mark <= write_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      commit_accumulate <= 1'b0;
    end else begin
      commit_accumulate <= accumulate;
    end
  end

  // Keep the row written at the previous edge
  always_ff @(posedge clk) begin
    older_row <= commit_row;
  end

  for (genvar ram = 0; ram < MEAN_RAMS; ram++) begin : g_ram
    mean_ram u_ram (
      .clk   (clk),
      .raddr (read_addr),
      .ren   (count_read | drain_read),
      .rdata (ram_rdata[64*ram +: 64]),
      .waddr (commit_addr),
      .wen   (commit_wen),
      .wdata (commit_row[64*ram +: 64]),
      .wmask ({64{1'b1}})
    );
  end

  // Register the forward selects
  // The compares are made one edge early, so that the merge mux selects come from registers.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      hit_newer <= 1'b0;
      hit_older <= 1'b0;
    end else begin
      hit_newer <= accumulate & (next_write_addr == write_addr);
      hit_older <= commit_accumulate & (next_write_addr == commit_addr);
    end
  end

  // Report a full row
  always_ff @(posedge clk) begin
    if (rst) begin
      row_full <= 1'b0;
    end else begin
      row_full <= write_count & full;
    end
  end

  assign drain_row = ram_rdata;
  assign mark_written = commit_mark;

endmodule
