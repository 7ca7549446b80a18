// Group scheduler and release arbiter

module fxs_scheduler #(
  parameter int NUM_GROUPS = 16
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          c3_data_beat,
  input  logic          c6_cfg,
  input  logic [15:0]   cfg_enable,
  input  logic [63:0]   cfg_group,
  input  logic [63:0]   cfg_rank,
  input  logic [95:0]   inst_rounds,
  input  logic [15:0]   inst_nonempty,
  input  logic [47:0]   head_hold,
  input  logic [47:0]   head_pop,
  input  logic [1:0]    bank_fuller,
  input  logic [1:0]    bank_high,
  input  logic          c5_overflow,
  input  logic [3:0]    c5_overflow_inst,
  output logic [15:0]   c6_grant,
  output logic          c6_grant_read,
  output logic          c6_read_bank,
  output logic          c12_release,
  output logic [255:0]  inst_flushes,
  output logic [15:0]   grp_aligned_inst,
  output logic [15:0]   deferred_count,
  output logic          back_empty
);

  // Release pipeline stages, cycles 7 to 12
  localparam int STAGES = 6;

  // Configuration as seen by the engines, one cycle behind the registers
  logic [15:0] enable_q;
  logic [3:0]  group_q [16];
  logic [63:0] rank_copy [4];
  logic [15:0] member [16];
  logic [15:0] member_next [16];
  logic [4:0]  count_next [16];
  logic [15:0] left_event;

  // Per-instance state
  logic [5:0]  discard_count [16];
  logic [5:0]  count_discarded [16];
  logic [5:0]  count_kept [16];
  logic [5:0]  rounds [16];
  logic [15:0] discarding;
  logic [15:0] discarding_next;
  logic [15:0] disabled;
  logic [15:0] added;
  logic [15:0] flush_inst;
  logic [15:0] same_group_next [16];
  logic [15:0] inst_aligned;
  logic [15:0] aligned_after;
  logic [15:0] aligned_now;
  logic [15:0] inst_misaligned;
  logic [15:0] inst_flushed;
  logic [15:0] discard_request;
  logic [15:0] discard_pick;
  logic [15:0] discard_above;
  logic [15:0] discard_grant;
  logic [15:0] discard_hold;
  logic [15:0] discard_granted;
  logic [15:0] present_hold;
  logic [15:0] all_hold;
  logic [15:0] none_hold;
  logic [15:0] bank_hold;
  logic [15:0] present_pop;
  logic [15:0] all_pop;
  logic [15:0] none_pop;
  logic [15:0] bank_pop;
  logic [15:0] rank_first [4];
  logic [15:0] rank_second [4];
  logic [3:0]  match_group [16];
  logic [15:0] engine_above;
  logic [15:0] mask_any;
  logic [15:0] mask_bank0;
  logic [15:0] mask_bank1;
  logic [15:0] flush_bump;
  logic [15:0] flush_count [16];
  logic [15:0] flush_low_full;
  logic [15:0] flush_high_full;
  logic        deferred_low_full;
  logic        deferred_high_full;

  // Per-engine state, padded to sixteen so any group id indexes safely
  logic [15:0] candidate [16];
  logic [15:0] flush_event;
  logic [15:0] flush_group;
  logic [15:0] added_event;
  logic [15:0] added_group;
  logic [15:0] aligned;
  logic [15:0] aligned_next;
  logic [15:0] misaligned;
  logic [15:0] request;
  logic [15:0] request_bank0;
  logic [15:0] request_bank1;
  logic [15:0] in_bank0;
  logic [15:0] in_bank1;
  logic [15:0] winner_any;
  logic [15:0] winner_bank0;
  logic [15:0] winner_bank1;
  logic [15:0] winner;
  logic        any_bank0;
  logic        any_bank1;
  logic        take_any;
  logic        take_bank0;
  logic        take_bank1;
  logic [15:0] engine_granted;
  logic [15:0] priority_mask;
  logic [3:0]  winner_group;
  logic [15:0] read_grant;
  logic [3:0]  read_group [16];
  logic [15:0] member_request;
  logic [15:0] member_request_bank0;
  logic [15:0] member_request_bank1;
  logic [15:0] read_any;
  logic [15:0] read_bank0;
  logic [15:0] read_bank1;
  logic        block_bank0;
  logic        block_bank1;
  logic        any_request;
  logic        any_discard;
  logic        any_read;
  logic        read_slot;
  logic        deferred_now;

  // Release pipeline
  logic [STAGES-1:0] stage_present;
  logic [STAGES-1:0] stage_read;
  logic [3:0]        stage_group [STAGES - 1];

  // Pick round robin, starting above the last one granted
  // The bits above come first in one 32-bit search, folded at the end.
  function automatic logic [15:0] next_in_turn(input logic [15:0] bits, input logic [15:0] above);
    logic [31:0] order;
    logic [31:0] ahead;
    logic [31:0] picked;
    order = {bits, bits & above};
    ahead = {order[30:0], 1'b0};
    ahead = ahead | {ahead[30:0], 1'b0};
    ahead = ahead | {ahead[29:0], 2'b0};
    ahead = ahead | {ahead[27:0], 4'b0};
    ahead = ahead | {ahead[23:0], 8'b0};
    ahead = ahead | {ahead[15:0], 16'b0};
    picked = order & ~ahead;
    return picked[31:16] | picked[15:0];
  endfunction

  // Follow the configuration one cycle late
  // The rank is registered one cycle after the enable and group it orders, so
  // the members are built from the delayed copies to change with their ranks.
  // The members of the next cycle are registered straight from the
  // configuration, and their count follows the single member that a
  // configuration beat can add or remove.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
      for (int c = 0; c < 4; c++) begin
        rank_copy[c] <= '0;
      end
      for (int i = 0; i < 16; i++) begin
        group_q[i] <= '0;
      end
      for (int g = 0; g < 16; g++) begin
        member_next[g] <= '0;
        member[g] <= '0;
        count_next[g] <= '0;
      end
    end else begin
      enable_q <= cfg_enable;
      for (int c = 0; c < 4; c++) begin
        rank_copy[c] <= cfg_rank;
      end
      for (int i = 0; i < 16; i++) begin
        group_q[i] <= cfg_group[4 * i +: 4];
      end
      for (int g = 0; g < 16; g++) begin
        for (int i = 0; i < 16; i++) begin
          member_next[g][i] <= g < NUM_GROUPS && cfg_enable[i] && cfg_group[4 * i +: 4] == 4'(g);
        end
        member[g] <= member_next[g];
        if (added_event[g] && g < NUM_GROUPS) begin
          count_next[g] <= count_next[g] + 5'd1;
        end else if (left_event[g] && g < NUM_GROUPS) begin
          count_next[g] <= count_next[g] - 5'd1;
        end
      end
    end
  end

  // Detect membership changes
  assign disabled = enable_q & ~cfg_enable;
  assign added = ~enable_q & cfg_enable;

  // Collect flushes and new members per group
  always_comb begin
    flush_event = '0;
    added_event = '0;
    left_event = '0;
    for (int i = 0; i < 16; i++) begin
      flush_inst[i] = disabled[i] || (c5_overflow && c5_overflow_inst == 4'(i));
      for (int g = 0; g < 16; g++) begin
        if (flush_inst[i] && group_q[i] == 4'(g)) begin
          flush_event[g] = 1'b1;
        end
        if (added[i] && cfg_group[4 * i +: 4] == 4'(g)) begin
          added_event[g] = 1'b1;
        end
        if (disabled[i] && group_q[i] == 4'(g)) begin
          left_event[g] = 1'b1;
        end
      end
    end
  end

  // Find, for each instance's group of the next cycle, the instances that
  // flush it now, so a flush reaches the instance without a 16-way select
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        same_group_next[i][j] = cfg_group[4 * i +: 4] == match_group[j];
      end
    end
  end

  // Apply them one cycle later, to keep the decode out of the grant
  // A flush thus acts when its overflowing round or configuration beat is in
  // cycle 6, and cancels the group's reads then in cycles 7 to 12.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_group <= '0;
      added_group <= '0;
    end else begin
      flush_group <= flush_event;
      added_group <= added_event;
    end
  end

  // Find the first and second members of every group once
  for (genvar i = 0; i < 16; i++) begin : gen_rank
    for (genvar c = 0; c < 4; c++) begin : gen_copy
      assign rank_first[c][i] = rank_copy[c][4 * i +: 4] == 4'd0;
      assign rank_second[c][i] = rank_copy[c][4 * i +: 4] == 4'd1;
    end
  end

  // Split the queue heads of the next cycle, without and with a read now
  // Each engine chooses between the two for its own candidate, so no head
  // passes through a select shared by all the engines.
  for (genvar i = 0; i < 16; i++) begin : gen_head
    logic flag_pop;
    logic flag_hold;

    assign present_hold[i] = head_hold[3 * i];
    assign flag_hold = head_hold[3 * i + 1];
    assign bank_hold[i] = head_hold[3 * i + 2];
    assign present_pop[i] = head_pop[3 * i];
    assign flag_pop = head_pop[3 * i + 1];
    assign bank_pop[i] = head_pop[3 * i + 2];
    assign all_hold[i] = present_hold[i] && flag_hold;
    assign none_hold[i] = present_hold[i] && !flag_hold;
    assign all_pop[i] = present_pop[i] && flag_pop;
    assign none_pop[i] = present_pop[i] && !flag_pop;
  end

  // Run one readiness engine per group
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : gen_engine
    fxs_group_engine u_engine (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .member       (member[g]),
      .member_next  (member_next[g]),
      .count_next   (count_next[g]),
      .rank         (rank_copy[g / 4]),
      .rank_first   (rank_first[g / 4]),
      .rank_second  (rank_second[g / 4]),
      .present_hold    (present_hold),
      .all_hold        (all_hold),
      .none_hold       (none_hold),
      .bank_hold       (bank_hold),
      .present_pop     (present_pop),
      .all_pop         (all_pop),
      .none_pop        (none_pop),
      .bank_pop        (bank_pop),
      .discarding_next (discarding_next),
      .discard_grant (discard_grant),
      .flush        (flush_group[g]),
      .flush_next   (flush_event[g]),
      .added        (added_group[g]),
      .added_next   (added_event[g]),
      .granted      (engine_granted[g]),
      .request      (request[g]),
      .request_bank0 (request_bank0[g]),
      .request_bank1 (request_bank1[g]),
      .candidate    (candidate[g]),
      .aligned      (aligned[g]),
      .aligned_next (aligned_next[g]),
      .misaligned   (misaligned[g])
    );
  end

  // Leave unbuilt groups idle
  for (genvar g = NUM_GROUPS; g < 16; g++) begin : gen_unbuilt
    assign request[g] = 1'b0;
    assign request_bank0[g] = 1'b0;
    assign request_bank1[g] = 1'b0;
    assign candidate[g] = '0;
    assign aligned[g] = 1'b0;
    assign aligned_next[g] = 1'b0;
    assign misaligned[g] = 1'b0;
  end

  // Prepare the discards of the next cycle, without and with a discard now
  // The registered request then only selects a pick in the grant cycle. A
  // read grant comes too late to select, so a disabled instance is taken one
  // cycle late from the registered enable, when no read can have met it.
  // The alignment is taken one cycle late too. A group that has just aligned
  // holds only flagged heads, which are not discarded, and one that has just
  // restarted begins its discards a cycle later.
  for (genvar i = 0; i < 16; i++) begin : gen_instance
    logic discarding_hold;
    logic discarding_granted;

    assign rounds[i] = inst_rounds[6 * i +: 6];
    assign discarding[i] = discard_count[i] != 6'd0;
    assign inst_misaligned[i] = enable_q[i] && misaligned[group_q[i]];
    assign aligned_after[i] = aligned_next[cfg_group[4 * i +: 4]];
    assign aligned_now[i] = aligned[group_q[i]];
    assign discarding_hold = inst_flushed[i] ? rounds[i] != 6'd0 : discarding[i];
    assign discarding_granted = inst_flushed[i] ? rounds[i] > 6'd1 : discard_count[i] > 6'd1;
    assign count_discarded[i] = inst_flushed[i] ? rounds[i] - 6'd1 : (discarding[i] ? discard_count[i] - 6'd1 : discard_count[i]);
    assign count_kept[i] = inst_flushed[i] ? rounds[i] : discard_count[i];
    assign discarding_next[i] = discard_grant[i] ? (inst_flushed[i] ? rounds[i] > 6'd1 : discard_count[i] > 6'd1) : (inst_flushed[i] ? rounds[i] != 6'd0 : discarding[i]);
    assign discard_hold[i] = head_hold[3 * i] && (discarding_hold || !enable_q[i] || (!inst_aligned[i] && !head_hold[3 * i + 1]));
    assign discard_granted[i] = head_pop[3 * i] && (discarding_granted || !enable_q[i] || (!inst_aligned[i] && !head_pop[3 * i + 1]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_request <= '0;
      inst_aligned <= '0;
      inst_flushed <= '0;
    end else begin
      inst_aligned <= aligned_after;
      // A flush takes the count of the rounds that each member of its group
      // holds, and that of the disabled member too, so that those rounds are
      // discarded even when the member is enabled again, in any group, before
      // its discards end.
      for (int i = 0; i < 16; i++) begin
        inst_flushed[i] <= disabled[i] || (cfg_enable[i] && (flush_inst & same_group_next[i]) != 16'd0);
      end
      for (int i = 0; i < 16; i++) begin
        if (discard_grant[i]) begin
          discard_request[i] <= discard_granted[i];
        end else begin
          discard_request[i] <= discard_hold[i];
        end
      end
    end
  end

  assign grp_aligned_inst = inst_aligned;

  // Take discards round robin, starting above the last instance discarded
  // Lowest first would serve the members of a large flushing group one after
  // the other, and the last ones would overflow while they wait.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_above <= '0;
    end else if (any_discard) begin
      discard_above <= ~((discard_grant << 1) - 16'd1);
    end
  end

  // Give a discard only a slot that no engine asks to read
  // The engine requests are registers, so the discard grant does not wait
  // for the read decision of its own cycle.
  assign any_request = request != 16'd0;
  assign discard_pick = next_in_turn(discard_request, discard_above);
  assign discard_grant = (c6_cfg || any_request) ? 16'd0 : discard_pick;
  assign any_discard = discard_request != 16'd0 && !c6_cfg && !any_request;

  // Pick a read under the bank rules
  // Rule 3 prefers the reads of the fuller bank and rule 4 blocks every read
  // of one bank at once, so the winners among all reads and among the reads
  // of each bank are found side by side, and the bank state only selects.
  assign in_bank1 = request_bank1;
  assign in_bank0 = request_bank0;
  assign any_bank0 = in_bank0 != 16'd0;
  assign any_bank1 = in_bank1 != 16'd0;
  assign winner_any = next_in_turn(request, priority_mask);
  assign winner_bank0 = next_in_turn(in_bank0, priority_mask);
  assign winner_bank1 = next_in_turn(in_bank1, priority_mask);
  assign block_bank0 = c3_data_beat && bank_high[1];
  assign block_bank1 = c3_data_beat && bank_high[0];
  assign take_bank1 = read_slot && !block_bank1 && (block_bank0 || (bank_fuller[1] && any_bank1) || (bank_fuller[0] && !any_bank0));
  assign take_bank0 = read_slot && !block_bank0 && (block_bank1 || (bank_fuller[0] && any_bank0) || (bank_fuller[1] && !any_bank1));
  assign take_any = read_slot && !block_bank0 && !block_bank1 && !bank_fuller[0] && !bank_fuller[1];
  assign winner = (take_bank1 ? winner_bank1 : 16'd0) | (take_bank0 ? winner_bank0 : 16'd0) | (take_any ? winner_any : 16'd0);
  assign any_read = (take_bank1 && any_bank1) || (take_bank0 && any_bank0) || (take_any && request != 16'd0);

  // Give the slot to a configuration beat, then reads, then discards
  assign read_slot = !c6_cfg;
  assign engine_granted = winner;

  always_comb begin
    winner_group = '0;
    for (int g = 0; g < 16; g++) begin
      if (winner[g]) begin
        winner_group = winner_group | 4'(g);
      end
    end
  end

  // Grant the read to the instance whose engine wins, found beside the engine
  // An instance wins when its engine asks for it and no engine ahead of its
  // own in the round-robin order asks too. This gives the same choice as the
  // engine winner without passing that winner through a 16-way select. The
  // groups for this take their own register copy, away from the membership.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (!rst_n) begin
        read_group[i] <= '0;
        match_group[i] <= '0;
      end else begin
        read_group[i] <= cfg_group[4 * i +: 4];
        match_group[i] <= cfg_group[4 * i +: 4];
      end
    end
  end

  // Register for each instance whether its engine lies above the last winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_above <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (c6_grant_read) begin
          engine_above[i] <= (winner & ((16'd1 << cfg_group[4 * i +: 4]) - 16'd1)) != 16'd0;
        end else begin
          engine_above[i] <= priority_mask[cfg_group[4 * i +: 4]];
        end
      end
    end
  end

  always_comb begin
    member_request = '0;
    member_request_bank0 = '0;
    member_request_bank1 = '0;
    for (int g = 0; g < 16; g++) begin
      member_request = member_request | (request[g] ? candidate[g] : 16'd0);
      member_request_bank0 = member_request_bank0 | (request_bank0[g] ? candidate[g] : 16'd0);
      member_request_bank1 = member_request_bank1 | (request_bank1[g] ? candidate[g] : 16'd0);
    end
  end

  for (genvar i = 0; i < 16; i++) begin : gen_read
    logic [15:0] lower;
    logic [15:0] ahead;

    assign lower = (16'd1 << read_group[i]) - 16'd1;

    assign ahead = engine_above[i] ? (priority_mask & lower) : (priority_mask | lower);
    assign read_any[i] = member_request[i] && (request & ahead) == 16'd0;
    assign read_bank0[i] = member_request_bank0[i] && (request_bank0 & ahead) == 16'd0;
    assign read_bank1[i] = member_request_bank1[i] && (request_bank1 & ahead) == 16'd0;
  end

  assign read_grant = (take_any ? read_any : 16'd0) | (take_bank0 ? read_bank0 : 16'd0) | (take_bank1 ? read_bank1 : 16'd0);

  assign c6_grant = read_grant | discard_grant;
  assign c6_grant_read = any_read;

  // Tell the allocation the bank of the read, from the bank picker that won
  // The allocation of the write sampled with this read needs it one cycle
  // later, and taking it from the granted head would put a 16-way select
  // behind the grant.
  assign c6_read_bank = take_bank1 || (take_any && (winner_any & request_bank1) != 16'd0);
  assign deferred_now = read_slot && request != 16'd0 && !any_read;

  // Move the round-robin pointer above the winner
  // Each picker's winner is turned into a mask before the bank state selects.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      mask_any[g] = (winner_any & ((16'd1 << g) - 16'd1)) != 16'd0;
      mask_bank0[g] = (winner_bank0 & ((16'd1 << g) - 16'd1)) != 16'd0;
      mask_bank1[g] = (winner_bank1 & ((16'd1 << g) - 16'd1)) != 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (c6_grant_read) begin
      priority_mask <= (take_any ? mask_any : 16'd0) | (take_bank0 ? mask_bank0 : 16'd0) | (take_bank1 ? mask_bank1 : 16'd0);
    end
  end

  // Count discards, flushes and deferred reads
  // A flush is counted one cycle after it is seen, off the engine's path.
  // The saturating counters carry from the low byte by a registered flag
  // that marks it full, so no carry runs through all sixteen bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred_count <= '0;
      deferred_low_full <= 1'b0;
      deferred_high_full <= 1'b0;
      flush_low_full <= '0;
      flush_high_full <= '0;
      for (int i = 0; i < 16; i++) begin
        discard_count[i] <= '0;
        flush_count[i] <= '0;
        flush_bump[i] <= 1'b0;
      end
    end else begin
      if (deferred_now && !(deferred_low_full && deferred_high_full)) begin
        deferred_count[7:0] <= deferred_count[7:0] + 8'd1;
        deferred_low_full <= deferred_count[7:0] == 8'hfe;
        if (deferred_low_full) begin
          deferred_count[15:8] <= deferred_count[15:8] + 8'd1;
          deferred_high_full <= deferred_count[15:8] == 8'hfe;
        end
      end
      for (int i = 0; i < 16; i++) begin
        if (discard_grant[i]) begin
          discard_count[i] <= count_discarded[i];
        end else begin
          discard_count[i] <= count_kept[i];
        end
        flush_bump[i] <= inst_misaligned[i] || (c5_overflow && c5_overflow_inst == 4'(i));
        if (flush_bump[i] && !(flush_low_full[i] && flush_high_full[i])) begin
          flush_count[i][7:0] <= flush_count[i][7:0] + 8'd1;
          flush_low_full[i] <= flush_count[i][7:0] == 8'hfe;
          if (flush_low_full[i]) begin
            flush_count[i][15:8] <= flush_count[i][15:8] + 8'd1;
            flush_high_full[i] <= flush_count[i][15:8] == 8'hfe;
          end
        end
      end
    end
  end

  for (genvar i = 0; i < 16; i++) begin : gen_flushes
    assign inst_flushes[16 * i +: 16] = flush_count[i];
  end

  // Carry released reads to the output, cancelling those of a flushed group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_present <= '0;
      stage_read <= '0;
    end else begin
      stage_present[0] <= c6_cfg || any_discard || any_read;
      stage_read[0] <= c6_grant_read;
      for (int s = 1; s < STAGES; s++) begin
        stage_present[s] <= stage_present[s - 1];
      end
      for (int s = 1; s < STAGES - 1; s++) begin
        stage_read[s] <= stage_read[s - 1] && !flush_group[stage_group[s - 1]];
      end

      // Cancel in the last stage a read whose group flushes in this cycle too
      // The release then leaves a register, because it enables the clock
      // gates of every output lane pair across the strip.
      stage_read[STAGES - 1] <= stage_read[STAGES - 2] && !flush_group[stage_group[STAGES - 2]]
                                && !flush_event[stage_group[STAGES - 2]];
    end
  end

  always_ff @(posedge clk) begin
    stage_group[0] <= winner_group;
    for (int s = 1; s < STAGES - 1; s++) begin
      stage_group[s] <= stage_group[s - 1];
    end
  end

  assign c12_release = stage_read[STAGES - 1];

  // Report an empty back end to the drain status
  assign back_empty = !c6_cfg && stage_present == '0 && inst_nonempty == 16'd0;

  // Check that every group is ranked densely from zero
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : gen_rank_check
    logic [15:0] ranks_used;
    logic [15:0] ranks_expected;

    always_comb begin
      ranks_used = '0;
      for (int i = 0; i < 16; i++) begin
        if (member[g][i]) begin
          ranks_used = ranks_used | (16'd1 << rank_copy[0][4 * i +: 4]);
        end
      end
    end

    assign ranks_expected = 16'((17'd1 << $countones(member[g])) - 17'd1);

    assert property (@(posedge clk) disable iff (!rst_n) ranks_used == ranks_expected);
    assert property (@(posedge clk) disable iff (!rst_n) !request[g] || (candidate[g] & inst_nonempty) != 16'd0);
  end

  // Flatten the register arrays that the checks read
  logic [63:0]  group_flat;
  logic [63:0]  read_group_flat;
  logic [63:0]  match_group_flat;
  logic [255:0] member_next_flat;
  logic [79:0]  count_next_flat;
  logic [255:0] flush_count_flat;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      group_flat[4 * i +: 4] = group_q[i];
      read_group_flat[4 * i +: 4] = read_group[i];
      match_group_flat[4 * i +: 4] = match_group[i];
      flush_count_flat[16 * i +: 16] = flush_count[i];
    end
    for (int g = 0; g < 16; g++) begin
      member_next_flat[16 * g +: 16] = member_next[g];
      count_next_flat[5 * g +: 5] = count_next[g];
    end
  end

  // Check the membership registers and counts
  // A count that follows single changes needs at most one enable change a cycle.
  assert property (@(posedge clk) disable iff (!rst_n) $countones(enable_q ^ cfg_enable) <= 1);

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : gen_member_check
    for (genvar i = 0; i < 16; i++) begin : gen_bit
      assert property (@(posedge clk) disable iff (!rst_n) member_next_flat[16 * g + i] == (enable_q[i] && group_flat[4 * i +: 4] == 4'(g)));
    end
    assert property (@(posedge clk) disable iff (!rst_n) 32'(count_next_flat[5 * g +: 5]) == $countones(member_next_flat[16 * g +: 16]));
  end

  // Check that a granted engine's candidate is the only candidate among its
  // members, so the engines' own head selects match one shared select
  logic [15:0] any_candidate;

  always_comb begin
    any_candidate = '0;
    for (int g = 0; g < 16; g++) begin
      any_candidate = any_candidate | candidate[g];
    end
  end

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : gen_candidate_check
    assert property (@(posedge clk) disable iff (!rst_n) !engine_granted[g] || (any_candidate & member_next[g]) == (candidate[g] & member_next[g]));
  end

  // Check the grant
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : gen_grant_check
    assert property (@(posedge clk) disable iff (!rst_n) !engine_granted[g] || (read_grant == candidate[g]));
  end
  assert property (@(posedge clk) disable iff (!rst_n) (read_grant != 16'd0) == (engine_granted != 16'd0));
  assert property (@(posedge clk) disable iff (!rst_n) (c6_grant & (c6_grant - 16'd1)) == 16'd0);
  assert property (@(posedge clk) disable iff (!rst_n) (winner & (winner - 16'd1)) == 16'd0);
  assert property (@(posedge clk) disable iff (!rst_n) (c6_grant & ~inst_nonempty) == 16'd0);
  assert property (@(posedge clk) disable iff (!rst_n) (discard_request & ~inst_nonempty) == 16'd0);
  assert property (@(posedge clk) disable iff (!rst_n) inst_aligned == aligned_now);
  for (genvar i = 0; i < 16; i++) begin : gen_group_check
    assert property (@(posedge clk) disable iff (!rst_n) read_group_flat[4 * i +: 4] == group_flat[4 * i +: 4] && match_group_flat[4 * i +: 4] == group_flat[4 * i +: 4]);
    assert property (@(posedge clk) disable iff (!rst_n) engine_above[i] == priority_mask[group_flat[4 * i +: 4]]);
  end
  assert property (@(posedge clk) disable iff (!rst_n) deferred_low_full == (deferred_count[7:0] == 8'hff) && deferred_high_full == (deferred_count[15:8] == 8'hff));
  for (genvar i = 0; i < 16; i++) begin : gen_flushed_check
    assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> inst_flushed[i] == ((enable_q[i] && flush_group[group_flat[4 * i +: 4]]) || $past(disabled[i])));
    assert property (@(posedge clk) disable iff (!rst_n) flush_low_full[i] == (flush_count_flat[16 * i +: 8] == 8'hff) && flush_high_full[i] == (flush_count_flat[16 * i + 8 +: 8] == 8'hff));
  end
  assert property (@(posedge clk) disable iff (!rst_n) !c6_cfg || c6_grant == 16'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !c6_grant_read || c6_grant != 16'd0);

endmodule
