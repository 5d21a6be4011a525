// Route and first-stage sampling of one crossing path, for the formal check
module crossing_wire #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] arrived,
  output logic [WIDTH-1:0] sample
);

  // Free choices of the solver in every step, driven from the check's
  // inputs by hierarchical assignment
  logic [WIDTH-1:0] take;
  logic [WIDTH-1:0] resolved;

  logic [WIDTH-1:0] d_last = '0;
  logic [WIDTH-1:0] arrived_last = '0;
  logic [WIDTH-1:0] synced_last = '0;
  logic [WIDTH-1:0] owed_last = '0;
  logic [WIDTH-1:0] moved_last = '0;

  logic [WIDTH-1:0] synced;
  logic [WIDTH-1:0] owed;
  logic [WIDTH-1:0] moved;

  // A bit takes the source's present value in any step the solver picks, so
  // every route delay from zero up is possible and changes keep their order.
  // It is synced once it holds the source's latest change.
  assign arrived = (take & d) | (~take & arrived_last);
  assign synced = take | (synced_last & ~(d ^ d_last));

  // A change that one edge has passed unsampled must arrive before the next
  // edge, which is the bound of one receiving period.
  assign owed = ~take & (owed_last | ({WIDTH{clk}} & ~synced));

  always_comb begin
    assume (!(clk && |(owed_last & ~take)));
  end

  // A bit that changed since the last edge may resolve either way at the
  // next one, so the first stage can keep its old value for one edge.
  assign moved = (arrived ^ arrived_last) | moved_last;
  assign sample = (moved & resolved) | (~moved & arrived);

  always_ff @(posedge crossing_check.formal_step) begin
    d_last <= d;
    arrived_last <= arrived;
    synced_last <= synced;
    owed_last <= owed;
    moved_last <= clk ? '0 : moved;
  end

endmodule
