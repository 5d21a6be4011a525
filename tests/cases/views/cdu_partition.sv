// Small block for the view checks: two capture flops, an AND and a registered output
module cdu_partition (
  input  logic       clk_core,
  input  logic [1:0] d,
  output logic       q
);

  logic [1:0] held;

  always_ff @(posedge clk_core) begin
    held <= d;
    q <= held[0] & held[1];
  end

endmodule
