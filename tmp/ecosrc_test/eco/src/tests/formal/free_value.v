// Free value for a cut point
module free_value (
  output [63:0] value
);

  assign value = $anyseq;

endmodule
