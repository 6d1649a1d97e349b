module roi_lane #(
  parameter int LANE_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        item_valid,
  output logic        item_ready,
  input  logic [63:0] item_box,
  input  logic [1:0]  item_level,
  input  logic        item_pooled,
  input  logic [10:0] item_map_height,
  input  logic [10:0] item_map_width,
  input  logic [7:0]  item_bin,
  input  logic        item_pair,
  input  logic        item_window,
  input  logic [9:0]  item_row,
  input  logic [9:0]  item_col,
  input  logic [6:0]  item_word,
  input  logic        item_out,
  input  logic        item_subwindow,
  input  logic [1:0]  item_sample_y,
  input  logic [1:0]  item_sample_x,
  input  logic        item_first,
  input  logic        item_last,

  output logic        req_valid,
  output logic [3:0]  req_bank,
  output logic [7:0]  req_addr,
  input  logic        credit,
  input  logic        word_valid,
  input  logic [31:0] word_data,

  output logic        read_done,
  output logic        read_done_window,
  output logic        item_done,
  output logic        item_done_out,
  output logic        point_done,

  output logic        wr_valid,
  input  logic        wr_ready,
  output logic        wr_out,
  output logic [6:0]  wr_word,
  output logic [63:0] wr_data,
  output logic        busy
);

  // prefetch slot, on the free-running clock so that an idle lane can take
  // an item while its datapath clock is stopped
  logic        slot_valid;
  logic [63:0] slot_box;
  logic [1:0]  slot_level;
  logic        slot_pooled;
  logic [10:0] slot_map_height;
  logic [10:0] slot_map_width;
  logic [7:0]  slot_bin;
  logic        slot_pair;
  logic        slot_window;
  logic [9:0]  slot_row;
  logic [9:0]  slot_col;
  logic [6:0]  slot_word;
  logic        slot_out;
  logic        slot_subwindow;
  logic [1:0]  slot_sample_y;
  logic [1:0]  slot_sample_x;
  logic        slot_first;
  logic        slot_last;
  logic        accept;
  logic        take;

  assign item_ready = !slot_valid;
  assign accept = item_valid && !slot_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (accept) begin
      slot_valid <= 1'b1;
    end else if (take) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      slot_box <= item_box;
      slot_level <= item_level;
      slot_pooled <= item_pooled;
      slot_map_height <= item_map_height;
      slot_map_width <= item_map_width;
      slot_bin <= item_bin;
      slot_pair <= item_pair && !item_subwindow;
      slot_window <= item_window;
      slot_row <= item_row;
      slot_col <= item_col;
      slot_word <= item_word;
      slot_out <= item_out;
      slot_subwindow <= item_subwindow;
      slot_sample_y <= item_sample_y;
      slot_sample_x <= item_sample_x;
      slot_first <= item_first;
      slot_last <= item_last;
    end
  end

  // datapath clock gate; the enable is registered from the lane state, so
  // the clock runs one cycle past the last change and during reset
  logic generator_busy;
  logic mac_busy;
  logic close_unit_busy;
  logic clock_enable;
  logic data_clk;

  assign busy = slot_valid || generator_busy || mac_busy || close_unit_busy;

  always_ff @(posedge clk) begin
    clock_enable <= !rst_n || accept || busy;
  end

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  logic        entry_free;
  logic [1:0]  entry_index;
  logic        issue;
  logic        weight_valid;
  logic [18:0] weight_data;
  logic        drained;
  logic        inject_valid;
  logic        inject_zero;
  logic [7:0]  inject_info;
  logic        record_full;
  logic        record_valid;
  logic        record_window;
  logic        record_silent;
  logic [1:0]  record_entry;

  lane_point_gen u_point_gen (
    .clk             (data_clk),
    .rst_n           (rst_n),
    .accept          (accept),
    .item_box        (item_box),
    .item_level      (item_level),
    .item_pooled     (item_pooled),
    .slot_valid      (slot_valid),
    .slot_box        (slot_box),
    .slot_level      (slot_level),
    .slot_pooled     (slot_pooled),
    .slot_map_height (slot_map_height),
    .slot_map_width  (slot_map_width),
    .slot_bin        (slot_bin),
    .slot_pair       (slot_pair),
    .slot_window     (slot_window),
    .slot_row        (slot_row),
    .slot_col        (slot_col),
    .slot_subwindow  (slot_subwindow),
    .slot_sample_y   (slot_sample_y),
    .slot_sample_x   (slot_sample_x),
    .slot_first      (slot_first),
    .slot_last       (slot_last),
    .take            (take),
    .entry_free      (entry_free),
    .entry_index     (entry_index),
    .credit          (credit),
    .issue           (issue),
    .req_valid       (req_valid),
    .req_bank        (req_bank),
    .req_addr        (req_addr),
    .weight_valid    (weight_valid),
    .weight_data     (weight_data),
    .drained         (drained),
    .inject_valid    (inject_valid),
    .inject_zero     (inject_zero),
    .inject_info     (inject_info),
    .record_full     (record_full),
    .record_valid    (record_valid),
    .record_window   (record_window),
    .record_silent   (record_silent),
    .record_entry    (record_entry),
    .point_done      (point_done),
    .busy            (generator_busy)
  );

  logic        close_start;
  logic        close_zero;
  logic [7:0]  close_info;
  logic [95:0] accumulator;
  logic        close_busy;
  logic        silent_done;
  logic [1:0]  silent_entry;

  lane_mac u_mac (
    .clk              (data_clk),
    .rst_n            (rst_n),
    .issue            (issue),
    .weight_valid     (weight_valid),
    .weight_data      (weight_data),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .inject_valid     (inject_valid),
    .inject_zero      (inject_zero),
    .inject_info      (inject_info),
    .record_valid     (record_valid),
    .record_window    (record_window),
    .record_silent    (record_silent),
    .record_entry     (record_entry),
    .record_full      (record_full),
    .read_done        (read_done),
    .read_done_window (read_done_window),
    .silent_done      (silent_done),
    .silent_entry     (silent_entry),
    .close_start      (close_start),
    .close_zero       (close_zero),
    .close_info       (close_info),
    .accumulator      (accumulator),
    .close_busy       (close_busy),
    .drained          (drained),
    .busy             (mac_busy)
  );

  lane_close u_close (
    .clk           (data_clk),
    .rst_n         (rst_n),
    .close_start   (close_start),
    .close_zero    (close_zero),
    .close_info    (close_info),
    .accumulator   (accumulator),
    .close_busy    (close_busy),
    .alloc         (take),
    .alloc_word    (slot_word),
    .alloc_out     (slot_out),
    .alloc_pair    (slot_pair),
    .alloc_silent  (slot_subwindow && !slot_last),
    .entry_free    (entry_free),
    .entry_index   (entry_index),
    .silent_done   (silent_done),
    .silent_entry  (silent_entry),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_out        (wr_out),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .item_done     (item_done),
    .item_done_out (item_done_out),
    .busy          (close_unit_busy)
  );

endmodule
