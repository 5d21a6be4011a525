// Hit port and the 8-entry hit FIFO from clk_bx into clk_core. The BX side
// registers the port, checks parity and writes the FIFO; the core side reads
// it through Gray pointers, at most one word every second cycle. A core reset
// raises a clear request that the BX side answers by zeroing its write
// pointer, and the read side opens only once it sees that pointer at zero,
// so a reset of either domain alone never replays an old word.
module cdu_hit_cdc
  import cdu_pkg::*;
(
  input  logic        clk_bx,
  input  logic        clk_core,
  input  logic        rst_bx_n,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        hit_valid,
  input  logic [31:0] hit_data,

  output logic        word_valid,
  output logic        word_parity_ok,
  output logic [1:0]  word_layer,
  output logic [4:0]  word_tube,
  output logic [15:0] word_time,
  output logic [4:0]  word_tot
);

  localparam int WORD_BITS = 29;

  function automatic logic [3:0] to_gray(logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  // BX side: port register
  logic        port_valid;
  logic [31:0] port_data;
  logic        clk_port;

  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= hit_valid;
    end
  end

  cdu_clock_gate u_gate_port (
    .clk         (clk_bx),
    .enable      (hit_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_port)
  );

  always_ff @(posedge clk_port or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      port_data <= '0;
    end else begin
      port_data <= hit_data;
    end
  end

  // BX side: clear request from the core side
  logic request;
  logic clearing;

  cdu_sync u_sync_clear_request (
    .clk   (clk_bx),
    .rst_n (rst_bx_n),
    .d     (request),
    .q     (clearing)
  );

  // BX side: write pointer and entries. The FIFO never fills: the core side
  // takes a word every second core cycle, faster than one per crossing, and
  // is closed only while this side clears or is in reset.
  logic [3:0]           write_count;
  logic [3:0]           write_gray;
  logic                 write;
  logic [WORD_BITS-1:0] write_word;
  logic [WORD_BITS-1:0] entry [8];

  assign write = port_valid && !clearing;
  assign write_word = {^port_data, port_data[HIT_LAYER_HI:HIT_TIME_LO], port_data[HIT_TOT_HI:HIT_TOT_HI-4]};

  // The pointer is zeroed one clk_bx edge after the acknowledge rises, so
  // the core side sees the acknowledge before the pointer moves.
  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (clearing) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_count <= write_count + 1'b1;
      write_gray <= to_gray(write_count + 1'b1);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : gen_entry
    logic clk_entry;

    cdu_clock_gate u_gate_entry (
      .clk         (clk_bx),
      .enable      (write && write_count[2:0] == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    logic [WORD_BITS-1:0] stored;

    always_ff @(posedge clk_entry or negedge rst_bx_n) begin
      if (!rst_bx_n) begin
        stored <= '0;
      end else begin
        stored <= write_word;
      end
    end

    assign entry[i] = stored;
  end

  // core side: BX reset seen through its own synchronizer
  logic bx_running;

  cdu_reset_sync u_reset_sync_bx_core (
    .clk       (clk_core),
    .rst_in_n  (rst_bx_n),
    .test_mode (test_mode),
    .rst_out_n (bx_running)
  );

  logic [3:0] write_gray_core;
  logic       acknowledge;

  cdu_sync #(
    .WIDTH (4)
  ) u_sync_write_pointer (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  cdu_sync u_sync_clear_ack (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (clearing),
    .q     (acknowledge)
  );

  // core side: clear handshake and read window
  logic acknowledge_seen;
  logic acknowledge_rise;
  logic write_zero;
  logic handshake_done;
  logic read_open;

  assign write_zero = write_gray_core == '0;
  assign acknowledge_rise = acknowledge && !acknowledge_seen;
  assign handshake_done = request && acknowledge && write_zero;

  // A rising acknowledge while open means a late clear from before a short
  // core reset: the read side closes and asks again.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request <= 1'b1;
      read_open <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge;
      if (handshake_done) begin
        request <= 1'b0;
      end else if (read_open && acknowledge_rise) begin
        request <= 1'b1;
      end
      if (!bx_running) begin
        read_open <= 1'b0;
      end else if (handshake_done) begin
        read_open <= 1'b1;
      end else if (acknowledge_rise) begin
        read_open <= 1'b0;
      end else if (!read_open && !request && !acknowledge && write_zero) begin
        read_open <= 1'b1;
      end
    end
  end

  // core side: read pointer and output word
  logic [3:0] read_count;
  logic       read;

  assign read = read_open && bx_running && !word_valid && to_gray(read_count) != write_gray_core;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_count <= '0;
      word_valid <= 1'b0;
    end else begin
      if (!read_open) begin
        read_count <= '0;
      end else if (read) begin
        read_count <= read_count + 1'b1;
      end
      word_valid <= read;
    end
  end

  logic clk_word;

  cdu_clock_gate u_gate_word (
    .clk         (clk_core),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (clk_word)
  );

  always_ff @(posedge clk_word or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_parity_ok <= 1'b0;
      word_layer <= '0;
      word_tube <= '0;
      word_time <= '0;
      word_tot <= '0;
    end else begin
      {word_parity_ok, word_layer, word_tube, word_time, word_tot} <= entry[read_count[2:0]];
    end
  end

endmodule
