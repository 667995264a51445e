// Directed runs

  // fast CAN bit times in clk cycles
  localparam int FAST_NOMINAL = 32;
  localparam int FAST_NOMINAL_SAMPLE = 24;
  localparam int FAST_DATA = 16;
  localparam int FAST_DATA_SAMPLE = 12;

  // channels of the short capture: CAN 0 and 1, FlexRay A, Ethernet 0
  localparam bit [11:0] SHORT_CHANNELS = 12'b0101_0000_0011;

  // Stamp window in clk cycles around the start of frame on the wire, for the
  // synchronizers, the sample point and the RMII clock crossing.
  localparam int STAMP_EARLY = 8;
  localparam int STAMP_LATE_CAN = FAST_NOMINAL + 16;
  localparam int STAMP_LATE_FLEXRAY = 40;
  localparam int STAMP_LATE_ETHERNET = 48;

  // register description
  typedef struct {
    bit used;
    bit writable;
    bit [31:0] reset_value;
    bit [31:0] write_mask;
    bit [31:0] check_mask;
  } register_info_t;

  // select a directed run by name
  task automatic run_directed_test(input string name, output bit found);
    found = 1'b1;
    case (name)
      "reset": test_reset();
      "bist": test_bist();
      "spi": test_spi();
      "flexray_tss": test_flexray_tss();
      default: found = 1'b0;
    endcase
  endtask

  // Describe one address from the register table. The CAN bit time registers sit at
  // 0x40 + 2n, above the four trigger conditions at 0x20 + 8n.
  function automatic register_info_t register_info(bit [6:0] address);
    register_info_t info;
    info.used = 1'b1;
    info.writable = 1'b0;
    info.reset_value = '0;
    info.write_mask = '0;
    info.check_mask = '1;
    if (address == REG_ID) begin
      info.reset_value = ID_VALUE;
    end else if (address == REG_VERSION) begin
      info.reset_value = VERSION_VALUE;
    end else if (address == REG_CTRL) begin
      info.writable = 1'b1;
      info.reset_value = CTRL_RESET_VALUE;
      info.write_mask = 32'h0FFF_001F;
    end else if (address == REG_STATUS) begin
      info.check_mask = ~STATUS_EMPTY;
    end else if (address == REG_FILT_ADDR) begin
      info.writable = 1'b1;
      info.write_mask = 32'h0000_00FF;
    end else if (address == REG_FILT_DATA_LO || address == REG_FILT_DATA_HI) begin
      info.writable = 1'b1;
      info.write_mask = 32'hFFFF_FFFF;
    end else if (address inside {[7'h03 : 7'h0C], [7'h10 : 7'h18]}) begin
      info.reset_value = '0;
    end else if (address >= 7'h40 && address <= 7'h4F) begin
      info.writable = 1'b1;
      info.write_mask = 32'h03FF_03FF;
      info.reset_value = address[0] ? CAN_DATA_RESET_VALUE : CAN_NOMINAL_RESET_VALUE;
    end else if (address >= 7'h20 && address <= 7'h3F && address[2:0] <= 3'd4) begin
      info.writable = 1'b1;
      case (address[2:0])
        3'd0: info.write_mask = 32'h0FFF_FF01;
        3'd1, 3'd2: info.write_mask = 32'h3FFF_FFFF;
        default: info.write_mask = 32'hFFFF_FFFF;
      endcase
    end else begin
      info.used = 1'b0;
    end
    return info;
  endfunction

  // read every used register and compare with its reset value
  task automatic check_reset_values(input string label);
    register_info_t info;
    logic [31:0] data;
    for (int address = 0; address < 128; address++) begin
      info = register_info(7'(address));
      if (info.used) begin
        spi_read(7'(address), data);
        check_equal($sformatf("%s: reset value of 0x%02h", label, address),
                    data & info.check_mask, info.reset_value & info.check_mask);
      end
    end
  endtask

  // read the registers that every reset sweep checks
  task automatic check_key_registers(input string label);
    logic [31:0] data;
    spi_read(REG_ID, data);
    check_equal({label, ": ID"}, data, ID_VALUE);
    spi_read(REG_CTRL, data);
    check_equal({label, ": CTRL"}, data, CTRL_RESET_VALUE);
    spi_read(REG_STATUS, data);
    check_equal({label, ": STATUS"}, data & ~STATUS_EMPTY, 0);
  endtask

  // bit times, filters and channel enables for a capture
  task automatic capture_setup(input bit [11:0] channels);
    for (int channel = 0; channel < CAN_CHANNELS; channel++) begin
      if (channels[channel]) begin
        set_can_timing(channel, FAST_NOMINAL, FAST_NOMINAL_SAMPLE, FAST_DATA, FAST_DATA_SAMPLE);
      end
    end
    filter_accept_all(channels);
    ctrl_write(32'(channels) << CTRL_CHAN_EN_LSB);
  endtask

  // one short frame for a channel
  function automatic bus_frame directed_frame(input int channel);
    bus_frame frame;
    if (channel < CAN_CHANNELS) begin
      if (channel % 2 == 0) begin
        frame = new_can_frame(channel, 29'($urandom), 1'b0, 1'b1, 1'b1, 4'd9);
      end else begin
        frame = new_can_frame(channel, 29'($urandom), 1'b1, 1'b0, 1'b0, 4'd8);
      end
    end else if (channel < ETHERNET_0) begin
      frame = new_flexray_frame(channel, 11'($urandom_range(1, 2047)), 6'($urandom), 4);
    end else begin
      frame = new_ethernet_frame(channel, 64, 16'h0800);
    end
    return frame;
  endfunction

  // expected stamp window after the start of frame
  function automatic int stamp_late(input int channel);
    if (channel < CAN_CHANNELS) begin
      return STAMP_LATE_CAN;
    end
    return (channel < ETHERNET_0) ? STAMP_LATE_FLEXRAY : STAMP_LATE_ETHERNET;
  endfunction

  // Compare one record with the frame it came from. With prefix_only set, the record
  // may hold fewer bytes than the frame and carries the error flag without the cut flag.
  function automatic void check_record(input capture_record record, input bus_frame frame,
                                       input string label, input bit prefix_only = 1'b0);
    logic [63:0] header;
    logic [63:0] information;
    int length;
    int stored;
    bit error;
    bit cut;
    logic [7:0] actual;
    longint stamp;
    header = record.words[0];
    information = record.words[1];
    length = frame.payload_length();
    stored = (length > PAYLOAD_LIMIT) ? PAYLOAD_LIMIT : length;
    error = (frame.error != ERROR_NONE) || prefix_only;
    cut = (length > PAYLOAD_LIMIT);

    // word 0
    check_equal({label, ": channel"}, header[51:48], frame.channel);
    if (prefix_only) begin
      if (int'(header[59:52]) > stored) begin
        check_fail($sformatf("%s: length %0d over %0d sent", label, header[59:52], stored));
      end
      stored = int'(header[59:52]);
      check_equal({label, ": error and cut flags"}, header[63:62], 2'b01);
    end else begin
      check_equal({label, ": length"}, header[59:52], stored);
      check_equal({label, ": error and cut flags"}, header[63:62], {cut, error});
    end
    check_equal({label, ": trigger and drop flags"}, header[61:60], 2'b00);

    // stamp window
    stamp = longint'(header[47:0]);
    if (stamp < frame.sof_cycle - STAMP_EARLY || stamp > frame.sof_cycle + stamp_late(frame.channel)) begin
      check_fail($sformatf("%s: stamp %0d outside %0d to %0d", label, stamp,
                           frame.sof_cycle - STAMP_EARLY, frame.sof_cycle + stamp_late(frame.channel)));
    end

    // word 1
    check_equal({label, ": identifier"}, information[29:0], frame.identifier());
    if (frame.channel < ETHERNET_0 || !prefix_only) begin
      check_equal({label, ": header information"}, information[47:32], frame.info());
    end
    check_equal({label, ": drop count"}, information[63:48], 0);

    // payload
    if (record.words.size() != 2 + (stored + 7) / 8) begin
      check_fail($sformatf("%s: %0d words for %0d bytes", label, record.words.size(), stored));
      return;
    end
    for (int index = 0; index < 8 * (record.words.size() - 2); index++) begin
      actual = record.words[2 + index / 8][8 * (index % 8) +: 8];
      if (index < stored) begin
        check_equal($sformatf("%s: payload byte %0d", label, index), actual, frame.data[index]);
      end else begin
        check_equal($sformatf("%s: padding byte %0d", label, index), actual, 8'h00);
      end
    end
  endfunction

  // wait for count records or timeout_us, then check that no more follow
  task automatic collect_records(input int count, input real timeout_us,
                                 output capture_record records[$], input string label);
    realtime deadline = $realtime + timeout_us * 1000.0;
    while (captured.size() < count && $realtime < deadline) begin
      @(posedge clk);
    end
    wait_cycles(400);
    records = captured;
    captured.delete();
    if (records.size() != count) begin
      check_fail($sformatf("%s: %0d records, expected %0d", label, records.size(), count));
    end
  endtask

  // match records to frames by channel, in order, and check stamp order
  function automatic void check_records(input capture_record records[$], input bus_frame frames[$],
                                        input string label);
    bit used[$];
    bit matched;
    longint previous_stamp = -1;
    foreach (frames[index]) begin
      used.push_back(1'b0);
    end
    foreach (records[index]) begin
      matched = 1'b0;
      if (longint'(records[index].words[0][47:0]) < previous_stamp) begin
        check_fail($sformatf("%s: record %0d older than the one before", label, index));
      end
      previous_stamp = longint'(records[index].words[0][47:0]);
      foreach (frames[frame_index]) begin
        if (!matched && !used[frame_index] && frames[frame_index].channel == records[index].words[0][51:48]) begin
          used[frame_index] = 1'b1;
          matched = 1'b1;
          check_record(records[index], frames[frame_index],
                       $sformatf("%s, record %0d", label, index));
        end
      end
      if (!matched) begin
        check_fail($sformatf("%s: record %0d on channel %0d matches no frame", label, index,
                             records[index].words[0][51:48]));
      end
    end
  endfunction

  // wait for a capture state
  task automatic expect_state(input int state, input real timeout_us, input string label);
    bit matched;
    wait_status(STATUS_STATE, 32'(state), timeout_us, matched);
    if (!matched) begin
      check_fail($sformatf("%s: state did not reach %0d", label, state));
    end
  endtask

  // Arm, send one frame on each channel of the set, trigger, and check every record.
  // Channels must be set up and capture idle.
  task automatic short_capture(input bit [11:0] channels, input string label);
    bus_frame frames[$];
    capture_record records[$];
    bus_frame frame;
    note($sformatf("%s: short capture on channels %03h", label, channels));
    captured.delete();

    // arm
    command(CMD_ARM);
    expect_state(STATE_ARMED, 20.0, label);

    // one frame per channel
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channels[channel]) begin
        frame = directed_frame(channel);
        frames.push_back(frame);
        send_frame(frame);
      end
    end
    wait_bus_idle();
    wait_cycles(100);

    // trigger and collect
    command(CMD_TRIGGER);
    collect_records(frames.size(), 40.0, records, label);
    check_records(records, frames, label);
    if (trig_out !== 1'b1) begin
      check_fail($sformatf("%s: trig_out low after the trigger", label));
    end

    // stop and drain
    command(CMD_STOP);
    expect_state(STATE_IDLE, 50.0, label);
    if (trig_out !== 1'b0) begin
      check_fail($sformatf("%s: trig_out high in IDLE", label));
    end
  endtask

  // empty every bus queue and wait for frames on the wire to end
  task automatic flush_buses();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      send_queue[channel].delete();
    end
    wait_bus_idle();
  endtask

  // queue random traffic on every channel of the set
  task automatic random_traffic(input bit [11:0] channels, input int frames_per_channel);
    for (int count = 0; count < frames_per_channel; count++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (channels[channel]) begin
          send_frame(directed_frame(channel));
        end
      end
    end
  endtask

  // wait for a word on the capture port
  task automatic wait_port_active(input real timeout_us, input string label);
    realtime deadline = $realtime + timeout_us * 1000.0;
    while (cap_valid !== 1'b1 && $realtime < deadline) begin
      @(posedge clk);
    end
    if (cap_valid !== 1'b1) begin
      check_fail($sformatf("%s: no word on the capture port", label));
    end
  endtask

  // wait until a frame is on the wire
  task automatic wait_frame_started(input bus_frame frame);
    while (frame.sof_time == 0.0) begin
      @(posedge clk);
    end
  endtask

  // Reset run: each reset alone, mid-traffic, at minimum length, together, in each cycle
  // of the SPI handshake and of an RMII frame crossing, with an access right after each,
  // and the clocks of test mode.
  task automatic test_reset();
    logic [31:0] data;
    bus_frame frame;
    bus_frame frames[$];
    capture_record records[$];
    logic [47:0] received;
    logic [47:0] released;
    realtime target;
    int delay_cycles;

    // power-on reset at minimum length, first transfer after the lead time
    note("rst_n at its minimum length, first transfer after the lead time");
    chip_reset(RESET_MIN_NS);
    spi_read(REG_ID, data);
    check_equal("first read after rst_n", data, ID_VALUE);
    check_key_registers("power-on");
    reg_check(REG_VERSION, VERSION_VALUE);
    reg_check(reg_can_nominal(0), CAN_NOMINAL_RESET_VALUE);
    reg_check(reg_can_data(7), CAN_DATA_RESET_VALUE);
    capture_setup(SHORT_CHANNELS);
    short_capture(SHORT_CHANNELS, "after power-on");

    // random start state: register writes, traffic on fast buses, armed or triggered
    note("rst_n from a random start state in mid-traffic");
    spi_write(REG_FILT_ADDR, $urandom);
    spi_write(REG_FILT_DATA_HI, $urandom);
    spi_write(reg_trig_cfg(1), $urandom);
    spi_write(reg_can_nominal(5), $urandom);
    for (int channel = 0; channel < CAN_CHANNELS; channel++) begin
      can_nominal_cycles[channel] = FAST_NOMINAL;
      can_nominal_sample[channel] = FAST_NOMINAL_SAMPLE;
      can_data_cycles[channel] = FAST_DATA;
      can_data_sample[channel] = FAST_DATA_SAMPLE;
    end
    random_traffic(12'hFFF, 2);
    command(CMD_ARM);
    if ($urandom_range(0, 1) == 1) begin
      wait_cycles($urandom_range(100, 1000));
      command(CMD_TRIGGER);
    end
    wait_cycles($urandom_range(100, 1000));

    // reset in the middle of a transfer, ending after it
    fork
      spi_transfer({1'b1, REG_FILT_ADDR, 32'h0000_00A5, 8'b0}, 48, 25.0, received, released);
      begin
        #($urandom_range(100, 2000));
        rst_n = 1'b0;
        #1;
        check_outputs_in_reset();
      end
    join
    chip_reset(RESET_MIN_NS);
    flush_buses();
    captured.delete();
    check_key_registers("after a reset in mid-traffic");
    reg_check(REG_FILT_ADDR, 32'h0);
    reg_check(REG_FILT_DATA_HI, 32'h0);
    reg_check(reg_trig_cfg(1), 32'h0);
    reg_check(reg_can_nominal(5), CAN_NOMINAL_RESET_VALUE);
    capture_setup(SHORT_CHANNELS);
    short_capture(SHORT_CHANNELS, "after a reset in mid-traffic");

    // spi_cs_n reset: a cut-short write in mid-traffic, minimum high time, then a transfer
    note("spi_cs_n reset in mid-traffic at its minimum high time");
    random_traffic(SHORT_CHANNELS, 1);
    spi_write(REG_FILT_ADDR, 32'h0000_0011);
    spi_transfer({8'b0, 1'b1, REG_FILT_ADDR, 32'h0000_0022}, 30, 5.0, received, released);
    spi_read(REG_FILT_ADDR, data);
    check_equal("FILT_ADDR after a cut-short write", data, 32'h11);
    spi_write(REG_FILT_ADDR, 32'h0000_0033);
    spi_read(REG_FILT_ADDR, data);
    check_equal("FILT_ADDR after a write at the minimum select high time", data, 32'h33);
    flush_buses();

    // capture reset while the port streams, arm right after
    note("capture reset in mid-drain, arm right after it ends");
    command(CMD_ARM);
    expect_state(STATE_ARMED, 20.0, "capture reset");
    random_traffic(SHORT_CHANNELS, 2);
    wait_bus_idle();
    command(CMD_TRIGGER);
    wait_port_active(100.0, "capture reset");
    ctrl_set(CTRL_CAP_RESET);
    wait_cycles(8);
    repeat (16) begin
      @(posedge cap_clk);
      if (cap_valid !== 1'b0) begin
        check_fail("capture reset: cap_valid high while held");
      end
    end
    u_capture.discard_partial();
    captured.delete();
    spi_read(REG_STATUS, data);
    check_equal("capture reset: STATUS state", data[1:0], STATE_IDLE);
    check_equal("capture reset: trig_out", trig_out, 1'b0);
    check_equal("capture reset: FILTER_VALID kept", data[7], 1'b1);

    // frames while held leave no record
    random_traffic(SHORT_CHANNELS, 1);
    wait_bus_idle();
    ctrl_clear(CTRL_CAP_RESET);
    command(CMD_ARM);
    spi_read(REG_STATUS, data);
    check_equal("arm right after the capture reset: state", data[2:0], {1'b0, 2'(STATE_ARMED)});
    spi_read(REG_CTRL, data);
    check_equal("capture reset: CTRL kept", data, 32'(SHORT_CHANNELS) << CTRL_CHAN_EN_LSB);
    command(CMD_STOP);
    expect_state(STATE_IDLE, 20.0, "stop while armed");
    if (captured.size() != 0) begin
      check_fail($sformatf("capture reset: %0d records from frames sent while held", captured.size()));
    end

    // RMII reset at its minimum length in the middle of a frame; frames while held
    // leave no record, and a frame right after the reset is recorded
    note("RMII reset in mid-frame at its minimum length, a frame right after it");
    captured.delete();
    command(CMD_ARM);
    frame = new_ethernet_frame(ETHERNET_0, 200, 16'h88B5);
    frames.delete();
    frames.push_back(frame);
    send_frame(frame);
    wait_frame_started(frame);
    #(($urandom_range(40, 120)) * 4 * RMII_PERIOD);
    ctrl_set(CTRL_RMII_RESET);
    frame = new_ethernet_frame(ETHERNET_0, 64, 16'h88B6);
    send_frame(frame);
    wait_bus_idle();
    bus_pause[ETHERNET_0] = 1'b1;
    frame = new_ethernet_frame(ETHERNET_0, 64, 16'h88B7);
    frames.push_back(frame);
    send_frame(frame);
    // Start the frame once the reset has ended in both domains: the write acts within 8 clk
    // cycles of its 40th edge, and the release crosses 3 reference and 3 clk cycles.
    fork
      ctrl_clear(CTRL_RMII_RESET);
      begin
        repeat (40) @(posedge spi_sclk);
        #(11 * clk_period + 3 * RMII_PERIOD);
        bus_pause[ETHERNET_0] = 1'b0;
      end
    join
    wait_bus_idle();
    wait_cycles(100);
    command(CMD_TRIGGER);
    collect_records(2, 40.0, records, "RMII reset");
    if (records.size() == 2) begin
      check_record(records[0], frames[0], "RMII reset: open frame", 1'b1);
      check_record(records[1], frames[1], "RMII reset: frame right after");
    end
    command(CMD_STOP);
    expect_state(STATE_IDLE, 50.0, "RMII reset");
    rmii_reset_long_frames();

    // RMII reset in each clk cycle around the end of a frame's crossing
    note("RMII reset in each cycle of a frame crossing");
    captured.delete();
    frames.delete();
    command(CMD_ARM);
    for (int offset = -6; offset <= 12; offset++) begin
      frame = new_ethernet_frame(ETHERNET_0, 64, 16'(offset + 16));
      frames.push_back(frame);
      send_frame(frame);
      wait_frame_started(frame);

      // place the write's 40th rising edge offset cycles after crs_dv falls
      target = frame.sof_time + 4.0 * 64 * RMII_PERIOD + offset * clk_period
               - (SPI_SELECT_LEAD_NS + 39 * SPI_PERIOD);
      #(target - $realtime);
      ctrl_set(CTRL_RMII_RESET);
      ctrl_clear(CTRL_RMII_RESET);
      wait_bus_idle();
      #(2000.0);
    end
    wait_cycles(100);
    command(CMD_TRIGGER);
    collect_records(frames.size(), 60.0, records, "RMII crossing");
    foreach (frames[index]) begin
      int found_count = 0;
      foreach (records[record_index]) begin
        if (records[record_index].words[1][29:0] == frames[index].identifier()) begin
          found_count++;
          check_record(records[record_index], frames[index],
                       $sformatf("RMII crossing %0d", index - 6), records[record_index].words[0][62]);
        end
      end
      if (found_count != 1) begin
        check_fail($sformatf("RMII crossing %0d: %0d records of the frame", index - 6, found_count));
      end
    end
    command(CMD_STOP);
    expect_state(STATE_IDLE, 50.0, "RMII crossing");

    // rst_n in each clk cycle of the SPI request and acknowledge handshake of a write
    note("rst_n in each cycle of the SPI handshake");
    for (delay_cycles = 0; delay_cycles <= 12; delay_cycles++) begin
      fork
        spi_write(REG_FILT_ADDR, 32'h0000_00C3);
        begin
          repeat (40) @(posedge spi_sclk);
          #(delay_cycles * clk_period);
          rst_n = 1'b0;
          #1;
          check_outputs_in_reset();
        end
      join
      chip_reset(RESET_MIN_NS);
      reg_check(REG_FILT_ADDR, 32'h0);
      spi_read(REG_STATUS, data);
      check_equal($sformatf("rst_n %0d cycles into the handshake: STATUS", delay_cycles),
                  data & ~STATUS_EMPTY, 0);
    end
    spi_write(REG_FILT_ADDR, 32'h0000_003C);
    reg_check(REG_FILT_ADDR, 32'h3C);

    // rst_n in every fourth clk cycle around the end of an RMII frame crossing
    note("rst_n in each cycle of an RMII frame crossing");
    for (int offset = -4; offset <= 12; offset += 4) begin
      ctrl_write(32'h0000_0001);
      frame = new_ethernet_frame(ETHERNET_0, 64, 16'h0800);
      send_frame(frame);
      wait_frame_started(frame);
      #(frame.sof_time + 4.0 * 64 * RMII_PERIOD + offset * clk_period - $realtime);
      rst_n = 1'b0;
      #1;
      check_outputs_in_reset();
      chip_reset(RESET_MIN_NS);
      check_key_registers($sformatf("rst_n %0d cycles after crs_dv fell", offset));
      wait_bus_idle();
    end

    // every reset together: software resets held, spi_cs_n high, then rst_n
    note("all resets together");
    capture_setup(SHORT_CHANNELS);
    ctrl_set(CTRL_CAP_RESET | CTRL_RMII_RESET);
    random_traffic(SHORT_CHANNELS, 1);
    fork
      spi_transfer({1'b1, REG_FILT_ADDR, 32'h0000_0077, 8'b0} >> 28, 20, 5.0, received, released);
      begin
        #(SPI_SELECT_LEAD_NS + 10 * SPI_PERIOD);
        rst_n = 1'b0;
      end
    join
    chip_reset(RESET_MIN_NS);
    flush_buses();
    captured.delete();
    check_key_registers("after all resets together");
    reg_check(REG_FILT_ADDR, 32'h0);
    capture_setup(SHORT_CHANNELS);
    short_capture(SHORT_CHANNELS, "after all resets together");

    // Test mode without scan_en: every clock is clk, so cap_clk follows clk and an Ethernet
    // frame clocked in on clk is recorded while rmii_ref_clk stands still.
    note("test mode: capture and RMII clocks from clk");
    capture_setup(12'h400);
    command(CMD_ARM);
    expect_state(STATE_ARMED, 20.0, "test mode");
    rmii_ref_stop = 1'b1;
    #(RMII_PERIOD);
    test_mode = 1'b1;
    wait_cycles(4);
    check_test_clock("test mode");
    frame = new_ethernet_frame(ETHERNET_0, 64, 16'h88B8);
    send_frame(frame);
    wait_frame_sent(frame);
    wait_cycles(200);

    // back to functional clocks, then trigger and read the record
    test_mode = 1'b0;
    rmii_ref_stop = 1'b0;
    wait_cycles(4);
    command(CMD_TRIGGER);
    collect_records(1, 40.0, records, "test mode");
    if (records.size() == 1) begin
      check_record(records[0], frame, "test mode");
    end
    command(CMD_STOP);
    expect_state(STATE_IDLE, 50.0, "test mode");
  endtask

  // RMII reset after byte 128 of a 400-byte frame on each port, armed and triggered: each
  // record has the error flag, no cut flag, its first 128 bytes, and the bytes received as
  // its length. The write's 40th rising edge of spi_sclk falls in the middle of byte 200
  // of port 0's frame, and past byte 128 of port 1's, which starts 60 byte times after
  // port 0's first byte. A port has received N bytes at that edge, each byte's last dibit
  // taken at the rising reference clock edge after the bus model drives it. The count may
  // lack the last of them, still in its clock crossing, which takes less than a byte time
  // (80 ns); and the reset reaches the receiver within 8 clk cycles of the edge and three
  // reference clock cycles, 130 ns, before byte N + 2 ends. The length is then N - 1 to
  // N + 2.
  task automatic rmii_reset_long_frames();
    bus_frame frames[2];
    capture_record records[$];
    realtime edge_time;
    realtime target;
    note("RMII reset after byte 128 of a frame on each port");
    filter_accept_all(12'h800);
    ctrl_set(32'h800 << CTRL_CHAN_EN_LSB);
    captured.delete();
    command(CMD_ARM);
    command(CMD_TRIGGER);
    frames[0] = new_ethernet_frame(ETHERNET_0, 400, 16'h88B9);
    frames[1] = new_ethernet_frame(ETHERNET_1, 400, 16'h88BA);
    send_frame(frames[0]);
    wait_frame_started(frames[0]);
    #(60 * 4 * RMII_PERIOD);
    send_frame(frames[1]);
    target = frames[0].sof_time + 200.5 * 4 * RMII_PERIOD - (SPI_SELECT_LEAD_NS + 39 * SPI_PERIOD);
    #(target - $realtime);
    fork
      ctrl_set(CTRL_RMII_RESET);
      begin
        repeat (40) @(posedge spi_sclk);
        edge_time = $realtime;
      end
    join
    wait_bus_idle();
    ctrl_clear(CTRL_RMII_RESET);
    wait_cycles(100);
    collect_records(2, 40.0, records, "RMII reset after byte 128");
    foreach (records[index]) begin
      int port = int'(records[index].words[0][51:48]) - ETHERNET_0;
      int received;
      int length;
      string label;
      if (port < 0 || port > 1) begin
        check_fail($sformatf("RMII reset after byte 128: record on channel %0d", port + ETHERNET_0));
        continue;
      end
      received = int'($floor((edge_time - frames[port].sof_time + RMII_PERIOD / 2.0) / (4 * RMII_PERIOD)));
      length = int'(records[index].words[1][42:32]);
      label = $sformatf("RMII reset after byte 128, port %0d, %0d bytes received at the write's 40th edge",
                        port, received);
      check_record(records[index], frames[port], label, 1'b1);
      check_equal({label, ": payload length"}, records[index].words[0][59:52], PAYLOAD_LIMIT);
      if (length < received - 1 || length > received + 2) begin
        check_fail($sformatf("%s: info [10:0] %0d, expected %0d to %0d", label, length,
                             received - 1, received + 2));
      end else begin
        note($sformatf("%s: info [10:0] %0d", label, length));
      end
    end
    command(CMD_STOP);
    expect_state(STATE_IDLE, 50.0, "RMII reset after byte 128");
    ctrl_clear(32'h800 << CTRL_CHAN_EN_LSB);
  endtask

  // check that cap_clk follows clk for 16 cycles
  task automatic check_test_clock(input string label);
    int mismatches = 0;
    repeat (16) begin
      @(posedge clk);
      #(clk_period / 4.0);
      mismatches += (cap_clk !== 1'b1);
      @(negedge clk);
      #(clk_period / 4.0);
      mismatches += (cap_clk !== 1'b0);
    end
    if (mismatches != 0) begin
      check_fail($sformatf("%s: cap_clk differs from clk at %0d of 32 samples", label, mismatches));
    end
  endtask

  // Memory test run: refused starts, an accepted start on all nine macros, and the
  // filter table invalid until it is written again
  task automatic test_bist();
    logic [31:0] data;
    capture_record records[$];
    bit matched;
    bus_frame frame;

    chip_reset(RESET_MIN_NS);
    capture_setup(SHORT_CHANNELS);

    // refused in IDLE with CAP_RESET = 0
    note("BIST start in IDLE with the capture reset released");
    command(CMD_BIST_START);
    spi_read(REG_STATUS, data);
    check_equal("BIST in IDLE without capture reset: STATUS", data & ~STATUS_EMPTY,
                STATUS_BIST_REFUSED | STATUS_FILTER_VALID);

    // refused while armed, capture unaffected
    note("BIST start while armed");
    command(CMD_ARM);
    expect_state(STATE_ARMED, 20.0, "BIST while armed");
    frame = directed_frame(0);
    send_frame(frame);
    command(CMD_BIST_START);
    spi_read(REG_STATUS, data);
    check_equal("BIST while armed: STATUS", data & ~STATUS_EMPTY,
                STATUS_BIST_REFUSED | STATUS_FILTER_VALID | STATE_ARMED);
    wait_bus_idle();
    wait_cycles(100);
    command(CMD_TRIGGER);

    // refused while triggered
    command(CMD_BIST_START);
    spi_read(REG_STATUS, data);
    check_equal("BIST while triggered: refused", data[4:3], 2'b01);
    collect_records(1, 40.0, records, "BIST while armed");
    if (records.size() == 1) begin
      check_record(records[0], frame, "BIST while armed");
    end
    command(CMD_STOP);
    expect_state(STATE_IDLE, 50.0, "BIST refused");

    // accepted with the capture reset held
    note("BIST start in IDLE with the capture reset held");
    ctrl_set(CTRL_CAP_RESET);
    command(CMD_BIST_START);
    spi_read(REG_STATUS, data);
    check_equal("BIST running: busy, refused cleared", data[5:3], 3'b010);

    // ARM refused while BIST runs
    command(CMD_ARM);
    spi_read(REG_STATUS, data);
    check_equal("ARM during BIST: busy, ARM refused, IDLE", {data[4], data[2:0]}, 4'b1100);
    wait_status(STATUS_BIST_BUSY | STATUS_BIST_DONE, STATUS_BIST_DONE, 200.0, matched);
    if (!matched) begin
      check_fail("BIST did not finish");
    end
    spi_read(REG_STATUS, data);
    check_equal("after BIST: STATUS", data & ~STATUS_EMPTY, STATUS_BIST_DONE | STATUS_ARM_REFUSED);
    reg_check(REG_BIST_FAIL, 32'h0);
    for (int macro = 0; macro < 9; macro++) begin
      reg_check(7'(REG_BIST_ADDR0 + macro), 32'h0);
    end
    if (captured.size() != 0) begin
      check_fail($sformatf("BIST: %0d records on the capture port", captured.size()));
    end

    // a port B read fault in each capture RAM, at one address
    bist_port_b_fault(0, 9'h0A5, 13, 1'b1);
    bist_port_b_fault(1, 9'h1C3, 30, 1'b0);

    // frames rejected until the table is written again
    note("capture after BIST with the filter table not written");
    ctrl_clear(CTRL_CAP_RESET);
    command(CMD_ARM);
    expect_state(STATE_ARMED, 20.0, "after BIST");
    random_traffic(SHORT_CHANNELS, 1);
    wait_bus_idle();
    wait_cycles(100);
    command(CMD_TRIGGER);
    wait_cycles(2000);
    if (captured.size() != 0) begin
      check_fail($sformatf("after BIST: %0d records with the filter table invalid", captured.size()));
    end
    command(CMD_STOP);
    expect_state(STATE_IDLE, 50.0, "after BIST");

    // table written again
    note("capture after the filter table is written again");
    filter_accept_all(SHORT_CHANNELS);
    spi_read(REG_STATUS, data);
    check_equal("FILTER_VALID after the table write", data[7], 1'b1);
    short_capture(SHORT_CHANNELS, "after BIST");
  endtask

  // Plant a fault in port B of one capture RAM: one bit of the word read at one address
  // stuck. BIST must flag that macro alone, with the faulty address as its first failing
  // one, since no other address fails. Capture RAM n is macro 7 + n.
  task automatic bist_port_b_fault(input int ram, input bit [8:0] address, input int bit_index,
                                   input bit value);
    logic [31:0] data;
    bit matched;
    string label = $sformatf("BIST with capture RAM %0d port B bit %0d stuck at %0d at 0x%03h",
                             ram, bit_index, value, address);
    note(label);
    port_b_fault_macro = ram;
    port_b_fault_address = int'(address);
    port_b_fault_bit = bit_index;
    port_b_fault_value = value;
    command(CMD_BIST_START);
    wait_status(STATUS_BIST_BUSY | STATUS_BIST_DONE, STATUS_BIST_DONE, 200.0, matched);
    if (!matched) begin
      check_fail({label, ": BIST did not finish"});
    end
    spi_read(REG_STATUS, data);
    check_equal({label, ": STATUS.BIST_FAIL"}, data[6], 1'b1);
    reg_check(REG_BIST_FAIL, 32'(1) << (7 + ram));
    for (int macro = 0; macro < 9; macro++) begin
      spi_read(7'(REG_BIST_ADDR0 + macro), data);
      check_equal($sformatf("%s: BIST_ADDR%0d", label, macro), data,
                  (macro == 7 + ram) ? 32'(address) : 32'h0);
    end
    port_b_fault_macro = -1;
  endtask

  // FlexRay TSS lengths on a triggered capture, on channels A and B. A star or coupler
  // truncates the TSS, so a receiver takes a low of 1 bit to gdTSSTransmitter + 1 bits
  // (16 at most). Each frame with a TSS of 1 to 16 bits gives one good record; a frame
  // with a TSS of 17 bits or more gives none. A frame with the bench's TSS follows each,
  // and gives one good record.
  task automatic test_flexray_tss();
    int taken[] = '{1, 2, 3, 4, 8, 15, 16};
    int refused[] = '{17, 18, 24};
    int tss_list[$];
    bus_frame frames[$];
    string labels[$];
    bit expected[$];
    capture_record records[$];
    bus_frame frame;
    int count;
    int record_index;

    note("FlexRay TSS of 1 to 16 bits taken, 17 bits and more refused, on channels A and B");
    chip_reset(RESET_MIN_NS);
    capture_setup(12'h300);
    captured.delete();
    command(CMD_ARM);
    expect_state(STATE_ARMED, 20.0, "FlexRay TSS");
    command(CMD_TRIGGER);
    expect_state(STATE_TRIGGERED, 20.0, "FlexRay TSS");

    // each TSS length, then a frame with the bench's TSS; identifiers 0x100 + length and
    // 0x200 + length tell the frames apart
    foreach (taken[index]) begin
      tss_list.push_back(taken[index]);
    end
    foreach (refused[index]) begin
      tss_list.push_back(refused[index]);
    end
    for (int channel = FLEXRAY_A; channel <= FLEXRAY_B; channel++) begin
      foreach (tss_list[index]) begin
        frame = new_flexray_frame(channel, 11'(12'h100 + tss_list[index]), 6'(index), 1);
        frame.tss_bits = tss_list[index];
        frames.push_back(frame);
        labels.push_back($sformatf("FlexRay %s, %0d-bit TSS", (channel == FLEXRAY_A) ? "A" : "B",
                                   tss_list[index]));
        expected.push_back(tss_list[index] <= 16);
        send_frame(frame);
        frame = new_flexray_frame(channel, 11'(12'h200 + tss_list[index]), 6'(index), 1);
        frames.push_back(frame);
        labels.push_back($sformatf("FlexRay %s, %0d-bit TSS after a %0d-bit TSS",
                                   (channel == FLEXRAY_A) ? "A" : "B", flexray_tss_bits,
                                   tss_list[index]));
        expected.push_back(1'b1);
        send_frame(frame);
      end
    end
    wait_bus_idle();
    wait_cycles(100);

    // one good record for each frame that is taken, none for a refused one, in order on
    // each channel
    count = 0;
    foreach (expected[index]) begin
      count += expected[index];
    end
    collect_records(count, 40.0, records, "FlexRay TSS");
    for (int channel = FLEXRAY_A; channel <= FLEXRAY_B; channel++) begin
      int previous = -1;
      foreach (frames[index]) begin
        if (frames[index].channel == channel) begin
          count = 0;
          foreach (records[candidate]) begin
            if (records[candidate].words[0][51:48] == channel
                && records[candidate].words[1][29:0] == frames[index].identifier()) begin
              count++;
              record_index = candidate;
            end
          end
          if (count != int'(expected[index])) begin
            check_fail($sformatf("%s: %0d records, expected %0d", labels[index], count,
                                 expected[index]));
          end else if (count == 1) begin
            check_record(records[record_index], frames[index], labels[index]);
            if (record_index < previous) begin
              check_fail($sformatf("%s: record out of order", labels[index]));
            end
            previous = record_index;
          end
        end
      end
    end
    command(CMD_STOP);
    expect_state(STATE_IDLE, 50.0, "FlexRay TSS");
  endtask

  // SPI run: first transfers after each reset, early and late select release, cut-short
  // transfers, side effects exactly once, reset values and write masks
  task automatic test_spi();
    logic [31:0] data;
    logic [47:0] received;
    logic [47:0] released;
    register_info_t info;
    bit [31:0] expected;
    int cut_clocks[5] = '{1, 8, 9, 20, 39};
    int unused_sample[6] = '{'h0D, 'h1F, 'h2D, 'h3F, 'h55, 'h7F};

    // a write as the first transfer after rst_n
    note("write as the first transfer after rst_n");
    chip_reset(RESET_MIN_NS);
    spi_write(REG_FILT_ADDR, 32'h0000_005A);
    spi_read(REG_FILT_ADDR, data);
    check_equal("first write after rst_n", data, 32'h5A);

    // a read as the first transfer after rst_n
    note("read as the first transfer after rst_n");
    chip_reset(RESET_MIN_NS);
    spi_read(REG_ID, data);
    check_equal("first read after rst_n", data, ID_VALUE);

    // transfers while rst_n is low are ignored
    note("transfers while rst_n is low");
    spi_write(REG_FILT_ADDR, 32'h0000_0066);
    rst_n = 1'b0;
    spi_write(REG_FILT_ADDR, 32'h0000_0099);
    spi_read(REG_FILT_ADDR, data);
    chip_reset(RESET_MIN_NS);
    spi_read(REG_FILT_ADDR, data);
    check_equal("write while rst_n low", data, 32'h0);

    // cut-short writes and reads, each followed by a transfer at minimum high time
    note("cut-short transfers");
    spi_write(REG_FILT_ADDR, 32'h0000_0011);
    foreach (cut_clocks[index]) begin
      int clocks = cut_clocks[index];
      spi_transfer({1'b1, REG_FILT_ADDR, 32'h0000_00EE, 8'b0} >> (48 - clocks), clocks, 5.0,
                   received, released);
      spi_read(REG_FILT_ADDR, data);
      check_equal($sformatf("write cut after %0d clocks", clocks), data, 32'h11);
    end
    spi_transfer({1'b0, REG_ID, 40'b0} >> 18, 30, 5.0, received, released);
    spi_read(REG_ID, data);
    check_equal("read after a cut-short read", data, ID_VALUE);

    // select released 5 ns and 50 ns after the last edge
    note("spi_cs_n raised 5 ns and 50 ns after the last edge");
    spi_write(REG_FILT_ADDR, 32'h0000_0042, 5.0);
    spi_read(REG_FILT_ADDR, data);
    check_equal("write released after 5 ns", data, 32'h42);
    spi_write(REG_FILT_ADDR, 32'h0000_0024, 50.0);
    spi_read(REG_FILT_ADDR, data);
    check_equal("write released after 50 ns", data, 32'h24);

    // side effect exactly once: a second ARM would be refused
    note("CMD.ARM made exactly once");
    ctrl_write(32'h0000_0000);
    spi_write(REG_CMD, CMD_ARM, 5.0);
    spi_read(REG_STATUS, data);
    check_equal("ARM released after 5 ns: STATE and ARM_REFUSED", data[2:0], 3'b001);
    command(CMD_STOP);
    expect_state(STATE_IDLE, 20.0, "stop while armed");
    spi_write(REG_CMD, CMD_ARM, 50.0);
    spi_read(REG_STATUS, data);
    check_equal("ARM released after 50 ns: STATE and ARM_REFUSED", data[2:0], 3'b001);

    // a refused ARM sets ARM_REFUSED, reads leave it, an accepted ARM clears it
    command(CMD_ARM);
    spi_read(REG_STATUS, data);
    check_equal("second ARM: refused", data[2:0], 3'b101);
    spi_read(REG_STATUS, data);
    check_equal("STATUS read twice", data[2:0], 3'b101);
    command(CMD_STOP);
    expect_state(STATE_IDLE, 20.0, "stop after refused ARM");
    command(CMD_ARM);
    spi_read(REG_STATUS, data);
    check_equal("ARM accepted after a refusal", data[2:0], 3'b001);
    command(CMD_STOP);
    expect_state(STATE_IDLE, 20.0, "stop");

    // filter write and read back through the data registers
    note("CMD.FILT_WRITE and CMD.FILT_READ");
    filter_write(3, 7, 30'h1234_5678, 30'h0F0F_0F0F, 1'b1);
    spi_write(REG_FILT_DATA_LO, 32'h0);
    spi_write(REG_FILT_DATA_HI, 32'h0);
    spi_write(REG_CMD, CMD_FILT_READ, 5.0);
    reg_check(REG_FILT_DATA_LO, {1'b1, 1'b0, 30'h1234_5678});
    reg_check(REG_FILT_DATA_HI, {2'b0, 30'h0F0F_0F0F});
    spi_read(REG_STATUS, data);
    check_equal("FILTER_VALID after CMD.FILT_WRITE", data[7], 1'b1);

    // reset values of every register
    note("reset values");
    chip_reset(RESET_MIN_NS);
    check_reset_values("spi run");

    // Write ones to every register except CMD and to a sample of unused addresses, and
    // zeros to one register of each kind.
    note("write masks");
    for (int address = 0; address < 128; address++) begin
      info = register_info(7'(address));
      if (address != REG_CMD && (info.used || address inside {unused_sample})) begin
        spi_write(7'(address), 32'hFFFF_FFFF);
        spi_read(7'(address), data);
        expected = info.writable ? info.write_mask : info.reset_value;
        check_equal($sformatf("0x%02h after writing ones", address), data & info.check_mask,
                    expected & info.check_mask);
        if (info.writable && !(address inside {[7'h28 : 7'h3F], [7'h42 : 7'h4F]})) begin
          spi_write(7'(address), 32'h0);
          spi_read(7'(address), data);
          check_equal($sformatf("0x%02h after writing zeros", address), data, 32'h0);
        end
      end
    end
    reg_check(REG_CMD, 32'h0);
  endtask
