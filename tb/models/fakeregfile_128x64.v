// ============================================================================
// fakeregfile_128x64.v
// Simulation model of fakeregfile_128x64, two ports
// ============================================================================

module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input       [6:0]  raddr_in,
  input              ren_in,
  input              rclk,
  input       [6:0]  waddr_in,
  input       [63:0] wdata_in,
  input       [63:0] wmask_in,
  input              wen_in,
  input              wclk
);

  reg [63:0] mem [0:127];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read in the same cycle as a write to its address returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
