// ============================================================================
// cpe_link_station.sv
// Selection link forward and credit return stations
// ============================================================================

module cpe_link_station (
  input  logic        clk,
  input  logic        rst,

  // From the lane
  input  logic        lane_valid,
  input  logic        lane_last,
  input  logic [63:0] lane_word,
  input  logic [31:0] lane_row,
  input  logic        lane_error,
  output logic        lane_credit,

  // To the combiner
  output logic        link_valid,
  output logic        link_last,
  output logic [63:0] link_word,
  output logic [31:0] link_row,
  output logic        link_error,
  input  logic        link_credit
);

  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid  <= 1'b0;
      lane_credit <= 1'b0;
    end else begin
      link_valid  <= lane_valid;
      lane_credit <= link_credit;
    end
  end

  // Data stage
  always_ff @(posedge clk) begin
    link_last  <= lane_last;
    link_word  <= lane_word;
    link_row   <= lane_row;
    link_error <= lane_error;
  end

endmodule
