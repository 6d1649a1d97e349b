module lane_point_gen (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        accept,
  input  logic [63:0] item_box,
  input  logic [1:0]  item_level,
  input  logic        item_pooled,
  input  logic        slot_valid,
  input  logic [63:0] slot_box,
  input  logic [1:0]  slot_level,
  input  logic        slot_pooled,
  input  logic [10:0] slot_map_height,
  input  logic [10:0] slot_map_width,
  input  logic [7:0]  slot_bin,
  input  logic        slot_pair,
  input  logic        slot_window,
  input  logic [9:0]  slot_row,
  input  logic [9:0]  slot_col,
  input  logic        slot_subwindow,
  input  logic [1:0]  slot_sample_y,
  input  logic [1:0]  slot_sample_x,
  input  logic        slot_first,
  input  logic        slot_last,
  output logic        take,

  input  logic        entry_free,
  input  logic [1:0]  entry_index,

  input  logic        credit,
  output logic        issue,
  output logic        req_valid,
  output logic [3:0]  req_bank,
  output logic [7:0]  req_addr,

  output logic        weight_valid,
  output logic [18:0] weight_data,

  input  logic        drained,
  output logic        inject_valid,
  output logic        inject_zero,
  output logic [7:0]  inject_info,

  input  logic        record_full,
  output logic        record_valid,
  output logic        record_window,
  output logic        record_silent,
  output logic [1:0]  record_entry,

  output logic        point_done,
  output logic        busy
);

  // geometry of the prefetched item, launched from the item port when this
  // clock runs at the accept edge and from the slot otherwise; the slot
  // holds still until take, so the stages below load every cycle and a
  // valid marks when they are ready
  logic        launched;
  logic        launch;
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

  roi_geometry #(.LEVEL_FROM_AREA(1'b0), .HELD_INPUT(1'b1)) u_geometry (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (launch),
    .in_box     (accept ? item_box : slot_box),
    .in_pooled  (accept ? item_pooled : slot_pooled),
    .in_level   (accept ? item_level : slot_level),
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

  // bin row and column of the first bin, floor(bin / 7) as (bin * 147) >> 10
  logic [7:0]  bin_scaled;
  logic [14:0] bin_quotient;
  logic [3:0]  first_ph;
  logic [3:0]  first_pw;

  assign bin_scaled = slot_pooled ? {1'b0, slot_bin[7:1]} : slot_bin;
  assign bin_quotient = 15'(bin_scaled * 8'd147);

  always_ff @(posedge clk) begin
    first_ph <= bin_quotient[13:10];
    first_pw <= 4'(slot_bin - (slot_pooled ? 8'(bin_quotient[13:10] * 4'd14) : 8'(bin_quotient[13:10] * 3'd7)));
  end

  // item setup: start of the first point and of bin column 0
  logic [21:0] sample_y_offset;
  logic [21:0] sample_x_offset;
  logic        prepared;
  logic [21:0] row_y;
  logic [21:0] row_x;
  logic [21:0] bin_y_offset;
  logic [21:0] bin_x_offset;
  logic [21:0] start_y;
  logic [21:0] start_x;

  assign sample_y_offset = slot_subwindow ? multiple(geometry_sub_h, slot_sample_y) : 22'd0;
  assign sample_x_offset = slot_subwindow ? multiple(geometry_sub_w, slot_sample_x) : 22'd0;

  always_ff @(posedge clk) begin
    row_y <= {3'd0, geometry_fy1} + {6'd0, geometry_sub_h[16:1]} + sample_y_offset;
    row_x <= {3'd0, geometry_fx1} + {6'd0, geometry_sub_w[16:1]} + sample_x_offset;
    bin_y_offset <= 22'(first_ph * geometry_bin_h);
    bin_x_offset <= 22'(first_pw * geometry_bin_w);
  end

  assign start_y = row_y + bin_y_offset;
  assign start_x = row_x + bin_x_offset;
  assign launch = accept || (slot_valid && !launched);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launched <= 1'b0;
      prepared <= 1'b0;
    end else begin
      if (take) begin
        launched <= 1'b0;
        prepared <= 1'b0;
      end else begin
        if (launch) begin
          launched <= 1'b1;
        end
        if (geometry_valid) begin
          prepared <= 1'b1;
        end
      end
    end
  end

  // current item
  logic        item_valid;
  logic [16:0] bin_h;
  logic [16:0] bin_w;
  logic [16:0] sub_h;
  logic [16:0] sub_w;
  logic [1:0]  last_sy;
  logic [1:0]  last_sx;
  logic [10:0] map_h;
  logic [10:0] map_w;
  logic [10:0] edge_row;
  logic [10:0] edge_col;
  logic [9:0]  origin_row;
  logic [9:0]  origin_col;
  logic        window;
  logic        pair;
  logic        subwindow;
  logic        item_last;
  logic        wrap;
  logic [1:0]  entry;
  logic [21:0] row_start_x;

  // point position
  logic [21:0] y;
  logic [21:0] x;
  logic [21:0] bin_y;
  logic [21:0] bin_x;
  logic [1:0]  sy;
  logic [1:0]  sx;
  logic        second;
  logic        fresh;

  // point decode
  logic [19:0] map_h_fixed;
  logic [19:0] map_w_fixed;
  logic        on_map;
  logic [22:0] next_y;
  logic [22:0] next_x;
  logic        last_row;
  logic        last_col;
  logic        bin_end;
  logic        item_end;
  logic        final_bin;
  logic        close_read;
  logic        wordless;
  logic        wordless_zero;
  logic        clamp_y;
  logic        clamp_x;
  logic [4:0]  row0;
  logic [5:0]  col0;

  assign map_h_fixed = {map_h, 9'd0};
  assign map_w_fixed = {map_w, 9'd0};
  assign on_map = (y <= {2'b0, map_h_fixed}) && (x <= {2'b0, map_w_fixed});
  assign next_y = {1'b0, y} + {6'd0, sub_h};
  assign next_x = {1'b0, x} + {6'd0, sub_w};

  // the points on the map form a leading block of the grid, so the last of
  // them is the one whose next row and next column are off the map or absent
  assign last_row = (sy == last_sy) || (next_y > {3'b0, map_h_fixed});
  assign last_col = (sx == last_sx) || (next_x > {3'b0, map_w_fixed});
  assign bin_end = subwindow || ((sy == last_sy) && (sx == last_sx));
  assign final_bin = subwindow || !pair || second;
  assign item_end = bin_end && final_bin;
  assign close_read = on_map && (subwindow ? item_last : (last_row && last_col));
  assign wordless = !on_map && (subwindow ? item_last : (bin_end && fresh));
  assign wordless_zero = !subwindow || fresh;

  assign clamp_y = ({1'b0, y[21:9]} >= {3'd0, edge_row});
  assign clamp_x = ({1'b0, x[21:9]} >= {3'd0, edge_col});
  assign row0 = clamp_y ? 5'(edge_row - 11'(origin_row)) : 5'(y[13:9] - origin_row[4:0]);
  assign col0 = clamp_x ? 6'(edge_col - 11'(origin_col)) : 6'(x[14:9] - origin_col[5:0]);

  // corner stage
  logic       corner_valid;
  logic       corner_on;
  logic [4:0] corner_row0;
  logic [4:0] corner_row1;
  logic [5:0] corner_col0;
  logic [5:0] corner_col1;
  logic [8:0] corner_ly;
  logic [8:0] corner_lx;
  logic       corner_first;
  logic       corner_close;
  logic       corner_wordless;
  logic       corner_zero;
  logic       corner_item_end;
  logic       corner_window;
  logic       corner_silent;
  logic [7:0] corner_info;
  logic [1:0] corner_index;
  logic [1:0] credits;
  logic       can_issue;
  logic       corner_done;
  logic       corner_free;
  logic       advance;

  assign can_issue = (credits != 2'd0) || credit;
  assign issue = corner_valid && corner_on && can_issue && !(corner_index == 2'd3 && corner_item_end && record_full);
  assign corner_done = corner_on ? (issue && corner_index == 2'd3)
                                 : (corner_valid && !(corner_wordless && !drained) && !(corner_item_end && record_full));
  assign corner_free = !corner_valid || corner_done;
  assign advance = item_valid && corner_free;
  assign take = slot_valid && prepared && entry_free && (!item_valid || (advance && item_end));

  // item and point registers
  always_ff @(posedge clk) begin
    if (take) begin
      bin_h <= geometry_bin_h;
      bin_w <= geometry_bin_w;
      sub_h <= geometry_sub_h;
      sub_w <= geometry_sub_w;
      last_sy <= 2'(geometry_grid_h - 3'd1);
      last_sx <= 2'(geometry_grid_w - 3'd1);
      map_h <= slot_map_height;
      map_w <= slot_map_width;
      edge_row <= slot_map_height - 11'd1;
      edge_col <= slot_map_width - 11'd1;
      origin_row <= slot_row;
      origin_col <= slot_col;
      window <= slot_window;
      pair <= slot_pair;
      subwindow <= slot_subwindow;
      item_last <= slot_last;
      wrap <= (first_pw == (slot_pooled ? 4'd13 : 4'd6));
      entry <= entry_index;
      row_start_x <= row_x;
      y <= start_y;
      x <= start_x;
      bin_y <= start_y;
      bin_x <= start_x;
      sy <= 2'd0;
      sx <= 2'd0;
      second <= 1'b0;
      // an oversize bin keeps its state across its sub-window items
      if (!slot_subwindow || slot_first) begin
        fresh <= 1'b1;
      end else if (item_valid) begin
        fresh <= fresh && !on_map;
      end
    end else if (advance) begin
      if (bin_end && !item_end) begin
        // second bin of a pair, in the next row when the first ends one
        second <= 1'b1;
        sy <= 2'd0;
        sx <= 2'd0;
        fresh <= 1'b1;
        if (wrap) begin
          y <= bin_y + {5'd0, bin_h};
          bin_y <= bin_y + {5'd0, bin_h};
          x <= row_start_x;
          bin_x <= row_start_x;
        end else begin
          y <= bin_y;
          x <= bin_x + {5'd0, bin_w};
          bin_x <= bin_x + {5'd0, bin_w};
        end
      end else if (bin_end) begin
        fresh <= fresh && !on_map;
      end else begin
        fresh <= fresh && !on_map;
        if (sx == last_sx) begin
          sx <= 2'd0;
          sy <= sy + 1'b1;
          y <= next_y[21:0];
          x <= bin_x;
        end else begin
          sx <= sx + 1'b1;
          x <= next_x[21:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else if (take) begin
      item_valid <= 1'b1;
    end else if (advance && item_end) begin
      item_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_valid <= 1'b0;
      corner_index <= 2'd0;
      credits <= 2'd2;
    end else begin
      if (advance) begin
        corner_valid <= 1'b1;
      end else if (corner_done) begin
        corner_valid <= 1'b0;
      end
      if (issue) begin
        corner_index <= corner_index + 1'b1;
      end
      credits <= credits - {1'b0, issue} + {1'b0, credit};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      corner_on <= on_map;
      corner_row0 <= row0;
      corner_row1 <= clamp_y ? row0 : row0 + 1'b1;
      corner_col0 <= col0;
      corner_col1 <= clamp_x ? col0 : col0 + 1'b1;
      corner_ly <= clamp_y ? 9'd0 : y[8:0];
      corner_lx <= clamp_x ? 9'd0 : x[8:0];
      corner_first <= fresh && on_map;
      corner_close <= close_read;
      corner_wordless <= wordless;
      corner_zero <= wordless_zero;
      corner_item_end <= item_end;
      corner_window <= window;
      corner_silent <= subwindow && !item_last;
      // the close of the item's last bin completes its word, whether or not
      // later points of that bin are off the map
      corner_info <= {entry, second, final_bin, last_sy, last_sx};
    end
  end

  // request register, edge 0 of the read path
  logic [4:0] corner_row;
  logic [5:0] corner_col;
  logic [1:0] bank_quarter;

  assign corner_row = corner_index[1] ? corner_row1 : corner_row0;
  assign corner_col = corner_index[0] ? corner_col1 : corner_col0;
  assign bank_quarter = corner_row[1:0] + corner_col[3:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      req_bank <= {bank_quarter, corner_col[1:0]};
      req_addr <= {corner_window, corner_row[4:2], corner_col[5:2]};
    end
  end

  // corner weight, (a * b + 512) >> 10 over three cycles: factors, four
  // 5 x 5 partial products, rounded sum; the weight still reaches the FIFO
  // two cycles before its corner word can return
  logic [9:0]  weight_a;
  logic [9:0]  weight_b;
  logic        weight_a_valid;
  logic [9:0]  weight_flags_a;
  logic [9:0]  partial [4];
  logic        weight_b_valid;
  logic [9:0]  weight_flags_b;
  logic [19:0] weight_sum;
  logic [8:0]  weight_c;
  logic        weight_c_valid;
  logic [9:0]  weight_flags_c;

  always_ff @(posedge clk) begin
    weight_a <= corner_index[1] ? {1'b0, corner_ly} : 10'd512 - {1'b0, corner_ly};
    weight_b <= corner_index[0] ? {1'b0, corner_lx} : 10'd512 - {1'b0, corner_lx};
    weight_flags_a <= {corner_first && corner_index == 2'd0, corner_close && corner_index == 2'd3, corner_info};
    partial[0] <= weight_a[4:0] * weight_b[4:0];
    partial[1] <= weight_a[4:0] * weight_b[9:5];
    partial[2] <= weight_a[9:5] * weight_b[4:0];
    partial[3] <= weight_a[9:5] * weight_b[9:5];
    weight_flags_b <= weight_flags_a;
    weight_c <= weight_sum[18:10];
    weight_flags_c <= weight_flags_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_a_valid <= 1'b0;
      weight_b_valid <= 1'b0;
      weight_c_valid <= 1'b0;
    end else begin
      weight_a_valid <= issue;
      weight_b_valid <= weight_a_valid;
      weight_c_valid <= weight_b_valid;
    end
  end

  assign weight_sum = {10'd0, partial[0]} + {5'd0, partial[1], 5'd0} + {5'd0, partial[2], 5'd0}
                    + {partial[3], 10'd0} + 20'd512;
  assign weight_valid = weight_c_valid;
  assign weight_data = {weight_c, weight_flags_c};

  // bins with no read close on their own once the pipeline has drained
  assign inject_valid = corner_valid && !corner_on && corner_wordless && corner_done;
  assign inject_zero = corner_zero;
  assign inject_info = corner_info;

  assign record_valid = corner_done && corner_item_end;
  assign record_window = corner_window;
  assign record_silent = corner_silent;
  assign record_entry = corner_info[7:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_done <= 1'b0;
    end else begin
      point_done <= corner_done;
    end
  end

  assign busy = slot_valid || launched || prepared || item_valid || corner_valid || weight_a_valid || weight_b_valid
              || weight_c_valid;

  // rst_n is random at the first edges, until the reset pin has passed its
  // synchronizer, so the checks start once rst_n has been seen low
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (credits != 2'd3);
      assert (!(credits == 2'd2 && credit));
    end
  end

  function automatic logic [21:0] multiple(input logic [16:0] step, input logic [1:0] count);
    multiple = (count[0] ? {5'd0, step} : 22'd0) + (count[1] ? {4'd0, step, 1'b0} : 22'd0);
  endfunction

endmodule
