// Assertion of the BX reset over one route inside the BX domain, for the formal check
module reset_route (
  input  logic clk,
  input  logic source_n,
  input  logic take,
  output logic arrived_n
);

  logic arrived_last_n = 1'b0;
  logic passed_last = 1'b0;
  logic passed;

  // The assertion arrives in any step that the solver picks, from the fall
  // at the source on. The release arrives at once, since the source rises
  // just after a clk_bx edge and the recovery check times the route within
  // that period, before the next edge.
  assign arrived_n = source_n || (!take && arrived_last_n);

  // The route is timed by the same recovery check, so the assertion arrives
  // before the second clk_bx edge after the fall. An arrival in the step of
  // that edge clears the flops before the edge.
  assign passed = !source_n && arrived_n && (passed_last || clk);

  always_comb begin
    assume (!(clk && passed_last && arrived_n));
  end

  always_ff @(posedge crossing_check.formal_step) begin
    arrived_last_n <= arrived_n;
    passed_last <= passed;
  end

endmodule
