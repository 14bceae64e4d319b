// ============================================================================
// cpe_lane.sv
// Hardened lane: page decode, bitmap lookup, selection words
// ============================================================================

module cpe_lane
  import cpe_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic [63:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_header,
  input  logic        in_last,
  input  logic [2:0]  in_bytes,

  output logic        sel_valid,
  output logic        sel_last,
  output logic [63:0] sel_word,
  output logic [31:0] sel_row,
  output logic        sel_error,
  input  logic        sel_credit,

  output logic        stat_decode_error,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int CODES = CODES_PER_CYCLE;

  // ==========================================================================
  // Reset and test
  // ==========================================================================

  logic rst;
  logic test_enable;

  always_ff @(posedge clk_core) begin
    rst <= ~rst_core_n;
  end

  assign test_enable = scan_en | test_mode;

  // Chains are stitched later in the flow
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out    = 2'b00;

  // ==========================================================================
  // L0 input register
  // ==========================================================================

  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic        beat_header;
  logic        beat_last;
  logic [2:0]  beat_bytes;

  cpe_skid #(
    .WIDTH (64 + 1 + 1 + 3)
  ) u_input (
    .clk       (clk_core),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_header, in_last, in_bytes, in_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_header, beat_last, beat_bytes, beat_data})
  );

  // ==========================================================================
  // L1 decoder
  // ==========================================================================

  logic        budget_ok;
  logic        issue;
  logic        item_valid;
  logic        item_packed;
  logic        item_run;
  logic        item_repeat;
  logic        item_load;
  logic        item_close;
  logic        item_open;
  logic        item_setup;
  logic        item_counted;
  logic        item_group_end;
  logic        item_error;
  logic [6:0]  item_rows;
  logic [71:0] item_data;
  logic [2:0]  item_bit;
  logic [1:0]  item_header_bytes;
  logic [6:0]  item_avail;
  logic [3:0]  item_width;
  logic [7:0]  item_addr;

  cpe_lane_decoder u_decoder (
    .clk               (clk_core),
    .rst               (rst),
    .test_enable       (test_enable),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_header       (beat_header),
    .beat_last         (beat_last),
    .beat_bytes        (beat_bytes),
    .budget_ok         (budget_ok),
    .issue             (issue),
    .item_valid        (item_valid),
    .item_packed       (item_packed),
    .item_run          (item_run),
    .item_repeat       (item_repeat),
    .item_load         (item_load),
    .item_close        (item_close),
    .item_open         (item_open),
    .item_setup        (item_setup),
    .item_counted      (item_counted),
    .item_group_end    (item_group_end),
    .item_error        (item_error),
    .item_rows         (item_rows),
    .item_data         (item_data),
    .item_bit          (item_bit),
    .item_header_bytes (item_header_bytes),
    .item_avail        (item_avail),
    .item_width        (item_width),
    .item_addr         (item_addr)
  );

  // ==========================================================================
  // L2 extraction and L3 address registers
  // ==========================================================================

  logic [CODES-1:0]   ram_enable;
  logic               ram_write;
  logic [8*CODES-1:0] ram_addr;
  logic [63:0]        ram_wdata;
  logic               look_valid;
  logic [CODES-1:0]   look_enable;
  logic [2*CODES-1:0] look_slice;
  logic               look_run;
  logic [6:0]         look_rows;
  logic               look_final;
  logic               look_group_end;
  logic               look_error;
  logic               look_close;
  logic               look_open;
  logic               look_setup;

  cpe_lane_extract u_extract (
    .clk               (clk_core),
    .rst               (rst),
    .test_enable       (test_enable),
    .item_valid        (item_valid),
    .item_packed       (item_packed),
    .item_run          (item_run),
    .item_repeat       (item_repeat),
    .item_load         (item_load),
    .item_close        (item_close),
    .item_open         (item_open),
    .item_setup        (item_setup),
    .item_counted      (item_counted),
    .item_group_end    (item_group_end),
    .item_error        (item_error),
    .item_rows         (item_rows),
    .item_data         (item_data),
    .item_bit          (item_bit),
    .item_header_bytes (item_header_bytes),
    .item_avail        (item_avail),
    .item_width        (item_width),
    .item_addr         (item_addr),
    .ram_enable        (ram_enable),
    .ram_write         (ram_write),
    .ram_addr          (ram_addr),
    .ram_wdata         (ram_wdata),
    .look_valid        (look_valid),
    .look_enable       (look_enable),
    .look_slice        (look_slice),
    .look_run          (look_run),
    .look_rows         (look_rows),
    .look_final        (look_final),
    .look_group_end    (look_group_end),
    .look_error        (look_error),
    .look_close        (look_close),
    .look_open         (look_open),
    .look_setup        (look_setup)
  );

  // ==========================================================================
  // L4 bitmap read and predicate
  // ==========================================================================

  logic               hit_valid;
  logic [CODES-1:0]   hits;
  logic               hit_run;
  logic [63:0]        hit_ones;
  logic [6:0]         hit_rows;
  logic               hit_final;
  logic               hit_group_end;
  logic               hit_error;
  logic               hit_close;
  logic               hit_open;
  logic [31:0]        hit_row_base;

  cpe_lane_lookup u_lookup (
    .clk            (clk_core),
    .rst            (rst),
    .ram_enable     (ram_enable),
    .ram_write      (ram_write),
    .ram_addr       (ram_addr),
    .ram_wdata      (ram_wdata),
    .look_valid     (look_valid),
    .look_enable    (look_enable),
    .look_slice     (look_slice),
    .look_run       (look_run),
    .look_rows      (look_rows),
    .look_final     (look_final),
    .look_group_end (look_group_end),
    .look_error     (look_error),
    .look_close     (look_close),
    .look_open      (look_open),
    .look_setup     (look_setup),
    .hit_valid      (hit_valid),
    .hits           (hits),
    .hit_run        (hit_run),
    .hit_ones       (hit_ones),
    .hit_rows       (hit_rows),
    .hit_final      (hit_final),
    .hit_group_end  (hit_group_end),
    .hit_error      (hit_error),
    .hit_close      (hit_close),
    .hit_open       (hit_open),
    .hit_row_base   (hit_row_base)
  );

  // ==========================================================================
  // L5 word builder
  // ==========================================================================

  logic        word_valid;
  logic [63:0] word_data;
  logic [31:0] word_row;
  logic        word_last;
  logic        word_error;
  logic        word_none;

  cpe_lane_builder u_builder (
    .clk           (clk_core),
    .rst           (rst),
    .test_enable   (test_enable),
    .hit_valid     (hit_valid),
    .hits          (hits),
    .hit_run       (hit_run),
    .hit_ones      (hit_ones),
    .hit_rows      (hit_rows),
    .hit_final     (hit_final),
    .hit_group_end (hit_group_end),
    .hit_error     (hit_error),
    .hit_close     (hit_close),
    .hit_open      (hit_open),
    .hit_row_base  (hit_row_base),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_row      (word_row),
    .word_last     (word_last),
    .word_error    (word_error),
    .word_none     (word_none),
    .decode_error  (stat_decode_error)
  );

  // ==========================================================================
  // L6 link output and credits
  // ==========================================================================

  cpe_lane_link u_link (
    .clk        (clk_core),
    .rst        (rst),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_row   (word_row),
    .word_last  (word_last),
    .word_error (word_error),
    .word_none  (word_none),
    .issue      (issue),
    .budget_ok  (budget_ok),
    .sel_valid  (sel_valid),
    .sel_last   (sel_last),
    .sel_word   (sel_word),
    .sel_row    (sel_row),
    .sel_error  (sel_error),
    .sel_credit (sel_credit)
  );

endmodule
