`timescale 1ns / 1ps

module trf_scan_harness;

  localparam int CHAINS = 16;
  localparam int COMPARED = 256;             // cycles compared once a chain is full

  // CHAINS
  // Each line of the chain list gives a chain, its flops and the inversions
  // from scan_in to scan_out.

  int length [CHAINS];
  int inversions [CHAINS];
  int longest = 0;

  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int inverted;
    string names;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "ERROR: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "ERROR: cannot read %s", path);
    end
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = -1;
    end
    while ($fscanf(file, "%d %d %d", chain, flops, inverted) == 3) begin
      void'($fgets(names, file));
      if (chain < 0 || chain >= CHAINS || flops < 1) begin
        $fatal(1, "ERROR: bad chain line %0d %0d %0d", chain, flops, inverted);
      end
      length[chain] = flops;
      inversions[chain] = inverted;
      longest = flops > longest ? flops : longest;
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] < 0) begin
        $fatal(1, "ERROR: chain %0d is not listed", index);
      end
    end
  end

  // DUT
  // Shift mode throughout: scan_en high, reset released, other inputs low.

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  always #0.5 clk = ~clk;

  trf dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .op_valid        (1'b0),
    .op_ready        (),
    .op_data         (128'd0),
    .op_idle         (),
    .cache_req_valid (),
    .cache_req_ready (1'b0),
    .cache_req_addr  (),
    .cache_rsp_valid (1'b0),
    .cache_rsp_data  (512'd0),
    .cache_st_valid  (),
    .cache_st_ready  (1'b0),
    .cache_st_addr   (),
    .cache_st_data   (),
    .cache_st_mask   (),
    .array_a_valid   (),
    .array_a_buf     (),
    .array_a_data    (),
    .array_b_valid   (),
    .array_b_buf     (),
    .array_b_row     (),
    .array_b_data    (),
    .array_sum_data  (512'd0),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // PATTERN
  // A hashed bit for each chain and shift edge, so that a chain one flop
  // longer or shorter than listed fails about half of its compares.

  function automatic logic pattern_bit(int chain, int edge_index);
    logic [31:0] hash;
    hash = 32'(edge_index) * 32'h9E37_79B1 ^ 32'(chain + 1) * 32'h85EB_CA6B;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return hash[7];
  endfunction

  // SHIFT AND COMPARE
  // scan_in for edge k is set at the falling edge before it. After edge k,
  // scan_out shows the bit shifted in at edge k - length + 1, inverted once
  // for each inversion on the chain.

  int mismatches [CHAINS];
  int unknown [CHAINS];
  int compared [CHAINS];

  initial begin
    int passed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknown[chain] = 0;
      compared[chain] = 0;
    end
    #0.1;
    for (int edge_index = 1; edge_index <= longest + COMPARED; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index > 1 && edge_index - 1 >= length[chain]) begin
          logic expected;
          expected = pattern_bit(chain, edge_index - 1 - length[chain] + 1) ^ inversions[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            unknown[chain] += int'($isunknown(scan_out[chain]));
          end
        end
        scan_in[chain] = pattern_bit(chain, edge_index);
      end
    end

    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %0d compares, %0d mismatches of which %0d unknown",
               chain, length[chain], compared[chain], mismatches[chain], unknown[chain]);
      passed += int'(mismatches[chain] == 0 && compared[chain] > 0);
    end
    $display("MEASURED passed %0d of %0d", passed, CHAINS);
    $finish;
  end

endmodule
