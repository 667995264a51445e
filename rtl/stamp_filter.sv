// Time stamps and acceptance filter

module stamp_filter
  import gomti_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic scan_en,

  // gating
  input  logic                    record_enable,
  input  logic [NUM_CHANNELS-1:0] chan_en,
  input  logic                    filter_valid,

  // receiver events
  input  logic [NUM_CHANNELS-1:0]                 rx_sof,
  input  logic [NUM_CHANNELS-1:0]                 rx_hdr,
  input  logic [NUM_CHANNELS-1:0][ID_WIDTH-1:0]   rx_id,
  input  logic [NUM_CHANNELS-1:0][INFO_WIDTH-1:0] rx_info,
  input  logic [NUM_CHANNELS-1:0]                 rx_byte,
  input  logic [NUM_CHANNELS-1:0][7:0]            rx_data,
  input  logic [NUM_CHANNELS-1:0]                 rx_eof,
  input  logic [NUM_CHANNELS-1:0]                 rx_err,
  input  logic [NUM_CHANNELS-1:0]                 rx_cut,

  // recorded frame events
  output logic [NUM_CHANNELS-1:0]                  fe_sof,
  output logic [NUM_CHANNELS-1:0][STAMP_WIDTH-1:0] fe_stamp,
  output logic [NUM_CHANNELS-1:0]                  fe_hdr,
  output logic [NUM_CHANNELS-1:0][ID_WIDTH-1:0]    fe_id,
  output logic [NUM_CHANNELS-1:0][INFO_WIDTH-1:0]  fe_info,
  output logic [NUM_CHANNELS-1:0]                  fe_byte,
  output logic [NUM_CHANNELS-1:0][7:0]             fe_data,
  output logic [NUM_CHANNELS-1:0]                  fe_eof,
  output logic [NUM_CHANNELS-1:0]                  fe_err,
  output logic [NUM_CHANNELS-1:0]                  fe_cut,
  output logic [NUM_CHANNELS-1:0]                  fe_verdict,
  output logic [NUM_CHANNELS-1:0]                  fe_accept,

  output logic [STAMP_WIDTH-1:0] time_now,

  // host access to the filter table
  input  logic        host_write,
  input  logic        host_read,
  input  logic [7:0]  host_addr,
  input  logic [63:0] host_wdata,
  output logic        host_rdata_valid,
  output logic [63:0] host_rdata,

  // filter RAM
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata
);

  localparam int HALF_WIDTH = STAMP_WIDTH / 2;
  localparam logic [HALF_WIDTH-1:0] LOW_BEFORE_WRAP = {{(HALF_WIDTH - 1){1'b1}}, 1'b0};

  logic [HALF_WIDTH-1:0]   time_low;
  logic [HALF_WIDTH-1:0]   time_high;
  logic                    low_carry;
  logic [NUM_CHANNELS-1:0] open;
  logic [NUM_CHANNELS-1:0] header_seen;
  logic [NUM_CHANNELS-1:0] pass_sof;
  logic [NUM_CHANNELS-1:0] pass;
  logic [NUM_CHANNELS-1:0] pending;
  logic [NUM_CHANNELS-1:0] pick;
  logic                    pick_valid;
  logic [ID_WIDTH-1:0]     pick_id;
  logic [3:0]              pick_channel;
  logic                    busy;
  logic [3:0]              search_channel;
  logic [ID_WIDTH-1:0]     search_id;
  logic [4:0]              issue_count;
  logic                    issue_search;
  logic                    issue_last;
  logic                    issue_host_read;
  logic                    stage1_search;
  logic                    stage1_last;
  logic                    stage1_host_read;
  logic                    stage2_search;
  logic                    stage2_last;
  logic                    stage2_host_read;
  logic                    found;
  logic                    entry_hit;
  logic                    search_done;
  logic                    search_accept;
  logic                    stamp_clk;
  logic [STAMP_WIDTH-1:0]  stamp;
  logic                    clear_local;
  logic                    start_allowed;

  // register the capture clear and the recording enable
  // Every datapath unit takes the clear one cycle after the trigger unit, from a register of
  // its own, so no single register drives it across the chip. The recording enable is
  // delayed with it, so that a stop and a new arm keep their order here, and both are
  // combined in their own register for the start gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_local <= 1'b1;
      start_allowed <= 1'b0;
    end else begin
      clear_local <= clear;
      start_allowed <= record_enable && !clear;
    end
  end

  // count time, carry split between halves
  // The high half adds the carry that was registered a cycle ahead, so the 48-bit value
  // stays exact in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_low <= '0;
      time_high <= '0;
      low_carry <= 1'b0;
    end else begin
      time_low <= time_low + 1'b1;
      low_carry <= time_low == LOW_BEFORE_WRAP;
      if (low_carry) begin
        time_high <= time_high + 1'b1;
      end
    end
  end

  assign time_now = {time_high, time_low};

  // gate frames at start
  assign pass_sof = rx_sof & chan_en & {NUM_CHANNELS{start_allowed}};
  assign pass = open & {NUM_CHANNELS{!clear_local}};

  // forward events one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= '0;
      header_seen <= '0;
      fe_sof <= '0;
      fe_hdr <= '0;
      fe_byte <= '0;
      fe_eof <= '0;
      fe_err <= '0;
      fe_cut <= '0;
    end else begin
      open <= (open | pass_sof) & ~(rx_eof | {NUM_CHANNELS{clear_local}});
      header_seen <= (header_seen | (rx_hdr & pass)) & ~pass_sof;
      fe_sof <= pass_sof;
      fe_hdr <= rx_hdr & pass;
      fe_byte <= rx_byte & pass;
      fe_eof <= rx_eof & pass;
      fe_err <= rx_err & pass;
      fe_cut <= rx_cut & pass;
    end
  end

  // latch the start time for this cycle's starts
  // Every frame that starts in one cycle has the same stamp, and the datapath takes it with
  // fe_sof, so one register serves all channels.
  clock_gate u_stamp_gate (
    .clk        (clk),
    .enable     (|pass_sof),
    .test_enable(scan_en),
    .gated_clk  (stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    stamp <= time_now;
  end

  assign fe_stamp = {NUM_CHANNELS{stamp}};

  // hold per-channel header and data
  // Identifier and data stay valid until the next event of their kind, which the trigger
  // unit and the search rely on.
  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_channel
    logic                  header_clk;
    logic [ID_WIDTH-1:0]   id;
    logic [INFO_WIDTH-1:0] info;

    clock_gate u_header_gate (
      .clk        (clk),
      .enable     (rx_hdr[channel] && open[channel]),
      .test_enable(scan_en),
      .gated_clk  (header_clk)
    );

    always_ff @(posedge header_clk) begin
      id <= rx_id[channel];
      info <= rx_info[channel];
    end

    always_ff @(posedge clk) begin
      if (rx_byte[channel]) begin
        fe_data[channel] <= rx_data[channel];
      end
    end

    assign fe_id[channel] = id;
    assign fe_info[channel] = info;
  end

  // pick the waiting channel with the nearest deadline
  // An Ethernet receiver gives its header at the end of its frame, and its next frame may
  // start 110 cycles later, so the Ethernet ports are searched first, then FlexRay, whose
  // header ends at least 30 bits (345 cycles at 10 Mb/s) before its frame, then CAN, whose
  // header ends at least 25 bits (400 cycles at the fastest bit time of 16 cycles) before its
  // frame. An Ethernet verdict then waits for at most the search in progress and the other
  // port's, three searches of 20 cycles in all, and a CAN verdict for at most thirteen
  // (260 cycles) and the Ethernet searches that arrive meanwhile. Served lowest
  // channel first, port 1's verdict came 241 cycles after its header with eight CAN headers
  // waiting, after its next frame had started (workload_lockstep).
  // The pick is one-hot, so the identifier is selected without decoding a channel number.
  logic [NUM_CHANNELS-1:0] ordered;
  logic [NUM_CHANNELS-1:0] ordered_pick;

  assign ordered = {pending[CHANNEL_FR_A-1:0], pending[CHANNEL_FR_B:CHANNEL_FR_A],
                    pending[CHANNEL_ETH1:CHANNEL_ETH0]};
  assign ordered_pick = ordered & ~(ordered - 1'b1);
  assign pick = {ordered_pick[1:0], ordered_pick[3:2], ordered_pick[NUM_CHANNELS-1:4]};
  assign pick_valid = |pending;

  always_comb begin
    pick_channel = 4'd0;
    pick_id = '0;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      if (pick[channel]) begin
        pick_channel = pick_channel | 4'(channel);
      end
      pick_id = pick_id | (fe_id[channel] & {ID_WIDTH{pick[channel]}});
    end
  end

  // queue searches
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (clear_local) begin
      pending <= '0;
    end else begin
      pending <= (pending | (rx_hdr & pass)) & ~(pick & {NUM_CHANNELS{!busy}});
    end
  end

  // start and end searches
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      search_channel <= 4'd0;
    end else if (clear_local || search_done) begin
      busy <= 1'b0;
    end else if (!busy && pick_valid) begin
      busy <= 1'b1;
      search_channel <= pick_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (!busy && pick_valid) begin
      search_id <= pick_id;
    end
  end

  // issue RAM reads, host first
  // A host access takes the port for one cycle and the search resumes after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_addr <= 8'd0;
      issue_count <= 5'd0;
      issue_search <= 1'b0;
      issue_last <= 1'b0;
      issue_host_read <= 1'b0;
    end else begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      issue_search <= 1'b0;
      issue_last <= 1'b0;
      issue_host_read <= 1'b0;
      if (!busy || clear_local) begin
        issue_count <= 5'd0;
      end
      if (host_write || host_read) begin
        ram_enable <= 1'b1;
        ram_write <= host_write;
        ram_addr <= host_addr;
        issue_host_read <= host_read;
      end else if (busy && !clear_local && !issue_count[4]) begin
        ram_enable <= 1'b1;
        ram_addr <= {search_channel, issue_count[3:0]};
        issue_count <= issue_count + 5'd1;
        issue_search <= 1'b1;
        issue_last <= issue_count[3:0] == 4'd15;
      end
    end
  end

  assign ram_wdata = host_wdata;

  // follow reads through the RAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_search <= 1'b0;
      stage1_last <= 1'b0;
      stage1_host_read <= 1'b0;
      stage2_search <= 1'b0;
      stage2_last <= 1'b0;
      stage2_host_read <= 1'b0;
    end else begin
      stage1_search <= issue_search && !clear_local;
      stage1_last <= issue_last;
      stage1_host_read <= issue_host_read;
      stage2_search <= stage1_search && !clear_local;
      stage2_last <= stage1_last;
      stage2_host_read <= stage1_host_read;
    end
  end

  assign host_rdata_valid = stage2_host_read;
  assign host_rdata = ram_rdata;

  // compare entry
  assign entry_hit = ram_rdata[31] && ((search_id ^ ram_rdata[29:0]) & ram_rdata[61:32]) == '0;
  assign search_done = stage2_search && stage2_last && !clear_local;
  assign search_accept = (found || entry_hit) && filter_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
    end else if (search_done || !busy) begin
      found <= 1'b0;
    end else if (stage2_search && entry_hit) begin
      found <= 1'b1;
    end
  end

  // give verdicts
  // A frame that ends without a header is rejected with its end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_verdict <= '0;
      fe_accept <= '0;
    end else begin
      fe_verdict <= (rx_eof & pass & ~header_seen) | (NUM_CHANNELS'(search_done) << search_channel);
      fe_accept <= NUM_CHANNELS'(search_done && search_accept) << search_channel;
    end
  end

endmodule
