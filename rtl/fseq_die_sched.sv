// Die scheduler: one grant a cycle among the 64 descriptor slots, to the oldest ready descriptor at the
// highest ready level, where ready means staged, above its die's ceiling and holding a queue credit.
// The held descriptors sit in a queue of 64 entries, packed at the front in grant order (level
// descending, then intake order), so the winner is the first ready entry. An intake goes in behind
// the last entry at or above its level, and a grant takes its entry out while the entries behind it
// move up one, both in the same cycle.
module fseq_die_sched
  import fseq_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic grant_enable,
  input  logic new_valid,
  input  logic [5:0] new_slot,
  input  logic [1:0] new_level,
  input  logic [GLOBAL_DIES-1:0] new_die,
  input  logic new_host_read,
  input  logic new_holds_ceiling,
  input  logic [1:0] new_ceiling,
  input  logic new_staged,
  input  logic staged_valid,
  input  logic [5:0] staged_slot,
  input  logic [GLOBAL_DIES-1:0] evt_dequeue,
  input  logic [GLOBAL_DIES-1:0] evt_suspend,
  input  logic [2*GLOBAL_DIES-1:0] evt_ceiling,
  output logic grant_valid,
  output logic [5:0] grant_slot,
  output logic [LEVELS*GLOBAL_DIES-1:0] ceiling_mask,
  output logic [GLOBAL_DIES-1:0] protocol_error
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int DIE_BITS = $clog2(GLOBAL_DIES);
  localparam int LEVEL_BITS = $clog2(LEVELS);
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int PREFIX_STAGES = $clog2(SLOTS);

  // Queue entry
  // reach[l] is set when the entry holds a ceiling at or above level l.
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic host_read;
    logic [LEVEL_BITS-1:0] level;
    logic [DIE_BITS-1:0] die;
    logic [LEVELS-1:0] reach;
  } entry_t;

  // Queue state, position 0 at the head
  entry_t entry_q [SLOTS];
  logic [SLOTS-1:0] valid_q;
  logic [SLOTS-1:0] staged_q;
  logic [SLOTS-1:0] ready_q;

  entry_t new_entry;
  logic [DIE_BITS-1:0] new_die_index;
  logic [SLOTS-1:0] staged_now;
  logic [SLOTS-1:0] ready_kept;
  logic [SLOTS-1:0] ready_taken;
  logic [SLOTS-1:0] ready_source;
  logic [SLOTS:0] ahead;

  // Die state
  // room[k] says that the die has at least 3 - k free queue entries once this cycle's dequeue is in.
  logic [LEVELS-1:0] mask_q [GLOBAL_DIES];
  logic [CREDIT_BITS-1:0] used_q [GLOBAL_DIES];
  logic [LEVELS-1:0] clear_bits [GLOBAL_DIES];
  logic [LEVELS-1:0] mask_kept [GLOBAL_DIES];
  logic [CREDIT_BITS-1:0] used_kept [GLOBAL_DIES];
  logic [LEVELS-1:0] blocked_kept [GLOBAL_DIES];
  logic [2:0] room [GLOBAL_DIES];

  logic [SLOTS-1:0] any_through;
  logic [SLOTS-1:0] any_before;
  logic [SLOTS-1:0] win;
  logic grant_any;
  logic [DIE_BITS-1:0] grant_die_index;
  logic [GLOBAL_DIES-1:0] grant_die;
  logic [LEVELS-1:0] grant_set;
  logic [LEVELS-1:0] grant_reach;
  logic [SLOT_BITS-1:0] grant_slot_next;

  // The queue needs no clock gate, so scan_en is left unread. The port stays for the top's instance.
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // New descriptor
  always_comb begin
    new_die_index = '0;
    for (int d = 0; d < GLOBAL_DIES; d++) begin
      new_die_index = new_die_index | ({DIE_BITS{new_die[d]}} & DIE_BITS'(d));
    end
  end

  assign new_entry.slot = new_slot;
  assign new_entry.host_read = new_host_read;
  assign new_entry.level = new_level;
  assign new_entry.die = new_die_index;

  for (genvar l = 0; l < LEVELS; l++) begin : gen_new_reach
    assign new_entry.reach[l] = new_holds_ceiling & (new_ceiling >= 2'(l));
  end

  // Die state after this cycle's events
  // Only a grant can still change it this cycle, and that is applied in each entry and in the die
  // update below.
  for (genvar d = 0; d < GLOBAL_DIES; d++) begin : gen_die_kept
    assign clear_bits[d] = {LEVELS{evt_suspend[d]}} & ({{(LEVELS-1){1'b0}}, 1'b1} << evt_ceiling[2*d +: 2]);
    assign mask_kept[d] = mask_q[d] & ~clear_bits[d];
    assign used_kept[d] = used_q[d] - CREDIT_BITS'(evt_dequeue[d]);

    always_comb begin
      for (int l = 0; l < LEVELS; l++) begin
        blocked_kept[d][l] = |(mask_kept[d] >> l);
      end
    end

    for (genvar k = 0; k < 3; k++) begin : gen_room
      assign room[d][k] = (int'(used_kept[d]) + 3 - k <= QUEUE_DEPTH);
    end
  end

  // Next readiness, kept and taken
  // The last credit of a die goes only to a host read. Taking a credit moves every threshold by one.
  for (genvar k = 0; k < SLOTS; k++) begin : gen_outcome
    logic [LEVELS-1:0] die_blocked;
    logic [2:0] die_room;
    logic able;

    assign staged_now[k] = staged_q[k] | (staged_valid & (entry_q[k].slot == staged_slot));
    assign die_blocked = blocked_kept[entry_q[k].die];
    assign die_room = room[entry_q[k].die];
    assign able = valid_q[k] & staged_now[k] & ~die_blocked[entry_q[k].level];
    assign ready_kept[k] = able & (die_room[1] | (die_room[2] & entry_q[k].host_read));
    assign ready_taken[k] = able & (die_room[0] | (die_room[1] & entry_q[k].host_read));
  end

  // Readiness of the intake
  // The new die's registers and event bits are picked first and decoded after, so this path does
  // not wait for the die flags that fan out to the 64 entries.
  logic [LEVELS-1:0] new_mask;
  logic [CREDIT_BITS-1:0] new_used;
  logic new_dequeue;
  logic new_suspend;
  logic [1:0] new_event_ceiling;
  logic [LEVELS-1:0] new_clear;
  logic new_blocked;
  logic [2:0] new_room;
  logic new_able;
  logic new_kept;
  logic new_taken;

  assign new_mask = mask_q[new_die_index];
  assign new_used = used_q[new_die_index];
  assign new_dequeue = evt_dequeue[new_die_index];
  assign new_suspend = evt_suspend[new_die_index];
  assign new_event_ceiling = evt_ceiling[2*new_die_index +: 2];
  assign new_clear = {LEVELS{new_suspend}} & ({{(LEVELS-1){1'b0}}, 1'b1} << new_event_ceiling);
  assign new_blocked = |((new_mask & ~new_clear) >> new_level);

  for (genvar k = 0; k < 3; k++) begin : gen_new_room
    assign new_room[k] = (int'(new_used) + 3 - k <= QUEUE_DEPTH + int'(new_dequeue));
  end

  assign new_able = new_staged & ~new_blocked;
  assign new_kept = new_able & (new_room[1] | (new_room[2] & new_host_read));
  assign new_taken = new_able & (new_room[0] | (new_room[1] & new_host_read));

  // First ready entry
  // any_through[k] is set when a ready entry lies at position k or ahead of it. It is a prefix OR
  // over the positions in six levels of two-input gates, which also gives every entry the
  // "winner lies ahead" term of its shift without waiting for the one-hot winner.
  logic [SLOTS-1:0] prefix [PREFIX_STAGES+1];

  assign prefix[0] = ready_q;

  for (genvar s = 0; s < PREFIX_STAGES; s++) begin : gen_prefix
    assign prefix[s+1] = prefix[s] | (prefix[s] << (1 << s));
  end

  assign any_through = prefix[PREFIX_STAGES];
  assign any_before = any_through << 1;
  assign win = ready_q & ~any_before;

  // Granted slot, die and ceiling
  // Each bit is a reduction over its column of the queue, which synthesis builds as a balanced tree;
  // an OR accumulated entry by entry stayed a chain of 64 through mapping. grant_set is the one bit
  // of grant_reach that the winner's ceiling sets. Grant enable is applied here and at the shift
  // rather than to readiness, which keeps it off the head of the grant loop.
  for (genvar b = 0; b < SLOT_BITS; b++) begin : gen_grant_slot
    logic [SLOTS-1:0] column;

    for (genvar k = 0; k < SLOTS; k++) begin : gen_column
      assign column[k] = entry_q[k].slot[b];
    end

    assign grant_slot_next[b] = |(win & column);
  end

  for (genvar b = 0; b < DIE_BITS; b++) begin : gen_grant_die
    logic [SLOTS-1:0] column;

    for (genvar k = 0; k < SLOTS; k++) begin : gen_column
      assign column[k] = entry_q[k].die[b];
    end

    assign grant_die_index[b] = |(win & column);
  end

  for (genvar l = 0; l < LEVELS; l++) begin : gen_grant_reach
    logic [SLOTS-1:0] column;

    for (genvar k = 0; k < SLOTS; k++) begin : gen_column
      assign column[k] = entry_q[k].reach[l];
    end

    assign grant_reach[l] = |(win & column);
  end

  assign grant_any = grant_enable & any_through[SLOTS-1];
  assign grant_die = {{(GLOBAL_DIES-1){1'b0}}, grant_any} << grant_die_index;
  assign grant_set = grant_reach & ~(grant_reach >> 1);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_slot <= '0;
    end else begin
      grant_valid <= grant_any;
      grant_slot <= grant_enable ? grant_slot_next : '0;
    end
  end

  // Readiness after the grant
  // Each entry compares the granted die with its own. The winner's own value is never used, because
  // the shift below always moves it out.
  for (genvar k = 0; k < SLOTS; k++) begin : gen_source
    logic die_granted;
    logic ceiling_blocks;

    assign die_granted = grant_any & (grant_die_index == entry_q[k].die);
    assign ceiling_blocks = grant_reach[entry_q[k].level];
    assign ready_source[k] = die_granted ? (ready_taken[k] & ~ceiling_blocks) : ready_kept[k];
  end

  logic new_die_granted;
  logic new_ready;

  assign new_die_granted = grant_any & (grant_die_index == new_die_index);
  assign new_ready = new_die_granted ? (new_taken & ~grant_reach[new_level]) : new_kept;

  // Insertion point
  // Levels fall along the queue, so the entries that stay ahead of the intake form a prefix, and
  // each entry finds the point from its own compare and its neighbours'.
  for (genvar k = 0; k < SLOTS; k++) begin : gen_ahead
    assign ahead[k] = valid_q[k] & (entry_q[k].level >= new_level);
  end

  assign ahead[SLOTS] = 1'b0;

  // Queue update
  // An entry takes the one behind it when the winner lies at or ahead of it and the intake goes
  // further back, the one ahead of it when the intake lies ahead and the winner does not, and the
  // intake when the point falls on it after the removal. The selects come from the prefix OR and
  // the level compares, so only the readiness data wait for the granted die.
  logic [SLOTS:0] valid_after;
  logic [SLOTS:0] staged_after;
  logic [SLOTS:0] ready_after;

  assign valid_after = {1'b0, valid_q};
  assign staged_after = {1'b0, staged_now};
  assign ready_after = {1'b0, ready_source};

  for (genvar k = 0; k < SLOTS; k++) begin : gen_entry
    localparam int BEHIND = (k + 1 < SLOTS) ? k + 1 : k;
    localparam int FRONT = (k > 0) ? k - 1 : k;

    logic ahead_front;
    logic winner_through;
    logic winner_before;
    logic take_behind;
    logic take_front;
    logic take_new;
    logic keep;
    entry_t entry_next;

    assign ahead_front = (k == 0) ? 1'b1 : ahead[FRONT];
    assign winner_through = grant_enable & any_through[k];
    assign winner_before = grant_enable & any_before[k];

    assign take_behind = winner_through & (~new_valid | ahead[k+1]);
    assign take_front = new_valid & ~ahead_front & ~winner_before;
    assign take_new = new_valid & ((ahead[k] & ~ahead[k+1] & winner_through) |
                                   (ahead_front & ~ahead[k] & ~winner_before));
    assign keep = ~(take_behind | take_front | take_new);

    assign entry_next = ({$bits(entry_t){take_behind}} & entry_q[BEHIND]) |
                        ({$bits(entry_t){take_front}} & entry_q[FRONT]) |
                        ({$bits(entry_t){take_new}} & new_entry) |
                        ({$bits(entry_t){keep}} & entry_q[k]);

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q[k] <= '0;
        valid_q[k] <= 1'b0;
        staged_q[k] <= 1'b0;
        ready_q[k] <= 1'b0;
      end else begin
        entry_q[k] <= entry_next;
        valid_q[k] <= (take_behind & valid_after[k+1]) | (take_front & valid_after[FRONT]) | take_new |
                      (keep & valid_after[k]);
        staged_q[k] <= (take_behind & staged_after[k+1]) | (take_front & staged_after[FRONT]) |
                       (take_new & new_staged) | (keep & staged_after[k]);
        ready_q[k] <= (take_behind & ready_after[k+1]) | (take_front & ready_after[FRONT]) |
                      (take_new & new_ready) | (keep & ready_after[k]);
      end
    end
  end

  // Die update
  for (genvar d = 0; d < GLOBAL_DIES; d++) begin : gen_die
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        mask_q[d] <= '0;
        used_q[d] <= '0;
        protocol_error[d] <= 1'b0;
      end else begin
        mask_q[d] <= mask_kept[d] | ({LEVELS{grant_die[d]}} & grant_set);
        used_q[d] <= used_kept[d] + CREDIT_BITS'(grant_die[d]);
        protocol_error[d] <= |(clear_bits[d] & ~mask_q[d]);
      end
    end

    assign ceiling_mask[LEVELS*d +: LEVELS] = mask_q[d];

    // A grant never sets a set bit, because readiness puts its ceiling above every bit held on the
    // die, so only a clear can raise protocol_error.
    assert property (@(posedge core_clk) disable iff (!rst_n) !(grant_die[d] && |(grant_set & mask_q[d])));
    assert property (@(posedge core_clk) disable iff (!rst_n) !(evt_dequeue[d] && used_q[d] == '0));
    assert property (@(posedge core_clk) disable iff (!rst_n) !(grant_die[d] && used_q[d] == CREDIT_BITS'(QUEUE_DEPTH)));
  end

  // Queue invariants
  logic [SLOTS-1:0] held_slots;
  logic slot_twice;

  always_comb begin
    held_slots = '0;
    slot_twice = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      slot_twice = slot_twice | (valid_q[k] & held_slots[entry_q[k].slot]);
      held_slots = held_slots | (SLOTS'(valid_q[k]) << entry_q[k].slot);
    end
  end

  assert property (@(posedge core_clk) disable iff (!rst_n) !(|(valid_q[SLOTS-1:1] & ~valid_q[SLOTS-2:0])));
  assert property (@(posedge core_clk) disable iff (!rst_n) !slot_twice);
  assert property (@(posedge core_clk) disable iff (!rst_n) !(|(ready_q & ~valid_q)));

  for (genvar k = 1; k < SLOTS; k++) begin : gen_sorted
    assert property (@(posedge core_clk) disable iff (!rst_n) !(valid_q[k] && entry_q[k].level > entry_q[k-1].level));
  end

  // Intake only into a free slot
  assert property (@(posedge core_clk) disable iff (!rst_n) !(new_valid && held_slots[new_slot]));

endmodule
