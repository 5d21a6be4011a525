// One filter lane: DEPTH pending hits kept in arrival order in a circular
// buffer. Every broadcast hit is compared with all valid entries in one
// cycle and the match bits are registered. The next cycle sets the entries'
// partner and delta flags and reduces the matches into this lane's share of
// the new hit's own flags, which the merge combines and hands back a cycle
// later. The head entry leaves when the merge retires it, and the matches
// still in flight for it are added on the way out. A sweep marks each entry
// once its deadline has passed, so that it stays due however long retirement
// is stopped.
module cdu_lane #(
  parameter int DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // hit one cycle ahead of the broadcast, for the geometry
  input  logic        next_valid,
  input  logic [3:0]  next_adjacent_layers,
  input  logic [3:0]  next_same_layer,
  input  logic [4:0]  next_tube,
  input  logic [4:0]  next_tube_up,
  input  logic        next_has_up,
  input  logic [4:0]  next_tube_down,
  input  logic        next_has_down,

  // broadcast hit
  input  logic        hit_valid,
  input  logic [1:0]  hit_layer,
  input  logic [4:0]  hit_tube,
  input  logic [15:0] hit_time,
  input  logic [4:0]  hit_tot,
  input  logic        hit_above,
  input  logic [15:0] partner_low,
  input  logic [15:0] partner_high,
  input  logic        partner_wrap,
  input  logic [15:0] delta_low,
  input  logic [15:0] delta_high,
  input  logic        delta_wrap,

  // allocation
  input  logic        allocate,
  input  logic [8:0]  deadline,
  output logic        full,

  // own flags of the broadcast hit
  output logic        lane_partner,
  output logic [15:0] lane_partner_time,
  output logic        lane_delta,
  input  logic        own_partner,
  input  logic [15:0] own_partner_time,
  input  logic        own_delta,

  // retirement
  input  logic [8:0]  now,
  output logic        head_ready,
  input  logic        retire,
  output logic        leaving_valid,
  output logic [1:0]  leaving_layer,
  output logic [4:0]  leaving_tube,
  output logic [15:0] leaving_time,
  output logic [4:0]  leaving_tot,
  output logic        leaving_partner,
  output logic [15:0] leaving_partner_time,
  output logic        leaving_delta
);

  localparam int SLOT_BITS = $clog2(DEPTH);

  typedef logic [SLOT_BITS-1:0] slot_t;

  function automatic slot_t next_slot(slot_t slot);
    if (slot == slot_t'(DEPTH - 1)) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  // entry contents, written at allocation
  logic [1:0]  entry_layer    [DEPTH];
  logic [4:0]  entry_tube     [DEPTH];
  logic [15:0] entry_time     [DEPTH];
  logic [4:0]  entry_tot      [DEPTH];
  logic        entry_above    [DEPTH];
  logic [8:0]  entry_deadline [DEPTH];

  // entry flags
  logic        entry_valid        [DEPTH];
  logic        entry_partner      [DEPTH];
  logic [15:0] entry_partner_time [DEPTH];
  logic        entry_delta        [DEPTH];
  logic        entry_settled      [DEPTH];
  logic        entry_overdue      [DEPTH];

  slot_t            head;
  slot_t            tail;
  logic [SLOT_BITS:0] count;

  // Geometry of every entry against the next hit, registered one cycle
  // ahead of the broadcast. Entries are written at least two cycles apart,
  // so none changes between this cycle and the compare.
  logic [DEPTH-1:0] same_layer;
  logic [DEPTH-1:0] partner_geometry;
  logic [DEPTH-1:0] delta_geometry;
  logic             clk_geometry;

  cdu_clock_gate u_gate_geometry (
    .clk         (clk),
    .enable      (next_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_geometry)
  );

  always_ff @(posedge clk_geometry or negedge rst_n) begin
    if (!rst_n) begin
      same_layer <= '0;
      partner_geometry <= '0;
      delta_geometry <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        logic tube_same;
        logic tube_neighbour;

        tube_same = entry_tube[e] == next_tube;
        tube_neighbour = (next_has_up && entry_tube[e] == next_tube_up) || (next_has_down && entry_tube[e] == next_tube_down);
        same_layer[e] <= next_same_layer[entry_layer[e]];
        partner_geometry[e] <= next_adjacent_layers[entry_layer[e]] && (tube_same || tube_neighbour);
        delta_geometry[e] <= next_same_layer[entry_layer[e]] && tube_neighbour;
      end
    end
  end

  // compare stage
  logic [DEPTH-1:0] match_partner;
  logic [DEPTH-1:0] match_delta_entry;
  logic [DEPTH-1:0] match_delta_new;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      logic [15:0] low;
      logic [15:0] high;
      logic wrap;
      logic above_low;
      logic below_high;
      logic in_window;
      logic candidate;

      // The window is picked by the layer relation, since a pair is either
      // a partner candidate or a delta candidate, never both.
      low = same_layer[e] ? delta_low : partner_low;
      high = same_layer[e] ? delta_high : partner_high;
      wrap = same_layer[e] ? delta_wrap : partner_wrap;
      above_low = entry_time[e] >= low;
      below_high = entry_time[e] <= high;
      in_window = wrap ? (above_low || below_high) : (above_low && below_high);

      candidate = hit_valid && entry_valid[e] && in_window;
      match_partner[e] = candidate && partner_geometry[e];
      match_delta_entry[e] = candidate && delta_geometry[e] && hit_above && !entry_above[e];
      match_delta_new[e] = candidate && delta_geometry[e] && entry_above[e] && !hit_above;
    end
  end

  // match registers
  logic             compare_valid;
  logic [DEPTH-1:0] partner_q;
  logic [DEPTH-1:0] delta_entry_q;
  logic [DEPTH-1:0] delta_new_q;
  logic [15:0]      compare_time;
  logic             clk_match;
  logic             clk_compare_time;

  cdu_clock_gate u_gate_match (
    .clk         (clk),
    .enable      (hit_valid || compare_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_match)
  );

  always_ff @(posedge clk_match or negedge rst_n) begin
    if (!rst_n) begin
      partner_q <= '0;
      delta_entry_q <= '0;
      delta_new_q <= '0;
    end else begin
      partner_q <= match_partner;
      delta_entry_q <= match_delta_entry;
      delta_new_q <= match_delta_new;
    end
  end

  cdu_clock_gate u_gate_compare_time (
    .clk         (clk),
    .enable      (hit_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_compare_time)
  );

  always_ff @(posedge clk_compare_time or negedge rst_n) begin
    if (!rst_n) begin
      compare_time <= '0;
    end else begin
      compare_time <= hit_time;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= hit_valid;
    end
  end

  // lane share of the own flags: lowest matching entry gives the time
  logic [15:0] first_partner_time;

  always_comb begin
    first_partner_time = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (partner_q[e]) begin
        first_partner_time = entry_time[e];
      end
    end
  end

  logic clk_lane_flags;

  cdu_clock_gate u_gate_lane_flags (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_lane_flags)
  );

  always_ff @(posedge clk_lane_flags or negedge rst_n) begin
    if (!rst_n) begin
      lane_partner <= 1'b0;
      lane_partner_time <= '0;
      lane_delta <= 1'b0;
    end else begin
      lane_partner <= |partner_q;
      lane_partner_time <= first_partner_time;
      lane_delta <= |delta_new_q;
    end
  end

  // own flags return two cycles after allocation
  logic  own_pending_1;
  logic  own_pending_2;
  slot_t own_slot_1;
  slot_t own_slot_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_pending_1 <= 1'b0;
      own_pending_2 <= 1'b0;
      own_slot_1 <= '0;
      own_slot_2 <= '0;
    end else begin
      own_pending_1 <= allocate;
      own_pending_2 <= own_pending_1;
      own_slot_1 <= tail;
      own_slot_2 <= own_slot_1;
    end
  end

  // Deadlines are compared in the 9-bit cycle count, in which an entry that
  // has been due for 256 cycles would read as not due. The sweep visits one
  // entry a cycle, each at least once in 2**SLOT_BITS cycles, and marks a
  // valid entry whose deadline has passed. The mark holds until the entry is
  // allocated again.
  slot_t            sweep;
  logic [8:0]       sweep_deadline;
  logic             sweep_due;
  logic [DEPTH-1:0] mark;

  assign sweep = now[SLOT_BITS-1:0];

  always_comb begin
    sweep_deadline = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (sweep == slot_t'(e)) begin
        sweep_deadline = entry_deadline[e];
      end
    end
  end

  assign sweep_due = 9'(now - sweep_deadline) < 9'd256;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      mark[e] = sweep_due && sweep == slot_t'(e) && entry_valid[e] && !entry_overdue[e];
    end
  end

  // The entry gates take a lane clock that runs only in cycles where some
  // entry loads, so that they stay off the free clock.
  logic entries_load;
  logic clk_entries;

  assign entries_load = allocate || retire || own_pending_2 || |partner_q || |delta_entry_q || |mark;

  cdu_clock_gate u_gate_entries (
    .clk         (clk),
    .enable      (entries_load),
    .test_enable (scan_en),
    .gated_clk   (clk_entries)
  );

  // The busiest broadcast fields are offered to the entries only when this
  // lane takes the hit, so that the data pins of the gated entries stay
  // quiet. Tube and above change too seldom on the bus to gain from it.
  logic [1:0]  offered_layer;
  logic [15:0] offered_time;
  logic [4:0]  offered_tot;
  logic [8:0]  offered_deadline;

  assign offered_layer = allocate ? hit_layer : '0;
  assign offered_time = allocate ? hit_time : '0;
  assign offered_tot = allocate ? hit_tot : '0;
  assign offered_deadline = allocate ? deadline : '0;

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic allocate_entry;
    logic retire_entry;
    logic own_entry;
    logic own_entry_partner;
    logic flag_load;
    logic clk_data;
    logic clk_flags;

    assign allocate_entry = allocate && tail == slot_t'(e);
    assign retire_entry = retire && head == slot_t'(e);
    assign own_entry = own_pending_2 && own_slot_2 == slot_t'(e);
    assign own_entry_partner = own_entry && own_partner;
    assign flag_load = allocate_entry || retire_entry || own_entry || partner_q[e] || delta_entry_q[e] || mark[e];

    cdu_clock_gate u_gate_data (
      .clk         (clk_entries),
      .enable      (allocate_entry),
      .test_enable (scan_en),
      .gated_clk   (clk_data)
    );

    logic [1:0]  layer;
    logic [4:0]  tube;
    logic [15:0] time_stored;
    logic [4:0]  tot;
    logic        above;
    logic [8:0]  deadline_stored;

    always_ff @(posedge clk_data or negedge rst_n) begin
      if (!rst_n) begin
        layer <= '0;
        tube <= '0;
        time_stored <= '0;
        tot <= '0;
        above <= 1'b0;
        deadline_stored <= '0;
      end else begin
        layer <= offered_layer;
        tube <= hit_tube;
        time_stored <= offered_time;
        tot <= offered_tot;
        above <= hit_above;
        deadline_stored <= offered_deadline;
      end
    end

    assign entry_layer[e] = layer;
    assign entry_tube[e] = tube;
    assign entry_time[e] = time_stored;
    assign entry_tot[e] = tot;
    assign entry_above[e] = above;
    assign entry_deadline[e] = deadline_stored;

    cdu_clock_gate u_gate_flags (
      .clk         (clk_entries),
      .enable      (flag_load),
      .test_enable (scan_en),
      .gated_clk   (clk_flags)
    );

    logic valid;
    logic partner;
    logic delta;
    logic settled;
    logic overdue;

    always_ff @(posedge clk_flags or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        partner <= 1'b0;
        delta <= 1'b0;
        settled <= 1'b0;
        overdue <= 1'b0;
      end else if (allocate_entry) begin
        valid <= 1'b1;
        partner <= 1'b0;
        delta <= 1'b0;
        settled <= 1'b0;
        overdue <= 1'b0;
      end else begin
        valid <= valid && !retire_entry;
        partner <= partner || own_entry_partner || partner_q[e];
        delta <= delta || (own_entry && own_delta) || delta_entry_q[e];
        settled <= settled || own_entry;
        overdue <= overdue || mark[e];
      end
    end

    // Own flags come first: a partner found at the hit's own arrival is its
    // first partner even when a later hit matches in the same cycle.
    logic [15:0] partner_time;
    logic        clk_partner_time;

    cdu_clock_gate u_gate_partner_time (
      .clk         (clk_entries),
      .enable      (!partner && (own_entry_partner || partner_q[e])),
      .test_enable (scan_en),
      .gated_clk   (clk_partner_time)
    );

    always_ff @(posedge clk_partner_time or negedge rst_n) begin
      if (!rst_n) begin
        partner_time <= '0;
      end else begin
        partner_time <= own_entry_partner ? own_partner_time : compare_time;
      end
    end

    assign entry_valid[e] = valid;
    assign entry_partner[e] = partner;
    assign entry_partner_time[e] = partner_time;
    assign entry_delta[e] = delta;
    assign entry_settled[e] = settled;
    assign entry_overdue[e] = overdue;
  end

  // occupancy
  logic clk_occupancy;

  cdu_clock_gate u_gate_occupancy (
    .clk         (clk_entries),
    .enable      (allocate || retire),
    .test_enable (scan_en),
    .gated_clk   (clk_occupancy)
  );

  always_ff @(posedge clk_occupancy or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (allocate) begin
        tail <= next_slot(tail);
      end
      if (retire) begin
        head <= next_slot(head);
      end
      if (allocate && !retire) begin
        count <= count + 1'b1;
      end else if (retire && !allocate) begin
        count <= count - 1'b1;
      end
    end
  end

  assign full = count == (SLOT_BITS + 1)'(DEPTH);

  // head entry
  logic [1:0]  head_layer;
  logic [4:0]  head_tube;
  logic [15:0] head_time;
  logic [4:0]  head_tot;
  logic [8:0]  head_deadline;
  logic        head_valid;
  logic        head_settled;
  logic        head_overdue;
  logic        head_partner;
  logic [15:0] head_partner_time;
  logic        head_delta;
  logic        head_partner_match;
  logic        head_delta_match;

  always_comb begin
    head_layer = '0;
    head_tube = '0;
    head_time = '0;
    head_tot = '0;
    head_deadline = '0;
    head_valid = 1'b0;
    head_settled = 1'b0;
    head_overdue = 1'b0;
    head_partner = 1'b0;
    head_partner_time = '0;
    head_delta = 1'b0;
    head_partner_match = 1'b0;
    head_delta_match = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (head == slot_t'(e)) begin
        head_layer = entry_layer[e];
        head_tube = entry_tube[e];
        head_time = entry_time[e];
        head_tot = entry_tot[e];
        head_deadline = entry_deadline[e];
        head_valid = entry_valid[e];
        head_settled = entry_settled[e];
        head_overdue = entry_overdue[e];
        head_partner = entry_partner[e];
        head_partner_time = entry_partner_time[e];
        head_delta = entry_delta[e];
        head_partner_match = partner_q[e];
        head_delta_match = delta_entry_q[e];
      end
    end
  end

  // head readiness, registered; cleared for the cycle after a retirement
  logic head_due;

  assign head_due = head_overdue || 9'(now - head_deadline) < 9'd256;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= head_valid && head_settled && head_due && !retire;
    end
  end

  // leaving hit, with the matches still in the pipeline
  slot_t       leaving_slot;
  logic        leaving_partner_held;
  logic [15:0] leaving_partner_time_held;
  logic        leaving_delta_held;
  logic        clk_leaving;

  cdu_clock_gate u_gate_leaving (
    .clk         (clk_entries),
    .enable      (retire),
    .test_enable (scan_en),
    .gated_clk   (clk_leaving)
  );

  always_ff @(posedge clk_leaving or negedge rst_n) begin
    if (!rst_n) begin
      leaving_slot <= '0;
      leaving_layer <= '0;
      leaving_tube <= '0;
      leaving_time <= '0;
      leaving_tot <= '0;
      leaving_partner_held <= 1'b0;
      leaving_partner_time_held <= '0;
      leaving_delta_held <= 1'b0;
    end else begin
      leaving_slot <= head;
      leaving_layer <= head_layer;
      leaving_tube <= head_tube;
      leaving_time <= head_time;
      leaving_tot <= head_tot;
      leaving_partner_held <= head_partner || head_partner_match;
      leaving_partner_time_held <= head_partner ? head_partner_time : compare_time;
      leaving_delta_held <= head_delta || head_delta_match;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leaving_valid <= 1'b0;
    end else begin
      leaving_valid <= retire;
    end
  end

  logic late_partner;
  logic late_delta;

  always_comb begin
    late_partner = 1'b0;
    late_delta = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (leaving_slot == slot_t'(e)) begin
        late_partner = partner_q[e];
        late_delta = delta_entry_q[e];
      end
    end
  end

  assign leaving_partner = leaving_partner_held || late_partner;
  assign leaving_partner_time = leaving_partner_held ? leaving_partner_time_held : compare_time;
  assign leaving_delta = leaving_delta_held || late_delta;

endmodule
