module lane_close (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        close_start,
  input  logic        close_zero,
  input  logic [7:0]  close_info,
  input  logic [95:0] accumulator,
  output logic        close_busy,

  input  logic        alloc,
  input  logic [6:0]  alloc_word,
  input  logic        alloc_out,
  input  logic        alloc_pair,
  input  logic        alloc_silent,
  output logic        entry_free,
  output logic [1:0]  entry_index,

  input  logic        silent_done,
  input  logic [1:0]  silent_entry,

  output logic        wr_valid,
  input  logic        wr_ready,
  output logic        wr_out,
  output logic [6:0]  wr_word,
  output logic [63:0] wr_data,
  output logic        item_done,
  output logic        item_done_out,
  output logic        busy
);

  // the four channels and the reciprocal are registered at the close and
  // enter the multiplier one a cycle, so no select stands before it; a sum
  // of at most 16 points of weight 1.0 stays within 22 bits with its sign
  logic [87:0] held;
  logic [2:0]  held_count;
  logic [7:0]  held_info;
  logic [16:0] held_reciprocal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= 3'd0;
    end else if (close_start) begin
      held_count <= 3'd4;
    end else if (held_count != 3'd0) begin
      held_count <= held_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (close_start) begin
      held <= close_zero ? 88'd0 : {accumulator[72 +: 22], accumulator[48 +: 22], accumulator[24 +: 22],
                                    accumulator[0 +: 22]};
      held_info <= close_info;
      held_reciprocal <= reciprocal_of(close_info[3:2], close_info[1:0]);
    end else begin
      held <= {22'd0, held[87:22]};
    end
  end

  // scale by the reciprocal of the point count, in three slices
  logic [21:0] operand;
  logic [7:0]  operand_info;
  logic [1:0]  operand_channel;
  logic [16:0] reciprocal;

  assign operand = held[21:0];
  assign operand_info = held_info;
  assign operand_channel = 2'(3'd4 - held_count);
  assign reciprocal = held_reciprocal;

  logic               scale_valid;
  logic signed [27:0] slice_low;
  logic signed [27:0] slice_mid;
  logic signed [26:0] slice_high;
  logic [1:0]         scale_entry;
  logic [2:0]         scale_byte;
  logic               scale_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= (held_count != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    slice_low <= 28'($signed(operand) * $signed({1'b0, reciprocal[5:0]}));
    slice_mid <= 28'($signed(operand) * $signed({1'b0, reciprocal[11:6]}));
    slice_high <= 27'($signed(operand) * $signed({1'b0, reciprocal[16:12]}));
    scale_entry <= operand_info[7:6];
    scale_byte <= {operand_info[5], operand_channel};
    scale_complete <= operand_info[4] && operand_channel == 2'd3;
  end

  logic               product_valid;
  logic signed [38:0] product;
  logic [1:0]         product_entry;
  logic [2:0]         product_byte;
  logic               product_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    product <= 39'(slice_low) + (39'(slice_mid) <<< 6) + (39'(slice_high) <<< 12);
    product_entry <= scale_entry;
    product_byte <= scale_byte;
    product_complete <= scale_complete;
  end

  // round half to even, saturate to int8
  logic signed [14:0] quotient;
  logic [23:0]        remainder;
  logic               round_up;
  logic signed [14:0] rounded;
  logic [7:0]         result;

  assign quotient = product[38:24];
  assign remainder = product[23:0];
  assign round_up = remainder[23] && ((remainder[22:0] != 23'd0) || quotient[0]);
  assign rounded = quotient + 15'(round_up);
  assign result = (rounded > 15'sd127) ? 8'h7f : (rounded < -15'sd128) ? 8'h80 : rounded[7:0];

  assign close_busy = (held_count != 3'd0) || scale_valid || product_valid;

  // result words, one entry per item in issue order
  logic [63:0] entry_data [3];
  logic [6:0]  entry_word [3];
  logic        entry_out [3];
  logic        entry_pair [3];
  logic        entry_silent [3];
  logic [2:0]  entry_complete;
  logic [1:0]  alloc_index;
  logic [1:0]  drain_index;
  logic [1:0]  entry_count;
  logic        head_ready;
  logic        pop;

  // head entry, with index 3 read as entry 2 so that no read leaves the arrays
  logic [63:0] head_data;
  logic [6:0]  head_word;
  logic        head_out;
  logic        head_pair;
  logic        head_silent;
  logic        head_complete;

  always_comb begin
    if (drain_index[1]) begin
      head_data = entry_data[2];
      head_word = entry_word[2];
      head_out = entry_out[2];
      head_pair = entry_pair[2];
      head_silent = entry_silent[2];
      head_complete = entry_complete[2];
    end else if (drain_index[0]) begin
      head_data = entry_data[1];
      head_word = entry_word[1];
      head_out = entry_out[1];
      head_pair = entry_pair[1];
      head_silent = entry_silent[1];
      head_complete = entry_complete[1];
    end else begin
      head_data = entry_data[0];
      head_word = entry_word[0];
      head_out = entry_out[0];
      head_pair = entry_pair[0];
      head_silent = entry_silent[0];
      head_complete = entry_complete[0];
    end
  end

  assign entry_free = (entry_count != 2'd3);
  assign entry_index = alloc_index;
  assign head_ready = (entry_count != 2'd0) && head_complete;
  assign wr_valid = head_ready && !head_silent;
  assign wr_out = head_out;
  assign wr_word = head_word;
  assign wr_data = {head_pair ? head_data[63:32] : 32'd0, head_data[31:0]};
  assign pop = head_ready && (head_silent || wr_ready);

  for (genvar index = 0; index < 3; index++) begin : gen_entry
    always_ff @(posedge clk) begin
      if (alloc && alloc_index == 2'(index)) begin
        entry_word[index] <= alloc_word;
        entry_out[index] <= alloc_out;
        entry_pair[index] <= alloc_pair;
        entry_silent[index] <= alloc_silent;
      end
    end

    for (genvar slot = 0; slot < 8; slot++) begin : gen_byte
      always_ff @(posedge clk) begin
        if (product_valid && product_entry == 2'(index) && product_byte == 3'(slot)) begin
          entry_data[index][8 * slot +: 8] <= result;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_complete[index] <= 1'b0;
      end else if (alloc && alloc_index == 2'(index)) begin
        entry_complete[index] <= 1'b0;
      end else if ((product_valid && product_complete && product_entry == 2'(index))
                   || (silent_done && silent_entry == 2'(index))) begin
        entry_complete[index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_index <= 2'd0;
      drain_index <= 2'd0;
      entry_count <= 2'd0;
      item_done <= 1'b0;
      item_done_out <= 1'b0;
    end else begin
      if (alloc) begin
        alloc_index <= (alloc_index == 2'd2) ? 2'd0 : alloc_index + 1'b1;
      end
      if (pop) begin
        drain_index <= (drain_index == 2'd2) ? 2'd0 : drain_index + 1'b1;
      end
      entry_count <= entry_count + {1'b0, alloc} - {1'b0, pop};
      item_done <= pop;
      if (pop) begin
        item_done_out <= head_out;
      end
    end
  end

  assign busy = (entry_count != 2'd0) || close_busy;

  // rst_n is random at the first edges, until the reset pin has passed its
  // synchronizer, so the checks start once rst_n has been seen low
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(close_start && held_count > 3'd1));
      for (int channel = 0; channel < 4; channel++) begin
        assert (!close_start || close_zero
                || accumulator[24 * channel + 21 +: 3] == {3{accumulator[24 * channel + 21]}});
      end
      assert (!(alloc && !entry_free));
    end
  end

  // round(65536 / count) for grids of 1 to 4 by 1 to 4 points
  function automatic logic [16:0] reciprocal_of(input logic [1:0] last_row, input logic [1:0] last_col);
    case ((int'(last_row) + 1) * (int'(last_col) + 1))
      1: reciprocal_of = 17'd65536;
      2: reciprocal_of = 17'd32768;
      3: reciprocal_of = 17'd21845;
      4: reciprocal_of = 17'd16384;
      6: reciprocal_of = 17'd10923;
      8: reciprocal_of = 17'd8192;
      9: reciprocal_of = 17'd7282;
      12: reciprocal_of = 17'd5461;
      default: reciprocal_of = 17'd4096;
    endcase
  endfunction

endmodule
