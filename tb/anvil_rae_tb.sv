`timescale 1ns/1ps

module anvil_rae_tb;
  import anvil_rae_tb_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;

  // proposal port
  logic box_valid = 1'b0;
  logic box_ready;
  logic [63:0] box_data = '0;
  logic box_last = 1'b0;

  // fill request and fill stream
  logic fill_req_valid;
  logic fill_req_ready = 1'b0;
  logic [1:0] fill_req_level;
  logic [9:0] fill_req_row;
  logic [9:0] fill_req_col;
  logic [5:0] fill_req_rows;
  logic [4:0] fill_req_quads;
  logic [5:0] fill_req_group;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [127:0] fill_data = '0;
  logic fill_last = 1'b0;

  // results
  logic res_valid;
  logic res_ready = 1'b0;
  logic [127:0] res_data;
  logic [3:0] res_keep;
  logic [7:0] res_box;
  logic [5:0] res_group;
  logic [7:0] res_bin;
  logic res_last;

  // control
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;

  // test
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  anvil_rae dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .box_valid      (box_valid),
    .box_ready      (box_ready),
    .box_data       (box_data),
    .box_last       (box_last),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_level (fill_req_level),
    .fill_req_row   (fill_req_row),
    .fill_req_col   (fill_req_col),
    .fill_req_rows  (fill_req_rows),
    .fill_req_quads (fill_req_quads),
    .fill_req_group (fill_req_group),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .fill_last      (fill_last),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_keep       (res_keep),
    .res_box        (res_box),
    .res_group      (res_group),
    .res_bin        (res_bin),
    .res_last       (res_last),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.703;
  real high_ns = 0.352;
  real low_ns = 0.351;
  real last_rise_ns = -1.0;
  bit trace = 1'b0;

  // traffic shape
  int box_gap_pct = 0;
  int fill_gap_pct = 0;
  int fill_req_stall_pct = 0;
  int res_stall_pct = 0;
  bit res_long_stalls = 1'b0;
  bit axi_jitter = 1'b0;
  bit fill_req_hold = 1'b0;
  bit box_offer_idle = 1'b0;

  // bookkeeping
  int error_count = 0;
  longint cycle = 0;
  bit checks_on = 1'b0;
  int core_resets = 0;
  int axi_resets = 0;

  // irq seen high since the bench last cleared the flag
  bit irq_seen = 1'b0;

  real irq_rise_ns = -1.0;
  real reset_assert_ns = -1.0;

  always @(posedge aclk or posedge irq)
    if (irq === 1'b1) begin
      if (!irq_seen)
        irq_rise_ns = $realtime;
      irq_seen = 1'b1;
    end

  int unsigned random_state [8];

  function automatic int unsigned draw(input int stream);
    random_state[stream] = next_random(random_state[stream]);
    return random_state[stream];
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return (draw(stream) % 100) < percent;
  endfunction

  function automatic int pick(input int stream, input int low, input int high);
    return low + int'(draw(stream) % (high - low + 1));
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL: %0.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns, clk cycle %0d] %s", $realtime, cycle, message);
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge rst_n)
    core_resets++;

  always @(negedge aresetn)
    axi_resets++;

  // case data
  string case_name = "";
  logic [31:0] case_config [16];
  logic [63:0] case_boxes [MAX_BOXES];
  logic [159:0] case_results [MAX_BEATS];
  logic [39:0] case_fills [MAX_FILL_REQUESTS];
  int case_box_count = 0;
  int case_beat_count = 0;
  int case_fill_count = 0;
  int unsigned case_points = 0;

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    case_name = name;
    for (int i = 0; i < 16; i++)
      case_config[i] = 32'hDEAD_BEEF;
    for (int i = 0; i < MAX_BEATS; i++)
      case_results[i] = {5'h1F, 155'd0};
    for (int i = 0; i < MAX_FILL_REQUESTS; i++)
      case_fills[i] = '1;
    $readmemh({base, ".cfg.hex"}, case_config);
    $readmemh({base, ".box.hex"}, case_boxes);
    $readmemh({base, ".res.hex"}, case_results);
    $readmemh({base, ".fill.hex"}, case_fills);
    case_box_count = case_config[5];
    case_beat_count = case_config[6];
    case_points = case_config[7];
    if (case_box_count < 1 || case_box_count > MAX_BOXES)
      fail($sformatf("case %s: box count %0d out of range", name, case_box_count));
    if (case_beat_count < 1 || case_beat_count >= MAX_BEATS)
      fail($sformatf("case %s: beat count %0d out of range", name, case_beat_count));
    for (int i = 8; i < 16; i++)
      if (case_config[i] !== 32'd0)
        fail($sformatf("case %s: configuration word %0d is not zero", name, i));
    for (int i = 0; i < case_beat_count && i < MAX_BEATS; i++)
      if (case_results[i][159:155] !== 5'd0) begin
        fail($sformatf("case %s: result file ends at beat %0d of %0d", name, i, case_beat_count));
        break;
      end
    if (case_beat_count < MAX_BEATS && case_results[case_beat_count][159:155] !== 5'h1F)
      fail($sformatf("case %s: result file is longer than %0d beats", name, case_beat_count));

    // the request list ends at the first word that the file left unwritten
    case_fill_count = 0;
    while (case_fill_count < MAX_FILL_REQUESTS && case_fills[case_fill_count][39] === 1'b0)
      case_fill_count++;
    if (case_fill_count < 1 || case_fill_count >= MAX_FILL_REQUESTS)
      fail($sformatf("case %s: fill request count %0d out of range", name, case_fill_count));
    note($sformatf("case %s: %0d boxes, %0d result beats, %0d points, %0d fill requests, CONFIG %08h", name,
                   case_box_count, case_beat_count, case_points, case_fill_count, case_config[0]));
  endtask

  // configuration of the running batch, as the core copied it
  int unsigned batch_map_height [4];
  int unsigned batch_map_width [4];
  int unsigned batch_groups = 1;

  // register values written over the control port
  logic [31:0] shadow_config = '0;
  logic [31:0] shadow_irq_enable = '0;
  logic [31:0] shadow_map [4];

  task automatic reset_shadow();
    shadow_config = '0;
    shadow_irq_enable = '0;
    for (int level = 0; level < 4; level++)
      shadow_map[level] = MAP_RESET;
  endtask

  // proposal source
  bit box_armed = 1'b0;
  int box_next = 0;
  int box_total = 0;
  bit box_flush = 1'b0;
  bit box_stray = 1'b0;
  longint batch_first_box = -1;

  always @(posedge clk) begin : box_source
    bit accepted;
    bit hold;
    accepted = box_valid && box_ready;
    if (accepted && checks_on) begin
      if (!box_armed || box_next >= box_total || box_stray)
        fail($sformatf("box port accepted proposal %016h with no batch open", box_data));
      else begin
        if (box_next == 0)
          batch_first_box = cycle;
        box_next++;
      end
    end

    // outputs stay as they are during a core reset, and a proposal in flight is dropped after it
    if (rst_n !== 1'b1) begin
      box_armed = 1'b0;
      box_flush = 1'b1;
    end else begin
      hold = box_valid && !accepted && !box_stray && !box_flush;
      box_flush = 1'b0;
      if (hold) begin
      end else if (box_armed && box_next < box_total) begin
        box_stray = 1'b0;
        if (chance(1, box_gap_pct))
          box_valid <= 1'b0;
        else begin
          box_valid <= 1'b1;
          box_data <= case_boxes[box_next];
          box_last <= (box_next == box_total - 1);
        end
      end else if (box_offer_idle) begin
        box_stray = 1'b1;
        box_valid <= 1'b1;
        box_data <= 64'h0800_0800_0400_0400;
        box_last <= 1'b1;
      end else begin
        box_stray = 1'b0;
        box_valid <= 1'b0;
      end
    end
  end

  // DMA model
  bit fill_armed = 1'b0;
  bit fill_flush = 1'b0;
  fill_request_t fill_queue [$];
  int fill_beat_index = 0;
  int batch_fill_requests = 0;
  bit fill_list_failed = 1'b0;
  longint batch_fill_beats = 0;
  longint batch_first_fill = -1;

  function automatic string fill_fields(input fill_request_t request);
    return $sformatf("level %0d row %0d col %0d rows %0d quads %0d group %0d", request.level, request.row,
                     request.col, request.rows, request.quads, request.group);
  endfunction

  // accepted requests follow the case list in order, so a batch cut by a core reset has sent a prefix of it
  function automatic void check_fill_order(input fill_request_t request);
    fill_request_t expected;
    if (fill_list_failed)
      return;
    if (batch_fill_requests >= case_fill_count) begin
      fill_list_failed = 1'b1;
      fail($sformatf("case %s: fill request %0d beyond the %0d of the case: %s", case_name, batch_fill_requests,
                     case_fill_count, fill_fields(request)));
      return;
    end
    expected = case_fills[batch_fill_requests][38:0];
    if (request !== expected) begin
      fill_list_failed = 1'b1;
      fail($sformatf("case %s fill request %0d\n    expected %s\n    received %s", case_name, batch_fill_requests,
                     fill_fields(expected), fill_fields(request)));
    end
  endfunction

  function automatic void check_fill_request(input fill_request_t request);
    int unsigned height;
    int unsigned width;
    height = batch_map_height[request.level];
    width = batch_map_width[request.level];
    if (request.rows < 1 || request.rows > 32)
      fail($sformatf("fill request rows %0d outside 1..32", request.rows));
    if (request.quads < 1 || request.quads > 16)
      fail($sformatf("fill request quads %0d outside 1..16", request.quads));
    if (request.col % 4 != 0)
      fail($sformatf("fill request column %0d is not a multiple of 4", request.col));
    if (request.group >= batch_groups)
      fail($sformatf("fill request group %0d with %0d groups configured", request.group, batch_groups));
    if (request.row + request.rows > height)
      fail($sformatf("fill request rows %0d..%0d beyond map height %0d of level %0d", request.row,
                     request.row + request.rows - 1, height, request.level));
    if (request.col / 4 + request.quads > (width + 3) / 4)
      fail($sformatf("fill request columns %0d..%0d beyond map width %0d of level %0d", request.col,
                     request.col + 4 * request.quads - 1, width, request.level));
  endfunction

  always @(posedge clk) begin : dma
    bit accepted;
    fill_request_t request;
    if (fill_req_valid && fill_req_ready && checks_on) begin
      request = '{fill_req_level, fill_req_row, fill_req_col, fill_req_rows, fill_req_quads, fill_req_group};
      if (!fill_armed)
        fail($sformatf("fill request (level %0d, row %0d, column %0d) with no batch open", fill_req_level,
                       fill_req_row, fill_req_col));
      else begin
        check_fill_request(request);
        check_fill_order(request);
        fill_queue.push_back(request);
        batch_fill_requests++;
        if (trace)
          note($sformatf("fill request %0d: %s", batch_fill_requests - 1, fill_fields(request)));
      end
    end

    accepted = fill_valid && fill_ready;
    if (accepted && checks_on) begin
      if (fill_queue.size() == 0)
        fail("fill beat accepted with no request open");
      else begin
        if (batch_first_fill < 0)
          batch_first_fill = cycle;
        batch_fill_beats++;
        fill_beat_index++;
        if (fill_beat_index == fill_queue[0].rows * fill_queue[0].quads) begin
          void'(fill_queue.pop_front());
          fill_beat_index = 0;
        end
      end
    end

    if (rst_n !== 1'b1) begin
      if (fill_armed && trace)
        note($sformatf("core reset after %0d of %0d fill requests", batch_fill_requests, case_fill_count));
      fill_armed = 1'b0;
      fill_flush = 1'b1;
      fill_queue.delete();
      fill_beat_index = 0;
    end else begin
      fill_req_ready <= !fill_req_hold && !chance(2, fill_req_stall_pct);
      if (fill_flush) begin
        fill_flush = 1'b0;
        fill_valid <= 1'b0;
      end else if (fill_valid && !accepted) begin
        // held until taken
      end else if (fill_queue.size() != 0 && !chance(2, fill_gap_pct)) begin
        fill_valid <= 1'b1;
        fill_data <= fill_beat_data(fill_queue[0], batch_map_width[fill_queue[0].level], fill_beat_index);
        fill_last <= (fill_beat_index == fill_queue[0].rows * fill_queue[0].quads - 1);
      end else begin
        fill_valid <= 1'b0;
        fill_last <= 1'b0;
      end
    end
  end

  // result sink
  bit res_armed = 1'b0;
  int res_next = 0;
  int res_total = 0;
  int res_stall = 0;
  int res_mismatches = 0;
  longint batch_last_result = -1;
  real batch_last_result_ns = 0.0;
  bit results_complete = 1'b0;
  bit done_possible = 1'b0;

  function automatic string result_fields(input logic [159:0] beat);
    return $sformatf("last %0d keep %h box %0d group %0d bin %0d data %032h", beat[154], beat[153:150],
                     beat[149:142], beat[141:136], beat[135:128], beat[127:0]);
  endfunction

  always @(posedge clk) begin : result_sink
    logic [159:0] beat;
    if (res_valid && res_ready && checks_on) begin
      beat = {5'd0, res_last, res_keep, res_box, res_group, res_bin, res_data};
      if (!res_armed || res_next >= res_total)
        fail({"result beat with no beat expected: ", result_fields(beat)});
      else begin
        if (beat !== case_results[res_next]) begin
          res_mismatches++;
          fail($sformatf("case %s result beat %0d\n    expected %s\n    received %s", case_name, res_next,
                         result_fields(case_results[res_next]), result_fields(beat)));
        end
        if (trace && (res_next == 0 || beat[149:136] != case_results[res_next - 1][149:136]))
          note($sformatf("result beat %0d: box %0d group %0d bin %0d", res_next, beat[149:142], beat[141:136],
                         beat[135:128]));
        res_next++;
        if (res_next == res_total) begin
          if (batch_fill_requests < case_fill_count)
            fail($sformatf("case %s: last result beat after %0d of %0d fill requests", case_name,
                           batch_fill_requests, case_fill_count));
          batch_last_result = cycle;
          batch_last_result_ns = last_rise_ns;
          results_complete = 1'b1;
          done_possible = 1'b1;
        end
      end
    end

    if (rst_n !== 1'b1)
      res_armed = 1'b0;

    if (res_long_stalls) begin
      if (res_stall > 0) begin
        res_stall--;
        res_ready <= 1'b0;
      end else if (chance(3, 2)) begin
        res_stall = pick(3, 20, 300);
        res_ready <= 1'b0;
      end else
        res_ready <= !chance(3, res_stall_pct);
    end else
      res_ready <= !chance(3, res_stall_pct);
  end

  // port rules
  property held_until_ready(logic valid, logic ready, logic [199:0] payload);
    @(posedge clk) disable iff (!rst_n || !checks_on)
      valid && !ready |=> valid && $stable(payload);
  endproperty

  result_held: assert property (held_until_ready(res_valid, res_ready,
      {56'd0, res_last, res_keep, res_box, res_group, res_bin, res_data}))
    else $error("res_valid dropped or result payload changed before res_ready");

  request_held: assert property (held_until_ready(fill_req_valid, fill_req_ready,
      {161'd0, fill_req_level, fill_req_row, fill_req_col, fill_req_rows, fill_req_quads, fill_req_group}))
    else $error("fill_req_valid dropped or request changed before fill_req_ready");

  result_keep: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      res_valid |-> res_keep inside {4'b0001, 4'b0011, 4'b0111, 4'b1111})
    else $error("res_keep %b is not a run of slots from slot 0", res_keep);

  result_unkept_zero: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      res_valid |-> ((res_data & ~{{32{res_keep[3]}}, {32{res_keep[2]}}, {32{res_keep[1]}}, {32{res_keep[0]}}}) == '0))
    else $error("result slot outside res_keep is not zero");

  core_outputs_known: assert property (@(posedge clk) disable iff (!checks_on)
      !$isunknown({box_ready, fill_req_valid, fill_ready, res_valid, scan_out}))
    else $error("unknown value on a core control output");

  request_known: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      fill_req_valid |-> !$isunknown({fill_req_level, fill_req_row, fill_req_col, fill_req_rows, fill_req_quads,
                                      fill_req_group}))
    else $error("unknown fill request field");

  result_known: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      res_valid |-> !$isunknown({res_last, res_keep, res_box, res_group, res_bin, res_data}))
    else $error("unknown result field");

  scan_out_idle: assert property (@(posedge clk) disable iff (!checks_on) scan_out == '0)
    else $error("scan_out is not 0 with scan_en low");

  axi_outputs_known: assert property (@(posedge aclk) disable iff (!checks_on)
      !$isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq}))
    else $error("unknown value on a control port output");

  write_response_held: assert property (@(posedge aclk) disable iff (!aresetn || !checks_on)
      s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
    else $error("s_axi_bvalid dropped or bresp changed before bready");

  read_data_held: assert property (@(posedge aclk) disable iff (!aresetn || !checks_on)
      s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable({s_axi_rdata, s_axi_rresp}))
    else $error("s_axi_rvalid dropped or read data changed before rready");

  write_response_known: assert property (@(posedge aclk) disable iff (!aresetn || !checks_on)
      s_axi_bvalid |-> !$isunknown(s_axi_bresp))
    else $error("unknown bresp");

  read_data_known: assert property (@(posedge aclk) disable iff (!aresetn || !checks_on)
      s_axi_rvalid |-> !$isunknown({s_axi_rdata, s_axi_rresp}))
    else $error("unknown rdata or rresp");

  // no response without a request since the last control reset
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;

  always @(posedge aclk) begin : axi_order
    if (aresetn !== 1'b1) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
    end else if (checks_on) begin
      if (s_axi_bvalid && (aw_count <= b_count || w_count <= b_count))
        fail("s_axi_bvalid with no write accepted");
      if (s_axi_rvalid && ar_count <= r_count)
        fail("s_axi_rvalid with no read accepted");
      if (s_axi_awvalid && s_axi_awready)
        aw_count++;
      if (s_axi_wvalid && s_axi_wready)
        w_count++;
      if (s_axi_bvalid && s_axi_bready)
        b_count++;
      if (s_axi_arvalid && s_axi_arready)
        ar_count++;
      if (s_axi_rvalid && s_axi_rready)
        r_count++;
    end
  end

  // nothing is taken or offered while the logic behind a port is in reset
  function automatic void check_core_quiet(input string when);
    if (box_ready !== 1'b0 || fill_ready !== 1'b0 || fill_req_valid !== 1'b0 || res_valid !== 1'b0)
      fail($sformatf("core port active in core reset (%s): box_ready %b fill_ready %b fill_req_valid %b res_valid %b",
                     when, box_ready, fill_ready, fill_req_valid, res_valid));
  endfunction

  // the control readies follow a core reset through its synchronous copy, within 3 aclk edges
  int core_reset_edges = 0;

  always @(posedge aclk or negedge rst_n)
    if (rst_n === 1'b0)
      core_reset_edges <= (core_reset_edges < 1000) ? core_reset_edges + 1 : core_reset_edges;
    else
      core_reset_edges <= 0;

  always @(negedge aclk)
    if (checks_on && rst_n === 1'b0 && core_reset_edges > 3 &&
        (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
      fail($sformatf("control port ready 3 aclk edges into a core reset: awready %b wready %b arready %b",
                     s_axi_awready, s_axi_wready, s_axi_arready));

  function automatic void check_axi_quiet(input string when);
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
        s_axi_rvalid !== 1'b0)
      fail($sformatf("control port active in control reset (%s): awready %b wready %b arready %b bvalid %b rvalid %b",
                     when, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
  endfunction

  always @(negedge rst_n) begin
    #0.001;
    if (checks_on)
      check_core_quiet("at assertion");
  end

  always @(posedge rst_n) begin
    #0.001;
    if (checks_on)
      check_core_quiet("at release");
  end

  always @(posedge clk or negedge clk)
    if (checks_on && rst_n === 1'b0)
      check_core_quiet("during");

  always @(negedge aresetn) begin
    #0.001;
    if (checks_on)
      check_axi_quiet("at assertion");
  end

  always @(posedge aresetn) begin
    #0.001;
    if (checks_on)
      check_axi_quiet("at release");
  end

  always @(posedge aclk or negedge aclk)
    if (checks_on && aresetn === 1'b0)
      check_axi_quiet("during");

  // irq follows DONE, which only a finished batch sets
  always @(posedge aclk)
    if (checks_on && irq === 1'b1 && !done_possible)
      fail("irq high with no batch finished since DONE was cleared");

  always @(negedge aresetn) begin : irq_in_control_reset
    repeat (4) @(posedge aclk);
    #0.001;
    while (aresetn === 1'b0) begin
      if (checks_on && irq !== 1'b0)
        fail("irq still high 4 aclk cycles into a control reset");
      @(posedge aclk);
      #0.001;
    end
  end

  // after the later release the control readies rise within 6 aclk cycles, unless an access holds them
  always @(posedge rst_n or posedge aresetn) begin : readies_after_reset
    int core_mark;
    int control_mark;
    bit write_open;
    bit read_open;
    bit address_seen;
    bit data_seen;
    bit read_seen;
    if (checks_on && rst_n === 1'b1 && aresetn === 1'b1) begin
      core_mark = core_resets;
      control_mark = axi_resets;
      write_open = aw_count != b_count || w_count != b_count;
      read_open = ar_count != r_count;
      address_seen = 1'b0;
      data_seen = 1'b0;
      read_seen = 1'b0;
      for (int edge_index = 0; edge_index < 6; edge_index++) begin
        @(posedge aclk);
        #0.001;
        address_seen |= s_axi_awready === 1'b1 || aw_count != b_count;
        data_seen |= s_axi_wready === 1'b1 || w_count != b_count;
        read_seen |= s_axi_arready === 1'b1 || ar_count != r_count;
      end
      if (core_resets == core_mark && axi_resets == control_mark) begin
        if (!write_open && !(address_seen && data_seen))
          fail($sformatf("s_axi_awready %b, s_axi_wready %b: not both risen 6 aclk cycles after the reset",
                         address_seen, data_seen));
        if (!read_open && !read_seen)
          fail("s_axi_arready not risen 6 aclk cycles after the reset");
      end
    end
  end

  // control port master
  localparam int AXI_TIMEOUT = 3000;
  int start_accepts = 0;
  real start_accept_ns = 0.0;
  real start_response_ns = 0.0;
  int start_transfer_cycles = 8;
  int done_transfer_cycles = 8;
  int forced_data_wait = -1;
  int forced_response_wait = -1;

  // the master samples at the aclk edge and drives a quarter clk period after it
  task automatic step_off_edge();
    if ($realtime == last_rise_ns)
      #(0.25 * period_ns);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                           output bit lost, input logic [3:0] strobe = 4'hF);
    int address_wait;
    int data_wait;
    int response_wait;
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    logic [1:0] response_seen;
    bit start_noted;
    int resets;
    int waited;
    address_wait = axi_jitter ? pick(4, 0, 3) : 0;
    data_wait = axi_jitter ? pick(4, 0, 3) : 0;
    response_wait = axi_jitter ? pick(4, 0, 3) : 0;
    if (forced_data_wait >= 0)
      data_wait = forced_data_wait;
    if (forced_response_wait >= 0)
      response_wait = forced_response_wait;
    start_noted = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    lost = 1'b0;
    response = 2'bxx;
    resets = axi_resets;
    step_off_edge();
    s_axi_awaddr = address;
    s_axi_awprot = axi_jitter ? 3'(draw(4)) : 3'd0;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    forever begin
      s_axi_awvalid = !address_done && address_wait == 0;
      s_axi_wvalid = !data_done && data_wait == 0;
      s_axi_bready = response_wait == 0;
      @(posedge aclk);
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      response_taken = s_axi_bvalid && s_axi_bready;
      response_seen = s_axi_bresp;
      #(0.25 * period_ns);
      if (axi_resets != resets) begin
        lost = 1'b1;
        break;
      end
      if (address_taken)
        address_done = 1'b1;
      if (data_taken)
        data_done = 1'b1;
      if (address_done && data_done && !start_noted && address == REG_CTRL && data[0]) begin
        start_noted = 1'b1;
        start_accepts++;
        start_accept_ns = last_rise_ns;
      end
      if (response_taken) begin
        response = response_seen;
        if (address == REG_CTRL && data[0])
          start_response_ns = last_rise_ns;
        break;
      end
      if (address_wait > 0)
        address_wait--;
      if (data_wait > 0)
        data_wait--;
      if (response_wait > 0)
        response_wait--;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %03h got no response in %0d aclk cycles", address, AXI_TIMEOUT));
        lost = 1'b1;
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit lost);
    int address_wait;
    int response_wait;
    bit address_done;
    bit address_taken;
    bit data_taken;
    logic [31:0] data_seen;
    logic [1:0] response_seen;
    int resets;
    int waited;
    address_wait = axi_jitter ? pick(4, 0, 3) : 0;
    response_wait = axi_jitter ? pick(4, 0, 3) : 0;
    if (forced_response_wait >= 0)
      response_wait = forced_response_wait;
    address_done = 1'b0;
    waited = 0;
    lost = 1'b0;
    data = 'x;
    response = 2'bxx;
    resets = axi_resets;
    step_off_edge();
    s_axi_araddr = address;
    s_axi_arprot = axi_jitter ? 3'(draw(4)) : 3'd0;
    forever begin
      s_axi_arvalid = !address_done && address_wait == 0;
      s_axi_rready = response_wait == 0;
      @(posedge aclk);
      address_taken = s_axi_arvalid && s_axi_arready;
      data_taken = s_axi_rvalid && s_axi_rready;
      data_seen = s_axi_rdata;
      response_seen = s_axi_rresp;
      #(0.25 * period_ns);
      if (axi_resets != resets) begin
        lost = 1'b1;
        break;
      end
      if (address_taken)
        address_done = 1'b1;
      if (data_taken) begin
        data = data_seen;
        response = response_seen;
        break;
      end
      if (address_wait > 0)
        address_wait--;
      if (response_wait > 0)
        response_wait--;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %03h got no data in %0d aclk cycles", address, AXI_TIMEOUT));
        lost = 1'b1;
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // value a register holds after a write: unlisted bits read 0, map sizes are clamped
  function automatic logic [31:0] stored_value(input logic [11:0] word_address, input logic [31:0] data);
    if (word_address == REG_CONFIG)
      return data & 32'h0000_3F01;
    if (word_address == REG_IRQ_ENABLE)
      return data & 32'h0000_0001;
    return {5'd0, 11'(map_extent(data[26:16])), 5'd0, 11'(map_extent(data[10:0]))};
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    logic [11:0] word_address;
    bit lost;
    axi_write(address, data, response, lost, strobe);
    if (lost)
      fail($sformatf("write of %08h to %03h was lost", data, address));
    else if (response !== RESP_OKAY)
      fail($sformatf("write of %08h to %03h answered %b", data, address, response));
    word_address = address & 12'hFFC;
    if (word_address == REG_CONFIG)
      shadow_config = stored_value(word_address, data);
    if (word_address == REG_IRQ_ENABLE)
      shadow_irq_enable = stored_value(word_address, data);
    if (word_address >= REG_MAP_P2 && word_address < REG_MAP_P2 + 16)
      shadow_map[(word_address - REG_MAP_P2) / 4] = stored_value(word_address, data);
  endtask

  task automatic wait_aclk(input int edges);
    repeat (edges) @(posedge aclk);
    #(0.25 * period_ns);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit lost;
    axi_read(address, data, response, lost);
    if (lost)
      fail($sformatf("read of %03h was lost", address));
    else if (response !== RESP_OKAY)
      fail($sformatf("read of %03h answered %b", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = '1);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

  task automatic expect_configuration();
    expect_register(REG_CONFIG, shadow_config);
    expect_register(REG_IRQ_ENABLE, shadow_irq_enable);
    for (int level = 0; level < 4; level++)
      expect_register(REG_MAP_P2 + 12'(4 * level), shadow_map[level]);
  endtask

  // batch steps
  task automatic write_case_configuration(input bit irq_enable);
    int order [5];
    for (int i = 0; i < 5; i++)
      order[i] = i;
    if (axi_jitter)
      for (int i = 4; i > 0; i--) begin
        int j;
        int swap;
        j = pick(0, 0, i);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
    for (int i = 0; i < 5; i++)
      if (order[i] == 0)
        write_register(REG_CONFIG, case_config[0]);
      else
        write_register(REG_MAP_P2 + 12'(4 * (order[i] - 1)), case_config[order[i]]);
    write_register(REG_IRQ_ENABLE, {31'd0, irq_enable});
  endtask

  task automatic arm_batch();
    for (int level = 0; level < 4; level++) begin
      batch_map_height[level] = map_extent(case_config[1 + level][10:0]);
      batch_map_width[level] = map_extent(case_config[1 + level][26:16]);
    end
    batch_groups = case_config[0][13:8] + 1;
    batch_first_box = -1;
    batch_first_fill = -1;
    batch_last_result = -1;
    batch_fill_requests = 0;
    fill_list_failed = 1'b0;
    batch_fill_beats = 0;
    res_mismatches = 0;
    box_next = 0;
    box_total = case_box_count;
    res_next = 0;
    res_total = case_beat_count;
    results_complete = 1'b0;
    fill_queue.delete();
    fill_beat_index = 0;
    box_armed = 1'b1;
    fill_armed = 1'b1;
    res_armed = 1'b1;
  endtask

  task automatic start_batch(output logic [1:0] response, output bit lost);
    axi_write(REG_CTRL, 32'd1, response, lost);
  endtask

  // waits for the last result beat while beats keep moving
  task automatic wait_results(input string what);
    longint quiet;
    int last_results;
    longint last_fills;
    int last_boxes;
    quiet = 0;
    last_results = res_next;
    last_fills = batch_fill_beats;
    last_boxes = box_next;
    while (res_armed && !results_complete) begin
      @(posedge clk or posedge results_complete);
      if (res_next != last_results || batch_fill_beats != last_fills || box_next != last_boxes) begin
        quiet = 0;
        last_results = res_next;
        last_fills = batch_fill_beats;
        last_boxes = box_next;
      end else if (++quiet > 40000) begin
        // a stalled batch ends the run, since every later check would only repeat the stall
        fail($sformatf("%s: no progress for 40000 cycles: %0d of %0d boxes, %0d fill requests, %0d fill beats, %0d of %0d result beats",
                       what, box_next, box_total, batch_fill_requests, batch_fill_beats, res_next, res_total));
        $display("    ports: box_valid %b box_ready %b fill_req_valid %b fill_req_ready %b fill_valid %b fill_ready %b res_valid %b res_ready %b",
                 box_valid, box_ready, fill_req_valid, fill_req_ready, fill_valid, fill_ready, res_valid, res_ready);
        $display("    DMA: %0d requests open, beat %0d of the oldest", fill_queue.size(), fill_beat_index);
        $display("BENCH FAIL: %0d errors", error_count);
        $finish;
      end
    end
  endtask

  // after the last beat: BUSY falls, DONE sets, irq and the counters follow
  task automatic finish_batch(input bit check_counters = 1'b1);
    logic [31:0] status;
    longint expected_cycles;
    logic [31:0] cycles;
    int polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
    end while (status[STATUS_DONE] !== 1'b1 && polls < 100);
    if (status[STATUS_DONE] !== 1'b1)
      fail($sformatf("DONE not set after the last result beat (STATUS %08h)", status));
    if (status[STATUS_BUSY] !== 1'b0)
      fail($sformatf("BUSY still set with DONE (STATUS %08h)", status));
    if (status[STATUS_START_IGNORED] !== 1'b0)
      fail($sformatf("START_IGNORED set with no START while busy (STATUS %08h)", status));
    wait_aclk(1);
    if (irq !== (status[STATUS_DONE] & shadow_irq_enable[0]))
      fail($sformatf("irq %b with DONE %b and IRQ_ENABLE %b", irq, status[STATUS_DONE], shadow_irq_enable[0]));
    if (check_counters) begin
      expect_register(REG_BOXES, case_box_count);
      expect_register(REG_POINTS, case_points);
      read_register(REG_CYCLES, cycles);
      expected_cycles = batch_last_result - batch_first_box + 1;
      if (cycles != expected_cycles)
        fail($sformatf("CYCLES reads %0d, the batch took %0d cycles from first box to last result beat", cycles,
                       expected_cycles));
    end
    if (res_mismatches != 0)
      fail($sformatf("case %s: %0d of %0d result beats differ", case_name, res_mismatches, res_total));
    clear_done();
  endtask

  // irq is registered once, so it is judged two aclk edges after the write response
  task automatic clear_done();
    write_register(REG_STATUS, 32'd1 << STATUS_DONE);
    wait_aclk(2);
    done_possible = 1'b0;
    if (irq !== 1'b0)
      fail("irq still high after DONE was cleared");
    expect_register(REG_STATUS, 32'd0, 32'h7);
  endtask

  task automatic run_case(input string name, input bit irq_enable = 1'b1);
    logic [1:0] response;
    bit lost;
    load_case(name);
    write_case_configuration(irq_enable);
    box_offer_idle = 1'b0;
    arm_batch();
    start_batch(response, lost);
    if (lost || response !== RESP_OKAY)
      fail($sformatf("START of case %s answered %b", name, response));
    wait_results(name);
    finish_batch();
    note($sformatf("case %s: %0d result beats checked, %0d fill requests, %0d fill beats, %0d cycles from first fill beat to last result beat",
                   name, res_next, batch_fill_requests, batch_fill_beats, batch_last_result - batch_first_fill + 1));
  endtask

  function automatic real batch_point_rate();
    return real'(case_points) / real'(batch_last_result - batch_first_fill + 1);
  endfunction

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // reset pulses land at a fraction of the clk cycle that starts at edge_ns, or of the current cycle;
  // the fraction is random unless given
  task automatic reach_reset_point(input real edge_ns, input real phase = -1.0);
    real fraction;
    real at_ns;
    fraction = phase >= 0.0 ? phase : 0.05 + 0.9 * real'(draw(5) % 1000) / 1000.0;
    if (edge_ns < 0.0) begin
      at_ns = last_rise_ns + fraction * period_ns;
      if (at_ns <= $realtime)
        at_ns = at_ns + period_ns;
    end else
      at_ns = edge_ns + fraction * period_ns;
    if (at_ns < $realtime)
      fail($sformatf("bench: reset point %0.3f ns already passed", at_ns));
    else
      #(at_ns - $realtime);
    reset_assert_ns = $realtime;
  endtask

  task automatic pulse_resets(input bit core, input bit control, input real edge_ns = -1.0, input real phase = -1.0);
    reach_reset_point(edge_ns, phase);
    if (core)
      rst_n = 1'b0;
    if (control)
      aresetn = 1'b0;
    #(2.0 * period_ns * 8);
    if (core)
      rst_n = 1'b1;
    if (control)
      aresetn = 1'b1;
  endtask

  // both resets, of the minimum length, the second asserted and released some cycles after the first
  task automatic pulse_staggered_resets(input bit core_first, input bit first_released_first, input int offset_cycles,
                                       input real edge_ns = -1.0);
    bit release_core_first;
    reach_reset_point(edge_ns);
    if (core_first)
      rst_n = 1'b0;
    else
      aresetn = 1'b0;
    #(period_ns * offset_cycles);
    if (core_first)
      aresetn = 1'b0;
    else
      rst_n = 1'b0;
    release_core_first = core_first == first_released_first;
    if (first_released_first)
      #(2.0 * period_ns * 8 - period_ns * offset_cycles);
    else
      #(2.0 * period_ns * 8);
    if (release_core_first)
      rst_n = 1'b1;
    else
      aresetn = 1'b1;
    #(period_ns * offset_cycles);
    if (release_core_first)
      aresetn = 1'b1;
    else
      rst_n = 1'b1;
  endtask

  // power-on reset from whatever state the simulator starts in
  task automatic power_on_reset();
    int length;
    length = pick(5, 8, 12);
    #(0.1 * period_ns);
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (8) @(posedge aclk);
    checks_on = 1'b1;
    repeat (length - 8) @(posedge aclk);
    if (draw(5) % 2 == 0) begin
      pulse_release(1'b1);
      settle(pick(5, 0, 3));
      pulse_release(1'b0);
    end else begin
      pulse_release(1'b0);
      settle(pick(5, 0, 3));
      pulse_release(1'b1);
    end
  endtask

  task automatic pulse_release(input bit core);
    @(posedge clk);
    #((0.05 + 0.9 * real'(draw(5) % 1000) / 1000.0) * period_ns);
    if (core)
      rst_n = 1'b1;
    else
      aresetn = 1'b1;
  endtask

  // after a core reset: idle, configuration kept, no batch of its own
  task automatic check_core_idle(input string what);
    logic [31:0] status;
    read_register(REG_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b0)
      fail($sformatf("%s: BUSY reads 1 after a core reset (STATUS %08h)", what, status));
    expect_configuration();
    expect_register(REG_CYCLES, 32'd0);
    expect_register(REG_POINTS, 32'd0);
    expect_register(REG_BOXES, 32'd0);
    box_offer_idle = 1'b1;
    repeat (60) begin
      @(posedge clk);
      if (box_ready !== 1'b0 || fill_req_valid !== 1'b0 || fill_ready !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("%s: core handshake output high with no batch (box_ready %b fill_req_valid %b fill_ready %b res_valid %b)",
                       what, box_ready, fill_req_valid, fill_ready, res_valid));
    end
    read_register(REG_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b0)
      fail($sformatf("%s: BUSY set with no START after a core reset (STATUS %08h)", what, status));
  endtask

  task automatic reset_registers_expected();
    reset_shadow();
    expect_register(REG_CTRL, 32'd0);
    expect_register(REG_STATUS, 32'd0, 32'h7);
    expect_configuration();
    expect_register(REG_ID, ID_VALUE);
  endtask

  function automatic longint watchdog_limit(input string name);
    if (name == "workload" || name == "reset_core" || name == "reset_axi" || name == "reset_both")
      return 600000;
    return 300000;
  endfunction

  task automatic random_traffic();
    box_gap_pct = 25;
    fill_gap_pct = 15;
    fill_req_stall_pct = 20;
    res_stall_pct = 25;
    axi_jitter = 1'b1;
  endtask

  task automatic quiet_traffic();
    box_gap_pct = 0;
    fill_gap_pct = 0;
    fill_req_stall_pct = 0;
    res_stall_pct = 0;
    res_long_stalls = 1'b0;
    axi_jitter = 1'b0;
    fill_req_hold = 1'b0;
    box_offer_idle = 1'b0;
  endtask

  task automatic check_response(input string what, input logic [1:0] response, input bit lost);
    if (lost)
      fail($sformatf("%s: lost", what));
    else if (response !== RESP_OKAY)
      fail($sformatf("%s: answered %b", what, response));
  endtask

  // START with the configuration the registers hold now
  task automatic run_armed_batch(input string what);
    logic [1:0] response;
    bit lost;
    box_offer_idle = 1'b0;
    arm_batch();
    start_batch(response, lost);
    check_response({what, ": START"}, response, lost);
    wait_results(what);
  endtask

  // status and counters read while a batch runs
  task automatic poll_batch();
    logic [31:0] value;
    logic [31:0] points_seen;
    logic [31:0] boxes_seen;
    logic [31:0] cycles_seen;
    bit running;
    points_seen = 0;
    boxes_seen = 0;
    cycles_seen = 0;
    while (res_armed && res_next < res_total) begin
      int choice;
      choice = pick(0, 0, 3);
      running = 1'b1;
      case (choice)
        0: begin
          read_register(REG_STATUS, value);
          if (res_next < res_total && value[STATUS_BUSY] !== 1'b1)
            fail($sformatf("BUSY reads 0 while the batch runs (STATUS %08h)", value));
          if (res_next < res_total && value[STATUS_DONE] !== 1'b0)
            fail($sformatf("DONE set while the batch runs (STATUS %08h)", value));
          if (irq !== 1'b0 && !done_possible)
            fail("irq high while the batch runs");
        end
        1: begin
          read_register(REG_POINTS, value);
          if (running && (value < points_seen || value > case_points))
            fail($sformatf("POINTS reads %0d after %0d, of %0d", value, points_seen, case_points));
          if (running)
            points_seen = value;
        end
        2: begin
          read_register(REG_BOXES, value);
          if (running && (value < boxes_seen || value > case_box_count))
            fail($sformatf("BOXES reads %0d after %0d, of %0d", value, boxes_seen, case_box_count));
          if (running)
            boxes_seen = value;
        end
        default: begin
          read_register(REG_CYCLES, value);
          if (running && value < cycles_seen)
            fail($sformatf("CYCLES reads %0d after %0d", value, cycles_seen));
          if (running)
            cycles_seen = value;
        end
      endcase
      repeat (pick(0, 0, 40)) @(posedge aclk);
    end
  endtask

  task automatic run_case_polled(input string name, input bit irq_enable);
    logic [1:0] response;
    bit lost;
    load_case(name);
    write_case_configuration(irq_enable);
    box_offer_idle = 1'b0;
    arm_batch();
    start_batch(response, lost);
    check_response({name, ": START"}, response, lost);
    fork
      wait_results(name);
      poll_batch();
    join
    finish_batch();
    box_offer_idle = 1'b1;
    settle(pick(0, 10, 80));
  endtask

  // waits for a point of the batch's traffic at which a reset is to land
  task automatic wait_trigger(input string where);
    int target;
    int waited;
    bit hit;
    target = 0;
    if (where == "box")
      target = pick(5, 1, box_total - 1);
    if (where == "fill")
      target = pick(5, 1, 16);
    if (where == "result")
      target = pick(5, 1, res_total - 2);
    if (where == "fill_req")
      fill_req_hold = 1'b1;
    waited = 0;
    hit = 1'b0;
    while (!hit) begin
      @(posedge clk);
      if (where == "box")
        hit = box_next >= target && box_valid && !box_stray;
      else if (where == "fill_req")
        hit = fill_req_valid === 1'b1;
      else if (where == "fill")
        hit = batch_fill_beats >= target && fill_valid && fill_beat_index > 0;
      else if (where == "result")
        hit = res_next >= target && res_valid === 1'b1;
      if (++waited > 30000) begin
        fail($sformatf("traffic never reached the reset point (%s)", where));
        break;
      end
    end
    if (where == "fill_req")
      settle(pick(5, 0, 3));
  endtask

  function automatic string trigger_name(input int index);
    case (index)
      0: return "box";
      1: return "fill_req";
      2: return "fill";
      3: return "result";
      4: return "axi_write";
      default: return "axi_read";
    endcase
  endfunction

  // a register access held open across a reset: address taken before it, data or response after it
  task automatic access_across_reset(input bit write, input bit core, input bit control);
    logic [1:0] response;
    logic [31:0] value;
    bit lost;
    fork
      begin
        if (write) begin
          forced_data_wait = 24;
          axi_write(REG_MAP_P2 + 12'hC, 32'h0033_0044, response, lost);
          forced_data_wait = -1;
        end else begin
          forced_response_wait = 24;
          axi_read(REG_CONFIG, value, response, lost);
          forced_response_wait = -1;
        end
      end
      begin
        int waited;
        waited = 0;
        do begin
          @(posedge aclk);
          waited++;
        end while (!(write ? (s_axi_awvalid && s_axi_awready) : (s_axi_arvalid && s_axi_arready)) && waited < 1000);
        pulse_resets(core, control);
      end
    join
    if (control) begin
      if (!lost)
        fail("an access open across a control reset was answered");
    end else if (write) begin
      check_response("write open across a core reset", response, lost);
      shadow_map[3] = stored_value(REG_MAP_P2 + 12'hC, 32'h0033_0044);
    end else begin
      check_response("read open across a core reset", response, lost);
      if (value !== shadow_config)
        fail($sformatf("read open across a core reset returned %08h, CONFIG holds %08h", value, shadow_config));
    end
  endtask

  // DONE was set before a reset when irq, registered once, rose before the falling edge or at the first aclk edge
  // after it; irq may fall at once in a control reset, so later edges tell nothing
  function automatic bit done_before_reset();
    return irq_seen && irq_rise_ns <= reset_assert_ns + 2.0 * period_ns + 0.0005;
  endfunction

  // lengths of the start and done transfers on an undisturbed batch, which the reset sweeps cover
  task automatic calibrate_transfers();
    int waited;
    load_case("smoke");
    write_case_configuration(1'b1);
    irq_seen = 1'b0;
    run_armed_batch("transfer lengths");
    waited = 0;
    while (!irq_seen && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (!irq_seen)
      fail("irq did not rise after the batch");
    start_transfer_cycles = int'((start_response_ns - start_accept_ns) / period_ns + 0.5);
    done_transfer_cycles = int'((irq_rise_ns - batch_last_result_ns) / period_ns + 0.5);
    note($sformatf("start transfer: %0d clk cycles from START accepted to its response; done transfer: %0d clk cycles from the last beat to irq",
                   start_transfer_cycles, done_transfer_cycles));
    if (start_transfer_cycles < 1 || start_transfer_cycles > 40 || done_transfer_cycles < 1 || done_transfer_cycles > 40)
      fail("transfer lengths outside 1..40 cycles");
    finish_batch();
  endtask

  // core reset alone

  task automatic after_core_reset(input string what, input bit start_first);
    logic [31:0] status;
    if (start_first) begin
      // the first access is a START, which must run the batch from the kept configuration
      run_armed_batch({what, ", START in the first cycle after a core reset"});
      finish_batch();
      expect_configuration();
    end else begin
      box_offer_idle = 1'b1;
      read_register(REG_STATUS, status);
      if (status[STATUS_BUSY] !== 1'b0)
        fail($sformatf("%s: BUSY reads 1 after a core reset (STATUS %08h)", what, status));
      if (status[STATUS_START_IGNORED] !== 1'b0)
        fail($sformatf("%s: START_IGNORED set after a core reset (STATUS %08h)", what, status));
      check_core_idle(what);
      run_armed_batch({what, ", batch after a core reset"});
      finish_batch();
    end
  endtask

  task automatic core_reset_in_traffic(input string where, input bit start_first);
    logic [1:0] response;
    bit lost;
    load_case(where == "box" ? "hot_bank" : "sparse");
    write_case_configuration(1'b1);
    box_offer_idle = 1'b0;
    arm_batch();
    start_batch(response, lost);
    check_response("START", response, lost);
    if (where == "axi_write" || where == "axi_read") begin
      wait (box_next > 0);
      access_across_reset(where == "axi_write", 1'b1, 1'b0);
    end else begin
      wait_trigger(where);
      if (!start_first) begin
        box_offer_idle = 1'b1;
        resets_with_access(1'b1, 1'b0, 0);
      end else
        pulse_resets(1'b1, 1'b0);
    end
    fill_req_hold = 1'b0;
    note($sformatf("core reset during %s traffic", where));
    after_core_reset({"core reset in ", where, " traffic"}, start_first);
  endtask

  task automatic core_reset_start_sweep();
    logic [1:0] response;
    logic [31:0] status;
    bit lost;
    load_case("smoke");
    write_case_configuration(1'b1);
    for (int offset = 0; offset <= start_transfer_cycles + 2; offset++) begin
      int boxes_before;
      box_offer_idle = 1'b0;
      arm_batch();
      boxes_before = 0;
      fork
        axi_write(REG_CTRL, 32'd1, response, lost);
        begin
          int accepts;
          accepts = start_accepts;
          wait (start_accepts != accepts);
          box_offer_idle = 1'b1;
          pulse_resets(1'b1, 1'b0, start_accept_ns + offset * period_ns);
          boxes_before = box_next;
          read_register(REG_STATUS, status);
          if (status[STATUS_BUSY] !== 1'b0)
            fail($sformatf("START cancelled %0d cycles in: BUSY reads 1 after the core reset", offset));
        end
      join
      if (lost)
        fail("START open across a core reset got no response");
      else if (response === RESP_SLVERR && boxes_before > 0)
        fail($sformatf("START answered SLVERR though its batch took %0d proposals", boxes_before));
      else if (response !== RESP_OKAY && response !== RESP_SLVERR)
        fail($sformatf("START open across a core reset answered %b", response));
      note($sformatf("core reset %0d cycles after START: response %b, %0d proposals taken before it", offset,
                     response, boxes_before));
      check_core_idle("core reset during a start transfer");
      expect_register(REG_STATUS, 32'd0, 32'h7);
      run_armed_batch("batch after a core reset in a start transfer");
      finish_batch();
    end
  endtask

  task automatic core_reset_done_sweep();
    logic [31:0] first;
    logic [31:0] later;
    bit done_before;
    load_case("smoke");
    write_case_configuration(1'b1);
    for (int offset = 0; offset <= done_transfer_cycles + 2; offset++) begin
      run_armed_batch("batch before a core reset in a done transfer");
      irq_seen = 1'b0;
      box_offer_idle = 1'b1;
      pulse_resets(1'b1, 1'b0, batch_last_result_ns + offset * period_ns);
      read_register(REG_STATUS, first);
      if (first[STATUS_BUSY] !== 1'b0)
        fail($sformatf("BUSY reads 1 after a core reset %0d cycles past the last beat", offset));
      done_before = done_before_reset();
      if (done_before && first[STATUS_DONE] !== 1'b1)
        fail($sformatf("DONE, set before the core reset, reads 0 after it (offset %0d)", offset));
      wait_aclk(1);
      if (irq !== first[STATUS_DONE])
        fail($sformatf("irq %b with DONE %b after a core reset", irq, first[STATUS_DONE]));
      expect_register(REG_CYCLES, 32'd0);
      expect_register(REG_POINTS, 32'd0);
      expect_register(REG_BOXES, 32'd0);
      settle(60);
      read_register(REG_STATUS, later);
      if (later[2:0] !== first[2:0])
        fail($sformatf("STATUS moved from %08h to %08h after a core reset in a done transfer", first, later));
      if (res_mismatches != 0)
        fail($sformatf("case %s: %0d result beats differ", case_name, res_mismatches));
      note($sformatf("core reset %0d cycles after the last beat: DONE %b, DONE set before it %b", offset,
                     first[STATUS_DONE], done_before));
      expect_configuration();
      if (first[STATUS_DONE])
        clear_done();
      else
        done_possible = 1'b0;
    end
  endtask

  task automatic test_reset_core();
    random_traffic();
    calibrate_transfers();
    for (int i = 0; i < 6; i++)
      core_reset_in_traffic(trigger_name(i), i % 2 == 1);
    core_reset_start_sweep();
    core_reset_done_sweep();
    run_case("mixed14");
  endtask

  // control reset alone

  task automatic after_control_reset(input string what);
    logic [31:0] value;
    read_register(REG_CONFIG, value);
    if (value !== 32'd0)
      fail($sformatf("%s: CONFIG reads %08h after a control reset", what, value));
    reset_shadow();
    read_register(REG_STATUS, value);
    if (res_armed && res_next < res_total && value[STATUS_BUSY] !== 1'b1)
      fail($sformatf("%s: BUSY reads 0 with the batch still running (STATUS %08h)", what, value));
    // a batch that ended during the reset sets DONE after it
    if ((value[STATUS_DONE] !== 1'b0 && res_next < res_total) || value[STATUS_START_IGNORED] !== 1'b0)
      fail($sformatf("%s: STATUS reads %08h after a control reset", what, value));
    expect_configuration();
    write_register(REG_IRQ_ENABLE, 32'd1);
  endtask

  task automatic control_reset_in_traffic(input string where, input bit access_during);
    logic [1:0] response;
    bit lost;
    load_case(where == "box" ? "hot_bank" : "sparse");
    write_case_configuration(1'b1);
    box_offer_idle = 1'b0;
    arm_batch();
    start_batch(response, lost);
    check_response("START", response, lost);
    if (where == "axi_write" || where == "axi_read") begin
      wait (box_next > 0);
      access_across_reset(where == "axi_write", 1'b0, 1'b1);
    end else begin
      wait_trigger(where);
      if (access_during)
        resets_with_access(1'b0, 1'b1, 0);
      else
        pulse_resets(1'b0, 1'b1);
    end
    fill_req_hold = 1'b0;
    note($sformatf("control reset during %s traffic", where));
    after_control_reset({"control reset in ", where, " traffic"});
    wait_results({"batch across a control reset in ", where, " traffic"});
    finish_batch();
  endtask

  task automatic control_reset_start_sweep();
    logic [1:0] response;
    logic [31:0] status;
    bit lost;
    load_case("sparse");
    for (int offset = 0; offset <= start_transfer_cycles + 2; offset++) begin
      bit busy;
      write_case_configuration(1'b1);
      box_offer_idle = 1'b0;
      arm_batch();
      busy = 1'b0;
      fork
        axi_write(REG_CTRL, 32'd1, response, lost);
        begin
          int accepts;
          accepts = start_accepts;
          wait (start_accepts != accepts);
          pulse_resets(1'b0, 1'b1, start_accept_ns + offset * period_ns);
          read_register(REG_CONFIG, status);
          if (status !== 32'd0)
            fail($sformatf("CONFIG reads %08h after a control reset", status));
          read_register(REG_STATUS, status);
          busy = status[STATUS_BUSY];
        end
      join
      reset_shadow();
      if (!lost && response !== RESP_OKAY)
        fail($sformatf("START answered %b across a control reset", response));
      note($sformatf("control reset %0d cycles after START: batch %s", offset, busy ? "started" : "not started"));
      if (busy) begin
        write_register(REG_IRQ_ENABLE, 32'd1);
        expect_configuration();
        wait_results("batch started before a control reset");
        finish_batch();
      end else begin
        if (box_next > 0)
          fail($sformatf("BUSY reads 0 after a control reset, but the batch took %0d proposals", box_next));
        box_armed = 1'b0;
        box_offer_idle = 1'b1;
        fill_armed = 1'b0;
        res_armed = 1'b0;
        settle(60);
        expect_register(REG_STATUS, 32'd0, 32'h7);
        expect_configuration();
        run_case("sparse");
      end
    end
  endtask

  task automatic control_reset_done_sweep();
    logic [31:0] first;
    logic [31:0] later;
    load_case("smoke");
    for (int offset = 0; offset <= done_transfer_cycles + 2; offset++) begin
      bit done_before;
      int polls;
      write_case_configuration(1'b1);
      run_armed_batch("batch before a control reset in a done transfer");
      irq_seen = 1'b0;
      pulse_resets(1'b0, 1'b1, batch_last_result_ns + offset * period_ns);
      done_before = done_before_reset();
      reset_shadow();
      read_register(REG_STATUS, first);
      if (first[STATUS_BUSY] !== 1'b0)
        fail($sformatf("BUSY reads 1 %0d cycles past the last beat", offset));

      // a DONE not yet set at the falling edge is set after the reset, one set before it is cleared for good
      polls = 0;
      while (!done_before && first[STATUS_DONE] !== 1'b1 && polls < 40) begin
        read_register(REG_STATUS, first);
        polls++;
      end
      if (!done_before && first[STATUS_DONE] !== 1'b1)
        fail($sformatf("DONE not set after a control reset %0d cycles past the last beat, though not set before it (irq %s)",
                       offset, irq_seen ? $sformatf("rose %0.3f ns after the falling edge", irq_rise_ns - reset_assert_ns)
                                        : "did not rise"));
      // the core completes the done transfer 8 clk cycles after the acknowledge, so a DONE
      // that rose less than 12 clk cycles before the falling edge may be set again
      if (done_before && irq_rise_ns < reset_assert_ns - 12.0 * period_ns && first[STATUS_DONE] !== 1'b0)
        fail($sformatf("DONE, set before a control reset %0d cycles past the last beat, set again after it", offset));
      expect_register(REG_BOXES, case_box_count);
      expect_register(REG_POINTS, case_points);
      expect_register(REG_CYCLES, 32'(batch_last_result - batch_first_box + 1));
      settle(60);
      read_register(REG_STATUS, later);
      if (later[2:0] !== first[2:0])
        fail($sformatf("STATUS moved from %08h to %08h after a control reset in a done transfer", first, later));
      if (res_mismatches != 0)
        fail($sformatf("case %s: %0d result beats differ", case_name, res_mismatches));
      note($sformatf("control reset %0d cycles after the last beat: DONE %b, DONE set before it %b", offset,
                     first[STATUS_DONE], done_before));
      expect_configuration();
      if (first[STATUS_DONE])
        clear_done();
      else
        done_possible = 1'b0;
    end
  endtask

  task automatic test_reset_axi();
    random_traffic();
    calibrate_transfers();
    for (int i = 0; i < 6; i++)
      control_reset_in_traffic(trigger_name(i), i % 2 == 0);
    control_reset_start_sweep();
    control_reset_done_sweep();
    run_case("mixed14");
  endtask

  // both resets

  task automatic pulse_both(input int variant, input real edge_ns = -1.0);
    case (variant % 5)
      0: pulse_resets(1'b1, 1'b1, edge_ns);
      1: pulse_staggered_resets(1'b1, 1'b1, pick(5, 1, 6), edge_ns);
      2: pulse_staggered_resets(1'b0, 1'b1, pick(5, 1, 6), edge_ns);
      3: pulse_staggered_resets(1'b1, 1'b0, pick(5, 1, 6), edge_ns);
      default: pulse_staggered_resets(1'b0, 1'b0, pick(5, 1, 6), edge_ns);
    endcase
  endtask

  // a read offered while the resets are held, answered once they are released
  task automatic resets_with_access(input bit core, input bit control, input int variant);
    logic [31:0] value;
    fork
      if (core && control)
        pulse_both(variant);
      else
        pulse_resets(core, control);
      begin
        wait ((!core || rst_n === 1'b0) && (!control || aresetn === 1'b0));
        wait_aclk(pick(5, 1, 5));
        read_register(REG_ID, value);
        if (value !== ID_VALUE)
          fail($sformatf("read offered during a reset returned %08h", value));
      end
    join
  endtask

  task automatic after_both_resets(input string what);
    logic [31:0] status;
    box_offer_idle = 1'b1;
    write_register(REG_CONFIG, case_config[0]);
    shadow_config = stored_value(REG_CONFIG, case_config[0]);
    read_register(REG_STATUS, status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("%s: STATUS reads %08h after both resets", what, status));
    expect_register(REG_IRQ_ENABLE, 32'd0);
    for (int level = 0; level < 4; level++)
      expect_register(REG_MAP_P2 + 12'(4 * level), MAP_RESET);
    expect_register(REG_CYCLES, 32'd0);
    expect_register(REG_POINTS, 32'd0);
    expect_register(REG_BOXES, 32'd0);
    reset_shadow();
    shadow_config = stored_value(REG_CONFIG, case_config[0]);
    settle(60);
    expect_register(REG_STATUS, 32'd0, 32'h7);
    done_possible = 1'b0;
  endtask

  task automatic both_resets_in_traffic(input string where, input int variant);
    logic [1:0] response;
    bit lost;
    load_case(where == "box" ? "hot_bank" : "sparse");
    write_case_configuration(1'b1);
    box_offer_idle = 1'b0;
    arm_batch();
    start_batch(response, lost);
    check_response("START", response, lost);
    if (where == "axi_write" || where == "axi_read") begin
      wait (box_next > 0);
      access_across_reset(where == "axi_write", 1'b1, 1'b1);
    end else begin
      wait_trigger(where);
      box_offer_idle = 1'b1;
      if (variant % 2 == 0)
        resets_with_access(1'b1, 1'b1, variant);
      else
        pulse_both(variant);
    end
    fill_req_hold = 1'b0;
    note($sformatf("both resets during %s traffic", where));
    after_both_resets({"both resets in ", where, " traffic"});
    run_case("smoke");
  endtask

  task automatic both_resets_start_sweep();
    logic [1:0] response;
    logic [31:0] status;
    bit lost;
    load_case("smoke");
    for (int offset = 0; offset <= start_transfer_cycles + 2; offset++) begin
      write_case_configuration(1'b1);
      box_offer_idle = 1'b0;
      arm_batch();
      fork
        axi_write(REG_CTRL, 32'd1, response, lost);
        begin
          int accepts;
          accepts = start_accepts;
          wait (start_accepts != accepts);
          box_offer_idle = 1'b1;
          pulse_both(offset, start_accept_ns + offset * period_ns);
          read_register(REG_STATUS, status);
          if (status[2:0] !== 3'b000)
            fail($sformatf("STATUS reads %08h after both resets %0d cycles after START", status, offset));
        end
      join
      after_both_resets("both resets during a start transfer");
      run_case("smoke");
    end
  endtask

  task automatic both_resets_done_sweep();
    logic [31:0] status;
    load_case("smoke");
    for (int offset = 0; offset <= done_transfer_cycles + 2; offset++) begin
      write_case_configuration(1'b1);
      run_armed_batch("batch before both resets in a done transfer");
      irq_seen = 1'b0;
      box_offer_idle = 1'b1;
      pulse_both(offset, batch_last_result_ns + offset * period_ns);
      read_register(REG_STATUS, status);
      if (status[2:0] !== 3'b000)
        fail($sformatf("STATUS reads %08h after both resets %0d cycles past the last beat", status, offset));
      if (res_mismatches != 0)
        fail($sformatf("case %s: %0d result beats differ", case_name, res_mismatches));
      note($sformatf("both resets %0d cycles after the last beat: DONE set before them %b", offset, done_before_reset()));
      after_both_resets("both resets during a done transfer");
    end
  endtask

  task automatic test_reset_both();
    random_traffic();
    calibrate_transfers();
    for (int i = 0; i < 6; i++)
      both_resets_in_traffic(trigger_name(i), i);
    both_resets_start_sweep();
    both_resets_done_sweep();
    run_case("mixed14");
  endtask

  // resets at the end of a batch

  // batches from a reset core run without gaps or stalls, so the last result beat and the aclk edge that sets
  // DONE come a fixed number of clk edges after the START is taken; the two box delays put the last beat on
  // each clk edge of an aclk cycle
  int end_box_delay [2] = '{12, 13};
  int last_beat_edges [2];
  int done_edges [2];
  real end_phases [4] = '{0.05, 0.45, 0.55, 0.95};
  int irq_rises = 0;

  always @(posedge irq)
    if (checks_on && irq === 1'b1)
      irq_rises++;

  function automatic bit on_aclk_edge(input real edge_ns);
    return longint'((edge_ns - low_ns) / period_ns) % 2 == 0;
  endfunction

  function automatic int edges_between(input real from_ns, input real to_ns);
    return int'((to_ns - from_ns) / period_ns);
  endfunction

  // START, with the proposals offered box_delay clk cycles after the slave takes it
  task automatic start_timed_batch(input int box_delay);
    logic [1:0] response;
    bit lost;
    box_offer_idle = 1'b0;
    arm_batch();
    box_armed = 1'b0;
    fork
      start_batch(response, lost);
      begin
        int accepts;
        accepts = start_accepts;
        wait (start_accepts != accepts);
        #(start_accept_ns + (box_delay + 0.5) * period_ns - $realtime);
        box_armed = 1'b1;
      end
    join
    check_response("timed START", response, lost);
  endtask

  task automatic calibrate_batch_end();
    bit last_on_aclk [2];
    load_case("smoke");
    write_case_configuration(1'b1);
    for (int variant = 0; variant < 2; variant++) begin
      int waited;
      pulse_resets(1'b1, 1'b0);
      settle(20);
      irq_seen = 1'b0;
      start_timed_batch(end_box_delay[variant]);
      wait_results("batch end timing");
      waited = 0;
      while (!irq_seen && waited < 100) begin
        @(posedge clk);
        waited++;
      end
      if (!irq_seen)
        fail("irq did not rise after the batch");
      last_beat_edges[variant] = edges_between(start_accept_ns, batch_last_result_ns);
      done_edges[variant] = edges_between(start_accept_ns, irq_rise_ns) - 2;
      last_on_aclk[variant] = on_aclk_edge(batch_last_result_ns);
      if (!on_aclk_edge(start_accept_ns + done_edges[variant] * period_ns))
        fail("irq did not rise one aclk cycle after an aclk edge");
      note($sformatf("box delay %0d: last result beat %0d clk edges after START, DONE set %0d edges after it, last beat on an aclk edge %b",
                     end_box_delay[variant], last_beat_edges[variant], done_edges[variant] - last_beat_edges[variant],
                     last_on_aclk[variant]));
      finish_batch();
    end
    if (last_on_aclk[0] == last_on_aclk[1])
      fail("both box delays put the last result beat on the same clk edge of an aclk cycle");
  endtask

  // rst_n falls in clk cycle offset of the last beat, where cycle 0 ends at the edge that would take it, so
  // DONE and irq must stay low up to offset 0
  task automatic core_reset_end_trial(input int variant, input int offset, input real phase, output bit done);
    logic [31:0] first;
    logic [31:0] later;
    real last_beat_ns;
    bit offered;
    bit taken;
    int rises;
    rises = irq_rises;
    irq_seen = 1'b0;
    start_timed_batch(end_box_delay[variant]);
    last_beat_ns = start_accept_ns + last_beat_edges[variant] * period_ns;
    box_offer_idle = 1'b1;
    reach_reset_point(last_beat_ns + (offset - 1) * period_ns, phase);
    offered = res_valid === 1'b1 && res_ready === 1'b1 && res_last === 1'b1;
    taken = results_complete;
    rst_n = 1'b0;
    #(2.0 * period_ns * 8);
    rst_n = 1'b1;

    if (offset == 0 && !offered)
      fail($sformatf("last result beat not offered with res_ready high when rst_n fell (box delay %0d)",
                     end_box_delay[variant]));
    if (taken != (offset > 0))
      fail($sformatf("core reset in cycle %0d of the last beat: last beat %s", offset,
                     taken ? "already taken" : "not taken"));
    if (taken && edges_between(last_beat_ns, batch_last_result_ns) != 0)
      fail($sformatf("last result beat taken at %0.3f ns, expected %0.3f ns", batch_last_result_ns, last_beat_ns));

    settle(40);
    read_register(REG_STATUS, first);
    if (first[STATUS_BUSY] !== 1'b0)
      fail($sformatf("BUSY reads 1 after a core reset in cycle %0d of the last beat", offset));
    if (first[STATUS_DONE] !== 1'b0 && !taken)
      fail($sformatf("DONE set by a core reset in cycle %0d of the last beat, which was not accepted (phase %0.2f)",
                     offset, phase));
    if (irq_rises != rises && !taken)
      fail($sformatf("irq rose after a core reset in cycle %0d of the last beat, which was not accepted (phase %0.2f)",
                     offset, phase));
    if (done_before_reset() && first[STATUS_DONE] !== 1'b1)
      fail($sformatf("DONE, set before a core reset in cycle %0d of the last beat, reads 0 after it", offset));
    wait_aclk(1);
    if (irq !== first[STATUS_DONE])
      fail($sformatf("irq %b with DONE %b after a core reset", irq, first[STATUS_DONE]));
    settle(60);
    read_register(REG_STATUS, later);
    if (later[2:0] !== first[2:0])
      fail($sformatf("STATUS moved from %08h to %08h after a core reset at the last beat", first, later));
    if (res_mismatches != 0)
      fail($sformatf("case %s: %0d result beats differ", case_name, res_mismatches));
    done = first[STATUS_DONE];
    if (done)
      clear_done();
    else
      done_possible = 1'b0;
  endtask

  task automatic test_reset_done();
    calibrate_batch_end();
    pulse_resets(1'b1, 1'b0);
    settle(20);
    for (int variant = 0; variant < 2; variant++)
      for (int offset = -6; offset <= 6; offset++) begin
        string outcomes;
        outcomes = "";
        foreach (end_phases[phase]) begin
          bit done;
          core_reset_end_trial(variant, offset, end_phases[phase], done);
          outcomes = {outcomes, done ? " 1" : " 0"};
        end
        note($sformatf("core reset in cycle %0d of the last beat, box delay %0d: DONE after it%s", offset,
                       end_box_delay[variant], outcomes));
      end
    run_case("smoke");
  endtask

  // an aresetn falling less than 4 clk cycles after the aclk edge that set DONE cuts the done transfer, which
  // sets DONE again after the reset
  function automatic bit done_set_again(input int offset);
    return offset < 4;
  endfunction

  task automatic control_reset_done_trial(input int variant, input int offset, input real phase, output bit done,
                                          output int rises_before, output int rises_after);
    logic [31:0] first;
    logic [31:0] later;
    real done_ns;
    int rises;
    pulse_resets(1'b1, 1'b0);
    settle(20);
    write_case_configuration(1'b1);
    irq_seen = 1'b0;
    rises = irq_rises;
    start_timed_batch(end_box_delay[variant]);
    done_ns = start_accept_ns + done_edges[variant] * period_ns;
    pulse_resets(1'b0, 1'b1, done_ns + offset * period_ns, phase);
    reset_shadow();
    if (!irq_seen || edges_between(done_ns, irq_rise_ns) != 2)
      fail($sformatf("irq %s, expected one aclk cycle after DONE at %0.3f ns",
                     irq_seen ? $sformatf("rose at %0.3f ns", irq_rise_ns) : "did not rise", done_ns));

    // irq_enable returns to 0 in the reset, so irq rises again only once it is written
    settle(40);
    read_register(REG_STATUS, first);
    rises_before = irq_rises - rises;
    write_register(REG_IRQ_ENABLE, 32'd1);
    wait_aclk(2);
    rises_after = irq_rises - rises - rises_before;
    if (irq !== first[STATUS_DONE])
      fail($sformatf("irq %b with DONE %b and IRQ_ENABLE 1 after a control reset", irq, first[STATUS_DONE]));
    if (first[STATUS_BUSY] !== 1'b0)
      fail($sformatf("BUSY reads 1 after the batch (STATUS %08h)", first));
    if (first[STATUS_DONE] !== done_set_again(offset))
      fail($sformatf("control reset in cycle %0d after DONE was set: DONE reads %b after it, expected %b (phase %0.2f)",
                     offset, first[STATUS_DONE], done_set_again(offset), phase));
    if (rises_before != 1 || rises_after != int'(done_set_again(offset)))
      fail($sformatf("control reset in cycle %0d after DONE was set: irq rose %0d times before IRQ_ENABLE was written and %0d after, expected 1 and %0d",
                     offset, rises_before, rises_after, done_set_again(offset)));
    settle(60);
    read_register(REG_STATUS, later);
    if (later[2:0] !== first[2:0])
      fail($sformatf("STATUS moved from %08h to %08h after a control reset in the done transfer", first, later));
    if (res_mismatches != 0)
      fail($sformatf("case %s: %0d result beats differ", case_name, res_mismatches));
    done = first[STATUS_DONE];
    if (done)
      clear_done();
    else
      done_possible = 1'b0;
  endtask

  task automatic test_reset_axi_done();
    calibrate_batch_end();
    for (int offset = 0; offset <= 14; offset++) begin
      string outcomes;
      outcomes = "";
      for (int variant = 0; variant < 2; variant++)
        foreach (end_phases[phase]) begin
          bit done;
          int rises_before;
          int rises_after;
          control_reset_done_trial(variant, offset, end_phases[phase], done, rises_before, rises_after);
          outcomes = {outcomes, $sformatf(" %b/%0d/%0d", done, rises_before, rises_after)};
        end
      note($sformatf("control reset in cycle %0d after DONE was set: DONE/irq rises before/after writing IRQ_ENABLE%s",
                     offset, outcomes));
    end
    run_case("smoke");
  endtask

  // control port

  // two START writes, the second offered as soon as the slave has taken the first
  task automatic two_starts();
    bit address_done [2];
    bit data_done [2];
    bit address_taken;
    bit data_taken;
    bit response_taken;
    logic [1:0] response_seen;
    int current;
    int responses;
    int waited;
    step_off_edge();
    address_done = '{1'b0, 1'b0};
    data_done = '{1'b0, 1'b0};
    current = 0;
    responses = 0;
    waited = 0;
    s_axi_awaddr = REG_CTRL;
    s_axi_wdata = 32'd1;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (responses < 2 && waited < AXI_TIMEOUT) begin
      @(posedge aclk);
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      response_taken = s_axi_bvalid && s_axi_bready;
      response_seen = s_axi_bresp;
      #(0.25 * period_ns);
      if (address_taken)
        address_done[current] = 1'b1;
      if (data_taken)
        data_done[current] = 1'b1;
      if (current == 0 && address_done[0] && data_done[0]) begin
        current = 1;
        start_accepts++;
        start_accept_ns = last_rise_ns;
      end
      s_axi_awvalid = !address_done[current];
      s_axi_wvalid = !data_done[current];
      if (response_taken) begin
        if (response_seen !== RESP_OKAY)
          fail($sformatf("START %0d of two answered %b", responses + 1, response_seen));
        responses++;
      end
      waited++;
    end
    if (responses < 2)
      fail($sformatf("two STARTs: %0d responses in %0d aclk cycles", responses, AXI_TIMEOUT));
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic test_axi();
    logic [31:0] other_config [16];
    logic [31:0] value;
    logic [1:0] response;
    bit lost;
    axi_jitter = 1'b1;
    box_gap_pct = 10;
    fill_gap_pct = 10;
    res_stall_pct = 10;

    // reset values and read-back
    reset_registers_expected();
    expect_register(REG_CYCLES, 32'd0);
    expect_register(REG_POINTS, 32'd0);
    expect_register(REG_BOXES, 32'd0);
    write_register(REG_CONFIG, 32'h0000_2A01);
    write_register(REG_IRQ_ENABLE, 32'd1);
    for (int level = 0; level < 4; level++)
      write_register(REG_MAP_P2 + 12'(4 * level), {5'd0, 11'(pick(0, 1, 1024)), 5'd0, 11'(pick(0, 1, 1024))});
    expect_configuration();

    // unlisted bits read 0, map sizes of 0 and above 1024 are stored clamped
    write_register(REG_CONFIG, 32'hFFFF_FFFF);
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFE);
    write_register(REG_MAP_P2, 32'hFFFF_FFFF);
    write_register(REG_MAP_P2 + 12'h4, 32'h0000_0000);
    write_register(REG_MAP_P2 + 12'h8, 32'h0401_0400);
    write_register(REG_MAP_P2 + 12'hC, {5'd0, 11'(pick(0, 0, 2047)), 5'd0, 11'(pick(0, 0, 2047))});
    expect_configuration();
    for (int i = 0; i < 4; i++)
      write_register(REG_MAP_P2 + 12'(4 * pick(0, 0, 3)), draw(0));
    expect_configuration();

    // address bits [1:0] are ignored
    write_register(REG_CONFIG | 12'h2, 32'h0000_0700);
    expect_register(REG_CONFIG | 12'h3, 32'h0000_0700);
    expect_register(REG_ID | 12'h1, ID_VALUE);
    expect_configuration();

    // a write of 0 to CTRL starts nothing
    box_offer_idle = 1'b1;
    write_register(REG_CTRL, 32'd0);
    settle(40);
    expect_register(REG_STATUS, 32'd0, 32'h7);

    // every write is a whole word, whatever the strobes
    write_register(REG_IRQ_ENABLE, 32'd0, 4'b0000);
    write_register(REG_CONFIG, 32'h0000_0501, 4'b0001);
    write_register(REG_MAP_P2, 32'h0123_0045, 4'b1000);
    expect_configuration();

    // unmapped addresses read 0 and ignore writes, including each register with one upper address bit set
    for (int bit_index = 6; bit_index < 12; bit_index++)
      for (int index = 0; index < 6; index++) begin
        logic [11:0] address;
        address = (index == 0 ? REG_CONFIG : index == 1 ? REG_IRQ_ENABLE : REG_MAP_P2 + 12'(4 * (index - 2)))
                  | (12'd1 << bit_index);
        axi_write(address, draw(0), response, lost);
        check_response($sformatf("write to unmapped %03h", address), response, lost);
        expect_register(address, 32'd0);
      end
    for (logic [11:0] address = 12'h030; address < 12'h040; address += 4) begin
      axi_write(address, draw(0), response, lost);
      check_response($sformatf("write to unmapped %03h", address), response, lost);
      expect_register(address, 32'd0);
    end
    expect_register(12'hFFC, 32'd0);
    expect_configuration();
    write_register(REG_ID, 32'd0);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CTRL, 32'd0);
    expect_configuration();

    // a batch with register writes, a START and status reads while it runs
    $readmemh("tests/cases/mixed14.cfg.hex", other_config);
    load_case("hot_bank");
    write_case_configuration(1'b0);
    box_offer_idle = 1'b0;
    arm_batch();
    start_batch(response, lost);
    check_response("START", response, lost);
    wait (box_next > 0);
    write_register(REG_CONFIG, other_config[0]);
    for (int level = 0; level < 4; level++)
      write_register(REG_MAP_P2 + 12'(4 * level), other_config[1 + level]);
    expect_configuration();
    expect_register(REG_STATUS, 32'd1, 32'h7);
    write_register(REG_CTRL, 32'd1);
    expect_register(REG_STATUS, 32'h5, 32'h7);
    write_register(REG_STATUS, 32'd1 << STATUS_START_IGNORED);
    expect_register(REG_STATUS, 32'd1, 32'h7);
    poll_batch();
    wait_results("batch with register writes");

    // DONE, irq and the write-one-to-clear bits
    for (int polls = 0; polls < 100; polls++) begin
      read_register(REG_STATUS, value);
      if (value[STATUS_DONE] === 1'b1)
        break;
    end
    if (value[2:0] !== 3'b010)
      fail($sformatf("STATUS reads %08h after the batch", value));
    wait_aclk(4);
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE 0");
    write_register(REG_IRQ_ENABLE, 32'd1);
    wait_aclk(2);
    if (irq !== 1'b1)
      fail("irq low with DONE and IRQ_ENABLE set");
    write_register(REG_STATUS, 32'd0);
    write_register(REG_STATUS, 32'd1 << STATUS_BUSY);
    expect_register(REG_STATUS, 32'h2, 32'h7);
    if (irq !== 1'b1)
      fail("irq fell on a write of zeros to STATUS");
    write_register(REG_IRQ_ENABLE, 32'd0);
    wait_aclk(2);
    if (irq !== 1'b0)
      fail("irq high after IRQ_ENABLE was cleared");
    write_register(REG_IRQ_ENABLE, 32'd1);
    expect_register(REG_BOXES, case_box_count);
    expect_register(REG_POINTS, case_points);
    if (res_mismatches != 0)
      fail($sformatf("case %s: %0d result beats differ", case_name, res_mismatches));
    clear_done();

    // the next batch runs from the registers written during the last one
    load_case("mixed14");
    for (int i = 0; i < 5; i++)
      if (case_config[i] !== other_config[i])
        fail("mixed14 configuration differs from its own file");
    box_offer_idle = 1'b0;
    arm_batch();
    start_batch(response, lost);
    check_response("START", response, lost);
    write_register(REG_CTRL, 32'd1);
    expect_register(REG_STATUS, 32'h5, 32'h7);
    write_register(REG_STATUS, 32'd1 << STATUS_START_IGNORED);
    wait_results("batch after register writes");

    // a START after BUSY falls and before DONE sets starts the next batch, and DONE still sets
    arm_batch();
    start_batch(response, lost);
    check_response("START right after the last beat", response, lost);
    for (int polls = 0; polls < 20; polls++) begin
      read_register(REG_STATUS, value);
      if (res_next < res_total && value[STATUS_BUSY] !== 1'b1)
        fail($sformatf("BUSY reads 0 in a batch started right after the last one (STATUS %08h)", value));
      if (value[STATUS_DONE] === 1'b1)
        break;
    end
    if (value[STATUS_DONE] !== 1'b1)
      fail($sformatf("DONE of a batch not set once the next batch started (STATUS %08h)", value));
    write_register(REG_STATUS, 32'd1 << STATUS_DONE);
    wait_aclk(2);
    done_possible = 1'b0;
    wait_results("batch started right after the last beat");
    finish_batch();

    // a read and a write of one register at the same time return the old or the new value
    for (int i = 0; i < 4; i++) begin
      logic [31:0] previous;
      logic [31:0] written;
      previous = shadow_config;
      written = draw(0);
      fork
        write_register(REG_CONFIG, written);
        read_register(REG_CONFIG, value);
      join
      if (value !== previous && value !== stored_value(REG_CONFIG, written))
        fail($sformatf("CONFIG read during a write returned %08h, neither %08h nor %08h", value, previous,
                       stored_value(REG_CONFIG, written)));
    end
    expect_configuration();

    // a second START offered while the first waits for the core is held, then ignored
    run_case_polled("smoke", 1'b1);
    load_case("sparse");
    write_case_configuration(1'b1);
    box_offer_idle = 1'b0;
    arm_batch();
    two_starts();
    expect_register(REG_STATUS, 32'h5, 32'h7);
    write_register(REG_STATUS, 32'd1 << STATUS_START_IGNORED);
    wait_results("batch after two STARTs");
    finish_batch();
  endtask

  // with test_mode high the reset pins drive the reset outputs directly, so both resets and a batch behave as usual
  task automatic test_mode_batch();
    test_mode = 1'b1;
    settle(4);
    pulse_resets(1'b1, 1'b1);
    note("both resets with test_mode high");
    after_both_resets("both resets with test_mode high");
    run_case("smoke");
    test_mode = 1'b0;
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": begin
        run_case("workload");
        $display("FIGURE point_rate %0.4f", batch_point_rate());
        $display("FIGURE cycles %0d", batch_last_result - batch_first_fill + 1);
      end
      "hot_bank": begin
        box_gap_pct = 10;
        fill_gap_pct = 5;
        res_stall_pct = 5;
        axi_jitter = 1'b1;
        run_case("hot_bank");
      end
      "oversize": begin
        random_traffic();
        run_case("oversize");
        run_case("wide_bins");
      end
      "degenerate": begin
        random_traffic();
        run_case("degenerate");
        run_case("offmap");
      end
      "sparse": begin
        run_case("sparse");
        $display("FIGURE sparse_cycles_per_pass %0.1f",
                 real'(batch_last_result - batch_first_fill + 1) / real'(batch_fill_requests));
        test_mode_batch();
      end
      "pooled14": begin
        run_case("pooled14");
        $display("FIGURE pooled14_point_rate %0.4f", batch_point_rate());
        run_case("straddle14");
      end
      "straddle": begin
        fill_gap_pct = 15;
        fill_req_stall_pct = 20;
        res_long_stalls = 1'b1;
        res_stall_pct = 10;
        axi_jitter = 1'b1;
        run_case("straddle");
      end
      "axi": test_axi();
      "reset_core": begin
        test_reset_core();
        quiet_traffic();
        test_reset_done();
      end
      "reset_axi": begin
        test_reset_axi();
        quiet_traffic();
        test_reset_axi_done();
      end
      "reset_both": test_reset_both();
      "reset_done": test_reset_done();
      "reset_axi_done": test_reset_axi_done();
      "mixed": begin
        random_traffic();
        box_offer_idle = 1'b1;
        run_case_polled("mixed14", 1'b0);
        run_case_polled("degenerate", 1'b1);
        run_case_polled("mixed7", 1'b1);
      end
      default: fail({"unknown test ", name});
    endcase
  endtask

  // run
  initial begin : main
    int unsigned plusarg_seed;
    real plusarg_period;
    string plusarg_test;
    if ($value$plusargs("test=%s", plusarg_test))
      test_name = plusarg_test;
    if ($value$plusargs("seed=%d", plusarg_seed))
      seed = plusarg_seed;
    trace = $test$plusargs("trace");
    if ($value$plusargs("period_ns=%f", plusarg_period))
      period_ns = plusarg_period;
    high_ns = real'(longint'(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    for (int stream = 0; stream < 8; stream++)
      random_state[stream] = next_random(seed * 32'h9E37_79B9 + stream * 32'h85EB_CA6B + 1);
    reset_shadow();
    $display("anvil_rae_tb: test %s, seed %0d, clk period %0.3f ns, aclk period %0.3f ns", test_name, seed,
             period_ns, 2.0 * period_ns);

    fork
      forever begin
        #(low_ns);
        last_rise_ns = $realtime;
        clk = 1'b1;
        aclk = 1'b1;
        #(high_ns);
        clk = 1'b0;
        #(low_ns);
        last_rise_ns = $realtime;
        clk = 1'b1;
        aclk = 1'b0;
        #(high_ns);
        clk = 1'b0;
      end
      begin
        #(period_ns * watchdog_limit(test_name));
        fail($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, watchdog_limit(test_name)));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
      begin
        wait (error_count > 40);
        $display("BENCH FAIL: stopped after %0d errors", error_count);
        $finish;
      end
      begin
        power_on_reset();
        run_test(test_name);
        settle(200);
        if (error_count == 0)
          $display("BENCH PASS");
        else
          $display("BENCH FAIL: %0d errors", error_count);
        $finish;
      end
    join_none
  end

endmodule
