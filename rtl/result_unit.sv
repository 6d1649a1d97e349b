module result_unit #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [LANES-1:0]    wr_valid,
  output logic [LANES-1:0]    wr_ready,
  input  logic [LANES-1:0]    wr_out,
  input  logic [7*LANES-1:0]  wr_word,
  input  logic [64*LANES-1:0] wr_data,

  input  logic                stream_valid,
  output logic                stream_ready,
  input  logic                stream_out,
  input  logic [7:0]          stream_box,
  input  logic [5:0]          stream_group,
  input  logic [7:0]          stream_first,
  input  logic [7:0]          stream_count,
  input  logic                stream_last,
  output logic                stream_done,
  output logic                stream_done_out,

  output logic                beat_valid,
  input  logic                beat_ready,
  output logic [127:0]        beat_data,
  output logic [3:0]          beat_keep,
  output logic [7:0]          beat_box,
  output logic [5:0]          beat_group,
  output logic [7:0]          beat_bin,
  output logic                beat_last
);

  // lowest requester at or above the rotating mask, else the lowest overall
  function automatic logic [LANES-1:0] pick_rotating(input logic [LANES-1:0] request, input logic [LANES-1:0] mask);
    logic [LANES-1:0] masked;
    logic [LANES-1:0] chosen;
    masked = request & mask;
    chosen = (masked != '0) ? masked : request;
    pick_rotating = chosen & (~chosen + 1'b1);
  endfunction

  // lanes above the granted one come first next time
  function automatic logic [LANES-1:0] mask_after(input logic [LANES-1:0] grant);
    mask_after = ~((grant << 1) - 1'b1) & ~grant;
  endfunction

  logic [LANES-1:0] grant [2];
  logic [LANES-1:0] priority_mask [2];
  logic [1:0]       write_valid;
  logic [6:0]       write_word [2];
  logic [63:0]      write_data [2];
  logic [1:0]       read_enable;
  logic [7:0]       read_word;
  logic [63:0]      buffer_rdata [2];

  assign wr_ready = grant[0] | grant[1];

  // lane write arbitration and capture, one write per buffer a cycle
  for (genvar buffer = 0; buffer < 2; buffer++) begin : gen_write
    logic [LANES-1:0] request;
    logic [LANES-1:0] pick;
    logic [6:0]       granted_word;
    logic [63:0]      granted_data;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_request
      assign request[lane] = wr_valid[lane] & (wr_out[lane] == buffer[0]) & ~grant[buffer][lane];
    end

    assign pick = pick_rotating(request, priority_mask[buffer]);

    always_comb begin
      granted_word = '0;
      granted_data = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        granted_word = granted_word | (wr_word[7*lane +: 7] & {7{grant[buffer][lane]}});
        granted_data = granted_data | (wr_data[64*lane +: 64] & {64{grant[buffer][lane]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant[buffer] <= '0;
        priority_mask[buffer] <= '1;
        write_valid[buffer] <= 1'b0;
      end else begin
        grant[buffer] <= pick;
        if (pick != '0) begin
          priority_mask[buffer] <= mask_after(pick);
        end
        write_valid[buffer] <= (grant[buffer] != '0);
      end
    end

    always_ff @(posedge clk) begin
      if (grant[buffer] != '0) begin
        write_word[buffer] <= granted_word;
        write_data[buffer] <= granted_data;
      end
    end

    sram_256x64 out_buffer (
      .clk     (clk),
      .ce_in   (write_valid[buffer] | read_enable[buffer]),
      .we_in   (write_valid[buffer]),
      .addr_in (write_valid[buffer] ? {1'b0, write_word[buffer]} : read_word),
      .wd_in   (write_data[buffer]),
      .rd_out  (buffer_rdata[buffer])
    );
  end

  // streaming of one completed pass
  logic        streaming;
  logic        current_out;
  logic [7:0]  current_box;
  logic [5:0]  current_group;
  logic [7:0]  current_first;
  logic [7:0]  current_count;
  logic        current_last;
  logic [7:0]  word_end;
  logic        issue;
  logic        rewind;
  logic        returned_valid;
  logic [7:0]  returned_word;
  logic [63:0] returned_data;
  logic [63:0] low_word;
  logic [5:0]  beat_index;
  logic [7:0]  beat_start;
  logic        beat_final;
  logic        beat_fire;
  logic        writes_idle;

  // the last lane writes of the pass may still be on their way to the macro
  assign writes_idle = (stream_out ? (grant[1] == '0) && !write_valid[1] : (grant[0] == '0) && !write_valid[0]);
  assign stream_ready = !streaming & writes_idle;

  assign returned_data = buffer_rdata[current_out];
  assign beat_index = returned_word[6:1];
  assign beat_start = {beat_index, 2'b00};
  assign beat_final = (returned_word + 8'd1 == word_end);

  // a beat that the port cannot take now is dropped and its two words are read again
  assign beat_valid = returned_valid & returned_word[0];
  assign beat_fire = beat_valid & beat_ready;
  assign rewind = beat_valid & ~beat_ready;
  assign issue = streaming & (read_word != word_end) & ~rewind;

  always_comb begin
    read_enable = 2'b00;
    read_enable[current_out] = issue;
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      beat_keep[slot] = ({1'b0, beat_start} + 9'(slot)) < {1'b0, current_count};
    end
  end

  assign beat_data = {returned_data[63:32] & {32{beat_keep[3]}},
                      returned_data[31:0] & {32{beat_keep[2]}},
                      low_word[63:32] & {32{beat_keep[1]}},
                      low_word[31:0] & {32{beat_keep[0]}}};
  assign beat_box = current_box;
  assign beat_group = current_group;
  assign beat_bin = current_first + beat_start;
  assign beat_last = current_last & beat_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      returned_valid <= 1'b0;
      read_word <= '0;
      stream_done <= 1'b0;
      current_out <= 1'b0;
    end else begin
      stream_done <= 1'b0;
      returned_valid <= issue;
      if (stream_valid && stream_ready) begin
        streaming <= 1'b1;
        current_out <= stream_out;
        read_word <= '0;
      end else if (rewind) begin
        read_word <= returned_word - 8'd1;
      end else if (issue) begin
        read_word <= read_word + 8'd1;
      end
      if (beat_fire && beat_final) begin
        streaming <= 1'b0;
        stream_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    returned_word <= read_word;
    if (returned_valid && !returned_word[0]) begin
      low_word <= returned_data;
    end
    if (stream_valid && stream_ready) begin
      current_box <= stream_box;
      current_group <= stream_group;
      current_first <= stream_first;
      current_count <= stream_count;
      current_last <= stream_last;
      word_end <= {{1'b0, stream_count[7:2]} + {6'd0, stream_count[1] | stream_count[0]}, 1'b0};
    end
  end

  assign stream_done_out = current_out;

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
      assert (!(streaming && write_valid[current_out]));
      assert (!(stream_valid && stream_ready && stream_count == 8'd0));
    end
  end

endmodule
