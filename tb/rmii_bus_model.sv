// RMII receive bus model
`timescale 1ns / 1ps

module rmii_bus_model #(
  parameter int CHANNEL = 10
) (
  input  logic       ref_clk,
  output logic       crs_dv,
  output logic [1:0] rxd,
  output logic       rx_er
);

  import tb_pkg::*;

  // dibits on the wire
  bit [1:0] dibits[$];
  int sof_index;
  int error_index;

  // append a byte, least significant dibit first
  function automatic void add_byte(byte unsigned value);
    for (int index = 0; index < 4; index++) begin
      dibits.push_back(value[2 * index +: 2]);
    end
  endfunction

  // build the dibits of one frame
  function automatic void build(bus_frame frame);
    dibits.delete();

    // preamble and start frame delimiter
    repeat (7) add_byte(8'h55);
    add_byte(8'hD5);
    sof_index = dibits.size();

    // frame bytes as given, FCS included
    foreach (frame.data[index]) begin
      add_byte(frame.data[index]);
    end

    // one extra nibble
    if (frame.error == ERROR_ODD_NIBBLE) begin
      dibits.push_back(2'b10);
      dibits.push_back(2'b01);
    end

    // rx_er in the middle of the frame
    error_index = (frame.error == ERROR_RX_ER) ? sof_index + 2 * frame.data.size() : -1;
  endfunction

  // drive frames from the queue, changing the pins at falling edges of the reference clock
  initial begin
    bus_frame frame;
    crs_dv = 1'b0;
    rxd = 2'b00;
    rx_er = 1'b0;
    forever begin
      @(negedge ref_clk);
      if (send_queue[CHANNEL].size() > 0 && !bus_pause[CHANNEL]) begin
        bus_busy[CHANNEL] = 1'b1;
        frame = send_queue[CHANNEL].pop_front();
        if (frame.error inside {ERROR_STUFF, ERROR_FORM, ERROR_HEADER_CRC, ERROR_EOF}) begin
          check_fail($sformatf("channel %0d: error kind %s does not apply to Ethernet", CHANNEL,
                               frame.error.name()));
        end
        build(frame);
        foreach (dibits[index]) begin
          if (index == 0) begin
            frame.wire_time = $realtime;
            frame.wire_cycle = cycle_count;
          end
          if (index == sof_index) begin
            frame.sof_time = $realtime;
            frame.sof_cycle = cycle_count;
          end
          crs_dv = 1'b1;
          rxd = dibits[index];
          rx_er = (index == error_index);
          @(negedge ref_clk);
        end
        crs_dv = 1'b0;
        rxd = 2'b00;
        rx_er = 1'b0;
        frame.eof_time = $realtime;
        frame.eof_cycle = cycle_count;
        frame.sent = 1'b1;
        sent_log.push_back(frame);

        // inter-frame gap in reference clock cycles
        repeat (idle_gap[CHANNEL]) @(negedge ref_clk);
        bus_busy[CHANNEL] = 1'b0;
      end
    end
  end

endmodule
