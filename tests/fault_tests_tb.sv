// ============================================================================
// fault_tests_tb.sv
// Directed regression tests of cpe_top port rules
// ============================================================================

module fault_tests_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Clocks
  localparam real TICKS_PER_NS   = 1ns;
  localparam real CORE_PERIOD_NS = 0.9434;
  localparam real REG_PERIOD_NS  = 5.0;
  localparam real REG_PHASE_NS   = 1.3;
  localparam real EDGE_GUARD_NS  = 0.1;

  // Limits
  localparam real CORE_RESET_NS   = 20.0;
  localparam int  REG_TIMEOUT     = 200;
  localparam int  BEAT_TIMEOUT    = 5000;
  localparam int  IRQ_FOLLOW      = 10;
  localparam int  SETTLE_CYCLES   = 10;
  localparam real WATCHDOG_NS     = 2.0e6;
  localparam int  LOG_DEPTH       = 256;
  localparam int  SWEEP_STEPS     = 6;

  // Fields
  localparam logic [31:0] INGRESS_SYNC    = 32'hC3A5_5A3C;
  localparam logic [31:0] EGRESS_SYNC     = 32'h3CA5_5AC3;
  localparam logic [31:0] BLOCK_ID        = 32'h4350_4501;
  localparam logic [3:0]  KIND_GROUP      = 4'd1;
  localparam logic [3:0]  KIND_BITMAP     = 4'd2;
  localparam logic [3:0]  KIND_PAGE       = 4'd3;
  localparam logic [3:0]  KIND_END        = 4'd4;
  localparam logic [3:0]  KIND_DESCRIPTOR = 4'd1;
  localparam logic [3:0]  KIND_TRAILER    = 4'd2;

  // Register map
  localparam logic [9:0] REG_ID           = 10'h000;
  localparam logic [9:0] REG_IRQ_STATUS   = 10'h002;
  localparam logic [9:0] REG_IRQ_ENABLE   = 10'h003;
  localparam logic [9:0] REG_REJECT_COUNT = 10'h005;
  localparam logic [9:0] REG_PACKET_COUNT = 10'h006;
  localparam logic [9:0] REG_BITMAP_VALID = 10'h007;
  localparam logic [9:0] REG_LAST_REJECT  = 10'h008;
  localparam logic [9:0] REG_UNLISTED     = 10'h3FF;

  // IRQ_STATUS bits
  localparam logic [31:0] IRQ_REJECTED    = 32'h1;
  localparam logic [31:0] IRQ_LANE_ERROR  = 32'h2;
  localparam logic [31:0] IRQ_PACKET_DONE = 32'h4;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk_core;
  logic         rst_core_n;
  logic [255:0] ingress_tdata;
  logic [31:0]  ingress_tkeep;
  logic         ingress_tlast;
  logic         ingress_tvalid;
  logic         ingress_tready;
  logic [255:0] egress_tdata;
  logic [31:0]  egress_tkeep;
  logic         egress_tlast;
  logic         egress_tvalid;
  logic         egress_tready;
  logic         clk_reg;
  logic         rst_reg_n;
  logic         reg_req;
  logic         reg_write;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic         reg_irq;
  logic [11:0]  scan_out;

  cpe_top dut (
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
    .egress_tready  (egress_tready),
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
    .scan_in        (12'h0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run settings and failure reporting
  // ==========================================================================

  string test_name;
  bit    failed;

  function automatic real now_ns();
    return $realtime / TICKS_PER_NS;
  endfunction

  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("FAULT TEST %s: FAIL (%s, at %0.3f ns)", test_name, message, now_ns());
    end
    $finish;
  endfunction

  // A failure ends the run only at the end of its time step, so the code
  // after it still runs until it waits
  function automatic void pass(input string summary);
    if (!failed) begin
      $display("FAULT TEST %s: PASS (%s)", test_name, summary);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Edges are placed on an accumulated ideal time, so that the mean period
  // stays exact although each delay is rounded to the time precision.
  task automatic wait_until_ns(input real target_ns);
    real delay_ticks;
    delay_ticks = target_ns * TICKS_PER_NS - $realtime;
    if (delay_ticks > 0.0) begin
      /* verilator lint_off ZERODLY */
      #(delay_ticks);
      /* verilator lint_on ZERODLY */
    end
  endtask

  task automatic core_clock();
    real edge_ns;
    edge_ns = 0.0;
    forever begin
      edge_ns = edge_ns + CORE_PERIOD_NS / 2.0;
      wait_until_ns(edge_ns);
      clk_core = ~clk_core;
    end
  endtask

  task automatic reg_clock();
    real edge_ns;
    edge_ns = REG_PHASE_NS - REG_PERIOD_NS / 2.0;
    forever begin
      edge_ns = edge_ns + REG_PERIOD_NS / 2.0;
      wait_until_ns(edge_ns);
      clk_reg = ~clk_reg;
    end
  endtask

  function automatic real distance_to_edge(input real t, input real phase, input real period);
    real x;
    real frac;
    x    = (t - phase) / period;
    frac = x - $floor(x);
    if (frac > 0.5) begin
      frac = 1.0 - frac;
    end
    return frac * period;
  endfunction

  // Moves a reset edge clear of both clocks' rising edges, so that the
  // count of edges after it is unambiguous.
  function automatic real safe_time(input real t);
    real r;
    r = t;
    for (int i = 0; i < 40; i++) begin
      if (distance_to_edge(r, CORE_PERIOD_NS / 2.0, CORE_PERIOD_NS) >= EDGE_GUARD_NS &&
          distance_to_edge(r, REG_PHASE_NS, REG_PERIOD_NS) >= EDGE_GUARD_NS) begin
        break;
      end
      r = r + 0.15;
    end
    return r;
  endfunction

  // ==========================================================================
  // Core clock domain: ingress and egress monitors
  // ==========================================================================

  int           in_taken;
  int           out_count;
  int           marker_count;
  logic [255:0] out_data [LOG_DEPTH];
  logic [31:0]  out_keep [LOG_DEPTH];
  logic         out_last [LOG_DEPTH];
  real          out_ns   [LOG_DEPTH];

  always @(posedge clk_core) begin
    if (ingress_tvalid && ingress_tready) begin
      in_taken++;
    end
    if (egress_tvalid && egress_tready) begin
      out_data[out_count % LOG_DEPTH] = egress_tdata;
      out_keep[out_count % LOG_DEPTH] = egress_tkeep;
      out_last[out_count % LOG_DEPTH] = egress_tlast;
      out_ns[out_count % LOG_DEPTH]   = now_ns();
      out_count++;
      if (egress_tlast && egress_tkeep == '0 && egress_tdata == '0) begin
        marker_count++;
      end
    end
  end

  // ==========================================================================
  // Register clock domain: access monitor
  // ==========================================================================

  int          reg_cycle;
  int          fall_serial;
  int          edges_since_fall;
  int          ack_serial;
  logic [31:0] ack_rdata;
  bit          ack_error;
  int          ack_edges_since_fall;
  int          ack_fall_serial;
  bit          ack_prev;
  bit          irq_must_be_low;
  bit          irq_early;
  real         irq_early_ns;

  always @(posedge clk_reg) begin
    reg_cycle++;
    if (edges_since_fall < 1000000) begin
      edges_since_fall++;
    end

    if (reg_ack) begin
      if (ack_prev) begin
        fail("reg_ack is 1 in two consecutive cycles");
      end
      if (!reg_req) begin
        fail("reg_ack without a request");
      end
      ack_rdata            = reg_rdata;
      ack_error            = reg_error;
      ack_edges_since_fall = edges_since_fall;
      ack_fall_serial      = fall_serial;
      ack_serial++;
    end
    ack_prev = reg_ack;

    if (reg_irq && irq_must_be_low && !irq_early) begin
      irq_early    = 1'b1;
      irq_early_ns = now_ns();
    end
  end

  // ==========================================================================
  // Register accesses
  // ==========================================================================

  // Holds the request from a falling clk_reg edge until the falling edge
  // after reg_ack. The caller is already at a falling edge.
  task automatic reg_access(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int serial;
    int waited;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    serial    = ack_serial;
    waited    = 0;
    while (ack_serial == serial) begin
      @(negedge clk_reg);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack within %0d clk_reg cycles for a %s of %h",
                       REG_TIMEOUT, write ? "write" : "read", addr));
      end
    end
    rdata     = ack_rdata;
    error     = ack_error;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_wdata = '0;
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [31:0] data);
    bit error;
    @(negedge clk_reg);
    reg_access(1'b0, addr, 32'h0, data, error);
    if (error) begin
      fail($sformatf("read of register %h ended with reg_error", addr));
    end
  endtask

  task automatic reg_write_ok(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    @(negedge clk_reg);
    reg_access(1'b1, addr, data, rdata, error);
    if (error) begin
      fail($sformatf("write of %h to register %h ended with reg_error", data, addr));
    end
  endtask

  task automatic expect_reg(input logic [9:0] addr, input logic [31:0] mask,
                            input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s reads %h, expected %h under mask %h", name, data, value, mask));
    end
  endtask

  // Reads a register and adds a mismatch to the findings
  task automatic judge_reg(input logic [9:0] addr, input logic [31:0] mask, input logic [31:0] value,
                           input string name, inout string findings);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask)) begin
      findings = {findings, $sformatf(", %s reads %h, expected %h", name, data & mask, value & mask)};
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic pulse_core_reset(input real fall_ns, input real length_ns);
    real t;
    t = safe_time(fall_ns);
    wait_until_ns(t);
    rst_core_n       = 1'b0;
    edges_since_fall = 0;
    fall_serial++;
    t = safe_time(t + length_ns);
    wait_until_ns(t);
    rst_core_n = 1'b1;
  endtask

  // Waits out the core reset and its abort marker. The marker count is
  // taken before the reset, because a short access can end before it.
  task automatic settle_after_core_reset(input int markers_before);
    int waited;
    while (!rst_core_n) begin
      @(negedge clk_reg);
    end
    repeat (SETTLE_CYCLES) begin
      @(negedge clk_reg);
    end
    waited = 0;
    while (marker_count == markers_before) begin
      @(negedge clk_core);
      waited++;
      if (waited > BEAT_TIMEOUT) begin
        fail("no abort marker after a core reset");
      end
    end
  endtask

  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    wait_until_ns(safe_time(30.0));
    rst_reg_n = 1'b1;
    wait_until_ns(safe_time(now_ns() + 2.0 * REG_PERIOD_NS));
    rst_core_n = 1'b1;
    settle_after_core_reset(0);
    if (out_count != 1) begin
      fail($sformatf("%0d egress beats after power-on, expected the abort marker alone", out_count));
    end
  endtask

  // ==========================================================================
  // Ingress chunks
  // ==========================================================================

  function automatic logic [255:0] header(input logic [3:0] kind, input logic [3:0] lane);
    logic [255:0] beat;
    beat         = '0;
    beat[31:0]   = INGRESS_SYNC;
    beat[35:32]  = kind;
    beat[39:36]  = lane;
    return beat;
  endfunction

  function automatic logic [255:0] group_header(input logic [31:0] row_base, input logic [31:0] row_count,
                                                input logic [3:0] lanes, input bit mode);
    logic [255:0] beat;
    beat           = header(KIND_GROUP, 4'd0);
    beat[95:64]    = row_base;
    beat[127:96]   = row_count;
    beat[131:128]  = lanes;
    beat[132]      = mode;
    return beat;
  endfunction

  function automatic logic [255:0] page_header(input logic [3:0] lane, input logic [3:0] width,
                                               input logic [15:0] row_count, input logic [31:0] row_base,
                                               input logic [31:0] payload_bytes);
    logic [255:0] beat;
    beat           = header(KIND_PAGE, lane);
    beat[67:64]    = width;
    beat[95:80]    = row_count;
    beat[127:96]   = row_base;
    beat[159:128]  = payload_bytes;
    return beat;
  endfunction

  function automatic logic [255:0] bitmap_header(input logic [3:0] lane, input logic [15:0] mask);
    logic [255:0] beat;
    beat        = header(KIND_BITMAP, lane);
    beat[79:64] = mask;
    return beat;
  endfunction

  // Offers one beat from a falling clk_core edge and returns at the falling
  // edge after its transfer
  task automatic send_beat(input logic [255:0] data, input bit last);
    int taken;
    int waited;
    taken          = in_taken;
    waited         = 0;
    ingress_tdata  = data;
    ingress_tkeep  = '1;
    ingress_tlast  = last;
    ingress_tvalid = 1'b1;
    while (in_taken == taken) begin
      @(negedge clk_core);
      waited++;
      if (waited > BEAT_TIMEOUT) begin
        fail("ingress did not take a beat");
      end
    end
    ingress_tvalid = 1'b0;
    ingress_tlast  = 1'b0;
  endtask

  // Single-beat chunk, straight behind the previous beat when the caller
  // is still at the falling edge after its transfer
  task automatic send_chunk(input logic [255:0] data);
    send_beat(data, 1'b1);
  endtask

  // Every code selects its row in the loaded bitmap
  task automatic send_bitmap(input logic [3:0] lane);
    @(negedge clk_core);
    send_beat(bitmap_header(lane, 16'hFFFF), 1'b0);
    for (int beat = 0; beat < 64; beat++) begin
      send_beat({256{1'b1}}, beat == 63);
    end
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) begin
      @(negedge clk_core);
    end
  endtask

  task automatic wait_reg_cycles(input int count);
    repeat (count) begin
      @(negedge clk_reg);
    end
  endtask

  // ==========================================================================
  // Core reset during a register access
  // ==========================================================================

  // The fall of rst_core_n is swept across the access in sixths of a
  // clk_reg cycle, from edge 0 (the first edge with reg_req 1) to past the
  // undisturbed access's reg_ack. Edges are counted from the fall, so an
  // ack seen at edge 4 or later was launched from the third edge or later
  // and must carry reg_error.
  int sweep_failures;

  function automatic string access_name(input int kind);
    case (kind)
      0:       return "read of ID";
      1:       return "write of ID";
      default: return "read of 3FF";
    endcase
  endfunction

  task automatic swept_access(input int kind, input int position);
    logic [31:0] rdata;
    bit          error;
    bit          write;
    logic [9:0]  addr;
    real         edge0_ns;
    real         offset_cycles;
    int          start_fall_serial;
    int          markers_before;
    string       reason;
    write          = kind == 1;
    addr           = kind == 2 ? REG_UNLISTED : REG_ID;
    offset_cycles  = 0.1 + real'(position) / real'(SWEEP_STEPS);
    markers_before = marker_count;

    @(negedge clk_reg);
    edge0_ns          = now_ns() + REG_PERIOD_NS / 2.0;
    start_fall_serial = fall_serial;
    fork
      reg_access(write, addr, write ? 32'hFFFF_FFFF : 32'h0, rdata, error);
      pulse_core_reset(edge0_ns + offset_cycles * REG_PERIOD_NS, CORE_RESET_NS);
    join

    // Judge the ending
    reason = "";
    if (error && rdata != 32'h0) begin
      reason = "reg_rdata is not 0 with reg_error";
    end else if ((write || addr == REG_UNLISTED) && !error) begin
      reason = "no reg_error";
    end else if (!error && rdata != BLOCK_ID) begin
      reason = "neither the true reply nor reg_error";
    end else if (ack_fall_serial != start_fall_serial && ack_edges_since_fall >= 4 && !error) begin
      reason = "no reg_error from the third edge after the fall";
    end
    if (reason != "") begin
      sweep_failures++;
      $display("  %s, fall %0.2f cycles after edge 0: reg_ack at edge %0d after the fall, reg_rdata %h, reg_error %0d: %s",
               access_name(kind), offset_cycles, ack_fall_serial != start_fall_serial ? ack_edges_since_fall : -1,
               rdata, error, reason);
    end

    settle_after_core_reset(markers_before);
  endtask

  task automatic test_reg_reset_reply();
    logic [31:0] rdata;
    bit          error;
    int          start_cycle;
    int          access_cycles;
    int          positions;
    int          accesses;
    power_on_reset();

    // Undisturbed access length
    @(negedge clk_reg);
    start_cycle = reg_cycle + 1;
    reg_access(1'b0, REG_ID, 32'h0, rdata, error);
    access_cycles = reg_cycle - start_cycle;
    if (error || rdata != BLOCK_ID) begin
      fail($sformatf("ID reads %h with reg_error %0d before any core reset", rdata, error));
    end
    positions = SWEEP_STEPS * (access_cycles + 1);

    sweep_failures = 0;
    accesses       = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int position = 0; position < positions; position++) begin
        swept_access(kind, position);
        accesses++;

        // The block must be back in service before the next position
        @(negedge clk_reg);
        reg_access(1'b0, REG_ID, 32'h0, rdata, error);
        if (error || rdata != BLOCK_ID) begin
          fail($sformatf("ID reads %h with reg_error %0d after the core reset settled", rdata, error));
        end
      end
    end

    if (sweep_failures != 0) begin
      fail($sformatf("%0d of %0d accesses ended wrongly", sweep_failures, accesses));
    end
    pass($sformatf("%0d accesses, %0d fall positions each over a %0d-cycle access",
                   accesses, positions, access_cycles));
  endtask

  // ==========================================================================
  // Trailer events
  // ==========================================================================

  // Transfers exactly one egress beat and returns its log index
  task automatic take_one_beat(output int index);
    int count;
    int waited;
    @(negedge clk_core);
    count         = out_count;
    waited        = 0;
    egress_tready = 1'b1;
    while (out_count == count) begin
      @(negedge clk_core);
      waited++;
      if (waited > BEAT_TIMEOUT) begin
        fail("egress offered no beat");
      end
    end
    egress_tready = 1'b0;
    index         = count;
  endtask

  task automatic expect_no_trailer_events(input string when);
    string findings;
    findings = "";
    judge_reg(REG_PACKET_COUNT, 32'hFFFF_FFFF, 32'h0, "PACKET_COUNT", findings);
    judge_reg(REG_IRQ_STATUS, IRQ_LANE_ERROR | IRQ_PACKET_DONE, 32'h0, "IRQ_STATUS", findings);
    if (irq_early) begin
      findings = {findings, $sformatf(", reg_irq rose at %0.3f ns", irq_early_ns)};
    end
    if (findings != "") begin
      fail({"with ", when, findings});
    end
  endtask

  task automatic test_trailer_events();
    logic [255:0] beat;
    int           index;
    int           data_beats;
    egress_tready   = 1'b1;
    power_on_reset();
    egress_tready   = 1'b0;

    reg_write_ok(REG_IRQ_ENABLE, IRQ_LANE_ERROR | IRQ_PACKET_DONE);
    irq_must_be_low = 1'b1;
    expect_no_trailer_events("the abort marker taken");

    // Group closed by a page with an empty payload
    send_bitmap(4'd0);
    send_chunk(group_header(32'd0, 32'd100, 4'b0001, 1'b0));
    send_chunk(page_header(4'd0, 4'd4, 16'd100, 32'd0, 32'd0));
    wait_core_cycles(800);

    if (!egress_tvalid || egress_tdata[31:0] != EGRESS_SYNC || egress_tdata[51:48] != KIND_DESCRIPTOR) begin
      fail("the descriptor is not offered at the egress");
    end
    expect_no_trailer_events("the descriptor offered");

    // Each beat up to the trailer, judged while the next one is held
    take_one_beat(index);
    data_beats = 0;
    forever begin
      wait_core_cycles(50);
      if (!egress_tvalid) begin
        fail($sformatf("egress offers nothing after %0d data beats", data_beats));
      end
      if (egress_tlast) begin
        break;
      end
      expect_no_trailer_events($sformatf("data beat %0d offered", data_beats));
      take_one_beat(index);
      data_beats++;
    end
    if (egress_tdata[31:0] != EGRESS_SYNC || egress_tdata[51:48] != KIND_TRAILER) begin
      fail($sformatf("the last beat offered is not a trailer (%h)", egress_tdata[63:0]));
    end
    expect_no_trailer_events("the trailer offered");
    if (data_beats != 1) begin
      fail($sformatf("%0d data beats for 100 rows in bitmap mode, expected 1", data_beats));
    end

    // Trailer transfer
    take_one_beat(index);
    irq_must_be_low = 1'b0;
    if (irq_early) begin
      fail($sformatf("reg_irq rose at %0.3f ns, before the trailer transfer at %0.3f ns",
                     irq_early_ns, out_ns[index % LOG_DEPTH]));
    end
    beat = out_data[index % LOG_DEPTH];
    if (!out_last[index % LOG_DEPTH] || out_keep[index % LOG_DEPTH] != '1) begin
      fail("the trailer beat lacks tlast or a byte enable");
    end
    if (beat[55:52] != 4'b0001) begin
      fail($sformatf("trailer lane_error is %b, expected 0001 for the empty page", beat[55:52]));
    end
    wait_reg_cycles(IRQ_FOLLOW + 2);
    if (!reg_irq) begin
      fail($sformatf("reg_irq is 0 %0d clk_reg cycles after the trailer", IRQ_FOLLOW + 2));
    end
    expect_reg(REG_PACKET_COUNT, 32'hFFFF_FFFF, 32'h1, "PACKET_COUNT after the trailer");
    expect_reg(REG_IRQ_STATUS, 32'h7, IRQ_LANE_ERROR | IRQ_PACKET_DONE, "IRQ_STATUS after the trailer");
    pass($sformatf("%0d data beat, trailer lane_error %b", data_beats, beat[55:52]));
  endtask

  // ==========================================================================
  // Bitmap chunk without payload
  // ==========================================================================

  int case_failures;

  localparam int AFTER_END           = 0;
  localparam int AFTER_GROUP         = 1;
  localparam int AFTER_CLOSING_GROUP = 2;

  // The registers show a chunk's outcome only after the ingress has taken
  // three more beats, so three passing group chunks follow it. An end chunk
  // then closes the last group.
  task automatic send_spacer();
    @(negedge clk_core);
    repeat (3) begin
      send_chunk(group_header(32'd0, 32'd64, 4'b0010, 1'b0));
    end
    send_chunk(header(KIND_END, 4'd0));
    wait_core_cycles(200);
  endtask

  // Lane 1's bitmap is loaded first, so that the clearing of its valid bit
  // can be seen. A group chunk that closes a long group keeps lane 1 busy
  // with its zero fill when the bitmap header arrives.
  task automatic empty_bitmap_case(input string name, input int prelude, input int idle_cycles);
    logic [31:0] rejects;
    string       findings;
    findings = "";
    send_bitmap(4'd1);
    send_spacer();
    expect_reg(REG_BITMAP_VALID, 32'hF, 32'h2, {"BITMAP_VALID before case ", name});
    reg_write_ok(REG_IRQ_STATUS, 32'h7);
    reg_read(REG_REJECT_COUNT, rejects);

    // Chunks ahead of the bitmap header
    @(negedge clk_core);
    case (prelude)
      AFTER_END: begin
        send_chunk(group_header(32'd0, 32'd64, 4'b0010, 1'b0));
        send_chunk(header(KIND_END, 4'd0));
      end
      AFTER_GROUP: begin
        send_chunk(group_header(32'd0, 32'd64, 4'b0010, 1'b0));
      end
      default: begin
        send_chunk(group_header(32'd0, 32'd65536, 4'b0010, 1'b0));
        send_chunk(group_header(32'd65536, 32'd64, 4'b0010, 1'b0));
      end
    endcase
    wait_core_cycles(idle_cycles);
    send_chunk(bitmap_header(4'd1, 16'hFFFF));
    send_spacer();

    judge_reg(REG_REJECT_COUNT, 32'hFFFF_FFFF, rejects + 1, "REJECT_COUNT", findings);
    judge_reg(REG_IRQ_STATUS, IRQ_REJECTED, IRQ_REJECTED, "IRQ_STATUS.rejected", findings);
    judge_reg(REG_BITMAP_VALID, 32'hF, 32'h0, "BITMAP_VALID", findings);
    judge_reg(REG_LAST_REJECT, 32'hF, 32'hB, "LAST_REJECT", findings);

    if (findings == "") begin
      $display("  case %s: pass", name);
    end else begin
      case_failures++;
      $display("  case %s: FAIL%s", name, findings);
    end
  endtask

  task automatic test_bitmap_length_reject();
    egress_tready = 1'b1;
    power_on_reset();
    case_failures = 0;
    empty_bitmap_case("end chunk then idle", AFTER_END, 50);
    empty_bitmap_case("end chunk", AFTER_END, 0);
    empty_bitmap_case("group chunk", AFTER_GROUP, 0);
    empty_bitmap_case("group chunk then idle", AFTER_GROUP, 50);
    empty_bitmap_case("group chunk closing a long group", AFTER_CLOSING_GROUP, 0);
    if (case_failures != 0) begin
      fail($sformatf("%0d of 5 cases", case_failures));
    end
    pass("5 cases");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    failed           = 1'b0;
    in_taken         = 0;
    out_count        = 0;
    marker_count     = 0;
    reg_cycle        = 0;
    fall_serial      = 0;
    edges_since_fall = 1000000;
    ack_serial       = 0;
    ack_prev         = 1'b0;
    irq_must_be_low  = 1'b0;
    irq_early        = 1'b0;
    irq_early_ns     = 0.0;
    clk_core         = 1'b0;
    clk_reg          = 1'b0;
    rst_core_n       = 1'b0;
    rst_reg_n        = 1'b0;
    ingress_tdata    = '0;
    ingress_tkeep    = '0;
    ingress_tlast    = 1'b0;
    ingress_tvalid   = 1'b0;
    egress_tready    = 1'b1;
    reg_req          = 1'b0;
    reg_write        = 1'b0;
    reg_addr         = '0;
    reg_wdata        = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end

    fork
      core_clock();
      reg_clock();
    join_none

    case (test_name)
      "reg_reset_reply":      test_reg_reset_reply();
      "trailer_events":       test_trailer_events();
      "bitmap_length_reject": test_bitmap_length_reject();
      default:                fail("no such test (+test=NAME)");
    endcase
  end

  initial begin
    wait_until_ns(WATCHDOG_NS);
    fail("watchdog");
  end

endmodule
