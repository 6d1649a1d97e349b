`timescale 1ns/1ps

module scan_capture_tb;

  localparam real SHIFT_PERIOD = 5.0;
  localparam int CHAINS = 16;

  logic scan_en = 1'b1;

  // ports, input packing and the block
  `include "scan_capture_ports.svh"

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
