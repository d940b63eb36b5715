// Shift a random pattern through every chain and compare scan_out with scan_in, delayed by the chain length
module scan_check #(
  parameter int CHAINS = 3
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  int inverted [CHAINS];
  int mismatches [CHAINS];
  bit pattern [CHAINS][$];

  initial begin
    string table_file;
    int file;
    int index;
    int chain_length;
    int chain_inverted;
    int rows;
    int longest;
    int cycles;
    int seed;
    int failed;

    scan_in = '0;

    // Chain table from the database trace
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan_sim: FAIL no +chains table");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $display("scan_sim: FAIL cannot read %s", table_file);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end
    rows = 0;
    longest = 0;
    while ($fscanf(file, "%d %d %d", index, chain_length, chain_inverted) == 3) begin
      if (index < 0 || index >= CHAINS || chain_length < 1) begin
        $display("scan_sim: FAIL bad table row %0d %0d %0d", index, chain_length, chain_inverted);
        $fatal(1);
      end
      length[index] = chain_length;
      inverted[index] = chain_inverted;
      if (chain_length > longest) begin
        longest = chain_length;
      end
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS) begin
      $display("scan_sim: FAIL table has %0d chains, the level has %0d", rows, CHAINS);
      $fatal(1);
    end

    // Random bits, long enough to fill the longest chain and run 256 bits out of each
    cycles = longest + 256;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain].push_back(1'($urandom));
      end
      mismatches[chain] = 0;
    end

    // Shift, comparing just before each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ 1'(inverted[chain]))) begin
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, length[chain],
               cycles - length[chain], mismatches[chain]);
      if (mismatches[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("scan_sim: FAIL %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("scan_sim: pass, %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
