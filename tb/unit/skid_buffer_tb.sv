module skid_buffer_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid;
  logic        in_ready;
  logic [15:0] in_data;
  logic        out_valid;
  logic        out_ready;
  logic [15:0] out_data;
  logic [15:0] sent;
  logic [15:0] expected;
  int          cycles;
  int          errors;

  skid_buffer #(.WIDTH(16)) dut (.*);

  always #5 clk = ~clk;

  // random source and sink, checked for order and loss
  initial begin
    in_valid = 1'b0;
    out_ready = 1'b0;
    in_data = '0;
    sent = '0;
    expected = '0;
    errors = 0;
    cycles = 0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4000) begin
      @(posedge clk);
      cycles++;
      if (out_valid && out_ready) begin
        if (out_data != expected) begin
          errors++;
        end
        expected <= expected + 16'd1;
      end
      if (in_valid && in_ready) begin
        sent <= sent + 16'd1;
      end
      #1;
      in_valid = (cycles < 2000) ? ($urandom_range(3) != 0) : 1'b1;
      in_data = sent;
      out_ready = (cycles < 2000) ? ($urandom_range(3) != 0) : 1'b1;
    end
    if (errors != 0 || expected < 16'd3000) begin
      $display("BENCH FAIL errors %0d received %0d", errors, expected);
    end else begin
      $display("received %0d, full rate in the second half", expected);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
