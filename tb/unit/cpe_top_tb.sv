// ============================================================================
// cpe_top_tb.sv
// Unit bench of the top: parser, fill, registers, resets
// ============================================================================

`timescale 1ps/1ps

module cpe_top_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [31:0] SYNC = 32'hC3A5_5A3C;
  localparam int          CORE_HALF = 500;
  localparam int          REG_HALF  = 2650;
  localparam int          ITEMS     = 4096;
  localparam int          RECORDS   = 1024;

  localparam int ADDR_ID           = 0;
  localparam int ADDR_CONTROL      = 1;
  localparam int ADDR_IRQ_STATUS   = 2;
  localparam int ADDR_IRQ_ENABLE   = 3;
  localparam int ADDR_CHUNK_COUNT  = 4;
  localparam int ADDR_REJECT_COUNT = 5;
  localparam int ADDR_PACKET_COUNT = 6;
  localparam int ADDR_BITMAP_VALID = 7;
  localparam int ADDR_LAST_REJECT  = 8;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk_core = 1'b0;
  logic         clk_reg  = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n  = 1'b0;
  logic [255:0] ingress_tdata = '0;
  logic [31:0]  ingress_tkeep = '0;
  logic         ingress_tlast = 1'b0;
  logic         ingress_tvalid = 1'b0;
  logic         ingress_tready;
  logic [255:0] egress_tdata;
  logic [31:0]  egress_tkeep;
  logic         egress_tlast;
  logic         egress_tvalid;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic         reg_irq;
  logic [11:0]  scan_out;

  always #CORE_HALF clk_core = ~clk_core;
  always #REG_HALF  clk_reg  = ~clk_reg;

  cpe_top u_dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .ingress_tdata  (ingress_tdata),
    .ingress_tkeep  (ingress_tkeep),
    .ingress_tlast  (ingress_tlast),
    .ingress_tvalid (ingress_tvalid),
    .ingress_tready (ingress_tready),
    .egress_tdata   (egress_tdata),
    .egress_tkeep   (egress_tkeep),
    .egress_tlast   (egress_tlast),
    .egress_tvalid  (egress_tvalid),
    .egress_tready  (1'b1),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .reg_irq        (reg_irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  task automatic fail_check(input string what);
    errors++;
    $display("FAIL %0t: %s", $time, what);
  endtask

  task automatic expect_eq(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      fail_check($sformatf("%s: got 0x%0h, want 0x%0h", what, got, want));
    end
  endtask

  // ==========================================================================
  // Lane scoreboard
  // ==========================================================================

  // An item is one lane chunk: the header word, the header's last flag, the
  // payload beats, the in_bytes of the last payload beat and a checksum of
  // the payload bytes. Adjacent zero pages are merged before comparison, so
  // that any split of a fill into zero pages is accepted.
  logic [63:0] got_word  [4][ITEMS];
  logic        got_header_last [4][ITEMS];
  int          got_beats   [4][ITEMS];
  logic [2:0]  got_bytes [4][ITEMS];
  logic [31:0] got_sum   [4][ITEMS];
  int          got_count     [4];
  logic        got_open  [4];
  int          got_position   [4];

  logic [63:0] want_word  [4][ITEMS];
  logic        want_header_last [4][ITEMS];
  int          want_beats   [4][ITEMS];
  logic [2:0]  want_bytes [4][ITEMS];
  logic [31:0] want_sum   [4][ITEMS];
  int          want_count     [4];

  int zero_pages = 0;

  for (genvar g = 0; g < 4; g++) begin : g_monitor
    logic [68:0] beat;

    assign beat = u_dut.lane_in_data[g];

    always @(posedge clk_core) begin
      if (!rst_core_n) begin
        got_open[g] <= 1'b0;
      end else if (u_dut.lane_in_valid[g] && u_dut.lane_in_ready[g]) begin
        if (beat[64]) begin
          if (got_open[g]) begin
            fail_check($sformatf("lane %0d: header inside a chunk", g));
          end
          if (beat[1:0] == 2'd2) begin
            zero_pages++;
            if (beat[20:8] == 13'd0 || beat[20:8] > 13'd4096) begin
              fail_check($sformatf("lane %0d: zero page of %0d rows", g, beat[20:8]));
            end
            if (!beat[65]) begin
              fail_check($sformatf("lane %0d: zero page without in_last", g));
            end
          end
          got_word[g][got_count[g]]  = beat[63:0];
          got_header_last[g][got_count[g]] = beat[65];
          got_beats[g][got_count[g]]   = 0;
          got_bytes[g][got_count[g]] = 3'd0;
          got_sum[g][got_count[g]]   = 32'd0;
          got_count[g]               = got_count[g] + 1;
          got_position[g]             = 0;
          got_open[g]           <= !beat[65];
        end else begin
          if (!got_open[g]) begin
            fail_check($sformatf("lane %0d: payload outside a chunk", g));
          end else begin
            got_beats[g][got_count[g]-1] = got_beats[g][got_count[g]-1] + 1;
            for (int b = 0; b < 8; b++) begin
              if (!beat[65] || b <= beat[68:66]) begin
                got_sum[g][got_count[g]-1] = got_sum[g][got_count[g]-1]
                                       + beat[8*b +: 8] * (got_position[g] + 1);
                got_position[g] = got_position[g] + 1;
              end
            end
            if (beat[65]) begin
              got_bytes[g][got_count[g]-1] = beat[68:66];
              got_open[g] <= 1'b0;
            end else if (beat[68:66] != 3'd7) begin
              fail_check($sformatf("lane %0d: in_bytes %0d on a beat that is not last", g, beat[68:66]));
            end
          end
        end
      end
    end
  end

  function automatic logic [63:0] page_word(input logic [31:0] base, input int rows,
                                            input int width, input logic last);
    page_word = {base, 11'd0, rows[12:0], width[3:0], 1'b0, last, 2'd0};
  endfunction

  function automatic logic [63:0] zero_word(input logic [31:0] base, input int rows,
                                            input logic last);
    zero_word = {base, 11'd0, rows[12:0], 4'd0, 1'b0, last, 2'd2};
  endfunction

  function automatic logic [63:0] bitmap_word(input logic [15:0] mask, input logic invert);
    bitmap_word = {39'd0, invert, mask, 6'd0, 2'd1};
  endfunction

  task automatic expect_item(input int lane, input logic [63:0] word, input logic header_last,
                             input int pay, input logic [2:0] bytes, input logic [31:0] sum);
    want_word[lane][want_count[lane]]  = word;
    want_header_last[lane][want_count[lane]] = header_last;
    want_beats[lane][want_count[lane]]   = pay;
    want_bytes[lane][want_count[lane]] = bytes;
    want_sum[lane][want_count[lane]]   = sum;
    want_count[lane]++;
  endtask

  // Zero rows, in pieces the bench itself may split freely
  task automatic expect_zero(input int lane, input logic [32:0] base, input logic [32:0] rows,
                             input logic last);
    logic [32:0] left;
    logic [32:0] at;
    int          piece;

    left = rows;
    at   = base;
    while (left != 0) begin
      piece = (left > 4096) ? 4096 : int'(left);
      expect_item(lane, zero_word(at[31:0], piece, last && (left == piece)), 1'b1, 0, 3'd0, 0);
      at   = at + piece;
      left = left - piece;
    end
  endtask

  // Merge adjacent zero pages of a list in place, returns the new length.
  // Rows are held in a side array because a merged range can exceed the
  // 13-bit field.
  logic [32:0] merged_rows [2][4][ITEMS];

  task automatic normalize(input int side, input int lane, inout int count);
    int          out;
    logic [63:0] word;
    logic [63:0] prev;

    out = 0;
    for (int k = 0; k < count; k++) begin
      word = (side == 0) ? got_word[lane][k] : want_word[lane][k];
      if (out > 0) begin
        prev = (side == 0) ? got_word[lane][out-1] : want_word[lane][out-1];
      end
      if (out > 0 && word[1:0] == 2'd2 && prev[1:0] == 2'd2 && !prev[2]
          && ({1'b0, prev[63:32]} + merged_rows[side][lane][out-1]) == {1'b0, word[63:32]}) begin
        merged_rows[side][lane][out-1] = merged_rows[side][lane][out-1] + word[20:8];
        if (side == 0) begin
          got_word[lane][out-1][2] = word[2];
        end else begin
          want_word[lane][out-1][2] = word[2];
        end
      end else begin
        if (side == 0) begin
          got_word[lane][out]  = got_word[lane][k];
          got_header_last[lane][out] = got_header_last[lane][k];
          got_beats[lane][out]   = got_beats[lane][k];
          got_bytes[lane][out] = got_bytes[lane][k];
          got_sum[lane][out]   = got_sum[lane][k];
        end else begin
          want_word[lane][out]  = want_word[lane][k];
          want_header_last[lane][out] = want_header_last[lane][k];
          want_beats[lane][out]   = want_beats[lane][k];
          want_bytes[lane][out] = want_bytes[lane][k];
          want_sum[lane][out]   = want_sum[lane][k];
        end
        merged_rows[side][lane][out] = (word[1:0] == 2'd2) ? {20'd0, word[20:8]} : 33'd0;
        if (word[1:0] == 2'd2) begin
          if (side == 0) begin
            got_word[lane][out][20:8] = 13'd0;
          end else begin
            want_word[lane][out][20:8] = 13'd0;
          end
        end
        out++;
      end
    end
    count = out;
  endtask

  task automatic check_lanes(input string test);
    int          got_items;
    int          want_items;
    logic [63:0] got_item;
    logic [63:0] want_item;

    for (int lane = 0; lane < 4; lane++) begin
      got_items = got_count[lane];
      want_items = want_count[lane];
      normalize(0, lane, got_items);
      normalize(1, lane, want_items);
      checks++;
      if (got_items != want_items) begin
        fail_check($sformatf("%s lane %0d: %0d items, want %0d", test, lane, got_items, want_items));
        for (int k = 0; k < got_items; k++) begin
          $display("   got  %016h rows %0d", got_word[lane][k], merged_rows[0][lane][k]);
        end
        for (int k = 0; k < want_items; k++) begin
          $display("   want %016h rows %0d", want_word[lane][k], merged_rows[1][lane][k]);
        end
      end else begin
        for (int k = 0; k < got_items; k++) begin
          got_item = got_word[lane][k];
          want_item = want_word[lane][k];
          checks++;
          if (got_item !== want_item || got_header_last[lane][k] !== want_header_last[lane][k]
              || merged_rows[0][lane][k] != merged_rows[1][lane][k]
              || got_beats[lane][k] != want_beats[lane][k]
              || (got_beats[lane][k] != 0 && got_bytes[lane][k] !== want_bytes[lane][k])
              || got_sum[lane][k] !== want_sum[lane][k]) begin
            fail_check($sformatf("%s lane %0d item %0d: got %016h/%0d/%0d beats/%0d bytes/%08h rows %0d, want %016h/%0d/%0d beats/%0d bytes/%08h rows %0d",
                                 test, lane, k, got_item, got_header_last[lane][k], got_beats[lane][k],
                                 got_bytes[lane][k], got_sum[lane][k], merged_rows[0][lane][k],
                                 want_item, want_header_last[lane][k], want_beats[lane][k], want_bytes[lane][k],
                                 want_sum[lane][k], merged_rows[1][lane][k]));
          end
        end
      end
      got_count[lane] = 0;
      want_count[lane] = 0;
    end
  endtask

  // ==========================================================================
  // Group record scoreboard
  // ==========================================================================

  logic [72:0] got_record [RECORDS];
  int          got_records = 0;
  logic [72:0] want_record [RECORDS];
  int          want_records = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && u_dut.grp_valid && u_dut.grp_ready) begin
      got_record[got_records] = u_dut.grp_close
                        ? {1'b1, 68'd0, u_dut.grp_flags}
                        : {1'b0, u_dut.grp_row, u_dut.grp_count, u_dut.grp_lanes, u_dut.grp_mode, 4'd0};
      got_records++;
    end
  end

  task automatic expect_open(input logic [31:0] base, input logic [31:0] count,
                             input logic [3:0] lanes, input logic mode);
    want_record[want_records] = {1'b0, base, count, lanes, mode, 4'd0};
    want_records++;
  endtask

  task automatic expect_close(input logic [3:0] flags);
    want_record[want_records] = {1'b1, 68'd0, flags};
    want_records++;
  endtask

  task automatic check_records(input string test);
    checks++;
    if (got_records != want_records) begin
      fail_check($sformatf("%s: %0d group records, want %0d", test, got_records, want_records));
    end
    for (int k = 0; k < got_records && k < want_records; k++) begin
      expect_eq($sformatf("%s record %0d", test, k), got_record[k], want_record[k]);
    end
    got_records = 0;
    want_records = 0;
  endtask

  // ==========================================================================
  // Parser rules, as a bench model
  // ==========================================================================

  logic        model_hunting;
  logic        model_open;
  logic [3:0]  model_lanes;
  logic [32:0] model_end;
  logic [32:0] model_next [4];
  logic [3:0]  model_flags;
  logic [3:0]  model_valid;
  int          model_chunks;
  int          model_rejects;
  int          model_packets;
  int          model_last_reject;
  logic [2:0]  model_irq;
  logic        model_lane_error;

  task automatic model_reset();
    model_hunting     = 1'b1;
    model_open        = 1'b0;
    model_lanes       = 4'd0;
    model_end         = 33'd0;
    model_flags       = 4'd0;
    model_valid       = 4'd0;
    model_chunks      = 0;
    model_rejects     = 0;
    model_packets     = 0;
    model_last_reject = 0;
    model_irq         = 3'd0;
    model_lane_error  = 1'b0;
    for (int i = 0; i < 4; i++) begin
      model_next[i] = 33'd0;
    end
  endtask

  function automatic int model_check(input logic [255:0] h, input logic tlast);
    logic [3:0]  kind;
    logic [3:0]  lane;
    logic [32:0] page_end;

    kind = h[35:32];
    lane = h[39:36];
    page_end = {1'b0, h[127:96]} + {17'd0, h[95:80]};
    if (h[31:0] != SYNC) return 1;
    if (kind < 1 || kind > 4) return 2;
    if ((kind == 1 || kind == 4) && !tlast) return 3;
    if ((kind == 2 || kind == 3) && lane > 3) return 4;
    if (kind == 1) begin
      if (h[127:96] == 0 || h[131:128] == 0) return 5;
      if (({1'b0, h[95:64]} + {1'b0, h[127:96]}) > 33'h1_0000_0000) return 5;
    end
    if ((kind == 3 || kind == 4) && !model_open) return 6;
    if (kind == 3) begin
      if (!model_lanes[lane[1:0]]) return 7;
      if (h[67:64] == 0 || h[67:64] > 10) return 8;
      if (h[95:80] == 0 || h[95:80] > 4096) return 9;
      if ({1'b0, h[127:96]} < model_next[lane[1:0]] || page_end > model_end) return 10;
    end
    return 0;
  endfunction

  task automatic model_reject(input int code, input logic [255:0] h);
    if (model_hunting) begin
      return;
    end
    model_rejects++;
    model_last_reject = code;
    model_irq[0] = 1'b1;
    if (model_open) begin
      model_flags[0] = 1'b1;
    end
    if (code == 1 || code == 2 || (code == 4 && h[35:32] == 4'd2)) begin
      model_valid = 4'd0;
    end else if (code == 11) begin
      model_valid[h[37:36]] = 1'b0;
    end
  endtask

  task automatic model_fill(input int lane, input logic [32:0] row, input logic last);
    if (model_next[lane] < row) begin
      expect_zero(lane, model_next[lane], row - model_next[lane], last);
      model_next[lane] = row;
      model_flags[1] = 1'b1;
    end
  endtask

  task automatic model_close();
    for (int i = 0; i < 4; i++) begin
      if (model_lanes[i]) begin
        model_fill(i, model_end, 1'b1);
      end
    end
    expect_close(model_flags);
    model_packets++;
    model_irq[2] = 1'b1;
    if (model_lane_error) begin
      model_irq[1] = 1'b1;
    end
    model_open = 1'b0;
  endtask

  // ==========================================================================
  // Ingress driver
  // ==========================================================================

  int gap_pct = 0;
  int seed    = 1;

  function automatic int rand_below(input int n);
    seed = seed * 1103515245 + 12345;
    rand_below = ((seed >>> 8) & 32'h7FFF_FFFF) % n;
  endfunction

  task automatic send_beat(input logic [255:0] data, input logic [31:0] keep, input logic last);
    logic ready;
    int   wait_cycles;

    @(negedge clk_core);
    while (gap_pct > 0 && rand_below(100) < gap_pct) begin
      ingress_tvalid = 1'b0;
      @(negedge clk_core);
    end
    ingress_tvalid = 1'b1;
    ingress_tdata  = data;
    ingress_tkeep  = keep;
    ingress_tlast  = last;
    wait_cycles    = 0;
    do begin
      ready = ingress_tready;
      @(posedge clk_core);
      #1;
      wait_cycles++;
      if (wait_cycles > 20000) begin
        fail_check("ingress beat not taken");
        ready = 1'b1;
      end
    end while (!ready);
    ingress_tvalid = 1'b0;
  endtask

  function automatic logic [7:0] pattern(input int chunk, input int index);
    pattern = 8'((chunk * 13) + (index * 7) + (index >> 8));
  endfunction

  // Sends a header and nbytes of payload. The lane sees at most cap beats
  // of the payload, for which the expected lane beats and checksum are
  // returned.
  task automatic send_chunk(input logic [255:0] header, input int nbytes, input int cap,
                            input int last_keep, output int lane_beats,
                            output logic [2:0] last_bytes, output logic [31:0] sum);
    int           beats;
    int           valid;
    int           chunk;
    logic [255:0] data;
    logic [31:0]  keep;

    chunk      = rand_below(1000);
    beats      = (nbytes + 31) / 32;
    lane_beats = 0;
    last_bytes = 3'd0;
    sum        = 32'd0;
    send_beat(header, 32'hFFFF_FFFF, beats == 0);
    for (int b = 0; b < beats; b++) begin
      valid = (b == beats - 1) ? nbytes - 32 * b : 32;
      if (b == beats - 1 && last_keep >= 0) begin
        valid = last_keep;
      end
      data = '0;
      for (int k = 0; k < 32; k++) begin
        if (k < valid) begin
          data[8*k +: 8] = pattern(chunk, 32 * b + k);
        end
      end
      keep = (valid == 32) ? 32'hFFFF_FFFF : ((32'd1 << valid) - 1);
      if (b < cap) begin
        for (int k = 0; k < valid; k++) begin
          sum = sum + pattern(chunk, 32 * b + k) * (32 * b + k + 1);
        end
        lane_beats = lane_beats + ((valid == 0) ? 1 : (valid + 7) / 8);
        last_bytes = (valid == 0) ? 3'd0 : 3'((valid - 1) % 8);
      end
      send_beat(data, keep, b == beats - 1);
    end
  endtask

  // ==========================================================================
  // Chunk senders, with the model's expectation
  // ==========================================================================

  function automatic logic [255:0] group_header(input logic [31:0] base, input logic [31:0] count,
                                                input logic [3:0] lanes, input logic mode);
    group_header = '0;
    group_header[31:0]    = SYNC;
    group_header[35:32]   = 4'd1;
    group_header[95:64]   = base;
    group_header[127:96]  = count;
    group_header[131:128] = lanes;
    group_header[132]     = mode;
  endfunction

  function automatic logic [255:0] page_header(input int lane, input int width, input int rows,
                                               input logic [31:0] base, input logic [31:0] bytes);
    page_header = '0;
    page_header[31:0]    = SYNC;
    page_header[35:32]   = 4'd3;
    page_header[39:36]   = lane[3:0];
    page_header[67:64]   = width[3:0];
    page_header[95:80]   = rows[15:0];
    page_header[127:96]  = base;
    page_header[159:128] = bytes;
  endfunction

  function automatic logic [255:0] bitmap_header(input int lane, input logic [15:0] mask,
                                                 input logic invert);
    bitmap_header = '0;
    bitmap_header[31:0]  = SYNC;
    bitmap_header[35:32] = 4'd2;
    bitmap_header[39:36] = lane[3:0];
    bitmap_header[79:64] = mask;
    bitmap_header[80]    = invert;
  endfunction

  function automatic logic [255:0] end_header();
    end_header = '0;
    end_header[31:0]  = SYNC;
    end_header[35:32] = 4'd4;
  endfunction

  // Single-beat chunk or a header with extra payload beats
  task automatic send_header(input logic [255:0] h, input int extra);
    int          code;
    int          lane_beats;
    logic [2:0]  last_bytes;
    logic [31:0] sum;

    code = model_check(h, extra == 0);
    if (code != 0) begin
      model_reject(code, h);
    end else begin
      model_hunting = 1'b0;
      if (h[35:32] == 4'd1) begin
        if (model_open) begin
          model_close();
        end
        model_open  = 1'b1;
        model_lanes = h[131:128];
        model_end   = {1'b0, h[95:64]} + {1'b0, h[127:96]};
        model_flags = 4'd0;
        for (int i = 0; i < 4; i++) begin
          model_next[i] = {1'b0, h[95:64]};
        end
        expect_open(h[95:64], h[127:96], h[131:128], h[132]);
        model_chunks++;
      end else if (h[35:32] == 4'd4) begin
        model_chunks++;
        model_close();
      end
    end
    send_chunk(h, 32 * extra, 0, -1, lane_beats, last_bytes, sum);
  endtask

  task automatic send_group(input logic [31:0] base, input logic [31:0] count,
                            input logic [3:0] lanes, input logic mode);
    send_header(group_header(base, count, lanes, mode), 0);
  endtask

  task automatic send_end();
    send_header(end_header(), 0);
  endtask

  task automatic send_page(input int lane, input int width, input int rows,
                           input logic [31:0] base, input int nbytes, input int field_bytes);
    send_page_keep(lane, width, rows, base, nbytes, field_bytes, -1);
  endtask

  // A last_keep of 0 or more sets the valid bytes of the last beat
  task automatic send_page_keep(input int lane, input int width, input int rows,
                                input logic [31:0] base, input int nbytes, input int field_bytes,
                                input int last_keep);
    logic [255:0] h;
    int           code;
    int           lane_beats;
    logic [2:0]   last_bytes;
    logic [31:0]  sum;
    logic [32:0]  page_end;
    logic [34:0]  lowest;
    logic         accepted;
    logic         decoded;

    h        = page_header(lane, width, rows, base, field_bytes);
    code     = model_check(h, nbytes == 0);
    accepted = code == 0;
    decoded  = accepted && model_valid[lane[1:0]];
    if (!accepted) begin
      model_reject(code, h);
    end else begin
      model_hunting = 1'b0;
      model_chunks++;
      page_end  = {1'b0, base} + rows;
      lowest    = {2'd0, page_end} - 35'd4096;
      for (int i = 0; i < 4; i++) begin
        if (model_lanes[i] && !lowest[34]) begin
          model_fill(i, lowest[32:0], 1'b0);
        end
      end
      model_fill(lane, {1'b0, base}, 1'b0);
      model_next[lane] = page_end;
      if (!decoded) begin
        model_flags[2] = 1'b1;
        expect_item(lane, zero_word(base, rows, page_end == model_end), 1'b1, 0, 3'd0, 0);
      end
      if ((last_keep < 0 ? nbytes : 32 * ((nbytes + 31) / 32 - 1) + last_keep) != field_bytes) begin
        model_flags[3] = 1'b1;
      end
    end
    send_chunk(h, nbytes, decoded ? 1 << 30 : 0, last_keep, lane_beats, last_bytes, sum);
    if (decoded) begin
      expect_item(lane, page_word(base, rows, width, page_end == model_end), nbytes == 0,
                  lane_beats, last_bytes, sum);
    end
    if (accepted) begin
      if (((model_next[0] == model_end) || !model_lanes[0]) && ((model_next[1] == model_end) || !model_lanes[1])
          && ((model_next[2] == model_end) || !model_lanes[2]) && ((model_next[3] == model_end) || !model_lanes[3])) begin
        model_close();
      end
    end
  endtask

  // Bitmap load of beats payload beats, the last with last_keep valid bytes
  task automatic send_bitmap(input int lane, input logic [15:0] mask, input logic invert,
                             input int beats, input int last_keep);
    logic [255:0] h;
    int           code;
    int           lane_beats;
    logic [2:0]   last_bytes;
    logic [31:0]  sum;

    h    = bitmap_header(lane, mask, invert);
    code = model_check(h, beats == 0);
    if (code != 0) begin
      model_reject(code, h);
      send_chunk(h, 32 * beats, 0, last_keep, lane_beats, last_bytes, sum);
    end else begin
      model_hunting = 1'b0;
      model_valid[lane[1:0]] = 1'b0;
      send_chunk(h, 32 * beats, 64, last_keep, lane_beats, last_bytes, sum);
      expect_item(lane, bitmap_word(mask, invert), beats == 0, lane_beats, last_bytes, sum);
      if (beats == 64 && last_keep == 32) begin
        model_valid[lane[1:0]] = 1'b1;
        model_chunks++;
      end else begin
        model_reject(11, h);
      end
    end
  endtask

  // ==========================================================================
  // Register port driver
  // ==========================================================================

  task automatic reg_access(input logic write, input int addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output logic irq);
    int wait_cycles;

    @(negedge clk_reg);
    reg_req     = 1'b1;
    reg_write   = write;
    reg_addr    = addr[9:0];
    reg_wdata   = wdata;
    wait_cycles = 0;
    do begin
      @(posedge clk_reg);
      #1;
      wait_cycles++;
    end while (!reg_ack && wait_cycles < 200);
    if (!reg_ack) begin
      fail_check($sformatf("register access to 0x%0h never acknowledged", addr));
    end
    rdata = reg_rdata;
    error = reg_error;
    irq   = reg_irq;
    @(negedge clk_reg);
    reg_req = 1'b0;
  endtask

  task automatic reg_read(input int addr, output logic [31:0] rdata);
    logic error;
    logic irq;

    reg_access(1'b0, addr, 32'd0, rdata, error, irq);
    expect_eq($sformatf("read 0x%0h error", addr), error, 1'b0);
  endtask

  task automatic reg_write_ok(input int addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    logic        irq;

    reg_access(1'b1, addr, wdata, rdata, error, irq);
    expect_eq($sformatf("write 0x%0h error", addr), error, 1'b0);
    expect_eq($sformatf("write 0x%0h rdata", addr), rdata, 32'd0);
  endtask

  task automatic expect_reg(input string what, input int addr, input logic [31:0] want);
    logic [31:0] rdata;

    reg_read(addr, rdata);
    expect_eq(what, rdata, want);
  endtask

  // Counters, bitmap bits, last reject and interrupt status against the model
  task automatic check_registers(input string test);
    expect_reg({test, " CHUNK_COUNT"}, ADDR_CHUNK_COUNT, model_chunks);
    expect_reg({test, " REJECT_COUNT"}, ADDR_REJECT_COUNT, model_rejects);
    expect_reg({test, " PACKET_COUNT"}, ADDR_PACKET_COUNT, model_packets);
    expect_reg({test, " BITMAP_VALID"}, ADDR_BITMAP_VALID, {28'd0, model_valid});
    expect_reg({test, " LAST_REJECT"}, ADDR_LAST_REJECT, model_last_reject);
    expect_reg({test, " IRQ_STATUS"}, ADDR_IRQ_STATUS, {29'd0, model_irq});
  endtask

  // ==========================================================================
  // Bench utilities
  // ==========================================================================

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Waits until the parser, queues and port slices are empty
  task automatic drain();
    int quiet;

    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk_core);
      if (u_dut.lane_in_valid == 4'd0 && u_dut.beat_valid == 1'b0 && u_dut.record_valid == 1'b0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic finish_test(input string test);
    drain();
    check_lanes(test);
    check_records(test);
    check_registers(test);
    $display("---- %s done, %0d errors so far", test, errors);
  endtask

  // The bench runs with behavioural models of cpe_lane and cpe_combiner in
  // place of the partitions. Each withholds its ready for stall_pct percent
  // of the cycles, and the combiner model pulses its stat outputs for every
  // close record, with a lane error while lane_error_next is 1.
  task automatic set_stalls(input int lane_pct, input int record_pct, input int ingress_pct);
    u_dut.u_lane0.stall_pct    = lane_pct;
    u_dut.u_lane1.stall_pct    = lane_pct;
    u_dut.u_lane2.stall_pct    = lane_pct;
    u_dut.u_lane3.stall_pct    = lane_pct;
    u_dut.u_combiner.stall_pct = record_pct;
    gap_pct                    = ingress_pct;
  endtask

  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (6) @(posedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    model_reset();
    for (int i = 0; i < 4; i++) begin
      got_count[i] = 0;
      want_count[i] = 0;
    end
    got_records = 0;
    want_records = 0;
    repeat (4) @(posedge clk_reg);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_registers();
    logic [31:0] rdata;
    logic        error;
    logic        irq;

    expect_reg("ID", ADDR_ID, 32'h4350_4501);
    expect_reg("CONTROL", ADDR_CONTROL, 32'd1);
    expect_reg("IRQ_ENABLE", ADDR_IRQ_ENABLE, 32'd0);
    check_registers("reset values");

    // Unknown address and read-only writes
    reg_access(1'b0, 9, 32'd0, rdata, error, irq);
    expect_eq("read 0x9 error", error, 1'b1);
    expect_eq("read 0x9 rdata", rdata, 32'd0);
    reg_access(1'b0, 10'h3FF, 32'd0, rdata, error, irq);
    expect_eq("read 0x3ff error", error, 1'b1);
    reg_access(1'b1, ADDR_ID, 32'hFFFF_FFFF, rdata, error, irq);
    expect_eq("write ID error", error, 1'b1);
    reg_access(1'b1, ADDR_CHUNK_COUNT, 32'h1234, rdata, error, irq);
    expect_eq("write CHUNK_COUNT error", error, 1'b1);
    expect_reg("CHUNK_COUNT after refused write", ADDR_CHUNK_COUNT, 32'd0);

    // Read-write registers
    reg_write_ok(ADDR_IRQ_ENABLE, 32'hFFFF_FFF5);
    expect_reg("IRQ_ENABLE written", ADDR_IRQ_ENABLE, 32'd5);
    reg_write_ok(ADDR_IRQ_ENABLE, 32'd0);
    $display("---- registers done, %0d errors so far", errors);
  endtask

  task automatic test_hunting();
    logic [255:0] junk;
    int           lane_beats;
    logic [2:0]   last_bytes;
    logic [31:0]  sum;

    // Payload of a chunk cut by the reset, then headers that fail checks
    junk = {8{32'h1234_5678}};
    send_chunk(junk, 96, 0, -1, lane_beats, last_bytes, sum);
    send_page(0, 4, 100, 32'd0, 20, 20);
    send_end();
    send_header(group_header(32'd0, 32'd10, 4'd1, 1'b0), 2);
    send_header(group_header(32'd0, 32'd0, 4'd1, 1'b0), 0);
    finish_test("hunting");

    // A passing group chunk ends the hunt
    send_group(32'd1000, 32'd300, 4'b0011, 1'b0);
    finish_test("hunt end");
  endtask

  task automatic test_pages();
    send_bitmap(0, 16'h00FF, 1'b0, 64, 32);
    send_bitmap(1, 16'h0001, 1'b1, 64, 32);
    send_page(0, 5, 100, 32'd1000, 50, 50);
    send_page(1, 3, 300, 32'd1000, 40, 40);
    send_page(0, 5, 150, 32'd1150, 33, 33);
    finish_test("pages and gap fill");

    // The group closed with its last page, so an end chunk is refused
    send_end();
    finish_test("end after close");
  endtask

  task automatic test_no_bitmap();
    send_group(32'd0, 32'd100, 4'b0100, 1'b1);
    send_page(2, 4, 100, 32'd0, 64, 60);
    finish_test("no bitmap and length");

    // A last beat without valid bytes, and a partial one
    send_group(32'd0, 32'd200, 4'b0011, 1'b0);
    send_page_keep(0, 4, 100, 32'd0, 96, 64, 0);
    send_page_keep(1, 4, 200, 32'd0, 64, 45, 13);
    send_page_keep(0, 4, 100, 32'd100, 64, 64, 0);
    finish_test("last beat keep");
  endtask

  task automatic test_page_rule();
    send_group(32'd0, 32'd20000, 4'b0011, 1'b0);
    send_page(0, 8, 4096, 32'd0, 200, 200);
    send_page(0, 8, 4096, 32'd4096, 8, 8);
    send_page(0, 8, 1000, 32'd10000, 0, 0);
    send_page(1, 2, 10, 32'd6904, 5, 5);
    send_page(1, 2, 10, 32'd6914, 0, 0);
    send_end();
    finish_test("page rule and end fill");

    // A page rule fill behind a full queue, after a header-only page went out
    send_group(32'd0, 32'd30000, 4'b0011, 1'b0);
    u_dut.u_lane1.stall_pct = 100;
    send_page(1, 3, 10, 32'd0, 128, 128);
    send_page(0, 3, 4096, 32'd0, 20, 20);
    fork
      send_page(0, 3, 4096, 32'd4096, 0, 0);
      begin
        idle(60);
        u_dut.u_lane1.stall_pct = 0;
      end
    join
    send_end();
    finish_test("fill behind a full queue");

    // Fills of many blocks, unaligned, into a group near the top of the rows
    send_group(32'hFFFF_0000, 32'h0001_0000, 4'b1010, 1'b0);
    send_page(3, 1, 4096, 32'hFFFF_8123, 1, 1);
    send_end();
    finish_test("long fills");
  endtask

  task automatic test_rejects();
    logic [255:0] h;

    send_bitmap(2, 16'hF0F0, 1'b0, 64, 32);
    send_group(32'd50000, 32'd1000, 4'b0111, 1'b0);

    // Codes 1 and 2 drop every bitmap
    h = page_header(0, 4, 10, 32'd50000, 0);
    h[31:0] = 32'hC3A5_5A3D;
    send_header(h, 1);
    send_bitmap(0, 16'h1, 1'b0, 64, 32);
    h = page_header(0, 4, 10, 32'd50000, 0);
    h[35:32] = 4'd5;
    send_header(h, 0);
    h[35:32] = 4'd0;
    h[31:0]  = 32'd0;
    send_header(h, 3);

    // Code 3, then code 4 on a page and on a bitmap
    send_bitmap(1, 16'h2, 1'b1, 64, 32);
    send_header(group_header(32'd0, 32'd5, 4'd1, 1'b0), 2);
    send_page(5, 4, 10, 32'd50000, 8, 8);
    send_page(4, 0, 10, 32'd50000, 8, 8);
    send_bitmap(1, 16'h2, 1'b1, 64, 32);
    send_bitmap(7, 16'h2, 1'b1, 3, 32);

    // Code 5
    send_group(32'd0, 32'd0, 4'd1, 1'b0);
    send_group(32'd0, 32'd10, 4'd0, 1'b0);
    send_group(32'hFFFF_FF00, 32'h101, 4'd1, 1'b0);

    // Codes 7 to 10
    send_bitmap(0, 16'h8000, 1'b0, 64, 32);
    send_page(3, 4, 10, 32'd50000, 8, 8);
    send_page(0, 0, 10, 32'd50000, 8, 8);
    send_page(0, 11, 10, 32'd50000, 8, 8);
    send_page(0, 4, 0, 32'd50000, 8, 8);
    send_page(0, 4, 4097, 32'd50000, 8, 8);
    send_page(0, 4, 100, 32'd50100, 40, 40);
    send_page(0, 4, 10, 32'd50150, 8, 8);
    send_page(1, 4, 10, 32'd50995, 8, 8);
    send_page(1, 4, 10, 32'd50990, 8, 8);

    // Code 11: short, long, partial last beat, header only
    send_bitmap(2, 16'h3, 1'b0, 63, 32);
    send_bitmap(2, 16'h3, 1'b0, 65, 32);
    send_bitmap(2, 16'h3, 1'b0, 64, 16);
    send_bitmap(2, 16'h3, 1'b0, 0, 32);
    send_bitmap(2, 16'h3, 1'b0, 64, 32);
    send_end();
    finish_test("rejects");

    // The boundary group that ends at row 2^32 passes
    send_group(32'hFFFF_FF00, 32'h100, 4'd4, 1'b0);
    send_page(2, 10, 256, 32'hFFFF_FF00, 320, 320);
    finish_test("top row");
  endtask

  task automatic test_irq();
    logic [31:0] rdata;
    logic        error;
    logic        irq;

    // Status holds rejected and packet_done from earlier tests
    reg_write_ok(ADDR_IRQ_ENABLE, 32'd1);
    reg_access(1'b0, ADDR_ID, 32'd0, rdata, error, irq);
    expect_eq("irq with rejected enabled", irq, 1'b1);
    expect_eq("reg_irq idle", reg_irq, 1'b1);

    // Clearing the last enabled bit shows in the acknowledge cycle
    reg_access(1'b1, ADDR_IRQ_STATUS, 32'd1, rdata, error, irq);
    expect_eq("irq after clear", irq, 1'b0);
    model_irq[0] = 1'b0;
    expect_reg("IRQ_STATUS after clear", ADDR_IRQ_STATUS, {29'd0, model_irq});

    // Lane error from a trailer
    u_dut.u_combiner.lane_error_next = 1'b1;
    model_lane_error = 1'b1;
    reg_write_ok(ADDR_IRQ_ENABLE, 32'd2);
    send_group(32'd7, 32'd64, 4'd8, 1'b0);
    send_end();
    drain();
    idle(20);
    u_dut.u_combiner.lane_error_next = 1'b0;
    model_lane_error = 1'b0;
    repeat (12) @(posedge clk_reg);
    expect_eq("reg_irq from lane error", reg_irq, 1'b1);
    reg_access(1'b1, ADDR_IRQ_STATUS, 32'd7, rdata, error, irq);
    expect_eq("irq after clearing all", irq, 1'b0);
    model_irq = 3'd0;
    reg_write_ok(ADDR_IRQ_ENABLE, 32'd0);
    finish_test("irq");

    // Counter clear keeps ingress enabled
    reg_write_ok(ADDR_CONTROL, 32'd3);
    model_chunks  = 0;
    model_rejects = 0;
    model_packets = 0;
    expect_reg("CONTROL after clear", ADDR_CONTROL, 32'd1);
    finish_test("clear counters");
  endtask

  // Register writes that meet an event in the same core cycle. The event is
  // forced one cycle after the request reaches the first synchronizer stage,
  // so that it is registered in the cycle of the access.
  task automatic meet_event(input int addr, input logic [31:0] wdata);
    fork
      reg_write_ok(addr, wdata);
      begin
        @(posedge u_dut.u_reg_core.u_req_sync.stage1);
        #1;
        force u_dut.u_combiner.stat_packet_done = 1'b1;
        @(posedge clk_core);
        #1;
        release u_dut.u_combiner.stat_packet_done;
        u_dut.u_combiner.stat_packet_done = 1'b0;
      end
    join
  endtask

  task automatic test_meet();
    send_group(32'd5, 32'd10, 4'd1, 1'b0);
    send_end();
    drain();
    idle(10);

    // A write of 1 to packet_done meets a packet_done event
    meet_event(ADDR_IRQ_STATUS, 32'd4);
    expect_reg("packet_done kept by a meeting event", ADDR_IRQ_STATUS, {29'd0, model_irq});

    // A counter clear meets a packet event
    meet_event(ADDR_CONTROL, 32'd3);
    model_chunks  = 0;
    model_rejects = 0;
    model_packets = 0;
    finish_test("meeting requests");
  endtask

  task automatic test_enable();
    int cycles;

    reg_write_ok(ADDR_CONTROL, 32'd0);
    idle(4);
    expect_eq("tready with ingress disabled", ingress_tready, 1'b0);
    fork
      send_group(32'd100, 32'd10, 4'd1, 1'b0);
      begin
        idle(200);
        expect_eq("beat held while disabled", ingress_tvalid, 1'b1);
        reg_write_ok(ADDR_CONTROL, 32'd1);
      end
    join
    send_end();
    finish_test("ingress enable");
  endtask

  // Core reset in the middle of a chunk, with a register access across it
  task automatic test_core_reset();
    int          edges;
    logic        seen_ready;
    logic [31:0] rdata;
    logic        error;
    logic        irq;
    int          lane_beats;
    logic [2:0]  last_bytes;
    logic [31:0] sum;

    send_bitmap(3, 16'h1, 1'b0, 64, 32);
    send_group(32'd0, 32'd4000, 4'd8, 1'b0);
    drain();
    fork
      begin
        // Long payload, cut by the reset
        ingress_tvalid = 1'b1;
        ingress_tdata  = page_header(3, 8, 4000, 32'd0, 4000);
        ingress_tkeep  = '1;
        ingress_tlast  = 1'b0;
        repeat (30) @(posedge clk_core);
      end
      begin
        repeat (10) @(posedge clk_core);
        #137;
        rst_core_n = 1'b0;
        edges = 0;
        seen_ready = 1'b0;
        repeat (3) begin
          @(posedge clk_core);
          edges++;
        end
        #1;
        repeat (16) begin
          if (ingress_tready) begin
            seen_ready = 1'b1;
          end
          @(posedge clk_core);
          #1;
        end
        expect_eq("tready during core reset", seen_ready, 1'b0);
      end
      begin
        repeat (12) @(posedge clk_core);
        reg_access(1'b0, ADDR_ID, 32'd0, rdata, error, irq);
        expect_eq("access during core reset error", error, 1'b1);
        expect_eq("access during core reset rdata", rdata, 32'd0);
      end
    join
    ingress_tvalid = 1'b0;

    // Release, then check the three-edge window on the way out
    repeat (8) @(posedge clk_reg);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    seen_ready = 1'b0;
    repeat (3) begin
      if (ingress_tready) begin
        seen_ready = 1'b1;
      end
      @(posedge clk_core);
      #1;
    end
    expect_eq("tready before the third edge after release", seen_ready, 1'b0);
    model_reset();
    for (int i = 0; i < 4; i++) begin
      got_count[i] = 0;
      want_count[i] = 0;
    end
    got_records = 0;
    want_records = 0;
    idle(10);
    expect_eq("tready after core reset", ingress_tready, 1'b1);
    expect_reg("CONTROL after core reset", ADDR_CONTROL, 32'd1);
    check_registers("after core reset");

    // The rest of the cut chunk is discarded silently
    send_chunk({8{32'hC3A5_5A3C}}, 200, 0, -1, lane_beats, last_bytes, sum);
    send_bitmap(3, 16'h1, 1'b0, 64, 32);
    send_group(32'd0, 32'd100, 4'd8, 1'b0);
    send_page(3, 7, 100, 32'd0, 70, 70);
    finish_test("core reset");
  endtask

  // Register port reset during an access
  task automatic test_reg_reset();
    logic [31:0] rdata;
    logic        error;
    logic        irq;
    logic        seen_ack;

    @(negedge clk_reg);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = ADDR_ID;
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    reg_req   = 1'b0;
    seen_ack  = 1'b0;
    repeat (3) @(posedge clk_reg);
    #1;
    repeat (6) begin
      if (reg_ack) begin
        seen_ack = 1'b1;
      end
      @(posedge clk_reg);
      #1;
    end
    expect_eq("reg_ack during register reset", seen_ack, 1'b0);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_access(1'b0, ADDR_CONTROL, 32'd0, rdata, error, irq);
    expect_eq("first access after register reset error", error, 1'b0);
    expect_eq("first access after register reset data", rdata, 32'd1);
    expect_reg("ID after register reset", ADDR_ID, 32'h4350_4501);
    finish_test("register reset");
  endtask

  // Random groups, with pages in rotation and rejected pages
  task automatic test_random(input int groups);
    int          lanes;
    int          count;
    int          base;
    int          rows;
    int          lane;
    int          width;
    int          nbytes;
    logic [32:0] at [4];
    logic [32:0] stop;

    for (int i = 0; i < 4; i++) begin
      send_bitmap(i, 16'(rand_below(65536)), 1'(rand_below(2)), 64, 32);
    end
    for (int g = 0; g < groups; g++) begin
      lanes = 1 + rand_below(15);
      count = 1 + rand_below(12000);
      base  = rand_below(1 << 30);
      send_group(base, count, lanes[3:0], 1'(rand_below(2)));
      stop = {1'b0, 32'(base)} + count;
      for (int i = 0; i < 4; i++) begin
        at[i] = {1'b0, 32'(base)};
      end
      for (int p = 0; p < 24 && model_open; p++) begin
        lane = rand_below(4);
        if (!lanes[lane] || at[lane] >= stop) begin
          continue;
        end
        rows   = 1 + rand_below(1500);
        width  = 1 + rand_below(10);
        nbytes = rand_below(140);
        if (rand_below(8) == 0) begin
          at[lane] = at[lane] + rand_below(3000);
        end
        if (at[lane] + rows > stop) begin
          rows = int'(stop - at[lane]);
        end
        if (rows <= 0) begin
          continue;
        end
        if (rand_below(10) == 0) begin
          width = 0;
        end
        send_page(lane, width, rows, at[lane][31:0], nbytes, rand_below(12) == 0 ? nbytes + 1 : nbytes);
        if (width != 0) begin
          at[lane] = at[lane] + rows;
        end
        if (rand_below(40) == 0) begin
          send_bitmap(lane, 16'h5, 1'b0, rand_below(3) == 0 ? 60 : 64, 32);
        end
      end
      if (rand_below(4) != 0) begin
        send_end();
      end
    end
    send_end();
    finish_test("random");
  endtask

  // Pages in rotation over four lanes, four payload beats each. Every page
  // header may cost one extra cycle, so the ingress must take at least five
  // beats in six cycles.
  int ingress_beats = 0;
  int core_cycles   = 0;

  always @(posedge clk_core) begin
    core_cycles++;
    if (ingress_tvalid && ingress_tready) begin
      ingress_beats++;
    end
  end

  task automatic test_throughput();
    int beats_before;
    int cycles_before;
    int beats;
    int cycles;

    for (int i = 0; i < 4; i++) begin
      send_bitmap(i, 16'h1, 1'b0, 64, 32);
    end
    send_group(32'd0, 32'd32000, 4'hF, 1'b0);
    drain();
    beats_before  = ingress_beats;
    cycles_before = core_cycles;
    for (int p = 0; p < 64; p++) begin
      send_page(p % 4, 10, 2000, 32'(2000 * (p / 4)), 128, 128);
    end
    beats  = ingress_beats - beats_before;
    cycles = core_cycles - cycles_before;
    $display("     throughput: %0d beats in %0d cycles", beats, cycles);
    checks++;
    if (6 * beats < 5 * (cycles - 4)) begin
      fail_check($sformatf("throughput %0d beats in %0d cycles", beats, cycles));
    end
    finish_test("throughput");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string test;

    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int i = 0; i < 4; i++) begin
      got_count[i]    = 0;
      want_count[i]    = 0;
      got_open[i] = 1'b0;
    end

    reset_both();
    idle(10);

    test_registers();
    test_hunting();
    test_pages();
    test_no_bitmap();
    test_page_rule();
    test_rejects();
    test_irq();
    test_enable();
    test_meet();
    test_throughput();

    set_stalls(40, 30, 20);
    test_pages_again();
    test_random(30);
    set_stalls(0, 0, 0);

    test_core_reset();
    test_reg_reset();

    set_stalls(60, 50, 10);
    test_random(20);

    $display("==== %0d checks, %0d zero pages, %0d errors", checks, zero_pages, errors);
    if (errors == 0) begin
      $display("PASS cpe_top_tb");
    end else begin
      $display("FAIL cpe_top_tb");
    end
    $finish;
  end

  // Same pages under back-pressure
  task automatic test_pages_again();
    send_group(32'd1000, 32'd300, 4'b0011, 1'b0);
    send_bitmap(0, 16'h00FF, 1'b0, 64, 32);
    send_bitmap(1, 16'h0001, 1'b1, 64, 32);
    send_page(0, 5, 100, 32'd1000, 50, 50);
    send_page(1, 3, 300, 32'd1000, 40, 40);
    send_page(0, 5, 150, 32'd1150, 33, 33);
    finish_test("pages under back-pressure");
  endtask

  initial begin
    #2000000000;
    fail_check("bench timeout");
    $finish;
  end

endmodule
