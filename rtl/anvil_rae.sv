module anvil_rae #(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         aresetn,

  input  logic         box_valid,
  output logic         box_ready,
  input  logic [63:0]  box_data,
  input  logic         box_last,

  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [1:0]   fill_req_level,
  output logic [9:0]   fill_req_row,
  output logic [9:0]   fill_req_col,
  output logic [5:0]   fill_req_rows,
  output logic [4:0]   fill_req_quads,
  output logic [5:0]   fill_req_group,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,
  input  logic         fill_last,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic [3:0]   res_keep,
  output logic [7:0]   res_box,
  output logic [5:0]   res_group,
  output logic [7:0]   res_bin,
  output logic         res_last,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched in layout
  assign scan_out = '0;

  // resets
  logic core_pin_n;
  logic core_rst_n;
  logic axi_pin_n;
  logic axi_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .pin_n     (core_pin_n),
    .sync_n    (core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk       (aclk),
    .rst_pin_n (aresetn),
    .test_mode (test_mode),
    .pin_n     (axi_pin_n),
    .sync_n    (axi_rst_n)
  );

  // register slave
  logic        start_req;
  logic        start_ack;
  logic        done_req;
  logic        done_ack;
  logic        busy;
  logic        reg_pooled;
  logic [5:0]  reg_groups_minus_1;
  logic [43:0] reg_map_height;
  logic [43:0] reg_map_width;
  logic [31:0] count_cycles;
  logic [31:0] count_points;
  logic [31:0] count_boxes;

  axi_regs u_axi_regs (
    .aclk               (aclk),
    .rst_n              (axi_rst_n),
    .axi_pin_n          (axi_pin_n),
    .core_rst_n         (core_rst_n),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .irq                (irq),
    .start_req          (start_req),
    .start_ack          (start_ack),
    .done_req           (done_req),
    .done_ack           (done_ack),
    .core_busy          (busy),
    .cfg_pooled         (reg_pooled),
    .cfg_groups_minus_1 (reg_groups_minus_1),
    .cfg_map_height     (reg_map_height),
    .cfg_map_width      (reg_map_width),
    .count_cycles       (count_cycles),
    .count_points       (count_points),
    .count_boxes        (count_boxes)
  );

  // batch control: start and done transfers, configuration copy
  logic        start_take;
  logic        batch_start;
  logic        batch_end;
  logic        done_pending;
  logic [2:0]  done_settle;

  localparam logic [2:0] DONE_SETTLE = 3'd7;
  logic        cfg_pooled;
  logic [5:0]  cfg_groups_minus_1;
  logic [43:0] cfg_map_height;
  logic [43:0] cfg_map_width;

  assign start_take = start_req & ~start_ack & axi_rst_n & ~busy;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      start_ack <= 1'b0;
      batch_start <= 1'b0;
      busy <= 1'b0;
      done_pending <= 1'b0;
      done_req <= 1'b0;
      done_settle <= '0;
    end else begin
      batch_start <= start_take;
      if (!axi_rst_n) begin
        start_ack <= 1'b0;
      end else if (start_take) begin
        start_ack <= 1'b1;
      end else if (!start_req) begin
        start_ack <= 1'b0;
      end
      if (start_take) begin
        busy <= 1'b1;
      end else if (batch_end) begin
        busy <= 1'b0;
        done_pending <= 1'b1;
      end
      // An AXI reset cancels the transfer, which is raised again afterwards. The
      // acknowledge must hold for DONE_SETTLE cycles before the transfer counts as
      // done, because the AXI domain runs on for two edges after its reset pin falls
      // and a DONE set in that window is cleared by the synchronous copy.
      if (!axi_rst_n) begin
        done_req <= 1'b0;
        done_settle <= '0;
      end else if (done_req && done_ack && done_settle == DONE_SETTLE) begin
        done_req <= 1'b0;
        done_pending <= 1'b0;
        done_settle <= '0;
      end else if (done_req && done_ack) begin
        done_settle <= done_settle + 3'd1;
      end else if (done_pending && !done_ack) begin
        done_req <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_pooled <= 1'b0;
      cfg_groups_minus_1 <= '0;
      cfg_map_height <= '0;
      cfg_map_width <= '0;
    end else if (batch_start) begin
      cfg_pooled <= reg_pooled;
      cfg_groups_minus_1 <= reg_groups_minus_1;
      cfg_map_height <= reg_map_height;
      cfg_map_width <= reg_map_width;
    end
  end

  // box port: open from the start until the last or the 256th box
  logic        box_open;
  logic        box_in_ready;
  logic        box_in_valid;
  logic        box_accept;
  logic [8:0]  box_port_count;
  logic        sorter_valid;
  logic        sorter_ready;
  logic [63:0] sorter_box;
  logic        sorter_last;

  assign box_in_valid = box_valid & box_open;
  assign box_ready = box_in_ready & box_open & core_pin_n;
  assign box_accept = box_in_valid & box_in_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      box_open <= 1'b0;
      box_port_count <= '0;
    end else if (batch_start) begin
      box_open <= 1'b1;
      box_port_count <= '0;
    end else if (box_accept) begin
      box_port_count <= box_port_count + 9'd1;
      if (box_last || box_port_count == 9'd255) begin
        box_open <= 1'b0;
      end
    end
  end

  skid_buffer #(.WIDTH(65)) u_box_skid (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (box_in_valid),
    .in_ready  (box_in_ready),
    .in_data   ({box_last, box_data}),
    .out_valid (sorter_valid),
    .out_ready (sorter_ready),
    .out_data  ({sorter_last, sorter_box})
  );

  // sorter
  logic        sorted;
  logic [8:0]  sorted_count;
  logic        order_req;
  logic [7:0]  order_position;
  logic        order_valid;
  logic [7:0]  order_index;
  logic [63:0] order_box;

  box_sorter u_box_sorter (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (batch_start),
    .map_height (cfg_map_height),
    .map_width  (cfg_map_width),
    .in_valid   (sorter_valid),
    .in_ready   (sorter_ready),
    .in_box     (sorter_box),
    .in_last    (sorter_last),
    .sorted     (sorted),
    .box_count  (sorted_count),
    .rd_req     (order_req),
    .rd_order   (order_position),
    .rd_valid   (order_valid),
    .rd_index   (order_index),
    .rd_box     (order_box)
  );

  // scheduler
  logic                request_valid;
  logic                request_ready;
  logic [1:0]          request_level;
  logic [9:0]          request_row;
  logic [9:0]          request_col;
  logic [5:0]          request_rows;
  logic [4:0]          request_quads;
  logic [5:0]          request_group;
  logic                job_valid;
  logic                job_ready;
  logic                job_window;
  logic [4:0]          job_quads;
  logic                fill_done;
  logic                fill_done_window;
  logic [LANES-1:0]    item_valid;
  logic [LANES-1:0]    item_ready;
  logic [63:0]         item_box;
  logic [1:0]          item_level;
  logic                item_pooled;
  logic [10:0]         item_map_height;
  logic [10:0]         item_map_width;
  logic [7:0]          item_bin;
  logic                item_pair;
  logic                item_window;
  logic [9:0]          item_row;
  logic [9:0]          item_col;
  logic [6:0]          item_word;
  logic                item_out;
  logic                item_subwindow;
  logic [1:0]          item_sample_y;
  logic [1:0]          item_sample_x;
  logic                item_first;
  logic                item_last;
  logic [LANES-1:0]    read_done;
  logic [LANES-1:0]    read_done_window;
  logic [LANES-1:0]    item_done;
  logic [LANES-1:0]    item_done_out;
  logic                stream_valid;
  logic                stream_ready;
  logic                stream_out;
  logic [7:0]          stream_box;
  logic [5:0]          stream_group;
  logic [7:0]          stream_first;
  logic [7:0]          stream_count;
  logic                stream_last;
  logic                stream_done;
  logic                stream_done_out;

  work_scheduler #(.LANES(LANES)) u_work_scheduler (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .start              (batch_start),
    .cfg_pooled         (cfg_pooled),
    .cfg_groups_minus_1 (cfg_groups_minus_1),
    .cfg_map_height     (cfg_map_height),
    .cfg_map_width      (cfg_map_width),
    .sorted             (sorted),
    .box_count          (sorted_count),
    .rd_req             (order_req),
    .rd_order           (order_position),
    .rd_valid           (order_valid),
    .rd_index           (order_index),
    .rd_box             (order_box),
    .fill_req_valid     (request_valid),
    .fill_req_ready     (request_ready),
    .fill_req_level     (request_level),
    .fill_req_row       (request_row),
    .fill_req_col       (request_col),
    .fill_req_rows      (request_rows),
    .fill_req_quads     (request_quads),
    .fill_req_group     (request_group),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_window         (job_window),
    .job_quads          (job_quads),
    .fill_done          (fill_done),
    .fill_done_window   (fill_done_window),
    .item_valid         (item_valid),
    .item_ready         (item_ready),
    .item_box           (item_box),
    .item_level         (item_level),
    .item_pooled        (item_pooled),
    .item_map_height    (item_map_height),
    .item_map_width     (item_map_width),
    .item_bin           (item_bin),
    .item_pair          (item_pair),
    .item_window        (item_window),
    .item_row           (item_row),
    .item_col           (item_col),
    .item_word          (item_word),
    .item_out           (item_out),
    .item_subwindow     (item_subwindow),
    .item_sample_y      (item_sample_y),
    .item_sample_x      (item_sample_x),
    .item_first         (item_first),
    .item_last          (item_last),
    .read_done          (read_done),
    .read_done_window   (read_done_window),
    .item_done          (item_done),
    .item_done_out      (item_done_out),
    .stream_valid       (stream_valid),
    .stream_ready       (stream_ready),
    .stream_out         (stream_out),
    .stream_box         (stream_box),
    .stream_group       (stream_group),
    .stream_first       (stream_first),
    .stream_count       (stream_count),
    .stream_last        (stream_last),
    .stream_done        (stream_done),
    .stream_done_out    (stream_done_out)
  );

  // fill request port
  logic request_out_valid;

  assign fill_req_valid = request_out_valid & core_pin_n;

  skid_buffer #(.WIDTH(39)) u_fill_req_skid (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (request_valid),
    .in_ready  (request_ready),
    .in_data   ({request_level, request_row, request_col, request_rows, request_quads, request_group}),
    .out_valid (request_out_valid),
    .out_ready (fill_req_ready),
    .out_data  ({fill_req_level, fill_req_row, fill_req_col, fill_req_rows, fill_req_quads, fill_req_group})
  );

  // fill beat port: open while a request is unanswered
  logic         fill_open;
  logic [1:0]   fill_outstanding;
  logic         fill_in_ready;
  logic         fill_in_valid;
  logic         request_accept;
  logic         burst_end;
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         beat_last;

  assign request_accept = request_out_valid & fill_req_ready;
  assign fill_in_valid = fill_valid & fill_open;
  assign fill_ready = fill_in_ready & fill_open & core_pin_n;
  assign burst_end = fill_in_valid & fill_in_ready & fill_last;
  assign fill_open = (fill_outstanding != 2'd0);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fill_outstanding <= '0;
    end else if (request_accept && !burst_end) begin
      fill_outstanding <= fill_outstanding + 2'd1;
    end else if (burst_end && !request_accept) begin
      fill_outstanding <= fill_outstanding - 2'd1;
    end
  end

  skid_buffer #(.WIDTH(129)) u_fill_skid (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (fill_in_valid),
    .in_ready  (fill_in_ready),
    .in_data   ({fill_last, fill_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_last, beat_data})
  );

  // window fill and banks
  logic [15:0]  fill_claim;
  logic [15:0]  bank_write_enable;
  logic [7:0]   bank_write_addr;
  logic [127:0] bank_write_data;
  logic [15:0]  bank_read_valid;
  logic [127:0] bank_read_addr;
  logic [511:0] bank_read_data;

  fill_unit u_fill_unit (
    .clk              (clk),
    .rst_n            (core_rst_n),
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
    .claim            (fill_claim),
    .write_enable     (bank_write_enable),
    .write_addr       (bank_write_addr),
    .write_data       (bank_write_data)
  );

  bank_array u_bank_array (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .read_valid   (bank_read_valid),
    .read_addr    (bank_read_addr),
    .write_enable (bank_write_enable),
    .write_addr   (bank_write_addr),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data)
  );

  logic [LANES-1:0]    lane_req_valid;
  logic [4*LANES-1:0]  lane_req_bank;
  logic [8*LANES-1:0]  lane_req_addr;
  logic [LANES-1:0]    lane_credit;
  logic [LANES-1:0]    lane_word_valid;
  logic [32*LANES-1:0] lane_word_data;

  read_crossbar #(.LANES(LANES)) u_read_crossbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .lane_req_valid  (lane_req_valid),
    .lane_req_bank   (lane_req_bank),
    .lane_req_addr   (lane_req_addr),
    .lane_credit     (lane_credit),
    .lane_word_valid (lane_word_valid),
    .lane_word_data  (lane_word_data),
    .claim           (fill_claim),
    .bank_read_valid (bank_read_valid),
    .bank_read_addr  (bank_read_addr),
    .bank_read_data  (bank_read_data)
  );

  // lanes
  logic [LANES-1:0]    point_done;
  logic [LANES-1:0]    write_valid;
  logic [LANES-1:0]    write_ready;
  logic [LANES-1:0]    write_out;
  logic [7*LANES-1:0]  write_word;
  logic [64*LANES-1:0] write_data;
  logic [LANES-1:0]    lane_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    roi_lane #(.LANE_INDEX(lane)) u_lane (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .item_valid       (item_valid[lane]),
      .item_ready       (item_ready[lane]),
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
      .req_valid        (lane_req_valid[lane]),
      .req_bank         (lane_req_bank[4*lane +: 4]),
      .req_addr         (lane_req_addr[8*lane +: 8]),
      .credit           (lane_credit[lane]),
      .word_valid       (lane_word_valid[lane]),
      .word_data        (lane_word_data[32*lane +: 32]),
      .read_done        (read_done[lane]),
      .read_done_window (read_done_window[lane]),
      .item_done        (item_done[lane]),
      .item_done_out    (item_done_out[lane]),
      .point_done       (point_done[lane]),
      .wr_valid         (write_valid[lane]),
      .wr_ready         (write_ready[lane]),
      .wr_out           (write_out[lane]),
      .wr_word          (write_word[7*lane +: 7]),
      .wr_data          (write_data[64*lane +: 64]),
      .busy             (lane_busy[lane])
    );
  end

  // results
  logic         result_valid;
  logic         result_ready;
  logic [127:0] result_data;
  logic [3:0]   result_keep;
  logic [7:0]   result_box;
  logic [5:0]   result_group;
  logic [7:0]   result_bin;
  logic         result_last;
  logic         result_out_valid;

  result_unit #(.LANES(LANES)) u_result_unit (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .wr_valid        (write_valid),
    .wr_ready        (write_ready),
    .wr_out          (write_out),
    .wr_word         (write_word),
    .wr_data         (write_data),
    .stream_valid    (stream_valid),
    .stream_ready    (stream_ready),
    .stream_out      (stream_out),
    .stream_box      (stream_box),
    .stream_group    (stream_group),
    .stream_first    (stream_first),
    .stream_count    (stream_count),
    .stream_last     (stream_last),
    .stream_done     (stream_done),
    .stream_done_out (stream_done_out),
    .beat_valid      (result_valid),
    .beat_ready      (result_ready),
    .beat_data       (result_data),
    .beat_keep       (result_keep),
    .beat_box        (result_box),
    .beat_group      (result_group),
    .beat_bin        (result_bin),
    .beat_last       (result_last)
  );

  assign res_valid = result_out_valid & core_pin_n;

  skid_buffer #(.WIDTH(155)) u_res_skid (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (result_valid),
    .in_ready  (result_ready),
    .in_data   ({result_last, result_keep, result_box, result_group, result_bin, result_data}),
    .out_valid (result_out_valid),
    .out_ready (res_ready),
    .out_data  ({res_last, res_keep, res_box, res_group, res_bin, res_data})
  );

  assign batch_end = result_out_valid & res_ready & res_last;

  // batch counters, cleared when a start is taken
  logic       counting;
  logic [3:0] points_step;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      points_step <= '0;
    end else begin
      points_step <= count_points_of(point_done);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || batch_start) begin
      counting <= 1'b0;
      count_cycles <= '0;
      count_points <= '0;
      count_boxes <= '0;
    end else begin
      if (box_accept && box_port_count == 9'd0) begin
        counting <= 1'b1;
      end
      if (batch_end) begin
        counting <= 1'b0;
      end
      if (counting || (box_accept && box_port_count == 9'd0)) begin
        count_cycles <= count_cycles + 32'd1;
      end
      count_points <= count_points + 32'(points_step);
      if (box_accept) begin
        count_boxes <= count_boxes + 32'd1;
      end
    end
  end

  function automatic logic [3:0] count_points_of(input logic [LANES-1:0] pulses);
    count_points_of = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      count_points_of = count_points_of + 4'(pulses[lane]);
    end
  endfunction

  // core_rst_n is random at the first edges, until the reset pin has passed its
  // synchronizer, so the checks start once core_rst_n has been seen low
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && reset_seen) begin
      assert (!(batch_end && !busy));
      assert (!(start_take && box_open));
      assert (!(batch_end && lane_busy != '0));
    end
  end

endmodule
