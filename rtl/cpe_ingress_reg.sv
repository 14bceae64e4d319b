// ============================================================================
// cpe_ingress_reg.sv
// Ingress register slice with a registered, gated ready
// ============================================================================

module cpe_ingress_reg (
  input  logic         clk,
  input  logic         rst_port,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         enable,

  // Ingress stream
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_keep,
  input  logic         in_last,

  // Registered beats, with the count of valid bytes and a full flag
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [5:0]   out_bytes,
  output logic         out_full,
  output logic         out_last
);

  localparam int WIDTH = 264;

  logic             skid_valid;
  logic             skid_next;
  logic [WIDTH-1:0] beat;
  logic [WIDTH-1:0] held;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             advance;
  logic             out_load;
  logic             skid_load;
  logic             out_clk;
  logic             skid_clk;

  // Valid bytes of the beat
  // The valid bytes of a beat start at byte 0 and are contiguous, so tkeep
  // is a thermometer code and its count needs no adder. Bit k of the count
  // is set where the code ends inside an odd block of 2^k bytes.
  logic [5:0] keep_bytes;
  logic       keep_full;

  always_comb begin
    keep_bytes    = 6'd0;
    keep_bytes[5] = in_keep[31];
    keep_bytes[4] = in_keep[15] & ~in_keep[31];
    for (int m = 0; m < 2; m++) begin
      keep_bytes[3] = keep_bytes[3] | (in_keep[16*m+7] & ~in_keep[16*m+15]);
    end
    for (int m = 0; m < 4; m++) begin
      keep_bytes[2] = keep_bytes[2] | (in_keep[8*m+3] & ~in_keep[8*m+7]);
    end
    for (int m = 0; m < 8; m++) begin
      keep_bytes[1] = keep_bytes[1] | (in_keep[4*m+1] & ~in_keep[4*m+3]);
    end
    for (int m = 0; m < 16; m++) begin
      keep_bytes[0] = keep_bytes[0] | (in_keep[2*m] & ~in_keep[2*m+1]);
    end
  end

  assign keep_full = &in_keep;

  assign beat = {in_last, keep_full, keep_bytes, in_data};
  assign {out_last, out_full, out_bytes, out_data} = held;

  assign accept    = in_valid & in_ready;
  assign advance   = out_ready | ~out_valid;
  assign out_load  = advance & (skid_valid | accept);
  // The skid register takes every accepted beat while it is empty, which
  // is whenever in_ready is high, and is read only once skid_valid is set.
  // Its gate then needs no term of out_ready, whose path from the parser
  // missed setup at the gate's enable by 101 ps after the top's tree.
  assign skid_load = accept;

  always_comb begin
    skid_next = skid_valid;
    if (advance) begin
      skid_next = 1'b0;
    end else if (accept) begin
      skid_next = 1'b1;
    end
  end

  // Ready port flop
  // It has its own reset, one cycle ahead of the rest of the slice, so that
  // no beat is taken at the edge where the slice itself is cleared.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~skid_next & enable & ~rst;
    end
  end

  // Output and skid state
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      if (advance) begin
        out_valid <= skid_valid | accept;
      end
    end
  end

  // Data registers, clock-gated because they are wide
  cpe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .rst         (rst),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  cpe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .rst         (rst),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    held <= skid_valid ? skid_data : beat;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= beat;
  end

endmodule
