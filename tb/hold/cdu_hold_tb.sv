// The testbench with one synchronizer's first stage held for a clk_core edge
`timescale 1ns / 1ps
`include "hold_paths.svh"

module cdu_hold_tb;

  cdu_tb bench ();

  // At each clk_bx edge that raises the clear answer, the write pointer's
  // bit 0 reaches the first stage of its synchronizer one clk_core edge
  // late, as when its path is slower than the answer's or the first stage
  // resolves late. The pointer is forced from just after that clk_bx edge to
  // just after the next clk_core edge, and then takes its own value again.
  logic answer_before;
  logic pointer_now;
  int holds = 0;

  always @(posedge bench.clk_bx) begin
    answer_before = `HOLD_ANSWER ;
    #0.01;
    if (`HOLD_ANSWER && !answer_before) begin
      pointer_now = `HOLD_POINTER ;
      force `HOLD_POINTER = `HOLD_FIRST_STAGE ;
      @(posedge bench.clk_core);
      #0.01;
      force `HOLD_POINTER = pointer_now;
      release `HOLD_POINTER ;
      holds++;
    end
  end

  final $display("HOLD %0d clear answers, pointer bit 0 held at each", holds);

endmodule
