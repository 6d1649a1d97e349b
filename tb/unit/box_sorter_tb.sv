module box_sorter_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start;
  logic [43:0] map_height;
  logic [43:0] map_width;
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_box;
  logic        in_last;
  logic        sorted;
  logic [8:0]  box_count;
  logic        rd_req;
  logic [7:0]  rd_order;
  logic        rd_valid;
  logic [7:0]  rd_index;
  logic [63:0] rd_box;

  box_sorter dut (.*);

  always #5 clk = ~clk;

  logic [63:0] boxes [256];
  int          keys [256];
  int          errors;

  function automatic int key_of(logic [63:0] box, logic [43:0] heights, logic [43:0] widths);
    int x1;
    int y1;
    int w;
    int h;
    int level;
    int row;
    int col;
    longint area;
    x1 = int'(box[15:0]);
    y1 = int'(box[31:16]);
    w = int'(box[47:32]) - x1;
    h = int'(box[63:48]) - y1;
    if (w < 16) w = 16;
    if (h < 16) h = 16;
    area = longint'(w) * longint'(h);
    level = (area < 3211264) ? 0 : (area < 12845056) ? 1 : (area < 51380224) ? 2 : 3;
    row = y1 >> (6 + level);
    col = x1 >> (6 + level);
    if (row > int'(heights[11*level +: 11]) - 1) row = int'(heights[11*level +: 11]) - 1;
    if (col > int'(widths[11*level +: 11]) - 1) col = int'(widths[11*level +: 11]) - 1;
    return (level << 9) | ((row >> 5) << 4) | (col >> 6);
  endfunction

  task automatic run_batch(int count, int spread);
    int previous_key;
    int previous_index;
    int seen [256];
    for (int i = 0; i < count; i++) begin
      logic [15:0] x1;
      logic [15:0] y1;
      x1 = 16'($urandom_range(spread));
      y1 = 16'($urandom_range(spread));
      boxes[i] = {16'(y1 + 16'($urandom_range(8000))), 16'(x1 + 16'($urandom_range(8000))), y1, x1};
      if ($urandom_range(7) == 0) begin
        boxes[i] = {$urandom, $urandom};
      end
      keys[i] = key_of(boxes[i], map_height, map_width);
      seen[i] = 0;
    end
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      while (!in_ready) begin
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_box = boxes[i];
      in_last = (i == count - 1) && (count < 256);
      @(negedge clk);
      in_valid = 1'b0;
      repeat ($urandom_range(1)) @(negedge clk);
    end
    while (!sorted) begin
      @(posedge clk);
    end
    if (box_count != 9'(count)) begin
      errors++;
    end
    previous_key = -1;
    previous_index = -1;
    for (int j = 0; j < count; j++) begin
      @(negedge clk);
      rd_req = 1'b1;
      rd_order = 8'(j);
      @(negedge clk);
      rd_req = 1'b0;
      while (!rd_valid) begin
        @(negedge clk);
      end
      if (rd_box != boxes[rd_index] || seen[rd_index] != 0) begin
        errors++;
      end
      seen[rd_index] = 1;
      if (keys[rd_index] < previous_key || (keys[rd_index] == previous_key && int'(rd_index) < previous_index)) begin
        errors++;
      end
      previous_key = keys[rd_index];
      previous_index = int'(rd_index);
    end
  endtask

  initial begin
    errors = 0;
    start = 1'b0;
    in_valid = 1'b0;
    in_box = '0;
    in_last = 1'b0;
    rd_req = 1'b0;
    rd_order = '0;
    map_height = {11'd32, 11'd64, 11'd128, 11'd256};
    map_width = {11'd40, 11'd1024, 11'd100, 11'd255};
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    run_batch(1, 60000);
    run_batch(17, 16000);
    run_batch(256, 65535);
    run_batch(200, 4000);
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
