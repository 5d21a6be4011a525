// Clocked flops of the crossing as flops of the solver's step, loading only in
// the steps in which their clock has an edge. Each load goes through a
// $__capture cell and each output that a reset can change between edges
// through a $__async_q cell, which capture_windows.py resolves per endpoint.
(* techmap_celltype = "$dff" *)
module tick_dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire tick = CLK_POLARITY ? CLK : !CLK;
  wire [WIDTH-1:0] loaded;

  \$__capture #(
    .WIDTH (WIDTH),
    .HAS_RESET (0),
    .RESET_POLARITY (1'b1)
  ) capture (
    .TICK  (tick),
    .D     (D),
    .HELD  (Q),
    .RESET (1'b0),
    .Y     (loaded)
  );

  \$ff #(
    .WIDTH (WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D (loaded),
    .Q (Q)
  );
endmodule

(* techmap_celltype = "$dffe" *)
module tick_dffe (CLK, EN, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter EN_POLARITY = 1'b1;
  input CLK;
  input EN;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire tick = CLK_POLARITY ? CLK : !CLK;
  wire enable = EN_POLARITY ? EN : !EN;
  wire [WIDTH-1:0] loaded;

  \$__capture #(
    .WIDTH (WIDTH),
    .HAS_RESET (0),
    .RESET_POLARITY (1'b1)
  ) capture (
    .TICK  (tick && enable),
    .D     (D),
    .HELD  (Q),
    .RESET (1'b0),
    .Y     (loaded)
  );

  \$ff #(
    .WIDTH (WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D (loaded),
    .Q (Q)
  );
endmodule

// An asserted reset clears the flop at once and in every step it lasts
(* techmap_celltype = "$adff" *)
module tick_adff (CLK, ARST, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;
  input CLK;
  input ARST;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire tick = CLK_POLARITY ? CLK : !CLK;
  wire reset = ARST_POLARITY ? ARST : !ARST;
  wire [WIDTH-1:0] held;
  wire [WIDTH-1:0] loaded;

  \$__capture #(
    .WIDTH (WIDTH),
    .HAS_RESET (1),
    .RESET_POLARITY (ARST_POLARITY)
  ) capture (
    .TICK  (tick),
    .D     (D),
    .HELD  (held),
    .RESET (ARST),
    .Y     (loaded)
  );

  \$ff #(
    .WIDTH (WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D (reset ? ARST_VALUE : loaded),
    .Q (held)
  );

  \$__async_q #(
    .WIDTH (WIDTH),
    .RESET_POLARITY (ARST_POLARITY)
  ) async_q (
    .NOW    (reset ? ARST_VALUE : held),
    .BEFORE (held),
    .RESET  (ARST),
    .Y      (Q)
  );
endmodule

(* techmap_celltype = "$adffe" *)
module tick_adffe (CLK, ARST, EN, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter EN_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;
  input CLK;
  input ARST;
  input EN;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire tick = CLK_POLARITY ? CLK : !CLK;
  wire reset = ARST_POLARITY ? ARST : !ARST;
  wire enable = EN_POLARITY ? EN : !EN;
  wire [WIDTH-1:0] held;
  wire [WIDTH-1:0] loaded;

  \$__capture #(
    .WIDTH (WIDTH),
    .HAS_RESET (1),
    .RESET_POLARITY (ARST_POLARITY)
  ) capture (
    .TICK  (tick && enable),
    .D     (D),
    .HELD  (held),
    .RESET (ARST),
    .Y     (loaded)
  );

  \$ff #(
    .WIDTH (WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D (reset ? ARST_VALUE : loaded),
    .Q (held)
  );

  \$__async_q #(
    .WIDTH (WIDTH),
    .RESET_POLARITY (ARST_POLARITY)
  ) async_q (
    .NOW    (reset ? ARST_VALUE : held),
    .BEFORE (held),
    .RESET  (ARST),
    .Y      (Q)
  );
endmodule

(* techmap_celltype = "$aldff" *)
module tick_aldff (CLK, ALOAD, AD, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;
  input CLK;
  input ALOAD;
  input [WIDTH-1:0] AD;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire tick = CLK_POLARITY ? CLK : !CLK;
  wire reset = ALOAD_POLARITY ? ALOAD : !ALOAD;
  wire [WIDTH-1:0] held;
  wire [WIDTH-1:0] loaded;

  \$__capture #(
    .WIDTH (WIDTH),
    .HAS_RESET (1),
    .RESET_POLARITY (ALOAD_POLARITY)
  ) capture (
    .TICK  (tick),
    .D     (D),
    .HELD  (held),
    .RESET (ALOAD),
    .Y     (loaded)
  );

  \$ff #(
    .WIDTH (WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D (reset ? AD : loaded),
    .Q (held)
  );

  \$__async_q #(
    .WIDTH (WIDTH),
    .RESET_POLARITY (ALOAD_POLARITY)
  ) async_q (
    .NOW    (reset ? AD : held),
    .BEFORE (held),
    .RESET  (ALOAD),
    .Y      (Q)
  );
endmodule

(* techmap_celltype = "$aldffe" *)
module tick_aldffe (CLK, ALOAD, AD, EN, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;
  parameter EN_POLARITY = 1'b1;
  input CLK;
  input ALOAD;
  input EN;
  input [WIDTH-1:0] AD;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire tick = CLK_POLARITY ? CLK : !CLK;
  wire reset = ALOAD_POLARITY ? ALOAD : !ALOAD;
  wire enable = EN_POLARITY ? EN : !EN;
  wire [WIDTH-1:0] held;
  wire [WIDTH-1:0] loaded;

  \$__capture #(
    .WIDTH (WIDTH),
    .HAS_RESET (1),
    .RESET_POLARITY (ALOAD_POLARITY)
  ) capture (
    .TICK  (tick && enable),
    .D     (D),
    .HELD  (held),
    .RESET (ALOAD),
    .Y     (loaded)
  );

  \$ff #(
    .WIDTH (WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D (reset ? AD : loaded),
    .Q (held)
  );

  \$__async_q #(
    .WIDTH (WIDTH),
    .RESET_POLARITY (ALOAD_POLARITY)
  ) async_q (
    .NOW    (reset ? AD : held),
    .BEFORE (held),
    .RESET  (ALOAD),
    .Y      (Q)
  );
endmodule
