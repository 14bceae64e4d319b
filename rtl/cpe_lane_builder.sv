// ============================================================================
// cpe_lane_builder.sv
// Lane selection word builder
// ============================================================================

module cpe_lane_builder
  import cpe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_enable,

  input  logic                       hit_valid,
  input  logic [CODES_PER_CYCLE-1:0] hits,
  input  logic                       hit_run,
  input  logic [63:0]                hit_ones,
  input  logic [6:0]                 hit_rows,
  input  logic                       hit_final,
  input  logic                       hit_group_end,
  input  logic                       hit_error,
  input  logic                       hit_close,
  input  logic                       hit_open,
  input  logic [31:0]                hit_row_base,

  output logic                       word_valid,
  output logic [63:0]                word_data,
  output logic [31:0]                word_row,
  output logic                       word_last,
  output logic                       word_error,
  output logic                       word_none,

  output logic                       decode_error
);

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [127:0] stage;
  logic [5:0]   fill;
  logic [31:0]  row;
  logic         fresh;
  logic         error_sum;
  logic         page_fault;

  // ==========================================================================
  // Placement
  // ==========================================================================

  logic [63:0]  bits;
  logic [127:0] placed;
  logic [127:0] merged;
  logic [6:0]   total;
  logic [31:0]  row_ahead;

  // A repeated run fills all its rows with the one result of copy 0
  assign bits      = hit_run ? ({64{hits[0]}} & hit_ones) : 64'(hits);
  assign placed    = {64'd0, bits} << fill;
  assign merged    = stage | placed;
  assign total     = {1'b0, fill} + hit_rows;
  assign row_ahead = {row[31:6] + 26'd1, row[5:0]};

  // ==========================================================================
  // Words
  // ==========================================================================

  // A page that ends its group exactly on a word boundary sends that word as
  // the last one, so its close mark finds the stage empty. Marks carry no
  // rows, so an opening never meets a full word.
  logic full;
  logic exact;
  logic flush;
  logic ending;
  logic closing;
  logic opening;

  assign full    = hit_valid & total[6];
  assign exact   = full & hit_final & hit_group_end & (total[5:0] == 6'd0);
  assign ending  = hit_valid & hit_close & hit_group_end;
  assign flush   = ending & (fill != 6'd0);
  assign closing = exact | ending;
  assign opening = hit_valid & hit_open & (fresh | ending);

  assign word_valid = full | flush;
  assign word_data  = merged[63:0];
  assign word_row   = row;
  assign word_last  = exact | flush;
  assign word_error = error_sum | hit_error;
  assign word_none  = hit_valid & ~word_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill       <= 6'd0;
      row        <= 32'd0;
      fresh      <= 1'b1;
      error_sum  <= 1'b0;
      page_fault <= 1'b0;
    end else if (hit_valid) begin
      fill <= (opening | ending) ? 6'd0 : total[5:0];

      if (opening) begin
        row <= hit_row_base;
      end else if (full) begin
        row <= row_ahead;
      end

      if (opening) begin
        fresh <= 1'b0;
      end else if (closing) begin
        fresh <= 1'b1;
      end

      if (closing) begin
        error_sum <= 1'b0;
      end else begin
        error_sum <= error_sum | hit_error;
      end

      if (hit_close) begin
        page_fault <= 1'b0;
      end else begin
        page_fault <= page_fault | hit_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_error <= 1'b0;
    end else begin
      decode_error <= hit_valid & hit_close & (page_fault | hit_error);
    end
  end

  // Staging register on its own clock gate. A word that ends its group
  // exactly leaves zeros above it, so only marks clear the stage.
  logic clk_stage;

  cpe_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (hit_valid),
    .rst         (rst),
    .test_enable (test_enable),
    .gated_clk   (clk_stage)
  );

  always_ff @(posedge clk_stage) begin
    if (rst | opening | ending) begin
      stage <= 128'd0;
    end else if (full) begin
      stage <= {64'd0, merged[127:64]};
    end else begin
      stage <= merged;
    end
  end

endmodule
