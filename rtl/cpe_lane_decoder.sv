// ============================================================================
// cpe_lane_decoder.sv
// Lane bit window, run header decode and page control
// ============================================================================

module cpe_lane_decoder
  import cpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic        beat_header,
  input  logic        beat_last,
  input  logic [2:0]  beat_bytes,

  input  logic        budget_ok,
  output logic        issue,

  output logic        item_valid,
  output logic        item_packed,
  output logic        item_run,
  output logic        item_repeat,
  output logic        item_load,
  output logic        item_close,
  output logic        item_open,
  output logic        item_setup,
  output logic        item_final,
  output logic        item_group_end,
  output logic        item_error,
  output logic [6:0]  item_rows,
  output logic [63:0] item_data,
  output logic [1:0]  item_header_bytes,
  output logic [6:0]  item_avail,
  output logic [3:0]  item_width,
  output logic [7:0]  item_addr
);

  localparam int CODES = CODES_PER_CYCLE;

  // Decoder states
  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] DECODE = 3'd1;
  localparam logic [2:0] FILL   = 3'd2;
  localparam logic [2:0] DRAIN  = 3'd3;
  localparam logic [2:0] LOAD   = 3'd4;

  // Run modes inside DECODE
  localparam logic [1:0] RUN_HEADER = 2'd0;
  localparam logic [1:0] RUN_PACKED = 2'd1;
  localparam logic [1:0] RUN_REPEAT = 2'd2;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [2:0]   state;
  logic [1:0]   mode;
  logic         chunk_open;
  logic         next_valid;
  logic         next_empty;
  logic [63:0]  next_header;
  logic         close_pending;

  logic [3:0]   page_width;
  logic         page_wide;
  logic [5:0]   page_step;
  logic         group_end;
  logic         page_error;
  logic [12:0]  rows_left;
  logic [12:0]  run_left;
  logic [2:0]   step_codes;
  logic [5:0]   step_bits;
  logic [7:0]   load_addr;

  logic [63:0]  slot_low;
  logic [63:0]  slot_mid;
  logic [63:0]  slot_high;
  logic [1:0]   slot_count;
  logic [6:0]   offset;
  logic [15:0]  head_at;
  logic         tail;
  logic [7:0]   tail_end;

  // ==========================================================================
  // Chunk boundaries
  // ==========================================================================

  logic [1:0] next_kind;
  logic       start;
  logic       close_only;
  logic       take_header;
  logic       take_stray;

  assign next_kind   = next_header[1:0];
  assign start       = (state == IDLE) & next_valid & budget_ok;
  assign close_only  = (state == IDLE) & ~next_valid & close_pending & budget_ok;

  // A chunk without payload frees the header register in its start cycle
  assign take_header = beat_valid & ~chunk_open & beat_header & (~next_valid | start);
  assign take_stray  = beat_valid & ~chunk_open & ~beat_header;

  // ==========================================================================
  // Window fill
  // ==========================================================================

  // The low slot leaves the window one cycle after the offset passes it, so
  // the fill side sees only registered state and in_ready stays off the loop
  logic       in_decode;
  logic       shift;
  logic [1:0] count_after;
  logic       slot_free;
  logic       accept_window;
  logic       accept_drop;
  logic       accept_load;
  logic       accept_payload;
  logic [1:0] target;

  assign in_decode   = state == DECODE;
  assign shift       = in_decode & offset[6];
  assign count_after = (shift & (slot_count != 2'd0)) ? slot_count - 2'd1 : slot_count;
  assign slot_free   = count_after != 2'd3;

  assign accept_window  = beat_valid & chunk_open &
                          ((in_decode & ~tail & slot_free) | (start & (next_kind == LANE_PAGE)));
  assign accept_drop    = beat_valid & chunk_open & ~tail & ((state == FILL) | (state == DRAIN));
  assign accept_load    = beat_valid & chunk_open & (state == LOAD) & budget_ok;
  assign accept_payload = accept_window | accept_drop | accept_load;
  assign beat_ready     = take_header | take_stray | accept_payload;
  assign target         = start ? 2'd0 : count_after;

  // Bytes past the end of the last beat are cleared
  logic [63:0] beat_keep;
  logic [63:0] beat_masked;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      beat_keep[8*b +: 8] = (~beat_last | (3'(b) <= beat_bytes)) ? 8'hFF : 8'h00;
    end
  end

  assign beat_masked = beat_data & beat_keep;

  logic       tail_next;
  logic [3:0] end_bytes;
  logic [7:0] end_bits;

  assign tail_next = start ? (next_empty | (accept_window & beat_last)) : (tail | (accept_payload & beat_last));
  assign end_bytes = {1'b0, beat_bytes} + 4'd1;
  assign end_bits  = {target, 6'd0} + {1'b0, end_bytes, 3'd0};

  // ==========================================================================
  // Alignment
  // ==========================================================================

  logic [191:0] window;
  logic [71:0]  byte_aligned;
  logic [63:0]  aligned;

  assign window       = {slot_high, slot_mid, slot_low};
  assign byte_aligned = 72'(window >> {offset[6:3], 3'd0});
  assign aligned      = 64'(byte_aligned >> offset[2:0]);

  // ==========================================================================
  // Run header
  // ==========================================================================

  // Headers start on a byte. Their three bytes are picked by a one-hot copy
  // of offset[6:3], so the offset loop runs through an AND-OR and not
  // through the wide byte shifter of the code path.
  logic [23:0] head;

  always_comb begin
    head = 24'd0;
    for (int i = 0; i < 16; i++) begin
      head = head | ({24{head_at[i]}} & window[8*i +: 24]);
    end
  end

  logic        more0;
  logic        more1;
  logic        more2;
  logic        too_long;
  logic [1:0]  head_len;
  logic [20:0] head_value;
  logic        head_packed;
  logic [19:0] head_count;
  logic        head_zero;
  logic        head_big;
  logic        head_long;
  logic [2:0]  head_bytes;
  logic [6:0]  head_rows;

  assign more0       = head[7];
  assign more1       = head[15];
  assign more2       = head[23];
  assign too_long    = more0 & more1 & more2;
  assign head_len    = more0 ? (more1 ? 2'd3 : 2'd2) : 2'd1;
  assign head_value  = {(more0 & more1) ? head[22:16] : 7'd0,
                        more0 ? head[14:8] : 7'd0,
                        head[6:0]};
  assign head_packed = head_value[0];
  assign head_count  = head_value[20:1];
  assign head_zero   = head_count == 20'd0;
  assign head_big    = |head_count[19:6];
  assign head_long   = head_big & ((|head_count[19:7]) | (|head_count[5:0]));
  assign head_bytes  = {1'b0, head_len} + (head_packed ? 3'd0 : (page_wide ? 3'd2 : 3'd1));
  assign head_rows   = head_big ? 7'd64 : {1'b0, head_count[5:0]};

  // ==========================================================================
  // Offset update
  // ==========================================================================

  // The one-cycle loop: a 4-bit add for headers, a 7-bit add for codes
  logic [3:0] head_word;
  logic [6:0] offset_head;
  logic [6:0] offset_packed;
  logic [6:0] offset_hold;

  assign head_word     = {1'b0, offset[5:3]} + {1'b0, head_bytes};
  assign offset_head   = {head_word, 3'd0};
  assign offset_packed = {1'b0, offset[5:0]} + {1'b0, step_bits};
  assign offset_hold   = {1'b0, offset[5:0]};

  logic [7:0]  head_base;
  logic [15:0] head_step;
  logic [15:0] at_packed;
  logic [15:0] at_hold;

  assign head_base = head_at[7:0] | head_at[15:8];
  assign head_step = {8'd0, head_base} << head_bytes;
  assign at_packed = 16'd1 << offset_packed[6:3];
  assign at_hold   = {8'd0, head_base};

  // ==========================================================================
  // Actions
  // ==========================================================================

  logic       room_ok;
  logic       exhausted;
  logic       data_mode;
  logic       act_decode;
  logic       act_fill;
  logic       run_out;
  logic       bad_header;
  logic       act;

  // At least 64 bits are held past the offset
  always_comb begin
    case (slot_count)
      2'd3:    room_ok = 1'b1;
      2'd2:    room_ok = offset <= 7'd64;
      2'd1:    room_ok = offset == 7'd0;
      default: room_ok = 1'b0;
    endcase
  end

  assign exhausted  = tail & ({1'b0, offset} >= tail_end);
  assign data_mode  = mode != RUN_REPEAT;
  assign act_decode = in_decode & budget_ok & (~data_mode | (~exhausted & (room_ok | tail)));
  assign run_out    = in_decode & data_mode & exhausted;
  assign bad_header = act_decode & (mode == RUN_HEADER) & too_long;
  assign act_fill   = (state == FILL) & budget_ok;
  assign act        = start | close_only | act_decode | act_fill | accept_load;
  assign issue      = act;

  // ==========================================================================
  // Row accounting
  // ==========================================================================

  logic        head_mode;
  logic        head_run;
  logic        rows_small;
  logic        rows_done;
  logic        final_rows;
  logic [6:0]  segment;
  logic [6:0]  take;
  logic [6:0]  rows_high_less;
  logic [6:0]  rows_low_diff;
  logic [12:0] rows_after_head;
  logic [12:0] rows_after;

  assign head_mode  = mode == RUN_HEADER;
  assign head_run   = ~head_packed & ~too_long;
  assign rows_small = rows_left <= 13'd64;

  // A repeated run of more than 64 rows keeps its whole count in run_left,
  // and the 64 rows of its first segment are taken off as it repeats
  logic [12:0] repeat_rest;
  logic        repeat_small;

  assign repeat_rest  = run_left - 13'd64;
  assign repeat_small = run_left <= 13'd128;

  always_comb begin
    if (state == FILL) begin
      segment = rows_small ? rows_left[6:0] : 7'd64;
    end else begin
      case (mode)
        RUN_PACKED: segment = {4'd0, step_codes};
        RUN_REPEAT: segment = repeat_small ? repeat_rest[6:0] : 7'd64;
        default:    segment = head_run ? head_rows : 7'd0;
      endcase
    end
  end

  // Run headers compare only six count bits with the rows left, because no
  // header can end a page that has more than 64 rows left
  always_comb begin
    if ((state == DECODE) & head_mode) begin
      rows_done = rows_small & head_run & (head_big | ({1'b0, head_count[5:0]} >= rows_left[6:0]));
    end else begin
      rows_done = (rows_left[12:7] == 6'd0) & (rows_left[6:0] <= segment);
    end
  end

  assign final_rows = (act_decode | act_fill) & rows_done;
  assign take       = rows_done ? rows_left[6:0] : segment;

  // Rows left after the item, with the high part ready before the header
  assign rows_high_less  = rows_left[12:6] - 7'd1;
  assign rows_low_diff   = {1'b0, rows_left[5:0]} - {1'b0, head_count[5:0]};
  assign rows_after_head = head_big ? {rows_high_less, rows_left[5:0]} :
                           {rows_low_diff[6] ? rows_high_less : rows_left[12:6], rows_low_diff[5:0]};
  assign rows_after      = ((state == DECODE) & head_mode) ? (head_run ? rows_after_head : rows_left) :
                           rows_left - {6'd0, segment};

  // Runs longer than any page are clipped to 13 bits
  logic [12:0] packed_codes;
  logic [12:0] repeat_rows;
  logic [12:0] packed_left;
  logic [2:0]  next_codes;
  logic [5:0]  next_bits;

  assign packed_codes = (|head_count[19:10]) ? 13'd8184 : {head_count[9:0], 3'd0};
  assign repeat_rows  = (|head_count[19:13]) ? 13'h1FFF : head_count[12:0];
  assign packed_left  = run_left - {10'd0, step_codes};
  assign next_codes   = (packed_left < 13'(CODES)) ? packed_left[2:0] : 3'(CODES);
  assign next_bits    = {3'd0, next_codes} * {2'd0, page_width};

  // ==========================================================================
  // Control
  // ==========================================================================

  logic [3:0] start_width;

  assign start_width = (next_header[7:4] > 4'd10) ? 4'd10 : next_header[7:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      mode          <= RUN_HEADER;
      chunk_open    <= 1'b0;
      next_valid    <= 1'b0;
      close_pending <= 1'b0;
      page_width    <= 4'd0;
      page_wide     <= 1'b0;
      page_step     <= 6'd0;
      group_end     <= 1'b0;
      page_error    <= 1'b0;
      rows_left     <= 13'd0;
      run_left      <= 13'd0;
      step_codes    <= 3'd0;
      step_bits     <= 6'd0;
      load_addr     <= 8'd0;
    end else begin
      if (take_header) begin
        next_valid <= 1'b1;
      end else if (start) begin
        next_valid <= 1'b0;
      end

      if (take_header) begin
        chunk_open <= ~beat_last;
      end else if (accept_payload & beat_last) begin
        chunk_open <= 1'b0;
      end

      if (final_rows) begin
        close_pending <= 1'b1;
      end else if (start | close_only) begin
        close_pending <= 1'b0;
      end

      if (act_decode | act_fill) begin
        rows_left <= rows_after;
      end

      if (accept_load) begin
        load_addr <= load_addr + 8'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            page_width <= start_width;
            page_wide  <= start_width > 4'd8;
            page_step  <= 6'(CODES * start_width);
            group_end  <= next_header[2];
            page_error <= 1'b0;
            rows_left  <= next_header[20:8];
            mode       <= RUN_HEADER;
            load_addr  <= 8'd0;
            case (next_kind)
              LANE_PAGE:   state <= DECODE;
              LANE_ZERO:   state <= FILL;
              LANE_BITMAP: state <= next_empty ? IDLE : LOAD;
              default:     state <= next_empty ? IDLE : DRAIN;
            endcase
          end
        end

        DECODE: begin
          if (run_out | bad_header) begin
            state      <= FILL;
            page_error <= 1'b1;
          end else if (final_rows) begin
            state <= tail_next ? IDLE : DRAIN;
          end
        end

        FILL: begin
          if (final_rows) begin
            state <= tail_next ? IDLE : DRAIN;
          end
        end

        DRAIN: begin
          if (tail_next) begin
            state <= IDLE;
          end
        end

        default: begin
          if (accept_load & beat_last) begin
            state <= IDLE;
          end
        end
      endcase

      // Run registers are free after the final item, so the page end does
      // not gate them
      if (act_decode) begin
        case (mode)
          RUN_HEADER: begin
            if (head_packed) begin
              if (~head_zero) begin
                mode       <= RUN_PACKED;
                run_left   <= packed_codes;
                step_codes <= 3'(CODES);
                step_bits  <= page_step;
              end
            end else if (head_long) begin
              mode     <= RUN_REPEAT;
              run_left <= repeat_rows;
            end
          end
          RUN_PACKED: begin
            run_left   <= packed_left;
            step_codes <= next_codes;
            step_bits  <= next_bits;
            if (packed_left == 13'd0) begin
              mode <= RUN_HEADER;
            end
          end
          default: begin
            run_left <= repeat_rest;
            if (repeat_small) begin
              mode <= RUN_HEADER;
            end
          end
        endcase
      end
    end
  end

  // Header register
  always_ff @(posedge clk) begin
    if (take_header) begin
      next_header <= beat_data;
      next_empty  <= beat_last;
    end
  end

  // ==========================================================================
  // Window
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= 2'd0;
      offset     <= 7'd0;
      head_at    <= 16'd1;
      tail       <= 1'b0;
      tail_end   <= 8'd0;
    end else begin
      tail <= tail_next;

      if (start) begin
        slot_count <= {1'b0, accept_window};
        offset     <= 7'd0;
        head_at    <= 16'd1;
        tail_end   <= accept_window ? end_bits : 8'd0;
      end else if (in_decode) begin
        slot_count <= count_after + {1'b0, accept_window};

        if (~act_decode) begin
          offset  <= offset_hold;
          head_at <= at_hold;
        end else if (mode == RUN_HEADER) begin
          offset  <= offset_head;
          head_at <= head_step;
        end else if (mode == RUN_PACKED) begin
          offset  <= offset_packed;
          head_at <= at_packed;
        end else begin
          offset  <= offset_hold;
          head_at <= at_hold;
        end

        if (accept_window & beat_last) begin
          tail_end <= end_bits;
        end else if (shift) begin
          tail_end <= (tail_end < 8'd64) ? 8'd0 : tail_end - 8'd64;
        end
      end
    end
  end

  // Slots, each on its own clock gate
  logic clk_low;
  logic clk_mid;
  logic clk_high;
  logic fill_low;
  logic fill_mid;
  logic fill_high;

  assign fill_low  = accept_window & (target == 2'd0);
  assign fill_mid  = accept_window & (target == 2'd1);
  assign fill_high = accept_window & (target == 2'd2);

  cpe_clock_gate u_gate_low (
    .clk         (clk),
    .enable      (fill_low | shift),
    .rst         (rst),
    .test_enable (test_enable),
    .gated_clk   (clk_low)
  );

  cpe_clock_gate u_gate_mid (
    .clk         (clk),
    .enable      (fill_mid | shift),
    .rst         (rst),
    .test_enable (test_enable),
    .gated_clk   (clk_mid)
  );

  cpe_clock_gate u_gate_high (
    .clk         (clk),
    .enable      (fill_high | shift),
    .rst         (rst),
    .test_enable (test_enable),
    .gated_clk   (clk_high)
  );

  // Slots are reset so that a header read past the end of a short payload
  // never sees unknown bits in simulation
  always_ff @(posedge clk_low) begin
    if (rst) begin
      slot_low <= 64'd0;
    end else begin
      slot_low <= fill_low ? beat_masked : slot_mid;
    end
  end

  always_ff @(posedge clk_mid) begin
    if (rst) begin
      slot_mid <= 64'd0;
    end else begin
      slot_mid <= fill_mid ? beat_masked : slot_high;
    end
  end

  always_ff @(posedge clk_high) begin
    if (rst) begin
      slot_high <= 64'd0;
    end else begin
      slot_high <= fill_high ? beat_masked : 64'd0;
    end
  end

  // ==========================================================================
  // Items
  // ==========================================================================

  logic [7:0] avail_span;
  logic [6:0] avail;

  assign avail_span = tail_end - {1'b0, offset};
  always_comb begin
    if (~tail) begin
      avail = 7'd64;
    end else if (exhausted) begin
      avail = 7'd0;
    end else if (avail_span >= 8'd64) begin
      avail = 7'd64;
    end else begin
      avail = avail_span[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      item_valid     <= 1'b0;
      item_packed    <= 1'b0;
      item_run       <= 1'b0;
      item_repeat    <= 1'b0;
      item_load      <= 1'b0;
      item_close     <= 1'b0;
      item_open      <= 1'b0;
      item_setup     <= 1'b0;
      item_final     <= 1'b0;
      item_group_end <= 1'b0;
      item_error     <= 1'b0;
    end else begin
      item_valid     <= act;
      item_packed    <= act_decode & (mode == RUN_PACKED);
      item_run       <= act_decode & head_mode & head_run;
      item_repeat    <= act_decode & (mode == RUN_REPEAT);
      item_load      <= accept_load;
      item_close     <= (start | close_only) & close_pending;
      item_open      <= start & ((next_kind == LANE_PAGE) | (next_kind == LANE_ZERO));
      item_setup     <= start & (next_kind == LANE_BITMAP);
      item_final     <= final_rows;
      item_group_end <= group_end;
      item_error     <= page_error & (act_fill | ((start | close_only) & close_pending));
    end
  end

  always_ff @(posedge clk) begin
    item_rows         <= (act_decode | act_fill) ? take : 7'd0;
    item_header_bytes <= head_len;
    item_avail        <= avail;
    item_width        <= page_width;
    item_addr         <= load_addr;
  end

  // Item data on its own clock gate
  logic clk_item;

  cpe_clock_gate u_gate_item (
    .clk         (clk),
    .enable      (act),
    .rst         (rst),
    .test_enable (test_enable),
    .gated_clk   (clk_item)
  );

  always_ff @(posedge clk_item) begin
    if (accept_load) begin
      item_data <= beat_data;
    end else if (start | close_only) begin
      item_data <= next_header;
    end else begin
      item_data <= aligned;
    end
  end

endmodule
