// Requena-FXS top-level testbench

module fxs_tb;
  import fxs_ref_pkg::*;
  import fxs_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 30;
  localparam int WINDOW_CYCLES = 8000;
  localparam int LATENCY = 13;
  localparam int RESET_RELEASE_LIMIT = 16;
  // The selected clock's reset domain releases on its second edge, its mux
  // side then passes a two-flop synchronizer, and the core reset lasts two
  // core_clk cycles, so no beat offered in the first five cycles is taken.
  localparam int RESET_RELEASE_EARLIEST = 5;
  localparam int SWITCH_SLOW_CYCLES = 8;
  localparam real RESET_LOW_NS = 10.0;
  localparam real RESET_TEST_NS = 40.0;
  localparam real PERIOD_LO_NS = 0.943;
  localparam real PERIOD_SCAN_NS = 5.0;

  typedef struct {
    bit cfg;
    bit oh;
    logic [3:0] tag;
    logic [1319:0] data;
  } beat_t;

  // Ports
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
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
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .rate_sel(rate_sel),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_tag(in_tag),
    .in_oh(in_oh),
    .in_cfg(in_cfg),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_resp(out_resp),
    .out_data(out_data),
    .out_client(out_client)
  );

  fxs_ref_model model = new();
  fxs_scoreboard scoreboard = new(model);

  string test_name;
  real period_hi = 0.709;
  realtime rise_time[3] = '{default: 0.0};
  realtime fall_time[3] = '{default: 0.0};
  bit clock_running[3] = '{default: 1'b1};
  realtime reset_fall_time = -1.0;

  // Clocks, each held low while stopped
  initial begin : clock_hi_source
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", period_hi)) period_hi = 0.709;
    high = $floor(period_hi * 500.0) / 1000.0;
    low = period_hi - high;
    forever begin
      #(low);
      wait (clock_running[0]);
      rise_time[0] = $realtime;
      clk_hi = 1'b1;
      #(high);
      fall_time[0] = $realtime;
      clk_hi = 1'b0;
    end
  end

  initial begin : clock_lo_source
    real high;
    real low;
    high = $floor(PERIOD_LO_NS * 500.0) / 1000.0;
    low = PERIOD_LO_NS - high;
    #(0.211);
    forever begin
      #(low);
      wait (clock_running[1]);
      rise_time[1] = $realtime;
      clk_lo = 1'b1;
      #(high);
      fall_time[1] = $realtime;
      clk_lo = 1'b0;
    end
  end

  initial begin : scan_clock_source
    #(1.313);
    forever begin
      #(PERIOD_SCAN_NS / 2.0);
      wait (clock_running[2]);
      rise_time[2] = $realtime;
      scan_clk = 1'b1;
      #(PERIOD_SCAN_NS / 2.0);
      fall_time[2] = $realtime;
      scan_clk = 1'b0;
    end
  end

  // Cycle engine state
  int cycle = 0;
  int mode = 0;
  event tick;
  bit check_outputs = 0;
  bit feed_model = 0;
  bit traffic_on = 0;
  bit shuffle = 0;
  bit commands_idle_only = 0;
  bit reset_noise = 0;
  bit switching = 0;
  bit follow_check = 0;
  int lag_slot = -1;
  int lag_inst = -1;
  int period[$];
  int slot = 0;
  fxs_stream streams[INSTANCES];
  int start_after_inst[INSTANCES] = '{default: 0};
  int start_after_rounds[INSTANCES] = '{default: 0};
  bit start_after_beats[INSTANCES] = '{default: 0};
  beat_t raw_queue[$];
  beat_t command_queue[$];
  int sequence_next = 0;
  int last_inst = 0;
  bit last_data = 0;

  // Accounting
  bit probing = 0;
  int probe_sequence[$];
  int probe_cycle[$];
  int window_start = -1;
  int window_end = -1;
  int window_overhead = 0;
  int window_commands = 0;
  int stored_at[INSTANCES] = '{default: 0};

  // Far-end calendar check and host view of the switch
  bit far_end_check = 0;
  int far_end_checked = 0;
  int far_end_failed = 0;
  int switch_errors_seen = 0;

  // Released rounds by instance and round number
  bit track_rounds = 0;
  int tracked_inst[$];
  int tracked_number[$];
  int tracked_cycle[$];

  function void error(string message);
    model.error(message);
  endfunction

  function real period_of(int which);
    case (which)
      0: return period_hi;
      1: return PERIOD_LO_NS;
      default: return PERIOD_SCAN_NS;
    endcase
  endfunction

  function string clock_name(int which);
    case (which)
      0: return "clk_hi";
      1: return "clk_lo";
      default: return "scan_clk";
    endcase
  endfunction

  // Wait for a falling edge of the clock that the mode selects
  // Any clock wakes the engine, so a mode change takes effect even while the
  // old clock is stopped.
  task automatic wait_falling();
    forever begin
      @(negedge clk_hi or negedge clk_lo or negedge scan_clk);
      if (fall_time[mode] == $realtime) break;
    end
  endtask

  initial begin : engine
    for (int i = 0; i < INSTANCES; i++) start_after_inst[i] = -1;
    forever begin
      wait_falling();
      cycle++;
      model.now = cycle;
      monitor_step();
      drive_step();
      ->tick;
    end
  end

  // Output side
  function void monitor_step();
    if (reset_fall_time < 0.0) return;
    if (rst_n !== 1'b1) begin
      if (out_valid !== 1'b0 || out_resp !== 1'b0) error("out_valid or out_resp high during reset");
      return;
    end
    if (switching && out_valid !== 1'b0) error("output beat while the clock switches");
    if (!check_outputs || out_valid !== 1'b1) return;
    if (probing) begin
      if (out_resp !== 1'b1 || out_data[63:60] != OP_NOP || out_data[39:36] != STATUS_OK) begin
        error($sformatf("reset probe: unexpected beat %s", scoreboard.summary(out_data, out_client)));
      end else begin
        probe_sequence.push_back(out_data[59:52]);
        probe_cycle.push_back(cycle);
      end
      return;
    end
    scoreboard.sample(cycle, out_resp, out_data, out_client);
    if (far_end_check && out_resp === 1'b0) check_far_end(out_data, out_client);
    if (track_rounds && out_resp === 1'b0) track_round(out_data);
  endfunction

  // Record the instance and round number that the payload of a data beat
  // carries, or instance -1 when every block is the error block
  function void track_round(logic [1319:0] data);
    int inst;
    int number;
    inst = -1;
    number = -1;
    for (int k = 0; k < 20 && inst < 0; k++) begin
      logic [63:0] payload;
      payload = data[66 * k +: 64];
      if (payload == ERROR_PAYLOAD || payload[35:31] != 5'(k)) continue;
      inst = payload[63:60];
      number = payload[59:36];
    end
    tracked_inst.push_back(inst);
    tracked_number.push_back(number);
    tracked_cycle.push_back(cycle);
  endfunction

  // A released round must carry the client tags of the calendar that the far
  // end filled it from, or leave failed. The round is found by the instance
  // and round number in its payload, and every run that sets far_end_check
  // keeps the default calendar rows.
  function void check_far_end(logic [1319:0] data, logic [139:0] client);
    int inst;
    int unsigned round_number;
    bit found;
    bit filled;
    logic [159:0] row;
    logic [159:0] other;
    bit tags_filled;
    bit tags_other;
    found = 0;
    inst = 0;
    round_number = 0;
    for (int k = 0; k < 20; k++) begin
      logic [63:0] payload;
      payload = data[66 * k +: 64];
      if (found || payload == ERROR_PAYLOAD || payload[35:31] != 5'(k)) continue;
      inst = payload[63:60];
      round_number = payload[59:36];
      found = 1;
    end

    // Every block is the error block, so the round left failed
    if (!found) begin
      far_end_failed++;
      return;
    end
    if (streams[inst] == null || !streams[inst].round_calendar.exists(round_number)) return;

    filled = streams[inst].round_calendar[round_number];
    row = fxs_util::default_row(inst, filled);
    other = fxs_util::default_row(inst, !filled);
    tags_filled = 1;
    tags_other = 1;
    for (int k = 0; k < 20; k++) begin
      if (client[7 * k +: 7] != row[8 * k +: 7]) tags_filled = 0;
      if (client[7 * k +: 7] != other[8 * k +: 7]) tags_other = 0;
    end
    far_end_checked++;
    if (!tags_filled) begin
      error($sformatf("instance %0d round %0d left with the client tags of %s, the far end filled it from calendar %s",
                      inst, round_number, tags_other ? (filled ? "calendar A" : "calendar B") : "neither calendar",
                      filled ? "B" : "A"));
    end
  endfunction

  // Output changes follow rising edges of the selected clock only.
  always @(out_valid or out_resp or out_data or out_client) begin
    if (follow_check && !switching && rst_n === 1'b1 && $realtime != rise_time[mode])
      error($sformatf("output changed at %0.3f ns, off the rising edges of the selected clock (last %0.3f ns)",
                      $realtime, rise_time[mode]));
  end

  always @(negedge rst_n) begin
    reset_fall_time = $realtime;
    #(0.001);
    if (out_valid !== 1'b0 || out_resp !== 1'b0) error("out_valid or out_resp not low at once when rst_n falls");
  end

  // Input side
  function void shuffle_period();
    for (int i = period.size() - 1; i > 0; i--) begin
      int j;
      int held;
      j = $urandom() % (i + 1);
      held = period[i];
      period[i] = period[j];
      period[j] = held;
    end
    if (lag_slot >= 0) begin
      foreach (period[i]) begin
        if (period[i] == lag_inst) begin
          period[i] = period[lag_slot];
          period[lag_slot] = lag_inst;
          break;
        end
      end
    end
  endfunction

  function void drive_idle();
    in_valid = 1'b0;
    in_tag = 4'($urandom());
    in_oh = 1'($urandom());
    in_cfg = 1'($urandom());
    in_data = fxs_util::noise();
  endfunction

  function void drive_step();
    beat_t beat;
    bit have;
    int inst;

    // drive beats that the design must ignore while in reset
    if (reset_noise) begin
      in_valid = 1'b1;
      in_tag = 4'($urandom());
      in_oh = 1'($urandom());
      in_cfg = 1'($urandom());
      in_data = fxs_util::noise();
      return;
    end

    // start lagging streams
    for (int i = 0; i < INSTANCES; i++) begin
      if (start_after_inst[i] >= 0 && streams[i] != null && streams[start_after_inst[i]] != null
          && (start_after_beats[i] ? streams[start_after_inst[i]].beats : streams[start_after_inst[i]].rounds)
             >= start_after_rounds[i]) begin
        streams[i].active = 1;
        progress($sformatf("instance %0d starts %0d beats (%0d cycles, %0.1f ns) behind instance %0d", i,
                           streams[start_after_inst[i]].beats, streams[start_after_inst[i]].beats * period.size(),
                           streams[start_after_inst[i]].beats * period.size() * period_of(mode), start_after_inst[i]));
        start_after_inst[i] = -1;
      end
    end

    // pick this cycle's beat
    have = 0;
    inst = -1;
    if (traffic_on && period.size() > 0) begin
      if (slot == 0 && shuffle) shuffle_period();
      inst = period[slot];
      slot = (slot + 1) % period.size();
      if (inst >= 0 && (streams[inst] == null || !streams[inst].active)) inst = -1;
    end
    if (raw_queue.size() > 0) begin
      beat = raw_queue.pop_front();
      have = 1;
    end else if (command_queue.size() > 0 && (!commands_idle_only || inst < 0)) begin
      beat = command_queue.pop_front();
      have = 1;
    end else if (inst >= 0) begin
      streams[inst].next(beat.oh, beat.data);
      beat.cfg = 0;
      beat.tag = inst;
      have = 1;
    end

    if (!have) begin
      drive_idle();
      return;
    end

    in_valid = 1'b1;
    in_cfg = beat.cfg;
    in_oh = beat.cfg ? 1'($urandom()) : beat.oh;
    in_tag = beat.cfg ? 4'h0 : beat.tag;
    in_data = beat.data;
    last_inst = beat.cfg ? -1 : int'(beat.tag);
    last_data = !beat.cfg && !beat.oh;
    if (cycle >= window_start && cycle < window_end) begin
      if (beat.cfg) window_commands++;
      else if (beat.oh) window_overhead++;
    end
    if (feed_model) begin
      if (!beat.cfg) model.quiet = 0;
      model.beat(beat.cfg, beat.oh, beat.tag, beat.data);
    end
  endfunction

  // Time
  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  function void progress(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // Commands
  function int command(logic [3:0] opcode, int inst, logic [7:0] address, logic [31:0] value,
                       logic [191:0] row = '0);
    beat_t beat;
    int sequence_number;
    sequence_number = sequence_next;
    sequence_next = (sequence_next + 1) % 256;
    beat.cfg = 1;
    beat.oh = 0;
    beat.tag = 0;
    beat.data = fxs_util::command_beat(opcode, 8'(sequence_number), 4'(inst), address, value, row);
    command_queue.push_back(beat);
    return sequence_number;
  endfunction

  function int write_register(int inst, logic [7:0] address, logic [31:0] value);
    return command(OP_REG_WRITE, inst, address, value);
  endfunction

  function int read_register(int inst, logic [7:0] address);
    return command(OP_REG_READ, inst, address, $urandom());
  endfunction

  function int write_calendar(int inst, bit calsel, logic [159:0] row, logic [31:0] above = '0);
    return command(OP_CAL_WRITE, inst, {7'h0, calsel}, $urandom(), {above, row});
  endfunction

  function int read_calendar(int inst, bit calsel);
    return command(OP_CAL_READ, inst, {7'h0, calsel}, $urandom(), {fxs_util::random64(), fxs_util::random64(), fxs_util::random64()});
  endfunction

  // Wait until every queued command has been answered.
  task automatic settle(int limit = 20000);
    int start;
    start = cycle;
    while (command_queue.size() > 0 || raw_queue.size() > 0 || model.responses.size() > 0) begin
      @(tick);
      if (cycle - start > limit) begin
        error($sformatf("%0d commands still unanswered after %0d cycles", model.responses.size(), limit));
        break;
      end
    end
  endtask

  task automatic read_value(int inst, logic [7:0] address, output logic [31:0] value);
    int sequence_number;
    sequence_number = read_register(inst, address);
    settle();
    value = scoreboard.by_sequence[sequence_number].seen_data;
  endtask

  // Stop the input and wait until the output has shown every released round.
  task automatic quiesce(int extra = 700, int limit = 30000);
    int start;
    traffic_on = 0;
    start = cycle;
    while (scoreboard.outstanding() > 0 || command_queue.size() > 0 || raw_queue.size() > 0) begin
      @(tick);
      if (cycle - start > limit) begin
        error($sformatf("output still owes %0d beats after %0d cycles", scoreboard.outstanding(), limit));
        break;
      end
    end
    cycles(extra);
    scoreboard.settle_optional();
    model.quiet = 1;
  endtask

  task automatic wait_until_aligned(int groups[$], int limit = 20000);
    int start;
    bit done;
    start = cycle;
    done = 0;
    while (!done) begin
      @(tick);
      done = 1;
      foreach (groups[i]) if (scoreboard.group_first_out[groups[i]] < 0) done = 0;
      if (cycle - start > limit) begin
        error($sformatf("groups not releasing after %0d cycles", limit));
        break;
      end
    end
    progress($sformatf("%0d groups aligned and releasing", groups.size()));
  endtask

  function void expect_true(bit condition, string message);
    if (!condition) error($sformatf("check failed: %s", message));
  endfunction

  // Rewrite every calendar row once nothing is stored
  // No row may still be busy, and each row must read back as written.
  task automatic rewrite_calendars();
    int sequence_numbers[$];
    progress("rewrite every calendar row");
    for (int r = 0; r < CALENDAR_ROWS; r++) begin
      sequence_numbers.push_back(write_calendar(r / 2, r % 2, fxs_util::default_row(r / 2 + 1, r % 2)));
    end
    for (int r = 0; r < CALENDAR_ROWS; r++) void'(read_calendar(r / 2, r % 2));
    settle();
    foreach (sequence_numbers[i]) begin
      expect_true(scoreboard.by_sequence[sequence_numbers[i]].seen_status == STATUS_OK,
                  $sformatf("calendar row %0d/%0d free once drained", i / 2, i % 2));
    end
  endtask

  // Setup
  task automatic init_calendars();
    for (int i = 0; i < INSTANCES; i++) begin
      void'(write_calendar(i, 0, fxs_util::default_row(i, 0)));
      void'(write_calendar(i, 1, fxs_util::default_row(i, 1)));
    end
    settle();
  endtask

  task automatic start_run(bit calendars = 1);
    progress("reset");
    #(0.1);
    rst_n = 1'b0;
    rate_sel = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mode = 0;
    feed_model = 0;
    check_outputs = 1;
    #(2.0 * RESET_LOW_NS);
    rst_n = 1'b1;
    cycles(40);
    model.reset();
    model.forget_calendars();
    feed_model = 1;
    follow_check = 1;
    if (calendars) init_calendars();
  endtask

  function void configure(int inst, int group, int phy, logic [19:0] group_number);
    void'(write_register(inst, REG_GROUP_NUM, {12'h0, group_number}));
    void'(write_register(inst, REG_PHY_NUM, phy));
    void'(write_register(inst, REG_CTRL, {24'h0, 4'(group), 4'h1}));
  endfunction

  function void open_stream(int inst, int spacing, logic [19:0] group_number, int phy, int frame = 0);
    streams[inst] = new(inst, spacing, group_number, phy, frame);
    streams[inst].active = 1;
    start_after_inst[inst] = -1;
  endfunction

  // Start a stream once another has sent a number of data rounds or beats.
  function void start_later(int inst, int reference, int rounds, bit beats = 0);
    streams[inst].active = 0;
    start_after_inst[inst] = reference;
    start_after_rounds[inst] = rounds;
    start_after_beats[inst] = beats;
  endfunction

  function void set_period(int slots[$], bit mix);
    period = slots;
    slot = 0;
    shuffle = mix;
  endfunction

  function void all_slots();
    period.delete();
    for (int i = 0; i < INSTANCES; i++) period.push_back(i);
    slot = 0;
  endfunction

  // Queue a command to go in right before the next data round of an instance.
  function void command_before_data(int inst, beat_t command_beat_in);
    beat_t beat;
    beat.cfg = 0;
    beat.tag = inst;
    forever begin
      streams[inst].next(beat.oh, beat.data);
      if (!beat.oh) break;
      raw_queue.push_back(beat);
    end
    raw_queue.push_back(command_beat_in);
    raw_queue.push_back(beat);
  endfunction

  function beat_t make_command(logic [3:0] opcode, int inst, logic [7:0] address, logic [31:0] value);
    beat_t beat;
    beat.cfg = 1;
    beat.oh = 0;
    beat.tag = 0;
    beat.data = fxs_util::command_beat(opcode, 8'(sequence_next), 4'(inst), address, value, '0);
    sequence_next = (sequence_next + 1) % 256;
    return beat;
  endfunction

  // Distinct PHY numbers in random order
  function void phy_numbers(int count, ref int numbers[$]);
    numbers.delete();
    for (int i = 0; i < count; i++) numbers.push_back(3 + 7 * i);
    for (int i = count - 1; i > 0; i--) begin
      int j;
      int held;
      j = $urandom() % (i + 1);
      held = numbers[i];
      numbers[i] = numbers[j];
      numbers[j] = held;
    end
  endfunction

  task automatic status_sweep(int first, int last);
    for (int i = first; i <= last; i++) void'(read_register(i, REG_STATUS));
  endtask

  task automatic report_banks(string label, output int peak0, output int peak1, output int deferred);
    logic [31:0] value;
    read_value(0, REG_BANK_PEAK, value);
    peak0 = value[8:0];
    peak1 = value[24:16];
    read_value(0, REG_DEFERRED, value);
    deferred = value[15:0];
    progress($sformatf("%sbank peak rows %0d and %0d, deferred reads %0d, model peak stored rounds %0d",
                       label, peak0, peak1, deferred, model.stored_peak));
    expect_true(peak0 <= BANK_LIMIT && peak1 <= BANK_LIMIT, "no bank above 227 rows");
    expect_true(peak0 + peak1 >= model.stored_peak, "bank peaks cover the rounds held");
  endtask

  task automatic disable_all();
    for (int i = 0; i < INSTANCES; i++) void'(write_register(i, REG_CTRL, 32'h0));
    settle();
  endtask

  // Switch core_clk while drained; the first beat on the new clock must
  // pass in exactly LATENCY cycles.
  task automatic switch_clock(int target);
    real slow;
    int sequence_number;
    slow = period_of(mode) > period_of(target) ? period_of(mode) : period_of(target);
    switching = 1;
    #($urandom_range(0, 700) / 1000.0);
    rate_sel = target == 1;
    test_mode = target == 2;
    #(SWITCH_SLOW_CYCLES * slow);
    mode = target;
    @(tick);
    switching = 0;
    scoreboard.exact_latency = LATENCY;
    sequence_number = command(OP_NOP, 0, 8'h00, 32'h0);
    settle(200);
    scoreboard.exact_latency = 0;
    progress($sformatf("core_clk switched to %s within %0d cycles of the slower clock; first beat took %0d cycles",
                       clock_name(target), SWITCH_SLOW_CYCLES,
                       scoreboard.by_sequence[sequence_number].seen_cycle -
                       scoreboard.by_sequence[sequence_number].in_cycle));
  endtask

  task automatic unloaded_latency(int inst);
    beat_t beat;
    int earlier;
    scoreboard.exact_latency = LATENCY;
    earlier = scoreboard.data_beats;
    beat.cfg = 0;
    beat.tag = inst;
    forever begin
      streams[inst].next(beat.oh, beat.data);
      raw_queue.push_back(beat);
      if (!beat.oh) break;
    end
    void'(command(OP_NOP, 0, 8'h00, 32'h0));
    settle(200);
    cycles(LATENCY + 4);
    expect_true(scoreboard.data_beats > earlier, "unloaded beat seen");
    scoreboard.exact_latency = 0;
    progress($sformatf("unloaded data beat and response took %0d cycles", LATENCY));
  endtask

  // Test: configuration and status
  task automatic test_config();
    logic [31:0] value;
    int busy;
    int busy_b;
    int free;
    logic [159:0] row;
    int sampled[$] = '{0, 7, 15};
    logic [7:0] readable[$] = '{REG_CTRL, REG_GROUP_NUM, REG_PHY_NUM, REG_STATUS, REG_CRC_ERRORS,
                                REG_LOCK_LOSS, REG_FLUSHES, REG_DATA_ROUNDS, REG_OH_BLOCKS};
    logic [7:0] undefined[$] = '{8'h03, 8'h0F, 8'h16, 8'h1F, 8'h22, 8'h80, 8'hFF};
    logic [7:0] unwritable[$] = '{REG_STATUS, REG_CRC_ERRORS, REG_LOCK_LOSS, REG_FLUSHES, REG_DATA_ROUNDS,
                                  REG_OH_BLOCKS, REG_DEFERRED, REG_BANK_PEAK, 8'h05, 8'h30};
    start_run(0);

    progress("registers after reset");
    model.quiet = 1;
    foreach (sampled[i]) foreach (readable[a]) void'(read_register(sampled[i], readable[a]));
    read_value(3, REG_DEFERRED, value);
    expect_true(value == 0, "DEFERRED is 0 after reset");
    read_value(9, REG_BANK_PEAK, value);
    expect_true(value == 0, "BANK_PEAK is 0 after reset");
    read_value(2, REG_STATUS, value);
    expect_true(value[ST_DRAINED] == 1, "drained after reset");

    progress("register write and read back");
    for (int i = 0; i < INSTANCES; i++) begin
      void'(write_register(i, REG_GROUP_NUM, $urandom()));
      void'(read_register(i, REG_GROUP_NUM));
      void'(write_register(i, REG_PHY_NUM, $urandom()));
      void'(read_register(i, REG_PHY_NUM));
      void'(write_register(i, REG_CTRL, $urandom() & 32'hFFFF_FFFE));
      void'(read_register(i, REG_CTRL));
    end
    settle();

    progress("status codes");
    for (int op = 5; op < 16; op++) void'(command(op, op, $urandom(), $urandom()));
    void'(command(OP_NOP, 11, 8'hA5, 32'hDEAD_BEEF));
    foreach (undefined[i]) void'(read_register(i, undefined[i]));
    foreach (unwritable[i]) void'(write_register(i, unwritable[i], $urandom()));
    settle();

    progress("membership rule");
    void'(write_register(6, REG_CTRL, 32'h0));
    void'(write_register(6, REG_PHY_NUM, 9));
    void'(write_register(6, REG_CTRL, 32'h31));
    void'(write_register(6, REG_CTRL, 32'h41));
    void'(write_register(6, REG_PHY_NUM, 10));
    void'(write_register(6, REG_GROUP_NUM, 32'h12345));
    void'(write_register(6, REG_CTRL, 32'h31));
    void'(read_register(6, REG_CTRL));
    void'(read_register(6, REG_PHY_NUM));
    void'(write_register(6, REG_CTRL, 32'h90));
    void'(read_register(6, REG_CTRL));
    void'(write_register(6, REG_CTRL, 32'hF1));
    void'(write_register(6, REG_CTRL, 32'h00));
    settle();
    expect_true(scoreboard.responses_seen_status(STATUS_VALUE) >= 2, "membership changes refused with status 3");

    progress("calendar write and read back");
    for (int r = 0; r < CALENDAR_ROWS; r++) begin
      row = {fxs_util::random64(), fxs_util::random64(), fxs_util::random64()};
      void'(write_calendar(r / 2, r % 2, row, $urandom()));
    end
    for (int r = 0; r < CALENDAR_ROWS; r++) void'(read_calendar(r / 2, r % 2));
    settle();
    init_calendars();

    progress("busy calendar row and command order against data");
    for (int i = 0; i < 6; i++) void'(write_register(i, REG_CTRL, 32'h0));
    configure(0, 1, 4, 20'h0BEEF);
    configure(1, 1, 2, 20'h0BEEF);
    configure(2, 2, 1, 20'h0CAFE);
    configure(14, 4, 7, 20'h0FACE);
    configure(15, 4, 3, 20'h0FACE);
    settle();
    open_stream(0, 3, 20'h0BEEF, 4);
    open_stream(1, 3, 20'h0BEEF, 2);
    open_stream(2, 3, 20'h0CAFE, 1);

    // Run instances 14 and 15 on calendar B from their first frame
    open_stream(14, 3, 20'h0FACE, 7);
    open_stream(15, 3, 20'h0FACE, 3);
    for (int i = 14; i < 16; i++) begin
      streams[i].c = 1;
      streams[i].cr = 1;
      streams[i].ca = 1;
    end
    set_period('{0, 1, 2, 14, 15, -1}, 0);
    traffic_on = 1;
    wait_until_aligned('{1, 2, 4});
    cycles(200);
    streams[1].active = 0;
    streams[14].active = 0;
    cycles(60);
    busy = write_calendar(0, 0, {fxs_util::random64(), fxs_util::random64(), fxs_util::random64()});
    free = write_calendar(0, 1, fxs_util::default_row(5, 1));
    busy_b = write_calendar(15, 1, {fxs_util::random64(), fxs_util::random64(), fxs_util::random64()});
    void'(read_calendar(0, 0));
    void'(read_calendar(15, 1));
    settle();
    expect_true(scoreboard.by_sequence[busy].seen_status == STATUS_BUSY
                && !scoreboard.by_sequence[busy].busy_allowed, "rewrite of a row with stored rounds refused");
    expect_true(scoreboard.by_sequence[free].seen_status == STATUS_OK, "rewrite of an unused row accepted");
    expect_true(scoreboard.by_sequence[busy_b].seen_status == STATUS_BUSY
                && !scoreboard.by_sequence[busy_b].busy_allowed, "rewrite of calendar B of instance 15 refused");
    streams[1].active = 1;
    streams[14].active = 1;
    cycles(300);
    command_before_data(2, make_command(OP_REG_WRITE, 2, REG_CTRL, 32'h20));
    cycles(40);
    command_before_data(2, make_command(OP_REG_WRITE, 2, REG_CTRL, 32'h21));
    cycles(400);

    // Let instance 14 catch up, so that no round of instance 15 stays stored
    streams[15].active = 0;
    while (model.stored[15].size() > 0) cycles(1);
    quiesce();
    row = fxs_util::default_row(9, 0);
    row[8 * 5 + 7] = 1'b0;
    void'(write_calendar(0, 0, row));
    free = write_calendar(15, 1, fxs_util::default_row(15, 1));
    settle();
    expect_true(scoreboard.by_sequence[free].seen_status == STATUS_OK
                && !scoreboard.by_sequence[free].busy_allowed, "rewrite of calendar B of instance 15 once drained");
    streams[15].active = 1;
    traffic_on = 1;
    cycles(400);
    quiesce();

    progress("drained status");
    disable_all();
    quiesce();
    read_value(0, REG_STATUS, value);
    expect_true(value[ST_DRAINED] == 1, "drained with every instance disabled");
    void'(write_register(5, REG_CTRL, 32'h71));
    settle();
    read_value(0, REG_STATUS, value);
    expect_true(value[ST_DRAINED] == 0, "not drained with one instance enabled");
    void'(write_register(5, REG_CTRL, 32'h70));
    settle();
  endtask

  // Test: overhead lock and loss, CRC, group and PHY numbers, CR and CA
  task automatic test_overhead();
    start_run();
    for (int i = 0; i < 8; i++) configure(i, i, i + 1, 20'h10000 + i);
    settle();
    for (int i = 0; i < 8; i++) open_stream(i, 1, 20'h10000 + i, i + 1);
    streams[0] = new(0, 1, 20'h10000, 1, 30);
    streams[0].active = 1;
    streams[1].plan(3, PLAN_BAD_CRC);
    streams[1].plan(4, PLAN_BAD_CRC);
    streams[1].plan(7, PLAN_BAD_CRC);
    streams[1].plan(4, PLAN_C, 1);
    streams[1].plan(5, PLAN_C, 0);
    for (int f = 4; f <= 6; f++) streams[2].plan(f, PLAN_MISS);
    for (int f = 9; f <= 13; f++) streams[2].plan(f, PLAN_MISS);
    streams[3].plan(5, PLAN_GROUP, 20'h54321);
    streams[3].plan(8, PLAN_GROUP, 20'h10003);
    streams[4].plan(5, PLAN_PHY, 8'h77);
    streams[4].plan(8, PLAN_PHY, 5);
    streams[5].plan(3, PLAN_CR, 1);
    streams[5].plan(5, PLAN_CA, 1);
    streams[5].plan(7, PLAN_C, 1);
    streams[5].plan(10, PLAN_C, 0);
    streams[5].plan(12, PLAN_CR, 0);
    streams[5].plan(13, PLAN_CA, 0);
    streams[6].plan(3, PLAN_STRAY_MARKER);
    streams[6].plan(4, PLAN_STRAY_MARKER);
    streams[6].plan(6, PLAN_STRAY_MARKER);
    streams[7].plan(4, PLAN_BAD_HEADER);
    streams[7].invalid_percent = 20;
    set_period('{0, 1, 0, 2, 0, 3, 0, 4, 0, 5, 0, 6, 0, 7}, 0);
    traffic_on = 1;
    while (streams[7].frame < 17 || streams[0].frame < 66) begin
      cycles(250);
      status_sweep(0, 7);
    end
    quiesce();
    for (int i = 0; i < 8; i++) begin
      void'(read_register(i, REG_STATUS));
      void'(read_register(i, REG_CRC_ERRORS));
      void'(read_register(i, REG_LOCK_LOSS));
      void'(read_register(i, REG_DATA_ROUNDS));
      void'(read_register(i, REG_OH_BLOCKS));
    end
    settle();
    expect_true(model.state[0].mf_lock, "multiframe lock gained");
    expect_true(model.state[1].crc_errors == 3, "three CRC errors counted");
    expect_true(model.state[2].lock_losses == 1 && model.state[2].frame_lock, "lock lost once and regained");
    expect_true(model.state[5].c == 0 && model.state[6].frame_lock, "calendar switched back, stray markers ignored");
    expect_true(model.state[7].frame_lock && model.state[7].lock_losses == 0, "one bad header is one miss");
  endtask

  // Test: calendar switch while a group deskews at the largest skew
  task automatic test_calswitch();
    logic [159:0] row;
    start_run();
    row = fxs_util::default_row(1, 1);
    row[8 * 3 + 7] = 1'b0;
    row[8 * 7 + 7] = 1'b0;
    row[8 * 19 + 7] = 1'b0;
    void'(write_calendar(1, 1, row));
    row = fxs_util::default_row(4, 0);
    row[7] = 1'b0;
    void'(write_calendar(4, 0, row));
    configure(0, 3, 20, 20'h33333);
    configure(1, 3, 3, 20'h33333);
    configure(2, 3, 9, 20'h33333);
    configure(3, 3, 7, 20'h33333);
    configure(4, 9, 1, 20'h99999);
    configure(5, 9, 2, 20'h99999);
    settle();
    for (int i = 0; i < 4; i++) begin
      open_stream(i, 4, 20'h33333, i == 0 ? 20 : i == 1 ? 3 : i == 2 ? 9 : 7);
      streams[i].plan(3, PLAN_CR, 1);
      streams[i].plan(4, PLAN_CA, 1);
      streams[i].plan(5, PLAN_C, 1);
      streams[i].plan(8, PLAN_CR, 0);
      streams[i].plan(9, PLAN_CA, 0);
      streams[i].plan(10, PLAN_C, 0);
    end
    for (int i = 4; i < 6; i++) begin
      open_stream(i, 4, 20'h99999, i - 3);
      streams[i].plan(5, PLAN_CR, 1);
      streams[i].plan(6, PLAN_CA, 1);
      streams[i].plan(7, PLAN_C, 1);
    end
    start_later(2, 0, 23);
    set_period('{0, 1, 2, 3, 4, 5}, 1);
    traffic_on = 1;
    wait_until_aligned('{3, 9});
    while (streams[2].frame < 13) begin
      cycles(400);
      status_sweep(0, 5);
      if (streams[4].frame == 9) void'(write_calendar(5, 0, fxs_util::default_row(12, 1)));
    end
    quiesce();
    status_sweep(0, 5);
    settle();
    expect_true(model.state[0].c == 0 && model.state[4].c == 1, "both groups switched");

    // Cases of the calendar model, each from its own reset
    test_calcrcswitch();
    test_calcrcca();
    test_calswitchpoint();
    test_calstaleca();
  endtask

  // Calendar switch runs: instance 0 alone in group 5, four data rounds a
  // frame position, default calendar rows
  task automatic calendar_setup(string label, int switch_point);
    progress(label);
    start_run();
    scoreboard.clear_statistics();
    far_end_checked = 0;
    far_end_failed = 0;
    configure(0, 5, 1, 20'h5CA1E);
    settle();
    open_stream(0, 3, 20'h5CA1E, 1);
    streams[0].record_calendar = 1;
    streams[0].switch_point = switch_point;
    set_period('{0, -1}, 0);
    far_end_check = 1;
    switch_errors_seen = 0;
    traffic_on = 1;
    wait_until_aligned('{5});
  endtask

  // Read STATUS as the host does, and count the switch errors it reports
  task automatic host_status(output logic [31:0] value);
    read_value(0, REG_STATUS, value);
    if (value[ST_SWITCH_ERROR]) switch_errors_seen++;
  endtask

  // Let the stream reach a frame, reading STATUS on the way
  task automatic host_until_frame(int frame);
    logic [31:0] value;
    int start;
    start = cycle;
    while (streams[0].frame < frame) begin
      cycles(50);
      host_status(value);
      if (cycle - start > 20000) begin
        error($sformatf("stream stuck before frame %0d", frame));
        break;
      end
    end
  endtask

  // One legal switch to calendar target
  // The far end sets CR, the host sees cr_changed and acknowledges, and the
  // far end announces CA in ca_frames frames before it switches C. A bad CRC
  // can be put on the first frame that carries CA or on the switch frame.
  task automatic legal_switch(bit target, int ca_frames, bit bad_ca, bit bad_switch);
    logic [31:0] value;
    int request;
    int acknowledge;
    int start;
    request = streams[0].frame + 1;
    streams[0].plan(request, PLAN_CR, target);
    progress($sformatf("far end requests calendar %s in frame %0d", target ? "B" : "A", request));
    start = cycle;
    do begin
      cycles(50);
      host_status(value);
    end while (!(value[ST_CR_CHANGED] && value[ST_CR] == target) && cycle - start < 20000);
    expect_true(value[ST_CR_CHANGED] && value[ST_CR] == target, "host sees the request in cr_changed");

    acknowledge = streams[0].frame + 1;
    streams[0].plan(acknowledge, PLAN_CA, target);
    streams[0].plan(acknowledge + ca_frames, PLAN_C, target);
    if (bad_ca) streams[0].plan(acknowledge, PLAN_BAD_CRC);
    if (bad_switch) streams[0].plan(acknowledge + ca_frames, PLAN_BAD_CRC);
    progress($sformatf("host acknowledges, CA in frame %0d%s, C in frame %0d%s", acknowledge,
                       bad_ca ? " with a bad CRC" : "", acknowledge + ca_frames, bad_switch ? " with a bad CRC" : ""));
    host_until_frame(acknowledge + ca_frames + 3);
    host_status(value);
    expect_true(value[ST_C] == target && value[ST_CA] == target, $sformatf("calendar %s in use", target ? "B" : "A"));
  endtask

  task automatic calendar_finish();
    quiesce();
    progress($sformatf("%0d rounds matched the far end's calendar, %0d left failed, %0d STATUS reads with switch_error",
                       far_end_checked, far_end_failed, switch_errors_seen));
    expect_true(far_end_checked > 100, "rounds checked against the far end's calendar");
    far_end_check = 0;
  endtask

  // Test: bad CRC on the frame that first carries the new C
  task automatic test_calcrcswitch();
    calendar_setup("bad CRC on the frame that first carries the new C", 2);
    legal_switch(1, 2, 0, 1);
    expect_true(far_end_failed > 0, "rounds of the dropped switch frame left failed");
    legal_switch(0, 1, 0, 0);
    calendar_finish();
    expect_true(switch_errors_seen == 0, "no switch_error in switches that followed the handshake");
  endtask

  // Test: bad CRC on the only frame that announces the new CA
  task automatic test_calcrcca();
    calendar_setup("bad CRC on the only frame that announces the new CA", 2);
    legal_switch(1, 1, 1, 0);
    expect_true(switch_errors_seen == 0, "no switch_error when the frame announcing CA was dropped");
    legal_switch(0, 2, 0, 0);
    calendar_finish();
    expect_true(switch_errors_seen == 0, "no switch_error in switches that followed the handshake");
  endtask

  // Test: the far end switches its data after the CRC block of the frame
  // that first carries the new C (+switch_point=0 moves it to the frame start)
  task automatic test_calswitchpoint();
    int switch_point;
    if (!$value$plusargs("switch_point=%d", switch_point)) switch_point = 2;
    calendar_setup("far-end switch point", switch_point);
    progress($sformatf("far end switches its data after overhead position %0d", switch_point));
    legal_switch(1, 1, 0, 0);
    legal_switch(0, 3, 0, 0);
    calendar_finish();
    expect_true(far_end_failed == 0, "no round failed on a clean line");
    expect_true(switch_errors_seen == 0, "no switch_error in switches that followed the handshake");
  endtask

  // Test: a switch without an acknowledge, then a switch back on a stale CA
  task automatic test_calstaleca();
    logic [31:0] value;
    int frame;
    calendar_setup("switch back on a stale CA", 2);
    frame = streams[0].frame + 1;
    streams[0].plan(frame, PLAN_CR, 1);
    streams[0].plan(frame, PLAN_C, 1);
    progress($sformatf("far end switches to calendar B in frame %0d without an acknowledge", frame));
    host_until_frame(frame + 2);
    host_status(value);
    expect_true(value[ST_C] == 1 && switch_errors_seen > 0, "switch without an acknowledge raises switch_error");

    switch_errors_seen = 0;
    frame = streams[0].frame + 1;
    streams[0].plan(frame, PLAN_CR, 0);
    streams[0].plan(frame, PLAN_C, 0);
    progress($sformatf("far end switches back to calendar A in frame %0d, CA still names A", frame));
    host_until_frame(frame + 2);
    host_status(value);
    expect_true(value[ST_C] == 0 && switch_errors_seen > 0, "switch back on a stale CA raises switch_error");

    switch_errors_seen = 0;
    progress("legal switch after the unacknowledged ones");
    legal_switch(1, 1, 0, 0);
    legal_switch(0, 1, 0, 0);
    calendar_finish();
    expect_true(switch_errors_seen == 0, "no switch_error in switches that followed the handshake");
  endtask

  // Test: one group of sixteen, fifteen members about 300 ns ahead
  task automatic test_skew16();
    int phy[$];
    int peak0;
    int peak1;
    int deferred;
    start_run();

    // Make the lagging member the last in member order, so that each round
    // ends with the grant of a member that held only that round
    phy_numbers(16, phy);
    for (int i = 0; i < 16; i++) begin
      if (phy[i] > phy[14]) begin
        int held;
        held = phy[i];
        phy[i] = phy[14];
        phy[14] = held;
      end
    end
    for (int i = 0; i < 16; i++) configure(i, 7, phy[i], 20'hA5A5A);
    settle();
    for (int i = 0; i < 16; i++) open_stream(i, 8, 20'hA5A5A, phy[i]);
    start_later(14, 0, 27, 1);
    all_slots();
    shuffle = 1;
    lag_inst = 14;
    traffic_on = 1;
    wait_until_aligned('{7});
    progress("arrival order shuffled");
    cycles(700);
    progress("lagging member last in every period");
    lag_slot = 15;
    cycles(700);
    progress("lagging member first in every period");
    lag_slot = 0;
    cycles(700);
    lag_slot = -1;
    cycles(700);
    quiesce();
    status_sweep(0, 15);
    for (int i = 0; i < 16; i++) void'(read_register(i, REG_FLUSHES));
    settle();
    report_banks("", peak0, peak1, deferred);
    expect_true(model.stored_peak >= 15 * 20, "fifteen members held about 23 rounds each");
    expect_true(model.overflow_count == 0 && model.misalign_count == 0, "no flush");
    disable_all();
    quiesce();
    void'(read_register(0, REG_STATUS));
    settle();
  endtask

  // Fill the banks with writes alone, in bursts of one to four rounds
  // The rounds of a burst come in consecutive cycles, so that each write
  // meets the bank choice that the write before it left. Without a read or a
  // free, rule 2 leaves ceil(n/2) rows in bank 0 and floor(n/2) in bank 1
  // after n writes, and the peaks must follow that after every burst.
  task automatic bank_fill();
    int slots[$];
    int held;
    int peak0;
    int peak1;
    int misses;
    logic [31:0] value;
    progress("bank fill: four members of five send, no read");
    for (int i = 0; i < 5; i++) configure(i, 3, 2 * i + 1, 20'h0FA11);
    settle();
    for (int i = 0; i < 5; i++) open_stream(i, 8, 20'h0FA11, 2 * i + 1);
    for (int i = 0; i < 5; i++) streams[i].active = 0;

    // Lock each sender alone until it holds its frame-start round
    // The rounds before it are discarded one at a time, each in the bank
    // that the held round then takes, so the peaks stay at the rule.
    for (int i = 0; i < 4; i++) begin
      slots.delete();
      for (int k = 0; k < 18; k++) slots.push_back(k == 0 ? i : -1);
      set_period(slots, 0);
      streams[i].active = 1;
      traffic_on = 1;
      for (int wait_cycles = 0; model.stored[i].size() == 0; wait_cycles++) begin
        if (wait_cycles == 4000) begin
          error($sformatf("bank fill: instance %0d holds no round after %0d cycles", i, wait_cycles));
          break;
        end
        cycles(1);
      end
      traffic_on = 0;
      cycles(40);
    end
    held = 0;
    for (int i = 0; i < 5; i++) held += model.stored[i].size();
    read_value(0, REG_BANK_PEAK, value);
    progress($sformatf("bank fill: senders locked, %0d rounds held in %0d and %0d rows", held, value[8:0], value[24:16]));
    expect_true(held == 4 && value[8:0] == 2 && value[24:16] == 2, "bank fill starts from two rows in each bank");
    misses = 0;
    for (int step = 0; step < 24; step++) begin
      slots.delete();
      for (int k = 0; k < 18; k++) slots.push_back(k <= step % 4 ? k : -1);
      set_period(slots, 0);
      traffic_on = 1;
      cycles(slots.size());
      traffic_on = 0;
      cycles(20);
      held = 0;
      for (int i = 0; i < 5; i++) held += model.stored[i].size();
      read_value(0, REG_BANK_PEAK, value);
      peak0 = value[8:0];
      peak1 = value[24:16];
      if (peak0 != (held + 1) / 2 || peak1 != held / 2) begin
        misses++;
        error($sformatf("check failed: bank fill burst %0d of %0d rounds: %0d rounds held in %0d and %0d rows, expected %0d and %0d",
                        step, step % 4 + 1, held, peak0, peak1, (held + 1) / 2, held / 2));
      end
    end
    progress($sformatf("bank fill: %0d rounds held in %0d and %0d rows, %0d bursts off rule 2", held, peak0, peak1, misses));
    expect_true(held >= 50 && model.overflow_count == 0 && model.misalign_count == 0,
                "bank fill stored every round");
  endtask

  // Fill both banks past the high-water mark with one burst
  // Each leader takes its 32nd round and instance 14 then sends 24 beats, all
  // in consecutive cycles. Rule 4 defers every read with a data beat behind
  // it, so only the cycles of overhead beats read, and rule 2 shares the
  // writes between the banks. Rows are taken lowest first while so few are
  // freed, so each bank reaches the top quarter of its row map, and every
  // round written there must still leave intact. The reads then drain
  // instance 14 before it sends again.
  task automatic bank_burst();
    logic [31:0] value;
    progress("high water: burst of consecutive data beats");
    for (int i = 0; i < 16; i++) begin
      if (i == 14) continue;
      while (!offer_beat(i)) ;
    end
    repeat (24) void'(offer_beat(14));
    while (raw_queue.size() > 0) cycles(1);
    cycles(20);
    read_value(0, REG_BANK_PEAK, value);
    progress($sformatf("high water: burst reached %0d and %0d rows", value[8:0], value[24:16]));
    expect_true(value[8:0] >= 244 && value[24:16] >= 244, "burst filled both banks beyond 243 rows");
    cycles(16 * 24);
  endtask

  // Test: the bank case of the second review
  // The bank fill runs first, while BANK_PEAK still counts from reset.
  task automatic test_bankcase();
    int order[16] = '{3, 4, 5, 6, 15, 8, 9, 1, 11, 12, 13, 14, 16, 7, 2, 10};
    int phy[INSTANCES];
    int slots[$];
    int peak0;
    int peak1;
    int deferred;
    int leaders;
    int held;
    logic [31:0] value;
    start_run();
    bank_fill();
    start_run();
    for (int p = 0; p < 16; p++) phy[order[p] - 1] = 2 * p + 1;
    for (int i = 0; i < 16; i++) configure(i, 12, phy[i], 20'h5EC0D);
    settle();
    for (int i = 0; i < 16; i++) open_stream(i, 8, 20'h5EC0D, phy[i]);
    start_later(14, 0, 22);
    start_later(15, 0, 22);
    for (int i = 0; i < 16; i++) slots.push_back(i);
    slots.push_back(-1);
    slots.push_back(-1);
    set_period(slots, 0);
    commands_idle_only = 1;
    traffic_on = 1;
    wait_until_aligned('{12});
    cycles(2500);
    quiesce();
    status_sweep(0, 15);
    settle();
    report_banks("", peak0, peak1, deferred);
    expect_true(model.stored_peak >= 14 * 20, "fourteen members held about 22 rounds each");
    expect_true(model.overflow_count == 0 && model.misalign_count == 0, "no flush");

    // Let fifteen members hold 31 rounds each, beyond the legal skew, so
    // that both banks pass the high-water mark before the last member
    // starts. Reads that meet a write must then wait.
    progress("high water: fifteen members fill to 31 rounds");
    leaders = 15;
    for (int i = 0; i < 16; i++) streams[i].active = i != 14;
    traffic_on = 1;
    while (leaders > 0) begin
      cycles(1);
      leaders = 0;
      for (int i = 0; i < 16; i++) begin
        if (i == 14) continue;
        if (model.stored[i].size() >= QUEUE_DEPTH - 1) streams[i].active = 0;
        else leaders++;
      end
    end
    cycles(40);

    // Check rule 2, the only one that acts while the banks just fill
    held = 0;
    for (int i = 0; i < 16; i++) held += model.stored[i].size();
    read_value(0, REG_BANK_PEAK, value);
    peak0 = value[8:0];
    peak1 = value[24:16];
    progress($sformatf("high water: %0d rounds held in %0d and %0d rows, instance 14 starts", held, peak0, peak1));
    expect_true(peak0 + peak1 == held && peak0 - peak1 <= 1 && peak1 - peak0 <= 1,
                "writes without reads filled the banks evenly");
    bank_burst();
    set_period('{14, -1, -1, -1, -1, -1}, 0);
    streams[14].active = 1;
    while (model.stored[0].size() > 0) cycles(1);
    quiesce();
    read_value(0, REG_BANK_PEAK, value);
    peak0 = value[8:0];
    peak1 = value[24:16];
    read_value(0, REG_DEFERRED, value);
    deferred = value[15:0];
    progress($sformatf("high water: bank peak rows %0d and %0d, deferred reads %0d", peak0, peak1, deferred));
    expect_true(peak0 >= 224 && peak1 >= 224, "both banks reached the high-water mark");
    expect_true(deferred > 0, "reads deferred at the high-water mark");
    expect_true(model.overflow_count == 0 && model.misalign_count == 0, "no flush at the high-water mark");
  endtask

  // Test: many small groups, then regrouping
  task automatic test_smallgroups();
    int group_of[INSTANCES] = '{0, 15, 15, 4, 4, 4, 9, 9, 9, 9, 2, 2, 14, 14, 14, 6};
    int spacing_of[INSTANCES] = '{3, 5, 5, 6, 6, 6, 4, 4, 4, 4, 6, 6, 7, 7, 7, 2};
    int phy[$];
    int moved[$] = '{3, 4, 5, 10, 11};
    start_run();
    phy_numbers(16, phy);
    for (int i = 0; i < 16; i++) configure(i, group_of[i], phy[i], 20'h50000 + group_of[i]);
    settle();
    for (int i = 0; i < 16; i++) open_stream(i, spacing_of[i], 20'h50000 + group_of[i], phy[i]);
    start_later(2, 1, 5);
    start_later(7, 6, 9);
    start_later(9, 6, 3);
    start_later(14, 12, 6);
    all_slots();
    shuffle = 1;
    traffic_on = 1;
    wait_until_aligned('{0, 15, 4, 9, 2, 14, 6});
    cycles(1000);

    // Move instance 8 into group 6, which is aligned and releasing
    // Its member must discard up to its next flagged round, as must the new
    // one. The lone member pauses so that none of its rounds is in flight.
    progress("instance 8 leaves group 9 and joins group 6");
    void'(write_register(8, REG_CTRL, 32'h90));
    settle();
    streams[8].spacing = spacing_of[15];
    streams[15].active = 0;
    cycles(20);
    void'(write_register(8, REG_CTRL, 32'h61));
    settle();
    streams[15].active = 1;
    cycles(1000);
    status_sweep(0, 15);

    progress("regroup instances 3, 4, 5, 10 and 11");
    foreach (moved[i]) begin
      streams[moved[i]].active = 0;
      void'(write_register(moved[i], REG_CTRL, {24'h0, 4'(group_of[moved[i]]), 4'h0}));
    end
    settle();
    configure(3, 5, 40, 20'h50000 + 4);
    configure(10, 5, 30, 20'h50000 + 2);
    configure(4, 2, 12, 20'h50000 + 4);
    configure(5, 2, 11, 20'h50000 + 4);
    configure(11, 2, 10, 20'h50000 + 2);
    settle();

    // Send the new PHY numbers from the next frame, which ends the mismatch
    streams[3].phy_number = 40;
    streams[10].phy_number = 30;
    streams[4].phy_number = 12;
    streams[5].phy_number = 11;
    streams[11].phy_number = 10;
    foreach (moved[i]) streams[moved[i]].active = 1;
    cycles(2500);

    // Disable one member each of groups 5 and 14, which keep releasing
    progress("instances 10 and 13 leave groups 5 and 14");
    streams[10].active = 0;
    streams[13].active = 0;
    void'(write_register(10, REG_CTRL, 32'h50));
    void'(write_register(13, REG_CTRL, 32'hE0));
    settle();
    cycles(1500);
    quiesce();
    status_sweep(0, 15);
    for (int i = 0; i < 16; i++) void'(read_register(i, REG_FLUSHES));
    settle();
  endtask

  // Test: back-to-back beats of one instance, and full rate of one member
  task automatic test_backtoback();
    int exact_from;
    int used[$] = '{3, 4, 7, 8};
    start_run();
    configure(3, 5, 1, 20'h00B2B);
    configure(4, 6, 1, 20'h00B2C);
    configure(7, 8, 1, 20'h00B2D);
    configure(8, 10, 1, 20'h00B2E);
    settle();

    progress("distance 1");
    open_stream(3, 1, 20'h00B2B, 1);
    streams[3].plan(3, PLAN_CR, 1);
    streams[3].plan(4, PLAN_BAD_CRC);
    streams[3].plan(5, PLAN_CA, 1);
    streams[3].plan(6, PLAN_C, 1);
    streams[3].plan(8, PLAN_MISS);
    streams[3].plan(9, PLAN_BAD_CRC);
    streams[3].plan(10, PLAN_C, 0);
    for (int f = 12; f <= 16; f++) streams[3].plan(f, PLAN_MISS);

    // A marker at position 4 while locked must be ignored, also when the
    // context comes from the beat just ahead
    streams[3].plan(19, PLAN_STRAY_MARKER);
    streams[3].plan(21, PLAN_SPACING, 64);
    set_period('{3}, 0);
    traffic_on = 1;
    wait_until_aligned('{5});
    scoreboard.exact_latency = LATENCY;
    while (streams[3].frame < 21) begin
      cycles(60);
      void'(read_register(3, REG_STATUS));
    end
    progress("one member at full rate");
    exact_from = scoreboard.data_beats;
    cycles(600);
    progress($sformatf("%0d data beats, each in exactly %0d cycles", scoreboard.data_beats - exact_from, LATENCY));
    expect_true(scoreboard.data_beats - exact_from >= 500, "one beat out per cycle");
    streams[3].spacing = 1;

    progress("distance 2");
    open_stream(4, 1, 20'h00B2C, 1);
    streams[4].plan(3, PLAN_BAD_CRC);
    streams[4].plan(4, PLAN_CR, 1);
    streams[4].plan(5, PLAN_CA, 1);
    streams[4].plan(6, PLAN_C, 1);
    for (int f = 8; f <= 12; f++) streams[4].plan(f, PLAN_MISS);
    streams[4].plan(15, PLAN_STRAY_MARKER);
    set_period('{3, 4}, 0);
    while (streams[4].frame < 16) begin
      cycles(100);
      void'(read_register(3, REG_STATUS));
      void'(read_register(4, REG_STATUS));
    end

    progress("distance 3");
    open_stream(7, 1, 20'h00B2D, 1);
    streams[7].plan(3, PLAN_CR, 1);
    streams[7].plan(3, PLAN_BAD_CRC);
    streams[7].plan(4, PLAN_CR, 1);
    streams[7].plan(5, PLAN_CA, 1);
    streams[7].plan(6, PLAN_C, 1);
    streams[7].plan(7, PLAN_MISS);
    set_period('{3, 4, 7}, 0);
    while (streams[7].frame < 12) begin
      cycles(100);
      status_sweep(3, 4);
      void'(read_register(7, REG_STATUS));
    end

    progress("distance 4");
    open_stream(8, 1, 20'h00B2E, 1);
    streams[8].plan(2, PLAN_BAD_CRC);
    streams[8].plan(4, PLAN_CR, 1);
    streams[8].plan(6, PLAN_CA, 1);
    streams[8].plan(7, PLAN_C, 1);
    streams[8].plan(8, PLAN_C, 0);
    set_period('{3, 4, 7, 8}, 0);
    while (streams[8].frame < 12) begin
      cycles(100);
      foreach (used[i]) void'(read_register(used[i], REG_STATUS));
    end
    quiesce();
    foreach (used[i]) begin
      void'(read_register(used[i], REG_STATUS));
      void'(read_register(used[i], REG_CRC_ERRORS));
      void'(read_register(used[i], REG_LOCK_LOSS));
      void'(read_register(used[i], REG_DATA_ROUNDS));
      void'(read_register(used[i], REG_OH_BLOCKS));
    end
    settle();
    scoreboard.exact_latency = 0;
    expect_true(model.state[3].lock_losses == 1 && model.state[3].crc_errors == 2, "instance 3 counters");
    expect_true(model.state[4].lock_losses == 1 && model.state[4].crc_errors == 1, "instance 4 counters");
    expect_true(model.state[8].switch_error || model.state[8].c == 0, "instance 8 switched back");
    unloaded_latency(3);
  endtask

  // Test: configuration under a saturated output
  task automatic test_cfgsat();
    int picked;
    int inst;
    int busy_cycles;
    int start;
    int start_cycle;
    start_run();
    for (int i = 0; i < 16; i++) configure(i, i / 4 * 4 + 1, (i % 4) * 5 + 2, 20'hC0000 + i / 4);
    settle();
    for (int i = 0; i < 16; i++) begin
      open_stream(i, 2, 20'hC0000 + i / 4, (i % 4) * 5 + 2);
      streams[i].plan(2, PLAN_SPACING, 64);
    end
    all_slots();
    traffic_on = 1;
    wait_until_aligned('{1, 5, 9, 13});
    cycles(300);
    progress("commands among saturated traffic");
    start = scoreboard.data_beats + scoreboard.response_beats;
    start_cycle = cycle;
    for (int n = 0; n < 400; n++) begin
      inst = $urandom() % 16;
      picked = $urandom() % 16;
      case (picked)
        0, 1: void'(write_calendar(inst, 1, {fxs_util::random64(), fxs_util::random64(), fxs_util::random64()}));
        2: void'(read_calendar(inst, 1));
        3: void'(read_calendar(inst, 0));
        4: void'(write_calendar(inst, 0, $urandom() % 4 == 0 ? fxs_util::default_row(inst + 3, 0) : fxs_util::default_row(inst, 0)));
        5, 6: void'(read_register(inst, REG_STATUS));
        7: void'(read_register(inst, $urandom() % 3));
        8: void'(write_register(inst, REG_GROUP_NUM, 20'hC0000 + inst / 4));
        9: void'(write_register(inst, REG_CTRL, {24'h0, 4'(inst / 4 * 4 + 1), 4'h1}));
        10: void'(write_register(inst, REG_PHY_NUM, 99));
        11: void'(read_register(inst, REG_CRC_ERRORS + $urandom() % 5));
        12: void'(read_register(inst, REG_DEFERRED + $urandom() % 2));
        13: void'(command(OP_NOP, inst, 8'h00, $urandom()));
        14: void'(command(4'hA, inst, 8'h00, $urandom()));
        default: void'(read_register(inst, REG_FLUSHES));
      endcase
      cycles(3 + $urandom() % 4);
    end
    busy_cycles = scoreboard.data_beats + scoreboard.response_beats - start;
    progress($sformatf("output busy in %0d of %0d cycles", busy_cycles, cycle - start_cycle));
    settle();
    quiesce();
    status_sweep(0, 15);
    settle();
    drain_all();
    rewrite_calendars();
  endtask

  // Test: overflow, disable and misalignment during releases
  task automatic test_flush();
    int group_of[INSTANCES] = '{0, 0, 3, 3, 3, 3, 12, 12, 8, 9, 10, 11, 0, 0, 0, 0};
    int spacing_of[INSTANCES] = '{4, 4, 4, 4, 4, 4, 3, 3, 5, 5, 5, 5, 4, 4, 4, 4};
    int phy_of[INSTANCES] = '{1, 2, 8, 6, 4, 2, 5, 9, 1, 1, 1, 1, 0, 0, 0, 0};
    int base[$] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 0, 11, 2, 3, 4, 5, 6, 7, 8, 9};
    int overflows;
    logic [31:0] value;
    start_run();
    for (int i = 0; i < 12; i++) configure(i, group_of[i], phy_of[i], 20'hF0000 + group_of[i]);
    settle();
    for (int i = 0; i < 12; i++) open_stream(i, spacing_of[i], 20'hF0000 + group_of[i], phy_of[i]);
    start_later(5, 2, 10);
    set_period(base, 0);
    traffic_on = 1;
    wait_until_aligned('{0, 3, 12, 8, 9, 10, 11});
    cycles(300);

    progress("overflow of instance 0");
    overflows = model.overflow_count;
    period[11] = 0;
    cycles(20 * 24);
    streams[1].active = 0;
    while (model.overflow_count == overflows && cycle < 200000) cycles(1);
    period[11] = 11;
    progress("instance 0 overflowed, its group flushed");

    // realign with instance 0 one frame ahead and holding one round
    while (model.stored[0].size() == 0) cycles(1);
    streams[0].active = 0;
    streams[1].active = 1;
    while (streams[1].beats_to_flag() > 2) cycles(1);
    streams[0].active = 1;
    cycles(1200);

    progress("disable a member while its group releases");
    while (!(last_inst == 5 && last_data)) cycles(1);
    raw_queue.push_back(make_command(OP_REG_WRITE, 3, REG_CTRL, 32'h30));
    streams[3].active = 0;
    cycles(300);
    void'(write_register(3, REG_CTRL, 32'hE1));
    streams[3].active = 1;
    cycles(600);
    while (!(last_inst == 2 && last_data)) cycles(1);
    raw_queue.push_back(make_command(OP_REG_WRITE, 5, REG_CTRL, 32'h30));
    streams[5].active = 0;
    cycles(300);
    void'(write_register(5, REG_CTRL, 32'hD1));
    streams[5].active = 1;
    cycles(600);

    // Move instance 8 into the empty group 2 while group 3 releases
    progress("instance 8 moves from group 8 to group 2");
    void'(write_register(8, REG_CTRL, 32'h80));
    void'(write_register(8, REG_CTRL, 32'h21));
    settle();
    cycles(600);

    progress("misaligned group");
    streams[7].plan(streams[7].frame + 1, PLAN_SLIP, 1);
    cycles(1500);
    quiesce();
    for (int i = 0; i < 12; i++) begin
      void'(read_register(i, REG_FLUSHES));
      void'(read_register(i, REG_STATUS));
    end
    settle();

    // Disable a member while the other holds only its frame-start round
    // The flush discards that round, and the group must then wait for the
    // next flagged round instead of aligning on the one just discarded.
    progress("instance 12 joins group 2");
    configure(12, 2, 4, 20'hF0002);
    settle();
    open_stream(12, spacing_of[8], 20'hF0002, 4);
    set_period('{8, 12, -1}, 0);
    traffic_on = 1;
    cycles(1500);
    traffic_on = 0;
    cycles(40);
    expect_true(model.aligned[2], "group 2 aligned with instances 8 and 12");
    while (model.stored[8].size() > 0) begin
      void'(offer_beat(12));
      cycles(1);
    end
    while (model.stored[12].size() > 0) begin
      void'(offer_beat(8));
      cycles(1);
    end
    while (!model.state[12].frame_start_pending) begin
      if (offer_beat(12)) begin
        cycles(1);
        while (!offer_beat(8)) cycles(1);
      end
      cycles(1);
    end
    progress("instance 8 leaves while instance 12 holds its flagged round");
    while (!offer_beat(12)) cycles(1);
    raw_queue.push_back(make_command(OP_REG_WRITE, 8, REG_CTRL, 32'h20));
    settle();
    streams[8].active = 0;
    set_period('{12, -1}, 0);
    traffic_on = 1;
    cycles(1200);
    quiesce();
    void'(read_register(12, REG_FLUSHES));
    void'(read_register(12, REG_STATUS));
    settle();

    // Read STATUS of instance 8, disabled with CTRL still naming group 2
    progress("aligned bit of a disabled instance whose group has a member");
    expect_true(model.aligned[2], "group 2 aligned with instance 12 alone");
    read_value(12, REG_STATUS, value);
    expect_true(value[10], "STATUS bit 10 set for instance 12, member of aligned group 2");
    read_value(8, REG_STATUS, value);
    expect_true(!value[10], "STATUS bit 10 clear for disabled instance 8 naming aligned group 2");
    progress($sformatf("STATUS bit 10 reads %0d for disabled instance 8", value[10]));
    progress($sformatf("%0d rounds cancelled or discarded by flushes", scoreboard.cancelled));
    expect_true(model.overflow_count >= 1 && model.misalign_count >= 1 && model.flush_count >= 3,
                "overflow, disables and misalignment seen");
    flush_behind_lower_discards();
    flush_against_skew();
  endtask

  // Flush of fifteen aligning members, each waiting for lower discards
  // Instance 15 is a silent member, so group 6 never aligns and every other
  // member holds its frame-start round and the rounds behind it. Disabling
  // instance 15 flushes the group, and the discards go lowest instance first.
  // Each member thus waits with a flagged round at its head and must still
  // discard all that it held. Instance 1 sends its next frame-start round
  // right behind the disable, so that round reaches the queue while the
  // rounds ahead of it still wait, and it must be kept.
  task automatic flush_behind_lower_discards();
    int slots[$];
    int released[INSTANCES];
    int waited;
    int last_beats;
    bit holding;
    progress("flush of fifteen aligning members behind lower discards");
    start_run();
    for (int i = 0; i < 16; i++) configure(i, 6, 2 * i + 1, 20'h6F1F6);
    settle();
    for (int i = 0; i < 15; i++) open_stream(i, 3, 20'h6F1F6, 2 * i + 1);
    for (int i = 0; i < 15; i++) slots.push_back(i);
    slots.push_back(-1);
    set_period(slots, 0);
    traffic_on = 1;

    // Let every sender hold its frame-start round and two more
    holding = 0;
    for (waited = 0; !holding && waited < 6000; waited++) begin
      cycles(1);
      holding = 1;
      for (int i = 0; i < 15; i++) if (model.stored[i].size() < 3) holding = 0;
    end
    expect_true(holding, "fifteen members hold their frame-start round and two more");
    traffic_on = 0;
    cycles(20);

    // Bring instance 1 to the end of a frame, then disable instance 15
    while (streams[1].beats_to_flag() > 2) begin
      void'(offer_beat(1));
      cycles(1);
    end
    cycles(10);
    for (int i = 0; i < 15; i++) released[i] = scoreboard.out_count[i];
    progress($sformatf("instance 15 leaves; instances 0 and 1 hold %0d and %0d rounds, %0d beats to the next flag",
                       model.stored[0].size(), model.stored[1].size(), streams[1].beats_to_flag()));
    raw_queue.push_back(make_command(OP_REG_WRITE, 15, REG_CTRL, 32'h60));
    last_beats = streams[1].beats_to_flag();
    repeat (last_beats) void'(offer_beat(1));
    cycles(100);

    // Realign and release
    traffic_on = 1;
    wait_until_aligned('{6});
    cycles(600);
    quiesce();
    for (int i = 0; i < 15; i++) begin
      expect_true(scoreboard.out_count[i] > released[i],
                  $sformatf("instance %0d released rounds after the flush", i));
    end
  endtask

  // Flush of a large group while a small group holds the legal skew
  // Group 5 has fourteen members and group 6 two, both with the leading
  // members 23 beats (about 294 ns) ahead of the last one, at line rate. The
  // host then disables the lagging member of group 5, whose thirteen leaders
  // each hold about 21 rounds. Those discards must not make the leader of
  // group 6, with about 11 rounds of headroom, overflow, nor any member of
  // group 5 while it waits for its turn to discard.
  task automatic flush_against_skew();
    int slots[$];
    int phy[$];
    int overflows;
    int flushes;
    int to_discard;
    int flush_cycle;
    logic [31:0] value;
    progress("flush against skew: group 5 of fourteen, group 6 of two");
    start_run();
    phy_numbers(16, phy);
    for (int i = 0; i < 14; i++) configure(i, 5, phy[i], 20'h5F105);
    configure(14, 6, 1, 20'h5F106);
    configure(15, 6, 2, 20'h5F106);
    settle();
    for (int i = 0; i < 14; i++) open_stream(i, 16, 20'h5F105, phy[i]);
    open_stream(14, 16, 20'h5F106, 1);
    open_stream(15, 16, 20'h5F106, 2);
    start_later(13, 0, 23, 1);
    start_later(15, 14, 23, 1);
    for (int i = 0; i < 16; i++) slots.push_back(i);
    slots.push_back(-1);
    slots.push_back(-1);
    set_period(slots, 0);
    commands_idle_only = 1;
    traffic_on = 1;
    wait_until_aligned('{5, 6});
    cycles(1500);

    // Disable the lagging member of group 5 just after its own beat
    flushes = model.flush_count;
    while (!(last_inst == 13 && last_data)) cycles(1);
    to_discard = 0;
    for (int i = 0; i < 13; i++) to_discard += model.stored[i].size();
    progress($sformatf("flush against skew: group 5 holds %0d rounds to discard, instance 14 holds %0d of %0d",
                       to_discard, model.stored[14].size(), QUEUE_DEPTH));
    raw_queue.push_back(make_command(OP_REG_WRITE, 13, REG_CTRL, 32'h50));
    streams[13].active = 0;
    flush_cycle = cycle;
    cycles(3000);
    progress($sformatf("flush against skew: %0d cycles after the disable", cycle - flush_cycle));
    quiesce();

    // Count the overflows that the design reports
    overflows = 0;
    for (int i = 0; i < 16; i++) begin
      read_value(i, REG_FLUSHES, value);
      if (value[15:0] != 0) progress($sformatf("flush against skew: instance %0d FLUSHES %0d", i, value[15:0]));
      overflows += value[15:0];
    end
    read_value(14, REG_STATUS, value);
    progress($sformatf("flush against skew: %0d overflows, instance 14 STATUS %08h", overflows, value));
    expect_true(overflows == 0, "no overflow during the flush");
    expect_true(value[10], "group 6 still aligned after the flush of group 5");
    expect_true(model.flush_count == flushes + 1, "the disable flushed group 5 alone");
  endtask

  // Test: a member disabled and enabled again while its flush discards
  // Instance 4 (PHY 1) and instance 3 (PHY 2) form group 2, and instance 4
  // alone sends a frame, so that it holds fifteen rounds, then its
  // frame-start round and one more. One of the two is then disabled and
  // enabled again 1 to 8 cycles later, and once instance 4 is enabled in
  // group 3 instead.
  // Every round offered before the disable must be discarded, and each
  // member's first round out after it must be its next frame-start round.
  task automatic test_rejoin();
    for (int gap = 1; gap <= 8; gap++) rejoin_case(4, gap, 2);
    for (int gap = 1; gap <= 8; gap++) rejoin_case(3, gap, 2);
    rejoin_case(4, 1, 3);
  endtask

  task automatic rejoin_case(int leaving, int gap, int rejoin_group);
    int holder = 4;
    int partner = 3;
    int members[2] = '{3, 4};
    int offered[INSTANCES];
    int flagged[INSTANCES];
    int disable_cycle;
    int enable_cycle;
    int held;
    int stale;
    string label;
    label = $sformatf("instance %0d leaves, enabled in group %0d after %0d cycles", leaving, rejoin_group, gap);
    progress(label);
    start_run();
    scoreboard.clear_statistics();
    configure(holder, 2, 1, 20'h2E301);
    configure(partner, 2, 2, 20'h2E301);
    settle();
    open_stream(holder, 2, 20'h2E301, 1);
    open_stream(partner, 2, 20'h2E301, 2);
    set_period('{holder, partner}, 0);
    traffic_on = 1;
    wait_until_aligned('{2});
    cycles(100);
    traffic_on = 0;

    // Bring both members through the same frame-start round
    while (streams[partner].beats < streams[holder].beats) void'(offer_beat(partner));
    while (streams[holder].beats_to_flag() > 2) begin
      void'(offer_beat(holder));
      void'(offer_beat(partner));
    end
    repeat (2) begin
      void'(offer_beat(holder));
      void'(offer_beat(partner));
    end
    while (raw_queue.size() > 0) cycles(1);
    cycles(40);
    expect_true(model.aligned[2] && model.stored[holder].size() == 0 && model.stored[partner].size() == 0,
                "group 2 aligned with every round released");

    // Let instance 4 alone send its frame, its next marker and two data rounds
    while (streams[holder].beats_to_flag() > 2) void'(offer_beat(holder));
    void'(offer_beat(holder));
    repeat (2) if (!offer_beat(holder)) error("check failed: the marker is not followed by two data rounds");
    while (raw_queue.size() > 0) cycles(1);
    cycles(12);
    held = model.stored[holder].size();
    progress($sformatf("instance %0d holds %0d rounds, the last but one flagged", holder, held));
    expect_true(held >= 10 && model.stored[holder][held - 2].frame_start,
                "at least eight unflagged rounds held ahead of the frame-start round");

    // Disable and enable again, gap cycles apart, once every round is stored
    foreach (members[m]) offered[members[m]] = streams[members[m]].rounds;
    tracked_inst.delete();
    tracked_number.delete();
    tracked_cycle.delete();
    track_rounds = 1;
    raw_queue.push_back(make_command(OP_REG_WRITE, leaving, REG_CTRL, 32'h20));
    while (raw_queue.size() > 0) cycles(1);
    disable_cycle = cycle;
    cycles(gap - 1);
    raw_queue.push_back(make_command(OP_REG_WRITE, leaving, REG_CTRL, {24'h0, 4'(rejoin_group), 4'h1}));
    while (raw_queue.size() > 0) cycles(1);
    enable_cycle = cycle;
    expect_true(enable_cycle - disable_cycle == gap, "CTRL writes offered gap cycles apart");
    cycles(60);

    // Send the next frame start of instance 3, then of instance 4
    foreach (members[m]) begin
      while (streams[members[m]].beats_to_flag() > 2) void'(offer_beat(members[m]));
      void'(offer_beat(members[m]));
      flagged[members[m]] = streams[members[m]].rounds;
      void'(offer_beat(members[m]));
    end
    while (raw_queue.size() > 0) cycles(1);
    cycles(40);
    track_rounds = 0;

    // No round offered before the disable may leave
    stale = 0;
    foreach (tracked_inst[i]) begin
      if (tracked_inst[i] < 0) begin
        error($sformatf("check failed: %s: a round of error blocks alone left in cycle %0d", label, tracked_cycle[i]));
      end else if (tracked_inst[i] != holder && tracked_inst[i] != partner) begin
        error($sformatf("check failed: %s: instance %0d round %0d left in cycle %0d", label, tracked_inst[i],
                        tracked_number[i], tracked_cycle[i]));
      end else if (tracked_number[i] < offered[tracked_inst[i]]) begin
        stale++;
        error($sformatf("check failed: %s: instance %0d round %0d, offered before the disable in cycle %0d, left in cycle %0d",
                        label, tracked_inst[i], tracked_number[i], disable_cycle, tracked_cycle[i]));
      end
    end

    // The first release after the flush is the pair of new frame-start rounds
    foreach (members[m]) begin
      int first;
      first = -1;
      foreach (tracked_inst[i]) if (first < 0 && tracked_inst[i] == members[m]) first = i;
      if (first < 0) begin
        error($sformatf("check failed: %s: instance %0d released nothing after the disable", label, members[m]));
      end else if (tracked_number[first] != flagged[members[m]]) begin
        error($sformatf("check failed: %s: first round of instance %0d after the disable is round %0d, expected its frame-start round %0d",
                        label, members[m], tracked_number[first], flagged[members[m]]));
      end
    end
    if (rejoin_group == 2) begin
      expect_true(tracked_inst.size() >= 2 && tracked_inst[0] == holder && tracked_inst[1] == partner,
                  $sformatf("%s: first release after the disable is instance %0d, then %0d", label, holder, partner));
    end
    progress($sformatf("%0d rounds left after the disable, %0d of them offered before it, the first in cycle %0d",
                       tracked_inst.size(), stale, tracked_inst.size() > 0 ? tracked_cycle[0] : -1));
    quiesce(100, 2000);
  endtask

  // Offer the next beat of one stream alone, and tell whether it is data
  function automatic bit offer_beat(int inst);
    beat_t beat;
    beat.cfg = 0;
    beat.tag = inst;
    streams[inst].next(beat.oh, beat.data);
    raw_queue.push_back(beat);
    return !beat.oh;
  endfunction

  // Drop rst_n; every beat offered while it is low must be ignored
  task automatic enter_reset();
    rst_n = 1'b0;
    feed_model = 0;
    reset_noise = 1;
    traffic_on = 0;
    command_queue.delete();
    raw_queue.delete();
    model.reset();
    model.forget_calendars();
  endtask

  // Raise rst_n with the ports idle
  // In test mode the core takes a beat at the first edge after rst_n rises.
  task automatic leave_reset();
    rst_n = 1'b1;
    reset_noise = 0;
    drive_idle();
  endtask

  // Offer a NOP in every cycle and find the first one taken
  // From that beat on every beat must be taken and answered, one a cycle.
  task automatic probe_first_beat(string label, int earliest, int latest);
    int sent;
    int first;
    probing = 1;
    probe_sequence.delete();
    probe_cycle.delete();
    for (sent = 0; sent < RESET_RELEASE_LIMIT + 8; sent++) begin
      raw_queue.push_back(make_command(OP_NOP, 0, 8'h00, sent));
      @(tick);
    end
    cycles(LATENCY + 8);
    probing = 0;
    first = -1;
    if (probe_sequence.size() == 0) begin
      error($sformatf("%s: no beat taken after the reset", label));
    end else begin
      first = (probe_sequence[0] - (sequence_next - sent) + 256) % 256;
      foreach (probe_sequence[i]) begin
        if (probe_sequence[i] != (probe_sequence[0] + i) % 256)
          error($sformatf("%s: a beat after the reset was dropped", label));
        if (i > 0 && probe_cycle[i] != probe_cycle[i - 1] + 1)
          error($sformatf("%s: responses after the reset not back to back", label));
      end
      expect_true(first >= earliest && first <= latest,
                  $sformatf("%s: first beat taken %0d cycles after the reset, expected %0d to %0d", label, first,
                            earliest, latest));
      expect_true(probe_sequence.size() == sent - first, $sformatf("%s: every beat from the first taken on is answered",
                                                                   label));
    end
    progress($sformatf("%s: first beat taken in cycle %0d after the reset", label, first));
    feed_model = 1;
  endtask

  // Take the first beat after a reset that lasted its minimum length
  // In test mode the core reset follows rst_n, so the first cycle takes a beat.
  task automatic probe_after_reset(string label);
    if (test_mode) probe_first_beat(label, 0, 0);
    else probe_first_beat(label, RESET_RELEASE_EARLIEST, RESET_RELEASE_LIMIT);
  endtask

  // Reset in mid-traffic for exactly the minimum length of the mode
  task automatic reset_in_traffic(string label);
    progress($sformatf("rst_n falls in mid-traffic (%s)", label));
    #($urandom_range(1, 900) / 1000.0 * period_of(mode));
    enter_reset();
    #(test_mode ? RESET_TEST_NS : RESET_LOW_NS);
    leave_reset();
    probe_after_reset(label);
  endtask

  // Reset with the selected clock stopped until after rst_n has risen
  // The core stays in reset until the clock runs, then leaves it as usual.
  task automatic reset_with_clock_stopped(string label);
    progress($sformatf("rst_n falls in mid-traffic (%s)", label));
    #($urandom_range(1, 900) / 1000.0 * period_of(mode));
    clock_running[mode] = 0;
    enter_reset();
    #(RESET_LOW_NS);
    leave_reset();
    #(RESET_LOW_NS);
    expect_true(out_valid === 1'b0 && out_resp === 1'b0, "outputs stay low while the selected clock is stopped");
    clock_running[mode] = 1;
    probe_after_reset(label);
  endtask

  // Reset in one cycle of a switch of core_clk
  // The switch is abandoned, and core_clk comes up on the clock selected when
  // the reset ends.
  task automatic reset_in_switch(int target, real offset_ns);
    string label;
    label = $sformatf("reset %0.3f ns into the switch from %s to %s", offset_ns, clock_name(mode),
                      clock_name(target));
    switching = 1;
    #($urandom_range(0, 700) / 1000.0);
    rate_sel = target == 1;
    test_mode = target == 2;
    #(offset_ns);
    enter_reset();
    #(target == 2 ? RESET_TEST_NS : RESET_LOW_NS);
    mode = target;
    leave_reset();
    switching = 0;
    probe_after_reset(label);
  endtask

  // Reset while leaving shift with scan_clk stopped
  // rst_n clears the scan side of the test mux at once in functional mode, so
  // core_clk must come up on clk_hi although scan_clk never sees the select
  // change. The scan_clk domain stays in reset until its clock runs again.
  task automatic reset_leaving_shift_scan_stopped();
    progress("rst_n falls while leaving shift with scan_clk stopped");
    cycles(4);
    switching = 1;
    clock_running[2] = 0;
    #($urandom_range(1000, 2000) / 1000.0 * PERIOD_SCAN_NS);
    test_mode = 1'b0;
    rate_sel = 1'b0;
    #($urandom_range(100, 3000) / 1000.0);
    enter_reset();
    #(RESET_LOW_NS);
    mode = 0;
    leave_reset();
    switching = 0;
    probe_after_reset("hi after leaving shift, scan_clk stopped");
    clock_running[2] = 1;
    #(4.0 * PERIOD_SCAN_NS);
    unloaded_latency_nop();
  endtask

  // Reset at the request of a switch into shift, rising 2.65 ns before a
  // falling edge of scan_clk
  // The first beat is offered from that edge, and the low phase of scan_clk
  // that follows spans the cycles in which the clk_hi side would restart, so
  // a core_clk edge from that side after the reset would take the beat twice.
  task automatic reset_entering_shift_before_edge();
    string label;
    label = "shift, rst_n at the request and rising 2.65 ns before scan_clk falls";
    progress($sformatf("rst_n falls with the switch into shift (%s)", label));
    switching = 1;
    @(negedge scan_clk);
    #(PERIOD_SCAN_NS - 2.6495);
    test_mode = 1'b1;
    enter_reset();
    #(RESET_TEST_NS);
    mode = 2;
    leave_reset();
    switching = 0;
    probe_after_reset(label);
  endtask

  task automatic reset_traffic_setup();
    init_calendars();
    configure(0, 2, 3, 20'h2A2A2);
    configure(1, 2, 1, 20'h2A2A2);
    configure(2, 2, 2, 20'h2A2A2);
    configure(3, 7, 9, 20'h7A7A7);
    configure(4, 7, 4, 20'h7A7A7);
    configure(5, 5, 1, 20'h5A5A5);
    configure(6, 6, 1, 20'h6A6A6);
    settle();
    open_stream(0, 3, 20'h2A2A2, 3);
    open_stream(1, 3, 20'h2A2A2, 1);
    open_stream(2, 3, 20'h2A2A2, 2);
    open_stream(3, 4, 20'h7A7A7, 9);
    open_stream(4, 4, 20'h7A7A7, 4);
    open_stream(5, 2, 20'h5A5A5, 1);
    open_stream(6, 2, 20'h6A6A6, 1);
    start_later(1, 0, 6);
    set_period('{0, 1, 2, 3, 4, 5, 6}, 1);
    traffic_on = 1;
    wait_until_aligned('{2, 7, 5, 6});
  endtask

  task automatic drain_all();
    quiesce();
    disable_all();
    quiesce();
  endtask

  task automatic read_back_registers(int first, int last);
    for (int i = first; i <= last; i++) begin
      void'(read_register(i, REG_CTRL));
      void'(read_register(i, REG_GROUP_NUM));
      void'(read_register(i, REG_PHY_NUM));
      void'(read_register(i, REG_STATUS));
      void'(read_register(i, REG_DATA_ROUNDS));
      void'(read_register(i, REG_OH_BLOCKS));
    end
    settle();
  endtask

  // Test: resets at their minimum length, alone and together, in mid-traffic
  // and in every cycle of a switch of core_clk
  task automatic test_reset();
    start_run();

    // Reset every domain together
    reset_traffic_setup();
    cycles(300);
    reset_in_traffic("hi, data flowing");
    reset_traffic_setup();
    cycles(200);
    for (int i = 0; i < 6; i++) void'(write_calendar(i, 1, fxs_util::default_row(i, 1)));
    cycles(3);
    reset_in_traffic("hi, calendar writes in flight");

    // Keep clk_lo stopped across a reset, so that its domain alone stays in
    // reset. That must hold off only its own side of the rate mux.
    reset_traffic_setup();
    cycles(200);
    clock_running[1] = 0;
    reset_in_traffic("hi, clk_lo stopped");
    reset_traffic_setup();
    cycles(300);
    drain_all();
    clock_running[1] = 1;
    #(4.0 * PERIOD_LO_NS);
    switch_clock(1);

    // Reset in lo, then with clk_hi stopped, then with clk_lo stopped
    reset_traffic_setup();
    cycles(300);
    reset_in_traffic("lo, data flowing");
    reset_traffic_setup();
    cycles(200);
    clock_running[0] = 0;
    reset_in_traffic("lo, clk_hi stopped");
    reset_traffic_setup();
    cycles(200);
    reset_with_clock_stopped("lo, clk_lo stopped across the reset");
    reset_traffic_setup();
    cycles(200);
    drain_all();
    clock_running[0] = 1;
    #(4.0 * period_hi);
    switch_clock(0);

    // Leave the scan_clk domain alone in reset
    reset_traffic_setup();
    cycles(200);
    clock_running[2] = 0;
    reset_in_traffic("hi, scan_clk stopped");
    read_back_registers(0, 2);
    reset_traffic_setup();
    cycles(200);
    drain_all();
    clock_running[2] = 1;
    #(4.0 * PERIOD_SCAN_NS);
    switch_clock(2);

    // In test mode rst_n resets the core directly, on scan_clk edges, so
    // registers written in capture mode read as after any reset.
    reset_traffic_setup();
    cycles(100);
    read_back_registers(0, 2);
    reset_in_traffic("capture mode, data flowing");
    read_back_registers(0, 6);
    reset_leaving_shift_scan_stopped();
    reset_entering_shift_before_edge();
    switch_clock(0);

    progress("resets in every cycle of a rate switch");
    for (int k = 0; k < 12; k++) begin
      reset_in_switch(1, k * period_hi);
      reset_in_switch(0, k * period_hi);
    end

    // Step through the cycles of clk_hi where its side turns off or on, and
    // through the rest of the switch by half scan_clk cycles
    progress("resets in every cycle of a switch into and out of shift");
    for (int k = 0; k < 34; k++) begin
      real offset;
      if (k < 4) offset = k * period_hi;
      else if (k < 22) offset = (k - 3) * PERIOD_SCAN_NS / 2.0;
      else offset = 10.0 + (k - 22) * period_hi;
      reset_in_switch(2, offset);
      reset_in_switch(0, offset);
    end

    reset_traffic_setup();
    cycles(300);
    quiesce();
  endtask

  // Switch core_clk while the old clock is stopped
  // The new side may start only once the old one has been seen off on edges
  // of its own clock, so core_clk stays stopped and takes no beat until the
  // old clock runs again.
  task automatic switch_with_old_clock_stopped(int target);
    int old;
    real slow;
    int sequence_number;
    old = mode;
    slow = period_of(old) > period_of(target) ? period_of(old) : period_of(target);
    progress($sformatf("switch from %s to %s with %s stopped", clock_name(old), clock_name(target), clock_name(old)));

    // Let the last response leave the output register before the clock stops
    cycles(4);
    switching = 1;
    clock_running[old] = 0;
    #($urandom_range(1000, 2000) / 1000.0 * period_of(old));
    rate_sel = target == 1;
    test_mode = target == 2;
    #(SWITCH_SLOW_CYCLES * slow);
    mode = target;
    feed_model = 0;
    probing = 1;
    probe_sequence.delete();
    probe_cycle.delete();
    for (int i = 0; i < 8; i++) begin
      raw_queue.push_back(make_command(OP_NOP, 0, 8'h00, i));
      @(tick);
    end
    cycles(LATENCY + 8);
    probing = 0;
    expect_true(probe_sequence.size() == 0, $sformatf("no beat taken on %s while %s is stopped", clock_name(target),
                                                      clock_name(old)));
    clock_running[old] = 1;
    #(SWITCH_SLOW_CYCLES * slow);
    @(tick);
    feed_model = 1;
    switching = 0;
    scoreboard.exact_latency = LATENCY;
    sequence_number = command(OP_NOP, 0, 8'h00, 32'h0);
    settle(200);
    scoreboard.exact_latency = 0;
    progress($sformatf("core_clk on %s once %s ran again; first beat took %0d cycles", clock_name(target),
                       clock_name(old), scoreboard.by_sequence[sequence_number].seen_cycle -
                       scoreboard.by_sequence[sequence_number].in_cycle));
  endtask

  // Test: rate switching and shift mode
  task automatic test_rateswitch();
    logic [31:0] value;
    int polls;
    start_run();
    reset_traffic_setup();
    cycles(400);
    traffic_on = 0;
    cycles(30);
    read_value(0, REG_STATUS, value);
    expect_true(value[ST_DRAINED] == 0, "not drained while instances are enabled");
    disable_all();
    polls = 0;
    do begin
      read_value(0, REG_STATUS, value);
      polls++;
    end while (value[ST_DRAINED] == 0 && polls < 200);
    progress($sformatf("drained after %0d status reads", polls));
    expect_true(value[ST_DRAINED] == 1, "drained once every instance is disabled");
    quiesce();

    progress("hi to lo");
    switch_clock(1);
    unloaded_latency_nop();
    reset_traffic_setup();
    cycles(400);
    drain_all();

    progress("lo to hi");
    switch_clock(0);
    reset_traffic_setup();
    cycles(300);
    drain_all();

    progress("into shift and out, at several phases");
    for (int i = 0; i < 4; i++) begin
      switch_clock(2);
      void'(read_register(0, REG_STATUS));
      settle(200);
      switch_clock(0);
      unloaded_latency_nop();
    end

    progress("traffic in capture mode");
    switch_clock(2);
    reset_traffic_setup();
    cycles(200);
    drain_all();
    switch_clock(0);

    progress("switches with the old clock stopped");
    switch_with_old_clock_stopped(2);
    switch_with_old_clock_stopped(0);
    switch_with_old_clock_stopped(1);
    switch_with_old_clock_stopped(0);

    progress("scan shift, then reset");
    check_outputs = 0;
    follow_check = 0;
    test_mode = 1'b1;
    #(SWITCH_SLOW_CYCLES * PERIOD_SCAN_NS);
    mode = 2;
    scan_en = 1'b1;
    for (int i = 0; i < 40; i++) begin
      scan_in = CHAINS'({$urandom(), $urandom()});
      @(tick);
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    #(SWITCH_SLOW_CYCLES * PERIOD_SCAN_NS);
    mode = 0;
    enter_reset();
    #(RESET_LOW_NS);
    check_outputs = 1;
    follow_check = 1;
    leave_reset();
    probe_after_reset("after scan shift");
    reset_traffic_setup();
    cycles(300);
    quiesce();
  endtask

  task automatic unloaded_latency_nop();
    scoreboard.exact_latency = LATENCY;
    void'(command(OP_NOP, 1, 8'h00, 32'h0));
    settle(200);
    scoreboard.exact_latency = 0;
  endtask

  // Test: saturated workload for throughput and power
  // With +linecard the run serves the linecard load instead: twelve instances
  // in groups 0 and 3 at line rate, on clk_lo unless +linecard_rate=hi. Each
  // instance gets two slots of a 27-cycle period on clk_lo, 1.571 G blocks/s
  // against the 1.5625 of 100G, or of a 36-cycle period on clk_hi, 1.567.
  task automatic test_workload();
    int group_of[INSTANCES] = '{0, 0, 0, 0, 0, 0, 0, 0, 3, 3, 3, 3, 6, 6, 9, 12};
    int phy_of[INSTANCES] = '{8, 3, 5, 1, 7, 2, 6, 4, 2, 4, 1, 3, 9, 8, 1, 1};
    int order[$] = '{0, 8, 12, 1, 9, 14, 2, 10, 13, 3, 11, 15, 4, 5, 6, 7};
    int linecard_order_lo[$] = '{0, 8, 1, 9, 2, 10, 3, 11, 4, -1, 5, 6, 7, 0, 8, 1, 9, 2, -1, 10, 3, 11, 4, 5,
                                 6, 7, -1};
    int linecard_order_hi[$] = '{0, 8, 1, -1, 9, 2, 10, -1, 3, 11, 4, -1, 5, 6, 7, -1, 0, 8, 1, -1, 9, 2, 10, -1,
                                 3, 11, 4, -1, 5, 6, 7, -1, -1, -1, -1, -1};
    int groups[$] = '{0, 3, 6, 9, 12};
    bit linecard = $test$plusargs("linecard");
    string linecard_rate = "lo";
    int used = linecard ? 12 : INSTANCES;
    int counted;
    int data_counted;
    int out_in_window[INSTANCES];
    int stored_in_window[INSTANCES];
    int discarded_before;
    int refused_before;
    real window_ns;
    real figure;
    logic [31:0] value;
    start_run();
    if (linecard) begin
      void'($value$plusargs("linecard_rate=%s", linecard_rate));
      if (linecard_rate == "hi") begin
        order = linecard_order_hi;
      end else begin
        switch_clock(1);
        order = linecard_order_lo;
      end
      progress($sformatf("linecard load of twelve instances on %s", clock_name(mode)));
      groups = '{0, 3};
    end
    for (int i = 0; i < used; i++) configure(i, group_of[i], phy_of[i], 20'h3A000 + group_of[i]);
    settle();
    for (int i = 0; i < used; i++) begin
      open_stream(i, 2, 20'h3A000 + group_of[i], phy_of[i]);
      streams[i].plan(2, PLAN_SPACING, 24);
    end
    start_later(5, 0, 6);
    start_later(10, 8, 3);
    set_period(order, 0);
    traffic_on = 1;
    wait_until_aligned(groups);
    while (streams[5].frame < 3) cycles(16);
    cycles(400);
    while (slot != 0) cycles(1);

    window_start = cycle + 1;
    window_end = window_start + WINDOW_CYCLES;
    for (int i = 0; i < INSTANCES; i++) stored_at[i] = model.stored_by[i];
    discarded_before = model.rounds_discarded;
    refused_before = model.rounds_refused + model.overflow_count;
    progress($sformatf("window of %0d cycles opens", WINDOW_CYCLES));
    cycles(WINDOW_CYCLES / 2);
    while (slot != 0) cycles(1);
    for (int i = 0; i < used; i++) void'(read_register(linecard ? i : order[i], REG_STATUS));
    while (cycle < window_end) cycles(1);
    for (int i = 0; i < INSTANCES; i++) stored_in_window[i] = model.stored_by[i] - stored_at[i];
    expect_true(model.rounds_discarded == discarded_before, "no round discarded in the window");
    expect_true(model.rounds_refused + model.overflow_count == refused_before, "no round refused in the window");
    cycles(400);
    quiesce();
    read_value(0, REG_DEFERRED, value);
    progress($sformatf("deferred reads %0d", value[15:0]));
    status_sweep(0, 15);
    for (int i = 0; i < 16; i++) void'(read_register(i, REG_FLUSHES));
    settle();

    data_counted = 0;
    for (int i = 0; i < INSTANCES; i++) out_in_window[i] = 0;
    foreach (scoreboard.matched_in_cycle[i]) begin
      if (scoreboard.matched_in_cycle[i] >= window_start && scoreboard.matched_in_cycle[i] < window_end)
        data_counted++;
      if (scoreboard.matched_out_cycle[i] >= window_start && scoreboard.matched_out_cycle[i] < window_end)
        out_in_window[scoreboard.matched_inst[i]]++;
    end
    for (int i = 0; i < INSTANCES; i++) begin
      if (stored_in_window[i] - out_in_window[i] > 1)
        error($sformatf("instance %0d backlog grew by %0d rounds across the window", i,
                        stored_in_window[i] - out_in_window[i]));
    end
    counted = data_counted + window_overhead + window_commands;
    window_ns = WINDOW_CYCLES * period_of(mode);
    figure = 20.0 * counted / window_ns;
    progress($sformatf("window: %0d data, %0d overhead and %0d configuration beats counted of %0d cycles",
                       data_counted, window_overhead, window_commands, WINDOW_CYCLES));
    if (linecard) begin
      expect_true(figure >= 18.75, "the linecard load is carried at line rate");
      $display("FIGURE linecard_gblocks_s %0.3f", figure);
    end else begin
      $display("FIGURE throughput_gblocks_s %0.3f", figure);
    end
  endtask

  // Run selection and end
  task automatic finish_run();
    if (check_outputs) scoreboard.final_check();
    progress($sformatf("%0d data beats and %0d responses checked, %0d cancelled rounds, latency %0d to %0d cycles",
                       scoreboard.data_beats, scoreboard.response_beats, scoreboard.cancelled,
                       scoreboard.latency_low, scoreboard.latency_high));
    progress($sformatf("model: %0d rounds stored, %0d released, %0d discarded, %0d flushes, %0d errors",
                       model.rounds_stored, model.rounds_released, model.rounds_discarded, model.flush_count,
                       model.errors));
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : watchdog
    #(400000.0);
    error("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "config";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    model.name = test_name;
    model.verbose = $test$plusargs("verbose");
    progress($sformatf("clk_hi %0.3f ns, clk_lo %0.3f ns, scan_clk %0.3f ns", period_hi, PERIOD_LO_NS,
                       PERIOD_SCAN_NS));
    case (test_name)
      "config": test_config();
      "overhead": test_overhead();
      "calswitch": test_calswitch();
      "calcrcswitch": test_calcrcswitch();
      "calcrcca": test_calcrcca();
      "calswitchpoint": test_calswitchpoint();
      "calstaleca": test_calstaleca();
      "skew16": test_skew16();
      "bankcase": test_bankcase();
      "smallgroups": test_smallgroups();
      "backtoback": test_backtoback();
      "cfgsat": test_cfgsat();
      "flush": begin
        test_flush();
        test_rejoin();
      end
      "rejoin": test_rejoin();
      "reset": test_reset();
      "rateswitch": test_rateswitch();
      "workload": test_workload();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
