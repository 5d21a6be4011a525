// Lane scheduling: a passing hit goes to the next lane in turn with a free
// entry, and the lane number is recorded in an order queue. The queue's head
// names the lane holding the oldest pending hit, which is retired once that
// lane reports its head due, so hits leave in arrival order. A retired hit
// is judged here, and survivors wait in a small queue for the cluster builder.
module cdu_retire_merge #(
  parameter int LANES = 4,
  parameter int DEPTH = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [7:0]             retire_wait,

  // dispatch
  input  logic                   hit_valid,
  input  logic [LANES-1:0]       lane_full,
  output logic [LANES-1:0]       allocate,
  output logic                   hit_dispatched,
  output logic                   hit_lost,
  output logic [8:0]             now,
  output logic [8:0]             deadline,

  // own flags of the broadcast hit
  input  logic [LANES-1:0]       lane_partner,
  input  logic [LANES-1:0][15:0] lane_partner_time,
  input  logic [LANES-1:0]       lane_delta,
  output logic                   own_partner,
  output logic [15:0]            own_partner_time,
  output logic                   own_delta,

  // retirement
  input  logic [LANES-1:0]       head_ready,
  output logic [LANES-1:0]       retire,
  input  logic [LANES-1:0]       leaving_valid,
  input  logic [LANES-1:0][1:0]  leaving_layer,
  input  logic [LANES-1:0][4:0]  leaving_tube,
  input  logic [LANES-1:0][15:0] leaving_time,
  input  logic [LANES-1:0][4:0]  leaving_tot,
  input  logic [LANES-1:0]       leaving_partner,
  input  logic [LANES-1:0][15:0] leaving_partner_time,
  input  logic [LANES-1:0]       leaving_delta,

  // judgement
  output logic                   delta_ray,
  output logic                   no_partner,

  // survivors to the cluster builder
  output logic                   survivor_valid,
  input  logic                   survivor_ready,
  output logic [1:0]             survivor_layer,
  output logic [4:0]             survivor_tube,
  output logic [15:0]            survivor_time,
  output logic [4:0]             survivor_tot,
  output logic [15:0]            survivor_partner_time
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int ORDER_DEPTH = LANES * DEPTH;
  localparam int ORDER_BITS = $clog2(ORDER_DEPTH);
  localparam int QUEUE_DEPTH = 4;
  localparam int SURVIVOR_BITS = 44;

  typedef logic [LANE_BITS-1:0]  lane_t;
  typedef logic [ORDER_BITS-1:0] order_t;

  // core-cycle count and the deadline of a hit allocated in this cycle,
  // registered since it reaches every lane entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
      deadline <= '0;
    end else begin
      now <= now + 1'b1;
      deadline <= now + 9'd1 + {1'b0, retire_wait};
    end
  end

  // dispatch: first lane with room, counting from the turn pointer. The
  // choice is registered a cycle ahead, since hits are at least two cycles
  // apart; a lane that frees an entry in that cycle is seen one cycle later.
  lane_t            turn;
  lane_t            first_free;
  logic             any_free;
  logic [LANES-1:0] chosen;
  logic             room;

  // Lanes at or after the turn pointer take precedence over those before it.
  always_comb begin
    any_free = 1'b0;
    first_free = turn;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (!lane_full[l] && lane_t'(l) < turn) begin
        any_free = 1'b1;
        first_free = lane_t'(l);
      end
    end
    for (int l = LANES - 1; l >= 0; l--) begin
      if (!lane_full[l] && lane_t'(l) >= turn) begin
        any_free = 1'b1;
        first_free = lane_t'(l);
      end
    end
  end

  assign hit_dispatched = hit_valid && room;
  assign allocate = hit_valid ? chosen : '0;

  logic clk_dispatch;

  cdu_clock_gate u_gate_dispatch (
    .clk         (clk),
    .enable      (hit_dispatched),
    .test_enable (scan_en),
    .gated_clk   (clk_dispatch)
  );

  always_ff @(posedge clk_dispatch or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (chosen[l]) begin
          turn <= (l == LANES - 1) ? '0 : lane_t'(l + 1);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen <= '0;
      room <= 1'b0;
      hit_lost <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        chosen[l] <= any_free && !hit_dispatched && first_free == lane_t'(l);
      end
      room <= any_free && !hit_dispatched;
      hit_lost <= hit_valid && !room;
    end
  end

  // own flags: any lane, time from the lowest lane
  always_comb begin
    own_partner_time = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_partner[l]) begin
        own_partner_time = lane_partner_time[l];
      end
    end
  end

  assign own_partner = |lane_partner;
  assign own_delta = |lane_delta;

  // order queue, one lane number per pending hit; it cannot overflow since
  // every queued hit holds a lane entry
  lane_t  chosen_lane;
  order_t order_write;
  order_t order_read;
  lane_t  order_lane [ORDER_DEPTH];

  always_comb begin
    chosen_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      if (chosen[l]) begin
        chosen_lane = lane_t'(l);
      end
    end
  end

  function automatic order_t next_order(order_t position);
    if (position == order_t'(ORDER_DEPTH - 1)) begin
      return '0;
    end
    return position + 1'b1;
  endfunction

  for (genvar i = 0; i < ORDER_DEPTH; i++) begin : gen_order
    logic clk_order;

    cdu_clock_gate u_gate_order (
      .clk         (clk_dispatch),
      .enable      (hit_dispatched && order_write == order_t'(i)),
      .test_enable (scan_en),
      .gated_clk   (clk_order)
    );

    lane_t stored;

    always_ff @(posedge clk_order or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= chosen_lane;
      end
    end

    assign order_lane[i] = stored;
  end

  // retire the oldest hit when due and when its survivor would find room
  lane_t            oldest_lane;
  logic [LANES-1:0] oldest;
  logic       judge_valid;
  logic [2:0] queue_count;
  logic [2:0] committed;
  logic       retiring;

  always_comb begin
    oldest_lane = '0;
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      if (order_read == order_t'(i)) begin
        oldest_lane = order_lane[i];
      end
    end
  end

  assign committed = queue_count + 3'(|leaving_valid) + 3'(judge_valid);
  assign retiring = |(head_ready & oldest) && committed < 3'(QUEUE_DEPTH);
  assign retire = retiring ? oldest : '0;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      oldest[l] = oldest_lane == lane_t'(l);
    end
  end

  always_ff @(posedge clk_dispatch or negedge rst_n) begin
    if (!rst_n) begin
      order_write <= '0;
    end else begin
      order_write <= next_order(order_write);
    end
  end

  logic clk_order_read;

  cdu_clock_gate u_gate_order_read (
    .clk         (clk),
    .enable      (retiring),
    .test_enable (scan_en),
    .gated_clk   (clk_order_read)
  );

  always_ff @(posedge clk_order_read or negedge rst_n) begin
    if (!rst_n) begin
      order_read <= '0;
    end else begin
      order_read <= next_order(order_read);
    end
  end

  // judgement of the hit leaving a lane (one lane at a time)
  logic [1:0]  judge_layer;
  logic [4:0]  judge_tube;
  logic [15:0] judge_time;
  logic [4:0]  judge_tot;
  logic        judge_partner;
  logic [15:0] judge_partner_time;
  logic        judge_delta;
  logic        clk_judge;

  cdu_clock_gate u_gate_judge (
    .clk         (clk),
    .enable      (|leaving_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_judge)
  );

  always_ff @(posedge clk_judge or negedge rst_n) begin
    if (!rst_n) begin
      judge_layer <= '0;
      judge_tube <= '0;
      judge_time <= '0;
      judge_tot <= '0;
      judge_partner <= 1'b0;
      judge_partner_time <= '0;
      judge_delta <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (leaving_valid[l]) begin
          judge_layer <= leaving_layer[l];
          judge_tube <= leaving_tube[l];
          judge_time <= leaving_time[l];
          judge_tot <= leaving_tot[l];
          judge_partner <= leaving_partner[l];
          judge_partner_time <= leaving_partner_time[l];
          judge_delta <= leaving_delta[l];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_valid <= 1'b0;
    end else begin
      judge_valid <= |leaving_valid;
    end
  end

  logic survive;

  assign delta_ray = judge_valid && judge_delta;
  assign no_partner = judge_valid && !judge_delta && !judge_partner;
  assign survive = judge_valid && !judge_delta && judge_partner;

  // survivor queue
  logic [1:0]               queue_write;
  logic [1:0]               queue_read;
  logic [SURVIVOR_BITS-1:0] queue_entry [QUEUE_DEPTH];
  logic                     queue_pop;

  assign queue_pop = survivor_valid && survivor_ready;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_queue
    logic clk_queue;

    cdu_clock_gate u_gate_queue (
      .clk         (clk),
      .enable      (survive && queue_write == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (clk_queue)
    );

    logic [SURVIVOR_BITS-1:0] stored;

    always_ff @(posedge clk_queue or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {judge_layer, judge_tube, judge_time, judge_tot, judge_partner_time};
      end
    end

    assign queue_entry[i] = stored;
  end

  logic clk_queue_pointers;

  cdu_clock_gate u_gate_queue_pointers (
    .clk         (clk),
    .enable      (survive || queue_pop),
    .test_enable (scan_en),
    .gated_clk   (clk_queue_pointers)
  );

  always_ff @(posedge clk_queue_pointers or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (survive) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      if (survive && !queue_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (queue_pop && !survive) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  assign survivor_valid = queue_count != '0;
  assign {survivor_layer, survivor_tube, survivor_time, survivor_tot, survivor_partner_time} = queue_entry[queue_read];

endmodule
