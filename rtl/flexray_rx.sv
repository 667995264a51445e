// FlexRay receiver

module flexray_rx #(
  parameter bit CHANNEL_B = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rx_pin,
  output logic        rx_sof,
  output logic        rx_hdr,
  output logic [29:0] rx_id,
  output logic [15:0] rx_info,
  output logic        rx_byte,
  output logic [7:0]  rx_data,
  output logic        rx_eof,
  output logic        rx_err,
  output logic        rx_cut
);

  // 80 samples in every 115 clk cycles give 8 samples a bit at 10 Mb/s
  localparam logic [6:0] PHASE_STEP = 7'd80;
  localparam logic [6:0] PHASE_WRAP = 7'd35;

  // strobe four samples after a voted edge, where the vote window is centred on the bit
  localparam logic [2:0] STROBE_SAMPLE = 3'd4;

  // A star or coupler truncates the TSS, so a receiver takes a low of 1 to 16 bits, the
  // longest gdTSSTransmitter (15 bits) plus one.
  localparam logic [4:0] IDLE_BITS = 5'd11;
  localparam logic [4:0] TSS_MIN_BITS = 5'd1;
  localparam logic [4:0] TSS_MAX_BITS = 5'd16;

  localparam logic [10:0] HEADER_CRC_POLY = 11'h385;
  localparam logic [10:0] HEADER_CRC_INIT = 11'h01A;
  localparam logic [23:0] FRAME_CRC_POLY = 24'h5D6DCB;
  localparam logic [23:0] FRAME_CRC_INIT = CHANNEL_B ? 24'hABCDEF : 24'hFEDCBA;

  typedef enum logic [2:0] {
    STATE_WAIT_IDLE,
    STATE_READY,
    STATE_TSS,
    STATE_BSS_HIGH,
    STATE_BSS_LOW,
    STATE_DATA,
    STATE_FES_LOW,
    STATE_FES_HIGH
  } state_t;

  typedef enum logic [1:0] {
    SECTION_HEADER,
    SECTION_PAYLOAD,
    SECTION_TRAILER
  } section_t;

  logic        pin_sync;
  logic [6:0]  phase;
  logic        sample_strobe;
  logic [3:0]  window;
  logic [2:0]  vote_sum;
  logic        voted;
  logic        voted_last;
  logic        resync_enable;
  logic        resync;
  logic [2:0]  sample_count;
  logic        bit_valid;
  logic        bit_value;
  logic        bit_clk;

  state_t      state;
  section_t    section;
  logic [4:0]  run_count;
  logic [2:0]  bit_count;
  logic [7:0]  byte_count;
  logic [7:0]  byte_count_next;
  logic        cut_seen;
  logic [7:0]  data_shift;
  logic [7:0]  byte_value;
  logic [10:0] header_crc;
  logic [23:0] frame_crc;
  logic        header_crc_active;

  logic [2:0]  frame_flags;
  logic [10:0] frame_id;
  logic [6:0]  payload_words;
  logic [5:0]  cycle_count;

  logic        byte_end;
  logic        frame_start;
  logic        header_end;
  logic        header_error;
  logic        payload_end;
  logic        trailer_end;
  logic        coding_error;
  logic        frame_finish;
  logic        frame_bad;

  // synchronize the pin
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_pin_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (rx_pin),
    .q    (pin_sync)
  );

  // fractional sample strobe
  assign sample_strobe = phase >= PHASE_WRAP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 7'd0;
    end else if (sample_strobe) begin
      phase <= phase - PHASE_WRAP;
    end else begin
      phase <= phase + PHASE_STEP;
    end
  end

  // vote over five samples
  assign vote_sum = {2'b00, window[0]} + {2'b00, window[1]} + {2'b00, window[2]}
                  + {2'b00, window[3]} + {2'b00, pin_sync};
  assign voted = vote_sum >= 3'd3;

  // resync at a falling edge before TSS and inside BSS
  assign resync_enable = (state == STATE_READY) || (state == STATE_BSS_LOW);
  assign resync = sample_strobe && voted_last && !voted && resync_enable;

  // bit strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 4'hF;
      voted_last <= 1'b1;
      sample_count <= 3'd0;
      bit_valid <= 1'b0;
    end else begin
      bit_valid <= sample_strobe && (sample_count == STROBE_SAMPLE) && !resync;
      if (sample_strobe) begin
        window <= {window[2:0], pin_sync};
        voted_last <= voted;
        if (resync) begin
          sample_count <= 3'd1;
        end else begin
          sample_count <= sample_count + 3'd1;
        end
      end
    end
  end

  // value of the strobed bit
  assign bit_value = voted_last;

  // clock the bit level only on strobed bits
  clock_gate u_bit_gate (
    .clk        (clk),
    .enable     (bit_valid),
    .test_enable(scan_en),
    .gated_clk  (bit_clk)
  );

  // decode the strobed bit
  assign byte_value = {data_shift[6:0], bit_value};
  assign byte_count_next = byte_count + 8'd1;
  assign byte_end = (state == STATE_DATA) && (bit_count == 3'd7);
  assign frame_start = (state == STATE_TSS) && bit_value && (run_count >= TSS_MIN_BITS);
  assign header_end = byte_end && (section == SECTION_HEADER) && (byte_count[2:0] == 3'd4);
  assign header_error = header_end && (header_crc != 11'd0);
  assign payload_end = byte_end && (section == SECTION_PAYLOAD)
                    && (byte_count_next == {payload_words, 1'b0});
  assign trailer_end = byte_end && (section == SECTION_TRAILER) && (byte_count[1:0] == 2'd2);

  // check byte start and frame end sequences
  always_comb begin
    case (state)
      STATE_BSS_HIGH: coding_error = !bit_value;
      STATE_BSS_LOW:  coding_error = bit_value;
      STATE_FES_LOW:  coding_error = bit_value;
      default:        coding_error = 1'b0;
    endcase
  end

  assign frame_finish = coding_error || header_error || (state == STATE_FES_HIGH);
  assign frame_bad = (state != STATE_FES_HIGH) || !bit_value || (frame_crc != 24'd0);

  // header CRC covers header bits 36 down to 6
  always_comb begin
    case (byte_count[2:0])
      3'd0:    header_crc_active = bit_count >= 3'd3;
      3'd4:    header_crc_active = bit_count <= 3'd1;
      default: header_crc_active = 1'b1;
    endcase
  end

  // frame sequencer
  always_ff @(posedge bit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_WAIT_IDLE;
      section <= SECTION_HEADER;
      run_count <= 5'd0;
      bit_count <= 3'd0;
      byte_count <= 8'd0;
      cut_seen <= 1'b0;
    end else if (frame_finish) begin
      state <= STATE_WAIT_IDLE;
      run_count <= {4'd0, bit_value};
    end else begin
      case (state)
        STATE_WAIT_IDLE: begin
          if (!bit_value) begin
            run_count <= 5'd0;
          end else if (run_count == IDLE_BITS - 5'd1) begin
            state <= STATE_READY;
          end else begin
            run_count <= run_count + 5'd1;
          end
        end

        STATE_READY: begin
          if (!bit_value) begin
            state <= STATE_TSS;
            run_count <= 5'd1;
          end
        end

        STATE_TSS: begin
          if (!bit_value) begin
            if (run_count == TSS_MAX_BITS) begin
              state <= STATE_WAIT_IDLE;
              run_count <= 5'd0;
            end else begin
              run_count <= run_count + 5'd1;
            end
          end else if (frame_start) begin
            state <= STATE_BSS_HIGH;
            section <= SECTION_HEADER;
            bit_count <= 3'd0;
            byte_count <= 8'd0;
            cut_seen <= 1'b0;
          end else begin
            state <= STATE_WAIT_IDLE;
            run_count <= 5'd1;
          end
        end

        STATE_BSS_HIGH: begin
          state <= STATE_BSS_LOW;
        end

        STATE_BSS_LOW: begin
          state <= STATE_DATA;
        end

        STATE_DATA: begin
          bit_count <= bit_count + 3'd1;
          if (byte_end) begin
            state <= STATE_BSS_HIGH;
            byte_count <= byte_count_next;
            if (section == SECTION_PAYLOAD) begin
              cut_seen <= cut_seen || byte_count[7];
            end
            if (header_end) begin
              byte_count <= 8'd0;
              if (payload_words == 7'd0) begin
                section <= SECTION_TRAILER;
              end else begin
                section <= SECTION_PAYLOAD;
              end
            end
            if (payload_end) begin
              byte_count <= 8'd0;
              section <= SECTION_TRAILER;
            end
            if (trailer_end) begin
              state <= STATE_FES_LOW;
            end
          end
        end

        STATE_FES_LOW: begin
          state <= STATE_FES_HIGH;
        end

        default: ;
      endcase
    end
  end

  // shift every strobed bit
  always_ff @(posedge bit_clk) begin
    data_shift <= byte_value;
  end

  // header and frame CRCs
  always_ff @(posedge bit_clk) begin
    if (frame_start) begin
      header_crc <= HEADER_CRC_INIT;
      frame_crc <= FRAME_CRC_INIT;
    end else if (state == STATE_DATA) begin
      if ((section == SECTION_HEADER) && header_crc_active) begin
        header_crc <= {header_crc[9:0], 1'b0} ^ ((header_crc[10] ^ bit_value) ? HEADER_CRC_POLY : 11'd0);
      end
      frame_crc <= {frame_crc[22:0], 1'b0} ^ ((frame_crc[23] ^ bit_value) ? FRAME_CRC_POLY : 24'd0);
    end
  end

  // capture header fields
  always_ff @(posedge bit_clk) begin
    if (byte_end && (section == SECTION_HEADER)) begin
      case (byte_count[2:0])
        3'd0: begin
          frame_flags <= byte_value[5:3];
          frame_id[10:8] <= byte_value[2:0];
        end
        3'd1: frame_id[7:0] <= byte_value;
        3'd2: payload_words <= byte_value[7:1];
        3'd4: cycle_count <= byte_value[5:0];
        default: ;
      endcase
    end
  end

  // receiver events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_sof <= 1'b0;
      rx_hdr <= 1'b0;
      rx_byte <= 1'b0;
      rx_eof <= 1'b0;
      rx_err <= 1'b0;
      rx_cut <= 1'b0;
    end else begin
      rx_sof <= bit_valid && frame_start;
      rx_hdr <= bit_valid && header_end && !header_error;
      rx_byte <= bit_valid && byte_end && (section == SECTION_PAYLOAD) && !byte_count[7];
      rx_eof <= bit_valid && frame_finish;
      rx_err <= bit_valid && frame_finish && frame_bad;
      rx_cut <= bit_valid && frame_finish && cut_seen;
    end
  end

  // event fields
  assign rx_data = data_shift;
  assign rx_id = {19'd0, frame_id};
  assign rx_info = {frame_flags[0], frame_flags[1], frame_flags[2], payload_words, cycle_count};

endmodule
