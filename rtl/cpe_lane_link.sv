// ============================================================================
// cpe_lane_link.sv
// Lane selection link output and credit counter
// ============================================================================

module cpe_lane_link
  import cpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [31:0] word_row,
  input  logic        word_last,
  input  logic        word_error,
  input  logic        word_none,
  input  logic        issue,
  output logic        budget_ok,

  output logic        sel_valid,
  output logic        sel_last,
  output logic [63:0] sel_word,
  output logic [31:0] sel_row,
  output logic        sel_error,
  input  logic        sel_credit
);

  localparam int COUNT_BITS = $clog2(LANE_CREDITS + 1);

  // ==========================================================================
  // Credits
  // ==========================================================================

  // Every item leaving the decoder holds one credit, because it can make at
  // most one word. An item that makes no word hands its credit back, so a
  // word always reaches the output with a credit and never waits there.
  logic                  credit_in;
  logic [COUNT_BITS-1:0] budget;
  logic [COUNT_BITS-1:0] budget_kept;
  logic [COUNT_BITS-1:0] budget_spent;
  logic [COUNT_BITS-1:0] budget_next;
  logic                  budget_ok_next;

  // Both outcomes are ready before the decoder decides to issue
  assign budget_kept    = budget + COUNT_BITS'(credit_in) + COUNT_BITS'(word_none);
  assign budget_spent   = budget_kept - COUNT_BITS'(1);
  assign budget_next    = issue ? budget_spent : budget_kept;
  assign budget_ok_next = issue ? (budget_spent != '0) : (budget_kept != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
      budget    <= COUNT_BITS'(LANE_CREDITS);
      budget_ok <= 1'b1;
    end else begin
      credit_in <= sel_credit;
      budget    <= budget_next;
      budget_ok <= budget_ok_next;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_valid <= 1'b0;
      sel_last  <= 1'b0;
      sel_error <= 1'b0;
    end else begin
      sel_valid <= word_valid;
      sel_last  <= word_valid & word_last;
      sel_error <= word_valid & word_last & word_error;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      sel_word <= word_data;
      sel_row  <= word_row;
    end
  end

endmodule
