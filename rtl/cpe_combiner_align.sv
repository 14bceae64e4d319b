// ============================================================================
// cpe_combiner_align.sv
// Head capture, lane AND and tail mask
// ============================================================================

module cpe_combiner_align (
  input  logic         clk,
  input  logic         rst,
  input  logic         read_pending,
  input  logic         last_pending,
  input  logic [255:0] read_word,
  input  logic [3:0]   group_lanes,
  input  logic [5:0]   tail_rows,
  output logic         word_valid,
  output logic [63:0]  word,
  output logic         word_last,
  input  logic         word_ready
);

  logic [63:0] combined;
  logic [63:0] tail_mask;

  // Lane AND, a disabled lane counts as all ones
  always_comb begin
    combined = {64{1'b1}};
    for (int lane = 0; lane < 4; lane++) begin
      combined = combined & (read_word[64*lane +: 64] | {64{~group_lanes[lane]}});
    end
  end

  // Rows beyond the count in the last word
  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      tail_mask[bit_index] = ~last_pending | (tail_rows == 6'd0) | (7'(bit_index) < {1'b0, tail_rows});
    end
  end

  // C3 register. The read data is valid for one cycle only, and the read
  // limit in the sequencer guarantees that this register is free for it.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else if (read_pending) begin
      word_valid <= 1'b1;
    end else if (word_ready) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      word      <= combined & tail_mask;
      word_last <= last_pending;
    end
  end

endmodule
