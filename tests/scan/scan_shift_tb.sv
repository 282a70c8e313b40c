// Scan shift testbench for the chains of one level's gate netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 1;
  parameter int MARGIN = 16;              // bits shifted beyond each chain's length
  localparam real PERIOD = 10.0;          // 100 MHz shift clock

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] observed;

  int     port [CHAINS];
  int     length [CHAINS];
  logic   invert [CHAINS];
  int     failures [CHAINS];
  int     longest;

  scan_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // One shift clock: the bits are applied with the clock low, and scan_out
  // is read half a period after the rising edge.
  task automatic shift(input logic [CHAINS-1:0] bits);
    scan_in = bits;
    #(PERIOD / 2) clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
    observed = scan_out;
  endtask

  function automatic void fail(int chain, string message);
    if (failures[chain] < 5)
      $display("chain %0d: %s", port[chain], message);
    failures[chain]++;
  endfunction

  function automatic int total_failures();
    int total = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      total += failures[chain];
    return total;
  endfunction

  // PATTERNS
  // Bit number of an alternating or a pseudo-random pattern, different for every chain.
  function automatic logic pattern_bit(int kind, int chain, int number);
    logic [31:0] state;
    if (kind == 0)
      return ~number[0];
    state = 32'h1234_5678 ^ (chain * 32'h9e37_79b9) ^ (number * 32'h85eb_ca6b);
    state = state ^ (state >> 13);
    state = state * 32'hc2b2_ae35;
    return state[16] ^ state[3];
  endfunction

  // CHAIN TABLE
  initial begin
    string path;
    int    file;
    int    invert_bit;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN SHIFT ERROR: no +chains= table");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN SHIFT ERROR: cannot open %s", path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d\n", port[chain], length[chain], invert_bit) != 3)
        $fatal(1, "SCAN SHIFT ERROR: %s has fewer than %0d chains", path, CHAINS);
      invert[chain] = invert_bit[0];
      failures[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end
    $fclose(file);
  end

  // SHIFT
  initial begin
    int           latency [CHAINS];
    int           width [CHAINS];
    int           expected_length [CHAINS];
    logic [CHAINS-1:0] bits;
    int           cycles;

    #1;
    cycles = longest + MARGIN;
    if (longest == 0)
      cycles = 4096;

    // Flush with zeros
    for (int cycle = 0; cycle < cycles; cycle++)
      shift('0);

    // A chain that the netlist could not trace is measured against the
    // level it settled to.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(observed[chain]))
        fail(chain, $sformatf("scan_out is %b after %0d zeros", observed[chain], cycles));
      else if (length[chain] == 0)
        invert[chain] = observed[chain];
      else if (observed[chain] !== invert[chain])
        fail(chain, $sformatf("scan_out is %b after %0d zeros, expected %b", observed[chain], cycles,
                              invert[chain]));
    end

    // Walking one
    // The one enters at shift 0 and leaves the chain at shift length - 1.
    for (int chain = 0; chain < CHAINS; chain++) begin
      latency[chain] = 0;
      width[chain] = 0;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift(cycle == 0 ? '1 : '0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($isunknown(observed[chain]))
          fail(chain, $sformatf("scan_out is %b at shift %0d of the walking one", observed[chain], cycle));
        else if (observed[chain] !== invert[chain]) begin
          if (width[chain] == 0)
            latency[chain] = cycle + 1;
          width[chain]++;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (width[chain] == 0)
        fail(chain, $sformatf("the walking one did not come out within %0d shifts", cycles));
      else if (width[chain] != 1)
        fail(chain, $sformatf("the walking one came out %0d shifts wide", width[chain]));
      else if (latency[chain] != length[chain])
        fail(chain, $sformatf("the walking one came out after %0d shifts, the netlist has %0d flops",
                              latency[chain], length[chain]));
      expected_length[chain] = length[chain] > 0 ? length[chain] : latency[chain];
    end

    // Alternating and pseudo-random patterns of the chain's length plus the margin
    for (int kind = 0; kind < 2; kind++) begin
      int mismatches [CHAINS];
      string name;
      name = kind == 0 ? "alternating" : "pseudo-random";
      for (int chain = 0; chain < CHAINS; chain++)
        mismatches[chain] = 0;
      for (int cycle = 0; cycle < 2 * cycles; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++)
          bits[chain] = cycle < expected_length[chain] + MARGIN ? pattern_bit(kind, chain, cycle) : 1'b0;
        shift(bits);
        for (int chain = 0; chain < CHAINS; chain++) begin
          int number;
          logic expected;
          number = cycle - expected_length[chain] + 1;
          if (expected_length[chain] == 0 || number < 0 || number >= expected_length[chain] + MARGIN)
            continue;
          expected = pattern_bit(kind, chain, number) ^ invert[chain];
          if (observed[chain] !== expected) begin
            mismatches[chain]++;
            fail(chain, $sformatf("%s bit %0d came out as %b, expected %b", name, number, observed[chain],
                                  expected));
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        string polarity;
        polarity = invert[chain] ? "inverted" : "as shifted in";
        if (expected_length[chain] > 0 && mismatches[chain] == 0)
          $display("chain %0d: %s pattern of %0d bits came out after %0d shifts, %s", port[chain], name,
                   expected_length[chain] + MARGIN, expected_length[chain], polarity);
      end
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0)
        fail(chain, "the netlist gives no length for this chain");
      if (failures[chain] == 0)
        $display("chain %0d: PASS, %0d flops", port[chain], length[chain]);
      else
        $display("chain %0d: FAIL, %0d errors", port[chain], failures[chain]);
    end
    if (total_failures() == 0)
      $display("SHIFT SIMULATION PASS");
    else
      $display("SHIFT SIMULATION FAIL");
    $finish;
  end

endmodule
