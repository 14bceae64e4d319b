// ============================================================================
// cpe_width_conv.sv
// Queue entry to 64-bit lane beats
// ============================================================================

module cpe_width_conv (
  input  logic        clk,
  input  logic        rst,

  // Queue head
  input  logic        entry_valid,
  input  logic [63:0] entry_word,
  input  logic        entry_header,
  input  logic        entry_last,
  input  logic [1:0]  entry_beats,
  input  logic [2:0]  entry_bytes,
  output logic [1:0]  entry_part_next,
  output logic        entry_pop,

  // Lane beats
  output logic        lane_valid,
  input  logic        lane_ready,
  output logic [63:0] lane_data,
  output logic        lane_header,
  output logic        lane_last,
  output logic [2:0]  lane_bytes
);

  logic [1:0] part;
  logic       final_part;

  assign final_part = part == entry_beats;

  assign lane_valid  = entry_valid;
  assign lane_data   = entry_word;
  assign lane_header = entry_header;
  assign lane_last   = entry_last & final_part;
  assign lane_bytes  = final_part ? entry_bytes : 3'd7;
  assign entry_pop   = entry_valid & lane_ready & final_part;

  // The queue registers its head select from the next part
  assign entry_part_next = (entry_valid & lane_ready) ? (final_part ? 2'd0 : part + 2'd1) : part;

  always_ff @(posedge clk) begin
    if (rst) begin
      part <= 2'd0;
    end else begin
      part <= entry_part_next;
    end
  end

endmodule
