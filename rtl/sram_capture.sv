// Capture FIFO RAM wrapper, one 512x32 two-port macro

module sram_capture (
  input  logic        clk,
  input  logic        write,
  input  logic [8:0]  write_addr,
  input  logic [31:0] wdata,
  input  logic        read,
  input  logic [8:0]  read_addr,
  output logic [31:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [31:0] bist_rdata
);

  logic [31:0] dout_a;
  logic [31:0] dout_b;

  // port A writes, port B reads. BIST writes and reads on port A and reads each address on
  // port B in the same cycle as port A; rdata carries port B's result to mbist.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (write),
    .A_WEN      (write),
    .A_REN      (1'b0),
    .A_ADDR     (write_addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (dout_a),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_mode),
    .A_BIST_MEN (bist_enable),
    .A_BIST_WEN (bist_write),
    .A_BIST_REN (!bist_write),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_wdata),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (clk),
    .B_MEN      (read),
    .B_WEN      (1'b0),
    .B_REN      (read),
    .B_ADDR     (read_addr),
    .B_DIN      (32'd0),
    .B_DLY      (1'b1),
    .B_DOUT     (dout_b),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (clk),
    .B_BIST_EN  (bist_mode),
    .B_BIST_MEN (bist_enable),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (!bist_write),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  ({32{1'b1}})
  );

  // register both outputs at the pins
  always_ff @(posedge clk) begin
    rdata <= dout_b;
    bist_rdata <= dout_a;
  end

endmodule
