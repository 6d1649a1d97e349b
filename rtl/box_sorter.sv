module box_sorter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [43:0] map_height,
  input  logic [43:0] map_width,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_box,
  input  logic        in_last,

  output logic        sorted,
  output logic [8:0]  box_count,

  input  logic        rd_req,
  input  logic [7:0]  rd_order,
  output logic        rd_valid,
  output logic [7:0]  rd_index,
  output logic [63:0] rd_box
);

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT,
    DRAIN,
    PREFIX,
    PASS_LOW,
    PASS_HIGH,
    SORTED
  } state_t;

  localparam logic [1:0] TAG_COUNT = 2'd0;
  localparam logic [1:0] TAG_LOW = 2'd1;
  localparam logic [1:0] TAG_HIGH = 2'd2;

  state_t      state;
  logic        in_fire;
  logic        issuing;
  logic        issue_done;
  logic        pipe_busy;
  logic [8:0]  issue_count;
  logic [6:0]  prefix_index;
  logic [8:0]  prefix_low;
  logic [8:0]  prefix_high;
  logic        prefix_write;
  logic [5:0]  prefix_bucket;
  logic [8:0]  prefix_count_low;
  logic [8:0]  prefix_count_high;

  // order tables: low-digit pass result and final order
  logic [7:0]  order_low [256];
  logic [7:0]  order_final [256];

  // bucket counters, later bucket positions
  logic [8:0]  count_low [64];
  logic [8:0]  count_high [32];

  assign in_ready = (state == ACCEPT);
  assign in_fire = in_valid & in_ready;
  assign sorted = (state == SORTED);

  // read sources for both passes
  // stage a: index for the box list (pass high reads it from the low-digit table)
  logic        fetch_valid;
  logic [1:0]  fetch_tag;
  logic [7:0]  fetch_index;
  logic        load_valid;
  logic [1:0]  load_tag;
  logic [7:0]  load_index;
  logic        serve_valid;
  logic        serve_load;

  assign issuing = ((state == PASS_LOW) || (state == PASS_HIGH)) && !issue_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_tag <= TAG_COUNT;
      serve_valid <= 1'b0;
    end else begin
      fetch_valid <= issuing;
      fetch_tag <= (state == PASS_HIGH) ? TAG_HIGH : TAG_LOW;
      serve_valid <= rd_req & sorted;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PASS_HIGH) begin
      fetch_index <= order_low[issue_count[7:0]];
    end else if (sorted) begin
      fetch_index <= order_final[rd_order];
    end else begin
      fetch_index <= issue_count[7:0];
    end
  end

  // box list: written in arrival order, read by both passes and the scheduler
  logic        list_ce;
  logic        list_we;
  logic [7:0]  list_addr;
  logic [63:0] list_rdata;

  assign list_we = in_fire;
  assign list_ce = in_fire | fetch_valid | serve_valid;
  assign list_addr = in_fire ? box_count[7:0] : fetch_index;

  sram_256x64 u_box_list (
    .clk     (clk),
    .ce_in   (list_ce),
    .we_in   (list_we),
    .addr_in (list_addr),
    .wd_in   (in_box),
    .rd_out  (list_rdata)
  );

  // stage b: read data valid for this cycle only, so it is registered at once
  logic        read_valid;
  logic        read_serve;
  logic [1:0]  read_tag;
  logic [7:0]  read_index;
  logic [63:0] load_box;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_serve <= 1'b0;
      read_tag <= TAG_COUNT;
      load_valid <= 1'b0;
      serve_load <= 1'b0;
      load_tag <= TAG_COUNT;
    end else begin
      read_valid <= fetch_valid;
      read_serve <= serve_valid;
      read_tag <= fetch_tag;
      load_valid <= read_valid;
      serve_load <= read_serve;
      load_tag <= read_tag;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= fetch_index;
    load_index <= read_index;
    if (read_valid || read_serve) begin
      load_box <= list_rdata;
    end
  end

  assign rd_valid = serve_load;
  assign rd_index = load_index;
  assign rd_box = load_box;

  // key pipeline, shared by the count and both passes
  logic        key_in_valid;
  logic [63:0] key_in_box;
  logic [1:0]  key_in_tag;
  logic [7:0]  key_in_index;
  logic        geometry_valid;
  logic [1:0]  geometry_level;
  logic [18:0] geometry_fy1;
  logic [18:0] geometry_fx1;
  logic [4:0]  tag_valid;
  logic [1:0]  tag_kind [5];
  logic [7:0]  tag_index [5];

  assign key_in_valid = in_fire | load_valid;
  assign key_in_box = in_fire ? in_box : load_box;
  assign key_in_tag = in_fire ? TAG_COUNT : load_tag;
  assign key_in_index = in_fire ? box_count[7:0] : load_index;

  roi_geometry u_key_geometry (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (key_in_valid),
    .in_box     (key_in_box),
    .in_pooled  (1'b0),
    .in_level   (2'd0),
    .out_valid  (geometry_valid),
    .out_level  (geometry_level),
    .out_fy1    (geometry_fy1),
    .out_fx1    (geometry_fx1),
    .out_bin_h  (),
    .out_bin_w  (),
    .out_grid_h (),
    .out_grid_w (),
    .out_sub_h  (),
    .out_sub_w  ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[3:0], key_in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_kind[0] <= key_in_tag;
    tag_index[0] <= key_in_index;
    for (int stage = 1; stage < 5; stage++) begin
      tag_kind[stage] <= tag_kind[stage-1];
      tag_index[stage] <= tag_index[stage-1];
    end
  end

  // tile of the top-left corner, clamped to the map
  logic [9:0]  last_row;
  logic [9:0]  last_col;
  logic [9:0]  map_row;
  logic [9:0]  map_col;
  logic        key_valid;
  logic [1:0]  key_kind;
  logic [7:0]  key_index;
  logic [10:0] key;

  assign last_row = 10'(map_height[11*geometry_level +: 11] - 11'd1);
  assign last_col = 10'(map_width[11*geometry_level +: 11] - 11'd1);
  assign map_row = (geometry_fy1[18:9] > last_row) ? last_row : geometry_fy1[18:9];
  assign map_col = (geometry_fx1[18:9] > last_col) ? last_col : geometry_fx1[18:9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= geometry_valid;
    end
  end

  always_ff @(posedge clk) begin
    key <= {geometry_level, map_row[9:5], map_col[9:6]};
    key_kind <= tag_kind[4];
    key_index <= tag_index[4];
  end

  // placement: take the bucket position and move it on
  logic [5:0]  bucket_low;
  logic [4:0]  bucket_high;
  logic        place_valid;
  logic        place_final;
  logic [7:0]  place_position;
  logic [7:0]  place_index;

  logic [8:0]  bucket_low_count;
  logic [8:0]  bucket_high_count;
  logic [8:0]  bucket_low_next;
  logic [8:0]  bucket_high_next;

  assign bucket_low = key[5:0];
  assign bucket_high = key[10:6];
  assign bucket_low_count = count_low[bucket_low];
  assign bucket_high_count = count_high[bucket_high];

  // one shared incrementer for each array
  assign bucket_low_next = bucket_low_count + 9'd1;
  assign bucket_high_next = bucket_high_count + 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= key_valid & (key_kind != TAG_COUNT);
    end
  end

  always_ff @(posedge clk) begin
    place_final <= (key_kind == TAG_HIGH);
    place_position <= (key_kind == TAG_HIGH) ? bucket_high_count[7:0] : bucket_low_count[7:0];
    place_index <= key_index;
  end

  always_ff @(posedge clk) begin
    if (place_valid && !place_final) begin
      order_low[place_position] <= place_index;
    end
    if (place_valid && place_final) begin
      order_final[place_position] <= place_index;
    end
  end

  // prefix sum, one bucket a cycle: read a count, then write the running sum in its place
  always_ff @(posedge clk) begin
    prefix_bucket <= prefix_index[5:0];
    prefix_count_low <= count_low[prefix_index[5:0]];
    prefix_count_high <= count_high[prefix_index[4:0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefix_write <= 1'b0;
    end else begin
      prefix_write <= (state == PREFIX) && !prefix_index[6];
    end
  end

  // bucket counters: count, prefix sum, then positions
  always_ff @(posedge clk) begin
    if (start) begin
      for (int bucket = 0; bucket < 64; bucket++) begin
        count_low[bucket] <= '0;
      end
      for (int bucket = 0; bucket < 32; bucket++) begin
        count_high[bucket] <= '0;
      end
    end else if (prefix_write) begin
      count_low[prefix_bucket] <= prefix_low;
      if (!prefix_bucket[5]) begin
        count_high[prefix_bucket[4:0]] <= prefix_high;
      end
    end else if (key_valid) begin
      if (key_kind != TAG_HIGH) begin
        count_low[bucket_low] <= bucket_low_next;
      end
      if (key_kind != TAG_LOW) begin
        count_high[bucket_high] <= bucket_high_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      prefix_low <= '0;
      prefix_high <= '0;
    end else if (prefix_write) begin
      prefix_low <= prefix_low + prefix_count_low;
      if (!prefix_bucket[5]) begin
        prefix_high <= prefix_high + prefix_count_high;
      end
    end
  end

  // sequencing
  assign pipe_busy = fetch_valid | read_valid | load_valid | (|tag_valid) | key_valid | place_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      box_count <= '0;
      issue_count <= '0;
      issue_done <= 1'b0;
      prefix_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ACCEPT;
            box_count <= '0;
          end
        end
        ACCEPT: begin
          if (in_fire) begin
            box_count <= box_count + 9'd1;
            if (in_last || box_count == 9'd255) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          // the last counts of the intake are still in the key pipeline
          if (!pipe_busy) begin
            state <= PREFIX;
            prefix_index <= '0;
          end
        end
        PREFIX: begin
          prefix_index <= prefix_index + 7'd1;
          if (prefix_index[6]) begin
            state <= PASS_LOW;
            issue_count <= '0;
            issue_done <= 1'b0;
          end
        end
        PASS_LOW, PASS_HIGH: begin
          if (issuing) begin
            issue_count <= issue_count + 9'd1;
            if (issue_count + 9'd1 == box_count) begin
              issue_done <= 1'b1;
            end
          end
          if (issue_done && !pipe_busy) begin
            state <= (state == PASS_LOW) ? PASS_HIGH : SORTED;
            issue_count <= '0;
            issue_done <= 1'b0;
          end
        end
        default: begin
          if (start) begin
            state <= ACCEPT;
            box_count <= '0;
          end
        end
      endcase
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
      assert (!(rd_req && !sorted));
      assert (!(in_fire && (fetch_valid || serve_valid)));
    end
  end

endmodule
