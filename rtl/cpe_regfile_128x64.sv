// ============================================================================
// cpe_regfile_128x64.sv
// Two-port 128x64 register file wrapper
// ============================================================================

module cpe_regfile_128x64 (
  input  logic        clk,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_ram (
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
