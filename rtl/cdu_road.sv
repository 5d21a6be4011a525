// Road extractor. A road seed at the head of the seed queue reads its slot's
// descriptor and holds the slot against restarts; the header and seven beats
// of store words then follow one per cycle, and the next packet can start in
// the cycle of the last beat read. A seed whose slot has a restart waiting at
// the filer takes no hold and is answered stale. A configuration word waits for its access
// and gets an eight-beat answer in the same order. A packet starts only when
// the road buffer can take all eight beats, counting those not yet seen leaving
// the port.
module cdu_road #(
  parameter int BUFFER_DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // seed queue head
  input  logic        head_valid,
  input  logic [31:0] head_word,
  output logic        head_pop,

  // descriptor of the head's slot
  output logic [5:0]  table_slot,
  input  logic        table_valid,
  input  logic [4:0]  table_tag,
  input  logic [4:0]  table_count,
  input  logic        table_overflow,

  // slot held from its descriptor read to its last store read
  output logic        hold_valid,
  output logic [5:0]  hold_slot,
  input  logic        restart_waiting,
  input  logic [5:0]  restart_slot,

  // store reads
  output logic        read_enable_low,
  output logic        read_enable_high,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data_low,
  input  logic [31:0] read_data_high,

  // configuration access
  output logic        config_request,
  output logic [28:0] config_word,
  input  logic        config_done,
  input  logic [1:0]  config_answer,
  input  logic [15:0] config_rdata,
  output logic        config_issue,

  // events of the last edge
  output logic        seed_taken,
  output logic        stale_answer,
  output logic        answer_started,

  // road port outcome, and a copy one edge later
  input  logic        beat_sent,
  input  logic        beat_held,
  output logic        port_held,

  // beats to the road port
  output logic        beat_valid,
  output logic        beat_first,
  output logic [63:0] beat_data
);

  import cdu_pkg::*;

  // A packet may start while at most this many beats are still unseen.
  localparam logic [4:0] START_LIMIT = 5'(BUFFER_DEPTH + 1 - 8);
  localparam logic [4:0] PACKET_BEATS = 5'd8;
  localparam logic [4:0] MOST_CARRIED = 5'd14;

  // road port outcome, one edge later
  logic port_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_sent <= 1'b0;
      port_held <= 1'b0;
    end else begin
      port_sent <= beat_sent;
      port_held <= beat_held;
    end
  end

  // beats started and not yet seen leaving
  logic [4:0] outstanding;
  logic [4:0] unseen;
  logic       room;

  assign unseen = outstanding - {4'd0, port_sent};
  assign room = unseen <= START_LIMIT;

  // packet start
  logic       active;
  logic [2:0] phase;
  logic       free;
  logic       head_road;
  logic       start_road;
  logic       start_answer;
  logic       start;
  logic       requested;

  assign free = !active || phase == 3'd7;
  assign head_road = head_word[31:30] == KIND_ROAD;
  assign start_road = head_valid && head_road && free && room;
  assign start_answer = head_valid && !head_road && config_done && free && room;
  assign start = start_road || start_answer;
  assign head_pop = start;

  assign config_request = head_valid && !head_road && !requested;
  assign config_word = {head_word[31:19], head_word[15:0]};
  assign config_issue = start_answer;

  assign table_slot = head_word[18:13];

  // The waiting word belongs to a crossing at least 64 newer than the slot's,
  // so the seed's crossing has left its seed window and the restart goes
  // first.
  logic yield_slot;

  assign yield_slot = restart_waiting && restart_slot == head_word[18:13];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      active <= 1'b0;
      phase <= '0;
      requested <= 1'b0;
      seed_taken <= 1'b0;
      answer_started <= 1'b0;
    end else begin
      outstanding <= unseen + (start ? PACKET_BEATS : 5'd0);
      active <= start || (active && phase != 3'd7);
      phase <= start ? 3'd0 : phase + 3'd1;
      requested <= config_request || (requested && !start_answer);
      seed_taken <= start_road;
      answer_started <= start_answer;
    end
  end

  // packet registers
  // The descriptor is kept as read and judged in the next cycle, to keep the
  // table read short.
  logic        packet_clk;
  logic [31:0] seed_word;
  logic [1:0]  answer;
  logic [15:0] answer_rdata;
  logic        found_valid;
  logic [4:0]  found_tag;
  logic [4:0]  found_count;
  logic        found_overflow;

  cdu_clock_gate u_gate_packet (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_word <= '0;
      answer <= '0;
      answer_rdata <= '0;
      found_valid <= 1'b0;
      found_tag <= '0;
      found_count <= '0;
      found_overflow <= 1'b0;
    end else begin
      seed_word <= head_word;
      answer <= head_road ? ANSWER_ROAD : config_answer;
      answer_rdata <= head_road ? 16'd0 : config_rdata;
      found_valid <= head_road && table_valid && !yield_slot;
      found_tag <= table_tag;
      found_count <= table_count;
      found_overflow <= table_overflow;
    end
  end

  // header fields
  logic       road;
  logic       stale;
  logic [4:0] count;
  logic       truncated;
  logic [3:0] carried;
  logic       overflow;

  assign road = answer == ANSWER_ROAD;
  assign stale = road && (!found_valid || found_tag != seed_word[23:19]);
  assign count = (found_valid && !stale) ? found_count : 5'd0;
  assign truncated = count > MOST_CARRIED;
  assign carried = truncated ? MOST_CARRIED[3:0] : count[3:0];
  assign overflow = found_valid && !stale && found_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_answer <= 1'b0;
    end else begin
      stale_answer <= active && phase == 3'd0 && stale;
    end
  end

  // slot hold, until the last store read that the packet needs
  // The hold covers the start cycle itself, so the filer cannot restart the
  // slot at the edge that samples its descriptor.
  logic locked;
  logic reads_left;

  assign reads_left = {phase + 3'd1, 1'b0} < carried;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end else begin
      locked <= (start_road && !yield_slot) || (locked && reads_left);
    end
  end

  assign hold_valid = locked || (start_road && !yield_slot);
  assign hold_slot = locked ? seed_word[18:13] : head_word[18:13];

  // store reads, only of entries that the packet carries
  assign read_enable_low = active && {phase, 1'b0} < carried;
  assign read_enable_high = active && {phase, 1'b1} < carried;
  assign read_address = {seed_word[18:13], phase};

  // read data
  logic        header_due;
  logic        beat_read;
  logic        read_low;
  logic        read_high;
  logic        data_due;
  logic        keep_low;
  logic        keep_high;
  logic [31:0] data_low;
  logic [31:0] data_high;
  logic        low_clk;
  logic        high_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_due <= 1'b0;
      beat_read <= 1'b0;
      read_low <= 1'b0;
      read_high <= 1'b0;
      data_due <= 1'b0;
      keep_low <= 1'b0;
      keep_high <= 1'b0;
    end else begin
      header_due <= active && phase == 3'd0;
      beat_read <= active && phase != 3'd7;
      read_low <= read_enable_low;
      read_high <= read_enable_high;
      data_due <= beat_read;
      keep_low <= read_low;
      keep_high <= read_high;
    end
  end

  cdu_clock_gate u_gate_low (
    .clk         (clk),
    .enable      (read_low),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  cdu_clock_gate u_gate_high (
    .clk         (clk),
    .enable      (read_high),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  // Store read data goes straight into these registers: the macro's
  // clock-to-output leaves no room for logic in front of them.
  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_low <= '0;
    end else begin
      data_low <= read_data_low;
    end
  end

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_high <= '0;
    end else begin
      data_high <= read_data_high;
    end
  end

  // transport to the road port
  // A data beat that would load zeros over zeros leaves the gate closed, which
  // covers the empty beats at the end of most packets.
  logic [63:0] header;
  logic        beat_load;
  logic        beat_clk;

  assign header = {seed_word, answer, stale, truncated, overflow, count, carried, 2'b00, answer_rdata};
  assign beat_load = header_due || (data_due && (keep_low || keep_high || beat_first || beat_data != '0));

  cdu_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_first <= 1'b0;
      beat_data <= '0;
    end else if (header_due) begin
      beat_first <= 1'b1;
      beat_data <= header;
    end else begin
      beat_first <= 1'b0;
      beat_data[63:32] <= keep_high ? data_high : 32'd0;
      beat_data[31:0] <= keep_low ? data_low : 32'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= header_due || data_due;
    end
  end

endmodule
