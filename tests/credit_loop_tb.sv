// ============================================================================
// credit_loop_tb.sv
// Credit round trip of lane 0 on the top-level link nets
// ============================================================================

module credit_loop_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  IN_DEPTH       = 32768;
  localparam int  WORD_DEPTH     = 4096;
  localparam real TICKS_PER_NS   = 1ns;
  localparam real CORE_PERIOD_NS = 0.9434;
  localparam real REG_PERIOD_NS  = 5.0;
  localparam int  CYCLE_LIMIT    = 200000;

  localparam logic [31:0] INGRESS_SYNC = 32'hC3A5_5A3C;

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
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (10'h0),
    .reg_wdata      (32'h0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .reg_irq        (reg_irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (12'h0),
    .scan_out       (scan_out)
  );

  // Link nets of lane 0: word out of the lane, credit into it
  wire link_valid  = dut.lane_sel_valid[0];
  wire link_credit = dut.lane_sel_credit[0];

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0 * TICKS_PER_NS);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_reg = 1'b0;
    forever begin
      #(REG_PERIOD_NS / 2.0 * TICKS_PER_NS);
      clk_reg = ~clk_reg;
    end
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [303:0] in_mem [IN_DEPTH];
  logic [31:0]  meta_mem [8];
  int           in_count;
  int           limit;
  bit           failed;

  task automatic fail(input string message);
    if (!failed) begin
      $display("CREDIT LOOP FAIL: %s", message);
    end
    failed = 1'b1;
    $finish;
  endtask

  task automatic load_vectors();
    bit header;
    logic [255:0] data;
    in_mem[0] = {8'h00, 8'hAA, 288'h0};
    $readmemh("tb/vectors/workload_bp.in", in_mem);
    if (in_mem[0][295:288] == 8'hAA) begin
      fail("cannot read tb/vectors/workload_bp.in");
    end
    for (int i = 0; i < 8; i++) begin
      meta_mem[i] = 32'hFFFF_FFFF;
    end
    $readmemh("tb/vectors/workload_bp.meta", meta_mem);
    if (meta_mem[7] > 32'hFF) begin
      fail("cannot read tb/vectors/workload_bp.meta");
    end

    // Every group must enable lane 0 alone, so the combiner never waits
    in_count = -1;
    header   = 1'b1;
    for (int i = 0; i < IN_DEPTH; i++) begin
      if (in_mem[i][295:288] == 8'hFF) begin
        in_count = i;
        break;
      end
      data = in_mem[i][255:0];
      if (header && data[31:0] == INGRESS_SYNC && data[35:32] == 4'd1 && data[131:128] != 4'b0001) begin
        fail($sformatf("group at beat %0d enables lanes %b, not lane 0 alone", i, data[131:128]));
      end
      header = in_mem[i][288];
    end
    if (in_count < 0) begin
      fail("workload_bp.in has no sentinel");
    end
  endtask

  // ==========================================================================
  // Ingress and egress
  // ==========================================================================

  int     in_idx;
  int     in_wait;
  bit     in_wait_loaded;
  int     out_count;
  longint core_cycle;
  bit     running;

  always @(posedge clk_core) begin
    logic [303:0] beat;
    core_cycle++;
    if (core_cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: %0d of %0d ingress beats, %0d of %0d egress beats",
                     in_idx, in_count, out_count, meta_mem[1]));
    end
    if (egress_tvalid && egress_tready) begin
      out_count++;
    end
    if (ingress_tvalid && ingress_tready) begin
      in_idx++;
      in_wait_loaded = 1'b0;
    end
    if (running && in_idx < in_count && !(ingress_tvalid && !ingress_tready)) begin
      beat = in_mem[in_idx];
      if (!in_wait_loaded) begin
        in_wait        = int'(beat[303:296]);
        in_wait_loaded = 1'b1;
      end
      if (in_wait == 0) begin
        ingress_tdata  <= beat[255:0];
        ingress_tkeep  <= beat[287:256];
        ingress_tlast  <= beat[288];
        ingress_tvalid <= 1'b1;
      end else begin
        in_wait--;
        ingress_tvalid <= 1'b0;
      end
    end else if (!(ingress_tvalid && !ingress_tready)) begin
      ingress_tvalid <= 1'b0;
    end
  end

  // ==========================================================================
  // Credit round trip
  // ==========================================================================

  longint sent_cycle [WORD_DEPTH];
  int     sent_head;
  int     sent_tail;
  int     words;
  int     longest;
  int     shortest;

  always @(posedge clk_core) begin
    int trip;
    if (running) begin
      if (link_credit) begin
        if (sent_head == sent_tail) begin
          fail($sformatf("credit at cycle %0d for no word in flight", core_cycle));
        end
        trip = int'(core_cycle - sent_cycle[sent_head % WORD_DEPTH]);
        sent_head++;
        words++;
        if (trip > longest) begin
          longest = trip;
        end
        if (trip < shortest) begin
          shortest = trip;
        end
        assert (trip <= limit)
        else fail($sformatf("credit of word %0d back after %0d cycles (sent at cycle %0d), limit %0d",
                            words, trip, sent_cycle[(sent_head - 1) % WORD_DEPTH], limit));
      end
      if (link_valid) begin
        sent_cycle[sent_tail % WORD_DEPTH] = core_cycle;
        sent_tail++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    failed         = 1'b0;
    running        = 1'b0;
    in_idx         = 0;
    in_wait        = 0;
    in_wait_loaded = 1'b0;
    out_count      = 0;
    core_cycle     = 0;
    sent_head      = 0;
    sent_tail      = 0;
    words          = 0;
    longest        = 0;
    shortest       = 1000;
    ingress_tdata  = '0;
    ingress_tkeep  = '0;
    ingress_tlast  = 1'b0;
    ingress_tvalid = 1'b0;
    egress_tready  = 1'b1;
    rst_core_n     = 1'b0;
    rst_reg_n      = 1'b0;
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 8;
    end
    load_vectors();

    #(40.3 * TICKS_PER_NS);
    rst_reg_n  = 1'b1;
    rst_core_n = 1'b1;
    @(negedge clk_core);
    running = 1'b1;

    while (out_count < int'(meta_mem[1])) begin
      @(negedge clk_core);
    end
    repeat (100) @(negedge clk_core);
    if (sent_head != sent_tail) begin
      fail($sformatf("%0d credits never returned", sent_tail - sent_head));
    end
    if (words == 0) begin
      fail("lane 0 sent no word");
    end
    $display("CREDIT LOOP PASS: %0d words, round trip %0d to %0d cycles, limit %0d",
             words, shortest, longest, limit);
    $finish;
  end

endmodule
