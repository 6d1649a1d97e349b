`timescale 1ns/1ps

module scan_capture_reference_tb;

  localparam int CHAINS = 16;
  localparam int REPORTED = 10;

  logic scan_en = 1'b0;

  // ports, input packing and the block
  `include "scan_capture_ports.svh"

  // flop list, state, load and read tasks of the reference, written by scan_map.py
  `include "reference_flops.svh"

  logic loaded [FLOPS];
  logic captured [FLOPS];

  // responses of the final netlist, keyed by pattern * CHAINS + chain
  logic [INPUT_BITS-1:0] input_value [int];
  string load_text [int];
  string unload_text [int];
  int patterns = -1;

  int compared [CHAINS];
  int dont_care [CHAINS];
  int mismatches [CHAINS];
  int changed = 0;
  int load_errors = 0;
  int errors = 0;

  function automatic void fail(input string message);
    $fatal(1, "SCAN CAPTURE FAIL: %s", message);
  endfunction

  function automatic bit legal(input string text, input string allowed);
    for (int index = 0; index < text.len(); index++) begin
      bit found = 1'b0;
      for (int choice = 0; choice < allowed.len(); choice++)
        found |= text[index] == allowed[choice];
      if (!found)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic read_responses(input string path);
    int file;
    int line_number = 0;
    string line;
    string keyword;
    string text;
    int pattern;
    int chain;
    logic [INPUT_BITS-1:0] value;

    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot read %s", path));
    while ($fgets(line, file)) begin
      line_number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      if (line.substr(0, 1) == "//")
        continue;
      if (patterns >= 0)
        fail($sformatf("%s:%0d: a line after the end", path, line_number));
      if ($sscanf(line, "%s", keyword) != 1)
        fail($sformatf("%s:%0d: unparsed line", path, line_number));
      if (keyword == "end") begin
        if ($sscanf(line, "end %d", patterns) != 1)
          fail($sformatf("%s:%0d: unparsed line", path, line_number));
      end else if (keyword == "inputs") begin
        if ($sscanf(line, "inputs %d %h", pattern, value) != 2 || $isunknown(value)
            || input_value.exists(pattern))
          fail($sformatf("%s:%0d: unparsed line", path, line_number));
        input_value[pattern] = value;
      end else if (keyword == "load" || keyword == "unload") begin
        if ($sscanf(line, "%s %d %d %s", keyword, pattern, chain, text) != 4
            || chain < 0 || chain >= CHAINS || text.len() != CHAIN_LENGTH[chain]
            || !legal(text, keyword == "load" ? "01" : "01xz"))
          fail($sformatf("%s:%0d: unparsed line", path, line_number));
        if (keyword == "load") begin
          if (load_text.exists(pattern * CHAINS + chain))
            fail($sformatf("%s:%0d: a second load", path, line_number));
          load_text[pattern * CHAINS + chain] = text;
        end else begin
          if (unload_text.exists(pattern * CHAINS + chain))
            fail($sformatf("%s:%0d: a second unload", path, line_number));
          unload_text[pattern * CHAINS + chain] = text;
        end
      end else begin
        fail($sformatf("%s:%0d: unparsed line", path, line_number));
      end
    end
    $fclose(file);

    if (patterns < 1)
      fail($sformatf("%s has no end line or no pattern", path));
    if (input_value.num() != patterns || load_text.num() != patterns * CHAINS
        || unload_text.num() != patterns * CHAINS)
      fail($sformatf("%s does not hold %0d whole patterns", path, patterns));
    for (int key = 0; key < patterns * CHAINS; key++)
      if (!input_value.exists(key / CHAINS) || !load_text.exists(key) || !unload_text.exists(key))
        fail($sformatf("%s lacks pattern %0d chain %0d", path, key / CHAINS, key % CHAINS));
  endtask

  initial begin
    string response_file;
    int index;

    if (!$value$plusargs("responses=%s", response_file))
      fail("no +responses=FILE");
    read_responses(response_file);

    // the reset pin stages, which are on no chain, settle at 1
    inputs = input_value[0];
    repeat (3) begin
      #1 clk = 1'b1;
      aclk = 1'b1;
      #1 clk = 1'b0;
      aclk = 1'b0;
    end

    for (int pattern = 0; pattern < patterns; pattern++) begin
      #1 inputs = input_value[pattern];
      macro_outputs_unknown();

      // load every chained flop with the state that the shift left in it
      index = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic string text = load_text[pattern * CHAINS + chain];
        for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
          flop_state[index] = (text[position] == "1") ^ LOAD_INVERT[index];
          index++;
        end
      end
      force_flops();
      #1 load_clock = 1'b1;
      #1 release_flops();
      load_clock = 1'b0;
      #1 read_flops(loaded);
      for (index = 0; index < FLOPS; index++)
        if (loaded[index] !== flop_state[index]) begin
          load_errors++;
          if (load_errors <= REPORTED)
            $display("SCAN CAPTURE load pattern %0d flop %0d: wanted %b, loaded %b", pattern, index,
                     flop_state[index], loaded[index]);
        end

      // one functional edge of both clocks
      #1 clk = 1'b1;
      aclk = 1'b1;
      #1 read_flops(captured);
      clk = 1'b0;
      aclk = 1'b0;

      index = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic string text = unload_text[pattern * CHAINS + chain];
        for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
          automatic logic response = text[position] == "1" ? 1'b1 : text[position] == "0" ? 1'b0 : 1'bx;
          automatic logic state = response ^ LOAD_INVERT[index] ^ CHAIN_INVERT[chain];
          if ($isunknown(captured[index])) begin
            dont_care[chain]++;
          end else begin
            compared[chain]++;
            changed += captured[index] != loaded[index];
            if (state !== captured[index]) begin
              mismatches[chain]++;
              if (mismatches[chain] <= REPORTED)
                $display("SCAN CAPTURE mismatch pattern %0d chain %0d position %0d: captured %b, expected %b",
                         pattern, chain, position, state, captured[index]);
            end
          end
          index++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN CAPTURE chain %2d: %4d flops, %5d bits compared, %5d don't care, %0d mismatches",
               chain, CHAIN_LENGTH[chain], compared[chain], dont_care[chain], mismatches[chain]);
      if (compared[chain] == 0 || mismatches[chain] != 0)
        errors++;
    end
    if (load_errors != 0)
      fail($sformatf("%0d flops of the reference did not take their load", load_errors));
    if (errors == 0)
      $display("SCAN CAPTURE PASS: %0d patterns, %0d bits compared, %0d don't care, %0d changed by the capture",
               patterns, compared.sum(), dont_care.sum(), changed);
    else
      fail($sformatf("%0d chains with a mismatch or no bit compared", errors));
    $finish;
  end

endmodule
