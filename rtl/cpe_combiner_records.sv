// ============================================================================
// cpe_combiner_records.sv
// Four-entry queue of group open and close records
// ============================================================================

module cpe_combiner_records (
  input  logic        clk,
  input  logic        rst,
  input  logic        grp_valid,
  output logic        grp_ready,
  input  logic        grp_close,
  input  logic [31:0] grp_row,
  input  logic [31:0] grp_count,
  input  logic [3:0]  grp_lanes,
  input  logic        grp_mode,
  input  logic [3:0]  grp_flags,
  output logic        head_valid,
  output logic        head_close,
  output logic [31:0] head_row,
  output logic [31:0] head_count,
  output logic [3:0]  head_lanes,
  output logic        head_mode,
  output logic [3:0]  head_flags,
  input  logic        pop
);

  localparam int RECORD_BITS = 74;

  logic [RECORD_BITS-1:0] entries [4];
  logic [RECORD_BITS-1:0] head;
  logic [1:0]             write_index;
  logic [1:0]             read_index;
  logic [2:0]             fill;
  logic                   push;

  assign grp_ready = ~fill[2];
  assign push      = grp_valid & grp_ready;

  // The free entry at the write index takes the port every cycle, so the
  // wide write enable does not wait for grp_valid
  always_ff @(posedge clk) begin
    if (grp_ready) begin
      entries[write_index] <= {grp_close, grp_row, grp_count, grp_lanes, grp_mode, grp_flags};
    end
  end

  // Pointers and fill
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 2'd0;
      read_index  <= 2'd0;
      fill        <= 3'd0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      if (push & ~pop) begin
        fill <= fill + 3'd1;
      end else if (pop & ~push) begin
        fill <= fill - 3'd1;
      end
    end
  end

  // Head record
  assign head       = entries[read_index];
  assign head_valid = fill != 3'd0;
  assign head_close = head[73];
  assign head_row   = head[72:41];
  assign head_count = head[40:9];
  assign head_lanes = head[8:5];
  assign head_mode  = head[4];
  assign head_flags = head[3:0];

endmodule
