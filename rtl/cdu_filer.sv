// Cluster filer. Words from the merge wait in a four-word queue, oldest first;
// each cycle the two oldest are judged against their slots' descriptors and
// the newest crossing, and up to two are written to the store halves. The
// second word waits a cycle when it shares the first one's slot or store half,
// and a word that would restart the slot held by the extractor waits, with
// every word behind it, until that packet's reads are done. A sweep clears one
// stale slot per cycle, and an idle timer clears them all.
module cdu_filer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // words from the merge, {bunch crossing, cluster word}, oldest first
  input  logic [1:0]  push_count,
  input  logic [42:0] push_first,
  input  logic [42:0] push_second,
  output logic [2:0]  space,

  // descriptor read by the extractor
  input  logic [5:0]  read_slot,
  output logic        read_valid,
  output logic [4:0]  read_tag,
  output logic [4:0]  read_count,
  output logic        read_overflow,

  // slot held by the extractor, and a restart of it waiting
  input  logic        hold_valid,
  input  logic [5:0]  hold_slot,
  output logic        restart_waiting,
  output logic [5:0]  restart_slot,

  // store writes, one per half
  output logic        write_enable_low,
  output logic [8:0]  write_address_low,
  output logic [31:0] write_data_low,
  output logic        write_enable_high,
  output logic [8:0]  write_address_high,
  output logic [31:0] write_data_high,

  // outcomes at the last edge
  output logic [1:0]  words_filed,
  output logic [1:0]  words_old,
  output logic [1:0]  words_overflow
);

  import cdu_pkg::*;

  localparam int SLOTS = 64;
  localparam int QUEUE = 4;
  localparam logic [9:0] IDLE_LAST = 10'(IDLE_LIMIT - 1);

  // input queue
  logic [42:0] queue [QUEUE];
  logic [2:0]  fill;

  assign space = 3'(QUEUE) - fill;

  // descriptor table, read side
  logic       slot_valid [SLOTS];
  logic [4:0] slot_tag [SLOTS];
  logic [4:0] slot_count [SLOTS];
  logic       slot_overflow [SLOTS];

  assign read_valid = slot_valid[read_slot];
  assign read_tag = slot_tag[read_slot];
  assign read_count = slot_count[read_slot];
  assign read_overflow = slot_overflow[read_slot];

  // newest crossing, sweep and idle timer
  logic [10:0] newest;
  logic        newest_valid;
  logic [5:0]  sweep_slot;
  logic [9:0]  idle;
  logic        expire;

  // the two oldest words
  logic [10:0] bx [2];
  logic [5:0]  slot [2];
  logic [4:0]  tag [2];
  logic        found_valid [2];
  logic [4:0]  found_tag [2];
  logic [4:0]  found_count [2];
  logic        found_overflow [2];
  logic [4:0]  lead [2];
  logic        old [2];
  logic        behind [2];
  logic        same [2];
  logic        restart [2];
  logic        append [2];
  logic        full [2];
  logic        write [2];
  logic        update [2];
  logic        held [2];
  logic [3:0]  entry [2];
  logic [4:0]  next_count [2];
  logic        next_overflow [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      bx[i] = queue[i][42:32];
      slot[i] = bx[i][5:0];
      tag[i] = bx[i][10:6];
      found_valid[i] = slot_valid[slot[i]];
      found_tag[i] = slot_tag[slot[i]];
      found_count[i] = slot_count[slot[i]];
      found_overflow[i] = slot_overflow[slot[i]];
    end
  end

  // age against the newest crossing; the second word sees the first as newest
  // when the first is newer, and both cases are judged side by side
  logic [10:0] age_first;
  logic [10:0] age_second;
  logic [10:0] gap;
  logic        newer [2];

  assign age_first = newest - bx[0];
  assign age_second = newest - bx[1];
  assign gap = bx[0] - bx[1];
  assign newer[0] = !newest_valid || (age_first[10] && age_first[9:0] != 10'd0);
  assign old[0] = newest_valid && !age_first[10] && age_first[9:6] != 4'd0;
  assign newer[1] = newer[0] ? gap[10] && gap[9:0] != 10'd0 : age_second[10] && age_second[9:0] != 10'd0;
  assign old[1] = newer[0] ? !gap[10] && gap[9:6] != 4'd0 : !age_second[10] && age_second[9:6] != 4'd0;

  // outcome of each word
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      lead[i] = tag[i] - found_tag[i];
      same[i] = found_valid[i] && lead[i] == 5'd0;
      behind[i] = found_valid[i] && lead[i][4];
      restart[i] = !old[i] && !behind[i] && !same[i];
      append[i] = !old[i] && same[i] && !found_count[i][4];
      full[i] = !old[i] && same[i] && found_count[i][4];
      write[i] = restart[i] || append[i];
      update[i] = write[i] || full[i];
      held[i] = hold_valid && hold_slot == slot[i];
      entry[i] = restart[i] ? 4'd0 : found_count[i][3:0];
      next_count[i] = restart[i] ? 5'd1 : append[i] ? found_count[i] + 5'd1 : found_count[i];
      next_overflow[i] = !restart[i] && (full[i] || found_overflow[i]);
    end
  end

  // words taken this cycle
  logic go [2];

  assign go[0] = fill != 3'd0 && !expire && !(restart[0] && held[0]);
  assign go[1] = go[0] && fill > 3'd1 && slot[1] != slot[0] && !(restart[1] && held[1])
               && !(write[0] && write[1] && entry[0][0] == entry[1][0]);

  // A restart held back, by a hold or by an expiry, is reported a cycle
  // later, so that the extractor starts no further hold on that slot and the
  // wait ends with the packet under way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_waiting <= 1'b0;
      restart_slot <= '0;
    end else begin
      restart_waiting <= fill != 3'd0 && restart[0] && (held[0] || expire);
      restart_slot <= slot[0];
    end
  end

  // input queue update
  logic [42:0] push_word [2];
  logic [42:0] candidate [3][QUEUE];
  logic [42:0] queue_next [QUEUE];
  logic        queue_clk;

  assign push_word[0] = push_first;
  assign push_word[1] = push_second;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int i = 0; i < QUEUE; i++) begin
        if (i + s < QUEUE && 3'(i + s) < fill) begin
          candidate[s][i] = queue[(i + s) % QUEUE];
        end else if (3'(i + s) == fill) begin
          candidate[s][i] = push_word[0];
        end else begin
          candidate[s][i] = push_word[1];
        end
      end
    end
    for (int i = 0; i < QUEUE; i++) begin
      if (go[1]) begin
        queue_next[i] = candidate[2][i];
      end else if (go[0]) begin
        queue_next[i] = candidate[1][i];
      end else begin
        queue_next[i] = candidate[0][i];
      end
    end
  end

  cdu_clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (fill != 3'd0 || push_count != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE; i++) begin
        queue[i] <= '0;
      end
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        queue[i] <= queue_next[i];
      end
    end
  end

  // The words taken select among precomputed fills, since they settle last.
  logic [2:0] fill_pushed;

  assign fill_pushed = fill + {1'b0, push_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (go[1]) begin
      fill <= fill_pushed - 3'd2;
    end else if (go[0]) begin
      fill <= fill_pushed - 3'd1;
    end else begin
      fill <= fill_pushed;
    end
  end

  // sweep
  logic [10:0] sweep_age;
  logic        sweep_clear;

  assign sweep_age = newest - {slot_tag[sweep_slot], sweep_slot};
  assign sweep_clear = slot_valid[sweep_slot] && sweep_age > 11'd63;

  // slot groups
  // The slot gates of a group sit behind a group gate, which is open while any
  // of its slots is touched, so their clock pins do not toggle in every cycle.
  // The sweep touches a slot only when it clears it.
  localparam int GROUPS = 8;

  logic group_clk [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic touch;

    assign touch = expire || (sweep_clear && sweep_slot[5:3] == 3'(g)) || (fill != 3'd0 && slot[0][5:3] == 3'(g)) || (fill > 3'd1 && slot[1][5:3] == 3'(g));

    cdu_clock_gate u_gate (
      .clk         (clk),
      .enable      (touch),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

  // descriptor table
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic       slot_clk;
    logic       hit_first;
    logic       hit_second;
    logic       touch;
    logic       valid_bit;
    logic [4:0] tag_bits;
    logic [4:0] count_bits;
    logic       overflow_bit;

    assign hit_first = slot[0] == 6'(s);
    assign hit_second = slot[1] == 6'(s);
    assign touch = expire || (sweep_clear && sweep_slot == 6'(s)) || (fill != 3'd0 && hit_first) || (fill > 3'd1 && hit_second);

    cdu_clock_gate u_gate (
      .clk         (group_clk[s / (SLOTS / GROUPS)]),
      .enable      (touch),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    // A word's update wins over the sweep; the two words never share a slot.
    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_bit <= 1'b0;
        tag_bits <= '0;
        count_bits <= '0;
        overflow_bit <= 1'b0;
      end else if (go[0] && update[0] && hit_first) begin
        valid_bit <= 1'b1;
        tag_bits <= tag[0];
        count_bits <= next_count[0];
        overflow_bit <= next_overflow[0];
      end else if (go[1] && update[1] && hit_second) begin
        valid_bit <= 1'b1;
        tag_bits <= tag[1];
        count_bits <= next_count[1];
        overflow_bit <= next_overflow[1];
      end else if (expire || (sweep_clear && sweep_slot == 6'(s))) begin
        valid_bit <= 1'b0;
      end
    end

    assign slot_valid[s] = valid_bit;
    assign slot_tag[s] = tag_bits;
    assign slot_count[s] = count_bits;
    assign slot_overflow[s] = overflow_bit;
  end

  // newest crossing, sweep and idle timer
  logic filed_any;

  assign filed_any = (go[0] && write[0]) || (go[1] && write[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= '0;
      newest_valid <= 1'b0;
      sweep_slot <= '0;
      idle <= '0;
      expire <= 1'b0;
    end else begin
      if (go[1] && newer[1]) begin
        newest <= bx[1];
      end else if (go[0] && newer[0]) begin
        newest <= bx[0];
      end
      newest_valid <= !expire && (newest_valid || go[0]);
      sweep_slot <= sweep_slot + 6'd1;
      idle <= (filed_any || expire || idle == IDLE_LAST) ? 10'd0 : idle + 10'd1;
      expire <= !filed_any && !expire && idle == IDLE_LAST;
    end
  end

  // store writes
  logic        write_clk;
  logic        low_second;
  logic        high_second;
  logic [8:0]  address [2];

  assign low_second = !(write[0] && !entry[0][0]);
  assign high_second = !(write[0] && entry[0][0]);
  assign address[0] = {slot[0], entry[0][3:1]};
  assign address[1] = {slot[1], entry[1][3:1]};

  cdu_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (fill != 3'd0),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_low <= '0;
      write_data_low <= '0;
      write_address_high <= '0;
      write_data_high <= '0;
    end else begin
      write_address_low <= low_second ? address[1] : address[0];
      write_data_low <= low_second ? queue[1][31:0] : queue[0][31:0];
      write_address_high <= high_second ? address[1] : address[0];
      write_data_high <= high_second ? queue[1][31:0] : queue[0][31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_low <= 1'b0;
      write_enable_high <= 1'b0;
      words_filed <= '0;
      words_old <= '0;
      words_overflow <= '0;
    end else begin
      write_enable_low <= (go[0] && write[0] && !entry[0][0]) || (go[1] && write[1] && !entry[1][0]);
      write_enable_high <= (go[0] && write[0] && entry[0][0]) || (go[1] && write[1] && entry[1][0]);
      words_filed <= {1'b0, go[0] && write[0]} + {1'b0, go[1] && write[1]};
      words_old <= {1'b0, go[0] && (old[0] || behind[0])} + {1'b0, go[1] && (old[1] || behind[1])};
      words_overflow <= {1'b0, go[0] && full[0]} + {1'b0, go[1] && full[1]};
    end
  end

endmodule
