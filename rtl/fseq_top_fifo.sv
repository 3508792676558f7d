// Small FIFO on a ring of registers with read and write pointers; wide entries may be clock gated
module fseq_top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter bit GATED = 1'b0,
  parameter bit CAPTURE = 1'b0,
  parameter bit HEAD = 1'b1
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic capture = 1'b0,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // A gated FIFO one entry deeper than a power of two keeps its oldest word in a head register of
  // its own, so the rest form a ring that is read through a single 4:1 mux level rather than 5:1.
  // The head takes the pushed word whenever the ring is empty, so its data select follows the count
  // alone, and push and pop reach only its clock gate.
  // HEAD at 0 keeps the head in the ring, where a pop moves only the read pointer and reaches no
  // clock gate.
  localparam bit HEAD_REGISTER = HEAD && GATED && (DEPTH > 2) && (((DEPTH - 1) & (DEPTH - 2)) == 0);
  localparam int RING = HEAD_REGISTER ? DEPTH - 1 : DEPTH;
  localparam int POINTER_BITS = (RING > 1) ? $clog2(RING) : 1;
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(RING - 1);

  logic [WIDTH-1:0] entry [RING];
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic pop_any;
  logic ring_push;
  logic ring_pop;
  logic arrive;

  assign head_valid = (count != '0);
  assign pop_any = pop & head_valid;

  // Arrival writes
  // A word is written into the tail entry as it arrives, and into the head register too when the
  // FIFO is empty, before we know whether it stays. Both places are free at that moment, so push
  // only moves the pointers, and the decision to keep the word stays out of the clock gate enables.
  // With CAPTURE the caller's capture marks the arrival. It must come with every push.
  if (CAPTURE) begin : gen_capture
    assign arrive = capture;
  end else begin : gen_push
    assign arrive = push;
  end

  // Ring entries
  for (genvar i = 0; i < RING; i++) begin : gen_entry
    logic load;
    logic [WIDTH-1:0] entry_q;

    assign load = arrive & (write_pointer_q == POINTER_BITS'(i));
    assign entry[i] = entry_q;

    if (GATED) begin : gen_gated
      logic entry_clock;

      fseq_clock_gate u_gate (
        .clock(core_clk),
        .enable(load),
        .scan_en(scan_en),
        .gated_clock(entry_clock)
      );

      always_ff @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n) begin
          entry_q <= '0;
        end else begin
          entry_q <= push_data;
        end
      end
    end else begin : gen_enabled
      always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_q <= '0;
        end else if (load) begin
          entry_q <= push_data;
        end
      end
    end
  end

  // Head
  if (HEAD_REGISTER) begin : gen_head
    logic head_takes_push;
    logic head_clock;
    logic [WIDTH-1:0] head_q;

    assign head_takes_push = push & ((count == '0) | (pop_any & (count == COUNT_BITS'(1))));
    assign ring_push = push & ~head_takes_push;
    assign ring_pop = pop_any & (count > COUNT_BITS'(1));
    assign head_data = head_q;

    fseq_clock_gate u_gate (
      .clock(core_clk),
      .enable(pop_any | (arrive & (count == '0))),
      .scan_en(scan_en),
      .gated_clock(head_clock)
    );

    always_ff @(posedge head_clock or negedge rst_n) begin
      if (!rst_n) begin
        head_q <= '0;
      end else begin
        head_q <= (count <= COUNT_BITS'(1)) ? push_data : entry[read_pointer_q];
      end
    end
  end else begin : gen_ring_head
    assign ring_push = push;
    assign ring_pop = pop_any;
    assign head_data = entry[read_pointer_q];
  end

  // Pointers and count
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      count <= '0;
    end else begin
      if (ring_pop) begin
        read_pointer_q <= (read_pointer_q == LAST) ? '0 : read_pointer_q + 1'b1;
      end
      if (ring_push) begin
        write_pointer_q <= (write_pointer_q == LAST) ? '0 : write_pointer_q + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop_any);
    end
  end

  // A push into a full FIFO is a caller's error
  assert property (@(posedge core_clk) disable iff (!rst_n) !(push && !pop_any && count == COUNT_BITS'(DEPTH)));

  // An arrival that is not kept never lands on a valid entry, and every pushed word has arrived
  assert property (@(posedge core_clk) disable iff (!rst_n) !(arrive && !ring_push && count == COUNT_BITS'(DEPTH)));
  assert property (@(posedge core_clk) disable iff (!rst_n) !(push && !arrive));

endmodule
