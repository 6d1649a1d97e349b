module roi_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #1 clk = ~clk;

  // item port
  logic        item_valid;
  logic        item_ready;
  logic [63:0] item_box;
  logic [1:0]  item_level;
  logic        item_pooled;
  logic [10:0] item_map_height;
  logic [10:0] item_map_width;
  logic [7:0]  item_bin;
  logic        item_pair;
  logic        item_window;
  logic [9:0]  item_row;
  logic [9:0]  item_col;
  logic [6:0]  item_word;
  logic        item_out;
  logic        item_subwindow;
  logic [1:0]  item_sample_y;
  logic [1:0]  item_sample_x;
  logic        item_first;
  logic        item_last;

  logic        req_valid;
  logic [3:0]  req_bank;
  logic [7:0]  req_addr;
  logic        credit;
  logic        word_valid;
  logic [31:0] word_data;
  logic        read_done;
  logic        read_done_window;
  logic        item_done;
  logic        item_done_out;
  logic        point_done;
  logic        wr_valid;
  logic        wr_ready;
  logic        wr_out;
  logic [6:0]  wr_word;
  logic [63:0] wr_data;
  logic        busy;

  roi_lane u_lane (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .item_valid       (item_valid),
    .item_ready       (item_ready),
    .item_box         (item_box),
    .item_level       (item_level),
    .item_pooled      (item_pooled),
    .item_map_height  (item_map_height),
    .item_map_width   (item_map_width),
    .item_bin         (item_bin),
    .item_pair        (item_pair),
    .item_window      (item_window),
    .item_row         (item_row),
    .item_col         (item_col),
    .item_word        (item_word),
    .item_out         (item_out),
    .item_subwindow   (item_subwindow),
    .item_sample_y    (item_sample_y),
    .item_sample_x    (item_sample_x),
    .item_first       (item_first),
    .item_last        (item_last),
    .req_valid        (req_valid),
    .req_bank         (req_bank),
    .req_addr         (req_addr),
    .credit           (credit),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .read_done        (read_done),
    .read_done_window (read_done_window),
    .item_done        (item_done),
    .item_done_out    (item_done_out),
    .point_done       (point_done),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_out           (wr_out),
    .wr_word          (wr_word),
    .wr_data          (wr_data),
    .busy             (busy)
  );

  // read path: crossbar with one lane, banks and fill
  logic [15:0]  claim;
  logic [15:0]  bank_read_valid;
  logic [127:0] bank_read_addr;
  logic [511:0] bank_read_data;
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         job_valid;
  logic         job_ready;
  logic         job_window;
  logic [4:0]   job_quads;
  logic         fill_done;
  logic         fill_done_window;
  logic [15:0]  write_enable;
  logic [7:0]   write_addr;
  logic [127:0] write_data;

  read_crossbar #(.LANES(1)) u_crossbar (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_req_valid  (req_valid),
    .lane_req_bank   (req_bank),
    .lane_req_addr   (req_addr),
    .lane_credit     (credit),
    .lane_word_valid (word_valid),
    .lane_word_data  (word_data),
    .claim           (claim),
    .bank_read_valid (bank_read_valid),
    .bank_read_addr  (bank_read_addr),
    .bank_read_data  (bank_read_data)
  );

  fill_unit u_fill (
    .clk              (clk),
    .rst_n            (rst_n),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_window       (job_window),
    .job_quads        (job_quads),
    .fill_done        (fill_done),
    .fill_done_window (fill_done_window),
    .claim            (claim),
    .write_enable     (write_enable),
    .write_addr       (write_addr),
    .write_data       (write_data)
  );

  bank_array u_banks (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_valid   (bank_read_valid),
    .read_addr    (bank_read_addr),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_data    (bank_read_data)
  );

  // feature values of the test pattern
  function automatic logic signed [7:0] feature(input int level, input int row, input int col, input int channel);
    logic [31:0] h;
    h = 32'(level) * 32'h9E3779B1 + 32'(row) * 32'h85EBCA77 + 32'(col) * 32'hC2B2AE3D + 32'(channel) * 32'h27D4EB2F;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    feature = h[7:0];
  endfunction

  // reference geometry and points
  typedef struct {
    longint fy1, fx1, bin_h, bin_w, sub_h, sub_w;
    int     grid_h, grid_w;
  } geometry_t;

  function automatic geometry_t geometry(input logic [63:0] box, input int pooled, input int level);
    longint w, h, r;
    longint g [5];
    geometry_t result;
    g[1] = 65536;
    g[2] = 32768;
    g[3] = 21846;
    g[4] = 16384;
    w = longint'(box[47:32]) - longint'(box[15:0]);
    h = longint'(box[63:48]) - longint'(box[31:16]);
    if (w < 16) w = 16;
    if (h < 16) h = 16;
    r = pooled ? 4682 : 9363;
    result.fy1 = longint'(box[31:16]) << (3 - level);
    result.fx1 = longint'(box[15:0]) << (3 - level);
    result.bin_h = ((h << (3 - level)) * r) >> 16;
    result.bin_w = ((w << (3 - level)) * r) >> 16;
    if (result.bin_h == 0) result.bin_h = 1;
    if (result.bin_w == 0) result.bin_w = 1;
    result.grid_h = int'((result.bin_h + 511) >> 9);
    result.grid_w = int'((result.bin_w + 511) >> 9);
    if (result.grid_h > 4) result.grid_h = 4;
    if (result.grid_w > 4) result.grid_w = 4;
    result.sub_h = (result.bin_h * g[result.grid_h]) >> 16;
    result.sub_w = (result.bin_w * g[result.grid_w]) >> 16;
    return result;
  endfunction

  function automatic int level_of(input logic [63:0] box);
    longint w, h, area;
    w = longint'(box[47:32]) - longint'(box[15:0]);
    h = longint'(box[63:48]) - longint'(box[31:16]);
    if (w < 16) w = 16;
    if (h < 16) h = 16;
    area = w * h;
    if (area < 112 * 112 * 256) return 0;
    if (area < 224 * 224 * 256) return 1;
    if (area < 448 * 448 * 256) return 2;
    return 3;
  endfunction

  // one sample point: returns 0 when off the map, else its corner rows,
  // columns and rounded weights
  function automatic bit point(input geometry_t g, input int bin, input int pooled, input int sy, input int sx,
                               input int map_h, input int map_w, output int rows [2], output int cols [2],
                               output int weights [4]);
    longint y, x, ly, lx, hy, hx;
    int p, ph, pw;
    p = pooled ? 14 : 7;
    ph = bin / p;
    pw = bin % p;
    y = g.fy1 + ph * g.bin_h + sy * g.sub_h + (g.sub_h >> 1);
    x = g.fx1 + pw * g.bin_w + sx * g.sub_w + (g.sub_w >> 1);
    if (y > map_h * 512 || x > map_w * 512) return 0;
    ly = y & 511;
    lx = x & 511;
    if ((y >> 9) >= map_h - 1) begin
      rows[0] = map_h - 1;
      rows[1] = map_h - 1;
      ly = 0;
    end else begin
      rows[0] = int'(y >> 9);
      rows[1] = rows[0] + 1;
    end
    if ((x >> 9) >= map_w - 1) begin
      cols[0] = map_w - 1;
      cols[1] = map_w - 1;
      lx = 0;
    end else begin
      cols[0] = int'(x >> 9);
      cols[1] = cols[0] + 1;
    end
    hy = 512 - ly;
    hx = 512 - lx;
    weights[0] = int'((hy * hx + 512) >> 10);
    weights[1] = int'((hy * lx + 512) >> 10);
    weights[2] = int'((ly * hx + 512) >> 10);
    weights[3] = int'((ly * lx + 512) >> 10);
    return 1;
  endfunction

  function automatic logic [31:0] close_bin(input longint sums [4], input int count);
    longint rc;
    logic [31:0] result;
    rc = (65536 * 2 + count) / (2 * count);
    for (int c = 0; c < 4; c++) begin
      longint prod, q, rem;
      prod = sums[c] * rc;
      q = prod >>> 24;
      rem = prod & ((longint'(1) << 24) - 1);
      if (rem > (longint'(1) << 23) || (rem == (longint'(1) << 23) && (q & 1) != 0)) q = q + 1;
      if (q > 127) q = 127;
      if (q < -128) q = -128;
      result[8 * c +: 8] = 8'(q);
    end
    return result;
  endfunction

  // accumulate a point into the sums, over map rows and columns
  task automatic add_point(input int level, input int rows [2], input int cols [2], input int weights [4],
                           inout longint sums [4]);
    for (int corner = 0; corner < 4; corner++) begin
      for (int c = 0; c < 4; c++) begin
        sums[c] += longint'(feature(level, rows[corner / 2], cols[corner % 2], c)) * weights[corner];
      end
    end
  endtask

  // window fill from the pattern
  int filling;

  task automatic fill(input int window, input int level, input int row0, input int col0, input int rows,
                      input int quads, input int map_w);
    filling = 1;
    @(negedge clk);
    job_valid = 1'b1;
    job_window = 1'(window);
    job_quads = 5'(quads);
    while (!job_ready) @(negedge clk);
    @(negedge clk);
    job_valid = 1'b0;
    for (int r = 0; r < rows; r++) begin
      for (int q = 0; q < quads; q++) begin
        beat_valid = 1'b1;
        beat_last = (r == rows - 1) && (q == quads - 1);
        for (int i = 0; i < 4; i++) begin
          for (int c = 0; c < 4; c++) begin
            int col;
            col = col0 + 4 * q + i;
            beat_data[32 * i + 8 * c +: 8] = (col < map_w) ? feature(level, row0 + r, col, c) : 8'd0;
          end
        end
        while (!beat_ready) @(negedge clk);
        @(negedge clk);
      end
    end
    beat_valid = 1'b0;
    beat_last = 1'b0;
    while (!fill_done) @(negedge clk);
    filling = 0;
  endtask

  // expected results and counters
  logic [71:0] expect_write [$];
  int          expect_done [$];
  int          expect_read [$];
  int          errors;
  int          points_sent;
  int          points_seen;
  int          writes_seen;
  int          stall_percent;

  always @(posedge clk) begin
    if (rst_n) begin
      if (wr_valid && wr_ready) begin
        writes_seen++;
        if (expect_write.size() == 0) begin
          errors++;
          $error("write with none expected");
        end else begin
          logic [71:0] want;
          want = expect_write.pop_front();
          if ({wr_out, wr_word, wr_data} !== want) begin
            errors++;
            $error("write out %0d word %0d data %h, expected out %0d word %0d data %h", wr_out, wr_word, wr_data,
                   want[71], want[70:64], want[63:0]);
          end
        end
      end
      if (item_done) begin
        if (expect_done.size() == 0 || expect_done.pop_front() != int'(item_done_out)) begin
          errors++;
          $error("item_done out %0d unexpected", item_done_out);
        end
      end
      if (read_done) begin
        if (expect_read.size() == 0 || expect_read.pop_front() != int'(read_done_window)) begin
          errors++;
          $error("read_done window %0d unexpected", read_done_window);
        end
      end
      if (point_done) points_seen++;
    end
  end

  always @(negedge clk) begin
    wr_ready = ($urandom_range(0, 99) >= stall_percent);
  end

  // corners of one point: any two on one bank share the word
  logic [11:0] corner_request [$];

  always @(posedge clk) begin
    if (rst_n && req_valid) begin
      corner_request.push_back({req_bank, req_addr});
      if (corner_request.size() == 4) begin
        for (int i = 0; i < 4; i++) begin
          for (int j = i + 1; j < 4; j++) begin
            if (corner_request[i][11:8] == corner_request[j][11:8] && corner_request[i] != corner_request[j]) begin
              errors++;
              $error("corners of one point on bank %0d at two words", corner_request[i][11:8]);
            end
          end
        end
        corner_request.delete();
      end
    end
  end

  task automatic send_item(input logic [63:0] box, input int level, input int pooled, input int map_h,
                           input int map_w, input int bin, input int pair, input int window, input int row0,
                           input int col0, input int word, input int out, input int subwindow, input int sy,
                           input int sx, input int first, input int last);
    @(negedge clk);
    item_valid = 1'b1;
    item_box = box;
    item_level = 2'(level);
    item_pooled = 1'(pooled);
    item_map_height = 11'(map_h);
    item_map_width = 11'(map_w);
    item_bin = 8'(bin);
    item_pair = 1'(pair);
    item_window = 1'(window);
    item_row = 10'(row0);
    item_col = 10'(col0);
    item_word = 7'(word);
    item_out = 1'(out);
    item_subwindow = 1'(subwindow);
    item_sample_y = 2'(sy);
    item_sample_x = 2'(sx);
    item_first = 1'(first);
    item_last = 1'(last);
    while (!item_ready) @(negedge clk);
    @(negedge clk);
    item_valid = 1'b0;
    item_box = 'x;
    item_bin = 'x;
  endtask

  // expected word of an item of one or two bin_count, and the window it needs
  task automatic plan_item(input logic [63:0] box, input int level, input int pooled, input int map_h,
                           input int map_w, input int bin, input int pair, input int word, input int out,
                           input int window, inout int row_min, inout int row_max, inout int col_min,
                           inout int col_max);
    geometry_t g;
    logic [63:0] data;
    g = geometry(box, pooled, level);
    data = '0;
    for (int b = 0; b < 1 + pair; b++) begin
      longint sums [4];
      for (int c = 0; c < 4; c++) sums[c] = 0;
      for (int sy = 0; sy < g.grid_h; sy++) begin
        for (int sx = 0; sx < g.grid_w; sx++) begin
          int rows [2];
          int cols [2];
          int weights [4];
          points_sent++;
          if (point(g, bin + b, pooled, sy, sx, map_h, map_w, rows, cols, weights)) begin
            add_point(level, rows, cols, weights, sums);
            if (rows[0] < row_min) row_min = rows[0];
            if (rows[1] > row_max) row_max = rows[1];
            if (cols[0] < col_min) col_min = cols[0];
            if (cols[1] > col_max) col_max = cols[1];
          end
        end
      end
      data[32 * b +: 32] = close_bin(sums, g.grid_h * g.grid_w);
    end
    expect_write.push_back({1'(out), 7'(word), data});
    expect_done.push_back(out);
    expect_read.push_back(window);
  endtask

  // every bin of one box in one window, items of two bin_count, back to back
  task automatic run_box(input logic [63:0] box, input int pooled, input int map_h, input int map_w,
                         input int window, input int pair);
    int level, row_min, row_max, col_min, col_max, bin_count, col0, items;
    level = level_of(box);
    bin_count = pooled ? 196 : 49;
    row_min = 1 << 20;
    row_max = -1;
    col_min = 1 << 20;
    col_max = -1;
    items = 0;
    for (int b = 0; b < bin_count; b += 1 + pair) begin
      int two;
      two = pair && (b + 1 < bin_count);
      plan_item(box, level, pooled, map_h, map_w, b, two, items % 128, items % 2, window, row_min, row_max,
                col_min, col_max);
      items++;
    end
    if (row_max < 0) begin
      row_min = 0;
      row_max = 0;
      col_min = 0;
      col_max = 0;
    end
    col0 = col_min & ~3;
    if (row_max - row_min >= 32 || (col_max >> 2) - (col_min >> 2) >= 16) begin
      errors++;
      $error("test box does not fit a window");
    end
    fill(window, level, row_min, col0, row_max - row_min + 1, (col_max >> 2) - (col_min >> 2) + 1, map_w);
    items = 0;
    for (int b = 0; b < bin_count; b += 1 + pair) begin
      send_item(box, level, pooled, map_h, map_w, b, pair && (b + 1 < bin_count), window, row_min, col0, items % 128,
                items % 2, 0, 0, 0, 0, 0);
      items++;
    end
  endtask

  // an oversize bin: one item per sample point, each in its own window;
  // the next point is filled and handed over while the last one runs
  task automatic run_oversize(input logic [63:0] box, input int pooled, input int map_h, input int map_w,
                              input int bin, input int out);
    geometry_t g;
    longint sums [4];
    int level, count;
    bit on [16];
    int row0 [16];
    int col0 [16];
    int rows [16];
    int quads [16];
    level = level_of(box);
    g = geometry(box, pooled, level);
    for (int c = 0; c < 4; c++) sums[c] = 0;
    count = g.grid_h * g.grid_w;
    for (int index = 0; index < count; index++) begin
      int corner_rows [2];
      int corner_cols [2];
      int weights [4];
      points_sent++;
      on[index] = point(g, bin, pooled, index / g.grid_w, index % g.grid_w, map_h, map_w, corner_rows,
                        corner_cols, weights);
      row0[index] = 0;
      col0[index] = 0;
      if (on[index]) begin
        add_point(level, corner_rows, corner_cols, weights, sums);
        row0[index] = corner_rows[0];
        col0[index] = corner_cols[0] & ~3;
        rows[index] = corner_rows[1] - corner_rows[0] + 1;
        quads[index] = (corner_cols[1] >> 2) - (corner_cols[0] >> 2) + 1;
      end
    end
    for (int index = 0; index < count; index++) begin
      // a window is refilled once the item two back has read it
      while (expect_read.size() > 1) @(negedge clk);
      if (on[index]) begin
        fill(index % 2, level, row0[index], col0[index], rows[index], quads[index], map_w);
      end
      expect_read.push_back(index % 2);
      if (index == count - 1) begin
        expect_write.push_back({1'(out), 7'd0, 32'd0, close_bin(sums, count)});
      end
      expect_done.push_back(out);
      send_item(box, level, pooled, map_h, map_w, bin, 0, index % 2, row0[index], col0[index], 0, out, 1,
                index / g.grid_w, index % g.grid_w, index == 0, index == count - 1);
    end
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((expect_write.size() != 0 || expect_done.size() != 0 || expect_read.size() != 0 || busy)
           && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited == limit) begin
      errors++;
      $error("lane did not finish: %0d writes, %0d dones, %0d reads left", expect_write.size(), expect_done.size(),
             expect_read.size());
    end
  endtask

  function automatic logic [63:0] make_box(input int x1, input int y1, input int x2, input int y2);
    return {16'(y2), 16'(x2), 16'(y1), 16'(x1)};
  endfunction

  initial begin
    int start_cycle;
    int cycles;
    item_valid = 1'b0;
    item_box = '0;
    item_level = '0;
    item_pooled = 1'b0;
    item_map_height = 11'd256;
    item_map_width = 11'd256;
    item_bin = '0;
    item_pair = 1'b0;
    item_window = 1'b0;
    item_row = '0;
    item_col = '0;
    item_word = '0;
    item_out = 1'b0;
    item_subwindow = 1'b0;
    item_sample_y = '0;
    item_sample_x = '0;
    item_first = 1'b0;
    item_last = 1'b0;
    beat_valid = 1'b0;
    beat_last = 1'b0;
    beat_data = '0;
    job_valid = 1'b0;
    job_window = 1'b0;
    job_quads = 5'd1;
    stall_percent = 0;
    filling = 0;
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    if ($isunknown({item_ready, req_valid, read_done, read_done_window, item_done, item_done_out, point_done,
                    wr_valid, busy, credit, word_valid, beat_ready, job_ready, fill_done, fill_done_window})) begin
      errors++;
      $error("control output unknown after reset: %b", {item_ready, req_valid, read_done, read_done_window,
             item_done, item_done_out, point_done, wr_valid, busy, credit, word_valid, beat_ready, job_ready,
             fill_done, fill_done_window});
    end

    // grids of 1x1 to 4x4 at each level, pairs and single bin_count
    run_box(make_box(1000, 800, 1000 + 40 * 16, 800 + 56 * 16), 0, 256, 256, 0, 1);
    wait_idle(20000);
    run_box(make_box(2000, 1800, 2000 + 120 * 16, 1800 + 90 * 16), 0, 128, 128, 1, 0);
    wait_idle(20000);
    stall_percent = 50;
    run_box(make_box(3000, 200, 3000 + 300 * 16, 200 + 200 * 16), 0, 64, 64, 0, 1);
    wait_idle(20000);
    run_box(make_box(400, 4000, 400 + 700 * 16, 4000 + 500 * 16), 1, 32, 32, 1, 1);
    wait_idle(40000);

    // boxes over the map edge: clamped and zeroed points, bin_count with no point
    stall_percent = 10;
    run_box(make_box(230 * 16, 240 * 16, 270 * 16, 290 * 16), 0, 62, 61, 0, 1);
    wait_idle(20000);
    run_box(make_box(240 * 16, 100 * 16, 300 * 16, 140 * 16), 1, 61, 63, 1, 1);
    wait_idle(40000);
    run_box(make_box(16, 16, 16, 16), 0, 1, 1, 0, 0);
    wait_idle(20000);

    // map edge at x = 30 px: single bins whose points read and whose last
    // point is off the map, then pairs whose first bin is off the map and
    // whose second bin reads (bins 6 and 7)
    run_box(make_box(100 * 16, 100 * 16, 156 * 16, 156 * 16), 0, 256, 30, 0, 0);
    wait_idle(20000);
    run_box(make_box(100 * 16, 100 * 16, 156 * 16, 156 * 16), 0, 256, 30, 1, 1);
    wait_idle(20000);

    // samples on half pixels: the weights are equal and many sums tie
    run_box(make_box(640, 640, 1088, 1088), 0, 256, 256, 0, 1);
    wait_idle(20000);

    // random boxes of the detector's sizes
    for (int i = 0; i < 12; i++) begin
      int side_x, side_y, x1, y1;
      // sides of 32 to 120 pixels keep every level's footprint in one window
      side_x = $urandom_range(32, 120) * 16;
      side_y = $urandom_range(32, 120) * 16;
      x1 = $urandom_range(0, 500) * 16;
      y1 = $urandom_range(0, 500) * 16;
      run_box(make_box(x1, y1, x1 + side_x, y1 + side_y), i % 2, 256, 256, i % 2, (i / 2) % 2);
      wait_idle(40000);
    end

    // oversize bin_count over sub-windows, the last point once on and once off
    run_oversize(make_box(0, 0, 96, 32752), 0, 512, 512, 8, 1);
    wait_idle(20000);
    run_oversize(make_box(0, 0, 8000, 8000), 0, 14, 14, 48, 0);
    wait_idle(20000);

    // small boxes at pooled 14: one point per bin, items back to back
    stall_percent = 0;
    start_cycle = points_seen;
    cycles = 0;
    fork
      run_box(make_box(100 * 16, 100 * 16, 130 * 16, 140 * 16), 1, 256, 256, 0, 1);
      begin
        @(posedge item_valid);
        while (expect_write.size() != 0) begin
          @(posedge clk);
          cycles++;
        end
      end
    join
    wait_idle(20000);
    $display("roi_lane_tb: 196 one-point bins in %0d cycles", cycles);
    if (cycles > 196 * 4 + 60) begin
      errors++;
      $error("one-point bins took %0d cycles, more than four a point", cycles);
    end

    repeat (20) @(posedge clk);
    if (u_lane.clock_enable !== 1'b0) begin
      errors++;
      $error("idle lane keeps its datapath clock");
    end
    if (points_seen != points_sent) begin
      errors++;
      $error("point_done %0d for %0d points", points_seen, points_sent);
    end
    if (errors == 0) begin
      $display("roi_lane_tb: %0d points, %0d writes", points_seen, writes_seen);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors=%0d", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
