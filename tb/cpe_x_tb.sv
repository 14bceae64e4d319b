// ============================================================================
// cpe_x_tb.sv
// Four-state check of cpe_top outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module cpe_x_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD_NS = 0.9434;
  localparam real REG_PERIOD_NS  = 5.0;
  localparam real RUN_NS         = 3000.0;

  localparam logic [31:0] INGRESS_SYNC = 32'hC3A5_5A3C;
  localparam logic [31:0] BLOCK_ID     = 32'h4350_4501;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk_core;
  logic         rst_core_n;
  logic [255:0] ingress_tdata;
  logic [31:0]  ingress_tkeep;
  logic         ingress_tlast;
  logic         ingress_tvalid;
  wire          ingress_tready;
  wire  [255:0] egress_tdata;
  wire  [31:0]  egress_tkeep;
  wire          egress_tlast;
  wire          egress_tvalid;
  logic         egress_tready;
  logic         clk_reg;
  logic         rst_reg_n;
  logic         reg_req;
  logic         reg_write;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          reg_error;
  wire          reg_irq;
  logic         scan_en;
  logic         test_mode;
  logic [11:0]  scan_in;
  wire  [11:0]  scan_out;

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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #1.3;
    forever begin
      clk_reg = ~clk_reg;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  bit     no_reset;
  bit     failed;
  int     core_released;
  int     reg_released;
  int     egress_beats;
  int     acks;

  task automatic report(input string message);
    if (!failed) begin
      $display("XCHECK FAIL: %s at %0.3f ns", message, $realtime);
    end
    failed = 1'b1;
  endtask

  // Outputs are judged from the fourth edge after each reset is released
  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1 && core_released < 100) begin
      core_released++;
    end
    if (core_released >= 4) begin
      if ($isunknown(ingress_tready)) report("ingress_tready is X or Z");
      if ($isunknown(egress_tvalid))  report("egress_tvalid is X or Z");
      if ($isunknown(egress_tlast))   report("egress_tlast is X or Z");
      if ($isunknown(egress_tkeep))   report("egress_tkeep is X or Z");
      if ($isunknown(scan_out))       report("scan_out is X or Z");
      if (egress_tvalid === 1'b1 && $isunknown(egress_tdata)) begin
        report("egress_tdata is X or Z in a valid beat");
      end
      if (egress_tvalid === 1'b1 && egress_tready === 1'b1) begin
        egress_beats++;
      end
    end
  end

  always @(posedge clk_reg) begin
    if (rst_reg_n === 1'b1 && rst_core_n === 1'b1 && reg_released < 100) begin
      reg_released++;
    end
    if (reg_released >= 4) begin
      if ($isunknown(reg_ack))   report("reg_ack is X or Z");
      if ($isunknown(reg_error)) report("reg_error is X or Z");
      if ($isunknown(reg_irq))   report("reg_irq is X or Z");
      if ($isunknown(scan_out))  report("scan_out is X or Z");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        report("reg_rdata is X or Z with reg_ack");
      end
      if (reg_ack === 1'b1) begin
        acks++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic send_beat(input logic [255:0] data);
    @(negedge clk_core);
    ingress_tdata  = data;
    ingress_tkeep  = '1;
    ingress_tlast  = 1'b1;
    ingress_tvalid = 1'b1;
    do begin
      @(posedge clk_core);
    end while (ingress_tready !== 1'b1);
    @(negedge clk_core);
    ingress_tvalid = 1'b0;
  endtask

  task automatic reg_access(input logic write, input logic [9:0] addr, input logic [31:0] data);
    int cycles;
    @(negedge clk_reg);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    cycles    = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 100);
    @(negedge clk_reg);
    reg_req = 1'b0;
  endtask

  initial begin
    logic [255:0] group;
    logic [255:0] close;

    no_reset      = $test$plusargs("no_reset");
    failed        = 1'b0;
    core_released = 0;
    reg_released  = 0;
    egress_beats  = 0;
    acks          = 0;

    rst_core_n     = no_reset;
    rst_reg_n      = no_reset;
    ingress_tdata  = '0;
    ingress_tkeep  = '0;
    ingress_tlast  = 1'b0;
    ingress_tvalid = 1'b0;
    egress_tready  = 1'b1;
    reg_req        = 1'b0;
    reg_write      = 1'b0;
    reg_addr       = '0;
    reg_wdata      = '0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;

    // Both resets, the register port released first
    #40.2;
    rst_reg_n = 1'b1;
    #5.1;
    rst_core_n = 1'b1;
    #30.0;

    // One group of 64 rows on lane 0, zero-filled at its end chunk
    group = '0;
    group[31:0]    = INGRESS_SYNC;
    group[35:32]   = 4'd1;
    group[95:64]   = 32'd0;
    group[127:96]  = 32'd64;
    group[131:128] = 4'b0001;
    close = '0;
    close[31:0]    = INGRESS_SYNC;
    close[35:32]   = 4'd4;
    fork
      begin
        send_beat(group);
        send_beat(close);
      end
      begin
        reg_access(1'b0, 10'h000, 32'h0);
        reg_access(1'b1, 10'h003, 32'h7);
        reg_access(1'b0, 10'h002, 32'h0);
        reg_access(1'b0, 10'h3FF, 32'h0);
      end
      #(RUN_NS);
    join_any
    #(RUN_NS);

    if (!failed && (egress_beats < 4 || acks < 4)) begin
      report($sformatf("too little activity: %0d egress beats, %0d register acknowledges",
                       egress_beats, acks));
    end
    if (!failed) begin
      $display("XCHECK PASS: %0d egress beats, %0d register acknowledges", egress_beats, acks);
    end
    $finish;
  end

endmodule
