// ============================================================================
// cpe_lane_extract.sv
// Lane code extraction and bitmap address registers
// ============================================================================

module cpe_lane_extract
  import cpe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_enable,

  input  logic                         item_valid,
  input  logic                         item_packed,
  input  logic                         item_run,
  input  logic                         item_repeat,
  input  logic                         item_load,
  input  logic                         item_close,
  input  logic                         item_open,
  input  logic                         item_setup,
  input  logic                         item_counted,
  input  logic                         item_group_end,
  input  logic                         item_error,
  input  logic [6:0]                   item_rows,
  input  logic [71:0]                  item_data,
  input  logic [2:0]                   item_bit,
  input  logic [1:0]                   item_header_bytes,
  input  logic [6:0]                   item_avail,
  input  logic [3:0]                   item_width,
  input  logic [7:0]                   item_addr,

  output logic [CODES_PER_CYCLE-1:0]   ram_enable,
  output logic                         ram_write,
  output logic [8*CODES_PER_CYCLE-1:0] ram_addr,
  output logic [63:0]                  ram_wdata,

  output logic                         look_valid,
  output logic [CODES_PER_CYCLE-1:0]   look_enable,
  output logic [2*CODES_PER_CYCLE-1:0] look_slice,
  output logic                         look_run,
  output logic [6:0]                   look_rows,
  output logic                         look_final,
  output logic                         look_group_end,
  output logic                         look_error,
  output logic                         look_close,
  output logic                         look_open,
  output logic                         look_setup
);

  localparam int CODES = CODES_PER_CYCLE;

  // Code of one position, zero-extended to 10 bits
  function automatic logic [9:0] pick_code(input logic [63:0] bits, input logic [3:0] width, input int index);
    logic [9:0] code;
    code = 10'd0;
    for (int w = 1; w <= 10; w++) begin
      if (width == 4'(w)) begin
        code = 10'((bits >> (index * w)) & ((64'd1 << w) - 64'd1));
      end
    end
    return code;
  endfunction

  // ==========================================================================
  // Row count
  // ==========================================================================

  // The final item of a page takes only the rows that are left, and items
  // that the decoder sent before it saw the end are dropped
  logic [12:0] rows_left;
  logic        page_done;
  logic        live;
  logic        final_rows;
  logic [6:0]  rows;

  assign live       = item_counted & ~page_done;
  assign final_rows = live & (rows_left <= {6'd0, item_rows});
  assign rows       = ~live ? 7'd0 : (final_rows ? rows_left[6:0] : item_rows);

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_left <= 13'd0;
      page_done <= 1'b1;
    end else begin
      if (item_open) begin
        rows_left <= item_data[20:8];
        page_done <= 1'b0;
      end else if (live) begin
        rows_left <= rows_left - {6'd0, rows};
        if (final_rows) begin
          page_done <= 1'b1;
        end
      end
    end
  end

  logic packed_live;
  logic run_live;
  logic repeat_live;

  assign packed_live = item_packed & live;
  assign run_live    = item_run & live;
  assign repeat_live = item_repeat & live;

  // ==========================================================================
  // Packed codes
  // ==========================================================================

  // The decoder aligns whole bytes, and the bits are aligned here
  logic [63:0] aligned;

  assign aligned = 64'(item_data >> item_bit);

  logic [10*CODES-1:0] packed_code;
  logic [CODES-1:0]    packed_take;
  logic [CODES-1:0]    packed_cut;

  for (genvar k = 0; k < CODES; k++) begin : g_code
    logic [6:0] need;
    logic       counted;
    logic       present;

    assign packed_code[10*k +: 10] = pick_code(aligned, item_width, k);
    assign need                    = 7'((k + 1) * item_width);
    assign counted                 = 7'(k) < rows;
    assign present                 = need <= item_avail;
    assign packed_take[k]          = packed_live & counted & present;
    assign packed_cut[k]           = packed_live & counted & ~present;
  end

  // ==========================================================================
  // Repeated value
  // ==========================================================================

  logic [9:0]  value_bits;
  logic [9:0]  width_mask;
  logic [9:0]  value_code;
  logic [3:0]  run_bytes;
  logic        run_present;
  logic [9:0]  held_code;
  logic        held_present;
  logic [9:0]  run_code;
  logic        run_take;

  assign value_bits  = 10'(aligned >> {item_header_bytes, 3'd0});
  assign width_mask  = 10'((11'd1 << item_width) - 11'd1);
  assign value_code  = value_bits & width_mask;
  assign run_bytes   = {2'd0, item_header_bytes} + ((item_width > 4'd8) ? 4'd2 : 4'd1);
  assign run_present = {run_bytes, 3'd0} <= item_avail;

  // Later segments of a long run look up the value of its first segment
  always_ff @(posedge clk) begin
    if (rst) begin
      held_present <= 1'b0;
    end else if (item_run) begin
      held_present <= run_present;
    end
  end

  always_ff @(posedge clk) begin
    if (item_run) begin
      held_code <= value_code;
    end
  end

  assign run_code = item_run ? value_code : held_code;
  assign run_take = (run_live & run_present) | (repeat_live & held_present);

  // ==========================================================================
  // Address registers
  // ==========================================================================

  logic [CODES-1:0] lookup;

  always_comb begin
    lookup    = packed_take;
    lookup[0] = packed_take[0] | run_take;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable     <= '0;
      ram_write      <= 1'b0;
      look_valid     <= 1'b0;
      look_enable    <= '0;
      look_run       <= 1'b0;
      look_final     <= 1'b0;
      look_group_end <= 1'b0;
      look_error     <= 1'b0;
      look_close     <= 1'b0;
      look_open      <= 1'b0;
      look_setup     <= 1'b0;
    end else begin
      ram_enable     <= lookup | {CODES{item_load}};
      ram_write      <= item_load;
      look_valid     <= item_valid;
      look_enable    <= lookup;
      look_run       <= run_live | repeat_live;
      look_final     <= final_rows;
      look_group_end <= item_group_end;
      look_error     <= (live & item_error) | (|packed_cut) | (run_live & ~run_present);
      look_close     <= item_close;
      look_open      <= item_open;
      look_setup     <= item_setup;
    end
  end

  always_ff @(posedge clk) begin
    look_rows <= rows;
    for (int k = 0; k < CODES; k++) begin
      if (item_load) begin
        ram_addr[8*k +: 8] <= item_addr;
      end else if ((k == 0) & ~item_packed) begin
        ram_addr[8*k +: 8] <= run_code[9:2];
      end else begin
        ram_addr[8*k +: 8] <= packed_code[10*k+2 +: 8];
      end
    end
    for (int k = 0; k < CODES; k++) begin
      if ((k == 0) & ~item_packed) begin
        look_slice[2*k +: 2] <= run_code[1:0];
      end else begin
        look_slice[2*k +: 2] <= packed_code[10*k +: 2];
      end
    end
  end

  // Write data carries bitmap words and the fields of open and setup marks
  logic clk_wdata;

  cpe_clock_gate u_gate_wdata (
    .clk         (clk),
    .enable      (item_load | item_open | item_setup),
    .rst         (rst),
    .test_enable (test_enable),
    .gated_clk   (clk_wdata)
  );

  always_ff @(posedge clk_wdata) begin
    ram_wdata <= item_data[63:0];
  end

endmodule
