// Memory cut points

// Replace each memory wrapper by a free read port
// The miters give both copies the same read data and check that both copies drive the same reads and writes.
module mean_ram (
  input  logic        clk,
  input  logic [5:0]  raddr,
  input  logic        ren,
  output logic [63:0] rdata,
  input  logic [5:0]  waddr,
  input  logic        wen,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  free_value u_read (
    .value (rdata)
  );

endmodule

module eye_bank_ram (
  input  logic        clk,
  input  logic [6:0]  raddr,
  input  logic        ren,
  output logic [63:0] rdata,
  input  logic [6:0]  waddr,
  input  logic        wen,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  free_value u_read (
    .value (rdata)
  );

endmodule
