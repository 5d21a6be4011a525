// Configuration decoder. The extractor hands over a configuration word when it
// reaches the head of the seed queue; a partition access goes out on that
// partition's register bus and waits for its acknowledge, everything else is
// ready at once. Top registers are read and cleared only when the answer
// starts, after every earlier seed has been counted.
module cdu_cfg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // access from the extractor
  input  logic         request,
  input  logic [28:0]  request_word,
  output logic         done,
  output logic [1:0]   answer,
  output logic [15:0]  rdata,
  input  logic         issue,

  // events counted here
  input  logic         seed_taken,
  input  logic         stale_answer,
  input  logic [1:0]   words_filed,
  input  logic [1:0]   words_old,
  input  logic [1:0]   words_overflow,

  // register bus to the partitions
  output logic [3:0]   part_valid,
  output logic         part_write,
  output logic [7:0]   part_addr,
  output logic [15:0]  part_wdata,
  input  logic [3:0]   part_ack,
  input  logic [63:0]  part_rdata
);

  import cdu_pkg::*;

  localparam int COUNTERS = 6;
  localparam logic [7:0] FIRST_COUNTER = 8'h10;

  // request decode
  logic [1:0]  kind;
  logic [2:0]  target;
  logic        error;
  logic        to_partition;

  // {kind, target, address, write data}
  assign kind = request_word[28:27];
  assign target = request_word[26:24];
  assign error = kind == KIND_RESERVED || target > TARGET_TOP;
  assign to_partition = !error && target != TARGET_TOP;

  // access registers
  logic        access_clk;
  logic [1:0]  access_target;
  logic [7:0]  access_address;
  logic        access_top;

  cdu_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      answer <= '0;
      access_target <= '0;
      access_address <= '0;
      access_top <= 1'b0;
      part_write <= 1'b0;
      part_addr <= '0;
      part_wdata <= '0;
    end else begin
      answer <= error ? ANSWER_ERROR : (kind == KIND_WRITE) ? ANSWER_WRITE : ANSWER_READ;
      access_target <= target[1:0];
      access_address <= request_word[23:16];
      access_top <= target == TARGET_TOP;
      part_write <= kind == KIND_WRITE;
      part_addr <= request_word[23:16];
      part_wdata <= request_word[15:0];
    end
  end

  // partition access
  logic        waiting;
  logic        acked;
  logic [15:0] ack_data;
  logic [15:0] part_data;
  logic        part_clk;
  logic        top_write;
  logic        error_answered;

  assign acked = waiting && part_ack[access_target];
  assign ack_data = part_rdata[{access_target, 4'd0} +: 16];

  // The access state holds zero between accesses, so its gate opens only
  // around one.
  logic control_clk;
  logic control_load;

  assign control_load = request || issue || part_valid != '0 || waiting || done || top_write || error_answered;

  cdu_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (control_load),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= '0;
      waiting <= 1'b0;
      done <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        part_valid[p] <= request && to_partition && target[1:0] == 2'(p);
      end
      waiting <= (request && to_partition) || (waiting && !acked);
      done <= (request && !to_partition) || acked || (done && !issue);
    end
  end

  cdu_clock_gate u_gate_part (
    .clk         (clk),
    .enable      (acked),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_data <= '0;
    end else begin
      part_data <= ack_data;
    end
  end

  // top counters
  // SEEDS_ACCEPTED, STALE_ANSWERS, WORDS_FILED, WORDS_OLD, WORDS_OVERFLOW,
  // CONFIG_ERRORS at consecutive addresses
  logic [15:0] counter [COUNTERS];
  logic [1:0]  increment [COUNTERS];
  logic [7:0]  counter_offset;
  logic [15:0] top_data;

  assign increment[0] = {1'b0, seed_taken};
  assign increment[1] = {1'b0, stale_answer};
  assign increment[2] = words_filed;
  assign increment[3] = words_old;
  assign increment[4] = words_overflow;
  assign increment[5] = {1'b0, error_answered};

  assign counter_offset = access_address - FIRST_COUNTER;

  // The answer's start is late in its cycle, so its effects on the counters
  // are registered first; no seed can be taken before they land.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      top_write <= 1'b0;
      error_answered <= 1'b0;
    end else begin
      top_write <= issue && access_top && answer == ANSWER_WRITE;
      error_answered <= issue && answer == ANSWER_ERROR;
    end
  end
  always_comb begin
    top_data = 16'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_offset == 8'(i)) begin
        top_data = counter[i];
      end
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic        clear;
    logic [16:0] sum;
    logic [15:0] value;

    assign clear = top_write && counter_offset == 8'(i);
    assign sum = {1'b0, value} + {15'd0, increment[i]};

    cdu_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear || increment[i] != 2'd0),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // A clear wins over an event in the same cycle.
    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= '0;
      end else if (sum[16]) begin
        value <= 16'hFFFF;
      end else begin
        value <= sum[15:0];
      end
    end

    assign counter[i] = value;
  end

  // answer data
  always_comb begin
    rdata = 16'd0;
    if (answer == ANSWER_READ && access_top) begin
      rdata = top_data;
    end else if (answer == ANSWER_READ) begin
      rdata = part_data;
    end
  end

endmodule
