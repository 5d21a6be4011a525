// Partition registers behind the register bus: the filter parameters, the
// threshold table, the event counters and the history read-back. An access
// is answered one cycle after its port register, except a BANK_DATA read,
// which waits for the arrival stage to free a read port.
module cdu_part_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register bus
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,
  output logic        cfg_ack,

  // parameters
  output logic [10:0] dead_time,
  output logic [10:0] max_drift,
  output logic [10:0] delta_window,
  output logic [7:0]  retire_wait,
  input  logic [4:0]  threshold_index,
  output logic [4:0]  threshold,

  // history read-back
  output logic        readback_request,
  output logic [9:0]  readback_addr,
  input  logic        readback_done,
  input  logic [15:0] readback_data,

  // events, in counter order from HITS_RECEIVED
  input  logic [6:0]  events
);

  import cdu_pkg::*;

  localparam logic [7:0] ADDR_DEAD_TIME = 8'h01;
  localparam logic [7:0] ADDR_MAX_DRIFT = 8'h02;
  localparam logic [7:0] ADDR_DELTA_WINDOW = 8'h03;
  localparam logic [7:0] ADDR_RETIRE_WAIT = 8'h04;
  localparam logic [7:0] ADDR_BANK_ADDR = 8'h05;
  localparam logic [7:0] ADDR_BANK_DATA = 8'h06;
  localparam logic [7:0] ADDR_COUNTERS = 8'h10;
  localparam logic [7:0] ADDR_THRESHOLDS = 8'h20;

  // port registers
  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [10:0] access_data;
  logic        clk_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= cfg_valid;
    end
  end

  cdu_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_access)
  );

  always_ff @(posedge clk_access or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr <= '0;
      access_data <= '0;
    end else begin
      access_write <= cfg_write;
      access_addr <= cfg_addr;
      access_data <= cfg_wdata[10:0];
    end
  end

  logic write;
  logic bank_read;

  assign write = access && access_write;
  assign bank_read = access && !access_write && access_addr == ADDR_BANK_DATA;

  // The register gates take a clock that runs only in write cycles, so that
  // they stay off the free clock.
  logic clk_write;

  cdu_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (clk_write)
  );

  // parameters
  logic clk_dead_time;
  logic clk_max_drift;
  logic clk_delta_window;
  logic clk_retire_wait;
  logic clk_bank_addr;

  cdu_clock_gate u_gate_dead_time (
    .clk         (clk_write),
    .enable      (write && access_addr == ADDR_DEAD_TIME),
    .test_enable (scan_en),
    .gated_clk   (clk_dead_time)
  );

  always_ff @(posedge clk_dead_time or negedge rst_n) begin
    if (!rst_n) begin
      dead_time <= DEFAULT_DEAD_TIME;
    end else begin
      dead_time <= access_data[10:0];
    end
  end

  cdu_clock_gate u_gate_max_drift (
    .clk         (clk_write),
    .enable      (write && access_addr == ADDR_MAX_DRIFT),
    .test_enable (scan_en),
    .gated_clk   (clk_max_drift)
  );

  always_ff @(posedge clk_max_drift or negedge rst_n) begin
    if (!rst_n) begin
      max_drift <= DEFAULT_MAX_DRIFT;
    end else begin
      max_drift <= access_data[10:0];
    end
  end

  cdu_clock_gate u_gate_delta_window (
    .clk         (clk_write),
    .enable      (write && access_addr == ADDR_DELTA_WINDOW),
    .test_enable (scan_en),
    .gated_clk   (clk_delta_window)
  );

  always_ff @(posedge clk_delta_window or negedge rst_n) begin
    if (!rst_n) begin
      delta_window <= DEFAULT_DELTA_WINDOW;
    end else begin
      delta_window <= access_data[10:0];
    end
  end

  cdu_clock_gate u_gate_retire_wait (
    .clk         (clk_write),
    .enable      (write && access_addr == ADDR_RETIRE_WAIT),
    .test_enable (scan_en),
    .gated_clk   (clk_retire_wait)
  );

  always_ff @(posedge clk_retire_wait or negedge rst_n) begin
    if (!rst_n) begin
      retire_wait <= DEFAULT_RETIRE_WAIT;
    end else begin
      retire_wait <= access_data[7:0];
    end
  end

  cdu_clock_gate u_gate_bank_addr (
    .clk         (clk_write),
    .enable      (write && access_addr == ADDR_BANK_ADDR),
    .test_enable (scan_en),
    .gated_clk   (clk_bank_addr)
  );

  always_ff @(posedge clk_bank_addr or negedge rst_n) begin
    if (!rst_n) begin
      readback_addr <= '0;
    end else begin
      readback_addr <= access_data[9:0];
    end
  end

  // threshold table
  logic [4:0] threshold_table [32];

  for (genvar n = 0; n < 32; n++) begin : gen_threshold
    logic clk_threshold;

    cdu_clock_gate u_gate_threshold (
      .clk         (clk_write),
      .enable      (write && access_addr == ADDR_THRESHOLDS + 8'(n)),
      .test_enable (scan_en),
      .gated_clk   (clk_threshold)
    );

    logic [4:0] stored;

    always_ff @(posedge clk_threshold or negedge rst_n) begin
      if (!rst_n) begin
        stored <= DEFAULT_THRESHOLD;
      end else begin
        stored <= access_data[4:0];
      end
    end

    assign threshold_table[n] = stored;
  end

  assign threshold = threshold_table[threshold_index];

  // event counters: saturate, and a write clears them; an event in the
  // clearing cycle is counted after the clear
  logic [15:0] counter [7];

  for (genvar c = 0; c < 7; c++) begin : gen_counter
    logic        clear;
    logic [15:0] count;
    logic        clk_counter;

    assign clear = write && access_addr == ADDR_COUNTERS + 8'(c);

    cdu_clock_gate u_gate_counter (
      .clk         (clk),
      .enable      (clear || (events[c] && count != 16'hffff)),
      .test_enable (scan_en),
      .gated_clk   (clk_counter)
    );

    always_ff @(posedge clk_counter or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (clear) begin
        count <= 16'(events[c]);
      end else begin
        count <= count + 1'b1;
      end
    end

    assign counter[c] = count;
  end

  // read value
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_addr)
      ADDR_DEAD_TIME:    read_value = {5'b0, dead_time};
      ADDR_MAX_DRIFT:    read_value = {5'b0, max_drift};
      ADDR_DELTA_WINDOW: read_value = {5'b0, delta_window};
      ADDR_RETIRE_WAIT:  read_value = {8'b0, retire_wait};
      ADDR_BANK_ADDR:    read_value = {6'b0, readback_addr};
      default: begin
        for (int c = 0; c < 7; c++) begin
          if (access_addr == ADDR_COUNTERS + 8'(c)) begin
            read_value = counter[c];
          end
        end
        if (access_addr[7:5] == ADDR_THRESHOLDS[7:5]) begin
          read_value = {11'b0, threshold_table[access_addr[4:0]]};
        end
      end
    endcase
  end

  // answer
  logic answer;
  logic clk_rdata;

  assign answer = (access && !bank_read) || readback_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      readback_request <= 1'b0;
    end else begin
      cfg_ack <= answer;
      if (bank_read) begin
        readback_request <= 1'b1;
      end else if (readback_done) begin
        readback_request <= 1'b0;
      end
    end
  end

  cdu_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (clk_rdata)
  );

  always_ff @(posedge clk_rdata or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (readback_done) begin
      cfg_rdata <= readback_data;
    end else if (access_write) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

endmodule
