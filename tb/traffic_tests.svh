// Traffic runs

  import gomti_scoreboard::scoreboard;

  // frame shapes
  localparam int SHAPE_SHORTEST = 0;
  localparam int SHAPE_MIXED = 1;
  localparam int SHAPE_LONG = 2;
  localparam int SHAPE_FULL_RATE = 3;

  // CAN bit times of the traffic runs in clk cycles, the shortest supported
  localparam int TRAFFIC_NOMINAL = 16;

  // cycles from a CAN frame's end on the wire to trig_in in the full_rings run
  localparam int TAIL_PHASE = 3;

  // Shortest frame with its gap, in bits, at which each bus carries the most frames. A
  // classic base CAN frame without data has 44 bits through its end of frame, the stuff
  // bit that its dominant RTR, IDE, r0 and DLC bits force, and 3 bits of intermission. A
  // FlexRay frame without payload has a 3-bit TSS, the FSS, eight header and trailer
  // bytes of 10 bits with their BSS, the 2-bit FES and the 11-bit channel idle delimiter.
  // A 64-byte Ethernet frame has 8 bytes of preamble and SFD and a 12-byte gap.
  localparam int CAN_SHORTEST_BITS = 48;
  localparam int FLEXRAY_SHORTEST_BITS = 97;
  localparam int ETHERNET_SHORTEST_BITS = 672;
  localparam real ETHERNET_BIT = 10.0;

  // Bus load that the workload window must reach on every channel, as a share of the bus
  // maximum. The CAN model adds one clk cycle to each frame (0.13% at 16 cycles a bit),
  // and the count is exact otherwise. A CAN or FlexRay frame one bit too long, or an
  // Ethernet frame one byte too long, falls below 99%.
  localparam real WORKLOAD_LOAD_MIN = 0.99;

  // bus timing of the workload run: TSS and gaps at their minimum, less the bit or
  // reference clock cycle that the FlexRay and RMII models wait before a queued frame
  localparam int WORKLOAD_TSS_BITS = 3;
  localparam int WORKLOAD_FLEXRAY_GAP = 10;
  localparam int WORKLOAD_ETHERNET_GAP = 47;

  // traffic run state
  scoreboard board;
  gomti_model::model_config setting;
  bit feed_enable[CHANNELS];
  int feed_shape[CHANNELS];

  // select a traffic run by name
  task automatic run_traffic_test(input string name, output bit found);
    found = 1'b1;
    case (name)
      "workload": test_workload(1'b0);
      "workload_staggered": test_workload(1'b1);
      "merge_order": test_merge_order();
      "cut_frames": test_cut_frames();
      "full_rings": test_full_rings();
      "ethernet_drain": test_ethernet_drain();
      "stop_rearm": test_stop_rearm();
      "trigger_commit": test_trigger_commit();
      "errors": test_errors();
      "bus_corners": test_bus_corners();
      default: found = 1'b0;
    endcase
  endtask

  // CTRL in the chip and in the model
  task automatic traffic_ctrl(input bit [31:0] value);
    ctrl_write(value);
    setting.channel_enable = value[27:16];
    setting.rmii_reset = value[1];
    setting.discard_error = value[2];
    setting.trigger_pin_enable = value[3];
    setting.stop_pin_enable = value[4];
    board.model.set_config(cycle_count, setting);
  endtask

  // Reset the chip, set bit times and accept-all filters on the channels, and enable
  // them. Every run starts here.
  task automatic traffic_begin(input string name, input bit [11:0] channels, input int nominal);
    note($sformatf("%s: channels %03h, CAN bit time %0d cycles", name, channels, nominal));
    chip_reset(200.0);
    board = new(name);
    setting = new();
    sent_log.delete();
    captured.delete();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      feed_enable[channel] = 1'b0;
      feed_shape[channel] = SHAPE_SHORTEST;
    end

    // bit times and filters
    for (int channel = 0; channel < CAN_CHANNELS; channel++) begin
      set_can_timing(channel, nominal, nominal * 3 / 4, nominal, nominal * 3 / 4);
      setting.can_nominal_cycles[channel] = nominal;
      setting.can_nominal_sample[channel] = nominal * 3 / 4;
    end
    filter_accept_all(channels);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channels[channel]) begin
        setting.accept_all(channel);
      end
    end
    setting.filter_valid = 1'b1;

    // release both software resets
    traffic_ctrl(32'(channels) << CTRL_CHAN_EN_LSB);
  endtask

  // one command, and its moment for the model
  task automatic traffic_command(input bit [31:0] bits);
    command(bits);
    if (bits & CMD_ARM) begin
      void'(board.model.add_event(gomti_model::EVENT_ARM, cycle_count - 5, cycle_count));
    end
    if (bits & CMD_TRIGGER) begin
      void'(board.model.add_event(gomti_model::EVENT_TRIGGER_COMMAND, cycle_count - 5, cycle_count));
    end
    if (bits & CMD_STOP) begin
      void'(board.model.add_event(gomti_model::EVENT_STOP_COMMAND, cycle_count - 5, cycle_count));
    end
  endtask

  // trigger, stop and sync pins
  task automatic traffic_trig_pin();
    longint rise;
    pulse_trig_in(rise);
    void'(board.model.add_event(gomti_model::EVENT_TRIGGER_PIN, rise, rise + 1));
  endtask

  task automatic traffic_stop_pin();
    longint rise;
    pulse_stop_in(rise);
    void'(board.model.add_event(gomti_model::EVENT_STOP_PIN, rise, rise + 1));
  endtask

  task automatic traffic_sync_pin();
    longint rise;
    pulse_sync_in(rise);
    void'(board.model.add_event(gomti_model::EVENT_SYNC, rise, rise + 1));
  endtask

  // Read STATUS and check it against the model. The register is sampled within 8 clk
  // cycles of the 8th SCK edge, which is 40 edges (2 us) before the read ends.
  task automatic traffic_status(input string label, output logic [31:0] status);
    bit [3:0] allowed;
    longint sample_lo;
    longint sample_hi;
    spi_read(REG_STATUS, status);
    sample_hi = cycle_count - 220;
    sample_lo = cycle_count - 240;
    board.take_sent();
    board.model.predict();
    allowed = board.model.possible_states(sample_lo, sample_hi);
    if (!allowed[status[1:0]]) begin
      check_fail($sformatf("%s: STATUS.STATE %0d, model allows %b", label, status[1:0], allowed));
    end
    if (status[2] != board.model.arm_refused_at(sample_lo)) begin
      check_fail($sformatf("%s: STATUS.ARM_REFUSED %b", label, status[2]));
    end
    if (status[7:3] != 5'b10000) begin
      check_fail($sformatf("%s: STATUS BIST and filter bits %b, expected 10000", label, status[7:3]));
    end
  endtask

  // poll STATUS until IDLE, and tell the model when it was seen
  task automatic traffic_wait_idle(input string label, input real timeout_us);
    logic [31:0] status;
    realtime deadline = $realtime + timeout_us * 1000.0;
    status = 32'h3;
    while (status[1:0] != STATE_IDLE && $realtime < deadline) begin
      traffic_status(label, status);
    end
    if (status[1:0] != STATE_IDLE) begin
      check_fail($sformatf("%s: not IDLE after %0.0f us", label, timeout_us));
      return;
    end
    void'(board.model.add_event(gomti_model::EVENT_IDLE_SEEN, cycle_count - 240, cycle_count - 220));
    if (!status[8]) begin
      check_fail($sformatf("%s: STATUS.EMPTY low in IDLE", label));
    end
    if (trig_out !== 1'b0) begin
      check_fail($sformatf("%s: trig_out high in IDLE", label));
    end
  endtask

  // read TRIG_TIME, check it against the model's window and narrow the model with it
  task automatic traffic_trigger_time(input string label);
    logic [31:0] low;
    logic [31:0] high;
    longint value;
    longint window_lo;
    longint window_hi;
    int session;
    spi_read(REG_TRIG_TIME_LO, low);
    spi_read(REG_TRIG_TIME_HI, high);
    value = longint'({high[15:0], low});
    board.take_sent();
    board.model.predict();
    session = board.model.sessions.size() - 1;
    if (session < 0 || !board.model.sessions[session].triggered()) begin
      check_fail($sformatf("%s: the model has no trigger", label));
      return;
    end
    board.model.trigger_window(session, window_lo, window_hi);
    if (value < window_lo || value > window_hi || high[31:16] != 0) begin
      check_fail($sformatf("%s: TRIG_TIME %0d outside %0d to %0d", label, value, window_lo, window_hi));
    end else begin
      note($sformatf("%s: TRIG_TIME %0d within %0d to %0d", label, value, window_lo, window_hi));
      board.model.observe_trigger_time(session, value);
    end
    if (trig_out !== 1'b1) begin
      check_fail($sformatf("%s: trig_out low after the trigger", label));
    end
  endtask

  // shortest frame of a channel's bus
  function automatic bus_frame shortest_frame(input int channel);
    if (channel < CAN_CHANNELS) begin
      return new_can_frame(channel, 29'($urandom), 1'b0, 1'b0, 1'b0, 4'd0);
    end
    if (channel < ETHERNET_0) begin
      return new_flexray_frame(channel, 11'($urandom_range(1, 2047)), 6'($urandom), 0);
    end
    return new_ethernet_frame(channel, 64, 16'($urandom));
  endfunction

  // stuff bits of a classic base CAN frame from its SOF through its CRC
  function automatic int can_stuff_count(input bus_frame frame);
    bit [33:0] stuffed = {1'b0, frame.id[10:0], frame.rtr, 2'b00, frame.dlc, can_classic_crc(frame)};
    bit level = 1'b1;
    int run = 0;
    int count = 0;
    for (int index = 33; index >= 0; index--) begin
      if (stuffed[index] == level) begin
        run++;
      end else begin
        level = stuffed[index];
        run = 1;
      end
      if (run == 5) begin
        count++;
        level = !level;
        run = 1;
      end
    end
    return count;
  endfunction

  // Frame of the fewest bits on its bus. A CAN frame without data takes a random
  // identifier among those that need only the one forced stuff bit (676 of 2,048).
  function automatic bus_frame full_rate_frame(input int channel);
    bus_frame frame;
    if (channel >= CAN_CHANNELS) begin
      return shortest_frame(channel);
    end
    do begin
      frame = new_can_frame(channel, 29'($urandom), 1'b0, 1'b0, 1'b0, 4'd0);
    end while (can_stuff_count(frame) > 1);
    return frame;
  endfunction

  // frame of random size and format
  function automatic bus_frame mixed_frame(input int channel);
    bit ide = 1'($urandom);
    bit fdf = 1'($urandom);
    if (channel < CAN_CHANNELS) begin
      return new_can_frame(channel, 29'($urandom), ide, fdf, 1'($urandom), 4'($urandom_range(0, fdf ? 12 : 8)));
    end
    if (channel < ETHERNET_0) begin
      return new_flexray_frame(channel, 11'($urandom_range(1, 2047)), 6'($urandom), $urandom_range(0, 12));
    end
    return new_ethernet_frame(channel, $urandom_range(64, 200), 16'($urandom));
  endfunction

  // Queue a frame on its bus. The queue is extended by assignment because Verilator 5.046
  // drops the earlier elements when push_back() acts on send_queue[channel].
  task automatic traffic_send(input bus_frame frame);
    frame.send_order = frame_sequence;
    frame_sequence++;
    frame.sent = 1'b0;
    send_queue[frame.channel] = {send_queue[frame.channel], frame};
  endtask

  // next frame for a fed channel
  function automatic bus_frame feed_frame(input int channel);
    case (feed_shape[channel])
      SHAPE_MIXED: return mixed_frame(channel);
      SHAPE_FULL_RATE: return full_rate_frame(channel);
      SHAPE_LONG: begin
        if (channel >= ETHERNET_0) begin
          return new_ethernet_frame(channel, 128, 16'($urandom));
        end
        return mixed_frame(channel);
      end
      default: return shortest_frame(channel);
    endcase
  endfunction

  // Keep a frame waiting on each channel of the set, so the bus runs at full load.
  task automatic feed_start(input bit [11:0] channels, input int shape);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channels[channel] && !feed_enable[channel]) begin
        feed_enable[channel] = 1'b1;
        feed_shape[channel] = shape;
        feed_channel(channel);
      end
    end
  endtask

  task automatic feed_channel(input int channel);
    fork
      begin
        while (feed_enable[channel]) begin
          if (send_queue[channel].size() == 0) begin
            traffic_send(feed_frame(channel));
          end
          wait_cycles(8);
        end
      end
    join_none
  endtask

  // stop feeding and wait for the last frames to end
  task automatic feed_stop();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      feed_enable[channel] = 1'b0;
    end
    wait_cycles(16);
    wait_bus_idle();
  endtask

  // wait until the capture port has been quiet for a while
  task automatic traffic_port_quiet(input int quiet_cycles, input real timeout_us);
    int quiet = 0;
    realtime deadline = $realtime + timeout_us * 1000.0;
    while (quiet < quiet_cycles && $realtime < deadline) begin
      @(posedge clk);
      quiet = (cap_valid === 1'b1) ? 0 : quiet + 1;
    end
    if (quiet < quiet_cycles) begin
      check_fail($sformatf("capture port still busy after %0.0f us", timeout_us));
    end
  endtask

  // wait for frames to reach the chip's rings
  task automatic wait_frames(input int channel, input int count);
    int seen = 0;
    int last_size = 0;
    while (seen < count) begin
      @(posedge clk);
      if (sent_log.size() != last_size) begin
        foreach (sent_log[index]) begin
          if (index >= last_size && sent_log[index].channel == channel) begin
            seen++;
          end
        end
        last_size = sent_log.size();
      end
    end
  endtask

  // Power virus: every bus at full load with shortest frames, every filter hit, a
  // trigger on full rings, and the port streaming through the drain of the backlog.
  // The workload run starts the eight CAN channels in the same cycle. Their frames are all
  // of one length, so their headers keep meeting the ends of the Ethernet frames at the one
  // filter engine; served lowest channel first, the frozen RTL of 02f39e6 gave Ethernet
  // port 1's verdict after its next frame had started and lost the record framing. The
  // workload_staggered case (outside the run list) starts them an eighth of a frame apart.
  task automatic test_workload(input bit stagger);
    string name = stagger ? "workload_staggered" : "workload";
    realtime drain_start;
    realtime drain_end;
    longint idle;
    traffic_begin(name, 12'hFFF, TRAFFIC_NOMINAL);
    flexray_tss_bits = WORKLOAD_TSS_BITS;
    idle_gap[FLEXRAY_A] = WORKLOAD_FLEXRAY_GAP;
    idle_gap[FLEXRAY_B] = WORKLOAD_FLEXRAY_GAP;
    idle_gap[ETHERNET_0] = WORKLOAD_ETHERNET_GAP;
    idle_gap[ETHERNET_1] = WORKLOAD_ETHERNET_GAP;
    traffic_command(CMD_ARM);
    feed_start(12'hF00, SHAPE_FULL_RATE);
    for (int channel = 0; channel < CAN_CHANNELS; channel++) begin
      feed_start(12'(1) << channel, SHAPE_FULL_RATE);
      if (stagger) begin
        wait_cycles(CAN_SHORTEST_BITS * TRAFFIC_NOMINAL / CAN_CHANNELS);
      end
    end

    // fill every ring past its size; FlexRay fills last, at 2 words in 97 bits
    wait_frames(FLEXRAY_B, 136);
    traffic_command(CMD_TRIGGER);
    traffic_trigger_time(name);

    // keep the load on until well after the backlog has drained
    wait_cycles(50000);
    feed_stop();
    traffic_port_quiet(2000, 2000.0);
    board.check();

    // port idle cycles over the drain of the records held at the trigger
    board.drain_window(0, drain_start, drain_end);
    if (drain_start < 0.0 || drain_end < drain_start) begin
      check_fail("workload: no drain of the records held at the trigger");
      return;
    end
    idle = u_capture.idle_cycles_between(drain_start, drain_end);
    $display("FIGURE port_idle_cycles %0d", idle);
    $display("FIGURE drain_start_ns %0.0f", drain_start);
    $display("FIGURE drain_end_ns %0.0f", drain_end);
    if (idle != 0) begin
      check_fail($sformatf("workload: %0d idle cap_clk cycles during the drain", idle));
    end
    workload_window(drain_start, drain_end);
  endtask

  // most frames a channel's bus carries in a time, at its bit rate
  function automatic real bus_maximum(input int channel, input real span_ns);
    if (channel < CAN_CHANNELS) begin
      return span_ns / (CAN_SHORTEST_BITS * can_nominal_cycles[channel] * clk_period);
    end
    if (channel < ETHERNET_0) begin
      return span_ns / (FLEXRAY_SHORTEST_BITS * flexray_bit[channel - FLEXRAY_A]);
    end
    return span_ns / (ETHERNET_SHORTEST_BITS * ETHERNET_BIT);
  endfunction

  // Hold the power window to the power-virus case: each bus's frame rate against its
  // maximum, every frame that ended in the window accepted by the filter, and the port
  // busy in every cap_clk cycle. Frames in the window count by their starts, each frame
  // by the part of its start-to-start period inside the window. The filter's hits count
  // at the port: a frame left a record, or is one of the drops that the next record of
  // its channel counts; a shortfall in that count is taken as a miss inside the window.
  task automatic workload_window(input realtime window_start, input realtime window_end);
    real span_ns = window_end - window_start;
    int ended_total = 0;
    int hit_total = 0;
    longint busy;
    longint idle;
    note($sformatf("workload window: %0.0f to %0.0f ns (%0.1f us)", window_start, window_end,
                   span_ns / 1000.0));

    for (int channel = 0; channel < CHANNELS; channel++) begin
      bus_frame list[$];
      real frames_in = 0.0;
      real most = bus_maximum(channel, span_ns);
      int ended = 0;
      int hits = 0;
      int run = 0;
      int run_inside = 0;
      foreach (board.sent[index]) begin
        if (board.sent[index].channel == channel) begin
          list = {list, board.sent[index]};
        end
      end

      // frames started in the window
      if (list.size() < 2 || list[0].sof_time > window_start ||
          list[list.size() - 1].sof_time < window_end) begin
        check_fail($sformatf("workload window: channel %0d has no frames on both sides of the window",
                             channel));
        continue;
      end
      for (int index = 0; index + 1 < list.size(); index++) begin
        realtime period = list[index + 1].sof_time - list[index].sof_time;
        realtime from_time = (list[index].sof_time > window_start) ? list[index].sof_time : window_start;
        realtime to_time = (list[index + 1].sof_time < window_end) ? list[index + 1].sof_time : window_end;
        if (to_time > from_time) begin
          frames_in += (to_time - from_time) / period;
        end
      end

      // frames ended in the window that the filter accepted
      foreach (list[index]) begin
        bit in_window = list[index].eof_time >= window_start && list[index].eof_time <= window_end;
        int record = board.record_of(list[index]);
        ended += int'(in_window);
        if (record < 0) begin
          run++;
          run_inside += int'(in_window);
        end else begin
          int missed = run - int'(board.records[record].words[1][63:48]);
          if (missed > run_inside) begin
            missed = run_inside;
          end
          hits += int'(in_window) + run_inside - ((missed > 0) ? missed : 0);
          run = 0;
          run_inside = 0;
        end
      end
      ended_total += ended;
      hit_total += hits;

      note($sformatf("workload window: channel %0d %s %0.2f of at most %0.2f frames (%0.1f%%), %0.1f kframes/s, filter hits %0d of %0d",
                     channel, (channel < CAN_CHANNELS) ? "CAN" : (channel < ETHERNET_0) ? "FlexRay" : "RMII",
                     frames_in, most, 100.0 * frames_in / most, frames_in / span_ns * 1.0e6, hits, ended));
      if (frames_in < WORKLOAD_LOAD_MIN * most) begin
        check_fail($sformatf("workload window: channel %0d at %0.1f%% of its bus maximum, below %0.0f%%",
                             channel, 100.0 * frames_in / most, 100.0 * WORKLOAD_LOAD_MIN));
      end
      if (hits != ended || ended == 0) begin
        check_fail($sformatf("workload window: channel %0d filter hits %0d of %0d ended frames",
                             channel, hits, ended));
      end
    end

    // capture port
    busy = u_capture.word_cycles_between(window_start, window_end);
    idle = u_capture.idle_cycles_between(window_start, window_end);
    note($sformatf("workload window: filter hits %0d of %0d frames (%0.1f%%), capture port busy %0d of %0d cap_clk cycles (%0.1f%%)",
                   hit_total, ended_total, 100.0 * hit_total / ((ended_total > 0) ? ended_total : 1),
                   busy, busy + idle, 100.0 * busy / ((busy + idle > 0) ? busy + idle : 1)));
    if (busy == 0 || idle != 0) begin
      check_fail($sformatf("workload window: capture port busy %0d of %0d cap_clk cycles", busy,
                           busy + idle));
    end
  endtask

  // wait for a clk edge and step past it, so a frame queued now starts at the next falling
  // edge with the cycle count read here
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // wait until the capture port has sent a number of records
  task automatic wait_records(input int count, input int timeout_cycles);
    int waited = 0;
    while (u_capture.record_count < count && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (u_capture.record_count < count) begin
      check_fail($sformatf("capture port: %0d records after %0d cycles, expected %0d",
                           u_capture.record_count, timeout_cycles, count));
    end
  endtask

  // record with a given port index among those not yet checked, or null
  function automatic capture_record captured_record(input int index);
    foreach (captured[position]) begin
      if (captured[position].index == index) begin
        return captured[position];
      end
    end
    return null;
  endfunction

  // Two frames on the channels of one ring macro, the upper channel's older, and a trigger
  // from trig_in on a cycle of the given parity. Both rings ask for a header read at the
  // trigger and the lower channel's goes first, so the first decision must wait for the
  // upper channel's head.
  task automatic shared_macro_trigger(input int lower, input bit parity);
    bus_frame upper_frame = shortest_frame(lower + 1);
    bus_frame lower_frame = shortest_frame(lower);
    capture_record first;
    int first_index;
    traffic_command(CMD_ARM);
    traffic_send(upper_frame);
    wait_cycles(20);
    traffic_send(lower_frame);
    wait_frame_sent(upper_frame);
    wait_frame_sent(lower_frame);
    wait_cycles(300);

    // trigger on a cycle of the given parity
    first_index = u_capture.record_count;
    next_cycle();
    if (cycle_count[0] != parity) begin
      next_cycle();
    end
    traffic_trig_pin();
    wait_records(first_index + 2, 2000);
    first = captured_record(first_index);
    if (first == null || first.words[0][51:48] != 4'(lower + 1)) begin
      check_fail($sformatf("shared macro %0d: first record after the trigger not from channel %0d",
                           lower / 2, lower + 1));
    end else begin
      note($sformatf("shared macro %0d: channel %0d first, trigger on parity %0d", lower / 2,
                     lower + 1, parity));
    end
  endtask

  // An older frame on channel 0 and a younger one on channel 2, neither with payload and
  // both at one bit time, placed so that the older one ends offset cycles after the
  // younger one. The port is idle, so the merge decides as soon as a head is loaded.
  task automatic commit_pair(input int offset);
    bus_frame older = new_can_frame(0, 29'($urandom), 1'b1, 1'b0, 1'b0, 4'd0);
    bus_frame younger = new_can_frame(2, 29'($urandom), 1'b0, 1'b0, 1'b0, 4'd0);
    longint older_start;
    longint younger_start;
    older.commit_aligned = 1'b1;
    younger.commit_aligned = 1'b1;

    // start the older frame, then the younger one so that the ends fall as asked
    next_cycle();
    older_start = cycle_count;
    younger_start = older_start + g_can[0].u_can_bus.frame_cycles(older) - offset -
                    g_can[2].u_can_bus.frame_cycles(younger);
    traffic_send(older);
    while (cycle_count < younger_start) begin
      next_cycle();
    end
    traffic_send(younger);
    wait_frame_sent(older);
    wait_frame_sent(younger);
    note($sformatf("commit pair: older end %0d cycles after the younger one",
                   older.eof_cycle - younger.eof_cycle));
    wait_cycles(200);
  endtask

  // frames on a channel and the next one that start in the same cycle, so their keys tie
  task automatic tie_pair(input int lower, input int id);
    bus_frame left = new_can_frame(lower, 29'(id), 1'b0, 1'b0, 1'b0, 4'd2);
    bus_frame right = new_can_frame(lower + 1, 29'(id), 1'b0, 1'b0, 1'b0, 4'd2);
    while (send_queue[lower].size() != 0 || send_queue[lower + 1].size() != 0 ||
           bus_busy[lower] || bus_busy[lower + 1]) begin
      @(posedge clk);
    end
    traffic_send(left);
    traffic_send(right);
    wait_cycles(4);
  endtask

  // Count the pairs of records with equal stamps on a channel and the next one, and fail
  // when there is none or the upper one went first.
  function automatic void check_ties(input int lower);
    int pairs = 0;
    foreach (board.records[early]) begin
      for (int late = early + 1; late < board.records.size(); late++) begin
        bit [63:0] first_word = board.records[early].words[0];
        bit [63:0] second_word = board.records[late].words[0];
        if (first_word[47:0] != second_word[47:0]) begin
          continue;
        end
        if (first_word[51:48] == 4'(lower) && second_word[51:48] == 4'(lower + 1)) begin
          pairs++;
        end else if (first_word[51:48] == 4'(lower + 1) && second_word[51:48] == 4'(lower)) begin
          check_fail($sformatf("tie: record %0d of channel %0d sent before record %0d of channel %0d",
                               board.records[early].index, lower + 1, board.records[late].index, lower));
        end
      end
    end
    if (pairs == 0) begin
      check_fail($sformatf("tie: no records of equal stamp on channels %0d and %0d", lower, lower + 1));
    end else begin
      note($sformatf("tie: %0d pairs of equal stamp on channels %0d and %0d, lower first", pairs,
                     lower, lower + 1));
    end
  endfunction

  // Order at the merge. At a trigger on each ring macro the upper channel holds the oldest
  // record. During a drain with the port idle, an older record on channel 0 commits from
  // eight cycles before to three after a younger one on channel 2. Then mixed bus rates
  // with channel 0 holding the 40 oldest records and channel 1 the next 5, and channels
  // started in the same cycle so their keys tie.
  task automatic test_merge_order();
    int rates[CAN_CHANNELS] = '{16, 16, 24, 24, 40, 64, 100, 160};
    int offsets[8] = '{-8, -4, -2, -1, 0, 1, 2, 3};
    traffic_begin("merge_order", 12'hFFF, TRAFFIC_NOMINAL);
    traffic_ctrl(32'hFFF << CTRL_CHAN_EN_LSB | CTRL_TRIG_PIN_EN);

    // a trigger with the oldest record on the upper channel of each ring macro
    for (int lower = 0; lower < CHANNELS; lower += 2) begin
      shared_macro_trigger(lower, 1'(lower / 2));
      if (lower < CHANNELS - 2) begin
        traffic_command(CMD_STOP);
        traffic_wait_idle("shared macro", 50.0);
      end
    end

    // commits on two rings close together while the port is idle
    foreach (offsets[step]) begin
      commit_pair(offsets[step]);
    end
    traffic_command(CMD_STOP);
    traffic_wait_idle("commit pairs", 50.0);

    // mixed bus rates
    for (int channel = 0; channel < CAN_CHANNELS; channel++) begin
      set_can_timing(channel, rates[channel], rates[channel] * 3 / 4, 16, 12);
      setting.can_nominal_cycles[channel] = rates[channel];
      setting.can_nominal_sample[channel] = rates[channel] * 3 / 4;
    end
    board.model.set_config(cycle_count, setting);
    traffic_command(CMD_ARM);

    // channel 0 alone, then channel 1 alone: long runs of the oldest records
    feed_start(12'h001, SHAPE_SHORTEST);
    wait_frames(0, 40);
    feed_stop();
    feed_start(12'h002, SHAPE_SHORTEST);
    wait_frames(1, 5);
    feed_stop();

    // channels 0 and 1 started together
    for (int count = 0; count < 2; count++) begin
      tie_pair(0, 200 + count);
    end

    // every channel at its own rate, channels 2 and 3 started together
    feed_start(12'hFF3, SHAPE_MIXED);
    for (int count = 0; count < 4; count++) begin
      tie_pair(2, 100 + count);
    end
    wait_frames(11, 8);

    // trigger while traffic continues, then let it drain
    traffic_command(CMD_TRIGGER);
    traffic_trigger_time("merge_order");
    wait_cycles(8000);
    feed_stop();
    traffic_port_quiet(1000, 1000.0);
    board.check();
    check_ties(0);
    check_ties(2);
  endtask

  // Frames past the 128-byte limit: 1,518-byte Ethernet and 254-byte FlexRay frames keep
  // their first 128 bytes with the cut flag; 128 bytes fit and 129 are cut.
  task automatic test_cut_frames();
    bus_frame frame;
    traffic_begin("cut_frames", 12'hF01, TRAFFIC_NOMINAL);
    traffic_command(CMD_ARM);

    // Ethernet: 1,518, 128, 129 and 127 bytes on port 0, the reverse on port 1
    traffic_send(new_ethernet_frame(ETHERNET_0, 1518, 16'h0800));
    traffic_send(new_ethernet_frame(ETHERNET_0, 128, 16'h86DD));
    traffic_send(new_ethernet_frame(ETHERNET_0, 129, 16'h0806));
    traffic_send(new_ethernet_frame(ETHERNET_0, 127, 16'h88F7));
    traffic_send(new_ethernet_frame(ETHERNET_1, 127, 16'h88F7));
    traffic_send(new_ethernet_frame(ETHERNET_1, 129, 16'h0806));
    traffic_send(new_ethernet_frame(ETHERNET_1, 128, 16'h86DD));
    traffic_send(new_ethernet_frame(ETHERNET_1, 1518, 16'h0800));

    // FlexRay: 254 bytes on A; 128 and 130 bytes on B
    traffic_send(new_flexray_frame(FLEXRAY_A, 11'd17, 6'd3, 127));
    traffic_send(new_flexray_frame(FLEXRAY_B, 11'd18, 6'd4, 64));
    traffic_send(new_flexray_frame(FLEXRAY_B, 11'd19, 6'd5, 65));

    // CAN FD at its largest, which is never cut
    frame = new_can_frame(0, 29'h1ABCDEF, 1'b1, 1'b1, 1'b1, 4'd15);
    traffic_send(frame);
    wait_bus_idle();

    // trigger on the held records and drain
    traffic_command(CMD_TRIGGER);
    traffic_trigger_time("cut_frames");
    traffic_port_quiet(1000, 500.0);
    traffic_command(CMD_STOP);
    traffic_wait_idle("cut_frames", 50.0);
    board.check();
  endtask

  // One frame of one shape on every CAN channel, channel c starting c cycles after channel
  // 0, so that the ends and commits follow one cycle apart. Gives channel 0's frame.
  task automatic lockstep_round(input int shape, output bus_frame lead);
    bus_frame template = (shape == SHAPE_SHORTEST) ? shortest_frame(0) : mixed_frame(0);
    bit busy = 1'b1;

    // wait for every CAN bus to be idle
    while (busy) begin
      @(posedge clk);
      busy = 1'b0;
      for (int channel = 0; channel < CAN_CHANNELS; channel++) begin
        busy |= (send_queue[channel].size() > 0) | bus_busy[channel];
      end
    end

    // queue copies of the frame a cycle apart
    for (int channel = 0; channel < CAN_CHANNELS; channel++) begin
      bus_frame frame = new_can_frame(channel, template.id, template.ide, template.fdf,
                                      template.brs, template.dlc);
      frame.data = template.data;
      next_cycle();
      traffic_send(frame);
      if (channel == 0) begin
        lead = frame;
      end
    end
  endtask

  // Check the words of the records that a CAN ring holds at the trigger, with 2-word
  // records at its tail. After each commit the ring moves its tail past those records
  // until a longest record fits, which leaves 237 or 238 words. A last record whose tail
  // move the trigger cuts short, or that commits after the trigger, adds its 2 words.
  // Gives the words held.
  function automatic int check_ring_full(input int channel, input longint trigger_cycle);
    int kept = gomti_model::RING_WORDS - gomti_model::LARGEST_RECORD;
    int words = 0;
    foreach (board.records[index]) begin
      gomti_model::model_frame frame = board.record_frame[index];
      if (frame != null && frame.channel == channel && frame.eof_cycle < trigger_cycle) begin
        words += board.records[index].words.size();
      end
    end
    if (words < kept - 1 || words > kept + 2) begin
      check_fail($sformatf("full ring: channel %0d held %0d words at the trigger, expected %0d to %0d",
                           channel, words, kept - 1, kept + 2));
    end else begin
      note($sformatf("full ring: channel %0d held %0d words at the trigger", channel, words));
    end
    return words;
  endfunction

  // Every CAN and Ethernet ring full and overwriting at the trigger, with records of mixed
  // sizes, so the first copies must hold the newest records intact and the capture FIFO
  // fills during the drain. The eight CAN channels send the same frames a cycle apart and
  // end with 2-word records, so each commit moves the tail, and trig_in rises at eight
  // successive phases of the last commit and its tail move. The FlexRay rings need 150,000
  // cycles to wrap; the workload run covers them.
  task automatic test_full_rings();
    bus_frame lead;
    longint rise;
    int words;
    traffic_begin("full_rings", 12'hCFF, TRAFFIC_NOMINAL);
    traffic_ctrl(32'hCFF << CTRL_CHAN_EN_LSB | CTRL_TRIG_PIN_EN);
    traffic_command(CMD_ARM);
    feed_start(12'hC00, SHAPE_MIXED);

    // CAN fills at 2 words in about 800 cycles: enough 2-word records that the ring wraps
    // even if the larger ones that follow are short, then 2-word records again
    repeat (110) lockstep_round(SHAPE_SHORTEST, lead);
    repeat (15) lockstep_round(SHAPE_MIXED, lead);
    repeat (4) lockstep_round(SHAPE_SHORTEST, lead);

    // trigger from trig_in at a set time after channel 0's last end
    while (lead.eof_cycle == 0 || cycle_count < lead.eof_cycle + TAIL_PHASE) begin
      next_cycle();
    end
    pulse_trig_in(rise);
    void'(board.model.add_event(gomti_model::EVENT_TRIGGER_PIN, rise, rise + 1));
    note($sformatf("full_rings: trig_in at cycle %0d, channel 0 ended at %0d", rise, lead.eof_cycle));
    traffic_trigger_time("full_rings");

    // keep every bus loaded through the drain
    feed_start(12'h0FF, SHAPE_MIXED);
    wait_cycles(6000);
    feed_stop();
    traffic_port_quiet(1000, 1000.0);
    board.check();
    for (int channel = 0; channel < CAN_CHANNELS; channel++) begin
      words = check_ring_full(channel, rise);

      // Channel 0 has committed its last record when fifo_mode rises, and the tail read
      // that follows is in flight, so the read is abandoned and that record frees none.
      if (channel == 0 && words <= gomti_model::RING_WORDS - gomti_model::LARGEST_RECORD) begin
        check_fail($sformatf("ring_trigger_during_overwrite: channel 0 held %0d words; the trigger missed its last commit, or the tail read in flight freed a record",
                             words));
      end
    end
  endtask

  // Both Ethernet ports at full load, a trigger on full rings, and frames arriving while
  // the drain copies back to back; every frame is checked word by word. At the trigger
  // both ports carry 1,518-byte frames: port 1's well under way, port 0's started 40
  // cycles before trig_in rose. Each ring kept room for a longest record beyond its commit
  // pointer, so both frames have room and are kept with the cut flag. Then a ring that
  // fills after the trigger drops frames and counts them.
  task automatic test_ethernet_drain();
    bus_frame kept_frame = new_ethernet_frame(ETHERNET_1, 1518, 16'h0800);
    bus_frame late_frame = new_ethernet_frame(ETHERNET_0, 1518, 16'h86DD);
    bus_frame open_frames[2];
    longint rise;
    int index;
    traffic_begin("ethernet_drain", 12'hC00, TRAFFIC_NOMINAL);
    traffic_ctrl(32'hC00 << CTRL_CHAN_EN_LSB | CTRL_TRIG_PIN_EN);
    traffic_command(CMD_ARM);
    feed_start(12'hC00, SHAPE_LONG);
    wait_frames(ETHERNET_1, 20);

    // 1,518-byte frames after the queued ones, port 1's well under way when port 0's starts
    feed_enable[ETHERNET_0] = 1'b0;
    feed_enable[ETHERNET_1] = 1'b0;
    traffic_send(kept_frame);
    wait_frame_started(kept_frame);
    wait_cycles(700);
    traffic_send(late_frame);
    wait_frame_started(late_frame);

    // trigger on full rings from trig_in
    while (cycle_count < late_frame.sof_cycle + 40) begin
      next_cycle();
    end
    pulse_trig_in(rise);
    void'(board.model.add_event(gomti_model::EVENT_TRIGGER_PIN, rise, rise + 1));
    traffic_trigger_time("ethernet_drain");

    // mixed frames through the drain
    feed_start(12'hC00, SHAPE_MIXED);
    wait_cycles(20000);
    feed_stop();
    traffic_port_quiet(1000, 1000.0);
    board.check();

    // the two 1,518-byte frames
    open_frames = '{kept_frame, late_frame};
    foreach (open_frames[frame]) begin
      index = board.record_of(open_frames[frame]);
      if (index < 0) begin
        check_fail($sformatf("ethernet_drain: the 1,518-byte frame of channel %0d open at the trigger is missing",
                             open_frames[frame].channel));
      end else if (board.records[index].words[0][FLAG_CUT] !== 1'b1 ||
                   board.records[index].words[0][59:52] !== 8'd128) begin
        check_fail($sformatf("ethernet_drain: record %0d of the open 1,518-byte frame has word 0 0x%h",
                             board.records[index].index, board.records[index].words[0]));
      end
    end

    ring_full_fifo_drop();
  endtask

  // FIFO mode drops. The eight CAN rings and Ethernet port 1 take older records first,
  // more than the capture FIFO holds, and port 0 fills its ring with 13 records of 18
  // words (234 words). After the trigger port 0 sends 64-byte frames back to back. The
  // first is admitted and leaves the ring without room for a longest record, and port 0's
  // records leave last, so the frames that start before its oldest record has been copied
  // are dropped at their start. Each must leave no record, and the channel's next record
  // must carry the drop flag and the number dropped since its last record.
  task automatic ring_full_fifo_drop();
    string label = "ring_full_fifo_drop";
    bus_frame frame;
    bus_frame after[$];
    longint rise;
    int index;
    int dropped = 0;
    int total = 0;
    int largest = 0;
    traffic_begin(label, 12'hCFF, TRAFFIC_NOMINAL);
    traffic_ctrl(32'hCFF << CTRL_CHAN_EN_LSB | CTRL_TRIG_PIN_EN);
    traffic_command(CMD_ARM);

    // older records: 48 2-word records on each CAN ring, port 1's ring full of 18-word ones
    feed_start(12'h0FF, SHAPE_FULL_RATE);
    feed_start(12'h800, SHAPE_LONG);
    wait_frames(0, 48);
    feed_stop();

    // port 0's ring holds 234 words, short of the 238 at which it stops admitting frames
    repeat (13) begin
      frame = new_ethernet_frame(ETHERNET_0, 128, 16'($urandom));
      traffic_send(frame);
    end
    wait_frame_sent(frame);
    wait_cycles(200);
    pulse_trig_in(rise);
    void'(board.model.add_event(gomti_model::EVENT_TRIGGER_PIN, rise, rise + 1));
    traffic_trigger_time(label);

    // shortest frames on port 0 through the drain
    feed_start(12'h400, SHAPE_SHORTEST);
    wait_cycles(12000);
    feed_stop();
    traffic_port_quiet(1000, 1000.0);
    board.check();

    // port 0's frames that started after the trigger, in order
    foreach (board.sent[position]) begin
      if (board.sent[position].channel == ETHERNET_0 && board.sent[position].sof_cycle > rise) begin
        after.push_back(board.sent[position]);
      end
    end

    // each frame leaves a record or is counted in the channel's next record
    foreach (after[position]) begin
      index = board.record_of(after[position]);
      if (index < 0) begin
        dropped++;
        continue;
      end
      if (board.records[index].words[0][FLAG_DROP] !== (dropped != 0) ||
          board.records[index].words[1][63:48] !== 16'(dropped)) begin
        check_fail($sformatf("%s: record %0d has drop flag %b and count %0d after %0d frames dropped",
                             label, board.records[index].index, board.records[index].words[0][FLAG_DROP],
                             board.records[index].words[1][63:48], dropped));
      end else if (dropped != 0) begin
        note($sformatf("%s: record %0d carries the drop flag and %0d frames dropped", label,
                       board.records[index].index, dropped));
      end
      total += dropped;
      largest = (dropped > largest) ? dropped : largest;
      dropped = 0;
    end
    if (dropped != 0) begin
      check_fail($sformatf("%s: %0d frames dropped after port 0's last record", label, dropped));
    end
    if (largest < 2) begin
      check_fail($sformatf("%s: %0d of %0d frames dropped, none counted two or more in one record",
                           label, total, after.size()));
    end else begin
      note($sformatf("%s: %0d of port 0's %0d frames after the trigger dropped, up to %0d in one count",
                     label, total, after.size(), largest));
    end
  endtask

  // Stop during a drain, ARM refused while draining, re-arm, a stop while armed, a second
  // trigger from the pin, and sync_in during a drain.
  task automatic test_stop_rearm();
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    longint value;
    longint window_lo;
    longint window_hi;
    traffic_begin("stop_rearm", 12'hD03, TRAFFIC_NOMINAL);

    // first capture: fill the Ethernet rings, trigger, stop while the backlog drains
    traffic_command(CMD_ARM);
    feed_start(12'hD03, SHAPE_LONG);
    wait_frames(ETHERNET_1, 18);
    traffic_command(CMD_TRIGGER);
    traffic_command(CMD_STOP);
    traffic_status("stop during the drain", status);
    if (status[1:0] != STATE_STOPPING) begin
      check_fail($sformatf("stop during the drain: state %0d, expected STOPPING", status[1:0]));
    end

    // ARM while stopping is refused
    traffic_command(CMD_ARM);
    traffic_status("arm while stopping", status);
    if (!status[2]) begin
      check_fail("arm while stopping: ARM_REFUSED not set");
    end

    // sync_in during the drain latches the time and nothing else
    traffic_sync_pin();
    spi_read(REG_SYNC_TIME_LO, low);
    spi_read(REG_SYNC_TIME_HI, high);
    value = longint'({high[15:0], low});
    if (!board.model.sync_window(cycle_count, window_lo, window_hi) ||
        value < window_lo || value > window_hi) begin
      check_fail($sformatf("SYNC_TIME %0d outside %0d to %0d", value, window_lo, window_hi));
    end
    traffic_wait_idle("first drain", 200.0);

    // second capture: re-arm, then stop_in while armed empties the rings unsent
    traffic_command(CMD_ARM);
    traffic_status("re-armed", status);
    traffic_ctrl(32'(setting.channel_enable) << CTRL_CHAN_EN_LSB | CTRL_STOP_PIN_EN | CTRL_TRIG_PIN_EN);
    wait_frames(ETHERNET_0, 4);
    traffic_stop_pin();
    wait_cycles(20);
    traffic_status("stop while armed", status);

    // third capture: trigger from the pin, stop from the pin during its drain
    traffic_command(CMD_ARM);
    wait_frames(ETHERNET_0, 6);
    traffic_trig_pin();
    wait_cycles(20);
    traffic_trigger_time("pin trigger");
    traffic_stop_pin();
    traffic_status("pin stop", status);
    traffic_wait_idle("second drain", 200.0);
    feed_stop();
    traffic_port_quiet(500, 100.0);
    board.check();
  endtask

  // one trigger condition in the chip and in the model
  task automatic traffic_condition(input int condition, input bit [11:0] channels,
                                   input bit [29:0] id, input bit [29:0] id_mask,
                                   input bit [7:0] byte_mask, input bit [63:0] data);
    spi_write(reg_trig_id(condition), 32'(id));
    spi_write(reg_trig_id_mask(condition), 32'(id_mask));
    spi_write(reg_trig_data_lo(condition), data[31:0]);
    spi_write(reg_trig_data_hi(condition), data[63:32]);
    spi_write(reg_trig_cfg(condition), {4'b0, channels, byte_mask, 8'h01});
    setting.condition_enable[condition] = 1'b1;
    setting.condition_channels[condition] = channels;
    setting.condition_id[condition] = id;
    setting.condition_id_mask[condition] = id_mask;
    setting.condition_byte_mask[condition] = byte_mask;
    setting.condition_data[condition] = data;
    board.model.set_config(cycle_count, setting);
  endtask

  // disable a trigger condition
  task automatic traffic_condition_off(input int condition);
    spi_write(reg_trig_cfg(condition), 32'h0);
    setting.condition_enable[condition] = 1'b0;
    board.model.set_config(cycle_count, setting);
  endtask

  // Ethernet frame whose first eight bytes are given
  function automatic bus_frame ethernet_with_head(input int channel, input int frame_bytes,
                                                  input bit [63:0] head);
    bus_frame frame = new(channel);
    bit [31:0] fcs;
    for (int index = 0; index < frame_bytes - 4; index++) begin
      frame.data.push_back((index < 8) ? head[8 * index +: 8] : 8'($urandom));
    end
    frame.data[12] = 8'h08;
    frame.data[13] = 8'h00;
    fcs = ethernet_fcs(frame.data);
    for (int index = 0; index < 4; index++) begin
      frame.data.push_back(fcs[8 * index +: 8]);
    end
    return frame;
  endfunction

  // Frame-match triggers: a 128-byte Ethernet frame on full rings, identifier and mask
  // on CAN with a byte that a short frame lacks, then the pin and the command, and every
  // leading byte position on both Ethernet ports.
  task automatic test_trigger_commit();
    logic [31:0] status;
    bit [63:0] head = 64'h1122_3344_5566_7788;
    bit [63:0] spread = 64'h8040_2010_0804_0201;
    bus_frame frame;
    traffic_begin("trigger_commit", 12'hC0F, TRAFFIC_NOMINAL);

    // frame match on Ethernet port 0, all eight leading bytes
    traffic_condition(0, 12'h400, 30'h0, 30'h0, 8'hFF, head);
    traffic_command(CMD_ARM);
    feed_start(12'hC00, SHAPE_LONG);
    wait_frames(ETHERNET_1, 18);

    // the same bytes on port 1, outside the channel set; seven of eight on port 0
    feed_enable[ETHERNET_0] = 1'b0;
    feed_enable[ETHERNET_1] = 1'b0;
    wait_cycles(16);
    traffic_send(ethernet_with_head(ETHERNET_1, 128, head));
    traffic_send(ethernet_with_head(ETHERNET_0, 128, head ^ 64'h0100_0000_0000_0000));
    wait_bus_idle();
    traffic_status("near misses", status);
    if (status[1:0] != STATE_ARMED) begin
      check_fail("near misses: a frame outside the condition triggered");
    end

    // the matching frame, with the rings full
    frame = ethernet_with_head(ETHERNET_0, 128, head);
    traffic_send(frame);
    feed_start(12'hC00, SHAPE_LONG);
    wait_frame_sent(frame);
    wait_cycles(400);
    traffic_trigger_time("Ethernet match");
    traffic_command(CMD_STOP);
    traffic_wait_idle("Ethernet match", 200.0);
    feed_stop();
    traffic_condition_off(0);

    // identifier and mask on CAN 0 and 1 with IDE compared, and payload byte 0
    traffic_condition(1, 12'h003, 30'h123, 30'h2000_07FF, 8'h01, 64'hAA);
    traffic_command(CMD_ARM);
    feed_start(12'h00F, SHAPE_SHORTEST);
    wait_cycles(3000);
    frame = new_can_frame(0, 29'h123, 1'b0, 1'b0, 1'b0, 4'd0);
    traffic_send(frame);
    frame = new_can_frame(2, 29'h123, 1'b0, 1'b0, 1'b0, 4'd1);
    frame.data[0] = 8'hAA;
    traffic_send(frame);
    frame = new_can_frame(1, 29'h7FC0123, 1'b1, 1'b0, 1'b0, 4'd1);
    frame.data[0] = 8'hAA;
    traffic_send(frame);
    wait_cycles(3000);
    traffic_status("CAN near misses", status);
    if (status[1:0] != STATE_ARMED) begin
      check_fail("CAN near misses: a frame outside the condition triggered");
    end
    frame = new_can_frame(1, 29'h123, 1'b0, 1'b0, 1'b0, 4'd3);
    frame.data[0] = 8'hAA;
    traffic_send(frame);
    wait_frame_sent(frame);
    wait_cycles(400);
    traffic_trigger_time("CAN match");
    traffic_command(CMD_STOP);
    traffic_wait_idle("CAN match", 100.0);

    // trig_in ignored without TRIG_PIN_EN, then a pin trigger
    traffic_command(CMD_ARM);
    wait_cycles(2000);
    traffic_trig_pin();
    traffic_status("pin disabled", status);
    if (status[1:0] != STATE_ARMED || trig_out !== 1'b0) begin
      check_fail("pin disabled: trig_in acted without TRIG_PIN_EN");
    end
    traffic_ctrl(32'(setting.channel_enable) << CTRL_CHAN_EN_LSB | CTRL_TRIG_PIN_EN);
    traffic_trig_pin();
    wait_cycles(20);
    traffic_trigger_time("pin trigger");
    traffic_command(CMD_STOP);
    traffic_wait_idle("pin trigger", 100.0);

    // command trigger, then a matching frame in FIFO mode carries no flag
    traffic_command(CMD_ARM);
    wait_cycles(2000);
    traffic_command(CMD_TRIGGER);
    traffic_trigger_time("command trigger");
    frame = new_can_frame(1, 29'h123, 1'b0, 1'b0, 1'b0, 4'd1);
    frame.data[0] = 8'hAA;
    traffic_send(frame);
    wait_frame_sent(frame);
    wait_cycles(2000);
    traffic_command(CMD_STOP);
    traffic_wait_idle("command trigger", 100.0);
    feed_stop();

    // Eight leading bytes on both Ethernet ports, each a different bit, so a byte
    // compared at another position misses. A frame with any one byte wrong misses on
    // either port.
    traffic_condition(2, 12'hC00, 30'h0, 30'h0, 8'hFF, spread);
    traffic_command(CMD_ARM);
    for (int index = 0; index < 8; index++) begin
      traffic_send(ethernet_with_head(ETHERNET_0, 64, spread ^ (64'hFF << (8 * index))));
      traffic_send(ethernet_with_head(ETHERNET_1, 64, spread ^ (64'hFF << (8 * (7 - index)))));
    end
    wait_bus_idle();
    traffic_status("Ethernet byte near misses", status);
    if (status[1:0] != STATE_ARMED) begin
      check_fail("Ethernet byte near misses: a frame with a wrong byte triggered");
    end

    // the match on port 1, then a match on port 0 in FIFO mode carries no flag
    frame = ethernet_with_head(ETHERNET_1, 64, spread);
    traffic_send(frame);
    wait_frame_sent(frame);
    wait_cycles(400);
    traffic_trigger_time("Ethernet port 1 match");
    frame = ethernet_with_head(ETHERNET_0, 64, spread);
    traffic_send(frame);
    wait_frame_sent(frame);
    wait_cycles(400);
    traffic_command(CMD_STOP);
    traffic_wait_idle("Ethernet port 1 match", 100.0);
    traffic_condition_off(2);
    traffic_port_quiet(500, 100.0);
    board.check();
  endtask

  // one filter table entry in the chip and in the model; FILT_DATA keeps its last value,
  // so a run of equal entries writes the data once
  task automatic traffic_filter(input int channel, input int entry, input bit [29:0] id,
                                input bit [29:0] mask, input bit valid, input bit same_data);
    if (!same_data) begin
      spi_write(REG_FILT_DATA_LO, {valid, 1'b0, id});
      spi_write(REG_FILT_DATA_HI, {2'b0, mask});
    end
    spi_write(REG_FILT_ADDR, 32'(channel * 16 + entry));
    command(CMD_FILT_WRITE);
    setting.set_filter(channel, entry, id, mask, valid);
  endtask

  // the frames of the error run on each bus
  task automatic queue_error_frames();
    bus_frame frame;
    error_kind_t can_errors[4] = '{ERROR_NONE, ERROR_CRC, ERROR_STUFF, ERROR_FORM};
    error_kind_t flexray_errors[4] = '{ERROR_NONE, ERROR_HEADER_CRC, ERROR_CRC, ERROR_FORM};
    error_kind_t ethernet_errors[4] = '{ERROR_NONE, ERROR_RX_ER, ERROR_CRC, ERROR_ODD_NIBBLE};
    for (int index = 0; index < 4; index++) begin
      // CAN 0: classic and FD frames with each error
      frame = new_can_frame(0, 29'($urandom), index[0], index[1], 1'b1, 4'(2 + index));
      frame.error = can_errors[index];
      traffic_send(frame);

      // CAN 1: filter passes identifiers 0x100 to 0x10F only
      traffic_send(new_can_frame(1, 29'(12'h100 + 4 * index), 1'b0, 1'b0, 1'b0, 4'd1));
      traffic_send(new_can_frame(1, 29'(12'h200 + index), 1'b0, 1'b0, 1'b0, 4'd1));

      // CAN 2 is disabled
      traffic_send(new_can_frame(2, 29'($urandom), 1'b0, 1'b0, 1'b0, 4'd2));

      // FlexRay on both channels
      frame = new_flexray_frame(FLEXRAY_A, 11'(40 + index), 6'(index), 4);
      frame.error = flexray_errors[index];
      traffic_send(frame);
      frame = new_flexray_frame(FLEXRAY_B, 11'(50 + index), 6'(index), 2);
      frame.error = flexray_errors[3 - index];
      traffic_send(frame);

      // Ethernet on both ports
      traffic_send(new_ethernet_frame(ETHERNET_0, 64 + 8 * index, 16'h0800, ethernet_errors[index]));
      traffic_send(new_ethernet_frame(ETHERNET_1, 72, 16'h0800, ethernet_errors[3 - index]));
    end

    // a frame too short for its header
    traffic_send(new_ethernet_frame(ETHERNET_0, 12, 16'h0000));
    traffic_send(new_ethernet_frame(ETHERNET_0, 64, 16'h0800));
  endtask

  // CRC, stuff and form errors on CAN, header and frame CRC and form errors on FlexRay,
  // rx_er, bad FCS and an odd nibble on Ethernet, with DISCARD_ERR 0 and then 1; filter
  // rejects on CAN 1 and a disabled CAN 2.
  task automatic test_errors();
    bit [31:0] channels = 32'hF03;
    traffic_begin("errors", 12'hF03, TRAFFIC_NOMINAL);

    // CAN 1 accepts 0x100 to 0x10F in entry 0; the other 15 entries are invalid
    traffic_filter(1, 0, 30'h100, 30'h7F0, 1'b1, 1'b0);
    for (int entry = 1; entry < 16; entry++) begin
      traffic_filter(1, entry, 30'h0, 30'h0, 1'b0, entry > 1);
    end
    board.model.set_config(cycle_count, setting);

    // errored frames kept with the flag
    traffic_command(CMD_ARM);
    traffic_command(CMD_TRIGGER);
    queue_error_frames();
    wait_bus_idle();
    wait_cycles(400);
    traffic_command(CMD_STOP);
    traffic_wait_idle("errors kept", 100.0);

    // errored frames discarded
    traffic_ctrl(channels << CTRL_CHAN_EN_LSB | CTRL_DISCARD_ERR);
    traffic_command(CMD_ARM);
    traffic_command(CMD_TRIGGER);
    queue_error_frames();
    wait_bus_idle();
    wait_cycles(400);
    traffic_command(CMD_STOP);
    traffic_wait_idle("errors discarded", 100.0);
    traffic_port_quiet(500, 100.0);
    board.check();
    discard_in_full_ring();
    reject_in_full_ring();
  endtask

  // Check that a channel's records are those of the newest count frames of a list, each
  // once
  function automatic void check_newest_kept(input string label, input bus_frame frames[$],
                                            input int count);
    int first = frames.size() - count;
    int channel_records = 0;
    foreach (frames[index]) begin
      int record = board.record_of(frames[index]);
      if (index >= first && record < 0) begin
        check_fail($sformatf("%s: frame %0d of %0d, held in the ring, not sent", label, index + 1,
                             frames.size()));
      end else if (index < first && record >= 0) begin
        check_fail($sformatf("%s: frame %0d of %0d sent, though the ring held only the newest %0d",
                             label, index + 1, frames.size(), count));
      end
    end
    foreach (board.records[index]) begin
      channel_records += int'(board.records[index].words[0][51:48] == 4'(frames[0].channel));
    end
    if (channel_records != count) begin
      check_fail($sformatf("%s: %0d records of channel %0d, expected %0d", label, channel_records,
                           frames[0].channel, count));
    end
  endfunction

  // A ring took a frame that leaves no record after frames, and a control ring the same
  // frames alone. The control's records are the newest that fit in a ring, and the first
  // ring sent every record that it held before the frame: the same newest ones.
  function automatic void check_held_sent(input string label, input bus_frame frames[$],
                                          input bus_frame control[$], input int words);
    int held = 0;
    int expected = (gomti_model::RING_WORDS - gomti_model::LARGEST_RECORD) / words;
    foreach (control[index]) begin
      held += int'(board.record_of(control[index]) >= 0);
    end
    note($sformatf("%s: channel %0d sent %0d records of %0d-word frames, channel %0d, which had the frame that leaves no record, %0d",
                   label, control[0].channel, held, words, frames[0].channel, board.records.size() - held));
    if (held != expected) begin
      check_fail($sformatf("%s: channel %0d's ring held %0d records of %0d words, expected the newest %0d",
                           label, control[0].channel, held, words, expected));
    end
    check_newest_kept($sformatf("%s, channel %0d", label, control[0].channel), control, held);
    check_newest_kept($sformatf("%s, channel %0d", label, frames[0].channel), frames, held);
  endfunction

  // A frame that leaves no record in a full ring, overwrite mode: 140 classic base frames
  // without data on CAN 0 at 16 cycles a bit fill its ring with 2-word records, then a
  // 64-byte CAN FD frame with a CRC error is discarded at its end under DISCARD_ERR. CAN 1
  // takes the same 140 frames at the same times, alone. Both send the newest 119.
  task automatic discard_in_full_ring();
    string label = "discard in a full ring";
    bus_frame frames[$];
    bus_frame control[$];
    bus_frame frame;
    traffic_begin(label, 12'h003, TRAFFIC_NOMINAL);
    traffic_ctrl(32'h003 << CTRL_CHAN_EN_LSB | CTRL_DISCARD_ERR);
    traffic_command(CMD_ARM);
    repeat (140) begin
      frame = shortest_frame(0);
      frames.push_back(frame);
      traffic_send(frame);
      frame = new_can_frame(1, frame.id, 1'b0, 1'b0, 1'b0, 4'd0);
      control.push_back(frame);
      traffic_send(frame);
    end
    frame = new_can_frame(0, 29'($urandom), 1'b0, 1'b1, 1'b1, 4'd15);
    frame.error = ERROR_CRC;
    traffic_send(frame);
    wait_bus_idle();
    wait_cycles(400);
    traffic_command(CMD_TRIGGER);
    traffic_trigger_time(label);
    traffic_command(CMD_STOP);
    traffic_wait_idle(label, 200.0);
    traffic_port_quiet(500, 100.0);
    board.check();
    check_held_sent(label, frames, control, 2);
  endtask

  // The same with filter rejects: both Ethernet ports accept EtherType 0x0800 alone, and 60
  // frames of 18 bytes fill their rings with 5-word records; then 3 frames of EtherType
  // 0x86DD on port 0 are rejected. Both send the newest 47.
  task automatic reject_in_full_ring();
    string label = "reject in a full ring";
    bus_frame frames[$];
    bus_frame control[$];
    bus_frame frame;
    traffic_begin(label, 12'hC00, TRAFFIC_NOMINAL);
    for (int channel = ETHERNET_0; channel <= ETHERNET_1; channel++) begin
      traffic_filter(channel, 0, 30'h0800, 30'h3FFF_FFFF, 1'b1, channel == ETHERNET_1);
    end
    for (int channel = ETHERNET_0; channel <= ETHERNET_1; channel++) begin
      for (int entry = 1; entry < 16; entry++) begin
        traffic_filter(channel, entry, 30'h0, 30'h0, 1'b0, channel == ETHERNET_1 || entry > 1);
      end
    end
    board.model.set_config(cycle_count, setting);
    traffic_command(CMD_ARM);
    repeat (60) begin
      frame = new_ethernet_frame(ETHERNET_0, 18, 16'h0800);
      frames.push_back(frame);
      traffic_send(frame);
      frame = new_ethernet_frame(ETHERNET_1, 18, 16'h0800);
      control.push_back(frame);
      traffic_send(frame);
    end
    repeat (3) begin
      traffic_send(new_ethernet_frame(ETHERNET_0, 18, 16'h86DD));
    end
    wait_bus_idle();
    wait_cycles(400);
    traffic_command(CMD_TRIGGER);
    traffic_trigger_time(label);
    traffic_command(CMD_STOP);
    traffic_wait_idle(label, 200.0);
    traffic_port_quiet(500, 100.0);
    board.check();
    check_held_sent(label, frames, control, 5);
  endtask

  // Classic CAN frame whose CRC ends in 101111. The CRC delimiter then makes the fifth
  // recessive bit in a row, and the ACK slot after it is not a stuff bit.
  function automatic bus_frame can_recessive_tail_frame(input int channel);
    bus_frame frame;
    bit [14:0] crc;
    do begin
      frame = new_can_frame(channel, 29'($urandom), 1'($urandom), 1'b0, 1'b0, 4'($urandom_range(1, 8)));
      crc = can_classic_crc(frame);
    end while (crc[5:0] != 6'b101111);
    return frame;
  endfunction

  // Classic CAN frame with eight data bytes and a stuff error right after its DLC. With an
  // identifier ending in binary 10, the control field ends in exactly four recessive bits,
  // so the second bit after it is the error.
  function automatic bus_frame can_early_error_frame(input int channel, input bit [10:0] id);
    bus_frame frame = new_can_frame(channel, 29'(id), 1'b0, 1'b0, 1'b0, 4'd15);
    frame.error = ERROR_STUFF;
    return frame;
  endfunction

  // Start a frame on one of CAN channels 0 and 1, and the same frame on the other two
  // cycles later. The filter engine is then still busy with the first when the second
  // gives its header, so the second frame's verdict comes after its early end.
  task automatic late_verdict_pair(input int late_channel, input bit [10:0] late_id);
    wait_bus_idle();
    wait_cycles(200);
    traffic_send(can_early_error_frame(1 - late_channel, late_id));
    wait_cycles(2);
    traffic_send(can_early_error_frame(late_channel, late_id));
    wait_bus_idle();
  endtask

  // Bus corner cases on a triggered capture: CAN frames whose CRC ends in recessive bits,
  // each followed by a frame in the third bit of intermission; on CAN 0 and 1 a frame
  // after a rejected or an accepted one whose verdict comes after its end; FlexRay at
  // bit rates off by the clock tolerance. The FlexRay TSS lengths of test_flexray_tss come
  // first, on a capture of their own.
  task automatic test_bus_corners();
    real flexray_offsets[2] = '{-0.003, 0.003};
    bus_frame invalid[$];
    bus_frame valid[$];
    test_flexray_tss();
    traffic_begin("bus_corners", 12'h3FF, TRAFFIC_NOMINAL);
    traffic_command(CMD_ARM);
    traffic_command(CMD_TRIGGER);
    traffic_trigger_time("bus_corners");

    // recessive CRC ends and starts in the third bit of intermission on every CAN channel
    for (int channel = 0; channel < CAN_CHANNELS; channel++) begin
      can_early_start[channel] = 1'b1;
      for (int count = 0; count < 3; count++) begin
        traffic_send(can_recessive_tail_frame(channel));
      end
      traffic_send(new_can_frame(channel, 29'($urandom), 1'b0, 1'b0, 1'b0, 4'd2));
    end
    wait_bus_idle();
    for (int channel = 0; channel < CAN_CHANNELS; channel++) begin
      can_early_start[channel] = 1'b0;
    end

    // flags in end of frame on every CAN channel
    can_eof_flags(invalid, valid);

    // CAN 0 and 1 accept 0x100 to 0x10F in entry 0, the other 15 entries are invalid
    for (int channel = 0; channel < 2; channel++) begin
      traffic_filter(channel, 0, 30'h100, 30'h7F0, 1'b1, 1'b0);
      for (int entry = 1; entry < 16; entry++) begin
        traffic_filter(channel, entry, 30'h0, 30'h0, 1'b0, entry > 1);
      end
    end
    board.model.set_config(cycle_count, setting);

    // late verdicts after a rejected frame and after an accepted one, on each channel
    for (int late_channel = 0; late_channel < 2; late_channel++) begin
      traffic_send(new_can_frame(late_channel, 29'h201, 1'b0, 1'b0, 1'b0, 4'd1));
      late_verdict_pair(late_channel, 11'h102);
      traffic_send(new_can_frame(late_channel, 29'h101, 1'b0, 1'b0, 1'b0, 4'd1));
      late_verdict_pair(late_channel, 11'h202);
    end

    // FlexRay bit times 0.3 % short and then 0.3 % long, the sum of the 0.15 % clock
    // tolerances of transmitter and receiver
    foreach (flexray_offsets[step]) begin
      flexray_bit[0] = FLEXRAY_BIT * (1.0 + flexray_offsets[step]);
      flexray_bit[1] = flexray_bit[0];
      for (int count = 0; count < 2; count++) begin
        traffic_send(new_flexray_frame(FLEXRAY_A, 11'(60 + count), 6'(count), 16));
        traffic_send(new_flexray_frame(FLEXRAY_B, 11'(70 + count), 6'(count), 16));
      end
      wait_bus_idle();
    end
    flexray_bit[0] = FLEXRAY_BIT;
    flexray_bit[1] = FLEXRAY_BIT;

    // drain and check
    wait_cycles(400);
    traffic_command(CMD_STOP);
    traffic_wait_idle("bus_corners", 100.0);
    traffic_port_quiet(500, 100.0);
    board.check();
    check_eof_records(invalid, valid);
  endtask

  // a copy of a CAN frame, as its transmitter sends it again
  function automatic bus_frame can_again(input bus_frame frame);
    bus_frame copy = new_can_frame(frame.channel, frame.id, frame.ide, frame.fdf, frame.brs, frame.dlc);
    copy.data = frame.data;
    return copy;
  endfunction

  // On each CAN channel c: a classic frame with another node's error flag from EOF bit
  // 1 + c % 6, and an FD frame with one from EOF bit 6 - c % 6, each flag 6 to 12 bits
  // long, each frame followed by its retransmission; then a frame with an overload flag
  // in EOF bit 7, which leaves it valid, and a frame after it. Over the eight channels
  // each EOF bit from 1 to 6 ends a classic and an FD frame. Channels 4 to 7 start each
  // next frame in the third bit of intermission.
  task automatic can_eof_flags(output bus_frame invalid[$], output bus_frame valid[$]);
    bus_frame frame;
    for (int channel = 0; channel < CAN_CHANNELS; channel++) begin
      can_early_start[channel] = channel >= 4;

      // classic, then FD
      for (int fd = 0; fd < 2; fd++) begin
        frame = new_can_frame(channel, 29'($urandom), 1'(channel + fd), 1'(fd), 1'(channel / 2),
                              4'(fd ? 9 + channel % 7 : 1 + channel));
        frame.error = ERROR_EOF;
        frame.eof_flag_bit = fd ? 6 - channel % 6 : 1 + channel % 6;
        frame.eof_flag_length = fd ? 12 - channel % 7 : 6 + channel % 7;
        invalid.push_back(frame);
        traffic_send(frame);
        frame = can_again(frame);
        valid.push_back(frame);
        traffic_send(frame);
      end

      // overload flag in EOF bit 7, then another frame
      frame = new_can_frame(channel, 29'($urandom), 1'b0, 1'(channel), 1'b1, 4'd3);
      frame.eof_flag_bit = 7;
      frame.eof_flag_length = 6 + channel % 2;
      valid.push_back(frame);
      traffic_send(frame);
      frame = new_can_frame(channel, 29'($urandom), 1'b1, 1'b0, 1'b0, 4'd2);
      valid.push_back(frame);
      traffic_send(frame);
    end
    wait_bus_idle();
    for (int channel = 0; channel < CAN_CHANNELS; channel++) begin
      can_early_start[channel] = 1'b0;
    end
  endtask

  // A CAN frame invalidated in its end of frame leaves no record or one with the error
  // flag; its retransmission, and a frame with an overload flag, leave one good record.
  function automatic void check_eof_records(input bus_frame invalid[$], input bus_frame valid[$]);
    int good = 0;
    foreach (invalid[index]) begin
      int record = board.record_of(invalid[index]);
      if (record >= 0 && board.records[record].words[0][FLAG_ERROR] !== 1'b1) begin
        string format = invalid[index].fdf ? "FD" : "classic";
        check_fail($sformatf("EOF: channel %0d %s frame with an error flag from EOF bit %0d left record %0d without the error flag",
                             invalid[index].channel, format, invalid[index].eof_flag_bit,
                             board.records[record].index));
      end
    end
    foreach (valid[index]) begin
      int record = board.record_of(valid[index]);
      string format = valid[index].fdf ? "FD" : "classic";
      string overload = (valid[index].eof_flag_bit == 7) ? " with an overload flag in EOF bit 7" : "";
      if (record < 0) begin
        check_fail($sformatf("EOF: channel %0d %s frame%s left no record", valid[index].channel,
                             format, overload));
      end else if (board.records[record].words[0][FLAG_ERROR] !== 1'b0) begin
        check_fail($sformatf("EOF: channel %0d %s frame%s left record %0d with the error flag",
                             valid[index].channel, format, overload, board.records[record].index));
      end else begin
        good++;
      end
    end
    note($sformatf("EOF: %0d frames invalidated in end of frame, %0d of %0d good frames recorded good",
                   invalid.size(), good, valid.size()));
  endfunction
