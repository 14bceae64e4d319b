// ============================================================================
// cpe_combiner_egress.sv
// Egress skid register stage with port reset, and the packet events
// ============================================================================

module cpe_combiner_egress (
  input  logic         clk,
  input  logic         port_rst,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_keep,
  input  logic         in_last,
  output logic [255:0] egress_tdata,
  output logic [31:0]  egress_tkeep,
  output logic         egress_tlast,
  output logic         egress_tvalid,
  input  logic         egress_tready,
  output logic         stat_packet_done,
  output logic         stat_lane_error
);

  // --------------------------------------------------------------------------
  // C5 skid register
  // --------------------------------------------------------------------------

  // Same handshake as cpe_skid. It is repeated here because tkeep and tlast
  // must be reset, and the valid flops take the port reset, one cycle ahead
  // of the rest of the partition.
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic         skid_last;

  assign in_ready = ~skid_valid;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      egress_tvalid <= 1'b0;
      egress_tkeep  <= 32'd0;
      egress_tlast  <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (egress_tready | ~egress_tvalid) begin
      if (skid_valid) begin
        egress_tvalid <= 1'b1;
        egress_tkeep  <= skid_keep;
        egress_tlast  <= skid_last;
        skid_valid    <= 1'b0;
      end else begin
        egress_tvalid <= in_valid;
        if (in_valid) begin
          egress_tkeep <= in_keep;
          egress_tlast <= in_last;
        end
      end
    end else if (in_valid & ~skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (egress_tready | ~egress_tvalid) begin
      if (skid_valid) begin
        egress_tdata <= skid_data;
      end else if (in_valid) begin
        egress_tdata <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & ~skid_valid & egress_tvalid & ~egress_tready) begin
      skid_data <= in_data;
      skid_keep <= in_keep;
      skid_last <= in_last;
    end
  end

  // --------------------------------------------------------------------------
  // Event pulses
  // --------------------------------------------------------------------------

  // A packet is complete when its trailer is transferred at the port: the
  // only beat with tlast and a non-zero tkeep (the abort marker has tlast
  // and no valid byte). The trailer's lane_error field is bits 55:52.
  logic trailer_sent;

  assign trailer_sent = egress_tvalid & egress_tready & egress_tlast & (|egress_tkeep);

  always_ff @(posedge clk) begin
    if (port_rst) begin
      stat_packet_done <= 1'b0;
      stat_lane_error  <= 1'b0;
    end else begin
      stat_packet_done <= trailer_sent;
      stat_lane_error  <= trailer_sent & (|egress_tdata[55:52]);
    end
  end

endmodule
