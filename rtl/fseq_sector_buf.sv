// Ping-pong sector buffers: two 512x32 SRAMs, one sector each, with their staging ports.
// A program sector is requested from staging into a free buffer, written as 32-bit halves (low
// half first) and handed to the codec when full, or freed unsent when the program is dropped. A
// read sector is written by the codec as it arrives, then drained to staging as 64-bit words,
// followed by its remainder when that is nonzero. The drain starts as soon as the data words are
// in, before the parity has arrived, and the output stage holds the first word back until the
// remainder is known. A read buffer is free again only when its last word has moved on stg_out, so
// its remainder register is never overwritten early.
module fseq_sector_buf
  import fseq_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,

  // Program fetch
  input  logic fetch_start,
  input  logic [5:0] fetch_slot,
  input  logic [3:0] fetch_first,
  input  logic [3:0] fetch_last,
  input  logic fetch_discard,
  output logic fetch_error,
  output logic drop_done,

  // Program sectors to the codec
  output logic send_ready,
  output logic send_buffer,
  input  logic send_read,
  input  logic send_read_buffer,
  input  logic [7:0] send_address,
  output logic [31:0] read_data_0,
  output logic [31:0] read_data_1,

  // Read sectors from the codec
  output logic buffer_free,
  output logic buffer_reserved,
  input  logic reserve,
  input  logic [5:0] reserve_slot,
  input  logic [3:0] reserve_sector,
  input  logic reserve_last,
  output logic receive_buffer,
  output logic [3:0] receive_sector,
  input  logic receive_start,
  input  logic receive_write,
  input  logic receive_write_buffer,
  input  logic [7:0] receive_address,
  input  logic [31:0] receive_data,
  input  logic receive_end_buffer,
  input  logic receive_stored,
  input  logic receive_end,
  input  logic [REM_BITS-1:0] remainder,
  input  logic remainder_nonzero,

  // Read completions
  output logic read_done_valid,
  output logic [5:0] read_done_slot,
  output logic [15:0] read_done_nonzero,
  input  logic read_done_taken,

  // Staging pins
  output logic stg_req_valid,
  input  logic stg_req_ready,
  output logic [5:0] stg_req_slot,
  output logic [3:0] stg_req_sector,
  input  logic stg_in_valid,
  output logic stg_in_ready,
  input  logic [63:0] stg_in_data,
  input  logic stg_in_last,
  output logic stg_out_valid,
  input  logic stg_out_ready,
  output logic [63:0] stg_out_data,
  output logic [5:0] stg_out_slot,
  output logic [3:0] stg_out_sector,
  output logic stg_out_rem,
  output logic stg_out_nonzero,
  output logic stg_out_last
);

  typedef enum logic [3:0] {
    BUFFER_FREE,
    BUFFER_FETCH,
    BUFFER_FULL,
    BUFFER_SEND,
    BUFFER_RESERVED,
    BUFFER_RECEIVE,
    BUFFER_STORED,
    BUFFER_DRAIN,
    BUFFER_FLUSH,
    BUFFER_MOVED
  } buffer_state_t;

  localparam int INPUT_DEPTH = 3;
  localparam int STAGE_DEPTH = 6;
  localparam int DRAIN_LATENCY = 3;
  localparam int INPUT_COUNT_BITS = $clog2(INPUT_DEPTH + 1);
  localparam int STAGE_FREE_BITS = $clog2(STAGE_DEPTH + 2);

  buffer_state_t state [2];
  logic [5:0] slot [2];
  logic [3:0] sector [2];
  logic last_of_read [2];
  logic last_of_fetch [2];
  logic known [2];
  logic nonzero [2];
  logic [REM_BITS-1:0] saved_remainder;
  logic remainder_clock;
  logic remainder_copy;
  logic remainder_done;
  logic remainder_busy;
  logic remainder_buffer;
  logic remainder_held;
  logic held_buffer;
  logic older;

  // SRAM requests, registered at the macro inputs
  logic [3:0] request_users [2];
  logic [1:0] request_enable;
  logic [1:0] request_write;
  logic [7:0] request_address [2];
  logic [31:0] request_data [2];
  logic [1:0] sram_enable;
  logic [1:0] sram_write;
  logic [8:0] sram_address [2];
  logic [31:0] sram_write_data [2];
  logic [31:0] sram_read_data [2];
  logic [31:0] captured [2];

  // Buffer choice
  logic [1:0] is_free;
  logic allocate_any;
  logic allocate_buffer;
  logic allocating;

  // Fetch
  logic fetch_active;
  logic [5:0] fetch_slot_q;
  logic [3:0] fetch_next;
  logic [3:0] fetch_last_q;
  logic fetch_issue;
  logic [1:0] request_free;
  logic [1:0] dropping;
  logic drop_any;
  logic drop_buffer;

  // Staging input
  logic [64:0] in_fifo [INPUT_DEPTH];
  logic [INPUT_DEPTH-1:0] in_read_place;
  logic [INPUT_DEPTH-1:0] in_write_place;
  logic in_full;
  logic [INPUT_COUNT_BITS-1:0] in_count;
  logic [INPUT_COUNT_BITS-1:0] in_count_next [2];
  logic in_accept;
  logic in_pop;
  logic [64:0] in_head;
  logic [1:0] fill_targets;
  logic fill_buffer;
  logic fill_write;
  logic fill_high;
  logic [7:0] fill_word;
  logic fill_padding;
  logic fill_skipping;
  logic skip_pop;
  logic [31:0] fill_data;

  // Drain
  logic drain_active;
  logic drain_buffer;
  logic [8:0] drain_word;
  logic [2:0] drain_rem;
  logic drain_data_left;
  logic drain_rem_left;
  logic [1:0] drain_candidates;
  logic drain_begin;
  logic drain_first_buffer;
  logic drain_issue_data;
  logic drain_issue_rem;
  logic drain_issue;
  logic [DRAIN_LATENCY-1:0] token_valid;
  logic [DRAIN_LATENCY-1:0] token_rem;
  logic [DRAIN_LATENCY-1:0] token_last;
  logic [DRAIN_LATENCY-1:0] token_buffer;
  logic [DRAIN_LATENCY-1:0] token_odd;
  logic [REM_WORDS64-1:0] token_word [DRAIN_LATENCY-1];
  logic [DRAIN_LATENCY-1:0] token_pushes;
  logic [1:0] pushes_in_flight;
  logic drain_issue_pushes;
  logic [31:0] low_half;
  logic drain_push;
  logic [63:0] drain_word_data;
  logic [63:0] remainder_words [REM_WORDS64];
  logic [63:0] remainder_word;
  logic [63:0] remainder_word_next;
  logic [STAGE_FREE_BITS-1:0] stage_free;
  logic [66:0] stage_next;
  logic stage_taking;
  logic out_buffer;
  logic flush_pulse;
  logic flush_buffer;

  // Release and completion
  logic [1:0] release_ready;
  logic [1:0] flushed;
  logic release_any;
  logic release_buffer;
  logic [15:0] read_nonzero_acc;
  logic [15:0] sector_bit;

  // Allocation takes the lower free buffer. Fetches and read reservations never meet: the
  // sequencer starts a read's data-out only while no program holds the buffers.
  assign is_free[0] = (state[0] == BUFFER_FREE);
  assign is_free[1] = (state[1] == BUFFER_FREE);
  assign allocate_any = is_free[0] | is_free[1];
  assign allocate_buffer = ~is_free[0];
  assign allocating = fetch_issue | reserve;

  // Registered for the sequencer: a buffer is free and not taken at this edge, or one is reserved
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_free <= 1'b1;
      buffer_reserved <= 1'b0;
    end else begin
      buffer_free <= (is_free[0] & ~(allocating & ~allocate_buffer)) | (is_free[1] & ~(allocating & allocate_buffer));
      buffer_reserved <= reserve | (state[0] == BUFFER_RESERVED & ~(receive_start & ~receive_buffer))
                       | (state[1] == BUFFER_RESERVED & ~(receive_start & receive_buffer));
    end
  end

  // Program buffers leave in allocation order
  assign send_ready = (state[0] == BUFFER_FULL) | (state[1] == BUFFER_FULL);
  assign send_buffer = (state[0] == BUFFER_FULL && state[1] == BUFFER_FULL) ? older
                     : (state[1] == BUFFER_FULL);

  // A dropped program's full buffers are freed unsent, oldest first
  assign dropping[0] = fetch_discard & (state[0] == BUFFER_FULL);
  assign dropping[1] = fetch_discard & (state[1] == BUFFER_FULL);
  assign drop_any = dropping != '0;
  assign drop_buffer = send_buffer;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_done <= 1'b0;
    end else begin
      drop_done <= drop_any & last_of_fetch[drop_buffer];
    end
  end

  // The reserved buffer waits for its first received word
  assign receive_buffer = (state[1] == BUFFER_RESERVED);
  assign receive_sector = sector[receive_buffer];

  // Fetch requests
  assign fetch_issue = fetch_active & allocate_any & (request_free != '0);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_slot_q <= '0;
      fetch_next <= '0;
      fetch_last_q <= '0;
    end else if (fetch_start) begin
      fetch_active <= 1'b1;
      fetch_slot_q <= fetch_slot;
      fetch_next <= fetch_first;
      fetch_last_q <= fetch_last;
    end else if (fetch_issue) begin
      fetch_next <= fetch_next + 1'b1;
      if (fetch_next == fetch_last_q) begin
        fetch_active <= 1'b0;
      end
    end
  end

  fseq_channel_out_stage #(
    .WIDTH(10),
    .DEPTH(1)
  ) u_request_stage (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(fetch_issue),
    .push_data({fetch_slot_q, fetch_next}),
    .free(request_free),
    .empty(),
    .next_released(1'b1),
    .parked_released(1'b1),
    .next_data(),
    .taking(),
    .moved(),
    .out_valid(stg_req_valid),
    .out_data({stg_req_slot, stg_req_sector}),
    .out_ready(stg_req_ready)
  );

  // Staging input: the open FIFO place takes the pins on every edge, and the count follows the
  // handshake, with the valid pin selecting between two next counts. Ready leaves room for the
  // word that may move at the next edge.
  assign in_accept = stg_in_valid & stg_in_ready;
  assign in_count_next[0] = in_count - INPUT_COUNT_BITS'(in_pop);
  assign in_count_next[1] = in_count + 1'b1 - INPUT_COUNT_BITS'(in_pop);

  for (genvar i = 0; i < INPUT_DEPTH; i++) begin : g_input
    logic input_clock;
    logic [64:0] place_q;

    fseq_clock_gate u_gate (
      .clock(core_clk),
      .enable(in_write_place[i] & ~in_full),
      .scan_en(scan_en),
      .gated_clock(input_clock)
    );

    always_ff @(posedge input_clock or negedge rst_n) begin
      if (!rst_n) begin
        place_q <= '0;
      end else begin
        place_q <= {stg_in_last, stg_in_data};
      end
    end

    assign in_fifo[i] = place_q;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_read_place <= INPUT_DEPTH'(1);
      in_write_place <= INPUT_DEPTH'(1);
      in_count <= '0;
      in_full <= 1'b0;
      stg_in_ready <= 1'b0;
    end else begin
      if (in_accept) begin
        in_write_place <= {in_write_place[INPUT_DEPTH-2:0], in_write_place[INPUT_DEPTH-1]};
      end
      if (in_pop) begin
        in_read_place <= {in_read_place[INPUT_DEPTH-2:0], in_read_place[INPUT_DEPTH-1]};
      end
      in_count <= in_accept ? in_count_next[1] : in_count_next[0];
      in_full <= in_accept ? (in_count_next[1] == INPUT_COUNT_BITS'(INPUT_DEPTH))
                           : (in_count_next[0] == INPUT_COUNT_BITS'(INPUT_DEPTH));
      stg_in_ready <= in_accept ? (in_count_next[1] < INPUT_COUNT_BITS'(INPUT_DEPTH))
                                : (in_count_next[0] < INPUT_COUNT_BITS'(INPUT_DEPTH));
    end
  end

  always_comb begin
    in_head = '0;
    for (int i = 0; i < INPUT_DEPTH; i++) begin
      in_head = in_head | (in_fifo[i] & {65{in_read_place[i]}});
    end
  end


  // Fill the oldest fetching buffer, low half first. Each request ends at stg_in_last: a sector
  // that ends early is padded with zeros, and the words of a longer one are dropped after its 128th.
  assign fill_targets[0] = (state[0] == BUFFER_FETCH);
  assign fill_targets[1] = (state[1] == BUFFER_FETCH);
  assign fill_buffer = (fill_targets == 2'b11) ? older : fill_targets[1];
  assign fill_high = fill_word[0];
  assign fill_write = (fill_targets != '0) & ~fill_skipping & (fill_padding | (in_count != '0));
  assign skip_pop = fill_skipping & (in_count != '0);
  assign in_pop = (fill_write & fill_high & ~fill_padding) | skip_pop;
  assign fill_data = fill_padding ? '0 : (fill_high ? in_head[63:32] : in_head[31:0]);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_word <= '0;
      fill_padding <= 1'b0;
      fill_skipping <= 1'b0;
      fetch_error <= 1'b0;
    end else begin
      fetch_error <= 1'b0;
      if (fill_write) begin
        fill_word <= fill_word + 1'b1;
      end
      if (fill_write && fill_high && !fill_padding) begin
        if (in_head[64] && fill_word != 8'hFF) begin
          fill_padding <= 1'b1;
          fetch_error <= 1'b1;
        end else if (!in_head[64] && fill_word == 8'hFF) begin
          fill_skipping <= 1'b1;
          fetch_error <= 1'b1;
        end
      end
      if (fill_write && fill_word == 8'hFF) begin
        fill_padding <= 1'b0;
      end
      if (skip_pop && in_head[64]) begin
        fill_skipping <= 1'b0;
      end
    end
  end

  // Drain: the oldest stored read buffer, data first, then the remainder
  assign drain_candidates[0] = (state[0] == BUFFER_STORED);
  assign drain_candidates[1] = (state[1] == BUFFER_STORED);
  assign drain_first_buffer = (drain_candidates == 2'b11) ? older : drain_candidates[1];
  assign drain_begin = ~drain_active & (drain_candidates != '0);

  // Odd data words and remainder words each push one 64-bit word, and only those take credit
  assign token_pushes = token_valid & (token_rem | token_odd);
  assign pushes_in_flight = 2'(token_pushes[0]) + 2'(token_pushes[1]) + 2'(token_pushes[2]);
  assign drain_issue_pushes = (stage_free > STAGE_FREE_BITS'(pushes_in_flight));
  assign drain_data_left = ~drain_word[8];
  assign drain_rem_left = known[drain_buffer] & nonzero[drain_buffer] & (drain_rem != 3'(REM_WORDS64));

  // The last data word waits for the remainder, so that its last flag is known
  assign drain_issue_data = drain_active & drain_data_left & (~drain_word[0] | drain_issue_pushes)
                          & ((drain_word != 9'(SECTOR_WORDS32 - 1)) | known[drain_buffer]);
  assign drain_issue_rem = drain_active & ~drain_data_left & drain_rem_left & drain_issue_pushes;
  assign drain_issue = drain_issue_data | drain_issue_rem;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_buffer <= 1'b0;
      drain_word <= '0;
      drain_rem <= '0;
    end else if (drain_begin) begin
      drain_active <= 1'b1;
      drain_buffer <= drain_first_buffer;
      drain_word <= '0;
      drain_rem <= '0;
    end else if (drain_active) begin
      if (drain_issue_data) begin
        drain_word <= drain_word + 1'b1;
      end
      if (drain_issue_rem) begin
        drain_rem <= drain_rem + 1'b1;
      end
      if (!drain_data_left && known[drain_buffer] && !drain_rem_left && !drain_issue_rem) begin
        drain_active <= 1'b0;
      end
    end
  end

  // Tokens follow the SRAM read: request, macro, capture
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= '0;
      token_rem <= '0;
      token_last <= '0;
      token_buffer <= '0;
      token_odd <= '0;
      for (int i = 0; i < DRAIN_LATENCY - 1; i++) begin
        token_word[i] <= '0;
      end
      remainder_word <= '0;
    end else begin
      token_valid <= {token_valid[DRAIN_LATENCY-2:0], drain_issue};
      token_rem <= {token_rem[DRAIN_LATENCY-2:0], drain_issue_rem};
      token_last <= {token_last[DRAIN_LATENCY-2:0],
                     (drain_issue_data & (drain_word == 9'(SECTOR_WORDS32 - 1)) & ~nonzero[drain_buffer])
                     | (drain_issue_rem & (drain_rem == 3'(REM_WORDS64 - 1)))};
      token_buffer <= {token_buffer[DRAIN_LATENCY-2:0], drain_buffer};
      token_odd <= {token_odd[DRAIN_LATENCY-2:0], drain_issue_data & drain_word[0]};
      token_word[0] <= REM_WORDS64'(1) << drain_rem;
      for (int i = 1; i < DRAIN_LATENCY - 1; i++) begin
        token_word[i] <= token_word[i - 1];
      end
      remainder_word <= remainder_word_next;
    end
  end

  // The remainder word is picked a cycle ahead, by the token's one-hot word number
  always_comb begin
    for (int i = 0; i < REM_WORDS64 - 1; i++) begin
      remainder_words[i] = saved_remainder[REM_BITS-1-64*i -: 64];
    end
    remainder_words[REM_WORDS64-1] = {saved_remainder[REM_BITS-64*(REM_WORDS64-1)-1:0], 48'd0};
    remainder_word_next = '0;
    for (int i = 0; i < REM_WORDS64; i++) begin
      remainder_word_next = remainder_word_next | (remainder_words[i] & {64{token_word[1][i]}});
    end
  end

  // 64-bit words: the even 32-bit word is the low half
  assign drain_push = token_valid[2] & (token_rem[2] | token_odd[2]);
  assign drain_word_data = token_rem[2] ? remainder_word : {captured[token_buffer[2]], low_half};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_half <= '0;
    end else if (token_valid[2] && !token_rem[2] && !token_odd[2]) begin
      low_half <= captured[token_buffer[2]];
    end
  end

  // Output stage; a sector's first word waits parked in the output register until its remainder is
  // known, and the words behind it wait in the FIFO
  fseq_channel_out_stage #(
    .WIDTH(67),
    .DEPTH(STAGE_DEPTH)
  ) u_out_stage (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(drain_push),
    .push_data({token_buffer[2], token_rem[2], token_last[2], drain_word_data}),
    .free(stage_free),
    .empty(),
    .next_released(known[stage_next[66]]),
    .parked_released(known[out_buffer]),
    .next_data(stage_next),
    .taking(stage_taking),
    .moved(),
    .out_valid(stg_out_valid),
    .out_data({out_buffer, stg_out_rem, stg_out_last, stg_out_data}),
    .out_ready(stg_out_ready)
  );

  // Sector fields follow the output register, word or not; the nonzero flag is valid by the time
  // a parked word is released
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      stg_out_slot <= '0;
      stg_out_sector <= '0;
      stg_out_nonzero <= 1'b0;
    end else if (stage_taking) begin
      stg_out_slot <= slot[stage_next[66]];
      stg_out_sector <= sector[stage_next[66]];
      stg_out_nonzero <= nonzero[stage_next[66]];
    end else begin
      stg_out_nonzero <= nonzero[out_buffer];
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pulse <= 1'b0;
      flush_buffer <= 1'b0;
    end else begin
      flush_pulse <= stg_out_valid & stg_out_ready & stg_out_last;
      flush_buffer <= out_buffer;
    end
  end

  // A read buffer is released when its last word has moved; the last one of a read also
  // needs the completion register. Buffers are released in the order they were reserved, so the
  // sectors of one read reach the flag accumulator together and the channel's read completions
  // leave in the order of its reads: a buffer waits while the other one holds an older sector.
  assign flushed[0] = (state[0] == BUFFER_MOVED) | (state[0] == BUFFER_FLUSH & flush_pulse & ~flush_buffer);
  assign flushed[1] = (state[1] == BUFFER_MOVED) | (state[1] == BUFFER_FLUSH & flush_pulse & flush_buffer);
  assign release_ready[0] = flushed[0] & (~last_of_read[0] | ~read_done_valid) & (is_free[1] | ~older);
  assign release_ready[1] = flushed[1] & (~last_of_read[1] | ~read_done_valid) & (is_free[0] | older);
  assign release_any = release_ready != '0;
  assign release_buffer = release_ready[1];
  assign sector_bit = 16'(nonzero[release_buffer]) << sector[release_buffer];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done_valid <= 1'b0;
      read_done_slot <= '0;
      read_done_nonzero <= '0;
      read_nonzero_acc <= '0;
    end else begin
      if (read_done_taken) begin
        read_done_valid <= 1'b0;
      end
      if (release_any) begin
        if (last_of_read[release_buffer]) begin
          read_done_valid <= 1'b1;
          read_done_slot <= slot[release_buffer];
          read_done_nonzero <= read_nonzero_acc | sector_bit;
          read_nonzero_acc <= '0;
        end else begin
          read_nonzero_acc <= read_nonzero_acc | sector_bit;
        end
      end
    end
  end

  // Buffer states
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      older <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        state[b] <= BUFFER_FREE;
        slot[b] <= '0;
        sector[b] <= '0;
        last_of_read[b] <= 1'b0;
        last_of_fetch[b] <= 1'b0;
        known[b] <= 1'b0;
        nonzero[b] <= 1'b0;
      end
    end else begin
      if (allocating && !is_free[!allocate_buffer]) begin
        older <= !allocate_buffer;
      end else if (allocating) begin
        older <= allocate_buffer;
      end
      for (int b = 0; b < 2; b++) begin
        case (state[b])
          BUFFER_FREE: begin
            if (allocating && allocate_buffer == 1'(b)) begin
              state[b] <= reserve ? BUFFER_RESERVED : BUFFER_FETCH;
              slot[b] <= reserve ? reserve_slot : fetch_slot_q;
              sector[b] <= reserve ? reserve_sector : fetch_next;
              last_of_read[b] <= reserve & reserve_last;
              last_of_fetch[b] <= ~reserve & (fetch_next == fetch_last_q);
              known[b] <= 1'b0;
              nonzero[b] <= 1'b0;
            end
          end
          BUFFER_FETCH: begin
            if (fill_write && fill_buffer == 1'(b) && fill_word == 8'hFF) begin
              state[b] <= BUFFER_FULL;
            end
          end
          BUFFER_FULL: begin
            if (drop_any && drop_buffer == 1'(b)) begin
              state[b] <= BUFFER_FREE;
            end else if (send_read && send_read_buffer == 1'(b)) begin
              state[b] <= BUFFER_SEND;
            end
          end
          BUFFER_SEND: begin
            if (send_read && send_read_buffer == 1'(b) && send_address == 8'hFF) begin
              state[b] <= BUFFER_FREE;
            end
          end
          BUFFER_RESERVED: begin
            if (receive_start && receive_buffer == 1'(b)) begin
              state[b] <= BUFFER_RECEIVE;
            end
          end
          BUFFER_RECEIVE: begin
            if (receive_stored && receive_end_buffer == 1'(b)) begin
              state[b] <= BUFFER_STORED;
            end
          end
          BUFFER_STORED: begin
            if (drain_begin && drain_first_buffer == 1'(b)) begin
              state[b] <= BUFFER_DRAIN;
            end
          end
          BUFFER_DRAIN: begin
            if (drain_push && token_last[2] && token_buffer[2] == 1'(b)) begin
              state[b] <= BUFFER_FLUSH;
            end
          end
          BUFFER_FLUSH, BUFFER_MOVED: begin
            if (release_any && release_buffer == 1'(b)) begin
              state[b] <= BUFFER_FREE;
            end else if (flushed[b]) begin
              state[b] <= BUFFER_MOVED;
            end
          end
          default: begin
            state[b] <= BUFFER_FREE;
          end
        endcase
        if (receive_end && receive_end_buffer == 1'(b)) begin
          known[b] <= 1'b1;
          nonzero[b] <= remainder_nonzero;
        end
      end
    end
  end

  // Remainder register. One is enough: when a sector ends while the register still holds the
  // previous sector's remainder, its own stays in the BCH, which is not used again before a buffer
  // is free, and is copied as soon as the register is free. A zero remainder frees it at once.
  assign remainder_copy = (receive_end | remainder_held) & ~remainder_busy;
  assign remainder_done = (remainder_busy & known[remainder_buffer] & ~nonzero[remainder_buffer])
                        | (token_valid[1] & token_rem[1] & token_word[1][REM_WORDS64-1]);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder_busy <= 1'b0;
      remainder_buffer <= 1'b0;
      remainder_held <= 1'b0;
      held_buffer <= 1'b0;
    end else begin
      if (remainder_copy) begin
        remainder_busy <= 1'b1;
        remainder_buffer <= remainder_held ? held_buffer : receive_end_buffer;
        remainder_held <= 1'b0;
      end else if (remainder_done) begin
        remainder_busy <= 1'b0;
      end
      if (receive_end && remainder_busy) begin
        remainder_held <= 1'b1;
        held_buffer <= receive_end_buffer;
      end
    end
  end

  fseq_clock_gate u_remainder_gate (
    .clock(core_clk),
    .enable(remainder_copy),
    .scan_en(scan_en),
    .gated_clock(remainder_clock)
  );

  always_ff @(posedge remainder_clock or negedge rst_n) begin
    if (!rst_n) begin
      saved_remainder <= '0;
    end else begin
      saved_remainder <= remainder;
    end
  end

  // SRAM requests. Each user needs its buffer in a state of its own, so at most one asks for a
  // buffer in a cycle and the requests are simply ORed; the codec's late read then gates only its
  // own terms.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic sending;
      logic receiving;
      logic draining;
      logic filling;
      sending = send_read & (send_read_buffer == 1'(b));
      receiving = receive_write & (receive_write_buffer == 1'(b));
      draining = drain_issue_data & (drain_buffer == 1'(b));
      filling = fill_write & (fill_buffer == 1'(b));
      request_users[b] = {sending, receiving, draining, filling};
      request_enable[b] = sending | receiving | draining | filling;
      request_write[b] = receiving | filling;
      request_address[b] = (send_address & {8{sending}}) | (receive_address & {8{receiving}})
                         | (drain_word[7:0] & {8{draining}}) | (fill_word & {8{filling}});
      request_data[b] = (receive_data & {32{receiving}}) | (fill_data & {32{filling}});
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        sram_enable[b] <= 1'b0;
        sram_write[b] <= 1'b0;
        sram_address[b] <= '0;
        sram_write_data[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        sram_enable[b] <= request_enable[b];
        sram_write[b] <= request_write[b];
        sram_address[b] <= {1'b0, request_address[b]};
        sram_write_data[b] <= request_data[b];
      end
    end
  end

  // Macros, with read data captured at their pins
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    fseq_sram_512x32 u_sram (
      .core_clk(core_clk),
      .enable(sram_enable[b]),
      .write(sram_write[b]),
      .address(sram_address[b]),
      .write_data(sram_write_data[b]),
      .read_data(sram_read_data[b])
    );

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        captured[b] <= '0;
      end else begin
        captured[b] <= sram_read_data[b];
      end
    end
  end

  assign read_data_0 = captured[0];
  assign read_data_1 = captured[1];

  // Remainder words are read only from their own sector's remainder, and the BCH holds at most one
  assert property (@(posedge core_clk)
                   !(token_valid[1] && token_rem[1] && !(remainder_busy && token_buffer[1] == remainder_buffer)));
  assert property (@(posedge core_clk) !(receive_end && remainder_busy && remainder_held));

  // One user per buffer and cycle
  assert property (@(posedge core_clk) $onehot0(request_users[0]) && $onehot0(request_users[1]));

  // Fetches and read reservations never take a buffer in the same cycle
  assert property (@(posedge core_clk) !(fetch_issue && reserve));

endmodule
