// Capture port receiver
`timescale 1ns / 1ps

module capture_receiver (
  input logic        rst_n,
  input logic        cap_clk,
  input logic        cap_valid,
  input logic        cap_last,
  input logic [15:0] cap_data
);

  import tb_pkg::*;

  // assembly state
  logic [63:0] word;
  int part;
  capture_record record;
  int record_count;

  // port history
  // The phase is judged only from the first rising edge of cap_clk after the first reset has
  // ended. Before that the state is random, and its settling at time 0 is not a port edge.
  realtime last_rise = 0.0;
  bit rise_seen = 1'b0;
  bit reset_held = 1'b0;
  bit reset_ended = 1'b0;
  realtime idle_times[$];
  realtime word_times[$];
  capture_record history[$];
  longint word_count;
  longint phase_checks;

  // assemble words and records at each rising edge
  // Words count only from the end of the first reset. The start state is random, and its
  // settling at time 0 can raise cap_clk with cap_valid high before rst_n is first driven low.
  always @(posedge cap_clk) begin
    if (reset_ended && rst_n === 1'b1 && cap_clk === 1'b1) begin
      last_rise = $realtime;
      rise_seen = 1'b1;
    end
    if (rst_n !== 1'b1 || !reset_ended) begin
      part = 0;
      record = null;
    end else if (cap_valid === 1'b1) begin
      if ($isunknown({cap_last, cap_data})) begin
        check_fail($sformatf("capture port: unknown data %h or last %b", cap_data, cap_last));
      end

      // start a record
      if (record == null) begin
        record = new();
        record.first_time = $realtime;
        record.first_cycle = cycle_count;
      end

      // collect the 16-bit word
      word[16 * part +: 16] = cap_data;
      word_count++;
      word_times.push_back($realtime);
      if (part == 3) begin
        record.words.push_back(word);
        part = 0;
      end else begin
        part++;
      end

      // end the record
      if (cap_last === 1'b1) begin
        if (part != 0) begin
          check_fail($sformatf("capture port: cap_last with 16-bit word %0d of a 64-bit word",
                               (part + 3) % 4));
          part = 0;
        end
        record.last_time = $realtime;
        record.last_cycle = cycle_count;
        record.index = record_count;
        record_count++;
        check_format(record);
        captured.push_back(record);
        history.push_back(record);
        record = null;
      end
    end else begin
      if (cap_valid !== 1'b0) begin
        check_fail("capture port: cap_valid unknown");
      end
      idle_times.push_back($realtime);
    end
  end

  // check the record length against its word 0
  function automatic void check_format(capture_record checked);
    int length = int'(checked.words[0][59:52]);
    int expected_words = 2 + (length + 7) / 8;
    if (length > PAYLOAD_LIMIT || checked.words.size() != expected_words) begin
      check_fail($sformatf("capture record %0d: %0d words with payload length %0d",
                           checked.index, checked.words.size(), length));
    end
  endfunction

  // The outputs change half a clk period after cap_clk rises, within 1% of the period.
  always @(cap_data or cap_valid or cap_last) begin
    realtime delay;
    if (rst_n === 1'b1 && reset_ended && rise_seen) begin
      delay = $realtime - last_rise;
      phase_checks++;
      if (delay < clk_period * 0.49 || delay > clk_period * 0.51) begin
        check_fail($sformatf("capture port: outputs changed %0.3f ns after cap_clk rose, not %0.3f",
                             delay, clk_period / 2.0));
      end
    end
  end

  // forget the phase and any part of a record on reset
  // The chip holds cap_clk low while rst_n is low, so no port edge clears the assembly
  // inside the reset.
  always @(negedge rst_n) begin
    rise_seen = 1'b0;
    discard_partial();
    if (rst_n === 1'b0) begin
      reset_held = 1'b1;
    end
  end

  // start judging once the first reset has been driven low and released
  always @(posedge rst_n) begin
    if (reset_held && rst_n === 1'b1) begin
      reset_ended = 1'b1;
    end
  end

  // drop a record cut short by a capture reset
  function automatic void discard_partial();
    record = null;
    part = 0;
  endfunction

  // count cap_clk cycles without a word in [start_time, end_time]
  function automatic longint idle_cycles_between(realtime start_time, realtime end_time);
    longint count = 0;
    foreach (idle_times[index]) begin
      if (idle_times[index] >= start_time && idle_times[index] <= end_time) begin
        count++;
      end
    end
    return count;
  endfunction

  // count cap_clk cycles with a word in [start_time, end_time]
  function automatic longint word_cycles_between(realtime start_time, realtime end_time);
    longint count = 0;
    foreach (word_times[index]) begin
      if (word_times[index] >= start_time && word_times[index] <= end_time) begin
        count++;
      end
    end
    return count;
  endfunction

  // time of the first word at or after a time
  function automatic realtime first_word_after(realtime start_time);
    foreach (history[index]) begin
      if (history[index].first_time >= start_time) begin
        return history[index].first_time;
      end
    end
    return -1.0;
  endfunction

endmodule
