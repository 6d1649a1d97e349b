module roi_geometry_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic        in_valid;
  logic [63:0] in_box;
  logic        in_pooled;
  logic [1:0]  in_level;

  logic        area_valid;
  logic [1:0]  area_level;
  logic [18:0] area_fy1;
  logic [18:0] area_fx1;
  logic [16:0] area_bin_h;
  logic [16:0] area_bin_w;
  logic [2:0]  area_grid_h;
  logic [2:0]  area_grid_w;
  logic [16:0] area_sub_h;
  logic [16:0] area_sub_w;

  logic        given_valid;
  logic [1:0]  given_level;
  logic [18:0] given_fy1;
  logic [18:0] given_fx1;
  logic [16:0] given_bin_h;
  logic [16:0] given_bin_w;
  logic [2:0]  given_grid_h;
  logic [2:0]  given_grid_w;
  logic [16:0] given_sub_h;
  logic [16:0] given_sub_w;

  roi_geometry #(.LEVEL_FROM_AREA(1'b1)) u_area (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_box     (in_box),
    .in_pooled  (in_pooled),
    .in_level   (in_level),
    .out_valid  (area_valid),
    .out_level  (area_level),
    .out_fy1    (area_fy1),
    .out_fx1    (area_fx1),
    .out_bin_h  (area_bin_h),
    .out_bin_w  (area_bin_w),
    .out_grid_h (area_grid_h),
    .out_grid_w (area_grid_w),
    .out_sub_h  (area_sub_h),
    .out_sub_w  (area_sub_w)
  );

  roi_geometry #(.LEVEL_FROM_AREA(1'b0)) u_given (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_box     (in_box),
    .in_pooled  (in_pooled),
    .in_level   (in_level),
    .out_valid  (given_valid),
    .out_level  (given_level),
    .out_fy1    (given_fy1),
    .out_fx1    (given_fx1),
    .out_bin_h  (given_bin_h),
    .out_bin_w  (given_bin_w),
    .out_grid_h (given_grid_h),
    .out_grid_w (given_grid_w),
    .out_sub_h  (given_sub_h),
    .out_sub_w  (given_sub_w)
  );

  // reference, written out from the fixed-point rules
  function automatic logic [127:0] reference(input logic [63:0] box, input logic pooled,
                                             input logic use_area, input logic [1:0] level_in);
    longint x1, y1, x2, y2, w, h, area, fh, fw, bin_h, bin_w, grid_h, grid_w, sub_h, sub_w, r;
    longint g [5];
    int level;
    g[1] = 65536;
    g[2] = 32768;
    g[3] = 21846;
    g[4] = 16384;
    x1 = longint'(box[15:0]);
    y1 = longint'(box[31:16]);
    x2 = longint'(box[47:32]);
    y2 = longint'(box[63:48]);
    w = x2 - x1;
    h = y2 - y1;
    if (w < 16) w = 16;
    if (h < 16) h = 16;
    area = w * h;
    if (use_area) begin
      if (area < 112 * 112 * 256) level = 0;
      else if (area < 224 * 224 * 256) level = 1;
      else if (area < 448 * 448 * 256) level = 2;
      else level = 3;
    end else begin
      level = int'(level_in);
    end
    fh = h << (3 - level);
    fw = w << (3 - level);
    r = pooled ? 4682 : 9363;
    bin_h = (fh * r) >> 16;
    bin_w = (fw * r) >> 16;
    if (bin_h == 0) bin_h = 1;
    if (bin_w == 0) bin_w = 1;
    grid_h = (bin_h + 511) >> 9;
    grid_w = (bin_w + 511) >> 9;
    if (grid_h > 4) grid_h = 4;
    if (grid_w > 4) grid_w = 4;
    sub_h = (bin_h * g[grid_h]) >> 16;
    sub_w = (bin_w * g[grid_w]) >> 16;
    reference = {2'(level), 19'(y1 << (3 - level)), 19'(x1 << (3 - level)), 17'(bin_h), 17'(bin_w),
                 3'(grid_h), 3'(grid_w), 17'(sub_h), 17'(sub_w), 14'd0};
  endfunction

  logic [127:0] area_expect [$];
  logic [127:0] given_expect [$];
  int checked;
  int errors;

  always @(posedge clk) begin
    if (rst_n && area_valid) begin
      logic [127:0] expect_word;
      expect_word = area_expect.pop_front();
      if (expect_word != {area_level, area_fy1, area_fx1, area_bin_h, area_bin_w, area_grid_h, area_grid_w,
                          area_sub_h, area_sub_w, 14'd0}) begin
        errors++;
        $error("area level: got %h expected %h", {area_level, area_fy1, area_fx1, area_bin_h, area_bin_w,
               area_grid_h, area_grid_w, area_sub_h, area_sub_w, 14'd0}, expect_word);
      end
      checked++;
    end
    if (rst_n && given_valid) begin
      logic [127:0] expect_word;
      expect_word = given_expect.pop_front();
      if (expect_word != {given_level, given_fy1, given_fx1, given_bin_h, given_bin_w, given_grid_h,
                          given_grid_w, given_sub_h, given_sub_w, 14'd0}) begin
        errors++;
        $error("given level: got %h expected %h", {given_level, given_fy1, given_fx1, given_bin_h,
               given_bin_w, given_grid_h, given_grid_w, given_sub_h, given_sub_w, 14'd0}, expect_word);
      end
    end
  end

  task automatic send(input logic [63:0] box, input logic pooled, input logic [1:0] level);
    in_valid <= 1'b1;
    in_box <= box;
    in_pooled <= pooled;
    in_level <= level;
    area_expect.push_back(reference(box, pooled, 1'b1, level));
    given_expect.push_back(reference(box, pooled, 1'b0, level));
    @(posedge clk);
    in_valid <= 1'b0;
  endtask

  function automatic logic [63:0] make_box(input int x1, input int y1, input int x2, input int y2);
    make_box = {16'(y2), 16'(x2), 16'(y1), 16'(x1)};
  endfunction

  initial begin
    in_valid = 1'b0;
    in_box = '0;
    in_pooled = 1'b0;
    in_level = 2'd0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // degenerate, inverted and oversize boxes
    send(make_box(16384, 4800, 16384, 5440), 1'b0, 2'd0);
    send(make_box(4800, 3200, 4000, 4160), 1'b1, 2'd3);
    send(make_box(0, 0, 96, 32752), 1'b0, 2'd0);
    send(make_box(0, 0, 65520, 65520), 1'b1, 2'd3);
    send(make_box(0, 0, 65535, 65535), 1'b0, 2'd3);
    send(make_box(0, 0, 0, 0), 1'b1, 2'd3);
    send(make_box(0, 0, 16, 16), 1'b1, 2'd3);
    send(make_box(100, 100, 100 + 1792, 100 + 1792), 1'b0, 2'd0);
    send(make_box(100, 100, 100 + 1791, 100 + 1792), 1'b0, 2'd0);

    // area thresholds either side
    for (int side = 1790; side <= 1794; side++) begin
      send(make_box(0, 0, side, side), 1'b0, 2'd1);
      send(make_box(0, 0, 2 * side, 2 * side), 1'b1, 2'd2);
      send(make_box(0, 0, 4 * side, 4 * side), 1'b0, 2'd3);
    end

    // random boxes, back to back and with gaps
    for (int i = 0; i < 4000; i++) begin
      int x1, y1, x2, y2;
      x1 = $urandom_range(0, 65535);
      y1 = $urandom_range(0, 65535);
      if (i % 4 == 0) begin
        x2 = $urandom_range(0, 65535);
        y2 = $urandom_range(0, 65535);
      end else begin
        x2 = x1 + $urandom_range(0, 8192 >> (i % 3));
        y2 = y1 + $urandom_range(0, 8192 >> (i % 5));
        if (x2 > 65535) x2 = 65535;
        if (y2 > 65535) y2 = 65535;
      end
      send(make_box(x1, y1, x2, y2), 1'($urandom_range(0, 1)), 2'($urandom_range(0, 3)));
      if (i % 7 == 0) begin
        @(posedge clk);
      end
    end

    repeat (8) @(posedge clk);
    if (errors == 0 && area_expect.size() == 0 && given_expect.size() == 0 && checked > 4000) begin
      $display("roi_geometry_tb: %0d boxes checked", checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors=%0d left=%0d checked=%0d", errors, area_expect.size(), checked);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
