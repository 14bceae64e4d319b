// ============================================================================
// cpe_combiner_tb.sv
// Unit testbench of the combiner partition
// ============================================================================

module cpe_combiner_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clock and DUT
  // ==========================================================================

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic         rst_core_n;
  logic [3:0]   sel_valid;
  logic [3:0]   sel_last;
  logic [255:0] sel_word;
  logic [127:0] sel_row;
  logic [3:0]   sel_error;
  logic [3:0]   sel_credit;
  logic         grp_valid;
  logic         grp_ready;
  logic         grp_close;
  logic [31:0]  grp_row;
  logic [31:0]  grp_count;
  logic [3:0]   grp_lanes;
  logic         grp_mode;
  logic [3:0]   grp_flags;
  logic [255:0] egress_tdata;
  logic [31:0]  egress_tkeep;
  logic         egress_tlast;
  logic         egress_tvalid;
  logic         egress_tready;
  logic         stat_packet_done;
  logic         stat_lane_error;
  logic [1:0]   scan_out;

  cpe_combiner dut (
    .clk_core         (clk),
    .rst_core_n       (rst_core_n),
    .sel_valid        (sel_valid),
    .sel_last         (sel_last),
    .sel_word         (sel_word),
    .sel_row          (sel_row),
    .sel_error        (sel_error),
    .sel_credit       (sel_credit),
    .grp_valid        (grp_valid),
    .grp_ready        (grp_ready),
    .grp_close        (grp_close),
    .grp_row          (grp_row),
    .grp_count        (grp_count),
    .grp_lanes        (grp_lanes),
    .grp_mode         (grp_mode),
    .grp_flags        (grp_flags),
    .egress_tdata     (egress_tdata),
    .egress_tkeep     (egress_tkeep),
    .egress_tlast     (egress_tlast),
    .egress_tvalid    (egress_tvalid),
    .egress_tready    (egress_tready),
    .stat_packet_done (stat_packet_done),
    .stat_lane_error  (stat_lane_error),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct packed {
    logic [63:0] word;
    logic [31:0] row;
    logic        last;
    logic        error;
  } link_entry_t;

  typedef struct packed {
    logic        close;
    logic [31:0] row;
    logic [31:0] count;
    logic [3:0]  lanes;
    logic        mode;
    logic [3:0]  flags;
    logic [7:0]  gap;
  } record_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
  } beat_t;

  link_entry_t lane_stream [4][$];
  record_t     records [$];
  beat_t       expected [$];

  int          credits [4];
  int          sent [4];
  int          sequence_number;
  int          trailers_expected;
  int          lane_errors_expected;
  int          packets_seen;
  int          lane_errors_seen;
  int          passed;
  int          failed;
  int          cycle_count;
  int          most_buffered;

  // Traffic shape, changed per phase
  int          lag_words;
  int          lane_rate [4];
  int          ready_rate;
  int          stall_left;

  logic        checking;
  logic        record_fire;
  logic        hold_valid;
  beat_t       hold_beat;
  int          record_gap;

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) begin
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  task automatic check_beat();
    beat_t actual;
    beat_t wanted;
    actual = '{data: egress_tdata, keep: egress_tkeep, last: egress_tlast};
    if (expected.size() == 0) begin
      fail($sformatf("unexpected beat data=%h keep=%h last=%b", egress_tdata, egress_tkeep, egress_tlast));
      return;
    end
    wanted = expected.pop_front();
    if (actual !== wanted) begin
      fail($sformatf("beat mismatch\n  got  data=%h keep=%h last=%b\n  want data=%h keep=%h last=%b",
                     actual.data, actual.keep, actual.last, wanted.data, wanted.keep, wanted.last));
    end else begin
      passed++;
    end
  endtask

  // ==========================================================================
  // Group generation and expected packets
  // ==========================================================================

  function automatic logic [63:0] random_word(input int style);
    logic [63:0] value;
    int          pick;
    value = {$urandom(), $urandom()};
    pick  = $urandom_range(0, 9);
    case (style)
      1: begin
        if (pick < 8) begin
          value = '1;
        end else begin
          value = value | {$urandom(), $urandom()} | {$urandom(), $urandom()};
        end
      end
      2: begin
        value = value & {$urandom(), $urandom()} & {$urandom(), $urandom()};
      end
      3: begin
        if (pick < 3) begin
          value = '1;
        end else if (pick < 6) begin
          value = '0;
        end else if (pick < 8) begin
          value = 64'd1 << $urandom_range(0, 63);
        end
      end
      4: begin
        value = '0;
      end
      default: begin
      end
    endcase
    return value;
  endfunction

  task automatic add_group(input logic [31:0] row_base, input logic [31:0] row_count,
                           input logic [3:0] lanes, input logic mode, input int style,
                           input int close_gap);
    int          words;
    logic [63:0] combined [$];
    logic [31:0] ids [$];
    logic [3:0]  lane_error;
    logic [3:0]  flags;
    logic [31:0] result_count;
    beat_t       beat;

    words        = int'((64'(row_count) + 64'd63) / 64'd64);
    lane_error   = 4'd0;
    flags        = 4'($urandom());
    result_count = 32'd0;

    // Lane words and their AND
    for (int k = 0; k < words; k++) begin
      logic [63:0] acc;
      acc = '1;
      for (int lane = 0; lane < 4; lane++) begin
        if (lanes[lane]) begin
          link_entry_t entry;
          entry.word  = random_word(style);
          entry.row   = row_base + 32'(64 * k);
          entry.last  = k == words - 1;
          entry.error = $urandom_range(0, 5) == 0;
          if (entry.last & entry.error) begin
            lane_error[lane] = 1'b1;
          end
          lane_stream[lane].push_back(entry);
          acc = acc & entry.word;
        end
      end
      if ((k == words - 1) && (row_count[5:0] != 6'd0)) begin
        acc = acc & ((64'd1 << row_count[5:0]) - 64'd1);
      end
      combined.push_back(acc);
      result_count = result_count + 32'($countones(acc));
    end

    // Descriptor
    beat = '{data: '0, keep: '1, last: 1'b0};
    beat.data[31:0]   = cpe_pkg::EGRESS_SYNC;
    beat.data[47:32]  = 16'(sequence_number);
    beat.data[51:48]  = 4'd1;
    beat.data[55:52]  = lanes;
    beat.data[56]     = mode;
    beat.data[95:64]  = row_base;
    beat.data[127:96] = row_count;
    expected.push_back(beat);

    // Data beats
    if (!mode) begin
      for (int first = 0; first < words; first += 4) begin
        beat = '{data: '0, keep: '0, last: 1'b0};
        for (int slot = 0; slot < 4 && first + slot < words; slot++) begin
          beat.data[64*slot +: 64] = combined[first + slot];
          beat.keep[8*slot +: 8]   = 8'hff;
        end
        expected.push_back(beat);
      end
    end else begin
      for (int k = 0; k < words; k++) begin
        for (int b = 0; b < 64; b++) begin
          if (combined[k][b]) begin
            ids.push_back(row_base + 32'(64 * k + b));
          end
        end
      end
      for (int first = 0; first < ids.size(); first += 8) begin
        beat = '{data: '0, keep: '0, last: 1'b0};
        for (int slot = 0; slot < 8 && first + slot < ids.size(); slot++) begin
          beat.data[32*slot +: 32] = ids[first + slot];
          beat.keep[4*slot +: 4]   = 4'hf;
        end
        expected.push_back(beat);
      end
    end

    // Trailer
    beat = '{data: '0, keep: '1, last: 1'b1};
    beat.data[31:0]  = cpe_pkg::EGRESS_SYNC;
    beat.data[47:32] = 16'(sequence_number);
    beat.data[51:48] = 4'd2;
    beat.data[55:52] = lane_error;
    beat.data[59:56] = flags;
    beat.data[95:64] = result_count;
    expected.push_back(beat);

    records.push_back('{close: 1'b0, row: row_base, count: row_count, lanes: lanes, mode: mode,
                        flags: 4'($urandom()), gap: 8'($urandom_range(0, 3))});
    records.push_back('{close: 1'b1, row: 32'($urandom()), count: 32'($urandom()), lanes: 4'($urandom()),
                        mode: 1'($urandom()), flags: flags, gap: 8'(close_gap)});

    sequence_number++;
    trailers_expected++;
    if (lane_error != 4'd0) begin
      lane_errors_expected++;
    end
  endtask

  task automatic add_random_group(input int style);
    logic [31:0] row_count;
    logic [31:0] row_base;
    logic [3:0]  lanes;
    case ($urandom_range(0, 3))
      0:       row_count = 32'($urandom_range(1, 64));
      1:       row_count = 32'($urandom_range(65, 400));
      2:       row_count = 32'($urandom_range(400, 2500));
      default: row_count = 32'($urandom_range(1, 200));
    endcase
    if ($urandom_range(0, 9) == 0) begin
      row_base = 32'hffff_ffff - row_count + 32'd1;
    end else begin
      row_base = $urandom() & 32'h7fff_ffff;
    end
    do begin
      lanes = 4'($urandom());
    end while (lanes == 4'd0);
    add_group(row_base, row_count, lanes, 1'($urandom()), style,
              ($urandom_range(0, 7) == 0) ? $urandom_range(20, 200) : $urandom_range(0, 3));
  endtask

  // ==========================================================================
  // Per-cycle stimulus, driven on the falling edge
  // ==========================================================================

  task automatic drive_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      logic send;
      send = (lane_stream[lane].size() > 0) && (credits[lane] > 0)
          && ($urandom_range(1, 100) <= lane_rate[lane]);
      // Lane 1 holds back until lane 0 leads by lag_words words
      if ((lane == 1) && (lag_words > 0) && send) begin
        send = (sent[0] - sent[1] >= lag_words) || (lane_stream[0].size() == 0) || (credits[0] == 0);
      end
      if (send) begin
        link_entry_t entry;
        entry = lane_stream[lane].pop_front();
        sel_valid[lane]           = 1'b1;
        sel_word[64*lane +: 64]   = entry.word;
        sel_row[32*lane +: 32]    = entry.row;
        sel_last[lane]            = entry.last;
        sel_error[lane]           = entry.error;
        credits[lane]--;
        sent[lane]++;
      end else begin
        sel_valid[lane]           = 1'b0;
        sel_word[64*lane +: 64]   = {$urandom(), $urandom()};
        sel_row[32*lane +: 32]    = $urandom();
        sel_last[lane]            = 1'($urandom());
        sel_error[lane]           = 1'($urandom());
      end
    end
  endtask

  task automatic drive_records();
    if (record_fire) begin
      void'(records.pop_front());
      grp_valid  = 1'b0;
      record_gap = (records.size() > 0) ? int'(records[0].gap) : 0;
    end
    if (!grp_valid) begin
      if (record_gap > 0) begin
        record_gap--;
      end else if (records.size() > 0) begin
        grp_valid = 1'b1;
        grp_close = records[0].close;
        grp_row   = records[0].row;
        grp_count = records[0].count;
        grp_lanes = records[0].lanes;
        grp_mode  = records[0].mode;
        grp_flags = records[0].flags;
      end
    end
    record_fire = grp_valid & grp_ready;
  endtask

  task automatic drive_egress();
    if (stall_left > 0) begin
      stall_left--;
      egress_tready = 1'b0;
    end else if ($urandom_range(0, 199) == 0) begin
      stall_left    = $urandom_range(10, 60);
      egress_tready = 1'b0;
    end else begin
      egress_tready = $urandom_range(1, 100) <= ready_rate;
    end
  endtask

  task automatic step();
    @(negedge clk);
    cycle_count++;

    for (int lane = 0; lane < 4; lane++) begin
      if (sel_credit[lane] === 1'b1) begin
        credits[lane]++;
        if (credits[lane] > 128) begin
          fail($sformatf("lane %0d holds more than 128 credits", lane));
        end
      end
    end
    if (stat_packet_done === 1'b1) begin
      packets_seen++;
    end
    if (stat_lane_error === 1'b1) begin
      lane_errors_seen++;
    end

    drive_egress();
    if (checking) begin
      if ($isunknown({egress_tvalid, egress_tkeep, egress_tlast})) begin
        fail("egress valid, keep or last unknown");
      end
      if (hold_valid) begin
        if (!egress_tvalid || (egress_tdata !== hold_beat.data) || (egress_tkeep !== hold_beat.keep)
            || (egress_tlast !== hold_beat.last)) begin
          fail("egress beat changed while stalled");
        end
      end
      hold_valid = egress_tvalid & ~egress_tready;
      hold_beat  = '{data: egress_tdata, keep: egress_tkeep, last: egress_tlast};
      if (egress_tvalid & egress_tready) begin
        check_beat();
      end
    end

    // Deepest lane 0 buffer fill, to confirm the lane lag
    if (int'(dut.g_lane[0].u_buffer.fill) > most_buffered) begin
      most_buffered = int'(dut.g_lane[0].u_buffer.fill);
    end

    // The C3 register must never be occupied when read data arrives
    if (dut.u_align.word_valid & ~dut.u_align.word_ready & dut.read_pending) begin
      fail("head read arrived at an occupied C3 register");
    end

    drive_records();
    drive_lanes();
  endtask

  task automatic run_until_drained(input int limit);
    int cycles;
    cycles = 0;
    while ((expected.size() > 0) && (cycles < limit)) begin
      step();
      cycles++;
    end
    if (expected.size() > 0) begin
      fail($sformatf("%0d beats still expected after %0d cycles", expected.size(), limit));
      expected.delete();
    end
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  task automatic apply_reset(input int cycles);
    rst_core_n = 1'b0;
    checking   = 1'b0;
    @(negedge clk);
    if (egress_tvalid !== 1'b0) begin
      fail("egress_tvalid not cleared one edge after reset assertion");
    end
    repeat (cycles) @(negedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      lane_stream[lane].delete();
      credits[lane] = 128;
      sent[lane]    = 0;
    end
    records.delete();
    expected.delete();
    sequence_number      = 0;
    trailers_expected    = 0;
    lane_errors_expected = 0;
    packets_seen         = 0;
    lane_errors_seen     = 0;
    record_fire          = 1'b0;
    record_gap           = 0;
    hold_valid           = 1'b0;
    grp_valid            = 1'b0;
    sel_valid            = 4'd0;
    expected.push_back('{data: '0, keep: '0, last: 1'b1});
    rst_core_n = 1'b1;
    checking   = 1'b1;
  endtask

  task automatic check_phase_end(input string phase);
    repeat (20) step();
    for (int lane = 0; lane < 4; lane++) begin
      if (credits[lane] != 128) begin
        fail($sformatf("%s: lane %0d ends with %0d credits", phase, lane, credits[lane]));
      end
      if (lane_stream[lane].size() != 0) begin
        fail($sformatf("%s: lane %0d words left unsent", phase, lane));
      end
    end
    if (packets_seen != trailers_expected) begin
      fail($sformatf("%s: %0d packet pulses, %0d expected", phase, packets_seen, trailers_expected));
    end else begin
      passed++;
    end
    if (lane_errors_seen != lane_errors_expected) begin
      fail($sformatf("%s: %0d lane error pulses, %0d expected", phase, lane_errors_seen, lane_errors_expected));
    end else begin
      passed++;
    end
    $display("%s: %0d packets, %0d checks passed after %0d cycles", phase, trailers_expected, passed, cycle_count);
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    rst_core_n    = 1'b0;
    sel_valid     = 4'd0;
    sel_last      = 4'd0;
    sel_word      = '0;
    sel_row       = '0;
    sel_error     = 4'd0;
    grp_valid     = 1'b0;
    grp_close     = 1'b0;
    grp_row       = '0;
    grp_count     = '0;
    grp_lanes     = '0;
    grp_mode      = 1'b0;
    grp_flags     = '0;
    egress_tready = 1'b0;
    passed        = 0;
    failed        = 0;
    cycle_count   = 0;
    most_buffered = 0;
    lag_words     = 0;
    ready_rate    = 100;
    stall_left    = 0;
    lane_rate     = '{100, 100, 100, 100};
    repeat (3) @(negedge clk);
    apply_reset(16);

    // Directed groups: sizes at word edges, empty row-ID result, dense words
    add_group(32'd0,          32'd1,    4'b0001, 1'b0, 0, 0);
    add_group(32'd100,        32'd64,   4'b1111, 1'b1, 1, 0);
    add_group(32'd1000,       32'd65,   4'b0110, 1'b1, 1, 5);
    add_group(32'd7,          32'd300,  4'b1000, 1'b0, 3, 0);
    add_group(32'd4096,       32'd200,  4'b1111, 1'b1, 2, 0);
    add_group(32'd55,         32'd512,  4'b0101, 1'b1, 1, 0);
    add_group(32'hffff_ff00,  32'd256,  4'b0011, 1'b1, 1, 30);
    add_group(32'd12345,      32'd260,  4'b1010, 1'b0, 0, 0);
    add_group(32'd999,        32'd130,  4'b1001, 1'b1, 4, 0);
    run_until_drained(20000);
    check_phase_end("directed");

    // Dense row-ID words under egress stalls
    ready_rate = 30;
    for (int group = 0; group < 6; group++) begin
      add_group(32'($urandom()) & 32'h0fff_ffff, 32'($urandom_range(64, 900)), 4'b1111, 1'b1, 1, 0);
    end
    run_until_drained(60000);
    check_phase_end("dense");

    // Random groups, lane 1 lagging lane 0 by 100 words
    ready_rate = 80;
    lag_words  = 100;
    lane_rate  = '{100, 70, 40, 90};
    for (int group = 0; group < 60; group++) begin
      add_random_group($urandom_range(0, 3));
    end
    most_buffered = 0;
    run_until_drained(400000);
    check_phase_end("lagging lanes");
    if (most_buffered < 100) begin
      fail($sformatf("lane 0 buffer held at most %0d words, lag not reached", most_buffered));
    end else begin
      passed++;
    end
    $display("lagging lanes: lane 0 buffer held up to %0d words", most_buffered);

    // Reset in the middle of traffic, then traffic again
    lag_words = 0;
    lane_rate = '{100, 100, 100, 100};
    for (int group = 0; group < 4; group++) begin
      add_random_group(3);
    end
    add_group(32'd640, 32'd2000, 4'b1111, 1'b1, 1, 0);
    repeat (150) step();
    if (expected.size() == 0) begin
      fail("traffic drained before the reset, so no packet was cut");
    end else begin
      passed++;
      $display("reset: %0d beats cut", expected.size());
    end
    apply_reset(16);
    for (int group = 0; group < 20; group++) begin
      add_random_group($urandom_range(0, 3));
    end
    run_until_drained(200000);
    check_phase_end("after reset");

    $display("cpe_combiner_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "cpe_combiner_tb failed");
    end
    $finish;
  end

endmodule
