`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 0.703;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n;
  logic aresetn;

  logic box_valid;
  logic box_ready;
  logic [63:0] box_data;
  logic box_last;

  logic fill_req_valid;
  logic fill_req_ready;
  logic [1:0] fill_req_level;
  logic [9:0] fill_req_row;
  logic [9:0] fill_req_col;
  logic [5:0] fill_req_rows;
  logic [4:0] fill_req_quads;
  logic [5:0] fill_req_group;
  logic fill_valid;
  logic fill_ready;
  logic [127:0] fill_data;
  logic fill_last;

  logic res_valid;
  logic res_ready;
  logic [127:0] res_data;
  logic [3:0] res_keep;
  logic [7:0] res_box;
  logic [5:0] res_group;
  logic [7:0] res_bin;
  logic res_last;

  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;

  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  anvil_rae dut (.*);

  // Both clocks change in one process, so that aclk rises in the same time
  // step as clk and neither domain samples the other a delta late.
  always begin
    #(CLK_PERIOD / 2.0);
    clk = 1'b1;
    aclk = ~aclk;
    #(CLK_PERIOD / 2.0);
    clk = 1'b0;
  end

  // control outputs
  function automatic logic control_unknown();
    return $isunknown({box_ready, fill_req_valid, fill_ready, res_valid,
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                       s_axi_rvalid, irq, scan_out});
  endfunction

  initial $timeformat(-9, 3, " ns", 12);

  int errors = 0;
  int checked = 0;
  bit checking = 1'b0;

  // every falling clk edge once the reset has lasted its minimum length
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if (control_unknown()) begin
        errors++;
        if (errors <= 10)
          $display("XCHECK unknown control output at %t: box_ready=%b fill_req_valid=%b fill_ready=%b res_valid=%b awready=%b wready=%b bvalid=%b arready=%b rvalid=%b irq=%b scan_out=%b",
                   $time, box_ready, fill_req_valid, fill_ready, res_valid, s_axi_awready,
                   s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq, scan_out);
      end
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge aclk);
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= address;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hf;
    s_axi_bready <= 1'b1;
    fork
      begin
        do @(posedge aclk); while (!s_axi_awready);
        s_axi_awvalid <= 1'b0;
      end
      begin
        do @(posedge aclk); while (!s_axi_wready);
        s_axi_wvalid <= 1'b0;
      end
    join
    while (!s_axi_bvalid) @(posedge aclk);
    @(posedge aclk);
    s_axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge aclk);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= address;
    s_axi_rready <= 1'b1;
    do @(posedge aclk); while (!s_axi_arready);
    s_axi_arvalid <= 1'b0;
    while (!s_axi_rvalid) @(posedge aclk);
    data = s_axi_rdata;
    @(posedge aclk);
    s_axi_rready <= 1'b0;
  endtask

  logic [31:0] read_data;

  initial begin
    #(CLK_PERIOD * 4000);
    $error("XCHECK FAIL: timed out");
    $finish;
  end

  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    box_valid = 1'b0;
    box_data = '0;
    box_last = 1'b0;
    fill_req_ready = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
    fill_last = 1'b0;
    res_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // minimum reset length, then checked for as long again in reset
    repeat (RESET_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;

    // one register write and read, then idle
    repeat (8) @(posedge clk);
    axi_write(12'h00c, 32'h1);
    axi_read(12'h02c, read_data);
    if ($isunknown(read_data))
      $error("XCHECK FAIL: ID read returned %h", read_data);

    repeat (CHECK_CYCLES) @(posedge clk);

    if (checked < CHECK_CYCLES)
      $error("XCHECK FAIL: only %0d cycles checked", checked);
    else if (errors == 0)
      $display("XCHECK PASS: no control output unknown in %0d cycles from the end of the minimum reset", checked);
    else
      $error("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
