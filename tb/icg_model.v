// ============================================================================
// icg_model.v
// Behavioural ICGx1_ASAP7_75t_L for four-state simulation
// ============================================================================

module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg open_latch;

  // Transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
