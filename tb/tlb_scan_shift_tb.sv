// Scan shift through every chain of a stitched netlist, at 100 MHz with scan_en held high.
`timescale 1ns/1ps

`ifndef SCAN_DUT
  `define SCAN_DUT fleabane_tlb
`endif
`ifndef SCAN_CHAINS
  `define SCAN_CHAINS 20
`endif

module tlb_scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int  length [CHAINS];
  int  netlist_inversion [CHAINS];       // from the netlist, -1 where the chain is open
  bit  inversion [CHAINS];
  int  checked [CHAINS];
  int  mismatches [CHAINS];
  bit  sent [CHAINS][$];
  int  longest = 0;
  int  errors = 0;

  // Functional inputs are left open. With scan_en high every scan flop takes SI, and every clock gate
  // is open, so their unknown values never reach a chain.
  `SCAN_DUT dut (
    .clk      (clk),
    .rst_n    (1'b0),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #5 clk = ~clk;

  // CHAIN TABLE
  task automatic read_chains();
    string path;
    int file;
    int index;
    int flops;
    int parity;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN SHIFT FAIL: cannot read %s", path);
    end
    while ($fscanf(file, "%d %d %d", index, flops, parity) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        length[index] = flops;
        netlist_inversion[index] = parity;
      end
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("chain %0d: no flops in the table", chain);
        errors++;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  endtask

  // ONE SHIFT CYCLE
  // scan_out is sampled at the falling edge, before new scan_in bits are driven for the next rising edge.
  task automatic shift(input bit random, input bit compare);
    bit value;
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int cycle = sent[chain].size() - length[chain];
      if (compare && cycle >= 0 && length[chain] > 0) begin
        checked[chain]++;
        if (scan_out[chain] !== (sent[chain][cycle] ^ inversion[chain])) begin
          if (mismatches[chain] < 4) begin
            $display("chain %0d: bit %0d came out %b, expected %b", chain, cycle, scan_out[chain],
                     sent[chain][cycle] ^ inversion[chain]);
          end
          mismatches[chain]++;
        end
      end
      value = random ? 1'($urandom) : 1'b0;
      sent[chain].push_back(value);
      scan_in[chain] = value;
    end
  endtask

  initial begin
    read_chains();

    // FLUSH WITH ZEROS
    repeat (longest + 1) begin
      shift(1'b0, 1'b0);
    end

    // INVERSION OF EACH CHAIN
    // ASAP7 scan flops have only QN, so a chain inverts when it holds an odd number of flops.
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(scan_out[chain])) begin
        $display("chain %0d: output unknown after a flush of %0d zeros", chain, longest + 1);
        errors++;
      end
      inversion[chain] = scan_out[chain];
      if (netlist_inversion[chain] >= 0 && inversion[chain] != netlist_inversion[chain][0]) begin
        $display("chain %0d: flush gives inversion %b, the netlist %0d", chain, inversion[chain],
                 netlist_inversion[chain]);
        errors++;
      end
    end

    // PATTERN
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain].delete();
    end
    repeat (2 * longest) begin
      shift(1'b1, 1'b1);
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, inversion %b, %5d bits checked, %0d wrong", chain, length[chain],
               inversion[chain], checked[chain], mismatches[chain]);
      if (checked[chain] < length[chain] || mismatches[chain] != 0) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, longest %0d flops", CHAINS, longest);
    end else begin
      $error("SCAN SHIFT FAIL: %0d faults", errors);
    end
    $finish;
  end

endmodule
