module anvil_rae_smoke_tb;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         aresetn = 1'b0;
  logic         box_valid = 1'b0;
  logic         box_ready;
  logic [63:0]  box_data = '0;
  logic         box_last = 1'b0;
  logic         fill_req_valid;
  logic         fill_req_ready = 1'b0;
  logic [1:0]   fill_req_level;
  logic [9:0]   fill_req_row;
  logic [9:0]   fill_req_col;
  logic [5:0]   fill_req_rows;
  logic [4:0]   fill_req_quads;
  logic [5:0]   fill_req_group;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [127:0] fill_data = '0;
  logic         fill_last = 1'b0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [127:0] res_data;
  logic [3:0]   res_keep;
  logic [7:0]   res_box;
  logic [5:0]   res_group;
  logic [7:0]   res_bin;
  logic         res_last;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic [2:0]   s_axi_awprot = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = 4'hF;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic [2:0]   s_axi_arprot = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  anvil_rae dut (.*);

  // aclk rises with every other clk edge
  initial begin
    forever begin
      #351;
      clk = 1'b1;
      aclk = ~aclk;
      #352;
      clk = 1'b0;
    end
  end

  logic [31:0]  case_config [16];
  logic [63:0]  case_boxes [256];
  logic [159:0] case_results [8192];
  int           box_total;
  int           beat_total;
  int           beats_seen;
  int           errors;
  int           stall_percent;
  string        case_name;
  bit           trace;

  // no output is unknown once both resets have acted
  bit outputs_checked = 1'b0;

  always @(negedge clk) begin
    if (outputs_checked && $isunknown({box_ready, fill_req_valid, fill_req_level, fill_req_row, fill_req_col,
                                       fill_req_rows, fill_req_quads, fill_req_group, fill_ready, res_valid,
                                       res_data, res_keep, res_box, res_group, res_bin, res_last,
                                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                                       s_axi_rvalid, s_axi_rdata, s_axi_rresp, irq, scan_out})) begin
      $display("unknown output at %0t", $time);
      errors++;
    end
  end

  // feature of the test DMA
  function automatic logic [7:0] feature(int level, int row, int col, int channel);
    logic [31:0] h;
    h = 32'(level) * 32'h9E3779B1 + 32'(row) * 32'h85EBCA77 + 32'(col) * 32'hC2B2AE3D + 32'(channel) * 32'h27D4EB2F;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h[7:0];
  endfunction

  // AXI4-Lite master, changes on falling aclk edges
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    @(negedge aclk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    while (!s_axi_awready) @(negedge aclk);
    @(negedge aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    while (!s_axi_wready) @(negedge aclk);
    @(negedge aclk);
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    while (!s_axi_bvalid) @(negedge aclk);
    resp = s_axi_bresp;
    @(negedge aclk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    @(negedge aclk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    while (!s_axi_arready) @(negedge aclk);
    @(negedge aclk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (!s_axi_rvalid) @(negedge aclk);
    data = s_axi_rdata;
    @(negedge aclk);
    s_axi_rready = 1'b0;
  endtask

  // proposal unit
  task automatic send_boxes();
    for (int i = 0; i < box_total; i++) begin
      @(negedge clk);
      while ($urandom_range(99) < stall_percent) @(negedge clk);
      box_valid = 1'b1;
      box_data = case_boxes[i];
      box_last = (i == box_total - 1);
      while (!box_ready) @(negedge clk);
      @(negedge clk);
      box_valid = 1'b0;
      box_last = 1'b0;
    end
  endtask

  // DMA: takes requests and answers them in order
  int request_level [$];
  int request_row [$];
  int request_col [$];
  int request_rows [$];
  int request_quads [$];
  int request_group [$];
  int beat_row;
  int beat_quad;
  bit request_fire;
  bit beat_fire;
  bit result_fire;
  bit beat_was_last;
  logic [159:0] result_seen;

  // handshakes as taken at the rising edge
  always @(posedge clk) begin
    request_fire = fill_req_valid && fill_req_ready;
    beat_fire = fill_valid && fill_ready;
    beat_was_last = fill_last;
    result_fire = res_valid && res_ready;
    result_seen = {5'd0, res_last, res_keep, res_box, res_group, res_bin, res_data};
    if (request_fire) begin
      request_level.push_back(int'(fill_req_level));
      request_row.push_back(int'(fill_req_row));
      request_col.push_back(int'(fill_req_col));
      request_rows.push_back(int'(fill_req_rows));
      request_quads.push_back(int'(fill_req_quads));
      request_group.push_back(int'(fill_req_group));
      if (trace) begin
        $display("fill request level %0d row %0d col %0d rows %0d quads %0d group %0d",
                 fill_req_level, fill_req_row, fill_req_col, fill_req_rows, fill_req_quads, fill_req_group);
      end
    end
  end

  always @(negedge clk) begin
    bit held;
    held = fill_valid && !beat_fire;
    if (beat_fire) begin
      beat_fire = 1'b0;
      if (beat_was_last) begin
        void'(request_level.pop_front());
        void'(request_row.pop_front());
        void'(request_col.pop_front());
        void'(request_rows.pop_front());
        void'(request_quads.pop_front());
        void'(request_group.pop_front());
        beat_row = 0;
        beat_quad = 0;
      end else if (beat_quad + 1 == request_quads[0]) begin
        beat_quad = 0;
        beat_row++;
      end else begin
        beat_quad++;
      end
    end
    fill_req_ready <= ($urandom_range(99) >= stall_percent);
    if (!rst_n) begin
      request_level.delete();
      request_row.delete();
      request_col.delete();
      request_rows.delete();
      request_quads.delete();
      request_group.delete();
      beat_row = 0;
      beat_quad = 0;
      held = 1'b0;
    end
    if (!held) begin
      fill_valid <= 1'b0;
      if (request_level.size() != 0 && $urandom_range(99) >= stall_percent) begin
        logic [127:0] data;
        for (int pixel = 0; pixel < 4; pixel++) begin
          for (int channel = 0; channel < 4; channel++) begin
            int col;
            col = request_col[0] + 4 * beat_quad + pixel;
            data[32 * pixel + 8 * channel +: 8] = (col >= map_width(request_level[0])) ? 8'd0
              : feature(request_level[0], request_row[0] + beat_row, col, 4 * request_group[0] + channel);
          end
        end
        fill_valid <= 1'b1;
        fill_data <= data;
        fill_last <= (beat_row + 1 == request_rows[0]) && (beat_quad + 1 == request_quads[0]);
      end
    end
  end

  function automatic int map_width(int level);
    return int'(case_config[1 + level][26:16]);
  endfunction

  // mask head: checks every beat against the case
  always @(negedge clk) begin
    if (result_fire) begin
      logic [159:0] seen;
      result_fire = 1'b0;
      seen = result_seen;
      if (beats_seen >= beat_total || seen !== case_results[beats_seen]) begin
        errors++;
        if (errors < 10) begin
          $display("beat %0d: got %h expected %h", beats_seen, seen, case_results[beats_seen]);
        end
      end
      beats_seen++;
    end
    res_ready <= ($urandom_range(99) >= stall_percent);
  end

  // interrupt: 0 none, 1 core reset, 2 AXI reset, each halfway through the results
  task automatic run_case(string name, int interrupt);
    logic [1:0]  resp;
    logic [31:0] value;
    int          start_beats;
    $readmemh({"tests/cases/", name, ".cfg.hex"}, case_config);
    box_total = int'(case_config[5]);
    beat_total = int'(case_config[6]);
    $readmemh({"tests/cases/", name, ".box.hex"}, case_boxes, 0, box_total - 1);
    $readmemh({"tests/cases/", name, ".res.hex"}, case_results, 0, beat_total - 1);
    beats_seen = 0;
    beat_row = 0;
    beat_quad = 0;
    axi_write(12'h008, case_config[0], resp);
    for (int level = 0; level < 4; level++) begin
      axi_write(12'h010 + 12'(4 * level), case_config[1 + level], resp);
    end
    axi_write(12'h004, 32'h6, resp);
    axi_write(12'h000, 32'h1, resp);
    if (resp != 2'b00) begin
      errors++;
    end
    send_boxes();
    while (beats_seen < beat_total) begin
      @(negedge clk);
      if (interrupt == 1 && beats_seen >= beat_total / 2) begin
        rst_n = 1'b0;
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        repeat (8) @(negedge clk);
        axi_read(12'h004, value);
        if (value[0] != 1'b0) begin
          errors++;
        end
        for (int addr = 12'h020; addr <= 12'h028; addr += 4) begin
          axi_read(12'(addr), value);
          if (value != 32'd0) begin
            $display("counter %h reads %0d after a core reset", addr, value);
            errors++;
          end
        end
        $display("case %s: core reset after %0d beats", name, beats_seen);
        return;
      end
      if (interrupt == 2 && beats_seen >= beat_total / 2) begin
        interrupt = 0;
        aresetn = 1'b0;
        repeat (10) @(negedge aclk);
        aresetn = 1'b1;
        axi_read(12'h004, value);
        if (value[1:0] != 2'b01) begin
          $display("status %h after an AXI reset in a batch", value);
          errors++;
        end
      end
    end
    repeat (20) @(negedge aclk);
    axi_read(12'h004, value);
    if (value[1:0] != 2'b10) begin
      $display("status %h after %s", value, name);
      errors++;
    end
    axi_read(12'h024, value);
    if (value != case_config[7]) begin
      $display("points %0d, expected %0d", value, case_config[7]);
      errors++;
    end
    axi_read(12'h028, value);
    if (value != 32'(box_total)) begin
      errors++;
    end
    axi_read(12'h020, value);
    $display("case %s: %0d beats, %0d cycles, %0d errors so far", name, beats_seen, value, errors);
  endtask

  // a START taken by the slave and lost to a core reset gets SLVERR
  task automatic cancelled_start();
    logic [1:0]  resp;
    logic [31:0] value;
    fork
      axi_write(12'h000, 32'h1, resp);
      begin
        @(negedge aclk);
        while (!(s_axi_wvalid && s_axi_wready)) @(negedge aclk);
        @(posedge aclk);
        #1;
        rst_n = 1'b0;
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    if (resp != 2'b10) begin
      $display("cancelled START answered %b", resp);
      errors++;
    end
    repeat (8) @(negedge clk);
    axi_read(12'h004, value);
    if (value[0] != 1'b0) begin
      errors++;
    end
    if (box_ready) begin
      errors++;
    end
  endtask

  initial begin
    logic [31:0] value;
    errors = 0;
    stall_percent = 0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "smoke";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    repeat (20) @(negedge clk);
    outputs_checked = 1'b1;
    rst_n = 1'b1;
    aresetn = 1'b1;
    axi_read(12'h02C, value);
    if (value != 32'h5241_0001) begin
      errors++;
    end
    if ($test$plusargs("resets")) begin
      cancelled_start();
      run_case(case_name, 1);
      run_case(case_name, 0);
      run_case(case_name, 2);
      run_case(case_name, 0);
    end else begin
      run_case(case_name, 0);
      run_case(case_name, 0);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    int limit;
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 200000;
    end
    repeat (limit) @(posedge clk);
    $display("BENCH FAIL watchdog after %0d cycles, %0d of %0d beats", limit, beats_seen, beat_total);
    $finish;
  end

endmodule
