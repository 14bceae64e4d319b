// ============================================================================
// cpe_reg_core.sv
// Core side of the register crossing
// ============================================================================

module cpe_reg_core (
  input  logic        clk,
  input  logic        rst,

  // Crossing, held while req is 1
  input  logic        req,
  input  logic        req_write,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,

  // Crossing, held while ack is 1
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  output logic        ack_irq,
  output logic        irq_level,

  // Register file access
  output logic        access,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error,
  input  logic        irq
);

  localparam logic [2:0] ARM   = 3'd0;
  localparam logic [2:0] IDLE  = 3'd1;
  localparam logic [2:0] WAIT1 = 3'd2;
  localparam logic [2:0] WAIT2 = 3'd3;
  localparam logic [2:0] HOLD  = 3'd4;

  logic [2:0] state;
  logic       req_seen;

  // The request synchronizer carries no reset. After a core reset the state
  // machine waits in ARM for a low request, so that a request still held
  // from before the reset is never performed a second time.
  cpe_sync2 u_req_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (req),
    .q   (req_seen)
  );

  assign access       = (state == IDLE) & req_seen;
  assign access_write = req_write;
  assign access_addr  = req_addr;
  assign access_wdata = req_wdata;

  // Interrupt level, the source of its crossing
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= irq;
    end
  end

  // Handshake
  // The acknowledge waits two cycles after the access, so that the
  // interrupt level it carries includes the access itself.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ARM;
      ack   <= 1'b0;
    end else begin
      case (state)
        ARM: begin
          if (~req_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (req_seen) begin
            state <= WAIT1;
          end
        end
        WAIT1: begin
          state <= WAIT2;
        end
        WAIT2: begin
          state <= HOLD;
          ack   <= 1'b1;
        end
        default: begin
          if (~req_seen) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // Held reply
  // The reply carries no reset. The register port samples it on clk_reg
  // once it has seen ack, and learns of a core reset only two clk_reg edges
  // after it acts, so a reply cleared by rst could end an access with data
  // that the core never read. After a core reset no access starts until the
  // request has dropped (ARM), so the reply holds until the port is done.
  always_ff @(posedge clk) begin
    if (access) begin
      ack_rdata <= access_rdata;
      ack_error <= access_error;
    end
    if (state == WAIT2) begin
      ack_irq <= irq_level;
    end
  end

endmodule
