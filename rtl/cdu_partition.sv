// Partition of 128 tubes: hit port, arrival and after-pulse test, history
// banks, filter lanes, cluster builder and the register bus. Hits enter on
// clk_bx, everything behind the hit FIFO runs on clk_core.
module cdu_partition #(
  parameter int LANES = 4,
  parameter int DEPTH = 12
) (
  input  logic        clk_core,
  input  logic        clk_bx,
  input  logic        rst_core_n,
  input  logic        rst_bx_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // hits from the TDC group
  input  logic        hit_valid,
  input  logic [31:0] hit_data,

  // clusters to the top
  output logic        clu_valid,
  input  logic        clu_ready,
  output logic [31:0] clu_data,
  output logic [10:0] clu_bx,
  output logic        clu_last,

  // register bus from the top
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,
  output logic        cfg_ack
);

  // resets
  logic rst_core_sync_n;
  logic rst_bx_sync_n;

  cdu_reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  cdu_reset_sync u_reset_sync_bx (
    .clk       (clk_bx),
    .rst_in_n  (rst_bx_n),
    .test_mode (test_mode),
    .rst_out_n (rst_bx_sync_n)
  );

  // hit port and FIFO
  logic        word_valid;
  logic        word_parity_ok;
  logic [1:0]  word_layer;
  logic [4:0]  word_tube;
  logic [15:0] word_time;
  logic [4:0]  word_tot;

  cdu_hit_cdc u_hit_cdc (
    .clk_bx         (clk_bx),
    .clk_core       (clk_core),
    .rst_bx_n       (rst_bx_sync_n),
    .rst_core_n     (rst_core_sync_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .word_valid     (word_valid),
    .word_parity_ok (word_parity_ok),
    .word_layer     (word_layer),
    .word_tube      (word_tube),
    .word_time      (word_time),
    .word_tot       (word_tot)
  );

  // registers
  logic [10:0] dead_time;
  logic [10:0] max_drift;
  logic [10:0] delta_window;
  logic [7:0]  retire_wait;
  logic [4:0]  threshold_index;
  logic [4:0]  threshold;
  logic        readback_request;
  logic [9:0]  readback_addr;
  logic        readback_done;
  logic [15:0] readback_data;
  logic        parity_error;
  logic        afterpulse;
  logic        delta_ray;
  logic        no_partner;
  logic        hit_lost;
  logic        word_sent;

  cdu_part_regs u_part_regs (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .cfg_ack          (cfg_ack),
    .dead_time        (dead_time),
    .max_drift        (max_drift),
    .delta_window     (delta_window),
    .retire_wait      (retire_wait),
    .threshold_index  (threshold_index),
    .threshold        (threshold),
    .readback_request (readback_request),
    .readback_addr    (readback_addr),
    .readback_done    (readback_done),
    .readback_data    (readback_data),
    .events           ({word_sent, hit_lost, no_partner, delta_ray, afterpulse, parity_error, word_valid})
  );

  // arrival stage and history banks
  logic [3:0]  bank_write_enable;
  logic [7:0]  bank_write_addr;
  logic [15:0] bank_write_data;
  logic [3:0]  bank_arrival_read;
  logic [7:0]  bank_arrival_addr;
  logic [3:0]  bank_readback_read;
  logic [7:0]  bank_readback_addr;
  logic [63:0] bank_read_data;

  logic        next_valid;
  logic [3:0]  next_adjacent_layers;
  logic [3:0]  next_same_layer;
  logic [4:0]  next_tube;
  logic [4:0]  next_tube_up;
  logic        next_has_up;
  logic [4:0]  next_tube_down;
  logic        next_has_down;
  logic        hit_valid_core;
  logic [1:0]  hit_layer;
  logic [4:0]  hit_tube;
  logic [15:0] hit_time;
  logic [4:0]  hit_tot;
  logic        hit_above;
  logic [15:0] partner_low;
  logic [15:0] partner_high;
  logic        partner_wrap;
  logic [15:0] delta_low;
  logic [15:0] delta_high;
  logic        delta_wrap;

  cdu_arrival u_arrival (
    .clk                  (clk_core),
    .rst_n                (rst_core_sync_n),
    .scan_en              (scan_en),
    .word_valid           (word_valid),
    .word_parity_ok       (word_parity_ok),
    .word_layer           (word_layer),
    .word_tube            (word_tube),
    .word_time            (word_time),
    .word_tot             (word_tot),
    .dead_time            (dead_time),
    .max_drift            (max_drift),
    .delta_window         (delta_window),
    .threshold_index      (threshold_index),
    .threshold            (threshold),
    .bank_write_enable    (bank_write_enable),
    .bank_write_addr      (bank_write_addr),
    .bank_write_data      (bank_write_data),
    .bank_arrival_read    (bank_arrival_read),
    .bank_arrival_addr    (bank_arrival_addr),
    .bank_readback_read   (bank_readback_read),
    .bank_readback_addr   (bank_readback_addr),
    .bank_read_data       (bank_read_data),
    .readback_request     (readback_request),
    .readback_addr        (readback_addr),
    .readback_done        (readback_done),
    .readback_data        (readback_data),
    .next_valid           (next_valid),
    .next_adjacent_layers (next_adjacent_layers),
    .next_same_layer      (next_same_layer),
    .next_tube            (next_tube),
    .next_tube_up         (next_tube_up),
    .next_has_up          (next_has_up),
    .next_tube_down       (next_tube_down),
    .next_has_down        (next_has_down),
    .hit_valid            (hit_valid_core),
    .hit_layer            (hit_layer),
    .hit_tube             (hit_tube),
    .hit_time             (hit_time),
    .hit_tot              (hit_tot),
    .hit_above            (hit_above),
    .partner_low          (partner_low),
    .partner_high         (partner_high),
    .partner_wrap         (partner_wrap),
    .delta_low            (delta_low),
    .delta_high           (delta_high),
    .delta_wrap           (delta_wrap),
    .parity_error         (parity_error),
    .afterpulse           (afterpulse)
  );

  cdu_hist_bank u_bank_0 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .arrival_read  (bank_arrival_read[0]),
    .arrival_addr  (bank_arrival_addr),
    .write_enable  (bank_write_enable[0]),
    .write_addr    (bank_write_addr),
    .write_data    (bank_write_data),
    .readback_read (bank_readback_read[0]),
    .readback_addr (bank_readback_addr),
    .read_data     (bank_read_data[15:0])
  );

  cdu_hist_bank u_bank_1 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .arrival_read  (bank_arrival_read[1]),
    .arrival_addr  (bank_arrival_addr),
    .write_enable  (bank_write_enable[1]),
    .write_addr    (bank_write_addr),
    .write_data    (bank_write_data),
    .readback_read (bank_readback_read[1]),
    .readback_addr (bank_readback_addr),
    .read_data     (bank_read_data[31:16])
  );

  cdu_hist_bank u_bank_2 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .arrival_read  (bank_arrival_read[2]),
    .arrival_addr  (bank_arrival_addr),
    .write_enable  (bank_write_enable[2]),
    .write_addr    (bank_write_addr),
    .write_data    (bank_write_data),
    .readback_read (bank_readback_read[2]),
    .readback_addr (bank_readback_addr),
    .read_data     (bank_read_data[47:32])
  );

  cdu_hist_bank u_bank_3 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .arrival_read  (bank_arrival_read[3]),
    .arrival_addr  (bank_arrival_addr),
    .write_enable  (bank_write_enable[3]),
    .write_addr    (bank_write_addr),
    .write_data    (bank_write_data),
    .readback_read (bank_readback_read[3]),
    .readback_addr (bank_readback_addr),
    .read_data     (bank_read_data[63:48])
  );

  // lanes and their scheduling
  logic [LANES-1:0]       lane_full;
  logic [LANES-1:0]       allocate;
  logic                   hit_dispatched;
  logic [8:0]             now;
  logic [8:0]             deadline;
  logic [LANES-1:0]       lane_partner;
  logic [LANES-1:0][15:0] lane_partner_time;
  logic [LANES-1:0]       lane_delta;
  logic                   own_partner;
  logic [15:0]            own_partner_time;
  logic                   own_delta;
  logic [LANES-1:0]       head_ready;
  logic [LANES-1:0]       retire;
  logic [LANES-1:0]       leaving_valid;
  logic [LANES-1:0][1:0]  leaving_layer;
  logic [LANES-1:0][4:0]  leaving_tube;
  logic [LANES-1:0][15:0] leaving_time;
  logic [LANES-1:0][4:0]  leaving_tot;
  logic [LANES-1:0]       leaving_partner;
  logic [LANES-1:0][15:0] leaving_partner_time;
  logic [LANES-1:0]       leaving_delta;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    cdu_lane #(
      .DEPTH (DEPTH)
    ) u_lane (
      .clk                  (clk_core),
      .rst_n                (rst_core_sync_n),
      .scan_en              (scan_en),
      .next_valid           (next_valid),
      .next_adjacent_layers (next_adjacent_layers),
      .next_same_layer      (next_same_layer),
      .next_tube            (next_tube),
      .next_tube_up         (next_tube_up),
      .next_has_up          (next_has_up),
      .next_tube_down       (next_tube_down),
      .next_has_down        (next_has_down),
      .hit_valid            (hit_dispatched),
      .hit_layer            (hit_layer),
      .hit_tube             (hit_tube),
      .hit_time             (hit_time),
      .hit_tot              (hit_tot),
      .hit_above            (hit_above),
      .partner_low          (partner_low),
      .partner_high         (partner_high),
      .partner_wrap         (partner_wrap),
      .delta_low            (delta_low),
      .delta_high           (delta_high),
      .delta_wrap           (delta_wrap),
      .allocate             (allocate[l]),
      .deadline             (deadline),
      .full                 (lane_full[l]),
      .lane_partner         (lane_partner[l]),
      .lane_partner_time    (lane_partner_time[l]),
      .lane_delta           (lane_delta[l]),
      .own_partner          (own_partner),
      .own_partner_time     (own_partner_time),
      .own_delta            (own_delta),
      .now                  (now),
      .head_ready           (head_ready[l]),
      .retire               (retire[l]),
      .leaving_valid        (leaving_valid[l]),
      .leaving_layer        (leaving_layer[l]),
      .leaving_tube         (leaving_tube[l]),
      .leaving_time         (leaving_time[l]),
      .leaving_tot          (leaving_tot[l]),
      .leaving_partner      (leaving_partner[l]),
      .leaving_partner_time (leaving_partner_time[l]),
      .leaving_delta        (leaving_delta[l])
    );
  end

  logic        survivor_valid;
  logic        survivor_ready;
  logic [1:0]  survivor_layer;
  logic [4:0]  survivor_tube;
  logic [15:0] survivor_time;
  logic [4:0]  survivor_tot;
  logic [15:0] survivor_partner_time;

  cdu_retire_merge #(
    .LANES (LANES),
    .DEPTH (DEPTH)
  ) u_retire_merge (
    .clk                   (clk_core),
    .rst_n                 (rst_core_sync_n),
    .scan_en               (scan_en),
    .retire_wait           (retire_wait),
    .hit_valid             (hit_valid_core),
    .lane_full             (lane_full),
    .allocate              (allocate),
    .hit_dispatched        (hit_dispatched),
    .hit_lost              (hit_lost),
    .now                   (now),
    .deadline              (deadline),
    .lane_partner          (lane_partner),
    .lane_partner_time     (lane_partner_time),
    .lane_delta            (lane_delta),
    .own_partner           (own_partner),
    .own_partner_time      (own_partner_time),
    .own_delta             (own_delta),
    .head_ready            (head_ready),
    .retire                (retire),
    .leaving_valid         (leaving_valid),
    .leaving_layer         (leaving_layer),
    .leaving_tube          (leaving_tube),
    .leaving_time          (leaving_time),
    .leaving_tot           (leaving_tot),
    .leaving_partner       (leaving_partner),
    .leaving_partner_time  (leaving_partner_time),
    .leaving_delta         (leaving_delta),
    .delta_ray             (delta_ray),
    .no_partner            (no_partner),
    .survivor_valid        (survivor_valid),
    .survivor_ready        (survivor_ready),
    .survivor_layer        (survivor_layer),
    .survivor_tube         (survivor_tube),
    .survivor_time         (survivor_time),
    .survivor_tot          (survivor_tot),
    .survivor_partner_time (survivor_partner_time)
  );

  // cluster builder and the cluster stream
  cdu_cluster u_cluster (
    .clk                   (clk_core),
    .rst_n                 (rst_core_sync_n),
    .scan_en               (scan_en),
    .max_drift             (max_drift),
    .retire_wait           (retire_wait),
    .survivor_valid        (survivor_valid),
    .survivor_ready        (survivor_ready),
    .survivor_layer        (survivor_layer),
    .survivor_tube         (survivor_tube),
    .survivor_time         (survivor_time),
    .survivor_tot          (survivor_tot),
    .survivor_partner_time (survivor_partner_time),
    .clu_valid             (clu_valid),
    .clu_ready             (clu_ready),
    .clu_data              (clu_data),
    .clu_bx                (clu_bx),
    .clu_last              (clu_last),
    .word_sent             (word_sent)
  );

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

endmodule
