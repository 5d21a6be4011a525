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

  // Scan chains 64 to 71 are stitched in the layout flow.
  assign scan_out[71:64] = '0;

endmodule
