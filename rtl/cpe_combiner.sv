// ============================================================================
// cpe_combiner.sv
// Combiner partition, lane AND and egress packets
// ============================================================================

module cpe_combiner (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [3:0]   sel_valid,
  input  logic [3:0]   sel_last,
  input  logic [255:0] sel_word,
  input  logic [127:0] sel_row,
  input  logic [3:0]   sel_error,
  output logic [3:0]   sel_credit,
  input  logic         grp_valid,
  output logic         grp_ready,
  input  logic         grp_close,
  input  logic [31:0]  grp_row,
  input  logic [31:0]  grp_count,
  input  logic [3:0]   grp_lanes,
  input  logic         grp_mode,
  input  logic [3:0]   grp_flags,
  output logic [255:0] egress_tdata,
  output logic [31:0]  egress_tkeep,
  output logic         egress_tlast,
  output logic         egress_tvalid,
  input  logic         egress_tready,
  output logic         stat_packet_done,
  output logic         stat_lane_error,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // ==========================================================================
  // Reset and test
  // ==========================================================================

  logic rst;
  logic port_rst;
  logic test_enable;

  always_ff @(posedge clk_core) begin
    rst <= ~rst_core_n;
  end

  assign port_rst    = ~rst_core_n;
  assign test_enable = scan_en | test_mode;
  assign scan_out    = 2'b00;

  // Row numbers follow from the group records, so the link row field and
  // the scan inputs (stitched after synthesis) are not used here
  logic unused_inputs;

  assign unused_inputs = ^scan_in;

  // ==========================================================================
  // Lane buffers
  // ==========================================================================

  logic [3:0]   lane_read;
  logic [3:0]   lane_head_valid;
  logic [3:0]   lane_read_error;
  logic [255:0] read_word;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    cpe_combiner_buffer u_buffer (
      .clk         (clk_core),
      .rst         (rst),
      .test_enable (test_enable),
      .link_valid  (sel_valid[lane]),
      .link_last   (sel_last[lane]),
      .link_word   (sel_word[64*lane +: 64]),
      .link_row    (sel_row[32*lane +: 32]),
      .link_error  (sel_error[lane]),
      .read        (lane_read[lane]),
      .head_valid  (lane_head_valid[lane]),
      .read_error  (lane_read_error[lane]),
      .read_word   (read_word[64*lane +: 64]),
      .credit      (sel_credit[lane])
    );
  end

  // ==========================================================================
  // Group records and sequencing
  // ==========================================================================

  logic        head_valid;
  logic        head_close;
  logic [31:0] head_row;
  logic [31:0] head_count;
  logic [3:0]  head_lanes;
  logic        head_mode;
  logic [3:0]  head_flags;
  logic        pop;

  cpe_combiner_records u_records (
    .clk        (clk_core),
    .rst        (rst),
    .grp_valid  (grp_valid),
    .grp_ready  (grp_ready),
    .grp_close  (grp_close),
    .grp_row    (grp_row),
    .grp_count  (grp_count),
    .grp_lanes  (grp_lanes),
    .grp_mode   (grp_mode),
    .grp_flags  (grp_flags),
    .head_valid (head_valid),
    .head_close (head_close),
    .head_row   (head_row),
    .head_count (head_count),
    .head_lanes (head_lanes),
    .head_mode  (head_mode),
    .head_flags (head_flags),
    .pop        (pop)
  );

  logic         read_pending;
  logic         last_pending;
  logic         retire;
  logic         retire_next;
  logic [31:0]  result_count;
  logic         group_open;
  logic [31:0]  group_row;
  logic [5:0]   group_tail_rows;
  logic [3:0]   group_lanes;
  logic         group_mode;
  logic         header_valid;
  logic [255:0] header_data;
  logic [31:0]  header_keep;
  logic         header_last;
  logic         header_ready;
  logic         egress_ready;

  cpe_combiner_sequencer u_sequencer (
    .clk              (clk_core),
    .rst              (rst),
    .head_valid       (head_valid),
    .head_close       (head_close),
    .head_row         (head_row),
    .head_count       (head_count),
    .head_lanes       (head_lanes),
    .head_mode        (head_mode),
    .head_flags       (head_flags),
    .pop              (pop),
    .lane_head_valid  (lane_head_valid),
    .lane_read_error  (lane_read_error),
    .lane_read        (lane_read),
    .read_pending     (read_pending),
    .last_pending     (last_pending),
    .retire           (retire),
    .retire_next      (retire_next),
    .result_count     (result_count),
    .group_open       (group_open),
    .group_row        (group_row),
    .group_tail_rows  (group_tail_rows),
    .group_lanes      (group_lanes),
    .group_mode       (group_mode),
    .header_valid     (header_valid),
    .header_ready     (header_ready),
    .header_data      (header_data),
    .header_keep      (header_keep),
    .header_last      (header_last)
  );

  // ==========================================================================
  // Word pipeline
  // ==========================================================================

  logic        c3_valid;
  logic [63:0] c3_word;
  logic        c3_last;
  logic        c3_ready;

  cpe_combiner_align u_align (
    .clk          (clk_core),
    .rst          (rst),
    .read_pending (read_pending),
    .last_pending (last_pending),
    .read_word    (read_word),
    .group_lanes  (group_lanes),
    .tail_rows    (group_tail_rows),
    .word_valid   (c3_valid),
    .word         (c3_word),
    .word_last    (c3_last),
    .word_ready   (c3_ready)
  );

  logic         ranked_valid;
  logic [63:0]  ranked_word;
  logic [447:0] ranked_rank;
  logic         ranked_last;
  logic [3:0]   ranked_end_window;
  logic [2:0]   ranked_end_slot;

  cpe_combiner_rowid u_rowid (
    .clk             (clk_core),
    .rst             (rst),
    .test_enable     (test_enable),
    .group_open      (group_open),
    .in_valid        (c3_valid),
    .in_word         (c3_word),
    .in_last         (c3_last),
    .in_ready        (c3_ready),
    .out_valid       (ranked_valid),
    .out_word        (ranked_word),
    .out_rank        (ranked_rank),
    .out_last        (ranked_last),
    .out_end_window  (ranked_end_window),
    .out_end_slot    (ranked_end_slot),
    .out_done        (retire),
    .result_count    (result_count)
  );

  logic         egress_valid;
  logic [255:0] egress_data;
  logic [31:0]  egress_keep;
  logic         egress_last;

  cpe_combiner_pack u_pack (
    .clk              (clk_core),
    .rst              (rst),
    .test_enable      (test_enable),
    .group_open       (group_open),
    .group_mode       (group_mode),
    .group_row        (group_row),
    .word_valid       (ranked_valid),
    .word             (ranked_word),
    .word_rank        (ranked_rank),
    .word_last        (ranked_last),
    .word_end_window  (ranked_end_window),
    .word_end_slot    (ranked_end_slot),
    .word_done        (retire),
    .word_done_next   (retire_next),
    .header_valid     (header_valid),
    .header_ready     (header_ready),
    .header_data      (header_data),
    .header_keep      (header_keep),
    .header_last      (header_last),
    .beat_valid       (egress_valid),
    .beat_data        (egress_data),
    .beat_keep        (egress_keep),
    .beat_last        (egress_last),
    .beat_ready       (egress_ready)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================

  cpe_combiner_egress u_egress (
    .clk           (clk_core),
    .port_rst      (port_rst),
    .in_valid      (egress_valid),
    .in_ready      (egress_ready),
    .in_data       (egress_data),
    .in_keep       (egress_keep),
    .in_last       (egress_last),
    .egress_tdata  (egress_tdata),
    .egress_tkeep  (egress_tkeep),
    .egress_tlast  (egress_tlast),
    .egress_tvalid    (egress_tvalid),
    .egress_tready    (egress_tready),
    .stat_packet_done (stat_packet_done),
    .stat_lane_error  (stat_lane_error)
  );

endmodule
