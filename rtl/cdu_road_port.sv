// East road port: the port register and the road buffer behind it. The
// extractor starts a packet only when the buffer can take all of it, so an
// arriving beat is never refused; road_ready acts only on the port register
// and the read side of the buffer, and the port reports each edge's outcome to
// the extractor and the seed credit.
module cdu_road_port #(
  parameter int DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // beats from the extractor
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [63:0] beat_data,

  // east port
  output logic        road_valid,
  output logic        road_first,
  output logic [63:0] road_data,
  input  logic        road_ready,

  // outcome at the last edge
  output logic        beat_sent,
  output logic        beat_held
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int FILL_BITS = $clog2(DEPTH + 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);

  logic [64:0]           entry [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [FILL_BITS-1:0]  fill;

  logic advance;
  logic empty;
  logic take;
  logic bypass;
  logic store;
  logic beat_zero;
  logic port_zero;
  logic port_load;

  assign advance = !road_valid || road_ready;
  assign empty = fill == '0;
  assign take = advance && !empty;
  assign bypass = advance && empty && beat_valid;
  assign store = beat_valid && !bypass;

  // A beat of zeros written over zeros leaves its register's gate closed.
  assign beat_zero = !beat_first && beat_data == '0;
  assign port_zero = !road_first && road_data == '0;
  assign port_load = advance && (!empty || (beat_valid && !(beat_zero && port_zero)));

  // buffer entries
  // Every arriving beat is written at the write index, also when it bypasses
  // the buffer, so that the entry gates do not wait for road_ready. The entry
  // gates sit behind one gate, open while any of them is.
  logic [DEPTH-1:0] entry_load;
  logic             entries_clk;

  cdu_clock_gate u_gate_entries (
    .clk         (clk),
    .enable      (entry_load != '0),
    .test_enable (scan_en),
    .gated_clk   (entries_clk)
  );

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [64:0] beat;

    assign entry_load[i] = beat_valid && write_index == INDEX_BITS'(i) && !(beat_zero && beat == '0);

    cdu_clock_gate u_gate (
      .clk         (entries_clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        beat <= '0;
      end else begin
        beat <= {beat_first, beat_data};
      end
    end

    assign entry[i] = beat;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      fill <= '0;
    end else begin
      if (store) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
      if (take) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end
      fill <= fill + FILL_BITS'(store) - FILL_BITS'(take);
    end
  end

  // port register
  logic port_clk;

  cdu_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  logic [64:0] oldest;

  always_comb begin
    oldest = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_index == INDEX_BITS'(i)) begin
        oldest = entry[i];
      end
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      road_first <= 1'b0;
      road_data <= '0;
    end else if (empty) begin
      road_first <= beat_first;
      road_data <= beat_data;
    end else begin
      road_first <= oldest[64];
      road_data <= oldest[63:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      road_valid <= 1'b0;
      beat_sent <= 1'b0;
      beat_held <= 1'b0;
    end else begin
      road_valid <= !advance || !empty || beat_valid;
      beat_sent <= road_valid && road_ready;
      beat_held <= road_valid && !road_ready;
    end
  end

endmodule
