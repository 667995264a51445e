// Ring controller, two channels on one ring macro

module ring_controller
  import gomti_pkg::*;
#(
  parameter int MERGE_KEY_WIDTH = 32,
  parameter int MACRO = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic scan_en,

  // frame events of channels 2m and 2m+1
  input  logic [1:0]                  fe_sof,
  input  logic [1:0][STAMP_WIDTH-1:0] fe_stamp,
  input  logic [1:0]                  fe_hdr,
  input  logic [1:0][ID_WIDTH-1:0]    fe_id,
  input  logic [1:0][INFO_WIDTH-1:0]  fe_info,
  input  logic [1:0]                  fe_byte,
  input  logic [1:0][7:0]             fe_data,
  input  logic [1:0]                  fe_eof,
  input  logic [1:0]                  fe_err,
  input  logic [1:0]                  fe_cut,
  input  logic [1:0]                  fe_verdict,
  input  logic [1:0]                  fe_accept,
  input  logic [STAMP_WIDTH-1:0]      time_now,

  // capture control
  input  logic [1:0] trig_match,
  input  logic       fifo_mode,
  input  logic       fifo_start,
  input  logic       discard_err,
  output logic       match_commit,

  // ring RAM functional port
  output logic        ram_enable,
  output logic        ram_write,
  output logic [8:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata,

  // heads
  output logic [1:0]                 head_fill,
  output logic [MERGE_KEY_WIDTH-1:0] head_fill_key,
  output logic                       head_fill_stale,
  output logic [1:0]                 ring_pending,
  input  logic [1:0]                 pop,

  // record copy
  input  logic copy_start,
  input  logic copy_upper,
  output logic copy_done,
  output logic copy_return,

  output logic idle
);

  // frame states
  localparam logic [2:0] FRAME_IDLE = 3'd0;
  localparam logic [2:0] FRAME_OPEN = 3'd1;
  localparam logic [2:0] FRAME_DROPPED = 3'd2;
  localparam logic [2:0] FRAME_WORD1 = 3'd3;
  localparam logic [2:0] FRAME_WORD0 = 3'd4;

  // read kinds in the macro pipeline
  localparam logic [1:0] READ_NONE = 2'd0;
  localparam logic [1:0] READ_HEAD = 2'd1;
  localparam logic [1:0] READ_TAIL = 2'd2;
  localparam logic [1:0] READ_COPY = 2'd3;

  // An admitted frame needs room for a longest record of 18 words.
  localparam logic [8:0] ROOM_LIMIT = 9'(RING_WORDS - MAX_RECORD_WORDS);

  // record size in words from the payload length
  function automatic logic [4:0] record_words(input logic [7:0] length);
    record_words = 5'd2 + 5'((length + 8'd7) >> 3);
  endfunction

  // frame state
  logic [1:0][2:0]  frame_state;
  logic [1:0]       eof_seen;
  logic [1:0]       verdict_seen;
  logic [1:0]       frame_accept;
  logic [1:0]       frame_error;
  logic [1:0]       frame_cut;
  logic [1:0]       frame_match;
  logic [1:0][7:0]  byte_count;
  logic [1:0][15:0] drop_count;
  logic [1:0]       record_trigger;
  logic [1:0]       record_drop;

  // held record fields
  logic [1:0][STAMP_WIDTH-1:0] stamp;
  logic [1:0][ID_WIDTH-1:0]    frame_id;
  logic [1:0][INFO_WIDTH-1:0]  frame_info;

  // write buffer
  logic [1:0][63:0] assembly;
  logic [1:0]       assembly_full;
  logic [1:0][63:0] waiting;
  logic [1:0]       waiting_valid;

  // ring pointers with a wrap bit
  logic [1:0][8:0] tail;
  logic [1:0][8:0] head_load;
  logic [1:0][8:0] commit;
  logic [1:0][8:0] write_pointer;
  logic [1:0][1:0] free_slots;

  // macro read pipeline
  logic [1:0] stage1_kind;
  logic       stage1_upper;
  logic       stage1_first;
  logic [1:0] stage2_kind;
  logic       stage2_upper;
  logic       stage2_first;

  // record copy
  logic       copying;
  logic       copy_channel;
  logic [4:0] copy_index;
  logic [4:0] copy_total;
  logic       copy_total_known;

  // per channel requests
  logic [1:0]       header_busy;
  logic [1:0]       header_request;
  logic [1:0]       write_ready;
  logic [1:0]       write_urgent;
  logic [1:0][8:0]  write_address;
  logic [1:0][63:0] write_data;
  logic [1:0]       commit_ready;
  logic [1:0]       commit_now;

  // arbitration results
  logic [1:0] header_grant;
  logic [1:0] write_grant;
  logic       copy_grant;
  logic       copy_request;
  logic       copy_finish;
  logic [7:0] copy_tail;
  logic [7:0] copy_address;

  // returned word 0
  logic [4:0]             return_words;
  logic [STAMP_WIDTH-1:0] age_less_one;
  logic                   clear_local;
  logic                   discard_local;

  // register the capture clear and the discard setting
  // Every datapath unit takes the clear one cycle after the trigger unit, from a register of
  // its own. A local copy of CTRL.DISCARD_ERR keeps the register file out of the path from
  // the commit test to the capture state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_local <= 1'b1;
      discard_local <= 1'b0;
    end else begin
      clear_local <= clear;
      discard_local <= discard_err;
    end
  end

  // decode the word in the wrapper register
  assign return_words = record_words(ram_rdata[W0_LENGTH_LSB +: 8]);

  // A record is never read in the cycle of its own start, so its age is at least one
  // and time_now + ~stamp gives the age less one without a carry in.
  assign age_less_one = time_now + ~ram_rdata[STAMP_WIDTH-1:0];

  // head fill from the wrapper register
  assign head_fill_key = ram_rdata[MERGE_KEY_WIDTH-1:0];
  assign head_fill_stale = |age_less_one[STAMP_WIDTH-1:MERGE_KEY_WIDTH-2];
  assign head_fill[0] = (stage2_kind == READ_HEAD) && !stage2_upper;
  assign head_fill[1] = (stage2_kind == READ_HEAD) && stage2_upper;

  // Words past word 1 wait for the length to be registered, which keeps the wrapper
  // output out of the macro arbitration.
  assign copy_request = copying && ((copy_index < 5'd2) || (copy_total_known && (copy_index < copy_total)));
  assign copy_finish = copying && copy_total_known && (copy_index == copy_total);
  assign copy_tail = copy_channel ? tail[1][7:0] : tail[0][7:0];
  assign copy_address = copy_tail + 8'(copy_index);
  assign copy_done = copy_finish;
  assign copy_return = stage2_kind == READ_COPY;

  for (genvar ch = 0; ch < 2; ch++) begin : g_channel
    localparam logic UPPER = 1'(ch);

    logic       frame_done;
    logic       frame_keep;
    logic       room;
    logic       flushed;
    logic       finish_ready;
    logic [8:0] header_end;
    logic [8:0] write_end;
    logic       write_pending;
    logic       write_blocked;
    logic       drop_now;
    logic       discard_now;
    logic       tail_request;
    logic       head_request;
    logic       byte_in;
    logic       eof_fill;
    logic [2:0] lane;
    logic [7:0] lane_data;
    logic [7:0] fill_lanes;
    logic       move;
    logic       head_return;
    logic       tail_return;
    logic       stamp_load;
    logic       header_load;
    logic       stamp_clk;
    logic       header_clk;
    logic       waiting_clk;
    logic [63:0]             waiting_word;
    logic [STAMP_WIDTH-1:0]  stamp_value;
    logic [ID_WIDTH-1:0]     id_value;
    logic [INFO_WIDTH-1:0]   info_value;

    // frame outcome
    assign frame_done = eof_seen[ch] && verdict_seen[ch];
    assign frame_keep = frame_accept[ch] && !(frame_error[ch] && discard_local);

    // room for a longest record from the commit pointer
    assign room = (commit[ch] - tail[ch]) <= ROOM_LIMIT;

    // a kept frame commits once its payload is written and its header words fit
    assign flushed = !waiting_valid[ch] && !assembly_full[ch];
    assign finish_ready = (frame_state[ch] == FRAME_OPEN) && frame_done && frame_keep && flushed;
    assign header_end = commit[ch] + 9'd1 - tail[ch];
    assign commit_ready[ch] = finish_ready && !header_end[8];
    assign commit_now[ch] = commit_ready[ch] && !drop_now;

    // drop without room at the trigger, discard rejected frames
    assign drop_now = (frame_state[ch] == FRAME_OPEN) && fifo_start && !room;
    assign discard_now = (frame_state[ch] == FRAME_OPEN) && frame_done && !frame_keep && !drop_now;

    // pending write and its address
    assign write_pending = waiting_valid[ch] || (frame_state[ch] == FRAME_WORD1) || (frame_state[ch] == FRAME_WORD0);
    always_comb begin
      if (frame_state[ch] == FRAME_WORD1) begin
        write_address[ch] = commit[ch] + 9'd1;
      end else if (frame_state[ch] == FRAME_WORD0) begin
        write_address[ch] = commit[ch];
      end else begin
        write_address[ch] = write_pointer[ch];
      end
    end

    // A payload word may be written only below one ring length past the tail. The header
    // words were checked before the commit and the tail only moves away from them.
    assign write_end = write_pointer[ch] - tail[ch];
    assign write_blocked = waiting_valid[ch] && write_end[8];
    assign write_ready[ch] = write_pending && !write_blocked;
    assign write_urgent[ch] = (frame_state[ch] == FRAME_WORD1) || (frame_state[ch] == FRAME_WORD0) ||
                              (assembly_full[ch] || (byte_count[ch][2:0] != 3'd0));

    // header reads: tail moves before the trigger, head loads after it
    // The tail moves only after a commit, until a longest record fits again, so the open
    // frame always writes into free words and a frame that leaves no record frees none.
    assign header_busy[ch] = ((stage1_kind == READ_HEAD || stage1_kind == READ_TAIL) && (stage1_upper == UPPER)) ||
                             ((stage2_kind == READ_HEAD || stage2_kind == READ_TAIL) && (stage2_upper == UPPER));
    assign tail_request = !fifo_mode && !room && !header_busy[ch];
    assign head_request = fifo_mode && (free_slots[ch] != 2'd0) && (head_load[ch] != commit[ch]) && !header_busy[ch];
    assign header_request[ch] = tail_request || head_request;
    assign ring_pending[ch] = (head_load[ch] != commit[ch]) || header_busy[ch];

    // returned word 0 for this channel
    assign head_return = (stage2_kind == READ_HEAD) && (stage2_upper == UPPER);
    assign tail_return = (stage2_kind == READ_TAIL) && (stage2_upper == UPPER) && !fifo_mode;

    // record words
    always_comb begin
      if (frame_state[ch] == FRAME_WORD1) begin
        write_data[ch] = {drop_count[ch], frame_info[ch], 2'b00, frame_id[ch]};
      end else if (frame_state[ch] == FRAME_WORD0) begin
        write_data[ch] = {frame_cut[ch], frame_error[ch], record_drop[ch], record_trigger[ch],
                          byte_count[ch], 4'(2 * MACRO + ch), stamp[ch]};
      end else begin
        write_data[ch] = waiting[ch];
      end
    end

    // byte lanes
    assign byte_in = fe_byte[ch] && (frame_state[ch] == FRAME_OPEN);
    assign eof_fill = fe_eof[ch] && (frame_state[ch] == FRAME_OPEN) && (byte_count[ch][2:0] != 3'd0);
    assign lane = byte_count[ch][2:0];
    assign lane_data = fe_data[ch] & {8{fe_byte[ch]}};
    assign fill_lanes = 8'hff << lane;

    // assemble payload bytes, zero the lanes past the end at end of frame
    for (genvar l = 0; l < 8; l++) begin : g_lane
      logic       lane_load;
      logic       lane_clk;
      logic [7:0] lane_value;

      assign lane_load = (byte_in && (lane == 3'(l))) || (eof_fill && fill_lanes[l]);

      clock_gate u_lane_gate (
        .clk        (clk),
        .enable     (lane_load),
        .test_enable(scan_en),
        .gated_clk  (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_value <= lane_data;
      end

      assign assembly[ch][8*l +: 8] = lane_value;
    end

    // move a full word into the waiting slot
    assign move = assembly_full[ch] && !waiting_valid[ch];

    clock_gate u_waiting_gate (
      .clk        (clk),
      .enable     (move),
      .test_enable(scan_en),
      .gated_clk  (waiting_clk)
    );

    always_ff @(posedge waiting_clk) begin
      waiting_word <= assembly[ch];
    end

    assign waiting[ch] = waiting_word;

    // hold the stamp and the header
    assign stamp_load = fe_sof[ch] && (frame_state[ch] == FRAME_IDLE);
    assign header_load = fe_hdr[ch] && (frame_state[ch] == FRAME_OPEN);

    clock_gate u_stamp_gate (
      .clk        (clk),
      .enable     (stamp_load),
      .test_enable(scan_en),
      .gated_clk  (stamp_clk)
    );

    clock_gate u_header_gate (
      .clk        (clk),
      .enable     (header_load),
      .test_enable(scan_en),
      .gated_clk  (header_clk)
    );

    always_ff @(posedge stamp_clk) begin
      stamp_value <= fe_stamp[ch];
    end

    always_ff @(posedge header_clk) begin
      id_value <= fe_id[ch];
      info_value <= fe_info[ch];
    end

    assign stamp[ch] = stamp_value;
    assign frame_id[ch] = id_value;
    assign frame_info[ch] = info_value;

    // frame control
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_state[ch] <= FRAME_IDLE;
        eof_seen[ch] <= 1'b0;
        verdict_seen[ch] <= 1'b0;
        frame_accept[ch] <= 1'b0;
        frame_error[ch] <= 1'b0;
        frame_cut[ch] <= 1'b0;
        frame_match[ch] <= 1'b0;
        byte_count[ch] <= 8'd0;
        drop_count[ch] <= 16'd0;
        record_trigger[ch] <= 1'b0;
        record_drop[ch] <= 1'b0;
        assembly_full[ch] <= 1'b0;
        waiting_valid[ch] <= 1'b0;
        tail[ch] <= 9'd0;
        head_load[ch] <= 9'd0;
        commit[ch] <= 9'd0;
        write_pointer[ch] <= 9'd0;
        free_slots[ch] <= 2'd2;
      end else if (clear_local) begin
        frame_state[ch] <= FRAME_IDLE;
        eof_seen[ch] <= 1'b0;
        verdict_seen[ch] <= 1'b0;
        frame_accept[ch] <= 1'b0;
        frame_error[ch] <= 1'b0;
        frame_cut[ch] <= 1'b0;
        frame_match[ch] <= 1'b0;
        byte_count[ch] <= 8'd0;
        drop_count[ch] <= 16'd0;
        record_trigger[ch] <= 1'b0;
        record_drop[ch] <= 1'b0;
        assembly_full[ch] <= 1'b0;
        waiting_valid[ch] <= 1'b0;
        tail[ch] <= 9'd0;
        head_load[ch] <= 9'd0;
        commit[ch] <= 9'd0;
        write_pointer[ch] <= 9'd0;
        free_slots[ch] <= 2'd2;
      end else begin
        // latch the end of frame and the verdict
        if (frame_state[ch] == FRAME_OPEN || frame_state[ch] == FRAME_DROPPED) begin
          if (fe_eof[ch]) begin
            eof_seen[ch] <= 1'b1;
            frame_error[ch] <= fe_err[ch];
            frame_cut[ch] <= fe_cut[ch];
            frame_match[ch] <= trig_match[ch];
          end
          if (fe_verdict[ch]) begin
            verdict_seen[ch] <= 1'b1;
            frame_accept[ch] <= fe_accept[ch];
          end
        end

        // count payload bytes, a word is full at its eighth byte or at end of frame
        if (byte_in) begin
          byte_count[ch] <= byte_count[ch] + 8'd1;
        end
        if ((byte_in && (lane == 3'd7)) || eof_fill) begin
          assembly_full[ch] <= 1'b1;
        end else if (move) begin
          assembly_full[ch] <= 1'b0;
        end

        // fill and write the waiting slot
        if (move) begin
          waiting_valid[ch] <= 1'b1;
        end else if (write_grant[ch] && waiting_valid[ch]) begin
          waiting_valid[ch] <= 1'b0;
        end
        if (write_grant[ch] && waiting_valid[ch]) begin
          write_pointer[ch] <= write_pointer[ch] + 9'd1;
        end

        // step the frame
        case (frame_state[ch])
          FRAME_IDLE: begin
            if (fe_sof[ch]) begin
              eof_seen[ch] <= 1'b0;
              verdict_seen[ch] <= 1'b0;
              byte_count[ch] <= 8'd0;
              if (fifo_mode && !room) begin
                frame_state[ch] <= FRAME_DROPPED;
              end else begin
                frame_state[ch] <= FRAME_OPEN;
                write_pointer[ch] <= commit[ch] + 9'd2;
              end
            end
          end
          FRAME_OPEN: begin
            if (drop_now || discard_now) begin
              frame_state[ch] <= drop_now ? FRAME_DROPPED : FRAME_IDLE;
              write_pointer[ch] <= commit[ch];
              assembly_full[ch] <= 1'b0;
              waiting_valid[ch] <= 1'b0;
            end else if (commit_now[ch]) begin
              frame_state[ch] <= FRAME_WORD1;
              record_trigger[ch] <= frame_match[ch] && !fifo_mode;
              record_drop[ch] <= drop_count[ch] != 16'd0;
            end
          end
          FRAME_DROPPED: begin
            if (frame_done) begin
              frame_state[ch] <= FRAME_IDLE;
              if (frame_keep && (drop_count[ch] != 16'hffff)) begin
                drop_count[ch] <= drop_count[ch] + 16'd1;
              end
            end
          end
          FRAME_WORD1: begin
            if (write_grant[ch]) begin
              frame_state[ch] <= FRAME_WORD0;
            end
          end
          FRAME_WORD0: begin
            if (write_grant[ch]) begin
              frame_state[ch] <= FRAME_IDLE;
              commit[ch] <= write_pointer[ch];
              drop_count[ch] <= 16'd0;
            end
          end
          default: begin
            frame_state[ch] <= FRAME_IDLE;
          end
        endcase

        // move the tail past the oldest record before the trigger
        if (tail_return) begin
          tail[ch] <= tail[ch] + 9'(return_words);
          head_load[ch] <= tail[ch] + 9'(return_words);
        end

        // move the head-load pointer past a loaded record
        if (head_return) begin
          head_load[ch] <= head_load[ch] + 9'(return_words);
        end

        // free the words of a copied record
        if (copy_finish && (copy_channel == UPPER)) begin
          tail[ch] <= tail[ch] + 9'(copy_total);
        end

        // count free head slots
        if (header_grant[ch] && fifo_mode && !pop[ch]) begin
          free_slots[ch] <= free_slots[ch] - 2'd1;
        end else if (pop[ch] && !(header_grant[ch] && fifo_mode)) begin
          free_slots[ch] <= free_slots[ch] + 2'd1;
        end
      end
    end
  end

  // trigger flag on a commit before the trigger
  // A drop needs the first cycle of FIFO mode, in which no commit matches, so the match
  // leaves the drop out and fifo_mode reaches it through one gate only.
  assign match_commit = !fifo_mode &&
                        ((commit_ready[0] && frame_match[0]) || (commit_ready[1] && frame_match[1]));

  // macro priority: header read, full buffer write, copy read, one-word write
  always_comb begin
    header_grant = 2'b00;
    write_grant = 2'b00;
    copy_grant = 1'b0;
    if (header_request[0]) begin
      header_grant[0] = 1'b1;
    end else if (header_request[1]) begin
      header_grant[1] = 1'b1;
    end else if (write_ready[0] && write_urgent[0]) begin
      write_grant[0] = 1'b1;
    end else if (write_ready[1] && write_urgent[1]) begin
      write_grant[1] = 1'b1;
    end else if (copy_request) begin
      copy_grant = 1'b1;
    end else if (write_ready[0]) begin
      write_grant[0] = 1'b1;
    end else if (write_ready[1]) begin
      write_grant[1] = 1'b1;
    end
  end

  // drive the macro
  assign ram_enable = (|header_grant) || (|write_grant) || copy_grant;
  assign ram_write = |write_grant;
  assign ram_wdata = write_grant[1] ? write_data[1] : write_data[0];
  always_comb begin
    if (header_grant[0]) begin
      ram_addr = {1'b0, head_load[0][7:0]};
    end else if (header_grant[1]) begin
      ram_addr = {1'b1, head_load[1][7:0]};
    end else if (write_grant[0]) begin
      ram_addr = {1'b0, write_address[0][7:0]};
    end else if (write_grant[1]) begin
      ram_addr = {1'b1, write_address[1][7:0]};
    end else begin
      ram_addr = {copy_channel, copy_address[7:0]};
    end
  end

  // read pipeline and copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_kind <= READ_NONE;
      stage1_upper <= 1'b0;
      stage1_first <= 1'b0;
      stage2_kind <= READ_NONE;
      stage2_upper <= 1'b0;
      stage2_first <= 1'b0;
      copying <= 1'b0;
      copy_channel <= 1'b0;
      copy_index <= 5'd0;
      copy_total <= 5'd0;
      copy_total_known <= 1'b0;
    end else if (clear_local) begin
      stage1_kind <= READ_NONE;
      stage1_upper <= 1'b0;
      stage1_first <= 1'b0;
      stage2_kind <= READ_NONE;
      stage2_upper <= 1'b0;
      stage2_first <= 1'b0;
      copying <= 1'b0;
      copy_channel <= 1'b0;
      copy_index <= 5'd0;
      copy_total <= 5'd0;
      copy_total_known <= 1'b0;
    end else begin
      // tag each read until its word is in the wrapper register
      if (|header_grant) begin
        stage1_kind <= fifo_mode ? READ_HEAD : READ_TAIL;
      end else if (copy_grant) begin
        stage1_kind <= READ_COPY;
      end else begin
        stage1_kind <= READ_NONE;
      end
      stage1_upper <= header_grant[1] || (copy_grant && copy_channel);
      stage1_first <= copy_grant && (copy_index == 5'd0);
      stage2_kind <= stage1_kind;
      stage2_upper <= stage1_upper;
      stage2_first <= stage1_first;

      // start, step and end a record copy
      if (copy_start) begin
        copying <= 1'b1;
        copy_channel <= copy_upper;
        copy_index <= 5'd0;
        copy_total_known <= 1'b0;
      end else begin
        if (copy_grant) begin
          copy_index <= copy_index + 5'd1;
        end
        if ((stage2_kind == READ_COPY) && stage2_first) begin
          copy_total <= return_words;
          copy_total_known <= 1'b1;
        end
        if (copy_finish) begin
          copying <= 1'b0;
        end
      end
    end
  end

  // idle status
  assign idle = (frame_state[0] == FRAME_IDLE) && (frame_state[1] == FRAME_IDLE) &&
                (tail[0] == commit[0]) && (tail[1] == commit[1]) &&
                !copying && (stage1_kind == READ_NONE) && (stage2_kind == READ_NONE);

endmodule
