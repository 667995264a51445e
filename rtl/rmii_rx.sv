// RMII Ethernet receiver

module rmii_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rmii_clk,
  input  logic        rmii_rst_n,
  input  logic        soft_reset,
  input  logic        scan_en,
  input  logic        crs_dv,
  input  logic [1:0]  rxd,
  input  logic        rx_er,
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

  localparam logic [1:0] DIBIT_PREAMBLE = 2'b01;
  localparam logic [1:0] DIBIT_SFD = 2'b11;
  localparam logic [1:0] DIBIT_IDLE = 2'b00;

  // reflected CRC-32 and its residue after the FCS
  localparam logic [31:0] CRC_POLY = 32'hEDB88320;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  localparam logic [10:0] STORED_BYTES = 11'd128;
  localparam logic [10:0] HEADER_BYTES = 11'd14;
  localparam logic [10:0] LENGTH_MAX = 11'd2047;

  typedef enum logic [2:0] {
    STATE_WAIT_IDLE,
    STATE_IDLE,
    STATE_PREAMBLE,
    STATE_FIRST,
    STATE_DATA,
    STATE_FINISH
  } state_t;

  typedef enum logic [1:0] {
    KIND_SOF,
    KIND_BYTE,
    KIND_HDR,
    KIND_EOF
  } kind_t;

  logic        write_reset;
  logic        pin_crs_dv;
  logic [1:0]  pin_rxd;
  logic        pin_rx_er;
  logic        held_crs_dv;
  logic [1:0]  held_rxd;
  logic        held_rx_er;

  state_t      state;
  logic        carrier_end;
  logic        data_dibit;
  logic        frame_end;
  logic        byte_done;
  logic        datapath_enable;
  logic        datapath_clk;
  logic [1:0]  dibit_index;
  logic [5:0]  dibit_shift;
  logic [10:0] frame_length;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        error_seen;
  logic        frame_error;
  logic        frame_cut;

  logic        write_enable;
  kind_t       write_kind;
  logic [10:0] write_payload;

  logic        write_reset_echo;
  logic        reset_pending;
  logic        hold;
  logic        read_empty;
  logic        read_enable;
  logic [12:0] read_data;
  kind_t       read_kind;
  logic [10:0] read_payload;
  logic        event_gap;
  logic        frame_open;
  logic        header_sent;
  logic        identifier_known;
  logic        abort_header;
  logic        abort;
  logic [10:0] event_payload;
  logic [10:0] byte_count;
  logic [15:0] ether_type;

  // bring the software reset to the write side
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_soft_reset_sync (
    .clk  (rmii_clk),
    .rst_n(rmii_rst_n),
    .d    (soft_reset),
    .q    (write_reset)
  );

  // register the pins, then hold one dibit until its successor shows whether it is data
  always_ff @(posedge rmii_clk or negedge rmii_rst_n) begin
    if (!rmii_rst_n) begin
      pin_crs_dv <= 1'b0;
      pin_rxd <= DIBIT_IDLE;
      pin_rx_er <= 1'b0;
      held_crs_dv <= 1'b0;
      held_rxd <= DIBIT_IDLE;
      held_rx_er <= 1'b0;
    end else begin
      pin_crs_dv <= crs_dv;
      pin_rxd <= rxd;
      pin_rx_er <= rx_er;
      held_crs_dv <= pin_crs_dv;
      held_rxd <= pin_rxd;
      held_rx_er <= pin_rx_er;
    end
  end

  // Once the carrier drops, crs_dv toggles at nibble pace while data remains, so a
  // single low dibit is still data. Two low dibits in a row end the frame.
  assign carrier_end = !held_crs_dv && !pin_crs_dv;
  assign data_dibit = (state == STATE_DATA) && !carrier_end;
  assign frame_end = (state == STATE_DATA) && carrier_end;
  assign byte_done = data_dibit && (dibit_index == 2'd3);

  // frame state
  always_ff @(posedge rmii_clk or negedge rmii_rst_n) begin
    if (!rmii_rst_n) begin
      state <= STATE_WAIT_IDLE;
    end else if (write_reset) begin
      state <= STATE_WAIT_IDLE;
    end else begin
      case (state)
        STATE_WAIT_IDLE: begin
          if (!pin_crs_dv) begin
            state <= STATE_IDLE;
          end
        end

        STATE_IDLE: begin
          if (pin_crs_dv) begin
            if (pin_rxd == DIBIT_PREAMBLE) begin
              state <= STATE_PREAMBLE;
            end else if (pin_rxd != DIBIT_IDLE) begin
              state <= STATE_WAIT_IDLE;
            end
          end
        end

        STATE_PREAMBLE: begin
          if (!pin_crs_dv) begin
            state <= STATE_IDLE;
          end else if (pin_rxd == DIBIT_SFD) begin
            state <= STATE_FIRST;
          end else if (pin_rxd != DIBIT_PREAMBLE) begin
            state <= STATE_WAIT_IDLE;
          end
        end

        STATE_FIRST: begin
          state <= STATE_DATA;
        end

        STATE_DATA: begin
          if (frame_end) begin
            if (frame_length >= HEADER_BYTES) begin
              state <= STATE_FINISH;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end

        // leave STATE_FINISH once its end entry is written
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // CRC-32 over two bits, earlier bit in rxd[0]
  always_comb begin
    crc_next = crc;
    for (int position = 0; position < 2; position++) begin
      crc_next = (crc_next >> 1) ^ ((crc_next[0] ^ held_rxd[position]) ? CRC_POLY : 32'd0);
    end
  end

  // clock the datapath only on data dibits
  assign datapath_enable = (state == STATE_FIRST) || data_dibit;

  clock_gate u_datapath_gate (
    .clk        (rmii_clk),
    .enable     (datapath_enable),
    .test_enable(scan_en),
    .gated_clk  (datapath_clk)
  );

  // byte assembly, low dibit first
  always_ff @(posedge datapath_clk) begin
    dibit_shift <= {held_rxd, dibit_shift[5:2]};
    if (state == STATE_FIRST) begin
      crc <= 32'hFFFFFFFF;
    end else begin
      crc <= crc_next;
    end
  end

  // dibit and byte counts
  always_ff @(posedge datapath_clk or negedge rmii_rst_n) begin
    if (!rmii_rst_n) begin
      dibit_index <= 2'd0;
      frame_length <= 11'd0;
      error_seen <= 1'b0;
    end else if (state == STATE_FIRST) begin
      dibit_index <= 2'd0;
      frame_length <= 11'd0;
      error_seen <= 1'b0;
    end else begin
      dibit_index <= dibit_index + 2'd1;
      if (byte_done && (frame_length != LENGTH_MAX)) begin
        frame_length <= frame_length + 11'd1;
      end
      if (held_rx_er) begin
        error_seen <= 1'b1;
      end
    end
  end

  // frame status, a partial byte means an odd number of nibbles
  assign frame_error = error_seen || (crc != CRC_RESIDUE) || (dibit_index != 2'd0);
  assign frame_cut = frame_length > STORED_BYTES;

  // choose the FIFO entry
  always_comb begin
    write_enable = 1'b0;
    write_kind = KIND_SOF;
    write_payload = {3'd0, held_rxd, dibit_shift};
    if ((state == STATE_PREAMBLE) && pin_crs_dv && (pin_rxd == DIBIT_SFD)) begin
      write_enable = 1'b1;
    end
    if (byte_done) begin
      write_enable = 1'b1;
      write_kind = KIND_BYTE;
    end
    if (frame_end && (frame_length >= HEADER_BYTES)) begin
      write_enable = 1'b1;
      write_kind = KIND_HDR;
      write_payload = frame_length;
    end
    if ((frame_end && (frame_length < HEADER_BYTES)) || (state == STATE_FINISH)) begin
      write_enable = 1'b1;
      write_kind = KIND_EOF;
      write_payload = {9'd0, frame_cut, frame_error};
    end
  end

  rmii_fifo #(
    .WIDTH     (13),
    .ADDR_WIDTH(3)
  ) u_fifo (
    .write_clk   (rmii_clk),
    .write_rst_n (rmii_rst_n),
    .write_clear (write_reset),
    .write_enable(write_enable),
    .write_data  ({write_kind, write_payload}),
    .read_clk    (clk),
    .read_rst_n  (rst_n),
    .read_clear  (hold),
    .read_enable (read_enable),
    .read_data   (read_data),
    .read_empty  (read_empty),
    .scan_en     (scan_en)
  );

  // return the write side's reset to the read side
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_reset_echo_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (write_reset),
    .q    (write_reset_echo)
  );

  // Keep the read side held from the software reset until the write side's reset has
  // come back and gone again, so the hold does not depend on the reset length.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_pending <= 1'b0;
    end else begin
      reset_pending <= soft_reset || (reset_pending && !write_reset_echo);
    end
  end

  assign hold = soft_reset || reset_pending || write_reset_echo;

  // read every second cycle at most
  assign read_kind = kind_t'(read_data[12:11]);
  assign read_payload = read_data[10:0];
  assign read_enable = !read_empty && !hold && !event_gap;

  // The header entry of an open frame is lost with the FIFO, so a reset past byte 13
  // gives the header from the read side, then the end with the error flag. The hold lasts
  // two reference and two clk cycles at least, longer than these three cycles.
  assign identifier_known = byte_count >= HEADER_BYTES;
  assign abort_header = hold && frame_open && !event_gap && !header_sent && identifier_known;
  assign abort = hold && frame_open && !event_gap && !abort_header;

  // receiver events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_gap <= 1'b0;
      frame_open <= 1'b0;
      header_sent <= 1'b0;
      rx_sof <= 1'b0;
      rx_hdr <= 1'b0;
      rx_byte <= 1'b0;
      rx_eof <= 1'b0;
      rx_err <= 1'b0;
      rx_cut <= 1'b0;
    end else begin
      event_gap <= read_enable || abort_header || abort;
      rx_sof <= read_enable && (read_kind == KIND_SOF);
      rx_hdr <= (read_enable && (read_kind == KIND_HDR)) || abort_header;
      rx_byte <= read_enable && (read_kind == KIND_BYTE) && (byte_count < STORED_BYTES);
      rx_eof <= (read_enable && (read_kind == KIND_EOF)) || abort;
      rx_err <= (read_enable && (read_kind == KIND_EOF) && read_payload[0]) || abort;
      rx_cut <= read_enable && (read_kind == KIND_EOF) && read_payload[1];
      if (read_enable && (read_kind == KIND_SOF)) begin
        frame_open <= 1'b1;
      end else if (abort || (read_enable && (read_kind == KIND_EOF))) begin
        frame_open <= 1'b0;
      end
      if (read_enable && (read_kind == KIND_SOF)) begin
        header_sent <= 1'b0;
      end else if (abort_header || (read_enable && (read_kind == KIND_HDR))) begin
        header_sent <= 1'b1;
      end
    end
  end

  // byte data and frame length, bytes read so far for a closed frame
  always_ff @(posedge clk) begin
    if (read_enable) begin
      event_payload <= read_payload;
    end else if (abort_header) begin
      event_payload <= byte_count;
    end
  end

  // count bytes read, saturating at 2047; only the first 128 go on as bytes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= 11'd0;
    end else if (read_enable && (read_kind == KIND_SOF)) begin
      byte_count <= 11'd0;
    end else if (read_enable && (read_kind == KIND_BYTE) && (byte_count != LENGTH_MAX)) begin
      byte_count <= byte_count + 11'd1;
    end
  end

  // take the EtherType from bytes 12 and 13
  always_ff @(posedge clk) begin
    if (read_enable && (read_kind == KIND_BYTE) && (byte_count[10:1] == 10'd6)) begin
      ether_type <= {ether_type[7:0], read_payload[7:0]};
    end
  end

  // event fields
  assign rx_data = event_payload[7:0];
  assign rx_info = {5'd0, event_payload};
  assign rx_id = {14'd0, ether_type};

endmodule
