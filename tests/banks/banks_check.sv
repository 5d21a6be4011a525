// The partition's hit FIFO read side, arrival stage and four single-port history banks
module banks_check #(
  parameter int READ_RUN = 4,
  parameter int WAIT_CYCLES = 6
) (
  // A core edge ends every solver step, and clk_bx is free. The check
  // script also cuts loose the FIFO's BX side, the register block's outputs
  // into the arrival stage and every bank's read data.
  input logic        clk_core,
  input logic        clk_bx,
  input logic        rst_core_n,
  input logic        rst_bx_n,
  input logic        test_mode,
  input logic        hit_valid,
  input logic [31:0] hit_data,
  input logic        clu_ready,
  input logic        cfg_valid,
  input logic        cfg_write,
  input logic [7:0]  cfg_addr,
  input logic [15:0] cfg_wdata
);

  always_comb begin
    assume (clk_core);
  end

  cdu_partition u_partition (
    .clk_core   (clk_core),
    .clk_bx     (clk_bx),
    .rst_core_n (rst_core_n),
    .rst_bx_n   (rst_bx_n),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (),
    .hit_valid  (hit_valid),
    .hit_data   (hit_data),
    .clu_valid  (),
    .clu_ready  (clu_ready),
    .clu_data   (),
    .clu_bx     (),
    .clu_last   (),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (),
    .cfg_ack    ()
  );

  // the partition's bank wiring, as the check sees it
  logic        core_running;
  logic [3:0]  bank_write_enable;
  logic [7:0]  bank_write_addr;
  logic [3:0]  bank_arrival_read;
  logic [7:0]  bank_arrival_addr;
  logic [3:0]  bank_readback_read;
  logic [7:0]  bank_readback_addr;
  logic [63:0] bank_read_data;
  logic        readback_request;
  logic [9:0]  readback_addr;
  logic        readback_done;
  logic [15:0] readback_data;
  logic [7:0]  port_addr [4];

  assign core_running = u_partition.rst_core_sync_n;
  assign bank_write_enable = u_partition.bank_write_enable;
  assign bank_write_addr = u_partition.bank_write_addr;
  assign bank_arrival_read = u_partition.bank_arrival_read;
  assign bank_arrival_addr = u_partition.bank_arrival_addr;
  assign bank_readback_read = u_partition.bank_readback_read;
  assign bank_readback_addr = u_partition.bank_readback_addr;
  assign bank_read_data = u_partition.bank_read_data;
  assign readback_request = u_partition.readback_request;
  assign readback_addr = u_partition.readback_addr;
  assign readback_done = u_partition.readback_done;
  assign readback_data = u_partition.readback_data;
  assign port_addr[0] = u_partition.u_bank_0.addr;
  assign port_addr[1] = u_partition.u_bank_1.addr;
  assign port_addr[2] = u_partition.u_bank_2.addr;
  assign port_addr[3] = u_partition.u_bank_3.addr;

  // Checks of the harness start at the first core reset, like the banks'
  // own assertions, because the stage registers hold any value before it.
  logic reset_seen = 1'b0;
  logic checking;

  assign checking = reset_seen && core_running;

  // Each access reaches its bank's port with its own address.
`ifdef CHECK_PORTS
  always_comb begin
    if (checking) begin
      for (int b = 0; b < 4; b++) begin
        if (bank_write_enable[b]) begin
          assert (port_addr[b] == bank_write_addr);
        end
        if (bank_arrival_read[b]) begin
          assert (port_addr[b] == bank_arrival_addr);
        end
        if (bank_readback_read[b]) begin
          assert (port_addr[b] == bank_readback_addr);
        end
      end
    end
  end
`endif

  // The word that a read-back read from its bank is the one answered, even
  // when that bank is read or written in the cycles before the answer.
  logic [1:0]  granted_bank = '0;
  logic        granted_1 = 1'b0;
  logic        granted_2 = 1'b0;
  logic [15:0] granted_word = '0;
  logic        granted;

  assign granted = |bank_readback_read;

`ifdef CHECK_PORTS
  always_comb begin
    if (checking && granted_2) begin
      assert (readback_done);
      assert (readback_data == granted_word);
    end
  end
`endif

  // A read-back waits at most WAIT_CYCLES cycles for its bank, given that
  // at most READ_RUN words are read at consecutive read phases. The
  // crossing check proves that for the block's clocks (its property 5),
  // and it is assumed here, where the BX side is free. The register block
  // holds the address while a read-back stands, since only a write can
  // change it and one access is outstanding.
  logic       fifo_read;
  logic       request_last = 1'b0;
  logic [9:0] readback_addr_last = '0;
  logic [1:0] edges_since_read = 2'd3;
  logic [2:0] read_run = '0;
  logic       read_follows;
  logic       waiting;
  logic [3:0] waited = '0;

  assign fifo_read = u_partition.u_hit_cdc.read;
  assign read_follows = edges_since_read == 2'd1;
  assign waiting = checking && readback_request && !granted && !u_partition.u_arrival.readback_grant_1
    && !readback_done;

`ifdef CHECK_WAIT
  always_comb begin
    if (core_running && fifo_read && read_follows) begin
      assume (read_run < 3'(READ_RUN));
    end
    if (request_last && readback_request) begin
      assume (readback_addr == readback_addr_last);
    end
    if (waiting) begin
      assert (waited < 4'(WAIT_CYCLES));
    end
  end
`endif

  // covers
  logic [3:0] arrival_read_last = '0;
  logic [3:0] write_last = '0;
  logic       readback_waited = 1'b0;
  logic       stages_busy = 1'b0;
  logic       reset_in_traffic = 1'b0;

  always_comb begin
    if (checking) begin
      // a read-back on one bank while the arrival stage reads another (even cycle)
      cover (granted && |bank_arrival_read);
      // a read-back on one bank while stage 3 writes another (odd cycle)
      cover (granted && |bank_write_enable);
      // a write on the bank that an arrival read took in the cycle before, and the reverse
      cover (|(arrival_read_last & bank_write_enable));
      cover (|(write_last & bank_arrival_read));
      // a read-back held back by a write on its bank, then granted
      cover (readback_waited && granted);
      // a read-back answered
      cover (granted_2 && readback_done);
      // a read-back granted after the longest wait
      cover (granted && waited == 4'(WAIT_CYCLES));
      // a core reset with hits in the stages, then a write
      cover (reset_in_traffic && |bank_write_enable);
    end
  end

  always_ff @(posedge clk_core) begin
    reset_seen <= reset_seen || !core_running;

    if (!core_running) begin
      edges_since_read <= 2'd3;
      read_run <= '0;
    end else if (fifo_read) begin
      edges_since_read <= '0;
      read_run <= read_follows && read_run != 3'd7 ? read_run + 1'b1 : 3'd1;
    end else if (edges_since_read != 2'd3) begin
      edges_since_read <= edges_since_read + 1'b1;
    end
    waited <= waiting && waited != 4'd15 ? waited + 1'b1 : '0;
    request_last <= readback_request;
    readback_addr_last <= readback_addr;

    granted_1 <= checking && granted;
    granted_2 <= checking && granted_1;
    if (granted) begin
      granted_bank <= readback_addr[9:8];
    end
    if (granted_1) begin
      granted_word <= bank_read_data[16*granted_bank +: 16];
    end

    arrival_read_last <= bank_arrival_read;
    write_last <= bank_write_enable;
    readback_waited <= (readback_waited && !granted)
      || (checking && readback_request && bank_write_enable[readback_addr[9:8]] && !readback_done
        && !u_partition.u_arrival.readback_grant_1);
    stages_busy <= u_partition.u_arrival.s1_valid || u_partition.u_arrival.s2_valid || u_partition.u_arrival.s3_valid;
    reset_in_traffic <= reset_in_traffic || (!core_running && reset_seen && stages_busy);
  end

endmodule
