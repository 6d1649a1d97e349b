`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 5.0;
  localparam int CHAINS = 16;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic box_ready;
  logic fill_req_valid;
  logic [1:0] fill_req_level;
  logic [9:0] fill_req_row;
  logic [9:0] fill_req_col;
  logic [5:0] fill_req_rows;
  logic [4:0] fill_req_quads;
  logic [5:0] fill_req_group;
  logic fill_ready;
  logic res_valid;
  logic [127:0] res_data;
  logic [3:0] res_keep;
  logic [7:0] res_box;
  logic [5:0] res_group;
  logic [7:0] res_bin;
  logic res_last;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;

  // functional inputs idle
  anvil_rae dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .box_valid      (1'b0),
    .box_ready      (box_ready),
    .box_data       (64'd0),
    .box_last       (1'b0),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (1'b0),
    .fill_req_level (fill_req_level),
    .fill_req_row   (fill_req_row),
    .fill_req_col   (fill_req_col),
    .fill_req_rows  (fill_req_rows),
    .fill_req_quads (fill_req_quads),
    .fill_req_group (fill_req_group),
    .fill_valid     (1'b0),
    .fill_ready     (fill_ready),
    .fill_data      (128'd0),
    .fill_last      (1'b0),
    .res_valid      (res_valid),
    .res_ready      (1'b0),
    .res_data       (res_data),
    .res_keep       (res_keep),
    .res_box        (res_box),
    .res_group      (res_group),
    .res_bin        (res_bin),
    .res_last       (res_last),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (12'd0),
    .s_axi_awprot   (3'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b0),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (12'd0),
    .s_axi_arprot   (3'd0),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b0),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // both clocks at the shift period, rising together
  bit clocks_on = 1'b1;
  always begin
    #(SHIFT_PERIOD / 2.0);
    if (clocks_on) begin
      clk = 1'b1;
      aclk = 1'b1;
    end
    #(SHIFT_PERIOD / 2.0);
    clk = 1'b0;
    aclk = 1'b0;
  end

  // chain lengths, parity in bit 16
  logic [16:0] chain_word [CHAINS];
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int shifts;

  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int errors = 0;
  string chain_file;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    chain_word = '{default: 'x};
    $readmemh(chain_file, chain_word);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_word[chain]) || chain_word[chain][15:0] == 0)
        $fatal(1, "SCAN FAIL: no length for chain %0d in %s", chain, chain_file);
      length[chain] = chain_word[chain][15:0];
      invert[chain] = chain_word[chain][16];
      if (length[chain] > longest)
        longest = length[chain];
    end

    // every chain sees its own random sequence, twice as long as the longest chain
    shifts = 2 * longest + 64;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[shifts];
      for (int shift = 0; shift < shifts; shift++)
        pattern[chain][shift] = $urandom_range(1);
    end

    // Before shift k the chain output holds the bit shifted in length cycles
    // earlier; scan_in then takes bit k for the rising edge that follows.
    for (int shift = 0; shift < shifts; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][shift - length[chain]] ^ invert[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("SCAN chain %0d shift %0d: scan_out %b, expected %b", chain, shift,
                       scan_out[chain], pattern[chain][shift - length[chain]] ^ invert[chain]);
          end
        end
        scan_in[chain] = pattern[chain][shift];
      end
    end

    // outputs held low outside shift
    @(negedge clk);
    clocks_on = 1'b0;
    scan_en = 1'b0;
    #1;
    if (scan_out !== '0) begin
      errors++;
      $display("SCAN scan_out is %b with scan_en low", scan_out);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %2d: %4d flops, %s, %4d bits compared, %0d mismatches", chain,
               length[chain], invert[chain] ? "inverting" : "non-inverting", compared[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] <= length[chain])
        errors++;
    end
    if (errors == 0)
      $display("SCAN PASS: %0d chains shifted %0d cycles at %.1f ns", CHAINS, shifts, SHIFT_PERIOD);
    else
      $error("SCAN FAIL: %0d chains or checks failed", errors);
    $finish;
  end

endmodule
