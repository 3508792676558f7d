// Lockstep bench of the die scheduler against its matrix-based reference copy
`timescale 1ns / 1ps

module sched_lockstep_tb;
  import fseq_pkg::*;

  localparam longint MAX_MISMATCHES = 10;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 core_clk = ~core_clk;

  // Shared stimulus
  logic scan_en = 1'b0;
  logic grant_enable = 1'b0;
  logic new_valid = 1'b0;
  logic [5:0] new_slot = '0;
  logic [1:0] new_level = '0;
  logic [GLOBAL_DIES-1:0] new_die = '0;
  logic new_host_read = 1'b0;
  logic new_holds_ceiling = 1'b0;
  logic [1:0] new_ceiling = '0;
  logic new_staged = 1'b0;
  logic staged_valid = 1'b0;
  logic [5:0] staged_slot = '0;
  logic [GLOBAL_DIES-1:0] evt_dequeue = '0;
  logic [GLOBAL_DIES-1:0] evt_suspend = '0;
  logic [2*GLOBAL_DIES-1:0] evt_ceiling = '0;

  // Outputs of the design and of the reference
  logic grant_valid;
  logic [5:0] grant_slot;
  logic [LEVELS*GLOBAL_DIES-1:0] ceiling_mask;
  logic [GLOBAL_DIES-1:0] protocol_error;
  logic reference_grant_valid;
  logic [5:0] reference_grant_slot;
  logic [LEVELS*GLOBAL_DIES-1:0] reference_ceiling_mask;
  logic [GLOBAL_DIES-1:0] reference_protocol_error;

  fseq_die_sched dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .grant_enable(grant_enable),
    .new_valid(new_valid),
    .new_slot(new_slot),
    .new_level(new_level),
    .new_die(new_die),
    .new_host_read(new_host_read),
    .new_holds_ceiling(new_holds_ceiling),
    .new_ceiling(new_ceiling),
    .new_staged(new_staged),
    .staged_valid(staged_valid),
    .staged_slot(staged_slot),
    .evt_dequeue(evt_dequeue),
    .evt_suspend(evt_suspend),
    .evt_ceiling(evt_ceiling),
    .grant_valid(grant_valid),
    .grant_slot(grant_slot),
    .ceiling_mask(ceiling_mask),
    .protocol_error(protocol_error)
  );

  fseq_die_sched_matrix reference (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .grant_enable(grant_enable),
    .new_valid(new_valid),
    .new_slot(new_slot),
    .new_level(new_level),
    .new_die(new_die),
    .new_host_read(new_host_read),
    .new_holds_ceiling(new_holds_ceiling),
    .new_ceiling(new_ceiling),
    .new_staged(new_staged),
    .staged_valid(staged_valid),
    .staged_slot(staged_slot),
    .evt_dequeue(evt_dequeue),
    .evt_suspend(evt_suspend),
    .evt_ceiling(evt_ceiling),
    .grant_valid(reference_grant_valid),
    .grant_slot(reference_grant_slot),
    .ceiling_mask(reference_ceiling_mask),
    .protocol_error(reference_protocol_error)
  );

  // What the bench knows of the scheduler, as the top tracks it
  bit held [SLOTS];
  bit staged [SLOTS];
  int slot_die [SLOTS];
  int held_count;
  int used [GLOBAL_DIES];

  // Traffic profile, drawn again at each phase
  int phase_left;
  int intake_odds;
  int stage_odds;
  int dequeue_odds;
  int suspend_odds;
  int toggle_odds;
  int unstaged_odds;
  int level_low;
  int level_high;
  int die_count;
  int die_base;

  // Counts
  longint compared;
  longint mismatches;
  longint grants;
  longint intakes;
  longint intake_with_grant;
  longint nearly_full;
  longint full;
  longint errors_seen;
  longint resets;
  bit intake_pending;

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int odds);
    return odds > 0 && $urandom_range(odds - 1) == 0;
  endfunction

  function automatic void new_phase();
    int kind;
    phase_left = pick(300, 6000);
    kind = pick(0, 5);

    // Queue kept close to full: grants wait on slow dequeues
    intake_odds = (kind <= 2) ? 1 : pick(1, 4);
    dequeue_odds = (kind <= 1) ? pick(20, 80) : pick(2, 12);
    stage_odds = pick(1, 6);
    suspend_odds = pick(2, 30);
    unstaged_odds = pick(2, 8);
    toggle_odds = (kind == 5) ? 2 : pick(0, 3) == 0 ? 0 : pick(4, 300);
    if (toggle_odds == 0) begin
      grant_enable = 1'b1;
    end

    // Mostly one or two levels, so that age decides within a level
    level_low = pick(0, 3);
    level_high = (pick(0, 3) == 0) ? pick(level_low, 3) : level_low;
    if (pick(0, 4) == 0) begin
      level_low = 0;
      level_high = 3;
    end

    // Few dies make the credits and ceilings bite
    die_count = (pick(0, 2) == 0) ? GLOBAL_DIES : pick(1, 4);
    die_base = pick(0, GLOBAL_DIES - die_count);
  endfunction

  function automatic void forget_all();
    for (int i = 0; i < SLOTS; i++) begin
      held[i] = 1'b0;
      staged[i] = 1'b0;
    end
    for (int d = 0; d < GLOBAL_DIES; d++) begin
      used[d] = 0;
    end
    held_count = 0;
    intake_pending = 1'b0;
  endfunction

  task automatic quiet();
    new_valid = 1'b0;
    staged_valid = 1'b0;
    evt_dequeue = '0;
    evt_suspend = '0;
  endtask

  task automatic compare();
    string what;
    what = "";
    if (grant_valid !== reference_grant_valid) begin
      what = $sformatf("grant_valid %b, reference %b", grant_valid, reference_grant_valid);
    end else if (grant_slot !== reference_grant_slot) begin
      what = $sformatf("grant_slot %0d, reference %0d", grant_slot, reference_grant_slot);
    end else if (ceiling_mask !== reference_ceiling_mask) begin
      what = $sformatf("ceiling_mask %h, reference %h", ceiling_mask, reference_ceiling_mask);
    end else if (protocol_error !== reference_protocol_error) begin
      what = $sformatf("protocol_error %h, reference %h", protocol_error, reference_protocol_error);
    end
    compared++;
    if (what != "") begin
      mismatches++;
      if (mismatches <= MAX_MISMATCHES) begin
        $display("  mismatch at cycle %0d with %0d slots held: %s", compared, held_count, what);
      end
    end
  endtask

  // Outputs of the last edge: a granted slot is free again and its die holds one more credit
  task automatic observe();
    if (grant_valid === 1'b1) begin
      grants++;
      if (intake_pending) begin
        intake_with_grant++;
      end
      held[grant_slot] = 1'b0;
      held_count--;
      used[slot_die[grant_slot]]++;
    end
    errors_seen += longint'($countones(protocol_error));
    if (held_count >= SLOTS - 4) begin
      nearly_full++;
    end
    if (held_count == SLOTS) begin
      full++;
    end
  endtask

  task automatic drive();
    int slot;
    int die;
    logic [1:0] level;
    int held_bits [$];
    opcode_t opcode;
    descriptor_t desc;

    // Intake into a free slot; a slot being granted now is still held
    new_valid = 1'b0;
    new_slot = 6'($urandom);
    new_level = 2'($urandom);
    new_die = GLOBAL_DIES'($urandom);
    new_host_read = 1'($urandom);
    new_holds_ceiling = 1'($urandom);
    new_ceiling = 2'($urandom);
    new_staged = 1'($urandom);
    if (held_count < SLOTS && chance(intake_odds)) begin
      slot = pick(0, SLOTS - 1);
      while (held[slot]) begin
        slot = (slot + 1) % SLOTS;
      end
      opcode = opcode_t'(pick(0, 3));
      die = die_base + pick(0, die_count - 1);
      level = 2'(pick(level_low, level_high));
      desc = '0;
      desc.slot = 6'(slot);
      desc.opcode = opcode;
      desc.level = level;
      desc.ceiling = 2'(pick(0, 3));
      new_valid = 1'b1;
      new_slot = desc.slot;
      new_level = desc.level;
      new_die = GLOBAL_DIES'(1) << die;
      new_host_read = !is_background(desc) && opcode == OP_READ;
      new_holds_ceiling = holds_ceiling(desc);
      new_ceiling = effective_ceiling(desc);
      new_staged = (opcode != OP_PROGRAM) || !chance(unstaged_odds);
      held[slot] = 1'b1;
      staged[slot] = new_staged;
      slot_die[slot] = die;
      held_count++;
      intakes++;
    end
    intake_pending = new_valid;

    // Staging of a held slot, mostly one still waiting for its data
    staged_valid = 1'b0;
    staged_slot = 6'($urandom);
    if (chance(stage_odds)) begin
      slot = pick(0, SLOTS - 1);
      for (int k = 0; k < SLOTS; k++) begin
        if (held[slot] && !(new_valid && new_slot == 6'(slot)) && (!staged[slot] || chance(8))) begin
          staged_valid = 1'b1;
          staged_slot = 6'(slot);
          staged[slot] = 1'b1;
          break;
        end
        slot = (slot + 1) % SLOTS;
      end
    end

    // Dequeues of dies with a used credit, and suspends of held ceilings
    evt_dequeue = '0;
    evt_suspend = '0;
    evt_ceiling = $urandom;
    for (int d = 0; d < GLOBAL_DIES; d++) begin
      if (used[d] > 0 && chance(dequeue_odds)) begin
        evt_dequeue[d] = 1'b1;
        used[d]--;
      end
      held_bits.delete();
      for (int c = 0; c < LEVELS; c++) begin
        if (ceiling_mask[LEVELS*d + c]) begin
          held_bits.push_back(c);
        end
      end
      if (held_bits.size() != 0 && chance(suspend_odds)) begin
        evt_suspend[d] = 1'b1;
        evt_ceiling[2*d +: 2] = 2'(held_bits[pick(0, held_bits.size() - 1)]);
      end else if (chance(2000)) begin
        evt_suspend[d] = 1'b1;
      end
    end

    if (chance(toggle_odds)) begin
      grant_enable = !grant_enable;
    end
  endtask

  initial begin
    int seed;
    longint cycles;
    seed = 1;
    cycles = 200000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    forget_all();
    new_phase();

    repeat (2) @(negedge core_clk);
    rst_n = 1'b1;
    grant_enable = 1'b1;

    while (compared < cycles && mismatches < MAX_MISMATCHES) begin
      @(negedge core_clk);
      compare();
      if (!rst_n) begin
        rst_n = 1'b1;
        continue;
      end
      observe();

      // A reset now and then, in mid-traffic
      if (chance(40000)) begin
        rst_n = 1'b0;
        resets++;
        forget_all();
        quiet();
        continue;
      end

      phase_left--;
      if (phase_left == 0) begin
        new_phase();
      end
      drive();
    end

    $display("seed %0d: %0d cycles compared, %0d grants, %0d intakes, %0d of them with a grant", seed, compared,
             grants, intakes, intake_with_grant);
    $display("  60 or more slots held %0d cycles, all 64 held %0d cycles, %0d protocol errors, %0d resets",
             nearly_full, full, errors_seen, resets);
    if (mismatches != 0 || grants == 0 || full == 0 || intake_with_grant == 0 || errors_seen == 0) begin
      $display("LOCKSTEP FAIL seed %0d: %0d mismatches", seed, mismatches);
      $fatal(1, "lockstep bench failed");
    end
    $display("LOCKSTEP PASS seed %0d", seed);
    $finish;
  end

endmodule
