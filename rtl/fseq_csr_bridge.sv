// Register port crossing: a four-phase request/acknowledge between reg_clk and core_clk, with the
// address, write select and write data held by the requester and used in the core domain as
// qualified data. The read word is loaded when the core takes a request and is captured on reg_clk
// with the synchronized acknowledge. After a core reset the core takes no request until it has seen
// the request low, and the reg side withdraws an open request once it sees the core out of service,
// so that the access is made again after the reset.
module fseq_csr_bridge (
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,

  // Register port
  input  logic csr_req,
  output logic csr_ack,
  output logic [31:0] csr_rdata,

  // Core side access
  output logic access_valid,
  input  logic [31:0] access_rdata
);

  logic request_q;
  logic acknowledge_reg;
  logic core_ready_reg;
  logic request_core;
  logic acknowledge_q;
  logic core_ready_q;
  logic [31:0] read_word_q;

  // reg_clk side
  // The request falls as soon as the acknowledge is taken, and a new one is passed on only once the
  // core's acknowledge has fallen and the core is in service. csr_ack then holds until csr_req falls.
  fseq_sync_bit u_acknowledge_sync (
    .clock(reg_clk),
    .rst_n(reg_rst_n),
    .async_in(acknowledge_q),
    .sync_out(acknowledge_reg)
  );

  fseq_sync_bit u_core_ready_sync (
    .clock(reg_clk),
    .rst_n(reg_rst_n),
    .async_in(core_ready_q),
    .sync_out(core_ready_reg)
  );

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
      csr_ack <= 1'b0;
      csr_rdata <= '0;
    end else begin
      request_q <= csr_req & ~csr_ack & ~acknowledge_reg & core_ready_reg;
      csr_ack <= csr_req & (csr_ack | (request_q & acknowledge_reg));
      if (request_q && acknowledge_reg && !csr_ack) begin
        csr_rdata <= read_word_q;
      end
    end
  end

  // core_clk side
  // The request synchronizer has no core reset, so that after a core reset the core sees the
  // request's true level rather than a reset 0 before it takes a request again.
  fseq_sync_bit u_request_sync (
    .clock(core_clk),
    .rst_n(1'b1),
    .async_in(request_q),
    .sync_out(request_core)
  );

  assign access_valid = request_core & core_ready_q & ~acknowledge_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge_q <= 1'b0;
      core_ready_q <= 1'b0;
    end else begin
      acknowledge_q <= request_core & core_ready_q;
      core_ready_q <= core_ready_q | ~request_core;
    end
  end

  // Read word without core reset
  // An acknowledge from before a core reset can still reach the reg side up to three reg_clk edges
  // later, and it then takes this word, so the reset must leave it as read.
  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      read_word_q <= access_rdata;
    end
  end

endmodule
