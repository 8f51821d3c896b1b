// Record input and alignment
module record_input #(
  parameter int TIME_BINS    = 16,
  parameter bit BIT_PIPELINE = 1'b1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [4*TIME_BINS-1:0]   rec_sample_half,
  input  logic                     rec_bit,
  input  logic                     rec_valid,
  input  logic                     open_record,
  input  logic                     stop_record,
  output logic [4*TIME_BINS-1:0]   aligned_half,
  output logic [5:0]               pattern,
  output logic [2:0]               plane,
  output logic                     count,
  output logic                     mark
);

  logic [4*TIME_BINS-1:0] lane_sample [3];

  // Capture and delay the samples
  // The half arrives bit-major (bit b of bin t at b*TIME_BINS + t) and is stored lane-major.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TIME_BINS; t++) begin
      for (int b = 0; b < 4; b++) begin
        lane_sample[0][4*t + b] <= rec_sample_half[b*TIME_BINS + t];
      end
    end
    lane_sample[1] <= lane_sample[0];
    lane_sample[2] <= lane_sample[1];
  end

  assign aligned_half = lane_sample[2];

  if (BIT_PIPELINE) begin : g_bit_pipeline
    logic [5:0] decided_bit;
    logic [4:0] valid;
    logic [4:1] live;
    logic [2:1] marked;
    logic       count_early;

    // Shift the decided bits, valids and flags
    // Stage s holds record n+2-s once record n is at the output, so the pattern needs no extra delay.
    always_ff @(posedge clk) begin
      if (rst) begin
        decided_bit <= '0;
        valid <= '0;
        live <= '0;
        marked <= '0;
        count_early <= 1'b0;
      end else begin
        decided_bit <= {decided_bit[4:0], rec_bit};
        valid <= {valid[3:0], rec_valid};
        live <= {live[3:1], open_record & ~stop_record};
        marked <= {marked[1], stop_record};
        count_early <= (&valid) & (&live);
      end
    end

    // Form the record outputs
    // The newest record's valid joins here, because it is captured at the same edge as the alignment output.
    assign pattern = decided_bit;
    assign plane = decided_bit[3:1];
    assign count = count_early & valid[0];
    assign mark = marked[2];
  end else begin : g_samples_only
    assign pattern = '0;
    assign plane = '0;
    assign count = 1'b0;
    assign mark = 1'b0;
  end

endmodule
