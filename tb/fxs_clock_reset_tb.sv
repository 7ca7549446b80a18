// Requena-FXS clock and reset testbench

module fxs_clock_reset_tb;
  timeunit 1ns;
  timeprecision 100fs;

  import fxs_ref_pkg::*;
  import fxs_tb_pkg::*;

  localparam int HI = 0;
  localparam int LO = 1;
  localparam int SCAN = 2;
  localparam int CORE = 3;
  localparam int CHAINS = 30;
  localparam int LATENCY = 13;
  localparam int OFFSETS = 16;

  // Limits of the specification
  localparam real MIN_PHASE_NS = 0.350;
  localparam int SWITCH_CYCLES = 8;
  localparam real RESET_NS = 10.0;
  localparam real RESET_TEST_NS = 40.0;
  localparam int RELEASE_CYCLES = 16;
  localparam int DOMAIN_EDGES = 2;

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
  logic rst_n;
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

  // Probes into the clock unit
  wire core_clk = dut.u_clock.core_clk;
  wire core_rst_n = dut.u_clock.core_rst_n;
  wire output_rst_n = dut.u_clock.output_rst_n;
  wire [3:0] domain_rst_n = {dut.u_clock.rst_core_sync_n, dut.u_clock.rst_scan_n, dut.u_clock.rst_lo_n,
                             dut.u_clock.rst_hi_n};

  fxs_ref_model model = new();
  fxs_scoreboard scoreboard = new(model);

  string test_name;
  string inject = "";
  int cycle = 0;

  function void error(string message);
    model.error(message);
  endfunction

  function void progress(string message);
    $display("[%0d %0.3f ns] %s: %s", cycle, $realtime, test_name, message);
  endfunction

  function void expect_true(bit condition, string message);
    if (!condition) error($sformatf("check failed: %s", message));
  endfunction

  function real period_of(int which);
    case (which)
      HI: return 0.709;
      LO: return 0.943;
      default: return 5.0;
    endcase
  endfunction

  // Each high phase is the half period rounded down to whole picoseconds,
  // so clk_hi gives core_clk a 354 ps high phase, 4 ps above the limit
  function real high_of(int which);
    case (which)
      HI: return 0.354;
      LO: return 0.471;
      default: return 2.5;
    endcase
  endfunction

  function string clock_name(int which);
    case (which)
      HI: return "clk_hi";
      LO: return "clk_lo";
      SCAN: return "scan_clk";
      default: return "core_clk";
    endcase
  endfunction

  function string domain_name(int which);
    return which == CORE ? "core" : clock_name(which);
  endfunction

  function string mask_names(int mask);
    string names;
    names = "";
    for (int c = 0; c < 3; c++) begin
      if (mask[c]) names = {names, names == "" ? "" : "+", clock_name(c)};
    end
    return names == "" ? "none" : names;
  endfunction

  // Clock that rate_sel and test_mode select
  function int selected();
    if (test_mode === 1'b1) return SCAN;
    return rate_sel === 1'b1 ? LO : HI;
  endfunction

  function real slower(int a, int b);
    return period_of(a) > period_of(b) ? period_of(a) : period_of(b);
  endfunction

  // Move to the middle of a picosecond
  // Clock edges fall on whole picoseconds, so a change made here never
  // meets an edge in the same time step, where the order would be arbitrary.
  task automatic off_grid();
    real in_ps;
    real step;
    in_ps = $realtime * 1000.0;
    step = 0.5 - (in_ps - $floor(in_ps));
    if (step < 0.0) step = step + 1.0;
    if (step > 0.05) #(step / 1000.0);
  endtask

  function real whole_ps(real ns);
    return $floor(ns * 1000.0 + 0.5) / 1000.0;
  endfunction

  // Clock sources
  realtime rise_time[3] = '{default: -1.0};
  realtime fall_time[3] = '{default: -1.0};
  realtime align_at[3] = '{default: -1.0};
  bit clock_on[3] = '{default: 1'b1};

  // Wait out a low phase, stretched to a requested rising edge
  task automatic low_phase(int which);
    #(period_of(which) - high_of(which));
    if (align_at[which] >= 0.0) begin
      if (align_at[which] < $realtime) error($sformatf("bench: %s realignment came too late", clock_name(which)));
      else #(align_at[which] - $realtime);
      align_at[which] = -1.0;
    end
    wait (clock_on[which]);
  endtask

  initial begin : clock_hi_source
    #(0.100);
    forever begin
      low_phase(HI);
      rise_time[HI] = $realtime;
      clk_hi = 1'b1;
      #(high_of(HI));
      fall_time[HI] = $realtime;
      clk_hi = 1'b0;
    end
  end

  initial begin : clock_lo_source
    #(0.211);
    forever begin
      low_phase(LO);
      rise_time[LO] = $realtime;
      clk_lo = 1'b1;
      #(high_of(LO));
      fall_time[LO] = $realtime;
      clk_lo = 1'b0;
    end
  end

  initial begin : scan_clock_source
    #(1.313);
    forever begin
      low_phase(SCAN);
      rise_time[SCAN] = $realtime;
      scan_clk = 1'b1;
      #(high_of(SCAN));
      fall_time[SCAN] = $realtime;
      scan_clk = 1'b0;
    end
  end

  task automatic wait_rise(int which);
    case (which)
      HI: @(posedge clk_hi);
      LO: @(posedge clk_lo);
      SCAN: @(posedge scan_clk);
      default: @(posedge core_clk);
    endcase
  endtask

  // Phase check at core_clk
  // With +inject=runt the check watches a plain mux instead, and with
  // +inject=short it sees every rising edge 5 ps late.
  logic plain_clock;
  logic late_rise_clock = 1'b0;
  logic phase_view;
  bit phase_check_on = 0;
  realtime phase_last = -1.0;
  real phase_min[2] = '{1.0e9, 1.0e9};
  string phase_min_where[2] = '{"", ""};

  assign plain_clock = test_mode ? scan_clk : (rate_sel ? clk_lo : clk_hi);

  always @(core_clk) begin
    if (core_clk === 1'b1) late_rise_clock <= #(0.005) 1'b1;
    else late_rise_clock <= core_clk;
  end

  assign phase_view = inject == "runt" ? plain_clock : inject == "short" ? late_rise_clock : core_clk;

  always @(phase_view) begin
    if (phase_check_on) begin
      if (phase_view !== 1'b0 && phase_view !== 1'b1) begin
        error($sformatf("phase: core_clk is %b at %0.4f ns", phase_view, $realtime));
      end else if (phase_last >= 0.0) begin
        real width;
        int level;
        width = $realtime - phase_last;
        level = phase_view === 1'b1 ? 0 : 1;
        if (width < phase_min[level]) begin
          phase_min[level] = width;
          phase_min_where[level] = $sformatf("%s, ending at %0.4f ns", clock_name(selected()), $realtime);
        end
        if (width < MIN_PHASE_NS - 1.0e-6)
          error($sformatf("phase: core_clk %s phase of %0.1f ps ending at %0.4f ns, limit %0.0f ps",
                          level ? "high" : "low", width * 1000.0, $realtime, MIN_PHASE_NS * 1000.0));
      end
      phase_last = $realtime;
    end
  end

  // Source check of every rising edge at core_clk
  // Each edge must coincide with an edge of an allowed clock. During a
  // switch both clocks are allowed until the first edge of the new one.
  bit source_check_on = 0;
  int allowed = 0;
  int switch_old = -1;
  int switch_new = -1;
  realtime switch_done = -1.0;
  int late_skip = 0;

  always @(posedge core_clk) begin
    int from;
    from = 0;
    for (int c = 0; c < 3; c++) if (rise_time[c] == $realtime) from = from | (1 << c);
    if (source_check_on && core_clk === 1'b1) begin
      if ((from & allowed) == 0)
        error($sformatf("clock source: core_clk rose at %0.4f ns with %s, allowed %s", $realtime,
                        mask_names(from), mask_names(allowed)));
      if (switch_new >= 0 && from[switch_new] && !from[switch_old]) begin
        if (late_skip > 0) begin
          late_skip--;
        end else begin
          switch_done = $realtime;
          allowed = 1 << switch_new;
          switch_new = -1;
        end
      end
    end
  end

  // Expected reset of each domain
  // A domain's source is rst_n or a forced pulse of its synchronizer. It
  // asserts at once and releases on the second rising edge of its clock
  // after the source rises.
  bit forced[4] = '{default: 1'b0};
  bit expect_low[4] = '{default: 1'b1};
  int edges_after[4] = '{default: 0};
  bit release_check_on = 0;
  realtime rst_rise_time = -1.0;
  bit core_source_port = 1;
  int release_cycles_worst[3] = '{default: 0};
  bit core_in_reset = 1;
  int reset_count = 0;

  function bit source_low(int domain);
    return rst_n !== 1'b1 || forced[domain];
  endfunction

  function void source_changed();
    for (int d = 0; d < 4; d++) begin
      if (source_low(d)) begin
        expect_low[d] = 1;
        edges_after[d] = 0;
      end
    end
    core_in_reset = bypassed() ? rst_n !== 1'b1 : expect_low[CORE];
  endfunction

  // In test mode the core reset follows rst_n; +inject=bypass forgets that
  function bit bypassed();
    return test_mode === 1'b1 && inject != "bypass";
  endfunction

  function void domain_edge(int domain);
    if (!expect_low[domain] || source_low(domain)) return;
    edges_after[domain]++;
    if (edges_after[domain] == DOMAIN_EDGES + (inject == "release" ? -1 : 0)) begin
      expect_low[domain] = 0;
      if (domain == CORE) core_released();
    end
  endfunction

  function void core_released();
    int which;
    int limit;
    real cycles_taken;
    if (!bypassed()) core_in_reset = 0;
    which = selected();
    if (rst_rise_time >= 0.0 && test_mode !== 1'b1 && core_source_port) begin
      cycles_taken = ($realtime - rst_rise_time) / period_of(which);
      if ($ceil(cycles_taken) > release_cycles_worst[which]) release_cycles_worst[which] = $ceil(cycles_taken);
      limit = inject == "bound" ? 1 : RELEASE_CYCLES;
      if (cycles_taken > limit)
        error($sformatf("core release: core left reset %0.1f cycles of %s after rst_n rose, limit %0d",
                        cycles_taken, clock_name(which), limit));
    end
  endfunction

  always @(rst_n) begin
    source_changed();
    if (rst_n === 1'b1) begin
      rst_rise_time = $realtime;
      core_source_port = !forced[CORE];
      if (bypassed()) core_in_reset = 0;
      if (source_check_on) allowed = 1 << selected();
    end else if (rst_n === 1'b0) begin
      if (source_check_on) allowed = test_mode === 1'b1 ? 1 << SCAN : 0;
      switch_new = -1;
      #(0.001);
      if (release_check_on && (out_valid !== 1'b0 || out_resp !== 1'b0))
        error($sformatf("reset flags: out_valid %b out_resp %b 1 ps after rst_n fell", out_valid, out_resp));
    end
  end

  always @(posedge clk_hi) domain_edge(HI);
  always @(posedge clk_lo) domain_edge(LO);
  always @(posedge scan_clk) domain_edge(SCAN);
  always @(posedge core_clk) if (core_clk === 1'b1) domain_edge(CORE);

  function void check_domain(int domain);
    if (!release_check_on) return;
    if (domain_rst_n[domain] !== !expect_low[domain])
      error($sformatf("domain release: %s domain reset is %b, expected %b (%0d edges since its source rose)",
                      domain_name(domain), domain_rst_n[domain], !expect_low[domain], edges_after[domain]));
  endfunction

  // Check the core domain, its output flags and the core reset itself
  function void check_core();
    if (!release_check_on) return;
    check_domain(CORE);
    if (output_rst_n !== !expect_low[CORE])
      error($sformatf("domain release: output flag reset is %b, expected %b", output_rst_n, !expect_low[CORE]));
    if (core_rst_n !== !core_in_reset)
      error($sformatf("core reset: core reset is %b, expected %b", core_rst_n, !core_in_reset));
  endfunction

  always @(negedge clk_hi) check_domain(HI);
  always @(negedge clk_lo) check_domain(LO);
  always @(negedge scan_clk) check_domain(SCAN);

  // Output flags and control outputs
  // With +inject=flags the check reads the output register ahead of its
  // reset gate.
  logic flag_valid;
  logic flag_resp;
  assign flag_valid = inject == "flags" ? dut.output_valid : out_valid;
  assign flag_resp = inject == "flags" ? dut.output_resp : out_resp;

  // Look one time step after each change, so that the gates have settled
  always @(flag_valid or flag_resp or expect_low[CORE]) begin
    #(0.0001);
    if (release_check_on && expect_low[CORE] && (flag_valid !== 1'b0 || flag_resp !== 1'b0))
      error($sformatf("reset flags: out_valid %b out_resp %b while the core domain is in reset", flag_valid,
                      flag_resp));
  end

  bit control_check_on = 0;
  always @(out_valid or out_resp or scan_out) begin
    #(0.0001);
    if (control_check_on && (out_valid === 1'bx || out_resp === 1'bx || out_valid === 1'bz || out_resp === 1'bz))
      error($sformatf("control output: out_valid %b out_resp %b", out_valid, out_resp));
    if (control_check_on && scan_out !== '0) error($sformatf("control output: scan_out %h", scan_out));
  end

  // Hold a domain's synchronizer cleared, as its reset would
  task automatic force_domain(int domain, bit on);
    forced[domain] = on;
    if (on) begin
      case (domain)
        HI: begin
          force dut.u_clock.u_rst_hi.u_sync.meta = 1'b0;
          force dut.u_clock.u_rst_hi.u_sync.q = 1'b0;
        end
        LO: begin
          force dut.u_clock.u_rst_lo.u_sync.meta = 1'b0;
          force dut.u_clock.u_rst_lo.u_sync.q = 1'b0;
        end
        SCAN: begin
          force dut.u_clock.u_rst_scan.u_sync.meta = 1'b0;
          force dut.u_clock.u_rst_scan.u_sync.q = 1'b0;
        end
        default: begin
          force dut.u_clock.u_rst_core.u_sync.meta = 1'b0;
          force dut.u_clock.u_rst_core.u_sync.q = 1'b0;
          force dut.u_clock.u_rst_output.u_sync.meta = 1'b0;
          force dut.u_clock.u_rst_output.u_sync.q = 1'b0;
        end
      endcase
    end else begin
      if (domain == CORE) core_source_port = rst_n !== 1'b1;
      case (domain)
        HI: begin
          release dut.u_clock.u_rst_hi.u_sync.meta;
          release dut.u_clock.u_rst_hi.u_sync.q;
        end
        LO: begin
          release dut.u_clock.u_rst_lo.u_sync.meta;
          release dut.u_clock.u_rst_lo.u_sync.q;
        end
        SCAN: begin
          release dut.u_clock.u_rst_scan.u_sync.meta;
          release dut.u_clock.u_rst_scan.u_sync.q;
        end
        default: begin
          release dut.u_clock.u_rst_core.u_sync.meta;
          release dut.u_clock.u_rst_core.u_sync.q;
          release dut.u_clock.u_rst_output.u_sync.meta;
          release dut.u_clock.u_rst_output.u_sync.q;
        end
      endcase
    end
    source_changed();
  endtask

  // Cycle engine on core_clk
  event tick;
  logic core_previous = 1'bx;
  bit feed_on = 0;
  bit checking = 0;
  bit traffic_on = 0;
  bit release_at_tick = 0;
  bit reset_marker = 0;
  int period[$];
  int slot = 0;
  fxs_stream streams[INSTANCES];
  int start_cycle[INSTANCES] = '{default: 0};
  beat_t raw_queue[$];
  beat_t command_queue[$];
  int sequence_next = 0;
  int free_from_cycle = 0;
  bit ticked_in_reset = 0;

  always @(core_clk) begin
    if (core_clk === 1'b0 && core_previous === 1'b1) begin
      cycle++;
      model.now = cycle;
      check_core();
      monitor_step();
      if (release_at_tick) begin
        release_at_tick = 0;
        fork
          begin
            off_grid();
            rst_n = 1'b1;
          end
        join_none
        if (bypassed()) core_in_reset = 0;
      end
      drive_step();
      ->tick;
    end
    core_previous = core_clk;
  end

  function void monitor_step();
    if (control_check_on && !expect_low[CORE] && out_valid !== 1'b0 && out_valid !== 1'b1)
      error($sformatf("control output: out_valid %b outside reset", out_valid));
    if (!checking || out_valid !== 1'b1 || expect_low[CORE]) return;
    scoreboard.sample(cycle, out_resp, out_data, out_client);
  endfunction

  function void drive_idle();
    in_valid = 1'b0;
    in_tag = 4'($urandom());
    in_oh = 1'($urandom());
    in_cfg = 1'($urandom());
    in_data = fxs_util::noise();
  endfunction

  function void drive_beat(beat_t beat);
    in_valid = 1'b1;
    in_cfg = beat.cfg;
    in_oh = beat.cfg ? 1'($urandom()) : beat.oh;
    in_tag = beat.cfg ? 4'h0 : beat.tag;
    in_data = beat.data;
  endfunction

  // A beat that the core must ignore while it is in reset
  // With reset_marker set it is a register write that would show in a later
  // read and in a response; with +inject=first the model takes it.
  function void drive_in_reset();
    beat_t beat;
    if (reset_marker) begin
      beat = make_command(OP_REG_WRITE, 4, REG_CTRL, 32'h0000_0050);
      drive_beat(beat);
      if (inject == "first" && feed_on) model.beat(beat.cfg, beat.oh, beat.tag, beat.data);
      return;
    end
    in_valid = 1'b1;
    in_tag = 4'($urandom());
    in_oh = 1'($urandom());
    in_cfg = 1'($urandom());
    in_data = fxs_util::noise();
  endfunction

  function void drive_step();
    beat_t beat;
    bit have;
    int inst;
    if (core_in_reset || rst_n !== 1'b1 && test_mode !== 1'b1) begin
      drive_in_reset();
      ticked_in_reset = 1;
      return;
    end
    if (ticked_in_reset) free_from_cycle = cycle;
    ticked_in_reset = 0;

    // pick this cycle's stream
    inst = -1;
    if (traffic_on && period.size() > 0) begin
      inst = period[slot];
      slot = (slot + 1) % period.size();
      if (inst >= 0 && (streams[inst] == null || !streams[inst].active || cycle < start_cycle[inst])) inst = -1;
    end

    have = 0;
    if (raw_queue.size() > 0) begin
      beat = raw_queue.pop_front();
      have = 1;
    end else if (command_queue.size() > 0) begin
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
    drive_beat(beat);
    if (feed_on) model.beat(beat.cfg, beat.oh, beat.tag, beat.data);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  // Commands
  function beat_t make_command(logic [3:0] opcode, int inst, logic [7:0] address, logic [31:0] value,
                               logic [191:0] row = '0);
    beat_t beat;
    beat.cfg = 1;
    beat.oh = 0;
    beat.tag = 0;
    beat.data = fxs_util::command_beat(opcode, 8'(sequence_next), 4'(inst), address, value, row);
    sequence_next = (sequence_next + 1) % 256;
    return beat;
  endfunction

  function int command(logic [3:0] opcode, int inst, logic [7:0] address, logic [31:0] value,
                       logic [191:0] row = '0);
    int sequence_number;
    sequence_number = sequence_next;
    command_queue.push_back(make_command(opcode, inst, address, value, row));
    return sequence_number;
  endfunction

  function int write_register(int inst, logic [7:0] address, logic [31:0] value);
    return command(OP_REG_WRITE, inst, address, value);
  endfunction

  function int read_register(int inst, logic [7:0] address);
    return command(OP_REG_READ, inst, address, $urandom());
  endfunction

  function int write_calendar(int inst, bit calsel, logic [159:0] row);
    return command(OP_CAL_WRITE, inst, {7'h0, calsel}, $urandom(), {32'h0, row});
  endfunction

  function int read_calendar(int inst, bit calsel);
    return command(OP_CAL_READ, inst, {7'h0, calsel}, $urandom(),
                   {fxs_util::random64(), fxs_util::random64(), fxs_util::random64()});
  endfunction

  // Wait until every queued command has been answered
  task automatic settle(int limit = 4000);
    int start;
    start = cycle;
    while (command_queue.size() > 0 || raw_queue.size() > 0 || model.responses.size() > 0) begin
      @(tick);
      if (cycle - start > limit) begin
        error($sformatf("%0d commands unanswered after %0d cycles", model.responses.size(), limit));
        break;
      end
    end
  endtask

  task automatic read_value(int inst, logic [7:0] address, output logic [31:0] value);
    int sequence_number;
    sequence_number = read_register(inst, address);
    settle();
    value = scoreboard.by_sequence[sequence_number] == null ? '0 : scoreboard.by_sequence[sequence_number].seen_data;
  endtask

  // Stop the input and wait for every released round
  task automatic quiesce(int extra = 60, int limit = 20000);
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
  endtask

  // Traffic
  int traffic_groups[$];

  // Write every calendar row that the model does not know
  task automatic restore_calendars();
    int written;
    written = 0;
    for (int r = 0; r < CALENDAR_ROWS; r++) begin
      if (model.calendar[r] == null) begin
        void'(write_calendar(r / 2, r % 2, fxs_util::default_row(r / 2, r % 2)));
        written++;
      end
    end
    settle();
    if (written > 0) progress($sformatf("%0d calendar rows written", written));
  endtask

  // Read back calendar rows that the model knows, to see them kept
  task automatic read_known_calendars(int count);
    int read;
    read = 0;
    for (int r = 0; r < CALENDAR_ROWS && read < count; r++) begin
      if (model.calendar[r] != null) begin
        void'(read_calendar(r / 2, r % 2));
        read++;
      end
    end
    settle();
  endtask

  function void configure(int inst, int group, int phy, logic [19:0] group_number);
    void'(write_register(inst, REG_GROUP_NUM, {12'h0, group_number}));
    void'(write_register(inst, REG_PHY_NUM, phy));
    void'(write_register(inst, REG_CTRL, {24'h0, 4'(group), 4'h1}));
  endfunction

  // Open the streams of the traffic set, new or continued
  // A light set runs a two-member group and a single one; the full set adds
  // a third member and a second single group. One member starts late, so
  // that rounds are stored at any moment.
  task automatic start_traffic(bit light, bit fresh);
    int instances[$];
    int groups[$];
    int phys[$];
    int spacing;
    if (light) begin
      instances = '{0, 1, 5};
      groups = '{2, 2, 5};
      phys = '{3, 1, 1};
      spacing = 1;
    end else begin
      instances = '{0, 1, 2, 5, 6};
      groups = '{2, 2, 2, 5, 6};
      phys = '{3, 1, 2, 1, 1};
      spacing = 2;
    end
    restore_calendars();
    foreach (instances[i]) configure(instances[i], groups[i], phys[i], 20'h2A000 + groups[i]);
    settle();
    period.delete();
    traffic_groups.delete();
    foreach (instances[i]) begin
      int inst;
      inst = instances[i];
      if (fresh || streams[inst] == null) streams[inst] = new(inst, spacing, 20'h2A000 + groups[i], phys[i]);
      streams[inst].active = 1;
      start_cycle[inst] = cycle + (inst == 1 ? 5 * instances.size() : 0);
      period.push_back(inst);
      if (!(groups[i] inside {traffic_groups})) traffic_groups.push_back(groups[i]);
    end
    period.push_back(-1);
    slot = 0;
    scoreboard.clear_statistics();
    traffic_on = 1;
  endtask

  task automatic wait_until_aligned(int limit = 6000);
    int start;
    bit done;
    start = cycle;
    done = 0;
    while (!done) begin
      @(tick);
      done = 1;
      foreach (traffic_groups[i]) if (scoreboard.group_first_out[traffic_groups[i]] < 0) done = 0;
      if (cycle - start > limit) begin
        error($sformatf("groups not releasing %0d cycles after the traffic started", limit));
        break;
      end
    end
  endtask

  task automatic traffic(bit light, bit fresh, int length);
    start_traffic(light, fresh);
    wait_until_aligned();
    cycles(length);
  endtask

  // Drain as the integration notes lay out: disable, stop, read STATUS
  task automatic drain();
    logic [31:0] value;
    int polls;
    for (int i = 0; i < INSTANCES; i++) if (model.enable[i]) void'(write_register(i, REG_CTRL, 32'h0));
    settle();
    quiesce();
    polls = 0;
    do begin
      read_value(0, REG_STATUS, value);
      polls++;
    end while (value[ST_DRAINED] !== 1'b1 && polls < 20);
    expect_true(value[ST_DRAINED] === 1'b1, "drained once every instance is disabled");
    cycles(4);
  endtask

  // The first beat after a switch or reset passes in exactly LATENCY cycles
  task automatic nop_latency();
    scoreboard.exact_latency = LATENCY;
    void'(command(OP_NOP, 1, 8'h00, 32'h0));
    settle(200);
    scoreboard.exact_latency = 0;
  endtask

  // Clock switching
  real switch_worst[string];
  real switch_worst_cycles = 0.0;
  int switch_count = 0;

  // Switch core_clk with the block drained
  // The clock that is not running is first moved so that its rising edge
  // lags one of the running clock by offset_ns, and the request follows that
  // edge of the running clock by request_ns.
  task automatic switch_clock(bit to_rate_sel, bit to_test_mode, real offset_ns, real request_ns, string kind,
                              bit to_scan_en = 0);
    int old;
    int target;
    real ahead;
    real limit;
    real took;
    realtime request_time;
    realtime anchor;
    realtime aligned;
    real since;
    old = selected();
    target = to_test_mode ? SCAN : (to_rate_sel ? LO : HI);
    limit = SWITCH_CYCLES * slower(old, target);
    aligned = -1.0;
    if (target != old) begin
      wait_rise(old);
      anchor = $realtime;
      ahead = 3.0 * slower(old, target);
      aligned = anchor + whole_ps(ahead + offset_ns);
      align_at[target] = aligned;
      #(whole_ps(ahead + request_ns));
    end
    off_grid();
    request_time = $realtime;

    // With +inject=stuck the bench keeps expecting the old clock
    if (target != old) begin
      switch_old = old;
      switch_new = inject == "stuck" ? -1 : target;
      switch_done = -1.0;
      allowed = inject == "stuck" ? 1 << old : (1 << old) | (1 << target);
      late_skip = inject == "late" ? 4 : 0;
    end
    rate_sel = to_rate_sel;
    test_mode = to_test_mode;
    scan_en = to_scan_en;
    if (target == old) return;

    while (switch_done < 0.0 && $realtime - request_time < 4.0 * limit) #(0.05);
    if (switch_done < 0.0) begin
      error($sformatf("switch time: %s, no edge of %s at core_clk %0.1f ns after the request", kind,
                      clock_name(target), $realtime - request_time));
      switch_new = -1;
      allowed = 1 << target;
      took = 4.0 * limit;
    end else begin
      took = switch_done - request_time;

      // The new clock's edges must still lie on the grid it was moved to
      since = (switch_done - aligned) / period_of(target);
      if (since < -0.001 || since - $floor(since + 0.5) > 0.001 || $floor(since + 0.5) - since > 0.001)
        error($sformatf("bench: %s edge at %0.4f ns is off its realigned grid from %0.4f ns", clock_name(target),
                        switch_done, aligned));
    end
    if (took > limit)
      error($sformatf("switch time: %s took %0.3f ns, limit %0.3f ns (%0d cycles of %s)", kind, took, limit,
                      SWITCH_CYCLES, clock_name(period_of(old) > period_of(target) ? old : target)));
    progress($sformatf("%s: first %s edge at core_clk %0.3f ns after the request (limit %0.3f ns)", kind,
                       clock_name(target), took, limit));
    if (!switch_worst.exists(kind) || took > switch_worst[kind]) switch_worst[kind] = took;
    if (took / slower(old, target) > switch_worst_cycles) switch_worst_cycles = took / slower(old, target);
    switch_count++;

    // Offer no beat until eight cycles of the slower clock have passed
    if ($realtime - request_time < limit) #(limit - ($realtime - request_time));
    @(tick);
  endtask

  function real offset_of(int k);
    return whole_ps(k * period_of(HI) / OFFSETS);
  endfunction

  function real request_of(int k, int old);
    return whole_ps((((5 * k) % OFFSETS) + 0.5) * period_of(old) / OFFSETS);
  endfunction

  // Resets
  // Drop rst_n; the core discards its state, and so does the model
  function void reset_model();
    traffic_on = 0;
    command_queue.delete();
    raw_queue.delete();
    if (inject != "noreset") model.reset();
    scoreboard.exact_latency = 0;
  endfunction

  task automatic assert_rst_n();
    off_grid();
    reset_count++;
    rst_n = 1'b0;
    reset_model();
  endtask

  // Raise rst_n; in test mode on a core_clk cycle boundary
  task automatic release_rst_n();
    if (test_mode === 1'b1) begin
      release_at_tick = 1;
      wait (rst_n === 1'b1);
    end else begin
      off_grid();
      rst_n = 1'b1;
    end
  endtask

  task automatic wait_core_out_of_reset(int limit_ns = 2000);
    realtime start;
    start = $realtime;
    while (core_in_reset && $realtime - start < limit_ns) #(0.1);
    if (core_in_reset) error("core reset: core still in reset");
    @(tick);
  endtask

  // rst_n for the given length, then the traffic back
  task automatic reset_pulse(real length_ns, string label);
    progress($sformatf("rst_n low for %0.1f ns (%s)", length_ns, label));
    assert_rst_n();
    #(length_ns);
    release_rst_n();
    wait_core_out_of_reset();
  endtask

  // A reset of the rate clock in use stops core_clk until its side is back
  function bit pauses(int domain);
    return (domain == HI || domain == LO) && domain == selected();
  endfunction

  // Pulse a domain's synchronizer alone
  task automatic domain_pulse(int domain, real length_ns, string label);
    progress($sformatf("%s domain reset alone (%s)", domain_name(domain), label));
    off_grid();
    reset_count++;
    force_domain(domain, 1);
    if (domain == CORE) reset_model();
    if (pauses(domain)) allowed = 0;
    #(length_ns);
    force_domain(domain, 0);
    wait (expect_low[domain] == 0);
    if (pauses(domain)) allowed = 1 << domain;
    if (domain == CORE) wait_core_out_of_reset();
  endtask

  // Register reads that must show the reset values
  task automatic check_reset_registers(int first, int last);
    logic [7:0] addresses[$] = '{REG_CTRL, REG_GROUP_NUM, REG_PHY_NUM, REG_STATUS, REG_CRC_ERRORS, REG_LOCK_LOSS,
                                 REG_FLUSHES, REG_DATA_ROUNDS, REG_OH_BLOCKS};
    logic [31:0] value;
    for (int i = first; i <= last; i++) foreach (addresses[a]) void'(read_register(i, addresses[a]));
    void'(read_register(0, REG_DEFERRED));
    void'(read_register(0, REG_BANK_PEAK));
    settle();
    read_value(3, REG_STATUS, value);
    expect_true(value[ST_DRAINED] === 1'b1, "drained after the reset");
  endtask

  // Power-up
  // Functional power-up holds rst_n low for its minimum; test-mode power-up
  // clocks the synchronous resets on scan_clk and then leaves test mode.
  // Drop rst_n 1 ps after power-on, ahead of every clock edge
  // A reset that is low from time zero makes no falling edge in a two-state
  // start, so the asynchronous clears would never act in simulation.
  task automatic power_on_reset();
    rst_n = 1'b1;
    #(0.001);
    rst_n = 1'b0;
  endtask

  task automatic power_up(bit in_test_mode);
    power_on_reset();
    test_mode = in_test_mode;
    rate_sel = 1'b0;
    scan_en = 1'b0;
    model.reset();
    model.forget_calendars();
    progress($sformatf("power-up in %s", in_test_mode ? "test mode" : "functional mode"));
    #(in_test_mode ? RESET_TEST_NS : RESET_NS);
    source_check_on = 1;
    phase_check_on = 1;
    release_check_on = 1;
    control_check_on = 1;
    allowed = 1 << selected();
    checking = 1;
    feed_on = 1;
    release_rst_n();
    wait_core_out_of_reset();
    check_control_outputs("after power-up");
    if (in_test_mode) begin
      drain();
      switch_clock(0, 0, 0.0, 0.0, "out of shift");
    end
  endtask

  // Enter shift, shift, and leave it
  // Shift scrambles the control state and may write the macros, so the block
  // is reset afterwards and the calendars are rewritten.
  task automatic scan_shift(int count);
    checking = 0;
    feed_on = 0;
    control_check_on = 0;
    scan_en = 1'b1;
    for (int i = 0; i < count; i++) begin
      scan_in = CHAINS'({$urandom(), $urandom()});
      @(tick);
    end
    scan_en = 1'b0;
  endtask

  task automatic after_shift_reset();
    assert_rst_n();
    model.forget_calendars();
    control_check_on = 1;
    checking = 1;
    feed_on = 1;
    #(test_mode === 1'b1 ? RESET_TEST_NS : RESET_NS);
    release_rst_n();
    wait_core_out_of_reset();
  endtask

  // Run: clockswitch
  task automatic test_clockswitch();
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = OFFSETS;
    power_up(1);
    traffic(0, 1, 200);
    for (int k = 0; k < rounds; k++) begin
      progress($sformatf("offset %0d of %0d: clk_lo and scan_clk edges %0.0f ps after clk_hi", k + 1, OFFSETS,
                         offset_of(k) * 1000.0));
      drain();
      switch_clock(1, 0, offset_of(k), request_of(k, HI), "hi to lo");
      nop_latency();
      traffic(0, 0, 150);

      // Go from lo straight into shift and out of it on every second offset
      if (k % 2 == 1) begin
        drain();
        checking = 0;
        feed_on = 0;
        control_check_on = 0;
        switch_clock(1, 1, offset_of(k), request_of(k, LO), "into shift", 1);
        scan_shift(40);
        switch_clock(1, 0, offset_of(k), request_of(k, SCAN), "out of shift", 0);
        after_shift_reset();
        traffic(0, 1, 100);
      end
      drain();
      switch_clock(0, 0, offset_of(k), request_of(k, LO), "lo to hi");
      nop_latency();
      traffic(0, 0, 150);

      // Capture traffic, shift, reset in test mode, capture traffic
      drain();
      switch_clock(0, 1, offset_of(k), request_of(k, HI), "into shift");
      nop_latency();
      traffic(1, 0, 40);
      drain();
      scan_shift(40);
      after_shift_reset();
      traffic(1, 1, 40);
      drain();
      switch_clock(0, 0, offset_of(k), request_of(k, SCAN), "out of shift");
      nop_latency();
      traffic(0, 0, 150);
    end
    drain();
  endtask

  // Run: resetalone
  task automatic mid_traffic(int length = 120);
    cycles(length + $urandom_range(0, 20));
    #($urandom_range(1, 999) / 1000.0 * period_of(selected()));
  endtask

  task automatic resume_after(bit core_cleared, bit light);
    int matched_before;
    matched_before = scoreboard.data_beats;
    if (core_cleared) begin
      read_known_calendars(4);
      traffic(light, 1, 150);
    end else begin
      cycles(150);
    end
    expect_true(scoreboard.data_beats > matched_before, "data beats after the reset");
    progress($sformatf("traffic back, %0d data beats matched since the reset", scoreboard.data_beats - matched_before));
  endtask

  task automatic test_resetalone();
    power_up(1);
    traffic(0, 1, 200);

    progress("rst_n alone, in hi");
    mid_traffic();
    reset_pulse(RESET_NS, "hi");
    resume_after(1, 0);

    progress("rst_n with calendar writes in flight");
    for (int i = 8; i < 12; i++) void'(write_calendar(i, 1, fxs_util::default_row(i + 3, 1)));
    cycles(4);
    reset_pulse(RESET_NS, "hi, calendar writes in flight");
    resume_after(1, 0);

    for (int d = 0; d < 4; d++) begin
      mid_traffic();
      domain_pulse(d, RESET_NS, "hi");
      resume_after(d == CORE, 0);
    end

    progress("clk_lo stopped across rst_n, so its domain alone stays in reset");
    mid_traffic();
    clock_on[LO] = 0;
    reset_pulse(RESET_NS, "hi, clk_lo stopped");
    resume_after(1, 0);
    expect_true(domain_rst_n[LO] === 1'b0, "clk_lo domain still in reset while clk_lo is stopped");
    clock_on[LO] = 1;
    #(4.0 * period_of(LO));
    drain();
    switch_clock(1, 0, offset_of(5), request_of(5, HI), "hi to lo");
    nop_latency();
    traffic(0, 0, 200);

    progress("lo");
    mid_traffic();
    reset_pulse(RESET_NS, "lo");
    resume_after(1, 0);
    for (int d = 0; d < 4; d++) begin
      mid_traffic();
      domain_pulse(d, RESET_NS, "lo");
      resume_after(d == CORE, 0);
    end

    progress("test mode, capture traffic");
    drain();
    switch_clock(1, 1, offset_of(9), request_of(9, LO), "into shift");
    traffic(1, 0, 60);
    mid_traffic(40);
    reset_pulse(RESET_TEST_NS, "test mode");
    resume_after(1, 1);
    for (int d = 0; d < 3; d++) begin
      mid_traffic(40);
      domain_pulse(d, RESET_TEST_NS, "test mode");
      resume_after(0, 1);
    end
    drain();
    switch_clock(0, 0, offset_of(3), request_of(3, SCAN), "out of shift");
    traffic(0, 0, 100);
    drain();
  endtask

  // Run: resetfirst
  // An access in the first cycle after a reset ends, and the marker write
  // offered in every reset cycle before it, which must be ignored.
  typedef enum int {ACCESS_WRITE, ACCESS_READ, ACCESS_DATA, ACCESS_OVERHEAD} access_e;

  // Queue the access and the reads that show its outcome
  function void queue_access(access_e access, ref int sequence_numbers[$]);
    beat_t beat;
    sequence_numbers.delete();
    case (access)
      ACCESS_WRITE: begin
        sequence_numbers.push_back(sequence_next);
        raw_queue.push_back(make_command(OP_REG_WRITE, 3, REG_GROUP_NUM, 32'h000C_1A55));
        sequence_numbers.push_back(sequence_next);
        raw_queue.push_back(make_command(OP_REG_READ, 3, REG_GROUP_NUM, 32'h0));
      end
      ACCESS_READ: begin
        sequence_numbers.push_back(sequence_next);
        raw_queue.push_back(make_command(OP_REG_READ, 4, REG_CTRL, 32'h0));
      end
      default: begin
        beat.cfg = 0;
        beat.oh = access == ACCESS_OVERHEAD;
        beat.tag = 4'd7;
        beat.data = fxs_util::noise();
        raw_queue.push_back(beat);
        sequence_numbers.push_back(sequence_next);
        raw_queue.push_back(make_command(OP_REG_READ, 7, access == ACCESS_OVERHEAD ? REG_OH_BLOCKS : REG_DATA_ROUNDS,
                                         32'h0));
      end
    endcase
    sequence_numbers.push_back(sequence_next);
    raw_queue.push_back(make_command(OP_REG_READ, 4, REG_CTRL, 32'h0));
  endfunction

  function string access_name(access_e access);
    case (access)
      ACCESS_WRITE: return "register write";
      ACCESS_READ: return "register read";
      ACCESS_DATA: return "data beat";
      default: return "overhead beat";
    endcase
  endfunction

  // Offer the access in the first cycle the core takes after the reset
  // Every reset cycle before it offers the marker write, so the read of
  // CTRL that closes the access shows whether the core took one.
  task automatic first_access(string kind, int domain, access_e access);
    int sequence_numbers[$];
    int first_taken;
    progress($sformatf("%s, then a %s in the first cycle after it", kind, access_name(access)));
    mid_traffic(60);
    traffic_on = 0;
    command_queue.delete();
    cycles(2);
    reset_marker = 1;
    if (domain >= 0) reset_count++;
    if (domain < 0) begin
      assert_rst_n();
      #(test_mode === 1'b1 ? RESET_TEST_NS : RESET_NS);
      queue_access(access, sequence_numbers);
      release_rst_n();
    end else if (pauses(domain)) begin
      // Stop the clock with the access on the ports, so that the core takes
      // it at the first edge once the clock runs again
      queue_access(access, sequence_numbers);
      @(tick);
      off_grid();
      force_domain(domain, 1);
      allowed = 0;
      #(0.001);
      force_domain(domain, 0);
      wait (expect_low[domain] == 0);
      allowed = 1 << domain;
    end else begin
      off_grid();
      force_domain(domain, 1);
      if (domain == CORE) reset_model();
      #(0.001);
      force_domain(domain, 0);
      if (domain != CORE) wait (expect_low[domain] == 0);
      queue_access(access, sequence_numbers);
      first_taken = cycle + 1;
    end
    wait (core_in_reset == 0);
    @(tick);
    reset_marker = 0;
    if (domain < 0 || domain == CORE) first_taken = free_from_cycle;
    settle(400);

    // Each response leaves at the fixed latency, and the first command went
    // in on the first cycle out of reset
    foreach (sequence_numbers[i]) begin
      fxs_response response;
      response = scoreboard.by_sequence[sequence_numbers[i]];
      if (response == null || !response.seen || response.sequence_number != sequence_numbers[i]) begin
        error($sformatf("first access: no response to command %0d of the %s", i, access_name(access)));
      end else begin
        if (response.seen_cycle - response.in_cycle != LATENCY)
          error($sformatf("first access: response %0d of the %s took %0d cycles", i, access_name(access),
                          response.seen_cycle - response.in_cycle));
        if (i == 0 && access <= ACCESS_READ && !pauses(domain) && response.in_cycle != first_taken)
          error($sformatf("first access: %s offered in cycle %0d, the first out of reset is %0d",
                          access_name(access), response.in_cycle, first_taken));
      end
    end
  endtask

  task automatic first_access_set(string kind, int domain, bit light);
    for (int a = 0; a < 4; a++) begin
      first_access(kind, domain, access_e'(a));
      if (domain < 0 || domain == CORE) traffic(light, 1, 60);
      else begin
        traffic_on = 1;
        cycles(60);
      end
    end
  endtask

  task automatic test_resetfirst();
    power_up(1);
    traffic(0, 1, 100);
    first_access_set("rst_n in hi", -1, 0);
    for (int d = 0; d < 4; d++) first_access_set($sformatf("%s domain reset in hi", domain_name(d)), d, 0);
    drain();
    switch_clock(1, 0, offset_of(2), request_of(2, HI), "hi to lo");
    traffic(0, 0, 100);
    first_access_set("rst_n in lo", -1, 0);
    for (int d = 0; d < 4; d++) first_access_set($sformatf("%s domain reset in lo", domain_name(d)), d, 0);
    drain();
    switch_clock(1, 1, offset_of(7), request_of(7, LO), "into shift");
    traffic(1, 0, 40);
    first_access_set("rst_n in test mode", -1, 1);
    for (int d = 0; d < 3; d++) first_access_set($sformatf("%s domain reset in test mode", domain_name(d)), d, 1);
    drain();
    switch_clock(0, 0, offset_of(11), request_of(11, SCAN), "out of shift");
    traffic(0, 0, 100);
    drain();
  endtask

  // Run: resetmin
  task automatic all_domains_pulse(string label);
    progress($sformatf("every domain reset together, each at its minimum (%s)", label));
    off_grid();
    for (int d = 0; d < 4; d++) force_domain(d, 1);
    reset_model();
    allowed = 0;
    #(0.001);
    for (int d = 0; d < 4; d++) force_domain(d, 0);
    wait (expect_low[selected()] == 0);
    allowed = 1 << selected();
    wait (expect_low[HI] == 0 && expect_low[LO] == 0 && expect_low[SCAN] == 0);
    wait_core_out_of_reset();
  endtask

  task automatic after_min_reset(bit light);
    check_reset_registers(0, 7);
    read_known_calendars(4);
    traffic(light, 1, 120);
  endtask

  task automatic test_resetmin();
    progress("power-up from an unknown state in functional mode at the minimum length");
    power_up(0);
    after_min_reset(0);
    for (int rate = 0; rate < 2; rate++) begin
      string name;
      name = rate ? "lo" : "hi";
      if (rate == 1) begin
        drain();
        switch_clock(1, 0, offset_of(4), request_of(4, HI), "hi to lo");
      end
      mid_traffic();
      reset_pulse(RESET_NS, {name, ", every domain together"});
      after_min_reset(0);
      for (int d = 0; d < 4; d++) begin
        mid_traffic();
        domain_pulse(d, 0.001, $sformatf("%s, shortest pulse", name));
        if (d == CORE) after_min_reset(0);
        else cycles(150);
      end
      mid_traffic();
      all_domains_pulse(name);
      after_min_reset(0);
    end
    drain();
    switch_clock(1, 1, offset_of(12), request_of(12, LO), "into shift");
    traffic(1, 0, 40);
    mid_traffic(40);
    reset_pulse(RESET_TEST_NS, "test mode, every domain together");
    after_min_reset(1);
    for (int d = 0; d < 3; d++) begin
      mid_traffic(40);
      domain_pulse(d, 0.001, "test mode, shortest pulse");
      cycles(60);
    end
    drain();
    switch_clock(0, 0, offset_of(13), request_of(13, SCAN), "out of shift");
    traffic(0, 0, 100);
    drain();
  endtask

  // Run: resetrandom
  // The design starts from whatever state the simulator gives it, with
  // rst_n low from power-on as the integration notes ask, and must come out
  // of a reset at its minimum length with every control output at its reset
  // value.
  task automatic test_resetrandom();
    string start;
    int which;
    if (!$value$plusargs("start=%s", start)) start = "hi";
    which = start == "lo" ? LO : start == "test" ? SCAN : HI;
    rate_sel = which == LO;
    test_mode = which == SCAN;
    power_on_reset();
    model.reset();
    model.forget_calendars();
    progress($sformatf("random start in %s", clock_name(which)));
    #(which == SCAN ? RESET_TEST_NS : RESET_NS);
    control_check_on = 1;
    release_check_on = 1;
    source_check_on = 1;
    phase_check_on = 1;
    allowed = 1 << which;
    check_control_outputs("in reset");
    checking = 1;
    feed_on = 1;
    release_rst_n();
    wait_core_out_of_reset();
    check_control_outputs("after reset");
    progress("every register of every instance");
    check_reset_registers(0, 15);
    if (which == SCAN) begin
      drain();
      switch_clock(0, 0, offset_of(1), request_of(1, SCAN), "out of shift");
    end
    traffic(0, 1, 300);
    mid_traffic();
    reset_pulse(RESET_NS, "second reset");
    check_control_outputs("after the second reset");
    after_min_reset(0);
    drain();
  endtask

  // With +inject=known the check reads two bits of out_data instead, which
  // are not reset
  function void check_control_outputs(string label);
    logic [1:0] flags;
    string names;
    flags = {out_valid, out_resp};
    names = "out_valid and out_resp";
    if (inject == "known") begin
      flags = out_data[1:0];
      names = "out_data[1:0]";
    end
    if (flags !== 2'b00) error($sformatf("control output: %s %b %s", names, flags, label));
    if (scan_out !== '0) error($sformatf("control output: scan_out %h %s", scan_out, label));
    if (core_clk !== 1'b0 && core_clk !== 1'b1) error($sformatf("control output: core_clk %b %s", core_clk, label));
  endfunction

  // Run: resettransfer
  // rst_n falls at each step of a clock switch; the block must come up on
  // the clock selected when rst_n rises and pass traffic.
  task automatic reset_in_switch(bit to_rate_sel, bit to_test_mode, real at_ns, string kind);
    int old;
    int target;
    old = selected();
    target = to_test_mode ? SCAN : (to_rate_sel ? LO : HI);
    off_grid();
    switch_old = old;
    switch_new = target;
    switch_done = -1.0;
    allowed = (1 << old) | (1 << target);
    rate_sel = to_rate_sel;
    test_mode = to_test_mode;
    #(at_ns);
    assert_rst_n();
    #(to_test_mode ? RESET_TEST_NS : RESET_NS);
    release_rst_n();
    wait_core_out_of_reset();
    expect_true(selected() == target, "selection kept");
    nop_latency();
    traffic(1, 1, 40);
    drain();
  endtask

  task automatic sweep_switch(bit to_rate_sel, bit to_test_mode, bit back_rate_sel, real step_ns, real span_ns,
                              string kind);
    int steps;
    steps = $ceil(span_ns / step_ns) + 1;
    progress($sformatf("%s: rst_n at %0d steps of %0.4f ns across the switch", kind, steps, step_ns));
    for (int j = 0; j < steps; j++) begin
      reset_in_switch(to_rate_sel, to_test_mode, whole_ps(j * step_ns), kind);
      switch_clock(back_rate_sel, 0, offset_of(j % OFFSETS), request_of(j % OFFSETS, selected()),
                   to_test_mode ? "out of shift" : (back_rate_sel ? "hi to lo" : "lo to hi"));
      nop_latency();
    end
  endtask

  task automatic test_resettransfer();
    real half_hi;
    half_hi = period_of(HI) / 2.0;
    power_up(1);
    traffic(1, 1, 60);
    drain();
    sweep_switch(1, 0, 0, half_hi, SWITCH_CYCLES * period_of(LO) + period_of(LO), "hi to lo");
    switch_clock(1, 0, offset_of(3), request_of(3, HI), "hi to lo");
    sweep_switch(0, 0, 1, half_hi, SWITCH_CYCLES * period_of(LO) + period_of(LO), "lo to hi");
    switch_clock(0, 0, offset_of(6), request_of(6, LO), "lo to hi");
    sweep_switch(0, 1, 0, period_of(SCAN) / 4.0, SWITCH_CYCLES * period_of(SCAN) + period_of(SCAN), "hi into shift");
    switch_clock(0, 1, offset_of(8), request_of(8, HI), "into shift");
    sweep_switch_out(0, period_of(SCAN) / 4.0, SWITCH_CYCLES * period_of(SCAN) + period_of(SCAN), "shift out to hi");
    switch_clock(0, 0, offset_of(10), request_of(10, SCAN), "out of shift");
    traffic(0, 1, 200);
    drain();
  endtask

  // Switches out of test mode start from test mode each time
  task automatic sweep_switch_out(bit to_rate_sel, real step_ns, real span_ns, string kind);
    int steps;
    steps = $ceil(span_ns / step_ns) + 1;
    progress($sformatf("%s: rst_n at %0d steps of %0.4f ns across the switch", kind, steps, step_ns));
    for (int j = 0; j < steps; j++) begin
      reset_in_switch(to_rate_sel, 0, whole_ps(j * step_ns), kind);
      switch_clock(to_rate_sel, 1, offset_of(j % OFFSETS), request_of(j % OFFSETS, selected()), "into shift");
      nop_latency();
    end
  endtask

  // Results
  function automatic void report_results();
    string kinds[$] = '{"hi to lo", "lo to hi", "into shift", "out of shift"};
    if (phase_min[1] < 1.0e8) $display("RESULT core_clk_min_high_phase %0.1f ps", phase_min[1] * 1000.0);
    if (phase_min[0] < 1.0e8) $display("RESULT core_clk_min_low_phase %0.1f ps", phase_min[0] * 1000.0);
    if (phase_min[1] < 1.0e8) progress($sformatf("shortest high phase at %s", phase_min_where[1]));
    if (phase_min[0] < 1.0e8) progress($sformatf("shortest low phase at %s", phase_min_where[0]));
    foreach (kinds[i]) begin
      string name;
      name = kinds[i];
      foreach (name[c]) if (name[c] == " ") name[c] = "_";
      if (switch_worst.exists(kinds[i])) $display("RESULT switch_%s_worst %0.3f ns", name, switch_worst[kinds[i]]);
    end
    if (switch_count > 0 && test_name == "clockswitch") $display("RESULT switch_phase_offsets %0d count", OFFSETS);
    if (switch_count > 0) begin
      $display("RESULT switch_worst_slow_cycles %0.2f cycles", switch_worst_cycles);
      $display("RESULT switches %0d count", switch_count);
    end
    if (release_cycles_worst[HI] > 0) $display("RESULT core_release_hi_worst %0d cycles", release_cycles_worst[HI]);
    if (release_cycles_worst[LO] > 0) $display("RESULT core_release_lo_worst %0d cycles", release_cycles_worst[LO]);
    if (reset_count > 0) $display("RESULT resets %0d count", reset_count);
  endfunction

  task automatic finish_run();
    if (checking) scoreboard.final_check();
    report_results();
    progress($sformatf("%0d data beats and %0d responses checked, %0d cancelled rounds", scoreboard.data_beats,
                       scoreboard.response_beats, scoreboard.cancelled));
    progress($sformatf("model: %0d rounds stored, %0d released, %0d flushes, %0d errors", model.rounds_stored,
                       model.rounds_released, model.flush_count, model.errors));
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : watchdog
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 2000.0;
    #(limit_us * 1000.0);
    error($sformatf("watchdog: run did not finish in %0.0f us", limit_us));
    report_results();
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("inject=%s", inject));
    model.name = test_name;
    if (inject != "") progress($sformatf("injected fault: %s", inject));
    if (inject == "hang") begin
      rst_n = 1'b0;
      wait (0);
    end
    case (test_name)
      "clockswitch": test_clockswitch();
      "resetalone": test_resetalone();
      "resetfirst": test_resetfirst();
      "resetmin": test_resetmin();
      "resetrandom": test_resetrandom();
      "resettransfer": test_resettransfer();
      default: error($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
