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
  input  logic        link_error,
  input  logic        read,
  output logic        head_valid,
  output logic        head_error,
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

  // The error flag only counts on the lane's last word of a group
  always_ff @(posedge clk) begin
    in_error <= link_error & link_last;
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

  // Pointers carry one wrap bit, so equal pointers mean an empty buffer. The
  // lane credits keep the fill at or below 128 words.
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [127:0] error_bits;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 8'd0;
    end else if (in_valid) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      error_bits[write_pointer[6:0]] <= in_error;
    end
  end

  cpe_regfile_128x64 u_buffer (
    .clk   (clk),
    .write (in_valid),
    .waddr (write_pointer[6:0]),
    .wdata (in_word),
    .read  (read),
    .raddr (read_pointer[6:0]),
    .rdata (read_word)
  );

  // --------------------------------------------------------------------------
  // Head and credit return
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 8'd0;
    end else if (read) begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  assign head_valid = write_pointer != read_pointer;
  assign head_error = error_bits[read_pointer[6:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 1'b0;
    end else begin
      credit <= read;
    end
  end

endmodule
