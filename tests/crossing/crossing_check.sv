// Hit FIFO crossing under free clocks, route delay, late resolution and resets of either domain
`include "crossing_design.svh"

module crossing_check #(
  parameter int FEWEST_CORE_EDGES = 3,
  parameter int MOST_CORE_EDGES = 4,
  parameter int READ_OPEN_EDGES = 141,
  parameter int DELIVERY_EDGES = 7,
  parameter int READ_RUN = 4
) (
  // Registers of the check and of the crossing models are clocked by
  // formal_step, which the solver script turns into its step clock. A
  // design clock is high in the steps in which it has an edge.
  input logic       formal_step,
  input logic       clk_core,
  input logic       clk_bx,
  input logic       rst_core_n,
  input logic       rst_bx_n,
  input logic       hit_valid,
  input logic [1:0] hit_tag,

  // route and resolution choices of each synchronizer input
  input logic [3:0] pointer_take,
  input logic [3:0] pointer_resolved,
  input logic       request_take,
  input logic       request_resolved,
  input logic       answer_take,
  input logic       answer_resolved,
  input logic       bx_reset_take,
  input logic       bx_reset_resolved,

  // arrival of the BX reset on the write side's and the entries' routes
  input logic       write_reset_take,
  input logic       entry_reset_take
);

  // tags of the two watched words, every other word carries none
  localparam logic [1:0] FIRST = 2'd1;
  localparam logic [1:0] SECOND = 2'd2;

  logic started = 1'b0;

  always_ff @(posedge formal_step) begin
    started <= 1'b1;
  end

  // clock edges
  logic core_edge;
  logic bx_edge;

  assign core_edge = clk_core;
  assign bx_edge = clk_bx;

  // Core edges strictly between two clk_bx edges, saturating at 7. An edge
  // of both clocks in one step counts for neither period.
  logic [2:0] core_edges_between = 3'(FEWEST_CORE_EDGES);

  always_comb begin
    if (bx_edge) begin
      assume (core_edges_between >= 3'(FEWEST_CORE_EDGES));
    end
`ifdef BLOCK_RATIO
    // The block's clocks (3.12 core periods in a BX period) give three or
    // four core edges between BX edges, whatever their phase.
    if (core_edge && !bx_edge) begin
      assume (core_edges_between < 3'(MOST_CORE_EDGES));
    end
`endif
  end

  // Resets: the run starts in reset. A synchronized reset may assert in any
  // step and is released only after an edge of its own clock, as its
  // synchronizer's output is. The BX one is released at the second clk_bx
  // edge after its port rises at the earliest, so it stays low over at
  // least two clk_bx edges, longer than a clk_bx period.
  logic core_edge_last = 1'b0;
  logic bx_edge_last = 1'b0;
  logic rst_core_last = 1'b0;
  logic rst_bx_last = 1'b0;
  logic [1:0] bx_edges_in_reset = '0;

  always_comb begin
    if (!started) begin
      assume (!rst_core_n && !rst_bx_n);
    end
    if (rst_core_n && !rst_core_last) begin
      assume (core_edge_last);
    end
    if (rst_bx_n && !rst_bx_last) begin
      assume (bx_edge_last);
      assume (bx_edges_in_reset == 2'd2);
    end
  end

  // The BX reset reaches the write side (port register, clear logic and
  // write pointer) and the entries over routes of their own, and the core
  // side's copy over its crossing path (cdu_reset_sync.sv), in any order.
  logic write_reset_n;
  logic entry_reset_n;

  reset_route u_write_reset (
    .clk       (clk_bx),
    .source_n  (rst_bx_n),
    .take      (write_reset_take),
    .arrived_n (write_reset_n)
  );

  reset_route u_entry_reset (
    .clk       (clk_bx),
    .source_n  (rst_bx_n),
    .take      (entry_reset_take),
    .arrived_n (entry_reset_n)
  );

  // Hit words: the tag in the two low time bits, odd parity in bit 31
  logic [31:0] hit_data;

  assign hit_data = {~^hit_tag, 21'd0, hit_tag, 8'd0};

  logic first_sent = 1'b0;
  logic second_sent = 1'b0;
  logic sent_first;
  logic sent_second;

  assign sent_first = bx_edge && write_reset_n && hit_valid && hit_tag == FIRST;
  assign sent_second = bx_edge && write_reset_n && hit_valid && hit_tag == SECOND;

  always_comb begin
    assume (hit_tag != 2'd3);
    if (hit_valid && hit_tag == FIRST) begin
      assume (!first_sent);
    end
    if (hit_valid && hit_tag == SECOND) begin
      assume (first_sent && !second_sent);
    end
  end

  // crossing under check
  logic        word_valid;
  logic        word_parity_ok;
  logic [1:0]  word_layer;
  logic [4:0]  word_tube;
  logic [15:0] word_time;
  logic [4:0]  word_tot;

  cdu_hit_cdc u_dut (
    .clk_bx         (clk_bx),
    .clk_core       (clk_core),
    .rst_bx_n       (rst_bx_n),
    .rst_core_n     (rst_core_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .word_valid     (word_valid),
    .word_parity_ok (word_parity_ok),
    .word_layer     (word_layer),
    .word_tube      (word_tube),
    .word_time      (word_time),
    .word_tot       (word_tot)
  );

  assign u_dut.u_sync_write_pointer.u_wire.take = pointer_take;
  assign u_dut.u_sync_write_pointer.u_wire.resolved = pointer_resolved;
  assign u_dut.u_sync_clear_request.u_wire.take = request_take;
  assign u_dut.u_sync_clear_request.u_wire.resolved = request_resolved;
  assign u_dut.u_sync_clear_ack.u_wire.take = answer_take;
  assign u_dut.u_sync_clear_ack.u_wire.resolved = answer_resolved;
  assign u_dut.u_reset_sync_bx_core.u_wire.take = bx_reset_take;
  assign u_dut.u_reset_sync_bx_core.u_wire.resolved = bx_reset_resolved;
  assign u_dut.rst_bx_write_n = write_reset_n;
  assign u_dut.rst_bx_entry_n = entry_reset_n;

`ifdef BX_RESET_SAMPLE
  // The copy feeds only a core flop of its own clock, which takes it as any
  // flop does (capture_windows.py), so its input gets no route model. The
  // constraints bound the copy's route and the path to that flop together,
  // so that the flop takes the copy's assertion cleanly at the second core
  // edge after the fall at the latest: the assertion arrives before the step
  // of that edge, no longer in it.
  assign u_dut.`BX_RESET_SAMPLE.u_wire.take = 1'b1;
  assign u_dut.`BX_RESET_SAMPLE.u_wire.resolved = u_dut.`BX_RESET_SAMPLE.u_wire.d;

  always_comb begin
    assume (!(clk_core && u_dut.u_reset_sync_bx_core.u_wire.owed_last));
  end
`endif

  // FIFO writes at clk_bx edges
  logic request_last = 1'b0;
  logic clearing_last = 1'b0;
  logic wrote_last = 1'b0;
  logic wrote;
  logic wrote_first;

  assign wrote = bx_edge && write_reset_n && u_dut.write;
  assign wrote_first = wrote && u_dut.port_data[9:8] == FIRST;

  // deliveries, seen at the word port in the step after the core edge that
  // loads the word
  logic core_edge_before = 1'b0;
  logic delivered;
  logic delivered_first;
  logic delivered_second;

  assign delivered = core_edge_before && word_valid;
  assign delivered_first = delivered && word_time[1:0] == FIRST;
  assign delivered_second = delivered && word_time[1:0] == SECOND;

  // State of the watched words. The first is stale once a core reset has
  // asserted after its write, or once the BX reset has reached the core
  // side's copy (bx_running low), or if it was written while the core
  // side's clear request stood. A word read between the BX reset's fall at
  // its source and the copy's assertion is one that was read before the
  // reset, at most one core edge late. Where bx_running falls between edges
  // in the step of a core edge, the read logic may see it either way at
  // that edge, so a word read there counts as read before it.
  logic first_written = 1'b0;
  logic first_delivered = 1'b0;
  logic second_delivered = 1'b0;
  logic first_stale = 1'b0;
  logic bx_running_last = 1'b0;
  logic copy_running_last = 1'b0;
  logic copy_falls_at_edge;
  logic bx_seen_low;

  assign copy_falls_at_edge = core_edge && copy_running_last && !u_dut.u_reset_sync_bx_core.rst_out_n;
  assign bx_seen_low = !u_dut.bx_running && !(copy_falls_at_edge && bx_running_last);

  // properties 1 and 2
`ifdef CHECK_SAFETY
  always_comb begin
    if (delivered) begin
      assert (word_parity_ok);
    end
    if (delivered_first) begin
      assert (first_written);
      assert (!first_delivered);
      assert (!second_delivered);
      assert (!first_stale);
    end
  end
`endif

  // Read side open once both resets have been released for
  // READ_OPEN_EDGES core edges
  logic       both_running;
  logic [7:0] running_edges = '0;
  logic [7:0] running_edges_now;

  assign both_running = rst_core_n && rst_bx_n;
  assign running_edges_now = !both_running ? '0
    : (core_edge && running_edges < 8'(READ_OPEN_EDGES)) ? running_edges + 1'b1
    : running_edges;

  // A word written once the read side must be open, with no clear
  // standing, is delivered within DELIVERY_EDGES core edges unless a reset
  // of either domain comes first.
  logic       first_owed = 1'b0;
  logic [4:0] first_age = '0;
  logic       first_owed_now;
  logic [4:0] first_age_now;

  assign first_owed_now = both_running
    && (first_owed || (wrote_first && running_edges >= 8'(READ_OPEN_EDGES) && !u_dut.request));
  assign first_age_now = wrote_first ? '0
    : (core_edge && first_owed && first_age < 5'(DELIVERY_EDGES)) ? first_age + 1'b1
    : first_age;

  // Property 4 on the read side: FIRST, written at a BX edge at which the
  // read side is open, is owed until a reset or until the read side closes.
  logic       read_side_open;
  logic       open_owed = 1'b0;
  logic [4:0] open_age = '0;
  logic       open_owed_now;
  logic [4:0] open_age_now;

  assign read_side_open = u_dut.read_open && u_dut.bx_running;
  assign open_owed_now = both_running && read_side_open
    && (open_owed || (wrote_first && !u_dut.request));
  assign open_age_now = wrote_first ? '0
    : (core_edge && open_owed && open_age < 5'(DELIVERY_EDGES)) ? open_age + 1'b1
    : open_age;

  // FIRST's entry, and whether it has been written again or read since
  logic [2:0] first_entry = '0;
  logic       first_overwritten = 1'b0;
  logic       first_read = 1'b0;
  logic       read_first_entry;
  logic [1:0] first_entry_tag;

  assign read_first_entry = core_edge && both_running && open_owed && !first_overwritten
    && u_dut.read && u_dut.read_count[2:0] == first_entry;

  // time bits [1:0] of the stored word, which carry the tag
  assign first_entry_tag = u_dut.entry[first_entry][6:5];

  // Each property as one expression, so that the delivery task assumes
  // exactly what the other tasks prove
  logic open_holds;
  logic read_holds;
  logic entry_holds;
  logic delivery_open_holds;
  logic delivery_holds;

  assign open_holds = !(both_running && running_edges >= 8'(READ_OPEN_EDGES))
    || read_side_open;
  assign read_holds = !(both_running && read_side_open && open_owed
    && open_age >= 5'(DELIVERY_EDGES)) || first_read;
  assign entry_holds = !(both_running && open_owed && !first_overwritten)
    || first_entry_tag == FIRST;
  assign delivery_open_holds = !(both_running && read_side_open && open_owed
    && open_age >= 5'(DELIVERY_EDGES)) || first_delivered || delivered_first;
  assign delivery_holds = !(both_running && first_owed && first_age >= 5'(DELIVERY_EDGES))
    || first_delivered || delivered_first;

  // property 3
`ifdef CHECK_OPEN
  always_comb begin
    assert (open_holds);
  end
`endif

  // lemmas of property 4, each proved in a task of its own
`ifdef CHECK_READ
  always_comb begin
    assert (read_holds);
  end
`endif

`ifdef CHECK_ENTRY
  always_comb begin
    assert (entry_holds);
  end
`endif

  // Property 5: at most READ_RUN words are read at consecutive read phases,
  // which bounds how long the arrival stage can keep one bank busy. A core
  // reset starts the count afresh.
  logic [1:0] edges_since_read = 2'd3;
  logic [2:0] read_run = '0;
  logic       read_follows;

  assign read_follows = edges_since_read == 2'd1;

`ifdef CHECK_BURST
  always_comb begin
    if (core_edge && rst_core_n && u_dut.read && read_follows) begin
      assert (read_run < 3'(READ_RUN));
    end
  end
`endif

  // Property 6: from the third core edge after the BX reset falls at its
  // source until it rises, the read logic sees the copy asserted, so the
  // cleared write pointer, which the core side can compare at that edge at
  // the earliest, is never used. At most one word is read after the fall.
  logic [1:0] fall_edges = '0;
  logic       read_after_fall = 1'b0;

`ifdef CHECK_STOP
  always_comb begin
    if (!rst_bx_n && fall_edges == 2'd2) begin
      assert (!u_dut.bx_running);
    end
    if (core_edge && !rst_bx_n && u_dut.read) begin
      assert (!read_after_fall);
    end
  end
`endif

  // Property 4 from property 3 and the two lemmas, which are assumed here
  // only because their own tasks prove them on this same model. A word owed
  // by property 4 is owed on the read side with the same age, since the
  // read side stays open while property 4 owes it.
`ifdef CHECK_DELIVERY
  always_comb begin
    assume (open_holds);
    assume (read_holds);
    assume (entry_holds);
    if (first_owed) begin
      assert (running_edges == 8'(READ_OPEN_EDGES));
      assert (open_owed);
      assert (open_age == first_age);
    end
    assert (delivery_open_holds);
    assert (delivery_holds);
  end
`endif

  // covers
  logic any_delivered = 1'b0;
  logic copy_at_edge = 1'b0;
  logic request_cut = 1'b0;
  logic bx_reset_in_handshake = 1'b0;
  logic joint_reset = 1'b0;

`ifdef REACH_RESETS
  // The two reset covers need a handshake before and after a BX reset that
  // lasts over two clk_bx edges, about 70 steps. With every route and clock
  // phase free, the bounded search took ten minutes a step there, so these
  // two are searched with the clocks in a fixed pattern (three core edges
  // between BX edges) and every route without delay, which the model allows.
  logic [1:0] pattern = '0;

  always_ff @(posedge formal_step) begin
    pattern <= pattern + 1'b1;
  end

  always_comb begin
    assume (bx_edge == (pattern == 2'd0));
    assume (core_edge == (pattern != 2'd0));
    assume (pointer_take == 4'hf);
    assume (request_take && answer_take && bx_reset_take && write_reset_take && entry_reset_take);
    assume (pointer_resolved == u_dut.write_gray);
    assume (request_resolved == u_dut.request);
    assume (answer_resolved == u_dut.clear_answer);
    assume (bx_reset_resolved == rst_bx_n);

    // a BX reset during a handshake, then a word delivered
    cover (bx_reset_in_handshake && delivered);
    // a joint reset after traffic, then a word delivered
    cover (joint_reset && delivered);
  end
`else
  always_comb begin
    // a word written at the clk_bx edge that raises clearing
    cover (wrote_last && !clearing_last && u_dut.clearing);
    // a request cut short by a reset, then an answer seen rising while reading is open
    cover (request_cut && core_edge && rst_core_n && u_dut.bx_running && u_dut.read_open
      && u_dut.acknowledge_rise);
    // a word owed by the delivery bound, delivered
    cover (first_owed && delivered_first);
    // a word owed on the read side whose entry is read
    cover (read_first_entry);
    // the read side closing while a word is owed on it
    cover (open_owed && both_running && !read_side_open);
    // a word read after the BX reset has reached the write side, before it
    // reaches the core side's copy
    cover (core_edge && u_dut.read && !write_reset_n && !entry_reset_n);
    // the copy asserted before the write side sees the reset
    cover (!u_dut.u_reset_sync_bx_core.rst_seen_n && write_reset_n && !rst_bx_n);
    // the copy asserting in the step of a core edge while reading is open,
    // and the read logic still seeing it released after that edge
    cover (copy_at_edge && u_dut.bx_running && u_dut.read_open);
    // a word read at the second core edge after the BX reset's fall, the
    // latest that property 6 allows
    cover (core_edge && !rst_bx_n && fall_edges == 2'd1 && u_dut.read);
  end
`endif

  always_ff @(posedge formal_step) begin
    core_edge_last <= core_edge;
    bx_edge_last <= bx_edge;
    rst_core_last <= rst_core_n;
    rst_bx_last <= rst_bx_n;
    if (rst_bx_n) begin
      bx_edges_in_reset <= '0;
    end else if (bx_edge && bx_edges_in_reset != 2'd2) begin
      bx_edges_in_reset <= bx_edges_in_reset + 1'b1;
    end
    if (bx_edge) begin
      core_edges_between <= '0;
    end else if (core_edge && core_edges_between != 3'd7) begin
      core_edges_between <= core_edges_between + 1'b1;
    end

    first_sent <= first_sent || sent_first;
    second_sent <= second_sent || sent_second;

    request_last <= u_dut.request;
    clearing_last <= u_dut.clearing;
    wrote_last <= wrote;
    core_edge_before <= core_edge;

    first_written <= first_written || wrote_first;
    first_delivered <= first_delivered || delivered_first;
    second_delivered <= second_delivered || delivered_second;
    first_stale <= first_stale
      || (wrote_first && u_dut.request)
      || ((first_written || wrote_first) && (!rst_core_n || bx_seen_low));
    bx_running_last <= u_dut.bx_running;
    copy_running_last <= u_dut.u_reset_sync_bx_core.rst_out_n;

    if (!rst_core_n) begin
      edges_since_read <= 2'd3;
      read_run <= '0;
    end else if (core_edge) begin
      if (u_dut.read) begin
        edges_since_read <= '0;
        read_run <= read_follows && read_run != 3'd7 ? read_run + 1'b1 : 3'd1;
      end else if (edges_since_read != 2'd3) begin
        edges_since_read <= edges_since_read + 1'b1;
      end
    end

    running_edges <= running_edges_now;
    first_owed <= first_owed_now;
    first_age <= first_age_now;
    open_owed <= open_owed_now;
    open_age <= open_age_now;
    if (wrote_first) begin
      first_entry <= u_dut.write_count[2:0];
    end
    first_overwritten <= !wrote_first
      && (first_overwritten || (open_owed && wrote && u_dut.write_count[2:0] == first_entry));
    first_read <= !wrote_first && (first_read || read_first_entry);

    if (rst_bx_n) begin
      fall_edges <= '0;
      read_after_fall <= 1'b0;
    end else if (core_edge) begin
      fall_edges <= fall_edges == 2'd2 ? 2'd2 : fall_edges + 1'b1;
      read_after_fall <= read_after_fall || u_dut.read;
    end

    any_delivered <= any_delivered || delivered;
    copy_at_edge <= copy_falls_at_edge;
    // the request falls without reading opening only by a reset of either domain
    request_cut <= request_cut || (request_last && !u_dut.request && !u_dut.read_open);
    bx_reset_in_handshake <= bx_reset_in_handshake
      || (!rst_bx_n && rst_bx_last && request_last && clearing_last);
    joint_reset <= joint_reset || (any_delivered && !rst_core_n && !rst_bx_n);
  end

endmodule
