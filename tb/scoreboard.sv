// Gomti-TCU scoreboard
package gomti_scoreboard;

  import tb_pkg::*;
  import gomti_model::chip_model;
  import gomti_model::model_frame;
  import gomti_model::record_words;
  import gomti_model::record_older;
  import gomti_model::in_decision;
  import gomti_model::DROP_LIMIT;
  import gomti_model::RING_WORDS;
  import gomti_model::LARGEST_RECORD;

  // Checks the records of the capture port against the reference model
  class scoreboard;

    chip_model model;
    string label;
    capture_record records[$];
    model_frame record_frame[$];
    bus_frame sent[$];
    int failures;
    int kept_count;
    int drop_count;

    function new(string name);
      model = new();
      label = name;
      failures = 0;
    endfunction

    // report one failed check
    function void fail(string message);
      failures++;
      check_fail($sformatf("%s: %s", label, message));
    endfunction

    // The frame as the chip should store it. CAN stuff errors come right after the
    // control field, so no payload byte is complete. A CAN frame with a form error in its
    // end of frame leaves a record with the error flag, or none. A FlexRay header CRC
    // error may stop the receiver before it gives the header, so that frame may leave no
    // record.
    function model_frame convert(bus_frame frame);
      model_frame result = new(frame.channel);
      int length = frame.payload_length();
      result.id = frame.identifier();
      result.info = frame.info();
      result.sof_cycle = frame.sof_cycle;
      result.eof_cycle = frame.eof_cycle;
      result.error = frame.error != ERROR_NONE;
      result.commit_aligned = frame.commit_aligned;

      // stored payload
      for (int index = 0; index < length && index < PAYLOAD_LIMIT; index++) begin
        result.payload.push_back(frame.data[index]);
      end
      result.cut = length > PAYLOAD_LIMIT;

      // bus-specific cases
      if (frame.channel < CAN_CHANNELS) begin
        if (frame.error == ERROR_STUFF) begin
          result.payload.delete();
        end
        if (frame.error == ERROR_EOF) begin
          result.record_optional = 1'b1;
          result.length_min = 0;
        end
      end else if (frame.channel < ETHERNET_0) begin
        if (frame.error == ERROR_HEADER_CRC) begin
          result.record_optional = 1'b1;
          result.length_min = 0;
        end
      end else begin
        result.header = frame.data.size() >= 14;
      end
      return result;
    endfunction

    // take every frame that has left the wire, and keep it as sent
    function void take_sent();
      while (sent_log.size() > 0) begin
        bus_frame frame = sent_log.pop_front();
        sent.push_back(frame);
        model.add_frame(convert(frame));
      end
    endfunction

    // take every record that has left the capture port
    function void take_captured();
      while (captured.size() > 0) begin
        records.push_back(captured.pop_front());
      end
    endfunction

    // saturate a drop count
    function int saturate(int count);
      return (count > DROP_LIMIT) ? DROP_LIMIT : count;
    endfunction

    // compare one record with the frame it must come from
    function void compare(capture_record record, model_frame frame, int drops_min, int drops_max,
                          string passed);
      bit [63:0] word0 = record.words[0];
      bit [63:0] word1 = record.words[1];
      int stored = int'(word0[59:52]);
      int count = int'(word1[63:48]);
      string name = $sformatf("record %0d (%s)", record.index, frame.describe());

      // length and flags
      if (stored > frame.payload.size() || stored < frame.stored_min()) begin
        fail($sformatf("%s: length %0d, expected %0d", name, stored, frame.payload.size()));
        stored = frame.payload.size();
      end
      if (word0[63] != frame.cut || word0[62] != frame.error) begin
        fail($sformatf("%s: cut and error flags %b, expected %b", name, word0[63:62],
                       {frame.cut, frame.error}));
      end
      if (frame.trigger_must && !word0[60]) begin
        fail($sformatf("%s: trigger flag missing on the triggering record", name));
      end
      if (!frame.trigger_may && word0[60]) begin
        fail($sformatf("%s: trigger flag on a record that did not trigger", name));
      end

      // drop count since the last record of the channel
      if (count < saturate(drops_min) || count > saturate(drops_max)) begin
        fail($sformatf("%s: drop count %0d, expected %0d to %0d for%s", name, count, drops_min,
                       drops_max, passed));
      end
      if (word0[61] != (count != 0)) begin
        fail($sformatf("%s: drop flag %b with drop count %0d", name, word0[61], count));
      end

      // header word
      if (word1[29:0] != frame.id || word1[31:30] != 2'b00) begin
        fail($sformatf("%s: identifier 0x%0h, expected 0x%0h", name, word1[31:0], frame.id));
      end
      if (word1[47:32] != frame.info) begin
        fail($sformatf("%s: header information 0x%0h, expected 0x%0h", name, word1[47:32], frame.info));
      end

      // payload words
      if (record.words.size() != record_words(stored)) begin
        fail($sformatf("%s: %0d words for %0d bytes", name, record.words.size(), stored));
        return;
      end
      for (int word = 0; word < record.words.size() - 2; word++) begin
        bit [63:0] expected = model.payload_word(frame, word, stored);
        if (record.words[2 + word] !== expected) begin
          fail($sformatf("%s: payload word %0d 0x%h, expected 0x%h", name, word,
                         record.words[2 + word], expected));
        end
      end
    endfunction

    // name the fate of a frame that an unexpected record resembles
    function string explain(capture_record record, int channel);
      longint stamp = longint'(record.words[0][47:0]);
      foreach (model.frames[channel][index]) begin
        model_frame frame = model.frames[channel][index];
        if (stamp >= frame.stamp_lo && stamp <= frame.stamp_hi) begin
          return $sformatf("stamp fits %s, which is %s%s", frame.describe(),
                           frame.may_keep ? "already used or out of order" : "not kept: ",
                           frame.may_keep ? "" : frame.reason);
        end
      end
      return "no frame started near its stamp";
    endfunction

    // match the records of one channel to its frames, in order
    function void check_channel(int channel, int record_index[$]);
      model_frame list[$];
      int next = 0;
      int drops_min = 0;
      int drops_max = 0;
      string passed = "";
      bit session_started[int];
      list = model.frames[channel];

      foreach (record_index[position]) begin
        capture_record record = records[record_index[position]];
        longint stamp = longint'(record.words[0][47:0]);
        int found = -1;

        // next frame that may be kept and whose stamp window holds the stamp
        for (int index = next; index < list.size(); index++) begin
          if (list[index].may_keep && stamp >= list[index].stamp_lo && stamp <= list[index].stamp_hi) begin
            found = index;
            break;
          end
        end
        if (found < 0) begin
          fail($sformatf("record %0d on channel %0d, stamp %0d: unexpected; %s", record.index,
                         channel, stamp, explain(record, channel)));
          continue;
        end

        // frames passed over
        for (int index = next; index < found; index++) begin
          model_frame skipped = list[index];
          if (skipped.must_keep) begin
            fail($sformatf("missing record of %s (%s), before record %0d", skipped.describe(),
                           skipped.reason, record.index));
          end else if (skipped.overwrite_zone && session_started.exists(skipped.session)) begin
            fail($sformatf("%s missing inside the records held at the trigger", skipped.describe()));
          end
          drops_min += skipped.absent_drops_min;
          drops_max += skipped.absent_drops_max;
          if (skipped.absent_drops_max > 0) begin
            passed = $sformatf("%s frame %0d (%s)", passed, skipped.number, skipped.reason);
          end
          if (skipped.count_reset_must) begin
            drops_min = 0;
            drops_max = 0;
            passed = "";
          end else if (skipped.count_reset_may) begin
            drops_min = 0;
          end
        end

        // the record itself
        compare(record, list[found], drops_min, drops_max, passed);
        record_frame[record_index[position]] = list[found];
        session_started[list[found].session] = 1'b1;
        kept_count++;
        drop_count += int'(record.words[1][63:48]);
        drops_min = 0;
        drops_max = 0;
        passed = "";
        next = found + 1;
      end

      // frames after the last record
      for (int index = next; index < list.size(); index++) begin
        if (list[index].must_keep) begin
          fail($sformatf("missing record of %s (%s), after the last record", list[index].describe(),
                         list[index].reason));
        end
      end
    endfunction

    // A frame is admitted in FIFO mode while its ring has room for the largest record,
    // so it may be dropped only when the ring may hold more than that. The ring holds at
    // most the kept records before it that had not fully left the port when the frame
    // started.
    function void check_room(int channel);
      model_frame list[$];
      int record_of[int];
      list = model.frames[channel];
      foreach (record_frame[index]) begin
        if (record_frame[index] != null) begin
          record_of[record_frame[index].tag] = index;
        end
      end
      foreach (list[index]) begin
        model_frame frame = list[index];
        int held = 0;
        if (!frame.post_trigger || !frame.recorded_must || !frame.accepted ||
            frame.record_optional || record_of.exists(frame.tag)) begin
          continue;
        end
        for (int earlier = 0; earlier < index; earlier++) begin
          if (list[earlier].session == frame.session && record_of.exists(list[earlier].tag)) begin
            capture_record record = records[record_of[list[earlier].tag]];
            if (record.last_cycle >= frame.sof_cycle) begin
              held += record.words.size();
            end
          end
        end
        if (held + LARGEST_RECORD <= RING_WORDS) begin
          fail($sformatf("%s dropped although its ring held at most %0d words", frame.describe(), held));
        end
      end
    endfunction

    // Order across channels: a record sent after a younger one of another channel must
    // have been still in reception, or not yet committed, when the younger one was chosen.
    function void check_order();
      for (int first = 0; first < records.size(); first++) begin
        model_frame sent_early = record_frame[first];
        longint early_stamp;
        longint decided;
        if (sent_early == null) begin
          continue;
        end
        early_stamp = longint'(records[first].words[0][47:0]);
        decided = sent_early.commit_lo;
        if (model.sessions[sent_early.session].trigger_lo > decided) begin
          decided = model.sessions[sent_early.session].trigger_lo;
        end
        for (int later = first + 1; later < records.size(); later++) begin
          model_frame sent_late = record_frame[later];
          longint late_stamp;
          if (sent_late == null || sent_late.channel == sent_early.channel) begin
            continue;
          end
          late_stamp = longint'(records[later].words[0][47:0]);
          if (!record_older(late_stamp, sent_late.channel, early_stamp, sent_early.channel,
                            records[first].first_cycle)) begin
            continue;
          end
          if (in_decision(sent_late, sent_early, decided)) begin
            fail($sformatf("order: record %0d (channel %0d, stamp %0d) sent after record %0d (channel %0d, stamp %0d), though it was in its ring at that decision",
                           records[later].index, sent_late.channel, late_stamp, records[first].index,
                           sent_early.channel, early_stamp));
          end
        end
      end
    endfunction

    // Predict, then check every record, the order and the drops. Call after the port
    // has drained.
    function void check();
      int by_channel[CHANNELS][$];
      take_sent();
      take_captured();
      model.predict();
      foreach (model.warnings[index]) begin
        fail($sformatf("model: %s", model.warnings[index]));
      end
      note($sformatf("%s: model: %s", label, model.summary()));

      // sort records by channel
      record_frame.delete();
      kept_count = 0;
      drop_count = 0;
      foreach (records[index]) begin
        int channel = int'(records[index].words[0][51:48]);
        record_frame.push_back(null);
        if (channel >= CHANNELS) begin
          fail($sformatf("record %0d: channel %0d", records[index].index, channel));
        end else begin
          by_channel[channel] = {by_channel[channel], index};
        end
      end

      // records, room, order
      for (int channel = 0; channel < CHANNELS; channel++) begin
        check_channel(channel, by_channel[channel]);
        check_room(channel);
      end
      check_order();
      note($sformatf("%s: %0d records checked, %0d matched, %0d drops counted, %0d failures",
                     label, records.size(), kept_count, drop_count, failures));
    endfunction

    // index of the record that a frame left, or -1; call after check()
    function int record_of(bus_frame frame);
      foreach (record_frame[index]) begin
        if (record_frame[index] != null && record_frame[index].channel == frame.channel &&
            record_frame[index].sof_cycle == frame.sof_cycle) begin
          return index;
        end
      end
      return -1;
    endfunction

    // port times of a session: first word, and last word of the records held at the trigger
    function void drain_window(int session, output realtime first_time, output realtime backlog_end);
      first_time = -1.0;
      backlog_end = -1.0;
      foreach (records[index]) begin
        model_frame frame = record_frame[index];
        if (frame == null || frame.session != session) begin
          continue;
        end
        if (first_time < 0.0 || records[index].first_time < first_time) begin
          first_time = records[index].first_time;
        end
        if (frame.pre_trigger && records[index].last_time > backlog_end) begin
          backlog_end = records[index].last_time;
        end
      end
    endfunction

  endclass

endpackage
