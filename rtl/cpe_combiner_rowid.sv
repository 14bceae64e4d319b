// ============================================================================
// cpe_combiner_rowid.sv
// Two-stage prefix count of the combined word
// ============================================================================

module cpe_combiner_rowid (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         group_open,
  input  logic         in_valid,
  input  logic [63:0]  in_word,
  input  logic         in_last,
  output logic         in_ready,
  output logic         out_valid,
  output logic [63:0]  out_word,
  output logic [447:0] out_rank,
  output logic         out_last,
  output logic [3:0]   out_end_window,
  output logic [2:0]   out_end_slot,
  input  logic         out_done,
  output logic [31:0]  result_count
);

  // ==========================================================================
  // Stage 1: counts within each byte, then of pairs and quads of bytes
  // ==========================================================================

  logic [191:0] byte_rank;
  logic [3:0]   byte_count [8];
  logic [4:0]   pair01;
  logic [4:0]   pair23;
  logic [4:0]   pair45;
  logic [4:0]   pair67;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      logic [3:0] running;
      running = 4'd0;
      for (int position = 0; position < 8; position++) begin
        byte_rank[3*(8*index+position) +: 3] = running[2:0];
        running = running + {3'd0, in_word[8*index+position]};
      end
      byte_count[index] = running;
    end
    pair01 = {1'b0, byte_count[0]} + {1'b0, byte_count[1]};
    pair23 = {1'b0, byte_count[2]} + {1'b0, byte_count[3]};
    pair45 = {1'b0, byte_count[4]} + {1'b0, byte_count[5]};
    pair67 = {1'b0, byte_count[6]} + {1'b0, byte_count[7]};
  end

  logic         s1_valid;
  logic         s1_load;
  logic         s1_clk;
  logic [63:0]  s1_word;
  logic         s1_last;
  logic [191:0] s1_byte_rank;
  logic [3:0]   s1_count0;
  logic [3:0]   s1_count2;
  logic [3:0]   s1_count4;
  logic [4:0]   s1_pair01;
  logic [4:0]   s1_pair45;
  logic [5:0]   s1_quad0123;
  logic [5:0]   s1_quad4567;
  logic [5:0]   s1_triple456;

  logic         s2_valid;
  logic         s2_load;
  logic         s2_clk;

  assign s2_load  = s1_valid & (~s2_valid | out_done);
  assign in_ready = ~s1_valid | s2_load;
  assign s1_load  = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (in_ready) begin
      s1_valid <= in_valid;
    end
  end

  cpe_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (s1_load),
    .rst         (rst),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_word      <= in_word;
    s1_last      <= in_last;
    s1_byte_rank <= byte_rank;
    s1_count0    <= byte_count[0];
    s1_count2    <= byte_count[2];
    s1_count4    <= byte_count[4];
    s1_pair01    <= pair01;
    s1_pair45    <= pair45;
    s1_quad0123  <= {1'b0, pair01} + {1'b0, pair23};
    s1_quad4567  <= {1'b0, pair45} + {1'b0, pair67};
    s1_triple456 <= {1'b0, pair45} + {2'd0, byte_count[6]};
  end

  // ==========================================================================
  // Stage 2: byte bases and ranks in the beat stream
  // ==========================================================================

  // Each set bit gets its place counted from slot 0 of the beat that is
  // being filled when the word arrives (fill plus rank of the bit). Fill is
  // predicted here, because beats are cut only when full or at group end.
  logic [2:0]   fill;
  logic [6:0]   byte_base [8];
  logic [6:0]   total;
  logic [6:0]   stream_end;
  logic [447:0] rank;

  always_comb begin
    byte_base[0] = 7'd0;
    byte_base[1] = {3'd0, s1_count0};
    byte_base[2] = {2'd0, s1_pair01};
    byte_base[3] = {2'd0, s1_pair01} + {3'd0, s1_count2};
    byte_base[4] = {1'b0, s1_quad0123};
    byte_base[5] = {1'b0, s1_quad0123} + {3'd0, s1_count4};
    byte_base[6] = {1'b0, s1_quad0123} + {2'd0, s1_pair45};
    byte_base[7] = {1'b0, s1_quad0123} + {1'b0, s1_triple456};

    total      = {1'b0, s1_quad0123} + {1'b0, s1_quad4567};
    stream_end = total + {4'd0, fill};

    for (int index = 0; index < 64; index++) begin
      logic [3:0] local_rank;
      local_rank = {1'b0, s1_byte_rank[3*index +: 3]} + {1'b0, fill};
      rank[7*index +: 7] = byte_base[index / 8] + {3'd0, local_rank};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (s2_load) begin
      s2_valid <= 1'b1;
    end else if (out_done) begin
      s2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (group_open) begin
      fill <= 3'd0;
    end else if (s2_load) begin
      fill <= stream_end[2:0];
    end
  end

  cpe_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (s2_load),
    .rst         (rst),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  logic [6:0] out_total;

  always_ff @(posedge s2_clk) begin
    out_word       <= s1_word;
    out_last       <= s1_last;
    out_rank       <= rank;
    out_total      <= total;
    out_end_window <= stream_end[6:3];
    out_end_slot   <= stream_end[2:0];
  end

  assign out_valid = s2_valid;

  // Result count of the open group. The add runs a cycle after the word
  // retires. The word's last window is in the select register of the pack
  // stage in that cycle, which holds the trailer back until the count is
  // final.
  logic       count_pending;
  logic [6:0] count_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_pending <= 1'b0;
    end else begin
      count_pending <= out_done;
    end
  end

  always_ff @(posedge clk) begin
    count_value <= out_total;
  end

  always_ff @(posedge clk) begin
    if (group_open) begin
      result_count <= 32'd0;
    end else if (count_pending) begin
      result_count <= result_count + {25'd0, count_value};
    end
  end

endmodule
