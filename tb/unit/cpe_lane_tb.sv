// ============================================================================
// cpe_lane_tb.sv
// Unit testbench for the hardened lane
// ============================================================================

`timescale 1ns / 1ps

module cpe_lane_tb;

  import cpe_pkg::*;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [63:0] in_data = 64'd0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        in_header = 1'b0;
  logic        in_last = 1'b0;
  logic [2:0]  in_bytes = 3'd0;
  logic        sel_valid;
  logic        sel_last;
  logic [63:0] sel_word;
  logic [31:0] sel_row;
  logic        sel_error;
  logic        sel_credit = 1'b0;
  logic        stat_decode_error;
  logic [1:0]  scan_out;

  always #0.5 clk = ~clk;

  cpe_lane u_lane (
    .clk_core          (clk),
    .rst_core_n        (rst_core_n),
    .in_data           (in_data),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_header         (in_header),
    .in_last           (in_last),
    .in_bytes          (in_bytes),
    .sel_valid         (sel_valid),
    .sel_last          (sel_last),
    .sel_word          (sel_word),
    .sel_row           (sel_row),
    .sel_error         (sel_error),
    .sel_credit        (sel_credit),
    .stat_decode_error (stat_decode_error),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (2'b00),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Stimulus and expectation queues
  // ==========================================================================

  logic [63:0] beat_data_q [$];
  bit          beat_header_q [$];
  bit          beat_last_q [$];
  logic [2:0]  beat_bytes_q [$];

  logic [63:0] want_word [$];
  int unsigned want_row [$];
  bit          want_last [$];
  bit          want_error [$];

  int          failures = 0;
  longint      cycle = 0;
  int          gap_percent = 0;
  int          credit_delay = 4;
  bit          credit_hold = 1'b0;
  longint      first_accept = -1;
  longint      last_word = 0;
  int          words_seen = 0;
  int          credits_back = 0;
  int          max_outstanding = 0;
  int          error_pulses = 0;
  int          error_pages = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Source
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_core_n) begin
      in_valid <= 1'b0;
    end else begin
      bit offer;
      if (in_valid && in_ready) begin
        void'(beat_data_q.pop_front());
        void'(beat_header_q.pop_front());
        void'(beat_last_q.pop_front());
        void'(beat_bytes_q.pop_front());
        if (first_accept < 0) begin
          first_accept = cycle;
        end
      end
      if (in_valid && !in_ready) begin
        offer = 1'b1;
      end else begin
        offer = (beat_data_q.size() != 0) && ($urandom_range(99) >= gap_percent);
      end
      in_valid <= offer;
      if (offer) begin
        in_data   <= beat_data_q[0];
        in_header <= beat_header_q[0];
        in_last   <= beat_last_q[0];
        in_bytes  <= beat_bytes_q[0];
      end
    end
  end

  // ==========================================================================
  // Sink and credit return
  // ==========================================================================

  longint credit_due [$];

  always @(posedge clk) begin
    if (!rst_core_n) begin
      sel_credit <= 1'b0;
    end else begin
      if (stat_decode_error) begin
        error_pulses++;
      end
      if (sel_valid) begin
        words_seen++;
        last_word = cycle;
        credit_due.push_back(cycle + credit_delay);
        if (want_word.size() == 0) begin
          $display("FAIL unexpected word row=%0d word=%h", sel_row, sel_word);
          failures++;
        end else begin
          if (sel_word !== want_word[0] || sel_row !== want_row[0] || sel_last !== want_last[0] ||
              (want_last[0] && sel_error !== want_error[0])) begin
            if (failures < 20) begin
              $display("FAIL word %0d: got row=%0d last=%0b err=%0b %h, want row=%0d last=%0b err=%0b %h",
                       words_seen, sel_row, sel_last, sel_error, sel_word,
                       want_row[0], want_last[0], want_error[0], want_word[0]);
            end
            failures++;
          end
          void'(want_word.pop_front());
          void'(want_row.pop_front());
          void'(want_last.pop_front());
          void'(want_error.pop_front());
        end
      end
      if (words_seen - credits_back > max_outstanding) begin
        max_outstanding = words_seen - credits_back;
      end
      if (!credit_hold && credit_due.size() != 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        credits_back++;
        sel_credit <= 1'b1;
      end else begin
        sel_credit <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Decoder invariant
  // ==========================================================================

  // The one-hot header position must follow the binary offset
  always @(posedge clk) begin
    if (rst_core_n && u_lane.u_decoder.state == 3'd1 &&
        u_lane.u_decoder.head_at !== (16'd1 << u_lane.u_decoder.offset[6:3])) begin
      if (failures < 20) begin
        $display("FAIL header position %h at offset %0d", u_lane.u_decoder.head_at, u_lane.u_decoder.offset);
      end
      failures++;
    end
  end

  // ==========================================================================
  // Reference bitmap and word model
  // ==========================================================================

  logic [15:0] ref_bitmap [1024];
  logic [15:0] ref_mask = 16'd0;
  bit          ref_invert = 1'b0;

  bit          model_fresh = 1'b1;
  int unsigned model_row = 0;
  int          model_pos = 0;
  logic [63:0] model_bits = 64'd0;
  bit          model_error = 1'b0;

  function automatic bit ref_select(int code);
    return ((ref_bitmap[code] & ref_mask) != 16'd0) ^ ref_invert;
  endfunction

  task automatic push_word(logic [63:0] word, int unsigned row, bit last, bit error);
    want_word.push_back(word);
    want_row.push_back(row);
    want_last.push_back(last);
    want_error.push_back(error);
  endtask

  bit page_bits [$];

  task automatic model_page(int unsigned row_base, bit group_end, bit page_error);
    if (model_fresh) begin
      model_row   = row_base;
      model_pos   = 0;
      model_bits  = 64'd0;
      model_fresh = 1'b0;
    end
    foreach (page_bits[i]) begin
      model_bits[model_pos] = page_bits[i];
      model_pos++;
      if (model_pos == 64) begin
        push_word(model_bits, model_row, 1'b0, 1'b0);
        model_row  += 64;
        model_pos   = 0;
        model_bits  = 64'd0;
      end
    end
    model_error |= page_error;
    if (page_error) begin
      error_pages++;
    end
    if (group_end) begin
      if (model_pos != 0) begin
        push_word(model_bits, model_row, 1'b1, model_error);
      end else begin
        want_last[want_last.size() - 1]   = 1'b1;
        want_error[want_error.size() - 1] = model_error;
      end
      model_fresh = 1'b1;
      model_error = 1'b0;
      model_pos   = 0;
      model_bits  = 64'd0;
    end
  endtask

  // ==========================================================================
  // Lane chunks
  // ==========================================================================

  byte unsigned payload [$];

  task automatic push_beat(logic [63:0] data, bit header, bit last, logic [2:0] bytes);
    beat_data_q.push_back(data);
    beat_header_q.push_back(header);
    beat_last_q.push_back(last);
    beat_bytes_q.push_back(bytes);
  endtask

  task automatic push_chunk(logic [63:0] header);
    int count;
    count = payload.size();
    push_beat(header, 1'b1, count == 0, 3'd7);
    for (int start = 0; start < count; start += 8) begin
      logic [63:0] data;
      int          used;
      data = 64'd0;
      used = (count - start > 8) ? 8 : count - start;
      for (int b = 0; b < used; b++) begin
        data[8*b +: 8] = payload[start + b];
      end
      push_beat(data, 1'b0, start + 8 >= count, 3'(used - 1));
    end
  endtask

  task automatic add_bitmap(logic [15:0] mask, bit invert, int density);
    logic [63:0] header;
    for (int c = 0; c < 1024; c++) begin
      logic [15:0] entry;
      entry = 16'd0;
      for (int b = 0; b < 16; b++) begin
        entry[b] = $urandom_range(99) < density;
      end
      ref_bitmap[c] = entry;
    end
    ref_mask   = mask;
    ref_invert = invert;
    payload.delete();
    for (int c = 0; c < 1024; c++) begin
      payload.push_back(ref_bitmap[c][7:0]);
      payload.push_back(ref_bitmap[c][15:8]);
    end
    header = {32'd0, 7'd0, invert, mask, 6'd0, LANE_BITMAP};
    push_chunk(header);
  endtask

  // A load of the wrong length still writes beat a to address a mod 256
  task automatic add_bitmap_beats(logic [15:0] mask, bit invert, int beats);
    ref_mask   = mask;
    ref_invert = invert;
    payload.delete();
    for (int a = 0; a < beats; a++) begin
      for (int c = 0; c < 4; c++) begin
        logic [15:0] entry;
        entry = 16'($urandom());
        ref_bitmap[4 * (a % 256) + c] = entry;
        payload.push_back(entry[7:0]);
        payload.push_back(entry[15:8]);
      end
    end
    push_chunk({32'd0, 7'd0, invert, mask, 6'd0, LANE_BITMAP});
  endtask

  // A chunk of an unknown kind is drained and makes no rows
  task automatic add_unknown(int bytes);
    payload.delete();
    repeat (bytes) payload.push_back(8'($urandom_range(255)));
    push_chunk({32'd0, 30'd0, 2'd3});
  endtask

  task automatic add_zero(int rows, int unsigned row_base, bit group_end);
    payload.delete();
    push_chunk({row_base, 11'd0, 13'(rows), 4'd0, 1'b0, group_end, LANE_ZERO});
    page_bits.delete();
    for (int r = 0; r < rows; r++) begin
      page_bits.push_back(1'b0);
    end
    model_page(row_base, group_end, 1'b0);
  endtask

  // Page bit stream, the code of every row and the bit at which it is complete
  bit     stream [$];
  int     row_code [$];
  longint row_end [$];
  int     page_runs = 0;

  task automatic put_bits(longint value, int count);
    for (int b = 0; b < count; b++) begin
      stream.push_back(value[b]);
    end
  endtask

  task automatic put_uleb(longint value);
    do begin
      logic [7:0] b;
      b = 8'(value & 7'h7F);
      value = value >> 7;
      if (value != 0) begin
        b[7] = 1'b1;
      end
      put_bits(b, 8);
    end while (value != 0);
  endtask

  // Styles: 0 mixed runs, 1 one long packed run, 2 repeated runs of 1 to 64
  // Faults: 0 none, 1 truncated, 2 four-byte header, 3 no payload, 4 trailing bytes
  task automatic add_page(int width, int rows, int unsigned row_base, bit group_end, int style, int fault);
    int  value_bytes;
    int  fault_run;
    bit  broken;
    longint need;
    longint length;
    bit  page_error;

    stream.delete();
    row_code.delete();
    row_end.delete();
    value_bytes = (width + 7) / 8;
    fault_run   = (fault == 2) ? $urandom_range(3) : -1;
    broken      = 1'b0;

    for (int run = 0; (row_code.size() < rows) && !broken; run++) begin
      int kind;
      case (style)
        1:       kind = 1;
        2:       kind = 0;
        default: kind = $urandom_range(1);
      endcase
      if (run == fault_run) begin
        put_bits(8'h80, 8);
        put_bits(8'h80, 8);
        put_bits(8'h80, 8);
        put_bits(8'h01, 8);
        repeat ($urandom_range(12)) put_bits($urandom_range(255), 8);
        broken = 1'b1;
      end else if (kind == 0) begin
        longint n;
        longint raw;
        int     value;
        case (style)
          2: n = $urandom_range(64, 1);
          default: begin
            case ($urandom_range(9))
              0:       n = 0;
              1, 2:    n = $urandom_range(300, 65);
              3:       n = $urandom_range(1000000, 5000);
              default: n = $urandom_range(64, 1);
            endcase
          end
        endcase
        value = $urandom_range((1 << width) - 1);
        raw   = (longint'($urandom()) << width) | value;
        put_uleb(2 * n);
        put_bits(raw, 8 * value_bytes);
        for (longint i = 0; i < n && row_code.size() < rows; i++) begin
          row_code.push_back(value);
          row_end.push_back(stream.size());
        end
        page_runs++;
      end else begin
        longint groups;
        longint start;
        int     count;
        case (style)
          1: groups = (rows + 7) / 8;
          default: begin
            case ($urandom_range(9))
              0:       groups = 0;
              1:       groups = $urandom_range(20000, 1100);
              default: groups = $urandom_range(12, 1);
            endcase
          end
        endcase
        put_uleb(2 * groups + 1);
        start = stream.size();
        count = (groups * 8 > rows - row_code.size() + 16) ? rows - row_code.size() + 16 : int'(groups * 8);
        for (int i = 0; i < count; i++) begin
          int value;
          value = $urandom_range((1 << width) - 1);
          put_bits(value, width);
          if (row_code.size() < rows) begin
            row_code.push_back(value);
            row_end.push_back(start + longint'(i + 1) * width);
          end
        end
        while (stream.size() % 8 != 0) begin
          stream.push_back(1'($urandom_range(1)));
        end
      end
    end

    // Payload length
    if (broken) begin
      need = 64'h7FFF_FFFF_FFFF_FFFF;
      while (row_code.size() < rows) begin
        row_code.push_back(0);
        row_end.push_back(need);
      end
    end else begin
      need = row_end[rows - 1];
    end
    length = stream.size() / 8;
    if (!broken && (stream.size() > need + 64) && ($urandom_range(1) == 1)) begin
      length = (need + 7) / 8;
    end
    case (fault)
      1: length = $urandom_range(int'((need + 7) / 8) - 1);
      3: length = 0;
      default: ;
    endcase

    payload.delete();
    for (longint b = 0; b < length; b++) begin
      logic [7:0] data;
      for (int i = 0; i < 8; i++) begin
        data[i] = stream[8 * b + i];
      end
      payload.push_back(data);
    end
    if (fault == 4) begin
      repeat ($urandom_range(24, 1)) payload.push_back(8'($urandom_range(255)));
    end

    push_chunk({row_base, 11'd0, 13'(rows), 4'(width), 1'b0, group_end, LANE_PAGE});

    page_bits.delete();
    page_error = 1'b0;
    for (int r = 0; r < rows; r++) begin
      if (row_end[r] <= 8 * length) begin
        page_bits.push_back(ref_select(row_code[r]));
      end else begin
        page_bits.push_back(1'b0);
        page_error = 1'b1;
      end
    end
    model_page(row_base, group_end, page_error);
  endtask

  // ==========================================================================
  // Phase control
  // ==========================================================================

  task automatic wait_drained(string name);
    longint limit;
    limit = cycle + 2000000;
    while ((beat_data_q.size() != 0 || want_word.size() != 0) && cycle < limit) begin
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
    if (beat_data_q.size() != 0 || want_word.size() != 0) begin
      $display("FAIL %s: %0d beats and %0d words left", name, beat_data_q.size(), want_word.size());
      failures++;
    end
  endtask

  task automatic start_phase();
    first_accept = -1;
  endtask

  int unsigned group_row;

  task automatic random_traffic(int pages);
    int unsigned row;
    row = group_row;
    for (int p = 0; p < pages; p++) begin
      int  pick;
      int  rows;
      bit  group_end;
      pick      = $urandom_range(99);
      rows      = ($urandom_range(3) == 0) ? $urandom_range(4096, 1) : $urandom_range(300, 1);
      group_end = $urandom_range(3) == 0;
      if (pick < 3) begin
        add_bitmap(16'(1 << $urandom_range(15)) | 16'(1 << $urandom_range(15)), 1'($urandom_range(1)), 30);
      end else if (pick < 13) begin
        add_zero(rows, row, group_end);
      end else begin
        int fault;
        fault = ($urandom_range(99) < 15) ? $urandom_range(4, 1) : 0;
        add_page($urandom_range(10, 1), rows, row, group_end, $urandom_range(2), fault);
      end
      row += rows;
      if (group_end) begin
        row = $urandom();
      end
    end
    group_row = row;
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int seed;
    longint rows_total;
    longint runs_total;
    real    codes_rate;
    real    runs_rate;
    real    short_codes_rate;
    real    short_runs_rate;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("cpe_lane_tb: seed %0d, %0d codes per cycle", seed, CODES_PER_CYCLE);
    void'($urandom(seed));

    repeat (20) @(posedge clk);
    rst_core_n = 1'b1;
    repeat (5) @(posedge clk);

    // Directed pages
    add_bitmap(16'h0101, 1'b0, 30);
    add_page(10, 200, 1000, 1'b0, 1, 0);
    add_page(3, 100, 1200, 1'b0, 2, 0);
    add_zero(70, 1300, 1'b0);
    add_page(7, 58, 1370, 1'b1, 0, 0);
    add_page(9, 64, 5000, 1'b1, 2, 0);
    add_page(1, 128, 6000, 1'b1, 1, 0);
    add_page(5, 40, 7000, 1'b0, 0, 1);
    add_page(5, 40, 7040, 1'b0, 0, 2);
    add_page(5, 40, 7080, 1'b0, 0, 3);
    add_page(5, 40, 7120, 1'b1, 0, 4);
    add_bitmap(16'h8000, 1'b1, 50);
    add_page(10, 333, 9000, 1'b1, 0, 0);
    add_zero(1, 10000, 1'b1);
    add_zero(4096, 10001, 1'b1);
    add_unknown(20);
    add_bitmap_beats(16'h0F0F, 1'b0, 100);
    add_page(10, 500, 15000, 1'b0, 0, 0);
    add_unknown(0);
    add_bitmap_beats(16'h00FF, 1'b1, 300);
    add_page(8, 500, 15500, 1'b1, 0, 0);
    add_bitmap(16'h3C3C, 1'b0, 30);
    wait_drained("directed");

    // Random traffic with gaps and slow credits
    gap_percent  = 20;
    credit_delay = 12;
    group_row    = 20000;
    random_traffic(300);
    wait_drained("random");

    // Credits held back until the lane stops
    gap_percent  = 0;
    credit_delay = 4;
    credit_hold  = 1'b1;
    add_bitmap(16'h00F0, 1'b0, 25);
    for (int p = 0; p < 12; p++) begin
      add_page(4, 1024, 100000 + 1024 * p, p == 11, 2, 0);
    end
    repeat (4000) @(posedge clk);
    if (words_seen - credits_back != LANE_CREDITS) begin
      $display("FAIL credit stall: %0d words outstanding, want %0d", words_seen - credits_back, LANE_CREDITS);
      failures++;
    end
    credit_hold = 1'b0;
    wait_drained("credit");

    // Bit-packed throughput
    for (int p = 0; p < 8; p++) begin
      add_page(10, 4096, 200000 + 4096 * p, p % 4 == 3, 1, 0);
    end
    rows_total = 8 * 4096;
    start_phase();
    wait_drained("packed rate");
    codes_rate = real'(rows_total) / real'(last_word - first_accept);

    // Repeated-run throughput
    page_runs = 0;
    for (int p = 0; p < 8; p++) begin
      add_page($urandom_range(10, 1), 4096, 300000 + 4096 * p, p % 4 == 3, 2, 0);
    end
    runs_total = page_runs;
    start_phase();
    wait_drained("repeat rate");
    runs_rate = real'(runs_total) / real'(last_word - first_accept);

    // Page cost on 1,024-row pages
    for (int p = 0; p < 16; p++) begin
      add_page(10, 1024, 400000 + 1024 * p, p % 4 == 3, 1, 0);
    end
    start_phase();
    wait_drained("short packed rate");
    short_codes_rate = real'(16 * 1024) / real'(last_word - first_accept);

    page_runs = 0;
    for (int p = 0; p < 16; p++) begin
      add_page($urandom_range(10, 1), 1024, 500000 + 1024 * p, p % 4 == 3, 2, 0);
    end
    runs_total = page_runs;
    start_phase();
    wait_drained("short repeat rate");
    short_runs_rate = real'(runs_total) / real'(last_word - first_accept);

    if (error_pulses != error_pages) begin
      $display("FAIL decode error pulses %0d, want %0d", error_pulses, error_pages);
      failures++;
    end
    if (max_outstanding > LANE_CREDITS) begin
      $display("FAIL %0d words outstanding, limit %0d", max_outstanding, LANE_CREDITS);
      failures++;
    end

    $display("cpe_lane_tb: %0d words checked, %0d error pages, most outstanding %0d",
             words_seen, error_pages, max_outstanding);
    $display("cpe_lane_tb: 4,096-row pages: codes per cycle %0.3f, runs per cycle %0.3f", codes_rate, runs_rate);
    $display("cpe_lane_tb: 1,024-row pages: codes per cycle %0.3f, runs per cycle %0.3f",
             short_codes_rate, short_runs_rate);
    if (failures != 0) begin
      $fatal(1, "cpe_lane_tb: FAILED with %0d mismatches", failures);
    end
    $display("cpe_lane_tb: PASSED");
    $finish;
  end

endmodule
