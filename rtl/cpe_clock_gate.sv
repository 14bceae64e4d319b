// ============================================================================
// cpe_clock_gate.sv
// Clock gate wrapper around the kit's ICG cell
// ============================================================================

module cpe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic test_enable,
  output logic gated_clk
);

  // The reset opens the gate, so that gated flops see their synchronous reset
  logic open;

  assign open = enable | rst;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
