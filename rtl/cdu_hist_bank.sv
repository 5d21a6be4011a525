// History bank of one layer: 256 x 16 on a single port. The arrival stage
// reads in even cycles and writes in odd ones, and read-back takes the port
// only in a cycle with neither, so each access brings its own address.
module cdu_hist_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        arrival_read,
  input  logic [7:0]  arrival_addr,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [15:0] write_data,
  input  logic        readback_read,
  input  logic [7:0]  readback_addr,
  output logic [15:0] read_data
);

  logic       read;
  logic [7:0] addr;
  logic       memory_enable;
  logic       port_read;
  logic       port_write;

  assign read = arrival_read || readback_read;
  assign addr = write_enable ? write_addr : arrival_read ? arrival_addr : readback_addr;

  // The chains shift through the arrival stage, so the port stays idle in
  // shift rather than write whatever the stage registers hold.
  assign port_read = read && !scan_en;
  assign port_write = write_enable && !scan_en;
  assign memory_enable = port_read || port_write;

  // BIST inputs are held inactive; A_DLY is tied high as the macro's
  // datasheet asks.
  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (port_write),
    .A_REN       (port_read),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // One access per edge. The check is armed at the first core reset, since
  // the stage registers hold any value before it, and is off in shift and
  // in test mode, whose capture cycles load the stage from the chains.
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (armed && rst_n && !scan_en && !test_mode) begin
      one_access: assert ($onehot0({arrival_read, readback_read, write_enable}));
    end
  end

endmodule
