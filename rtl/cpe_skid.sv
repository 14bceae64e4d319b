// ============================================================================
// cpe_skid.sv
// Register slice with a two-entry skid buffer
// ============================================================================

module cpe_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  // in_ready is the skid entry being empty, straight from a flop
  assign in_ready = ~skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_ready | ~out_valid) begin
      if (skid_valid) begin
        out_valid  <= 1'b1;
        skid_valid <= 1'b0;
      end else begin
        out_valid <= in_valid;
      end
    end else if (in_valid & ~skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // Data registers carry no reset
  always_ff @(posedge clk) begin
    if (out_ready | ~out_valid) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (in_valid) begin
        out_data <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & ~skid_valid & out_valid & ~out_ready) begin
      skid_data <= in_data;
    end
  end

endmodule
