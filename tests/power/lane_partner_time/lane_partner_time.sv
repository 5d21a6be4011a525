// One lane under free inputs: every entry's partner_time against the release 1.1 load rule
module lane_partner_time #(
  parameter int DEPTH = 12
) (
  input logic        clk,
  input logic        rst_n,
  input logic        next_valid,
  input logic [3:0]  next_adjacent_layers,
  input logic [3:0]  next_same_layer,
  input logic [4:0]  next_tube,
  input logic [4:0]  next_tube_up,
  input logic        next_has_up,
  input logic [4:0]  next_tube_down,
  input logic        next_has_down,
  input logic        hit_valid,
  input logic [1:0]  hit_layer,
  input logic [4:0]  hit_tube,
  input logic [15:0] hit_time,
  input logic [4:0]  hit_tot,
  input logic        hit_above,
  input logic [15:0] partner_low,
  input logic [15:0] partner_high,
  input logic        partner_wrap,
  input logic [15:0] delta_low,
  input logic [15:0] delta_high,
  input logic        delta_wrap,
  input logic        allocate,
  input logic [8:0]  deadline,
  input logic        own_partner,
  input logic [15:0] own_partner_time,
  input logic        own_delta,
  input logic [8:0]  now,
  input logic        retire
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

  cdu_lane #(
    .DEPTH (DEPTH)
  ) u_lane (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .next_valid           (next_valid),
    .next_adjacent_layers (next_adjacent_layers),
    .next_same_layer      (next_same_layer),
    .next_tube            (next_tube),
    .next_tube_up         (next_tube_up),
    .next_has_up          (next_has_up),
    .next_tube_down       (next_tube_down),
    .next_has_down        (next_has_down),
    .hit_valid            (hit_valid),
    .hit_layer            (hit_layer),
    .hit_tube             (hit_tube),
    .hit_time             (hit_time),
    .hit_tot              (hit_tot),
    .hit_above            (hit_above),
    .partner_low          (partner_low),
    .partner_high         (partner_high),
    .partner_wrap         (partner_wrap),
    .delta_low            (delta_low),
    .delta_high           (delta_high),
    .delta_wrap           (delta_wrap),
    .allocate             (allocate),
    .deadline             (deadline),
    .full                 (),
    .lane_partner         (),
    .lane_partner_time    (),
    .lane_delta           (),
    .own_partner          (own_partner),
    .own_partner_time     (own_partner_time),
    .own_delta            (own_delta),
    .now                  (now),
    .head_ready           (),
    .retire               (retire),
    .leaving_valid        (),
    .leaving_layer        (),
    .leaving_tube         (),
    .leaving_time         (),
    .leaving_tot          (),
    .leaving_partner      (),
    .leaving_partner_time (),
    .leaving_delta        ()
  );

  // The reference loads on the free clock under release 1.1's enable, when
  // the entry has no partner yet and finds one, from its own flags or from a
  // later hit. The gated register must hold exactly its value after every step.
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic        load;
    logic [15:0] expected;

    assign load = !u_lane.gen_entry[e].partner && (u_lane.gen_entry[e].own_entry_partner || u_lane.partner_q[e]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        expected <= '0;
      end else if (load) begin
        expected <= u_lane.gen_entry[e].own_entry_partner ? own_partner_time : u_lane.compare_time;
      end
    end

    always_comb begin
      partner_time_held: assert (u_lane.gen_entry[e].partner_time == expected);
    end
  end

  // Both load paths reach the first entry's register, so the proof is not vacuous.
  always_comb begin
    own_load: cover (gen_entry[0].load && u_lane.gen_entry[0].own_entry_partner && own_partner_time != '0);
    match_load: cover (gen_entry[0].load && !u_lane.gen_entry[0].own_entry_partner && u_lane.compare_time != '0);
    loaded: cover (u_lane.gen_entry[0].partner && u_lane.gen_entry[0].partner_time != '0);
  end

endmodule
