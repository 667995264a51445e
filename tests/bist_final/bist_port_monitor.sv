// BIST port activity at one macro

`timescale 1ns / 1ps

module bist_port_monitor #(
  parameter int WORDS = 512
) (
  input wire       clk,
  input wire       counting,
  input wire       bist_mode,
  input wire       enable,
  input wire       write,
  input wire       read,
  input wire [8:0] addr,
  input wire       data_solid,
  // port B of a two-port macro, tied to 0 on a single-port one
  input wire       b_functional,
  input wire       b_mode,
  input wire       b_enable,
  input wire       b_write,
  input wire       b_read,
  input wire [8:0] b_addr
);

  integer     mode_cycles;
  integer     writes;
  integer     reads;
  integer     mixed_writes;
  integer     unknowns;
  integer     out_of_range;
  integer     b_functional_cycles;
  integer     b_mode_cycles;
  integer     b_writes;
  integer     b_reads;
  integer     b_apart;
  reg [511:0] written;
  reg [511:0] read_back;
  reg [511:0] b_read_back;

  initial begin
    mode_cycles = 0;
    writes = 0;
    reads = 0;
    mixed_writes = 0;
    unknowns = 0;
    out_of_range = 0;
    b_functional_cycles = 0;
    b_mode_cycles = 0;
    b_writes = 0;
    b_reads = 0;
    b_apart = 0;
    written = 512'd0;
    read_back = 512'd0;
    b_read_back = 512'd0;
  end

  // count what the macro takes at each clock edge
  always @(posedge clk) begin
    if (counting) begin
      if (b_functional !== 1'b0) begin
        b_functional_cycles = b_functional_cycles + 1;
      end
      if (b_mode !== 1'b0 && b_mode !== 1'b1) begin
        unknowns = unknowns + 1;
      end else if (b_mode) begin
        b_mode_cycles = b_mode_cycles + 1;
        if (^{b_enable, b_write, b_read} === 1'bx) begin
          unknowns = unknowns + 1;
        end else if (b_enable && b_write) begin
          b_writes = b_writes + 1;
        end else if (b_enable && b_read) begin
          // a port B read must come with a port A read of the same address
          if (^b_addr === 1'bx) begin
            unknowns = unknowns + 1;
          end else if (b_addr >= WORDS) begin
            out_of_range = out_of_range + 1;
          end else begin
            b_reads = b_reads + 1;
            b_read_back[b_addr] = 1'b1;
            if (bist_mode !== 1'b1 || enable !== 1'b1 || write !== 1'b0 || read !== 1'b1 || addr !== b_addr) begin
              b_apart = b_apart + 1;
            end
          end
        end
      end
      if (bist_mode !== 1'b0 && bist_mode !== 1'b1) begin
        unknowns = unknowns + 1;
      end else if (bist_mode) begin
        mode_cycles = mode_cycles + 1;
        if (enable !== 1'b0 && enable !== 1'b1) begin
          unknowns = unknowns + 1;
        end else if (enable) begin
          if (^{write, read, addr} === 1'bx) begin
            unknowns = unknowns + 1;
          end else if (addr >= WORDS) begin
            out_of_range = out_of_range + 1;
          end else if (write) begin
            writes = writes + 1;
            written[addr] = 1'b1;
            if (data_solid !== 1'b1) begin
              mixed_writes = mixed_writes + 1;
            end
          end else if (read) begin
            reads = reads + 1;
            read_back[addr] = 1'b1;
          end
        end
      end
    end
  end

  function integer words_written;
    integer index;
    begin
      words_written = 0;
      for (index = 0; index < 512; index = index + 1) begin
        words_written = words_written + written[index];
      end
    end
  endfunction

  function integer words_read;
    integer index;
    begin
      words_read = 0;
      for (index = 0; index < 512; index = index + 1) begin
        words_read = words_read + read_back[index];
      end
    end
  endfunction

  function integer words_read_b;
    integer index;
    begin
      words_read_b = 0;
      for (index = 0; index < 512; index = index + 1) begin
        words_read_b = words_read_b + b_read_back[index];
      end
    end
  endfunction

endmodule
