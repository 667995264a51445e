// FlexRay bus model
`timescale 1ns / 1ps

module flexray_bus_model #(
  parameter int CHANNEL = 8
) (
  output logic rxd
);

  import tb_pkg::*;

  // bits on the wire
  bit wire_level[$];
  int sof_index;
  int eof_index;

  // CRC over a bit sequence, most significant first
  function automatic bit [23:0] crc_bits(bit bits[$], int width, bit [23:0] polynomial,
                                         bit [23:0] initial_value);
    bit [23:0] crc = initial_value;
    bit feedback;
    foreach (bits[index]) begin
      feedback = bits[index] ^ crc[width - 1];
      crc = (crc << 1) & ((24'(1) << width) - 1);
      if (feedback) begin
        crc = crc ^ polynomial;
      end
    end
    return crc;
  endfunction

  // append bits, most significant first
  function automatic void add_bits(ref bit bits[$], input bit [39:0] value, input int width);
    for (int index = width - 1; index >= 0; index--) begin
      bits.push_back(value[index]);
    end
  endfunction

  // build the wire bits of one frame
  function automatic void build(bus_frame frame);
    bit header_input[$];
    bit frame_bits[$];
    bit [10:0] header_crc;
    bit [23:0] frame_crc;
    bit [23:0] frame_crc_initial;
    bit [6:0] payload_words;
    wire_level.delete();
    payload_words = 7'(frame.data.size() / 2);
    frame_crc_initial = (CHANNEL == FLEXRAY_A) ? 24'hFEDCBA : 24'hABCDEF;

    // header CRC over sync, startup, frame identifier and payload length
    add_bits(header_input, {39'b0, frame.sync}, 1);
    add_bits(header_input, {39'b0, frame.startup}, 1);
    add_bits(header_input, 40'(frame.frame_id), 11);
    add_bits(header_input, 40'(payload_words), 7);
    header_crc = 11'(crc_bits(header_input, 11, 24'h385, 24'h01A));
    if (frame.error == ERROR_HEADER_CRC) begin
      header_crc[0] = !header_crc[0];
    end

    // header
    add_bits(frame_bits, 40'b0, 1);
    add_bits(frame_bits, {39'b0, frame.preamble}, 1);
    add_bits(frame_bits, {39'b0, frame.normal}, 1);
    add_bits(frame_bits, {39'b0, frame.sync}, 1);
    add_bits(frame_bits, {39'b0, frame.startup}, 1);
    add_bits(frame_bits, 40'(frame.frame_id), 11);
    add_bits(frame_bits, 40'(payload_words), 7);
    add_bits(frame_bits, 40'(header_crc), 11);
    add_bits(frame_bits, 40'(frame.cycle_count), 6);

    // payload
    foreach (frame.data[index]) begin
      add_bits(frame_bits, 40'(frame.data[index]), 8);
    end

    // frame CRC
    frame_crc = crc_bits(frame_bits, 24, 24'h5D6DCB, frame_crc_initial);
    if (frame.error == ERROR_CRC) begin
      frame_crc[0] = !frame_crc[0];
    end
    add_bits(frame_bits, 40'(frame_crc), 24);

    // transmission start sequence and frame start sequence
    repeat ((frame.tss_bits > 0) ? frame.tss_bits : flexray_tss_bits) wire_level.push_back(1'b0);
    sof_index = wire_level.size();
    wire_level.push_back(1'b1);

    // each byte after a byte start sequence
    foreach (frame_bits[index]) begin
      if (index % 8 == 0) begin
        wire_level.push_back(1'b1);
        wire_level.push_back(1'b0);
      end
      wire_level.push_back(frame_bits[index]);
    end

    // frame end sequence, with a high first bit for a form error
    wire_level.push_back(frame.error == ERROR_FORM);
    wire_level.push_back(1'b1);
    eof_index = wire_level.size();
  endfunction

  // drive frames from the queue at the channel's bit time
  initial begin
    bus_frame frame;
    rxd = 1'b1;
    forever begin
      #(flexray_bit[CHANNEL - FLEXRAY_A]);
      if (send_queue[CHANNEL].size() > 0 && !bus_pause[CHANNEL]) begin
        bus_busy[CHANNEL] = 1'b1;
        frame = send_queue[CHANNEL].pop_front();
        if (frame.data.size() % 2 != 0 || frame.data.size() > 254) begin
          check_fail($sformatf("channel %0d: FlexRay payload of %0d bytes", CHANNEL,
                               frame.data.size()));
        end
        if (frame.error inside {ERROR_STUFF, ERROR_RX_ER, ERROR_ODD_NIBBLE, ERROR_EOF}) begin
          check_fail($sformatf("channel %0d: error kind %s does not apply to FlexRay", CHANNEL,
                               frame.error.name()));
        end
        build(frame);
        foreach (wire_level[index]) begin
          if (index == 0) begin
            frame.wire_time = $realtime;
            frame.wire_cycle = cycle_count;
          end
          if (index == sof_index) begin
            frame.sof_time = $realtime;
            frame.sof_cycle = cycle_count;
          end
          rxd = wire_level[index];
          #(flexray_bit[CHANNEL - FLEXRAY_A]);
        end
        rxd = 1'b1;
        frame.eof_time = $realtime;
        frame.eof_cycle = cycle_count;
        frame.sent = 1'b1;
        sent_log.push_back(frame);

        // idle gap in bits
        #(flexray_bit[CHANNEL - FLEXRAY_A] * idle_gap[CHANNEL]);
        bus_busy[CHANNEL] = 1'b0;
      end
    end
  end

endmodule
