// Four-state run of the top: no control output or register may be unknown once reset has acted
`timescale 1ns/1ps
module fseq_xsim_tb;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic host_cmd_valid = 1'b0;
  logic [63:0] host_cmd_data = '0;
  logic host_wr_valid = 1'b0;
  logic [63:0] host_wr_data = '0;
  logic host_rd_ready = 1'b1;
  logic host_sts_ready = 1'b1;
  logic dec_tx_ready = 1'b1;
  logic dec_rx_valid = 1'b0;
  logic phy_tx_ready = 1'b1;
  logic [3:0] phy_rb_n = 4'hF;

  wire [7:0] scan_out;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire host_cmd_ready;
  wire host_wr_ready;
  wire host_rd_valid;
  wire [63:0] host_rd_data;
  wire [5:0] host_rd_slot;
  wire [3:0] host_rd_sector;
  wire host_rd_last;
  wire host_sts_valid;
  wire [63:0] host_sts_data;
  wire dec_tx_valid;
  wire [63:0] dec_tx_data;
  wire [3:0] dec_tx_tag;
  wire dec_tx_last;
  wire dec_rx_ready;
  wire [3:0] phy_tx_valid;
  wire [1:0] phy_tx_kind [4];
  wire [31:0] phy_tx_data [4];
  wire [3:0] phy_ce_n [4];

  fseq_top dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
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
    .dec_rx_data(64'h0),
    .dec_rx_tag(4'h0),
    .dec_rx_last(1'b0),
    .dec_rx_uncorrectable(1'b0),
    .ch0_phy_tx_valid(phy_tx_valid[0]),
    .ch0_phy_tx_ready(phy_tx_ready),
    .ch0_phy_tx_kind(phy_tx_kind[0]),
    .ch0_phy_tx_data(phy_tx_data[0]),
    .ch0_phy_rx_valid(1'b0),
    .ch0_phy_rx_data(32'h0),
    .ch0_phy_ce_n(phy_ce_n[0]),
    .ch0_phy_rb_n(phy_rb_n),
    .ch1_phy_tx_valid(phy_tx_valid[1]),
    .ch1_phy_tx_ready(phy_tx_ready),
    .ch1_phy_tx_kind(phy_tx_kind[1]),
    .ch1_phy_tx_data(phy_tx_data[1]),
    .ch1_phy_rx_valid(1'b0),
    .ch1_phy_rx_data(32'h0),
    .ch1_phy_ce_n(phy_ce_n[1]),
    .ch1_phy_rb_n(phy_rb_n),
    .ch2_phy_tx_valid(phy_tx_valid[2]),
    .ch2_phy_tx_ready(phy_tx_ready),
    .ch2_phy_tx_kind(phy_tx_kind[2]),
    .ch2_phy_tx_data(phy_tx_data[2]),
    .ch2_phy_rx_valid(1'b0),
    .ch2_phy_rx_data(32'h0),
    .ch2_phy_ce_n(phy_ce_n[2]),
    .ch2_phy_rb_n(phy_rb_n),
    .ch3_phy_tx_valid(phy_tx_valid[3]),
    .ch3_phy_tx_ready(phy_tx_ready),
    .ch3_phy_tx_kind(phy_tx_kind[3]),
    .ch3_phy_tx_data(phy_tx_data[3]),
    .ch3_phy_rx_valid(1'b0),
    .ch3_phy_rx_data(32'h0),
    .ch3_phy_ce_n(phy_ce_n[3]),
    .ch3_phy_rb_n(phy_rb_n)
  );

  always #4.3475 core_clk = ~core_clk;
  always #20 reg_clk = ~reg_clk;

  // Control outputs, and the fields that a valid qualifies
  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;
  string first_unknown_note = "";

  function automatic void expect_known(input bit known, input string name);
    if (known)
      return;
    unknown++;
    if (unknown <= 20)
      $display("XSIM unknown %s at %0.1f ns", name, $realtime);
    if (first_unknown_note == "")
      first_unknown_note = {" (the first on ", name, ")"};
  endfunction

  int words_sent = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      words_sent += phy_tx_valid[1] === 1'b1 && phy_tx_ready;
      expect_known(!$isunknown(scan_out), "scan_out");
      expect_known(!$isunknown(csr_ack), "csr_ack");
      expect_known(!$isunknown(host_cmd_ready), "host_cmd_ready");
      expect_known(!$isunknown(host_wr_ready), "host_wr_ready");
      expect_known(!$isunknown(host_rd_valid), "host_rd_valid");
      expect_known(!$isunknown(host_sts_valid), "host_sts_valid");
      expect_known(!$isunknown(dec_tx_valid), "dec_tx_valid");
      expect_known(!$isunknown(dec_rx_ready), "dec_rx_ready");
      expect_known(!$isunknown(phy_tx_valid), "ch*_phy_tx_valid");
      for (int c = 0; c < 4; c++) begin
        expect_known(!$isunknown(phy_ce_n[c]), $sformatf("ch%0d_phy_ce_n", c));
        if (phy_tx_valid[c] === 1'b1)
          expect_known(!$isunknown(phy_tx_kind[c]), $sformatf("ch%0d_phy_tx_kind", c));
      end
      if (csr_ack === 1'b1)
        expect_known(!$isunknown(csr_rdata), "csr_rdata");
      if (host_rd_valid === 1'b1)
        expect_known(!$isunknown({host_rd_slot, host_rd_sector, host_rd_last}), "host_rd_slot, _sector, _last");
      if (dec_tx_valid === 1'b1)
        expect_known(!$isunknown({dec_tx_tag, dec_tx_last}), "dec_tx_tag, dec_tx_last");
    end
  end

  task automatic register_read(input bit [7:0] address, output logic [31:0] data);
    @(posedge reg_clk);
    csr_addr <= address;
    csr_write <= 1'b0;
    csr_req <= 1'b1;
    wait (csr_ack === 1'b1);
    @(posedge reg_clk);
    data = csr_rdata;
    csr_req <= 1'b0;
    wait (csr_ack === 1'b0);
  endtask

  // Every register and one unmapped address, with the reset values of the interface specification
  bit [7:0] register_address [9] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20};
  bit [31:0] register_reset [9] = '{32'h4653_4551, 32'h3, 32'h0, 32'h0, 32'h0, 32'hFFFF, 32'h0, 32'h0, 32'h0};
  int register_reads = 0;
  int register_wrong = 0;

  task automatic check_registers(input string when);
    logic [31:0] data;
    foreach (register_address[i]) begin
      register_read(register_address[i], data);
      register_reads++;
      if (data !== register_reset[i]) begin
        bit [31:0] unknown_bits;
        foreach (data[b])
          unknown_bits[b] = $isunknown(data[b]);
        register_wrong++;
        $display("XSIM register %02h reads %h %s (unknown bits %h), expected %h", register_address[i], data, when,
                 unknown_bits, register_reset[i]);
      end
    end
  endtask

  task automatic submit(input bit [63:0] descriptor);
    @(posedge core_clk);
    host_cmd_valid <= 1'b1;
    host_cmd_data <= descriptor;
    @(posedge core_clk);
    while (host_cmd_ready !== 1'b1)
      @(posedge core_clk);
    host_cmd_valid <= 1'b0;
  endtask

  initial begin
    // Both resets asserted on an edge, since a variable set at time zero may not wake the flops
    #1.0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    checking = 1'b1;
    repeat (10) @(posedge core_clk);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #2.0;
    core_rst_n = 1'b1;

    // Idle, then the registers and a host read of global die 5 that the dies never answer. The
    // read sends no status, so every register still holds its reset value at the end.
    repeat (40) @(posedge core_clk);
    check_registers("after reset");
    submit({20'h0, 4'h0, 4'h0, 20'h00100, 2'd1, 2'd1, 2'd0, 2'd2, 2'd0, 6'd9});
    repeat (300) @(posedge core_clk);
    check_registers("at the end");

    if (checked == 0 || register_reads == 0)
      $display("XSIM FAIL: nothing was checked");
    else if (unknown > 0 || register_wrong > 0)
      $display("XSIM FAIL: %0d unknown control values in %0d cycles%s, %0d of %0d register reads unknown or off their reset values",
               unknown, checked, first_unknown_note, register_wrong, register_reads);
    else
      $display("XSIM PASS: %0d cycles with every control output known, %0d words to channel 1, %0d register reads at their reset values",
               checked, words_sent, register_reads);
    $finish;
  end

  initial begin
    #100000;
    $display("XSIM FAIL: watchdog");
    $finish;
  end

endmodule
