// The testbench with each partition's core-side copy of the BX reset held late
`timescale 1ns / 1ps
`include "entry_paths.svh"

module cdu_entry_reset_tb;

  cdu_tb bench ();

  // The copy may assert up to the constraints' bound on its reset path
  // after the BX reset has reached the FIFO entries. At each BX reset that
  // falls while the core domain runs, the copy's output is forced to 1 for
  // that long from the reset's fall, and then to 0, its own value while the
  // reset is still asserted. Its reset input is never forced, since it is
  // the entries' reset net too.
  localparam real HOLD_NS = 8.0;
  bit no_hold = 0;
  bit holding [4];
  real hold_start [4];
  int holds [4];
  int words [4];
  int bad_words [4];

  initial no_hold = $test$plusargs("no_hold");

  `define HOLD_COPY(N) \
  always @(negedge bench.rst_bx_n) begin \
    if (bench.started && bench.rst_core_n && !no_hold) begin \
      force `ENTRY_HELD_``N = 1'b1; \
      holding[N] = 1; \
      hold_start[N] = $realtime; \
      holds[N]++; \
      #0.01; \
      if (`ENTRY_RESET_``N !== 1'b0) bench.fail($sformatf("partition %0d: copy's reset input not low as the hold starts", N)); \
      #(HOLD_NS - 0.01); \
      if (bench.rst_bx_n !== 1'b0) bench.fail($sformatf("partition %0d: BX reset released inside the hold", N)); \
      force `ENTRY_HELD_``N = 1'b0; \
      release `ENTRY_HELD_``N ; \
      holding[N] = 0; \
    end \
  end \
  always @(posedge bench.clk_core) begin \
    if (holding[N]) begin \
      real lead; \
      lead = $realtime - hold_start[N]; \
      #0.01; \
      if (`ENTRY_VALID_``N === 1'b1) begin \
        words[N]++; \
        if (`ENTRY_PARITY_``N !== 1'b1) bad_words[N]++; \
        $display("HOLD partition %0d: the core edge %0.3f ns into the hold at %0.3f ns read a word with %0s parity", \
                 N, lead, hold_start[N], `ENTRY_PARITY_``N === 1'b1 ? "good" : "bad"); \
      end else begin \
        $display("HOLD partition %0d: the core edge %0.3f ns into the hold at %0.3f ns read nothing", \
                 N, lead, hold_start[N]); \
      end \
    end \
  end

  `HOLD_COPY(0)
  `HOLD_COPY(1)
  `HOLD_COPY(2)
  `HOLD_COPY(3)

  final begin
    for (int p = 0; p < 4; p++) begin
      $display("HOLDS partition %0d: %0d holds of %0.2f ns, %0d words read inside, %0d with bad parity",
               p, holds[p], HOLD_NS, words[p], bad_words[p]);
    end
  end

endmodule
