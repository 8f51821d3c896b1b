// Regional clock gates
module clock_regions (
  input  logic       clk,
  input  logic       core_rst,
  input  logic       stream_rst,
  input  logic       scan_en,
  input  logic [7:0] enable_request,
  output logic       front_west_clk,
  output logic       front_east_clk,
  output logic [3:0] bank_clk,
  output logic       mean_clk,
  output logic       readout_clk
);

  logic [7:0] enable;

  // Register the enables
  // A reset opens every region, so that the synchronous resets behind the gates see clock edges.
  always_ff @(posedge clk) begin
    enable <= enable_request | {8{core_rst | stream_rst}};
  end

  // Gate each region
  clock_gate u_gate_front_west (
    .clk         (clk),
    .enable      (enable[0]),
    .scan_enable (scan_en),
    .gated_clk   (front_west_clk)
  );

  clock_gate u_gate_front_east (
    .clk         (clk),
    .enable      (enable[1]),
    .scan_enable (scan_en),
    .gated_clk   (front_east_clk)
  );

  clock_gate u_gate_bank0 (
    .clk         (clk),
    .enable      (enable[2]),
    .scan_enable (scan_en),
    .gated_clk   (bank_clk[0])
  );

  clock_gate u_gate_bank1 (
    .clk         (clk),
    .enable      (enable[3]),
    .scan_enable (scan_en),
    .gated_clk   (bank_clk[1])
  );

  clock_gate u_gate_bank2 (
    .clk         (clk),
    .enable      (enable[4]),
    .scan_enable (scan_en),
    .gated_clk   (bank_clk[2])
  );

  clock_gate u_gate_bank3 (
    .clk         (clk),
    .enable      (enable[5]),
    .scan_enable (scan_en),
    .gated_clk   (bank_clk[3])
  );

  clock_gate u_gate_mean (
    .clk         (clk),
    .enable      (enable[6]),
    .scan_enable (scan_en),
    .gated_clk   (mean_clk)
  );

  clock_gate u_gate_readout (
    .clk         (clk),
    .enable      (enable[7]),
    .scan_enable (scan_en),
    .gated_clk   (readout_clk)
  );

endmodule
