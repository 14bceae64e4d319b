// ============================================================================
// cpe_reg_port.sv
// Register port and request side of the crossing
// ============================================================================

module cpe_reg_port (
  input  logic        clk,
  input  logic        rst_ack,
  input  logic        rst,
  input  logic        core_in_reset,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        reg_irq,

  // Crossing, held while req is 1
  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,

  // Crossing, held while ack is 1
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        ack_irq,
  input  logic        irq_level
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PEND = 2'd1;
  localparam logic [1:0] BUSY = 2'd2;

  logic [1:0] state;
  logic       ack_seen;
  logic       irq_seen;
  logic       start;
  logic       abort;
  logic       finish;
  logic       done;

  // Synchronizers
  // The ack synchronizer carries no reset, so that after a register port
  // reset it still shows an acknowledge that the core has not yet dropped.
  cpe_sync2 u_ack_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ack),
    .q   (ack_seen)
  );

  cpe_sync2 u_irq_sync (
    .clk (clk),
    .rst (rst),
    .d   (irq_level),
    .q   (irq_seen)
  );

  // Access control
  assign start  = ~rst & (state == IDLE) & reg_req & ~reg_ack;
  assign abort  = core_in_reset & (start | (state != IDLE));
  assign finish = ~core_in_reset & (state == BUSY) & ack_seen;
  assign done   = abort | finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      req   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start & ~core_in_reset) begin
            state <= PEND;
          end
        end
        PEND: begin
          if (core_in_reset) begin
            state <= IDLE;
          end else if (~ack_seen) begin
            state <= BUSY;
            req   <= 1'b1;
          end
        end
        default: begin
          if (done) begin
            state <= IDLE;
            req   <= 1'b0;
          end
        end
      endcase
    end
  end

  // Held request
  always_ff @(posedge clk) begin
    if (start) begin
      req_write <= reg_write;
      req_addr  <= reg_addr;
      req_wdata <= reg_wdata;
    end
  end

  // Completion
  always_ff @(posedge clk) begin
    if (rst_ack) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= '0;
      reg_error <= 1'b0;
      reg_irq   <= 1'b0;
    end else begin
      if (done) begin
        reg_rdata <= abort ? 32'd0 : ack_rdata;
        reg_error <= abort | ack_error;
      end
      if (finish) begin
        reg_irq <= ack_irq;
      end else if (state != BUSY) begin
        reg_irq <= irq_seen;
      end
    end
  end

endmodule
