// Asynchronous assertion, synchronous release; bypassed in test mode
module cdu_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic held;

  // A single stage is for a copy whose next stage is a flop of its own,
  // outside the reset.
  if (STAGES > 1) begin : g_first
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        meta <= 1'b0;
      end else begin
        meta <= 1'b1;
      end
    end
  end else begin : g_single
    assign meta = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      held <= 1'b0;
    end else begin
      held <= meta;
    end
  end

  // In test mode the reset port drives the flops directly, so scan
  // patterns control every asynchronous reset.
  assign rst_out_n = test_mode ? rst_in_n : held;

endmodule
