// March C- memory test

module mbist
  import gomti_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // start and permission
  input  logic start,
  input  logic allowed,

  // BIST ports of all nine macros
  output logic       bist_mode,
  output logic       bist_enable,
  output logic       filter_enable,
  output logic       bist_write,
  output logic [8:0] bist_addr,
  output logic       bist_data,

  // registered read data, the capture RAMs' from port A and port B
  input  logic [63:0]      filter_rdata,
  input  logic [5:0][63:0] ring_rdata,
  input  logic [1:0][31:0] capture_rdata,
  input  logic [1:0][31:0] capture_rdata_b,

  // result
  output logic            busy,
  output logic            done,
  output logic            refused,
  output logic [8:0]      fail_map,
  output logic [8:0][8:0] fail_addr
);

  localparam int NUM_MACROS = 9;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  logic [2:0]            element;
  logic [8:0]            address;
  logic                  second_op;
  logic                  running;
  logic                  descending;
  logic                  single_op;
  logic                  op_write;
  logic                  op_value;
  logic                  last_address;
  logic                  last_op;
  logic [1:0]            drain;
  logic                  stage1_read;
  logic                  stage1_filter;
  logic                  stage1_value;
  logic [8:0]            stage1_addr;
  logic                  stage2_read;
  logic                  stage2_filter;
  logic                  stage2_value;
  logic [8:0]            stage2_addr;
  logic [NUM_MACROS-1:0] mismatch;

  // March C- elements
  //   0 up (w0), 1 up (r0 w1), 2 up (r1 w0), 3 down (r0 w1), 4 down (r1 w0), 5 up (r0)
  assign descending = element == 3'd3 || element == 3'd4;
  assign single_op = element == 3'd0 || element == 3'd5;
  assign op_write = element == 3'd0 || second_op;
  assign op_value = (element == 3'd1 || element == 3'd3) ? second_op : (element == 3'd2 || element == 3'd4) && !second_op;
  assign last_address = descending ? address == 9'd0 : address == 9'h1FF;
  assign last_op = single_op || second_op;

  // step through elements
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      element <= 3'd0;
      address <= 9'd0;
      second_op <= 1'b0;
      drain <= 2'd0;
    end else if (start && (busy || !allowed)) begin
      refused <= 1'b1;
    end else if (start) begin
      busy <= 1'b1;
      running <= 1'b1;
      done <= 1'b0;
      refused <= 1'b0;
      element <= 3'd0;
      address <= 9'd0;
      second_op <= 1'b0;
      drain <= 2'd0;
    end else if (running) begin
      second_op <= !last_op;
      if (last_op) begin
        if (last_address) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 9'h1FF : 9'd0;
          if (element == LAST_ELEMENT) begin
            running <= 1'b0;
          end
        end else begin
          address <= descending ? address - 9'd1 : address + 9'd1;
        end
      end
    end else if (busy) begin
      drain <= drain + 2'd1;
      if (drain == DRAIN_CYCLES) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // drive the macros from flops
  // The filter RAM has 256 words, so it sits out the upper half of each element.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      filter_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
    end else begin
      bist_enable <= running;
      filter_enable <= running && !address[8];
      bist_write <= running && op_write;
      bist_addr <= address;
      bist_data <= op_value;
    end
  end

  assign bist_mode = busy;

  // align expected data with the registered outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_read <= 1'b0;
      stage1_filter <= 1'b0;
      stage1_value <= 1'b0;
      stage1_addr <= 9'd0;
      stage2_read <= 1'b0;
      stage2_filter <= 1'b0;
      stage2_value <= 1'b0;
      stage2_addr <= 9'd0;
    end else begin
      stage1_read <= bist_enable && !bist_write;
      stage1_filter <= filter_enable && !bist_write;
      stage1_value <= bist_data;
      stage1_addr <= bist_addr;
      stage2_read <= stage1_read;
      stage2_filter <= stage1_filter;
      stage2_value <= stage1_value;
      stage2_addr <= stage1_addr;
    end
  end

  // compare against solid backgrounds
  assign mismatch[0] = stage2_filter && (stage2_value ? !(&filter_rdata) : |filter_rdata);
  for (genvar ring = 0; ring < 6; ring++) begin : g_ring
    assign mismatch[1 + ring] = stage2_read && (stage2_value ? !(&ring_rdata[ring]) : |ring_rdata[ring]);
  end
  for (genvar half = 0; half < 2; half++) begin : g_capture
    assign mismatch[7 + half] = stage2_read && (stage2_value ? !(&capture_rdata[half]) || !(&capture_rdata_b[half])
                                                             : |capture_rdata[half] || |capture_rdata_b[half]);
  end

  // keep first failing address
  for (genvar macro = 0; macro < NUM_MACROS; macro++) begin : g_result
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail_map[macro] <= 1'b0;
        fail_addr[macro] <= 9'd0;
      end else if (start && allowed && !busy) begin
        fail_map[macro] <= 1'b0;
        fail_addr[macro] <= 9'd0;
      end else if (mismatch[macro] && !fail_map[macro]) begin
        fail_map[macro] <= 1'b1;
        fail_addr[macro] <= stage2_addr;
      end
    end
  end

endmodule
