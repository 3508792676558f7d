// Flash sequencer top level: die scheduler, descriptor queue, staging crossbar, decoder and host
// interfaces and registers, around four channel partitions. Every signal to or from a partition is
// launched and captured by a register of this level next to the partition's pins.
module fseq_top
  import fseq_pkg::*;
(
  // Clocks and resets
  input  logic core_clk,
  input  logic reg_clk,
  input  logic core_rst_n,
  input  logic reg_rst_n,

  // Test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  // Register port
  input  logic csr_req,
  output logic csr_ack,
  input  logic csr_write,
  input  logic [7:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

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

  // Decoder link
  output logic dec_tx_valid,
  input  logic dec_tx_ready,
  output logic [63:0] dec_tx_data,
  output logic [3:0] dec_tx_tag,
  output logic dec_tx_last,
  input  logic dec_rx_valid,
  output logic dec_rx_ready,
  input  logic [63:0] dec_rx_data,
  input  logic [3:0] dec_rx_tag,
  input  logic dec_rx_last,
  input  logic dec_rx_uncorrectable,

  // NAND PHY, channel 0
  output logic ch0_phy_tx_valid,
  input  logic ch0_phy_tx_ready,
  output logic [1:0] ch0_phy_tx_kind,
  output logic [31:0] ch0_phy_tx_data,
  input  logic ch0_phy_rx_valid,
  input  logic [31:0] ch0_phy_rx_data,
  output logic [3:0] ch0_phy_ce_n,
  input  logic [3:0] ch0_phy_rb_n,

  // NAND PHY, channel 1
  output logic ch1_phy_tx_valid,
  input  logic ch1_phy_tx_ready,
  output logic [1:0] ch1_phy_tx_kind,
  output logic [31:0] ch1_phy_tx_data,
  input  logic ch1_phy_rx_valid,
  input  logic [31:0] ch1_phy_rx_data,
  output logic [3:0] ch1_phy_ce_n,
  input  logic [3:0] ch1_phy_rb_n,

  // NAND PHY, channel 2
  output logic ch2_phy_tx_valid,
  input  logic ch2_phy_tx_ready,
  output logic [1:0] ch2_phy_tx_kind,
  output logic [31:0] ch2_phy_tx_data,
  input  logic ch2_phy_rx_valid,
  input  logic [31:0] ch2_phy_rx_data,
  output logic [3:0] ch2_phy_ce_n,
  input  logic [3:0] ch2_phy_rb_n,

  // NAND PHY, channel 3
  output logic ch3_phy_tx_valid,
  input  logic ch3_phy_tx_ready,
  output logic [1:0] ch3_phy_tx_kind,
  output logic [31:0] ch3_phy_tx_data,
  input  logic ch3_phy_rx_valid,
  input  logic [31:0] ch3_phy_rx_data,
  output logic [3:0] ch3_phy_ce_n,
  input  logic [3:0] ch3_phy_rb_n
);

  // ---------------------------------------------------------------------------------------------
  // Resets
  // Both domains leave reset through a synchronizer and two retiming flops. The partitions get the
  // synchronizer's output through one flop here and one at their own input, so they leave reset on
  // the same edge as this level. In test mode every reset comes straight from the pin, because the
  // retiming flops are on scan chains.
  logic core_sync_n;
  logic [1:0] core_retime_q;
  logic rst_n;
  logic reg_sync_n;
  logic [1:0] reg_retime_q;
  logic reg_side_rst_n;
  logic [CHANNELS-1:0] channel_reset_q;
  logic [CHANNELS-1:0] channel_rst_n;

  fseq_reset_sync u_core_reset_sync (
    .clock(core_clk),
    .async_rst_n(core_rst_n),
    .sync_rst_n(core_sync_n)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_retime_q <= '0;
      channel_reset_q <= '0;
    end else begin
      core_retime_q <= {core_retime_q[0], core_sync_n};
      channel_reset_q <= {CHANNELS{core_sync_n}};
    end
  end

  assign rst_n = test_mode ? core_rst_n : core_retime_q[1];
  assign channel_rst_n = test_mode ? {CHANNELS{core_rst_n}} : channel_reset_q;

  fseq_reset_sync u_reg_reset_sync (
    .clock(reg_clk),
    .async_rst_n(reg_rst_n),
    .sync_rst_n(reg_sync_n)
  );

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_retime_q <= '0;
    end else begin
      reg_retime_q <= {reg_retime_q[0], reg_sync_n};
    end
  end

  assign reg_side_rst_n = test_mode ? reg_rst_n : reg_retime_q[1];

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------------------------
  // Registers
  logic access_valid;
  logic [31:0] access_rdata;
  logic grant_enable;
  logic suspend_enable;
  logic [GLOBAL_DIES-1:0] die_enable;
  logic [LEVELS*GLOBAL_DIES-1:0] ceiling_mask;
  logic [GLOBAL_DIES-1:0] protocol_error;
  logic status_event;
  logic uncorrectable_event;

  fseq_csr_bridge u_csr_bridge (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_side_rst_n),
    .core_clk(core_clk),
    .core_rst_n(rst_n),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .access_valid(access_valid),
    .access_rdata(access_rdata)
  );

  fseq_csr u_csr (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .access_valid(access_valid),
    .access_write(csr_write),
    .access_address(csr_addr),
    .access_wdata(csr_wdata),
    .access_rdata(access_rdata),
    .grant_enable(grant_enable),
    .suspend_enable(suspend_enable),
    .die_enable(die_enable),
    .ceiling_mask(ceiling_mask),
    .protocol_error(protocol_error),
    .status_event(status_event),
    .uncorrectable_event(uncorrectable_event)
  );

  // ---------------------------------------------------------------------------------------------
  // Command path: intake, descriptor queue and scheduler
  logic write_valid;
  logic write_ready;
  logic [63:0] write_desc;
  logic new_valid;
  logic [5:0] new_slot;
  logic [1:0] new_level;
  logic [GLOBAL_DIES-1:0] new_die;
  logic new_host_read;
  logic new_holds_ceiling;
  logic [1:0] new_ceiling;
  logic new_staged;
  logic staged_valid;
  logic [5:0] staged_slot;
  logic grant_valid;
  logic [5:0] grant_slot;
  logic desc_valid;
  logic [63:0] desc;
  logic [GLOBAL_DIES-1:0] evt_dequeue_q;
  logic [GLOBAL_DIES-1:0] evt_suspend_q;
  logic [2*GLOBAL_DIES-1:0] evt_ceiling_q;

  fseq_desc_queue u_desc_queue (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_desc(write_desc),
    .grant_valid(grant_valid),
    .grant_slot(grant_slot),
    .out_valid(desc_valid),
    .out_desc(desc)
  );

  fseq_die_sched u_die_sched (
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
    .evt_dequeue(evt_dequeue_q),
    .evt_suspend(evt_suspend_q),
    .evt_ceiling(evt_ceiling_q),
    .grant_valid(grant_valid),
    .grant_slot(grant_slot),
    .ceiling_mask(ceiling_mask),
    .protocol_error(protocol_error)
  );

  // ---------------------------------------------------------------------------------------------
  // Partition port registers: commands, configuration and scheduling events
  logic [CHANNELS-1:0] cmd_valid_q;
  logic [63:0] cmd_desc_q [CHANNELS];
  logic [3:0] cfg_die_enable_q [CHANNELS];
  logic [CHANNELS-1:0] cfg_suspend_q;
  logic [3:0] evt_dequeue_pin [CHANNELS];
  logic [3:0] evt_suspend_pin [CHANNELS];
  logic [7:0] evt_ceiling_pin [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_port
    logic for_channel;

    assign for_channel = desc_valid & (desc[13:12] == 2'(c));

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        cmd_valid_q[c] <= 1'b0;
        cmd_desc_q[c] <= '0;
        cfg_die_enable_q[c] <= '0;
        cfg_suspend_q[c] <= 1'b0;
        evt_dequeue_q[4*c +: 4] <= '0;
        evt_suspend_q[4*c +: 4] <= '0;
        evt_ceiling_q[8*c +: 8] <= '0;
      end else begin
        cmd_valid_q[c] <= for_channel;
        cmd_desc_q[c] <= desc;
        cfg_die_enable_q[c] <= die_enable[4*c +: 4];
        cfg_suspend_q[c] <= suspend_enable;
        evt_dequeue_q[4*c +: 4] <= evt_dequeue_pin[c];
        evt_suspend_q[4*c +: 4] <= evt_suspend_pin[c];
        evt_ceiling_q[8*c +: 8] <= evt_ceiling_pin[c];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Host interface, staging and decoder interface
  logic [CHANNELS-1:0] done_valid;
  logic [CHANNELS-1:0] done_ready;
  logic [CHANNELS-1:0][5:0] done_slot;
  logic [CHANNELS-1:0] done_fail;
  logic [CHANNELS-1:0][15:0] done_nonzero;
  logic [CHANNELS-1:0] stg_req_valid;
  logic [CHANNELS-1:0] stg_req_ready;
  logic [CHANNELS-1:0][5:0] stg_req_slot;
  logic [CHANNELS-1:0][3:0] stg_req_sector;
  logic [CHANNELS-1:0] stg_in_valid;
  logic [CHANNELS-1:0] stg_in_ready;
  logic [CHANNELS-1:0][63:0] stg_in_data;
  logic [CHANNELS-1:0] stg_in_last;
  logic [CHANNELS-1:0] stg_out_valid;
  logic [CHANNELS-1:0] stg_out_ready;
  logic [CHANNELS-1:0][63:0] stg_out_data;
  logic [CHANNELS-1:0][5:0] stg_out_slot;
  logic [CHANNELS-1:0][3:0] stg_out_sector;
  logic [CHANNELS-1:0] stg_out_rem;
  logic [CHANNELS-1:0] stg_out_nonzero;
  logic [CHANNELS-1:0] stg_out_last;

  logic host_write_valid;
  logic host_write_ready;
  logic [63:0] host_write_data;
  logic [5:0] host_write_owner;
  logic [3:0] host_write_sector;
  logic host_write_first;
  logic host_read_valid;
  logic host_read_ready;
  logic [63:0] host_read_data;
  logic host_read_last;
  logic [5:0] host_read_owner;
  logic [3:0] host_read_sector;
  logic [1:0] host_read_channel;
  logic [1:0] host_read_die;
  logic host_read_end;
  logic read_select;
  logic [1:0] read_select_channel;
  logic [1:0] read_select_die;
  logic [3:0] read_select_sector;
  logic read_select_uncorrectable;
  logic read_select_end;
  logic [GLOBAL_DIES-1:0] read_die_blocked;
  logic [5:0] info_slot;
  logic [1:0] info_die;
  logic [3:0] info_last_sector;
  logic [CHANNELS-1:0] rem_valid;
  logic [CHANNELS-1:0][63:0] rem_data;
  logic [CHANNELS-1:0] rem_last;
  logic [CHANNELS-1:0][3:0] rem_slot;
  logic [CHANNELS-1:0] rem_busy;
  logic decoder_read_start;
  logic [3:0] decoder_read_slot;
  logic decoder_read_idle;
  logic decoder_read_valid;
  logic decoder_read_ready;
  logic [63:0] decoder_read_data;
  logic decoder_read_last;
  logic decoder_write_valid;
  logic [63:0] decoder_write_data;
  logic [3:0] decoder_write_slot;
  logic [6:0] decoder_write_word;
  logic decoder_write_last;
  logic decoder_write_uncorrectable;
  logic [STAGE_SLOTS-1:0] slot_complete;

  fseq_host_if u_host_if (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .host_cmd_valid(host_cmd_valid),
    .host_cmd_ready(host_cmd_ready),
    .host_cmd_data(host_cmd_data),
    .host_wr_valid(host_wr_valid),
    .host_wr_ready(host_wr_ready),
    .host_wr_data(host_wr_data),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(host_rd_ready),
    .host_rd_data(host_rd_data),
    .host_rd_slot(host_rd_slot),
    .host_rd_sector(host_rd_sector),
    .host_rd_last(host_rd_last),
    .host_sts_valid(host_sts_valid),
    .host_sts_ready(host_sts_ready),
    .host_sts_data(host_sts_data),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_desc(write_desc),
    .new_valid(new_valid),
    .new_slot(new_slot),
    .new_level(new_level),
    .new_die(new_die),
    .new_host_read(new_host_read),
    .new_holds_ceiling(new_holds_ceiling),
    .new_ceiling(new_ceiling),
    .new_staged(new_staged),
    .host_write_valid(host_write_valid),
    .host_write_ready(host_write_ready),
    .host_write_data(host_write_data),
    .host_write_owner(host_write_owner),
    .host_write_sector(host_write_sector),
    .host_write_first(host_write_first),
    .host_read_valid(host_read_valid),
    .host_read_ready(host_read_ready),
    .host_read_data(host_read_data),
    .host_read_last(host_read_last),
    .host_read_owner(host_read_owner),
    .host_read_sector(host_read_sector),
    .host_read_channel(host_read_channel),
    .host_read_die(host_read_die),
    .host_read_end(host_read_end),
    .read_select(read_select),
    .read_select_channel(read_select_channel),
    .read_select_die(read_select_die),
    .read_select_sector(read_select_sector),
    .read_select_uncorrectable(read_select_uncorrectable),
    .read_select_end(read_select_end),
    .read_die_blocked(read_die_blocked),
    .info_slot(info_slot),
    .info_die(info_die),
    .info_last_sector(info_last_sector),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_slot(done_slot),
    .done_fail(done_fail),
    .done_nonzero(done_nonzero),
    .status_event(status_event)
  );

  // Reads granted to a channel and not yet completed, which keep staging's read share
  logic [SLOTS-1:0] read_granted_q;
  logic reads_granted_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_granted_q <= '0;
      reads_granted_q <= 1'b0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (cmd_valid_q[c] && cmd_desc_q[c][7:6] == OP_READ) begin
          read_granted_q[cmd_desc_q[c][5:0]] <= 1'b1;
        end
        if (done_valid[c] && done_ready[c]) begin
          read_granted_q[done_slot[c]] <= 1'b0;
        end
      end
      reads_granted_q <= (read_granted_q != '0);
    end
  end

  fseq_xbar u_xbar (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .stg_req_valid(stg_req_valid),
    .stg_req_ready(stg_req_ready),
    .stg_req_slot(stg_req_slot),
    .stg_req_sector(stg_req_sector),
    .stg_in_valid(stg_in_valid),
    .stg_in_ready(stg_in_ready),
    .stg_in_data(stg_in_data),
    .stg_in_last(stg_in_last),
    .stg_out_valid(stg_out_valid),
    .stg_out_ready(stg_out_ready),
    .stg_out_data(stg_out_data),
    .stg_out_slot(stg_out_slot),
    .stg_out_sector(stg_out_sector),
    .stg_out_rem(stg_out_rem),
    .stg_out_nonzero(stg_out_nonzero),
    .stg_out_last(stg_out_last),
    .host_write_valid(host_write_valid),
    .host_write_ready(host_write_ready),
    .host_write_data(host_write_data),
    .host_write_owner(host_write_owner),
    .host_write_sector(host_write_sector),
    .host_write_first(host_write_first),
    .reads_granted(reads_granted_q),
    .staged_valid(staged_valid),
    .staged_slot(staged_slot),
    .host_read_valid(host_read_valid),
    .host_read_ready(host_read_ready),
    .host_read_data(host_read_data),
    .host_read_last(host_read_last),
    .host_read_owner(host_read_owner),
    .host_read_sector(host_read_sector),
    .host_read_channel(host_read_channel),
    .host_read_die(host_read_die),
    .host_read_end(host_read_end),
    .read_select(read_select),
    .read_select_channel(read_select_channel),
    .read_select_die(read_select_die),
    .read_select_sector(read_select_sector),
    .read_select_uncorrectable(read_select_uncorrectable),
    .read_select_end(read_select_end),
    .read_die_blocked(read_die_blocked),
    .info_slot(info_slot),
    .info_die(info_die),
    .info_last_sector(info_last_sector),
    .rem_valid(rem_valid),
    .rem_data(rem_data),
    .rem_last(rem_last),
    .rem_slot(rem_slot),
    .rem_busy(rem_busy),
    .decoder_read_start(decoder_read_start),
    .decoder_read_slot(decoder_read_slot),
    .decoder_read_idle(decoder_read_idle),
    .decoder_read_valid(decoder_read_valid),
    .decoder_read_ready(decoder_read_ready),
    .decoder_read_data(decoder_read_data),
    .decoder_read_last(decoder_read_last),
    .decoder_write_valid(decoder_write_valid),
    .decoder_write_data(decoder_write_data),
    .decoder_write_slot(decoder_write_slot),
    .decoder_write_word(decoder_write_word),
    .decoder_write_last(decoder_write_last),
    .decoder_write_uncorrectable(decoder_write_uncorrectable),
    .slot_complete(slot_complete)
  );

  fseq_dec_if u_dec_if (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rem_valid(rem_valid),
    .rem_data(rem_data),
    .rem_last(rem_last),
    .rem_slot(rem_slot),
    .rem_busy(rem_busy),
    .slot_complete(slot_complete),
    .decoder_read_start(decoder_read_start),
    .decoder_read_slot(decoder_read_slot),
    .decoder_read_idle(decoder_read_idle),
    .decoder_read_valid(decoder_read_valid),
    .decoder_read_ready(decoder_read_ready),
    .decoder_read_data(decoder_read_data),
    .decoder_read_last(decoder_read_last),
    .decoder_write_valid(decoder_write_valid),
    .decoder_write_data(decoder_write_data),
    .decoder_write_slot(decoder_write_slot),
    .decoder_write_word(decoder_write_word),
    .decoder_write_last(decoder_write_last),
    .decoder_write_uncorrectable(decoder_write_uncorrectable),
    .dec_tx_valid(dec_tx_valid),
    .dec_tx_ready(dec_tx_ready),
    .dec_tx_data(dec_tx_data),
    .dec_tx_tag(dec_tx_tag),
    .dec_tx_last(dec_tx_last),
    .dec_rx_valid(dec_rx_valid),
    .dec_rx_ready(dec_rx_ready),
    .dec_rx_data(dec_rx_data),
    .dec_rx_tag(dec_rx_tag),
    .dec_rx_last(dec_rx_last),
    .dec_rx_uncorrectable(dec_rx_uncorrectable),
    .uncorrectable_event(uncorrectable_event)
  );

  // ---------------------------------------------------------------------------------------------
  // Channel partitions

  fseq_channel u_channel_0 (
    .core_clk(core_clk),
    .rst_n(channel_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(4'd0),
    .scan_out(),
    .cfg_die_enable(cfg_die_enable_q[0]),
    .cfg_suspend_en(cfg_suspend_q[0]),
    .cmd_valid(cmd_valid_q[0]),
    .cmd_desc(cmd_desc_q[0]),
    .evt_dequeue(evt_dequeue_pin[0]),
    .evt_suspend(evt_suspend_pin[0]),
    .evt_ceiling(evt_ceiling_pin[0]),
    .done_valid(done_valid[0]),
    .done_ready(done_ready[0]),
    .done_slot(done_slot[0]),
    .done_fail(done_fail[0]),
    .done_nonzero(done_nonzero[0]),
    .stg_req_valid(stg_req_valid[0]),
    .stg_req_ready(stg_req_ready[0]),
    .stg_req_slot(stg_req_slot[0]),
    .stg_req_sector(stg_req_sector[0]),
    .stg_in_valid(stg_in_valid[0]),
    .stg_in_ready(stg_in_ready[0]),
    .stg_in_data(stg_in_data[0]),
    .stg_in_last(stg_in_last[0]),
    .stg_out_valid(stg_out_valid[0]),
    .stg_out_ready(stg_out_ready[0]),
    .stg_out_data(stg_out_data[0]),
    .stg_out_slot(stg_out_slot[0]),
    .stg_out_sector(stg_out_sector[0]),
    .stg_out_rem(stg_out_rem[0]),
    .stg_out_nonzero(stg_out_nonzero[0]),
    .stg_out_last(stg_out_last[0]),
    .phy_tx_valid(ch0_phy_tx_valid),
    .phy_tx_ready(ch0_phy_tx_ready),
    .phy_tx_kind(ch0_phy_tx_kind),
    .phy_tx_data(ch0_phy_tx_data),
    .phy_rx_valid(ch0_phy_rx_valid),
    .phy_rx_data(ch0_phy_rx_data),
    .phy_ce_n(ch0_phy_ce_n),
    .phy_rb_n(ch0_phy_rb_n)
  );

  fseq_channel u_channel_1 (
    .core_clk(core_clk),
    .rst_n(channel_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(4'd0),
    .scan_out(),
    .cfg_die_enable(cfg_die_enable_q[1]),
    .cfg_suspend_en(cfg_suspend_q[1]),
    .cmd_valid(cmd_valid_q[1]),
    .cmd_desc(cmd_desc_q[1]),
    .evt_dequeue(evt_dequeue_pin[1]),
    .evt_suspend(evt_suspend_pin[1]),
    .evt_ceiling(evt_ceiling_pin[1]),
    .done_valid(done_valid[1]),
    .done_ready(done_ready[1]),
    .done_slot(done_slot[1]),
    .done_fail(done_fail[1]),
    .done_nonzero(done_nonzero[1]),
    .stg_req_valid(stg_req_valid[1]),
    .stg_req_ready(stg_req_ready[1]),
    .stg_req_slot(stg_req_slot[1]),
    .stg_req_sector(stg_req_sector[1]),
    .stg_in_valid(stg_in_valid[1]),
    .stg_in_ready(stg_in_ready[1]),
    .stg_in_data(stg_in_data[1]),
    .stg_in_last(stg_in_last[1]),
    .stg_out_valid(stg_out_valid[1]),
    .stg_out_ready(stg_out_ready[1]),
    .stg_out_data(stg_out_data[1]),
    .stg_out_slot(stg_out_slot[1]),
    .stg_out_sector(stg_out_sector[1]),
    .stg_out_rem(stg_out_rem[1]),
    .stg_out_nonzero(stg_out_nonzero[1]),
    .stg_out_last(stg_out_last[1]),
    .phy_tx_valid(ch1_phy_tx_valid),
    .phy_tx_ready(ch1_phy_tx_ready),
    .phy_tx_kind(ch1_phy_tx_kind),
    .phy_tx_data(ch1_phy_tx_data),
    .phy_rx_valid(ch1_phy_rx_valid),
    .phy_rx_data(ch1_phy_rx_data),
    .phy_ce_n(ch1_phy_ce_n),
    .phy_rb_n(ch1_phy_rb_n)
  );

  fseq_channel u_channel_2 (
    .core_clk(core_clk),
    .rst_n(channel_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(4'd0),
    .scan_out(),
    .cfg_die_enable(cfg_die_enable_q[2]),
    .cfg_suspend_en(cfg_suspend_q[2]),
    .cmd_valid(cmd_valid_q[2]),
    .cmd_desc(cmd_desc_q[2]),
    .evt_dequeue(evt_dequeue_pin[2]),
    .evt_suspend(evt_suspend_pin[2]),
    .evt_ceiling(evt_ceiling_pin[2]),
    .done_valid(done_valid[2]),
    .done_ready(done_ready[2]),
    .done_slot(done_slot[2]),
    .done_fail(done_fail[2]),
    .done_nonzero(done_nonzero[2]),
    .stg_req_valid(stg_req_valid[2]),
    .stg_req_ready(stg_req_ready[2]),
    .stg_req_slot(stg_req_slot[2]),
    .stg_req_sector(stg_req_sector[2]),
    .stg_in_valid(stg_in_valid[2]),
    .stg_in_ready(stg_in_ready[2]),
    .stg_in_data(stg_in_data[2]),
    .stg_in_last(stg_in_last[2]),
    .stg_out_valid(stg_out_valid[2]),
    .stg_out_ready(stg_out_ready[2]),
    .stg_out_data(stg_out_data[2]),
    .stg_out_slot(stg_out_slot[2]),
    .stg_out_sector(stg_out_sector[2]),
    .stg_out_rem(stg_out_rem[2]),
    .stg_out_nonzero(stg_out_nonzero[2]),
    .stg_out_last(stg_out_last[2]),
    .phy_tx_valid(ch2_phy_tx_valid),
    .phy_tx_ready(ch2_phy_tx_ready),
    .phy_tx_kind(ch2_phy_tx_kind),
    .phy_tx_data(ch2_phy_tx_data),
    .phy_rx_valid(ch2_phy_rx_valid),
    .phy_rx_data(ch2_phy_rx_data),
    .phy_ce_n(ch2_phy_ce_n),
    .phy_rb_n(ch2_phy_rb_n)
  );

  fseq_channel u_channel_3 (
    .core_clk(core_clk),
    .rst_n(channel_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(4'd0),
    .scan_out(),
    .cfg_die_enable(cfg_die_enable_q[3]),
    .cfg_suspend_en(cfg_suspend_q[3]),
    .cmd_valid(cmd_valid_q[3]),
    .cmd_desc(cmd_desc_q[3]),
    .evt_dequeue(evt_dequeue_pin[3]),
    .evt_suspend(evt_suspend_pin[3]),
    .evt_ceiling(evt_ceiling_pin[3]),
    .done_valid(done_valid[3]),
    .done_ready(done_ready[3]),
    .done_slot(done_slot[3]),
    .done_fail(done_fail[3]),
    .done_nonzero(done_nonzero[3]),
    .stg_req_valid(stg_req_valid[3]),
    .stg_req_ready(stg_req_ready[3]),
    .stg_req_slot(stg_req_slot[3]),
    .stg_req_sector(stg_req_sector[3]),
    .stg_in_valid(stg_in_valid[3]),
    .stg_in_ready(stg_in_ready[3]),
    .stg_in_data(stg_in_data[3]),
    .stg_in_last(stg_in_last[3]),
    .stg_out_valid(stg_out_valid[3]),
    .stg_out_ready(stg_out_ready[3]),
    .stg_out_data(stg_out_data[3]),
    .stg_out_slot(stg_out_slot[3]),
    .stg_out_sector(stg_out_sector[3]),
    .stg_out_rem(stg_out_rem[3]),
    .stg_out_nonzero(stg_out_nonzero[3]),
    .stg_out_last(stg_out_last[3]),
    .phy_tx_valid(ch3_phy_tx_valid),
    .phy_tx_ready(ch3_phy_tx_ready),
    .phy_tx_kind(ch3_phy_tx_kind),
    .phy_tx_data(ch3_phy_tx_data),
    .phy_rx_valid(ch3_phy_rx_valid),
    .phy_rx_data(ch3_phy_rx_data),
    .phy_ce_n(ch3_phy_ce_n),
    .phy_rb_n(ch3_phy_rb_n)
  );

endmodule
