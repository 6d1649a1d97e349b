module sync_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty,
  output logic             full
);

  localparam int INDEX_WIDTH = (DEPTH > 1) ? index_width(DEPTH) : 1;

  logic [WIDTH-1:0]       entry [DEPTH];
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH:0]   count;

  assign empty = (count == '0);
  assign full = (count == (INDEX_WIDTH + 1)'(DEPTH));

  // indices past the last entry read the last entry, so no read leaves the array
  always_comb begin
    pop_data = entry[DEPTH-1];
    for (int index = 0; index < DEPTH - 1; index++) begin
      if (read_index == INDEX_WIDTH'(index)) begin
        pop_data = entry[index];
      end
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    always_ff @(posedge clk) begin
      if (push && write_index == INDEX_WIDTH'(index)) begin
        entry[index] <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= next_index(write_index);
      end
      if (pop) begin
        read_index <= next_index(read_index);
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // rst_n is random at the first edges, until the reset pin has passed its
  // synchronizer, so the checks start once rst_n has been seen low
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(push && full && !pop));
      assert (!(pop && empty));
    end
  end

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    if (index == INDEX_WIDTH'(DEPTH - 1)) begin
      next_index = '0;
    end else begin
      next_index = index + 1'b1;
    end
  endfunction

  function automatic int index_width(input int depth);
    index_width = 0;
    while ((1 << index_width) < depth) begin
      index_width++;
    end
  endfunction

endmodule
