module work_scheduler #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               cfg_pooled,
  input  logic [5:0]         cfg_groups_minus_1,
  input  logic [43:0]        cfg_map_height,
  input  logic [43:0]        cfg_map_width,

  input  logic               sorted,
  input  logic [8:0]         box_count,
  output logic               rd_req,
  output logic [7:0]         rd_order,
  input  logic               rd_valid,
  input  logic [7:0]         rd_index,
  input  logic [63:0]        rd_box,

  output logic               fill_req_valid,
  input  logic               fill_req_ready,
  output logic [1:0]         fill_req_level,
  output logic [9:0]         fill_req_row,
  output logic [9:0]         fill_req_col,
  output logic [5:0]         fill_req_rows,
  output logic [4:0]         fill_req_quads,
  output logic [5:0]         fill_req_group,

  output logic               job_valid,
  input  logic               job_ready,
  output logic               job_window,
  output logic [4:0]         job_quads,
  input  logic               fill_done,
  input  logic               fill_done_window,

  output logic [LANES-1:0]   item_valid,
  input  logic [LANES-1:0]   item_ready,
  output logic [63:0]        item_box,
  output logic [1:0]         item_level,
  output logic               item_pooled,
  output logic [10:0]        item_map_height,
  output logic [10:0]        item_map_width,
  output logic [7:0]         item_bin,
  output logic               item_pair,
  output logic               item_window,
  output logic [9:0]         item_row,
  output logic [9:0]         item_col,
  output logic [6:0]         item_word,
  output logic               item_out,
  output logic               item_subwindow,
  output logic [1:0]         item_sample_y,
  output logic [1:0]         item_sample_x,
  output logic               item_first,
  output logic               item_last,

  input  logic [LANES-1:0]   read_done,
  input  logic [LANES-1:0]   read_done_window,
  input  logic [LANES-1:0]   item_done,
  input  logic [LANES-1:0]   item_done_out,

  output logic               stream_valid,
  input  logic               stream_ready,
  output logic               stream_out,
  output logic [7:0]         stream_box,
  output logic [5:0]         stream_group,
  output logic [7:0]         stream_first,
  output logic [7:0]         stream_count,
  output logic               stream_last,
  input  logic               stream_done,
  input  logic               stream_done_out
);

  typedef enum logic [4:0] {
    PLAN_IDLE,
    PLAN_WAIT_SORT,
    PLAN_FETCH,
    PLAN_WAIT_BOX,
    PLAN_WAIT_GEOMETRY,
    PLAN_FULL,
    PLAN_FULL_WAIT,
    PLAN_ROW,
    PLAN_ROW_WAIT,
    PLAN_ROW_SPAN,
    PLAN_ROW_SPAN_WAIT,
    PLAN_COL,
    PLAN_COL_WAIT,
    PLAN_POINT_ROW,
    PLAN_POINT_ROW_WAIT,
    PLAN_POINT_COL,
    PLAN_POINT_COL_WAIT,
    PLAN_EMIT,
    PLAN_DONE
  } plan_state_t;

  localparam logic AXIS_ROWS = 1'b0;
  localparam logic AXIS_COLS = 1'b1;

  function automatic logic [3:0] count_ones(input logic [LANES-1:0] bits);
    count_ones = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      count_ones = count_ones + 4'(bits[lane]);
    end
  endfunction

  function automatic logic [LANES-1:0] pick_rotating(input logic [LANES-1:0] request, input logic [LANES-1:0] mask);
    logic [LANES-1:0] masked;
    logic [LANES-1:0] chosen;
    masked = request & mask;
    chosen = (masked != '0) ? masked : request;
    pick_rotating = chosen & (~chosen + 1'b1);
  endfunction

  logic [3:0] pooled_size;
  logic [3:0] pooled_last;

  assign pooled_size = cfg_pooled ? 4'd14 : 4'd7;
  assign pooled_last = cfg_pooled ? 4'd13 : 4'd6;

  // current box and its geometry
  plan_state_t plan_state;
  logic [8:0]  order_position;
  logic [7:0]  box_index;
  logic [63:0] box_data;
  logic        geometry_valid;
  logic [1:0]  geometry_level;
  logic [18:0] geometry_fy1;
  logic [18:0] geometry_fx1;
  logic [16:0] geometry_bin_h;
  logic [16:0] geometry_bin_w;
  logic [2:0]  geometry_grid_h;
  logic [2:0]  geometry_grid_w;
  logic [16:0] geometry_sub_h;
  logic [16:0] geometry_sub_w;
  logic [1:0]  box_level;
  logic [18:0] box_fy1;
  logic [18:0] box_fx1;
  logic [16:0] box_bin_h;
  logic [16:0] box_bin_w;
  logic [1:0]  box_grid_h_last;
  logic [1:0]  box_grid_w_last;
  logic [16:0] box_sub_h;
  logic [16:0] box_sub_w;
  logic [9:0]  box_row_last;
  logic [9:0]  box_col_last;

  assign rd_req = (plan_state == PLAN_FETCH) && (order_position != box_count);
  assign rd_order = order_position[7:0];

  roi_geometry u_geometry (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (rd_valid && plan_state == PLAN_WAIT_BOX),
    .in_box     (rd_box),
    .in_pooled  (cfg_pooled),
    .in_level   (2'd0),
    .out_valid  (geometry_valid),
    .out_level  (geometry_level),
    .out_fy1    (geometry_fy1),
    .out_fx1    (geometry_fx1),
    .out_bin_h  (geometry_bin_h),
    .out_bin_w  (geometry_bin_w),
    .out_grid_h (geometry_grid_h),
    .out_grid_w (geometry_grid_w),
    .out_sub_h  (geometry_sub_h),
    .out_sub_w  (geometry_sub_w)
  );

  always_ff @(posedge clk) begin
    if (plan_state == PLAN_WAIT_BOX && rd_valid) begin
      box_index <= rd_index;
      box_data <= rd_box;
    end
    if (plan_state == PLAN_WAIT_GEOMETRY && geometry_valid) begin
      box_level <= geometry_level;
      box_fy1 <= geometry_fy1;
      box_fx1 <= geometry_fx1;
      box_bin_h <= geometry_bin_h;
      box_bin_w <= geometry_bin_w;
      box_grid_h_last <= 2'(geometry_grid_h - 3'd1);
      box_grid_w_last <= 2'(geometry_grid_w - 3'd1);
      box_sub_h <= geometry_sub_h;
      box_sub_w <= geometry_sub_w;
      box_row_last <= 10'(cfg_map_height[11*geometry_level +: 11] - 11'd1);
      box_col_last <= 10'(cfg_map_width[11*geometry_level +: 11] - 11'd1);
    end
  end

  // footprint probe: clipped map span of cells first..last on one axis, four cycles
  logic        probe_start;
  logic        probe_axis;
  logic [3:0]  probe_cell_first;
  logic [3:0]  probe_cell_last;
  logic [1:0]  probe_sample_first;
  logic [1:0]  probe_sample_last;
  logic [4:0]  probe_stage;
  logic        probe_done;
  logic [16:0] probe_bin;
  logic [16:0] probe_sub;
  logic [20:0] cell_first_part;
  logic [20:0] cell_last_part;
  logic [18:0] sample_first_part;
  logic [18:0] sample_last_part;
  logic [19:0] base_half;
  logic        part_axis;
  logic [21:0] offset_first;
  logic [21:0] offset_last;
  logic [19:0] offset_base;
  logic        offset_axis;
  logic [12:0] coord_first;
  logic [12:0] coord_last;
  logic        coord_axis;
  logic [12:0] cell_low;
  logic [12:0] cell_high;
  logic [9:0]  span_last;
  logic [9:0]  span_low;
  logic [9:0]  span_high;
  logic        span_axis;
  logic [10:0] span_rows;
  logic [8:0]  span_quads;
  logic        probe_fits;
  logic [9:0]  probe_origin;
  logic [5:0]  probe_extent;

  assign probe_bin = (probe_axis == AXIS_COLS) ? box_bin_w : box_bin_h;
  assign probe_sub = (probe_axis == AXIS_COLS) ? box_sub_w : box_sub_h;
  assign probe_done = probe_stage[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_stage <= '0;
    end else begin
      probe_stage <= {probe_stage[3:0], probe_start};
    end
  end

  // products of the bin and sample steps
  always_ff @(posedge clk) begin
    cell_first_part <= 21'(probe_cell_first * probe_bin);
    cell_last_part <= 21'(probe_cell_last * probe_bin);
    sample_first_part <= 19'(probe_sample_first * probe_sub);
    sample_last_part <= 19'(probe_sample_last * probe_sub);
    if (probe_axis == AXIS_COLS) begin
      base_half <= 20'(box_fx1) + 20'(box_sub_w[16:1]);
    end else begin
      base_half <= 20'(box_fy1) + 20'(box_sub_h[16:1]);
    end
    part_axis <= probe_axis;
  end

  always_ff @(posedge clk) begin
    offset_first <= 22'(cell_first_part) + 22'(sample_first_part);
    offset_last <= 22'(cell_last_part) + 22'(sample_last_part);
    offset_base <= base_half;
    offset_axis <= part_axis;
  end

  logic [21:0] sum_first;
  logic [21:0] sum_last;

  assign sum_first = offset_first + 22'(offset_base);
  assign sum_last = offset_last + 22'(offset_base);

  // only whole map cells are kept
  always_ff @(posedge clk) begin
    coord_first <= sum_first[21:9];
    coord_last <= sum_last[21:9];
    coord_axis <= offset_axis;
  end

  assign cell_low = coord_first;
  assign cell_high = coord_last + 13'd1;
  assign span_last = (coord_axis == AXIS_COLS) ? box_col_last : box_row_last;

  always_ff @(posedge clk) begin
    span_low <= (cell_low > 13'(span_last)) ? span_last : cell_low[9:0];
    span_high <= (cell_high > 13'(span_last)) ? span_last : cell_high[9:0];
    span_axis <= coord_axis;
  end

  assign span_rows = {1'b0, span_high} - {1'b0, span_low} + 11'd1;
  assign span_quads = {1'b0, span_high[9:2]} - {1'b0, span_low[9:2]} + 9'd1;

  always_ff @(posedge clk) begin
    if (span_axis == AXIS_COLS) begin
      probe_fits <= (span_quads <= 9'd16);
      probe_origin <= {span_low[9:2], 2'b00};
      probe_extent <= 6'(span_quads);
    end else begin
      probe_fits <= (span_rows <= 11'd32);
      probe_origin <= span_low;
      probe_extent <= 6'(span_rows);
    end
  end

  // block planner
  logic [3:0]  row;
  logic [3:0]  row_end;
  logic [7:0]  row_first;
  logic [7:0]  run_bins;
  logic [3:0]  col;
  logic [3:0]  col_end;
  logic [3:0]  extent_cell;
  logic [1:0]  sample_y;
  logic [1:0]  sample_x;
  logic [5:0]  group;
  logic        full_fits;
  logic [9:0]  full_col_origin;
  logic [4:0]  full_quads;
  logic        row_fits;
  logic [9:0]  best_row_origin;
  logic [5:0]  best_rows;
  logic [9:0]  best_col_origin;
  logic [4:0]  best_quads;
  logic        block_from_cols;
  logic        block_subwindow;
  logic [7:0]  block_first;
  logic [7:0]  block_count;
  logic        block_last_in_box;
  logic        point_first;
  logic        point_last;
  logic        box_last_in_batch;

  logic        pass_valid;
  logic        pass_take;
  logic [7:0]  pass_box_index;
  logic [63:0] pass_box;
  logic [1:0]  pass_level;
  logic [7:0]  pass_first;
  logic [7:0]  pass_count;
  logic [6:0]  pass_items;
  logic [5:0]  pass_group;
  logic [9:0]  pass_row;
  logic [9:0]  pass_col;
  logic [5:0]  pass_rows;
  logic [4:0]  pass_quads;
  logic        pass_subwindow;
  logic [1:0]  pass_sample_y;
  logic [1:0]  pass_sample_x;
  logic        pass_point_first;
  logic        pass_point_last;
  logic        pass_beats;
  logic        pass_batch_last;

  assign point_first = (sample_y == 2'd0) && (sample_x == 2'd0);
  assign point_last = (sample_y == box_grid_h_last) && (sample_x == box_grid_w_last);
  assign box_last_in_batch = (order_position + 9'd1 == box_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_state <= PLAN_IDLE;
      order_position <= '0;
      probe_start <= 1'b0;
      pass_valid <= 1'b0;
    end else begin
      probe_start <= 1'b0;
      if (pass_take) begin
        pass_valid <= 1'b0;
      end
      case (plan_state)
        PLAN_IDLE: begin
          if (start) begin
            plan_state <= PLAN_WAIT_SORT;
          end
        end
        PLAN_WAIT_SORT: begin
          if (sorted) begin
            order_position <= '0;
            plan_state <= PLAN_FETCH;
          end
        end
        PLAN_FETCH: begin
          plan_state <= (order_position == box_count) ? PLAN_DONE : PLAN_WAIT_BOX;
        end
        PLAN_WAIT_BOX: begin
          if (rd_valid) begin
            plan_state <= PLAN_WAIT_GEOMETRY;
          end
        end
        PLAN_WAIT_GEOMETRY: begin
          if (geometry_valid) begin
            plan_state <= PLAN_FULL;
          end
        end
        PLAN_FULL: begin
          probe_start <= 1'b1;
          probe_axis <= AXIS_COLS;
          probe_cell_first <= '0;
          probe_cell_last <= pooled_last;
          probe_sample_first <= '0;
          probe_sample_last <= box_grid_w_last;
          plan_state <= PLAN_FULL_WAIT;
        end
        PLAN_FULL_WAIT: begin
          if (probe_done) begin
            full_fits <= probe_fits;
            full_col_origin <= probe_origin;
            full_quads <= 5'(probe_extent);
            row <= '0;
            row_first <= '0;
            plan_state <= PLAN_ROW;
          end
        end
        PLAN_ROW: begin
          if (row == pooled_size) begin
            order_position <= order_position + 9'd1;
            plan_state <= PLAN_FETCH;
          end else if (full_fits) begin
            extent_cell <= row;
            row_end <= row;
            run_bins <= '0;
            probe_start <= 1'b1;
            probe_axis <= AXIS_ROWS;
            probe_cell_first <= row;
            probe_cell_last <= row;
            probe_sample_first <= '0;
            probe_sample_last <= box_grid_h_last;
            plan_state <= PLAN_ROW_WAIT;
          end else begin
            plan_state <= PLAN_ROW_SPAN;
          end
        end
        PLAN_ROW_WAIT: begin
          if (probe_done) begin
            if (probe_fits) begin
              best_row_origin <= probe_origin;
              best_rows <= probe_extent;
              row_end <= extent_cell + 4'd1;
              run_bins <= run_bins + 8'(pooled_size);
            end
            if (probe_fits && extent_cell != pooled_last) begin
              extent_cell <= extent_cell + 4'd1;
              probe_start <= 1'b1;
              probe_cell_last <= extent_cell + 4'd1;
            end else if (probe_fits || row_end != row) begin
              block_first <= row_first;
              block_count <= probe_fits ? run_bins + 8'(pooled_size) : run_bins;
              block_last_in_box <= probe_fits ? 1'b1 : (row_end == pooled_size);
              block_from_cols <= 1'b0;
              block_subwindow <= 1'b0;
              best_col_origin <= full_col_origin;
              best_quads <= full_quads;
              group <= '0;
              plan_state <= PLAN_EMIT;
            end else begin
              plan_state <= PLAN_ROW_SPAN;
            end
          end
        end
        PLAN_ROW_SPAN: begin
          probe_start <= 1'b1;
          probe_axis <= AXIS_ROWS;
          probe_cell_first <= row;
          probe_cell_last <= row;
          probe_sample_first <= '0;
          probe_sample_last <= box_grid_h_last;
          plan_state <= PLAN_ROW_SPAN_WAIT;
        end
        PLAN_ROW_SPAN_WAIT: begin
          if (probe_done) begin
            row_fits <= probe_fits;
            best_row_origin <= probe_origin;
            best_rows <= probe_extent;
            col <= '0;
            plan_state <= PLAN_COL;
          end
        end
        PLAN_COL: begin
          if (col == pooled_size) begin
            row <= row + 4'd1;
            row_first <= row_first + 8'(pooled_size);
            plan_state <= PLAN_ROW;
          end else begin
            extent_cell <= col;
            col_end <= col;
            probe_start <= 1'b1;
            probe_axis <= AXIS_COLS;
            probe_cell_first <= col;
            probe_cell_last <= col;
            probe_sample_first <= '0;
            probe_sample_last <= box_grid_w_last;
            plan_state <= PLAN_COL_WAIT;
          end
        end
        PLAN_COL_WAIT: begin
          if (probe_done) begin
            if (probe_fits && row_fits) begin
              best_col_origin <= probe_origin;
              best_quads <= 5'(probe_extent);
              col_end <= extent_cell + 4'd1;
            end
            if (probe_fits && row_fits && extent_cell != pooled_last) begin
              extent_cell <= extent_cell + 4'd1;
              probe_start <= 1'b1;
              probe_cell_last <= extent_cell + 4'd1;
            end else if ((probe_fits && row_fits) || col_end != col) begin
              block_first <= row_first + 8'(col);
              block_count <= (probe_fits && row_fits) ? 8'(extent_cell) + 8'd1 - 8'(col) : 8'(col_end) - 8'(col);
              block_last_in_box <= (row == pooled_last) && ((probe_fits && row_fits) || col_end == pooled_size);
              block_from_cols <= 1'b1;
              block_subwindow <= 1'b0;
              group <= '0;
              if (probe_fits && row_fits) begin
                col_end <= extent_cell + 4'd1;
              end
              plan_state <= PLAN_EMIT;
            end else begin
              // a single bin larger than a window: one sub-window per sample point
              block_first <= row_first + 8'(col);
              block_count <= 8'd1;
              block_last_in_box <= (row == pooled_last) && (col == pooled_last);
              block_subwindow <= 1'b1;
              group <= '0;
              sample_y <= '0;
              sample_x <= '0;
              plan_state <= PLAN_POINT_ROW;
            end
          end
        end
        PLAN_POINT_ROW: begin
          probe_start <= 1'b1;
          probe_axis <= AXIS_ROWS;
          probe_cell_first <= row;
          probe_cell_last <= row;
          probe_sample_first <= sample_y;
          probe_sample_last <= sample_y;
          plan_state <= PLAN_POINT_ROW_WAIT;
        end
        PLAN_POINT_ROW_WAIT: begin
          if (probe_done) begin
            best_row_origin <= probe_origin;
            best_rows <= probe_extent;
            plan_state <= PLAN_POINT_COL;
          end
        end
        PLAN_POINT_COL: begin
          probe_start <= 1'b1;
          probe_axis <= AXIS_COLS;
          probe_cell_first <= col;
          probe_cell_last <= col;
          probe_sample_first <= sample_x;
          probe_sample_last <= sample_x;
          plan_state <= PLAN_POINT_COL_WAIT;
        end
        PLAN_POINT_COL_WAIT: begin
          if (probe_done) begin
            best_col_origin <= probe_origin;
            best_quads <= 5'(probe_extent);
            plan_state <= PLAN_EMIT;
          end
        end
        PLAN_EMIT: begin
          if (!pass_valid) begin
            pass_valid <= 1'b1;
            pass_box_index <= box_index;
            pass_box <= box_data;
            pass_level <= box_level;
            pass_first <= block_first;
            pass_count <= block_count;
            pass_items <= block_subwindow ? 7'd1 : 7'((block_count + 8'd1) >> 1);
            pass_group <= group;
            pass_row <= best_row_origin;
            pass_col <= best_col_origin;
            pass_rows <= best_rows;
            pass_quads <= best_quads;
            pass_subwindow <= block_subwindow;
            pass_sample_y <= sample_y;
            pass_sample_x <= sample_x;
            pass_point_first <= !block_subwindow || point_first;
            pass_point_last <= !block_subwindow || point_last;
            pass_beats <= !block_subwindow || point_last;
            pass_batch_last <= box_last_in_batch && block_last_in_box && (group == cfg_groups_minus_1) && (!block_subwindow || point_last);
            if (block_subwindow) begin
              if (sample_x != box_grid_w_last) begin
                sample_x <= sample_x + 2'd1;
                plan_state <= PLAN_POINT_COL;
              end else begin
                sample_x <= '0;
                if (sample_y != box_grid_h_last) begin
                  sample_y <= sample_y + 2'd1;
                  plan_state <= PLAN_POINT_ROW;
                end else begin
                  sample_y <= '0;
                  if (group != cfg_groups_minus_1) begin
                    group <= group + 6'd1;
                    plan_state <= PLAN_POINT_ROW;
                  end else begin
                    col <= col + 4'd1;
                    plan_state <= PLAN_COL;
                  end
                end
              end
            end else if (group != cfg_groups_minus_1) begin
              group <= group + 6'd1;
            end else if (block_from_cols) begin
              col <= col_end;
              plan_state <= PLAN_COL;
            end else begin
              row <= row_end;
              row_first <= row_first + block_count;
              plan_state <= PLAN_ROW;
            end
          end
        end
        default: begin
          if (start) begin
            plan_state <= PLAN_WAIT_SORT;
          end
        end
      endcase
    end
  end

  // fill issue: a pass takes the next window buffer once its earlier pass has read everything
  logic       fill_pointer;
  logic [1:0] window_busy;
  logic [1:0] window_filled;
  logic [1:0] window_dispatched;
  logic [6:0] window_reads_left [2];
  logic       window_free;

  assign window_free = !window_busy[fill_pointer];
  assign fill_req_valid = pass_valid & window_free & job_ready;
  assign job_valid = pass_valid & window_free & fill_req_ready;
  assign pass_take = pass_valid & window_free & job_ready & fill_req_ready;
  assign fill_req_level = pass_level;
  assign fill_req_row = pass_row;
  assign fill_req_col = pass_col;
  assign fill_req_rows = pass_rows;
  assign fill_req_quads = pass_quads;
  assign fill_req_group = pass_group;
  assign job_window = fill_pointer;
  assign job_quads = pass_quads;

  // pass held by each window buffer
  logic [7:0]  slot_box_index [2];
  logic [63:0] slot_box [2];
  logic [1:0]  slot_level [2];
  logic [7:0]  slot_first [2];
  logic [7:0]  slot_count [2];
  logic [6:0]  slot_items [2];
  logic [5:0]  slot_group [2];
  logic [9:0]  slot_row [2];
  logic [9:0]  slot_col [2];
  logic        slot_subwindow [2];
  logic [1:0]  slot_sample_y [2];
  logic [1:0]  slot_sample_x [2];
  logic        slot_point_first [2];
  logic        slot_point_last [2];
  logic        slot_beats [2];
  logic        slot_batch_last [2];

  always_ff @(posedge clk) begin
    if (pass_take) begin
      slot_box_index[fill_pointer] <= pass_box_index;
      slot_box[fill_pointer] <= pass_box;
      slot_level[fill_pointer] <= pass_level;
      slot_first[fill_pointer] <= pass_first;
      slot_count[fill_pointer] <= pass_count;
      slot_items[fill_pointer] <= pass_items;
      slot_group[fill_pointer] <= pass_group;
      slot_row[fill_pointer] <= pass_row;
      slot_col[fill_pointer] <= pass_col;
      slot_subwindow[fill_pointer] <= pass_subwindow;
      slot_sample_y[fill_pointer] <= pass_sample_y;
      slot_sample_x[fill_pointer] <= pass_sample_x;
      slot_point_first[fill_pointer] <= pass_point_first;
      slot_point_last[fill_pointer] <= pass_point_last;
      slot_beats[fill_pointer] <= pass_beats;
      slot_batch_last[fill_pointer] <= pass_batch_last;
    end
  end

  // lane reports, registered once at arrival
  logic [LANES-1:0] read_done_q;
  logic [LANES-1:0] read_done_window_q;
  logic [LANES-1:0] item_done_q;
  logic [LANES-1:0] item_done_out_q;
  logic [3:0]       reads_returned [2];
  logic [3:0]       items_returned [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done_q <= '0;
      item_done_q <= '0;
    end else begin
      read_done_q <= read_done;
      item_done_q <= item_done;
    end
  end

  always_ff @(posedge clk) begin
    read_done_window_q <= read_done_window;
    item_done_out_q <= item_done_out;
  end

  assign reads_returned[0] = count_ones(read_done_q & ~read_done_window_q);
  assign reads_returned[1] = count_ones(read_done_q & read_done_window_q);
  assign items_returned[0] = count_ones(item_done_q & ~item_done_out_q);
  assign items_returned[1] = count_ones(item_done_q & item_done_out_q);

  // item dispatch, in pass order, to free lanes with rotating priority
  logic             dispatch_pointer;
  logic             dispatching;
  logic [6:0]       item_index;
  logic [LANES-1:0] lane_mask;
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] pick;
  logic             dispatch_start;
  logic             item_issue;
  logic [1:0]       out_busy;
  logic [1:0]       out_streaming;
  logic [6:0]       out_items_left [2];
  logic [7:0]       out_box [2];
  logic [5:0]       out_group [2];
  logic [7:0]       out_first [2];
  logic [7:0]       out_count [2];
  logic             out_beats [2];
  logic             out_batch_last [2];
  logic             current_subwindow;

  assign current_subwindow = slot_subwindow[dispatch_pointer];
  assign dispatch_start = !dispatching && window_busy[dispatch_pointer] && window_filled[dispatch_pointer]
                          && !window_dispatched[dispatch_pointer] && !out_busy[dispatch_pointer];
  assign eligible = item_ready & ~item_valid & (current_subwindow ? LANES'(1) : '1);
  assign pick = pick_rotating(eligible, lane_mask);
  assign item_issue = dispatching && (pick != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatching <= 1'b0;
      dispatch_pointer <= 1'b0;
      item_index <= '0;
      item_valid <= '0;
      lane_mask <= '1;
    end else begin
      item_valid <= item_issue ? pick : '0;
      if (dispatch_start) begin
        dispatching <= 1'b1;
        item_index <= '0;
      end
      if (item_issue) begin
        lane_mask <= ~((pick << 1) - 1'b1) & ~pick;
        item_index <= item_index + 7'd1;
        if (item_index + 7'd1 == slot_items[dispatch_pointer]) begin
          dispatching <= 1'b0;
          dispatch_pointer <= ~dispatch_pointer;
        end
      end
      if (start) begin
        dispatch_pointer <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (item_issue) begin
      item_box <= slot_box[dispatch_pointer];
      item_level <= slot_level[dispatch_pointer];
      item_pooled <= cfg_pooled;
      item_map_height <= cfg_map_height[11*slot_level[dispatch_pointer] +: 11];
      item_map_width <= cfg_map_width[11*slot_level[dispatch_pointer] +: 11];
      item_bin <= slot_first[dispatch_pointer] + {item_index, 1'b0};
      item_pair <= !current_subwindow && ({item_index, 1'b0} + 8'd1 < slot_count[dispatch_pointer]);
      item_window <= dispatch_pointer;
      item_row <= slot_row[dispatch_pointer];
      item_col <= slot_col[dispatch_pointer];
      item_word <= item_index;
      item_out <= dispatch_pointer;
      item_subwindow <= current_subwindow;
      item_sample_y <= slot_sample_y[dispatch_pointer];
      item_sample_x <= slot_sample_x[dispatch_pointer];
      item_first <= slot_point_first[dispatch_pointer];
      item_last <= slot_point_last[dispatch_pointer];
    end
  end

  // window buffer bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pointer <= 1'b0;
      window_busy <= '0;
      window_filled <= '0;
      window_dispatched <= '0;
      window_reads_left[0] <= '0;
      window_reads_left[1] <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (pass_take && fill_pointer == buffer[0]) begin
          window_busy[buffer] <= 1'b1;
          window_filled[buffer] <= 1'b0;
          window_dispatched[buffer] <= 1'b0;
          window_reads_left[buffer] <= pass_items;
        end else begin
          if (fill_done && fill_done_window == buffer[0]) begin
            window_filled[buffer] <= 1'b1;
          end
          if (item_issue && dispatch_pointer == buffer[0] && item_index + 7'd1 == slot_items[buffer]) begin
            window_dispatched[buffer] <= 1'b1;
          end
          window_reads_left[buffer] <= window_reads_left[buffer] - 7'(reads_returned[buffer]);
          if (window_busy[buffer] && window_reads_left[buffer] == 7'(reads_returned[buffer]) && reads_returned[buffer] != '0) begin
            window_busy[buffer] <= 1'b0;
          end
        end
      end
      if (pass_take) begin
        fill_pointer <= ~fill_pointer;
      end
      if (start) begin
        fill_pointer <= 1'b0;
      end
    end
  end

  // output buffer bookkeeping and streaming in pass order
  logic stream_pointer;
  logic out_complete;

  assign out_complete = out_busy[stream_pointer] && !out_streaming[stream_pointer] && (out_items_left[stream_pointer] == '0);
  assign stream_valid = out_complete && out_beats[stream_pointer];
  assign stream_out = stream_pointer;
  assign stream_box = out_box[stream_pointer];
  assign stream_group = out_group[stream_pointer];
  assign stream_first = out_first[stream_pointer];
  assign stream_count = out_count[stream_pointer];
  assign stream_last = out_batch_last[stream_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_busy <= '0;
      out_streaming <= '0;
      out_items_left[0] <= '0;
      out_items_left[1] <= '0;
      stream_pointer <= 1'b0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (dispatch_start && dispatch_pointer == buffer[0]) begin
          out_busy[buffer] <= 1'b1;
          out_items_left[buffer] <= slot_items[buffer];
        end else begin
          out_items_left[buffer] <= out_items_left[buffer] - 7'(items_returned[buffer]);
        end
      end
      if (out_complete && !out_beats[stream_pointer]) begin
        out_busy[stream_pointer] <= 1'b0;
        stream_pointer <= ~stream_pointer;
      end
      if (stream_valid && stream_ready) begin
        out_streaming[stream_pointer] <= 1'b1;
      end
      if (stream_done) begin
        out_busy[stream_done_out] <= 1'b0;
        out_streaming[stream_done_out] <= 1'b0;
        stream_pointer <= ~stream_pointer;
      end
      if (start) begin
        stream_pointer <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (dispatch_start && dispatch_pointer == buffer[0]) begin
        out_box[buffer] <= slot_box_index[buffer];
        out_group[buffer] <= slot_group[buffer];
        out_first[buffer] <= slot_first[buffer];
        out_count[buffer] <= slot_count[buffer];
        out_beats[buffer] <= slot_beats[buffer];
        out_batch_last[buffer] <= slot_batch_last[buffer];
      end
    end
  end

  // rst_n is random at the first edges, until the reset pin has passed its
  // synchronizer, so the checks start once rst_n has been seen low
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        assert (7'(reads_returned[buffer]) <= window_reads_left[buffer]);
        assert (7'(items_returned[buffer]) <= out_items_left[buffer]);
        assert (!(fill_done && fill_done_window == buffer[0] && !window_busy[buffer]));
      end
      assert (!(dispatch_start && out_busy[dispatch_pointer]));
      assert ((item_valid & ~item_ready) == '0);
      assert (!(stream_done && stream_done_out != stream_pointer));
    end
  end

endmodule
