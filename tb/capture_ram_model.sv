// Two-port 512x32 SRAM of the capture FIFO: the kit's behavioural core, with a port B read
// fault that the bench plants in one macro through tb_pkg
`timescale 1ns / 1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  logic [31:0] core_b_dout;
  logic [31:0] b_dout;
  logic [8:0] b_read_addr;
  logic b_clock;
  logic b_read;
  logic [8:0] b_addr;
  int macro_index;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(9)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR),
    .A_DLY(A_DLY), .A_DIN(A_DIN), .A_DOUT(A_DOUT), .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK), .B_MEN(B_MEN), .B_WEN(B_WEN), .B_REN(B_REN), .B_ADDR(B_ADDR),
    .B_DLY(B_DLY), .B_DIN(B_DIN), .B_DOUT(core_b_dout), .B_BM(B_BM),
    .B_BIST_CLK(B_BIST_CLK), .B_BIST_EN(B_BIST_EN), .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_WEN(B_BIST_WEN), .B_BIST_REN(B_BIST_REN), .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(B_BIST_DIN), .B_BIST_BM(B_BIST_BM)
  );

  // capture RAM 0 or 1 by the instance name, in the RTL and in a netlist
  function automatic int index_of(string path);
    for (int start = 0; start + 12 < path.len(); start++) begin
      if (path.substr(start, start + 11) == "capture_ram_") begin
        return (path[start + 12] == "1") ? 1 : 0;
      end
    end
    return -1;
  endfunction

  initial begin
    macro_index = index_of($sformatf("%m"));
  end

  // address of the last port B read, with the core's selection of the BIST pins
  assign b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_read = B_BIST_EN ? (B_BIST_MEN && B_BIST_REN) : (B_MEN && B_REN);
  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;

  always @(posedge b_clock) begin
    if (b_read) begin
      b_read_addr <= b_addr;
    end
  end

  // the planted fault: one bit of port B's read data stuck, for one address or all
  always_comb begin
    b_dout = core_b_dout;
    if (tb_pkg::port_b_fault_macro >= 0 && tb_pkg::port_b_fault_macro == macro_index &&
        (tb_pkg::port_b_fault_address < 0 || 32'(b_read_addr) == tb_pkg::port_b_fault_address)) begin
      b_dout[tb_pkg::port_b_fault_bit] = tb_pkg::port_b_fault_value;
    end
  end

  assign B_DOUT = b_dout;

endmodule
