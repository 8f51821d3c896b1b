// Amplitude binner
module sample_binner (
  input  logic       clk,
  input  logic [7:0] sample,
  input  logic [7:0] offset,
  input  logic [7:0] gain,
  output logic [5:0] bin
);

  logic signed [8:0]  difference;
  logic        [16:0] partial [8];
  logic        [16:0] level1 [6];
  logic        [16:0] level2 [4];
  logic        [16:0] level3 [3];
  logic        [16:0] product_rows [3];
  logic        [16:0] level4 [2];
  logic        [11:0] scaled;
  logic               negative;
  logic               above;

  function automatic logic [33:0] compress(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c);
    logic [15:0] majority;
    majority = (a[15:0] & b[15:0]) | (a[15:0] & c[15:0]) | (b[15:0] & c[15:0]);
    return {majority, 1'b0, a ^ b ^ c};
  endfunction

  // Subtract the offset
  assign difference = $signed({1'b0, sample}) - $signed({1'b0, offset});

  // Form the partial products
  // Each row carries the inverted sign bit instead of a sign extension, and the constants that this needs
  // (2^8 and 2^16) are folded into rows 0 and 7.
  for (genvar row = 0; row < 8; row++) begin : g_partial
    logic [7:0] magnitude;
    logic       sign;

    assign magnitude = gain[row] ? difference[7:0] : 8'd0;
    assign sign = gain[row] & difference[8];

    if (row == 0) begin : g_first
      assign partial[row] = {7'd0, ~sign, sign, magnitude};
    end else if (row == 7) begin : g_last
      assign partial[row] = {1'b1, ~sign, magnitude, 7'd0};
    end else begin : g_middle
      assign partial[row] = 17'({~sign, magnitude}) << row;
    end
  end

  // Reduce eight rows to three
  // The product is registered as three rows, so that the last compression and the carry chain run in stage 2.
  assign {level1[1], level1[0]} = compress(partial[0], partial[1], partial[2]);
  assign {level1[3], level1[2]} = compress(partial[3], partial[4], partial[5]);
  assign level1[4] = partial[6];
  assign level1[5] = partial[7];
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];

  always_ff @(posedge clk) begin
    product_rows[0] <= level3[0];
    product_rows[1] <= level3[1];
    product_rows[2] <= level3[2];
  end

  // Resolve the product
  assign {level4[1], level4[0]} = compress(product_rows[0], product_rows[1], product_rows[2]);
  assign scaled = 12'((level4[0] + level4[1]) >> 5);

  // Clamp to 0..63
  assign negative = scaled[11];
  assign above = |scaled[10:6];

  always_ff @(posedge clk) begin
    if (negative) begin
      bin <= 6'd0;
    end else if (above) begin
      bin <= 6'd63;
    end else begin
      bin <= scaled[5:0];
    end
  end

endmodule
