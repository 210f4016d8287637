// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real SCAN_PERIOD = 10.0;
  localparam int EXTRA_BITS = 64;

  logic         scan_clk = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;
  logic [575:0] lnk_tx_data;
  logic         lnk_tx_valid;
  logic         lnk_rx_ready;
  logic         hst_dn_ready;
  logic [127:0] hst_up_data;
  logic         hst_up_valid;
  logic         hst_reg_ack;
  logic [31:0]  hst_reg_rdata;

  // Hold the block in shift with every functional input quiet
  velourite_llx u_dut (
    .core_clk     (1'b0),
    .lnk_clk      (1'b0),
    .hst_clk      (1'b0),
    .scan_clk     (scan_clk),
    .core_rst_n   (1'b1),
    .lnk_rst_n    (1'b1),
    .hst_rst_n    (1'b1),
    .lnk_tx_data  (lnk_tx_data),
    .lnk_tx_valid (lnk_tx_valid),
    .lnk_tx_ready (1'b0),
    .lnk_rx_data  (576'b0),
    .lnk_rx_valid (1'b0),
    .lnk_rx_ready (lnk_rx_ready),
    .hst_dn_data  (128'b0),
    .hst_dn_valid (1'b0),
    .hst_dn_ready (hst_dn_ready),
    .hst_up_data  (hst_up_data),
    .hst_up_valid (hst_up_valid),
    .hst_up_ready (1'b0),
    .hst_reg_req  (1'b0),
    .hst_reg_write(1'b0),
    .hst_reg_addr (12'b0),
    .hst_reg_wdata(32'b0),
    .hst_reg_ack  (hst_reg_ack),
    .hst_reg_rdata(hst_reg_rdata),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  bit sent [CHAIN_COUNT][$];
  int checked [CHAIN_COUNT];
  int wrong [CHAIN_COUNT];

  initial begin
    int longest;
    int cycles;
    int failures;

    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
      checked[chain] = 0;
      wrong[chain] = 0;
    end
    cycles = longest + EXTRA_BITS;
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAIN_COUNT, longest, cycles);

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      // Drive new bits while the clock is low
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        bit value;
        value = 1'($urandom);
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end

      // Compare each chain once it is full
      @(posedge scan_clk);
      #(SCAN_PERIOD / 4);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        logic expected;
        if (cycle < CHAIN_LENGTH[chain]) begin
          continue;
        end
        expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (wrong[chain] == 0) begin
            $display("scan shift: chain %0d gives %b for %b at cycle %0d", chain, scan_out[chain], expected, cycle);
          end
          wrong[chain]++;
        end
      end
      if (cycle % 500 == 0) begin
        $display("scan shift: %0d of %0d cycles", cycle, cycles);
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %0d bits checked, %0d wrong", chain, CHAIN_LENGTH[chain], checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] < EXTRA_BITS) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("FAIL: scan shift, %0d of %0d chains wrong", failures, CHAIN_COUNT);
    end else begin
      $display("PASS: scan shift, %0d chains", CHAIN_COUNT);
    end
    $finish;
  end

endmodule
