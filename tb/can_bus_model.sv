// CAN FD bus model
`timescale 1ns / 1ps

module can_bus_model #(
  parameter int CHANNEL = 0
) (
  input  logic clk,
  output logic rx
);

  import tb_pkg::*;

  // bit phases
  localparam int NOMINAL = 0;
  localparam int DATA = 1;
  localparam int SWITCH_UP = 2;
  localparam int SWITCH_DOWN = 3;

  // unstuffed fields
  bit field_level[$];
  int field_phase[$];

  // bits on the wire
  bit wire_level[$];
  int wire_phase[$];
  int eof_index;

  // stuffing state
  int run_length;
  bit run_level;
  bit stuff_stops_at_end;

  // append bits of a field
  function automatic void add_field(bit [31:0] value, int width, int phase);
    for (int index = width - 1; index >= 0; index--) begin
      field_level.push_back(value[index]);
      field_phase.push_back(phase);
    end
  endfunction

  // append one wire bit
  function automatic void add_wire(bit level, int phase);
    wire_level.push_back(level);
    wire_phase.push_back(phase);
  endfunction

  // CRC over a bit sequence, most significant first
  function automatic bit [20:0] crc_bits(bit bits[$], int width, bit [20:0] polynomial,
                                         bit [20:0] initial_value);
    bit [20:0] crc = initial_value;
    bit feedback;
    foreach (bits[index]) begin
      feedback = bits[index] ^ crc[width - 1];
      crc = (crc << 1) & ((21'(1) << width) - 1);
      if (feedback) begin
        crc = crc ^ polynomial;
      end
    end
    return crc;
  endfunction

  // Stuff fields [first, last) onto the wire and return the number of stuff bits. The
  // run counter carries over between calls.

  function automatic int stuff_fields(int first, int last);
    int count = 0;
    for (int index = first; index < last; index++) begin
      add_wire(field_level[index], field_phase[index]);
      if (field_level[index] == run_level) begin
        run_length++;
      end else begin
        run_length = 1;
        run_level = field_level[index];
      end

      // insert a stuff bit after five equal bits, except after the last FD data bit
      if (run_length == 5 && !(stuff_stops_at_end && index == last - 1)) begin
        add_wire(!run_level, (field_phase[index] == NOMINAL) ? NOMINAL : DATA);
        run_level = !run_level;
        run_length = 1;
        count++;
      end
    end
    return count;
  endfunction

  // append an error flag, its delimiter and intermission
  function automatic void add_error_frame();
    eof_index = wire_level.size();
    repeat (6) add_wire(1'b0, NOMINAL);
    repeat (can_early_start[CHANNEL] ? 10 : 11) add_wire(1'b1, NOMINAL);
  endfunction

  // gray code of the stuff count
  function automatic bit [3:0] stuff_count_field(int count);
    bit [2:0] gray;
    bit [2:0] binary = 3'(count % 8);
    gray = binary ^ (binary >> 1);
    return {gray, ^gray};
  endfunction

  // build the wire bits of one frame
  function automatic void build(bus_frame frame);
    bit [10:0] base_id;
    int data_phase;
    int control_end;
    int stuff_count;
    int crc_width;
    bit [20:0] crc;
    bit crc_input[$];
    bit fixed_bits[$];
    field_level.delete();
    field_phase.delete();
    wire_level.delete();
    wire_phase.delete();
    run_length = 0;
    run_level = 1'b1;
    base_id = frame.ide ? frame.id[28:18] : frame.id[10:0];
    data_phase = (frame.fdf && frame.brs) ? DATA : NOMINAL;

    // arbitration field
    add_field(0, 1, NOMINAL);
    add_field(32'(base_id), 11, NOMINAL);
    if (frame.ide) begin
      add_field(1, 1, NOMINAL);
      add_field(1, 1, NOMINAL);
      add_field(32'(frame.id[17:0]), 18, NOMINAL);
    end

    // control field
    if (!frame.fdf) begin
      add_field(32'(frame.rtr), 1, NOMINAL);
      add_field(0, 2, NOMINAL);
    end else begin
      add_field(32'(frame.rtr), 1, NOMINAL);
      if (!frame.ide) begin
        add_field(0, 1, NOMINAL);
      end
      add_field(1, 1, NOMINAL);
      add_field(0, 1, NOMINAL);
      add_field(32'(frame.brs), 1, frame.brs ? SWITCH_UP : NOMINAL);
      add_field(32'(frame.esi), 1, data_phase);
    end
    add_field(32'(frame.dlc), 4, data_phase);
    control_end = field_level.size();

    // data field
    for (int index = 0; index < frame.payload_length(); index++) begin
      add_field(32'((index < frame.data.size()) ? frame.data[index] : 8'h00), 8, data_phase);
    end

    // classic CRC, stuffed with the frame
    if (!frame.fdf) begin
      crc = crc_bits(field_level, 15, 21'h4599, 21'h0);
      if (frame.error == ERROR_CRC) begin
        crc[0] = !crc[0];
      end
      add_field(32'(crc), 15, NOMINAL);
      stuff_stops_at_end = 1'b0;
      if (frame.error == ERROR_STUFF) begin
        void'(stuff_fields(0, control_end));
        add_stuff_violation(NOMINAL);
        return;
      end
      void'(stuff_fields(0, field_level.size()));
    end else begin

      // FD: dynamic stuffing through the data field
      stuff_stops_at_end = 1'b1;
      if (frame.error == ERROR_STUFF) begin
        void'(stuff_fields(0, control_end));
        add_stuff_violation(data_phase);
        return;
      end
      stuff_count = stuff_fields(0, field_level.size());

      // CRC over the stuffed bits and the stuff count
      crc_width = (frame.payload_length() > 16) ? 21 : 17;
      crc_input = wire_level;
      for (int index = 3; index >= 0; index--) begin
        crc_input.push_back(stuff_count_field(stuff_count)[index]);
      end
      if (crc_width == 17) begin
        crc = crc_bits(crc_input, 17, 21'h1685B, 21'h10000);
      end else begin
        crc = crc_bits(crc_input, 21, 21'h102899, 21'h100000);
      end
      if (frame.error == ERROR_CRC) begin
        crc[0] = !crc[0];
      end

      // stuff count and CRC with a fixed stuff bit before each group of four
      for (int index = 3; index >= 0; index--) begin
        fixed_bits.push_back(stuff_count_field(stuff_count)[index]);
      end
      for (int index = crc_width - 1; index >= 0; index--) begin
        fixed_bits.push_back(crc[index]);
      end
      foreach (fixed_bits[index]) begin
        if (index % 4 == 0) begin
          add_wire(!wire_level[wire_level.size() - 1], data_phase);
        end
        add_wire(fixed_bits[index], data_phase);
      end
    end

    // CRC delimiter
    if (frame.error == ERROR_FORM) begin
      add_wire(1'b0, (data_phase == DATA) ? SWITCH_DOWN : NOMINAL);
      add_error_frame();
      return;
    end
    add_wire(1'b1, (data_phase == DATA) ? SWITCH_DOWN : NOMINAL);

    // ACK slot from another node, ACK delimiter
    add_wire(1'b0, NOMINAL);
    add_wire(1'b1, NOMINAL);
    if (frame.error == ERROR_CRC) begin
      add_error_frame();
      return;
    end

    // End of frame and intermission. The frame is valid for the receivers after EOF bit
    // 6. A node with a frame waiting may start it in the third bit of intermission, which
    // ISO 11898-1 makes every receiver accept as SOF.
    if (frame.eof_flag_bit > 0) begin
      add_eof_flag(frame);
      return;
    end
    repeat (6) add_wire(1'b1, NOMINAL);
    eof_index = wire_level.size();
    repeat (can_early_start[CHANNEL] ? 3 : 4) add_wire(1'b1, NOMINAL);
  endfunction

  // Another node's flag in end of frame: recessive EOF bits up to its first bit, its
  // dominant bits, then the 8 recessive bits of its delimiter and intermission. A flag in
  // EOF bits 1 to 6 is an error flag, and the frame ends where it starts; one in EOF bit 7
  // is an overload flag, and the frame ends as a good one, after EOF bit 6.
  function automatic void add_eof_flag(bus_frame frame);
    repeat (frame.eof_flag_bit - 1) add_wire(1'b1, NOMINAL);
    eof_index = wire_level.size();
    repeat (frame.eof_flag_length) add_wire(1'b0, NOMINAL);
    repeat (can_early_start[CHANNEL] ? 10 : 11) add_wire(1'b1, NOMINAL);
  endfunction

  // send six equal bits after the control field, then the error frame
  function automatic void add_stuff_violation(int phase);
    bit level = wire_level[wire_level.size() - 1];
    repeat (6) add_wire(level, phase);
    add_error_frame();
  endfunction

  // length of one bit in clk cycles
  function automatic int bit_cycles(int phase);
    case (phase)
      DATA: return can_data_cycles[CHANNEL];
      SWITCH_UP: return can_nominal_sample[CHANNEL] + can_data_cycles[CHANNEL] - can_data_sample[CHANNEL];
      SWITCH_DOWN: return can_data_sample[CHANNEL] + can_nominal_cycles[CHANNEL] - can_nominal_sample[CHANNEL];
      default: return can_nominal_cycles[CHANNEL];
    endcase
  endfunction

  // Cycles from the start of a frame to its end, for a test that places two frames' ends.
  // It builds the frame in the model's own bit store, so call it only while this bus is idle.
  function automatic longint frame_cycles(bus_frame frame);
    longint cycles = 0;
    build(frame);
    for (int index = 0; index < eof_index; index++) begin
      cycles += bit_cycles(wire_phase[index]);
    end
    return cycles;
  endfunction

  // drive frames from the queue, changing the pin at falling clk edges
  initial begin
    bus_frame frame;
    rx = 1'b1;
    forever begin
      @(negedge clk);
      if (send_queue[CHANNEL].size() > 0 && !bus_pause[CHANNEL]) begin
        bus_busy[CHANNEL] = 1'b1;
        frame = send_queue[CHANNEL].pop_front();
        if (frame.error inside {ERROR_RX_ER, ERROR_ODD_NIBBLE, ERROR_HEADER_CRC}) begin
          check_fail($sformatf("channel %0d: error kind %s does not apply to CAN", CHANNEL,
                               frame.error.name()));
        end
        if ((frame.error == ERROR_EOF) != (frame.eof_flag_bit inside {[1:6]}) ||
            !(frame.eof_flag_bit inside {[0:7]}) || (frame.eof_flag_bit == 7 && frame.error != ERROR_NONE) ||
            (frame.eof_flag_bit > 0 && !(frame.eof_flag_length inside {[6:12]}))) begin
          check_fail($sformatf("channel %0d: %s with a flag of %0d bits in EOF bit %0d", CHANNEL,
                               frame.error.name(), frame.eof_flag_length, frame.eof_flag_bit));
        end
        build(frame);
        foreach (wire_level[index]) begin
          if (index == 0) begin
            frame.wire_time = $realtime;
            frame.wire_cycle = cycle_count;
            frame.sof_time = $realtime;
            frame.sof_cycle = cycle_count;
          end
          if (index == eof_index) begin
            frame.eof_time = $realtime;
            frame.eof_cycle = cycle_count;
          end
          rx = wire_level[index];
          repeat (bit_cycles(wire_phase[index])) @(negedge clk);
        end
        frame.sent = 1'b1;
        sent_log.push_back(frame);

        // idle gap in nominal bits
        repeat (idle_gap[CHANNEL] * can_nominal_cycles[CHANNEL]) @(negedge clk);
        bus_busy[CHANNEL] = 1'b0;
      end
    end
  end

endmodule
