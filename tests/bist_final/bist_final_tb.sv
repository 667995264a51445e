// BIST bench for the final netlist

`timescale 1ns / 1ps

module bist_final_tb;

  localparam real CLK_HALF = 4.3475;
  localparam real RMII_HALF = 10.0;
  localparam real SPI_HALF = 25.0;
  localparam int NUM_MACROS = 9;
  localparam int BIST_CYCLES = 5124;
  localparam int MARCH_PASSES = 5;

  // register addresses
  localparam bit [6:0] ID = 7'h00;
  localparam bit [6:0] CTRL = 7'h02;
  localparam bit [6:0] CMD = 7'h03;
  localparam bit [6:0] STATUS = 7'h04;
  localparam bit [6:0] FILT_ADDR = 7'h09;
  localparam bit [6:0] FILT_DATA_LO = 7'h0A;
  localparam bit [6:0] FILT_DATA_HI = 7'h0B;
  localparam bit [6:0] BIST_FAIL = 7'h0C;
  localparam bit [6:0] BIST_ADDR0 = 7'h10;

  // STATUS fields
  localparam int BIST_REFUSED = 3;
  localparam int BIST_BUSY = 4;
  localparam int BIST_DONE = 5;
  localparam int STATUS_BIST_FAIL = 6;
  localparam int FILTER_VALID = 7;

  reg         clk;
  reg         rst_n;
  reg         rmii_ref_clk;
  reg         spi_sclk;
  reg         spi_cs_n;
  reg         spi_mosi;
  wire        trig_out;
  wire        spi_miso;
  wire        cap_clk;
  wire        cap_valid;
  wire        cap_last;
  wire [15:0] cap_data;

  reg         counting;
  integer     errors;
  integer     failed_macros;
  integer     polls;
  integer     macro;
  reg  [31:0] read_value;
  reg  [31:0] status_value;
  reg  [31:0] fail_map;
  reg  [8:0]  fail_addr [0:NUM_MACROS-1];
  integer     words [0:NUM_MACROS-1];
  reg  [8*16-1:0] macro_name [0:NUM_MACROS-1];
  realtime    start_time;
  realtime    done_time;

  gomti_tcu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .can_rx      (8'hFF),
    .fr_rxd_a    (1'b1),
    .fr_rxd_b    (1'b1),
    .rmii_ref_clk(rmii_ref_clk),
    .eth0_crs_dv (1'b0),
    .eth0_rxd    (2'b00),
    .eth0_rx_er  (1'b0),
    .eth1_crs_dv (1'b0),
    .eth1_rxd    (2'b00),
    .eth1_rx_er  (1'b0),
    .trig_in     (1'b0),
    .stop_in     (1'b0),
    .sync_in     (1'b0),
    .trig_out    (trig_out),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .cap_clk     (cap_clk),
    .cap_valid   (cap_valid),
    .cap_last    (cap_last),
    .cap_data    (cap_data),
    .scan_en     (1'b0),
    .test_mode   (1'b0)
  );

  // planted macro fault, empty for a clean run
  `include "bist_fault.svh"

  // BIST ports at the macro pins, in the order of BIST_FAIL
  bist_port_monitor #(.WORDS(256)) u_monitor_0 (
    .clk          (dut.\u_filter_ram/u_macro .A_BIST_CLK),
    .counting     (counting),
    .bist_mode    (dut.\u_filter_ram/u_macro .A_BIST_EN),
    .enable       (dut.\u_filter_ram/u_macro .A_BIST_MEN),
    .write        (dut.\u_filter_ram/u_macro .A_BIST_WEN),
    .read         (dut.\u_filter_ram/u_macro .A_BIST_REN),
    .addr         ({1'b0, dut.\u_filter_ram/u_macro .A_BIST_ADDR}),
    .data_solid   ((&dut.\u_filter_ram/u_macro .A_BIST_DIN) | ~(|dut.\u_filter_ram/u_macro .A_BIST_DIN)),
    .b_functional (1'b0),
    .b_mode       (1'b0),
    .b_enable     (1'b0),
    .b_write      (1'b0),
    .b_read       (1'b0),
    .b_addr       (9'd0)
  );

  bist_port_monitor u_monitor_1 (
    .clk          (dut.\u_ring_ram_0/u_macro .A_BIST_CLK),
    .counting     (counting),
    .bist_mode    (dut.\u_ring_ram_0/u_macro .A_BIST_EN),
    .enable       (dut.\u_ring_ram_0/u_macro .A_BIST_MEN),
    .write        (dut.\u_ring_ram_0/u_macro .A_BIST_WEN),
    .read         (dut.\u_ring_ram_0/u_macro .A_BIST_REN),
    .addr         (dut.\u_ring_ram_0/u_macro .A_BIST_ADDR),
    .data_solid   ((&dut.\u_ring_ram_0/u_macro .A_BIST_DIN) | ~(|dut.\u_ring_ram_0/u_macro .A_BIST_DIN)),
    .b_functional (1'b0),
    .b_mode       (1'b0),
    .b_enable     (1'b0),
    .b_write      (1'b0),
    .b_read       (1'b0),
    .b_addr       (9'd0)
  );

  bist_port_monitor u_monitor_2 (
    .clk          (dut.\u_ring_ram_1/u_macro .A_BIST_CLK),
    .counting     (counting),
    .bist_mode    (dut.\u_ring_ram_1/u_macro .A_BIST_EN),
    .enable       (dut.\u_ring_ram_1/u_macro .A_BIST_MEN),
    .write        (dut.\u_ring_ram_1/u_macro .A_BIST_WEN),
    .read         (dut.\u_ring_ram_1/u_macro .A_BIST_REN),
    .addr         (dut.\u_ring_ram_1/u_macro .A_BIST_ADDR),
    .data_solid   ((&dut.\u_ring_ram_1/u_macro .A_BIST_DIN) | ~(|dut.\u_ring_ram_1/u_macro .A_BIST_DIN)),
    .b_functional (1'b0),
    .b_mode       (1'b0),
    .b_enable     (1'b0),
    .b_write      (1'b0),
    .b_read       (1'b0),
    .b_addr       (9'd0)
  );

  bist_port_monitor u_monitor_3 (
    .clk          (dut.\u_ring_ram_2/u_macro .A_BIST_CLK),
    .counting     (counting),
    .bist_mode    (dut.\u_ring_ram_2/u_macro .A_BIST_EN),
    .enable       (dut.\u_ring_ram_2/u_macro .A_BIST_MEN),
    .write        (dut.\u_ring_ram_2/u_macro .A_BIST_WEN),
    .read         (dut.\u_ring_ram_2/u_macro .A_BIST_REN),
    .addr         (dut.\u_ring_ram_2/u_macro .A_BIST_ADDR),
    .data_solid   ((&dut.\u_ring_ram_2/u_macro .A_BIST_DIN) | ~(|dut.\u_ring_ram_2/u_macro .A_BIST_DIN)),
    .b_functional (1'b0),
    .b_mode       (1'b0),
    .b_enable     (1'b0),
    .b_write      (1'b0),
    .b_read       (1'b0),
    .b_addr       (9'd0)
  );

  bist_port_monitor u_monitor_4 (
    .clk          (dut.\u_ring_ram_3/u_macro .A_BIST_CLK),
    .counting     (counting),
    .bist_mode    (dut.\u_ring_ram_3/u_macro .A_BIST_EN),
    .enable       (dut.\u_ring_ram_3/u_macro .A_BIST_MEN),
    .write        (dut.\u_ring_ram_3/u_macro .A_BIST_WEN),
    .read         (dut.\u_ring_ram_3/u_macro .A_BIST_REN),
    .addr         (dut.\u_ring_ram_3/u_macro .A_BIST_ADDR),
    .data_solid   ((&dut.\u_ring_ram_3/u_macro .A_BIST_DIN) | ~(|dut.\u_ring_ram_3/u_macro .A_BIST_DIN)),
    .b_functional (1'b0),
    .b_mode       (1'b0),
    .b_enable     (1'b0),
    .b_write      (1'b0),
    .b_read       (1'b0),
    .b_addr       (9'd0)
  );

  bist_port_monitor u_monitor_5 (
    .clk          (dut.\u_ring_ram_4/u_macro .A_BIST_CLK),
    .counting     (counting),
    .bist_mode    (dut.\u_ring_ram_4/u_macro .A_BIST_EN),
    .enable       (dut.\u_ring_ram_4/u_macro .A_BIST_MEN),
    .write        (dut.\u_ring_ram_4/u_macro .A_BIST_WEN),
    .read         (dut.\u_ring_ram_4/u_macro .A_BIST_REN),
    .addr         (dut.\u_ring_ram_4/u_macro .A_BIST_ADDR),
    .data_solid   ((&dut.\u_ring_ram_4/u_macro .A_BIST_DIN) | ~(|dut.\u_ring_ram_4/u_macro .A_BIST_DIN)),
    .b_functional (1'b0),
    .b_mode       (1'b0),
    .b_enable     (1'b0),
    .b_write      (1'b0),
    .b_read       (1'b0),
    .b_addr       (9'd0)
  );

  bist_port_monitor u_monitor_6 (
    .clk          (dut.\u_ring_ram_5/u_macro .A_BIST_CLK),
    .counting     (counting),
    .bist_mode    (dut.\u_ring_ram_5/u_macro .A_BIST_EN),
    .enable       (dut.\u_ring_ram_5/u_macro .A_BIST_MEN),
    .write        (dut.\u_ring_ram_5/u_macro .A_BIST_WEN),
    .read         (dut.\u_ring_ram_5/u_macro .A_BIST_REN),
    .addr         (dut.\u_ring_ram_5/u_macro .A_BIST_ADDR),
    .data_solid   ((&dut.\u_ring_ram_5/u_macro .A_BIST_DIN) | ~(|dut.\u_ring_ram_5/u_macro .A_BIST_DIN)),
    .b_functional (1'b0),
    .b_mode       (1'b0),
    .b_enable     (1'b0),
    .b_write      (1'b0),
    .b_read       (1'b0),
    .b_addr       (9'd0)
  );

  bist_port_monitor u_monitor_7 (
    .clk          (dut.\u_capture_ram_0/u_macro .A_BIST_CLK),
    .counting     (counting),
    .bist_mode    (dut.\u_capture_ram_0/u_macro .A_BIST_EN),
    .enable       (dut.\u_capture_ram_0/u_macro .A_BIST_MEN),
    .write        (dut.\u_capture_ram_0/u_macro .A_BIST_WEN),
    .read         (dut.\u_capture_ram_0/u_macro .A_BIST_REN),
    .addr         (dut.\u_capture_ram_0/u_macro .A_BIST_ADDR),
    .data_solid   ((&dut.\u_capture_ram_0/u_macro .A_BIST_DIN) | ~(|dut.\u_capture_ram_0/u_macro .A_BIST_DIN)),
    .b_functional (dut.\u_capture_ram_0/u_macro .B_MEN),
    .b_mode       (dut.\u_capture_ram_0/u_macro .B_BIST_EN),
    .b_enable     (dut.\u_capture_ram_0/u_macro .B_BIST_MEN),
    .b_write      (dut.\u_capture_ram_0/u_macro .B_BIST_WEN),
    .b_read       (dut.\u_capture_ram_0/u_macro .B_BIST_REN),
    .b_addr       (dut.\u_capture_ram_0/u_macro .B_BIST_ADDR)
  );

  bist_port_monitor u_monitor_8 (
    .clk          (dut.\u_capture_ram_1/u_macro .A_BIST_CLK),
    .counting     (counting),
    .bist_mode    (dut.\u_capture_ram_1/u_macro .A_BIST_EN),
    .enable       (dut.\u_capture_ram_1/u_macro .A_BIST_MEN),
    .write        (dut.\u_capture_ram_1/u_macro .A_BIST_WEN),
    .read         (dut.\u_capture_ram_1/u_macro .A_BIST_REN),
    .addr         (dut.\u_capture_ram_1/u_macro .A_BIST_ADDR),
    .data_solid   ((&dut.\u_capture_ram_1/u_macro .A_BIST_DIN) | ~(|dut.\u_capture_ram_1/u_macro .A_BIST_DIN)),
    .b_functional (dut.\u_capture_ram_1/u_macro .B_MEN),
    .b_mode       (dut.\u_capture_ram_1/u_macro .B_BIST_EN),
    .b_enable     (dut.\u_capture_ram_1/u_macro .B_BIST_MEN),
    .b_write      (dut.\u_capture_ram_1/u_macro .B_BIST_WEN),
    .b_read       (dut.\u_capture_ram_1/u_macro .B_BIST_REN),
    .b_addr       (dut.\u_capture_ram_1/u_macro .B_BIST_ADDR)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = !clk;
  end

  initial begin
    rmii_ref_clk = 1'b0;
    forever #(RMII_HALF) rmii_ref_clk = !rmii_ref_clk;
  end

  // stop a run that hangs
  initial begin
    #1ms;
    $display("bist_final: time limit of 1 ms reached");
    $display("BIST FINAL FAIL: the run did not finish");
    $finish;
  end

  // one SPI transfer, mode 0, most significant bit first
  task spi_transfer(input [47:0] bits, input integer count, output [31:0] received);
    integer edge_number;
    begin
      received = 32'd0;
      spi_cs_n = 1'b0;
      #(2 * SPI_HALF);
      for (edge_number = 1; edge_number <= count; edge_number = edge_number + 1) begin
        spi_mosi = bits[count - edge_number];
        #(SPI_HALF);
        if (edge_number > 16) begin
          received = {received[30:0], spi_miso};
        end
        spi_sclk = 1'b1;
        #(SPI_HALF);
        spi_sclk = 1'b0;
      end
      #(2 * SPI_HALF);
      spi_cs_n = 1'b1;
      #(4 * SPI_HALF);
    end
  endtask

  task write_register(input [6:0] address, input [31:0] data);
    reg [31:0] ignored;
    begin
      spi_transfer({8'd0, 1'b1, address, data}, 40, ignored);
    end
  endtask

  task read_register(input [6:0] address, output [31:0] data);
    begin
      spi_transfer({1'b0, address, 40'd0}, 48, data);
    end
  endtask

  task check(input [8*48-1:0] what, input ok);
    begin
      if (ok !== 1'b1) begin
        errors = errors + 1;
        $display("bist_final: ERROR %0s", what);
      end
    end
  endtask

  // compare one macro's port activity with a whole March C- run; port B of a capture RAM
  // reads every address with port A's reads and never writes
  task check_ports(input integer index, input integer mode_cycles, input integer writes, input integer reads,
                   input integer written, input integer read_back, input integer mixed, input integer unknown,
                   input integer out_of_range, input integer b_functional, input integer b_mode_cycles,
                   input integer b_writes, input integer b_reads, input integer b_read_back, input integer b_apart);
    integer expected;
    begin
      expected = MARCH_PASSES * words[index];
      $write("bist_final: %0s ports: %0d cycles in BIST mode, %0d writes, %0d reads, %0d of %0d words written and read back",
             macro_name[index], mode_cycles, writes, reads, (written < read_back) ? written : read_back, words[index]);
      if (index >= 7) begin
        $write(", port B %0d cycles in BIST mode, %0d reads, %0d of %0d words read back, %0d functional accesses",
               b_mode_cycles, b_reads, b_read_back, words[index], b_functional);
      end
      $display("");
      check("cycles in BIST mode differ from 5124", mode_cycles == BIST_CYCLES);
      check("write count differs from March C-", writes == expected);
      check("read count differs from March C-", reads == expected);
      check("not every word was written", written == words[index]);
      check("not every word was read back", read_back == words[index]);
      check("a BIST write was not a solid background", mixed == 0);
      check("unknown BIST control at a macro pin", unknown == 0);
      check("BIST address beyond the macro", out_of_range == 0);
      check("port B functional access during the run", b_functional == 0);
      if (index >= 7) begin
        check("port B cycles in BIST mode differ from 5124", b_mode_cycles == BIST_CYCLES);
        check("port B read count differs from March C-", b_reads == expected);
        check("not every word was read back on port B", b_read_back == words[index]);
        check("a BIST write on port B", b_writes == 0);
        check("a port B read apart from port A's", b_apart == 0);
      end else begin
        check("BIST activity on port B of a one-port macro", b_mode_cycles + b_writes + b_reads == 0);
      end
    end
  endtask

  initial begin
    rst_n = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    counting = 1'b0;
    errors = 0;
    failed_macros = 0;
    macro_name[0] = "u_filter_ram";
    macro_name[1] = "u_ring_ram[0]";
    macro_name[2] = "u_ring_ram[1]";
    macro_name[3] = "u_ring_ram[2]";
    macro_name[4] = "u_ring_ram[3]";
    macro_name[5] = "u_ring_ram[4]";
    macro_name[6] = "u_ring_ram[5]";
    macro_name[7] = "u_capture_ram[0]";
    macro_name[8] = "u_capture_ram[1]";
    words[0] = 256;
    for (macro = 1; macro < NUM_MACROS; macro = macro + 1) begin
      words[macro] = 512;
    end

    // reset, then wait out the first SPI transfer's 200 ns
    #200;
    rst_n = 1'b1;
    #300;
    read_register(ID, read_value);
    $display("bist_final: ID 0x%08h", read_value);
    check("ID read over SPI is not 0x474d5443", read_value == 32'h474D_5443);

    // make the filter table valid, so that the run is seen to clear it
    write_register(FILT_DATA_LO, 32'h8000_0000);
    write_register(FILT_DATA_HI, 32'h0000_0000);
    write_register(FILT_ADDR, 32'd0);
    write_register(CMD, 32'h10);

    // capture reset held and IDLE, as after reset
    write_register(CTRL, 32'h3);
    read_register(STATUS, status_value);
    $display("bist_final: STATUS 0x%08h before the run", status_value);
    check("not IDLE before the run", status_value[1:0] == 2'd0);
    check("filter table not valid before the run", status_value[FILTER_VALID] == 1'b1);
    check("BIST busy or done before the run", status_value[BIST_DONE:BIST_BUSY] == 2'b00);

    // start March C- and see it run
    $display("bist_final: CMD.BIST_START");
    counting = 1'b1;
    write_register(CMD, 32'h8);
    start_time = $realtime;
    read_register(STATUS, status_value);
    $display("bist_final: STATUS 0x%08h after the start", status_value);
    check("BIST_BUSY not set after the start", status_value[BIST_BUSY] == 1'b1);
    check("BIST_REFUSED set after the start", status_value[BIST_REFUSED] == 1'b0);

    // poll until done
    polls = 1;
    while (status_value[BIST_BUSY] !== 1'b0 && polls < 100) begin
      read_register(STATUS, status_value);
      polls = polls + 1;
    end
    done_time = $realtime;
    #100;
    counting = 1'b0;
    $display("bist_final: STATUS 0x%08h after %0d reads, %0.1f us after the start", status_value, polls,
             (done_time - start_time) / 1000.0);
    check("BIST still busy after 100 status reads", status_value[BIST_BUSY] == 1'b0);
    check("BIST_DONE not set", status_value[BIST_DONE] == 1'b1);
    check("filter table still valid after the run", status_value[FILTER_VALID] == 1'b0);

    // read the result of each macro
    read_register(BIST_FAIL, fail_map);
    $display("bist_final: BIST_FAIL 0x%08h", fail_map);
    check("unknown bits in BIST_FAIL", ^fail_map !== 1'bx);
    check("STATUS.BIST_FAIL disagrees with BIST_FAIL", status_value[STATUS_BIST_FAIL] == (fail_map[8:0] != 9'd0));
    check("BIST_FAIL bits above the nine macros", fail_map[31:9] == 23'd0);
    for (macro = 0; macro < NUM_MACROS; macro = macro + 1) begin
      read_register(BIST_ADDR0 + macro, read_value);
      fail_addr[macro] = read_value[8:0];
      check("BIST_ADDRn bits above the address", read_value[31:9] == 23'd0);
      if (fail_map[macro] !== 1'b0) begin
        failed_macros = failed_macros + 1;
        $display("bist_final: macro %0d %-16s FAIL, first failing address 0x%03h", macro, macro_name[macro], fail_addr[macro]);
      end else begin
        $display("bist_final: macro %0d %-16s PASS", macro, macro_name[macro]);
        check("BIST_ADDRn not zero for a passing macro", read_value == 32'd0);
      end
    end

    // port activity of every macro
    check_ports(0, u_monitor_0.mode_cycles, u_monitor_0.writes, u_monitor_0.reads, u_monitor_0.words_written(),
                u_monitor_0.words_read(), u_monitor_0.mixed_writes, u_monitor_0.unknowns, u_monitor_0.out_of_range,
                u_monitor_0.b_functional_cycles, u_monitor_0.b_mode_cycles, u_monitor_0.b_writes, u_monitor_0.b_reads,
                u_monitor_0.words_read_b(), u_monitor_0.b_apart);
    check_ports(1, u_monitor_1.mode_cycles, u_monitor_1.writes, u_monitor_1.reads, u_monitor_1.words_written(),
                u_monitor_1.words_read(), u_monitor_1.mixed_writes, u_monitor_1.unknowns, u_monitor_1.out_of_range,
                u_monitor_1.b_functional_cycles, u_monitor_1.b_mode_cycles, u_monitor_1.b_writes, u_monitor_1.b_reads,
                u_monitor_1.words_read_b(), u_monitor_1.b_apart);
    check_ports(2, u_monitor_2.mode_cycles, u_monitor_2.writes, u_monitor_2.reads, u_monitor_2.words_written(),
                u_monitor_2.words_read(), u_monitor_2.mixed_writes, u_monitor_2.unknowns, u_monitor_2.out_of_range,
                u_monitor_2.b_functional_cycles, u_monitor_2.b_mode_cycles, u_monitor_2.b_writes, u_monitor_2.b_reads,
                u_monitor_2.words_read_b(), u_monitor_2.b_apart);
    check_ports(3, u_monitor_3.mode_cycles, u_monitor_3.writes, u_monitor_3.reads, u_monitor_3.words_written(),
                u_monitor_3.words_read(), u_monitor_3.mixed_writes, u_monitor_3.unknowns, u_monitor_3.out_of_range,
                u_monitor_3.b_functional_cycles, u_monitor_3.b_mode_cycles, u_monitor_3.b_writes, u_monitor_3.b_reads,
                u_monitor_3.words_read_b(), u_monitor_3.b_apart);
    check_ports(4, u_monitor_4.mode_cycles, u_monitor_4.writes, u_monitor_4.reads, u_monitor_4.words_written(),
                u_monitor_4.words_read(), u_monitor_4.mixed_writes, u_monitor_4.unknowns, u_monitor_4.out_of_range,
                u_monitor_4.b_functional_cycles, u_monitor_4.b_mode_cycles, u_monitor_4.b_writes, u_monitor_4.b_reads,
                u_monitor_4.words_read_b(), u_monitor_4.b_apart);
    check_ports(5, u_monitor_5.mode_cycles, u_monitor_5.writes, u_monitor_5.reads, u_monitor_5.words_written(),
                u_monitor_5.words_read(), u_monitor_5.mixed_writes, u_monitor_5.unknowns, u_monitor_5.out_of_range,
                u_monitor_5.b_functional_cycles, u_monitor_5.b_mode_cycles, u_monitor_5.b_writes, u_monitor_5.b_reads,
                u_monitor_5.words_read_b(), u_monitor_5.b_apart);
    check_ports(6, u_monitor_6.mode_cycles, u_monitor_6.writes, u_monitor_6.reads, u_monitor_6.words_written(),
                u_monitor_6.words_read(), u_monitor_6.mixed_writes, u_monitor_6.unknowns, u_monitor_6.out_of_range,
                u_monitor_6.b_functional_cycles, u_monitor_6.b_mode_cycles, u_monitor_6.b_writes, u_monitor_6.b_reads,
                u_monitor_6.words_read_b(), u_monitor_6.b_apart);
    check_ports(7, u_monitor_7.mode_cycles, u_monitor_7.writes, u_monitor_7.reads, u_monitor_7.words_written(),
                u_monitor_7.words_read(), u_monitor_7.mixed_writes, u_monitor_7.unknowns, u_monitor_7.out_of_range,
                u_monitor_7.b_functional_cycles, u_monitor_7.b_mode_cycles, u_monitor_7.b_writes, u_monitor_7.b_reads,
                u_monitor_7.words_read_b(), u_monitor_7.b_apart);
    check_ports(8, u_monitor_8.mode_cycles, u_monitor_8.writes, u_monitor_8.reads, u_monitor_8.words_written(),
                u_monitor_8.words_read(), u_monitor_8.mixed_writes, u_monitor_8.unknowns, u_monitor_8.out_of_range,
                u_monitor_8.b_functional_cycles, u_monitor_8.b_mode_cycles, u_monitor_8.b_writes, u_monitor_8.b_reads,
                u_monitor_8.words_read_b(), u_monitor_8.b_apart);

    // verdict
    $display("bist_final: %0d of %0d macros pass, %0d bench errors", NUM_MACROS - failed_macros, NUM_MACROS, errors);
    if (errors == 0 && failed_macros == 0) begin
      $display("BIST FINAL PASS");
    end else if (errors == 0) begin
      $display("BIST FINAL FAIL: %0d of %0d macros reported failing", failed_macros, NUM_MACROS);
    end else begin
      $display("BIST FINAL FAIL: %0d bench errors, %0d of %0d macros reported failing", errors, failed_macros, NUM_MACROS);
    end
    $finish;
  end

endmodule
