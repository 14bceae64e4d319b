// ============================================================================
// cpe_parser.sv
// Ingress chunk parser, header checks and zero fill
// ============================================================================

module cpe_parser (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  // Ingress beats
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [255:0]      in_data,
  input  logic [5:0]        in_bytes,
  input  logic              in_full,
  input  logic              in_last,

  // Lane queues, entry {bytes, beats, last, header, data}
  input  logic [3:0]        queue_full,
  output logic [3:0]        queue_write,
  output logic [3:0][262:0] queue_entry,

  // Group records
  output logic              record_valid,
  input  logic              record_ready,
  output logic              record_close,
  output logic [31:0]       record_row,
  output logic [31:0]       record_count,
  output logic [3:0]        record_lanes,
  output logic              record_mode,
  output logic [3:0]        record_flags,

  // Events
  output logic              event_chunk,
  output logic              event_reject,
  output logic [3:0]        reject_code,
  output logic [3:0]        bitmap_valid
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LANES = 4;

  localparam logic [2:0] S_HEAD   = 3'd0;
  localparam logic [2:0] S_DECIDE = 3'd1;
  localparam logic [2:0] S_FILL   = 3'd2;
  localparam logic [2:0] S_CLOSE  = 3'd3;
  localparam logic [2:0] S_OPEN   = 3'd4;
  localparam logic [2:0] S_WRITE  = 3'd5;
  localparam logic [2:0] S_PAY    = 3'd6;
  localparam logic [2:0] S_DISC   = 3'd7;

  localparam logic [12:0] PAGE_ROWS = 13'h1000;

  // Group flags, in close record order
  localparam int FLAG_REJECTED  = 0;
  localparam int FLAG_FILLED    = 1;
  localparam int FLAG_NO_BITMAP = 2;
  localparam int FLAG_LENGTH    = 3;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [2:0]  state;
  logic        hunting;
  logic        group_open;
  logic [3:0]  group_lanes;
  logic [32:0] group_end;
  logic [3:0]  flags;
  logic        close_pending;
  logic        ends_held;
  logic        header_done;

  logic [32:0] next_row [LANES];
  logic [3:0]  lane_done;
  logic [3:0]  fill_busy;

  logic [33:0] remaining;
  logic [6:0]  bitmap_beats;
  logic        bitmap_full;
  logic        payload_done;

  logic         stage_valid;
  logic         stage_hold;
  logic [1:0]   stage_lane;
  logic [3:0]   stage_select;
  logic [3:0]   stage_ready;
  logic         stage_write;
  logic         stage_free;
  logic [262:0] stage_entry;
  logic [3:0]   lane_busy;

  // ==========================================================================
  // Header check, first cycle
  // ==========================================================================

  logic [31:0] field_sync;
  logic [3:0]  field_kind;
  logic [3:0]  field_lane;
  logic [1:0]  own;
  logic        is_group;
  logic        is_bitmap;
  logic        is_page;
  logic        is_end;

  logic [31:0] group_count;
  logic [3:0]  group_mask;
  logic [32:0] group_sum;

  logic [3:0]  page_width;
  logic [15:0] page_rows;
  logic [31:0] page_base;
  logic [32:0] page_end;
  logic [16:0] page_shift;
  logic [34:0] page_lowest;
  logic [32:0] own_next;
  logic        page_behind;
  logic        page_gap;

  logic [9:1]  fail;
  logic [3:0]  code;

  // Head registers, held for the whole chunk
  logic          head_clk;
  logic [3:0]    head_code;
  logic          head_clear_all;
  logic          head_group;
  logic          head_bitmap;
  logic          head_page;
  logic          head_end;
  logic [1:0]    head_own;
  logic          head_last;
  logic [159:64] head_raw;
  logic [32:0]   head_group_sum;
  logic [32:0]   head_page_end;
  logic          head_behind;
  logic          head_gap;
  logic          head_no_bitmap;
  logic [34:0]   head_target [LANES];

  assign field_sync = in_data[31:0];
  assign field_kind = in_data[35:32];
  assign field_lane = in_data[39:36];
  assign own        = field_lane[1:0];

  assign is_group  = field_kind == cpe_pkg::KIND_GROUP;
  assign is_bitmap = field_kind == cpe_pkg::KIND_BITMAP;
  assign is_page   = field_kind == cpe_pkg::KIND_PAGE;
  assign is_end    = field_kind == cpe_pkg::KIND_END;

  // Group fields
  assign group_count = in_data[127:96];
  assign group_mask  = in_data[131:128];
  assign group_sum   = {1'b0, in_data[95:64]} + {1'b0, group_count};

  // Page fields and the page rule's lowest row
  assign page_width  = in_data[67:64];
  assign page_rows   = in_data[95:80];
  assign page_base   = in_data[127:96];
  assign page_end    = {1'b0, page_base} + {17'd0, page_rows};
  assign page_shift  = {1'b0, page_rows} - 17'd4096;
  assign page_lowest = {3'd0, page_base} + {{18{page_shift[16]}}, page_shift};
  assign own_next    = next_row[own];
  assign page_behind = {1'b0, page_base} < own_next;
  assign page_gap    = ~page_behind & ({1'b0, page_base} != own_next);

  // Checks, by reason code
  // The row limit of code 5 and the row order of code 10 are tested in the
  // second cycle, from registered sums. No lower code can fail with them
  // unnoticed, because only group chunks have code 5 and only pages code 10.
  assign fail[1] = field_sync != cpe_pkg::INGRESS_SYNC;
  assign fail[2] = ~(is_group | is_bitmap | is_page | is_end);
  assign fail[3] = (is_group | is_end) & ~in_last;
  assign fail[4] = (is_bitmap | is_page) & (|field_lane[3:2]);
  assign fail[5] = is_group & ((group_count == 32'd0) | (group_mask == 4'd0));
  assign fail[6] = (is_page | is_end) & ~group_open;
  assign fail[7] = is_page & ~group_lanes[own];
  assign fail[8] = is_page & ((page_width == 4'd0) | (page_width > 4'd10));
  assign fail[9] = is_page & ((page_rows == 16'd0) | (page_rows > 16'd4096));

  always_comb begin
    code = 4'd0;
    for (int c = 9; c >= 1; c--) begin
      if (fail[c]) begin
        code = 4'(c);
      end
    end
  end

  cpe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      ((state == S_HEAD) & in_valid),
    .rst         (rst),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_code      <= code;
    head_clear_all <= fail[1] | fail[2] | (fail[4] & is_bitmap);
    head_group     <= is_group;
    head_bitmap    <= is_bitmap;
    head_page      <= is_page;
    head_end       <= is_end;
    head_own       <= own;
    head_last      <= in_last;
    head_raw       <= in_data[159:64];
    head_group_sum <= group_sum;
    head_page_end  <= page_end;
    head_behind    <= page_behind;
    head_gap       <= page_gap;
    head_no_bitmap <= ~bitmap_valid[own];
    for (int i = 0; i < LANES; i++) begin
      if (~is_page) begin
        head_target[i] <= {2'd0, group_end};
      end else if (own == 2'(i)) begin
        head_target[i] <= {3'd0, page_base};
      end else begin
        head_target[i] <= page_lowest;
      end
    end
  end

  // ==========================================================================
  // Decision, second cycle
  // ==========================================================================

  logic [3:0] own_select;
  logic       own_busy;
  logic       page_beyond;
  logic       page_ends;
  logic       ends_now;
  logic       row_fail;
  logic       limit_fail;
  logic       accept;
  logic [3:0] decide_code;
  logic       page_close;
  logic       closing;

  assign own_select = 4'b0001 << head_own;
  assign own_busy   = |(lane_busy & own_select);

  assign page_beyond = head_page_end > group_end;
  assign page_ends   = head_page_end == group_end;
  assign ends_now    = (state == S_DECIDE) ? page_ends : ends_held;

  assign row_fail    = head_page & (head_behind | page_beyond);
  assign limit_fail  = head_group & head_group_sum[32] & (|head_group_sum[31:0]);
  assign accept      = (head_code == 4'd0) & ~row_fail & ~limit_fail;
  assign decide_code = (head_code != 4'd0) ? head_code : (limit_fail ? 4'd5 : 4'd10);

  assign page_close = ends_now & (&(lane_done | ~group_lanes | own_select));
  assign closing    = (state == S_DECIDE) ? page_close : close_pending;

  // ==========================================================================
  // Fill engine
  // ==========================================================================

  // Each lane fills up to its target in zero pages of at most 4,096 rows,
  // one a cycle. The first page ends on the target's offset in a 4,096-row
  // block and every later page is a whole block, so that the row count and
  // the next row need only 12-bit logic and an incrementer.
  logic [3:0]  fill_enable;
  logic        any_fill;
  logic [34:0] fill_span [LANES];
  logic [12:0] fill_low [LANES];
  logic [3:0]  fill_aligned;
  logic [3:0]  fill_carry;
  logic [3:0]  fill_active;
  logic [3:0]  fill_big;
  logic [12:0] fill_count [LANES];
  logic [32:0] fill_next [LANES];
  logic [3:0]  fill_write;
  logic [3:0]  fill_more;
  logic [3:0]  fill_final;
  logic        fill_to_end;
  logic [63:0] fill_word [LANES];

  assign fill_to_end = head_end | head_group;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      fill_span[i]    = head_target[i] - {2'd0, next_row[i]};
      fill_enable[i]  = group_open & group_lanes[i] & ~head_bitmap & ~fill_span[i][34]
                      & (head_target[i] != {2'd0, next_row[i]});
      fill_big[i]     = (|fill_span[i][33:13]) | (fill_span[i][12] & (|fill_span[i][11:0]));

      fill_low[i]     = {1'b0, head_target[i][11:0]} - {1'b0, next_row[i][11:0]};
      fill_aligned[i] = head_target[i][11:0] == next_row[i][11:0];
      fill_carry[i]   = fill_low[i][12] | fill_aligned[i];
      fill_count[i]   = fill_aligned[i] ? PAGE_ROWS : {1'b0, fill_low[i][11:0]};
      fill_next[i]    = {next_row[i][32:12] + {20'd0, fill_carry[i]}, head_target[i][11:0]};

      fill_active[i]  = (state == S_DECIDE) ? (accept & fill_enable[i])
                                            : ((state == S_FILL) & fill_busy[i]);
      fill_write[i]   = fill_active[i] & ~lane_busy[i];
      fill_more[i]    = fill_active[i] & (fill_big[i] | lane_busy[i]);
      fill_final[i]   = fill_to_end & ~fill_big[i];
      fill_word[i]    = {next_row[i][31:0], 11'd0, fill_count[i], 4'd0, 1'b0, fill_final[i],
                         cpe_pkg::LANE_ZERO};
    end
  end

  assign any_fill = |fill_enable;

  // ==========================================================================
  // Lane headers and payload
  // ==========================================================================

  logic [63:0] page_word;
  logic [63:0] bitmap_word;
  logic [63:0] head_word;
  logic        head_word_last;
  logic        header_write;
  logic [6:0]  beats_seen;
  logic [33:0] payload_left;
  logic        payload_to_lane;
  logic        payload_take;
  logic        decide_take;
  logic        payload_pop;
  logic        payload_load;
  logic        payload_end;
  logic        header_end;
  logic        chunk_end;
  logic [4:0]  keep_minus;
  logic [1:0]  payload_beats;
  logic [2:0]  payload_bytes;
  logic        payload_last;
  logic        keep_full;
  logic        bitmap_ok;
  logic        length_bad;

  // Page header, or a zero page when the lane has no valid bitmap
  assign page_word = {head_raw[127:96], 11'd0, head_raw[92:80],
                      head_raw[67:64] & {4{~head_no_bitmap}}, 1'b0, ends_now,
                      head_no_bitmap ? cpe_pkg::LANE_ZERO : cpe_pkg::LANE_PAGE};

  assign bitmap_word = {39'd0, head_raw[80], head_raw[79:64], 6'd0, cpe_pkg::LANE_BITMAP};

  assign head_word      = head_page ? page_word : bitmap_word;
  assign head_word_last = head_last | (head_page & head_no_bitmap);

  // The header waits only for a gap fill of its own lane. Fills of other
  // lanes go to their own queues, in the same cycle or later.
  assign header_write = ~own_busy
                      & (((state == S_DECIDE) & accept & (head_page | head_bitmap)
                          & ~(head_page & head_gap))
                         | (state == S_WRITE));
  assign header_end   = header_write & head_last;

  // Payload beats
  // The decide cycle takes the first payload beat before the chunk is
  // judged, so that ingress ready stays off the checks. A rejected chunk's
  // beat is dropped as a discard would drop it.
  assign beats_seen      = (state == S_DECIDE) ? 7'd0 : bitmap_beats;
  assign payload_left    = (state == S_DECIDE) ? {2'd0, head_raw[159:128]} : remaining;
  assign payload_to_lane = head_page ? ~head_no_bitmap : ~beats_seen[6];
  assign payload_take    = in_valid & (~payload_to_lane | stage_free);
  assign decide_take     = (state == S_DECIDE) & ~head_last & (head_page | head_bitmap) & payload_take;
  assign payload_pop     = ((state == S_PAY) & payload_take) | (decide_take & accept);
  assign payload_load    = payload_pop & payload_to_lane;
  assign payload_end     = payload_pop & in_last;
  assign chunk_end       = header_end | payload_end;

  assign keep_full  = in_full;
  assign keep_minus = in_bytes[4:0] - 5'd1;

  // A last beat with no valid byte still gives one lane beat, so that the
  // lane sees its last flag. The byte it carries is harmless, because one
  // byte cannot complete a run.
  always_comb begin
    if (~in_last) begin
      payload_beats = 2'd3;
      payload_bytes = 3'd7;
    end else if (in_bytes == 6'd0) begin
      payload_beats = 2'd0;
      payload_bytes = 3'd0;
    end else begin
      payload_beats = keep_minus[4:3];
      payload_bytes = keep_minus[2:0];
    end
  end

  assign payload_last = in_last | (head_bitmap & (beats_seen == 7'd63));

  assign bitmap_ok  = payload_end & (beats_seen == 7'd63) & bitmap_full & keep_full;
  assign length_bad = header_end ? (|head_raw[159:128])
                                 : ((|payload_left[33:6]) | (payload_left[5:0] != in_bytes));

  // Payload stage
  // A payload beat reaches its queue a cycle after it is taken. A beat
  // taken ahead of its header is held until the header is written. A lane
  // with a staged beat that is not held takes no other entry, which keeps
  // its entries in order.
  logic stage_clk;

  assign stage_select = {4{stage_valid}} & (4'b0001 << stage_lane);
  assign stage_ready  = stage_select & {4{~stage_hold}};
  assign stage_write  = |(stage_ready & ~queue_full);
  assign stage_free   = ~stage_valid | stage_write;
  assign lane_busy    = queue_full | stage_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_hold  <= 1'b0;
      stage_lane  <= 2'd0;
    end else begin
      if (stage_free) begin
        stage_valid <= payload_load;
        stage_lane  <= head_own;
      end
      if (stage_free & payload_load) begin
        stage_hold <= (state == S_DECIDE) & ~header_write;
      end else if (header_write) begin
        stage_hold <= 1'b0;
      end
    end
  end

  cpe_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (((state == S_PAY) | (state == S_DECIDE)) & in_valid & payload_to_lane & stage_free),
    .rst         (1'b0),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_entry <= {payload_bytes, payload_beats, payload_last, 1'b0, in_data};
  end

  // Queue writes
  // The entry select uses only registered terms. In the decide cycle a lane
  // can only take a zero page, except the page's own lane without a gap and
  // the lane of a bitmap load, which take their header. A header entry
  // carries the stage's upper bits, which the lane never reads, so that
  // those bits need no select.
  logic [3:0] take_fill;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      take_fill[i]   = (state == S_FILL)
                     | ((state == S_DECIDE) & ~head_bitmap & ~(head_page & own_select[i] & ~head_gap));
      queue_write[i] = fill_write[i] | (own_select[i] & header_write) | (stage_ready[i] & ~queue_full[i]);
      if (stage_ready[i]) begin
        queue_entry[i] = stage_entry;
      end else if (take_fill[i]) begin
        queue_entry[i] = {3'd7, 2'd0, 1'b1, 1'b1, stage_entry[255:64], fill_word[i]};
      end else begin
        queue_entry[i] = {3'd7, 2'd0, head_word_last, 1'b1, stage_entry[255:64], head_word};
      end
    end
  end

  // ==========================================================================
  // Ingress pop
  // ==========================================================================

  always_comb begin
    case (state)
      S_HEAD:   in_ready = 1'b1;
      S_DECIDE: in_ready = ~head_last & (head_page | head_bitmap) & (~payload_to_lane | stage_free);
      S_PAY:    in_ready = ~payload_to_lane | stage_free;
      S_DISC:   in_ready = 1'b1;
      default:  in_ready = 1'b0;
    endcase
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  assign event_chunk  = ((state == S_DECIDE) & accept & ~head_bitmap)
                      | (chunk_end & head_bitmap & bitmap_ok);
  assign event_reject = ((state == S_DECIDE) & ~accept & ~hunting)
                      | (chunk_end & head_bitmap & ~bitmap_ok);
  // A chunk that fails its checks in the decide cycle takes the decide
  // code; every other reject is a bitmap length reject at the chunk's end,
  // which can also fall in the decide cycle (a header with tlast).
  assign reject_code  = ((state == S_DECIDE) & ~accept) ? decide_code : 4'd11;

  // ==========================================================================
  // Group records
  // ==========================================================================

  assign record_valid = (state == S_CLOSE) | (state == S_OPEN);
  assign record_close = state == S_CLOSE;
  assign record_row   = head_raw[95:64];
  assign record_count = head_raw[127:96];
  assign record_lanes = head_raw[131:128];
  assign record_mode  = head_raw[132];
  assign record_flags = flags;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic [2:0] after_chunk;

  assign after_chunk = closing ? S_CLOSE : S_HEAD;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= S_HEAD;
      hunting       <= 1'b1;
      group_open    <= 1'b0;
      group_lanes   <= 4'd0;
      group_end     <= 33'd0;
      flags         <= 4'd0;
      close_pending <= 1'b0;
      ends_held     <= 1'b0;
      header_done   <= 1'b0;
      bitmap_valid  <= 4'd0;
    end else begin
      header_done <= header_write | (header_done & (state != S_DECIDE));

      case (state)
        S_HEAD: begin
          if (in_valid) begin
            state <= S_DECIDE;
          end
        end

        S_DECIDE: begin
          ends_held <= page_ends;
          if (~accept) begin
            state <= (head_last | (decide_take & in_last)) ? S_HEAD : S_DISC;
          end else begin
            hunting       <= 1'b0;
            close_pending <= head_page & page_close;
            if (head_group | head_end) begin
              if (|fill_more) begin
                state <= S_FILL;
              end else if (group_open) begin
                state <= S_CLOSE;
              end else begin
                state <= S_OPEN;
              end
            end else if (|fill_more) begin
              state <= S_FILL;
            end else if (~header_write) begin
              state <= S_WRITE;
            end else if (head_last | payload_end) begin
              state <= after_chunk;
            end else begin
              state <= S_PAY;
            end
          end
        end

        S_FILL: begin
          if (~|fill_more) begin
            if (~head_page) begin
              state <= S_CLOSE;
            end else if (~header_done) begin
              state <= S_WRITE;
            end else if (head_last | payload_done) begin
              state <= after_chunk;
            end else begin
              state <= S_PAY;
            end
          end
        end

        S_WRITE: begin
          if (header_write) begin
            state <= (head_last | payload_done) ? after_chunk : S_PAY;
          end
        end

        S_PAY: begin
          if (payload_end) begin
            state <= after_chunk;
          end
        end

        S_DISC: begin
          if (in_valid & in_last) begin
            state <= S_HEAD;
          end
        end

        S_CLOSE: begin
          if (record_ready) begin
            state         <= head_group ? S_OPEN : S_HEAD;
            group_open    <= 1'b0;
            flags         <= 4'd0;
            close_pending <= 1'b0;
          end
        end

        default: begin
          if (record_ready) begin
            state       <= S_HEAD;
            group_open  <= 1'b1;
            group_lanes <= head_raw[131:128];
            group_end   <= head_group_sum;
            flags       <= 4'd0;
          end
        end
      endcase

      // Group flags
      if (event_reject & group_open) begin
        flags[FLAG_REJECTED] <= 1'b1;
      end
      if ((state == S_DECIDE) & accept & any_fill) begin
        flags[FLAG_FILLED] <= 1'b1;
      end
      if ((state == S_DECIDE) & accept & head_page & head_no_bitmap) begin
        flags[FLAG_NO_BITMAP] <= 1'b1;
      end
      if (chunk_end & head_page & length_bad) begin
        flags[FLAG_LENGTH] <= 1'b1;
      end

      // Bitmap-valid bits
      if ((state == S_DECIDE) & ~accept & ~hunting & head_clear_all) begin
        bitmap_valid <= 4'd0;
      end else if ((state == S_DECIDE) & accept & head_bitmap) begin
        bitmap_valid <= bitmap_valid & ~own_select;
      end else if (chunk_end & head_bitmap & bitmap_ok) begin
        bitmap_valid <= bitmap_valid | own_select;
      end
    end
  end

  // Lane rows and fill state
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < LANES; i++) begin
        next_row[i] <= 33'd0;
      end
      lane_done <= 4'd0;
      fill_busy <= 4'd0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if ((state == S_OPEN) & record_ready) begin
          next_row[i]  <= {1'b0, head_raw[95:64]};
          lane_done[i] <= 1'b0;
        end else if (fill_write[i]) begin
          next_row[i] <= fill_next[i];
          if (fill_final[i]) begin
            lane_done[i] <= 1'b1;
          end
        end else if (header_write & head_page & own_select[i]) begin
          next_row[i]  <= head_page_end;
          lane_done[i] <= ends_now;
        end

        if (fill_write[i]) begin
          fill_busy[i] <= fill_big[i];
        end else if (fill_active[i]) begin
          fill_busy[i] <= 1'b1;
        end else if (state == S_DECIDE) begin
          fill_busy[i] <= 1'b0;
        end
      end
    end
  end

  // Payload counters
  always_ff @(posedge clk) begin
    if (rst) begin
      remaining    <= 34'd0;
      bitmap_beats <= 7'd0;
      bitmap_full  <= 1'b0;
      payload_done <= 1'b0;
    end else if (state == S_DECIDE) begin
      remaining    <= {2'd0, head_raw[159:128]} - (payload_pop ? {28'd0, in_bytes} : 34'd0);
      bitmap_beats <= {6'd0, payload_pop};
      bitmap_full  <= ~payload_pop | keep_full;
      payload_done <= payload_end;
    end else if (payload_pop) begin
      payload_done <= payload_end;
      remaining   <= remaining - {28'd0, in_bytes};
      bitmap_full <= bitmap_full & keep_full;
      if (~bitmap_beats[6]) begin
        bitmap_beats <= bitmap_beats + 7'd1;
      end
    end
  end

endmodule
