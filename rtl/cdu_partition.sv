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

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

endmodule
