// ============================================================================
// cpe_pkg.sv
// Fellah-CPE shared parameters and field codes
// ============================================================================

package cpe_pkg;

  // Lane sizing
  localparam int CODES_PER_CYCLE = 6;
  localparam int LANE_CREDITS    = 128;

  // Top sizing
  localparam int LANE_QUEUE_BEATS = 6;

  // Sync fields
  localparam logic [31:0] INGRESS_SYNC = 32'hC3A5_5A3C;
  localparam logic [31:0] EGRESS_SYNC  = 32'h3CA5_5AC3;
  localparam logic [31:0] BLOCK_ID     = 32'h4350_4501;

  // Ingress chunk kinds
  localparam logic [3:0] KIND_GROUP  = 4'd1;
  localparam logic [3:0] KIND_BITMAP = 4'd2;
  localparam logic [3:0] KIND_PAGE   = 4'd3;
  localparam logic [3:0] KIND_END    = 4'd4;

  // Lane header kinds
  localparam logic [1:0] LANE_PAGE   = 2'd0;
  localparam logic [1:0] LANE_BITMAP = 2'd1;
  localparam logic [1:0] LANE_ZERO   = 2'd2;

endpackage
