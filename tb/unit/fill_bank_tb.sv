module fill_bank_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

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
  logic [15:0]  claim;
  logic [15:0]  write_enable;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic [15:0]  read_valid;
  logic [127:0] read_addr;
  logic [511:0] read_data;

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
    .read_valid   (read_valid),
    .read_addr    (read_addr),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  function automatic logic [31:0] pixel(input int window, input int row, input int col);
    pixel = {8'(window), 8'(row), 8'(col), 8'hA5 ^ 8'(row + col)};
  endfunction

  function automatic int bank_of(input int row, input int col);
    bank_of = 4 * ((row + col / 4) % 4) + col % 4;
  endfunction

  function automatic int addr_of(input int window, input int row, input int col);
    addr_of = 128 * window + 16 * (row / 4) + col / 4;
  endfunction

  int errors;
  int done_count;
  int done_window [$];

  // claims are one quarter, aligned, only on an accepted beat
  always @(posedge clk) begin
    if (rst_n) begin
      if (claim != 16'd0) begin
        if (!(claim == 16'h000f || claim == 16'h00f0 || claim == 16'h0f00 || claim == 16'hf000)) begin
          errors++;
          $error("claim %h is not one quarter", claim);
        end
        if (!(beat_valid && beat_ready)) begin
          errors++;
          $error("claim without a beat");
        end
      end
      if (fill_done) begin
        done_count++;
        if (done_window.size() == 0 || done_window.pop_front() != int'(fill_done_window)) begin
          errors++;
          $error("fill_done window %0d unexpected", fill_done_window);
        end
      end
    end
  end

  task automatic queue_job(input int window, input int quads);
    @(negedge clk);
    job_valid = 1'b1;
    job_window = 1'(window);
    job_quads = 5'(quads);
    while (!job_ready) @(negedge clk);
    @(negedge clk);
    job_valid = 1'b0;
  endtask

  task automatic send_window(input int window, input int rows, input int quads);
    for (int r = 0; r < rows; r++) begin
      for (int q = 0; q < quads; q++) begin
        @(negedge clk);
        while ($urandom_range(0, 3) == 0) begin
          beat_valid = 1'b0;
          @(negedge clk);
        end
        beat_valid = 1'b1;
        beat_last = (r == rows - 1) && (q == quads - 1);
        for (int i = 0; i < 4; i++) begin
          beat_data[32 * i +: 32] = pixel(window, r, 4 * q + i);
        end
        while (!beat_ready) @(negedge clk);
      end
    end
    @(negedge clk);
    beat_valid = 1'b0;
    beat_last = 1'b0;
    done_window.push_back(window);
  endtask

  task automatic check_pixel(input int window, input int row, input int col);
    int bank;
    bank = bank_of(row, col);
    @(negedge clk);
    read_valid = 16'd1 << bank;
    read_addr = '0;
    read_addr[8 * bank +: 8] = 8'(addr_of(window, row, col));
    @(negedge clk);
    read_valid = '0;
    @(negedge clk);
    if (read_data[32 * bank +: 32] !== pixel(window, row, col)) begin
      errors++;
      $error("window %0d row %0d col %0d: bank %0d read %h", window, row, col, bank,
             read_data[32 * bank +: 32]);
    end
  endtask

  initial begin
    logic [255:0] seen [16];
    beat_valid = 1'b0;
    beat_last = 1'b0;
    beat_data = '0;
    job_valid = 1'b0;
    job_window = 1'b0;
    job_quads = 5'd1;
    read_valid = '0;
    read_addr = '0;

    // mapping: corners of any point in four banks, every pixel its own word
    for (int b = 0; b < 16; b++) seen[b] = '0;
    for (int w = 0; w < 2; w++) begin
      for (int r = 0; r < 32; r++) begin
        for (int c = 0; c < 64; c++) begin
          if (seen[bank_of(r, c)][addr_of(w, r, c)]) begin
            errors++;
            $error("pixel %0d %0d %0d shares a word", w, r, c);
          end
          seen[bank_of(r, c)][addr_of(w, r, c)] = 1'b1;
          if (r < 31 && c < 63) begin
            logic [15:0] used;
            used = (16'd1 << bank_of(r, c)) | (16'd1 << bank_of(r, c + 1)) |
                   (16'd1 << bank_of(r + 1, c)) | (16'd1 << bank_of(r + 1, c + 1));
            if ($countones(used) != 4) begin
              errors++;
              $error("corners of %0d %0d share a bank", r, c);
            end
          end
        end
      end
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // both jobs queued ahead, then the two windows
    queue_job(0, 16);
    queue_job(1, 3);
    if (job_ready) begin
      errors++;
      $error("job queue takes a third job");
    end
    send_window(0, 32, 16);
    send_window(1, 5, 3);
    repeat (6) @(posedge clk);

    for (int r = 0; r < 32; r++) begin
      for (int c = 0; c < 64; c++) begin
        check_pixel(0, r, c);
      end
    end
    for (int r = 0; r < 5; r++) begin
      for (int c = 0; c < 12; c++) begin
        check_pixel(1, r, c);
      end
    end

    // a refill of one row overwrites exactly
    queue_job(0, 1);
    send_window(0, 1, 1);
    repeat (6) @(posedge clk);
    for (int c = 0; c < 8; c++) begin
      check_pixel(0, 0, c);
    end

    if (errors == 0 && done_count == 3 && done_window.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors=%0d done=%0d", errors, done_count);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
