// Capture datapath unit bench

`timescale 1ns/1ps
module datapath_tb #(
  parameter int K = 28
);
  import gomti_pkg::*;
  localparam int MAX_FRAMES = 8000;

  // clocks
  logic clk = 0;
  logic rst_n = 0;
  logic divider = 0;
  logic clk_cap_fall = 0;
  always #4.3475 clk = !clk;
  always @(posedge clk or negedge rst_n) if (!rst_n) divider <= 0; else divider <= !divider;
  always @(negedge clk) clk_cap_fall <= divider;

  // datapath signals
  logic clear = 0;
  logic scan_en = 0;
  logic [11:0] fe_sof = 0, fe_hdr = 0, fe_byte = 0, fe_eof = 0, fe_err = 0, fe_cut = 0, fe_verdict = 0, fe_accept = 0;
  logic [11:0][47:0] fe_stamp;
  logic [11:0][29:0] fe_id;
  logic [11:0][15:0] fe_info;
  logic [11:0][7:0] fe_data;
  logic [47:0] time_now;
  logic [11:0] trig_match = 0;
  logic fifo_mode = 0;
  logic discard_err = 0;
  logic match_commit;
  logic [5:0] ring_enable, ring_write;
  logic [5:0][8:0] ring_addr;
  logic [5:0][63:0] ring_wdata, ring_rdata;
  logic [11:0] head_fill, head_fill_stale, ring_pending, pop;
  logic [11:0][K-1:0] head_fill_key;
  logic copy_ready, copy_valid, record_room, heads_empty, buffer_empty, port_empty, datapath_empty;
  logic [63:0] copy_data;
  logic word_valid, word_take;
  logic [63:0] word_data;
  logic ram_write, ram_read;
  logic [8:0] ram_write_addr, ram_read_addr;
  logic [63:0] ram_wdata, ram_rdata;
  logic [15:0] cap_data_q;
  logic cap_valid_q, cap_last_q;

  ring_manager #(.MERGE_KEY_WIDTH(K)) u_ring_manager (.*);
  merge_tree #(.MERGE_KEY_WIDTH(K)) u_merge_tree (.clk, .rst_n, .clear, .scan_en, .head_fill, .head_fill_key,
    .head_fill_stale, .ring_pending, .copy_ready, .pop, .heads_empty);
  capture_buffer u_capture_buffer (.clk, .rst_n, .clear, .copy_valid, .copy_data, .record_room, .word_valid,
    .word_data, .word_take, .ram_write, .ram_write_addr, .ram_wdata, .ram_read, .ram_read_addr, .ram_rdata, .buffer_empty);
  capture_port u_capture_port (.clk, .clk_cap_fall, .rst_n, .clear, .cap_phase(divider), .word_valid, .word_data,
    .word_take, .cap_data_q, .cap_valid_q, .cap_last_q, .port_empty);
  for (genvar m = 0; m < 6; m++) begin : g_ring
    sram_ring u_ram (.clk, .enable(ring_enable[m]), .write(ring_write[m]), .addr(ring_addr[m]), .wdata(ring_wdata[m]),
      .rdata(ring_rdata[m]), .bist_mode(1'b0), .bist_enable(1'b0), .bist_write(1'b0), .bist_addr(9'd0), .bist_wdata(64'd0));
  end
  for (genvar h = 0; h < 2; h++) begin : g_capture
    sram_capture u_ram (.clk, .write(ram_write), .write_addr(ram_write_addr), .wdata(ram_wdata[32*h +: 32]),
      .read(ram_read), .read_addr(ram_read_addr), .rdata(ram_rdata[32*h +: 32]), .bist_mode(1'b0), .bist_enable(1'b0),
      .bist_write(1'b0), .bist_addr(9'd0), .bist_wdata(32'd0), .bist_rdata());
  end

  // time counter, started near a key wrap
  logic [47:0] time_start = 48'h0000_ffff_8000;
  always @(posedge clk or negedge rst_n) if (!rst_n) time_now <= time_start; else time_now <= time_now + 1;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // frame store
  int frame_count = 0;
  int frame_base = 0;
  int f_channel [MAX_FRAMES];
  logic [47:0] f_stamp [MAX_FRAMES];
  int f_length [MAX_FRAMES];
  logic [29:0] f_id [MAX_FRAMES];
  logic [15:0] f_info [MAX_FRAMES];
  bit f_err [MAX_FRAMES], f_cut [MAX_FRAMES], f_accept [MAX_FRAMES], f_trig [MAX_FRAMES], f_kept [MAX_FRAMES];
  int f_sof_cycle [MAX_FRAMES];
  logic [7:0] payload [MAX_FRAMES*128];

  // kept frames per channel in order
  int chan_list [12][2048];
  int chan_count [12];
  int merge_list [12][2048];
  int ring_ids [2048];
  int out_index [12];
  int out_seen [12];
  int first_out [12];
  int first_low [12];
  int first_high [12];
  bit backlog_stale [MAX_FRAMES];

  int last_id = -1;
  int last_plain = -1;
  bit out_seen_before;
  int stale_out = 0;

  // test control
  int errors = 0;
  int records_out = 0;
  int trigger_frame = -1;
  int rise_cycle = 0;
  bit traffic_on = 0;
  bit send_trigger_frame = 0;
  bit strict_order = 0;
  int expect_order [$];
  int drops_seen = 0;

  // frame trigger as the trigger unit makes it
  always @(posedge clk) if (match_commit && !fifo_mode && traffic_on) begin
    fifo_mode <= 1;
    rise_cycle <= cycle + 1;
  end

  task automatic idle_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // send one frame on channel c with events spaced as the receivers do
  task automatic send_frame(int c, int length, bit accept, bit err, bit cut, bit trig, bit ancient, bit no_header);
    int id;
    int header_at;
    bit verdict_first;
    id = frame_count;
    frame_count++;
    f_channel[id] = c;
    f_length[id] = length;
    f_id[id] = $urandom;
    f_info[id] = $urandom;
    f_err[id] = err;
    f_cut[id] = cut;
    f_accept[id] = accept && !no_header;
    f_trig[id] = trig;
    for (int i = 0; i < length; i++) payload[id*128 + i] = $urandom;
    header_at = no_header ? -1 : ((length > 0) ? $urandom % (length < 4 ? length : 4) : 0);
    verdict_first = $urandom % 2;

    // start of frame
    @(posedge clk);
    // an ancient stamp whose key looks young modulo 2^K, so only the stale bit sends it first
    f_stamp[id] = ancient ? time_now - 48'hc000_0000 : time_now;
    f_sof_cycle[id] = cycle;
    fe_sof[c] <= 1;
    fe_stamp[c] <= f_stamp[id];
    @(posedge clk);
    fe_sof[c] <= 0;
    idle_cycles($urandom % 2);

    // header and bytes
    for (int i = 0; i <= length; i++) begin
      if (i == header_at) begin
        @(posedge clk);
        fe_hdr[c] <= 1;
        fe_id[c] <= f_id[id];
        fe_info[c] <= f_info[id];
        @(posedge clk);
        fe_hdr[c] <= 0;
        if (verdict_first) begin
          @(posedge clk);
          fe_verdict[c] <= 1;
          fe_accept[c] <= f_accept[id];
          @(posedge clk);
          fe_verdict[c] <= 0;
        end
      end
      if (i < length) begin
        @(posedge clk);
        fe_byte[c] <= 1;
        fe_data[c] <= payload[id*128 + i];
        @(posedge clk);
        fe_byte[c] <= 0;
        fe_data[c] <= $urandom;
        if ($urandom % 8 == 0) idle_cycles(1);
      end
    end

    // end of frame, the verdict before or after it
    @(posedge clk);
    fe_eof[c] <= 1;
    fe_err[c] <= err || no_header;
    fe_cut[c] <= cut;
    trig_match[c] <= trig;
    if (no_header) begin
      fe_verdict[c] <= 1;
      fe_accept[c] <= 0;
      f_err[id] = 1;
    end
    @(posedge clk);
    fe_eof[c] <= 0;
    trig_match[c] <= 0;
    fe_verdict[c] <= 0;
    if (!no_header && !verdict_first) begin
      idle_cycles($urandom % 4);
      @(posedge clk);
      fe_verdict[c] <= 1;
      fe_accept[c] <= f_accept[id];
      @(posedge clk);
      fe_verdict[c] <= 0;
    end

    // keep the reference list
    f_kept[id] = f_accept[id] && !(f_err[id] && discard_err);
    if (f_kept[id]) begin
      chan_list[c][chan_count[c]] = id;
      chan_count[c]++;
      if (trig) trigger_frame = id;
    end
  endtask

  // random traffic on one channel while traffic_on
  task automatic channel_traffic(int c, int max_gap, int frames, int ancient_last);
    int n = 0;
    while (traffic_on && (frames == 0 || n < frames)) begin
      int length;
      int kind;
      length = ($urandom % 4 == 0) ? 128 : $urandom % 129;
      kind = $urandom % 20;
      if ((ancient_last != 0) && (n == frames - 1)) kind = 5;
      if (c == 5 && send_trigger_frame) begin
        send_trigger_frame = 0;
        send_frame(c, 12, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0);
      end else begin
        send_frame(c, length, kind != 0, kind == 1 || kind == 2, length == 128 && kind == 3, 1'b0,
                   (ancient_last != 0) && (n == frames - 1), kind == 4);
      end
      n++;
      idle_cycles(40 + $urandom % max_gap);
    end
  endtask

  // traffic on all channels, two channels with an ancient last frame when asked
  task automatic all_traffic(int max_gap, int frames, int ancient);
    fork
      channel_traffic(0, max_gap, frames, 0);
      channel_traffic(1, max_gap, frames + 3, 0);
      channel_traffic(2, max_gap, frames + 6, 0);
      channel_traffic(3, max_gap, frames + 9, ancient);
      channel_traffic(4, max_gap, frames + 12, 0);
      channel_traffic(5, max_gap, frames + 15, 0);
      channel_traffic(6, max_gap, frames + 18, 0);
      channel_traffic(7, max_gap, frames + 21, 0);
      channel_traffic(8, max_gap, frames + 24, 0);
      channel_traffic(9, max_gap, frames + 27, ancient);
      channel_traffic(10, max_gap, frames + 30, 0);
      channel_traffic(11, max_gap, frames + 33, 0);
    join
  endtask

  // expected record word
  function automatic logic [63:0] expected_word(int id, int w, int drops, bit trigger_flag);
    logic [63:0] word;
    if (w == 0) begin
      word = {f_cut[id], f_err[id], drops != 0, trigger_flag, 8'(f_length[id]), 4'(f_channel[id]), f_stamp[id]};
    end else if (w == 1) begin
      word = {16'(drops), f_info[id], 2'b00, f_id[id]};
    end else begin
      for (int b = 0; b < 8; b++) begin
        int index = 8 * (w - 2) + b;
        word[8*b +: 8] = (index < f_length[id]) ? payload[id*128 + index] : 8'h00;
      end
    end
    return word;
  endfunction

  // capture receiver, sampling at cap_clk rising
  logic [63:0] record_words [18];
  int word_count = 0;
  int half_count = 0;
  logic [63:0] assembling;
  int idle_cap = 0;
  bit counting_idle = 0;

  always @(posedge divider) begin
    if (counting_idle && !cap_valid_q) idle_cap++;
    if (rst_n && cap_valid_q) begin
      assembling[16*half_count +: 16] = cap_data_q;
      half_count++;
      if (half_count == 4) begin
        half_count = 0;
        if (word_count < 18) record_words[word_count] = assembling;
        word_count++;
      end
      if (cap_last_q) begin
        if (half_count != 0) begin
          $display("ERROR cap_last inside a word");
          errors++;
        end
        check_record();
        word_count = 0;
        half_count = 0;
      end
    end else if (rst_n && cap_last_q) begin
      $display("ERROR cap_last without cap_valid");
      errors++;
    end
  end

  task automatic check_record();
    int c;
    int id;
    int index;
    int drops;
    int skipped;
    int after_rise;
    bit trigger_flag;
    logic [63:0] word0;
    word0 = record_words[0];
    c = word0[51:48];
    records_out++;
    if (c > 11) begin
      $display("ERROR bad channel %0d in record %0d", c, records_out);
      errors++;
      return;
    end

    // find the frame by its stamp
    id = -1;
    for (index = out_index[c]; index < chan_count[c]; index++) begin
      if (f_stamp[chan_list[c][index]] == word0[47:0]) begin
        id = chan_list[c][index];
        break;
      end
    end
    if (id < 0) begin
      $display("ERROR record %0d of channel %0d stamp %h not expected", records_out, c, word0[47:0]);
      errors++;
      return;
    end
    skipped = index - out_index[c];
    after_rise = 0;
    for (int s = out_index[c]; s < index; s++) if (f_sof_cycle[chan_list[c][s]] >= rise_cycle && fifo_mode) after_rise++;
    out_index[c] = index + 1;

    // drop count rules
    drops = record_words[1][63:48];
    drops_seen += drops;
    if (out_seen[c] && drops != skipped) begin
      $display("ERROR channel %0d record %0d carries %0d drops, %0d frames missing", c, records_out, drops, skipped);
      for (int s = out_index[c] - 1 - skipped; s < out_index[c] - 1; s++)
        $display("  missing frame %0d length %0d err %0d accept %0d sof cycle %0d", chan_list[c][s], f_length[chan_list[c][s]],
                 f_err[chan_list[c][s]], f_accept[chan_list[c][s]], f_sof_cycle[chan_list[c][s]]);
      errors++;
    end
    if (!out_seen[c] && (drops > skipped || drops < after_rise)) begin
      $display("ERROR channel %0d first record carries %0d drops, %0d missing, %0d after trigger", c, drops, skipped, after_rise);
      errors++;
    end
    out_seen_before = out_seen[c];
    if (!out_seen[c]) first_out[c] = index;
    out_seen[c] = 1;

    // whole record
    trigger_flag = (id == trigger_frame);
    if (word_count != 2 + (f_length[id] + 7) / 8) begin
      $display("ERROR record of frame %0d has %0d words", id, word_count);
      errors++;
    end
    for (int w = 0; w < word_count && w < 18; w++) begin
      if (record_words[w] !== expected_word(id, w, drops, trigger_flag)) begin
        $display("ERROR frame %0d channel %0d word %0d got %h expected %h", id, c, w, record_words[w], expected_word(id, w, drops, trigger_flag));
        errors++;
      end
    end

    // merge order for a quiet backlog: stale records at once, the rest sorted by key and channel
    if (strict_order) begin
      if (backlog_stale[id]) stale_out++;
      if (backlog_stale[id]) begin
        if (last_id >= 0 && !backlog_stale[last_id] && !(f_channel[last_id] == c && skipped == 0 && out_seen_before)) begin
          $display("ERROR stale frame %0d of channel %0d not sent at once", id, c);
          errors++;
        end
      end else begin
        if (last_plain >= 0) begin
          logic [K-1:0] difference;
          difference = f_stamp[id][K-1:0] - f_stamp[last_plain][K-1:0];
          if (difference[K-1] || (difference == 0 && c < f_channel[last_plain])) begin
            $display("ERROR order: frame %0d (channel %0d key %h) after frame %0d (channel %0d key %h)", id, c,
                     f_stamp[id][K-1:0], last_plain, f_channel[last_plain], f_stamp[last_plain][K-1:0]);
            errors++;
          end
        end
        last_plain = id;
      end
      last_id = id;
    end
  endtask

  // first kept record of each channel after overwrite, with the tail moves of the last
  // commit cut short by the trigger or finished

  task automatic ring_bounds(logic [47:0] load_time);
    for (int c = 0; c < 12; c++) begin
      for (int bound = 0; bound < 2; bound++) begin
        int tail_words = 0;
        int commit_words = 0;
        int first = 0;
        for (int id = frame_base; id < frame_count; id++) begin
          if (f_channel[id] != c || !f_kept[id]) continue;
          while (bound == 0 && commit_words - tail_words > 256 - 18) begin
            tail_words += 2 + (f_length[chan_list[c][first]] + 7) / 8;
            first++;
          end
          commit_words += 2 + (f_length[id] + 7) / 8;
          while (bound == 1 && commit_words - tail_words > 256 - 18) begin
            tail_words += 2 + (f_length[chan_list[c][first]] + 7) / 8;
            first++;
          end
        end
        if (bound == 0) first_low[c] = first; else first_high[c] = first;
      end
    end
    for (int id = frame_base; id < frame_count; id++) backlog_stale[id] = (load_time - f_stamp[id]) > (48'd1 << (K - 2));
  endtask

  task automatic check_backlog_end();
    for (int c = 0; c < 12; c++) begin
      if (out_index[c] != chan_count[c]) begin
        $display("ERROR channel %0d: %0d of %0d kept frames reached the port", c, out_index[c], chan_count[c]);
        errors++;
      end
      if (first_out[c] < first_low[c] || first_out[c] > first_high[c]) begin
        $display("ERROR channel %0d starts at kept frame %0d, expected %0d to %0d", c, first_out[c], first_low[c], first_high[c]);
        errors++;
      end
    end
  endtask

  task automatic reset_reference();
    for (int c = 0; c < 12; c++) begin
      chan_count[c] = 0;
      out_index[c] = 0;
      out_seen[c] = 0;
    end
    trigger_frame = -1;
    last_id = -1;
    last_plain = -1;
    frame_base = frame_count;
    word_count = 0;
    half_count = 0;
  endtask

  task automatic wait_empty(int limit);
    int n = 0;
    while (!datapath_empty && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (!datapath_empty) begin
      $display("ERROR datapath not empty after %0d cycles", limit);
      errors++;
    end
  endtask

  initial begin
    $display("start");
    fe_stamp = '0;
    fe_id = '0;
    fe_info = '0;
    fe_data = '0;
    reset_reference();
    idle_cycles(3);
    rst_n = 1;
    idle_cycles(5);
    if (cap_valid_q !== 0 || cap_last_q !== 0 || cap_data_q !== 0) begin
      $display("ERROR capture outputs not low after reset");
      errors++;
    end

    // backlog test: overflowing rings, quiet at the trigger, exact order expected
    $display("test backlog: overwrite, stale and wrapped keys, rejected and errored frames");
    discard_err = 0;
    traffic_on = 1;
    all_traffic(40, 40, 1);
    traffic_on = 0;
    idle_cycles(50);
    $display("  %0d frames sent, keys from %h to %h", frame_count, time_start[31:0], time_now[31:0]);
    ring_bounds(time_now);
    strict_order = 1;
    fifo_mode <= 1;
    rise_cycle = cycle;
    @(posedge clk);
    while (!cap_valid_q) @(posedge clk);
    counting_idle = 1;
    while (!(u_ring_manager.macro_idle == 6'h3f && buffer_empty && heads_empty)) @(posedge clk);
    counting_idle = 0;
    wait_empty(2000);
    check_backlog_end();
    $display("  %0d records out, %0d of them stale, idle cap_clk cycles in the drain: %0d", records_out, stale_out, idle_cap);
    if (stale_out != 2) begin
      $display("ERROR expected two stale records");
      errors++;
    end
    if (idle_cap != 0) begin
      $display("ERROR port idle during the backlog drain");
      errors++;
    end
    strict_order = 0;
    fifo_mode <= 0;
    idle_cycles(4);

    // frame trigger with traffic beyond the port rate: drops and counts
    $display("test frame trigger: FIFO mode with drops, errored frames discarded");
    clear <= 1;
    idle_cycles(4);
    clear <= 0;
    reset_reference();
    discard_err = 1;
    traffic_on = 1;
    fork
      all_traffic(6, 0, 0);
      begin
        idle_cycles(3000);
        send_trigger_frame = 1;
      end
    join_none
    wait (fifo_mode);
    $display("  trigger at cycle %0d", cycle);
    idle_cycles(30000);
    traffic_on = 0;
    wait fork;
    idle_cycles(20);
    wait_empty(200000);
    idle_cycles(20);
    $display("  %0d frames sent, %0d records out, %0d drops counted", frame_count, records_out, drops_seen);
    if (trigger_frame < 0 || out_index[5] == 0) begin
      $display("ERROR trigger frame not seen");
      errors++;
    end
    if (drops_seen == 0) begin
      $display("ERROR no drops counted");
      errors++;
    end

    // capture reset in mid-traffic, then a clean run
    $display("test clear: capture reset during a drain, then a short backlog");
    fifo_mode <= 0;
    clear <= 1;
    idle_cycles(4);
    clear <= 0;
    reset_reference();
    traffic_on = 1;
    fork
      all_traffic(10, 0, 0);
    join_none
    idle_cycles(5000);
    fifo_mode <= 1;
    rise_cycle = cycle + 1;
    idle_cycles(3000);
    clear <= 1;
    fe_sof <= 0;
    idle_cycles(4);
    traffic_on = 0;
    wait fork;
    fifo_mode <= 0;
    clear <= 1;
    idle_cycles(4);
    clear <= 0;
    reset_reference();
    idle_cycles(10);
    if (!datapath_empty || cap_valid_q) begin
      $display("ERROR datapath not empty after clear");
      errors++;
    end
    strict_order = 0;
    records_out = 0;
    traffic_on = 1;
    all_traffic(20, 5, 0);
    traffic_on = 0;
    idle_cycles(50);
    ring_bounds(time_now);
    strict_order = 1;
    fifo_mode <= 1;
    rise_cycle = cycle + 1;
    idle_cycles(10);
    wait_empty(40000);
    check_backlog_end();
    $display("  %0d records out after the clear", records_out);

    $display("datapath bench: %0d errors", errors);
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR timeout");
    $display("FAIL");
    $finish;
  end
endmodule
