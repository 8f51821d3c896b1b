// Stream FIFO across clocks
module stream_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 129,
  localparam int ADDRESS_WIDTH = $clog2(DEPTH),
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1
) (
  input  logic                     write_clk,
  input  logic                     write_rst,
  input  logic                     write_enable,
  input  logic [WIDTH-1:0]         write_data,
  output logic [POINTER_WIDTH-1:0] write_pointer,
  output logic [POINTER_WIDTH-1:0] read_pointer_seen,
  input  logic                     read_clk,
  input  logic                     read_rst,
  output logic                     read_valid,
  output logic [WIDTH-1:0]         read_data,
  input  logic                     read_pop
);

  logic [WIDTH-1:0]         storage [DEPTH];
  logic [POINTER_WIDTH-1:0] write_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray_seen;
  logic [POINTER_WIDTH-1:0] read_gray_binary;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_next;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] write_gray_seen;

  // Write the words
  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      storage[write_pointer[ADDRESS_WIDTH-1:0]] <= write_data;
    end
  end

  // Advance the write pointer
  assign write_next = write_pointer + POINTER_WIDTH'(1);

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Bring the read pointer over
  for (genvar i = 0; i < POINTER_WIDTH; i++) begin : g_read_sync
    bit_sync u_sync (
      .clk      (write_clk),
      .data_in  (read_gray[i]),
      .data_out (read_gray_seen[i])
    );
  end

  always_comb begin
    read_gray_binary[POINTER_WIDTH-1] = read_gray_seen[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      read_gray_binary[i] = read_gray_binary[i+1] ^ read_gray_seen[i];
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      read_pointer_seen <= '0;
    end else begin
      read_pointer_seen <= read_gray_binary;
    end
  end

  // Bring the write pointer over
  for (genvar i = 0; i < POINTER_WIDTH; i++) begin : g_write_sync
    bit_sync u_sync (
      .clk      (read_clk),
      .data_in  (write_gray[i]),
      .data_out (write_gray_seen[i])
    );
  end

  // Read a word once the write pointer covers it
  assign read_valid = read_gray != write_gray_seen;
  assign read_data = storage[read_pointer[ADDRESS_WIDTH-1:0]];
  assign read_next = read_pointer + POINTER_WIDTH'(1);

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_pop) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

endmodule
