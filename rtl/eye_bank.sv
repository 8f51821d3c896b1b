// Eye diagram bank
module eye_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  sample,
  input  logic [2:0]  plane,
  input  logic        count,
  input  logic        mark,
  input  logic        in_window,
  input  logic [7:0]  offset,
  input  logic [7:0]  gain,
  input  logic        flush,
  input  logic        clear_en,
  input  logic [6:0]  clear_addr,
  input  logic        drain_en,
  input  logic [6:0]  drain_addr,
  output logic [63:0] drain_data,
  output logic        mark_written,
  output logic        saturated,
  output logic        full
);

  logic [5:0]  bin;
  logic [2:0]  plane_product;
  logic        count_product;
  logic        mark_product;
  logic [2:0]  plane_read;
  logic        count_read;
  logic        mark_read;
  logic        drain_read;
  logic [6:0]  drain_read_addr;
  logic [6:0]  read_addr;
  logic [6:0]  ram_raddr;
  logic        ram_ren;
  logic [63:0] ram_rdata;
  logic [6:0]  write_addr;
  logic [3:0]  write_field;
  logic        write_count;
  logic        write_clear;
  logic        write_mark;
  logic        hit_newer;
  logic        hit_older;
  logic [63:0] merged_word;
  logic [15:0] old_counter;
  logic        counter_full;
  logic [15:0] new_counter;
  logic [63:0] next_word;
  logic        commit_wen;
  logic        commit_count;
  logic        commit_mark;
  logic [6:0]  commit_addr;
  logic [3:0]  commit_field;
  logic [15:0] commit_counter;
  logic [63:0] commit_word;
  logic [63:0] older_word;
  logic [63:0] ram_wmask;

  // Bin the sample
  sample_binner u_binner (
    .clk    (clk),
    .sample (sample),
    .offset (offset),
    .gain   (gain),
    .bin    (bin)
  );

  // Follow the binner with the record
  always_ff @(posedge clk) begin
    plane_product <= plane;
    plane_read <= plane_product;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_product <= 1'b0;
      mark_product <= 1'b0;
      count_read <= 1'b0;
      mark_read <= 1'b0;
    end else begin
      count_product <= count & in_window;
      mark_product <= mark;
      count_read <= count_product;
      mark_read <= mark_product;
    end
  end

  // Take a drain read
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_read <= 1'b0;
    end else begin
      drain_read <= drain_en;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_en) begin
      drain_read_addr <= drain_addr;
    end
  end

  // Read only for a counted record or a drain
  assign read_addr = {plane_read, bin[5:2]};
  assign ram_raddr = drain_read ? drain_read_addr : read_addr;
  assign ram_ren = count_read | drain_read;

  // Load the write stage
  always_ff @(posedge clk) begin
    if (clear_en) begin
      write_addr <= clear_addr;
      write_field <= 4'b1111;
    end else begin
      write_addr <= read_addr;
      write_field <= 4'b0001 << bin[1:0];
    end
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

  // Compare the addresses one edge early
  // The word read can miss the two writes in flight, because the memory takes the commit
  // stage's word at the read's own edge and the write stage's one edge later. Registering
  // both compares keeps them off the merge loop.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      hit_newer <= 1'b0;
      hit_older <= 1'b0;
    end else begin
      hit_newer <= write_count & (write_addr == read_addr);
      hit_older <= commit_count & (commit_addr == read_addr);
    end
  end

  // Merge the words in flight
  assign merged_word = hit_newer ? commit_word : hit_older ? older_word : ram_rdata;

  // Select and increment the counter
  always_comb begin
    old_counter = 16'd0;
    for (int field = 0; field < 4; field++) begin
      old_counter = old_counter | (merged_word[16*field +: 16] & {16{write_field[field]}});
    end
  end

  assign counter_full = &old_counter;
  assign new_counter = counter_full ? old_counter : old_counter + 16'd1;

  for (genvar field = 0; field < 4; field++) begin : g_field
    assign next_word[16*field +: 16] = write_field[field] ? new_counter : merged_word[16*field +: 16];
  end

  // Register the write
  // The macro takes four copies of the new counter under the field's mask, so its 64 data pins
  // hang on 16 flip-flops, and each of those carries the macro's hold delay cells once. The
  // whole merged word is kept beside it for forwarding.
  always_ff @(posedge clk) begin
    if (write_count || write_clear) begin
      commit_word <= write_clear ? 64'd0 : next_word;
      commit_counter <= write_clear ? 16'd0 : new_counter;
      commit_addr <= write_addr;
      commit_field <= write_field;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_wen <= 1'b0;
      commit_mark <= 1'b0;
    end else begin
      commit_wen <= write_count | write_clear;
      commit_mark <= write_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      commit_count <= 1'b0;
    end else begin
      commit_count <= write_count;
    end
  end

  // Keep the word written at the previous edge
  always_ff @(posedge clk) begin
    older_word <= commit_word;
  end

  // Write the field only
  for (genvar field = 0; field < 4; field++) begin : g_mask
    assign ram_wmask[16*field +: 16] = {16{commit_field[field]}};
  end

  // Report saturation
  always_ff @(posedge clk) begin
    if (rst) begin
      saturated <= 1'b0;
    end else begin
      saturated <= write_count & counter_full;
    end
  end

  // Flag a counted write of 0xFFF0 or more
  // The compare reads the commit registers, which hold the counter as written, so it stays off the
  // merge loop.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      full <= 1'b0;
    end else begin
      full <= commit_count & (&commit_counter[15:4]);
    end
  end

  eye_bank_ram u_ram (
    .clk   (clk),
    .raddr (ram_raddr),
    .ren   (ram_ren),
    .rdata (ram_rdata),
    .waddr (commit_addr),
    .wen   (commit_wen),
    .wdata ({4{commit_counter}}),
    .wmask (ram_wmask)
  );

  assign drain_data = ram_rdata;
  assign mark_written = commit_mark;

endmodule
