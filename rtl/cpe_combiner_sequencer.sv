// ============================================================================
// cpe_combiner_sequencer.sv
// Group sequencing, head reads and packet headers
// ============================================================================

module cpe_combiner_sequencer (
  input  logic         clk,
  input  logic         rst,
  input  logic         head_valid,
  input  logic         head_close,
  input  logic [31:0]  head_row,
  input  logic [31:0]  head_count,
  input  logic [3:0]   head_lanes,
  input  logic         head_mode,
  input  logic [3:0]   head_flags,
  output logic         pop,
  input  logic [3:0]   lane_head_valid,
  input  logic [3:0]   lane_read_error,
  output logic [3:0]   lane_read,
  output logic         read_pending,
  output logic         last_pending,
  input  logic         retire,
  input  logic         retire_next,
  input  logic [31:0]  result_count,
  output logic         group_open,
  output logic [31:0]  group_row,
  output logic [5:0]   group_tail_rows,
  output logic [3:0]   group_lanes,
  output logic         group_mode,
  output logic         header_valid,
  input  logic         header_ready,
  output logic [255:0] header_data,
  output logic [31:0]  header_keep,
  output logic         header_last
);

  localparam logic [2:0] STATE_ABORT      = 3'd0;
  localparam logic [2:0] STATE_IDLE       = 3'd1;
  localparam logic [2:0] STATE_DESCRIPTOR = 3'd2;
  localparam logic [2:0] STATE_WORDS      = 3'd3;
  localparam logic [2:0] STATE_CLOSE      = 3'd4;

  logic [2:0]  state;
  logic [26:0] words_left;
  logic        final_word;
  logic [3:0]  lane_error;
  logic [15:0] sequence_number;
  logic [1:0]  held;

  logic        open_take;
  logic        stray_close;
  logic        trailer_ready;
  logic        header_fire;
  logic        read_fire;
  logic        held_full;
  logic [26:0] group_words;
  logic [31:0] group_count;

  // --------------------------------------------------------------------------
  // Record handling
  // --------------------------------------------------------------------------

  assign open_take     = (state == STATE_IDLE) & head_valid & ~head_close;
  assign stray_close   = (state == STATE_IDLE) & head_valid & head_close;
  assign trailer_ready = (state == STATE_CLOSE) & (held == 2'd0) & ~read_pending & head_valid & head_close;
  assign header_fire   = header_valid & header_ready;
  assign pop           = open_take | stray_close | ((state == STATE_CLOSE) & header_fire);

  assign group_words = {1'b0, head_count[31:6]} + {26'd0, head_count[5:0] != 6'd0};
  assign group_open  = state == STATE_DESCRIPTOR;

  assign group_tail_rows = group_count[5:0];

  // --------------------------------------------------------------------------
  // C2 head read
  // --------------------------------------------------------------------------

  // Held counts the words in C3 and the two prefix count stages. Read data
  // is valid for one cycle only, so a read starts only when C3 is sure to
  // take it in the next cycle: the three registers are not all full then,
  // or the word that leaves them then is certain to retire. Held_full also
  // covers held 3 with a word arriving and none retiring, which this rule
  // keeps from happening.
  assign held_full = ((held == 2'd3) & (read_pending | ~retire)) | ((held == 2'd2) & read_pending & ~retire);
  assign read_fire = (state == STATE_WORDS) & (&(lane_head_valid | ~group_lanes)) & (~held_full | retire_next);
  assign lane_read = {4{read_fire}} & group_lanes;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      last_pending <= 1'b0;
    end else begin
      read_pending <= read_fire;
      last_pending <= read_fire & final_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 2'd0;
    end else if (read_pending & ~retire) begin
      held <= held + 2'd1;
    end else if (retire & ~read_pending) begin
      held <= held - 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Group state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_ABORT;
    end else begin
      case (state)
        STATE_ABORT: begin
          if (header_fire) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (open_take) begin
            state <= STATE_DESCRIPTOR;
          end
        end
        STATE_DESCRIPTOR: begin
          if (header_fire) begin
            state <= STATE_WORDS;
          end
        end
        STATE_WORDS: begin
          if (read_fire & final_word) begin
            state <= STATE_CLOSE;
          end
        end
        STATE_CLOSE: begin
          if (header_fire) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_ABORT;
        end
      endcase
    end
  end

  // Context of the open group
  always_ff @(posedge clk) begin
    if (open_take) begin
      group_row   <= head_row;
      group_count <= head_count;
      group_lanes <= head_lanes;
      group_mode  <= head_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (open_take) begin
      words_left <= group_words;
      final_word <= group_words == 27'd1;
    end else if (read_fire) begin
      words_left <= words_left - 27'd1;
      final_word <= words_left == 27'd2;
    end
  end

  // Lane errors ride with each lane's last word
  always_ff @(posedge clk) begin
    if (open_take) begin
      lane_error <= 4'd0;
    end else if (last_pending) begin
      lane_error <= lane_read_error & group_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_number <= 16'd0;
    end else if ((state == STATE_CLOSE) & header_fire) begin
      sequence_number <= sequence_number + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Abort marker, descriptor and trailer
  // --------------------------------------------------------------------------

  assign header_valid = (state == STATE_ABORT) | (state == STATE_DESCRIPTOR) | trailer_ready;

  always_comb begin
    header_data = 256'd0;
    header_keep = {32{1'b1}};
    header_last = 1'b1;
    case (state)
      STATE_DESCRIPTOR: begin
        header_data[31:0]   = cpe_pkg::EGRESS_SYNC;
        header_data[47:32]  = sequence_number;
        header_data[51:48]  = 4'd1;
        header_data[55:52]  = group_lanes;
        header_data[56]     = group_mode;
        header_data[95:64]  = group_row;
        header_data[127:96] = group_count;
        header_last         = 1'b0;
      end
      STATE_CLOSE: begin
        header_data[31:0]  = cpe_pkg::EGRESS_SYNC;
        header_data[47:32] = sequence_number;
        header_data[51:48] = 4'd2;
        header_data[55:52] = lane_error;
        header_data[59:56] = head_flags;
        header_data[95:64] = result_count;
      end
      default: begin
        header_keep = 32'd0;
      end
    endcase
  end

endmodule
