// Commit stage guard

module commit_guard #(
  parameter int ADDR_BITS = 7
) (
  input logic                 clk,
  input logic                 commit_wen,
  input logic [ADDR_BITS-1:0] commit_addr,
  input logic                 drain_read,
  input logic [ADDR_BITS-1:0] read_addr
);

  int unsigned region_edges = 0;
  int unsigned seen_edges = 0;
  int unsigned held_writes = 0;
  int unsigned drain_collisions = 0;

  // Count the region clock's edges
  always @(posedge clk) begin
    region_edges <= region_edges + 1;
  end

  // Flag a drain read that meets a write of its word
  always @(posedge clk) begin
    if (drain_read && commit_wen && commit_addr == read_addr) begin
      drain_collisions <= drain_collisions + 1;
      $display("commit_guard: %m: drain read of word %0d meets its commit write at %0t", read_addr, $time);
    end
  end

  // Flag a commit write held by a stopped region clock
  // Checked half a core cycle after each core edge: a write that is pending while the region
  // missed that edge was held back, and lands only when the region reopens.
  always @(negedge goethite_eye_tb.core_clk) begin
    if (region_edges == seen_edges && commit_wen === 1'b1) begin
      held_writes <= held_writes + 1;
      if (held_writes < 4) begin
        $display("commit_guard: %m: commit write to word %0d held by a stopped clock at %0t", commit_addr, $time);
      end
    end
    seen_edges <= region_edges;
  end

  final begin
    if (held_writes != 0 || drain_collisions != 0) begin
      $display("commit_guard: %m: FAIL, %0d held writes, %0d drain collisions", held_writes, drain_collisions);
    end else begin
      $display("commit_guard: %m: clean over %0d region edges", region_edges);
    end
  end

endmodule

bind eye_bank commit_guard #(.ADDR_BITS(7)) u_commit_guard (
  .clk         (clk),
  .commit_wen  (commit_wen),
  .commit_addr (commit_addr),
  .drain_read  (drain_read),
  .read_addr   (ram_raddr)
);

bind mean_unit commit_guard #(.ADDR_BITS(6)) u_commit_guard (
  .clk         (clk),
  .commit_wen  (commit_wen),
  .commit_addr (commit_addr),
  .drain_read  (drain_read),
  .read_addr   (read_addr)
);
