// Hit port and the 8-entry hit FIFO from clk_bx into clk_core. The BX side
// registers the port, checks parity and writes the FIFO; the core side reads
// it through Gray pointers, only in the odd cycles after the core reset, so
// that words reach the arrival stage in even cycles. Reading
// starts only after a clear handshake: the core side raises a request, the
// BX side stops writing, answers one edge later and zeroes its write pointer
// two edges after the answer, and the core side opens once it sees the
// answer and that pointer at zero. A reset of either domain closes reading.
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

  // No reset, so that a BX reset can't change the word that an entry loads
  always_ff @(posedge clk_port) begin
    port_data <= hit_data;
  end

  // BX side: clear request from the core side
  logic request;
  logic clearing;
  logic clear_answer;
  logic clear_zero;

  cdu_sync u_sync_clear_request (
    .clk   (clk_bx),
    .rst_n (rst_bx_n),
    .d     (request),
    .q     (clearing)
  );

  // The answer leaves one edge after the last write, so the pointer's last
  // change reaches the core side no later than the answer. The pointer is
  // zeroed two edges after the answer, so the core side sees the answer at
  // least one edge before the zero, even with a core period of route skew
  // between the two. The answer stays up until the pointer is zeroed, since
  // a shorter one could pass between two core edges unseen.
  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      clear_answer <= 1'b0;
      clear_zero <= 1'b0;
    end else begin
      clear_answer <= clearing || (clear_answer && !clear_zero);
      clear_zero <= clear_answer;
    end
  end

  // BX side: write pointer and entries. The FIFO never fills: the core side
  // can take a word every second core cycle, faster than one per crossing,
  // and is closed only while this side clears or is in reset.
  logic [3:0]           write_count;
  logic [3:0]           write_gray;
  logic [2:0]           write_slot;
  logic                 write;
  logic [WORD_BITS-1:0] write_word;
  logic [WORD_BITS-1:0] entry [8];

  assign write = port_valid && !clearing && !clear_answer && !clear_zero;
  assign write_word = {^port_data, port_data[HIT_LAYER_HI:HIT_TIME_LO], port_data[HIT_TOT_HI:HIT_TOT_HI-4]};

  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (clear_zero) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_count <= write_count + 1'b1;
      write_gray <= to_gray(write_count + 1'b1);
    end
  end

  // Entry select. It follows the pointer's low bits but has no reset, so
  // that while a BX reset clears the write side at scattered times, only
  // the entry that the pointer does not yet cover can be selected. After a
  // BX reset it differs from the pointer until the clear zeroes both, and
  // nothing is read in that time.
  always_ff @(posedge clk_bx) begin
    if (clear_zero) begin
      write_slot <= '0;
    end else if (write) begin
      write_slot <= write_slot + 1'b1;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : gen_entry
    logic clk_entry;

    cdu_clock_gate u_gate_entry (
      .clk         (clk_bx),
      .enable      (write && write_slot == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    logic [WORD_BITS-1:0] stored;

    // The entries have no reset. A BX reset reaches them and the core
    // side's copy of it at different times, and a cleared entry read in
    // between would be delivered as a hit that was never sent. Kept, a word
    // read in that window is one written before the reset.
    always_ff @(posedge clk_entry) begin
      stored <= write_word;
    end

    assign entry[i] = stored;
  end

  // core side: BX reset seen through its own synchronizer
  // The copy is one flop that the BX reset clears at any time in the core
  // cycle, so a second flop outside that reset samples it before any logic
  // sees it, and reading stops at one core edge for every flop and gate. The
  // two flops release in two core edges, as a reset synchronizer does. The
  // copy's route and the sample's input are bounded so that the sample falls
  // no later than the second core edge after the BX reset.
  logic bx_copy_n;
  logic bx_running;

  cdu_reset_sync #(
    .STAGES (1)
  ) u_reset_sync_bx_core (
    .clk       (clk_core),
    .rst_in_n  (rst_bx_n),
    .test_mode (test_mode),
    .rst_out_n (bx_copy_n)
  );

  cdu_sync #(
    .STAGES (1)
  ) u_sample_bx_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (bx_copy_n),
    .q     (bx_running)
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
    .d     (clear_answer),
    .q     (acknowledge)
  );

  // core side: clear handshake and read window
  logic acknowledge_seen;
  logic acknowledge_rise;
  logic write_zero;
  logic read_open;

  assign write_zero = write_gray_core == '0;
  assign acknowledge_rise = acknowledge && !acknowledge_seen;

  // Every start of reading takes a full handshake: the request rises only
  // once the answer is seen low, and falls with the answer and a zero
  // pointer seen. An answer seen high before that may belong to a clear
  // from before a reset, which could have zeroed the pointer ahead of words
  // that are still to be dropped. A rising answer while open comes from a
  // request cut short by a reset; reading closes and starts again.
  // The synchronizers restart from zero with a core reset, so the answer is
  // judged only once they hold the BX side's values again, two edges on.
  logic [1:0] resynced;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      resynced <= '0;
    end else begin
      resynced <= {resynced[0], 1'b1};
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request <= 1'b0;
      read_open <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge;
      if (!bx_running) begin
        request <= 1'b0;
        read_open <= 1'b0;
      end else if (read_open) begin
        if (acknowledge_rise) begin
          read_open <= 1'b0;
        end
      end else if (request) begin
        if (acknowledge && write_zero) begin
          request <= 1'b0;
          read_open <= 1'b1;
        end
      end else if (resynced[1] && !acknowledge) begin
        request <= 1'b1;
      end
    end
  end

  // core side: read phase, read pointer and output word. The phase toggles
  // in every cycle from the core reset on, and a word is read only while it
  // is high. Arrival-stage reads of the history banks then fall in even
  // cycles and their stage-3 writes in odd ones.
  logic       read_phase;
  logic [3:0] read_count;
  logic       read;

  assign read = read_open && bx_running && read_phase && to_gray(read_count) != write_gray_core;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_phase <= 1'b0;
      read_count <= '0;
      word_valid <= 1'b0;
    end else begin
      read_phase <= !read_phase;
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
