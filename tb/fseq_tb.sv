// Top-level testbench of the flash sequencer
module fseq_tb;
  import fseq_tb_pkg::*;

  // Clocks and resets
  real core_period = 8.695;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #7.3;
    forever #20.0 reg_clk = ~reg_clk;
  end

  always @(negedge core_clk)
    cycle = cycle + 1;

  // Design ports. Test mode is on at power-on only, for the reset below.
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;

  logic host_cmd_valid = 1'b0;
  logic host_cmd_ready;
  logic [63:0] host_cmd_data = '0;
  logic host_wr_valid = 1'b0;
  logic host_wr_ready;
  logic [63:0] host_wr_data = '0;
  logic host_rd_valid;
  logic host_rd_ready = 1'b0;
  logic [63:0] host_rd_data;
  logic [5:0] host_rd_slot;
  logic [3:0] host_rd_sector;
  logic host_rd_last;
  logic host_sts_valid;
  logic host_sts_ready = 1'b0;
  logic [63:0] host_sts_data;

  logic dec_tx_valid;
  logic dec_tx_ready = 1'b0;
  logic [63:0] dec_tx_data;
  logic [3:0] dec_tx_tag;
  logic dec_tx_last;
  logic dec_rx_valid = 1'b0;
  logic dec_rx_ready;
  logic [63:0] dec_rx_data = '0;
  logic [3:0] dec_rx_tag = '0;
  logic dec_rx_last = 1'b0;
  logic dec_rx_uncorrectable = 1'b0;

  logic [3:0] phy_tx_valid;
  logic [3:0] phy_tx_ready;
  logic [1:0] phy_tx_kind [4];
  logic [31:0] phy_tx_data [4];
  logic [3:0] phy_rx_valid;
  logic [31:0] phy_rx_data [4];
  logic [3:0] phy_ce_n [4];
  logic [3:0] phy_rb_n [4];

  fseq_top dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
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
    .ch0_phy_tx_valid(phy_tx_valid[0]),
    .ch0_phy_tx_ready(phy_tx_ready[0]),
    .ch0_phy_tx_kind(phy_tx_kind[0]),
    .ch0_phy_tx_data(phy_tx_data[0]),
    .ch0_phy_rx_valid(phy_rx_valid[0]),
    .ch0_phy_rx_data(phy_rx_data[0]),
    .ch0_phy_ce_n(phy_ce_n[0]),
    .ch0_phy_rb_n(phy_rb_n[0]),
    .ch1_phy_tx_valid(phy_tx_valid[1]),
    .ch1_phy_tx_ready(phy_tx_ready[1]),
    .ch1_phy_tx_kind(phy_tx_kind[1]),
    .ch1_phy_tx_data(phy_tx_data[1]),
    .ch1_phy_rx_valid(phy_rx_valid[1]),
    .ch1_phy_rx_data(phy_rx_data[1]),
    .ch1_phy_ce_n(phy_ce_n[1]),
    .ch1_phy_rb_n(phy_rb_n[1]),
    .ch2_phy_tx_valid(phy_tx_valid[2]),
    .ch2_phy_tx_ready(phy_tx_ready[2]),
    .ch2_phy_tx_kind(phy_tx_kind[2]),
    .ch2_phy_tx_data(phy_tx_data[2]),
    .ch2_phy_rx_valid(phy_rx_valid[2]),
    .ch2_phy_rx_data(phy_rx_data[2]),
    .ch2_phy_ce_n(phy_ce_n[2]),
    .ch2_phy_rb_n(phy_rb_n[2]),
    .ch3_phy_tx_valid(phy_tx_valid[3]),
    .ch3_phy_tx_ready(phy_tx_ready[3]),
    .ch3_phy_tx_kind(phy_tx_kind[3]),
    .ch3_phy_tx_data(phy_tx_data[3]),
    .ch3_phy_rx_valid(phy_rx_valid[3]),
    .ch3_phy_rx_data(phy_rx_data[3]),
    .ch3_phy_ce_n(phy_ce_n[3]),
    .ch3_phy_rb_n(phy_rb_n[3])
  );

  // NAND channels
  for (genvar c = 0; c < 4; c++) begin : g_nand
    fseq_tb_nand #(.CHANNEL(c)) u_nand (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .tx_valid(phy_tx_valid[c]),
      .tx_ready(phy_tx_ready[c]),
      .tx_kind(phy_tx_kind[c]),
      .tx_data(phy_tx_data[c]),
      .rx_valid(phy_rx_valid[c]),
      .rx_data(phy_rx_data[c]),
      .ce_n(phy_ce_n[c]),
      .rb_n(phy_rb_n[c])
    );
  end

  function automatic bit nand_idle();
    return g_nand[0].u_nand.idle() && g_nand[1].u_nand.idle() && g_nand[2].u_nand.idle() && g_nand[3].u_nand.idle();
  endfunction

  // Loop bounds held in variables, so that Verilator does not unroll the bench's loops at every call site
  int slot_total = 64;
  int channel_total = 4;
  int die_total = 16;
  int sector_total = 16;
  int tag_total = 16;
  int return_total = 32;

  // Scrambler and code vectors of the reference model, checked against the bench's own
  bit [31:0] reference_vectors [16384];

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  longint watchdog_cycles = 400000;
  longint test_start_cycle = 0;

  // Host stream knobs, in percent
  int cmd_gap_percent = 0;
  int wr_gap_percent = 0;
  int rd_ready_percent = 100;
  int sts_ready_percent = 100;
  bit early_write = 1'b0;
  bit hold_through_reset = 1'b0;

  // Host write pacing in bursts of back-to-back words with idle cycles between them, used in place
  // of wr_gap_percent while wr_burst_max is above 0
  int wr_burst_min = 0;
  int wr_burst_max = 0;
  int wr_idle_min = 0;
  int wr_idle_max = 0;
  int wr_burst_left = 0;
  int wr_idle_left = 0;
  longint unsigned wr_pace_draws = 0;

  // Decoder knobs
  int dec_ready_percent = 100;
  int dec_hold_low = 0;
  int dec_hold_high = 0;
  int dec_latency_min = 2;
  int dec_latency_max = 10;
  int dec_gap_percent = 0;
  bit dec_reorder = 1'b0;

  // Descriptors
  localparam int OPC_READ = 0;
  localparam int OPC_PROGRAM = 1;
  localparam int OPC_ERASE = 2;
  localparam int OPC_COPYBACK = 3;

  function automatic bit [63:0] descriptor(input int slot, input int opcode, input int level, input int ceiling,
                                           input int die, input bit [19:0] row, input int first, input int count,
                                           input bit [15:0] seed);
    bit [63:0] d;
    d = '0;
    d[5:0] = 6'(slot);
    d[7:6] = 2'(opcode);
    d[9:8] = 2'(level);
    d[11:10] = 2'(ceiling);
    d[13:12] = 2'(die / 4);
    d[15:14] = 2'(die % 4);
    d[35:16] = row;
    d[39:36] = 4'(first);
    d[43:40] = 4'(count);
    d[59:44] = seed;
    return d;
  endfunction

  function automatic bit [63:0] copyback_descriptor(input int slot, input int level, input int ceiling, input int die,
                                                    input bit [19:0] source, input bit [19:0] dest);
    bit [63:0] d;
    d = descriptor(slot, OPC_COPYBACK, level, ceiling, die, source, 0, 0, 16'h0);
    d[55:36] = dest;
    return d;
  endfunction

  function automatic int desc_die(input bit [63:0] d);
    return int'(d[13:12]) * 4 + int'(d[15:14]);
  endfunction

  function automatic string desc_name(input bit [63:0] d);
    string names [4] = '{"read", "program", "erase", "copyback"};
    return $sformatf("slot %0d %s level %0d die %0d row %05h", d[5:0], names[d[7:6]], d[9:8], desc_die(d), d[35:16]);
  endfunction

  // Rows and their seeds
  function automatic bit [15:0] row_seed(input int die, input bit [19:0] row);
    bit [63:0] h;
    h = mix64({40'(die), 4'h0, row});
    return h[15:0];
  endfunction

  //--------------------------------------------------------------------------
  // Scoreboard state
  //--------------------------------------------------------------------------

  bit slot_active [64];
  bit [63:0] slot_desc [64];
  longint slot_accept_cycle [64];
  bit slot_expect_fail [64];
  bit pending_expect_fail [64];
  int slot_next_sector [64];
  content_t slot_content [64][16];
  int slot_errors [64][16];
  int slot_generation [64];
  int reject_queue [64][$];
  longint reject_cycle [64][$];

  // Rows held by outstanding operations, and what they leave readable
  int row_lock [bit [23:0]];
  bit [23:0] slot_locks [64][$];
  typedef struct {
    bit [19:0] row;
    int low;
    int high;
  } readable_t;
  readable_t readable [16][$];
  bit slot_makes_readable [64];
  readable_t slot_readable [64];
  int slot_readable_die [64];

  int free_host_slots [$];
  int free_background_slots [$];

  // Counters since the last core reset
  int unsigned statuses_seen = 0;
  int unsigned uncorrectable_returned = 0;
  int unsigned commands_accepted = 0;
  int unsigned rejects_seen = 0;
  int unsigned sectors_read = 0;
  int unsigned sectors_written = 0;
  int unsigned decoder_sectors = 0;
  longint cmd_stall_cycles = 0;
  longint host_rd_gaps = 0;
  longint host_wr_stalls = 0;
  int unsigned statuses_total = 0;
  int unsigned words_written = 0;

  // Longest wait from a rejected command's handshake to its status, 0 for no limit
  longint reject_latency_limit = 0;

  // Handshake and latency of the last rejected status of each slot
  longint reject_taken_last [64];
  longint reject_latency_last [64];

  // Most programs that may wait for their data, 0 for no limit
  int program_wait_limit = 0;

  // Decoder returns per location, and those the host has taken
  int decoder_returned [location_t];
  int decoder_consumed [location_t];

  // Host command stream
  bit [63:0] cmd_queue [$];
  bit next_expect_fail = 1'b0;

  // Host write stream: jobs of slots, words of the current job
  int write_jobs [$];
  bit [63:0] slot_job_desc [64];
  bit slot_job_early [64];
  int slot_submit_generation [64];
  int write_word = 0;
  longint write_cycle [64][$];

  // Programs sent to be rejected. Their data still go out on host_wr as write jobs 64 and up, one
  // per entry, so that they can be told from the slots' own jobs.
  bit [63:0] reject_job_desc [64];
  content_t reject_job_content [64][16];
  int reject_job_next = 0;
  int reject_program_job [64][$];

  // Host read stream
  int read_word = 0;
  int read_slot = 0;
  int read_sector = 0;
  bit [31:0] read_mask [256];
  bit read_mask_on = 1'b0;
  bit read_orphan = 1'b0;

  function automatic void lock_row(input int slot, input int die, input bit [19:0] row);
    bit [23:0] key;
    key = {4'(die), row};
    if (row_lock.exists(key))
      row_lock[key]++;
    else
      row_lock[key] = 1;
    slot_locks[slot].push_back(key);
  endfunction

  function automatic bit row_free(input int die, input bit [19:0] row);
    bit [23:0] key;
    key = {4'(die), row};
    return !row_lock.exists(key) || row_lock[key] == 0;
  endfunction

  function automatic void release_slot(input int slot);
    foreach (slot_locks[slot][i])
      row_lock[slot_locks[slot][i]]--;
    slot_locks[slot].delete();
    if (slot >= 32)
      free_background_slots.push_back(slot);
    else
      free_host_slots.push_back(slot);
  endfunction

  function automatic void reset_slot_pools();
    free_host_slots.delete();
    free_background_slots.delete();
    for (int s = 0; s < slot_total / 2; s++)
      free_host_slots.push_back(s);
    for (int s = 32; s < slot_total; s++)
      free_background_slots.push_back(s);
  endfunction

  function automatic int take_slot(input bit background);
    int index;
    if (background) begin
      if (free_background_slots.size() == 0)
        return -1;
      index = rand_range(0, free_background_slots.size() - 1);
      take_slot = free_background_slots[index];
      free_background_slots.delete(index);
    end
    else begin
      if (free_host_slots.size() == 0)
        return -1;
      index = rand_range(0, free_host_slots.size() - 1);
      take_slot = free_host_slots[index];
      free_host_slots.delete(index);
    end
  endfunction

  // A command moves on host_cmd
  function automatic void accept_command(input bit [63:0] d);
    int slot;
    int opcode;
    int die;
    int first;
    int count;
    slot = int'(d[5:0]);
    opcode = int'(d[7:6]);
    die = desc_die(d);
    first = int'(d[39:36]);
    count = int'(d[43:40]);
    commands_accepted++;

    if (slot_active[slot] || ((opcode == OPC_READ || opcode == OPC_PROGRAM) && first + count > 15)) begin
      if (opcode == OPC_PROGRAM) begin
        if (reject_program_job[slot].size() == 0 || reject_job_desc[reject_program_job[slot][0]] != d)
          fail($sformatf("bench: %s will be rejected and has no data of its own", desc_name(d)));
        else
          write_jobs.push_back(64 + reject_program_job[slot].pop_front());
      end
      reject_queue[slot].push_back(opcode);
      reject_cycle[slot].push_back(cycle);
      return;
    end

    if (opcode == OPC_PROGRAM && reject_program_job[slot].size() != 0
        && reject_job_desc[reject_program_job[slot][0]] == d) begin
      fail($sformatf("bench: %s was sent to be rejected and would be accepted", desc_name(d)));
      return;
    end

    slot_active[slot] = 1'b1;
    slot_desc[slot] = d;
    slot_accept_cycle[slot] = cycle;
    slot_expect_fail[slot] = pending_expect_fail[slot];
    pending_expect_fail[slot] = 1'b0;
    slot_next_sector[slot] = first;

    case (opcode)
      OPC_READ: begin
        for (int k = first; k <= first + count; k++) begin
          location_t where;
          where = location(die, d[35:16], k);
          if (!expect_image.exists(where) || !expect_image[where].valid)
            fail($sformatf("bench: read of %s, which holds nothing known", location_name(where)));
          else if (expect_image[where].seed != d[59:44])
            fail($sformatf("bench: read of %s with seed %04h, written with %04h", location_name(where), d[59:44],
                           expect_image[where].seed));
          slot_content[slot][k] = expect_image[where];
          slot_errors[slot][k] = planned_errors(where);
        end
      end
      OPC_PROGRAM: begin
        for (int k = first; k <= first + count; k++)
          expect_image[location(die, d[35:16], k)] = slot_content[slot][k];
        if (!slot_job_early[slot])
          write_jobs.push_back(slot);
      end
      OPC_ERASE: begin
        location_t key;
        location_t doomed [$];
        if (expect_image.first(key)) begin
          do begin
            if (key[27:24] == 4'(die) && key[23:10] == d[35:22])
              doomed.push_back(key);
          end while (expect_image.next(key));
        end
        foreach (doomed[i])
          expect_image.delete(doomed[i]);
      end
      OPC_COPYBACK: begin
        for (int k = 0; k < sector_total; k++) begin
          location_t source;
          location_t dest;
          source = location(die, d[35:16], k);
          dest = location(die, d[55:36], k);
          if (expect_image.exists(source))
            expect_image[dest] = expect_image[source];
          else if (expect_image.exists(dest))
            expect_image.delete(dest);
        end
      end
    endcase
  endfunction

  // A status word moves on host_sts
  function automatic void check_status(input bit [63:0] w);
    int slot;
    int opcode;
    bit [63:0] d;
    bit [15:0] corrected;
    bit [15:0] uncorrectable;
    bit expect_fail;
    slot = int'(w[5:0]);
    opcode = int'(w[7:6]);
    statuses_seen++;
    statuses_total++;
    if (w[63:48] != 0 || w[15:11] != 0)
      fail($sformatf("status %016h has reserved bits set", w));

    if (w[10]) begin
      rejects_seen++;
      if ((w & ~64'h0000_0000_0000_04FF) != 0)
        fail($sformatf("rejected status %016h has bits set beside slot, opcode and rejected", w));
      if (reject_queue[slot].size() == 0)
        fail($sformatf("rejected status %016h for slot %0d, which was not to be rejected", w, slot));
      else begin
        int expected;
        longint taken;
        expected = reject_queue[slot].pop_front();
        taken = reject_cycle[slot].pop_front();
        reject_taken_last[slot] = taken;
        reject_latency_last[slot] = cycle - taken;
        if (opcode != expected)
          fail($sformatf("rejected status %016h carries opcode %0d, the command had %0d", w, opcode, expected));
        if (reject_latency_limit > 0 && cycle - taken > reject_latency_limit)
          fail($sformatf("rejected status %016h sent %0d cycles after its command moved on host_cmd, not at once", w,
                         cycle - taken));
      end
      return;
    end

    if (!slot_active[slot]) begin
      fail($sformatf("status %016h for slot %0d, which has no command", w, slot));
      return;
    end
    d = slot_desc[slot];
    if (opcode != int'(d[7:6]))
      fail($sformatf("status %016h: opcode %0d, the command (%s) had %0d", w, opcode, desc_name(d), d[7:6]));

    corrected = '0;
    uncorrectable = '0;
    expect_fail = slot_expect_fail[slot];
    if (d[7:6] == OPC_READ && expect_fail) begin
      if (slot_next_sector[slot] != int'(d[39:36]))
        fail($sformatf("status of %s, which was to fail, after %0d of its sectors on host_rd", desc_name(d),
                       slot_next_sector[slot] - int'(d[39:36])));
    end
    else if (d[7:6] == OPC_READ) begin
      bit [15:0] own;
      own = '0;
      for (int k = int'(d[39:36]); k <= int'(d[39:36]) + int'(d[43:40]); k++) begin
        own[k] = 1'b1;
        corrected[k] = slot_errors[slot][k] > 0;
        uncorrectable[k] = slot_errors[slot][k] > 24;
      end
      if (slot_next_sector[slot] != int'(d[39:36]) + int'(d[43:40]) + 1)
        fail($sformatf("status of %s before its sectors: %0d of %0d sent", desc_name(d),
                       slot_next_sector[slot] - int'(d[39:36]), int'(d[43:40]) + 1));
      if (((w[47:32] | w[31:16]) & ~own) != 0)
        fail($sformatf("status %016h of %s flags sectors %04h outside its own %04h", w, desc_name(d),
                       (w[47:32] | w[31:16]) & ~own, own));
    end

    if (w[8] != expect_fail)
      fail($sformatf("status of %s: fail bit %0b, expected %0b", desc_name(d), w[8], expect_fail));
    if (w[9] != (uncorrectable != 0))
      fail($sformatf("status of %s: uncorrectable bit %0b, expected %0b", desc_name(d), w[9], uncorrectable != 0));
    if (w[31:16] != uncorrectable)
      fail($sformatf("status of %s: uncorrectable flags %04h, expected %04h", desc_name(d), w[31:16], uncorrectable));
    if (w[47:32] != corrected)
      fail($sformatf("status of %s: corrected flags %04h, expected %04h", desc_name(d), w[47:32], corrected));

    if (d[7:6] == OPC_PROGRAM)
      sectors_written += int'(d[43:40]) + 1;
    if (slot_makes_readable[slot] && !expect_fail)
      readable[slot_readable_die[slot]].push_back(slot_readable[slot]);
    slot_makes_readable[slot] = 1'b0;
    slot_active[slot] = 1'b0;
    slot_generation[slot]++;
    release_slot(slot);
  endfunction

  // A data word moves on host_rd
  function automatic void check_read_word();
    bit [63:0] expected;
    location_t where;
    int slot;
    int sector;
    slot = int'(host_rd_slot);
    sector = int'(host_rd_sector);

    // A sector of no known read is counted through, so that it is reported once
    if (read_orphan) begin
      read_word = (read_word + 1) % 128;
      read_orphan = read_word != 0;
      return;
    end

    if (read_word == 0) begin
      bit [63:0] d;
      d = slot_desc[slot];
      if (!slot_active[slot] || d[7:6] != OPC_READ) begin
        fail($sformatf("read data for slot %0d sector %0d, which has no read", slot, sector));
        read_orphan = 1'b1;
        read_word = 1;
        return;
      end
      if (slot_expect_fail[slot])
        fail($sformatf("read data of %s sector %0d, a read that must fail without sectors", desc_name(d), sector));
      if (sector != slot_next_sector[slot] || sector > int'(d[39:36]) + int'(d[43:40]))
        fail($sformatf("read data of %s: sector %0d, expected sector %0d", desc_name(d), sector,
                       slot_next_sector[slot]));
      read_slot = slot;
      read_sector = sector;
      where = location(desc_die(d), d[35:16], sector);
      read_mask_on = slot_errors[slot][sector] > 24;
      if (read_mask_on)
        error_mask(where, slot_errors[slot][sector], read_mask);
      if (slot_errors[slot][sector] > 0) begin
        int returned;
        int consumed;
        returned = decoder_returned.exists(where) ? decoder_returned[where] : 0;
        consumed = decoder_consumed.exists(where) ? decoder_consumed[where] : 0;
        if (returned <= consumed)
          fail($sformatf("read data of %s sector %0d sent before the decoder returned it", desc_name(d), sector));
        decoder_consumed[where] = consumed + 1;
      end
    end
    else if (slot != read_slot || sector != read_sector) begin
      fail($sformatf("host_rd switched to slot %0d sector %0d inside slot %0d sector %0d", slot, sector, read_slot,
                     read_sector));
      return;
    end

    expected = plain64(slot_content[read_slot][read_sector].id, read_word);
    if (read_mask_on)
      expected = expected ^ join64(read_mask[2 * read_word], read_mask[2 * read_word + 1]);
    if (host_rd_data != expected)
      fail($sformatf("read data of %s sector %0d word %0d: %016h, expected %016h", desc_name(slot_desc[read_slot]),
                     read_sector, read_word, host_rd_data, expected));
    if (host_rd_last != (read_word == 127))
      fail($sformatf("host_rd_last %0b at word %0d", host_rd_last, read_word));

    read_word++;
    if (read_word == 128) begin
      read_word = 0;
      slot_next_sector[read_slot]++;
      sectors_read++;
    end
  endfunction

  // Command submission; a program's sector contents are drawn here
  task automatic submit(input bit [63:0] d);
    int slot;
    slot = int'(d[5:0]);
    if (d[7:6] == OPC_PROGRAM) begin
      if (slot_active[slot])
        fail("bench: program submitted on a busy slot");
      for (int k = int'(d[39:36]); k <= int'(d[39:36]) + int'(d[43:40]); k++)
        slot_content[slot][k] = new_content(d[59:44]);
      slot_job_desc[slot] = d;
      slot_job_early[slot] = early_write;
      if (early_write)
        write_jobs.push_back(slot);
    end
    slot_submit_generation[slot] = slot_generation[slot];
    pending_expect_fail[slot] = next_expect_fail;
    next_expect_fail = 1'b0;
    cmd_queue.push_back(d);
  endtask

  // A program that the design must reject. Its data are drawn here and sent in command order.
  task automatic submit_rejected_program(input bit [63:0] d);
    int entry;
    entry = reject_job_next;
    reject_job_next = (reject_job_next + 1) % 64;
    reject_job_desc[entry] = d;
    for (int k = 0; k <= int'(d[43:40]); k++)
      reject_job_content[entry][k] = new_content(d[59:44]);
    reject_program_job[int'(d[5:0])].push_back(entry);
    cmd_queue.push_back(d);
  endtask

  //--------------------------------------------------------------------------
  // Host streams
  //--------------------------------------------------------------------------

  bit drop_cmd_word = 1'b0;
  bit drop_wr_word = 1'b0;

  always @(posedge core_clk) begin
    if ((!core_rst_n && !hold_through_reset) || drop_cmd_word) begin
      host_cmd_valid <= 1'b0;
      drop_cmd_word = 1'b0;
    end
    else begin
      if (host_cmd_valid && host_cmd_ready && core_rst_n) begin
        if (trace_phy)
          $display("host_cmd cycle %0d %s", cycle, desc_name(host_cmd_data));
        accept_command(host_cmd_data);
        void'(cmd_queue.pop_front());
      end
      else if (host_cmd_valid && !host_cmd_ready && core_rst_n)
        cmd_stall_cycles++;
      if (!host_cmd_valid || host_cmd_ready) begin
        if (cmd_queue.size() > 0 && !chance(cmd_gap_percent)) begin
          host_cmd_valid <= 1'b1;
          host_cmd_data <= cmd_queue[0];
        end
        else begin
          host_cmd_valid <= 1'b0;
          host_cmd_data <= '0;
        end
      end
    end
  end

  function automatic bit [63:0] write_job_desc(input int job);
    return job < 64 ? slot_job_desc[job] : reject_job_desc[job - 64];
  endfunction

  function automatic bit [63:0] write_data_word(input int job, input int index);
    bit [63:0] d;
    if (job >= 64)
      return plain64(reject_job_content[job - 64][index / 128].id, index % 128);
    d = slot_job_desc[job];
    return plain64(slot_content[job][int'(d[39:36]) + index / 128].id, index % 128);
  endfunction

  // Burst and idle lengths come from a sequence of their own, so that the host's word times do not
  // depend on how the design has used the bench's random numbers
  function automatic int pace_range(input int low, input int high);
    bit [63:0] x;
    wr_pace_draws++;
    x = mix64(64'(wr_pace_draws) ^ 64'h0000_5ACE_0000_0000);
    return low + int'(x[31:0] % 32'(high - low + 1));
  endfunction

  // Whether the host leaves the write stream idle in this cycle
  function automatic bit write_gap();
    if (wr_burst_max == 0)
      return chance(wr_gap_percent);
    if (wr_idle_left > 0) begin
      wr_idle_left--;
      return 1'b1;
    end
    if (wr_burst_left == 0)
      wr_burst_left = pace_range(wr_burst_min, wr_burst_max);
    wr_burst_left--;
    if (wr_burst_left == 0)
      wr_idle_left = pace_range(wr_idle_min, wr_idle_max);
    return 1'b0;
  endfunction

  function automatic int write_job_words(input int job);
    bit [63:0] d;
    d = write_job_desc(job);
    return (int'(d[43:40]) + 1) * 128;
  endfunction

  always @(posedge core_clk) begin
    if ((!core_rst_n && !hold_through_reset) || drop_wr_word) begin
      host_wr_valid <= 1'b0;
      drop_wr_word = 1'b0;
    end
    else begin
      if (host_wr_valid && !host_wr_ready && core_rst_n)
        host_wr_stalls++;
      if (host_wr_valid && host_wr_ready && core_rst_n) begin
        if (trace_phy && write_word % 128 == 0 && write_jobs[0] >= 64)
          $display("host_wr cycle %0d slot %0d word %0d of a rejected program", cycle,
                   reject_job_desc[write_jobs[0] - 64][5:0], write_word);
        else if (trace_phy && write_word % 128 == 0)
          $display("host_wr cycle %0d slot %0d word %0d", cycle, write_jobs[0], write_word);
        if (write_jobs[0] < 64) begin
          if (write_word == 0)
            write_cycle[write_jobs[0]].delete();
          write_cycle[write_jobs[0]].push_back(cycle);
        end
        words_written++;
        write_word++;
        if (write_word == write_job_words(write_jobs[0])) begin
          void'(write_jobs.pop_front());
          write_word = 0;
        end
      end
      if (!host_wr_valid || host_wr_ready) begin
        if (write_jobs.size() > 0 && !write_gap()) begin
          host_wr_valid <= 1'b1;
          host_wr_data <= write_data_word(write_jobs[0], write_word);
        end
        else begin
          host_wr_valid <= 1'b0;
          host_wr_data <= '0;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n && !hold_through_reset) begin
      host_rd_ready <= 1'b0;
      host_sts_ready <= 1'b0;
    end
    else begin
      if (read_word != 0 && !host_rd_valid && core_rst_n)
        host_rd_gaps++;
      if (host_rd_valid && host_rd_ready && core_rst_n) begin
        if (trace_phy && read_word == 0)
          $display("host_rd cycle %0d slot %0d sector %0d", cycle, host_rd_slot, host_rd_sector);
        check_read_word();
      end
      if (host_sts_valid && host_sts_ready && core_rst_n) begin
        if (trace_phy)
          $display("host_sts cycle %0d %016h", cycle, host_sts_data);
        check_status(host_sts_data);
      end
      host_rd_ready <= chance(rd_ready_percent);
      host_sts_ready <= chance(sts_ready_percent);
    end
  end

  // Programs waiting for their data, rejected ones included, each from its command's handshake to that
  // of its last data word. It reads the ports alone, so every count is the one before this edge.
  int program_words_due [$];
  int program_wait_most = 0;
  longint program_full_ready_cycles = 0;
  longint program_full_ready_first = -1;
  longint program_stall_run = 0;
  longint program_stall_worst = 0;
  longint reject_overdue [64];

  always @(posedge core_clk) begin
    if (!core_rst_n || program_wait_limit == 0) begin
      program_words_due.delete();
      program_stall_run = 0;
    end
    else begin
      // Intake at the limit
      if (host_cmd_ready && program_words_due.size() >= program_wait_limit) begin
        if (program_full_ready_cycles == 0)
          program_full_ready_first = cycle;
        program_full_ready_cycles++;
      end
      if (host_cmd_valid && host_cmd_ready && host_cmd_data[7:6] == 2'(OPC_PROGRAM)
          && program_words_due.size() >= program_wait_limit)
        fail($sformatf("%s taken while %0d programs waited for their data", desc_name(host_cmd_data),
                       program_words_due.size()));

      // Intake below the limit
      if (host_cmd_valid && !host_cmd_ready && program_words_due.size() < program_wait_limit)
        program_stall_run++;
      else
        program_stall_run = 0;
      if (program_stall_run > program_stall_worst)
        program_stall_worst = program_stall_run;

      // Data words retire the oldest program first, since data of a program follow its handshake
      if (host_wr_valid && host_wr_ready && program_words_due.size() != 0) begin
        program_words_due[0]--;
        if (program_words_due[0] == 0)
          void'(program_words_due.pop_front());
      end
      if (host_cmd_valid && host_cmd_ready && host_cmd_data[7:6] == 2'(OPC_PROGRAM))
        program_words_due.push_back((int'(host_cmd_data[43:40]) + 1) * 128);
      if (program_words_due.size() > program_wait_most)
        program_wait_most = program_words_due.size();

      // Rejected statuses still owed
      if (reject_latency_limit > 0)
        for (int s = 0; s < slot_total; s++)
          if (reject_cycle[s].size() != 0 && cycle - reject_cycle[s][0] > reject_latency_limit
              && reject_overdue[s] != reject_cycle[s][0]) begin
            reject_overdue[s] = reject_cycle[s][0];
            fail($sformatf("no rejected status for slot %0d within %0d cycles of its handshake at cycle %0d", s,
                           reject_latency_limit, reject_cycle[s][0]));
          end
    end
  end

  //--------------------------------------------------------------------------
  // Correction block stand-in
  //--------------------------------------------------------------------------

  localparam int RETURN_ENTRIES = 32;
  bit [63:0] dec_in [134];
  int dec_in_word = 0;
  bit [3:0] dec_in_tag = '0;
  int dec_hold_count = 0;
  bit dec_holding = 1'b0;
  bit return_used [RETURN_ENTRIES];
  bit [3:0] return_tag [RETURN_ENTRIES];
  bit return_uncorrectable [RETURN_ENTRIES];
  bit return_stale [RETURN_ENTRIES];
  longint return_due [RETURN_ENTRIES];
  longint return_order [RETURN_ENTRIES];
  location_t return_where [RETURN_ENTRIES];
  bit [63:0] return_data [RETURN_ENTRIES][128];
  longint return_sequence = 0;
  int return_active = -1;
  int return_word = 0;
  int tags_in_decoder [16];

  function automatic void decode_sector();
    bit [335:0] remainder;
    syndrome_t entry;
    bit [31:0] mask [256];
    int free_entry;

    for (int i = 0; i < 5; i++)
      remainder[335 - 64 * i -: 64] = dec_in[i];
    remainder[15:0] = dec_in[5][63:48];
    if (dec_in[5][47:0] != 0)
      fail($sformatf("decoder: remainder word 5 %016h has bits 47:0 set", dec_in[5]));
    decoder_sectors++;
    if (trace_phy)
      $display("dec_tx cycle %0d tag %0d", cycle, dec_in_tag);
    if (remainder == 0) begin
      fail($sformatf("decoder: sector of tag %0d sent with a zero remainder", dec_in_tag));
      return;
    end
    if (!syndromes.exists(fold_remainder(remainder)) || syndromes[fold_remainder(remainder)].remainder != remainder) begin
      fail($sformatf("decoder: remainder %084h of tag %0d matches no injected error pattern", remainder, dec_in_tag));
      return;
    end
    entry = syndromes[fold_remainder(remainder)];
    error_mask(entry.where, entry.count, mask);

    // Data sent for correction: the descrambled sector with its errors
    if (expect_image.exists(entry.where) && expect_image[entry.where].valid) begin
      for (int i = 0; i < 128; i++) begin
        bit [63:0] expected;
        expected = plain64(expect_image[entry.where].id, i) ^ join64(mask[2 * i], mask[2 * i + 1]);
        if (dec_in[6 + i] != expected) begin
          fail($sformatf("decoder: %s word %0d is %016h, expected %016h", location_name(entry.where), i, dec_in[6 + i],
                         expected));
          break;
        end
      end
    end

    free_entry = -1;
    for (int e = 0; e < return_total; e++)
      if (!return_used[e] && free_entry < 0)
        free_entry = e;
    if (free_entry < 0) begin
      fail("decoder: more sectors held than staging has slots");
      return;
    end
    if (tags_in_decoder[dec_in_tag] != 0)
      fail($sformatf("decoder: tag %0d sent again before it came back", dec_in_tag));
    tags_in_decoder[dec_in_tag]++;
    return_used[free_entry] = 1'b1;
    return_stale[free_entry] = 1'b0;
    return_tag[free_entry] = dec_in_tag;
    return_uncorrectable[free_entry] = entry.count > 24;
    return_due[free_entry] = cycle + longint'(rand_range(dec_latency_min, dec_latency_max));
    return_order[free_entry] = return_sequence;
    return_sequence++;
    return_where[free_entry] = entry.where;
    for (int i = 0; i < 128; i++) begin
      if (entry.count > 24)
        return_data[free_entry][i] = dec_in[6 + i];
      else
        return_data[free_entry][i] = dec_in[6 + i] ^ join64(mask[2 * i], mask[2 * i + 1]);
    end
  endfunction

  function automatic int pick_return();
    int pick;
    int due_count;
    pick = -1;
    due_count = 0;
    for (int e = 0; e < return_total; e++) begin
      if (return_used[e] && return_due[e] <= cycle) begin
        due_count++;
        if (dec_reorder) begin
          if (pick < 0 || chance(50))
            pick = e;
        end
        else if (pick < 0 || return_order[e] < return_order[pick])
          pick = e;
      end
    end
    // In order means the oldest first, whether or not it is due
    if (!dec_reorder) begin
      int oldest;
      oldest = -1;
      for (int e = 0; e < return_total; e++)
        if (return_used[e] && (oldest < 0 || return_order[e] < return_order[oldest]))
          oldest = e;
      if (oldest >= 0 && return_due[oldest] > cycle)
        return -1;
      return oldest;
    end
    return pick;
  endfunction

  // The correction block is not reset with the core. It drops a sector that was still arriving, and
  // returns the ones it holds after the reset, which the design must drop because their tags are gone.
  function automatic void decoder_reset();
    dec_in_word = 0;
    for (int e = 0; e < return_total; e++)
      if (return_used[e])
        return_stale[e] = 1'b1;
  endfunction

  int stale_returned = 0;

  function automatic int decoder_held();
    int held;
    held = 0;
    for (int e = 0; e < return_total; e++)
      held += int'(return_used[e]);
    return held;
  endfunction

  function automatic void decoder_return_stale(input longint due);
    for (int e = 0; e < return_total; e++)
      if (return_used[e] && return_stale[e])
        return_due[e] = due;
  endfunction

  function automatic bit decoder_idle();
    if (dec_in_word != 0 || return_active >= 0)
      return 1'b0;
    for (int e = 0; e < return_total; e++)
      if (return_used[e])
        return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge core_clk) begin
    // Sectors in
    if (dec_tx_valid && dec_tx_ready && core_rst_n) begin
      if (dec_in_word == 0)
        dec_in_tag = dec_tx_tag;
      else if (dec_tx_tag != dec_in_tag)
        fail($sformatf("decoder: tag changed from %0d to %0d inside a sector", dec_in_tag, dec_tx_tag));
      dec_in[dec_in_word] = dec_tx_data;
      if (dec_tx_last != (dec_in_word == 133))
        fail($sformatf("decoder: dec_tx_last %0b at word %0d", dec_tx_last, dec_in_word));
      dec_in_word++;
      if (dec_tx_last || dec_in_word == 134) begin
        if (dec_in_word == 134)
          decode_sector();
        dec_in_word = 0;
      end
    end
    if (dec_hold_low > 0 && core_rst_n) begin
      dec_hold_count++;
      if (dec_holding && dec_hold_count >= dec_hold_low) begin
        dec_holding = 1'b0;
        dec_hold_count = 0;
      end
      else if (!dec_holding && dec_hold_count >= dec_hold_high) begin
        dec_holding = 1'b1;
        dec_hold_count = 0;
      end
    end
    dec_tx_ready <= core_rst_n && !dec_holding && chance(dec_ready_percent);

    // Corrected sectors back
    if (dec_rx_valid && dec_rx_ready && core_rst_n) begin
      return_word++;
      if (return_word == 128) begin
        if (return_stale[return_active])
          stale_returned++;
        else begin
          if (return_uncorrectable[return_active])
            uncorrectable_returned++;
          if (decoder_returned.exists(return_where[return_active]))
            decoder_returned[return_where[return_active]]++;
          else
            decoder_returned[return_where[return_active]] = 1;
        end
        tags_in_decoder[return_tag[return_active]]--;
        return_used[return_active] = 1'b0;
        return_active = -1;
        return_word = 0;
      end
    end
    if (!dec_rx_valid || (dec_rx_ready && core_rst_n)) begin
      if (return_active < 0)
        return_active = pick_return();
      if (return_active >= 0 && !chance(dec_gap_percent)) begin
        dec_rx_valid <= 1'b1;
        dec_rx_data <= return_data[return_active][return_word];
        dec_rx_tag <= return_tag[return_active];
        dec_rx_last <= (return_word == 127);
        dec_rx_uncorrectable <= (return_word == 127) && return_uncorrectable[return_active];
      end
      else begin
        dec_rx_valid <= 1'b0;
        dec_rx_last <= 1'b0;
        dec_rx_uncorrectable <= 1'b0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Register port master
  //--------------------------------------------------------------------------

  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CTRL = 8'h04;
  localparam bit [7:0] REG_STATUS = 8'h08;
  localparam bit [7:0] REG_DONE_COUNT = 8'h0C;
  localparam bit [7:0] REG_UNCORR_COUNT = 8'h10;
  localparam bit [7:0] REG_DIE_ENABLE = 8'h14;
  localparam bit [7:0] REG_CEILING_LO = 8'h18;
  localparam bit [7:0] REG_CEILING_HI = 8'h1C;

  int csr_timeout = 400;
  int unsigned csr_accesses = 0;

  task automatic csr_access(input bit write, input bit [7:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                            output bit ok);
    int waited;
    ok = 1'b0;
    rdata = '0;
    @(posedge reg_clk);
    csr_write <= write;
    csr_addr <= addr;
    csr_wdata <= wdata;
    csr_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      if (core_rst_n)
        waited++;
    end while (!csr_ack && waited < csr_timeout && reg_rst_n);
    if (!reg_rst_n) begin
      csr_req <= 1'b0;
      return;
    end
    if (!csr_ack) begin
      fail($sformatf("register access %02h (write %0b): no acknowledge in %0d reg_clk cycles", addr, write, waited));
      csr_req <= 1'b0;
      return;
    end
    rdata = csr_rdata;
    csr_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_ack && waited < csr_timeout && reg_rst_n);
    if (csr_ack && reg_rst_n)
      fail($sformatf("register access %02h: acknowledge stays high after the request fell", addr));
    ok = 1'b1;
    csr_accesses++;
  endtask

  task automatic csr_read(input bit [7:0] addr, output bit [31:0] data);
    bit ok;
    csr_access(1'b0, addr, 32'h0, data, ok);
  endtask

  task automatic csr_write_reg(input bit [7:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    bit ok;
    csr_access(1'b1, addr, data, unused, ok);
    if (addr == REG_CTRL) begin
      suspend_enabled = data[1];
      suspend_enabled_cycle = cycle;
    end
  endtask

  task automatic csr_expect(input bit [7:0] addr, input bit [31:0] expected, input bit [31:0] mask, input string what);
    bit [31:0] data;
    csr_read(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %02h (%s) reads %08h, expected %08h under mask %08h", addr, what, data, expected, mask));
  endtask

  // Ceiling mask of a global die from CEILING_LO/HI
  task automatic read_ceiling(input int die, output bit [3:0] mask);
    bit [31:0] data;
    csr_read(die < 8 ? REG_CEILING_LO : REG_CEILING_HI, data);
    mask = data[4 * (die % 8) +: 4];
  endtask

  task automatic wait_ceiling(input int die, input bit [3:0] expected, input longint timeout, input string what);
    bit [3:0] mask;
    longint start;
    start = cycle;
    do begin
      read_ceiling(die, mask);
    end while (mask != expected && cycle - start < timeout);
    if (mask != expected)
      fail($sformatf("%s: ceiling mask of die %0d is %04b, expected %04b", what, die, mask, expected));
  endtask

  //--------------------------------------------------------------------------
  // Protocol monitors
  //--------------------------------------------------------------------------

  // Nothing moves while the core is in reset, nor on the five edges after its release: the
  // synchronizer and the two retiming flops take four, and registers first leave their reset
  // values on the fifth. Four edges at entry allow for the partitions' registered reset.
  int core_reset_edges = 0;
  int core_release_edges = 0;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
    end
    else if (core_reset_edges > 0) begin
      core_release_edges++;
      if (core_release_edges > 5)
        core_reset_edges = 0;
    end
    if (core_reset_edges > 4) begin
      if (host_cmd_ready || host_wr_ready || dec_rx_ready)
        fail($sformatf("ready output high in core reset (cmd %0b wr %0b dec_rx %0b)", host_cmd_ready, host_wr_ready,
                       dec_rx_ready));
      if (host_rd_valid || host_sts_valid || dec_tx_valid || phy_tx_valid != 0)
        fail($sformatf("valid output high in core reset (rd %0b sts %0b dec_tx %0b phy %04b)", host_rd_valid,
                       host_sts_valid, dec_tx_valid, phy_tx_valid));
      for (int c = 0; c < channel_total; c++)
        if (phy_ce_n[c] != 4'hF)
          fail($sformatf("ch%0d phy_ce_n %04b in core reset", c, phy_ce_n[c]));
    end
  end

  int reg_reset_edges = 0;
  always @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_reset_edges++;
    else
      reg_reset_edges = 0;
    if (reg_reset_edges > 2 && csr_ack)
      fail("csr_ack high in register-side reset");
  end

  // Valid outputs hold their word until it moves
  bit rd_pending = 1'b0;
  bit [78:0] rd_held = '0;
  bit sts_pending = 1'b0;
  bit [63:0] sts_held = '0;
  bit tx_pending = 1'b0;
  bit [68:0] tx_held = '0;
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (rd_pending && (!host_rd_valid || {host_rd_data, host_rd_slot, host_rd_sector, host_rd_last} != rd_held))
        fail("host_rd word changed or dropped before it moved");
      if (sts_pending && (!host_sts_valid || host_sts_data != sts_held))
        fail("host_sts word changed or dropped before it moved");
      if (tx_pending && (!dec_tx_valid || {dec_tx_data, dec_tx_tag, dec_tx_last} != tx_held))
        fail("dec_tx word changed or dropped before it moved");
    end
    rd_pending = core_rst_n && host_rd_valid && !host_rd_ready;
    rd_held = {host_rd_data, host_rd_slot, host_rd_sector, host_rd_last};
    sts_pending = core_rst_n && host_sts_valid && !host_sts_ready;
    sts_held = host_sts_data;
    tx_pending = core_rst_n && dec_tx_valid && !dec_tx_ready;
    tx_held = {dec_tx_data, dec_tx_tag, dec_tx_last};
  end

  // Program data at the PHY against the cycles in which the host wrote them. A data word sent before
  // its host word was accepted can only have been read from staging ahead of the host writer.
  //
  // The channel starts a program sector at the PHY once it holds the whole sector, and staging hands
  // it at most a word a cycle. A sector that starts less than 128 cycles after the host's last word
  // of it was therefore read from staging while the host was still writing it. One that starts
  // within CAUGHT_CYCLES had its last word read right behind the host's, and counts as caught up.
  localparam int CAUGHT_CYCLES = 64;
  bit watch_program_data = 1'b0;
  int watch_slot [4] = '{-1, -1, -1, -1};
  bit watch_address [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int watch_words [4] = '{0, 0, 0, 0};
  int watch_sectors = 0;
  int watch_caught [4] = '{0, 0, 0, 0};
  longint watch_caught_cycles = 0;
  int slot_caught [64];
  longint slot_caught_cycles [64];
  longint slot_last_after [64];

  function automatic int program_slot(input int die, input bit [19:0] row);
    for (int s = 0; s < slot_total; s++)
      if (slot_active[s] && slot_desc[s][7:6] == OPC_PROGRAM && desc_die(slot_desc[s]) == die &&
          slot_desc[s][35:16] == row)
        return s;
    return -1;
  endfunction

  function automatic void watch_word(input int channel, input int die, input bit [1:0] kind, input bit [31:0] data);
    int slot;
    int sector;
    int inner;
    int index;
    longint after_last;
    slot = watch_slot[channel];
    if (kind == 2'd0) begin
      watch_address[channel] = data[7:0] == 8'h80;
      watch_slot[channel] = -1;
    end
    else if (kind == 2'd1 && watch_address[channel]) begin
      watch_address[channel] = 1'b0;
      watch_slot[channel] = program_slot(channel * 4 + die, data[19:0]);
      watch_words[channel] = 0;
      if (watch_slot[channel] < 0)
        fail($sformatf("bench: ch%0d programs die %0d row %05h, which no active program names", channel, die,
                       data[19:0]));
    end
    else if (kind == 2'd2 && slot >= 0) begin
      sector = watch_words[channel] / 267;
      inner = watch_words[channel] % 267;
      watch_words[channel]++;
      if (inner >= 256)
        return;
      index = sector * 128 + inner / 2;
      if (index >= write_cycle[slot].size()) begin
        fail($sformatf("ch%0d: data word %0d of sector %0d of %s left at the PHY before the host wrote it (%0d of its words written)",
                       channel, inner, int'(slot_desc[slot][39:36]) + sector, desc_name(slot_desc[slot]),
                       write_cycle[slot].size() - sector * 128));
        return;
      end
      if (inner == 0 && write_cycle[slot].size() >= (sector + 1) * 128) begin
        watch_sectors++;
        after_last = cycle - write_cycle[slot][sector * 128 + 127];
        slot_last_after[slot] = after_last;
        if (after_last <= CAUGHT_CYCLES) begin
          watch_caught[channel]++;
          watch_caught_cycles += after_last;
          slot_caught[slot]++;
          slot_caught_cycles[slot] += after_last;
        end
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (watch_program_data && core_rst_n)
      for (int c = 0; c < channel_total; c++)
        if (phy_tx_valid[c] && phy_tx_ready[c]) begin
          int die;
          die = 0;
          for (int d = 0; d < 4; d++)
            if (!phy_ce_n[c][d])
              die = d;
          watch_word(c, die, phy_tx_kind[c], phy_tx_data[c]);
        end
  end

  // Program data words to die 3 of each channel since its last CMD 80h, and the cycle of its last CMD 10h
  int die3_words [4] = '{0, 0, 0, 0};
  longint die3_confirm_cycle [4] = '{-1, -1, -1, -1};
  always @(posedge core_clk) begin
    for (int c = 0; c < channel_total; c++)
      if (core_rst_n && phy_tx_valid[c] && phy_tx_ready[c] && !phy_ce_n[c][3]) begin
        if (phy_tx_kind[c] == 2'd0 && phy_tx_data[c][7:0] == 8'h80)
          die3_words[c] = 0;
        else if (phy_tx_kind[c] == 2'd0 && phy_tx_data[c][7:0] == 8'h10)
          die3_confirm_cycle[c] = cycle;
        else if (phy_tx_kind[c] == 2'd2)
          die3_words[c]++;
      end
  end

  // Watchdog, and an early end once the errors have said enough
  always @(posedge core_clk) begin
    if (errors > 40) begin
      dump_state();
      report();
      $finish;
    end
    if (cycle - test_start_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      dump_state();
      report();
      $finish;
    end
  end

  //--------------------------------------------------------------------------
  // Sequencing helpers
  //--------------------------------------------------------------------------

  task automatic cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic get_slot(input bit background, output int slot);
    slot = take_slot(background);
    while (slot < 0) begin
      @(posedge core_clk);
      slot = take_slot(background);
    end
  endtask

  task automatic wait_slot(input int slot, input int generation, input longint timeout, input string what);
    longint start;
    start = cycle;
    while (slot_generation[slot] == generation && cycle - start < timeout)
      @(posedge core_clk);
    if (slot_generation[slot] == generation)
      fail($sformatf("%s: no status for %s in %0d cycles", what, desc_name(slot_desc[slot]), timeout));
  endtask

  task automatic wait_accepted(input int slot, input longint timeout);
    longint start;
    start = cycle;
    while (!slot_active[slot] && cycle - start < timeout)
      @(posedge core_clk);
  endtask

  function automatic bit quiet();
    if (cmd_queue.size() != 0 || write_jobs.size() != 0 || read_word != 0)
      return 1'b0;
    for (int s = 0; s < slot_total; s++)
      if (slot_active[s] || reject_queue[s].size() != 0)
        return 1'b0;
    return decoder_idle() && nand_idle();
  endfunction

  task automatic wait_quiet(input longint timeout, input string what);
    longint start;
    start = cycle;
    while (!quiet() && cycle - start < timeout)
      @(posedge core_clk);
    if (!quiet()) begin
      fail($sformatf("%s: traffic still outstanding after %0d cycles", what, timeout));
      dump_state();
    end
  endtask

  // Operation log of a die as text, from an index on: R read, P program, E erase, C/Q copyback halves
  function automatic string sequence_text(input int die, input int from);
    string text;
    text = "";
    for (int i = from; i < die_log[die].size(); i++) begin
      case (die_log[die][i].kind)
        LOG_READ: text = {text, $sformatf(" R%05h", die_log[die][i].row)};
        LOG_PROGRAM: text = {text, $sformatf(" P%05h", die_log[die][i].row)};
        LOG_ERASE: text = {text, $sformatf(" E%05h", die_log[die][i].row)};
        LOG_CB_READ: text = {text, $sformatf(" C%05h", die_log[die][i].row)};
        LOG_CB_PROGRAM: text = {text, $sformatf(" Q%05h", die_log[die][i].row)};
        default: ;
      endcase
    end
    return text;
  endfunction

  function automatic int count_log(input int die, input int from, input log_kind_t kind);
    int n;
    n = 0;
    for (int i = from; i < die_log[die].size(); i++)
      if (die_log[die][i].kind == kind)
        n++;
    return n;
  endfunction

  // Cycle of the first log entry of a kind and row after an index, or -1
  function automatic longint log_cycle(input int die, input int from, input log_kind_t kind, input bit [19:0] row);
    for (int i = from; i < die_log[die].size(); i++)
      if (die_log[die][i].kind == kind && die_log[die][i].row == row)
        return die_log[die][i].cycle;
    return -1;
  endfunction

  task automatic wait_log(input int die, input int from, input log_kind_t kind, input bit [19:0] row,
                          input longint timeout, input string what);
    longint start;
    start = cycle;
    while (log_cycle(die, from, kind, row) < 0 && cycle - start < timeout)
      @(posedge core_clk);
    if (log_cycle(die, from, kind, row) < 0)
      fail($sformatf("%s: die %0d did not reach %s of row %05h in %0d cycles", what, die, kind.name(), row, timeout));
  endtask

  function automatic void expect_sequence(input int die, input int from, input string expected, input string what);
    string seen;
    seen = sequence_text(die, from);
    if (seen != expected)
      fail($sformatf("%s: die %0d ran%s, expected%s", what, die, seen, expected));
  endfunction

  // Operations of the tests
  task automatic op_read(input int die, input bit [19:0] row, input int first, input int count, input int level,
                         input bit background, output int slot);
    location_t where;
    bit [15:0] seed;
    get_slot(background, slot);
    where = location(die, row, first);
    seed = expect_image.exists(where) ? expect_image[where].seed : 16'h0;
    lock_row(slot, die, row);
    submit(descriptor(slot, OPC_READ, level, 0, die, row, first, count, seed));
  endtask

  task automatic op_program(input int die, input bit [19:0] row, input int first, input int count, input int level,
                            input int ceiling, input bit background, output int slot);
    get_slot(background, slot);
    lock_row(slot, die, row);
    slot_makes_readable[slot] = 1'b1;
    slot_readable_die[slot] = die;
    slot_readable[slot].row = row;
    slot_readable[slot].low = first;
    slot_readable[slot].high = first + count;
    submit(descriptor(slot, OPC_PROGRAM, level, ceiling, die, row, first, count, row_seed(die, row)));
  endtask

  task automatic op_erase(input int die, input bit [19:0] row, input int level, input bit background,
                          output int slot);
    get_slot(background, slot);
    lock_row(slot, die, row);
    submit(descriptor(slot, OPC_ERASE, level, 0, die, row, 0, 0, 16'h0));
  endtask

  task automatic op_copyback(input int die, input bit [19:0] source, input bit [19:0] dest, input int level,
                             input int ceiling, output int slot);
    int low;
    int high;
    get_slot(1'b1, slot);
    lock_row(slot, die, source);
    lock_row(slot, die, dest);
    low = 16;
    high = -1;
    for (int k = 0; k < sector_total; k++)
      if (expect_image.exists(location(die, source, k))) begin
        if (k < low)
          low = k;
        high = k;
      end
    slot_makes_readable[slot] = high >= 0;
    slot_readable_die[slot] = die;
    slot_readable[slot].row = dest;
    slot_readable[slot].low = low;
    slot_readable[slot].high = high;
    submit(copyback_descriptor(slot, level, ceiling, die, source, dest));
  endtask

  // Waits for the status of the last command submitted on a slot
  task automatic run_and_wait(input int slot, input longint timeout, input string what);
    wait_slot(slot, slot_submit_generation[slot], timeout, what);
  endtask

  // Fresh rows for programs and copyback targets, scratch blocks for erases
  int fresh_row [16];
  int scratch_block [16];

  function automatic bit [19:0] next_fresh_row(input int die);
    fresh_row[die]++;
    return 20'(fresh_row[die]);
  endfunction

  function automatic bit [19:0] next_scratch_row(input int die);
    scratch_block[die]++;
    return 20'(scratch_block[die] << 6);
  endfunction

  // Factory rows: 0x00100 + n on every die, with errors planned on some sectors
  task automatic preload_factory(input int rows, input int error_percent, input int max_errors);
    for (int g = 0; g < die_total; g++) begin
      for (int r = 0; r < rows; r++) begin
        readable_t entry;
        bit [19:0] row;
        row = 20'h00100 + 20'(r);
        preload_row(g, row, row_seed(g, row));
        for (int k = 0; k < sector_total; k++)
          if (chance(error_percent))
            error_plan[location(g, row, k)] = rand_range(1, max_errors);
        entry.row = row;
        entry.low = 0;
        entry.high = 15;
        readable[g].push_back(entry);
      end
    end
  endtask

  // A readable row of a die that nothing holds, or -1
  function automatic int pick_readable(input int die);
    int tries;
    int index;
    if (readable[die].size() == 0)
      return -1;
    for (tries = 0; tries < 8; tries++) begin
      index = rand_range(0, readable[die].size() - 1);
      if (row_free(die, readable[die][index].row))
        return index;
    end
    return -1;
  endfunction

  //--------------------------------------------------------------------------
  // Random traffic
  //--------------------------------------------------------------------------

  int traffic_outstanding_limit = 10;

  function automatic int outstanding();
    int n;
    n = cmd_queue.size();
    for (int s = 0; s < slot_total; s++)
      if (slot_active[s])
        n++;
    return n;
  endfunction

  task automatic random_op(input int die_mask, input int error_percent);
    int die;
    int kind;
    int slot;
    int level;
    int index;
    do
      die = rand_range(0, 15);
    while (!die_mask[die]);
    level = rand_range(0, 3);
    kind = rand_range(0, 99);
    if (kind < 45) begin
      index = pick_readable(die);
      if (index < 0)
        return;
      begin
        readable_t entry;
        int first;
        int count;
        entry = readable[die][index];
        first = rand_range(entry.low, entry.high);
        count = rand_range(0, entry.high - first);
        for (int k = first; k <= first + count; k++)
          if (chance(error_percent))
            error_plan[location(die, entry.row, k)] = chance(10) ? rand_range(25, 30) : rand_range(1, 24);
          else if (error_plan.exists(location(die, entry.row, k)))
            error_plan.delete(location(die, entry.row, k));
        op_read(die, entry.row, first, count, level, chance(10), slot);
      end
    end
    else if (kind < 75) begin
      int first;
      first = rand_range(0, 15);
      op_program(die, next_fresh_row(die), first, rand_range(0, 15 - first), level, rand_range(0, 3), chance(35), slot);
    end
    else if (kind < 85)
      op_erase(die, next_scratch_row(die), level, chance(50), slot);
    else begin
      index = pick_readable(die);
      if (index < 0)
        return;
      op_copyback(die, readable[die][index].row, next_fresh_row(die), level, rand_range(0, 3), slot);
    end
  endtask

  task automatic random_traffic(input int operations, input int die_mask, input int error_percent);
    for (int i = 0; i < operations; i++) begin
      while (outstanding() >= traffic_outstanding_limit)
        @(posedge core_clk);
      random_op(die_mask, error_percent);
      cycles(rand_range(0, 40));
    end
  endtask

  //--------------------------------------------------------------------------
  // Core reset in the scoreboard
  //--------------------------------------------------------------------------

  task automatic core_reset_pulse(input int hold_cycles);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    scoreboard_core_reset();
    repeat (hold_cycles) @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b1;
  endtask

  // Everything in flight is lost; rows written by it hold nothing known
  function automatic void scoreboard_core_reset();
    for (int s = 0; s < slot_total; s++) begin
      if (slot_active[s]) begin
        bit [63:0] d;
        d = slot_desc[s];
        if (d[7:6] == OPC_PROGRAM || d[7:6] == OPC_COPYBACK)
          for (int k = 0; k < sector_total; k++)
            if (expect_image.exists(location(desc_die(d), d[7:6] == OPC_PROGRAM ? d[35:16] : d[55:36], k)))
              expect_image.delete(location(desc_die(d), d[7:6] == OPC_PROGRAM ? d[35:16] : d[55:36], k));
        slot_active[s] = 1'b0;
        slot_makes_readable[s] = 1'b0;
        slot_generation[s]++;
        slot_locks[s].delete();
      end
      reject_queue[s].delete();
      reject_cycle[s].delete();
      reject_program_job[s].delete();
    end
    row_lock.delete();
    reset_slot_pools();
    // Words held at the host ports belong to the lost commands
    drop_cmd_word = 1'b1;
    drop_wr_word = 1'b1;
    write_jobs.delete();
    write_word = 0;
    read_word = 0;
    read_orphan = 1'b0;
    cmd_queue.delete();
    decoder_reset();
    statuses_seen = 0;
    uncorrectable_returned = 0;
  endfunction

  //--------------------------------------------------------------------------
  // Reports
  //--------------------------------------------------------------------------

  function automatic void dump_state();
    $display("state at cycle %0d: %0d commands queued, %0d write jobs, host_rd word %0d", cycle, cmd_queue.size(),
             write_jobs.size(), read_word);
    for (int s = 0; s < slot_total; s++)
      if (slot_active[s])
        $display("  active %s, accepted at cycle %0d, next sector %0d", desc_name(slot_desc[s]),
                 slot_accept_cycle[s], slot_next_sector[s]);
    for (int e = 0; e < return_total; e++)
      if (return_used[e])
        $display("  decoder holds tag %0d of %s", return_tag[e], location_name(return_where[e]));
    for (int g = 0; g < die_total; g++)
      if (die_log[g].size() > 0)
        $display("  die %0d last operations:%s", g, sequence_text(g, die_log[g].size() > 6 ? die_log[g].size() - 6 : 0));
  endfunction

  function automatic void report();
    $display("summary: test %s seed %0d, %0d cycles, %0d commands, %0d statuses (%0d rejected), %0d sectors read, %0d written, %0d sent to the decoder, %0d register accesses",
             test_name, seed, cycle, commands_accepted, statuses_total, rejects_seen, sectors_read, sectors_written,
             decoder_sectors, csr_accesses);
    $display("host streams: %0d cycles of host_rd_valid low inside a sector, %0d of host_wr_ready low with a word waiting",
             host_rd_gaps, host_wr_stalls);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, the first at cycle %0d: %s", errors, first_error_cycle, first_error);
  endfunction

  // End of a run: everything answered and the counters agree
  task automatic finish_run();
    wait_quiet(60000, "end of run");
    cycles(20);
    csr_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "no ceiling protocol error");
    csr_expect(REG_DONE_COUNT, statuses_seen, 32'hFFFF_FFFF, "DONE_COUNT against the statuses seen");
    csr_expect(REG_UNCORR_COUNT, uncorrectable_returned, 32'hFFFF_FFFF, "UNCORR_COUNT against the decoder");
    csr_expect(REG_CEILING_LO, 32'h0, 32'hFFFF_FFFF, "no ceiling held at the end");
    csr_expect(REG_CEILING_HI, 32'h0, 32'hFFFF_FFFF, "no ceiling held at the end");
    report();
    $finish;
  endtask

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------

  // Read latency of one host read on an idle design: handshake edge to the edge that launches CMD 00h
  task automatic probe_latency(input int die, inout int worst);
    int slot;
    int index;
    int from;
    longint launch;
    wait_quiet(30000, "latency probe");
    cycles(rand_range(3, 17));
    index = pick_readable(die);
    if (index < 0) begin
      fail($sformatf("bench: no readable row on die %0d for the latency probe", die));
      return;
    end
    from = die_log[die].size();
    op_read(die, readable[die][index].row, 0, 0, 3, 1'b0, slot);
    wait_accepted(slot, 1000);
    wait_log(die, from, LOG_READ, readable[die][index].row, 2000, "latency probe");
    launch = log_cycle(die, from, LOG_READ, readable[die][index].row);
    if (launch >= 0) begin
      $display("read latency on die %0d: %0d cycles", die, launch - slot_accept_cycle[slot]);
      if (int'(launch - slot_accept_cycle[slot]) > worst)
        worst = int'(launch - slot_accept_cycle[slot]);
    end
    run_and_wait(slot, 5000, "latency probe");
  endtask

  bit workload_done = 1'b0;
  int rounds_finished = 0;
  int workload_rounds = 2;
  int transfers_per_round = 2;

  // Channels 0 and 1 program while 2 and 3 read, then the other way round, so that
  // neither host data stream is asked for more than 0.96 words a cycle
  task automatic workload_channel(input int channel);
    for (int round = 0; round < workload_rounds; round++) begin
      bit programs;
      int slots [4];
      int used;
      used = 0;
      programs = ((round + channel / 2) % 2) == 0;
      for (int i = 0; i < transfers_per_round; i++) begin
        int die;
        int index;
        die = channel * 4 + (round * 2 + i) % 4;
        if (programs)
          op_program(die, next_fresh_row(die), 0, 15, rand_range(0, 2), rand_range(0, 2), i == 1, slots[used]);
        else begin
          index = pick_readable(die);
          if (index < 0)
            continue;
          op_read(die, readable[die][index].row, 0, 15, rand_range(0, 3), 1'b0, slots[used]);
        end
        used++;
      end
      cycles(600);
      // A short read at the top level to a die that is programming
      if (programs) begin
        int die;
        int index;
        die = channel * 4 + (round * 2) % 4;
        index = pick_readable(die);
        if (index >= 0) begin
          op_read(die, readable[die][index].row, 3, 1, 3, 1'b0, slots[used]);
          used++;
        end
      end
      else if (round == 1) begin
        op_erase(channel * 4 + 3, next_scratch_row(channel * 4 + 3), 1, 1'b1, slots[used]);
        used++;
      end
      else begin
        int index;
        index = pick_readable(channel * 4 + 2);
        if (index >= 0) begin
          op_copyback(channel * 4 + 2, readable[channel * 4 + 2][index].row, next_fresh_row(channel * 4 + 2), 0, 1,
                      slots[used]);
          used++;
        end
      end
      for (int i = 0; i < used; i++)
        run_and_wait(slots[i], 40000, $sformatf("workload channel %0d round %0d", channel, round));

      // Rounds start together, or a late channel would program alongside both others
      rounds_finished++;
      wait (rounds_finished >= channel_total * (round + 1));
    end
  endtask

  bit workload_registers_stopped = 1'b0;

  task automatic workload_registers();
    bit [31:0] data;
    while (!workload_done) begin
      csr_read(REG_DONE_COUNT, data);
      csr_read(REG_CEILING_LO, data);
      csr_read(REG_CEILING_HI, data);
      cycles(150);
    end
    workload_registers_stopped = 1'b1;
  endtask

  task automatic test_workload();
    int latency_worst;
    int sector_worst;
    latency_worst = 0;
    watchdog_cycles = 80000;
    preload_factory(6, 6, 8);

    // Latency on an idle design, one die of each channel
    for (int c = 0; c < channel_total; c++)
      probe_latency(c * 4 + c, latency_worst);

    // Sustained traffic on every channel
    measure_sectors = 1'b1;
    fork
      workload_registers();
    join_none
    fork
      workload_channel(0);
      workload_channel(1);
      workload_channel(2);
      workload_channel(3);
    join
    workload_done = 1'b1;
    wait (workload_registers_stopped);

    for (int c = 0; c < channel_total; c++)
      probe_latency(c * 4 + 3 - c, latency_worst);

    sector_worst = 0;
    for (int c = 0; c < channel_total; c++) begin
      $display("channel %0d: %0d cycles a sector at worst (cycle %0d), %0d over %0d program pairs, %0d over %0d read pairs",
               c, sector_cycles_max[c], sector_worst_cycle[c], sector_cycles_program[c], sector_pairs_program[c],
               sector_cycles_read[c], sector_pairs_read[c]);
      if (sector_pairs_program[c] == 0 || sector_pairs_read[c] == 0)
        fail($sformatf("channel %0d moved no multi-sector program or read, so sector_cycles was not measured", c));
      if (sector_cycles_max[c] > sector_worst)
        sector_worst = sector_cycles_max[c];
    end
    $display("FIGURE sector_cycles %0d", sector_worst);
    $display("FIGURE read_latency_cycles %0d", latency_worst);
    if (sector_worst > 267)
      fail($sformatf("sector_cycles %0d is over the specification's 267", sector_worst));
    if (latency_worst > 10)
      fail($sformatf("read latency %0d cycles is over the specification's 10", latency_worst));
  endtask

  // Preemption and ceilings
  task automatic test_preempt();
    int from;
    int slot_erase;
    int slot_a;
    int slot_b;
    int slot_c;
    int slot_d;
    int slot_e;
    bit [19:0] scratch;
    bit [19:0] row_a;
    bit [19:0] row_b;
    longint done_cycle;
    longint read_cycle;
    int copy_from [4];
    bit [19:0] copy_dest [4];
    watchdog_cycles = 60000;
    preload_factory(4, 0, 0);

    // A read at the ceiling waits for the suspend point, one above it overtakes
    from = die_log[0].size();
    scratch = next_scratch_row(0);
    op_erase(0, scratch, 0, 1'b0, slot_erase);
    wait_log(0, from, LOG_ERASE, scratch, 2000, "ceiling");
    row_a = next_fresh_row(0);
    op_program(0, row_a, 0, 3, 0, 2, 1'b1, slot_a);
    wait_ceiling(0, 4'b0100, 1500, "background program with ceiling 2 granted");
    op_read(0, 20'h00100, 0, 0, 2, 1'b0, slot_b);
    op_read(0, 20'h00101, 0, 0, 3, 1'b0, slot_c);
    op_read(0, 20'h00102, 0, 0, 1, 1'b0, slot_d);
    wait_log(0, from, LOG_ARRAY, row_a, 20000, "ceiling");
    wait_ceiling(0, 4'b0000, 400, "suspend point clears the ceiling");
    wait_quiet(20000, "ceiling");
    expect_sequence(0, from, $sformatf(" E%05h R00101 P%05h R00100 R00102", scratch, row_a), "reads against ceiling 2");
    done_cycle = log_cycle(0, from, LOG_DONE, row_a);
    read_cycle = log_cycle(0, from, LOG_READ, 20'h00100);
    if (read_cycle > done_cycle || count_log(0, from, LOG_SUSPEND) == 0)
      fail("the level-2 read did not preempt the background program at its suspend point");

    // A second background operation granted while the first runs (R6)
    from = die_log[1].size();
    row_a = next_fresh_row(1);
    row_b = next_fresh_row(1);
    op_program(1, row_a, 0, 15, 0, 1, 1'b1, slot_a);
    wait_log(1, from, LOG_PROGRAM, row_a, 3000, "two ceilings");
    wait_ceiling(1, 4'b0010, 1000, "program A holds ceiling 1");
    op_copyback(1, 20'h00100, row_b, 2, 3, slot_b);
    wait_ceiling(1, 4'b1010, 1000, "copyback B adds ceiling 3");
    op_read(1, 20'h00101, 0, 1, 2, 1'b0, slot_c);
    op_read(1, 20'h00102, 0, 0, 3, 1'b0, slot_d);
    wait_log(1, from, LOG_ARRAY, row_a, 8000, "two ceilings");
    wait_ceiling(1, 4'b1000, 600, "A's suspend point clears its own bit, not B's");
    wait_log(1, from, LOG_CB_PROGRAM, row_b, 8000, "two ceilings");
    wait_quiet(20000, "two ceilings");
    expect_sequence(1, from, $sformatf(" P%05h C00100 Q%05h R00102 R00101", row_a, row_b), "two ceilings (R6)");
    op_read(1, row_b, 0, 15, 1, 1'b0, slot_e);
    wait_quiet(20000, "copyback destination read");

    // Only reads start during a suspended program (R4)
    from = die_log[2].size();
    row_a = next_fresh_row(2);
    row_b = next_fresh_row(2);
    scratch = next_scratch_row(2);
    op_program(2, row_a, 0, 1, 0, 0, 1'b1, slot_a);
    wait_log(2, from, LOG_PROGRAM, row_a, 3000, "suspend for reads only");
    op_erase(2, scratch, 1, 1'b0, slot_c);
    op_program(2, row_b, 0, 0, 1, 0, 1'b0, slot_b);
    op_read(2, 20'h00100, 0, 0, 1, 1'b0, slot_d);
    wait_quiet(20000, "suspend for reads only");
    expect_sequence(2, from, $sformatf(" P%05h R00100 E%05h P%05h", row_a, scratch, row_b), "erase and write behind a suspended program (R4)");
    if (log_cycle(2, from, LOG_READ, 20'h00100) > log_cycle(2, from, LOG_DONE, row_a))
      fail("the read did not start at the suspend point of the background program");

    // Again with the read queued behind both, once the program's data are staged
    from = die_log[2].size();
    row_a = next_fresh_row(2);
    row_b = next_fresh_row(2);
    scratch = next_scratch_row(2);
    op_program(2, row_a, 0, 1, 0, 0, 1'b1, slot_a);
    wait_log(2, from, LOG_PROGRAM, row_a, 3000, "read queued last");
    op_erase(2, scratch, 1, 1'b0, slot_c);
    op_program(2, row_b, 0, 0, 1, 0, 1'b0, slot_b);
    cycles(400);
    op_read(2, 20'h00101, 0, 0, 1, 1'b0, slot_d);
    wait_quiet(20000, "read queued last");
    expect_sequence(2, from, $sformatf(" P%05h R00101 E%05h P%05h", row_a, scratch, row_b), "read queued last behind a suspended program");

    // A read of the row being programmed waits for the program
    from = die_log[3].size();
    row_a = next_fresh_row(3);
    op_program(3, row_a, 0, 3, 0, 0, 1'b1, slot_a);
    wait_log(3, from, LOG_PROGRAM, row_a, 3000, "read of the row being programmed");
    op_read(3, row_a, 0, 3, 3, 1'b0, slot_b);
    op_read(3, 20'h00101, 0, 0, 3, 1'b0, slot_c);
    wait_quiet(20000, "read of the row being programmed");
    expect_sequence(3, from, $sformatf(" P%05h R00101 R%05h", row_a, row_a), "read of the row being programmed");
    if (log_cycle(3, from, LOG_READ, row_a) < log_cycle(3, from, LOG_DONE, row_a))
      fail("the read of the row being programmed started before the program ended");
    if (log_cycle(3, from, LOG_READ, 20'h00101) > log_cycle(3, from, LOG_DONE, row_a))
      fail("the read of another row did not preempt the program");

    // The same for a copyback's destination, on die 0 of every channel, with a destination row
    // whose low bits differ from the source's
    for (int c = 0; c < channel_total; c++) begin
      copy_from[c] = die_log[c * 4].size();
      copy_dest[c] = (next_fresh_row(c * 4) & 20'hFFF00) | 20'h000FF;
      op_copyback(c * 4, 20'h00101, copy_dest[c], 0, 0, slot_a);
    end
    for (int c = 0; c < channel_total; c++) begin
      wait_log(c * 4, copy_from[c], LOG_CB_PROGRAM, copy_dest[c], 3000, "read of a copyback's destination");
      op_read(c * 4, copy_dest[c], 0, 1, 3, 1'b0, slot_b);
      op_read(c * 4, 20'h00102, 0, 0, 3, 1'b0, slot_c);
    end
    wait_quiet(20000, "read of a copyback's destination");
    for (int c = 0; c < channel_total; c++) begin
      expect_sequence(c * 4, copy_from[c], $sformatf(" C00101 Q%05h R00102 R%05h", copy_dest[c], copy_dest[c]),
                      "read of a copyback's destination");
      if (log_cycle(c * 4, copy_from[c], LOG_READ, copy_dest[c]) < log_cycle(c * 4, copy_from[c], LOG_DONE, copy_dest[c]))
        fail($sformatf("die %0d: the read of the copyback destination started before the copyback ended", c * 4));
      if (log_cycle(c * 4, copy_from[c], LOG_READ, 20'h00102) > log_cycle(c * 4, copy_from[c], LOG_DONE, copy_dest[c]))
        fail($sformatf("die %0d: the read of another row did not preempt the copyback", c * 4));
    end
  endtask

  // Remainders, late decoder, copyback
  task automatic test_remainders();
    int slots [8];
    int slot;
    bit [19:0] source;
    bit [19:0] dest;
    watchdog_cycles = 70000;
    preload_factory(3, 0, 0);

    // Every sector nonzero on all four channels, with a decoder that holds ready low (R2)
    dec_hold_low = 900;
    dec_hold_high = 450;
    for (int c = 0; c < channel_total; c++) begin
      for (int k = 0; k < sector_total; k++)
        error_plan[location(c * 4 + 1, 20'h00100, k)] = rand_range(1, 24);
      op_read(c * 4 + 1, 20'h00100, 0, 15, rand_range(0, 3), 1'b0, slots[c]);
    end
    wait_quiet(80000, "nonzero remainders on every channel");
    dec_hold_low = 0;
    dec_holding = 1'b0;

    // An uncorrectable sector, a decoder that returns late and out of order (R7)
    dec_latency_min = 1500;
    dec_latency_max = 2500;
    dec_reorder = 1'b1;
    error_plan[location(5, 20'h00102, 9)] = 25;
    error_plan[location(5, 20'h00102, 3)] = 24;
    error_plan[location(5, 20'h00102, 12)] = 2;
    op_read(5, 20'h00102, 0, 15, 2, 1'b0, slot);
    error_plan[location(10, 20'h00101, 0)] = 27;
    op_read(10, 20'h00101, 0, 0, 1, 1'b0, slot);
    wait_quiet(30000, "uncorrectable sector with a late decoder");
    dec_latency_min = 2;
    dec_latency_max = 10;
    dec_reorder = 1'b0;

    // Copyback keeps the source's seed; the destination reads back (R1).
    // The destination's low byte sits where first and count would be.
    source = next_fresh_row(6);
    dest = (next_fresh_row(6) & 20'hFFF00) | 20'h000FF;
    op_program(6, source, 2, 3, 1, 0, 1'b0, slot);
    wait_quiet(20000, "copyback source");
    op_copyback(6, source, dest, 1, 2, slot);
    wait_quiet(20000, "copyback");
    error_plan[location(6, dest, 4)] = 7;
    op_read(6, dest, 2, 3, 2, 1'b0, slot);
    op_read(6, source, 3, 1, 0, 1'b0, slot);
    wait_quiet(20000, "read of the copyback destination");
  endtask

  // Queue credits, back-to-back commands, staging order
  task automatic test_queue();
    bit [19:0] filler_rows [$];
    string expected;
    int from;
    int slot;
    int slot_g;
    bit [19:0] scratch;
    bit [19:0] scratch_b;
    bit [19:0] row_a;
    bit [19:0] row_b;
    bit [19:0] row_c;
    bit [19:0] row_g;
    int read_slots [4];
    int read_from [4];
    int burst_from [16];
    bit [19:0] burst_row [16];
    bit [3:0] mask;
    longint start;
    longint stalls;
    int moves;
    watchdog_cycles = 100000;
    preload_factory(3, 0, 0);

    // The last queue entry is kept for host reads (R3): with the die erasing, programs fill every
    // entry but the last, whatever QUEUE_DEPTH is
    from = die_log[4].size();
    scratch = next_scratch_row(4);
    op_erase(4, scratch, 0, 1'b0, slot);
    wait_log(4, from, LOG_ERASE, scratch, 2000, "kept entry");
    filler_rows.delete();
    for (int i = 0; i < fseq_pkg::QUEUE_DEPTH - 1; i++) begin
      filler_rows.push_back(next_fresh_row(4));
      op_program(4, filler_rows[i], 0, 0, 0, 0, 1'b0, slot);
    end
    cycles(600);
    row_g = next_fresh_row(4);
    op_program(4, row_g, 0, 0, 1, 1, 1'b1, slot_g);
    start = cycle;
    while (cycle - start < 700) begin
      read_ceiling(4, mask);
      if (mask != 0) begin
        fail($sformatf("a background program took the last queue entry of die 4 (ceiling mask %04b)", mask));
        break;
      end
    end
    op_read(4, 20'h00100, 0, 0, 3, 1'b0, slot);
    wait_quiet(30000, "kept entry");
    // G needs two free entries: it is granted when the first program starts, and runs after it
    expected = $sformatf(" E%05h R00100 P%05h P%05h", scratch, filler_rows[0], row_g);
    for (int i = 1; i < filler_rows.size(); i++)
      expected = {expected, $sformatf(" P%05h", filler_rows[i])};
    expect_sequence(4, from, expected, "last queue entry kept for host reads (R3)");

    // A background grant and, one cycle later, a write to the same die that must see its ceiling (R5)
    from = die_log[5].size();
    scratch = next_scratch_row(5);
    op_erase(5, scratch, 0, 1'b0, slot);
    wait_log(5, from, LOG_ERASE, scratch, 2000, "ceiling seen next cycle");
    row_b = next_fresh_row(5);
    scratch_b = next_scratch_row(5);
    op_copyback(5, 20'h00100, row_b, 0, 2, slot);
    op_erase(5, scratch_b, 1, 1'b0, slot);
    wait_ceiling(5, 4'b0100, 1500, "copyback with ceiling 2 granted");
    wait_quiet(30000, "ceiling seen next cycle");
    expect_sequence(5, from, $sformatf(" E%05h C00100 Q%05h E%05h", scratch, row_b, scratch_b),
                    "same-die command after a background grant (R5)");

    // Back-to-back commands against a burst of grants
    csr_write_reg(REG_CTRL, 32'h2);
    cycles(10);
    moves = 0;
    for (int g = 0; g < die_total; g++)
      moves += die_log[g].size();
    for (int g = 0; g < die_total - 4; g++)
      op_read(g, 20'h00101, g % 16, 0, g % 4, 1'b0, slot);
    op_program(12, next_fresh_row(12), 0, 1, 0, 0, 1'b0, slot);
    op_program(13, next_fresh_row(13), 4, 2, 2, 0, 1'b0, slot);
    cycles(500);
    for (int g = 0; g < die_total; g++)
      moves -= die_log[g].size();
    if (moves != 0)
      fail("operations started with grants disabled in CTRL");
    stalls = cmd_stall_cycles;
    csr_write_reg(REG_CTRL, 32'h3);
    for (int g = 0; g < die_total; g += 2)
      op_read(g, 20'h00102, 15 - g % 16, 0, 3 - g % 4, 1'b0, slot);
    wait_quiet(40000, "grant burst");
    $display("host_cmd_ready low with a command waiting: %0d cycles in the grant burst", cmd_stall_cycles - stalls);

    // Program data fill the twelve program slots of staging behind a busy die. Every channel
    // must still move four read sectors, which its two sector buffers alone cannot hold.
    from = die_log[9].size();
    scratch = next_scratch_row(9);
    op_erase(9, scratch, 0, 1'b0, slot);
    op_erase(9, next_scratch_row(9), 0, 1'b0, slot);
    scratch_b = next_scratch_row(9);
    op_erase(9, scratch_b, 0, 1'b0, slot);
    wait_log(9, from, LOG_ERASE, scratch, 2000, "kept read slots");
    op_program(9, next_fresh_row(9), 0, 15, 0, 0, 1'b0, slot);
    cycles(1800);
    for (int c = 0; c < channel_total; c++) begin
      read_from[c] = die_log[c * 4 + 3].size();
      op_read(c * 4 + 3, 20'h00101, 0, 3, 1, 1'b0, read_slots[c]);
    end
    wait_log(9, from, LOG_DONE, scratch_b, 8000, "kept read slots");
    for (int c = 0; c < channel_total; c++) begin
      int moved;
      moved = 0;
      for (int i = read_from[c]; i < die_log[c * 4 + 3].size(); i++)
        if (die_log[c * 4 + 3][i].kind == LOG_SECTOR)
          moved++;
      if (moved != 4)
        fail($sformatf("channel %0d moved %0d of 4 read sectors while program data filled staging", c, moved));
    end
    wait_quiet(40000, "kept read slots");

    // Staging order: program A then program B of a higher level, 16 sectors each, one die
    from = die_log[8].size();
    scratch = next_scratch_row(8);
    op_erase(8, scratch, 0, 1'b0, slot);
    wait_log(8, from, LOG_ERASE, scratch, 2000, "staging order");
    row_a = next_fresh_row(8);
    row_b = next_fresh_row(8);
    op_program(8, row_a, 0, 15, 0, 0, 1'b0, slot);
    op_program(8, row_b, 0, 15, 1, 0, 1'b0, slot);
    wait_quiet(40000, "staging order");
    expect_sequence(8, from, $sformatf(" E%05h P%05h P%05h", scratch, row_a, row_b), "two 16-sector programs on one die");
    op_read(8, row_a, 14, 1, 0, 1'b0, slot);
    op_read(8, row_b, 0, 1, 0, 1'b0, slot);
    wait_quiet(20000, "staging order read back");

    // Every slot in use, with twelve host programs submitted last, as many as staging holds, so
    // that the last program data arrive while the queue drains. Each die must run its three reads,
    // then its program or erase, each exactly once.
    for (int g = 0; g < die_total; g++) begin
      burst_from[g] = die_log[g].size();
      burst_row[g] = (g < 4) ? next_scratch_row(g) : next_fresh_row(g);
    end
    csr_write_reg(REG_CTRL, 32'h2);
    for (int r = 0; r < 3; r++)
      for (int g = 0; g < die_total; g++)
        op_read(g, 20'h00100 + 20'(r), 0, 0, 1, r < 2, slot);
    for (int g = 0; g < 4; g++)
      op_erase(g, burst_row[g], 1, 1'b0, slot);
    for (int g = 4; g < die_total; g++)
      op_program(g, burst_row[g], 0, 0, 1, 0, 1'b0, slot);
    while (cmd_queue.size() != 0)
      @(posedge core_clk);
    csr_write_reg(REG_CTRL, 32'h3);
    wait_quiet(40000, "programs submitted last");
    for (int g = 0; g < die_total; g++) begin
      expected = $sformatf(" R00100 R00101 R00102 %s%05h", (g < 4) ? "E" : "P", burst_row[g]);
      expect_sequence(g, burst_from[g], expected, $sformatf("programs submitted last, die %0d", g));
    end

    // Every slot waits with grants off, all background reads older than all host reads at one
    // level. Each die must serve its four reads in age order once grants resume.
    for (int g = 0; g < die_total; g++) begin
      preload_row(g, 20'h00103, row_seed(g, 20'h00103));
      burst_from[g] = die_log[g].size();
    end
    csr_write_reg(REG_CTRL, 32'h2);
    for (int r = 0; r < 4; r++)
      for (int g = 0; g < die_total; g++)
        op_read(g, 20'h00100 + 20'(r), 0, 0, 1, r < 2, slot);
    while (cmd_queue.size() != 0)
      @(posedge core_clk);
    cycles(4);
    csr_write_reg(REG_CTRL, 32'h3);
    wait_quiet(40000, "every slot in use");
    for (int g = 0; g < die_total; g++)
      expect_sequence(g, burst_from[g], " R00100 R00101 R00102 R00103", $sformatf("age order on die %0d", g));

    // A full queue behind an erase, refilled as it drains, keeps age order, on half the dies at a time
    for (int half = 0; half < 2; half++) begin
      for (int g = half; g < die_total; g += 2) begin
        burst_from[g] = die_log[g].size();
        burst_row[g] = next_scratch_row(g);
        op_erase(g, burst_row[g], 1, 1'b0, slot);
      end
      for (int g = half; g < die_total; g += 2)
        wait_log(g, burst_from[g], LOG_ERASE, burst_row[g], 3000, "full queue");
      for (int r = 0; r < fseq_pkg::QUEUE_DEPTH + 2; r++)
        for (int g = half; g < die_total; g += 2)
          op_read(g, 20'h00100 + 20'(r % 4), 0, 0, 1, r < fseq_pkg::QUEUE_DEPTH - 1, slot);
      wait_quiet(40000, "full queue");
      for (int g = half; g < die_total; g += 2) begin
        expected = $sformatf(" E%05h", burst_row[g]);
        for (int r = 0; r < fseq_pkg::QUEUE_DEPTH + 2; r++)
          expected = {expected, $sformatf(" R%05h", 20'h00100 + 20'(r % 4))};
        expect_sequence(g, burst_from[g], expected, $sformatf("full queue on die %0d", g));
      end
    end
  endtask

  // Grant order across levels and ages. With grants off, erases wait at the top in a given order of
  // submission. Once grants resume, an erase that finds its die and bus idle shows its grant cycle
  // by its CMD 60h at the PHY, since every channel has the same latency from a grant.
  //
  // Single waves put one erase on each die. Dies are handed out so that the expected order visits
  // the channels in turn. An erase holds a channel's bus for six cycles and its grants come four
  // cycles apart, so with three grants per channel no command ever waits behind another one for
  // the bus, and the channel cannot reorder.
  //
  // Pair waves put two erases on each of four dies, one die per channel, next to each other in the
  // expected order. The second of a pair must be granted in the cycle after the first has taken a
  // credit of its die. The first erases of the pairs then reach the PHY exactly two cycles apart.
  int order_count = 12;
  int order_slots [16];
  int order_levels [16];

  function automatic bit claim_slot(input int slot);
    if (slot >= 32) begin
      foreach (free_background_slots[i])
        if (free_background_slots[i] == slot) begin
          free_background_slots.delete(i);
          return 1'b1;
        end
    end
    else begin
      foreach (free_host_slots[i])
        if (free_host_slots[i] == slot) begin
          free_host_slots.delete(i);
          return 1'b1;
        end
    end
    return 1'b0;
  endfunction

  task automatic order_wave(input bit pairs, input int die_shift, input string what);
    int rank [16];
    int die_of [16];
    int from [16];
    bit [19:0] row_of [16];
    longint launch [16];
    bit placed [16];
    string expected;
    string seen;
    int moves;
    int pick;
    longint first_launch;
    longint last_launch;
    wait_quiet(20000, what);

    // Rank in the expected order: higher level first, then earlier intake
    for (int i = 0; i < order_count; i++) begin
      rank[i] = 0;
      for (int j = 0; j < order_count; j++)
        if (order_levels[j] > order_levels[i] || (order_levels[j] == order_levels[i] && j < i))
          rank[i]++;
      if (pairs)
        die_of[i] = ((rank[i] / 2) % 4) * 4 + die_shift % 4;
      else
        die_of[i] = (rank[i] % 4) * 4 + (rank[i] / 4 + die_shift) % 4;
    end

    // Submit with grants off
    moves = 0;
    for (int g = 0; g < die_total; g++) begin
      from[g] = die_log[g].size();
      moves += from[g];
    end
    csr_write_reg(REG_CTRL, 32'h2);
    for (int i = 0; i < order_count; i++) begin
      if (!claim_slot(order_slots[i]))
        fail($sformatf("bench: %s uses slot %0d, which is not free", what, order_slots[i]));
      row_of[i] = next_scratch_row(die_of[i]);
      lock_row(order_slots[i], die_of[i], row_of[i]);
      submit(descriptor(order_slots[i], OPC_ERASE, order_levels[i], 0, die_of[i], row_of[i], 0, 0, 16'h0));
    end
    while (cmd_queue.size() != 0)
      @(posedge core_clk);
    cycles(4);
    for (int i = 1; i < order_count; i++)
      if (slot_accept_cycle[order_slots[i]] <= slot_accept_cycle[order_slots[i - 1]])
        fail($sformatf("bench: %s: slot %0d was not accepted after slot %0d", what, order_slots[i],
                       order_slots[i - 1]));
    for (int g = 0; g < die_total; g++)
      moves -= die_log[g].size();
    if (moves != 0)
      fail($sformatf("%s: an operation started with grants off", what));

    // Resume grants and read the order at the PHY
    csr_write_reg(REG_CTRL, 32'h3);
    wait_quiet(20000, what);
    for (int i = 0; i < order_count; i++) begin
      launch[i] = log_cycle(die_of[i], from[die_of[i]], LOG_ERASE, row_of[i]);
      placed[i] = 1'b0;
    end
    if (pairs) begin
      pair_check(rank, die_of, from, row_of, launch, what);
      return;
    end
    expected = "";
    seen = "";
    first_launch = 0;
    last_launch = 0;
    for (int r = 0; r < order_count; r++) begin
      pick = -1;
      for (int i = 0; i < order_count; i++) begin
        if (rank[i] == r)
          expected = {expected, $sformatf(" %0d/%0d", order_slots[i], order_levels[i])};
        if (!placed[i] && launch[i] >= 0 && (pick < 0 || launch[i] < launch[pick]))
          pick = i;
      end
      if (pick >= 0) begin
        if (r == 0)
          first_launch = launch[pick];
        last_launch = launch[pick];
        placed[pick] = 1'b1;
        seen = {seen, $sformatf(" %0d/%0d", order_slots[pick], order_levels[pick])};
      end
    end
    if (seen != expected)
      fail($sformatf("%s: grant order (slot/level)%s, expected%s", what, seen, expected));
    $display("%s: %0d grants at the PHY over %0d cycles", what, order_count, last_launch - first_launch + 1);
  endtask

  // Pair waves: the first erase of each pair at the rank's cycle, the second after it on its die
  task automatic pair_check(input int rank [16], input int die_of [16], input int from [16], input bit [19:0] row_of [16],
                            input longint launch [16], input string what);
    int head;
    longint span;
    string expected;
    head = -1;
    span = 0;
    for (int i = 0; i < order_count; i++)
      if (rank[i] == 0)
        head = i;
    for (int i = 0; i < order_count; i++) begin
      if (rank[i] % 2 != 0)
        continue;
      if (launch[i] < 0 || launch[head] < 0)
        fail($sformatf("%s: slot %0d did not reach its die", what, order_slots[i]));
      else if (launch[i] - launch[head] > span)
        span = launch[i] - launch[head];
      if (launch[i] >= 0 && launch[head] >= 0 && launch[i] - launch[head] != longint'(rank[i]))
        fail($sformatf("%s: slot %0d (level %0d) reached the PHY %0d cycles after the wave's first erase, expected %0d",
                       what, order_slots[i], order_levels[i], launch[i] - launch[head], rank[i]));
      for (int j = 0; j < order_count; j++)
        if (rank[j] == rank[i] + 1) begin
          expected = $sformatf(" E%05h E%05h", row_of[i], row_of[j]);
          expect_sequence(die_of[i], from[die_of[i]], expected, what);
        end
    end
    $display("%s: the first erases of %0d pairs reached the PHY over %0d cycles", what, order_count / 2, span + 1);
  endtask

  task automatic test_order();
    int high_levels [6] = '{1, 1, 2, 2, 3, 3};
    int pool [$];
    int index;
    watchdog_cycles = 40000;
    t_erase = 200;

    // Level beats age: six level-0 commands, then two each at levels 1, 2 and 3. Over the waves
    // every slot is at least once an older level-0 command with newer ones above it, and the
    // level-0 slots are taken out of index order so that only age can order them.
    for (int w = 0; w < 11; w++) begin
      for (int i = 0; i < 6; i++) begin
        order_slots[i] = (6 * w + ((w % 2 == 0) ? 5 - i : (5 * i + 2) % 6)) % 64;
        order_levels[i] = 0;
        order_slots[6 + i] = (6 * w + 32 + (i + w) % 6) % 64;
        order_levels[6 + i] = high_levels[i];
      end
      order_wave(1'b0, w, $sformatf("level order wave %0d", w));
    end

    // Random levels on random slots
    for (int w = 0; w < 4; w++) begin
      pool.delete();
      for (int s = 0; s < slot_total; s++)
        pool.push_back(s);
      for (int i = 0; i < order_count; i++) begin
        index = rand_range(0, pool.size() - 1);
        order_slots[i] = pool[index];
        pool.delete(index);
        order_levels[i] = rand_range(0, 3);
      end
      order_wave(1'b0, w, $sformatf("random order wave %0d", w));
    end

    // Pairs on one die, at levels 3, 2, 1 and 0 submitted from the lowest, so that every slot is
    // once the younger of a pair
    order_count = 8;
    t_erase = 60;
    if (fseq_pkg::QUEUE_DEPTH < 3)
      fail("bench: pair waves put two erases in one die queue, which needs a QUEUE_DEPTH of 3 or more");
    for (int w = 0; w < 16; w++) begin
      for (int i = 0; i < 8; i++) begin
        order_slots[i] = (4 * w + 32 * (i % 2) + i / 2 + 32 * (w % 2)) % 64;
        order_levels[i] = i / 2;
      end
      order_wave(1'b1, w, $sformatf("pair wave %0d", w));
    end
  endtask

  // Every slot against the queue entry kept for host reads, and against a ceiling at each level.
  // A round starts a long erase on every die and queues the round's commands behind it. When the
  // erase ends, each die serves its queue by level and then age, so the order of operations at the
  // PHY shows which commands the top granted while the erase ran. Test commands sit at a higher
  // level than the commands already queued, so one granted too early runs first.
  int round_from [16];
  bit [19:0] round_lead [16];
  int lead_erase_cycles = 200;
  int short_erase_cycles = 20;

  task automatic slot_erase(input int slot, input int die, input int level, output bit [19:0] row);
    if (!claim_slot(slot))
      fail($sformatf("bench: slot %0d is not free", slot));
    row = next_scratch_row(die);
    lock_row(slot, die, row);
    submit(descriptor(slot, OPC_ERASE, level, 0, die, row, 0, 0, 16'h0));
  endtask

  // Copyback between two unwritten rows, so that it only holds the die and, from a background slot,
  // a ceiling
  task automatic slot_copyback(input int slot, input int die, input int level, input int ceiling,
                               output bit [19:0] source, output bit [19:0] dest);
    if (!claim_slot(slot))
      fail($sformatf("bench: slot %0d is not free", slot));
    source = next_fresh_row(die);
    dest = next_fresh_row(die);
    lock_row(slot, die, source);
    lock_row(slot, die, dest);
    slot_makes_readable[slot] = 1'b0;
    submit(copyback_descriptor(slot, level, ceiling, die, source, dest));
  endtask

  longint round_start_cycle;

  task automatic round_start(input int lead [16], input string what);
    round_start_cycle = cycle;
    t_erase = lead_erase_cycles;
    for (int g = 0; g < die_total; g++) begin
      round_from[g] = die_log[g].size();
      slot_erase(lead[g], g, 0, round_lead[g]);
    end
    for (int g = 0; g < die_total; g++)
      wait_log(g, round_from[g], LOG_ERASE, round_lead[g], 2000, what);

    // The die loads its erase time at CMD D0h, after the address that the log shows
    for (int c = 0; c < channel_total; c++)
      while (phy_rb_n[c] != 4'h0)
        @(posedge core_clk);
    t_erase = short_erase_cycles;
  endtask

  // Every command in, and time for its grant
  task automatic round_intake();
    while (cmd_queue.size() != 0)
      @(posedge core_clk);
    cycles(12);
  endtask

  // The lead erases must outlast intake, or an early grant would not show
  task automatic round_end(input string what);
    longint settled;
    longint margin;
    settled = cycle;
    margin = lead_erase_cycles;
    wait_quiet(20000, what);
    for (int g = 0; g < die_total; g++) begin
      longint done;
      done = log_cycle(g, round_from[g], LOG_DONE, round_lead[g]);
      if (done - settled < margin)
        margin = done - settled;
    end
    $display("%s: %0d cycles, lead erases %0d cycles longer than intake", what, cycle - round_start_cycle, margin);
    if (margin < 10)
      fail($sformatf("bench: %s: a lead erase ended %0d cycles after the round's commands were granted", what, margin));
  endtask

  // Kept entry: two level-0 erases take all but the last entry of each die queue. A level-3 erase
  // or copyback on the test slot must wait for the first of them to leave the queue, and then runs
  // next.
  task automatic kept_round(input int first_slot, input string what);
    int test_slot [16];
    int spare_slots [$];
    int lead [16];
    bit [19:0] first_filler [16];
    bit [19:0] second_filler [16];
    bit [19:0] test_row [16];
    bit [19:0] test_dest [16];
    string test_text [16];
    string expected;

    for (int s = 0; s < slot_total; s++)
      if (s < first_slot || s >= first_slot + 16)
        spare_slots.push_back(s);
    for (int g = 0; g < die_total; g++) begin
      test_slot[g] = first_slot + g;
      lead[g] = spare_slots[g];
    end
    round_start(lead, what);
    for (int g = 0; g < die_total; g++)
      slot_erase(spare_slots[16 + g], g, 0, first_filler[g]);
    for (int g = 0; g < die_total; g++)
      slot_erase(spare_slots[32 + g], g, 0, second_filler[g]);
    round_intake();

    for (int g = 0; g < die_total; g++) begin
      if (g % 2 == 0) begin
        slot_erase(test_slot[g], g, 3, test_row[g]);
        test_text[g] = $sformatf(" E%05h", test_row[g]);
      end
      else begin
        slot_copyback(test_slot[g], g, 3, 0, test_row[g], test_dest[g]);
        test_text[g] = $sformatf(" C%05h Q%05h", test_row[g], test_dest[g]);
      end
    end
    round_intake();
    round_end(what);

    for (int g = 0; g < die_total; g++) begin
      expected = {$sformatf(" E%05h E%05h", round_lead[g], first_filler[g]), test_text[g],
                  $sformatf(" E%05h", second_filler[g])};
      expect_sequence(g, round_from[g], expected, $sformatf("%s, slot %0d", what, test_slot[g]));
    end
  endtask

  // Ceiling: a level-0 background copyback with ceiling L waits behind the lead erase, and the
  // test erases at level L must stay at the top until its suspend point. At level 0 the test
  // erase would run after the copyback anyway, so a level-1 erase follows it: granted on time it
  // takes the second queue entry and runs first, but an early test erase leaves it only the
  // entry kept for host reads.
  task automatic ceiling_round(input int level, input int lead [16], input int holder [16], input int first_test [16],
                               input int second_test [16], input int above [16], input string what);
    bit [19:0] source [16];
    bit [19:0] dest [16];
    bit [19:0] first_row [16];
    bit [19:0] second_row [16];
    bit [19:0] above_row [16];
    string expected;

    round_start(lead, what);
    for (int g = 0; g < die_total; g++)
      slot_copyback(holder[g], g, 0, level, source[g], dest[g]);
    round_intake();
    for (int g = 0; g < die_total; g++) begin
      slot_erase(first_test[g], g, level, first_row[g]);
      if (second_test[g] >= 0)
        slot_erase(second_test[g], g, level, second_row[g]);
    end
    round_intake();
    if (above[0] >= 0) begin
      for (int g = 0; g < die_total; g++)
        slot_erase(above[g], g, level + 1, above_row[g]);
      round_intake();
    end
    round_end(what);

    for (int g = 0; g < die_total; g++) begin
      string tested;
      expected = $sformatf(" E%05h", round_lead[g]);
      if (above[g] >= 0)
        expected = {expected, $sformatf(" E%05h", above_row[g])};
      expected = {expected, $sformatf(" C%05h Q%05h E%05h", source[g], dest[g], first_row[g])};
      tested = $sformatf("slot %0d", first_test[g]);
      if (second_test[g] >= 0) begin
        expected = {expected, $sformatf(" E%05h", second_row[g])};
        tested = $sformatf("slots %0d and %0d", first_test[g], second_test[g]);
      end
      expect_sequence(g, round_from[g], expected, $sformatf("%s, %s at level %0d", what, tested, level));
    end
  endtask

  task automatic test_slots();
    int lead [16];
    int holder [16];
    int first_test [16];
    int second_test [16];
    int above [16];
    int background [$];
    int others [$];
    watchdog_cycles = 40000;
    t_read = 20;
    t_program = 40;

    for (int r = 0; r < 4; r++)
      kept_round(16 * r, $sformatf("kept entry, slots %0d to %0d", 16 * r, 16 * r + 15));

    // Ceilings 1 to 3: a host and a background slot per die, each half of the slots once per level
    for (int level = 1; level < 4; level++) begin
      for (int half = 0; half < 2; half++) begin
        for (int g = 0; g < die_total; g++) begin
          first_test[g] = 16 * half + g;
          second_test[g] = 32 + 16 * half + g;
          holder[g] = 32 + 16 * (1 - half) + (g + level) % 16;
          lead[g] = 16 * (1 - half) + (g + level) % 16;
          above[g] = -1;
        end
        ceiling_round(level, lead, holder, first_test, second_test, above,
                      $sformatf("ceiling %0d, slots %0d to %0d and %0d to %0d", level, 16 * half, 16 * half + 15,
                                32 + 16 * half, 32 + 16 * half + 15));
      end
    end

    // Ceiling 0: one slot per die
    for (int r = 0; r < 4; r++) begin
      background.delete();
      others.delete();
      for (int s = 0; s < slot_total; s++) begin
        if (s >= 16 * r && s < 16 * r + 16)
          continue;
        if (s >= 32 && background.size() < 16)
          background.push_back(s);
        else
          others.push_back(s);
      end
      for (int g = 0; g < die_total; g++) begin
        first_test[g] = 16 * r + g;
        second_test[g] = -1;
        holder[g] = background[g];
        lead[g] = others[g];
        above[g] = others[16 + g];
      end
      ceiling_round(0, lead, holder, first_test, second_test, above,
                    $sformatf("ceiling 0, slots %0d to %0d", 16 * r, 16 * r + 15));
    end
  endtask

  task automatic test_backpressure();
    watchdog_cycles = 50000;
    preload_factory(4, 15, 30);
    cmd_gap_percent = 30;
    wr_gap_percent = 30;
    rd_ready_percent = 40;
    sts_ready_percent = 30;
    dec_ready_percent = 40;
    dec_gap_percent = 40;
    dec_latency_min = 5;
    dec_latency_max = 300;
    dec_reorder = 1'b1;
    for (int c = 0; c < channel_total; c++)
      phy_ready_percent[c] = 60 + 10 * c;
    traffic_outstanding_limit = 12;
    random_traffic(30, 16'hFFFF, 25);
    wait_quiet(90000, "backpressure");
  endtask

  bit traffic_stop = 1'b0;

  task automatic stoppable_traffic(input int operations, input int error_percent);
    for (int i = 0; i < operations && !traffic_stop; i++) begin
      while (outstanding() >= traffic_outstanding_limit && !traffic_stop)
        @(posedge core_clk);
      if (traffic_stop)
        break;
      random_op(16'h7FFF, error_percent);
      cycles(rand_range(0, 30));
    end
  endtask

  // Resets of each domain alone, in mid-traffic, and accesses in the first cycle after each
  task automatic test_resets();
    int slot_p;
    int slot_r;
    int from;
    bit [31:0] data;
    bit ok;
    bit [19:0] row;
    bit [19:0] scratch;
    longint start;
    watchdog_cycles = 60000;
    preload_factory(4, 10, 8);
    csr_write_reg(REG_CTRL, 32'h1);

    // Core reset alone in mid-traffic, with die 15 erasing across it
    traffic_stop = 1'b0;
    fork
      stoppable_traffic(40, 10);
    join_none
    cycles(3000);
    traffic_stop = 1'b1;
    from = die_log[15].size();
    scratch = next_scratch_row(15);
    op_erase(15, scratch, 3, 1'b0, slot_r);
    // A whole-page read elsewhere on the channel keeps the bus for over 4,000 cycles
    wait_log(15, from, LOG_ERASE, scratch, 10000, "erase before the core reset");
    cycles(100);
    hold_through_reset = 1'b1;
    rd_ready_percent = 100;
    sts_ready_percent = 100;
    fork
      core_reset_pulse(24);
      begin
        // Commands and data waiting at the ports before the reset ends
        cycles(3);
        early_write = 1'b1;
        row = next_fresh_row(0);
        op_program(0, row, 0, 0, 1, 0, 1'b0, slot_p);
        op_read(15, 20'h00101, 0, 1, 2, 1'b0, slot_r);
        early_write = 1'b0;
      end
      begin
        // A register access opened during the core reset completes after it, with reset values
        cycles(6);
        csr_read(REG_CTRL, data);
        if (!core_rst_n)
          fail("register access completed while the core was in reset");
        if (data != 32'h3)
          fail($sformatf("CTRL reads %08h after the core reset, expected the reset value 3", data));
      end
    join
    hold_through_reset = 1'b0;
    wait_quiet(40000, "first accesses after the core reset");
    op_read(0, row, 0, 0, 0, 1'b0, slot_p);
    wait_quiet(10000, "read back after the core reset");
    csr_expect(REG_DONE_COUNT, statuses_seen, 32'hFFFF_FFFF, "DONE_COUNT counts from the core reset");

    // Register reset alone in mid-traffic; the core keeps its registers and traffic
    csr_write_reg(REG_CTRL, 32'h1);
    csr_write_reg(REG_DIE_ENABLE, 32'h0000_FFFF);
    traffic_stop = 1'b0;
    fork
      stoppable_traffic(16, 10);
      begin
        cycles(400);
        fork
          csr_access(1'b0, REG_DONE_COUNT, 32'h0, data, ok);
          begin
            @(posedge reg_clk);
            #3.0;
            reg_rst_n = 1'b0;
            repeat (3) @(posedge reg_clk);
            #11.0;
            reg_rst_n = 1'b1;
          end
        join
        // First reg_clk cycle after the register reset
        csr_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL keeps its value through a register-side reset");
      end
    join
    wait_quiet(60000, "traffic through the register reset");

    // Register access in flight when the core resets: either value, but it completes
    fork
      csr_read(REG_CTRL, data);
      begin
        @(posedge reg_clk);
        #2.0;
        core_reset_pulse(30);
      end
    join
    if (data != 32'h1 && data != 32'h3)
      fail($sformatf("CTRL read across a core reset gave %08h", data));
    cycles(30);

    // Register access in the first reg_clk cycle after the core reset ends
    fork
      core_reset_pulse(16);
      begin
        wait (core_rst_n == 1'b0);
        wait (core_rst_n == 1'b1);
        csr_expect(REG_ID, 32'h4653_4551, 32'hFFFF_FFFF, "ID right after the core reset");
      end
    join
    csr_expect(REG_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL reset value");
    op_read(2, 20'h00102, 0, 3, 1, 1'b0, slot_r);
    wait_quiet(20000, "read after the last core reset");

    // Core reset while the correction block holds nearly every staging slot. It returns them after
    // the reset, while new reads with clean sectors, which never go to it, fill staging again
    // behind a slow host.
    dec_latency_min = 20000;
    dec_latency_max = 20000;
    for (int c = 0; c < channel_total; c++) begin
      for (int k = 0; k < 4; k++)
        error_plan[location(c * 4 + 1, 20'h00103, k)] = rand_range(1, 24);
      op_read(c * 4 + 1, 20'h00103, 0, 3, 1, 1'b0, slot_r);
    end
    start = cycle;
    while (decoder_held() < 14 && cycle - start < 6000)
      @(posedge core_clk);
    core_reset_pulse(20);
    decoder_return_stale(cycle + 200);
    dec_latency_min = 2;
    dec_latency_max = 10;
    rd_ready_percent = 10;
    for (int c = 0; c < channel_total; c++) begin
      for (int k = 0; k < sector_total; k++)
        error_plan.delete(location(c * 4 + 2, 20'h00102, k));
      op_read(c * 4 + 2, 20'h00102, 0, 15, 1, 1'b0, slot_r);
    end
    start = cycle;
    while (!decoder_idle() && cycle - start < 5000)
      @(posedge core_clk);
    rd_ready_percent = 100;
    wait_quiet(30000, "reads after a reset with sectors at the correction block");
    $display("%0d sectors came back from the correction block after a core reset", stale_returned);
    if (stale_returned < 8)
      fail($sformatf("only %0d sectors were at the correction block across the core reset", stale_returned));
  endtask

  // Register map, reset values, access types and the functions behind CTRL
  task automatic test_registers();
    int slot;
    int from;
    bit [19:0] scratch;
    bit [19:0] row;
    bit [7:0] unmapped [8] = '{8'h20, 8'h24, 8'h28, 8'h3C, 8'h40, 8'h80, 8'hC0, 8'hFC};
    watchdog_cycles = 30000;
    preload_factory(2, 0, 0);

    // Reset values
    csr_expect(REG_ID, 32'h4653_4551, 32'hFFFF_FFFF, "ID");
    csr_expect(REG_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL reset");
    csr_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS reset");
    csr_expect(REG_DONE_COUNT, 32'h0, 32'hFFFF_FFFF, "DONE_COUNT reset");
    csr_expect(REG_UNCORR_COUNT, 32'h0, 32'hFFFF_FFFF, "UNCORR_COUNT reset");
    csr_expect(REG_DIE_ENABLE, 32'hFFFF, 32'hFFFF_FFFF, "DIE_ENABLE reset");
    csr_expect(REG_CEILING_LO, 32'h0, 32'hFFFF_FFFF, "CEILING_LO reset");
    csr_expect(REG_CEILING_HI, 32'h0, 32'hFFFF_FFFF, "CEILING_HI reset");
    foreach (unmapped[i])
      csr_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped");

    // Read-write and read-only registers
    csr_write_reg(REG_CTRL, 32'h0);
    csr_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL written 0");
    csr_write_reg(REG_CTRL, 32'hFFFF_FFFE);
    csr_expect(REG_CTRL, 32'h2, 32'hFFFF_FFFF, "CTRL written FFFFFFFE");
    csr_write_reg(REG_CTRL, 32'h3);
    csr_write_reg(REG_DIE_ENABLE, 32'h0000_5A5A);
    csr_expect(REG_DIE_ENABLE, 32'h5A5A, 32'hFFFF_FFFF, "DIE_ENABLE written 5A5A");
    csr_write_reg(REG_DIE_ENABLE, 32'hFFFF_A5A5);
    csr_expect(REG_DIE_ENABLE, 32'hA5A5, 32'hFFFF_FFFF, "DIE_ENABLE written A5A5");
    csr_write_reg(REG_DIE_ENABLE, 32'h0000_FFFF);
    csr_write_reg(REG_ID, 32'h0);
    csr_write_reg(REG_DONE_COUNT, 32'hFFFF_FFFF);
    csr_write_reg(REG_UNCORR_COUNT, 32'hFFFF_FFFF);
    csr_write_reg(REG_CEILING_LO, 32'hFFFF_FFFF);
    csr_write_reg(REG_CEILING_HI, 32'hFFFF_FFFF);
    csr_write_reg(REG_STATUS, 32'hFFFF_FFFF);
    foreach (unmapped[i])
      csr_write_reg(unmapped[i], 32'hDEAD_BEEF);
    csr_expect(REG_ID, 32'h4653_4551, 32'hFFFF_FFFF, "ID after a write");
    csr_expect(REG_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL after writes elsewhere");
    csr_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after writing ones");
    csr_expect(REG_DONE_COUNT, 32'h0, 32'hFFFF_FFFF, "DONE_COUNT after a write");
    csr_expect(REG_UNCORR_COUNT, 32'h0, 32'hFFFF_FFFF, "UNCORR_COUNT after a write");
    csr_expect(REG_DIE_ENABLE, 32'hFFFF, 32'hFFFF_FFFF, "DIE_ENABLE after writes elsewhere");
    csr_expect(REG_CEILING_LO, 32'h0, 32'hFFFF_FFFF, "CEILING_LO after a write");
    csr_expect(REG_CEILING_HI, 32'h0, 32'hFFFF_FFFF, "CEILING_HI after a write");
    foreach (unmapped[i])
      csr_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped after a write");

    // Grant enable: nothing starts while it is 0
    csr_write_reg(REG_CTRL, 32'h2);
    from = die_log[0].size();
    op_read(0, 20'h00100, 0, 2, 1, 1'b0, slot);
    cycles(700);
    if (die_log[0].size() != from || statuses_seen != 0)
      fail("a read ran with grants disabled in CTRL");
    csr_write_reg(REG_CTRL, 32'h3);
    wait_quiet(10000, "grant enable");

    // Suspend enable: with it off, the read waits for the whole program
    csr_write_reg(REG_CTRL, 32'h1);
    from = die_log[1].size();
    row = next_fresh_row(1);
    op_program(1, row, 0, 1, 0, 0, 1'b1, slot);
    wait_log(1, from, LOG_PROGRAM, row, 3000, "suspend disabled");
    op_read(1, 20'h00101, 0, 0, 3, 1'b0, slot);
    wait_quiet(20000, "suspend disabled");
    if (count_log(1, from, LOG_SUSPEND) != 0)
      fail("program suspended with suspend disabled in CTRL");
    if (log_cycle(1, from, LOG_READ, 20'h00101) < log_cycle(1, from, LOG_DONE, row))
      fail("read started inside a program with suspend disabled");
    csr_write_reg(REG_CTRL, 32'h3);

    // Ceiling masks in CEILING_LO and CEILING_HI
    from = die_log[9].size();
    scratch = next_scratch_row(9);
    op_erase(9, scratch, 0, 1'b0, slot);
    wait_log(9, from, LOG_ERASE, scratch, 2000, "CEILING_HI");
    op_program(9, next_fresh_row(9), 0, 0, 0, 3, 1'b1, slot);
    from = die_log[6].size();
    scratch = next_scratch_row(6);
    op_erase(6, scratch, 0, 1'b0, slot);
    wait_log(6, from, LOG_ERASE, scratch, 2000, "CEILING_LO");
    op_copyback(6, 20'h00100, next_fresh_row(6), 2, 1, slot);
    wait_ceiling(9, 4'b1000, 1200, "die 9 ceiling 3");
    wait_ceiling(6, 4'b0100, 1200, "die 6 ceiling max(level 2, ceiling 1)");
    csr_expect(REG_CEILING_HI, 32'h0000_0080, 32'hFFFF_FFFF, "CEILING_HI with die 9 at 3");
    csr_expect(REG_CEILING_LO, 32'h0400_0000, 32'hFFFF_FFFF, "CEILING_LO with die 6 at 2");
    wait_quiet(20000, "ceiling registers");

    // UNCORR_COUNT and DONE_COUNT are compared at the end of the run
    error_plan[location(3, 20'h00101, 2)] = 26;
    op_read(3, 20'h00101, 1, 2, 0, 1'b0, slot);
    wait_quiet(10000, "uncorrectable count");
  endtask

  // Die failures, rejected commands, uncorrectable sectors
  task automatic test_errors();
    int slot;
    int busy_slot;
    int bad_slot;
    int absent [4] = '{1, 6, 11, 12};
    int absent_from [4];
    watchdog_cycles = 40000;
    preload_factory(3, 0, 0);

    // Program, erase and copyback failures reported by the die
    fail_next[10] = 1'b1;
    next_expect_fail = 1'b1;
    op_program(10, next_fresh_row(10), 2, 3, 1, 0, 1'b0, slot);
    wait_quiet(20000, "program failure");
    fail_next[11] = 1'b1;
    next_expect_fail = 1'b1;
    op_erase(11, next_scratch_row(11), 2, 1'b1, slot);
    wait_quiet(20000, "erase failure");
    fail_next[12] = 1'b1;
    next_expect_fail = 1'b1;
    op_copyback(12, 20'h00100, next_fresh_row(12), 1, 1, slot);
    wait_quiet(20000, "copyback failure");
    op_read(10, 20'h00100, 0, 0, 0, 1'b0, slot);
    wait_quiet(20000, "read after failures");

    // first + count over 15
    get_slot(1'b0, bad_slot);
    submit(descriptor(bad_slot, OPC_READ, 1, 0, 0, 20'h00100, 10, 7, row_seed(0, 20'h00100)));
    get_slot(1'b1, slot);
    submit(descriptor(slot, OPC_READ, 1, 0, 1, 20'h00100, 15, 1, row_seed(1, 20'h00100)));
    wait_quiet(5000, "range rejects");
    free_host_slots.push_back(bad_slot);
    free_background_slots.push_back(slot);

    // Busy slots, host and background
    op_read(2, 20'h00100, 0, 15, 0, 1'b0, busy_slot);
    submit(descriptor(busy_slot, OPC_ERASE, 3, 0, 3, next_scratch_row(3), 0, 0, 16'h0));
    submit(descriptor(busy_slot, OPC_READ, 3, 0, 4, 20'h00100, 0, 0, row_seed(4, 20'h00100)));
    op_copyback(5, 20'h00101, next_fresh_row(5), 0, 0, slot);
    submit(descriptor(slot, OPC_ERASE, 2, 0, 6, next_scratch_row(6), 0, 0, 16'h0));
    wait_quiet(20000, "busy-slot rejects");

    // Edge sectors and uncorrectable ones
    error_plan[location(7, 20'h00101, 0)] = 30;
    error_plan[location(7, 20'h00101, 15)] = 25;
    error_plan[location(7, 20'h00101, 7)] = 24;
    op_read(7, 20'h00101, 0, 15, 2, 1'b0, slot);
    op_read(8, 20'h00102, 15, 0, 1, 1'b0, slot);
    op_read(9, 20'h00102, 0, 0, 1, 1'b1, slot);
    wait_quiet(30000, "uncorrectable sectors");

    // Commands for an absent die fail without reaching it, and release their ceilings. One die of
    // each channel is absent. A background erase holds no ceiling whatever its ceiling field says,
    // so dropping it must leave STATUS and the ceiling masks clear.
    csr_write_reg(REG_DIE_ENABLE, 32'h0000_E7BD);
    foreach (absent[i])
      absent_from[i] = die_log[absent[i]].size();
    next_expect_fail = 1'b1;
    op_program(1, next_fresh_row(1), 0, 1, 1, 2, 1'b1, slot);
    next_expect_fail = 1'b1;
    op_erase(1, next_scratch_row(1), 2, 1'b0, slot);
    next_expect_fail = 1'b1;
    op_copyback(1, 20'h00100, next_fresh_row(1), 0, 3, slot);
    foreach (absent[i]) begin
      bit [19:0] row;
      get_slot(1'b1, slot);
      row = next_scratch_row(absent[i]);
      lock_row(slot, absent[i], row);
      next_expect_fail = 1'b1;
      submit(descriptor(slot, OPC_ERASE, 0, 3, absent[i], row, 0, 0, 16'h0));
    end
    wait_quiet(20000, "absent die");
    foreach (absent[i])
      if (die_log[absent[i]].size() != absent_from[i])
        fail($sformatf("a command reached die %0d while DIE_ENABLE marked it absent", absent[i]));
    csr_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "no ceiling protocol error from commands for absent dies");
    csr_expect(REG_CEILING_LO, 32'h0, 32'hFFFF_FFFF, "no ceiling held after commands for absent dies");
    csr_expect(REG_CEILING_HI, 32'h0, 32'hFFFF_FFFF, "no ceiling held after commands for absent dies");
    csr_write_reg(REG_DIE_ENABLE, 32'h0000_FFFF);
    op_read(1, 20'h00100, 0, 0, 0, 1'b0, slot);
    wait_quiet(10000, "die 1 present again");
  endtask

  // Program readers catching up with the host writer. Each program's data come slower on average
  // than a channel takes them, so after a few sectors the channel reads every word soon after the
  // host has written it. Single words with idle cycles between them keep the reader at the writer's
  // word, and bursts at full rate let it follow one word behind. A word read before the host wrote
  // it brings stale staging data, which the die's data check and the read back find.
  typedef struct {
    int die;
    int first;
    int count;
    int burst_min;
    int burst_max;
    int idle_min;
    int idle_max;
  } pace_t;

  task automatic catchup_program(input pace_t pace, input int level, input bit background, output int slot,
                                 output bit [19:0] row);
    wr_burst_min = pace.burst_min;
    wr_burst_max = pace.burst_max;
    wr_idle_min = pace.idle_min;
    wr_idle_max = pace.idle_max;
    wr_burst_left = 0;
    wr_idle_left = 0;
    row = next_fresh_row(pace.die);
    op_program(pace.die, row, pace.first, pace.count, level, 0, background, slot);
    slot_caught[slot] = 0;
    slot_caught_cycles[slot] = 0;
    slot_last_after[slot] = -1;
    while (cmd_queue.size() != 0 || write_jobs.size() != 0)
      @(posedge core_clk);
  endtask

  task automatic test_catchup();
    pace_t paces [8];
    int slots [8];
    bit [19:0] rows [8];
    int slot;
    int caught;
    watchdog_cycles = 60000;
    t_program = 400;
    preload_factory(1, 0, 0);
    watch_program_data = 1'b1;

    // Two programs a channel, each slower on average than its channel takes the data
    paces[0] = '{die: 1, first: 0, count: 5, burst_min: 1, burst_max: 1, idle_min: 2, idle_max: 2};
    paces[1] = '{die: 6, first: 2, count: 5, burst_min: 8, burst_max: 32, idle_min: 24, idle_max: 64};
    paces[2] = '{die: 11, first: 0, count: 5, burst_min: 1, burst_max: 4, idle_min: 2, idle_max: 8};
    paces[3] = '{die: 12, first: 9, count: 6, burst_min: 2, burst_max: 3, idle_min: 3, idle_max: 6};
    paces[4] = '{die: 2, first: 13, count: 1, burst_min: 1, burst_max: 1, idle_min: 4, idle_max: 12};
    paces[5] = '{die: 7, first: 4, count: 6, burst_min: 1, burst_max: 3, idle_min: 2, idle_max: 5};
    paces[6] = '{die: 8, first: 0, count: 15, burst_min: 2, burst_max: 5, idle_min: 3, idle_max: 9};
    paces[7] = '{die: 15, first: 4, count: 7, burst_min: 16, burst_max: 48, idle_min: 40, idle_max: 100};

    // The third program shares the banks with reads on the other channels
    for (int i = 0; i < 8; i++) begin
      if (i == 2)
        for (int c = 0; c < channel_total; c++)
          if (c != 2)
            op_read(c * 4 + 3, 20'h00100, 0, 3, 1, 1'b0, slot);
      catchup_program(paces[i], i % 4, i % 3 == 1, slots[i], rows[i]);
    end
    wr_burst_max = 0;
    wait_quiet(40000, "programs with slow host data");
    watch_program_data = 1'b0;
    for (int i = 0; i < 8; i++)
      $display("catchup: die %0d, %0d sectors: %0d caught up, %0d cycles from the host's last word to the PHY over them, %0d for the last sector",
               paces[i].die, paces[i].count + 1, slot_caught[slots[i]], slot_caught_cycles[slots[i]],
               slot_last_after[slots[i]]);

    // Every programmed sector read back
    for (int i = 0; i < 8; i++)
      op_read(paces[i].die, rows[i], paces[i].first, paces[i].count, rand_range(0, 3), 1'b0, slot);
    wait_quiet(40000, "read back of the programs");

    // The run proves nothing unless the channels did catch up
    caught = 0;
    for (int c = 0; c < channel_total; c++) begin
      caught += watch_caught[c];
      if (watch_caught[c] < 3)
        fail($sformatf("bench: only %0d program sectors of channel %0d caught up with the host's data", watch_caught[c],
                       c));
    end
    $display("catchup: %0d of %0d program sectors started at the PHY within %0d cycles of the host's last word (%0d, %0d, %0d and %0d on channels 0 to 3), %0.2f cycles on average",
             caught, watch_sectors, CAUGHT_CYCLES, watch_caught[0], watch_caught[1], watch_caught[2], watch_caught[3],
             caught > 0 ? real'(watch_caught_cycles) / real'(caught) : 0.0);
  endtask

  // A read on a given slot
  task automatic read_in_slot(input int slot, input int die, input bit [19:0] row, input int first, input int count,
                              input int level, input bit claimed);
    location_t where;
    if (!claimed && !claim_slot(slot))
      fail($sformatf("bench: slot %0d is not free", slot));
    where = location(die, row, first);
    lock_row(slot, die, row);
    submit(descriptor(slot, OPC_READ, level, 0, die, row, first, count,
                      expect_image.exists(where) ? expect_image[where].seed : 16'h0));
  endtask

  // Two reads on one channel behind earlier reads of the same channel, all queued while host_rd and
  // host_sts are stopped. The earlier reads hold the channel's completion path, so both sector
  // buffers finish their sectors before either read's completion can leave. host_sts then runs
  // freely while host_rd trickles, and every status must follow its own sectors with its own flags.
  task automatic order_case(input string what, input int prefix_dies [3], input int prefix, input int slot_a,
                            input int die_a, input int first_a, input int count_a, input int slot_b, input int die_b,
                            input int first_b, input int count_b);
    int slot;
    wait_quiet(20000, what);
    rd_ready_percent = 0;
    sts_ready_percent = 0;
    cycles(4);
    if (!claim_slot(slot_a) || !claim_slot(slot_b))
      fail($sformatf("bench: %s: slot %0d or %0d is not free", what, slot_a, slot_b));
    for (int i = 0; i < prefix; i++)
      op_read(prefix_dies[i % 3], 20'h00101 + 20'(i / 3), i % 16, 0, 1, 1'b0, slot);
    cycles(400 + 700 * prefix);
    read_in_slot(slot_a, die_a, 20'h00100, first_a, count_a, 1, 1'b1);
    read_in_slot(slot_b, die_b, 20'h00100, first_b, count_b, 1, 1'b1);
    cycles(2500 + 300 * (count_a + count_b + prefix));
    sts_ready_percent = 100;
    rd_ready_percent = 20;
    wait_quiet(30000, what);
    rd_ready_percent = 100;
  endtask

  task automatic test_reads_order();
    int channel_2 [3] = '{8, 8, 8};
    int channel_3 [3] = '{12, 12, 12};
    watchdog_cycles = 300000;
    preload_factory(3, 0, 0);

    // Two one-sector clean reads of global die 9, slots 41 and 42
    for (int prefix = 2; prefix <= 6; prefix++)
      order_case($sformatf("die 9 slots 41 and 42 behind %0d reads", prefix), channel_2, prefix, 41, 9, 11, 0, 42, 9,
                 4, 0);

    // A clean sector of die 15 in slot 25, then three nonzero sectors of die 13 in slot 1, with the
    // correction block holding dec_tx_ready low in long stretches
    dec_hold_low = 700;
    dec_hold_high = 300;
    for (int prefix = 2; prefix <= 6; prefix++) begin
      for (int k = 7; k <= 9; k++)
        error_plan[location(13, 20'h00100, k)] = 3 + k;
      order_case($sformatf("die 15 slot 25 and die 13 slot 1 behind %0d reads", prefix), channel_3, prefix, 25, 15,
                 12, 0, 1, 13, 7, 2);
    end
    dec_hold_low = 0;
    dec_holding = 1'b0;
  endtask

  // A program on a given slot
  task automatic program_in_slot(input int slot, input int die, input bit [19:0] row, input int first, input int count,
                                 input int level);
    if (!claim_slot(slot))
      fail($sformatf("bench: slot %0d is not free", slot));
    lock_row(slot, die, row);
    slot_makes_readable[slot] = 1'b1;
    slot_readable_die[slot] = die;
    slot_readable[slot].row = row;
    slot_readable[slot].low = first;
    slot_readable[slot].high = first + count;
    submit(descriptor(slot, OPC_PROGRAM, level, 0, die, row, first, count, row_seed(die, row)));
  endtask

  // A command for a busy slot waits at the port behind programs whose data are held back. It must be
  // rejected at once, reach no die, and leave the slot's earlier command alone.
  task automatic busy_slot_case(input string what, input int busy_slot, input int first_program, input int die_a,
                                input int die_b, input int die_c, input int opcode);
    int slot;
    int from_a;
    int from_c;
    longint start;
    bit [19:0] scratch;
    bit [63:0] late;
    wait_quiet(20000, what);

    // Die A erases for 3,000 cycles
    from_a = die_log[die_a].size();
    from_c = die_log[die_c].size();
    scratch = next_scratch_row(die_a);
    t_erase = 3000;
    op_erase(die_a, scratch, 0, busy_slot < 32, slot);
    wait_log(die_a, from_a, LOG_ERASE, scratch, 2000, what);
    while (phy_rb_n[die_a / 4][die_a % 4] != 1'b0)
      @(posedge core_clk);
    t_erase = 2000;

    // The read of die A on the busy slot, ten programs without data, then the late command
    wr_gap_percent = 100;
    read_in_slot(busy_slot, die_a, 20'h00101, 2, 1, 2, 1'b0);
    for (int i = 0; i < 10; i++)
      program_in_slot(first_program + i, die_b, next_fresh_row(die_b), i % 16, 0, 1);
    case (opcode)
      OPC_ERASE: late = descriptor(busy_slot, OPC_ERASE, 3, 0, die_c, next_scratch_row(die_c), 0, 0, 16'h0);
      default: late = descriptor(busy_slot, OPC_READ, 3, 0, die_c, 20'h00100, 0, 3, row_seed(die_c, 20'h00100));
    endcase
    submit(late);
    while (cmd_queue.size() != 0)
      @(posedge core_clk);
    start = cycle;
    while (reject_queue[busy_slot].size() != 0 && cycle - start < reject_latency_limit)
      @(posedge core_clk);
    if (reject_queue[busy_slot].size() != 0)
      fail($sformatf("%s: no rejected status within %0d cycles of the handshake of %s", what, reject_latency_limit,
                     desc_name(late)));

    // The program data follow 200 cycles after the read's status
    run_and_wait(busy_slot, 8000, what);
    cycles(200);
    wr_gap_percent = 0;
    wait_quiet(20000, what);
    if (die_log[die_c].size() != from_c)
      fail($sformatf("%s: the rejected command for slot %0d reached die %0d:%s", what, busy_slot, die_c,
                     sequence_text(die_c, from_c)));
  endtask

  task automatic test_busy_slot();
    watchdog_cycles = 80000;
    t_program = 300;
    reject_latency_limit = 64;
    preload_factory(2, 0, 0);
    busy_slot_case("erase for busy host slot 1", 1, 10, 2, 6, 11, OPC_ERASE);
    busy_slot_case("read for busy background slot 33", 33, 42, 7, 12, 1, OPC_READ);
    reject_latency_limit = 0;
  endtask

  // Count of cycles in which host_cmd_ready was low with a command waiting, from a start cycle on
  task automatic intake_window(input longint limit, input string what, output longint taken, output longint stalls);
    longint start;
    longint stall_from;
    start = cycle;
    stall_from = cmd_stall_cycles;
    while (cmd_queue.size() != 0 && cycle - start < limit)
      @(posedge core_clk);
    taken = cycle - start;
    stalls = cmd_stall_cycles - stall_from;
    if (cmd_queue.size() != 0)
      fail($sformatf("%s: %0d commands still waiting at host_cmd after %0d cycles, host_cmd_ready low in %0d of them",
                     what, cmd_queue.size(), limit, stalls));
  endtask

  // Intake while programs wait for their data, and staging for program data
  task automatic test_program_intake();
    int slot;
    int read_slot;
    int dies [5] = '{0, 5, 10, 15, 4};
    longint taken;
    longint stalls;
    int unsigned words_from;
    int unsigned words_taken;
    watchdog_cycles = 60000;
    t_program = 200;
    preload_factory(2, 0, 0);

    // Sixteen programs for die 6 with their data held back, then a level-3 host read of die 13. No
    // grant happens while they are taken, so host_cmd_ready has no reason to fall.
    wr_gap_percent = 100;
    words_from = words_written;
    for (int i = 0; i < 16; i++)
      op_program(6, next_fresh_row(6), i % 16, 0, i % 4, 0, 1'b0, slot);
    op_read(13, 20'h00101, 0, 1, 3, 1'b0, read_slot);
    intake_window(400, "sixteen programs without data and a host read", taken, stalls);
    $display("program intake: 17 commands taken in %0d cycles, host_cmd_ready low in %0d with one waiting", taken,
             stalls);
    if (stalls > 2)
      fail($sformatf("host_cmd_ready low in %0d cycles with a command waiting while sixteen programs waited for data and no grant read the descriptor memory",
                     stalls));
    if (slot_active[read_slot])
      run_and_wait(read_slot, 4000, "host read behind programs without data");
    else
      fail("the level-3 host read behind sixteen programs without data was not accepted");
    if (words_written != words_from)
      fail("bench: program data moved while they were held back");
    wr_gap_percent = 0;
    wait_quiet(30000, "programs after their data");

    // Grants off: five four-sector programs with all their data offered. Staging must take twelve
    // sectors before host_wr_ready stays low. Two more words may sit in the port's input register.
    csr_write_reg(REG_CTRL, 32'h2);
    words_from = words_written;
    for (int i = 0; i < 5; i++)
      op_program(dies[i], next_fresh_row(dies[i]), 4 * i % 13, 3, 1, 0, 1'b0, slot);
    cycles(2600);
    words_taken = words_written - words_from;
    $display("program staging: host_wr took %0d words with grants off", words_taken);
    if (words_taken < 1536)
      fail($sformatf("host_wr took %0d words with grants off, then host_wr_ready stayed low; staging has twelve sectors (1536 words) for program data",
                     words_taken));
    if (words_taken > 1538)
      fail($sformatf("host_wr took %0d words with grants off, more than staging holds for program data", words_taken));
    csr_write_reg(REG_CTRL, 32'h3);
    wait_quiet(30000, "programs staged with grants off");
  endtask

  // A read of an absent die is answered with fail and no sectors, and frees its slot
  task automatic test_absent_read();
    int dies [3] = '{6, 11, 0};
    int slots [3] = '{1, 2, 33};
    int firsts [3] = '{0, 3, 15};
    int counts [3] = '{0, 3, 0};
    int levels [3] = '{0, 3, 2};
    int from;
    int slot;
    watchdog_cycles = 40000;
    preload_factory(2, 0, 0);
    for (int i = 0; i < 3; i++) begin
      csr_write_reg(REG_DIE_ENABLE, 32'h0000_FFFF & ~(32'h1 << dies[i]));
      from = die_log[dies[i]].size();
      next_expect_fail = 1'b1;
      read_in_slot(slots[i], dies[i], 20'h00100, firsts[i], counts[i], levels[i], 1'b0);
      run_and_wait(slots[i], 5000, $sformatf("read of absent die %0d", dies[i]));
      if (die_log[dies[i]].size() != from)
        fail($sformatf("a read reached die %0d while DIE_ENABLE marked it absent", dies[i]));
      if (slot_active[slots[i]])
        break;
      csr_write_reg(REG_DIE_ENABLE, 32'h0000_FFFF);

      // The slot takes its next command
      read_in_slot(slots[i], dies[i], 20'h00101, 0, 0, 1, 1'b0);
      wait_quiet(10000, $sformatf("slot %0d after the read of an absent die", slots[i]));
    end
  endtask

  // Register reads across a core reset that falls just after the core side has performed them
  real core_fall_time = -1.0;
  real ack_rise_time = -1.0;
  bit ack_rise_in_reset = 1'b0;
  bit csr_ack_last = 1'b0;

  always @(negedge core_rst_n)
    core_fall_time = $realtime;

  always @(posedge reg_clk) begin
    if (csr_ack && !csr_ack_last) begin
      ack_rise_time = $realtime;
      ack_rise_in_reset = !core_rst_n;
    end
    csr_ack_last = csr_ack;
  end

  task automatic reset_read_case(input bit [7:0] addr, input bit [31:0] earlier, input bit [31:0] reset_value,
                                 input int delay, input int hold);
    bit [31:0] data;
    bit ok;
    bit in_window;
    string what;
    what = $sformatf("register %02h read, core reset %0d core_clk cycles after csr_req for %0d cycles", addr, delay,
                     hold);
    if (addr != REG_ID)
      csr_write_reg(addr, earlier);
    repeat (3) @(posedge reg_clk);
    core_fall_time = -1.0;
    ack_rise_time = -1.0;
    fork
      csr_access(1'b0, addr, 32'h0, data, ok);
      begin
        @(posedge csr_req);
        repeat (delay) @(posedge core_clk);
        core_reset_pulse(hold);
      end
    join
    if (!ok)
      return;
    // An acknowledge that rose before the reset closed the access, which then reads the earlier value
    if (ack_rise_time < core_fall_time) begin
      if (data != earlier)
        fail($sformatf("%s: reads %08h before the reset, expected %08h", what, data, earlier));
    end
    else begin
      in_window = ack_rise_time <= core_fall_time + 3.0 * 40.0;
      if (ack_rise_in_reset && !in_window)
        fail($sformatf("%s: csr_ack rose %0.1f ns after core_rst_n fell, with the core still in reset", what,
                       ack_rise_time - core_fall_time));
      if (data != reset_value && !(in_window && data == earlier))
        fail($sformatf("%s: reads %08h, expected the reset value %08h%s", what, data, reset_value,
                       in_window ? $sformatf(" or %08h from before the reset", earlier) : ""));
    end
    csr_expect(addr, reset_value, 32'hFFFF_FFFF, $sformatf("reset value after %s", what));
  endtask

  task automatic test_reset_csr();
    int holds [3] = '{2, 12, 46};
    watchdog_cycles = 60000;
    for (int h = 0; h < 3; h++)
      for (int delay = 2; delay <= 22; delay++) begin
        reset_read_case(REG_CTRL, 32'h1, 32'h3, delay, holds[h]);
        reset_read_case(REG_DIE_ENABLE, 32'h0000_B7ED, 32'h0000_FFFF, delay, holds[h]);
        reset_read_case(REG_ID, 32'h4653_4551, 32'h4653_4551, delay, holds[h]);
      end
  endtask

  // Random traffic. With +rounds=N one run holds N rounds, the later ones drawn from seed + 1 on,
  // and the decoder returns in order on odd seeds and out of order on even ones.
  task automatic test_mix();
    int rounds;
    rounds = 1;
    void'($value$plusargs("rounds=%d", rounds));
    watchdog_cycles = 50000 * rounds;
    preload_factory(4, 10, 30);
    cmd_gap_percent = 10;
    wr_gap_percent = 10;
    rd_ready_percent = 85;
    sts_ready_percent = 70;
    dec_ready_percent = 80;
    dec_latency_min = 2;
    dec_latency_max = 60;
    traffic_outstanding_limit = 14;
    for (int r = 0; r < rounds; r++) begin
      if (r > 0)
        rng_seed(seed + r);
      dec_reorder = ((seed + r) % 2) == 0;
      random_traffic(30, 16'hFFFF, 12);
      wait_quiet(80000, $sformatf("mix round %0d", r));
    end
  endtask


  // Every slot holds a one-sector program whose data are held back, so the host interface keeps 64
  // programs in its order queue. Intake must not stall on them, and once the data flow every
  // program must land in its own row, which a read of each row shows.
  task automatic test_program_backlog();
    int slot;
    int dies [64];
    bit [19:0] rows [64];
    int firsts [64];
    longint taken;
    longint stalls;
    int unsigned words_from;
    watchdog_cycles = 60000;
    t_program = 200;

    // Programs without data
    wr_gap_percent = 100;
    words_from = words_written;
    for (int i = 0; i < slot_total; i++) begin
      dies[i] = (i * 5) % 16;
      rows[i] = next_fresh_row(dies[i]);
      firsts[i] = (i * 7) % 16;
      op_program(dies[i], rows[i], firsts[i], 0, i % 4, (i / 4) % 4, i >= 32, slot);
    end
    intake_window(600, "64 programs without data", taken, stalls);
    $display("program backlog: 64 programs taken in %0d cycles, host_cmd_ready low in %0d with one waiting", taken,
             stalls);
    if (stalls > 2)
      fail($sformatf("host_cmd_ready low in %0d cycles with a command waiting while fewer than 65 programs waited for data",
                     stalls));
    cycles(200);
    if (words_written != words_from || statuses_seen != 0)
      fail("bench: a program moved while all program data were held back");

    // Data in command order
    wr_gap_percent = 0;
    wait_quiet(40000, "64 programs after their data");

    // Read back
    for (int i = 0; i < slot_total; i++)
      op_read(dies[i], rows[i], firsts[i], 0, i % 4, 1'b0, slot);
    wait_quiet(30000, "reads of the 64 programmed rows");
  endtask

  // Ceilings on channel 1. A background erase and a background read carry ceiling fields that must
  // be ignored, a background copyback holds its effective ceiling up to its suspend point, and
  // STATUS stays 0. Then a program of die 4 is cut by a core reset in its data phase, and die 4
  // takes the next program right after the reset.
  task automatic test_ceiling_fields();
    int slot;
    int slot_erase;
    int slot_read;
    int slot_copy;
    int from [4];
    bit [19:0] scratch;
    bit [19:0] dest;
    bit [19:0] row;
    longint done_cycle;
    watchdog_cycles = 40000;
    preload_factory(3, 0, 0);
    for (int d = 0; d < 4; d++)
      from[d] = die_log[4 + d].size();

    // Background erase and read with ceiling 3 in their descriptors
    scratch = next_scratch_row(5);
    get_slot(1'b1, slot_erase);
    lock_row(slot_erase, 5, scratch);
    submit(descriptor(slot_erase, OPC_ERASE, 1, 3, 5, scratch, 0, 0, 16'h0));
    get_slot(1'b1, slot_read);
    lock_row(slot_read, 6, 20'h00100);
    submit(descriptor(slot_read, OPC_READ, 0, 3, 6, 20'h00100, 0, 3, row_seed(6, 20'h00100)));
    op_read(5, 20'h00101, 0, 0, 0, 1'b0, slot);
    op_read(6, 20'h00101, 0, 0, 0, 1'b0, slot);
    wait_log(5, from[1], LOG_ERASE, scratch, 3000, "background erase with a ceiling field");
    wait_log(6, from[2], LOG_READ, 20'h00100, 3000, "background read with a ceiling field");
    csr_expect(REG_CEILING_LO, 32'h0, 32'h0FF0_0000, "no ceiling for a background erase or read");
    csr_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS beside a background erase and read");

    // Copyback at level 1 with ceiling 2; a read at level 2 waits for its suspend point, one at
    // level 3 does not
    dest = next_fresh_row(4);
    op_copyback(4, 20'h00101, dest, 1, 2, slot_copy);
    wait_ceiling(4, 4'b0100, 1500, "copyback with ceiling 2 granted");
    csr_expect(REG_CEILING_LO, 32'h0004_0000, 32'hFFFF_FFFF, "CEILING_LO with die 4 at 2 alone");
    csr_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS while a copyback holds a ceiling");
    op_read(4, 20'h00100, 0, 0, 2, 1'b0, slot);
    op_read(4, 20'h00102, 0, 0, 3, 1'b0, slot);
    wait_log(4, from[0], LOG_CB_PROGRAM, dest, 8000, "copyback with ceiling 2");
    wait_ceiling(4, 4'b0000, 400, "suspend point of the copyback clears its ceiling");
    csr_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the copyback's suspend point");
    wait_quiet(20000, "copyback with ceiling 2");
    expect_sequence(4, from[0], $sformatf(" C00101 Q%05h R00102 R00100", dest), "reads against a copyback at ceiling 2");
    done_cycle = log_cycle(4, from[0], LOG_DONE, dest);
    if (log_cycle(4, from[0], LOG_READ, 20'h00100) > done_cycle || count_log(4, from[0], LOG_SUSPEND) == 0)
      fail("the level-2 read did not preempt the copyback at its suspend point");
    op_read(4, dest, 0, 1, 0, 1'b0, slot);
    wait_quiet(10000, "read of the copyback's destination");
    csr_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the ceiling traffic");

    // Program cut by a core reset, then the next program of the die at once
    row = next_fresh_row(4);
    from[0] = die_log[4].size();
    op_program(4, row, 0, 3, 1, 0, 1'b0, slot);
    wait_log(4, from[0], LOG_PROGRAM, row, 4000, "program before the core reset");
    cycles(300);
    core_reset_pulse(8);
    cycles(6);
    row = next_fresh_row(4);
    op_program(4, row, 2, 1, 0, 0, 1'b0, slot);
    run_and_wait(slot, 8000, "first program after the core reset");
    op_read(4, row, 2, 1, 0, 1'b0, slot);
    wait_quiet(10000, "read back after the core reset");
  endtask

  // Rejected programs between accepted ones, all queued while host_wr is held back: one for a slot
  // whose program still waits for its data, and one whose sectors run past the page. Both get a
  // rejected status at once, and their data are still sent in command order and must be dropped.
  task automatic test_rejected_data();
    int slots [4] = '{5, 38, 17, 44};
    int dies [4] = '{1, 6, 12, 9};
    int firsts [4] = '{0, 3, 14, 15};
    int counts [4] = '{1, 2, 1, 0};
    bit [19:0] rows [4];
    int rejected_dies [2] = '{11, 3};
    bit [19:0] rejected_rows [2];
    bit [63:0] rejected [2];
    int from [16];
    int slot;
    int programs;
    longint taken;
    longint stalls;
    int unsigned words_from;
    int unsigned rejects_from;
    int unsigned statuses_from;
    int unsigned words_due;
    watchdog_cycles = 40000;
    t_program = 200;
    reject_latency_limit = 64;
    for (int g = 0; g < die_total; g++)
      from[g] = die_log[g].size();
    for (int i = 0; i < 4; i++)
      rows[i] = next_fresh_row(dies[i]);
    for (int r = 0; r < 2; r++)
      rejected_rows[r] = next_fresh_row(rejected_dies[r]);
    rejected[0] = descriptor(slots[0], OPC_PROGRAM, 2, 0, rejected_dies[0], rejected_rows[0], 2, 1,
                             row_seed(rejected_dies[0], rejected_rows[0]));
    rejected[1] = descriptor(50, OPC_PROGRAM, 1, 3, rejected_dies[1], rejected_rows[1], 13, 3,
                             row_seed(rejected_dies[1], rejected_rows[1]));

    // Commands in this order with no data: A0, A1, busy A0 slot, A2, past the page, A3
    wr_gap_percent = 100;
    words_from = words_written;
    rejects_from = rejects_seen;
    statuses_from = statuses_seen;
    program_in_slot(slots[0], dies[0], rows[0], firsts[0], counts[0], 0);
    program_in_slot(slots[1], dies[1], rows[1], firsts[1], counts[1], 1);
    submit_rejected_program(rejected[0]);
    program_in_slot(slots[2], dies[2], rows[2], firsts[2], counts[2], 3);
    submit_rejected_program(rejected[1]);
    program_in_slot(slots[3], dies[3], rows[3], firsts[3], counts[3], 2);
    intake_window(400, "programs and rejected programs without data", taken, stalls);
    cycles(200);
    if (rejects_seen - rejects_from != 2)
      fail($sformatf("%0d rejected statuses while program data were held back, expected 2",
                     rejects_seen - rejects_from));
    if (statuses_seen - statuses_from != 2 || words_written != words_from)
      fail("bench: a program moved while all program data were held back");

    // All data in command order, 14 sectors of which 6 belong to the rejected programs
    wr_gap_percent = 0;
    wait_quiet(20000, "programs after their data and the rejected programs' data");
    words_due = 0;
    for (int i = 0; i < 4; i++)
      words_due += (counts[i] + 1) * 128;
    for (int r = 0; r < 2; r++)
      words_due += (int'(rejected[r][43:40]) + 1) * 128;
    if (words_written - words_from != words_due)
      fail($sformatf("host_wr took %0d words, the six programs have %0d", words_written - words_from, words_due));

    // Only the accepted programs reach the dies
    programs = 0;
    for (int g = 0; g < die_total; g++)
      programs += count_log(g, from[g], LOG_PROGRAM);
    if (programs != 4)
      fail($sformatf("%0d programs reached the dies, expected the 4 accepted ones", programs));
    for (int r = 0; r < 2; r++)
      if (die_log[rejected_dies[r]].size() != from[rejected_dies[r]])
        fail($sformatf("the rejected %s reached die %0d:%s", desc_name(rejected[r]), rejected_dies[r],
                       sequence_text(rejected_dies[r], from[rejected_dies[r]])));
    for (int i = 0; i < 4; i++)
      expect_sequence(dies[i], from[dies[i]], $sformatf(" P%05h", rows[i]),
                      $sformatf("program on slot %0d beside rejected programs", slots[i]));

    // Read back
    for (int i = 0; i < 4; i++)
      op_read(dies[i], rows[i], firsts[i], counts[i], 0, 1'b0, slot);
    wait_quiet(10000, "reads of the rows programmed beside rejected programs");
  endtask

  // Every slot holds a one-sector program without data, and programs for busy slots 5, 6 and 7 follow
  // right behind. Intake must stop while 65 programs wait for their data, rejected ones included, and
  // each program for a busy slot must get its rejected status at once after its handshake. Once the
  // data flow, every accepted program completes and the rejected ones reach no die.
  task automatic test_full_order_queue();
    int busy_slots [3] = '{5, 6, 7};
    int busy_dies [3] = '{2, 7, 13};
    bit [19:0] busy_rows [3];
    bit [63:0] busy [3];
    int dies [64];
    bit [19:0] rows [64];
    int firsts [64];
    int checked [4] = '{4, 5, 6, 7};
    int from [16];
    int programs;
    int slot;
    longint first_taken;
    longint start;
    int unsigned words_from;
    int unsigned rejects_from;
    int unsigned statuses_from;
    watchdog_cycles = 40000;
    t_program = 200;
    reject_latency_limit = 64;
    program_wait_limit = 65;
    program_wait_most = 0;
    program_full_ready_cycles = 0;
    program_full_ready_first = -1;
    program_stall_worst = 0;
    for (int g = 0; g < die_total; g++)
      from[g] = die_log[g].size();

    // Programs on slots 0 to 63 without data, then the three for busy slots
    wr_gap_percent = 100;
    words_from = words_written;
    rejects_from = rejects_seen;
    statuses_from = statuses_seen;
    for (int i = 0; i < slot_total; i++) begin
      dies[i] = (i * 5) % 16;
      rows[i] = next_fresh_row(dies[i]);
      firsts[i] = (i * 7) % 16;
      program_in_slot(i, dies[i], rows[i], firsts[i], 0, i % 4);
    end
    for (int b = 0; b < 3; b++) begin
      busy_rows[b] = next_fresh_row(busy_dies[b]);
      busy[b] = descriptor(busy_slots[b], OPC_PROGRAM, 3, 0, busy_dies[b], busy_rows[b], b, 0,
                           row_seed(busy_dies[b], busy_rows[b]));
      submit_rejected_program(busy[b]);
    end

    // The 65th program must still be taken. The data start 463 cycles after the first handshake.
    start = cycle;
    while (cmd_queue.size() > 2 && cycle - start < 400)
      @(posedge core_clk);
    if (cmd_queue.size() > 2)
      fail($sformatf("%0d commands still waiting at host_cmd after %0d cycles, fewer than 65 programs waited for data",
                     cmd_queue.size() - 2, cycle - start));
    first_taken = slot_accept_cycle[0];
    while (cycle < first_taken + 463)
      @(posedge core_clk);
    if (words_written != words_from || statuses_seen - statuses_from != rejects_seen - rejects_from)
      fail("bench: a program moved while all program data were held back");
    $display("full order queue: %0d commands taken without data, %0d rejected statuses, %0d programs waiting",
             67 - cmd_queue.size(), rejects_seen - rejects_from, program_words_due.size());

    // Data in command order
    wr_gap_percent = 0;
    wait_quiet(20000, "67 programs after their data");
    for (int b = 0; b < 3; b++)
      $display("full order queue: busy slot %0d taken at +%0d, rejected status %0d cycles later", busy_slots[b],
               reject_taken_last[busy_slots[b]] - first_taken, reject_latency_last[busy_slots[b]]);
    $display("full order queue: at most %0d programs waiting, host_cmd_ready high in %0d cycles at 65 or more",
             program_wait_most, program_full_ready_cycles);
    $display("full order queue: longest intake stall below 65 programs %0d cycles", program_stall_worst);
    if (program_full_ready_cycles != 0)
      fail($sformatf("host_cmd_ready high in %0d cycles while 65 programs waited for data, the first at cycle %0d",
                     program_full_ready_cycles, program_full_ready_first));

    // One-sector programs are granted one at a time as their data arrive, so only a few grant reads
    // can hold a command back while fewer than 65 programs wait
    if (program_stall_worst > 16)
      fail($sformatf("a command waited %0d cycles at host_cmd while fewer than 65 programs waited for data",
                     program_stall_worst));
    if (rejects_seen - rejects_from != 3)
      fail($sformatf("%0d rejected statuses for the 3 programs on busy slots", rejects_seen - rejects_from));
    if (words_written - words_from != 67 * 128)
      fail($sformatf("host_wr took %0d words, the 67 programs have %0d", words_written - words_from, 67 * 128));

    // Every accepted program in its own row, and no other. The NAND model checks each sector's data
    // and parity as it is programmed.
    programs = 0;
    for (int g = 0; g < die_total; g++)
      programs += count_log(g, from[g], LOG_PROGRAM);
    if (programs != slot_total)
      fail($sformatf("%0d programs reached the dies, expected the %0d accepted ones", programs, slot_total));
    for (int i = 0; i < slot_total; i++)
      if (log_cycle(dies[i], from[dies[i]], LOG_PROGRAM, rows[i]) < 0)
        fail($sformatf("the program on slot %0d never reached row %05h of die %0d", i, rows[i], dies[i]));
    for (int b = 0; b < 3; b++)
      if (log_cycle(busy_dies[b], from[busy_dies[b]], LOG_PROGRAM, busy_rows[b]) >= 0)
        fail($sformatf("the rejected %s reached its die", desc_name(busy[b])));

    // Read back the busy slots' own rows and slot 4's, one on each channel
    foreach (checked[i])
      op_read(dies[checked[i]], rows[checked[i]], firsts[checked[i]], 0, 0, 1'b0, slot);
    wait_quiet(10000, "reads of rows programmed behind a full order queue");
    program_wait_limit = 0;
    reject_latency_limit = 0;
  endtask

  // Core resets around the suspend point of a background program on die 3 of each channel, with a
  // host read queued to preempt it and a read of the next channel streaming. The top registers the
  // die's suspend event for the cycle after CMD 10h leaves, so the resets fall on the edges of the
  // last two data words, of CMD 10h and the one after. A stale event after the reset would name a
  // clear ceiling bit and show as a protocol error in STATUS.
  string suspend_reset_last = "";

  task automatic test_suspend_reset();
    int die;
    int from;
    int slot;
    int slot_other;
    int hits;
    bit [19:0] row;
    longint start;
    longint fall_cycle;
    watchdog_cycles = 40000;
    t_program = 500;
    preload_factory(2, 0, 0);
    for (int c = 0; c < channel_total; c++) begin
      die = c * 4 + 3;
      hits = 0;
      for (int shift = 1; shift <= 4; shift++) begin
        fork
          suspend_reset_status();
          begin
            // Background program with ceiling 1, and a host read at level 2 behind it
            op_read(((c + 1) % 4) * 4, 20'h00100, 0, 3, 1, 1'b0, slot_other);
            from = die_log[die].size();
            row = next_fresh_row(die);
            op_program(die, row, 0, 0, 0, 1, 1'b1, slot);
            wait_log(die, from, LOG_PROGRAM, row, 2000, "suspend reset");
            op_read(die, 20'h00101, 0, 0, 2, 1'b0, slot);

            // Reset on an edge after data word 265
            start = cycle;
            while (die3_words[c] < 265 && cycle - start < 1000)
              @(posedge core_clk);
            if (die3_words[c] < 265)
              fail($sformatf("suspend reset: die %0d took %0d data words in 1000 cycles", die, die3_words[c]));
            cycles(shift - 1);
            die3_confirm_cycle[c] = -1;
            fall_cycle = cycle + 1;
            core_reset_pulse(6);
            hits += die3_confirm_cycle[c] == fall_cycle;
            suspend_reset_last = $sformatf("a core reset %0d edges after data word 265 of a background program on die %0d",
                                           shift, die);
          end
        join
      end
      if (hits != 1)
        fail($sformatf("suspend reset: %0d core resets fell in the cycle after the CMD 10h of die %0d, expected one",
                       hits, die));

      // The die's next background program runs to its end, and a read returns its data
      fork
        suspend_reset_status();
        begin
          row = next_fresh_row(die);
          op_program(die, row, 0, 0, 0, 1, 1'b1, slot);
          run_and_wait(slot, 4000, "first program after the suspend resets");
        end
      join
      suspend_reset_last = "";
      op_read(die, row, 0, 0, 0, 1'b0, slot);
      wait_quiet(10000, "read after the suspend resets");
      csr_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "no protocol error after the suspend resets");
      csr_expect(REG_CEILING_LO, 32'h0, 32'hFFFF_FFFF, "no ceiling held after the suspend resets");
      csr_expect(REG_CEILING_HI, 32'h0, 32'hFFFF_FFFF, "no ceiling held after the suspend resets");
    end
  endtask

  // STATUS read in the first reg_clk cycle after the last core reset. An error is cleared once
  // reported, so that the next reset is judged alone.
  task automatic suspend_reset_status();
    bit [31:0] data;
    csr_read(REG_STATUS, data);
    if (data != 32'h0) begin
      fail($sformatf("STATUS reads %08h after %s", data, suspend_reset_last == "" ? "the previous die's program" :
                     suspend_reset_last));
      csr_write_reg(REG_STATUS, data);
    end
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "preempt": test_preempt();
      "remainders": test_remainders();
      "queue": test_queue();
      "order": test_order();
      "slots": test_slots();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "registers": test_registers();
      "errors": test_errors();
      "mix": test_mix();
      "catchup": test_catchup();
      "reads_order": test_reads_order();
      "busy_slot": test_busy_slot();
      "program_intake": test_program_intake();
      "absent_read": test_absent_read();
      "reset_csr": test_reset_csr();
      "program_backlog": test_program_backlog();
      "ceiling_fields": test_ceiling_fields();
      "rejected_data": test_rejected_data();
      "full_order_queue": test_full_order_queue();
      "suspend_reset": test_suspend_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Bench defaults, a core reset and empty flash between two tests of one run
  task automatic between_tests(input string name);
    longint start;
    core_reset_pulse(8);
    start = cycle;
    while (!nand_idle() && cycle - start < 20000)
      @(posedge core_clk);
    cycles(20);
    t_read = 300;
    t_program = 1500;
    t_erase = 2000;
    t_suspend = 20;
    cmd_gap_percent = 0;
    wr_gap_percent = 0;
    rd_ready_percent = 100;
    sts_ready_percent = 100;
    early_write = 1'b0;
    hold_through_reset = 1'b0;
    wr_burst_min = 0;
    wr_burst_max = 0;
    dec_ready_percent = 100;
    dec_hold_low = 0;
    dec_hold_high = 0;
    dec_holding = 1'b0;
    dec_latency_min = 2;
    dec_latency_max = 10;
    dec_gap_percent = 0;
    dec_reorder = 1'b0;
    for (int c = 0; c < channel_total; c++)
      phy_ready_percent[c] = 100;
    for (int g = 0; g < die_total; g++) begin
      fail_next[g] = 1'b0;
      readable[g].delete();
    end
    suspend_enabled = 1'b1;
    reject_latency_limit = 0;
    program_wait_limit = 0;
    traffic_outstanding_limit = 10;
    order_count = 12;
    expect_image.delete();
    factory_image.delete();
    flash_index.delete();
    flash_used = 0;
    error_plan.delete();
    test_start_cycle = cycle;
    $display("next test %s at cycle %0d", name, cycle);
  endtask

  initial begin
    for (int s = 0; s < slot_total; s++) begin
      slot_active[s] = 1'b0;
      slot_desc[s] = '0;
      slot_job_desc[s] = '0;
      slot_job_early[s] = 1'b0;
      slot_submit_generation[s] = 0;
      slot_accept_cycle[s] = 0;
      slot_expect_fail[s] = 1'b0;
      pending_expect_fail[s] = 1'b0;
      slot_next_sector[s] = 0;
      slot_generation[s] = 0;
      slot_makes_readable[s] = 1'b0;
      slot_readable_die[s] = 0;
      reject_taken_last[s] = 0;
      reject_latency_last[s] = 0;
      reject_overdue[s] = -1;
      for (int k = 0; k < sector_total; k++) begin
        slot_content[s][k] = '0;
        slot_errors[s][k] = 0;
      end
    end
    for (int g = 0; g < die_total; g++) begin
      fresh_row[g] = 'h20000 + g * 'h1000;
      scratch_block[g] = 'h3C00 + g * 16;
      fail_next[g] = 1'b0;
    end
    for (int e = 0; e < return_total; e++) begin
      return_used[e] = 1'b0;
      return_tag[e] = '0;
      return_uncorrectable[e] = 1'b0;
      return_stale[e] = 1'b0;
      return_due[e] = 0;
      return_order[e] = 0;
      return_where[e] = '0;
    end
    for (int t = 0; t < tag_total; t++)
      tags_in_decoder[t] = 0;
    reset_slot_pools();

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_phy = $test$plusargs("trace");
    rng_seed(seed);
    bch_init();
    for (int i = 0; i < 16384; i++)
      reference_vectors[i] = '0;
    $readmemh("tests/cases/ecc_vectors.hex", reference_vectors);
    check_reference_vectors(reference_vectors);
    $display("test %s seed %0d, core_clk %0.3f ns", test_name, seed, core_period);

    // Power-on reset of both domains. The resets fall after time zero, so that the asynchronous
    // resets act at once on registers that start at random values. A simulator applies an
    // asynchronous reset on its falling edge, and the partitions' reset comes from a register of
    // the top: one that starts low never falls, and the partitions' registers keep their random
    // values up to the first clock edge, where their assertions read them. Test mode passes the
    // reset pin to every register at first, so that the fall reaches all of them; it goes off
    // while the reset is held, before any clock edge.
    #0.1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #0.1;
    test_mode = 1'b0;
    repeat (12) @(posedge core_clk);
    #(core_period * 0.45);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    repeat (12) @(posedge core_clk);

    // A comma-separated list runs its tests in turn, with a core reset between them
    begin
      string remaining;
      bit first;
      int unsigned errors_before;
      remaining = test_name;
      first = 1'b1;
      while (remaining.len() > 0) begin
        int comma;
        string name;
        comma = -1;
        for (int i = remaining.len() - 1; i >= 0; i--)
          if (remaining[i] == ",")
            comma = i;
        name = (comma < 0) ? remaining : remaining.substr(0, comma - 1);
        remaining = (comma < 0) ? "" : remaining.substr(comma + 1, remaining.len() - 1);
        if (!first)
          between_tests(name);
        first = 1'b0;
        errors_before = errors;
        run_test(name);
        if (name != test_name)
          $display("test %s: %0d errors", name, errors - errors_before);
      end
    end
    finish_run();
  end

endmodule
