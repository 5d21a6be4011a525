// The road buffer under free inputs: every entry against the release 1.1 load rule
module road_port_beat #(
  parameter int DEPTH = 12
) (
  input logic        clk,
  input logic        rst_n,
  input logic        beat_valid,
  input logic        beat_first,
  input logic [63:0] beat_data,
  input logic        road_ready
);

  // The core clock is an input, so the solver picks the steps in which it
  // rises and the proof holds for a regular clock as for any other.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The run starts in reset, and scan_en is held low as in functional mode.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  cdu_road_port #(
    .DEPTH (DEPTH)
  ) u_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_data  (beat_data),
    .road_valid (),
    .road_first (),
    .road_data  (),
    .road_ready (road_ready),
    .beat_sent  (),
    .beat_held  ()
  );

  // Release 1.1 writes every arriving beat into the entry at the write
  // index. The new enable skips a zero beat over a zero entry, which only
  // holds if every entry is zero after reset.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [64:0] expected;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        expected <= '0;
      end else if (beat_valid && u_port.write_index == $clog2(DEPTH)'(i)) begin
        expected <= {beat_first, beat_data};
      end
    end

    always_comb begin
      if (rst_n) begin
        beat_held: assert (u_port.g_entry[i].beat == expected);
      end
    end
  end

  // A skipped write at entry 2 and a real write both happen, so the proof is not vacuous.
  always_comb begin
    zero_skipped: cover (rst_n && beat_valid && u_port.write_index == 2 && !u_port.entry_load[2]);
    loaded: cover (u_port.g_entry[1].beat != '0);
  end

endmodule
