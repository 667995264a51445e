// Gomti-TCU reference model
package gomti_model;

  // chip sizes
  localparam int CHANNELS = 12;
  localparam int CAN_CHANNELS = 8;
  localparam int ETHERNET_0 = 10;
  localparam int RING_WORDS = 256;
  localparam int LARGEST_RECORD = 18;
  localparam int FILTER_ENTRIES = 16;
  localparam int CONDITIONS = 4;
  localparam int KEY_WIDTH = 28;
  localparam int DROP_LIMIT = 65535;

  // capture states
  localparam int STATE_IDLE = 0;
  localparam int STATE_ARMED = 1;
  localparam int STATE_TRIGGERED = 2;
  localparam int STATE_STOPPING = 3;

  // Bench cycles count clk edges from the rise of rst_n, and the time counter starts a
  // few edges later behind the reset synchronizer, so chip time is bench time minus an
  // offset in this range.
  localparam longint TIME_OFFSET_MIN = 0;
  localparam longint TIME_OFFSET_MAX = 4;

  // Latency windows in clk cycles from the bench's point on the pins to the chip's
  // action. The interface gives no exact figure for these, so they are bounds on what a
  // receiver, synchronizer and filter queue can take.
  localparam longint STAMP_EARLY = 2;
  localparam longint STAMP_LATE_CAN_EXTRA = 8;
  localparam longint STAMP_LATE_FLEXRAY = 40;
  localparam longint STAMP_LATE_ETHERNET = 32;
  localparam longint COMMIT_LATE = 160;
  localparam longint COMMIT_EARLY_FLEXRAY = 24;
  localparam longint PIN_LATENCY_MIN = 1;
  localparam longint PIN_LATENCY_MAX = 6;
  localparam longint COMMAND_LATENCY_MIN = 0;
  localparam longint COMMAND_LATENCY_MAX = 10;

  // A merge decision samples the heads at least four edges after its winner's commit,
  // three for the head load and one for stage 1, so a record committed up to three
  // cycles after the winner's is still in that decision.
  localparam longint DECISION_AFTER_COMMIT = 3;

  // event kinds
  typedef enum int {
    EVENT_ARM,
    EVENT_TRIGGER_COMMAND,
    EVENT_TRIGGER_PIN,
    EVENT_STOP_COMMAND,
    EVENT_STOP_PIN,
    EVENT_SYNC,
    EVENT_CAPTURE_RESET,
    EVENT_IDLE_SEEN
  } event_kind_t;

  // trigger kinds
  typedef enum int {
    TRIGGER_NONE,
    TRIGGER_FRAME,
    TRIGGER_COMMAND,
    TRIGGER_PIN
  } trigger_kind_t;

  // key compare modulo 2^K, with the stale rule and ties to the lower channel
  function automatic bit record_older(longint stamp_a, int channel_a, longint stamp_b,
                                      int channel_b, longint now);
    bit [KEY_WIDTH-1:0] key_a;
    bit [KEY_WIDTH-1:0] key_b;
    bit [KEY_WIDTH-1:0] difference;
    bit stale_a;
    bit stale_b;
    key_a = KEY_WIDTH'(stamp_a);
    key_b = KEY_WIDTH'(stamp_b);
    stale_a = (now - stamp_a) > (longint'(1) << (KEY_WIDTH - 2));
    stale_b = (now - stamp_b) > (longint'(1) << (KEY_WIDTH - 2));

    // stale heads first, in channel order
    if (stale_a != stale_b) begin
      return stale_a;
    end
    if (stale_a) begin
      return channel_a < channel_b;
    end

    // equal keys go to the lower channel
    if (key_a == key_b) begin
      return channel_a < channel_b;
    end
    difference = key_a - key_b;
    return difference[KEY_WIDTH-1];
  endfunction

  // words of a record with this many stored bytes
  function automatic int record_words(int stored_bytes);
    return 2 + (stored_bytes + 7) / 8;
  endfunction

  // Configuration as written over SPI. A frame is judged by the configuration in force
  // at its start.
  class model_config;
    longint from_cycle;
    bit [11:0] channel_enable;
    bit filter_valid;
    bit [63:0] filter_entry[CHANNELS][FILTER_ENTRIES];
    bit discard_error;
    bit rmii_reset;
    bit trigger_pin_enable;
    bit stop_pin_enable;
    bit condition_enable[CONDITIONS];
    bit [7:0] condition_byte_mask[CONDITIONS];
    bit [11:0] condition_channels[CONDITIONS];
    bit [29:0] condition_id[CONDITIONS];
    bit [29:0] condition_id_mask[CONDITIONS];
    bit [63:0] condition_data[CONDITIONS];
    int can_nominal_cycles[CAN_CHANNELS];
    int can_nominal_sample[CAN_CHANNELS];

    function new();
      from_cycle = 0;
      channel_enable = '0;
      filter_valid = 1'b0;
      discard_error = 1'b0;
      rmii_reset = 1'b1;
      trigger_pin_enable = 1'b0;
      stop_pin_enable = 1'b0;
      foreach (filter_entry[channel, entry]) begin
        filter_entry[channel][entry] = '0;
      end
      foreach (condition_enable[condition]) begin
        condition_enable[condition] = 1'b0;
        condition_byte_mask[condition] = '0;
        condition_channels[condition] = '0;
        condition_id[condition] = '0;
        condition_id_mask[condition] = '0;
        condition_data[condition] = '0;
      end
      foreach (can_nominal_cycles[channel]) begin
        can_nominal_cycles[channel] = 230;
        can_nominal_sample[channel] = 184;
      end
    endfunction

    // copy for a later change
    function model_config copy();
      model_config result = new();
      result.from_cycle = from_cycle;
      result.channel_enable = channel_enable;
      result.filter_valid = filter_valid;
      result.filter_entry = filter_entry;
      result.discard_error = discard_error;
      result.rmii_reset = rmii_reset;
      result.trigger_pin_enable = trigger_pin_enable;
      result.stop_pin_enable = stop_pin_enable;
      result.condition_enable = condition_enable;
      result.condition_byte_mask = condition_byte_mask;
      result.condition_channels = condition_channels;
      result.condition_id = condition_id;
      result.condition_id_mask = condition_id_mask;
      result.condition_data = condition_data;
      result.can_nominal_cycles = can_nominal_cycles;
      result.can_nominal_sample = can_nominal_sample;
      return result;
    endfunction

    // one filter entry
    function void set_filter(int channel, int entry, bit [29:0] id, bit [29:0] mask,
                             bit valid = 1'b1);
      filter_entry[channel][entry] = {2'b00, mask, valid, 1'b0, id};
    endfunction

    // accept everything on a channel
    function void accept_all(int channel);
      for (int entry = 0; entry < FILTER_ENTRIES; entry++) begin
        filter_entry[channel][entry] = '0;
      end
      set_filter(channel, 0, '0, '0);
    endfunction

    // acceptance filter
    function bit filter_accepts(int channel, bit [29:0] id);
      bit [29:0] entry_id;
      bit [29:0] entry_mask;
      if (!filter_valid) begin
        return 1'b0;
      end
      for (int entry = 0; entry < FILTER_ENTRIES; entry++) begin
        entry_id = filter_entry[channel][entry][29:0];
        entry_mask = filter_entry[channel][entry][61:32];
        if (filter_entry[channel][entry][31] && ((id & entry_mask) == (entry_id & entry_mask))) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // trigger conditions
    function bit condition_match(int channel, bit [29:0] id, const ref byte unsigned payload[$]);
      bit match;
      for (int condition = 0; condition < CONDITIONS; condition++) begin
        match = condition_enable[condition] && condition_channels[condition][channel];
        match &= (id & condition_id_mask[condition]) == (condition_id[condition] & condition_id_mask[condition]);
        for (int index = 0; index < 8; index++) begin
          if (condition_byte_mask[condition][index]) begin
            if (index >= payload.size()) begin
              match = 1'b0;
            end else if (payload[index] != condition_data[condition][8*index +: 8]) begin
              match = 1'b0;
            end
          end
        end
        if (match) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

  endclass

  // One frame as the chip receives it, and what the model predicts for it
  class model_frame;

    // stimulus
    int channel;
    int tag;
    bit header;
    bit [29:0] id;
    bit [15:0] info;
    byte unsigned payload[$];
    int length_min;
    bit error;
    bit cut;
    bit record_optional;
    bit commit_aligned;
    longint sof_cycle;
    longint eof_cycle;

    // chip time windows
    longint stamp_lo;
    longint stamp_hi;
    longint commit_lo;
    longint commit_hi;

    // verdict
    int number;
    int session;
    bit recorded_must;
    bit recorded_may;
    bit accepted;
    bit matches_trigger;
    bit pre_trigger;
    bit post_trigger;

    // fate
    bit must_keep;
    bit may_keep;
    int absent_drops_min;
    int absent_drops_max;
    bit overwrite_zone;
    bit count_reset_must;
    bit count_reset_may;
    bit trigger_must;
    bit trigger_may;
    string reason;

    function new(int channel_number);
      channel = channel_number;
      tag = 0;
      header = 1'b1;
      id = '0;
      info = '0;
      length_min = -1;
      error = 1'b0;
      cut = 1'b0;
      record_optional = 1'b0;
      commit_aligned = 1'b0;
      session = -1;
      reason = "";
    endfunction

    // words of the full record
    function int words();
      return record_words(payload.size());
    endfunction

    // fewest bytes that may be stored
    function int stored_min();
      return (length_min < 0) ? payload.size() : length_min;
    endfunction

    function string describe();
      return $sformatf("channel %0d frame %0d (id 0x%0h, %0d bytes%s%s, sof %0d, eof %0d)",
                       channel, number, id, payload.size(), error ? ", error" : "",
                       cut ? ", cut" : "", sof_cycle, eof_cycle);
    endfunction

  endclass

  // Whether a record was in its ring at the decision that sent another one. It was if it
  // surely committed before the earliest decision time. Aligned frames commit a fixed
  // time after their ends, so one that ended no later than DECISION_AFTER_COMMIT cycles
  // after the winner's end was in that decision too.
  function automatic bit in_decision(model_frame waiting, model_frame winner, longint decided);
    if (waiting.commit_hi < decided) begin
      return 1'b1;
    end
    return waiting.commit_aligned && winner.commit_aligned &&
           waiting.eof_cycle <= winner.eof_cycle + DECISION_AFTER_COMMIT;
  endfunction

  // One host action or pin event, in bench cycles
  class model_event;
    event_kind_t kind;
    longint cycle_lo;
    longint cycle_hi;
    longint chip_lo;
    longint chip_hi;
    bit refused;
  endclass

  // One capture cycle from ARM to IDLE
  class model_session;
    int index;
    longint arm_lo;
    longint arm_hi;
    trigger_kind_t trigger_kind;
    model_frame trigger_frame;
    longint trigger_lo;
    longint trigger_hi;
    bit stop_valid;
    longint stop_lo;
    longint stop_hi;
    bit aborted;
    longint abort_lo;
    longint abort_hi;
    bit idle_valid;
    longint idle_hi;

    function new(int number);
      index = number;
      trigger_kind = TRIGGER_NONE;
      trigger_frame = null;
      stop_valid = 1'b0;
      aborted = 1'b0;
      idle_valid = 1'b0;
    endfunction

    // whether a trigger came
    function bit triggered();
      return trigger_kind != TRIGGER_NONE;
    endfunction

  endclass

  // The chip as the host sees it
  class chip_model;

    model_config configs[$];
    model_frame all_frames[$];
    model_frame frames[CHANNELS][$];
    model_event events[$];
    model_session sessions[$];
    longint observed_trigger[int];
    string warnings[$];
    int frame_tag;

    function new();
      model_config first = new();
      configs.push_back(first);
      frame_tag = 0;
    endfunction

    // configuration from this bench cycle on
    function void set_config(longint cycle, model_config setting);
      model_config entry = setting.copy();
      entry.from_cycle = cycle;
      configs.push_back(entry);
    endfunction

    // configuration in force at a bench cycle
    function model_config config_at(longint cycle);
      model_config result = configs[0];
      foreach (configs[index]) begin
        if (configs[index].from_cycle <= cycle) begin
          result = configs[index];
        end
      end
      return result;
    endfunction

    // one frame as sent
    function void add_frame(model_frame frame);
      frame.tag = frame_tag;
      frame_tag++;
      all_frames.push_back(frame);
    endfunction

    // one host action or pin event
    function model_event add_event(event_kind_t kind, longint cycle_lo, longint cycle_hi);
      model_event item = new();
      longint latency_min;
      longint latency_max;
      item.kind = kind;
      item.cycle_lo = cycle_lo;
      item.cycle_hi = cycle_hi;
      item.refused = 1'b0;

      // pins pass a synchronizer, commands the SPI handshake
      if (kind == EVENT_TRIGGER_PIN || kind == EVENT_STOP_PIN || kind == EVENT_SYNC) begin
        latency_min = PIN_LATENCY_MIN;
        latency_max = PIN_LATENCY_MAX;
      end else if (kind == EVENT_IDLE_SEEN) begin
        latency_min = -COMMAND_LATENCY_MAX;
        latency_max = 0;
      end else begin
        latency_min = COMMAND_LATENCY_MIN;
        latency_max = COMMAND_LATENCY_MAX;
      end
      item.chip_lo = cycle_lo + latency_min - TIME_OFFSET_MAX;
      item.chip_hi = cycle_hi + latency_max - TIME_OFFSET_MIN;
      events.push_back(item);
      return item;
    endfunction

    // TRIG_TIME as read after the trigger of a session
    function void observe_trigger_time(int session, longint value);
      observed_trigger[session] = value;
    endfunction

    // windows of one frame in chip time
    function void frame_windows(model_frame frame, model_config setting);
      longint stamp_late;
      longint commit_early;
      if (frame.channel < CAN_CHANNELS) begin
        stamp_late = setting.can_nominal_sample[frame.channel] + STAMP_LATE_CAN_EXTRA;
        commit_early = frame.error ? 9 * setting.can_nominal_cycles[frame.channel] :
                                     setting.can_nominal_cycles[frame.channel];
      end else if (frame.channel < ETHERNET_0) begin
        stamp_late = STAMP_LATE_FLEXRAY;
        commit_early = COMMIT_EARLY_FLEXRAY;
      end else begin
        stamp_late = STAMP_LATE_ETHERNET;
        commit_early = 0;
      end
      frame.stamp_lo = frame.sof_cycle - STAMP_EARLY - TIME_OFFSET_MAX;
      frame.stamp_hi = frame.sof_cycle + stamp_late - TIME_OFFSET_MIN;
      frame.commit_lo = frame.eof_cycle - commit_early - TIME_OFFSET_MAX;
      frame.commit_hi = frame.eof_cycle + COMMIT_LATE - TIME_OFFSET_MIN;
    endfunction

    // note a case that the bench should not have made
    function void warn(model_session session, string text);
      warnings.push_back($sformatf("session %0d: %s", session.index, text));
    endfunction

    // first frame trigger of an armed session before the given chip time
    function model_frame earliest_match(model_session session, longint deadline);
      model_frame best = null;
      foreach (all_frames[index]) begin
        model_frame frame = all_frames[index];
        if (!frame.accepted || !frame.matches_trigger) begin
          continue;
        end
        if (frame.stamp_hi < session.arm_lo || frame.commit_lo > deadline) begin
          continue;
        end
        if (best == null || frame.commit_lo < best.commit_lo) begin
          best = frame;
        end
      end
      return best;
    endfunction

    // acceptance of one frame, independent of the capture state
    function void judge_frame(model_frame frame);
      model_config setting = config_at(frame.sof_cycle);
      frame_windows(frame, setting);
      frame.accepted = 1'b0;
      frame.matches_trigger = 1'b0;
      if (!setting.channel_enable[frame.channel]) begin
        frame.reason = "channel disabled";
      end else if (frame.channel >= ETHERNET_0 && setting.rmii_reset) begin
        frame.reason = "RMII reset held";
      end else if (!frame.header) begin
        frame.reason = "ended before its header";
      end else if (!setting.filter_accepts(frame.channel, frame.id)) begin
        frame.reason = "filter reject";
      end else if (frame.error && setting.discard_error) begin
        frame.reason = "discarded for error";
      end else begin
        frame.accepted = 1'b1;
        frame.matches_trigger = setting.condition_match(frame.channel, frame.id, frame.payload);
      end
    endfunction

    // whether the channel passes the frame to the datapath at all
    function bit frame_passed(model_frame frame);
      model_config setting = config_at(frame.sof_cycle);
      if (!setting.channel_enable[frame.channel]) begin
        return 1'b0;
      end
      if (frame.channel >= ETHERNET_0 && setting.rmii_reset) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // sessions from the host actions, with frame triggers
    function void build_sessions();
      model_event ordered[$];
      model_session current = null;
      int state = STATE_IDLE;
      model_frame match;
      longint next_lo;

      // order by earliest effect
      foreach (events[index]) begin
        int place = ordered.size();
        while (place > 0 && ordered[place - 1].chip_lo > events[index].chip_lo) begin
          place--;
        end
        ordered.insert(place, events[index]);
      end
      sessions.delete();
      foreach (ordered[index]) begin
        model_event item = ordered[index];
          item.refused = 1'b0;

        // a frame trigger ahead of this event
        if (state == STATE_ARMED) begin
          match = earliest_match(current, item.chip_hi);
          if (match != null && match.commit_lo <= item.chip_hi) begin
            if (match.commit_hi >= item.chip_lo && item.kind != EVENT_SYNC &&
                item.kind != EVENT_IDLE_SEEN) begin
              warn(current, $sformatf("frame trigger of %s meets a host event", match.describe()));
            end
            if (match.commit_lo < item.chip_lo || item.kind == EVENT_SYNC ||
                item.kind == EVENT_IDLE_SEEN) begin
              current.trigger_kind = TRIGGER_FRAME;
              current.trigger_frame = match;
              current.trigger_lo = match.commit_lo;
              current.trigger_hi = match.commit_hi;
              state = STATE_TRIGGERED;
            end
          end
        end

        // state machine
        case (item.kind)
          EVENT_ARM: begin
            if (state == STATE_IDLE) begin
              current = new(sessions.size());
              current.arm_lo = item.chip_lo;
              current.arm_hi = item.chip_hi;
              sessions.push_back(current);
              state = STATE_ARMED;
            end else begin
              item.refused = 1'b1;
            end
          end
          EVENT_TRIGGER_COMMAND, EVENT_TRIGGER_PIN: begin
            if (state == STATE_ARMED &&
                (item.kind == EVENT_TRIGGER_COMMAND || config_at(item.cycle_lo).trigger_pin_enable)) begin
              current.trigger_kind = (item.kind == EVENT_TRIGGER_COMMAND) ? TRIGGER_COMMAND : TRIGGER_PIN;
              current.trigger_lo = item.chip_lo;
              current.trigger_hi = item.chip_hi;
              state = STATE_TRIGGERED;
            end
          end
          EVENT_STOP_COMMAND, EVENT_STOP_PIN: begin
            if (item.kind == EVENT_STOP_PIN && !config_at(item.cycle_lo).stop_pin_enable) begin
              continue;
            end
            if (state == STATE_ARMED) begin
              current.aborted = 1'b1;
              current.abort_lo = item.chip_lo;
              current.abort_hi = item.chip_hi;
              state = STATE_IDLE;
            end else if (state == STATE_TRIGGERED) begin
              current.stop_valid = 1'b1;
              current.stop_lo = item.chip_lo;
              current.stop_hi = item.chip_hi;
              state = STATE_STOPPING;
            end
          end
          EVENT_CAPTURE_RESET: begin
            if (state != STATE_IDLE) begin
              current.aborted = 1'b1;
              current.abort_lo = item.chip_lo;
              current.abort_hi = item.chip_hi;
            end
            state = STATE_IDLE;
          end
          EVENT_IDLE_SEEN: begin
            if (state == STATE_STOPPING) begin
              current.idle_valid = 1'b1;
              current.idle_hi = item.chip_hi;
              state = STATE_IDLE;
            end
          end
          // sync_in moves no state
          default: ;
        endcase
      end

      // a frame trigger after the last event
      if (state == STATE_ARMED) begin
        match = earliest_match(current, 64'h3FFF_FFFF_FFFF_FFFF);
        if (match != null) begin
          current.trigger_kind = TRIGGER_FRAME;
          current.trigger_frame = match;
          current.trigger_lo = match.commit_lo;
          current.trigger_hi = match.commit_hi;
        end
      end

      // narrow each trigger to the time read back
      foreach (sessions[index]) begin
        if (sessions[index].triggered() && observed_trigger.exists(index)) begin
          longint value = observed_trigger[index];
          if (value >= sessions[index].trigger_lo && value <= sessions[index].trigger_hi) begin
            sessions[index].trigger_lo = value;
            sessions[index].trigger_hi = value;
          end
        end
      end
    endfunction

    // session whose recording window may hold this frame
    function void place_frame(model_frame frame);
      frame.session = -1;
      frame.recorded_must = 1'b0;
      frame.recorded_may = 1'b0;
      if (!frame_passed(frame)) begin
        return;
      end
      foreach (sessions[index]) begin
        model_session session = sessions[index];
        bit after_arm_must = frame.stamp_lo > session.arm_hi;
        bit after_arm_may = frame.stamp_hi >= session.arm_lo;
        bit before_end_must = 1'b1;
        bit before_end_may = 1'b1;

        // a stop refuses frames that start after it
        if (session.stop_valid) begin
          before_end_must = frame.stamp_hi < session.stop_lo;
          before_end_may = frame.stamp_lo <= session.stop_hi;
        end

        // a clear drops every open frame
        if (session.aborted) begin
          before_end_must &= frame.commit_hi < session.abort_lo;
          before_end_may &= frame.stamp_lo <= session.abort_hi;
        end
        if (after_arm_may && before_end_may) begin
          frame.session = index;
          frame.recorded_must = after_arm_must && before_end_must;
          frame.recorded_may = 1'b1;
          return;
        end
      end
    endfunction

    // move the tail past the oldest records until those left hold at most
    // RING_WORDS - LARGEST_RECORD words
    function void evict_for_room(ref model_frame kept[$], ref int used, ref bit survives[int]);
      while (used > RING_WORDS - LARGEST_RECORD && kept.size() > 0) begin
        used -= kept[0].words();
        survives.delete(kept[0].tag);
        void'(kept.pop_front());
      end
    endfunction

    // Surviving records of one ring at the trigger. Before the trigger the tail moves only
    // after a commit, so a frame that is rejected, discarded or still open frees nothing.
    // The tail moves of a commit end before the channel's next commit, and the trigger can
    // cut those of the last one short. The widest case includes every frame that may be
    // recorded and may have committed, and moves the tail after each commit. The narrowest
    // includes the frames that must have committed, and moves it only before the next commit.
    function void ring_survivors(model_frame list[$], model_session session, bit widest,
                                 ref bit survives[int]);
      model_frame kept[$];
      int used = 0;
      survives.delete();
      foreach (list[index]) begin
        model_frame frame = list[index];
        bit included = widest ? frame.recorded_may : frame.recorded_must;
        bit committed;
        if (widest) begin
          committed = frame.accepted && frame.commit_lo <= session.trigger_hi;
        end else begin
          committed = frame.accepted && !frame.record_optional &&
                      frame.commit_hi <= session.trigger_lo;
        end
        if (!included || !committed) begin
          continue;
        end
        if (!widest) begin
          evict_for_room(kept, used, survives);
        end
        kept.push_back(frame);
        used += frame.words();
        survives[frame.tag] = 1'b1;
        if (widest) begin
          evict_for_room(kept, used, survives);
        end
      end
    endfunction

    // fate of every frame of one channel in one session
    function void judge_ring(model_session session, int channel);
      model_frame list[$];
      bit survives_widest[int];
      bit survives_narrowest[int];
      for (int index = 0; index < frames[channel].size(); index++) begin
        if (frames[channel][index].session == session.index) begin
          list.push_back(frames[channel][index]);
        end
      end
      if (session.triggered()) begin
        ring_survivors(list, session, 1'b1, survives_widest);
        ring_survivors(list, session, 1'b0, survives_narrowest);
      end

      foreach (list[index]) begin
        model_frame frame = list[index];
        if (!frame.accepted) begin
          continue;
        end

        // not triggered or cleared: nothing leaves the rings
        if (!session.triggered() || session.aborted) begin
          frame.reason = session.aborted ? "capture cleared" : "no trigger";

          // a record committed before the clear took the pending drop count with it
          if (session.aborted) begin
            frame.count_reset_must = frame.recorded_must && frame.commit_hi < session.abort_lo;
            frame.count_reset_may = frame.commit_lo <= session.abort_hi;
          end
          if (session.aborted && session.triggered() && frame.commit_lo > session.trigger_hi) begin
            frame.may_keep = frame.stamp_hi < session.abort_lo;
          end else if (session.aborted && session.triggered()) begin
            frame.may_keep = 1'b1;
          end
          continue;
        end
        frame.pre_trigger = frame.commit_hi <= session.trigger_lo;
        frame.post_trigger = frame.commit_lo > session.trigger_hi;

        // a frame whose header the receiver may refuse can leave no trace
        if (frame.record_optional) begin
          frame.may_keep = 1'b1;
          frame.reason = "header in error, record optional";
          continue;
        end

        // in the ring at the trigger, overwrite mode
        if (frame.pre_trigger) begin
          if (survives_widest.exists(frame.tag) && frame.recorded_must) begin
            frame.must_keep = 1'b1;
            frame.may_keep = 1'b1;
            frame.reason = "in the ring at the trigger";
          end else if (survives_narrowest.exists(frame.tag) || !frame.recorded_must) begin
            frame.may_keep = 1'b1;
            frame.overwrite_zone = !survives_widest.exists(frame.tag);
            frame.reason = "oldest in the ring, may be overwritten";
          end else begin
            frame.reason = "overwritten before the trigger";
          end
          continue;
        end

        // FIFO mode: kept when the ring has room, else dropped and counted
        frame.may_keep = 1'b1;
        frame.absent_drops_min = frame.recorded_must ? 1 : 0;
        frame.absent_drops_max = 1;
        frame.reason = frame.post_trigger ? "committed in FIFO mode" : "commits at the trigger";
      end
    endfunction

    // trigger flags
    function void judge_flags(model_session session);
      foreach (all_frames[index]) begin
        model_frame frame = all_frames[index];
        if (frame.session != session.index || !frame.accepted || !frame.matches_trigger) begin
          continue;
        end
        if (session.trigger_kind == TRIGGER_FRAME && session.trigger_frame == frame) begin
          frame.trigger_must = 1'b1;
          frame.trigger_may = 1'b1;
        end else if (session.triggered() && frame.commit_hi >= session.trigger_lo &&
                     frame.commit_lo <= session.trigger_hi) begin
          frame.trigger_may = 1'b1;
        end
      end
    endfunction

    // Predict every record from the frames, the configuration and the host's actions.
    // It can run again after a TRIG_TIME read narrows a trigger.
    function void predict();
      model_frame ordered[$];
      warnings.delete();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        frames[channel] = {};
      end

      // judge frames and order them by their ends
      ordered.delete();
      foreach (all_frames[index]) begin
        model_frame frame;
        int place;
        frame = all_frames[index];
        frame.must_keep = 1'b0;
        frame.may_keep = 1'b0;
        frame.absent_drops_min = 0;
        frame.absent_drops_max = 0;
        frame.overwrite_zone = 1'b0;
        frame.count_reset_must = 1'b0;
        frame.count_reset_may = 1'b0;
        frame.trigger_must = 1'b0;
        frame.trigger_may = 1'b0;
        frame.pre_trigger = 1'b0;
        frame.post_trigger = 1'b0;
        judge_frame(frame);

        // insert by end time
        place = ordered.size();
        while (place > 0 && ordered[place - 1].eof_cycle > frame.eof_cycle) begin
          place--;
        end
        ordered.insert(place, frame);
      end
      // Append by assignment: Verilator 5.046 loses the earlier elements when push_back()
      // acts on a queue selected from an array by a variable index.
      foreach (ordered[index]) begin
        model_frame frame;
        int channel;
        frame = ordered[index];
        channel = frame.channel;
        frame.number = frames[channel].size();
        frames[channel] = {frames[channel], frame};
      end

      // sessions, then each frame's place and fate
      build_sessions();
      foreach (all_frames[index]) begin
        place_frame(all_frames[index]);
        if (all_frames[index].session < 0 && all_frames[index].accepted) begin
          all_frames[index].reason = "not recording";
        end
      end
      foreach (sessions[index]) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          judge_ring(sessions[index], channel);
        end
        judge_flags(sessions[index]);
      end
    endfunction

    // whether a chip-time window meets an interval
    function bit overlaps(longint lo, longint hi, longint from_time, longint to_time);
      return hi >= from_time && lo <= to_time;
    endfunction

    // states that a STATUS read between these bench cycles may show
    function bit [3:0] possible_states(longint cycle_lo, longint cycle_hi);
      bit [3:0] result = '0;
      longint lo = cycle_lo - TIME_OFFSET_MAX - COMMAND_LATENCY_MAX;
      longint hi = cycle_hi - TIME_OFFSET_MIN;
      longint forever_time = 64'h3FFF_FFFF_FFFF_FFFF;
      longint armed_end;
      longint triggered_end;
      longint stopping_end;
      longint idle_from;
      longint idle_to;

      // idle before the first arm
      if (sessions.size() == 0 || lo <= sessions[0].arm_hi) begin
        result[STATE_IDLE] = 1'b1;
      end
      foreach (sessions[index]) begin
        model_session session = sessions[index];

        // armed until the trigger or the clear
        armed_end = session.triggered() ? session.trigger_hi :
                    (session.aborted ? session.abort_hi : forever_time);
        if (overlaps(lo, hi, session.arm_lo, armed_end)) begin
          result[STATE_ARMED] = 1'b1;
        end

        // triggered until the stop, then stopping until drained
        if (session.triggered()) begin
          triggered_end = session.stop_valid ? session.stop_hi :
                          (session.aborted ? session.abort_hi : forever_time);
          if (overlaps(lo, hi, session.trigger_lo, triggered_end)) begin
            result[STATE_TRIGGERED] = 1'b1;
          end
          if (session.stop_valid) begin
            stopping_end = session.idle_valid ? session.idle_hi :
                           (session.aborted ? session.abort_hi : forever_time);
            if (overlaps(lo, hi, session.stop_lo, stopping_end)) begin
              result[STATE_STOPPING] = 1'b1;
            end
          end
        end

        // idle from the clear or once drained, until the next arm
        idle_from = session.aborted ? session.abort_lo :
                    (session.stop_valid ? session.stop_lo : forever_time);
        idle_to = (index + 1 < sessions.size()) ? sessions[index + 1].arm_hi : forever_time;
        if (overlaps(lo, hi, idle_from, idle_to)) begin
          result[STATE_IDLE] = 1'b1;
        end
      end
      return result;
    endfunction

    // ARM_REFUSED after the host's actions up to a bench cycle
    function bit arm_refused_at(longint cycle);
      bit refused = 1'b0;
      foreach (events[index]) begin
        if (events[index].kind == EVENT_ARM && events[index].cycle_hi < cycle) begin
          refused = events[index].refused;
        end
      end
      return refused;
    endfunction

    // TRIG_TIME window of a session
    function void trigger_window(int session, output longint lo, output longint hi);
      lo = sessions[session].trigger_lo;
      hi = sessions[session].trigger_hi;
    endfunction

    // SYNC_TIME window after the last sync_in edge before a bench cycle
    function bit sync_window(longint cycle, output longint lo, output longint hi);
      bit found = 1'b0;
      foreach (events[index]) begin
        if (events[index].kind == EVENT_SYNC && events[index].cycle_hi < cycle) begin
          lo = events[index].chip_lo;
          hi = events[index].chip_hi;
          found = 1'b1;
        end
      end
      return found;
    endfunction

    // payload word w of a record with this many stored bytes
    function bit [63:0] payload_word(model_frame frame, int word, int stored);
      bit [63:0] result = '0;
      for (int index = 0; index < 8; index++) begin
        if (8 * word + index < stored) begin
          result[8*index +: 8] = frame.payload[8 * word + index];
        end
      end
      return result;
    endfunction

    // counts for the run's log
    function string summary();
      int must = 0;
      int may = 0;
      int gone = 0;
      foreach (all_frames[index]) begin
        if (all_frames[index].must_keep) begin
          must++;
        end else if (all_frames[index].may_keep) begin
          may++;
        end else begin
          gone++;
        end
      end
      return $sformatf("%0d frames: %0d kept, %0d kept or dropped, %0d not kept, %0d sessions",
                       all_frames.size(), must, may, gone, sessions.size());
    endfunction

  endclass

endpackage
