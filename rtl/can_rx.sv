// CAN FD receiver

module can_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rx_pin,
  input  logic [9:0]  nominal_bit_cycles,
  input  logic [9:0]  nominal_sample_cycles,
  input  logic [9:0]  data_bit_cycles,
  input  logic [9:0]  data_sample_cycles,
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

  // frame fields
  typedef enum logic [4:0] {
    FIELD_IDLE,
    FIELD_START,
    FIELD_BASE_ID,
    FIELD_BASE_REMOTE,
    FIELD_EXTENSION,
    FIELD_EXTENDED_ID,
    FIELD_EXTENDED_REMOTE,
    FIELD_FORMAT,
    FIELD_RESERVED,
    FIELD_RATE_SWITCH,
    FIELD_ERROR_INDICATOR,
    FIELD_LENGTH,
    FIELD_DATA,
    FIELD_STUFF_COUNT,
    FIELD_CRC,
    FIELD_CRC_DELIMITER,
    FIELD_ACK_SLOT,
    FIELD_ACK_DELIMITER,
    FIELD_END_OF_FRAME
  } field_t;

  // CRC polynomials without the top term
  localparam logic [14:0] CRC15_POLYNOMIAL = 15'h4599;
  localparam logic [16:0] CRC17_POLYNOMIAL = 17'h1685B;
  localparam logic [20:0] CRC21_POLYNOMIAL = 21'h102899;

  // Accept a start of frame after ten recessive bits (ACK delimiter, seven end-of-frame
  // bits, two intermission bits), because ISO 11898-1 lets a transmitter start in the
  // third bit of intermission.
  localparam logic [3:0] IDLE_BITS = 4'd10;

  // bus sampling
  logic bus_level;
  logic bus_previous;
  logic falling_edge;

  // bit timing
  logic        data_phase;
  logic [9:0]  bit_cycles;
  logic [9:0]  sample_cycles;
  logic [7:0]  jump_width;
  logic [9:0]  position;
  logic [10:0] position_plus;
  logic        bit_end;
  logic        late_edge;
  logic [9:0]  late_position;
  logic [10:0] early_sum;
  logic [9:0]  early_position;
  logic [9:0]  switch_sample;
  logic [9:0]  switch_position;
  logic        synced;
  logic        hard_sync;
  logic        frame_start;
  logic        resync;
  logic        sample_point;
  logic        rate_switch;
  logic        bit_enable;
  logic        bit_clk;

  // frame state
  field_t      field;
  field_t      field_next;
  logic [4:0]  field_count;
  logic [4:0]  count_next;
  logic [6:0]  bytes_left;
  logic [3:0]  idle_count;
  logic        ack_extended;

  // destuffing
  logic        last_bit;
  logic [2:0]  same_count;
  logic [2:0]  stuff_count;
  logic        fixed_due;
  logic        fixed_next;
  logic        dynamic_region;
  logic        dynamic_stuff;
  logic        stuff_bit;
  logic        stuff_error;

  // header and payload
  logic [28:0] identifier;
  logic        remote;
  logic        extended;
  logic        format_fd;
  logic        bit_rate_switch;
  logic        error_indicator;
  logic [3:0]  length_code;
  logic [3:0]  length_last;
  logic [6:0]  payload_length;
  logic        payload_present;
  logic [7:0]  data_shift;

  // checks
  logic [14:0] crc15;
  logic [16:0] crc17;
  logic [20:0] crc21;
  logic [14:0] crc15_next;
  logic [16:0] crc17_next;
  logic [20:0] crc21_next;
  logic        crc_active;
  logic        crc_long;
  logic        crc_good;
  logic [2:0]  count_gray;
  logic [3:0]  count_expected;
  logic [3:0]  count_received;

  // field results
  logic        frame_error;
  logic        frame_good;
  logic        event_sof;
  logic        event_hdr;
  logic        event_byte;

  // synchronize the pin, idle recessive
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (rx_pin),
    .q    (bus_level)
  );

  // detect falling edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_previous <= 1'b1;
    end else begin
      bus_previous <= bus_level;
    end
  end

  assign falling_edge = bus_previous & ~bus_level;

  // select the active rate, jump width a quarter bit
  assign bit_cycles = data_phase ? data_bit_cycles : nominal_bit_cycles;
  assign sample_cycles = data_phase ? data_sample_cycles : nominal_sample_cycles;
  assign jump_width = bit_cycles[9:2];

  // bit position arithmetic
  assign position_plus = {1'b0, position} + 11'd1;
  assign bit_end = position_plus >= {1'b0, bit_cycles};
  assign late_edge = position <= sample_cycles;

  // lengthen the bit after a late edge
  assign late_position = (position > {2'b00, jump_width})
                       ? position_plus[9:0] - {2'b00, jump_width}
                       : 10'd1;

  // shorten the bit after an early edge
  assign early_sum = position_plus + {3'b000, jump_width};

  always_comb begin
    if (early_sum > {1'b0, bit_cycles}) begin
      early_position = 10'd1;
    end else if (early_sum == {1'b0, bit_cycles}) begin
      early_position = 10'd0;
    end else begin
      early_position = early_sum[9:0];
    end
  end

  // continue after the sample point at the other rate
  assign switch_sample = data_phase ? nominal_sample_cycles : data_sample_cycles;
  assign switch_position = switch_sample + 10'd1;

  // synchronization events
  assign hard_sync = (field == FIELD_IDLE) & falling_edge;
  assign frame_start = hard_sync & (idle_count == IDLE_BITS);

  // Resynchronize only after a recessive sample, as ISO 11898-1 requires, so a
  // dominant glitch cannot shift the bit.
  assign resync = (field != FIELD_IDLE) & falling_edge & ~synced & last_bit;
  assign sample_point = (position == sample_cycles) & ~hard_sync & ~resync;

  // bit position counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 10'd0;
    end else if (hard_sync) begin
      position <= 10'd1;
    end else if (resync && late_edge) begin
      position <= late_position;
    end else if (resync) begin
      position <= early_position;
    end else if (sample_point && rate_switch) begin
      position <= switch_position;
    end else if (bit_end) begin
      position <= 10'd0;
    end else begin
      position <= position_plus[9:0];
    end
  end

  // allow one synchronization between sample points
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
    end else if (hard_sync || resync) begin
      synced <= 1'b1;
    end else if (sample_point) begin
      synced <= 1'b0;
    end
  end

  // clock the bit logic at sample points only
  assign bit_enable = sample_point | frame_start;

  clock_gate u_bit_gate (
    .clk        (clk),
    .enable     (bit_enable),
    .test_enable(scan_en),
    .gated_clk  (bit_clk)
  );

  // Dynamic stuffing of FD frames ends with the data field, so the bit before the
  // stuff count is always a fixed stuff bit, even after five equal bits.
  assign dynamic_region = ((field >= FIELD_START) & (field <= FIELD_DATA))
                        | (~format_fd & ((field == FIELD_CRC) | (field == FIELD_CRC_DELIMITER)));
  assign dynamic_stuff = dynamic_region & (same_count == 3'd5);
  assign stuff_bit = dynamic_stuff | fixed_due;
  assign stuff_error = stuff_bit & (bus_level == last_bit);

  // decode the payload length at the last DLC bit
  assign length_last = {length_code[2:0], bus_level};

  always_comb begin
    if (!length_last[3]) begin
      payload_length = {3'b000, length_last};
    end else if (!format_fd) begin
      payload_length = 7'd8;
    end else begin
      case (length_last[2:0])
        3'd0:    payload_length = 7'd8;
        3'd1:    payload_length = 7'd12;
        3'd2:    payload_length = 7'd16;
        3'd3:    payload_length = 7'd20;
        3'd4:    payload_length = 7'd24;
        3'd5:    payload_length = 7'd32;
        3'd6:    payload_length = 7'd48;
        default: payload_length = 7'd64;
      endcase
    end
  end

  // classic remote frames carry no data
  assign payload_present = (length_last != 4'd0) & (format_fd | ~remote);

  // stuff count with parity
  assign count_gray = stuff_count ^ {1'b0, stuff_count[2:1]};
  assign count_expected = {count_gray, ^count_gray};
  assign count_received = {data_shift[2:0], bus_level};

  // CRC-21 above 16 bytes
  assign crc_long = length_code > 4'd10;

  // check the CRC remainder
  always_comb begin
    if (!format_fd) begin
      crc_good = crc15 == 15'd0;
    end else if (crc_long) begin
      crc_good = crc21 == 21'd0;
    end else begin
      crc_good = crc17 == 17'd0;
    end
  end

  // step the field sequence
  always_comb begin
    field_next = field;
    count_next = field_count - 5'd1;
    frame_error = 1'b0;
    frame_good = 1'b0;
    event_sof = 1'b0;
    event_hdr = 1'b0;
    event_byte = 1'b0;

    if (stuff_bit) begin
      count_next = field_count;
      frame_error = stuff_error;
    end else begin
      case (field)
        FIELD_IDLE: begin
          count_next = field_count;
        end

        FIELD_START: begin
          if (bus_level) begin
            field_next = FIELD_IDLE;
          end else begin
            event_sof = 1'b1;
            field_next = FIELD_BASE_ID;
            count_next = 5'd10;
          end
        end

        FIELD_BASE_ID: begin
          if (field_count == 5'd0) begin
            field_next = FIELD_BASE_REMOTE;
          end
        end

        FIELD_BASE_REMOTE: begin
          field_next = FIELD_EXTENSION;
        end

        FIELD_EXTENSION: begin
          if (bus_level) begin
            field_next = FIELD_EXTENDED_ID;
            count_next = 5'd17;
          end else begin
            field_next = FIELD_FORMAT;
          end
        end

        FIELD_EXTENDED_ID: begin
          if (field_count == 5'd0) begin
            field_next = FIELD_EXTENDED_REMOTE;
          end
        end

        FIELD_EXTENDED_REMOTE: begin
          field_next = FIELD_FORMAT;
        end

        FIELD_FORMAT: begin
          if (bus_level || extended) begin
            field_next = FIELD_RESERVED;
          end else begin
            field_next = FIELD_LENGTH;
            count_next = 5'd3;
          end
        end

        // A recessive res bit is a protocol exception, which this listener treats
        // as a form error.
        FIELD_RESERVED: begin
          if (format_fd && bus_level) begin
            frame_error = 1'b1;
          end else if (format_fd) begin
            field_next = FIELD_RATE_SWITCH;
          end else begin
            field_next = FIELD_LENGTH;
            count_next = 5'd3;
          end
        end

        FIELD_RATE_SWITCH: begin
          field_next = FIELD_ERROR_INDICATOR;
        end

        FIELD_ERROR_INDICATOR: begin
          field_next = FIELD_LENGTH;
          count_next = 5'd3;
        end

        FIELD_LENGTH: begin
          if (field_count == 5'd0) begin
            event_hdr = 1'b1;
            if (payload_present) begin
              field_next = FIELD_DATA;
              count_next = 5'd7;
            end else if (format_fd) begin
              field_next = FIELD_STUFF_COUNT;
              count_next = 5'd3;
            end else begin
              field_next = FIELD_CRC;
              count_next = 5'd14;
            end
          end
        end

        FIELD_DATA: begin
          if (field_count == 5'd0) begin
            event_byte = 1'b1;
            count_next = 5'd7;
            if (bytes_left == 7'd1 && format_fd) begin
              field_next = FIELD_STUFF_COUNT;
              count_next = 5'd3;
            end else if (bytes_left == 7'd1) begin
              field_next = FIELD_CRC;
              count_next = 5'd14;
            end
          end
        end

        FIELD_STUFF_COUNT: begin
          if (field_count == 5'd0) begin
            if (count_received != count_expected) begin
              frame_error = 1'b1;
            end else begin
              field_next = FIELD_CRC;
              count_next = crc_long ? 5'd20 : 5'd16;
            end
          end
        end

        FIELD_CRC: begin
          if (field_count == 5'd0) begin
            field_next = FIELD_CRC_DELIMITER;
          end
        end

        FIELD_CRC_DELIMITER: begin
          if (!bus_level || !crc_good) begin
            frame_error = 1'b1;
          end else begin
            field_next = FIELD_ACK_SLOT;
          end
        end

        FIELD_ACK_SLOT: begin
          field_next = FIELD_ACK_DELIMITER;
        end

        // FD receivers accept an acknowledgment two bits long.
        FIELD_ACK_DELIMITER: begin
          if (bus_level) begin
            field_next = FIELD_END_OF_FRAME;
            count_next = 5'd5;
          end else if (!format_fd || ack_extended) begin
            frame_error = 1'b1;
          end
        end

        // A frame is valid for receivers with no error up to the last but one bit of end
        // of frame. A dominant seventh bit, seen while idle, is an overload flag.
        FIELD_END_OF_FRAME: begin
          if (!bus_level) begin
            frame_error = 1'b1;
          end else if (field_count == 5'd0) begin
            frame_good = 1'b1;
          end
        end

        default: begin
          field_next = FIELD_IDLE;
        end
      endcase
    end

    // return to idle at the end
    if (frame_error || frame_good) begin
      field_next = FIELD_IDLE;
    end
  end

  // switch at the BRS and CRC delimiter sample points, or back on an error
  always_comb begin
    if (data_phase) begin
      rate_switch = frame_error | ((field == FIELD_CRC_DELIMITER) & ~stuff_bit);
    end else begin
      rate_switch = (field == FIELD_RATE_SWITCH) & ~stuff_bit & bus_level;
    end
  end

  // expect a fixed stuff bit before every fourth CRC field bit
  assign fixed_next = format_fd & ~stuff_bit & ~frame_error
                    & (((field_next == FIELD_STUFF_COUNT) & (field != FIELD_STUFF_COUNT))
                     | ((field == FIELD_STUFF_COUNT) & (field_count == 5'd0))
                     | ((field == FIELD_CRC) & (field_count[1:0] == 2'd1)));

  // bit and frame state
  always_ff @(posedge bit_clk or negedge rst_n) begin
    if (!rst_n) begin
      field <= FIELD_IDLE;
      field_count <= 5'd0;
      bytes_left <= 7'd0;
      idle_count <= 4'd0;
      data_phase <= 1'b0;
      ack_extended <= 1'b0;
      last_bit <= 1'b1;
      same_count <= 3'd0;
      stuff_count <= 3'd0;
      fixed_due <= 1'b0;
    end else if (frame_start) begin
      field <= FIELD_START;
      ack_extended <= 1'b0;
      same_count <= 3'd0;
      stuff_count <= 3'd0;
      fixed_due <= 1'b0;
    end else begin
      field <= field_next;
      field_count <= count_next;
      last_bit <= bus_level;
      fixed_due <= fixed_next;
      data_phase <= data_phase ^ rate_switch;

      // count recessive bits while idle and in end of frame
      if ((field != FIELD_IDLE && field != FIELD_END_OF_FRAME) || !bus_level) begin
        idle_count <= {3'b000, bus_level};
      end else if (idle_count != IDLE_BITS) begin
        idle_count <= idle_count + 4'd1;
      end

      // count equal bits
      if (stuff_bit || bus_level != last_bit) begin
        same_count <= 3'd1;
      end else begin
        same_count <= same_count + 3'd1;
      end

      // count dynamic stuff bits
      if (dynamic_stuff) begin
        stuff_count <= stuff_count + 3'd1;
      end

      // load and count payload bytes
      if (field == FIELD_LENGTH) begin
        bytes_left <= payload_length;
      end else if (event_byte) begin
        bytes_left <= bytes_left - 7'd1;
      end

      // note a second ACK bit
      if (field == FIELD_ACK_DELIMITER) begin
        ack_extended <= 1'b1;
      end
    end
  end

  // header fields
  always_ff @(posedge bit_clk or negedge rst_n) begin
    if (!rst_n) begin
      identifier <= 29'd0;
      remote <= 1'b0;
      extended <= 1'b0;
      format_fd <= 1'b0;
      bit_rate_switch <= 1'b0;
      error_indicator <= 1'b0;
      length_code <= 4'd0;
      data_shift <= 8'd0;
    end else if (frame_start) begin
      identifier <= 29'd0;
      remote <= 1'b0;
      extended <= 1'b0;
      format_fd <= 1'b0;
      bit_rate_switch <= 1'b0;
      error_indicator <= 1'b0;
    end else if (!stuff_bit) begin
      case (field)
        FIELD_BASE_ID,
        FIELD_EXTENDED_ID: begin
          identifier <= {identifier[27:0], bus_level};
        end

        FIELD_BASE_REMOTE,
        FIELD_EXTENDED_REMOTE: begin
          remote <= bus_level;
        end

        FIELD_EXTENSION: begin
          extended <= bus_level;
        end

        FIELD_FORMAT: begin
          format_fd <= bus_level;
        end

        FIELD_RATE_SWITCH: begin
          bit_rate_switch <= bus_level;
        end

        FIELD_ERROR_INDICATOR: begin
          error_indicator <= bus_level;
        end

        FIELD_LENGTH: begin
          length_code <= length_last;
        end

        FIELD_DATA,
        FIELD_STUFF_COUNT: begin
          data_shift <= {data_shift[6:0], bus_level};
        end

        default: begin
        end
      endcase
    end
  end

  // advance the CRC registers
  assign crc15_next = {crc15[13:0], 1'b0} ^ ((bus_level ^ crc15[14]) ? CRC15_POLYNOMIAL : 15'd0);
  assign crc17_next = {crc17[15:0], 1'b0} ^ ((bus_level ^ crc17[16]) ? CRC17_POLYNOMIAL : 17'd0);
  assign crc21_next = {crc21[19:0], 1'b0} ^ ((bus_level ^ crc21[20]) ? CRC21_POLYNOMIAL : 21'd0);
  assign crc_active = (field >= FIELD_START) & (field <= FIELD_CRC);

  // CRC-15 skips stuff bits, CRC-17 and CRC-21 skip only fixed ones
  always_ff @(posedge bit_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc15 <= 15'd0;
      crc17 <= 17'd0;
      crc21 <= 21'd0;
    end else if (frame_start) begin
      crc15 <= 15'd0;
      crc17 <= 17'h10000;
      crc21 <= 21'h100000;
    end else if (crc_active) begin
      if (!stuff_bit) begin
        crc15 <= crc15_next;
      end
      if (!fixed_due) begin
        crc17 <= crc17_next;
        crc21 <= crc21_next;
      end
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
    end else begin
      rx_sof <= sample_point & event_sof;
      rx_hdr <= sample_point & event_hdr;
      rx_byte <= sample_point & event_byte;
      rx_eof <= sample_point & (frame_error | frame_good);
      rx_err <= sample_point & frame_error;
    end
  end

  // event fields
  assign rx_id = {extended, identifier};
  assign rx_info = {7'd0, error_indicator, bit_rate_switch, format_fd, extended, remote, length_code};
  assign rx_data = data_shift;

  // CAN FD payloads never exceed 64 bytes
  assign rx_cut = 1'b0;

endmodule
