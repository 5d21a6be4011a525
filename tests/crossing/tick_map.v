// Clocked flops of the crossing as flops of the solver's step, loading only in
// the steps in which their clock has an edge
(* techmap_celltype = "$dff" *)
module tick_dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire tick = CLK_POLARITY ? CLK : !CLK;

  \$ff #(
    .WIDTH (WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D (tick ? D : Q),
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

  \$ff #(
    .WIDTH (WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D (tick && enable ? D : Q),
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

  \$ff #(
    .WIDTH (WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D (reset ? ARST_VALUE : tick ? D : held),
    .Q (held)
  );

  assign Q = reset ? ARST_VALUE : held;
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

  \$ff #(
    .WIDTH (WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D (reset ? ARST_VALUE : tick && enable ? D : held),
    .Q (held)
  );

  assign Q = reset ? ARST_VALUE : held;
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
  wire load = ALOAD_POLARITY ? ALOAD : !ALOAD;
  wire [WIDTH-1:0] held;

  \$ff #(
    .WIDTH (WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D (load ? AD : tick ? D : held),
    .Q (held)
  );

  assign Q = load ? AD : held;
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
  wire load = ALOAD_POLARITY ? ALOAD : !ALOAD;
  wire enable = EN_POLARITY ? EN : !EN;
  wire [WIDTH-1:0] held;

  \$ff #(
    .WIDTH (WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D (load ? AD : tick && enable ? D : held),
    .Q (held)
  );

  assign Q = load ? AD : held;
endmodule
