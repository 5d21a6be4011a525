// Scan shift through every chain of a level's netlist, in shift mode
`ifndef DUT
`define DUT cdu_partition
`endif
`ifndef CHAINS
`define CHAINS 16
`endif

module scan_shift_tb;

  localparam int Chains = `CHAINS;
  localparam int LongestDelay = 600;
  localparam int Window = 128;
  localparam int Cycles = LongestDelay + Window;
  localparam int HalfPeriodNs = 25;

  logic clk = 1'b0;
  logic [Chains-1:0] scan_in;
  wire [Chains-1:0] scan_out;

  // Both clocks run together at the shift period, and the resets are held
  // inactive, since test_mode hands them straight to the flops.
  `DUT dut (
    .clk_core(clk),
    .clk_bx(clk),
    .rst_core_n(1'b1),
    .rst_bx_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic applied [Chains][Cycles];
  logic seen [Chains][Cycles];
  logic [31:0] pattern [Chains];

  // One Galois LFSR for each chain, each from its own seed
  function automatic logic [31:0] advance(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'hA300_0001 : state >> 1;
  endfunction

  initial begin
    for (int chain = 0; chain < Chains; chain++) begin
      pattern[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end

    // Shift: drive, sample just before the rising edge, then clock
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        pattern[chain] = advance(pattern[chain]);
        scan_in[chain] = pattern[chain][0];
        applied[chain][cycle] = pattern[chain][0];
      end
      #(HalfPeriodNs - 1);
      for (int chain = 0; chain < Chains; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      #1 clk = 1'b1;
      #(HalfPeriodNs) clk = 1'b0;
    end

    // Raw bits for diagnosis: applied, then seen, one line for each chain
    if ($test$plusargs("dump")) begin
      int handle;
      handle = $fopen("scan_bits.txt", "w");
      for (int chain = 0; chain < Chains; chain++) begin
        for (int cycle = 0; cycle < Cycles; cycle++) $fwrite(handle, "%b", applied[chain][cycle]);
        $fwrite(handle, "\n");
        for (int cycle = 0; cycle < Cycles; cycle++) $fwrite(handle, "%b", seen[chain][cycle]);
        $fwrite(handle, "\n");
      end
      $fclose(handle);
    end

    // A chain of N flops shows the bit applied before edge k just before edge k + N
    for (int chain = 0; chain < Chains; chain++) begin
      int found;
      int hits;
      found = -1;
      hits = 0;
      for (int delay = 0; delay <= LongestDelay; delay++) begin
        bit same;
        same = 1'b1;
        for (int cycle = LongestDelay; cycle < Cycles; cycle++) begin
          if (seen[chain][cycle] !== applied[chain][cycle - delay]) begin
            same = 1'b0;
            break;
          end
        end
        if (same) begin
          found = delay;
          hits++;
        end
      end
      if (hits == 1) begin
        $display("SCAN chain %0d length %0d", chain, found);
      end else if (hits == 0) begin
        bit steady;
        steady = 1'b1;
        for (int cycle = LongestDelay; cycle < Cycles; cycle++) begin
          if (seen[chain][cycle] !== seen[chain][LongestDelay]) steady = 1'b0;
        end
        if (steady) begin
          $display("SCAN chain %0d constant %b", chain, seen[chain][LongestDelay]);
        end else begin
          $display("SCAN chain %0d broken", chain);
        end
      end else begin
        $display("SCAN chain %0d ambiguous %0d", chain, hits);
      end
    end
    $display("SCAN done");
    $finish;
  end

endmodule
