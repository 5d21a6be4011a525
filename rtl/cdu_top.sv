// Parsnip-CDU core: four partitions, cluster merge and filing, the seed
// and road ports and the configuration decoder.
module cdu_top (
  input  logic         clk_core,
  input  logic         clk_bx,
  input  logic         rst_core_n,
  input  logic         rst_bx_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out,

  // hits, one 32-bit word per partition
  input  logic [3:0]   hit_valid,
  input  logic [127:0] hit_data,

  // seeds and configuration packets from the west
  input  logic         seed_valid,
  input  logic [31:0]  seed_data,
  output logic         seed_ready,

  // road packets to the east
  output logic         road_valid,
  output logic         road_first,
  output logic [63:0]  road_data,
  input  logic         road_ready
);

  // Scan chains 64 to 71 are stitched in the layout flow, which also
  // connects scan_in[71:64].
  assign scan_out[71:64] = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] top_scan_in;
  // verilator lint_on UNUSEDSIGNAL

  assign top_scan_in = scan_in[71:64];

  localparam int ROAD_BUFFER_DEPTH = 12;

  // core reset of the top
  logic core_rst_n;

  cdu_reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // partitions, west to east
  logic [3:0]   clu_valid;
  logic [3:0]   clu_ready;
  logic [127:0] clu_data;
  logic [43:0]  clu_bx;
  // A partition sends every cluster word with clu_last high, so the merge
  // grants word by word and leaves clu_last unread. Bits 31:30 of a cluster
  // word come as 0 and are replaced by the partition index.
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]   clu_last;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]   part_valid;
  logic         part_write;
  logic [7:0]   part_addr;
  logic [15:0]  part_wdata;
  logic [63:0]  part_rdata;
  logic [3:0]   part_ack;

  cdu_partition u_part0 (
    .clk_core  (clk_core),
    .clk_bx    (clk_bx),
    .rst_core_n (rst_core_n),
    .rst_bx_n  (rst_bx_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:0]),
    .scan_out  (scan_out[15:0]),
    .hit_valid (hit_valid[0]),
    .hit_data  (hit_data[31:0]),
    .clu_valid (clu_valid[0]),
    .clu_ready (clu_ready[0]),
    .clu_data  (clu_data[31:0]),
    .clu_bx    (clu_bx[10:0]),
    .clu_last  (clu_last[0]),
    .cfg_valid (part_valid[0]),
    .cfg_write (part_write),
    .cfg_addr  (part_addr),
    .cfg_wdata (part_wdata),
    .cfg_rdata (part_rdata[15:0]),
    .cfg_ack   (part_ack[0])
  );

  cdu_partition u_part1 (
    .clk_core  (clk_core),
    .clk_bx    (clk_bx),
    .rst_core_n (rst_core_n),
    .rst_bx_n  (rst_bx_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:16]),
    .scan_out  (scan_out[31:16]),
    .hit_valid (hit_valid[1]),
    .hit_data  (hit_data[63:32]),
    .clu_valid (clu_valid[1]),
    .clu_ready (clu_ready[1]),
    .clu_data  (clu_data[63:32]),
    .clu_bx    (clu_bx[21:11]),
    .clu_last  (clu_last[1]),
    .cfg_valid (part_valid[1]),
    .cfg_write (part_write),
    .cfg_addr  (part_addr),
    .cfg_wdata (part_wdata),
    .cfg_rdata (part_rdata[31:16]),
    .cfg_ack   (part_ack[1])
  );

  cdu_partition u_part2 (
    .clk_core  (clk_core),
    .clk_bx    (clk_bx),
    .rst_core_n (rst_core_n),
    .rst_bx_n  (rst_bx_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[47:32]),
    .scan_out  (scan_out[47:32]),
    .hit_valid (hit_valid[2]),
    .hit_data  (hit_data[95:64]),
    .clu_valid (clu_valid[2]),
    .clu_ready (clu_ready[2]),
    .clu_data  (clu_data[95:64]),
    .clu_bx    (clu_bx[32:22]),
    .clu_last  (clu_last[2]),
    .cfg_valid (part_valid[2]),
    .cfg_write (part_write),
    .cfg_addr  (part_addr),
    .cfg_wdata (part_wdata),
    .cfg_rdata (part_rdata[47:32]),
    .cfg_ack   (part_ack[2])
  );

  cdu_partition u_part3 (
    .clk_core  (clk_core),
    .clk_bx    (clk_bx),
    .rst_core_n (rst_core_n),
    .rst_bx_n  (rst_bx_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[63:48]),
    .scan_out  (scan_out[63:48]),
    .hit_valid (hit_valid[3]),
    .hit_data  (hit_data[127:96]),
    .clu_valid (clu_valid[3]),
    .clu_ready (clu_ready[3]),
    .clu_data  (clu_data[127:96]),
    .clu_bx    (clu_bx[43:33]),
    .clu_last  (clu_last[3]),
    .cfg_valid (part_valid[3]),
    .cfg_write (part_write),
    .cfg_addr  (part_addr),
    .cfg_wdata (part_wdata),
    .cfg_rdata (part_rdata[63:48]),
    .cfg_ack   (part_ack[3])
  );

  // merge and filer
  logic [1:0]  merge_count;
  logic [42:0] merge_first;
  logic [42:0] merge_second;
  logic [2:0]  filer_space;
  logic [5:0]  table_slot;
  logic        table_valid;
  logic [4:0]  table_tag;
  logic [4:0]  table_count;
  logic        table_overflow;
  logic        hold_valid;
  logic [5:0]  hold_slot;
  logic        restart_waiting;
  logic [5:0]  restart_slot;
  logic        write_enable_low;
  logic [8:0]  write_address_low;
  logic [31:0] write_data_low;
  logic        write_enable_high;
  logic [8:0]  write_address_high;
  logic [31:0] write_data_high;
  logic [1:0]  words_filed;
  logic [1:0]  words_old;
  logic [1:0]  words_overflow;

  cdu_merge u_merge (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .clu_valid  (clu_valid),
    .clu_ready  (clu_ready),
    .clu_data   (clu_data),
    .clu_bx     (clu_bx),
    .out_count  (merge_count),
    .out_first  (merge_first),
    .out_second (merge_second),
    .space      (filer_space)
  );

  cdu_filer u_filer (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .push_count         (merge_count),
    .push_first         (merge_first),
    .push_second        (merge_second),
    .space              (filer_space),
    .read_slot          (table_slot),
    .read_valid         (table_valid),
    .read_tag           (table_tag),
    .read_count         (table_count),
    .read_overflow      (table_overflow),
    .hold_valid         (hold_valid),
    .hold_slot          (hold_slot),
    .restart_waiting    (restart_waiting),
    .restart_slot       (restart_slot),
    .write_enable_low   (write_enable_low),
    .write_address_low  (write_address_low),
    .write_data_low     (write_data_low),
    .write_enable_high  (write_enable_high),
    .write_address_high (write_address_high),
    .write_data_high    (write_data_high),
    .words_filed        (words_filed),
    .words_old          (words_old),
    .words_overflow     (words_overflow)
  );

  // cluster store: even entries in the low half, odd in the high half
  logic        read_enable_low;
  logic        read_enable_high;
  logic [8:0]  read_address;
  logic [31:0] read_data_low;
  logic [31:0] read_data_high;

  cdu_store_bank u_store_low (
    .clk          (clk_core),
    .write_enable (write_enable_low),
    .write_addr   (write_address_low),
    .write_data   (write_data_low),
    .read_enable  (read_enable_low),
    .read_addr    (read_address),
    .read_data    (read_data_low)
  );

  cdu_store_bank u_store_high (
    .clk          (clk_core),
    .write_enable (write_enable_high),
    .write_addr   (write_address_high),
    .write_data   (write_data_high),
    .read_enable  (read_enable_high),
    .read_addr    (read_address),
    .read_data    (read_data_high)
  );

  // seed port and extractor
  logic        head_valid;
  logic [31:0] head_word;
  logic        head_pop;
  logic        port_held;
  logic        answer_started;
  logic        config_request;
  logic [28:0] config_word;
  logic        config_done;
  logic [1:0]  config_answer;
  logic [15:0] config_rdata;
  logic        config_issue;
  logic        seed_taken;
  logic        stale_answer;
  logic        beat_sent;
  logic        beat_held;
  logic        beat_valid;
  logic        beat_first;
  logic [63:0] beat_data;

  cdu_seed_port u_seed_port (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .seed_valid     (seed_valid),
    .seed_data      (seed_data),
    .seed_ready     (seed_ready),
    .head_valid     (head_valid),
    .head_word      (head_word),
    .head_pop       (head_pop),
    .port_held      (port_held),
    .answer_started (answer_started)
  );

  cdu_road #(
    .BUFFER_DEPTH (ROAD_BUFFER_DEPTH)
  ) u_road (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_word        (head_word),
    .head_pop         (head_pop),
    .table_slot       (table_slot),
    .table_valid      (table_valid),
    .table_tag        (table_tag),
    .table_count      (table_count),
    .table_overflow   (table_overflow),
    .hold_valid       (hold_valid),
    .hold_slot        (hold_slot),
    .restart_waiting  (restart_waiting),
    .restart_slot     (restart_slot),
    .read_enable_low  (read_enable_low),
    .read_enable_high (read_enable_high),
    .read_address     (read_address),
    .read_data_low    (read_data_low),
    .read_data_high   (read_data_high),
    .config_request   (config_request),
    .config_word      (config_word),
    .config_done      (config_done),
    .config_answer    (config_answer),
    .config_rdata     (config_rdata),
    .config_issue     (config_issue),
    .seed_taken       (seed_taken),
    .stale_answer     (stale_answer),
    .answer_started   (answer_started),
    .beat_sent        (beat_sent),
    .beat_held        (beat_held),
    .port_held        (port_held),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_data        (beat_data)
  );

  cdu_road_port #(
    .DEPTH (ROAD_BUFFER_DEPTH)
  ) u_road_port (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_data  (beat_data),
    .road_valid (road_valid),
    .road_first (road_first),
    .road_data  (road_data),
    .road_ready (road_ready),
    .beat_sent  (beat_sent),
    .beat_held  (beat_held)
  );

  // configuration
  cdu_cfg u_cfg (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .request        (config_request),
    .request_word   (config_word),
    .done           (config_done),
    .answer         (config_answer),
    .rdata          (config_rdata),
    .issue          (config_issue),
    .seed_taken     (seed_taken),
    .stale_answer   (stale_answer),
    .words_filed    (words_filed),
    .words_old      (words_old),
    .words_overflow (words_overflow),
    .part_valid     (part_valid),
    .part_write     (part_write),
    .part_addr      (part_addr),
    .part_wdata     (part_wdata),
    .part_ack       (part_ack),
    .part_rdata     (part_rdata)
  );

endmodule
