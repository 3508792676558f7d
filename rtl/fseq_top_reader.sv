// Staging sector reader: reads the 128 words of one staging slot through the bank arbiters in word
// order and hands them on as a valid/ready stream. A request is made only while the FIFO has a free
// place for every word still in the bank pipeline, so returning words never find it full. A place
// is held for five cycles from grant to pop, so a depth of five keeps one word a cycle. A start
// that comes while a sector is still being read waits in a second slot register and follows with no
// gap, so idle is a flop and the caller's choice of the next sector never waits on a bank grant.
module fseq_top_reader #(
  parameter int DEPTH = 4
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic start,
  input  logic [3:0] start_slot,
  output logic idle,
  output logic active,
  output logic [3:0] slot,
  output logic issue_done,
  output logic running_low,
  input  logic hold,

  output logic request,
  output logic [1:0] request_bank,
  output logic [8:0] request_address,
  output logic request_last,
  output logic [6:0] next_word,
  input  logic grant,

  input  logic return_valid,
  input  logic [63:0] return_data,
  input  logic return_last,

  output logic out_valid,
  output logic [63:0] out_data,
  output logic out_last,
  input  logic out_ready
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic active_q;
  logic [3:0] slot_q;
  logic next_valid_q;
  logic [3:0] next_slot_q;
  logic free_now;
  logic [6:0] word_q;
  logic [COUNT_BITS-1:0] reserved_q;
  logic out_pop;
  logic [COUNT_BITS-1:0] stored;

  // Bank requests
  // hold stops the reader short of words that the host writer has not yet written.
  assign request = active_q & (reserved_q < COUNT_BITS'(DEPTH)) & ~hold;
  assign request_bank = word_q[1:0];
  assign request_address = {slot_q, word_q[6:2]};
  assign request_last = (word_q == 7'd127);
  assign next_word = word_q;
  assign issue_done = grant & request_last;
  assign idle = ~next_valid_q;
  assign active = active_q;
  assign slot = slot_q;
  assign running_low = active_q & (reserved_q < COUNT_BITS'(2));

  // The slot being read, and the one waiting behind it
  assign free_now = ~active_q | issue_done;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      slot_q <= '0;
      next_valid_q <= 1'b0;
      next_slot_q <= '0;
      word_q <= '0;
    end else begin
      if (grant) begin
        word_q <= word_q + 7'd1;
      end
      if (free_now) begin
        active_q <= next_valid_q | start;
        if (next_valid_q) begin
          slot_q <= next_slot_q;
        end else if (start) begin
          slot_q <= start_slot;
        end
        next_valid_q <= 1'b0;
      end else if (start) begin
        next_valid_q <= 1'b1;
        next_slot_q <= start_slot;
      end
    end
  end

  // Places taken: words in the FIFO plus words in the bank pipeline
  assign out_pop = out_valid & out_ready;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_q <= '0;
    end else begin
      reserved_q <= reserved_q + COUNT_BITS'(grant) - COUNT_BITS'(out_pop);
    end
  end

  // Returned words
  fseq_top_fifo #(
    .WIDTH(65),
    .DEPTH(DEPTH),
    .GATED(1'b1)
  ) u_fifo (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(return_valid),
    .push_data({return_last, return_data}),
    .pop(out_pop),
    .head_valid(out_valid),
    .head_data({out_last, out_data}),
    .count(stored)
  );

  assert property (@(posedge core_clk) disable iff (!rst_n) stored <= reserved_q);
  assert property (@(posedge core_clk) disable iff (!rst_n) !(start && !idle));

endmodule
