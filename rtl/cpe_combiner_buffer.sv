// ============================================================================
// cpe_combiner_buffer.sv
// Link input register and word buffer of one lane
// ============================================================================

module cpe_combiner_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        link_valid,
  input  logic        link_last,
  input  logic [63:0] link_word,
  input  logic [31:0] link_row,
  input  logic        link_error,
  input  logic        read,
  output logic        head_valid,
  output logic        read_error,
  output logic [63:0] read_word,
  output logic        credit
);

  // --------------------------------------------------------------------------
  // C0 link input registers
  // --------------------------------------------------------------------------

  logic        in_valid;
  logic        in_error;
  logic [63:0] in_word;
  logic        word_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= link_valid;
    end
  end

  logic        in_last;
  logic [31:0] in_row;

  always_ff @(posedge clk) begin
    in_last <= link_last;
    in_error <= link_error;
  end

  always_ff @(posedge clk) begin
    if (link_valid) begin
      in_row <= link_row;
    end
  end

  // --------------------------------------------------------------------------
  // Row continuity check
  // --------------------------------------------------------------------------

  // Inside a group each word must follow the one before by 64 rows. A break
  // means a lost or misnumbered word, and is reported with the lane's error
  // flag in the group's trailer.
  logic        group_open;
  logic [31:0] expected_row;
  logic        row_fault;
  logic        row_break;
  logic        group_error;

  assign row_break   = group_open & (in_row != expected_row);
  assign group_error = in_error | row_fault | row_break;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_open <= 1'b0;
      row_fault  <= 1'b0;
    end else if (in_valid) begin
      group_open <= ~in_last;
      row_fault  <= ~in_last & (row_fault | row_break);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      expected_row <= in_row + 32'd64;
    end
  end

  cpe_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (link_valid),
    .rst         (rst),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    in_word <= link_word;
  end

  // --------------------------------------------------------------------------
  // C1 buffer write
  // --------------------------------------------------------------------------

  // The lane credits keep the fill at or below 128 words
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [7:0]   fill;
  logic [127:0] error_bits;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 7'd0;
    end else if (in_valid) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      error_bits[write_pointer] <= in_last & group_error;
    end
  end

  cpe_regfile_128x64 u_buffer (
    .clk   (clk),
    .write (in_valid),
    .waddr (write_pointer),
    .wdata (in_word),
    .read  (read),
    .raddr (read_pointer),
    .rdata (read_word)
  );

  // --------------------------------------------------------------------------
  // Head and credit return
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 7'd0;
    end else if (read) begin
      read_pointer <= read_pointer + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 8'd0;
    end else if (in_valid & ~read) begin
      fill <= fill + 8'd1;
    end else if (read & ~in_valid) begin
      fill <= fill - 8'd1;
    end
  end

  // Head valid is registered from the next fill, so the C2 read decision
  // starts at flops
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= in_valid | (fill > 8'd1) | ((fill == 8'd1) & ~read);
    end
  end

  // The error flag leaves with its word, valid in the cycle after the read
  always_ff @(posedge clk) begin
    if (read) begin
      read_error <= error_bits[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 1'b0;
    end else begin
      credit <= read;
    end
  end

endmodule
