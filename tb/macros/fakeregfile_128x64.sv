// Register file model fakeregfile_128x64

// Clock edges of every copy, read by the testbench's idle checks, and a table that the testbench can load into
// every copy
package fakeregfile_128x64_clock;
  int unsigned edges = 0;
  logic [15:0] preload_counter [512];
  event        preload;
endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import fakeregfile_128x64_clock::edges;
  import fakeregfile_128x64_clock::preload_counter;
  import fakeregfile_128x64_clock::preload;

  logic [63:0] memory [128];

  // Start with random contents
  initial begin
    for (int word = 0; word < 128; word++) begin
      memory[word] = {$urandom, $urandom};
    end
    rdata_out = {$urandom, $urandom};
  end

  // Read port
  // Both clocks come from one region clock, so a write enabled at this rclk edge lands at the same edge.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= {$urandom, $urandom};
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // Count the clock edges
  always @(posedge rclk) begin
    edges = edges + 1;
  end

  // Load the testbench's table, four counters a word
  // The testbench fires this only while the design is idle or frozen, so no write port activity meets it.
  always @(preload) begin
    for (int word = 0; word < 128; word++) begin
      memory[word] = {preload_counter[4 * word + 3], preload_counter[4 * word + 2], preload_counter[4 * word + 1], preload_counter[4 * word]};
    end
  end

  // Write port under mask
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
