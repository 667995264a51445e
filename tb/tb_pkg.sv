// Gomti-TCU testbench types
`timescale 1ns / 1ps

package tb_pkg;

  // channels
  localparam int CHANNELS = 12;
  localparam int CAN_CHANNELS = 8;
  localparam int FLEXRAY_A = 8;
  localparam int FLEXRAY_B = 9;
  localparam int ETHERNET_0 = 10;
  localparam int ETHERNET_1 = 11;

  // clock periods in ns
  localparam real CLK_PERIOD_DEFAULT = 8.695;
  localparam real RMII_PERIOD = 20.0;
  localparam real SPI_PERIOD = 50.0;
  localparam real FLEXRAY_BIT = 100.0;

  // reset and SPI timing in ns
  localparam real RESET_MIN_NS = 100.0;
  localparam real SPI_LEAD_AFTER_RESET_NS = 200.0;
  localparam real SPI_SELECT_LEAD_NS = 25.0;
  localparam real SPI_SELECT_HIGH_NS = 35.0;

  // merge key width
  localparam int MERGE_KEY_WIDTH = 28;

  // register addresses
  localparam bit [6:0] REG_ID = 7'h00;
  localparam bit [6:0] REG_VERSION = 7'h01;
  localparam bit [6:0] REG_CTRL = 7'h02;
  localparam bit [6:0] REG_CMD = 7'h03;
  localparam bit [6:0] REG_STATUS = 7'h04;
  localparam bit [6:0] REG_TRIG_TIME_LO = 7'h05;
  localparam bit [6:0] REG_TRIG_TIME_HI = 7'h06;
  localparam bit [6:0] REG_SYNC_TIME_LO = 7'h07;
  localparam bit [6:0] REG_SYNC_TIME_HI = 7'h08;
  localparam bit [6:0] REG_FILT_ADDR = 7'h09;
  localparam bit [6:0] REG_FILT_DATA_LO = 7'h0A;
  localparam bit [6:0] REG_FILT_DATA_HI = 7'h0B;
  localparam bit [6:0] REG_BIST_FAIL = 7'h0C;
  localparam bit [6:0] REG_BIST_ADDR0 = 7'h10;

  // trigger condition registers
  function automatic bit [6:0] reg_trig_cfg(int condition);
    return 7'(8'h20 + 8 * condition);
  endfunction

  function automatic bit [6:0] reg_trig_id(int condition);
    return 7'(8'h21 + 8 * condition);
  endfunction

  function automatic bit [6:0] reg_trig_id_mask(int condition);
    return 7'(8'h22 + 8 * condition);
  endfunction

  function automatic bit [6:0] reg_trig_data_lo(int condition);
    return 7'(8'h23 + 8 * condition);
  endfunction

  function automatic bit [6:0] reg_trig_data_hi(int condition);
    return 7'(8'h24 + 8 * condition);
  endfunction

  // CAN bit time registers
  function automatic bit [6:0] reg_can_nominal(int channel);
    return 7'(8'h40 + 2 * channel);
  endfunction

  function automatic bit [6:0] reg_can_data(int channel);
    return 7'(8'h41 + 2 * channel);
  endfunction

  // CTRL fields
  localparam bit [31:0] CTRL_CAP_RESET = 32'h0000_0001;
  localparam bit [31:0] CTRL_RMII_RESET = 32'h0000_0002;
  localparam bit [31:0] CTRL_DISCARD_ERR = 32'h0000_0004;
  localparam bit [31:0] CTRL_TRIG_PIN_EN = 32'h0000_0008;
  localparam bit [31:0] CTRL_STOP_PIN_EN = 32'h0000_0010;
  localparam int CTRL_CHAN_EN_LSB = 16;

  // CMD bits
  localparam bit [31:0] CMD_ARM = 32'h01;
  localparam bit [31:0] CMD_TRIGGER = 32'h02;
  localparam bit [31:0] CMD_STOP = 32'h04;
  localparam bit [31:0] CMD_BIST_START = 32'h08;
  localparam bit [31:0] CMD_FILT_WRITE = 32'h10;
  localparam bit [31:0] CMD_FILT_READ = 32'h20;

  // STATUS fields
  localparam int STATE_IDLE = 0;
  localparam int STATE_ARMED = 1;
  localparam int STATE_TRIGGERED = 2;
  localparam int STATE_STOPPING = 3;
  localparam bit [31:0] STATUS_STATE = 32'h003;
  localparam bit [31:0] STATUS_ARM_REFUSED = 32'h004;
  localparam bit [31:0] STATUS_BIST_REFUSED = 32'h008;
  localparam bit [31:0] STATUS_BIST_BUSY = 32'h010;
  localparam bit [31:0] STATUS_BIST_DONE = 32'h020;
  localparam bit [31:0] STATUS_BIST_FAIL = 32'h040;
  localparam bit [31:0] STATUS_FILTER_VALID = 32'h080;
  localparam bit [31:0] STATUS_EMPTY = 32'h100;

  // reset values
  localparam bit [31:0] ID_VALUE = 32'h474D_5443;
  localparam bit [31:0] VERSION_VALUE = 32'h0000_0100 | (32'(MERGE_KEY_WIDTH) << 16);
  localparam bit [31:0] CTRL_RESET_VALUE = 32'h0000_0003;
  localparam bit [31:0] CAN_NOMINAL_RESET_VALUE = 32'h00B8_00E6;
  localparam bit [31:0] CAN_DATA_RESET_VALUE = 32'h0028_003A;

  // record flags in word 0
  localparam int FLAG_TRIGGER = 60;
  localparam int FLAG_DROP = 61;
  localparam int FLAG_ERROR = 62;
  localparam int FLAG_CUT = 63;
  localparam int PAYLOAD_LIMIT = 128;

  // error injection
  typedef enum int {
    ERROR_NONE,
    ERROR_CRC,
    ERROR_STUFF,
    ERROR_FORM,
    ERROR_RX_ER,
    ERROR_ODD_NIBBLE,
    ERROR_HEADER_CRC,
    ERROR_EOF
  } error_kind_t;

  // CAN data length
  function automatic int can_length(bit [3:0] dlc, bit fdf);
    int table_fd[16] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 16, 20, 24, 32, 48, 64};
    if (fdf) begin
      return table_fd[dlc];
    end
    return (dlc > 8) ? 8 : int'(dlc);
  endfunction

  // Ethernet FCS, reflected CRC-32
  function automatic bit [31:0] ethernet_fcs(byte unsigned bytes[$]);
    bit [31:0] crc = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      crc = crc ^ 32'(bytes[i]);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  // One frame on one bus. The test fills the fields of its bus; the bus model fills the
  // times when the frame goes out. For Ethernet, data holds every byte after the start
  // frame delimiter, destination address through FCS, exactly as sent.
  class bus_frame;

    // common
    int channel;
    error_kind_t error;
    byte unsigned data[$];

    // CAN
    bit [28:0] id;
    bit ide;
    bit fdf;
    bit brs;
    bit esi;
    bit rtr;
    bit [3:0] dlc;

    // Another node's flag after the ACK delimiter: it starts in EOF bit eof_flag_bit (0 for
    // none) and lasts eof_flag_length dominant bits. Bits 1 to 6 are an error flag and go
    // with ERROR_EOF; bit 7 is an overload flag and leaves the frame good.
    int eof_flag_bit;
    int eof_flag_length;

    // FlexRay
    bit [10:0] frame_id;
    bit [5:0] cycle_count;
    bit normal;
    bit sync;
    bit startup;
    bit preamble;

    // FlexRay TSS length in bits; 0 takes flexray_tss_bits
    int tss_bits;

    // Times filled by the bus model. wire_* is the first bit on the wire (CAN SOF,
    // FlexRay TSS, first preamble dibit), sof_* is the point the chip stamps (CAN SOF,
    // FlexRay end of TSS, end of the SFD) and eof_* the end of the frame as the chip
    // sees it (CAN end of EOF bit 6 or start of an error flag, FlexRay end of FES,
    // Ethernet crs_dv low). Cycles count clk rising edges since rst_n rose.
    int send_order;
    bit sent;
    realtime wire_time;
    realtime sof_time;
    realtime eof_time;
    longint wire_cycle;
    longint sof_cycle;
    longint eof_cycle;

    // Set by a test on frames that commit the same number of cycles after their ends: one
    // bus at one bit time, no partial last payload word, the verdict before the end, and no
    // other traffic on their ring macros.
    bit commit_aligned;

    function new(int channel_number);
      channel = channel_number;
      error = ERROR_NONE;
      normal = 1'b1;
      eof_flag_bit = 0;
      eof_flag_length = 6;
    endfunction

    // payload bytes on the wire
    function int payload_length();
      if (channel < CAN_CHANNELS) begin
        return (rtr && !fdf) ? 0 : can_length(dlc, fdf);
      end
      return data.size();
    endfunction

    // identifier as in the interface's table
    function bit [29:0] identifier();
      if (channel < CAN_CHANNELS) begin
        return {ide, ide ? id : {18'b0, id[10:0]}};
      end
      if (channel < ETHERNET_0) begin
        return {19'b0, frame_id};
      end
      return {14'b0, data[12], data[13]};
    endfunction

    // header information as in the interface's table
    function bit [15:0] info();
      int frame_bytes;
      if (channel < CAN_CHANNELS) begin
        return {7'b0, esi, brs, fdf, ide, rtr, dlc};
      end
      if (channel < ETHERNET_0) begin
        return {startup, sync, normal, 7'(data.size() / 2), cycle_count};
      end
      frame_bytes = (data.size() > 2047) ? 2047 : data.size();
      return {5'b0, 11'(frame_bytes)};
    endfunction

  endclass

  // One record as assembled from the capture port
  class capture_record;
    logic [63:0] words[$];
    realtime first_time;
    realtime last_time;
    longint first_cycle;
    longint last_cycle;
    int index;
  endclass

  // Tasks of the bench top, for the runs that it includes:
  //   chip_reset(low_ns), wait_cycles(n)
  //   spi_write(address, data, release_ns), spi_read(address, data), reg_check(address,
  //     expected, mask), spi_transfer(bits, clocks, release_ns, received, released)
  //   ctrl_write(value), ctrl_set(bits), ctrl_clear(bits), command(bits),
  //     read_state(state, status), wait_status(mask, value, timeout_us, matched)
  //   filter_write(channel, entry, id, mask, valid), filter_accept_all(channels),
  //     set_can_timing(channel, nominal, nominal_sample, data, data_sample)
  //   send_frame(frame), wait_frame_sent(frame), wait_bus_idle()
  //   pulse_trig_in(cycle), pulse_stop_in(cycle), pulse_sync_in(cycle)
  //   u_capture.idle_cycles_between(start, end), u_capture.first_word_after(time)
  // A traffic run file defines run_traffic_test(name, found), which sets found when it
  // knows the name. The bench prints BENCH PASS after the run when no check failed.

  // shared bench state
  real clk_period = CLK_PERIOD_DEFAULT;
  longint cycle_count;
  realtime reset_release_time;
  int error_count;
  int frame_sequence;

  // queues: send_queue[channel] feeds each bus model, sent_log lists frames in the order
  // they ended on the wire, captured lists records in the order they left the chip
  bus_frame send_queue[CHANNELS][$];
  bus_frame sent_log[$];
  capture_record captured[$];

  // bus settings: CAN bit times and sample points in clk cycles, idle gap after each
  // frame in bits (CAN nominal bits after intermission, FlexRay bits) or reference
  // clock cycles (RMII), FlexRay bit times in ns, and the CAN channels whose next frame
  // starts in the third bit of intermission
  int can_nominal_cycles[CAN_CHANNELS] = '{default: 230};
  int can_nominal_sample[CAN_CHANNELS] = '{default: 184};
  int can_data_cycles[CAN_CHANNELS] = '{default: 58};
  int can_data_sample[CAN_CHANNELS] = '{default: 40};
  int idle_gap[CHANNELS] = '{0, 0, 0, 0, 0, 0, 0, 0, 11, 11, 48, 48};
  int flexray_tss_bits = 5;
  real flexray_bit[2] = '{FLEXRAY_BIT, FLEXRAY_BIT};
  bit can_early_start[CAN_CHANNELS];
  bit bus_pause[CHANNELS];
  bit bus_busy[CHANNELS];

  // Port B read fault of the capture RAM model: capture RAM 0 or 1 (-1 for none), the
  // address whose port B reads it spoils (-1 for every address), and the stuck bit and value
  int port_b_fault_macro = -1;
  int port_b_fault_address = -1;
  int port_b_fault_bit = 0;
  bit port_b_fault_value = 1'b0;

  // report a failed check
  function automatic void check_fail(string message);
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    error_count++;
    if (error_count == 40) begin
      $display("BENCH FAIL: stopped after %0d failed checks", error_count);
      $finish;
    end
  endfunction

  // report progress
  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // compare one value
  function automatic void check_equal(string what, logic [63:0] actual, logic [63:0] expected);
    if (actual !== expected) begin
      check_fail($sformatf("%s: read 0x%0h, expected 0x%0h", what, actual, expected));
    end
  endfunction

  // build a CAN frame with a random payload
  function automatic bus_frame new_can_frame(int channel, bit [28:0] id, bit ide, bit fdf,
                                             bit brs, bit [3:0] dlc);
    bus_frame frame = new(channel);
    frame.id = ide ? id : {18'b0, id[10:0]};
    frame.ide = ide;
    frame.fdf = fdf;
    frame.brs = fdf & brs;
    frame.dlc = dlc;
    for (int index = 0; index < can_length(dlc, fdf); index++) begin
      frame.data.push_back(8'($urandom));
    end
    return frame;
  endfunction

  // one step of CRC-15
  function automatic bit [14:0] can_crc_step(bit [14:0] crc, bit value);
    return {crc[13:0], 1'b0} ^ ((value ^ crc[14]) ? 15'h4599 : 15'h0);
  endfunction

  // CRC-15 of a classic CAN frame over its bits from SOF through the data field
  function automatic bit [14:0] can_classic_crc(bus_frame frame);
    bit [38:0] head;
    int width;
    bit [14:0] crc = '0;
    if (frame.ide) begin
      head = {1'b0, frame.id[28:18], 2'b11, frame.id[17:0], frame.rtr, 2'b00, frame.dlc};
      width = 39;
    end else begin
      head = 39'({1'b0, frame.id[10:0], frame.rtr, 2'b00, frame.dlc});
      width = 19;
    end

    // arbitration and control fields
    for (int index = width - 1; index >= 0; index--) begin
      crc = can_crc_step(crc, head[index]);
    end

    // data field
    for (int index = 0; index < frame.payload_length(); index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        crc = can_crc_step(crc, frame.data[index][bit_index]);
      end
    end
    return crc;
  endfunction

  // build a FlexRay frame with a random payload
  function automatic bus_frame new_flexray_frame(int channel, bit [10:0] frame_id,
                                                 bit [5:0] cycle_count, int payload_words);
    bus_frame frame = new(channel);
    frame.frame_id = frame_id;
    frame.cycle_count = cycle_count;
    for (int index = 0; index < 2 * payload_words; index++) begin
      frame.data.push_back(8'($urandom));
    end
    return frame;
  endfunction

  // Build an Ethernet frame of frame_bytes bytes including the FCS, with a random body
  // and the given EtherType. A CRC error inverts the FCS.
  function automatic bus_frame new_ethernet_frame(int channel, int frame_bytes,
                                                  bit [15:0] ether_type,
                                                  error_kind_t error = ERROR_NONE);
    bus_frame frame = new(channel);
    bit [31:0] fcs;
    frame.error = error;
    for (int index = 0; index < frame_bytes - 4; index++) begin
      frame.data.push_back(8'($urandom));
    end
    frame.data[12] = ether_type[15:8];
    frame.data[13] = ether_type[7:0];
    fcs = ethernet_fcs(frame.data);
    if (error == ERROR_CRC) begin
      fcs = ~fcs;
    end
    for (int index = 0; index < 4; index++) begin
      frame.data.push_back(fcs[8 * index +: 8]);
    end
    return frame;
  endfunction

endpackage
