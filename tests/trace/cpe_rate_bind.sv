// ============================================================================
// cpe_rate_bind.sv
// Binds the rate probe into the top
// ============================================================================

bind cpe_top cpe_rate_probe u_rate_probe (
  .clk               (clk_core),

  .parser_state      (u_parser.state),
  .parser_own        (u_parser.head_own),
  .parser_valid      (beat_valid),
  .parser_ready      (beat_ready),

  .queue_write       (queue_write),
  .queue_full        (queue_full),
  .queue_staged      ({g_path[3].u_queue.staged, g_path[2].u_queue.staged,
                       g_path[1].u_queue.staged, g_path[0].u_queue.staged}),
  .queue_valid       ({g_path[3].u_queue.out_valid, g_path[2].u_queue.out_valid,
                       g_path[1].u_queue.out_valid, g_path[0].u_queue.out_valid}),
  .queue_used        ({8'($countones(g_path[3].u_queue.used)), 8'($countones(g_path[2].u_queue.used)),
                       8'($countones(g_path[1].u_queue.used)), 8'($countones(g_path[0].u_queue.used))}),
  .port_valid        (port_valid),
  .port_ready        (port_ready),
  .lane_valid        (lane_in_valid),
  .lane_ready        (lane_in_ready),

  .beat_valid        ({u_lane3.u_decoder.beat_valid, u_lane2.u_decoder.beat_valid,
                       u_lane1.u_decoder.beat_valid, u_lane0.u_decoder.beat_valid}),
  .beat_ready        ({u_lane3.u_decoder.beat_ready, u_lane2.u_decoder.beat_ready,
                       u_lane1.u_decoder.beat_ready, u_lane0.u_decoder.beat_ready}),
  .decoder_state     ({u_lane3.u_decoder.state, u_lane2.u_decoder.state,
                       u_lane1.u_decoder.state, u_lane0.u_decoder.state}),
  .decoder_mode      ({u_lane3.u_decoder.mode, u_lane2.u_decoder.mode,
                       u_lane1.u_decoder.mode, u_lane0.u_decoder.mode}),
  .act_decode        ({u_lane3.u_decoder.act_decode, u_lane2.u_decoder.act_decode,
                       u_lane1.u_decoder.act_decode, u_lane0.u_decoder.act_decode}),
  .decoder_start     ({u_lane3.u_decoder.start, u_lane2.u_decoder.start,
                       u_lane1.u_decoder.start, u_lane0.u_decoder.start}),
  .decoder_ending    ({u_lane3.u_decoder.ending, u_lane2.u_decoder.ending,
                       u_lane1.u_decoder.ending, u_lane0.u_decoder.ending}),
  .decoder_room      ({u_lane3.u_decoder.room, u_lane2.u_decoder.room,
                       u_lane1.u_decoder.room, u_lane0.u_decoder.room}),
  .decoder_tail      ({u_lane3.u_decoder.tail, u_lane2.u_decoder.tail,
                       u_lane1.u_decoder.tail, u_lane0.u_decoder.tail}),
  .decoder_dry       ({u_lane3.u_decoder.run_dry, u_lane2.u_decoder.run_dry,
                       u_lane1.u_decoder.run_dry, u_lane0.u_decoder.run_dry}),
  .decoder_exhausted ({u_lane3.u_decoder.exhausted, u_lane2.u_decoder.exhausted,
                       u_lane1.u_decoder.exhausted, u_lane0.u_decoder.exhausted}),
  .budget_ok         ({u_lane3.u_decoder.budget_ok, u_lane2.u_decoder.budget_ok,
                       u_lane1.u_decoder.budget_ok, u_lane0.u_decoder.budget_ok}),
  .next_valid        ({u_lane3.u_decoder.next_valid, u_lane2.u_decoder.next_valid,
                       u_lane1.u_decoder.next_valid, u_lane0.u_decoder.next_valid}),
  .chunk_open        ({u_lane3.u_decoder.chunk_open, u_lane2.u_decoder.chunk_open,
                       u_lane1.u_decoder.chunk_open, u_lane0.u_decoder.chunk_open}),
  .step_codes        ({u_lane3.u_decoder.step_codes, u_lane2.u_decoder.step_codes,
                       u_lane1.u_decoder.step_codes, u_lane0.u_decoder.step_codes}),
  .head_run          ({u_lane3.u_decoder.head_run, u_lane2.u_decoder.head_run,
                       u_lane1.u_decoder.head_run, u_lane0.u_decoder.head_run})
);
