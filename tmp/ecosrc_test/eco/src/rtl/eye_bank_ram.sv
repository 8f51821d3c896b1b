// Eye bank memory wrapper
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

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rdata_out (rdata),
    .wclk      (clk),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
