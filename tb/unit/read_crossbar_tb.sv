module read_crossbar_tb #(
  parameter int LANES = 8
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PER_LANE = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic [LANES-1:0]    lane_req_valid;
  logic [4*LANES-1:0]  lane_req_bank;
  logic [8*LANES-1:0]  lane_req_addr;
  logic [LANES-1:0]    lane_credit;
  logic [LANES-1:0]    lane_word_valid;
  logic [32*LANES-1:0] lane_word_data;
  logic [15:0]         claim;
  logic [15:0]         bank_read_valid;
  logic [127:0]        bank_read_addr;
  logic [511:0]        bank_read_data;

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

  read_crossbar #(.LANES(LANES)) u_crossbar (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_req_valid  (lane_req_valid),
    .lane_req_bank   (lane_req_bank),
    .lane_req_addr   (lane_req_addr),
    .lane_credit     (lane_credit),
    .lane_word_valid (lane_word_valid),
    .lane_word_data  (lane_word_data),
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

  function automatic logic [31:0] pixel(input int window, input int row, input int col);
    pixel = {8'(window), 8'(row), 8'(col), 8'h3C ^ 8'(row * 5 + col)};
  endfunction

  function automatic int bank_of(input int row, input int col);
    bank_of = 4 * ((row + col / 4) % 4) + col % 4;
  endfunction

  function automatic int addr_of(input int window, input int row, input int col);
    addr_of = 128 * window + 16 * (row / 4) + col / 4;
  endfunction

  // lane models: two credits, at most one request a cycle, words checked in
  // issue order
  typedef enum int {MODE_IDLE, MODE_RANDOM, MODE_HOT, MODE_SINGLE} mode_t;

  mode_t       mode;
  int          read_window;
  int          credits [LANES];
  int          issued [LANES];
  int          returned [LANES];
  int          quota;
  // queues per lane, in arrays of 16: Verilator 5.046 popped the wrong
  // element of an array of queues whose size is not a power of two
  logic [31:0] expect_word [16][$];
  longint      issue_cycle [16][$];
  longint      cycle;
  int          errors;
  int          latency_max;
  int          latency_min;

  always @(posedge clk) begin
    logic [31:0] want;
    cycle <= cycle + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      logic issue;
      int   row;
      int   col;
      issue = 1'b0;
      if (rst_n && mode != MODE_IDLE && issued[lane] < quota && (credits[lane] > 0 || lane_credit[lane])) begin
        case (mode)
          MODE_RANDOM: issue = ($urandom_range(0, 3) != 0);
          MODE_SINGLE: issue = (lane == 3) && (cycle % 9 == 0);
          default: issue = 1'b1;
        endcase
      end
      if (issue) begin
        row = $urandom_range(0, 31);
        col = $urandom_range(0, 63);
        if (mode == MODE_HOT) begin
          // every lane on bank 6
          col = 4 * (((1 - row) & 3) + 4 * $urandom_range(0, 3)) + 2;
        end
        if (mode == MODE_HOT && bank_of(row, col) != 6) begin
          errors++;
          $error("hot bank request off bank 6");
        end
        lane_req_valid[lane] <= 1'b1;
        lane_req_bank[4 * lane +: 4] <= 4'(bank_of(row, col));
        lane_req_addr[8 * lane +: 8] <= 8'(addr_of(read_window, row, col));
        expect_word[lane].push_back(pixel(read_window, row, col));
        issue_cycle[lane].push_back(cycle + 1);
        issued[lane] = issued[lane] + 1;
      end else begin
        lane_req_valid[lane] <= 1'b0;
        lane_req_bank[4 * lane +: 4] <= 4'(cycle);
        lane_req_addr[8 * lane +: 8] <= 8'(cycle * 7);
      end
      credits[lane] = credits[lane] - int'(issue) + int'(lane_credit[lane]);
      if (credits[lane] > 2) begin
        errors++;
        $error("lane %0d holds %0d credits", lane, credits[lane]);
      end
      if (lane_word_valid[lane]) begin
        longint latency;
        if (expect_word[lane].size() == 0) begin
          errors++;
          $error("lane %0d word with no request", lane);
        end else begin
          want = expect_word[lane].pop_front();
          latency = cycle - issue_cycle[lane].pop_front();
          if (latency > latency_max) latency_max = int'(latency);
          if (latency < latency_min) latency_min = int'(latency);
          if (lane_word_data[32 * lane +: 32] !== want) begin
            errors++;
            $error("lane %0d word %h, expected %h (out of order or wrong bank)", lane,
                   lane_word_data[32 * lane +: 32], want);
          end
        end
        returned[lane] = returned[lane] + 1;
      end
    end
  end

  // a filled bank grants no lane in that cycle
  always @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < 16; bank++) begin
        if (claim[bank] && u_crossbar.grant[bank] != '0) begin
          errors++;
          $error("bank %0d granted while claimed", bank);
        end
      end
    end
  end

  task automatic fill_window(input int window, input int rows, input int quads, input int gaps);
    @(negedge clk);
    job_valid = 1'b1;
    job_window = 1'(window);
    job_quads = 5'(quads);
    while (!job_ready) @(negedge clk);
    @(negedge clk);
    job_valid = 1'b0;
    for (int r = 0; r < rows; r++) begin
      for (int q = 0; q < quads; q++) begin
        while ($urandom_range(0, 99) < gaps) begin
          beat_valid = 1'b0;
          @(negedge clk);
        end
        beat_valid = 1'b1;
        beat_last = (r == rows - 1) && (q == quads - 1);
        for (int i = 0; i < 4; i++) begin
          beat_data[32 * i +: 32] = pixel(window, r, 4 * q + i);
        end
        while (!beat_ready) @(negedge clk);
        @(negedge clk);
      end
    end
    beat_valid = 1'b0;
    beat_last = 1'b0;
  endtask

  task automatic run_lanes(input mode_t run_mode, input int window, input int count);
    for (int lane = 0; lane < LANES; lane++) begin
      issued[lane] = 0;
      returned[lane] = 0;
    end
    quota = count;
    read_window = window;
    mode = run_mode;
  endtask

  task automatic wait_lanes(input int count, input int limit);
    int waited;
    waited = 0;
    forever begin
      logic all_done;
      all_done = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (returned[lane] < count) all_done = 1'b0;
      end
      if (all_done) break;
      if (waited == limit) begin
        errors++;
        $error("lanes starved: %0d cycles", limit);
        break;
      end
      @(posedge clk);
      waited++;
    end
    mode = MODE_IDLE;
    repeat (10) @(posedge clk);
  endtask

  initial begin
    int hot_cycles;
    mode = MODE_IDLE;
    cycle = 0;
    latency_max = 0;
    latency_min = 1000;
    lane_req_valid = '0;
    lane_req_bank = '0;
    lane_req_addr = '0;
    beat_valid = 1'b0;
    beat_last = 1'b0;
    beat_data = '0;
    job_valid = 1'b0;
    job_window = 1'b0;
    job_quads = 5'd1;
    for (int lane = 0; lane < LANES; lane++) begin
      credits[lane] = 2;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    fill_window(0, 32, 16, 0);
    repeat (5) @(posedge clk);

    // one lane alone: fixed latency, four edges from its request register to
    // the return register
    run_lanes(MODE_SINGLE, 0, 20);
    repeat (400) @(posedge clk);
    mode = MODE_IDLE;
    repeat (10) @(posedge clk);
    if (returned[3] != 20 || latency_min != 4 || latency_max != 4) begin
      errors++;
      $error("single lane latency %0d..%0d over %0d words", latency_min, latency_max, returned[3]);
    end

    // random traffic while the other window fills
    run_lanes(MODE_RANDOM, 0, PER_LANE);
    fill_window(1, 32, 16, 20);
    wait_lanes(PER_LANE, 20000);

    // every lane on one bank: each lane gets an equal share
    run_lanes(MODE_HOT, 1, 100);
    hot_cycles = 0;
    while (returned[0] < 100 || returned[LANES - 1] < 100) begin
      @(posedge clk);
      hot_cycles++;
      // round robin: halfway through, every lane has had its share
      if (hot_cycles == 400) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (returned[lane] < 400 / LANES - 5 || returned[lane] > 400 / LANES + 5) begin
            errors++;
            $error("hot bank: lane %0d has %0d of 400 words", lane, returned[lane]);
          end
        end
      end
      if (hot_cycles > 2000) break;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (returned[lane] < 95) begin
        errors++;
        $error("hot bank: lane %0d has %0d words after %0d cycles", lane, returned[lane], hot_cycles);
      end
    end
    wait_lanes(100, 2000);
    if (hot_cycles > 100 * LANES + 20) begin
      errors++;
      $error("hot bank served %0d reads in %0d cycles", 100 * LANES, hot_cycles);
    end

    // random reads of the second window, under fill of the first
    run_lanes(MODE_RANDOM, 1, PER_LANE);
    fill_window(0, 8, 16, 0);
    wait_lanes(PER_LANE, 20000);

    for (int lane = 0; lane < LANES; lane++) begin
      if (expect_word[lane].size() != 0) begin
        errors++;
        $error("lane %0d has %0d words missing", lane, expect_word[lane].size());
      end
    end
    if (errors == 0) begin
      $display("read_crossbar_tb: hot bank %0d reads in %0d cycles", 100 * LANES, hot_cycles);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors=%0d", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
