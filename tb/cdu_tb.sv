// Self-checking top-level testbench of cdu_top
`timescale 1ns / 1ps

module cdu_tb;

  localparam int HIT_LINES = 32768;
  localparam int SEED_LINES = 4096;
  localparam int CTRL_LINES = 256;
  localparam int EXPECT_LINES = 32768;
  localparam int XTAB_LINES = 16384;
  localparam int QUEUE = 64;
  localparam longint END = 64'hffff_ffff_ffff_ffff;
  localparam real BX_PERIOD = 24.95;
  localparam int WATCHDOG_SLACK = 4000;

  // clocks and resets
  real core_period = 8.70;
  logic clk_core = 1'b0;
  logic clk_bx = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_bx_n = 1'b1;

  // ports
  logic [3:0] hit_valid = '0;
  logic [127:0] hit_data = '0;
  logic seed_valid = 1'b0;
  logic [31:0] seed_data = '0;
  logic seed_ready;
  logic road_valid;
  logic road_first;
  logic [63:0] road_data;
  logic road_ready = 1'b1;
  logic [71:0] scan_out;

  cdu_top dut (
    .clk_core   (clk_core),
    .clk_bx     (clk_bx),
    .rst_core_n (rst_core_n),
    .rst_bx_n   (rst_bx_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .hit_valid  (hit_valid),
    .hit_data   (hit_data),
    .seed_valid (seed_valid),
    .seed_data  (seed_data),
    .seed_ready (seed_ready),
    .road_valid (road_valid),
    .road_first (road_first),
    .road_data  (road_data),
    .road_ready (road_ready)
  );

  // case files
  string test_name = "workload";
  logic [63:0] hits_mem [HIT_LINES];
  logic [63:0] seeds_mem [SEED_LINES];
  logic [63:0] ctrl_mem [CTRL_LINES];
  logic [63:0] expect_mem [EXPECT_LINES];
  logic [63:0] xtab_mem [XTAB_LINES];
  logic [31:0] xindex_mem [2048];
  bit have_xtab = 0;

  // state shared by the processes below
  int errors = 0;
  longint core_cycle = 0;
  longint bx_edge = 0;
  longint end_cycle = -1;
  bit finished = 0;
  bit in_core_reset = 1;
  bit started = 0;
  bit check_release = 0;
  bit verbose = 0;
  longint release_cycle = 0;
  int seeds_total = 0;
  int seeds_accepted = 0;
  int packets_done = 0;
  int expect_ptr = 0;

  // accepted seeds waiting for their packet
  logic [31:0] queue_seed [QUEUE];
  longint queue_accept [QUEUE];
  int queue_record [QUEUE];
  int queue_stall [QUEUE];
  bit queue_idle [QUEUE];
  bit queue_late [QUEUE];
  bit queue_started [QUEUE];
  logic [7:0] queue_flags [QUEUE];
  int queue_head = 0;
  int queue_tail = 0;

  // figures
  int worst_latency = 0;
  longint measure_first = -1;
  longint measure_last = -1;
  int measure_count = 0;
  int lost_total = 0;
  int lost_reads = 0;

  task automatic fail(input string text);
    errors++;
    $display("[%0d] %s: ERROR %s", core_cycle, test_name, text);
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(core_period / 2);
    forever begin
      clk_core = 1'b1;
      #(core_period / 2);
      clk_core = 1'b0;
      #(core_period / 2);
    end
  end

  initial begin
    #3.1;
    forever begin
      clk_bx = 1'b1;
      #(BX_PERIOD / 2);
      clk_bx = 1'b0;
      #(BX_PERIOD / 2);
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_bx) bx_edge <= bx_edge + 1;

  // load the case, from tests/cases or the folder that +cases= names
  initial begin
    string cases;
    string folder;
    cases = "tests/cases";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases));
    check_release = test_name == "resets" || test_name == "cdc" || test_name == "parity";
    verbose = $test$plusargs("verbose");
    folder = {cases, "/", test_name, "/"};
    for (int i = 0; i < HIT_LINES; i++) hits_mem[i] = END;
    for (int i = 0; i < SEED_LINES; i++) seeds_mem[i] = END;
    for (int i = 0; i < CTRL_LINES; i++) ctrl_mem[i] = END;
    for (int i = 0; i < EXPECT_LINES; i++) expect_mem[i] = END;
    for (int i = 0; i < 2048; i++) xindex_mem[i] = '1;
    $readmemh({folder, "hits.hex"}, hits_mem);
    $readmemh({folder, "seeds.hex"}, seeds_mem);
    $readmemh({folder, "ctrl.hex"}, ctrl_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    if (test_name == "workload") begin
      $readmemh({folder, "xindex.hex"}, xindex_mem);
      $readmemh({folder, "xtab.hex"}, xtab_mem);
      have_xtab = 1;
    end
    while (seeds_total < SEED_LINES && seeds_mem[seeds_total] != END) seeds_total++;
    if (hits_mem[0] === 64'hx || seeds_mem[0] === 64'hx || ctrl_mem[0] === END) begin
      fail({"missing case files in ", folder});
      report();
    end
  end

  // Both resets start high and fall only after two edges of each clock,
  // so that the reset synchronizers' outputs fall too. A two-state
  // simulator starts every flop at zero, and a flop with an asynchronous
  // reset behind a clock gate would otherwise never be reset.
  initial begin
    #60;
    rst_core_n = 1'b0;
    rst_bx_n = 1'b0;
    started = 1;
    fork
      begin
        repeat (8) @(negedge clk_core);
        rst_core_n = 1'b1;
        release_cycle = core_cycle;
        in_core_reset = 0;
      end
      begin
        repeat (3) @(negedge clk_bx);
        rst_bx_n = 1'b1;
      end
    join
  end

  // hits and BX resets, driven at the falling edge before their clk_bx edge
  initial begin
    int i;
    int hold;
    i = 0;
    hold = 0;
    forever begin
      @(negedge clk_bx);
      hit_valid = '0;
      hit_data = '0;
      if (hold > 0) begin
        hold--;
        if (hold == 0) rst_bx_n = 1'b1;
      end
      while (i < HIT_LINES && hits_mem[i] != END && longint'(hits_mem[i][63:40]) <= bx_edge) begin
        if (longint'(hits_mem[i][63:40]) == bx_edge) begin
          if (hits_mem[i][39:36] == 4'd1) begin
            rst_bx_n = 1'b0;
            hold = int'(hits_mem[i][31:0]);
          end else begin
            hit_valid[hits_mem[i][33:32]] = 1'b1;
            hit_data[32 * hits_mem[i][33:32] +: 32] = hits_mem[i][31:0];
          end
        end
        i++;
      end
    end
  end

  // control events
  initial begin
    int i;
    i = 0;
    forever begin
      @(negedge clk_core);
      while (i < CTRL_LINES && ctrl_mem[i] != END && longint'(ctrl_mem[i][63:40]) <= core_cycle) begin
        run_control(ctrl_mem[i][39:32], ctrl_mem[i][31:0]);
        i++;
      end
    end
  end

  int ready_low = 0;
  int ready_random = 0;
  int ready_after_seed = -1;
  int ready_after_length = 0;
  int unsigned lfsr = 32'h1d872b41;

  task automatic run_control(input logic [7:0] op, input logic [31:0] arg);
    case (op)
      8'd1: ready_low = int'(arg);
      8'd2: fork core_reset(arg[31:16], arg[15:0]); join_none
      8'd3: ready_random = int'(arg);
      8'd4: end_cycle = core_cycle;
      8'd7: begin
        ready_after_seed = int'(arg[15:0]);
        ready_after_length = int'(arg[31:16]);
      end
      8'd8: fork reset_after_seed(int'(arg[15:0]), int'(arg[23:16]), arg[31:24]); join_none
      default: ;
    endcase
  endtask

  // A core reset drops every packet not yet finished, so the queue empties.
  task automatic core_reset(input logic [15:0] offset, input logic [15:0] length);
    #(offset * 0.1);
    rst_core_n = 1'b0;
    in_core_reset = 1;
    queue_head = queue_tail;
    beat = 0;
    #(length * 0.1);
    rst_core_n = 1'b1;
    release_cycle = core_cycle;
    in_core_reset = 0;
  endtask

  // A core reset a number of edges after a given seed's acceptance, to
  // land on each stage of its packet in turn.
  task automatic reset_after_seed(input int index, input int edges, input logic [7:0] length);
    wait (seeds_accepted > index);
    repeat (edges) @(posedge clk_core);
    core_reset(16'd20, 16'(length) * 16'd10);
  endtask

  always @(negedge clk_core) begin
    if (ready_after_seed >= 0 && seeds_accepted > ready_after_seed) begin
      ready_low = ready_after_length;
      ready_after_seed = -1;
    end
    if (ready_low > 0) begin
      road_ready <= 1'b0;
      ready_low--;
    end else if (ready_random > 0) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      road_ready <= lfsr[3] | lfsr[7];
      ready_random--;
    end else begin
      road_ready <= 1'b1;
    end
  end

  // seeds, each offered from its cycle until accepted
  int seed_index = 0;
  bit seed_taken = 0;

  always @(negedge clk_core) begin
    if (seed_taken) begin
      seed_valid <= 1'b0;
      seed_taken = 0;
    end
    if ((!seed_valid || seed_taken) && seed_index < seeds_total
        && longint'(seeds_mem[seed_index][63:40]) <= core_cycle) begin
      logic [31:0] word;
      word = seeds_mem[seed_index][31:0];
      if (seeds_mem[seed_index][32]) word[23:13] = 11'(bx_edge - longint'(word[23:13]));
      seed_data <= word;
      seed_valid <= 1'b1;
      seed_index++;
    end
  end

  // acceptance, sampled at the rising edge
  always @(posedge clk_core) begin
    if (seed_valid && seed_ready && started) begin
      if (in_core_reset) fail("seed accepted during core reset");
      accept_seed();
      seed_taken = 1;
    end
    if (check_release && rst_core_n && !in_core_reset && core_cycle - release_cycle < 4) begin
      if (seed_ready) fail($sformatf("seed_ready high %0d cycles after core reset release", core_cycle - release_cycle));
    end
    if (started && (in_core_reset || !rst_core_n)) begin
      if (seed_ready) fail("seed_ready high during core reset");
      if (road_valid) fail("road_valid high during core reset");
    end
  end

  task automatic accept_seed();
    int slot;
    int record;
    logic [7:0] flags;
    flags = seeds_mem[seed_index - 1][39:32];
    if (flags[0]) begin
      logic [31:0] at;
      at = xindex_mem[seed_data[23:13]];
      record = (at == '1) ? -2 : -100 - int'(at);
    end else begin
      record = expect_ptr;
      expect_ptr = skip_record(expect_ptr);
    end
    slot = queue_tail % QUEUE;
    queue_seed[slot] = seed_data;
    queue_accept[slot] = core_cycle;
    queue_record[slot] = record;
    queue_stall[slot] = road_ready ? 0 : 1;
    queue_idle[slot] = queue_head == queue_tail && !road_valid;
    queue_late[slot] = 0;
    queue_started[slot] = 0;
    queue_flags[slot] = flags;
    queue_tail++;
    seeds_accepted++;
    if (flags[2]) measure_count++;
  endtask

  // record layout: flags line, header, header mask, entry mask, entries
  function automatic int skip_record(input int at);
    int next;
    next = at;
    forever begin
      logic [63:0] line;
      line = expect_mem[next];
      if (line == END || line[63:56] != 8'ha5) begin
        return next;
      end
      next = next + 4 + int'(line[47:32]);
      if (!line[48]) return next;
    end
  endfunction

  // road stream
  logic [63:0] beats [8];
  int beat = 0;
  logic held_valid = 0;
  logic held_first = 0;
  logic [63:0] held_data = '0;
  logic held_stalled = 0;

  // Latency is counted between the edge at which the seed is sampled
  // accepted and the first edge at which road_valid and road_first are
  // sampled high. Edges with road_ready low from the accepting edge up to
  // the one before the first beat count as stalls.
  always @(posedge clk_core) begin
    if (held_stalled && !in_core_reset) begin
      if (!road_valid || road_first != held_first || road_data != held_data) begin
        fail("road beat changed while road_ready was low");
      end
    end
    held_stalled = road_valid && !road_ready;
    held_first = road_first;
    held_data = road_data;

    if (road_valid && !in_core_reset && started) begin
      if (road_first && beat != 0) begin
        fail($sformatf("road_first on beat %0d", beat));
        beat = 0;
      end
      if (!road_first && beat == 0) fail("packet starts without road_first");
      if (road_first && beat == 0 && queue_head == queue_tail) fail("first beat with no accepted seed waiting");
      if (beat == 0 && road_first && queue_head < queue_tail && !queue_started[queue_head % QUEUE]) begin
        int slot;
        int latency;
        slot = queue_head % QUEUE;
        queue_started[slot] = 1;
        latency = int'(core_cycle - queue_accept[slot]);
        if (queue_seed[slot][31:30] == 2'd0) begin
          if (latency - queue_stall[slot] > 8) begin
            fail($sformatf("seed %08h: first beat %0d edges after acceptance with %0d stalled",
                           queue_seed[slot], latency, queue_stall[slot]));
          end
          if (queue_idle[slot] && queue_stall[slot] == 0 && latency != 6) begin
            fail($sformatf("seed %08h: first beat %0d edges after acceptance at an idle port, expected 6",
                           queue_seed[slot], latency));
          end
          if (queue_stall[slot] == 0 && latency > worst_latency) worst_latency = latency;
        end
      end
      if (road_ready) begin
        beats[beat] = road_data;
        beat++;
        if (beat == 8) begin
          finish_packet();
          beat = 0;
        end
      end
    end

    // a first beat still missing once the limit has passed
    if (queue_head < queue_tail && !in_core_reset) begin
      int slot;
      slot = queue_head % QUEUE;
      if (!queue_started[slot] && !queue_late[slot] && queue_seed[slot][31:30] == 2'd0
          && core_cycle - queue_accept[slot] - queue_stall[slot] > 8) begin
        queue_late[slot] = 1;
        fail($sformatf("seed %08h: no first beat %0d edges after acceptance with %0d stalled",
                       queue_seed[slot], core_cycle - queue_accept[slot], queue_stall[slot]));
      end
    end

    for (int q = queue_head; q < queue_tail; q++) begin
      if (!queue_started[q % QUEUE] && queue_accept[q % QUEUE] != core_cycle && !road_ready) begin
        queue_stall[q % QUEUE]++;
      end
    end
  end

  task automatic finish_packet();
    int slot;
    if (queue_head == queue_tail) begin
      fail($sformatf("packet with no accepted seed: header %016h", beats[0]));
      return;
    end
    slot = queue_head % QUEUE;
    queue_head++;
    packets_done++;
    if (queue_flags[slot][2]) begin
      if (measure_first < 0) measure_first = core_cycle;
      measure_last = core_cycle;
    end
    if (queue_flags[slot][1]) begin
      lost_reads++;
      lost_total += int'(beats[0][15:0]);
    end
    if (verbose) $display("[%0d] packet %0d header %016h", core_cycle, packets_done, beats[0]);
    check_packet(queue_seed[slot], queue_record[slot], queue_flags[slot]);
  endtask

  // packet against its record, and against each alternative in turn
  task automatic check_packet(input logic [31:0] seed, input int record, input logic [7:0] flags);
    int at;
    bit from_xtab;
    string why;
    string first_why;
    if (beats[0][63:32] != seed) begin
      fail($sformatf("header seed %08h, accepted %08h", beats[0][63:32], seed));
    end
    if (record == -2) begin
      fail($sformatf("no expected road for seed %08h (crossing %0d)", seed, seed[23:13]));
      return;
    end
    from_xtab = record <= -100;
    at = from_xtab ? -100 - record : record;
    first_why = "";
    forever begin
      logic [63:0] line;
      line = from_xtab ? xtab_mem[at] : expect_mem[at];
      if (line == END || line[63:56] != 8'ha5) begin
        fail($sformatf("seed %08h: expected records run out", seed));
        return;
      end
      why = compare(line, from_xtab, at);
      if (why == "") return;
      if (first_why == "") first_why = why;
      if (!line[48]) break;
      at = at + 4 + int'(line[47:32]);
    end
    fail($sformatf("seed %08h: %s", seed, first_why));
  endtask

  function automatic logic [63:0] mem_line(input bit from_xtab, input int at);
    return from_xtab ? xtab_mem[at] : expect_mem[at];
  endfunction

  function automatic string compare(input logic [63:0] line, input bit from_xtab, input int at);
    logic [31:0] want;
    logic [31:0] mask;
    logic [31:0] entry_mask;
    logic [31:0] seen;
    int count;
    int carried;
    int used [4];
    int listed;
    want = mem_line(from_xtab, at + 1);
    mask = mem_line(from_xtab, at + 2);
    entry_mask = mem_line(from_xtab, at + 3);
    listed = int'(line[47:32]);
    seen = beats[0][31:0];
    if (((seen ^ want) & mask) != 0) begin
      return $sformatf("header %08h, expected %08h (mask %08h)", seen, want, mask);
    end
    if (line[50]) begin
      if (seen[15:0] < line[15:0] || seen[15:0] > line[31:16]) begin
        return $sformatf("read %0d, expected %0d to %0d", seen[15:0], line[15:0], line[31:16]);
      end
    end
    if (line[51]) begin
      bit found;
      found = 0;
      for (int k = 0; k < listed; k++) begin
        if (seen[15:0] == mem_line(from_xtab, at + 4 + k)[15:0]) found = 1;
      end
      if (!found) return $sformatf("bank read %04h is no hit of its tube", seen[15:0]);
    end
    carried = (seen[31:30] == 2'd0) ? int'(seen[21:18]) : 0;
    count = int'(seen[26:22]);
    for (int k = 0; k < 14; k++) begin
      logic [31:0] entry;
      entry = beats[1 + k / 2][32 * (k % 2) +: 32];
      if (k >= carried && entry != 0) return $sformatf("entry %0d is %08h beyond carried %0d", k, entry, carried);
    end
    if (line[49] || seen[31:30] != 2'd0) return "";

    // each partition's words must be a prefix of its expected list
    for (int p = 0; p < 4; p++) used[p] = 0;
    for (int k = 0; k < carried; k++) begin
      logic [31:0] entry;
      int p;
      int n;
      int found;
      entry = beats[1 + k / 2][32 * (k % 2) +: 32];
      p = int'(entry[31:30]);
      n = 0;
      found = 0;
      for (int j = 0; j < listed; j++) begin
        logic [31:0] expected;
        expected = mem_line(from_xtab, at + 4 + j);
        if (expected[31:30] == p[1:0]) begin
          if (n == used[p]) begin
            if (((expected ^ entry) & entry_mask) != 0) begin
              return $sformatf("entry %0d is %08h, expected %08h", k, entry, expected);
            end
            found = 1;
            break;
          end
          n++;
        end
      end
      if (!found) return $sformatf("entry %0d (%08h) is not expected", k, entry);
      used[p]++;
    end
    if (count <= 14 && used[0] + used[1] + used[2] + used[3] != listed) begin
      return $sformatf("%0d entries carried, %0d expected", used[0] + used[1] + used[2] + used[3], listed);
    end
    return "";
  endfunction

  // end of run, and the watchdog
  initial begin
    longint limit;
    wait (end_cycle >= 0);
    limit = end_cycle + WATCHDOG_SLACK;
    while (core_cycle < limit && !(seed_index >= seeds_total && queue_head == queue_tail && !seed_valid)) begin
      @(posedge clk_core);
    end
    repeat (20) @(posedge clk_core);
    if (seed_index < seeds_total || queue_head != queue_tail) begin
      fail($sformatf("watchdog: %0d of %0d seeds offered, %0d packets missing",
                     seed_index, seeds_total, queue_tail - queue_head));
    end
    report();
  end

  initial begin
    #(2.0e7);
    fail("watchdog: simulation time limit");
    report();
  end

  task automatic report();
    if (finished) return;
    finished = 1;
    $display("%s: %0d seeds accepted, %0d packets checked, %0d cycles", test_name, seeds_accepted,
             packets_done, core_cycle);
    if (test_name == "workload") begin
      if (measure_count > 1) begin
        $display("FIGURE road_cycles_per_packet %0.2f",
                 real'(measure_last - measure_first) / real'(measure_count - 1));
      end else begin
        fail("no packets measured");
      end
      $display("FIGURE road_latency_cycles %0d", worst_latency);
      if (lost_reads == 4) $display("FIGURE hits_lost %0d", lost_total);
      else fail($sformatf("hits_lost read from %0d partitions", lost_reads));
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
