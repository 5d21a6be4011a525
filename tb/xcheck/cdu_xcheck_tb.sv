// Control outputs known after reset, from an unknown start, in four states
`timescale 1ns / 1ps

module cdu_xcheck_tb;

  localparam real CorePeriodNs = `CORE_PERIOD_NS;
  localparam real BxPeriodNs = 24.95;
  localparam int ResetCycles = 8;
  localparam int SettleCycles = 2;
  localparam int RunCycles = 64;

  logic clk_core = 1'b0;
  logic clk_bx = 1'b0;
  logic rst_core_n = 1'bx;
  logic rst_bx_n = 1'bx;

  wire [71:0] scan_out;
  wire seed_ready;
  wire road_valid;
  wire road_first;
  wire [63:0] road_data;

  // Every input but the resets is idle and known
  cdu_top dut (
    .clk_core   (clk_core),
    .clk_bx     (clk_bx),
    .rst_core_n (rst_core_n),
    .rst_bx_n   (rst_bx_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (72'd0),
    .scan_out   (scan_out),
    .hit_valid  (4'd0),
    .hit_data   (128'd0),
    .seed_valid (1'b0),
    .seed_data  (32'd0),
    .seed_ready (seed_ready),
    .road_valid (road_valid),
    .road_first (road_first),
    .road_data  (road_data),
    .road_ready (1'b1)
  );

  always #(CorePeriodNs / 2) clk_core = !clk_core;
  always #(BxPeriodNs / 2) clk_bx = !clk_bx;

  // Controls at the top's ports and at each partition's boundary
  function automatic bit unknown(output string names);
    names = "";
    if ($isunknown(seed_ready)) names = {names, " seed_ready"};
    if ($isunknown(road_valid)) names = {names, " road_valid"};
    if ($isunknown(road_first)) names = {names, " road_first"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    if ($isunknown({dut.u_part0.clu_valid, dut.u_part0.cfg_ack, dut.u_part0.clu_ready, dut.u_part0.cfg_valid}))
      names = {names, " u_part0"};
    if ($isunknown({dut.u_part1.clu_valid, dut.u_part1.cfg_ack, dut.u_part1.clu_ready, dut.u_part1.cfg_valid}))
      names = {names, " u_part1"};
    if ($isunknown({dut.u_part2.clu_valid, dut.u_part2.cfg_ack, dut.u_part2.clu_ready, dut.u_part2.cfg_valid}))
      names = {names, " u_part2"};
    if ($isunknown({dut.u_part3.clu_valid, dut.u_part3.cfg_ack, dut.u_part3.clu_ready, dut.u_part3.cfg_valid}))
      names = {names, " u_part3"};
    return names != "";
  endfunction

  int misses = 0;
  int checked = 0;

  task automatic check_cycle(string phase, int cycle);
    string names;
    if (unknown(names)) begin
      misses++;
      if (misses <= 10) $display("XCHECK unknown %s cycle %0d:%s", phase, cycle, names);
    end
    checked++;
  endtask

  initial begin
    string names;
    bit unknown_at_start;

    // One core cycle with the resets unknown, then both asserted together.
    // The controls must start unknown, or the run shows nothing.
    repeat (1) @(negedge clk_core);
    unknown_at_start = unknown(names);
    $display("XCHECK unknown at start:%s", names);
    rst_core_n = 1'b0;
    rst_bx_n = 1'b0;

    // While in reset, from the second core edge on
    repeat (SettleCycles) @(negedge clk_core);
    for (int cycle = SettleCycles; cycle < ResetCycles; cycle++) begin
      check_cycle("in reset", cycle);
      @(negedge clk_core);
    end

    // Both released together, between edges
    #(CorePeriodNs / 4);
    rst_core_n = 1'b1;
    rst_bx_n = 1'b1;
    for (int cycle = 0; cycle < RunCycles; cycle++) begin
      @(negedge clk_core);
      check_cycle("after release", cycle);
    end

    if (!unknown_at_start) begin
      $error("XCHECK FAIL: every control was known before reset, so the start was not unknown");
    end else if (misses == 0) begin
      $display("XCHECK PASS: controls known in %0d checked core cycles", checked);
    end else begin
      $error("XCHECK FAIL: %0d of %0d checked core cycles had unknown controls", misses, checked);
    end
    $finish;
  end

endmodule
