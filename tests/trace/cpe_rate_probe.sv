// ============================================================================
// cpe_rate_probe.sv
// Per-cycle trace of the ingress, queues and lane decoders
// ============================================================================

module cpe_rate_probe (
  input logic        clk,

  // Parser
  input logic [2:0]  parser_state,
  input logic [1:0]  parser_own,
  input logic        parser_valid,
  input logic        parser_ready,

  // Lane queues and port hops, one bit a lane
  input logic [3:0]  queue_write,
  input logic [3:0]  queue_full,
  input logic [3:0]  queue_staged,
  input logic [3:0]  queue_valid,
  input logic [31:0] queue_used,
  input logic [3:0]  port_valid,
  input logic [3:0]  port_ready,
  input logic [3:0]  lane_valid,
  input logic [3:0]  lane_ready,

  // Lane decoders
  input logic [3:0]  beat_valid,
  input logic [3:0]  beat_ready,
  input logic [11:0] decoder_state,
  input logic [7:0]  decoder_mode,
  input logic [3:0]  act_decode,
  input logic [3:0]  decoder_start,
  input logic [3:0]  decoder_ending,
  input logic [3:0]  decoder_room,
  input logic [3:0]  decoder_tail,
  input logic [3:0]  decoder_dry,
  input logic [3:0]  decoder_exhausted,
  input logic [3:0]  budget_ok,
  input logic [3:0]  next_valid,
  input logic [3:0]  chunk_open,
  input logic [11:0] step_codes,
  input logic [3:0]  head_run
);

  int    handle;
  string path;

  initial begin
    handle = 0;
    if ($value$plusargs("rate_trace=%s", path)) begin
      handle = $fopen(path, "w");
    end
  end

  // One line a cycle, fields in port order, the bench's cycle first
  always @(posedge clk) begin
    if (handle != 0) begin
      $fwrite(handle, "%0d %0d %0d %b%b %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
              cpe_tb.core_cycle, parser_state, parser_own, parser_valid, parser_ready,
              queue_write, queue_full, queue_staged, queue_valid, queue_used,
              port_valid, port_ready, lane_valid, lane_ready,
              beat_valid, beat_ready, decoder_state, decoder_mode, act_decode,
              decoder_start, decoder_ending, decoder_room, decoder_tail, decoder_dry,
              decoder_exhausted, budget_ok, next_valid, chunk_open, step_codes, head_run);
    end
  end

endmodule
