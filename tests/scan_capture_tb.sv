`timescale 1ns/1ps

module scan_capture_tb;

  localparam real SHIFT_PERIOD = 5.0;
  localparam int CHAINS = 16;
  localparam int INPUT_BITS = 269;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;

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

  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // functional inputs, in the order of the reference bench
  logic [INPUT_BITS-1:0] inputs = '0;
  assign {box_valid, box_data, box_last, fill_req_ready, fill_valid, fill_data, fill_last, res_ready,
          s_axi_awvalid, s_axi_awaddr, s_axi_awprot, s_axi_wvalid, s_axi_wdata, s_axi_wstrb,
          s_axi_bready, s_axi_arvalid, s_axi_araddr, s_axi_arprot, s_axi_rready} = inputs;

  anvil_rae dut (.*);

  // both clocks at the shift period, rising together
  always begin
    #(SHIFT_PERIOD / 2.0);
    clk = 1'b1;
    aclk = 1'b1;
    #(SHIFT_PERIOD / 2.0);
    clk = 1'b0;
    aclk = 1'b0;
  end

  // chain lengths, parity in bit 16
  logic [16:0] chain_word [CHAINS];
  int length [CHAINS];
  int longest = 0;

  int patterns = 8;
  string chain_file;
  string response_file;
  int responses;
  logic load [CHAINS][];
  logic unload [CHAINS][];
  int unknown_bits = 0;
  realtime phase_start;

  function automatic string bits(input logic values []);
    string text = "";
    foreach (values[index])
      text = {text, $sformatf("%b", values[index])};
    return text;
  endfunction

  initial $timeformat(-9, 1, " ns", 10);

  initial begin
    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "SCAN CAPTURE FAIL: no +chains=FILE");
    if (!$value$plusargs("responses=%s", response_file))
      $fatal(1, "SCAN CAPTURE FAIL: no +responses=FILE");
    void'($value$plusargs("patterns=%d", patterns));
    if (patterns < 1)
      $fatal(1, "SCAN CAPTURE FAIL: %0d patterns", patterns);
    chain_word = '{default: 'x};
    $readmemh(chain_file, chain_word);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_word[chain]) || chain_word[chain][15:0] == 0)
        $fatal(1, "SCAN CAPTURE FAIL: no length for chain %0d in %s", chain, chain_file);
      length[chain] = chain_word[chain][15:0];
      if (length[chain] > longest)
        longest = length[chain];
      load[chain] = new[length[chain]];
      unload[chain] = new[length[chain]];
    end
    responses = $fopen(response_file, "w");
    if (responses == 0)
      $fatal(1, "SCAN CAPTURE FAIL: cannot write %s", response_file);
    $fdisplay(responses, "// written by scan_capture_tb, positions counted from scan_in");

    // Each phase shifts in the next pattern while the previous response
    // comes out, then gives one capture edge. Before shift k the chain output
    // holds position length-1-k, and the bit applied then ends at position
    // longest-1-k.
    for (int phase = 0; phase <= patterns; phase++) begin
      phase_start = $realtime;
      if (phase < patterns) begin
        foreach (load[chain, position])
          load[chain][position] = $urandom_range(1);
      end

      for (int shift = 0; shift < longest; shift++) begin
        @(negedge clk);
        if (shift == 0) begin
          scan_en = 1'b1;
          if (phase < patterns) begin
            for (int index = 0; index < INPUT_BITS; index++)
              inputs[index] = $urandom_range(1);
            $fdisplay(responses, "inputs %0d %h", phase, inputs);
            for (int chain = 0; chain < CHAINS; chain++)
              $fdisplay(responses, "load %0d %0d %s", phase, chain, bits(load[chain]));
          end
        end
        #(SHIFT_PERIOD / 10.0);
        for (int chain = 0; chain < CHAINS; chain++) begin
          automatic int position = longest - 1 - shift;
          if (shift < length[chain])
            unload[chain][length[chain] - 1 - shift] = scan_out[chain];
          if (phase < patterns && position < length[chain])
            scan_in[chain] = load[chain][position];
          else
            scan_in[chain] = $urandom_range(1);
        end
      end

      if (phase > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < length[chain]; position++)
            unknown_bits += $isunknown(unload[chain][position]);
          $fdisplay(responses, "unload %0d %0d %s", phase - 1, chain, bits(unload[chain]));
        end
      end

      // exactly one edge with scan_en low
      if (phase < patterns) begin
        @(negedge clk);
        scan_en = 1'b0;
        @(posedge clk);
        $display("SCAN CAPTURE pattern %0d captured at %t after %.0f ns of shift", phase, $realtime,
                 $realtime - phase_start);
      end
    end

    $fdisplay(responses, "end %0d", patterns);
    $fclose(responses);
    $display("SCAN CAPTURE shifted: %0d patterns through %0d chains of up to %0d flops at %.1f ns, %0d unknown bits out",
             patterns, CHAINS, longest, SHIFT_PERIOD, unknown_bits);
    $finish;
  end

endmodule
