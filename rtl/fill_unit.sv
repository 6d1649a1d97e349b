module fill_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_window,
  input  logic [4:0]   job_quads,
  output logic         fill_done,
  output logic         fill_done_window,
  output logic [15:0]  claim,
  output logic [15:0]  write_enable,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data
);

  // job queue, one entry per outstanding fill request
  logic       job_empty;
  logic       job_full;
  logic [5:0] head_job;
  logic       head_window;
  logic [4:0] head_quads;
  logic       accept;

  sync_fifo #(.WIDTH(6), .DEPTH(2)) u_jobs (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (job_valid && !job_full),
    .push_data ({job_window, job_quads}),
    .pop       (accept && beat_last),
    .pop_data  (head_job),
    .empty     (job_empty),
    .full      (job_full)
  );

  assign job_ready = !job_full;
  assign head_window = head_job[5];
  assign head_quads = head_job[4:0];

  assign beat_ready = !job_empty;
  assign accept = beat_valid && !job_empty;

  // beat position in the window
  logic [4:0] row;
  logic [3:0] quad;
  logic [1:0] group;

  assign group = row[1:0] + quad[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= '0;
      quad <= '0;
    end else if (accept) begin
      if (beat_last) begin
        row <= '0;
        quad <= '0;
      end else if ({1'b0, quad} == head_quads - 5'd1) begin
        row <= row + 1'b1;
        quad <= '0;
      end else begin
        quad <= quad + 1'b1;
      end
    end
  end

  // the four banks of this beat, withheld from the lanes this cycle
  always_comb begin
    claim = '0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (accept && group == 2'(quarter)) begin
        claim[4 * quarter +: 4] = 4'b1111;
      end
    end
  end

  // write register, one cycle ahead of the bank registers
  logic write_last;
  logic write_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
      write_last <= 1'b0;
    end else begin
      write_enable <= claim;
      write_last <= accept && beat_last;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= {head_window, row[4:2], quad};
    write_data <= beat_data;
    write_window <= head_window;
  end

  // done after the last write has reached the macro
  logic bank_last;
  logic bank_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_last <= 1'b0;
      fill_done <= 1'b0;
      fill_done_window <= 1'b0;
    end else begin
      bank_last <= write_last;
      fill_done <= bank_last;
      if (bank_last) begin
        fill_done_window <= bank_window;
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_window <= write_window;
  end

  // rst_n is random at the first edges, until the reset pin has passed its
  // synchronizer, so the checks start once rst_n has been seen low
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && accept && !beat_last) begin
      assert (!(row == 5'd31 && {1'b0, quad} == head_quads - 5'd1));
    end
  end

endmodule
