// Host interface: takes commands from the host stream, rejects on the handshake those whose slot is
// busy or whose sector range runs past the page, and writes the others into the descriptor queue
// and the scheduler. Program data are routed to staging sector by sector in command order. Read
// sectors go out on the read stream with their slot and sector, and each completion becomes a
// status word. A read's status waits until its own last sector has left, and carries the
// uncorrectable flags of its own sectors.
module fseq_host_if
  import fseq_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,

  // Host streams
  input  logic host_cmd_valid,
  output logic host_cmd_ready,
  input  logic [63:0] host_cmd_data,
  input  logic host_wr_valid,
  output logic host_wr_ready,
  input  logic [63:0] host_wr_data,
  output logic host_rd_valid,
  input  logic host_rd_ready,
  output logic [63:0] host_rd_data,
  output logic [5:0] host_rd_slot,
  output logic [3:0] host_rd_sector,
  output logic host_rd_last,
  output logic host_sts_valid,
  input  logic host_sts_ready,
  output logic [63:0] host_sts_data,

  // Descriptor queue and scheduler intake
  output logic write_valid,
  input  logic write_ready,
  output logic [63:0] write_desc,
  output logic new_valid,
  output logic [5:0] new_slot,
  output logic [1:0] new_level,
  output logic [GLOBAL_DIES-1:0] new_die,
  output logic new_host_read,
  output logic new_holds_ceiling,
  output logic [1:0] new_ceiling,
  output logic new_staged,

  // Staging
  output logic host_write_valid,
  input  logic host_write_ready,
  output logic [63:0] host_write_data,
  output logic [5:0] host_write_owner,
  output logic [3:0] host_write_sector,
  output logic host_write_first,
  input  logic host_read_valid,
  output logic host_read_ready,
  input  logic [63:0] host_read_data,
  input  logic host_read_last,
  input  logic [5:0] host_read_owner,
  input  logic [3:0] host_read_sector,
  input  logic [1:0] host_read_channel,
  input  logic [1:0] host_read_die,
  input  logic host_read_end,
  input  logic read_select,
  input  logic [1:0] read_select_channel,
  input  logic [1:0] read_select_die,
  input  logic [3:0] read_select_sector,
  input  logic read_select_uncorrectable,
  input  logic read_select_end,
  output logic [GLOBAL_DIES-1:0] read_die_blocked,
  input  logic [5:0] info_slot,
  output logic [1:0] info_die,
  output logic [3:0] info_last_sector,

  // Channel completions, at the partitions' pins
  input  logic [CHANNELS-1:0] done_valid,
  output logic [CHANNELS-1:0] done_ready,
  input  logic [CHANNELS-1:0][5:0] done_slot,
  input  logic [CHANNELS-1:0] done_fail,
  input  logic [CHANNELS-1:0][15:0] done_nonzero,

  output logic status_event
);

  // Programs taken and waiting for their data, rejected ones included
  localparam int PROGRAM_ORDER = SLOTS + 1;
  localparam int PROGRAM_COUNT_BITS = $clog2(PROGRAM_ORDER + 1);

  // ---------------------------------------------------------------------------------------------
  // Command intake
  // Two command places: a command taken at an edge is written to the descriptor queue and the
  // scheduler in the next cycle, or waits there while a grant's read has the SRAM. Ready is
  // registered and drops when both places are taken, which a grant read causes for one cycle and
  // two rejections awaiting status for longer. It also drops at the handshake that makes 65
  // programs wait for their data, so that a program taken always finds room in the program order
  // queue and a rejected one is answered at once.
  // The slot and the sector range are judged on the handshake, and the verdict travels with the
  // command. A slot whose status moves on the same edge as the handshake still counts as busy.
  descriptor_t incoming;
  logic [4:0] incoming_end;
  logic incoming_reject;
  logic command_valid;
  logic [64:0] command_entry;
  logic [63:0] command;
  logic command_reject;
  logic command_pop;
  logic command_push;
  logic [1:0] command_count;
  logic [1:0] command_count_next;
  logic [SLOTS-1:0] busy_q;
  logic [SLOTS-1:0] busy_clear;
  logic [PROGRAM_COUNT_BITS-1:0] waiting_q;
  logic [PROGRAM_COUNT_BITS-1:0] waiting_next;
  logic waiting_added;
  logic waiting_ended;

  assign incoming = descriptor_t'(host_cmd_data);
  assign incoming_end = {1'b0, incoming.first} + {1'b0, incoming.count};
  assign incoming_reject = busy_q[incoming.slot]
                           | ((incoming.opcode == OP_READ || incoming.opcode == OP_PROGRAM) & incoming_end[4]);

  assign command_push = host_cmd_valid & host_cmd_ready;
  assign command_count_next = command_count + 2'(command_push) - 2'(command_pop);

  // Programs waiting, from the handshake to that of their last data word
  assign waiting_added = command_push & (incoming.opcode == OP_PROGRAM);
  assign waiting_next = waiting_q + PROGRAM_COUNT_BITS'(waiting_added) - PROGRAM_COUNT_BITS'(waiting_ended);
  assign {command_reject, command} = command_entry;

  fseq_top_fifo #(
    .WIDTH(65),
    .DEPTH(2),
    .GATED(1'b1)
  ) u_command_fifo (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(command_push),
    .push_data({incoming_reject, host_cmd_data}),
    .pop(command_pop),
    .head_valid(command_valid),
    .head_data(command_entry),
    .count(command_count)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_cmd_ready <= 1'b0;
      waiting_q <= '0;
    end else begin
      host_cmd_ready <= (command_count_next < 2'd2) & (waiting_next < PROGRAM_COUNT_BITS'(PROGRAM_ORDER));
      waiting_q <= waiting_next;
    end
  end

  descriptor_t descriptor;
  logic [3:0] sector_end;
  logic is_program;
  logic reject_room;
  logic accept;
  logic [1:0] reject_count;

  assign descriptor = descriptor_t'(command);
  assign sector_end = descriptor.first + descriptor.count;
  assign is_program = (descriptor.opcode == OP_PROGRAM);
  assign reject_room = (reject_count < 2'd2);

  // A grant's read has the descriptor SRAM first; the command then waits in the FIFO
  assign command_pop = command_valid & (command_reject ? reject_room : write_ready);
  assign accept = command_pop & ~command_reject;

  assign write_valid = accept;
  assign write_desc = command;
  assign new_valid = accept;
  assign new_slot = descriptor.slot;
  assign new_level = descriptor.level;
  assign new_die = {{(GLOBAL_DIES-1){1'b0}}, 1'b1} << {descriptor.channel, descriptor.die};
  assign new_host_read = ~descriptor.slot[5] & (descriptor.opcode == OP_READ);
  assign new_holds_ceiling = holds_ceiling(descriptor);
  assign new_ceiling = effective_ceiling(descriptor);
  assign new_staged = ~is_program;

  // Busy slots, and what the status and the program data routing need of them
  logic [1:0] info_opcode_q [SLOTS];
  logic [1:0] info_die_q [SLOTS];
  logic [3:0] info_last_q [SLOTS];
  logic [3:0] info_first_q [SLOTS];

  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    logic taken;
    logic judged;
    logic info_clock;
    logic [11:0] info_q;

    assign taken = accept & (descriptor.slot == 6'(i));
    assign judged = command_push & ~incoming_reject & (incoming.slot == 6'(i));
    assign {info_opcode_q[i], info_die_q[i], info_last_q[i], info_first_q[i]} = info_q;

    fseq_clock_gate u_gate (
      .clock(core_clk),
      .enable(taken),
      .scan_en(scan_en),
      .gated_clock(info_clock)
    );

    always_ff @(posedge info_clock or negedge rst_n) begin
      if (!rst_n) begin
        info_q <= '0;
      end else begin
        info_q <= {descriptor.opcode, descriptor.die, sector_end, descriptor.first};
      end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_q[i] <= 1'b0;
      end else if (judged) begin
        busy_q[i] <= 1'b1;
      end else if (busy_clear[i]) begin
        busy_q[i] <= 1'b0;
      end
    end
  end

  assign info_die = info_die_q[info_slot];
  assign info_last_sector = info_last_q[info_slot];

  // ---------------------------------------------------------------------------------------------
  // Program data routing
  // The program order queue keeps the slot of each accepted program, whose sectors are
  // in the slot's information. A rejected program keeps only its sector count, because its data
  // still arrive in command order and are taken and dropped.
  logic program_valid;
  logic [6:0] program_head;
  logic program_drop;
  logic [5:0] program_slot;
  logic [3:0] program_first;
  logic [3:0] program_count_field;
  logic program_pop;
  logic route_active_q;
  logic [5:0] route_owner_q;
  logic [3:0] route_sector_q;
  logic [3:0] route_remaining_q;
  logic route_first_q;
  logic route_drop_q;
  logic [6:0] route_word_q;
  logic data_push;
  logic data_valid;
  logic [63:0] data_head;
  logic [1:0] data_count;
  logic data_pop;
  logic [1:0] data_count_next;

  // A program at the head of the command FIFO is written into the tail entry whether or not it is
  // taken in this cycle, which keeps the grant's hold on the descriptor SRAM out of the entries'
  // clock gate enables.
  fseq_top_fifo #(
    .WIDTH(7),
    .DEPTH(PROGRAM_ORDER),
    .GATED(1'b1),
    .CAPTURE(1'b1)
  ) u_program_fifo (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(command_pop & is_program),
    .capture(command_valid & is_program),
    .push_data({command_reject, command_reject ? {2'd0, descriptor.count} : descriptor.slot}),
    .pop(program_pop),
    .head_valid(program_valid),
    .head_data(program_head),
    .count()
  );

  assign data_push = host_wr_valid & host_wr_ready;
  assign data_count_next = data_count + 2'(data_push) - 2'(data_pop);

  fseq_top_fifo #(
    .WIDTH(64),
    .DEPTH(2),
    .GATED(1'b1)
  ) u_data_fifo (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(data_push),
    .push_data(host_wr_data),
    .pop(data_pop),
    .head_valid(data_valid),
    .head_data(data_head),
    .count(data_count)
  );

  assign program_drop = program_head[6];
  assign program_slot = program_head[5:0];
  assign program_first = info_first_q[program_slot];
  assign program_count_field = program_drop ? program_head[3:0] : (info_last_q[program_slot] - program_first);
  assign program_pop = ~route_active_q & program_valid;
  assign host_write_valid = route_active_q & ~route_drop_q & data_valid;
  assign host_write_data = data_head;
  assign host_write_owner = route_owner_q;
  assign host_write_sector = route_sector_q;
  assign host_write_first = route_first_q;
  assign data_pop = route_active_q & data_valid & (route_drop_q | host_write_ready);

  // The word taken now is the routed program's last when the words routed and buffered reach it
  assign waiting_ended = data_push & route_active_q & (route_remaining_q == 4'd0)
                         & ({1'b0, route_word_q} + 8'(data_count) == 8'd127);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wr_ready <= 1'b0;
      route_active_q <= 1'b0;
      route_owner_q <= '0;
      route_sector_q <= '0;
      route_remaining_q <= '0;
      route_first_q <= 1'b0;
      route_drop_q <= 1'b0;
      route_word_q <= '0;
    end else begin
      host_wr_ready <= (data_count_next < 2'd2);
      if (program_pop) begin
        route_active_q <= 1'b1;
        route_drop_q <= program_drop;
        route_owner_q <= program_slot;
        route_sector_q <= program_first;
        route_remaining_q <= program_count_field;
        route_first_q <= 1'b1;
        route_word_q <= '0;
      end else if (data_pop) begin
        route_word_q <= route_word_q + 7'd1;
        if (route_word_q == 7'd127) begin
          route_first_q <= 1'b0;
          route_sector_q <= route_sector_q + 4'd1;
          route_remaining_q <= route_remaining_q - 4'd1;
          if (route_remaining_q == 4'd0) begin
            route_active_q <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Rejections
  logic reject_valid;
  logic [7:0] reject_head;
  logic reject_pop;

  fseq_top_fifo #(
    .WIDTH(8),
    .DEPTH(2)
  ) u_reject_fifo (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(command_pop & command_reject),
    .push_data({descriptor.opcode, descriptor.slot}),
    .pop(reject_pop),
    .head_valid(reject_valid),
    .head_data(reject_head),
    .count(reject_count)
  );

  // ---------------------------------------------------------------------------------------------
  // Completions from the channels: port registers and a two-entry queue each
  logic [CHANNELS-1:0] done_head_valid;
  logic [22:0] done_head [CHANNELS];
  logic [CHANNELS-1:0] done_pop;

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_done
    logic valid_q;
    logic [22:0] word_q;
    logic ready_q;
    logic ready_sent_q;
    logic moved;
    logic held_q;
    logic [22:0] held_word_q;
    logic held_next;
    logic held_clock;

    // One completion held at a time, so ready is at most every other cycle
    assign moved = valid_q & ready_sent_q;
    assign held_next = (held_q & ~done_pop[c]) | moved;
    assign done_ready[c] = ready_q;

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        word_q <= '0;
        ready_sent_q <= 1'b0;
        ready_q <= 1'b0;
        held_q <= 1'b0;
      end else begin
        valid_q <= done_valid[c];
        word_q <= {done_slot[c], done_fail[c], done_nonzero[c]};
        ready_sent_q <= ready_q;
        ready_q <= ~held_next & ~ready_q;
        held_q <= held_next;
      end
    end

    fseq_clock_gate u_held_gate (
      .clock(core_clk),
      .enable(moved),
      .scan_en(scan_en),
      .gated_clock(held_clock)
    );

    always_ff @(posedge held_clock or negedge rst_n) begin
      if (!rst_n) begin
        held_word_q <= '0;
      end else begin
        held_word_q <= word_q;
      end
    end

    assign done_head_valid[c] = held_q;
    assign done_head[c] = held_word_q;
  end

  // ---------------------------------------------------------------------------------------------
  // Read sectors toward the host, and the uncorrectable flags of each die's reads
  // Open flags gather the sectors of a die's read as they are chosen. Choosing its last sector moves
  // them to the closed flags, where they wait for the read's status: closing until that sector has
  // left on host_rd, then closed, with the slot that it left under. The die's next read may send its
  // sectors meanwhile, all but its last, which waits until the closed flags are free. The open flags
  // rely on the staging crossbar choosing a die's read sectors in the order they came from the
  // channel, so one read's sectors are never mixed with the next read's.
  logic [15:0] closed_flags_q [GLOBAL_DIES];
  logic [5:0] closed_owner_q [GLOBAL_DIES];
  logic [GLOBAL_DIES-1:0] closing_q;
  logic [GLOBAL_DIES-1:0] closed_q;
  logic [GLOBAL_DIES-1:0] flags_clear;
  logic read_close;
  logic [3:0] select_die;
  logic [3:0] close_die;
  logic [15:0] select_flag;

  assign host_rd_valid = host_read_valid;
  assign host_rd_data = host_read_data;
  assign host_rd_slot = host_read_owner;
  assign host_rd_sector = host_read_sector;
  assign host_rd_last = host_read_last;
  assign host_read_ready = host_rd_ready;
  assign read_close = host_rd_valid & host_rd_ready & host_rd_last & host_read_end;
  assign select_die = {read_select_channel, read_select_die};
  assign close_die = {host_read_channel, host_read_die};
  assign select_flag = 16'(read_select_uncorrectable) << read_select_sector;

  for (genvar g = 0; g < GLOBAL_DIES; g++) begin : gen_flags
    logic selected;
    logic open_clock;
    logic closed_clock;
    logic [15:0] open_q;
    logic [15:0] closed_flags;

    assign selected = read_select & (select_die == 4'(g));

    fseq_clock_gate u_open_gate (
      .clock(core_clk),
      .enable(selected),
      .scan_en(scan_en),
      .gated_clock(open_clock)
    );

    fseq_clock_gate u_closed_gate (
      .clock(core_clk),
      .enable(selected & read_select_end),
      .scan_en(scan_en),
      .gated_clock(closed_clock)
    );

    always_ff @(posedge open_clock or negedge rst_n) begin
      if (!rst_n) begin
        open_q <= '0;
      end else begin
        open_q <= read_select_end ? 16'd0 : (open_q | select_flag);
      end
    end

    always_ff @(posedge closed_clock or negedge rst_n) begin
      if (!rst_n) begin
        closed_flags <= '0;
      end else begin
        closed_flags <= open_q | select_flag;
      end
    end

    assign closed_flags_q[g] = closed_flags;

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        closing_q[g] <= 1'b0;
        closed_q[g] <= 1'b0;
        closed_owner_q[g] <= '0;
      end else begin
        if (selected && read_select_end) begin
          closing_q[g] <= 1'b1;
        end
        if (read_close && close_die == 4'(g)) begin
          closing_q[g] <= 1'b0;
          closed_q[g] <= 1'b1;
          closed_owner_q[g] <= host_read_owner;
        end
        if (flags_clear[g]) begin
          closed_q[g] <= 1'b0;
        end
      end
    end

    assert property (@(posedge core_clk) disable iff (!rst_n) !(selected && read_select_end && (closing_q[g] || closed_q[g])));
    assert property (@(posedge core_clk) disable iff (!rst_n) !(read_close && close_die == 4'(g) && !closing_q[g]));
  end

  assign read_die_blocked = closing_q | closed_q;

  // ---------------------------------------------------------------------------------------------
  // Read completions parked until their sectors have gone
  // A read's completion may reach the top while its sectors still wait for correction or for the
  // host. It is parked by die so that the channel's later completions, and the partition's buffer
  // that waits on its completion register, are not held behind it. A die parks one completion. It
  // leaves once the die's closed flags belong to its own slot, so completions and closes are paired
  // by slot, not by the order they come in. Readiness is registered, and the candidate stage checks
  // it again.
  logic [GLOBAL_DIES-1:0] parked_q;
  logic [GLOBAL_DIES-1:0] park_ready_q;
  logic [22:0] park_word [GLOBAL_DIES];
  logic [GLOBAL_DIES-1:0] park_set;
  logic [GLOBAL_DIES-1:0] park_clear;
  logic [GLOBAL_DIES-1:0] park_pick;
  logic [3:0] park_die;
  logic [22:0] park_head;
  logic [22:0] candidate_done;

  assign park_pick = park_ready_q & (~park_ready_q + 1'b1);

  always_comb begin
    park_die = '0;
    park_head = '0;
    for (int g = 0; g < GLOBAL_DIES; g++) begin
      park_die = park_die | ({4{park_pick[g]}} & 4'(g));
      park_head = park_head | ({23{park_pick[g]}} & park_word[g]);
    end
  end

  for (genvar g = 0; g < GLOBAL_DIES; g++) begin : gen_park
    logic park_clock;
    logic [22:0] word_q;

    fseq_clock_gate u_gate (
      .clock(core_clk),
      .enable(park_set[g]),
      .scan_en(scan_en),
      .gated_clock(park_clock)
    );

    always_ff @(posedge park_clock or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= candidate_done;
      end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        parked_q[g] <= 1'b0;
      end else if (park_set[g]) begin
        parked_q[g] <= 1'b1;
      end else if (park_clear[g]) begin
        parked_q[g] <= 1'b0;
      end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        park_ready_q[g] <= 1'b0;
      end else begin
        park_ready_q[g] <= parked_q[g] & ~park_clear[g] & closed_q[g] & (closed_owner_q[g] == word_q[22:17]);
      end
    end

    assign park_word[g] = word_q;

    assert property (@(posedge core_clk) disable iff (!rst_n) !(park_set[g] && parked_q[g]));
  end

  // ---------------------------------------------------------------------------------------------
  // Status words
  // The sources are visited in turn: the channels, the rejections and the parked completions. A
  // candidate and its descriptor information are registered, then sent to the hold register on the
  // next cycle if it may go, or parked if it is a read whose sectors have not all gone.
  logic [2:0] scan_q;
  logic candidate_valid_q;
  logic [1:0] candidate_channel_q;
  logic candidate_reject_q;
  logic candidate_parked_q;
  logic [5:0] candidate_slot_q;
  logic [1:0] candidate_opcode_q;
  logic [1:0] candidate_die_q;
  logic candidate_fail_q;
  logic [15:0] candidate_nonzero_q;
  logic scan_valid;
  logic [22:0] scan_done;
  logic [5:0] scan_slot;
  logic [3:0] candidate_global_die;
  logic candidate_is_read;
  logic candidate_closed;
  logic candidate_go;
  logic candidate_park;
  logic hold_valid_q;
  logic [63:0] hold_q;
  logic [15:0] candidate_uncorrectable;
  logic status_load;

  always_comb begin
    case (scan_q)
      3'd4: scan_valid = reject_valid;
      3'd5: scan_valid = (park_ready_q != '0);
      default: scan_valid = done_head_valid[scan_q[1:0]];
    endcase
  end
  assign scan_done = done_head[scan_q[1:0]];
  assign scan_slot = scan_done[22:17];

  // A read goes when its own slot holds the die's closed flags. A failed read is one that the
  // channel retired for an absent die, with no sector, so it goes at once.
  assign candidate_global_die = {candidate_channel_q, candidate_die_q};
  assign candidate_is_read = ~candidate_reject_q & (candidate_opcode_q == OP_READ);
  assign candidate_closed = candidate_is_read & closed_q[candidate_global_die]
                            & (closed_owner_q[candidate_global_die] == candidate_slot_q);
  assign candidate_go = candidate_valid_q & ~hold_valid_q & (~candidate_is_read | candidate_fail_q | candidate_closed);
  assign candidate_park = candidate_valid_q & candidate_is_read & ~candidate_fail_q & ~candidate_closed & ~candidate_parked_q
                          & ~parked_q[candidate_global_die];
  assign candidate_uncorrectable = candidate_closed ? closed_flags_q[candidate_global_die] : 16'd0;
  assign candidate_done = {candidate_slot_q, candidate_fail_q, candidate_nonzero_q};

  always_comb begin
    done_pop = '0;
    reject_pop = 1'b0;
    flags_clear = '0;
    park_set = '0;
    park_clear = '0;
    if (candidate_go) begin
      if (candidate_reject_q) begin
        reject_pop = 1'b1;
      end else if (candidate_parked_q) begin
        park_clear[candidate_global_die] = 1'b1;
      end else begin
        done_pop[candidate_channel_q] = 1'b1;
      end
      if (candidate_closed) begin
        flags_clear[candidate_global_die] = 1'b1;
      end
    end
    if (candidate_park) begin
      done_pop[candidate_channel_q] = 1'b1;
      park_set[candidate_global_die] = 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_q <= '0;
      candidate_valid_q <= 1'b0;
      candidate_channel_q <= '0;
      candidate_reject_q <= 1'b0;
      candidate_parked_q <= 1'b0;
      candidate_slot_q <= '0;
      candidate_opcode_q <= '0;
      candidate_die_q <= '0;
      candidate_fail_q <= 1'b0;
      candidate_nonzero_q <= '0;
    end else begin
      scan_q <= (scan_q == 3'd5) ? 3'd0 : scan_q + 3'd1;
      candidate_valid_q <= scan_valid;
      candidate_reject_q <= (scan_q == 3'd4);
      candidate_parked_q <= (scan_q == 3'd5);
      if (scan_q == 3'd4) begin
        candidate_channel_q <= '0;
        candidate_slot_q <= reject_head[5:0];
        candidate_opcode_q <= reject_head[7:6];
        candidate_die_q <= '0;
        candidate_fail_q <= 1'b0;
        candidate_nonzero_q <= '0;
      end else if (scan_q == 3'd5) begin
        candidate_channel_q <= park_die[3:2];
        candidate_slot_q <= park_head[22:17];
        candidate_opcode_q <= OP_READ;
        candidate_die_q <= park_die[1:0];
        candidate_fail_q <= park_head[16];
        candidate_nonzero_q <= park_head[15:0];
      end else begin
        candidate_channel_q <= scan_q[1:0];
        candidate_slot_q <= scan_slot;
        candidate_opcode_q <= info_opcode_q[scan_slot];
        candidate_die_q <= info_die_q[scan_slot];
        candidate_fail_q <= scan_done[16];
        candidate_nonzero_q <= scan_done[15:0];
      end
    end
  end

  assert property (@(posedge core_clk) disable iff (!rst_n) !(candidate_go && candidate_parked_q && !candidate_closed));

  // Hold register and the output register on the pins
  assign status_load = ~host_sts_valid | host_sts_ready;

  logic hold_clock;

  fseq_clock_gate u_hold_gate (
    .clock(core_clk),
    .enable(candidate_go),
    .scan_en(scan_en),
    .gated_clock(hold_clock)
  );

  always_ff @(posedge hold_clock or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else begin
      hold_q <= {16'd0, candidate_nonzero_q, candidate_uncorrectable, 5'd0, candidate_reject_q,
                 |candidate_uncorrectable, candidate_fail_q, candidate_opcode_q, candidate_slot_q};
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
      host_sts_valid <= 1'b0;
      host_sts_data <= '0;
    end else begin
      if (candidate_go) begin
        hold_valid_q <= 1'b1;
      end else if (status_load) begin
        hold_valid_q <= 1'b0;
      end
      if (status_load) begin
        host_sts_valid <= hold_valid_q;
        host_sts_data <= hold_q;
      end
    end
  end

  // A status that has moved frees its slot, unless it answered a rejected command
  always_comb begin
    busy_clear = '0;
    if (host_sts_valid && host_sts_ready && !host_sts_data[10]) begin
      busy_clear[host_sts_data[5:0]] = 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_event <= 1'b0;
    end else begin
      status_event <= host_sts_valid & host_sts_ready;
    end
  end

endmodule
