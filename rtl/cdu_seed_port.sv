// West seed port: port flops, the seed_ready credit and the two-word seed
// queue. The credit keeps a countdown of the edges until the last beat of every
// accepted packet has left the road port, assuming road_ready stays high, and
// lets it stand still for every edge at which the port was seen holding a beat.
// A seed is offered only when its header can follow that last beat within the
// latency limit even if the port holds at the two edges not yet seen.
module cdu_seed_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // west port
  input  logic        seed_valid,
  input  logic [31:0] seed_data,
  output logic        seed_ready,

  // queue head to the extractor
  output logic        head_valid,
  output logic [31:0] head_word,
  input  logic        head_pop,

  // road progress from the extractor
  input  logic        port_held,
  input  logic        answer_started
);

  import cdu_pkg::*;

  // Edges from a countdown update to the first beat on the port: a seed seen
  // accepted reaches it five edges on, an answer seen started three.
  localparam logic [4:0] ROAD_LEAD = 5'd5;
  localparam logic [4:0] ANSWER_LEAD = 5'd3;
  localparam logic [4:0] PACKET_TAIL = 5'd7;
  localparam logic [4:0] READY_LIMIT = 5'd7;

  // port flops
  logic        offer_valid;
  logic [31:0] offer_word;
  logic        ready_given;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_word <= '0;
      ready_given <= 1'b0;
    end else begin
      offer_valid <= seed_valid;
      offer_word <= seed_data;
      ready_given <= seed_ready;
    end
  end

  logic accepted;
  logic accepted_road;
  logic accepted_config;

  assign accepted = offer_valid && ready_given;
  assign accepted_road = accepted && offer_word[31:30] == KIND_ROAD;
  assign accepted_config = accepted && offer_word[31:30] != KIND_ROAD;

  // countdown to the last accepted beat
  logic [4:0] countdown;
  logic [4:0] seen;
  logic [4:0] base;
  logic [4:0] lead;
  logic [4:0] follow;
  logic [4:0] countdown_next;
  logic       config_open;
  logic       offer_next;

  assign seen = countdown + {4'd0, port_held};
  assign base = (seen == 5'd0) ? 5'd0 : seen - 5'd1;
  assign lead = accepted_road ? ROAD_LEAD : ANSWER_LEAD;
  assign follow = (base >= lead) ? base + 5'd1 : lead;
  assign countdown_next = (accepted_road || answer_started) ? follow + PACKET_TAIL : base;

  // The port can take at most one seed per two edges, because the flop is
  // loaded before the neighbour's valid of the same edge is known.
  // The first cycle after reset offers nothing, so seed_ready rises no
  // earlier than the fourth edge after rst_core_n.
  logic started;

  assign offer_next = started && !seed_ready && !accepted && !config_open && seen <= READY_LIMIT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      countdown <= '0;
      config_open <= 1'b0;
      seed_ready <= 1'b0;
    end else begin
      started <= 1'b1;
      countdown <= countdown_next;
      config_open <= accepted_config || (config_open && !answer_started);
      seed_ready <= offer_next;
    end
  end

  // seed queue, the oldest word in the head register
  logic [31:0] tail_word;
  logic [1:0]  queue_fill;
  logic        head_clk;
  logic        tail_clk;

  assign head_valid = queue_fill != 2'd0;

  cdu_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_pop || (accepted && !head_valid)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  cdu_clock_gate u_gate_tail (
    .clk         (clk),
    .enable      (accepted),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_word <= '0;
    end else begin
      head_word <= queue_fill[1] ? tail_word : offer_word;
    end
  end

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_word <= '0;
    end else begin
      tail_word <= offer_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_fill <= '0;
    end else begin
      queue_fill <= queue_fill + {1'b0, accepted} - {1'b0, head_pop};
    end
  end

endmodule
