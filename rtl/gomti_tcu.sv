// Gomti-TCU chip top

module gomti_tcu
  import gomti_pkg::*;
#(
  parameter int MERGE_KEY_WIDTH = 28
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire  [7:0] can_rx,
  input  wire        fr_rxd_a,
  input  wire        fr_rxd_b,
  input  wire        rmii_ref_clk,
  input  wire        eth0_crs_dv,
  input  wire  [1:0] eth0_rxd,
  input  wire        eth0_rx_er,
  input  wire        eth1_crs_dv,
  input  wire  [1:0] eth1_rxd,
  input  wire        eth1_rx_er,
  input  wire        trig_in,
  input  wire        stop_in,
  input  wire        sync_in,
  output wire        trig_out,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        cap_clk,
  output wire        cap_valid,
  output wire        cap_last,
  output wire [15:0] cap_data,
  input  wire        scan_en,
  input  wire        test_mode
);

  // pad-side nets
  logic                clk_in;
  logic                rst_n_in;
  logic                scan_en_in;
  logic                test_mode_in;
  logic [NUM_CAN-1:0]  can_rx_in;
  logic [1:0]          flexray_in;
  logic                rmii_ref_clk_in;
  logic [1:0]          crs_dv_in;
  logic [1:0][1:0]     rxd_in;
  logic [1:0]          rx_er_in;
  logic                trig_pin;
  logic                stop_pin;
  logic                sync_pin;
  logic                trigger_active;
  logic                spi_sclk_in;
  logic                spi_cs_n_in;
  logic                spi_mosi_in;
  logic                miso_data;
  logic                miso_enable;
  logic                cap_clk_out;
  logic                cap_valid_out;
  logic                cap_last_out;
  logic [15:0]         cap_data_out;

  // clocks and resets
  logic core_rst_n;
  logic rmii_clk;
  logic rmii_rst_n;
  logic spi_clk;
  logic clk_cap;
  logic clk_cap_fall;
  logic capture_clk;
  logic capture_fall_clk;
  logic cap_phase;

  // synchronized pins
  logic trig_level;
  logic stop_level;
  logic sync_level;

  // receiver events
  logic [NUM_CHANNELS-1:0]                 rx_sof;
  logic [NUM_CHANNELS-1:0]                 rx_hdr;
  logic [NUM_CHANNELS-1:0][ID_WIDTH-1:0]   rx_id;
  logic [NUM_CHANNELS-1:0][INFO_WIDTH-1:0] rx_info;
  logic [NUM_CHANNELS-1:0]                 rx_byte;
  logic [NUM_CHANNELS-1:0][7:0]            rx_data;
  logic [NUM_CHANNELS-1:0]                 rx_eof;
  logic [NUM_CHANNELS-1:0]                 rx_err;
  logic [NUM_CHANNELS-1:0]                 rx_cut;

  // recorded frame events
  logic [NUM_CHANNELS-1:0]                  fe_sof;
  logic [NUM_CHANNELS-1:0][STAMP_WIDTH-1:0] fe_stamp;
  logic [NUM_CHANNELS-1:0]                  fe_hdr;
  logic [NUM_CHANNELS-1:0][ID_WIDTH-1:0]    fe_id;
  logic [NUM_CHANNELS-1:0][INFO_WIDTH-1:0]  fe_info;
  logic [NUM_CHANNELS-1:0]                  fe_byte;
  logic [NUM_CHANNELS-1:0][7:0]             fe_data;
  logic [NUM_CHANNELS-1:0]                  fe_eof;
  logic [NUM_CHANNELS-1:0]                  fe_err;
  logic [NUM_CHANNELS-1:0]                  fe_cut;
  logic [NUM_CHANNELS-1:0]                  fe_verdict;
  logic [NUM_CHANNELS-1:0]                  fe_accept;
  logic [STAMP_WIDTH-1:0]                   time_now;

  // capture control
  logic [NUM_CHANNELS-1:0] trig_match;
  logic                    match_commit;
  logic                    fifo_mode;
  logic                    record_enable;
  logic                    clear;
  logic                    datapath_empty;
  logic [1:0]              capture_state;
  logic                    arm_refused;
  logic [STAMP_WIDTH-1:0]  trig_time;

  // ring RAMs
  logic [5:0]       ring_enable;
  logic [5:0]       ring_write;
  logic [5:0][8:0]  ring_addr;
  logic [5:0][63:0] ring_wdata;
  logic [5:0][63:0] ring_rdata;

  // merge
  logic [NUM_CHANNELS-1:0]                      head_fill;
  logic [NUM_CHANNELS-1:0][MERGE_KEY_WIDTH-1:0] head_fill_key;
  logic [NUM_CHANNELS-1:0]                      head_fill_stale;
  logic [NUM_CHANNELS-1:0]                      ring_pending;
  logic [NUM_CHANNELS-1:0]                      pop;
  logic                                         copy_ready;
  logic                                         heads_empty;

  // capture FIFO and port
  logic        copy_valid;
  logic [63:0] copy_data;
  logic        record_room;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_take;
  logic        capture_write;
  logic [8:0]  capture_write_addr;
  logic [63:0] capture_wdata;
  logic        capture_read;
  logic [8:0]  capture_read_addr;
  logic [63:0] capture_rdata;
  logic        buffer_empty;
  logic        port_empty;

  // SPI register access
  logic        access_valid;
  logic        access_write;
  logic [6:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  // register fields
  logic                           cap_reset;
  logic                           rmii_reset;
  logic                           discard_err;
  logic                           trig_pin_en;
  logic                           stop_pin_en;
  logic [NUM_CHANNELS-1:0]        chan_en;
  logic                           cmd_arm;
  logic                           cmd_trigger;
  logic                           cmd_stop;
  logic                           cmd_bist_start;
  logic [NUM_CAN-1:0][9:0]        nominal_bit_cycles;
  logic [NUM_CAN-1:0][9:0]        nominal_sample_cycles;
  logic [NUM_CAN-1:0][9:0]        data_bit_cycles;
  logic [NUM_CAN-1:0][9:0]        data_sample_cycles;
  logic [3:0]                     condition_enable;
  logic [3:0][7:0]                condition_byte_mask;
  logic [3:0][NUM_CHANNELS-1:0]   condition_channels;
  logic [3:0][ID_WIDTH-1:0]       condition_id;
  logic [3:0][ID_WIDTH-1:0]       condition_id_mask;
  logic [3:0][63:0]               condition_data;

  // filter table
  logic        filter_write;
  logic        filter_read;
  logic [7:0]  filter_addr;
  logic [63:0] filter_wdata;
  logic        filter_valid;
  logic        filter_rdata_valid;
  logic [63:0] filter_host_rdata;
  logic        filter_ram_enable;
  logic        filter_ram_write;
  logic [7:0]  filter_ram_addr;
  logic [63:0] filter_ram_wdata;
  logic [63:0] filter_ram_rdata;

  // memory test
  logic            bist_mode;
  logic            bist_enable;
  logic            bist_filter_enable;
  logic            bist_write;
  logic [8:0]      bist_addr;
  logic            bist_data;
  logic [1:0][31:0] capture_bist_rdata;
  logic            bist_busy;
  logic            bist_done;
  logic            bist_refused;
  logic [8:0]      bist_fail_map;
  logic [8:0][8:0] bist_fail_addr;

  // clock, reset and test
  sg13g2_IOPadIn u_pad_clk (
    .pad(clk),
    .p2c(clk_in)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_in)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_in)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_in)
  );

  // CAN FD and FlexRay
  sg13g2_IOPadIn u_pad_can_rx_0 (
    .pad(can_rx[0]),
    .p2c(can_rx_in[0])
  );

  sg13g2_IOPadIn u_pad_can_rx_1 (
    .pad(can_rx[1]),
    .p2c(can_rx_in[1])
  );

  sg13g2_IOPadIn u_pad_can_rx_2 (
    .pad(can_rx[2]),
    .p2c(can_rx_in[2])
  );

  sg13g2_IOPadIn u_pad_can_rx_3 (
    .pad(can_rx[3]),
    .p2c(can_rx_in[3])
  );

  sg13g2_IOPadIn u_pad_can_rx_4 (
    .pad(can_rx[4]),
    .p2c(can_rx_in[4])
  );

  sg13g2_IOPadIn u_pad_can_rx_5 (
    .pad(can_rx[5]),
    .p2c(can_rx_in[5])
  );

  sg13g2_IOPadIn u_pad_can_rx_6 (
    .pad(can_rx[6]),
    .p2c(can_rx_in[6])
  );

  sg13g2_IOPadIn u_pad_can_rx_7 (
    .pad(can_rx[7]),
    .p2c(can_rx_in[7])
  );

  sg13g2_IOPadIn u_pad_fr_rxd_a (
    .pad(fr_rxd_a),
    .p2c(flexray_in[0])
  );

  sg13g2_IOPadIn u_pad_fr_rxd_b (
    .pad(fr_rxd_b),
    .p2c(flexray_in[1])
  );

  // RMII
  sg13g2_IOPadIn u_pad_rmii_ref_clk (
    .pad(rmii_ref_clk),
    .p2c(rmii_ref_clk_in)
  );

  sg13g2_IOPadIn u_pad_eth0_crs_dv (
    .pad(eth0_crs_dv),
    .p2c(crs_dv_in[0])
  );

  sg13g2_IOPadIn u_pad_eth0_rxd_0 (
    .pad(eth0_rxd[0]),
    .p2c(rxd_in[0][0])
  );

  sg13g2_IOPadIn u_pad_eth0_rxd_1 (
    .pad(eth0_rxd[1]),
    .p2c(rxd_in[0][1])
  );

  sg13g2_IOPadIn u_pad_eth0_rx_er (
    .pad(eth0_rx_er),
    .p2c(rx_er_in[0])
  );

  sg13g2_IOPadIn u_pad_eth1_crs_dv (
    .pad(eth1_crs_dv),
    .p2c(crs_dv_in[1])
  );

  sg13g2_IOPadIn u_pad_eth1_rxd_0 (
    .pad(eth1_rxd[0]),
    .p2c(rxd_in[1][0])
  );

  sg13g2_IOPadIn u_pad_eth1_rxd_1 (
    .pad(eth1_rxd[1]),
    .p2c(rxd_in[1][1])
  );

  sg13g2_IOPadIn u_pad_eth1_rx_er (
    .pad(eth1_rx_er),
    .p2c(rx_er_in[1])
  );

  // trigger and time
  sg13g2_IOPadIn u_pad_trig_in (
    .pad(trig_in),
    .p2c(trig_pin)
  );

  sg13g2_IOPadIn u_pad_stop_in (
    .pad(stop_in),
    .p2c(stop_pin)
  );

  sg13g2_IOPadIn u_pad_sync_in (
    .pad(sync_in),
    .p2c(sync_pin)
  );

  sg13g2_IOPadOut30mA u_pad_trig_out (
    .pad(trig_out),
    .c2p(trigger_active)
  );

  // SPI
  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad(spi_sclk),
    .p2c(spi_sclk_in)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(spi_cs_n_in)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(spi_mosi_in)
  );

  sg13g2_IOPadTriOut30mA u_pad_spi_miso (
    .pad   (spi_miso),
    .c2p   (miso_data),
    .c2p_en(miso_enable)
  );

  // capture port
  sg13g2_IOPadOut30mA u_pad_cap_clk (
    .pad(cap_clk),
    .c2p(cap_clk_out)
  );

  sg13g2_IOPadOut30mA u_pad_cap_valid (
    .pad(cap_valid),
    .c2p(cap_valid_out)
  );

  sg13g2_IOPadOut30mA u_pad_cap_last (
    .pad(cap_last),
    .c2p(cap_last_out)
  );

  sg13g2_IOPadOut30mA u_pad_cap_data_0 (
    .pad(cap_data[0]),
    .c2p(cap_data_out[0])
  );

  sg13g2_IOPadOut30mA u_pad_cap_data_1 (
    .pad(cap_data[1]),
    .c2p(cap_data_out[1])
  );

  sg13g2_IOPadOut30mA u_pad_cap_data_2 (
    .pad(cap_data[2]),
    .c2p(cap_data_out[2])
  );

  sg13g2_IOPadOut30mA u_pad_cap_data_3 (
    .pad(cap_data[3]),
    .c2p(cap_data_out[3])
  );

  sg13g2_IOPadOut30mA u_pad_cap_data_4 (
    .pad(cap_data[4]),
    .c2p(cap_data_out[4])
  );

  sg13g2_IOPadOut30mA u_pad_cap_data_5 (
    .pad(cap_data[5]),
    .c2p(cap_data_out[5])
  );

  sg13g2_IOPadOut30mA u_pad_cap_data_6 (
    .pad(cap_data[6]),
    .c2p(cap_data_out[6])
  );

  sg13g2_IOPadOut30mA u_pad_cap_data_7 (
    .pad(cap_data[7]),
    .c2p(cap_data_out[7])
  );

  sg13g2_IOPadOut30mA u_pad_cap_data_8 (
    .pad(cap_data[8]),
    .c2p(cap_data_out[8])
  );

  sg13g2_IOPadOut30mA u_pad_cap_data_9 (
    .pad(cap_data[9]),
    .c2p(cap_data_out[9])
  );

  sg13g2_IOPadOut30mA u_pad_cap_data_10 (
    .pad(cap_data[10]),
    .c2p(cap_data_out[10])
  );

  sg13g2_IOPadOut30mA u_pad_cap_data_11 (
    .pad(cap_data[11]),
    .c2p(cap_data_out[11])
  );

  sg13g2_IOPadOut30mA u_pad_cap_data_12 (
    .pad(cap_data[12]),
    .c2p(cap_data_out[12])
  );

  sg13g2_IOPadOut30mA u_pad_cap_data_13 (
    .pad(cap_data[13]),
    .c2p(cap_data_out[13])
  );

  sg13g2_IOPadOut30mA u_pad_cap_data_14 (
    .pad(cap_data[14]),
    .c2p(cap_data_out[14])
  );

  sg13g2_IOPadOut30mA u_pad_cap_data_15 (
    .pad(cap_data[15]),
    .c2p(cap_data_out[15])
  );

  // core supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();

  // I/O supply pads
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();

  // release reset per clock domain
  reset_sync u_rst_sync_core (
    .clk       (clk_in),
    .rst_n     (rst_n_in),
    .test_mode (test_mode_in),
    .rst_n_sync(core_rst_n)
  );

  reset_sync u_rst_sync_rmii (
    .clk       (rmii_clk),
    .rst_n     (rst_n_in),
    .test_mode (test_mode_in),
    .rst_n_sync(rmii_rst_n)
  );

  // divide capture clock
  clock_divider u_clock_divider (
    .clk         (clk_in),
    .pin_rst_n   (rst_n_in),
    .test_mode   (test_mode_in),
    .clk_cap     (clk_cap),
    .clk_cap_fall(clk_cap_fall),
    .cap_phase   (cap_phase)
  );

  // replace every clock by clk in test mode
  clock_mux u_mux_rmii (
    .clk_func (rmii_ref_clk_in),
    .clk_test (clk_in),
    .test_mode(test_mode_in),
    .clk_out  (rmii_clk)
  );

  clock_mux u_mux_spi (
    .clk_func (spi_sclk_in),
    .clk_test (clk_in),
    .test_mode(test_mode_in),
    .clk_out  (spi_clk)
  );

  clock_mux u_mux_cap (
    .clk_func (clk_cap),
    .clk_test (clk_in),
    .test_mode(test_mode_in),
    .clk_out  (capture_clk)
  );

  clock_mux u_mux_cap_fall (
    .clk_func (clk_cap_fall),
    .clk_test (clk_in),
    .test_mode(test_mode_in),
    .clk_out  (capture_fall_clk)
  );

  // synchronize trigger, stop and time pins
  sync_2ff u_sync_trig (
    .clk  (clk_in),
    .rst_n(core_rst_n),
    .d    (trig_pin),
    .q    (trig_level)
  );

  sync_2ff u_sync_stop (
    .clk  (clk_in),
    .rst_n(core_rst_n),
    .d    (stop_pin),
    .q    (stop_level)
  );

  sync_2ff u_sync_time (
    .clk  (clk_in),
    .rst_n(core_rst_n),
    .d    (sync_pin),
    .q    (sync_level)
  );

  // CAN FD receivers, channels 0 to 7
  can_rx u_can_rx [NUM_CAN-1:0] (
    .clk                  (clk_in),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en_in),
    .rx_pin               (can_rx_in),
    .nominal_bit_cycles   (nominal_bit_cycles),
    .nominal_sample_cycles(nominal_sample_cycles),
    .data_bit_cycles      (data_bit_cycles),
    .data_sample_cycles   (data_sample_cycles),
    .rx_sof               (rx_sof[NUM_CAN-1:0]),
    .rx_hdr               (rx_hdr[NUM_CAN-1:0]),
    .rx_id                (rx_id[NUM_CAN-1:0]),
    .rx_info              (rx_info[NUM_CAN-1:0]),
    .rx_byte              (rx_byte[NUM_CAN-1:0]),
    .rx_data              (rx_data[NUM_CAN-1:0]),
    .rx_eof               (rx_eof[NUM_CAN-1:0]),
    .rx_err               (rx_err[NUM_CAN-1:0]),
    .rx_cut               (rx_cut[NUM_CAN-1:0])
  );

  // FlexRay receivers, channels 8 and 9
  // Channel B starts its frame CRC from its own value, so each channel has its own instance.
  flexray_rx #(
    .CHANNEL_B(1'b0)
  ) u_flexray_rx_0 (
    .clk    (clk_in),
    .rst_n  (core_rst_n),
    .scan_en(scan_en_in),
    .rx_pin (flexray_in[0]),
    .rx_sof (rx_sof[CHANNEL_FR_A]),
    .rx_hdr (rx_hdr[CHANNEL_FR_A]),
    .rx_id  (rx_id[CHANNEL_FR_A]),
    .rx_info(rx_info[CHANNEL_FR_A]),
    .rx_byte(rx_byte[CHANNEL_FR_A]),
    .rx_data(rx_data[CHANNEL_FR_A]),
    .rx_eof (rx_eof[CHANNEL_FR_A]),
    .rx_err (rx_err[CHANNEL_FR_A]),
    .rx_cut (rx_cut[CHANNEL_FR_A])
  );

  flexray_rx #(
    .CHANNEL_B(1'b1)
  ) u_flexray_rx_1 (
    .clk    (clk_in),
    .rst_n  (core_rst_n),
    .scan_en(scan_en_in),
    .rx_pin (flexray_in[1]),
    .rx_sof (rx_sof[CHANNEL_FR_B]),
    .rx_hdr (rx_hdr[CHANNEL_FR_B]),
    .rx_id  (rx_id[CHANNEL_FR_B]),
    .rx_info(rx_info[CHANNEL_FR_B]),
    .rx_byte(rx_byte[CHANNEL_FR_B]),
    .rx_data(rx_data[CHANNEL_FR_B]),
    .rx_eof (rx_eof[CHANNEL_FR_B]),
    .rx_err (rx_err[CHANNEL_FR_B]),
    .rx_cut (rx_cut[CHANNEL_FR_B])
  );

  // Ethernet receivers, channels 10 and 11
  rmii_rx u_rmii_rx [1:0] (
    .clk       (clk_in),
    .rst_n     (core_rst_n),
    .rmii_clk  (rmii_clk),
    .rmii_rst_n(rmii_rst_n),
    .soft_reset(rmii_reset),
    .scan_en   (scan_en_in),
    .crs_dv    (crs_dv_in),
    .rxd       (rxd_in),
    .rx_er     (rx_er_in),
    .rx_sof    (rx_sof[CHANNEL_ETH1:CHANNEL_ETH0]),
    .rx_hdr    (rx_hdr[CHANNEL_ETH1:CHANNEL_ETH0]),
    .rx_id     (rx_id[CHANNEL_ETH1:CHANNEL_ETH0]),
    .rx_info   (rx_info[CHANNEL_ETH1:CHANNEL_ETH0]),
    .rx_byte   (rx_byte[CHANNEL_ETH1:CHANNEL_ETH0]),
    .rx_data   (rx_data[CHANNEL_ETH1:CHANNEL_ETH0]),
    .rx_eof    (rx_eof[CHANNEL_ETH1:CHANNEL_ETH0]),
    .rx_err    (rx_err[CHANNEL_ETH1:CHANNEL_ETH0]),
    .rx_cut    (rx_cut[CHANNEL_ETH1:CHANNEL_ETH0])
  );

  // stamp and filter
  stamp_filter u_stamp_filter (
    .clk             (clk_in),
    .rst_n           (core_rst_n),
    .clear           (clear),
    .scan_en         (scan_en_in),
    .record_enable   (record_enable),
    .chan_en         (chan_en),
    .filter_valid    (filter_valid),
    .rx_sof          (rx_sof),
    .rx_hdr          (rx_hdr),
    .rx_id           (rx_id),
    .rx_info         (rx_info),
    .rx_byte         (rx_byte),
    .rx_data         (rx_data),
    .rx_eof          (rx_eof),
    .rx_err          (rx_err),
    .rx_cut          (rx_cut),
    .fe_sof          (fe_sof),
    .fe_stamp        (fe_stamp),
    .fe_hdr          (fe_hdr),
    .fe_id           (fe_id),
    .fe_info         (fe_info),
    .fe_byte         (fe_byte),
    .fe_data         (fe_data),
    .fe_eof          (fe_eof),
    .fe_err          (fe_err),
    .fe_cut          (fe_cut),
    .fe_verdict      (fe_verdict),
    .fe_accept       (fe_accept),
    .time_now        (time_now),
    .host_write      (filter_write),
    .host_read       (filter_read),
    .host_addr       (filter_addr),
    .host_wdata      (filter_wdata),
    .host_rdata_valid(filter_rdata_valid),
    .host_rdata      (filter_host_rdata),
    .ram_enable      (filter_ram_enable),
    .ram_write       (filter_ram_write),
    .ram_addr        (filter_ram_addr),
    .ram_wdata       (filter_ram_wdata),
    .ram_rdata       (filter_ram_rdata)
  );

  // rings
  ring_manager #(
    .MERGE_KEY_WIDTH(MERGE_KEY_WIDTH)
  ) u_ring_manager (
    .clk            (clk_in),
    .rst_n          (core_rst_n),
    .clear          (clear),
    .scan_en        (scan_en_in),
    .fe_sof         (fe_sof),
    .fe_stamp       (fe_stamp),
    .fe_hdr         (fe_hdr),
    .fe_id          (fe_id),
    .fe_info        (fe_info),
    .fe_byte        (fe_byte),
    .fe_data        (fe_data),
    .fe_eof         (fe_eof),
    .fe_err         (fe_err),
    .fe_cut         (fe_cut),
    .fe_verdict     (fe_verdict),
    .fe_accept      (fe_accept),
    .time_now       (time_now),
    .trig_match     (trig_match),
    .fifo_mode      (fifo_mode),
    .discard_err    (discard_err),
    .match_commit   (match_commit),
    .ring_enable    (ring_enable),
    .ring_write     (ring_write),
    .ring_addr      (ring_addr),
    .ring_wdata     (ring_wdata),
    .ring_rdata     (ring_rdata),
    .head_fill      (head_fill),
    .head_fill_key  (head_fill_key),
    .head_fill_stale(head_fill_stale),
    .ring_pending   (ring_pending),
    .pop            (pop),
    .copy_ready     (copy_ready),
    .copy_valid     (copy_valid),
    .copy_data      (copy_data),
    .record_room    (record_room),
    .heads_empty    (heads_empty),
    .buffer_empty   (buffer_empty),
    .port_empty     (port_empty),
    .datapath_empty (datapath_empty)
  );

  // merge
  merge_tree #(
    .MERGE_KEY_WIDTH(MERGE_KEY_WIDTH)
  ) u_merge_tree (
    .clk            (clk_in),
    .rst_n          (core_rst_n),
    .clear          (clear),
    .scan_en        (scan_en_in),
    .head_fill      (head_fill),
    .head_fill_key  (head_fill_key),
    .head_fill_stale(head_fill_stale),
    .ring_pending   (ring_pending),
    .copy_ready     (copy_ready),
    .pop            (pop),
    .heads_empty    (heads_empty)
  );

  // capture FIFO
  capture_buffer u_capture_buffer (
    .clk           (clk_in),
    .rst_n         (core_rst_n),
    .clear         (clear),
    .copy_valid    (copy_valid),
    .copy_data     (copy_data),
    .record_room   (record_room),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_take     (word_take),
    .ram_write     (capture_write),
    .ram_write_addr(capture_write_addr),
    .ram_wdata     (capture_wdata),
    .ram_read      (capture_read),
    .ram_read_addr (capture_read_addr),
    .ram_rdata     (capture_rdata),
    .buffer_empty  (buffer_empty)
  );

  // capture port
  capture_port u_capture_port (
    .clk         (clk_in),
    .clk_cap_fall(capture_fall_clk),
    .rst_n       (core_rst_n),
    .pin_rst_n   (rst_n_in),
    .test_mode   (test_mode_in),
    .clear       (clear),
    .cap_phase   (cap_phase),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_take   (word_take),
    .cap_data_q  (cap_data_out),
    .cap_valid_q (cap_valid_out),
    .cap_last_q  (cap_last_out),
    .port_empty  (port_empty)
  );

  // forward the capture clock
  assign cap_clk_out = capture_clk;

  // trigger and capture state
  trigger_unit u_trigger_unit (
    .clk                (clk_in),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en_in),
    .fe_sof             (fe_sof),
    .fe_hdr             (fe_hdr),
    .fe_id              (fe_id),
    .fe_byte            (fe_byte),
    .fe_data            (fe_data),
    .condition_enable   (condition_enable),
    .condition_byte_mask(condition_byte_mask),
    .condition_channels (condition_channels),
    .condition_id       (condition_id),
    .condition_id_mask  (condition_id_mask),
    .condition_data     (condition_data),
    .trig_match         (trig_match),
    .match_commit       (match_commit),
    .cmd_arm            (cmd_arm),
    .cmd_trigger        (cmd_trigger),
    .cmd_stop           (cmd_stop),
    .trig_pin_en        (trig_pin_en),
    .stop_pin_en        (stop_pin_en),
    .trig_level         (trig_level),
    .stop_level         (stop_level),
    .cap_reset          (cap_reset),
    .bist_busy          (bist_busy),
    .datapath_empty     (datapath_empty),
    .time_now           (time_now),
    .state              (capture_state),
    .arm_refused        (arm_refused),
    .record_enable      (record_enable),
    .fifo_mode          (fifo_mode),
    .clear              (clear),
    .trig_out           (trigger_active),
    .trig_time          (trig_time)
  );

  // SPI slave
  spi_slave u_spi_slave (
    .spi_clk        (spi_clk),
    .spi_cs_n       (spi_cs_n_in),
    .spi_mosi       (spi_mosi_in),
    .spi_miso       (miso_data),
    .spi_miso_enable(miso_enable),
    .pin_rst_n      (rst_n_in),
    .test_mode      (test_mode_in),
    .scan_en        (scan_en_in),
    .clk            (clk_in),
    .rst_n          (core_rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  // registers
  reg_file #(
    .MERGE_KEY_WIDTH(MERGE_KEY_WIDTH)
  ) u_reg_file (
    .clk                  (clk_in),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en_in),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .access_rdata         (access_rdata),
    .cap_reset            (cap_reset),
    .rmii_reset           (rmii_reset),
    .discard_err          (discard_err),
    .trig_pin_en          (trig_pin_en),
    .stop_pin_en          (stop_pin_en),
    .chan_en              (chan_en),
    .cmd_arm              (cmd_arm),
    .cmd_trigger          (cmd_trigger),
    .cmd_stop             (cmd_stop),
    .cmd_bist_start       (cmd_bist_start),
    .nominal_bit_cycles   (nominal_bit_cycles),
    .nominal_sample_cycles(nominal_sample_cycles),
    .data_bit_cycles      (data_bit_cycles),
    .data_sample_cycles   (data_sample_cycles),
    .condition_enable     (condition_enable),
    .condition_byte_mask  (condition_byte_mask),
    .condition_channels   (condition_channels),
    .condition_id         (condition_id),
    .condition_id_mask    (condition_id_mask),
    .condition_data       (condition_data),
    .state                (capture_state),
    .arm_refused          (arm_refused),
    .bist_refused         (bist_refused),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_fail_map        (bist_fail_map),
    .bist_fail_addr       (bist_fail_addr),
    .datapath_empty       (datapath_empty),
    .trig_time            (trig_time),
    .time_now             (time_now),
    .sync_level           (sync_level),
    .filter_write         (filter_write),
    .filter_read          (filter_read),
    .filter_addr          (filter_addr),
    .filter_wdata         (filter_wdata),
    .filter_valid         (filter_valid),
    .filter_rdata_valid   (filter_rdata_valid),
    .filter_rdata         (filter_host_rdata)
  );

  // memory test
  mbist u_mbist (
    .clk          (clk_in),
    .rst_n        (core_rst_n),
    .start        (cmd_bist_start),
    .allowed      (capture_state == STATE_IDLE && cap_reset),
    .bist_mode    (bist_mode),
    .bist_enable  (bist_enable),
    .filter_enable(bist_filter_enable),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .filter_rdata (filter_ram_rdata),
    .ring_rdata   (ring_rdata),
    .capture_rdata(capture_bist_rdata),
    .capture_rdata_b(capture_rdata),
    .busy         (bist_busy),
    .done         (bist_done),
    .refused      (bist_refused),
    .fail_map     (bist_fail_map),
    .fail_addr    (bist_fail_addr)
  );

  // filter RAM
  sram_filter u_filter_ram (
    .clk        (clk_in),
    .enable     (filter_ram_enable),
    .write      (filter_ram_write),
    .addr       (filter_ram_addr),
    .wdata      (filter_ram_wdata),
    .rdata      (filter_ram_rdata),
    .bist_mode  (bist_mode),
    .bist_enable(bist_filter_enable),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_data}})
  );

  // ring RAMs, two channels each
  sram_ring u_ring_ram_0 (
    .clk        (clk_in),
    .enable     (ring_enable[0]),
    .write      (ring_write[0]),
    .addr       (ring_addr[0]),
    .wdata      (ring_wdata[0]),
    .rdata      (ring_rdata[0]),
    .bist_mode  (bist_mode),
    .bist_enable(bist_enable),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_data}})
  );

  sram_ring u_ring_ram_1 (
    .clk        (clk_in),
    .enable     (ring_enable[1]),
    .write      (ring_write[1]),
    .addr       (ring_addr[1]),
    .wdata      (ring_wdata[1]),
    .rdata      (ring_rdata[1]),
    .bist_mode  (bist_mode),
    .bist_enable(bist_enable),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_data}})
  );

  sram_ring u_ring_ram_2 (
    .clk        (clk_in),
    .enable     (ring_enable[2]),
    .write      (ring_write[2]),
    .addr       (ring_addr[2]),
    .wdata      (ring_wdata[2]),
    .rdata      (ring_rdata[2]),
    .bist_mode  (bist_mode),
    .bist_enable(bist_enable),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_data}})
  );

  sram_ring u_ring_ram_3 (
    .clk        (clk_in),
    .enable     (ring_enable[3]),
    .write      (ring_write[3]),
    .addr       (ring_addr[3]),
    .wdata      (ring_wdata[3]),
    .rdata      (ring_rdata[3]),
    .bist_mode  (bist_mode),
    .bist_enable(bist_enable),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_data}})
  );

  sram_ring u_ring_ram_4 (
    .clk        (clk_in),
    .enable     (ring_enable[4]),
    .write      (ring_write[4]),
    .addr       (ring_addr[4]),
    .wdata      (ring_wdata[4]),
    .rdata      (ring_rdata[4]),
    .bist_mode  (bist_mode),
    .bist_enable(bist_enable),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_data}})
  );

  sram_ring u_ring_ram_5 (
    .clk        (clk_in),
    .enable     (ring_enable[5]),
    .write      (ring_write[5]),
    .addr       (ring_addr[5]),
    .wdata      (ring_wdata[5]),
    .rdata      (ring_rdata[5]),
    .bist_mode  (bist_mode),
    .bist_enable(bist_enable),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_data}})
  );

  // capture RAMs, low half first
  sram_capture u_capture_ram_0 (
    .clk        (clk_in),
    .write      (capture_write),
    .write_addr (capture_write_addr),
    .wdata      (capture_wdata[31:0]),
    .read       (capture_read),
    .read_addr  (capture_read_addr),
    .rdata      (capture_rdata[31:0]),
    .bist_mode  (bist_mode),
    .bist_enable(bist_enable),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata ({32{bist_data}}),
    .bist_rdata (capture_bist_rdata[0])
  );

  sram_capture u_capture_ram_1 (
    .clk        (clk_in),
    .write      (capture_write),
    .write_addr (capture_write_addr),
    .wdata      (capture_wdata[63:32]),
    .read       (capture_read),
    .read_addr  (capture_read_addr),
    .rdata      (capture_rdata[63:32]),
    .bist_mode  (bist_mode),
    .bist_enable(bist_enable),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata ({32{bist_data}}),
    .bist_rdata (capture_bist_rdata[1])
  );

endmodule
