// ============================================================================
// cpe_lane_lookup.sv
// Lane bitmap copies and predicate evaluation
// ============================================================================

module cpe_lane_lookup
  import cpe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  input  logic [CODES_PER_CYCLE-1:0]   ram_enable,
  input  logic                         ram_write,
  input  logic [8*CODES_PER_CYCLE-1:0] ram_addr,
  input  logic [63:0]                  ram_wdata,

  input  logic                         look_valid,
  input  logic [CODES_PER_CYCLE-1:0]   look_enable,
  input  logic [2*CODES_PER_CYCLE-1:0] look_slice,
  input  logic                         look_run,
  input  logic [6:0]                   look_rows,
  input  logic                         look_final,
  input  logic                         look_group_end,
  input  logic                         look_error,
  input  logic                         look_close,
  input  logic                         look_open,
  input  logic                         look_setup,

  output logic                         hit_valid,
  output logic [CODES_PER_CYCLE-1:0]   hits,
  output logic                         hit_run,
  output logic [63:0]                  hit_ones,
  output logic [6:0]                   hit_rows,
  output logic                         hit_final,
  output logic                         hit_group_end,
  output logic                         hit_error,
  output logic                         hit_close,
  output logic                         hit_open,
  output logic [31:0]                  hit_row_base
);

  localparam int CODES = CODES_PER_CYCLE;

  // ==========================================================================
  // Bitmap copies
  // ==========================================================================

  logic [64*CODES-1:0] rdata;

  for (genvar k = 0; k < CODES; k++) begin : g_copy
    cpe_sram_256x64 u_copy (
      .clk    (clk),
      .enable (ram_enable[k]),
      .write  (ram_write),
      .addr   (ram_addr[8*k +: 8]),
      .wdata  (ram_wdata),
      .rdata  (rdata[64*k +: 64])
    );
  end

  // ==========================================================================
  // Predicate
  // ==========================================================================

  // The mask changes as the setup mark leaves the address registers, after
  // the reads of every earlier item and before those of every later one
  logic [15:0] mask;
  logic        invert;

  always_ff @(posedge clk) begin
    if (rst) begin
      mask   <= 16'd0;
      invert <= 1'b0;
    end else if (look_valid & look_setup) begin
      mask   <= ram_wdata[23:8];
      invert <= ram_wdata[24];
    end
  end

  // ==========================================================================
  // Read stage
  // ==========================================================================

  logic                 read_valid;
  logic [CODES-1:0]     read_enable;
  logic [2*CODES-1:0]   read_slice;
  logic                 read_run;
  logic [6:0]           read_rows;
  logic                 read_final;
  logic                 read_group_end;
  logic                 read_error;
  logic                 read_close;
  logic                 read_open;
  logic [31:0]          read_row_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid     <= 1'b0;
      read_enable    <= '0;
      read_run       <= 1'b0;
      read_final     <= 1'b0;
      read_group_end <= 1'b0;
      read_error     <= 1'b0;
      read_close     <= 1'b0;
      read_open      <= 1'b0;
    end else begin
      read_valid     <= look_valid;
      read_enable    <= look_enable;
      read_run       <= look_run;
      read_final     <= look_final;
      read_group_end <= look_group_end;
      read_error     <= look_error;
      read_close     <= look_close;
      read_open      <= look_open;
    end
  end

  always_ff @(posedge clk) begin
    read_slice <= look_slice;
    read_rows  <= look_rows;
    if (look_open) begin
      read_row_base <= ram_wdata[63:32];
    end
  end

  // Read data is used only in the cycle after its read
  logic [CODES-1:0] result;

  always_comb begin
    for (int k = 0; k < CODES; k++) begin
      logic [63:0] word;
      logic [15:0] entry;
      word = rdata[64*k +: 64];
      case (read_slice[2*k +: 2])
        2'd0:    entry = word[15:0];
        2'd1:    entry = word[31:16];
        2'd2:    entry = word[47:32];
        default: entry = word[63:48];
      endcase
      result[k] = read_enable[k] ? ((|(entry & mask)) ^ invert) : 1'b0;
    end
  end

  // ==========================================================================
  // Result registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_valid     <= 1'b0;
      hits          <= '0;
      hit_run       <= 1'b0;
      hit_final     <= 1'b0;
      hit_group_end <= 1'b0;
      hit_error     <= 1'b0;
      hit_close     <= 1'b0;
      hit_open      <= 1'b0;
    end else begin
      hit_valid     <= read_valid;
      hits          <= result;
      hit_run       <= read_run;
      hit_final     <= read_final;
      hit_group_end <= read_group_end;
      hit_error     <= read_error;
      hit_close     <= read_close;
      hit_open      <= read_open;
    end
  end

  // Row mask of a repeated run, made beside the read
  logic [63:0] ones;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      ones[b] = read_run & (7'(b) < read_rows);
    end
  end

  always_ff @(posedge clk) begin
    hit_rows <= read_rows;
    hit_ones <= ones;
    if (read_open) begin
      hit_row_base <= read_row_base;
    end
  end

endmodule
