// ============================================================================
// cpe_beat_queue.sv
// Lane beat queue with clock-gated entries
// ============================================================================

module cpe_beat_queue #(
  parameter int DEPTH = cpe_pkg::LANE_QUEUE_BEATS
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // Write side, entry {bytes, beats, last, header, data}
  input  logic         write,
  input  logic [262:0] write_entry,
  output logic         full,

  // Head entry, read one 64-bit part at a time; out_part_next is the part
  // that the next cycle reads
  output logic         out_valid,
  input  logic         out_pop,
  input  logic [1:0]   out_part_next,
  output logic [63:0]  out_word,
  output logic         out_header,
  output logic         out_last,
  output logic [1:0]   out_beats,
  output logic [2:0]   out_bytes
);

  // One-hot pointers, so that entry enables need no decoder
  logic [DEPTH-1:0] write_ptr;
  logic [DEPTH-1:0] next_write_ptr;
  logic [DEPTH-1:0] read_ptr;
  logic [DEPTH-1:0] used;
  logic [262:0]     entry_data [DEPTH];

  // Write stage. The entry clock gates are clocked ahead of the flops that
  // would drive their enables, so a write is registered here first and
  // reaches its entry a cycle later. A staged write already owns the entry
  // under write_ptr, so the next write needs the one after it.
  logic         staged;
  logic [262:0] staged_entry;

  assign next_write_ptr = {write_ptr[DEPTH-2:0], write_ptr[DEPTH-1]};
  assign full           = staged ? |(used & next_write_ptr) : |(used & write_ptr);
  assign out_valid      = |(used & read_ptr);

  always_ff @(posedge clk) begin
    if (rst) begin
      staged <= 1'b0;
    end else begin
      staged <= write;
    end
  end

  // Kept apart in every queue. The parser gives every lane the same upper
  // 192 bits, so synthesis merged the four queues' staged entries into one
  // register that drove 24 entries in four lanes, and placement then spread
  // each queue's entries between the lanes' ports: at six entries a lane the
  // routed top read -186.7 ps on the head select into the port slices.
  (* keep *) always_ff @(posedge clk) begin
    staged_entry <= write_entry;
  end

  // Head select, one line for each entry and 64-bit part: line e * 4 + p,
  // read_select[e * 4 + p], is read_ptr[e] & (part == p) in every cycle,
  // where part is the width converter's, registered from the next pointer
  // and the next part. A read_ptr line drove 263 loads, and at six entries
  // a lane the routed top read -186.7 ps from it through the part select
  // into the port slices. A select line drives 64.
  logic [DEPTH-1:0]   next_read_ptr;
  logic [4*DEPTH-1:0] next_read_select;
  logic [4*DEPTH-1:0] read_select;

  assign next_read_ptr = out_pop ? {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]} : read_ptr;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int p = 0; p < 4; p++) begin
        next_read_select[e*4+p] = next_read_ptr[e] & (out_part_next == 2'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr   <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_ptr    <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_select <= {{(4*DEPTH-1){1'b0}}, 1'b1};
      used        <= '0;
    end else begin
      if (staged) begin
        write_ptr <= next_write_ptr;
      end
      read_ptr    <= next_read_ptr;
      read_select <= next_read_select;
      used <= (used & ~(read_ptr & {DEPTH{out_pop}})) | (write_ptr & {DEPTH{staged}});
    end
  end

  // Entry storage
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [262:0] stored;

    cpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (staged & write_ptr[e]),
      .rst         (1'b0),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= staged_entry;
    end

    assign entry_data[e] = stored;
  end

  // Head select: the control bits by entry, the word by entry and part
  logic [6:0] head_control;

  always_comb begin
    head_control = '0;
    out_word     = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_control = head_control | (entry_data[e][262:256] & {7{read_ptr[e]}});
      for (int p = 0; p < 4; p++) begin
        out_word = out_word | (read_select[e*4+p] ? entry_data[e][64*p +: 64] : 64'd0);
      end
    end
  end

  assign out_header = head_control[0];
  assign out_last   = head_control[1];
  assign out_beats  = head_control[3:2];
  assign out_bytes  = head_control[6:4];

endmodule
