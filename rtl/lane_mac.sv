module lane_mac (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        issue,
  input  logic        weight_valid,
  input  logic [18:0] weight_data,
  input  logic        word_valid,
  input  logic [31:0] word_data,

  input  logic        inject_valid,
  input  logic        inject_zero,
  input  logic [7:0]  inject_info,

  input  logic        record_valid,
  input  logic        record_window,
  input  logic        record_silent,
  input  logic [1:0]  record_entry,
  output logic        record_full,

  output logic        read_done,
  output logic        read_done_window,
  output logic        silent_done,
  output logic [1:0]  silent_entry,

  output logic        close_start,
  output logic        close_zero,
  output logic [7:0]  close_info,
  output logic [95:0] accumulator,
  input  logic        close_busy,
  output logic        drained,
  output logic        busy
);

  // weights wait here for their corner words, which return in issue order
  logic        weight_empty;
  logic        weight_full;
  logic [18:0] weight_head;

  sync_fifo #(.WIDTH(19), .DEPTH(6)) u_weights (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (weight_valid),
    .push_data (weight_data),
    .pop       (word_valid),
    .pop_data  (weight_head),
    .empty     (weight_empty),
    .full      (weight_full)
  );

  // reads issued and not yet returned; at most six with two credits
  logic [2:0] outstanding;
  logic [2:0] outstanding_next;

  assign outstanding_next = outstanding + {2'd0, issue} - {2'd0, word_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // corner word and weight, product, accumulate
  logic        word_q_valid;
  logic [31:0] word_q;
  logic [18:0] weight_q;
  logic        product_valid;
  logic [15:0] product [4];
  logic        product_first;
  logic        product_close;
  logic [7:0]  product_info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_q_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      word_q_valid <= word_valid;
      product_valid <= word_q_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      word_q <= word_data;
      weight_q <= weight_head;
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : gen_channel
    logic signed [23:0] sum;

    always_ff @(posedge clk) begin
      if (word_q_valid) begin
        product[channel] <= 16'($signed(word_q[8 * channel +: 8]) * $signed({1'b0, weight_q[18:10]}));
      end
    end

    // the first word of a bin replaces the sum
    assign sum = (product_first ? 24'sd0 : $signed(accumulator[24 * channel +: 24]))
               + 24'($signed(product[channel]));

    always_ff @(posedge clk) begin
      if (product_valid) begin
        accumulator[24 * channel +: 24] <= sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_q_valid) begin
      product_first <= weight_q[9];
      product_close <= weight_q[8];
      product_info <= weight_q[7:0];
    end
  end

  // bin close, from the last word of a bin or from a bin with no word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_start <= 1'b0;
    end else begin
      close_start <= (product_valid && product_close) || inject_valid;
    end
  end

  always_ff @(posedge clk) begin
    close_zero <= inject_valid && inject_zero;
    close_info <= inject_valid ? inject_info : product_info;
  end

  assign drained = (outstanding == 3'd0) && !word_q_valid && !product_valid && !close_start && !close_busy;

  // read completion per item: each record counts down the reads that were
  // outstanding when its item ended
  logic       record_valid_q [2];
  logic [2:0] record_count [2];
  logic       record_window_q [2];
  logic       record_silent_q [2];
  logic [1:0] record_entry_q [2];
  logic       record_fire;
  logic [2:0] count_after [2];

  assign record_full = record_valid_q[1];
  assign record_fire = record_valid_q[0] && (record_count[0] == 3'd0);

  for (genvar index = 0; index < 2; index++) begin : gen_count
    assign count_after[index] = record_count[index] - {2'd0, word_valid && record_count[index] != 3'd0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q[0] <= 1'b0;
      record_valid_q[1] <= 1'b0;
    end else begin
      if (record_fire) begin
        record_valid_q[0] <= record_valid_q[1] || record_valid;
        record_valid_q[1] <= record_valid_q[1] && record_valid;
      end else if (record_valid) begin
        record_valid_q[0] <= 1'b1;
        record_valid_q[1] <= record_valid_q[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_fire) begin
      if (record_valid_q[1]) begin
        record_count[0] <= count_after[1];
        record_window_q[0] <= record_window_q[1];
        record_silent_q[0] <= record_silent_q[1];
        record_entry_q[0] <= record_entry_q[1];
      end else begin
        record_count[0] <= outstanding_next;
        record_window_q[0] <= record_window;
        record_silent_q[0] <= record_silent;
        record_entry_q[0] <= record_entry;
      end
      record_count[1] <= outstanding_next;
      record_window_q[1] <= record_window;
      record_silent_q[1] <= record_silent;
      record_entry_q[1] <= record_entry;
    end else begin
      if (record_valid && !record_valid_q[0]) begin
        record_count[0] <= outstanding_next;
        record_window_q[0] <= record_window;
        record_silent_q[0] <= record_silent;
        record_entry_q[0] <= record_entry;
      end else begin
        record_count[0] <= count_after[0];
      end
      if (record_valid && record_valid_q[0]) begin
        record_count[1] <= outstanding_next;
        record_window_q[1] <= record_window;
        record_silent_q[1] <= record_silent;
        record_entry_q[1] <= record_entry;
      end else begin
        record_count[1] <= count_after[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      read_done_window <= 1'b0;
      silent_done <= 1'b0;
    end else begin
      read_done <= record_fire;
      if (record_fire) begin
        read_done_window <= record_window_q[0];
      end
      silent_done <= record_fire && record_silent_q[0];
    end
  end

  always_ff @(posedge clk) begin
    silent_entry <= record_entry_q[0];
  end

  assign busy = (outstanding != 3'd0) || !weight_empty || word_q_valid || product_valid || close_start
             || record_valid_q[0];

  // rst_n is random at the first edges, until the reset pin has passed its
  // synchronizer, so the checks start once rst_n has been seen low
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(word_valid && outstanding == 3'd0));
      assert (!(word_valid && weight_empty));
      assert (!(record_valid && record_full && !record_fire));
      assert (outstanding <= 3'd6);
      assert (!(weight_valid && weight_full));
      assert (!(inject_valid && (product_valid || close_start)));
    end
  end

endmodule
