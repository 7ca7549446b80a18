// Four-state netlist testbench after reset

module fxs_fourstate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_HI_NS = 0.709;
  localparam real PERIOD_LO_NS = 0.943;
  localparam real PERIOD_SCAN_NS = 5.0;
  localparam real RESET_LOW_NS = 10.0;
  localparam int RESET_RELEASE_LIMIT = 16;
  localparam int IDLE_CYCLES = 400;
  localparam int SETTLE_CYCLES = 200;
  localparam int COMMAND_GAP = 20;
  localparam int CHAINS = 30;

  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_REG_READ = 4'd2;
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_PHY_NUM = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [65:0] IDLE_BLOCK = {2'b01, 64'd0};

  // Ports
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rate_sel = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic in_valid = 1'b0;
  logic [3:0] in_tag = '0;
  logic in_oh = 1'b0;
  logic in_cfg = 1'b0;
  logic [1319:0] in_data = '0;
  logic out_valid;
  logic out_resp;
  logic [1319:0] out_data;
  logic [139:0] out_client;

  fxs_top dut (
    .clk_hi     (clk_hi),
    .clk_lo     (clk_lo),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .rate_sel   (rate_sel),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_tag     (in_tag),
    .in_oh      (in_oh),
    .in_cfg     (in_cfg),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_resp   (out_resp),
    .out_data   (out_data),
    .out_client (out_client)
  );

  // Clocks
  // The 709 ps period has no exact half at 1 ps, so the high phase takes
  // the shorter half, as in the main testbench.
  initial begin : clock_hi_source
    real high;
    high = $floor(PERIOD_HI_NS * 500.0) / 1000.0;
    forever begin
      #(PERIOD_HI_NS - high) clk_hi = 1'b1;
      #(high) clk_hi = 1'b0;
    end
  end

  initial begin : clock_lo_source
    real high;
    high = $floor(PERIOD_LO_NS * 500.0) / 1000.0;
    #(0.211);
    forever begin
      #(PERIOD_LO_NS - high) clk_lo = 1'b1;
      #(high) clk_lo = 1'b0;
    end
  end

  initial begin : scan_clock_source
    #(1.313);
    forever begin
      #(PERIOD_SCAN_NS / 2.0) scan_clk = 1'b1;
      #(PERIOD_SCAN_NS / 2.0) scan_clk = 1'b0;
    end
  end

  // Watch the control outputs at every falling edge of clk_hi
  int cycle = 0;
  int unknown_count = 0;
  int responses = 0;
  int data_beats = 0;
  bit in_reset = 1'b1;
  logic [65:0] expected[$];

  function automatic logic [65:0] response_block(logic [3:0] opcode, logic [7:0] sequence_number,
                                                 logic [3:0] inst, logic [7:0] address, logic [31:0] value);
    return {2'b01, opcode, sequence_number, inst, address, 4'd0, 4'd0, value};
  endfunction

  function automatic void check_response();
    logic [65:0] block;
    logic [65:0] wanted;
    block = out_data[65:0];
    if (expected.size() == 0) begin
      $error("fourstate: cycle %0d: response with none outstanding", cycle);
      return;
    end
    wanted = expected.pop_front();
    if ($isunknown(out_data) || $isunknown(out_client)) begin
      $error("fourstate: cycle %0d: response beat holds unknown bits", cycle);
    end else if (block !== wanted) begin
      $error("fourstate: cycle %0d: response block 0 %h, expected %h", cycle, block, wanted);
    end else if (out_client !== '0) begin
      $error("fourstate: cycle %0d: response client tags not zero", cycle);
    end else begin
      for (int k = 1; k < 20; k++) begin
        if (out_data[66 * k +: 66] !== IDLE_BLOCK) begin
          $error("fourstate: cycle %0d: response block %0d is %h", cycle, k, out_data[66 * k +: 66]);
          break;
        end
      end
    end
  endfunction

  always @(negedge clk_hi) begin
    cycle++;
    if ($isunknown({out_valid, out_resp})) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $error("fourstate: cycle %0d%s: out_valid %b, out_resp %b", cycle, in_reset ? " (in reset)" : "",
               out_valid, out_resp);
      end
    end else if (out_valid && out_resp) begin
      responses++;
      check_response();
    end else if (out_valid) begin
      data_beats++;
      $error("fourstate: cycle %0d: data beat out of a group that cannot align", cycle);
    end
  end

  // Beats, driven at the falling edge so that they are steady at the rising one
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk_hi);
      in_valid = 1'b0;
      in_cfg = 1'b0;
      in_oh = 1'b0;
      in_tag = '0;
      in_data = '0;
    end
  endtask

  task automatic command(logic [3:0] opcode, logic [7:0] sequence_number, logic [3:0] inst,
                         logic [7:0] address, logic [31:0] value, logic [31:0] read_value);
    @(negedge clk_hi);
    in_valid = 1'b1;
    in_cfg = 1'b1;
    in_oh = 1'b0;
    in_tag = '0;
    in_data = '0;
    for (int k = 0; k < 20; k++) in_data[66 * k +: 66] = IDLE_BLOCK;
    in_data[65:0] = {2'b01, opcode, sequence_number, inst, address, 8'h00, value};
    expected.push_back(response_block(opcode, sequence_number, inst, address, read_value));
  endtask

  task automatic round(logic [3:0] inst, bit overhead);
    @(negedge clk_hi);
    in_valid = 1'b1;
    in_cfg = 1'b0;
    in_oh = overhead;
    in_tag = inst;
    for (int k = 0; k < 20; k++) in_data[66 * k +: 66] = {2'b01, {$urandom(), $urandom()}};
    if (overhead) in_data[65:0] = {2'b10, 28'd0, 4'h5, 24'd0, 8'h4B};
  endtask

  initial begin : sequence_run
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Hold reset from the start, with every flop unknown
    $display("fourstate: reset low for %0.1f ns in hi mode", RESET_LOW_NS);
    #(RESET_LOW_NS);
    @(negedge clk_hi);
    rst_n = 1'b1;

    // Wait for the core to leave reset
    for (int i = 0; i < RESET_RELEASE_LIMIT; i++) begin
      @(negedge clk_hi);
    end
    in_reset = 1'b0;
    $display("fourstate: %0d cycles after reset release, %0d idle cycles follow", RESET_RELEASE_LIMIT,
             IDLE_CYCLES);
    idle(IDLE_CYCLES);

    // Configure one instance, send it rounds that cannot align, and read back
    // Commands go one at a time, so that the first STATUS read sees the
    // block drained.
    $display("fourstate: configuration, overhead and data beats");
    command(OP_REG_READ, 8'd1, 4'd0, REG_STATUS, 32'd0, 32'h0000_0800);
    idle(COMMAND_GAP);
    command(OP_REG_WRITE, 8'd2, 4'd3, REG_PHY_NUM, 32'd5, 32'd0);
    idle(COMMAND_GAP);
    command(OP_REG_WRITE, 8'd3, 4'd3, REG_CTRL, 32'h21, 32'd0);
    idle(COMMAND_GAP);
    command(OP_REG_READ, 8'd4, 4'd3, REG_CTRL, 32'd0, 32'h21);
    for (int i = 0; i < 8; i++) begin
      round(4'd3, i % 4 == 0);
      round(4'd7, 1'b0);
    end
    idle(SETTLE_CYCLES);
    command(OP_REG_WRITE, 8'd5, 4'd3, REG_CTRL, 32'h20, 32'd0);
    idle(COMMAND_GAP);
    command(OP_REG_READ, 8'd6, 4'd3, REG_PHY_NUM, 32'd0, 32'd5);
    idle(SETTLE_CYCLES);

    // Judge
    if (expected.size() != 0) begin
      $error("fourstate: %0d responses missing", expected.size());
    end
    $display("fourstate: %0d cycles, %0d unknown control samples, %0d responses, %0d data beats", cycle,
             unknown_count, responses, data_beats);
    if (unknown_count == 0 && expected.size() == 0 && data_beats == 0 && responses == 6) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(20000.0);
    $error("fourstate: watchdog expired");
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
