// Arrival stage: parity check, the after-pulse test and the history banks.
// Stage 0 looks up the tube's ring state and reads its newest slot from the
// layer's bank, stage 1 forwards the result of a preceding hit on the same
// tube, stage 2 compares the full 16-bit leading times, and stage 3 writes a
// passing hit into the next slot, updates the ring and broadcasts it to the
// lanes. Words arrive only in even cycles, so stage-0 reads and stage-3
// writes never meet on a bank's single port. A sweep and an idle timer
// retire newest hits that have grown old.
module cdu_arrival
  import cdu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // words from the hit FIFO, only in even cycles after the core reset
  input  logic        word_valid,
  input  logic        word_parity_ok,
  input  logic [1:0]  word_layer,
  input  logic [4:0]  word_tube,
  input  logic [15:0] word_time,
  input  logic [4:0]  word_tot,

  // configuration
  input  logic [10:0] dead_time,
  input  logic [10:0] max_drift,
  input  logic [10:0] delta_window,
  output logic [4:0]  threshold_index,
  input  logic [4:0]  threshold,

  // history banks
  output logic [3:0]  bank_write_enable,
  output logic [7:0]  bank_write_addr,
  output logic [15:0] bank_write_data,
  output logic [3:0]  bank_arrival_read,
  output logic [7:0]  bank_arrival_addr,
  output logic [3:0]  bank_readback_read,
  output logic [7:0]  bank_readback_addr,
  input  logic [63:0] bank_read_data,

  // register read-back of one history word
  input  logic        readback_request,
  input  logic [9:0]  readback_addr,
  output logic        readback_done,
  output logic [15:0] readback_data,

  // hit in stage 2, for the lanes' geometry
  output logic        next_valid,
  output logic [3:0]  next_adjacent_layers,
  output logic [3:0]  next_same_layer,
  output logic [4:0]  next_tube,
  output logic [4:0]  next_tube_up,
  output logic        next_has_up,
  output logic [4:0]  next_tube_down,
  output logic        next_has_down,

  // passing hit to the lanes
  output logic        hit_valid,
  output logic [1:0]  hit_layer,
  output logic [4:0]  hit_tube,
  output logic [15:0] hit_time,
  output logic [4:0]  hit_tot,
  output logic        hit_above,
  output logic [15:0] partner_low,
  output logic [15:0] partner_high,
  output logic        partner_wrap,
  output logic [15:0] delta_low,
  output logic [15:0] delta_high,
  output logic        delta_wrap,

  // events
  output logic        parity_error,
  output logic        afterpulse
);

  // ring state per tube, index {layer, tube}
  logic [2:0] ring_slot  [128];
  logic       ring_valid [128];
  logic [4:0] ring_high  [128];

  // stage 0: lookup and bank read
  logic       arrival;
  logic [6:0] word_index;
  logic [2:0] lookup_slot;
  logic       lookup_valid;
  logic [4:0] lookup_high;

  // The sweep uses the lookup in cycles without an arrival.
  logic [6:0] sweep_index;
  logic [6:0] lookup_index;

  assign arrival = word_valid && word_parity_ok;
  assign word_index = {word_layer, word_tube};
  assign lookup_index = arrival ? word_index : sweep_index;
  assign lookup_slot = ring_slot[lookup_index];
  assign lookup_valid = ring_valid[lookup_index];
  assign lookup_high = ring_high[lookup_index];

  // stage 3 registers, declared early for forwarding and the write port
  logic        s3_valid;
  logic        s3_passed;
  logic [1:0]  s3_layer;
  logic [4:0]  s3_tube;
  logic [15:0] s3_time;
  logic [4:0]  s3_tot;
  logic        s3_above;
  logic [2:0]  s3_slot;
  logic        s3_write;

  assign s3_write = s3_valid && s3_passed;

  // Read-back takes its bank in a cycle in which that bank has neither an
  // arrival read nor a write, and reads at its own address.
  logic [1:0] readback_target;
  logic       readback_bank_busy;
  logic       readback_grant;
  logic       readback_grant_1;

  assign readback_target = readback_addr[9:8];
  assign readback_bank_busy = (arrival && word_layer == readback_target) || bank_write_enable[readback_target];
  assign readback_grant = readback_request && !readback_bank_busy && !readback_grant_1 && !readback_done;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_arrival_read[b] = arrival && word_layer == 2'(b);
      bank_readback_read[b] = readback_grant && readback_target == 2'(b);
    end
  end

  assign bank_arrival_addr = {word_tube, lookup_slot};
  assign bank_readback_addr = readback_addr[7:0];

  // read data goes straight into one register per bank
  logic [3:0]  read_issued;
  logic [15:0] read_word [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
      readback_grant_1 <= 1'b0;
      readback_done <= 1'b0;
    end else begin
      read_issued <= bank_arrival_read | bank_readback_read;
      readback_grant_1 <= readback_grant;
      readback_done <= readback_grant_1;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_read_word
    logic clk_read_word;

    cdu_clock_gate u_gate_read_word (
      .clk         (clk),
      .enable      (read_issued[b]),
      .test_enable (scan_en),
      .gated_clk   (clk_read_word)
    );

    logic [15:0] stored;

    always_ff @(posedge clk_read_word or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= bank_read_data[16*b +: 16];
      end
    end

    assign read_word[b] = stored;
  end

  logic [1:0] readback_bank;
  logic       clk_readback_bank;

  cdu_clock_gate u_gate_readback_bank (
    .clk         (clk),
    .enable      (readback_grant),
    .test_enable (scan_en),
    .gated_clk   (clk_readback_bank)
  );

  always_ff @(posedge clk_readback_bank or negedge rst_n) begin
    if (!rst_n) begin
      readback_bank <= '0;
    end else begin
      readback_bank <= readback_target;
    end
  end

  assign readback_data = read_word[readback_bank];

  // stage 1
  logic        s1_valid;
  logic [1:0]  s1_layer;
  logic [4:0]  s1_tube;
  logic [15:0] s1_time;
  logic [4:0]  s1_tot;
  logic [2:0]  s1_slot;
  logic        s1_newest_valid;
  logic [4:0]  s1_high;
  logic        clk_s1;

  cdu_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (arrival),
    .test_enable (scan_en),
    .gated_clk   (clk_s1)
  );

  always_ff @(posedge clk_s1 or negedge rst_n) begin
    if (!rst_n) begin
      s1_layer <= '0;
      s1_tube <= '0;
      s1_time <= '0;
      s1_tot <= '0;
      s1_slot <= '0;
      s1_newest_valid <= 1'b0;
      s1_high <= '0;
    end else begin
      s1_layer <= word_layer;
      s1_tube <= word_tube;
      s1_time <= word_time;
      s1_tot <= word_tot;
      s1_slot <= lookup_slot;
      s1_newest_valid <= lookup_valid;
      s1_high <= lookup_high;
    end
  end

  // A hit two cycles ahead on the same tube has not reached the ring when
  // this hit looked it up, so its result is forwarded here. Words arrive an
  // even number of cycles apart, and a hit four or more cycles ahead has
  // updated the ring and written its bank before this hit's lookup.
  logic        forward;
  logic [2:0]  newest_slot;
  logic [16:0] dead_start;
  logic        above_threshold;

  assign forward = s3_write && {s3_layer, s3_tube} == {s1_layer, s1_tube};
  assign newest_slot = forward ? s3_slot : s1_slot;
  assign dead_start = {1'b0, s1_time} - {6'b0, dead_time};
  assign threshold_index = s1_tube;
  assign above_threshold = s1_tot >= threshold;

  // stage 2
  logic        s2_valid;
  logic [1:0]  s2_layer;
  logic [3:0]  s2_bank;
  logic [4:0]  s2_tube;
  logic [15:0] s2_time;
  logic [4:0]  s2_tot;
  logic        s2_above;
  logic [2:0]  s2_slot;
  logic        s2_reference_valid;
  logic        s2_forward;
  logic [15:0] s2_forward_time;
  logic [4:0]  s2_high;
  logic [15:0] s2_dead_start;
  logic        s2_dead_wrap;
  logic        clk_s2;

  cdu_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_s2)
  );

  always_ff @(posedge clk_s2 or negedge rst_n) begin
    if (!rst_n) begin
      s2_layer <= '0;
      s2_bank <= '0;
      s2_tube <= '0;
      s2_time <= '0;
      s2_tot <= '0;
      s2_above <= 1'b0;
      s2_slot <= '0;
      s2_reference_valid <= 1'b0;
      s2_forward <= 1'b0;
      s2_forward_time <= '0;
      s2_high <= '0;
      s2_dead_start <= '0;
      s2_dead_wrap <= 1'b0;
    end else begin
      s2_layer <= s1_layer;
      s2_bank <= 4'b0001 << s1_layer;
      s2_tube <= s1_tube;
      s2_time <= s1_time;
      s2_tot <= s1_tot;
      s2_above <= above_threshold;
      s2_slot <= newest_slot + 1'b1;
      s2_reference_valid <= forward || s1_newest_valid;
      s2_forward <= forward;
      s2_forward_time <= s3_time;
      s2_high <= s1_high;
      s2_dead_start <= dead_start[15:0];
      s2_dead_wrap <= dead_start[16];
    end
  end

  // after-pulse test: the newest hit lies in (time - DEAD_TIME, time]
  logic [10:0] bank_time;
  logic [15:0] reference;
  logic        after_start;
  logic        up_to_time;
  logic        in_dead_time;

  // The bank is picked by its own one-hot register, since s2_layer also
  // drives the geometry of every lane entry.
  always_comb begin
    bank_time = '0;
    for (int b = 0; b < 4; b++) begin
      if (s2_bank[b]) begin
        bank_time = bank_time | read_word[b][15:5];
      end
    end
  end
  assign reference = s2_forward ? s2_forward_time : {s2_high, bank_time};
  assign after_start = reference > s2_dead_start;
  assign up_to_time = reference <= s2_time;
  assign in_dead_time = s2_dead_wrap ? (after_start || up_to_time) : (after_start && up_to_time);

  // coincidence windows for the lanes
  logic [16:0] partner_low_sum;
  logic [16:0] partner_high_sum;
  logic [16:0] delta_low_sum;
  logic [16:0] delta_high_sum;

  assign partner_low_sum = {1'b0, s2_time} - {6'b0, max_drift};
  assign partner_high_sum = {1'b0, s2_time} + {6'b0, max_drift};
  assign delta_low_sum = {1'b0, s2_time} - {6'b0, delta_window};
  assign delta_high_sum = {1'b0, s2_time} + {6'b0, delta_window};

  // stage 3
  logic clk_s3;

  cdu_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_s3)
  );

  always_ff @(posedge clk_s3 or negedge rst_n) begin
    if (!rst_n) begin
      s3_passed <= 1'b0;
      s3_layer <= '0;
      s3_tube <= '0;
      s3_time <= '0;
      s3_tot <= '0;
      s3_above <= 1'b0;
      s3_slot <= '0;
      partner_low <= '0;
      partner_high <= '0;
      partner_wrap <= 1'b0;
      delta_low <= '0;
      delta_high <= '0;
      delta_wrap <= 1'b0;
    end else begin
      s3_passed <= !(s2_reference_valid && in_dead_time);
      s3_layer <= s2_layer;
      s3_tube <= s2_tube;
      s3_time <= s2_time;
      s3_tot <= s2_tot;
      s3_above <= s2_above;
      s3_slot <= s2_slot;
      partner_low <= partner_low_sum[15:0];
      partner_high <= partner_high_sum[15:0];
      partner_wrap <= partner_low_sum[16] || partner_high_sum[16];
      delta_low <= delta_low_sum[15:0];
      delta_high <= delta_high_sum[15:0];
      delta_wrap <= delta_low_sum[16] || delta_high_sum[16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= arrival;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // broadcast
  assign hit_valid = s3_write;
  assign hit_layer = s3_layer;
  assign hit_tube = s3_tube;
  assign hit_time = s3_time;
  assign hit_tot = s3_tot;
  assign hit_above = s3_above;

  // geometry one cycle ahead
  assign next_valid = s2_valid;
  assign next_tube = s2_tube;
  assign next_tube_up = s2_tube + 1'b1;
  assign next_has_up = s2_tube != 5'd31;
  assign next_tube_down = s2_tube - 1'b1;
  assign next_has_down = s2_tube != 5'd0;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      next_same_layer[l] = s2_layer == 2'(l);
      next_adjacent_layers[l] = (s2_layer == 2'(l + 1) && l != 3) || (s2_layer == 2'(l - 1) && l != 0);
    end
  end

  // history write, next slot after the newest
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write_enable[b] = s3_write && s3_layer == 2'(b);
    end
  end

  assign bank_write_addr = {s3_tube, s3_slot};
  assign bank_write_data = {s3_time[10:0], s3_tot};

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
      afterpulse <= 1'b0;
    end else begin
      parity_error <= word_valid && !word_parity_ok;
      afterpulse <= s3_valid && !s3_passed;
    end
  end

  // latest arrival, idle timer and sweep
  logic [4:0] latest_high;
  logic [9:0] idle_count;
  logic       idle_expired;
  logic       sweep_stale;
  logic       sweep_clear;
  logic [6:0] sweep_target;

  always_ff @(posedge clk_s1 or negedge rst_n) begin
    if (!rst_n) begin
      latest_high <= '0;
    end else begin
      latest_high <= word_time[15:11];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
      sweep_index <= '0;
    end else begin
      if (arrival) begin
        idle_count <= '0;
      end else begin
        idle_count <= idle_count + 1'b1;
      end
      if (!arrival) begin
        sweep_index <= sweep_index + 1'b1;
      end
    end
  end

  assign idle_expired = idle_count == 10'(IDLE_LIMIT - 1);

  // The ring keeps only bits [15:11] of the newest time, so a tube counts
  // as old once its newest hit lies two to fifteen 64-crossing periods
  // behind the latest arrival. A newest hit ahead of the latest arrival is
  // left alone, because hit words come out of time order by up to the
  // longest ToT, and such a word can fall into the previous period.
  logic [4:0] sweep_age;

  assign sweep_age = latest_high - lookup_high;
  assign sweep_stale = !arrival && lookup_valid && sweep_age >= 5'd2 && !sweep_age[4];

  // The clear lands a cycle after the lookup, so a tube that stage 3 gives a
  // new newest hit in the lookup cycle is left alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_clear <= 1'b0;
      sweep_target <= '0;
    end else begin
      sweep_clear <= sweep_stale && !(s3_write && {s3_layer, s3_tube} == sweep_index);
      sweep_target <= sweep_index;
    end
  end

  // One gate serves a group of 16 tubes and clocks their valid bits when any
  // of them is updated or cleared. The per-tube gates for slot and high take
  // the group's clock, so only the group gates run on the free clock.
  logic [7:0] group_update;
  logic [7:0] group_load;
  logic [7:0] clk_group;
  logic [2:0] group_slot [8];

  for (genvar g = 0; g < 8; g++) begin : gen_ring_group
    assign group_update[g] = s3_write && {s3_layer, s3_tube[4]} == 3'(g);
    assign group_load[g] = group_update[g] || idle_expired || (sweep_clear && sweep_target[6:4] == 3'(g));

    // The slot is offered to a group only when one of its tubes takes it,
    // so that the slot pins of the other tubes stay quiet.
    assign group_slot[g] = group_update[g] ? s3_slot : '0;

    cdu_clock_gate u_gate_ring_group (
      .clk         (clk),
      .enable      (group_load[g]),
      .test_enable (scan_en),
      .gated_clk   (clk_group[g])
    );
  end

  // ring state per tube; slot and high bits change only with a new newest hit
  for (genvar t = 0; t < 128; t++) begin : gen_ring
    logic       update;
    logic       clear;
    logic [2:0] slot;
    logic       valid;
    logic [4:0] high;
    logic       clk_ring;

    assign update = s3_write && {s3_layer, s3_tube} == 7'(t);
    assign clear = idle_expired || (sweep_clear && sweep_target == 7'(t));

    cdu_clock_gate u_gate_ring (
      .clk         (clk_group[t / 16]),
      .enable      (update),
      .test_enable (scan_en),
      .gated_clk   (clk_ring)
    );

    always_ff @(posedge clk_ring or negedge rst_n) begin
      if (!rst_n) begin
        slot <= '0;
        high <= '0;
      end else begin
        slot <= group_slot[t / 16];
        high <= s3_time[15:11];
      end
    end

    always_ff @(posedge clk_group[t / 16] or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= update || (valid && !clear);
      end
    end

    assign ring_slot[t] = slot;
    assign ring_valid[t] = valid;
    assign ring_high[t] = high;
  end

endmodule
