// five-cycle pipeline: out_valid follows in_valid by five clocks, one box a
// cycle, no stall
module roi_geometry #(
  parameter bit LEVEL_FROM_AREA = 1'b1,
  parameter bit HELD_INPUT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_box,
  input  logic        in_pooled,
  input  logic [1:0]  in_level,
  output logic        out_valid,
  output logic [1:0]  out_level,
  output logic [18:0] out_fy1,
  output logic [18:0] out_fx1,
  output logic [16:0] out_bin_h,
  output logic [16:0] out_bin_w,
  output logic [2:0]  out_grid_h,
  output logic [2:0]  out_grid_w,
  output logic [16:0] out_sub_h,
  output logic [16:0] out_sub_w
);

  localparam logic [31:0] AREA_P3 = 32'd3211264;
  localparam logic [31:0] AREA_P4 = 32'd12845056;
  localparam logic [31:0] AREA_P5 = 32'd51380224;

  logic [4:0] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[3:0], in_valid};
    end
  end

  assign out_valid = valid_q[4];

  // stage 1: size, at least one pixel
  logic [16:0] width_diff;
  logic [16:0] height_diff;
  logic        width_small;
  logic        height_small;

  assign width_diff = {1'b0, in_box[47:32]} - {1'b0, in_box[15:0]};
  assign height_diff = {1'b0, in_box[63:48]} - {1'b0, in_box[31:16]};
  assign width_small = width_diff[16] | (width_diff[15:4] == 12'd0);
  assign height_small = height_diff[16] | (height_diff[15:4] == 12'd0);

  logic [15:0] s1_width;
  logic [15:0] s1_height;
  logic [15:0] s1_x1;
  logic [15:0] s1_y1;
  logic        s1_pooled;
  logic [1:0]  s1_level;

  always_ff @(posedge clk) begin
    s1_width <= width_small ? 16'd16 : width_diff[15:0];
    s1_height <= height_small ? 16'd16 : height_diff[15:0];
  end

  // where the box stays on the inputs until the results are taken (the
  // lane), the fields that only travel along are read from the inputs
  if (HELD_INPUT) begin : gen_held_1
    assign s1_x1 = in_box[15:0];
    assign s1_y1 = in_box[31:16];
    assign s1_pooled = in_pooled;
    assign s1_level = in_level;
  end else begin : gen_staged_1
    always_ff @(posedge clk) begin
      s1_x1 <= in_box[15:0];
      s1_y1 <= in_box[31:16];
      s1_pooled <= in_pooled;
      s1_level <= in_level;
    end
  end

  // stage 2: size times the reciprocal of 7, area halves
  logic [29:0] s2_height_scaled;
  logic [29:0] s2_width_scaled;
  logic [15:0] s2_height;
  logic [15:0] s2_width;
  logic [15:0] s2_x1;
  logic [15:0] s2_y1;
  logic        s2_pooled;
  logic [1:0]  s2_level;
  logic [23:0] s2_area_low;
  logic [23:0] s2_area_high;

  always_ff @(posedge clk) begin
    s2_height_scaled <= 30'(s1_height * 14'd9363);
    s2_width_scaled <= 30'(s1_width * 14'd9363);
  end

  if (HELD_INPUT) begin : gen_held_2
    assign s2_height = s1_height;
    assign s2_width = s1_width;
    assign s2_x1 = s1_x1;
    assign s2_y1 = s1_y1;
    assign s2_pooled = s1_pooled;
    assign s2_level = s1_level;
  end else begin : gen_staged_2
    always_ff @(posedge clk) begin
      s2_height <= s1_height;
      s2_width <= s1_width;
      s2_x1 <= s1_x1;
      s2_y1 <= s1_y1;
      s2_pooled <= s1_pooled;
      s2_level <= s1_level;
    end
  end

  if (LEVEL_FROM_AREA) begin : gen_area
    always_ff @(posedge clk) begin
      s2_area_low <= 24'(s1_width[7:0] * s1_height);
      s2_area_high <= 24'(s1_width[15:8] * s1_height);
    end
  end else begin : gen_no_area
    assign s2_area_low = '0;
    assign s2_area_high = '0;
  end

  // stage 3: level; scaled size in units of 2^-17 of the bin
  // 4682 = 9364 / 2, so the pooled-14 product is (9363 h + h) / 2
  logic [31:0] area;
  logic [1:0]  area_level;

  assign area = {8'd0, s2_area_low} + {s2_area_high, 8'd0};
  assign area_level = (area < AREA_P3) ? 2'd0 : (area < AREA_P4) ? 2'd1 : (area < AREA_P5) ? 2'd2 : 2'd3;

  logic [30:0] height_scaled;
  logic [30:0] width_scaled;
  logic [16:0] s3_height_scaled;
  logic [16:0] s3_width_scaled;
  logic [15:0] s3_x1;
  logic [15:0] s3_y1;
  logic [1:0]  s3_level;

  assign height_scaled = s2_pooled ? {1'b0, s2_height_scaled} + {15'd0, s2_height} : {s2_height_scaled, 1'b0};
  assign width_scaled = s2_pooled ? {1'b0, s2_width_scaled} + {15'd0, s2_width} : {s2_width_scaled, 1'b0};

  always_ff @(posedge clk) begin
    s3_height_scaled <= height_scaled[30:14];
    s3_width_scaled <= width_scaled[30:14];
  end

  if (HELD_INPUT) begin : gen_held_3
    assign s3_x1 = s2_x1;
    assign s3_y1 = s2_y1;
  end else begin : gen_staged_3
    always_ff @(posedge clk) begin
      s3_x1 <= s2_x1;
      s3_y1 <= s2_y1;
    end
  end

  if (HELD_INPUT && !LEVEL_FROM_AREA) begin : gen_held_level
    assign s3_level = s2_level;
  end else begin : gen_staged_level
    always_ff @(posedge clk) begin
      s3_level <= LEVEL_FROM_AREA ? area_level : s2_level;
    end
  end

  // stage 4: bin size, grid and origin after the level shift
  logic [16:0] bin_h_raw;
  logic [16:0] bin_w_raw;
  logic [16:0] bin_h;
  logic [16:0] bin_w;
  logic [18:0] fy1;
  logic [18:0] fx1;

  always_comb begin
    case (s3_level)
      2'd0: begin
        bin_h_raw = s3_height_scaled;
        bin_w_raw = s3_width_scaled;
        fy1 = {s3_y1, 3'd0};
        fx1 = {s3_x1, 3'd0};
      end
      2'd1: begin
        bin_h_raw = {1'b0, s3_height_scaled[16:1]};
        bin_w_raw = {1'b0, s3_width_scaled[16:1]};
        fy1 = {1'b0, s3_y1, 2'd0};
        fx1 = {1'b0, s3_x1, 2'd0};
      end
      2'd2: begin
        bin_h_raw = {2'd0, s3_height_scaled[16:2]};
        bin_w_raw = {2'd0, s3_width_scaled[16:2]};
        fy1 = {2'd0, s3_y1, 1'b0};
        fx1 = {2'd0, s3_x1, 1'b0};
      end
      default: begin
        bin_h_raw = {3'd0, s3_height_scaled[16:3]};
        bin_w_raw = {3'd0, s3_width_scaled[16:3]};
        fy1 = {3'd0, s3_y1};
        fx1 = {3'd0, s3_x1};
      end
    endcase
  end

  assign bin_h = {bin_h_raw[16:1], bin_h_raw[0] | (bin_h_raw == 17'd0)};
  assign bin_w = {bin_w_raw[16:1], bin_w_raw[0] | (bin_w_raw == 17'd0)};

  logic [16:0] s4_bin_h;
  logic [16:0] s4_bin_w;
  logic [2:0]  s4_grid_h;
  logic [2:0]  s4_grid_w;
  logic [18:0] s4_fy1;
  logic [18:0] s4_fx1;
  logic [1:0]  s4_level;

  always_ff @(posedge clk) begin
    s4_bin_h <= bin_h;
    s4_bin_w <= bin_w;
    s4_grid_h <= grid_of(bin_h);
    s4_grid_w <= grid_of(bin_w);
  end

  if (HELD_INPUT) begin : gen_held_4
    assign s4_fy1 = fy1;
    assign s4_fx1 = fx1;
    assign s4_level = s3_level;
  end else begin : gen_staged_4
    always_ff @(posedge clk) begin
      s4_fy1 <= fy1;
      s4_fx1 <= fx1;
      s4_level <= s3_level;
    end
  end

  // stage 5: sample step
  always_ff @(posedge clk) begin
    out_sub_h <= step_of(s4_bin_h, s4_grid_h);
    out_sub_w <= step_of(s4_bin_w, s4_grid_w);
    out_fy1 <= s4_fy1;
    out_fx1 <= s4_fx1;
  end

  if (HELD_INPUT) begin : gen_held_5
    assign out_bin_h = s4_bin_h;
    assign out_bin_w = s4_bin_w;
    assign out_grid_h = s4_grid_h;
    assign out_grid_w = s4_grid_w;
    assign out_level = s4_level;
  end else begin : gen_staged_5
    always_ff @(posedge clk) begin
      out_bin_h <= s4_bin_h;
      out_bin_w <= s4_bin_w;
      out_grid_h <= s4_grid_h;
      out_grid_w <= s4_grid_w;
      out_level <= s4_level;
    end
  end

  // ceil(bin / 512), from 1 to 4
  function automatic logic [2:0] grid_of(input logic [16:0] bin);
    if (bin > 17'd1536) begin
      grid_of = 3'd4;
    end else if (bin > 17'd1024) begin
      grid_of = 3'd3;
    end else if (bin > 17'd512) begin
      grid_of = 3'd2;
    end else begin
      grid_of = 3'd1;
    end
  endfunction

  // a grid of three only occurs for bins of 1025 to 1536, so 11 bits suffice
  function automatic logic [16:0] step_of(input logic [16:0] bin, input logic [2:0] grid);
    logic [10:0] third;
    third = 11'((bin[10:0] * 27'd21846) >> 16);
    case (grid)
      3'd1: step_of = bin;
      3'd2: step_of = {1'b0, bin[16:1]};
      3'd3: step_of = {6'd0, third};
      default: step_of = {2'd0, bin[16:2]};
    endcase
  endfunction

endmodule
