// Staging crossbar: four 512x64 banks holding 16 sector slots of 128 words, interleaved by word
// address bits 1:0, so every sequential stream visits the banks in turn. Twelve streams share the
// banks: the host writer and reader, a writer and a reader per channel, and the decoder's reader and
// writer. Each bank takes one access a cycle: decoder writes first, then channel streams about to
// stall their partition, then the host reader and the host writer, which must keep their links
// busy, then the rest. Bank inputs are registered; read data are captured at the macro's pins and switched into the
// reader's FIFO on the next edge. The slot table holds each slot's owner descriptor, sector and
// state, gives slots out ahead of need and orders each die's read sectors toward the host.
module fseq_xbar
  import fseq_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,

  // Channel staging ports, at the partitions' pins
  input  logic [CHANNELS-1:0] stg_req_valid,
  output logic [CHANNELS-1:0] stg_req_ready,
  input  logic [CHANNELS-1:0][5:0] stg_req_slot,
  input  logic [CHANNELS-1:0][3:0] stg_req_sector,
  output logic [CHANNELS-1:0] stg_in_valid,
  input  logic [CHANNELS-1:0] stg_in_ready,
  output logic [CHANNELS-1:0][63:0] stg_in_data,
  output logic [CHANNELS-1:0] stg_in_last,
  input  logic [CHANNELS-1:0] stg_out_valid,
  output logic [CHANNELS-1:0] stg_out_ready,
  input  logic [CHANNELS-1:0][63:0] stg_out_data,
  input  logic [CHANNELS-1:0][5:0] stg_out_slot,
  input  logic [CHANNELS-1:0][3:0] stg_out_sector,
  input  logic [CHANNELS-1:0] stg_out_rem,
  input  logic [CHANNELS-1:0] stg_out_nonzero,
  input  logic [CHANNELS-1:0] stg_out_last,

  // Host program data, one sector after another
  input  logic host_write_valid,
  output logic host_write_ready,
  input  logic [63:0] host_write_data,
  input  logic [5:0] host_write_owner,
  input  logic [3:0] host_write_sector,
  input  logic reads_granted,
  input  logic host_write_first,
  output logic staged_valid,
  output logic [5:0] staged_slot,

  // Host read data, sector by sector, straight from the reader's FIFO
  output logic host_read_valid,
  input  logic host_read_ready,
  output logic [63:0] host_read_data,
  output logic host_read_last,
  output logic [5:0] host_read_owner,
  output logic [3:0] host_read_sector,
  output logic [1:0] host_read_channel,
  output logic [1:0] host_read_die,
  output logic host_read_end,
  output logic read_select,
  output logic [1:0] read_select_channel,
  output logic [1:0] read_select_die,
  output logic [3:0] read_select_sector,
  output logic read_select_uncorrectable,
  output logic read_select_end,
  input  logic [GLOBAL_DIES-1:0] read_die_blocked,

  // Descriptor information of a read sector's owner
  output logic [5:0] info_slot,
  input  logic [1:0] info_die,
  input  logic [3:0] info_last_sector,

  // Remainder words toward the decoder interface
  output logic [CHANNELS-1:0] rem_valid,
  output logic [CHANNELS-1:0][63:0] rem_data,
  output logic [CHANNELS-1:0] rem_last,
  output logic [CHANNELS-1:0][3:0] rem_slot,
  input  logic [CHANNELS-1:0] rem_busy,

  // Decoder transmit reads and receive writes
  input  logic decoder_read_start,
  input  logic [3:0] decoder_read_slot,
  output logic decoder_read_idle,
  output logic decoder_read_valid,
  input  logic decoder_read_ready,
  output logic [63:0] decoder_read_data,
  output logic decoder_read_last,
  input  logic decoder_write_valid,
  input  logic [63:0] decoder_write_data,
  input  logic [3:0] decoder_write_slot,
  input  logic [6:0] decoder_write_word,
  input  logic decoder_write_last,
  input  logic decoder_write_uncorrectable,
  output logic [STAGE_SLOTS-1:0] slot_complete
);

  localparam int BANKS = 4;
  localparam int WRITE_HOST = 0;
  localparam int WRITE_CHANNEL = 1;
  localparam int WRITE_DECODER = WRITE_CHANNEL + CHANNELS;
  localparam int WRITERS = WRITE_DECODER + 1;
  localparam int READ_HOST = WRITERS;
  localparam int READ_CHANNEL = READ_HOST + 1;
  localparam int READ_DECODER = READ_CHANNEL + CHANNELS;
  localparam int REQUESTERS = READ_DECODER + 1;
  localparam int READERS = REQUESTERS - WRITERS;
  localparam logic [STAGE_SLOTS-1:0] SHARED = ~STAGE_SLOTS'((1 << CHANNELS) - 1);
  localparam int SHARED_SLOTS = STAGE_SLOTS - CHANNELS;

  // Shared slots that each side can always get, whatever the other holds. The rest go to whoever
  // asks first. The program minimum keeps a host that is slow to take its read data from stopping
  // the write stream. The read minimum keeps programs from leaving reads only their kept slots,
  // which cannot keep a channel busy. It is held only while a read is granted or its data are in
  // staging, so that with no reads program data fill all 12 shared slots. Below 9, reads of the
  // workload bench lost 5 to 15 cycles a sector on some seeds.
  localparam int READ_SHARE_MIN = 9;
  localparam int PROGRAM_SHARE_MIN = 3;

  // Cycles that a channel waits for a program sector on the host stream before the read minimum
  // gives way
  localparam int FETCH_PATIENCE = 255;

  // Words a channel's write buffer holds. The port stops one word short of full, and the writer is
  // urgent from there on.
  localparam int WRITE_BUFFER = 5;

  // ---------------------------------------------------------------------------------------------
  // Requester signals
  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0] urgent;
  logic [1:0] request_bank [REQUESTERS];
  logic [8:0] request_address [REQUESTERS];
  logic [REQUESTERS-1:0] request_last;
  logic [63:0] write_data [WRITERS];
  logic [REQUESTERS-1:0] grant;
  logic [REQUESTERS-1:0] refused_q;
  logic [READERS-1:0] return_valid;
  logic [63:0] return_data [READERS];
  logic [READERS-1:0] return_last;

  // Slot table
  logic [STAGE_SLOTS-1:0] busy_q;
  logic [STAGE_SLOTS-1:0] bound_q;
  logic [STAGE_SLOTS-1:0] read_q;
  logic [STAGE_SLOTS-1:CHANNELS] for_read_q;
  logic [5:0] owner_q [STAGE_SLOTS];
  logic [3:0] sector_q [STAGE_SLOTS];
  logic [STAGE_SLOTS-1:0] complete_q;
  logic [STAGE_SLOTS-1:0] nonzero_q;
  logic [STAGE_SLOTS-1:0] corrected_q;
  logic [STAGE_SLOTS-1:0] uncorrectable_q;
  logic [STAGE_SLOTS-1:0] info_valid_q;
  logic [1:0] channel_q [STAGE_SLOTS];
  logic [1:0] die_q [STAGE_SLOTS];
  logic [STAGE_SLOTS-1:0] end_q;
  logic [STAGE_SLOTS-1:0] selected_q;
  logic [STAGE_SLOTS-1:0] tail_q;
  logic [STAGE_SLOTS-1:0] pred_valid_q;
  logic [3:0] pred_q [STAGE_SLOTS];

  // Slot table events
  logic [STAGE_SLOTS-1:0] allocate;
  logic allocate_for_read;
  logic [STAGE_SLOTS-1:0] host_bind;
  logic [CHANNELS-1:0][STAGE_SLOTS-1:0] channel_bind;
  logic [STAGE_SLOTS-1:0] complete_set;
  logic [CHANNELS-1:0][STAGE_SLOTS-1:0] complete_channel;
  logic [STAGE_SLOTS-1:0] corrected_set;
  logic [STAGE_SLOTS-1:0] release_slot;
  logic [STAGE_SLOTS-1:0] info_fill;
  logic [STAGE_SLOTS-1:0] select_set;

  assign slot_complete = complete_q;

  function automatic logic [3:0] encode16(input logic [STAGE_SLOTS-1:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int s = 0; s < STAGE_SLOTS; s++) begin
      index = index | ({4{onehot[s]}} & 4'(s));
    end
    return index;
  endfunction

  function automatic logic [1:0] encode4(input logic [3:1] onehot);
    return {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  function automatic logic [3:0] count12(input logic [SHARED_SLOTS-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < SHARED_SLOTS; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Banks
  // Decoder writes always win, so the decoder's returning words need no buffer. Channel streams go
  // next when their buffer runs short, because the partition's sector timing has only a few cycles
  // of slack, then the host reader and the host writer, since a cycle they lose is lost on their
  // link for good. Among the rest a requester refused on the last cycle goes first, so streams that
  // meet on one bank fall out of step instead of taking turns there for good, and the others take
  // turns.
  logic [REQUESTERS-1:0] bank_grant [BANKS];
  logic [BANKS-1:0] bank_enable_q;
  logic [BANKS-1:0] bank_write_q;
  logic [8:0] bank_address_q [BANKS];
  logic [63:0] bank_write_data_q [BANKS];
  logic [63:0] bank_read_data [BANKS];
  logic [63:0] capture_q [BANKS];
  logic [BANKS-1:0] read_valid_q1;
  logic [BANKS-1:0] read_valid_q2;
  logic [BANKS-1:0] read_valid_q3;
  logic [3:0] read_info_q1 [BANKS];
  logic [3:0] read_info_q2 [BANKS];
  logic [3:0] read_info_q3 [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic [REQUESTERS-1:0] want;
    logic [REQUESTERS-1:0] class_want;
    logic [REQUESTERS-1:0] contenders;
    logic [REQUESTERS-1:0] masked;
    logic [REQUESTERS-1:0] pick;
    logic [REQUESTERS-1:0] mask_q;
    logic [8:0] address_next;
    logic [63:0] data_next;
    logic [3:0] read_info_next;

    for (genvar r = 0; r < REQUESTERS; r++) begin : gen_want
      assign want[r] = request[r] & (request_bank[r] == 2'(b));
    end

    always_comb begin
      if ((want & urgent) != '0) begin
        class_want = want & urgent;
      end else if (want[READ_HOST]) begin
        class_want = REQUESTERS'(1) << READ_HOST;
      end else if (want[WRITE_HOST]) begin
        class_want = REQUESTERS'(1) << WRITE_HOST;
      end else begin
        class_want = want;
      end
    end
    assign contenders = (((class_want & refused_q) != '0) ? (class_want & refused_q) : class_want) & ~(REQUESTERS'(1) << WRITE_DECODER);
    assign masked = contenders & mask_q;
    always_comb begin
      if (want[WRITE_DECODER]) begin
        pick = REQUESTERS'(1) << WRITE_DECODER;
      end else if (masked != '0) begin
        pick = masked & (~masked + 1'b1);
      end else begin
        pick = contenders & (~contenders + 1'b1);
      end
    end
    assign bank_grant[b] = pick;

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        mask_q <= '0;
      end else if (contenders != '0 && !want[WRITE_DECODER]) begin
        mask_q <= ~((pick << 1) - 1'b1);
      end
    end

    // Switch toward the bank
    // read_info carries the reader and the sector's last word to the read data.
    always_comb begin
      address_next = '0;
      data_next = '0;
      read_info_next = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        address_next = address_next | ({9{pick[r]}} & request_address[r]);
      end
      for (int w = 0; w < WRITERS; w++) begin
        data_next = data_next | ({64{pick[w]}} & write_data[w]);
      end
      for (int d = 0; d < READERS; d++) begin
        read_info_next = read_info_next | ({4{pick[WRITERS+d]}} & {3'(d), request_last[WRITERS+d]});
      end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable_q[b] <= 1'b0;
        bank_write_q[b] <= 1'b0;
        bank_address_q[b] <= '0;
        bank_write_data_q[b] <= '0;
        read_valid_q1[b] <= 1'b0;
        read_info_q1[b] <= '0;
      end else begin
        bank_enable_q[b] <= (want != '0);
        bank_write_q[b] <= |pick[WRITERS-1:0];
        bank_address_q[b] <= address_next;
        bank_write_data_q[b] <= data_next;
        read_valid_q1[b] <= |pick[REQUESTERS-1:WRITERS];
        read_info_q1[b] <= read_info_next;
      end
    end

    fseq_sram_512x64 u_bank (
      .core_clk(core_clk),
      .enable(bank_enable_q[b]),
      .write(bank_write_q[b]),
      .address(bank_address_q[b]),
      .write_data(bank_write_data_q[b]),
      .read_data(bank_read_data[b])
    );

    // Read data captured at the pins, with the reader's information alongside
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_valid_q2[b] <= 1'b0;
        read_valid_q3[b] <= 1'b0;
        read_info_q2[b] <= '0;
        read_info_q3[b] <= '0;
        capture_q[b] <= '0;
      end else begin
        read_valid_q2[b] <= read_valid_q1[b];
        read_valid_q3[b] <= read_valid_q2[b];
        read_info_q2[b] <= read_info_q1[b];
        read_info_q3[b] <= read_info_q2[b];
        capture_q[b] <= bank_read_data[b];
      end
    end
  end

  // Requester grants
  always_comb begin
    grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      grant = grant | bank_grant[b];
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_q <= '0;
    end else begin
      refused_q <= request & ~grant;
    end
  end

  // Switch toward the readers
  always_comb begin
    for (int d = 0; d < READERS; d++) begin
      return_valid[d] = 1'b0;
      return_data[d] = '0;
      return_last[d] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (read_valid_q3[b] && read_info_q3[b][3:1] == 3'(d)) begin
          return_valid[d] = 1'b1;
          return_data[d] = return_data[d] | capture_q[b];
          return_last[d] = return_last[d] | read_info_q3[b][0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Slots given out ahead of need, one allocation a cycle in turn
  // Slot c is kept for the reads of channel c. A channel takes its kept slot when it is free and a
  // shared slot otherwise, and moves back to its kept slot when that frees, so an idle channel
  // holds no shared slot for long. Program data take shared slots only.
  logic [2:0] turn_q;
  logic [CHANNELS-1:0] channel_spare_valid;
  logic [3:0] channel_spare [CHANNELS];
  logic [CHANNELS-1:0] channel_first_word;
  logic host_spare_valid_q;
  logic [3:0] host_spare_q;
  logic [STAGE_SLOTS-1:0] free_slots;
  logic [STAGE_SLOTS-1:0] shared_free;
  logic [STAGE_SLOTS-1:0] shared_pick;
  logic [3:0] reads_shared;
  logic [3:0] programs_shared;
  logic [3:0] free_shared;
  logic [3:0] program_reserve;
  logic [3:0] read_reserve;
  logic reads_active;
  logic fetch_waiting;
  logic read_may_share;
  logic program_may_share;
  logic [CHANNELS-1:0] channel_take;
  logic [CHANNELS-1:0] channel_swap;
  logic host_take;

  assign free_slots = ~busy_q;
  assign shared_free = free_slots & SHARED;
  assign shared_pick = shared_free & (~shared_free + 1'b1);
  assign reads_shared = count12(busy_q[STAGE_SLOTS-1:CHANNELS] & for_read_q[STAGE_SLOTS-1:CHANNELS]);
  assign programs_shared = count12(busy_q[STAGE_SLOTS-1:CHANNELS] & ~for_read_q[STAGE_SLOTS-1:CHANNELS]);
  assign free_shared = 4'(SHARED_SLOTS) - reads_shared - programs_shared;
  assign program_reserve = (programs_shared < 4'(PROGRAM_SHARE_MIN)) ? 4'(PROGRAM_SHARE_MIN) - programs_shared : 4'd0;

  // Reads are active while a read is granted and not yet complete, a read sector is in staging, or a
  // channel holds or wants a slot beyond its kept one
  assign reads_active = reads_granted | (reads_shared != 4'd0) | ((bound_q[CHANNELS-1:0] & busy_q[CHANNELS-1:0]) != '0) | ~&channel_spare_valid;
  assign read_reserve = (reads_active && reads_shared < 4'(READ_SHARE_MIN)) ? 4'(READ_SHARE_MIN) - reads_shared : 4'd0;

  // A channel waiting for a program sector that is still on the host stream overrides the read
  // minimum, and reads give way to a host writer without a spare that may share. The program whose
  // data are arriving then always gets the slots that its own channel frees, so the write stream
  // cannot stall behind slots held by programs that wait for that program's die.
  assign program_may_share = (programs_shared < 4'(PROGRAM_SHARE_MIN)) | (free_shared > read_reserve) | fetch_waiting;
  assign read_may_share = ((reads_shared < 4'(READ_SHARE_MIN)) | (free_shared > program_reserve)) & (host_spare_valid_q | ~program_may_share);

  always_comb begin
    allocate = '0;
    allocate_for_read = 1'b0;
    channel_take = '0;
    channel_swap = '0;
    host_take = 1'b0;
    if (turn_q == 3'(CHANNELS)) begin
      if (!host_spare_valid_q && shared_free != '0 && program_may_share) begin
        allocate = shared_pick;
        host_take = 1'b1;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (turn_q == 3'(c)) begin
          if (!channel_spare_valid[c]) begin
            if (free_slots[c]) begin
              allocate[c] = 1'b1;
              allocate_for_read = 1'b1;
              channel_take[c] = 1'b1;
            end else if (shared_free != '0 && read_may_share) begin
              allocate = shared_pick;
              allocate_for_read = 1'b1;
              channel_take[c] = 1'b1;
            end
          end else if (channel_spare[c] != 4'(c) && free_slots[c] && !channel_first_word[c]) begin
            allocate[c] = 1'b1;
            allocate_for_read = 1'b1;
            channel_take[c] = 1'b1;
            channel_swap[c] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_q <= '0;
    end else begin
      turn_q <= (turn_q == 3'(CHANNELS)) ? 3'd0 : turn_q + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Host program data writer
  logic [6:0] host_word_q;
  logic [3:0] host_slot_q;
  logic [3:0] host_write_slot;
  logic host_grant;
  logic host_first_word;
  logic staged_next;

  assign host_write_slot = (host_word_q == 7'd0) ? host_spare_q : host_slot_q;
  assign request[WRITE_HOST] = host_write_valid & ((host_word_q != 7'd0) | host_spare_valid_q);
  assign urgent[WRITE_HOST] = 1'b0;
  assign request_bank[WRITE_HOST] = host_word_q[1:0];
  assign request_address[WRITE_HOST] = {host_write_slot, host_word_q[6:2]};
  assign request_last[WRITE_HOST] = 1'b0;
  assign write_data[WRITE_HOST] = host_write_data;
  assign host_grant = grant[WRITE_HOST];
  assign host_write_ready = host_grant;
  assign host_first_word = host_grant & (host_word_q == 7'd0);
  assign staged_next = host_grant & (host_word_q == 7'd127) & host_write_first;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_spare_valid_q <= 1'b0;
      host_spare_q <= '0;
      host_word_q <= '0;
      host_slot_q <= '0;
      staged_valid <= 1'b0;
      staged_slot <= '0;
    end else begin
      if (host_take) begin
        host_spare_valid_q <= 1'b1;
        host_spare_q <= encode16(allocate);
      end else if (host_first_word) begin
        host_spare_valid_q <= 1'b0;
      end
      if (host_grant) begin
        host_word_q <= host_word_q + 7'd1;
      end
      if (host_first_word) begin
        host_slot_q <= host_spare_q;
      end
      staged_valid <= staged_next;
      staged_slot <= host_write_owner;
    end
  end

  always_comb begin
    host_bind = '0;
    if (host_first_word) begin
      host_bind[host_spare_q] = 1'b1;
    end
  end


  // ---------------------------------------------------------------------------------------------
  // Channel read data: port registers, sector position, a buffer and a bank writer per channel. The
  // writer takes the buffered word or, when the buffer is empty, the word that has just moved, and
  // it becomes urgent when its buffer is one word short of stopping the port.
  logic [5:0] channel_owner [CHANNELS];
  logic [3:0] channel_sector [CHANNELS];
  logic [CHANNELS-1:0] channel_nonzero;

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel_out
    logic valid_q;
    logic [63:0] data_q;
    logic [5:0] slot_q;
    logic [3:0] sector_q_port;
    logic rem_q;
    logic nonzero_q_port;
    logic last_q;
    logic ready_q;
    logic ready_sent_q;
    logic moved;
    logic [7:0] position_q;
    logic sector_nonzero_q;
    logic [3:0] current_slot_q;
    logic spare_valid_q;
    logic [3:0] spare_q;
    logic [6:0] word_q;
    logic data_word;
    logic first_word;
    logic [3:0] word_slot;
    logic [7:0] position_next;
    logic [7:0] position_after;
    logic nonzero_next;
    logic spare_left;
    logic ok_now;
    logic ok_after;
    logic taken;
    logic buffer_push;
    logic buffer_pop;
    logic buffer_valid;
    logic [67:0] buffer_head;
    logic [2:0] buffer_count;
    logic [2:0] buffer_count_next;
    logic [67:0] head_word;

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        data_q <= '0;
        slot_q <= '0;
        sector_q_port <= '0;
        rem_q <= 1'b0;
        nonzero_q_port <= 1'b0;
        last_q <= 1'b0;
        ready_sent_q <= 1'b0;
      end else begin
        valid_q <= stg_out_valid[c];
        data_q <= stg_out_data[c];
        slot_q <= stg_out_slot[c];
        sector_q_port <= stg_out_sector[c];
        rem_q <= stg_out_rem[c];
        nonzero_q_port <= stg_out_nonzero[c];
        last_q <= stg_out_last[c];
        ready_sent_q <= ready_q;
      end
    end

    // A word moved at the edge that captured it if our ready was on the pin in that cycle
    assign moved = valid_q & ready_sent_q;
    assign stg_out_ready[c] = ready_q;

    // Sector position and slot binding
    assign data_word = moved & ~rem_q;
    assign first_word = data_word & (position_q == 8'd0);
    assign word_slot = (position_q == 8'd0) ? spare_q : current_slot_q;
    assign position_next = moved ? (last_q ? 8'd0 : position_q + 8'd1) : position_q;
    assign nonzero_next = first_word ? nonzero_q_port : sector_nonzero_q;
    assign spare_left = (spare_valid_q & ~first_word) | channel_take[c];

    // Ready for the next cycle: the word that may move at this edge and the one after it must both
    // find what they need, a spare slot for a sector's first word and a free remainder register for
    // a nonzero sector's first remainder word, and the buffer must have room for both.
    assign position_after = ((~nonzero_next & (position_next == 8'd127)) | (position_next == 8'd133)) ? 8'd0 : position_next + 8'd1;
    assign ok_now = (position_next == 8'd0) ? spare_left : ((position_next == 8'd128) ? ~rem_busy[c] : 1'b1);
    assign ok_after = (position_after == 8'd0) ? spare_left : ((position_after == 8'd128) ? ~rem_busy[c] : 1'b1);

    // Bank writer
    assign head_word = buffer_valid ? buffer_head : {word_slot, data_q};
    assign request[WRITE_CHANNEL+c] = buffer_valid | data_word;
    assign urgent[WRITE_CHANNEL+c] = (buffer_count >= 3'(WRITE_BUFFER - 1));
    assign request_bank[WRITE_CHANNEL+c] = word_q[1:0];
    assign request_address[WRITE_CHANNEL+c] = {head_word[67:64], word_q[6:2]};
    assign request_last[WRITE_CHANNEL+c] = 1'b0;
    assign write_data[WRITE_CHANNEL+c] = head_word[63:0];
    assign taken = grant[WRITE_CHANNEL+c];
    assign buffer_pop = taken & buffer_valid;
    assign buffer_push = data_word & ~(taken & ~buffer_valid);
    assign buffer_count_next = buffer_count + 3'(buffer_push) - 3'(buffer_pop);

    // Every data word is written into the buffer's tail entry, and the grant only decides whether
    // it stays. The oldest word is read from the ring rather than kept in a head register, since a
    // head register would advance on the grant. The bank arbiter is then left out of every clock
    // gate enable of the buffer, which see the clock well before the registers at the start of the
    // grant's cone.
    fseq_top_fifo #(
      .WIDTH(68),
      .DEPTH(WRITE_BUFFER),
      .GATED(1'b1),
      .CAPTURE(1'b1),
      .HEAD(1'b0)
    ) u_buffer (
      .core_clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(buffer_push),
      .capture(data_word),
      .push_data({word_slot, data_q}),
      .pop(buffer_pop),
      .head_valid(buffer_valid),
      .head_data(buffer_head),
      .count(buffer_count)
    );

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        position_q <= '0;
        sector_nonzero_q <= 1'b0;
        current_slot_q <= '0;
        ready_q <= 1'b0;
        spare_valid_q <= 1'b0;
        spare_q <= '0;
        word_q <= '0;
      end else begin
        position_q <= position_next;
        sector_nonzero_q <= nonzero_next;
        if (first_word) begin
          current_slot_q <= spare_q;
        end
        ready_q <= ((buffer_count_next + 3'(ready_q)) <= 3'(WRITE_BUFFER - 1)) & ok_now & (~ready_q | ok_after);
        if (channel_take[c]) begin
          spare_valid_q <= 1'b1;
          spare_q <= encode16(allocate);
        end else if (first_word) begin
          spare_valid_q <= 1'b0;
        end
        if (taken) begin
          word_q <= word_q + 7'd1;
        end
      end
    end

    assign channel_spare_valid[c] = spare_valid_q;
    assign channel_spare[c] = spare_q;
    assign channel_first_word[c] = first_word;
    assign channel_owner[c] = slot_q;
    assign channel_sector[c] = sector_q_port;
    assign channel_nonzero[c] = nonzero_q_port;

    always_comb begin
      channel_bind[c] = '0;
      if (first_word) begin
        channel_bind[c][spare_q] = 1'b1;
      end
    end

    // The word of index 127 completes its slot
    always_comb begin
      complete_channel[c] = '0;
      if (taken && word_q == 7'd127) begin
        complete_channel[c][head_word[67:64]] = 1'b1;
      end
    end

    // Remainder words go to the decoder interface
    assign rem_valid[c] = moved & rem_q & sector_nonzero_q;
    assign rem_data[c] = data_q;
    assign rem_last[c] = last_q;
    assign rem_slot[c] = current_slot_q;

    // Ready leaves room for every word in flight, so a word never finds the tail entry valid
    assert property (@(posedge core_clk) disable iff (!rst_n) !(data_word && buffer_count == 3'(WRITE_BUFFER)));
    assert property (@(posedge core_clk) disable iff (!rst_n) !(first_word && !spare_valid_q));
    assert property (@(posedge core_clk) disable iff (!rst_n) !(moved && rem_q && !sector_nonzero_q));
    assert property (@(posedge core_clk) disable iff (!rst_n) !(channel_swap[c] && first_word));
  end

  // ---------------------------------------------------------------------------------------------
  // Program data requests, one staged-sector lookup a cycle visiting the channels in turn, and a
  // reader per channel, so that every programming channel gets its half word a cycle. A sector
  // that the host writer is still filling may be found; its reader then stays behind the writer.
  logic [CHANNELS-1:0] request_pending;
  logic [5:0] request_owner [CHANNELS];
  logic [3:0] request_sector [CHANNELS];
  logic [CHANNELS-1:0] request_start;
  logic [CHANNELS-1:0] program_idle;
  logic [CHANNELS-1:0] program_done;
  logic [3:0] program_slot [CHANNELS];
  logic [1:0] lookup_q;
  logic [STAGE_SLOTS-1:0] writing;
  logic [STAGE_SLOTS-1:0] match;
  logic found_q;
  logic [3:0] found_slot_q;
  logic [1:0] found_channel_q;

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel_in
    logic valid_q;
    logic [5:0] slot_q;
    logic [3:0] sector_q_port;
    logic ready_q;
    logic ready_sent_q;
    logic moved;
    logic pending_q;
    logic [5:0] owner_q_request;
    logic [3:0] sector_q_request;
    logic pending_next;
    logic hold;
    logic reading;
    logic written_q;
    logic written_now;
    logic [6:0] next_word;
    logic program_valid;
    logic [63:0] program_data;
    logic program_last;
    logic load;
    logic out_valid_q;
    logic [63:0] out_data_q;
    logic out_last_q;
    logic out_clock;

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        slot_q <= '0;
        sector_q_port <= '0;
        ready_sent_q <= 1'b0;
      end else begin
        valid_q <= stg_req_valid[c];
        slot_q <= stg_req_slot[c];
        sector_q_port <= stg_req_sector[c];
        ready_sent_q <= ready_q;
      end
    end

    assign moved = valid_q & ready_sent_q;
    assign stg_req_ready[c] = ready_q;
    assign pending_next = (pending_q & ~request_start[c]) | moved;

    // One request held at a time, so ready is at most every other cycle
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_q <= 1'b0;
        owner_q_request <= '0;
        sector_q_request <= '0;
        ready_q <= 1'b0;
      end else begin
        pending_q <= pending_next;
        if (moved) begin
          owner_q_request <= slot_q;
          sector_q_request <= sector_q_port;
        end
        ready_q <= ~pending_next & ~ready_q;
      end
    end

    assign request_pending[c] = pending_q;
    assign request_owner[c] = owner_q_request;
    assign request_sector[c] = sector_q_request;
    assign request_start[c] = found_q & (found_channel_q == 2'(c));

    // Reader, held short of the host writer in a slot that is still being filled
    // We judge a cycle ahead whether the next word is written, as if the reader took a word and the
    // writer none, so the slot search stays out of the bank arbiters. A reader that takes up a new
    // slot starts at its word 0, which the lookup found written. It does so from idle, or after the
    // last word of a complete slot, so the judgment made in that cycle already allows it.
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        written_q <= 1'b0;
      end else begin
        written_q <= ~reading | complete_q[program_slot[c]] | ((program_slot[c] == host_slot_q) & ((8'(next_word) + 8'd1) < 8'(host_word_q)));
      end
    end

    assign hold = ~written_q;
    assign written_now = complete_q[program_slot[c]] | ((program_slot[c] == host_slot_q) & (next_word < host_word_q));

    fseq_top_reader #(
      .DEPTH(4)
    ) u_reader (
      .core_clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .start(request_start[c]),
      .start_slot(found_slot_q),
      .idle(program_idle[c]),
      .active(reading),
      .slot(program_slot[c]),
      .issue_done(program_done[c]),
      .running_low(urgent[READ_CHANNEL+c]),
      .hold(hold),
      .request(request[READ_CHANNEL+c]),
      .request_bank(request_bank[READ_CHANNEL+c]),
      .request_address(request_address[READ_CHANNEL+c]),
      .request_last(request_last[READ_CHANNEL+c]),
      .next_word(next_word),
      .grant(grant[READ_CHANNEL+c]),
      .return_valid(return_valid[READ_CHANNEL-WRITERS+c]),
      .return_data(return_data[READ_CHANNEL-WRITERS+c]),
      .return_last(return_last[READ_CHANNEL-WRITERS+c]),
      .out_valid(program_valid),
      .out_data(program_data),
      .out_last(program_last),
      .out_ready(load)
    );

    // Output register on the pins; the partition's ready enters its load enable straight from the
    // pin, so a word is offered until the edge at which it moves and never again after.
    assign load = ~out_valid_q | stg_in_ready[c];

    fseq_clock_gate u_gate (
      .clock(core_clk),
      .enable(load & program_valid),
      .scan_en(scan_en),
      .gated_clock(out_clock)
    );

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        out_valid_q <= 1'b0;
      end else if (load) begin
        out_valid_q <= program_valid;
      end
    end

    always_ff @(posedge out_clock or negedge rst_n) begin
      if (!rst_n) begin
        out_data_q <= '0;
        out_last_q <= 1'b0;
      end else begin
        out_data_q <= program_data;
        out_last_q <= program_last;
      end
    end

    assign stg_in_valid[c] = out_valid_q;
    assign stg_in_data[c] = out_data_q;
    assign stg_in_last[c] = out_last_q;

    assert property (@(posedge core_clk) disable iff (!rst_n) !(moved && pending_q && !request_start[c]));

    // The registered judgment never lets the reader past the writer
    assert property (@(posedge core_clk) disable iff (!rst_n) !(request[READ_CHANNEL+c] && !written_now));
  end

  // Staged sector lookup for one channel a cycle, registered
  for (genvar s = 0; s < STAGE_SLOTS; s++) begin : gen_match
    assign writing[s] = (host_word_q != 7'd0) & (host_slot_q == 4'(s));
    assign match[s] = bound_q[s] & ~read_q[s] & (complete_q[s] | writing[s]) & (owner_q[s] == request_owner[lookup_q]) & (sector_q[s] == request_sector[lookup_q]);
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_q <= '0;
      found_q <= 1'b0;
      found_slot_q <= '0;
      found_channel_q <= '0;
    end else begin
      lookup_q <= lookup_q + 2'd1;
      found_q <= request_pending[lookup_q] & ~request_start[lookup_q] & program_idle[lookup_q] & (match != '0);
      found_slot_q <= encode16(match & (~match + 1'b1));
      found_channel_q <= lookup_q;
    end
  end

  // Channels whose idle reader found its sector neither staged nor being written, so that the
  // program waits for the host stream
  logic [CHANNELS-1:0] missed_q;

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_missed
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        missed_q[c] <= 1'b0;
      end else if (lookup_q == 2'(c)) begin
        missed_q[c] <= request_pending[c] & ~request_start[c] & program_idle[c] & (match == '0);
      end else if (request_start[c]) begin
        missed_q[c] <= 1'b0;
      end
    end
  end

  // The read minimum gives way only after a miss has lasted about a sector time, because a short
  // wait is covered by the partition's sector buffers and reads need the slots more
  logic [7:0] miss_cycles_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_cycles_q <= '0;
    end else if (missed_q == '0) begin
      miss_cycles_q <= '0;
    end else if (!fetch_waiting) begin
      miss_cycles_q <= miss_cycles_q + 8'd1;
    end
  end

  assign fetch_waiting = (miss_cycles_q == 8'(FETCH_PATIENCE));

  // ---------------------------------------------------------------------------------------------
  // Host reads: one sector at a time, any ready read sector whose predecessor on its die has gone
  // Each slot's readiness is judged a cycle ahead and registered. A slot can only become more
  // ready meanwhile, except through its own selection and through a last sector chosen on its die
  // in the cycle before, so no two choices are made in consecutive cycles.
  logic [STAGE_SLOTS-1:0] eligible_q;
  logic [STAGE_SLOTS-1:0] select_onehot;
  logic [STAGE_SLOTS-1:0] select_mask_q;
  logic [STAGE_SLOTS-1:0] select_masked;
  logic host_reader_idle;
  logic host_reader_done;
  logic host_select;
  logic [3:0] select_slot;
  logic context_valid;
  logic [14:0] context_head;
  logic [1:0] context_count;
  logic [3:0] host_read_slot;
  logic host_select_q;

  for (genvar s = 0; s < STAGE_SLOTS; s++) begin : gen_eligible
    logic blocked;

    assign blocked = end_q[s] & read_die_blocked[{channel_q[s], die_q[s]}];

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        eligible_q[s] <= 1'b0;
      end else begin
        eligible_q[s] <= busy_q[s] & bound_q[s] & read_q[s] & complete_q[s] & info_valid_q[s] & (~nonzero_q[s] | corrected_q[s])
                         & ~selected_q[s] & ~select_set[s] & ~pred_valid_q[s] & ~blocked;
      end
    end
  end

  assign select_masked = eligible_q & select_mask_q;
  assign host_select = host_reader_idle & ~host_select_q & (context_count < 2'd2) & (eligible_q != '0);
  assign select_onehot = (select_masked != '0) ? (select_masked & (~select_masked + 1'b1)) : (eligible_q & (~eligible_q + 1'b1));
  assign select_slot = encode16(select_onehot);
  assign select_set = {STAGE_SLOTS{host_select}} & select_onehot;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_mask_q <= '0;
    end else if (host_select) begin
      select_mask_q <= ~((select_onehot << 1) - 1'b1);
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_select_q <= 1'b0;
    end else begin
      host_select_q <= host_select;
    end
  end

  assign read_select = host_select;
  assign read_select_channel = channel_q[select_slot];
  assign read_select_die = die_q[select_slot];
  assign read_select_sector = sector_q[select_slot];
  assign read_select_uncorrectable = uncorrectable_q[select_slot];
  assign read_select_end = end_q[select_slot];

  fseq_top_fifo #(
    .WIDTH(15),
    .DEPTH(2)
  ) u_context (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(host_select),
    .push_data({owner_q[select_slot], sector_q[select_slot], channel_q[select_slot], die_q[select_slot], end_q[select_slot]}),
    .pop(host_read_valid & host_read_ready & host_read_last),
    .head_valid(context_valid),
    .head_data(context_head),
    .count(context_count)
  );

  fseq_top_reader #(
    .DEPTH(5)
  ) u_host_reader (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(host_select),
    .start_slot(select_slot),
    .idle(host_reader_idle),
    .active(),
    .slot(host_read_slot),
    .issue_done(host_reader_done),
    .running_low(),
    .hold(1'b0),
    .request(request[READ_HOST]),
    .request_bank(request_bank[READ_HOST]),
    .request_address(request_address[READ_HOST]),
    .request_last(request_last[READ_HOST]),
    .next_word(),
    .grant(grant[READ_HOST]),
    .return_valid(return_valid[READ_HOST-WRITERS]),
    .return_data(return_data[READ_HOST-WRITERS]),
    .return_last(return_last[READ_HOST-WRITERS]),
    .out_valid(host_read_valid),
    .out_data(host_read_data),
    .out_last(host_read_last),
    .out_ready(host_read_ready)
  );

  assign host_read_owner = context_head[14:9];
  assign host_read_sector = context_head[8:5];
  assign host_read_channel = context_head[4:3];
  assign host_read_die = context_head[2:1];
  assign host_read_end = context_head[0];

  assert property (@(posedge core_clk) disable iff (!rst_n) !(host_read_valid && !context_valid));

  // ---------------------------------------------------------------------------------------------
  // Descriptor information for bound read slots, one slot a cycle in two steps
  // The owner is looked up in the first step. In the second the die and last sector come back, and
  // the slot is put behind the latest read sector of the same die that has not yet gone to the host.
  // A die's sectors arrive at least a sector apart, so they are looked up in arrival order.
  logic [STAGE_SLOTS-1:0] info_need;
  logic [STAGE_SLOTS-1:0] info_pick;
  logic info_step_q;
  logic [3:0] info_index_q;
  logic [5:0] info_owner_q;
  logic [1:0] info_channel;
  logic [STAGE_SLOTS-1:0] tail_match;

  for (genvar s = 0; s < STAGE_SLOTS; s++) begin : gen_info_need
    assign info_need[s] = bound_q[s] & read_q[s] & ~info_valid_q[s] & ~(info_step_q & (info_index_q == 4'(s)));
    assign tail_match[s] = busy_q[s] & read_q[s] & info_valid_q[s] & ~selected_q[s] & ~select_set[s] & tail_q[s]
                           & (channel_q[s] == info_channel) & (die_q[s] == info_die);
  end

  assign info_pick = info_need & (~info_need + 1'b1);
  assign info_slot = info_owner_q;
  assign info_channel = channel_q[info_index_q];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      info_step_q <= 1'b0;
      info_index_q <= '0;
      info_owner_q <= '0;
    end else begin
      info_step_q <= (info_need != '0);
      info_index_q <= encode16(info_pick);
      info_owner_q <= owner_q[encode16(info_pick)];
    end
  end

  always_comb begin
    info_fill = '0;
    if (info_step_q) begin
      info_fill[info_index_q] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Decoder reads and writes
  logic decoder_grant;

  fseq_top_reader #(
    .DEPTH(5)
  ) u_decoder_reader (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(decoder_read_start),
    .start_slot(decoder_read_slot),
    .idle(decoder_read_idle),
    .active(),
    .slot(),
    .issue_done(),
    .running_low(),
    .hold(1'b0),
    .request(request[READ_DECODER]),
    .request_bank(request_bank[READ_DECODER]),
    .request_address(request_address[READ_DECODER]),
    .request_last(request_last[READ_DECODER]),
    .next_word(),
    .grant(grant[READ_DECODER]),
    .return_valid(return_valid[READ_DECODER-WRITERS]),
    .return_data(return_data[READ_DECODER-WRITERS]),
    .return_last(return_last[READ_DECODER-WRITERS]),
    .out_valid(decoder_read_valid),
    .out_data(decoder_read_data),
    .out_last(decoder_read_last),
    .out_ready(decoder_read_ready)
  );

  assign request[WRITE_DECODER] = decoder_write_valid;
  assign urgent[WRITE_DECODER] = 1'b0;
  assign urgent[READ_HOST] = 1'b0;
  assign urgent[READ_DECODER] = 1'b0;
  assign request_bank[WRITE_DECODER] = decoder_write_word[1:0];
  assign request_address[WRITE_DECODER] = {decoder_write_slot, decoder_write_word[6:2]};
  assign request_last[WRITE_DECODER] = 1'b0;
  assign write_data[WRITE_DECODER] = decoder_write_data;
  assign decoder_grant = grant[WRITE_DECODER];

  // ---------------------------------------------------------------------------------------------
  // Slot table
  always_comb begin
    complete_set = '0;
    corrected_set = '0;
    release_slot = '0;
    if (host_grant && host_word_q == 7'd127) begin
      complete_set[host_write_slot] = 1'b1;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      complete_set = complete_set | complete_channel[c];
      if (program_done[c]) begin
        release_slot[program_slot[c]] = 1'b1;
      end
      if (channel_swap[c]) begin
        release_slot[channel_spare[c]] = 1'b1;
      end
    end
    if (decoder_grant && decoder_write_last) begin
      corrected_set[decoder_write_slot] = 1'b1;
    end
    if (host_reader_done) begin
      release_slot[host_read_slot] = 1'b1;
    end
  end

  for (genvar s = 0; s < STAGE_SLOTS; s++) begin : gen_slot
    logic bind_any;
    logic bind_read;
    logic [5:0] bind_owner;
    logic [3:0] bind_sector;
    logic [1:0] bind_channel;
    logic bind_nonzero;
    logic [STAGE_SLOTS-1:0] successor;

    always_comb begin
      bind_any = host_bind[s];
      bind_read = 1'b0;
      bind_owner = host_write_owner;
      bind_sector = host_write_sector;
      bind_channel = '0;
      bind_nonzero = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (channel_bind[c][s]) begin
          bind_any = 1'b1;
          bind_read = 1'b1;
          bind_owner = channel_owner[c];
          bind_sector = channel_sector[c];
          bind_channel = 2'(c);
          bind_nonzero = channel_nonzero[c];
        end
      end
    end

    // The slot's predecessor goes to the host
    assign successor = select_set & (STAGE_SLOTS'(1) << pred_q[s]);

    // Owner fields, written when the slot is bound
    logic bind_clock;

    fseq_clock_gate u_bind_gate (
      .clock(core_clk),
      .enable(bind_any),
      .scan_en(scan_en),
      .gated_clock(bind_clock)
    );

    always_ff @(posedge bind_clock or negedge rst_n) begin
      if (!rst_n) begin
        read_q[s] <= 1'b0;
        owner_q[s] <= '0;
        sector_q[s] <= '0;
        channel_q[s] <= '0;
        nonzero_q[s] <= 1'b0;
      end else begin
        read_q[s] <= bind_read;
        owner_q[s] <= bind_owner;
        sector_q[s] <= bind_sector;
        channel_q[s] <= bind_channel;
        nonzero_q[s] <= bind_nonzero;
      end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_q[s] <= 1'b0;
        bound_q[s] <= 1'b0;
        complete_q[s] <= 1'b0;
      end else begin
        if (allocate[s]) begin
          busy_q[s] <= 1'b1;
          bound_q[s] <= 1'b0;
          complete_q[s] <= 1'b0;
        end else begin
          if (release_slot[s]) begin
            busy_q[s] <= 1'b0;
            bound_q[s] <= 1'b0;
          end
          if (bind_any) begin
            bound_q[s] <= 1'b1;
          end
          if (complete_set[s]) begin
            complete_q[s] <= 1'b1;
          end
        end
      end
    end

    // Whether a shared slot went to a channel's reads or to program data
    if (s >= CHANNELS) begin : gen_shared
      always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
          for_read_q[s] <= 1'b0;
        end else if (allocate[s]) begin
          for_read_q[s] <= allocate_for_read;
        end
      end
    end

    // Read information, written when the owner's descriptor information arrives
    logic info_clock;

    fseq_clock_gate u_info_gate (
      .clock(core_clk),
      .enable(info_fill[s]),
      .scan_en(scan_en),
      .gated_clock(info_clock)
    );

    always_ff @(posedge info_clock or negedge rst_n) begin
      if (!rst_n) begin
        die_q[s] <= '0;
        end_q[s] <= 1'b0;
        pred_q[s] <= '0;
      end else begin
        die_q[s] <= info_die;
        end_q[s] <= (sector_q[s] == info_last_sector);
        pred_q[s] <= encode16(tail_match);
      end
    end

    // Read state
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        corrected_q[s] <= 1'b0;
        uncorrectable_q[s] <= 1'b0;
        info_valid_q[s] <= 1'b0;
        selected_q[s] <= 1'b0;
        tail_q[s] <= 1'b0;
        pred_valid_q[s] <= 1'b0;
      end else begin
        if (allocate[s]) begin
          corrected_q[s] <= 1'b0;
          uncorrectable_q[s] <= 1'b0;
          info_valid_q[s] <= 1'b0;
          selected_q[s] <= 1'b0;
          tail_q[s] <= 1'b0;
          pred_valid_q[s] <= 1'b0;
        end else begin
          if (corrected_set[s]) begin
            corrected_q[s] <= 1'b1;
            uncorrectable_q[s] <= decoder_write_uncorrectable;
          end
          if (info_fill[s]) begin
            info_valid_q[s] <= 1'b1;
            tail_q[s] <= 1'b1;
            pred_valid_q[s] <= (tail_match != '0);
          end else begin
            if (info_step_q && tail_match[s]) begin
              tail_q[s] <= 1'b0;
            end
            if (successor != '0) begin
              pred_valid_q[s] <= 1'b0;
            end
          end
          if (select_set[s]) begin
            selected_q[s] <= 1'b1;
          end
        end
      end
    end

    // Events only reach slots in the states that expect them
    assert property (@(posedge core_clk) disable iff (!rst_n) !(allocate[s] && busy_q[s]));
    assert property (@(posedge core_clk) disable iff (!rst_n) !(bind_any && (!busy_q[s] || bound_q[s])));
    assert property (@(posedge core_clk) disable iff (!rst_n) !(release_slot[s] && !busy_q[s]));
    assert property (@(posedge core_clk) disable iff (!rst_n) !(select_set[s] && !eligible_q[s]));
  end

  // At most one unsent sector of a die is the latest
  assert property (@(posedge core_clk) disable iff (!rst_n) !(info_step_q && ((tail_match & (tail_match - 1'b1)) != '0)));

  // The decoder's words are never refused
  assert property (@(posedge core_clk) disable iff (!rst_n) !(decoder_write_valid && !decoder_grant));

endmodule
