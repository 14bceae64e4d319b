// ============================================================================
// cpe_combiner_pack.sv
// Bitmap packing and row-ID compaction into beats
// ============================================================================

module cpe_combiner_pack (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         group_open,
  input  logic         group_mode,
  input  logic [31:0]  group_row,
  input  logic         word_valid,
  input  logic [63:0]  word,
  input  logic [447:0] word_rank,
  input  logic         word_last,
  input  logic [3:0]   word_end_window,
  input  logic [2:0]   word_end_slot,
  output logic         word_done,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [31:0]  beat_keep,
  input  logic         beat_ready
);

  // The pack register is also the beat register. Once a beat is complete it
  // waits there for the egress stage, and the next window starts in the
  // cycle it leaves.
  logic [255:0] pack;
  logic [31:0]  pack_keep;
  logic         pack_full;
  logic [255:0] pack_base;
  logic [3:0]   window;
  logic [3:0]   window_next;
  logic [1:0]   word_slot;
  logic [25:0]  word_base;
  logic [25:0]  word_base_next;
  logic [5:0]   row_offset;

  assign pack_base      = pack_full ? 256'd0 : pack;
  assign window_next    = window + 4'd1;
  assign word_base_next = word_base + 26'd1;
  assign row_offset     = group_row[5:0];

  // ==========================================================================
  // Row-ID compaction
  // ==========================================================================

  // A set bit lands in slot rank[2:0] during window rank[6:3], so every slot
  // picks at most one bit per cycle and no priority chain is needed
  logic [63:0]  hit [8];
  logic [5:0]   position [8];
  logic [6:0]   offset [8];
  logic [7:0]   slot_hit;
  logic [255:0] id_data;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      position[slot] = 6'd0;
      for (int index = 0; index < 64; index++) begin
        hit[slot][index] = word[index]
                         & (word_rank[7*index +: 3] == 3'(slot))
                         & (word_rank[7*index+3 +: 4] == window);
        position[slot] = position[slot] | ({6{hit[slot][index]}} & 6'(index));
      end
      slot_hit[slot] = |hit[slot];
      offset[slot]   = {1'b0, row_offset} + {1'b0, position[slot]};
    end
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      if (slot_hit[slot]) begin
        id_data[32*slot +: 32] = {(offset[slot][6] ? word_base_next : word_base), offset[slot][5:0]};
      end else begin
        id_data[32*slot +: 32] = pack_base[32*slot +: 32];
      end
    end
  end

  logic        id_full;
  logic        id_flush;
  logic        id_emit;
  logic        id_final;
  logic [31:0] id_keep;

  // A word whose IDs end exactly on a beat boundary is done one window early
  assign id_full  = window != word_end_window;
  assign id_flush = word_last & (window == word_end_window) & (word_end_slot != 3'd0);
  assign id_emit  = id_full | id_flush;
  assign id_final = (window == word_end_window) | ((window_next == word_end_window) & (word_end_slot == 3'd0));

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      id_keep[4*slot +: 4] = {4{id_full | (3'(slot) < word_end_slot)}};
    end
  end

  // ==========================================================================
  // Bitmap packing
  // ==========================================================================

  logic [255:0] bitmap_data;
  logic         bitmap_emit;
  logic [31:0]  bitmap_keep;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      bitmap_data[64*slot +: 64] = (word_slot == 2'(slot)) ? word : pack_base[64*slot +: 64];
      bitmap_keep[8*slot +: 8]   = {8{2'(slot) <= word_slot}};
    end
  end

  assign bitmap_emit = (word_slot == 2'd3) | word_last;

  // ==========================================================================
  // Pack register
  // ==========================================================================

  logic advance;
  logic leave;
  logic emit;
  logic pack_clk;

  assign leave     = pack_full & beat_ready;
  assign advance   = word_valid & (~pack_full | beat_ready);
  assign emit      = group_mode ? id_emit : bitmap_emit;
  assign word_done = advance & (~group_mode | id_final);

  assign beat_valid = pack_full;
  assign beat_data  = pack;
  assign beat_keep  = pack_keep;

  cpe_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (advance | leave),
    .rst         (rst),
    .test_enable (test_enable),
    .gated_clk   (pack_clk)
  );

  // A beat that leaves with no word behind it clears the register, so the
  // unused part of a short last beat goes out as zeros
  always_ff @(posedge pack_clk) begin
    if (rst) begin
      pack <= 256'd0;
    end else if (advance) begin
      pack <= group_mode ? id_data : bitmap_data;
    end else begin
      pack <= 256'd0;
    end
  end

  always_ff @(posedge pack_clk) begin
    pack_keep <= group_mode ? id_keep : bitmap_keep;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_full <= 1'b0;
    end else if (advance) begin
      pack_full <= emit;
    end else if (beat_ready) begin
      pack_full <= 1'b0;
    end
  end

  // Window within the word
  always_ff @(posedge clk) begin
    if (rst) begin
      window <= 4'd0;
    end else if (word_done) begin
      window <= 4'd0;
    end else if (advance) begin
      window <= window_next;
    end
  end

  // Word position within the group
  always_ff @(posedge clk) begin
    if (group_open) begin
      word_slot <= 2'd0;
      word_base <= group_row[31:6];
    end else if (word_done) begin
      word_slot <= word_slot + 2'd1;
      word_base <= word_base_next;
    end
  end

endmodule
