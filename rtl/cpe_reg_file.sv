// ============================================================================
// cpe_reg_file.sv
// Core registers, counters and interrupt
// ============================================================================

module cpe_reg_file (
  input  logic        clk,
  input  logic        rst,

  // Access
  input  logic        access,
  input  logic        access_write,
  input  logic [9:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic        access_error,

  // Events
  input  logic        event_chunk,
  input  logic        event_reject,
  input  logic [3:0]  reject_code,
  input  logic        event_packet,
  input  logic        event_lane_error,
  input  logic [3:0]  bitmap_valid,

  // Control
  output logic        ingress_enable,
  output logic        irq
);

  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CONTROL      = 10'h001;
  localparam logic [9:0] ADDR_IRQ_STATUS   = 10'h002;
  localparam logic [9:0] ADDR_IRQ_ENABLE   = 10'h003;
  localparam logic [9:0] ADDR_CHUNK_COUNT  = 10'h004;
  localparam logic [9:0] ADDR_REJECT_COUNT = 10'h005;
  localparam logic [9:0] ADDR_PACKET_COUNT = 10'h006;
  localparam logic [9:0] ADDR_BITMAP_VALID = 10'h007;
  localparam logic [9:0] ADDR_LAST_REJECT  = 10'h008;

  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [31:0] chunk_count;
  logic [31:0] reject_count;
  logic [31:0] packet_count;
  logic [3:0]  last_reject;

  logic        chunk_seen;
  logic        reject_seen;
  logic [3:0]  code_seen;
  logic        packet_seen;
  logic        lane_error_seen;

  logic [31:0] read_data;
  logic        known;
  logic        writable;
  logic        write;
  logic        clear;
  logic [2:0]  status_set;
  logic [2:0]  status_clear;
  logic        unused_wdata;

  // Event registers
  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_seen      <= 1'b0;
      reject_seen     <= 1'b0;
      code_seen       <= 4'd0;
      packet_seen     <= 1'b0;
      lane_error_seen <= 1'b0;
    end else begin
      chunk_seen      <= event_chunk;
      reject_seen     <= event_reject;
      code_seen       <= reject_code;
      packet_seen     <= event_packet;
      lane_error_seen <= event_lane_error;
    end
  end

  // Address decode
  always_comb begin
    read_data = '0;
    known     = 1'b1;
    writable  = 1'b0;
    case (access_addr)
      ADDR_ID: begin
        read_data = cpe_pkg::BLOCK_ID;
      end
      ADDR_CONTROL: begin
        read_data = {31'd0, ingress_enable};
        writable  = 1'b1;
      end
      ADDR_IRQ_STATUS: begin
        read_data = {29'd0, irq_status};
        writable  = 1'b1;
      end
      ADDR_IRQ_ENABLE: begin
        read_data = {29'd0, irq_enable};
        writable  = 1'b1;
      end
      ADDR_CHUNK_COUNT: begin
        read_data = chunk_count;
      end
      ADDR_REJECT_COUNT: begin
        read_data = reject_count;
      end
      ADDR_PACKET_COUNT: begin
        read_data = packet_count;
      end
      ADDR_BITMAP_VALID: begin
        read_data = {28'd0, bitmap_valid};
      end
      ADDR_LAST_REJECT: begin
        read_data = {28'd0, last_reject};
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  assign access_error = ~known | (access_write & ~writable);
  assign access_rdata = (access_write | access_error) ? 32'd0 : read_data;
  assign write        = access & access_write & ~access_error;
  assign clear        = write & (access_addr == ADDR_CONTROL) & access_wdata[1];
  assign unused_wdata = ^access_wdata[31:3];

  // Interrupt status
  // A write of 1 clears a bit unless an event sets it in the same cycle.
  assign status_set   = {packet_seen, lane_error_seen, reject_seen};
  assign status_clear = (write & (access_addr == ADDR_IRQ_STATUS)) ? access_wdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ingress_enable <= 1'b1;
      irq_status     <= 3'd0;
      irq_enable     <= 3'd0;
      last_reject    <= 4'd0;
    end else begin
      if (write & (access_addr == ADDR_CONTROL)) begin
        ingress_enable <= access_wdata[0];
      end
      if (write & (access_addr == ADDR_IRQ_ENABLE)) begin
        irq_enable <= access_wdata[2:0];
      end
      irq_status <= (irq_status & ~status_clear) | status_set;
      if (reject_seen) begin
        last_reject <= code_seen;
      end
    end
  end

  assign irq = |(irq_status & irq_enable);

  // Counters
  // A clear wins over an event in the same cycle.
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      chunk_count  <= '0;
      reject_count <= '0;
      packet_count <= '0;
    end else begin
      if (chunk_seen) begin
        chunk_count <= chunk_count + 32'd1;
      end
      if (reject_seen) begin
        reject_count <= reject_count + 32'd1;
      end
      if (packet_seen) begin
        packet_count <= packet_count + 32'd1;
      end
    end
  end

endmodule
