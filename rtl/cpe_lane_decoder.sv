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
  output logic        item_counted,
  output logic        item_group_end,
  output logic        item_error,
  output logic [6:0]  item_rows,
  output logic [71:0] item_data,
  output logic [2:0]  item_bit,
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
  logic         room;
  logic         run_dry;
  logic         tail;
  logic [7:0]   tail_end;

  // ==========================================================================
  // Chunk boundaries
  // ==========================================================================

  // The page's rows are counted here as code extraction counts them, so
  // that the next chunk can start in the cycle after the final item.
  logic [1:0] next_kind;
  logic       finish;
  logic       ending;
  logic       lead;
  logic       start;
  logic       close_only;
  logic       take_header;
  logic       take_stray;

  assign next_kind   = next_header[1:0];
  assign ending      = finish & ((state == DECODE) | (state == FILL));
  assign lead        = (state == IDLE) | (ending & tail);
  assign start       = lead & next_valid & budget_ok;
  assign close_only  = lead & ~next_valid & (close_pending | ending) & budget_ok;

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

  // Whole bytes only here. Code extraction makes the last shift by
  // offset[2:0], which keeps this path short.
  logic [191:0] window;
  logic [71:0]  byte_aligned;

  assign window       = {slot_high, slot_mid, slot_low};
  assign byte_aligned = 72'(window >> {offset[6:3], 3'd0});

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
  logic        head_big;
  logic        head_run;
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
  assign head_big    = |head_count[19:6];
  assign head_run    = ~head_packed & ~too_long;
  assign head_rows   = head_run ? (head_big ? 7'd64 : {1'b0, head_count[5:0]}) : 7'd0;

  // Run registers and mode change
  logic        enter_packed;
  logic        enter_repeat;
  logic [12:0] head_left;

  assign enter_packed = head_packed & (head_count != 20'd0);
  assign enter_repeat = head_run & head_big & ((|head_count[19:7]) | (|head_count[5:0]));

  // Runs longer than any page are clipped to 13 bits
  assign head_left = head_packed ? ((|head_count[19:10]) ? 13'd8184 : {head_count[9:0], 3'd0}) :
                                   ((|head_count[19:13]) ? 13'h1FFF : head_count[12:0]);

  // Bytes taken: the header and the value of a repeated run
  logic [4:0] head_take;

  assign head_take[0] = ~more0 & head_packed;
  assign head_take[1] = (more0 & ~more1 & head_packed) | (~more0 & ~head_packed & ~page_wide);
  assign head_take[2] = (more0 & more1 & head_packed) | (more0 & ~more1 & ~head_packed & ~page_wide) |
                        (~more0 & ~head_packed & page_wide);
  assign head_take[3] = (more0 & more1 & ~head_packed & ~page_wide) | (more0 & ~more1 & ~head_packed & page_wide);
  assign head_take[4] = more0 & more1 & ~head_packed & page_wide;

  // ==========================================================================
  // Offset update
  // ==========================================================================

  // The one-cycle loop. A header moves the offset by one to five bytes, and
  // each outcome is ready before the header is, so the header only selects.
  logic [6:0]  offset_head;
  logic [6:0]  offset_packed;
  logic [6:0]  offset_hold;
  logic [7:0]  head_base;
  logic [15:0] head_step;
  logic [15:0] at_packed;
  logic [15:0] at_hold;

  always_comb begin
    offset_head = 7'd0;
    head_step   = 16'd0;
    for (int k = 0; k < 5; k++) begin
      offset_head = offset_head | ({7{head_take[k]}} & {4'({1'b0, offset[5:3]} + 4'(k + 1)), 3'd0});
      head_step   = head_step | ({16{head_take[k]}} & 16'({8'd0, head_base} << (k + 1)));
    end
  end

  assign offset_packed = {1'b0, offset[5:0]} + {1'b0, step_bits};
  assign offset_hold   = {1'b0, offset[5:0]};
  assign head_base     = head_at[7:0] | head_at[15:8];
  assign at_packed     = 16'd1 << offset_packed[6:3];
  assign at_hold       = {8'd0, head_base};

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

  assign exhausted  = tail & ({1'b0, offset} >= tail_end);
  assign data_mode  = mode != RUN_REPEAT;
  assign act_decode = in_decode & ~finish & budget_ok & (~data_mode | (~run_dry & (room | tail)));
  assign run_out    = in_decode & data_mode & run_dry;

  // Data and end checks come from flags set a cycle ahead, so the decode
  // enable is ready early. The room flag assumes the largest item (under
  // 64 bits) whenever the decoder acts. The end flag is a cycle late, and
  // the one item decoded past the end holds only rows that the payload did
  // not give, which code extraction zeroes and marks as an error.
  logic [1:0] count_next;

  assign count_next = count_after + {1'b0, accept_window};

  always_comb begin
    if (act_decode) begin
      room_ok = (count_next == 2'd3) | ((count_next == 2'd2) & (offset[5:0] == 6'd0));
    end else begin
      case (count_next)
        2'd3:    room_ok = 1'b1;
        2'd2:    room_ok = 1'b1;
        2'd1:    room_ok = offset[5:0] == 6'd0;
        default: room_ok = 1'b0;
      endcase
    end
  end

  assign bad_header = act_decode & (mode == RUN_HEADER) & too_long;

  // Next offset as an AND-OR of candidates, the header one last
  logic        step_head;
  logic        step_packed;
  logic        step_hold;
  logic [6:0]  offset_next;
  logic [15:0] head_at_next;

  assign step_head    = act_decode & (mode == RUN_HEADER);
  assign step_packed  = act_decode & (mode == RUN_PACKED);
  assign step_hold    = ~step_head & ~step_packed;
  assign offset_next  = ({7{step_head}} & offset_head) | ({7{step_packed}} & offset_packed) |
                        ({7{step_hold}} & offset_hold);
  assign head_at_next = ({16{step_head}} & head_step) | ({16{step_packed}} & at_packed) |
                        ({16{step_hold}} & at_hold);

  assign act_fill = (state == FILL) & ~finish & budget_ok;
  assign act      = start | close_only | act_decode | act_fill | accept_load;
  assign issue    = act;

  // ==========================================================================
  // Segments
  // ==========================================================================

  // Items carry their full segment. Code extraction cuts the final one to
  // the rows that are left and drops any item decoded after it.
  logic        head_mode;
  logic [6:0]  segment;

  assign head_mode = mode == RUN_HEADER;

  // A repeated run of more than 64 rows keeps its whole count in run_left,
  // and the 64 rows of its first segment are taken off as it repeats
  logic [12:0] repeat_rest;
  logic        repeat_small;

  assign repeat_rest  = run_left - 13'd64;
  assign repeat_small = run_left <= 13'd128;

  always_comb begin
    if (state == FILL) begin
      segment = 7'd64;
    end else begin
      case (mode)
        RUN_PACKED: segment = {4'd0, step_codes};
        RUN_REPEAT: segment = repeat_small ? repeat_rest[6:0] : 7'd64;
        default:    segment = head_rows;
      endcase
    end
  end

  logic [12:0] packed_left;
  logic [2:0]  next_codes;
  logic [5:0]  next_bits;

  assign packed_left = run_left - {10'd0, step_codes};
  assign next_codes  = (packed_left < 13'(CODES)) ? packed_left[2:0] : 3'(CODES);
  assign next_bits   = {3'd0, next_codes} * {2'd0, page_width};

  // ==========================================================================
  // Page rows
  // ==========================================================================

  logic [12:0] page_left;
  logic        page_live;
  logic        counted;
  logic        final_item;

  assign counted    = act_decode | act_fill;
  assign final_item = counted & page_live & (page_left <= {6'd0, segment});

  always_ff @(posedge clk) begin
    if (rst) begin
      page_left <= 13'd0;
      page_live <= 1'b0;
      finish    <= 1'b0;
    end else begin
      finish <= final_item;
      if (start & ((next_kind == LANE_PAGE) | (next_kind == LANE_ZERO))) begin
        page_left <= next_header[20:8];
        page_live <= 1'b1;
      end else if (counted & page_live) begin
        page_left <= page_left - {6'd0, segment};
        if (final_item) begin
          page_live <= 1'b0;
        end
      end
    end
  end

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

      if (start | close_only) begin
        close_pending <= 1'b0;
      end else if (ending) begin
        close_pending <= 1'b1;
      end

      if (accept_load) begin
        load_addr <= load_addr + 8'd1;
      end

      if (start) begin
        page_width <= start_width;
        page_wide  <= start_width > 4'd8;
        page_step  <= 6'(CODES * start_width);
        group_end  <= next_header[2];
        page_error <= 1'b0;
        mode       <= RUN_HEADER;
        load_addr  <= 8'd0;
        case (next_kind)
          LANE_PAGE:   state <= DECODE;
          LANE_ZERO:   state <= FILL;
          LANE_BITMAP: state <= next_empty ? IDLE : LOAD;
          default:     state <= next_empty ? IDLE : DRAIN;
        endcase
      end else begin
        case (state)
          DECODE: begin
            if (ending) begin
              state <= tail_next ? IDLE : DRAIN;
            end else if (run_out | bad_header) begin
              state      <= FILL;
              page_error <= 1'b1;
            end
          end

          FILL: begin
            if (ending) begin
              state <= tail_next ? IDLE : DRAIN;
            end
          end

          DRAIN: begin
            if (tail_next) begin
              state <= IDLE;
            end
          end

          LOAD: begin
            if (accept_load & beat_last) begin
              state <= IDLE;
            end
          end

          default: ;
        endcase
      end

      // Run registers are free after the final item and in header mode, so
      // neither the page end nor the run kind gates them
      if (act_decode) begin
        case (mode)
          RUN_HEADER: begin
            run_left   <= head_left;
            step_codes <= 3'(CODES);
            step_bits  <= page_step;
            if (enter_packed) begin
              mode <= RUN_PACKED;
            end else if (enter_repeat) begin
              mode <= RUN_REPEAT;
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
      room       <= 1'b0;
      run_dry    <= 1'b0;
      tail       <= 1'b0;
      tail_end   <= 8'd0;
    end else begin
      tail    <= tail_next;
      run_dry <= in_decode & ~start & exhausted;

      if (start) begin
        slot_count <= {1'b0, accept_window};
        offset     <= 7'd0;
        head_at    <= 16'd1;
        room       <= accept_window;
        tail_end   <= accept_window ? end_bits : 8'd0;
      end else if (in_decode) begin
        slot_count <= count_next;
        room       <= room_ok;
        offset     <= offset_next;
        head_at    <= head_at_next;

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
      item_counted   <= 1'b0;
      item_group_end <= 1'b0;
      item_error     <= 1'b0;
    end else begin
      item_valid     <= act;
      item_packed    <= act_decode & (mode == RUN_PACKED);
      item_run       <= act_decode & head_mode & head_run;
      item_repeat    <= act_decode & (mode == RUN_REPEAT);
      item_load      <= accept_load;
      item_close     <= (start | close_only) & (close_pending | ending);
      item_open      <= start & ((next_kind == LANE_PAGE) | (next_kind == LANE_ZERO));
      item_setup     <= start & (next_kind == LANE_BITMAP);
      item_counted   <= act_decode | act_fill;
      item_group_end <= group_end;
      item_error     <= page_error & act_fill;
    end
  end

  always_ff @(posedge clk) begin
    item_rows         <= (act_decode | act_fill) ? segment : 7'd0;
    item_header_bytes <= head_len;
    item_bit          <= (accept_load | start | close_only) ? 3'd0 : offset[2:0];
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
      item_data <= {8'd0, beat_data};
    end else if (start | close_only) begin
      item_data <= {8'd0, next_header};
    end else begin
      item_data <= byte_aligned;
    end
  end

endmodule
