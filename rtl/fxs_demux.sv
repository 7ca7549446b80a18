// Calendar demux

module fxs_demux (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          c6_cfg,
  input  logic [3:0]    c6_cfg_op,
  input  logic [63:0]   c6_cfg_word,
  input  logic [3:0]    c6_cfg_inst,
  input  logic          c6_cfg_calsel,
  input  logic [159:0]  c6_cfg_caldata,
  input  logic          c7_cal_busy,
  input  logic          c8_read,
  input  logic [3:0]    c8_inst,
  input  logic          c8_calsel,
  input  logic          c11_read,
  input  logic [1279:0] c11_payload,
  input  logic [19:0]   c11_hdr,
  input  logic [9:0]    c11_failed,
  output logic          c12_resp,
  output logic [63:0]   c12_resp_word,
  output logic [1319:0] c12_data,
  output logic [139:0]  c12_client
);

  localparam logic [3:0] OP_CAL_WRITE = 4'd3;
  localparam logic [3:0] OP_CAL_READ = 4'd4;
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BUSY = 4'd2;
  localparam int STATUS = 36;

  // The 64b/66b error control block (/E/ in every position)
  localparam logic [65:0] ERROR_BLOCK = {2'b10, 64'h3C78_F1E3_C78F_1E1E};

  // Configuration pipeline, cycles 7 to 12
  logic         cfg7_clk;
  logic         cfg8_clk;
  logic         cfg9_clk;
  logic         cfg10_clk;
  logic         cfg11_clk;
  logic         cfg12_clk;
  logic         cfg7;
  logic         cal_write7;
  logic         cal_read7;
  logic [3:0]   inst7;
  logic         calsel7;
  logic [159:0] caldata7;
  logic [63:0]  word7;
  logic         refuse7;
  logic         cfg8;
  logic         cal_write8;
  logic         cal_read8;
  logic [3:0]   inst8;
  logic         calsel8;
  logic [159:0] caldata8;
  logic [63:0]  word8;
  logic         cfg9;
  logic         row_read9;
  logic [63:0]  word9;
  logic         cfg10;
  logic         row_read10;
  logic [63:0]  word10;
  logic         cfg11;
  logic         row_read11;
  logic [63:0]  word11;

  // Calendar macro
  logic         calendar_ce;
  logic         calendar_we;
  logic [5:0]   calendar_addr;
  logic [255:0] calendar_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] calendar_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Calendar row and client tags
  logic         row_clk;
  logic         slot_clk;
  logic         response_clk;
  logic         data9;
  logic         data10;
  logic [159:0] row10;
  logic [7:0]   slot11 [20];
  logic [159:0] response_row11;

  // Lane stage (cycle 12)
  logic         lane_enable;
  logic [9:0]   pair_clk;
  logic [19:0]  lane_cfg11;

  // Register the command (cycle 7)
  fxs_clock_gate u_cfg7_gate (
    .clk         (clk),
    .enable      (c6_cfg),
    .test_enable (scan_en),
    .gated_clk   (cfg7_clk)
  );

  always_ff @(posedge cfg7_clk) begin
    cal_write7 <= c6_cfg_op == OP_CAL_WRITE;
    cal_read7 <= c6_cfg_op == OP_CAL_READ;
    inst7 <= c6_cfg_inst;
    calsel7 <= c6_cfg_calsel;
    caldata7 <= c6_cfg_caldata;
    word7 <= c6_cfg_word;
  end

  // Refuse a write to a row that stored rounds still need
  assign refuse7 = cal_write7 && word7[STATUS +: 4] == STATUS_OK && c7_cal_busy;

  fxs_clock_gate u_cfg8_gate (
    .clk         (clk),
    .enable      (cfg7),
    .test_enable (scan_en),
    .gated_clk   (cfg8_clk)
  );

  always_ff @(posedge cfg8_clk) begin
    cal_write8 <= cal_write7 && word7[STATUS +: 4] == STATUS_OK && !c7_cal_busy;
    cal_read8 <= cal_read7 && word7[STATUS +: 4] == STATUS_OK;
    inst8 <= inst7;
    calsel8 <= calsel7;
    caldata8 <= caldata7;
    if (refuse7) begin
      word8 <= {word7[63:40], STATUS_BUSY, word7[35:0]};
    end else begin
      word8 <= word7;
    end
  end

  // Address the calendar with the round's row or the command's row (cycle 8)
  assign calendar_ce = c8_read || (cfg8 && (cal_write8 || cal_read8));
  assign calendar_we = cfg8 && cal_write8;
  assign calendar_addr = cfg8 ? {1'b0, inst8, calsel8} : {1'b0, c8_inst, c8_calsel};
  assign calendar_wdata = {96'd0, caldata8};

  fxs_ram_64x256 u_calendar (
    .clk   (clk),
    .ce    (calendar_ce),
    .we    (calendar_we),
    .addr  (calendar_addr),
    .wdata (calendar_wdata),
    .rdata (calendar_rdata)
  );

  // Move the response word along with the beat
  fxs_clock_gate u_cfg9_gate (
    .clk         (clk),
    .enable      (cfg8),
    .test_enable (scan_en),
    .gated_clk   (cfg9_clk)
  );

  fxs_clock_gate u_cfg10_gate (
    .clk         (clk),
    .enable      (cfg9),
    .test_enable (scan_en),
    .gated_clk   (cfg10_clk)
  );

  fxs_clock_gate u_cfg11_gate (
    .clk         (clk),
    .enable      (cfg10),
    .test_enable (scan_en),
    .gated_clk   (cfg11_clk)
  );

  fxs_clock_gate u_cfg12_gate (
    .clk         (clk),
    .enable      (cfg11),
    .test_enable (scan_en),
    .gated_clk   (cfg12_clk)
  );

  always_ff @(posedge cfg9_clk) begin
    row_read9 <= cal_read8;
    word9 <= word8;
  end

  always_ff @(posedge cfg10_clk) begin
    row_read10 <= row_read9;
    word10 <= word9;
  end

  always_ff @(posedge cfg11_clk) begin
    row_read11 <= row_read10;
    word11 <= word10;
  end

  always_ff @(posedge cfg12_clk) begin
    c12_resp_word <= word11;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg7 <= 1'b0;
      cfg8 <= 1'b0;
      cfg9 <= 1'b0;
      cfg10 <= 1'b0;
      cfg11 <= 1'b0;
      c12_resp <= 1'b0;
      data9 <= 1'b0;
      data10 <= 1'b0;
    end else begin
      cfg7 <= c6_cfg;
      cfg8 <= cfg7;
      cfg9 <= cfg8;
      cfg10 <= cfg9;
      cfg11 <= cfg10;
      c12_resp <= cfg11;
      data9 <= c8_read;
      data10 <= data9;
    end
  end

  // Copy the response flag into every lane
  // One flop would drive all 1,460 lane bits, so each lane selects from its own.
  // The copies take no reset, because they follow cfg10 one cycle behind and
  // only select what the gated lane registers load.
  always_ff @(posedge clk) begin
    lane_cfg11 <= {20{cfg10}};
  end

  // Register the calendar row at the center (cycle 10)
  fxs_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (data9 || row_read9),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row10 <= calendar_rdata[159:0];
  end

  // Carry the slots to their lanes, and a read row to the response (cycle 11)
  fxs_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (data10),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  fxs_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (row_read10),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int k = 0; k < 20; k++) begin
      slot11[k] <= row10[8 * k +: 8];
    end
  end

  always_ff @(posedge response_clk) begin
    response_row11 <= row10;
  end

  // Gate the lane registers per pair
  assign lane_enable = c11_read || cfg11;

  for (genvar m = 0; m < 10; m++) begin : gen_pair
    fxs_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (pair_clk[m])
    );
  end

  // Tag each block and replace failed or unavailable ones (cycle 12)
  for (genvar k = 0; k < 20; k++) begin : gen_lane
    logic        hdr;
    logic        available;
    logic        replace;
    logic [63:0] response_payload;
    logic [65:0] data_block;
    logic [65:0] block_q;
    logic [6:0]  client_q;

    assign hdr = c11_hdr[k];
    assign available = slot11[k][7];
    assign replace = c11_failed[k / 2] || !available;
    assign data_block = replace ? ERROR_BLOCK : {!hdr, hdr, c11_payload[64 * k +: 64]};

    // Lay the read row over blocks 1 to 3 of a response
    if (k == 1) begin : gen_row_low
      assign response_payload = row_read11 ? response_row11[63:0] : 64'd0;
    end else if (k == 2) begin : gen_row_middle
      assign response_payload = row_read11 ? response_row11[127:64] : 64'd0;
    end else if (k == 3) begin : gen_row_high
      assign response_payload = row_read11 ? {32'd0, response_row11[159:128]} : 64'd0;
    end else begin : gen_row_none
      assign response_payload = 64'd0;
    end

    always_ff @(posedge pair_clk[k / 2]) begin
      if (lane_cfg11[k]) begin
        block_q <= {2'b01, response_payload};
        client_q <= 7'd0;
      end else begin
        block_q <= data_block;
        if (available) begin
          client_q <= slot11[k][6:0];
        end else begin
          client_q <= 7'h7f;
        end
      end
    end

    assign c12_data[66 * k +: 66] = block_q;
    assign c12_client[7 * k +: 7] = client_q;
  end

  // Check the calendar port
  assert property (@(posedge clk) disable iff (!rst_n) !(c8_read && cfg8));
  assert property (@(posedge clk) disable iff (!rst_n) !(c11_read && cfg11));
  // The lane copies take no reset, so they agree from the second cycle after it
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> lane_cfg11 == {20{cfg11}});
  assert property (@(posedge clk) disable iff (!rst_n) !c11_read || c11_failed == {10{c11_failed[0]}});

endmodule
