// Far-end Ack delay test of Velourite-LLX (DR-29)
//
// The whole block with the bench's link partner, host model and scoreboard.
// Six bursts of four posted writes leave an idle link, and the far end sends
// each Ack ack_delay link cycles after it takes the first TLP that the Ack
// covers, so the replay timer starts with each burst's first TLP. The run
// checks the outcome that +expiries gives:
//   none  no replay timer expiry, no replay and no duplicate at the far end
//   some  at least one of each
// and that every TLP arrives in order, the other counters match the far
// end's, and the block ends idle.
// Plusargs: +period_ns=P (core period, 0.9009 by default), +ack_delay=N
// (link cycles, 360 by default), +replay_timeout=N (writes REPLAY_TIMEOUT;
// left at its reset value when absent), +expiries=none|some (required).

`timescale 1ns/1ps

module far_end_tb;
  import llx_pkg::*;
  import llx_ref_pkg::*;

  localparam int BURSTS = 6;
  localparam int BURST_TLPS = 4;

  real core_period = 0.9009;
  real lnk_period = 1.0;
  real hst_period = 2.0;
  logic core_clk = 1'b0;
  logic lnk_clk = 1'b0;
  logic hst_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic lnk_rst_n = 1'b0;
  logic hst_rst_n = 1'b0;

  logic [575:0] lnk_tx_data;
  logic         lnk_tx_valid;
  logic         lnk_tx_ready;
  logic [575:0] lnk_rx_data;
  logic         lnk_rx_valid;
  logic         lnk_rx_ready;
  logic [127:0] hst_dn_data;
  logic         hst_dn_valid;
  logic         hst_dn_ready;
  logic [127:0] hst_up_data;
  logic         hst_up_valid;
  logic         hst_up_ready;
  logic         hst_reg_req;
  logic         hst_reg_write;
  logic [11:0]  hst_reg_addr;
  logic [31:0]  hst_reg_wdata;
  logic         hst_reg_ack;
  logic [31:0]  hst_reg_rdata;
  logic [23:0]  scan_out;

  logic         seen_valid;
  logic [11:0]  seen_seq;
  header_t      seen_header;
  payload_t     seen_payload;

  int failures = 0;
  int counters[16];

  velourite_llx dut (
    .core_clk     (core_clk),
    .lnk_clk      (lnk_clk),
    .hst_clk      (hst_clk),
    .scan_clk     (1'b0),
    .core_rst_n   (core_rst_n),
    .lnk_rst_n    (lnk_rst_n),
    .hst_rst_n    (hst_rst_n),
    .lnk_tx_data  (lnk_tx_data),
    .lnk_tx_valid (lnk_tx_valid),
    .lnk_tx_ready (lnk_tx_ready),
    .lnk_rx_data  (lnk_rx_data),
    .lnk_rx_valid (lnk_rx_valid),
    .lnk_rx_ready (lnk_rx_ready),
    .hst_dn_data  (hst_dn_data),
    .hst_dn_valid (hst_dn_valid),
    .hst_dn_ready (hst_dn_ready),
    .hst_up_data  (hst_up_data),
    .hst_up_valid (hst_up_valid),
    .hst_up_ready (hst_up_ready),
    .hst_reg_req  (hst_reg_req),
    .hst_reg_write(hst_reg_write),
    .hst_reg_addr (hst_reg_addr),
    .hst_reg_wdata(hst_reg_wdata),
    .hst_reg_ack  (hst_reg_ack),
    .hst_reg_rdata(hst_reg_rdata),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (24'h0),
    .scan_out     (scan_out)
  );

  llx_link_partner u_partner (
    .lnk_clk     (lnk_clk),
    .lnk_rst_n   (lnk_rst_n),
    .tx_data     (lnk_tx_data),
    .tx_valid    (lnk_tx_valid),
    .tx_ready    (lnk_tx_ready),
    .rx_data     (lnk_rx_data),
    .rx_valid    (lnk_rx_valid),
    .rx_ready    (lnk_rx_ready),
    .seen_valid  (seen_valid),
    .seen_seq    (seen_seq),
    .seen_header (seen_header),
    .seen_payload(seen_payload)
  );

  llx_host_model u_host (
    .hst_clk   (hst_clk),
    .hst_rst_n (hst_rst_n),
    .core_rst_n(core_rst_n),
    .dn_data  (hst_dn_data),
    .dn_valid (hst_dn_valid),
    .dn_ready (hst_dn_ready),
    .up_data  (hst_up_data),
    .up_valid (hst_up_valid),
    .up_ready (hst_up_ready),
    .reg_req  (hst_reg_req),
    .reg_write(hst_reg_write),
    .reg_addr (hst_reg_addr),
    .reg_wdata(hst_reg_wdata),
    .reg_ack  (hst_reg_ack),
    .reg_rdata(hst_reg_rdata)
  );

  llx_scoreboard u_scoreboard (
    .clk         (lnk_clk),
    .seen_valid  (seen_valid),
    .seen_seq    (seen_seq),
    .seen_header (seen_header),
    .seen_payload(seen_payload)
  );

  // each edge at its exact time, so that the average period is the one asked
  task automatic run_clock(ref logic clk, input real offset, input real period);
    longint edges;
    real start;
    edges = 0;
    start = $realtime + offset;
    forever begin
      #(start + edges * period / 2 - $realtime);
      clk = ~clk;
      edges++;
    end
  endtask

  function automatic void fail(string message);
    failures++;
    if (failures <= 10) $display("far_end: FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void expect_equal(string what, longint seen, longint expected);
    if (seen != expected) fail($sformatf("%s is %0d, expected %0d", what, seen, expected));
  endfunction

  function automatic void expect_at_least(string what, longint seen, longint least);
    if (seen < least) fail($sformatf("%s is %0d, expected at least %0d", what, seen, least));
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    u_host.request_kind = 0;
    u_host.request_write = 1'b1;
    u_host.request_address = address;
    u_host.request_data = data;
    u_host.request = 1;
    while (u_host.request) @(posedge hst_clk);
    if (!u_host.response_done) fail($sformatf("write of %h to %h not completed", data, address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    u_host.request_kind = 0;
    u_host.request_write = 1'b0;
    u_host.request_address = address;
    u_host.request_data = 32'h0;
    u_host.request = 1;
    while (u_host.request) @(posedge hst_clk);
    data = u_host.response_data;
    if (!u_host.response_done) fail($sformatf("read of %h not completed", address));
  endtask

  // Wait until the far end has nothing to send and STATUS reads IDLE with no
  // replay and no error.
  task automatic wait_idle(real timeout, string what);
    logic [31:0] status;
    real start;
    start = $realtime;
    forever begin
      if (u_partner.quiet()) begin
        read_register(REG_STATUS, status);
        if (status[5] && !status[4] && !status[3]) return;
      end
      if ($realtime - start > timeout) begin
        read_register(REG_STATUS, status);
        fail($sformatf("%s: not idle after %0.0f ns (STATUS %h)", what, timeout, status));
        return;
      end
      #50;
    end
  endtask

  task automatic wait_matched(int total, real timeout, string what);
    real start;
    start = $realtime;
    while (u_scoreboard.matched < total) begin
      #20;
      if ($realtime - start > timeout) begin
        fail($sformatf("%s: %0d of %0d TLPs arrived", what, u_scoreboard.matched, total));
        return;
      end
    end
  endtask

  initial begin
    string text;
    string expected;
    int delay;
    int timeout_cycles;
    int total;
    int errors;
    logic [31:0] value;
    logic [31:0] status;
    descriptor_t d;

    delay = 360;
    expected = "";
    if ($value$plusargs("period_ns=%s", text)) core_period = text.atoreal();
    if ($value$plusargs("ack_delay=%d", delay)) ;
    if ($value$plusargs("expiries=%s", expected)) ;
    $display("far_end: core period %0.4f ns, link period %0.4f ns", core_period, lnk_period);
    if (!(expected inside {"none", "some"})) begin
      $display("far_end: FAIL, +expiries=none or +expiries=some is required, not '%s'", expected);
      $finish;
    end

    // clocks, resets and the link
    fork
      run_clock(core_clk, 0.05, core_period);
      run_clock(lnk_clk, 0.3, lnk_period);
      run_clock(hst_clk, 0.7, hst_period);
    join_none
    #100.017;
    hst_rst_n = 1'b1;
    #3;
    lnk_rst_n = 1'b1;
    #3;
    core_rst_n = 1'b1;
    #60;
    u_partner.init_header[0] = 32;
    u_partner.init_data[0] = 512;
    u_partner.init_header[1] = 16;
    u_partner.init_data[1] = 0;
    u_partner.init_header[2] = 32;
    u_partner.init_data[2] = 512;
    u_partner.enabled = 1;
    write_register(REG_CONTROL, 32'h1);
    do begin
      read_register(REG_STATUS, status);
      #20;
    end while (!status[0] && $realtime < 5000);
    if (!status[0]) fail("the link did not come up");
    if ($value$plusargs("replay_timeout=%d", timeout_cycles))
      write_register(REG_REPLAY_TIMEOUT, 32'(timeout_cycles));
    read_register(REG_REPLAY_TIMEOUT, value);
    u_partner.ack_delay = delay;
    for (int k = 0; k < 16; k++) write_register(REG_COUNTER_BASE + 12'(4 * k), 32'hFFFF_FFFF);

    // bursts from an idle link, stream 0 alone
    write_register(REG_STREAM_ENABLE, 32'h1);
    write_register(REG_CONTROL, 32'h7);
    total = 0;
    for (int b = 0; b < BURSTS; b++) begin
      d = '0;
      d.stream = 4'd0;
      d.kinds = {MWR, MWR, MWR, MWR};
      d.len_min = 7'd1;
      d.len_max = 7'd4;
      d.seed = 32'hFA2E_0001 + 32'(b);
      d.addr_base = 32'h4000_1F3C;
      d.addr_mask = 16'hFFFF;
      d.count = 16'(BURST_TLPS);
      u_scoreboard.load(d);
      u_host.download(descriptor_word(d));
      total += BURST_TLPS;
      wait_matched(total, 5000, $sformatf("burst %0d", b));
      wait_idle(5000, $sformatf("burst %0d", b));
    end
    write_register(REG_CONTROL, 32'h5);
    wait_idle(5000, "end");

    // counters against the far end
    for (int k = 0; k < 16; k++) begin
      read_register(REG_COUNTER_BASE + 12'(4 * k), value);
      counters[k] = int'(value);
    end
    read_register(REG_REPLAY_TIMEOUT, value);
    $display("far_end: core period %0.4f ns, Ack after %0d link cycles, REPLAY_TIMEOUT %0d cycles (%0.1f ns): %0d bursts, %0d timer expiries, %0d replays, %0d duplicates at the far end",
             core_period, delay, value, value * core_period, BURSTS, counters[7], counters[6], u_partner.duplicates);
    expect_equal("TLPs matched", u_scoreboard.matched, BURSTS * BURST_TLPS);
    expect_equal("COUNTER[0] TLPs sent", counters[0], u_partner.accepted);
    for (int k = 8; k < 16; k++) expect_equal($sformatf("COUNTER[%0d]", k), counters[k], 0);
    if (expected == "some") begin
      expect_at_least("COUNTER[7] replay timer expiries", counters[7], 1);
      expect_at_least("COUNTER[6] replays", counters[6], 1);
      expect_at_least("duplicates at the far end", u_partner.duplicates, 1);
    end else begin
      expect_equal("COUNTER[7] replay timer expiries", counters[7], 0);
      expect_equal("COUNTER[6] replays", counters[6], 0);
      expect_equal("duplicates at the far end", u_partner.duplicates, 0);
    end
    read_register(REG_STATUS, status);
    if ((status & 32'h3F) != 32'h21) fail($sformatf("STATUS %h at the end, expected %h under mask 3f", status, 32'h21));

    errors = failures + u_partner.failures + u_host.failures + u_scoreboard.failures;
    if (errors == 0) $display("far_end: PASS");
    else $display("far_end: FAIL, %0d checks failed", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("far_end: FAIL, watchdog at 200000 ns");
    $finish;
  end

endmodule
