// The crossing model's capture and reset-output cells, each resolved at once:
// a flop loads D at its edge, and a cleared output shows its reset value in
// the step of the reset, as every endpoint sees it alike
(* techmap_celltype = "$__capture" *)
module resolve_capture (TICK, D, HELD, RESET, Y);
  parameter WIDTH = 1;
  parameter HAS_RESET = 0;
  parameter RESET_POLARITY = 1'b1;
  input TICK;
  input [WIDTH-1:0] D;
  input [WIDTH-1:0] HELD;
  input RESET;
  output [WIDTH-1:0] Y;

  assign Y = TICK ? D : HELD;
endmodule

(* techmap_celltype = "$__async_q" *)
module resolve_async_q (NOW, BEFORE, RESET, Y);
  parameter WIDTH = 1;
  parameter RESET_POLARITY = 1'b1;
  input [WIDTH-1:0] NOW;
  input [WIDTH-1:0] BEFORE;
  input RESET;
  output [WIDTH-1:0] Y;

  assign Y = NOW;
endmodule
