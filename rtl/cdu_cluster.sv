// Cluster builder with four open clusters. A survivor is compared with every
// open cluster (tube range widened by two, first hit within T_max), then
// joins the oldest matching one or opens a new one, evicting the oldest if
// all four are open, and is sent at once as one cluster word. The opening
// hit's mean-timer estimate, computed in the first two stages, files the
// cluster under its collision crossing.
module cdu_cluster
  import cdu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [10:0] max_drift,
  input  logic [7:0]  retire_wait,

  // survivors
  input  logic        survivor_valid,
  output logic        survivor_ready,
  input  logic [1:0]  survivor_layer,
  input  logic [4:0]  survivor_tube,
  input  logic [15:0] survivor_time,
  input  logic [4:0]  survivor_tot,
  input  logic [15:0] survivor_partner_time,

  // cluster stream
  output logic        clu_valid,
  input  logic        clu_ready,
  output logic [31:0] clu_data,
  output logic [10:0] clu_bx,
  output logic        clu_last,

  output logic        word_sent
);

  localparam int OUTPUT_DEPTH = 4;
  localparam int WORD_BITS = 41;

  // stage A: survivor, windows and the mean-timer difference
  logic        a_valid;
  logic [1:0]  a_layer;
  logic [4:0]  a_tube;
  logic [15:0] a_time;
  logic [4:0]  a_tot;
  logic [15:0] a_partner_time;
  logic        take;
  logic        clk_a;

  logic [2:0] output_count;
  logic       b_valid;
  logic       c_valid;
  logic       d_valid;
  logic [2:0] committed;

  // A survivor is taken only when its word will find room in the output
  // queue, so the pipeline behind the first stage never stalls.
  assign committed = output_count + 3'(a_valid) + 3'(b_valid) + 3'(c_valid) + 3'(d_valid);
  assign survivor_ready = !a_valid && committed < 3'(OUTPUT_DEPTH);
  assign take = survivor_valid && survivor_ready;

  cdu_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (clk_a)
  );

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      a_layer <= '0;
      a_tube <= '0;
      a_time <= '0;
      a_tot <= '0;
      a_partner_time <= '0;
    end else begin
      a_layer <= survivor_layer;
      a_tube <= survivor_tube;
      a_time <= survivor_time;
      a_tot <= survivor_tot;
      a_partner_time <= survivor_partner_time;
    end
  end

  logic [16:0] window_low;
  logic [16:0] window_high;
  logic [15:0] pair_difference;

  assign window_low = {1'b0, a_time} - {6'b0, max_drift};
  assign window_high = {1'b0, a_time} + {6'b0, max_drift};
  assign pair_difference = a_partner_time - a_time;

  // stage B: compare with the open clusters
  logic [1:0]  b_layer;
  logic [4:0]  b_tube;
  logic [15:0] b_time;
  logic [4:0]  b_tot;
  logic [15:0] b_low;
  logic [15:0] b_high;
  logic        b_wrap;
  logic [15:0] b_pair_difference;
  logic        clk_b;

  cdu_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_b)
  );

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      b_layer <= '0;
      b_tube <= '0;
      b_time <= '0;
      b_tot <= '0;
      b_low <= '0;
      b_high <= '0;
      b_wrap <= 1'b0;
      b_pair_difference <= '0;
    end else begin
      b_layer <= a_layer;
      b_tube <= a_tube;
      b_time <= a_time;
      b_tot <= a_tot;
      b_low <= window_low[15:0];
      b_high <= window_high[15:0];
      b_wrap <= window_low[16] || window_high[16];
      b_pair_difference <= pair_difference;
    end
  end

  // open clusters
  logic [3:0]  cluster_valid;
  logic [3:0]  cluster_number     [4];
  logic [4:0]  cluster_tube_low   [4];
  logic [4:0]  cluster_tube_high  [4];
  logic [15:0] cluster_first_time [4];
  logic [10:0] cluster_bx         [4];
  logic [2:0]  cluster_count      [4];
  logic [7:0]  cluster_idle       [4];
  logic [3:0]  older              [4];

  logic [3:0] match;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic tube_in;
      logic above_low;
      logic below_high;
      logic time_in;

      tube_in = {1'b0, cluster_tube_low[i]} <= {1'b0, b_tube} + 6'd2 && {1'b0, b_tube} <= {1'b0, cluster_tube_high[i]} + 6'd2;
      above_low = cluster_first_time[i] >= b_low;
      below_high = cluster_first_time[i] <= b_high;
      time_in = b_wrap ? (above_low || below_high) : (above_low && below_high);
      match[i] = cluster_valid[i] && tube_in && time_in;
    end
  end

  // stage C: choose the cluster and update it
  logic [1:0]  c_layer;
  logic [4:0]  c_tube;
  logic [15:0] c_time;
  logic [4:0]  c_tot;
  logic [3:0]  c_match;
  logic [15:0] c_half_offset;
  logic        clk_c;

  cdu_clock_gate u_gate_c (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_c)
  );

  // half of signed16(t_b - t_a) - T_max, rounded down
  always_ff @(posedge clk_c or negedge rst_n) begin
    if (!rst_n) begin
      c_layer <= '0;
      c_tube <= '0;
      c_time <= '0;
      c_tot <= '0;
      c_match <= '0;
      c_half_offset <= '0;
    end else begin
      c_layer <= b_layer;
      c_tube <= b_tube;
      c_time <= b_time;
      c_tot <= b_tot;
      c_match <= match;
      c_half_offset <= 16'(({b_pair_difference[15], b_pair_difference} - {6'b0, max_drift}) >> 1);
    end
  end

  // A cluster closed by its timer since the compare no longer matches.
  logic [3:0]  live_match;
  logic [3:0]  oldest_match;
  logic [3:0]  free;
  logic [3:0]  first_free;
  logic [3:0]  oldest;
  logic [3:0]  target;
  logic        joining;
  logic [3:0]  next_number;
  logic [10:0] mean_bx;

  assign live_match = c_match & cluster_valid;
  assign free = ~cluster_valid;
  assign joining = |live_match;
  assign mean_bx = 11'((c_time + c_half_offset) >> 5);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      oldest_match[i] = live_match[i] && !(|(live_match & older[i]));
      oldest[i] = cluster_valid[i] && !(|(cluster_valid & older[i]));
      first_free[i] = free[i];
      for (int j = 0; j < i; j++) begin
        if (free[j]) begin
          first_free[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    if (joining) begin
      target = oldest_match;
    end else if (|free) begin
      target = first_free;
    end else begin
      target = oldest;
    end
  end

  // older[i][j]: cluster j was opened before cluster i
  for (genvar i = 0; i < 4; i++) begin : gen_cluster
    logic selected;
    logic open;
    logic expire;
    logic last_hit;
    logic load;
    logic clk_cluster;
    logic clk_contents;

    assign selected = c_valid && target[i];
    assign open = selected && !joining;
    assign expire = cluster_valid[i] && cluster_idle[i] == '0;
    assign last_hit = cluster_count[i] == 3'd7;
    assign load = selected || cluster_valid[i];

    cdu_clock_gate u_gate_cluster (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (clk_cluster)
    );

    // The idle timer runs in every cycle of an open cluster, while the
    // contents change only when a hit is filed into it.
    cdu_clock_gate u_gate_contents (
      .clk         (clk),
      .enable      (selected),
      .test_enable (scan_en),
      .gated_clk   (clk_contents)
    );

    logic        valid;
    logic [3:0]  number;
    logic [4:0]  tube_low;
    logic [4:0]  tube_high;
    logic [15:0] first_time;
    logic [10:0] bx;
    logic [2:0]  count;
    logic [7:0]  idle;
    logic [3:0]  older_row;

    always_ff @(posedge clk_cluster or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        idle <= '0;
        older_row <= '0;
      end else if (open) begin
        valid <= 1'b1;
        idle <= retire_wait;
        older_row <= cluster_valid & ~target;
      end else if (selected) begin
        valid <= !last_hit;
        idle <= retire_wait;
      end else begin
        if (expire) begin
          valid <= 1'b0;
        end else begin
          idle <= idle - 1'b1;
        end
        if (c_valid && !joining) begin
          older_row <= older_row & ~target;
        end
      end
    end

    always_ff @(posedge clk_contents or negedge rst_n) begin
      if (!rst_n) begin
        number <= '0;
        tube_low <= '0;
        tube_high <= '0;
        first_time <= '0;
        bx <= '0;
        count <= '0;
      end else if (open) begin
        number <= next_number;
        tube_low <= c_tube;
        tube_high <= c_tube;
        first_time <= c_time;
        bx <= mean_bx;
        count <= 3'd1;
      end else begin
        if (c_tube < tube_low) begin
          tube_low <= c_tube;
        end
        if (c_tube > tube_high) begin
          tube_high <= c_tube;
        end
        count <= count + 1'b1;
      end
    end

    assign cluster_valid[i] = valid;
    assign cluster_number[i] = number;
    assign cluster_tube_low[i] = tube_low;
    assign cluster_tube_high[i] = tube_high;
    assign cluster_first_time[i] = first_time;
    assign cluster_bx[i] = bx;
    assign cluster_count[i] = count;
    assign cluster_idle[i] = idle;
    assign older[i] = older_row;
  end

  logic clk_next_number;

  cdu_clock_gate u_gate_next_number (
    .clk         (clk),
    .enable      (c_valid && !joining),
    .test_enable (scan_en),
    .gated_clk   (clk_next_number)
  );

  always_ff @(posedge clk_next_number or negedge rst_n) begin
    if (!rst_n) begin
      next_number <= '0;
    end else begin
      next_number <= next_number + 1'b1;
    end
  end

  // stage D: the word, with the drift counted from the filing crossing
  logic [1:0]  d_layer;
  logic [4:0]  d_tube;
  logic [10:0] d_time;
  logic [4:0]  d_tot;
  logic [3:0]  d_number;
  logic [2:0]  d_index;
  logic [10:0] d_bx;
  logic        clk_d;

  cdu_clock_gate u_gate_d (
    .clk         (clk),
    .enable      (c_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_d)
  );

  always_ff @(posedge clk_d or negedge rst_n) begin
    if (!rst_n) begin
      d_layer <= '0;
      d_tube <= '0;
      d_time <= '0;
      d_tot <= '0;
      d_number <= '0;
      d_index <= '0;
      d_bx <= '0;
    end else begin
      d_layer <= c_layer;
      d_tube <= c_tube;
      d_time <= c_time[10:0];
      d_tot <= c_tot;
      d_number <= next_number;
      d_index <= '0;
      d_bx <= mean_bx;
      for (int i = 0; i < 4; i++) begin
        if (oldest_match[i]) begin
          d_number <= cluster_number[i];
          d_index <= cluster_count[i];
          d_bx <= cluster_bx[i];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      a_valid <= take;
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
    end
  end

  logic [5:0]           drift_high;
  logic [WORD_BITS-1:0] d_word;

  assign drift_high = d_time[10:5] - d_bx[5:0];
  assign d_word = {d_number, d_layer, d_tube, drift_high, d_time[4:0], d_tot, d_index, d_bx};

  // output queue and port register
  logic [1:0]           output_write;
  logic [1:0]           output_read;
  logic [WORD_BITS-1:0] output_entry [OUTPUT_DEPTH];
  logic                 output_load;

  assign output_load = output_count != '0 && (!clu_valid || clu_ready);

  for (genvar i = 0; i < OUTPUT_DEPTH; i++) begin : gen_output
    logic clk_output;

    cdu_clock_gate u_gate_output (
      .clk         (clk),
      .enable      (d_valid && output_write == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (clk_output)
    );

    logic [WORD_BITS-1:0] stored;

    always_ff @(posedge clk_output or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= d_word;
      end
    end

    assign output_entry[i] = stored;
  end

  logic clk_output_pointers;

  cdu_clock_gate u_gate_output_pointers (
    .clk         (clk),
    .enable      (d_valid || output_load),
    .test_enable (scan_en),
    .gated_clk   (clk_output_pointers)
  );

  always_ff @(posedge clk_output_pointers or negedge rst_n) begin
    if (!rst_n) begin
      output_write <= '0;
      output_read <= '0;
      output_count <= '0;
    end else begin
      if (d_valid) begin
        output_write <= output_write + 1'b1;
      end
      if (output_load) begin
        output_read <= output_read + 1'b1;
      end
      if (d_valid && !output_load) begin
        output_count <= output_count + 1'b1;
      end else if (output_load && !d_valid) begin
        output_count <= output_count - 1'b1;
      end
    end
  end

  logic [3:0]  port_number;
  logic [1:0]  port_layer;
  logic [4:0]  port_tube;
  logic [10:0] port_drift;
  logic [4:0]  port_tot;
  logic [2:0]  port_index;
  logic        clk_port;

  cdu_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (clk_port)
  );

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      port_number <= '0;
      port_layer <= '0;
      port_tube <= '0;
      port_drift <= '0;
      port_tot <= '0;
      port_index <= '0;
      clu_bx <= '0;
    end else begin
      {port_number, port_layer, port_tube, port_drift, port_tot, port_index, clu_bx} <= output_entry[output_read];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clu_valid <= 1'b0;
    end else if (output_load) begin
      clu_valid <= 1'b1;
    end else if (clu_ready) begin
      clu_valid <= 1'b0;
    end
  end

  // The top writes the partition number, and every word is its own last.
  assign clu_data[CLU_PART_HI:CLU_PART_LO] = '0;
  assign clu_data[CLU_NUMBER_HI:CLU_NUMBER_LO] = port_number;
  assign clu_data[CLU_LAYER_HI:CLU_LAYER_LO] = port_layer;
  assign clu_data[CLU_TUBE_HI:CLU_TUBE_LO] = port_tube;
  assign clu_data[CLU_DRIFT_HI:CLU_DRIFT_LO] = port_drift;
  assign clu_data[CLU_TOT_HI:CLU_TOT_LO] = port_tot;
  assign clu_data[CLU_INDEX_HI:CLU_INDEX_LO] = port_index;
  assign clu_last = 1'b1;
  assign word_sent = clu_valid && clu_ready;

endmodule
