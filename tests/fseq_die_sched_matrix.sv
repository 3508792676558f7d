// Reference copy of the die scheduler as built on the 64x64 priority matrix, for the lockstep bench
// Die scheduler: one grant a cycle among the 64 descriptor slots, to the oldest ready descriptor at the
// highest ready level, where ready means staged, above its die's ceiling and holding a queue credit.
// Each slot's readiness is a register. Ahead of the clock edge every slot forms its next readiness twice
// from the die state and this cycle's events, once for its die left alone (kept) and once for its die
// granted (taken), and the grant loop only picks the winner through the priority matrix, compares the
// winner's die with the slot's own and chooses between the two, with the winner's ceiling applied.
module fseq_die_sched_matrix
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
  localparam int COPIES = 4;
  localparam int ROWS_PER_COPY = SLOTS / COPIES;

  // Slot state
  // reach[l] is set when the slot holds a ceiling at or above level l.
  typedef struct packed {
    logic host_read;
    logic [LEVEL_BITS-1:0] level;
    logic [DIE_BITS-1:0] die;
    logic [LEVELS-1:0] reach;
  } fields_t;

  fields_t new_fields;
  logic [DIE_BITS-1:0] new_die_index;
  logic [SLOTS-1:0] valid_q;
  logic [SLOTS-1:0] staged_q;
  logic [SLOTS-1:0] host_read_q;
  logic [LEVEL_BITS-1:0] level_q [SLOTS];
  logic [DIE_BITS-1:0] die_q [SLOTS];
  logic [LEVELS-1:0] reach_q [SLOTS];

  // Readiness, in four copies
  // Every readiness bit feeds all 64 matrix rows, so each copy serves a quarter of them. Synthesis
  // merges flops with the same data, so copies 1 and 3 hold the inverse, and copies 2 and 3 take
  // their data from the same choice written in the other order (ready_swapped).
  logic [SLOTS-1:0] ready_q [COPIES];
  logic [SLOTS-1:0] ready_next;
  logic [SLOTS-1:0] ready_swapped;
  logic [SLOTS-1:0] ready_kept;
  logic [SLOTS-1:0] ready_taken;

  // Die state
  // room[k] says that the die has at least 3 - k free queue entries once this cycle's dequeue is in.
  logic [LEVELS-1:0] mask_q [GLOBAL_DIES];
  logic [CREDIT_BITS-1:0] used_q [GLOBAL_DIES];
  logic [LEVELS-1:0] clear_bits [GLOBAL_DIES];
  logic [LEVELS-1:0] mask_kept [GLOBAL_DIES];
  logic [CREDIT_BITS-1:0] used_kept [GLOBAL_DIES];
  logic [LEVELS-1:0] blocked_kept [GLOBAL_DIES];
  logic [2:0] room [GLOBAL_DIES];

  // Priority matrix, row i: the slots that go before slot i
  logic [SLOTS-1:0] goes_before [SLOTS];

  logic [SLOTS-1:0] new_slot_hit;
  logic [SLOTS-1:0] write_slot;
  logic [SLOTS-1:0] stage_slot;
  logic [SLOTS-1:0] win;
  logic grant_any;
  logic [DIE_BITS-1:0] grant_die_index;
  logic [GLOBAL_DIES-1:0] grant_die;
  logic [LEVELS-1:0] grant_set;
  logic [LEVELS-1:0] grant_reach;
  logic [5:0] grant_slot_next;

  // Intake and staging decode
  // new_valid comes late from the intake checks. The pair flops sit behind a clock gate that it
  // opens, so their data take the slot decode without it.
  assign new_slot_hit = {{(SLOTS-1){1'b0}}, 1'b1} << new_slot;
  assign write_slot = {SLOTS{new_valid}} & new_slot_hit;
  assign stage_slot = {{(SLOTS-1){1'b0}}, staged_valid} << staged_slot;

  always_comb begin
    new_die_index = '0;
    for (int d = 0; d < GLOBAL_DIES; d++) begin
      new_die_index = new_die_index | ({DIE_BITS{new_die[d]}} & DIE_BITS'(d));
    end
  end

  assign new_fields.host_read = new_host_read;
  assign new_fields.level = new_level;
  assign new_fields.die = new_die_index;

  for (genvar l = 0; l < LEVELS; l++) begin : gen_new_reach
    assign new_fields.reach[l] = new_holds_ceiling & (new_ceiling >= 2'(l));
  end

  // Slot registers
  // Level, die, class and ceiling are written only on intake, so each slot keeps them behind its own
  // clock gate rather than a hold mux.
  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    logic fields_clock;
    fields_t fields_q;

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q[i] <= 1'b0;
        staged_q[i] <= 1'b0;
      end else if (write_slot[i]) begin
        valid_q[i] <= 1'b1;
        staged_q[i] <= new_staged;
      end else begin
        if (win[i] && grant_enable) begin
          valid_q[i] <= 1'b0;
        end
        if (stage_slot[i]) begin
          staged_q[i] <= 1'b1;
        end
      end
    end

    fseq_clock_gate u_fields_gate (
      .clock(core_clk),
      .enable(write_slot[i]),
      .scan_en(scan_en),
      .gated_clock(fields_clock)
    );

    always_ff @(posedge fields_clock or negedge rst_n) begin
      if (!rst_n) begin
        fields_q <= '0;
      end else begin
        fields_q <= new_fields;
      end
    end

    assign host_read_q[i] = fields_q.host_read;
    assign level_q[i] = fields_q.level;
    assign die_q[i] = fields_q.die;
    assign reach_q[i] = fields_q.reach;
  end

  // Priority matrix pairs
  // One flop per pair i < j holds "j goes before i": j is at a higher level, or at the same level and
  // older. Levels never change while a slot is valid, so the order is fixed at the later intake of
  // the two, where the slot written now goes after every other slot at its level or above. Folding
  // the level into the pairs keeps the level pick out of the grant loop. The flop resets to zero,
  // not to a defined order, because a pair is read only while both slots are valid, and the later
  // of their two intakes has then written it. The pairs share one clock gate that opens on any
  // intake.
  logic age_clock;
  logic [SLOTS-1:0] at_or_above_new;

  fseq_clock_gate u_age_gate (
    .clock(core_clk),
    .enable(new_valid),
    .scan_en(scan_en),
    .gated_clock(age_clock)
  );

  for (genvar i = 0; i < SLOTS; i++) begin : gen_at_or_above
    assign at_or_above_new[i] = (level_q[i] >= new_level);
  end

  for (genvar i = 0; i < SLOTS; i++) begin : gen_order_row
    assign goes_before[i][i] = 1'b0;
    for (genvar j = i + 1; j < SLOTS; j++) begin : gen_order_pair
      logic second_first_q;

      always_ff @(posedge age_clock or negedge rst_n) begin
        if (!rst_n) begin
          second_first_q <= 1'b0;
        end else if (new_slot_hit[i]) begin
          second_first_q <= at_or_above_new[j];
        end else if (new_slot_hit[j]) begin
          second_first_q <= ~at_or_above_new[i];
        end
      end

      assign goes_before[i][j] = second_first_q;
      assign goes_before[j][i] = ~second_first_q;
    end
  end

  // Die state after this cycle's events
  // Only a grant can still change it this cycle, and that is applied in each slot and in the die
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
  for (genvar i = 0; i < SLOTS; i++) begin : gen_outcome
    logic [LEVELS-1:0] die_blocked;
    logic [2:0] die_room;
    logic able;

    assign die_blocked = blocked_kept[die_q[i]];
    assign die_room = room[die_q[i]];
    assign able = valid_q[i] & (staged_q[i] | stage_slot[i]) & ~die_blocked[level_q[i]];
    assign ready_kept[i] = able & (die_room[1] | (die_room[2] & host_read_q[i]));
    assign ready_taken[i] = able & (die_room[0] | (die_room[1] & host_read_q[i]));
  end

  // Readiness of the slot written now
  // The new die's registers and event bits are picked first and decoded after, so this path does
  // not wait for the die flags that fan out to the 64 slots.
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

  // Highest level, then oldest
  for (genvar i = 0; i < SLOTS; i++) begin : gen_win
    logic [SLOTS-1:0] ready_row;

    if ((i / ROWS_PER_COPY) % 2 == 0) begin : gen_true
      assign ready_row = ready_q[i / ROWS_PER_COPY];
    end else begin : gen_inverse
      assign ready_row = ~ready_q[i / ROWS_PER_COPY];
    end

    assign win[i] = ready_row[i] & ~|(ready_row & goes_before[i]);
  end

  // Granted slot, die and ceiling
  // grant_set is the one bit of grant_reach that the winner's ceiling sets. Grant enable is applied
  // here rather than to readiness, which keeps the static enable off the head of the grant loop.
  always_comb begin
    grant_slot_next = '0;
    grant_die_index = '0;
    grant_reach = '0;
    for (int i = 0; i < SLOTS; i++) begin
      grant_slot_next = grant_slot_next | ({6{win[i]}} & 6'(i));
      grant_die_index = grant_die_index | ({DIE_BITS{win[i]}} & die_q[i]);
      grant_reach = grant_reach | ({LEVELS{win[i]}} & reach_q[i]);
    end
  end

  assign grant_any = grant_enable & (|ready_q[0]);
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

  // Readiness update
  // Each slot compares the granted die with its own. The winner itself drops out with its valid bit.
  // The slot that new_slot points at also compares it with the new die and checks the new level,
  // so the intake's readiness is decided in the slot rather than broadcast behind the compare. The
  // operands are picked by the slot decode without new_valid, which arrives late, and the result is
  // used only when the slot is written. The die_q leg of that pick never reaches an output, but it
  // keeps the 64 compares apart, which synthesis would otherwise merge into one.
  for (genvar i = 0; i < SLOTS; i++) begin : gen_ready
    logic die_granted;
    logic ceiling_blocks;
    logic taken_final;
    logic [DIE_BITS-1:0] intake_die;
    logic [LEVEL_BITS-1:0] intake_level;
    logic intake_die_granted;
    logic intake_ready;

    assign die_granted = grant_any & (grant_die_index == die_q[i]);
    assign ceiling_blocks = grant_reach[level_q[i]];
    assign taken_final = ready_taken[i] & ~ceiling_blocks & ~win[i];

    assign intake_die = new_slot_hit[i] ? new_die_index : die_q[i];
    assign intake_level = new_slot_hit[i] ? new_level : level_q[i];
    assign intake_die_granted = grant_any & (grant_die_index == intake_die);
    assign intake_ready = intake_die_granted ? (new_taken & ~grant_reach[intake_level]) : new_kept;

    assign ready_next[i] = write_slot[i] ? intake_ready : (die_granted ? taken_final : ready_kept[i]);
    assign ready_swapped[i] = die_granted ? (write_slot[i] ? intake_ready : taken_final) :
                                            (write_slot[i] ? intake_ready : ready_kept[i]);

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        ready_q[0][i] <= 1'b0;
        ready_q[1][i] <= 1'b1;
        ready_q[2][i] <= 1'b0;
        ready_q[3][i] <= 1'b1;
      end else begin
        ready_q[0][i] <= ready_next[i];
        ready_q[1][i] <= ~ready_next[i];
        ready_q[2][i] <= ready_swapped[i];
        ready_q[3][i] <= ~ready_swapped[i];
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

  // Intake only into a free slot
  assert property (@(posedge core_clk) disable iff (!rst_n) !(new_valid && valid_q[new_slot]));

endmodule
