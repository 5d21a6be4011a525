// Word formats shared by the partition and the top
package cdu_pkg;

  // hit word (hit_data), one per bunch crossing from the TDC group
  localparam int HIT_PARITY = 31;
  localparam int HIT_LAYER_HI = 30;
  localparam int HIT_LAYER_LO = 29;
  localparam int HIT_TUBE_HI = 28;
  localparam int HIT_TUBE_LO = 24;
  localparam int HIT_TIME_HI = 23;
  localparam int HIT_TIME_LO = 8;
  localparam int HIT_TOT_HI = 7;
  localparam int HIT_TOT_LO = 0;

  // cluster word (clu_data, and a store entry at the top)
  localparam int CLU_PART_HI = 31;
  localparam int CLU_PART_LO = 30;
  localparam int CLU_NUMBER_HI = 29;
  localparam int CLU_NUMBER_LO = 26;
  localparam int CLU_LAYER_HI = 25;
  localparam int CLU_LAYER_LO = 24;
  localparam int CLU_TUBE_HI = 23;
  localparam int CLU_TUBE_LO = 19;
  localparam int CLU_DRIFT_HI = 18;
  localparam int CLU_DRIFT_LO = 8;
  localparam int CLU_TOT_HI = 7;
  localparam int CLU_TOT_LO = 3;
  localparam int CLU_INDEX_HI = 2;
  localparam int CLU_INDEX_LO = 0;

  // seed word (seed_data)
  localparam logic [1:0] KIND_ROAD = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // answer kinds in the road header
  localparam logic [1:0] ANSWER_ROAD = 2'd0;
  localparam logic [1:0] ANSWER_WRITE = 2'd1;
  localparam logic [1:0] ANSWER_READ = 2'd2;
  localparam logic [1:0] ANSWER_ERROR = 2'd3;

  // register targets in a configuration packet
  localparam logic [2:0] TARGET_TOP = 3'd4;

  // reset values of the partition's configuration
  localparam logic [10:0] DEFAULT_DEAD_TIME = 11'd512;
  localparam logic [10:0] DEFAULT_MAX_DRIFT = 11'd960;
  localparam logic [10:0] DEFAULT_DELTA_WINDOW = 11'd64;
  localparam logic [7:0] DEFAULT_RETIRE_WAIT = 8'd139;
  localparam logic [4:0] DEFAULT_THRESHOLD = 5'd8;

  // idle timeout at both levels, in core cycles
  localparam int IDLE_LIMIT = 1024;

endpackage
