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

  // Registered beats, with the count of valid bytes
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [5:0]   out_bytes,
  output logic         out_last
);

  localparam int WIDTH = 263;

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

  // Valid bytes of the beat, as an adder tree
  logic [1:0] keep_pairs [16];
  logic [2:0] keep_quads [8];
  logic [3:0] keep_octs [4];
  logic [4:0] keep_halves [2];
  logic [5:0] keep_bytes;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      keep_pairs[b] = {1'b0, in_keep[2*b]} + {1'b0, in_keep[2*b+1]};
    end
    for (int b = 0; b < 8; b++) begin
      keep_quads[b] = {1'b0, keep_pairs[2*b]} + {1'b0, keep_pairs[2*b+1]};
    end
    for (int b = 0; b < 4; b++) begin
      keep_octs[b] = {1'b0, keep_quads[2*b]} + {1'b0, keep_quads[2*b+1]};
    end
    for (int b = 0; b < 2; b++) begin
      keep_halves[b] = {1'b0, keep_octs[2*b]} + {1'b0, keep_octs[2*b+1]};
    end
    keep_bytes = {1'b0, keep_halves[0]} + {1'b0, keep_halves[1]};
  end

  assign beat = {in_last, keep_bytes, in_data};
  assign {out_last, out_bytes, out_data} = held;

  assign accept    = in_valid & in_ready;
  assign advance   = out_ready | ~out_valid;
  assign out_load  = advance & (skid_valid | accept);
  assign skid_load = accept & ~advance;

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
