// Formal model of the reset synchronizer, its reset input taken over a crossing path
module cdu_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic arrived;
  logic sample;

  crossing_wire u_wire (
    .clk     (clk),
    .d       (rst_in_n),
    .arrived (arrived),
    .sample  (sample)
  );

  // Both edges of the reset reach the flops over the route, which is
  // bounded like any crossing path. The assertion clears them on arrival,
  // and the release may resolve one edge late. With one stage the release
  // is resolved at held, and meta is left unused.
  logic rst_seen_n;
  logic meta;
  logic held;

  assign rst_seen_n = arrived;

  always_ff @(posedge clk or negedge rst_seen_n) begin
    if (!rst_seen_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= sample;
      held <= (STAGES > 1) ? meta : sample;
    end
  end

  assign rst_out_n = test_mode ? rst_in_n : held;

endmodule
