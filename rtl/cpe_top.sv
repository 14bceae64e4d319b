// ============================================================================
// cpe_top.sv
// Fellah-CPE top level, parser, queues and registers
// ============================================================================

module cpe_top (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // Ingress
  input  logic [255:0] ingress_tdata,
  input  logic [31:0]  ingress_tkeep,
  input  logic         ingress_tlast,
  input  logic         ingress_tvalid,
  output logic         ingress_tready,

  // Egress
  output logic [255:0] egress_tdata,
  output logic [31:0]  egress_tkeep,
  output logic         egress_tlast,
  output logic         egress_tvalid,
  input  logic         egress_tready,

  // Register port
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,
  output logic         reg_irq,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int LANES       = 4;
  localparam int ENTRY_WIDTH = 263;
  localparam int PORT_WIDTH  = 69;
  localparam int RECORD_WIDTH   = 74;

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_core_sync_n;
  logic rst_core_late_n;
  logic rst_core_port;
  logic rst_core;
  logic rst_reg_sync_n;
  logic rst_reg_late_n;
  logic rst_reg;
  logic core_alive_reg;
  logic core_in_reset;

  cpe_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  cpe_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_reg_sync_n)
  );

  cpe_reset_sync u_core_flag_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_alive_reg)
  );

  // Port flops take the synchronizer output, the rest one stage later
  always_ff @(posedge clk_core) begin
    rst_core_late_n <= rst_core_sync_n;
  end

  always_ff @(posedge clk_reg) begin
    rst_reg_late_n <= rst_reg_sync_n;
  end

  assign rst_core_port = ~rst_core_sync_n;
  assign rst_core      = ~rst_core_late_n;
  assign rst_reg       = ~rst_reg_late_n;
  assign core_in_reset = ~core_alive_reg;

  // ==========================================================================
  // Ingress register and parser
  // ==========================================================================

  logic         ingress_enable;
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic [5:0]   beat_bytes;
  logic         beat_full;
  logic         beat_last;

  logic [LANES-1:0]                  queue_full;
  logic [LANES-1:0]                  queue_write;
  logic [LANES-1:0][ENTRY_WIDTH-1:0] queue_entry;

  logic         record_valid;
  logic         record_ready;
  logic         record_close;
  logic [31:0]  record_row;
  logic [31:0]  record_count;
  logic [3:0]   record_lanes;
  logic         record_mode;
  logic [3:0]   record_flags;

  logic         event_chunk;
  logic         event_reject;
  logic [3:0]   reject_code;
  logic [3:0]   bitmap_valid;

  cpe_ingress_reg u_ingress (
    .clk         (clk_core),
    .rst_port    (rst_core_port),
    .rst         (rst_core),
    .test_enable (test_enable),
    .enable      (ingress_enable),
    .in_valid    (ingress_tvalid),
    .in_ready    (ingress_tready),
    .in_data     (ingress_tdata),
    .in_keep     (ingress_tkeep),
    .in_last     (ingress_tlast),
    .out_valid   (beat_valid),
    .out_ready   (beat_ready),
    .out_data    (beat_data),
    .out_bytes   (beat_bytes),
    .out_full    (beat_full),
    .out_last    (beat_last)
  );

  cpe_parser u_parser (
    .clk          (clk_core),
    .rst          (rst_core),
    .test_enable  (test_enable),
    .in_valid     (beat_valid),
    .in_ready     (beat_ready),
    .in_data      (beat_data),
    .in_bytes     (beat_bytes),
    .in_full      (beat_full),
    .in_last      (beat_last),
    .queue_full   (queue_full),
    .queue_write  (queue_write),
    .queue_entry  (queue_entry),
    .record_valid    (record_valid),
    .record_ready    (record_ready),
    .record_close    (record_close),
    .record_row      (record_row),
    .record_count    (record_count),
    .record_lanes    (record_lanes),
    .record_mode     (record_mode),
    .record_flags    (record_flags),
    .event_chunk  (event_chunk),
    .event_reject (event_reject),
    .reject_code  (reject_code),
    .bitmap_valid (bitmap_valid)
  );

  // ==========================================================================
  // Lane paths: queue, width converter, port slice
  // ==========================================================================

  logic [LANES-1:0]        port_valid;
  logic [LANES-1:0]        port_ready;
  logic [PORT_WIDTH-1:0]   port_data [LANES];

  logic [LANES-1:0]        lane_in_valid;
  logic [LANES-1:0]        lane_in_ready;
  logic [PORT_WIDTH-1:0]   lane_in_data [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_path
    logic        head_valid;
    logic        head_pop;
    logic [1:0]  head_part_next;
    logic [63:0] head_word;
    logic        head_header;
    logic        head_last;
    logic [1:0]  head_beats;
    logic [2:0]  head_bytes;
    logic        slice_valid;
    logic        slice_ready;
    logic [63:0] slice_data;
    logic        slice_header;
    logic        slice_last;
    logic [2:0]  slice_bytes;

    cpe_beat_queue #(
      .DEPTH (cpe_pkg::LANE_QUEUE_BEATS)
    ) u_queue (
      .clk         (clk_core),
      .rst         (rst_core),
      .test_enable (test_enable),
      .write       (queue_write[i]),
      .write_entry (queue_entry[i]),
      .full        (queue_full[i]),
      .out_valid   (head_valid),
      .out_pop     (head_pop),
      .out_part_next (head_part_next),
      .out_word    (head_word),
      .out_header  (head_header),
      .out_last    (head_last),
      .out_beats   (head_beats),
      .out_bytes   (head_bytes)
    );

    cpe_width_conv u_conv (
      .clk          (clk_core),
      .rst          (rst_core),
      .entry_valid  (head_valid),
      .entry_word   (head_word),
      .entry_header (head_header),
      .entry_last   (head_last),
      .entry_beats  (head_beats),
      .entry_bytes  (head_bytes),
      .entry_part_next (head_part_next),
      .entry_pop    (head_pop),
      .lane_valid   (slice_valid),
      .lane_ready   (slice_ready),
      .lane_data    (slice_data),
      .lane_header  (slice_header),
      .lane_last    (slice_last),
      .lane_bytes   (slice_bytes)
    );

    cpe_skid #(
      .WIDTH (PORT_WIDTH)
    ) u_port (
      .clk       (clk_core),
      .rst       (rst_core),
      .in_valid  (slice_valid),
      .in_ready  (slice_ready),
      .in_data   ({slice_bytes, slice_last, slice_header, slice_data}),
      .out_valid (port_valid[i]),
      .out_ready (port_ready[i]),
      .out_data  (port_data[i])
    );
  end

  // Lanes 0 to 2 take their port slice directly
  for (genvar i = 0; i < LANES - 1; i++) begin : g_direct
    assign lane_in_valid[i] = port_valid[i];
    assign lane_in_data[i]  = port_data[i];
    assign port_ready[i]    = lane_in_ready[i];
  end

  // Lane 3 has one more slice, the station in the south channel
  cpe_skid #(
    .WIDTH (PORT_WIDTH)
  ) u_station3 (
    .clk       (clk_core),
    .rst       (rst_core),
    .in_valid  (port_valid[3]),
    .in_ready  (port_ready[3]),
    .in_data   (port_data[3]),
    .out_valid (lane_in_valid[3]),
    .out_ready (lane_in_ready[3]),
    .out_data  (lane_in_data[3])
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0] lane_sel_valid;
  logic [LANES-1:0] lane_sel_last;
  logic [63:0]      lane_sel_word [LANES];
  logic [31:0]      lane_sel_row [LANES];
  logic [LANES-1:0] lane_sel_error;
  logic [LANES-1:0] lane_sel_credit;
  logic [LANES-1:0] lane_decode_error;

  cpe_lane u_lane0 (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_sync_n),
    .in_data           (lane_in_data[0][63:0]),
    .in_valid          (lane_in_valid[0]),
    .in_ready          (lane_in_ready[0]),
    .in_header         (lane_in_data[0][64]),
    .in_last           (lane_in_data[0][65]),
    .in_bytes          (lane_in_data[0][68:66]),
    .sel_valid         (lane_sel_valid[0]),
    .sel_last          (lane_sel_last[0]),
    .sel_word          (lane_sel_word[0]),
    .sel_row           (lane_sel_row[0]),
    .sel_error         (lane_sel_error[0]),
    .sel_credit        (lane_sel_credit[0]),
    .stat_decode_error (lane_decode_error[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0])
  );

  cpe_lane u_lane1 (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_sync_n),
    .in_data           (lane_in_data[1][63:0]),
    .in_valid          (lane_in_valid[1]),
    .in_ready          (lane_in_ready[1]),
    .in_header         (lane_in_data[1][64]),
    .in_last           (lane_in_data[1][65]),
    .in_bytes          (lane_in_data[1][68:66]),
    .sel_valid         (lane_sel_valid[1]),
    .sel_last          (lane_sel_last[1]),
    .sel_word          (lane_sel_word[1]),
    .sel_row           (lane_sel_row[1]),
    .sel_error         (lane_sel_error[1]),
    .sel_credit        (lane_sel_credit[1]),
    .stat_decode_error (lane_decode_error[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2])
  );

  cpe_lane u_lane2 (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_sync_n),
    .in_data           (lane_in_data[2][63:0]),
    .in_valid          (lane_in_valid[2]),
    .in_ready          (lane_in_ready[2]),
    .in_header         (lane_in_data[2][64]),
    .in_last           (lane_in_data[2][65]),
    .in_bytes          (lane_in_data[2][68:66]),
    .sel_valid         (lane_sel_valid[2]),
    .sel_last          (lane_sel_last[2]),
    .sel_word          (lane_sel_word[2]),
    .sel_row           (lane_sel_row[2]),
    .sel_error         (lane_sel_error[2]),
    .sel_credit        (lane_sel_credit[2]),
    .stat_decode_error (lane_decode_error[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4])
  );

  cpe_lane u_lane3 (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_sync_n),
    .in_data           (lane_in_data[3][63:0]),
    .in_valid          (lane_in_valid[3]),
    .in_ready          (lane_in_ready[3]),
    .in_header         (lane_in_data[3][64]),
    .in_last           (lane_in_data[3][65]),
    .in_bytes          (lane_in_data[3][68:66]),
    .sel_valid         (lane_sel_valid[3]),
    .sel_last          (lane_sel_last[3]),
    .sel_word          (lane_sel_word[3]),
    .sel_row           (lane_sel_row[3]),
    .sel_error         (lane_sel_error[3]),
    .sel_credit        (lane_sel_credit[3]),
    .stat_decode_error (lane_decode_error[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6])
  );

  // ==========================================================================
  // Links and credit return
  // ==========================================================================

  logic [3:0]   link_valid;
  logic [3:0]   link_last;
  logic [255:0] link_word;
  logic [127:0] link_row;
  logic [3:0]   link_error;
  logic [3:0]   link_credit;

  for (genvar i = 0; i < LANES; i++) begin : g_link
    cpe_link_station u_link (
      .clk         (clk_core),
      .rst         (rst_core),
      .lane_valid  (lane_sel_valid[i]),
      .lane_last   (lane_sel_last[i]),
      .lane_word   (lane_sel_word[i]),
      .lane_row    (lane_sel_row[i]),
      .lane_error  (lane_sel_error[i]),
      .lane_credit (lane_sel_credit[i]),
      .link_valid  (link_valid[i]),
      .link_last   (link_last[i]),
      .link_word   (link_word[64*i+63:64*i]),
      .link_row    (link_row[32*i+31:32*i]),
      .link_error  (link_error[i]),
      .link_credit (link_credit[i])
    );
  end

  // ==========================================================================
  // Combiner
  // ==========================================================================

  logic        grp_valid;
  logic        grp_ready;
  logic        grp_close;
  logic [31:0] grp_row;
  logic [31:0] grp_count;
  logic [3:0]  grp_lanes;
  logic        grp_mode;
  logic [3:0]  grp_flags;
  logic        stat_packet_done;
  logic        stat_lane_error;

  cpe_skid #(
    .WIDTH (RECORD_WIDTH)
  ) u_records (
    .clk       (clk_core),
    .rst       (rst_core),
    .in_valid  (record_valid),
    .in_ready  (record_ready),
    .in_data   ({record_flags, record_mode, record_lanes, record_count, record_row, record_close}),
    .out_valid (grp_valid),
    .out_ready (grp_ready),
    .out_data  ({grp_flags, grp_mode, grp_lanes, grp_count, grp_row, grp_close})
  );

  cpe_combiner u_combiner (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_sync_n),
    .sel_valid        (link_valid),
    .sel_last         (link_last),
    .sel_word         (link_word),
    .sel_row          (link_row),
    .sel_error        (link_error),
    .sel_credit       (link_credit),
    .grp_valid        (grp_valid),
    .grp_ready        (grp_ready),
    .grp_close        (grp_close),
    .grp_row          (grp_row),
    .grp_count        (grp_count),
    .grp_lanes        (grp_lanes),
    .grp_mode         (grp_mode),
    .grp_flags        (grp_flags),
    .egress_tdata     (egress_tdata),
    .egress_tkeep     (egress_tkeep),
    .egress_tlast     (egress_tlast),
    .egress_tvalid    (egress_tvalid),
    .egress_tready    (egress_tready),
    .stat_packet_done (stat_packet_done),
    .stat_lane_error  (stat_lane_error),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8])
  );

  // ==========================================================================
  // Register crossing and register file
  // ==========================================================================

  logic        cross_req;
  logic        cross_write;
  logic [9:0]  cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        cross_error;
  logic        cross_irq;
  logic        cross_irq_level;
  logic        core_irq;

  logic        access;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_error;

  cpe_reg_port u_reg_port (
    .clk           (clk_reg),
    .rst_ack       (~rst_reg_sync_n),
    .rst           (rst_reg),
    .core_in_reset (core_in_reset),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .reg_irq       (reg_irq),
    .req           (cross_req),
    .req_write     (cross_write),
    .req_addr      (cross_addr),
    .req_wdata     (cross_wdata),
    .ack           (cross_ack),
    .ack_rdata     (cross_rdata),
    .ack_error     (cross_error),
    .ack_irq       (cross_irq),
    .irq_level     (cross_irq_level)
  );

  cpe_reg_core u_reg_core (
    .clk          (clk_core),
    .rst          (rst_core),
    .req          (cross_req),
    .req_write    (cross_write),
    .req_addr     (cross_addr),
    .req_wdata    (cross_wdata),
    .ack          (cross_ack),
    .ack_rdata    (cross_rdata),
    .ack_error    (cross_error),
    .ack_irq      (cross_irq),
    .irq_level    (cross_irq_level),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .access_error (access_error),
    .irq          (core_irq)
  );

  cpe_reg_file u_reg_file (
    .clk              (clk_core),
    .rst              (rst_core),
    .access           (access),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .access_error     (access_error),
    .event_chunk      (event_chunk),
    .event_reject     (event_reject),
    .reject_code      (reject_code),
    .event_packet     (stat_packet_done),
    .event_lane_error (stat_lane_error),
    .bitmap_valid     (bitmap_valid),
    .ingress_enable   (ingress_enable),
    .irq              (core_irq)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top's own chains (one per clock domain) are stitched in the flow
  logic unused_top;

  assign scan_out[11:10] = 2'b00;
  assign unused_top      = ^{scan_in[11:10], lane_decode_error};

endmodule
