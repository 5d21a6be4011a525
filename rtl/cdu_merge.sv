// Cluster merge: a four-word FIFO behind each partition's cluster port and a
// round-robin that passes up to two words a cycle to the filer, as many as its
// queue has room for at the start of the cycle. The first granted word is the
// older one for the filer, and the partition index replaces cluster-word bits
// 31:30 on the way.
module cdu_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // cluster ports of the four partitions
  input  logic [3:0]   clu_valid,
  output logic [3:0]   clu_ready,
  // bits 31:30 of each word are replaced, not read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] clu_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [43:0]  clu_bx,

  // words to the filer, {bunch crossing, cluster word}
  output logic [1:0]   out_count,
  output logic [42:0]  out_first,
  output logic [42:0]  out_second,
  input  logic [2:0]   space
);

  localparam int ENTRIES = 4;

  logic [3:0]  waiting;
  logic [3:0]  pop;
  logic [40:0] head [4];

  // partition FIFOs, {bunch crossing, cluster word bits 29:0}
  for (genvar p = 0; p < 4; p++) begin : g_part
    logic [40:0] entry [ENTRIES];
    logic [1:0]  write_index;
    logic [1:0]  read_index;
    logic [2:0]  fill;
    logic [2:0]  fill_next;
    logic        push;

    assign push = clu_valid[p] && clu_ready[p];
    assign fill_next = fill + {2'd0, push} - {2'd0, pop[p]};

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      logic        entry_clk;
      logic [40:0] word;

      cdu_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_index == 2'(i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          word <= '0;
        end else begin
          word <= {clu_bx[11*p +: 11], clu_data[32*p +: 30]};
        end
      end

      assign entry[i] = word;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_index <= '0;
        read_index <= '0;
        fill <= '0;
        clu_ready[p] <= 1'b0;
      end else begin
        write_index <= write_index + {1'b0, push};
        read_index <= read_index + {1'b0, pop[p]};
        fill <= fill_next;
        clu_ready[p] <= fill_next != 3'(ENTRIES);
      end
    end

    assign waiting[p] = fill != 3'd0;
    assign head[p] = entry[read_index];
  end

  // round-robin over the partitions, from the one after the last granted
  logic [1:0] pointer;
  logic [3:0] rotated;
  logic [1:0] first_offset;
  logic [1:0] second_offset;
  logic       any_first;
  logic       any_second;
  logic [1:0] first_part;
  logic [1:0] second_part;
  logic       grant_first;
  logic       grant_second;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rotated[i] = waiting[2'(i) + pointer];
    end
    first_offset = 2'd0;
    any_first = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (rotated[i]) begin
        first_offset = 2'(i);
        any_first = 1'b1;
      end
    end
    second_offset = 2'd0;
    any_second = 1'b0;
    for (int i = 3; i >= 1; i--) begin
      if (rotated[i] && 2'(i) > first_offset) begin
        second_offset = 2'(i);
        any_second = 1'b1;
      end
    end
  end

  assign first_part = pointer + first_offset;
  assign second_part = pointer + second_offset;
  assign grant_first = any_first && space != 3'd0;
  assign grant_second = any_second && space > 3'd1;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pop[p] = (grant_first && first_part == 2'(p)) || (grant_second && second_part == 2'(p));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (grant_second) begin
      pointer <= second_part + 2'd1;
    end else if (grant_first) begin
      pointer <= first_part + 2'd1;
    end
  end

  // words to the filer
  logic [40:0] first_head;
  logic [40:0] second_head;

  assign first_head = head[first_part];
  assign second_head = head[second_part];
  assign out_count = {1'b0, grant_first} + {1'b0, grant_second};
  assign out_first = {first_head[40:30], first_part, first_head[29:0]};
  assign out_second = {second_head[40:30], second_part, second_head[29:0]};

endmodule
