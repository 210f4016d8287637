// InitFC repeat test of Velourite-LLX

`timescale 1ns/1ps

module initfc_repeat_tb;
  import llx_pkg::*;
  import llx_ref_pkg::*;

  localparam int BURST_TLPS = 8;
  localparam int REPEAT_CYCLES = 1024;
  localparam int REPEAT_SLACK = 32;
  localparam real LINK_UP_NS = 300.0;
  localparam int KIND_LSB = DATA_BITS + SB_DLLP_LSB + 24;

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

  logic         far_tx_valid;
  logic         drop_now;
  logic [7:0]   tx_kind;
  logic         tx_initfc;
  logic         tx_phase;
  logic [1:0]   tx_type;

  logic         seen_valid;
  logic [11:0]  seen_seq;
  header_t      seen_header;
  payload_t     seen_payload;

  int failures = 0;
  int counters[16];

  // InitFC of the block still to drop at the far end, by phase and type
  int drops[2][3];
  int dropped = 0;

  // the block's InitFC as they leave, by phase
  int sent[2][3];
  int rounds[2];
  int next_type[2];
  real last_sent[2];
  real longest_gap = 0.0;
  real shortest_gap = 0.0;
  bit verbose = 1;
  bit tlp_sent = 0;
  bit far_init1_sent = 0;
  logic [2:0] far_init1_types = '0;

  // an InitFC2 taken by the far end, for its FC_INIT1 record
  bit far_took_init2 = 0;
  logic [1:0] far_took_type = '0;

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

  // The far end's receiver drops a chosen InitFC as it would one with a bad
  // CRC. The beat is withheld from the partner, because the partner fails on
  // any bad CRC. During initialization a beat carries no TLP.
  assign far_tx_valid = lnk_tx_valid && !drop_now;

  assign tx_kind = beat_kind(lnk_tx_data);
  assign tx_initfc = lnk_tx_data[DATA_BITS + SB_DLLP_VALID] && initfc_kind(tx_kind);
  assign tx_phase = tx_kind[7];
  assign tx_type = tx_kind[5:4];

  always_comb begin
    drop_now = 1'b0;
    if (lnk_tx_valid && tx_initfc && !lnk_tx_data[DATA_BITS + SB_TLP_VALID]) drop_now = drops[tx_phase][tx_type] > 0;
  end

  llx_link_partner u_partner (
    .lnk_clk     (lnk_clk),
    .lnk_rst_n   (lnk_rst_n),
    .tx_data     (lnk_tx_data),
    .tx_valid    (far_tx_valid),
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

  function automatic logic [7:0] beat_kind(logic [575:0] beat);
    return beat[KIND_LSB +: 8];
  endfunction

  function automatic bit initfc_kind(logic [7:0] kind);
    return kind[6] && kind[3:0] == 4'h0 && kind[5:4] != 2'd3;
  endfunction

  function automatic string initfc_name(logic [7:0] kind);
    string types[3] = '{"P", "NP", "Cpl"};
    return $sformatf("InitFC%0d %s", kind[7] ? 2 : 1, types[kind[5:4]]);
  endfunction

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
    if (failures <= 10) $display("initfc_repeat: FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void expect_equal(string what, longint seen, longint expected);
    if (seen != expected) fail($sformatf("%s is %0d, expected %0d", what, seen, expected));
  endfunction

  function automatic void expect_at_least(string what, longint seen, longint least);
    if (seen < least) fail($sformatf("%s is %0d, expected at least %0d", what, seen, least));
  endfunction

  function automatic real cycles(real nanoseconds);
    return nanoseconds / core_period;
  endfunction

  // Forget what the block sent, as at a link reset.
  function automatic void monitor_clear();
    for (int phase = 0; phase < 2; phase++) begin
      for (int t = 0; t < 3; t++) sent[phase][t] = 0;
      rounds[phase] = 0;
      next_type[phase] = 0;
      last_sent[phase] = -1.0;
    end
    tlp_sent = 0;
    far_init1_sent = 0;
    far_init1_types = '0;
  endfunction

  // Check each InitFC that the block sends: the three types in turn, each
  // phase's round repeated at the stated interval, no InitFC2 before the far
  // end's InitFC1, no InitFC1 after an InitFC2 and no InitFC after a TLP.
  function automatic void observe_initfc(logic [7:0] kind, bit lost);
    int phase;
    int turn;
    real gap;
    phase = kind[7];
    turn = kind[5:4];
    if (tlp_sent) fail($sformatf("%s after a TLP", initfc_name(kind)));
    if (phase == 0 && rounds[1] != 0) fail($sformatf("%s after an InitFC2", initfc_name(kind)));
    if (phase == 1 && !far_init1_sent) fail($sformatf("%s before the far end sent InitFC1 of every type", initfc_name(kind)));
    if (turn != next_type[phase]) fail($sformatf("%s out of turn", initfc_name(kind)));
    next_type[phase] = (turn + 1) % 3;
    if (turn == 0) begin
      if (last_sent[phase] >= 0.0) begin
        gap = cycles($realtime - last_sent[phase]);
        if (gap > longest_gap) longest_gap = gap;
        if (gap < shortest_gap || shortest_gap == 0.0) shortest_gap = gap;
        if (gap > REPEAT_CYCLES + REPEAT_SLACK || gap < REPEAT_CYCLES - REPEAT_SLACK)
          fail($sformatf("InitFC%0d repeated %0.0f core cycles after the last, expected %0d to %0d",
                         phase + 1, gap, REPEAT_CYCLES - REPEAT_SLACK, REPEAT_CYCLES + REPEAT_SLACK));
      end
      rounds[phase]++;
      if ((verbose && rounds[phase] <= 8) || lost)
        $display("initfc_repeat: %0.3f ns: InitFC%0d round %0d begins%s", $realtime, phase + 1, rounds[phase],
                 lost ? ", its P dropped at the far end" : "");
    end else if (lost && verbose) begin
      $display("initfc_repeat: %0.3f ns: %s of round %0d dropped at the far end", $realtime, initfc_name(kind),
               rounds[phase]);
    end
    if (turn == 2) last_sent[phase] = $realtime;
    sent[phase][turn]++;
  endfunction

  // watch both directions at the ports, and drop what is chosen
  always @(posedge lnk_clk) begin
    far_took_init2 <= 1'b0;
    if (lnk_rst_n && lnk_tx_valid && lnk_tx_ready) begin
      if (lnk_tx_data[DATA_BITS + SB_TLP_VALID]) tlp_sent = 1;
      if (tx_initfc) begin
        observe_initfc(tx_kind, drop_now);
        if (drop_now) begin
          drops[tx_phase][tx_type] <= drops[tx_phase][tx_type] - 1;
          dropped++;
        end else if (tx_phase) begin
          far_took_init2 <= 1'b1;
          far_took_type <= tx_type;
        end
      end
    end
    if (lnk_rst_n && lnk_rx_valid && lnk_rx_ready && lnk_rx_data[DATA_BITS + SB_DLLP_VALID]
        && beat_kind(lnk_rx_data) inside {DLLP_INITFC1_P, DLLP_INITFC1_NP, DLLP_INITFC1_CPL}) begin
      far_init1_types[lnk_rx_data[KIND_LSB + 4 +: 2]] = 1'b1;
      if (far_init1_types == 3'b111) far_init1_sent = 1;
    end
  end

  // The far end in FC_INIT1 records an InitFC2 as it would an InitFC1 of the
  // same type, as the base specification requires. The partner does so only
  // for InitFC1, so its record is set here, between its clock edges.
  always @(negedge lnk_clk) begin
    if (far_took_init2 && int'(u_partner.state) == 1) u_partner.init1_seen[far_took_type] = 1'b1;
  end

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

  // Load the drops from three digits, P, NP and Cpl.
  task automatic load_drops(int phase, string digits);
    if (digits.len() != 3) begin
      fail($sformatf("drop counts '%s' are not three digits", digits));
      return;
    end
    for (int t = 0; t < 3; t++) drops[phase][t] = digits.substr(t, t).atoi();
  endtask

  // Poll STATUS until DL_ACTIVE, and check the InitFC repeat while it is 0.
  task automatic wait_link_up(real start, real limit, output bit up, output real taken);
    logic [31:0] status;
    int phase;
    up = 0;
    do begin
      read_register(REG_STATUS, status);
      up = status[0];
    end while (!up && $realtime - start < limit);
    taken = $realtime - start;
    if (up) return;
    phase = (rounds[1] != 0) ? 1 : 0;
    fail($sformatf("DL_Active not reached within %0.0f ns (STATUS %h): %0d InitFC1 and %0d InitFC2 rounds sent, the last InitFC%0d %0.0f core cycles ago",
                   limit, status, rounds[0], rounds[1], phase + 1, cycles($realtime - last_sent[phase])));
  endtask

  task automatic wait_first_round(real start);
    while (sent[0][2] == 0 && $realtime - start < 2000) #1;
    if (sent[0][2] == 0) fail("no InitFC1 round sent within 2000 ns");
  endtask

  initial begin
    string text;
    string drop1;
    string drop2;
    int intervals;
    int far_end_wait;
    int relink_wait;
    int least_rounds;
    int tries;
    int far_end_step;
    int wait_cycles;
    real slowest;
    int repeated;
    int total;
    bit up;
    real limit;
    real start;
    real taken;
    logic [31:0] value;
    logic [31:0] status;
    descriptor_t d;

    drop1 = "000";
    drop2 = "000";
    intervals = 2;
    far_end_wait = 0;
    relink_wait = 0;
    tries = 1;
    far_end_step = 0;
    slowest = 0.0;
    repeated = 0;
    if ($value$plusargs("period_ns=%s", text)) core_period = text.atoreal();
    if ($value$plusargs("drop1=%s", drop1)) ;
    if ($value$plusargs("drop2=%s", drop2)) ;
    if ($value$plusargs("intervals=%d", intervals)) ;
    if ($value$plusargs("far_end_wait=%d", far_end_wait)) ;
    if ($value$plusargs("relink_wait=%d", relink_wait)) ;
    if ($value$plusargs("far_end_step=%d", far_end_step)) ;
    if ($value$plusargs("far_end_tries=%d", tries)) ;
    limit = intervals * (REPEAT_CYCLES + REPEAT_SLACK) * core_period + LINK_UP_NS;
    $display("initfc_repeat: core period %0.4f ns, InitFC1 drops %s, InitFC2 drops %s (P NP Cpl), far end %0d core cycles late in %0d tries %0d apart, link reset %0d core cycles into DL_INIT2, link up within %0d repeat intervals (%0.0f ns)",
             core_period, drop1, drop2, far_end_wait, tries, far_end_step, relink_wait, intervals, limit);
    monitor_clear();
    load_drops(0, drop1);
    load_drops(1, drop2);

    // clocks and resets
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
    if (far_end_wait == 0) u_partner.enabled = 1;
    $display("initfc_repeat: %0.3f ns: CONTROL.LINK_ENABLE written 1", $realtime);
    write_register(REG_CONTROL, 32'h1);
    start = $realtime;

    // a link reset while DL_INIT2 waits for its repeat, then the same drops again
    if (relink_wait > 0) begin
      while (sent[1][2] == 0 && $realtime - start < 2000) #1;
      if (sent[1][2] == 0) fail("no InitFC2 round sent before the link reset");
      #(relink_wait * core_period);
      read_register(REG_STATUS, status);
      $display("initfc_repeat: %0.3f ns: link reset with STATUS %h, %0d InitFC2 rounds sent", $realtime, status, rounds[1]);
      lnk_rst_n = 1'b0;
      #20;
      monitor_clear();
      load_drops(0, drop1);
      load_drops(1, drop2);
      lnk_rst_n = 1'b1;
      start = $realtime;
    end

    // A far end that starts late, far_end_wait core cycles after the block's
    // first InitFC1 round. Further tries start from a link reset, each one
    // far_end_step cycles later, to sweep the start across a repeat.
    for (int attempt = 0; attempt < tries; attempt++) begin
      verbose = attempt < 3 || attempt == tries - 1;
      if (attempt > 0) begin
        u_partner.enabled = 0;
        lnk_rst_n = 1'b0;
        #20;
        monitor_clear();
        load_drops(0, drop1);
        load_drops(1, drop2);
        lnk_rst_n = 1'b1;
        start = $realtime;
      end
      if (far_end_wait > 0) begin
        wait_first_round(start);
        wait_cycles = far_end_wait + attempt * far_end_step;
        #(wait_cycles * core_period - ($realtime - last_sent[0]));
        least_rounds = 1 + wait_cycles / (REPEAT_CYCLES + REPEAT_SLACK);
        if (verbose)
          $display("initfc_repeat: %0.3f ns: far end starts %0d core cycles after the first InitFC1 round, after %0d InitFC1 and %0d InitFC2 rounds",
                   $realtime, wait_cycles, rounds[0], rounds[1]);
        expect_at_least("InitFC1 rounds before the far end starts", rounds[0], least_rounds);
        expect_equal("InitFC2 rounds before the far end starts", rounds[1], 0);
        u_partner.enabled = 1;
        start = $realtime;
      end

      // the link must come up within the stated repeat intervals
      wait_link_up(start, limit, up, taken);
      if (!up) break;
      if (verbose)
        $display("initfc_repeat: %0.3f ns: DL_Active %0.0f ns (%0.2f repeat intervals) after the start, %0d InitFC1 and %0d InitFC2 rounds sent",
                 $realtime, taken, cycles(taken) / REPEAT_CYCLES, rounds[0], rounds[1]);
      if (taken > slowest) slowest = taken;
      if (rounds[0] > 1) repeated++;
      if (rounds[0] == 0 || rounds[1] == 0) fail("DL_Active without an InitFC round of each phase");
      for (int phase = 0; phase < 2; phase++)
        for (int t = 0; t < 3; t++)
          if (drops[phase][t] != 0) fail($sformatf("%0d InitFC%0d drops of type %0d left unused", drops[phase][t], phase + 1, t));
    end
    if (tries > 1)
      $display("initfc_repeat: %0d of %0d tries repeated InitFC1 before DL_INIT2", repeated, tries);

    if (up) begin
      // traffic after initialization, stream 0 alone
      for (int k = 0; k < 16; k++) write_register(REG_COUNTER_BASE + 12'(4 * k), 32'hFFFF_FFFF);
      write_register(REG_STREAM_ENABLE, 32'h1);
      write_register(REG_CONTROL, 32'h7);
      d = '0;
      d.stream = 4'd0;
      d.kinds = {MWR, MRD, MWR, MWR};
      d.len_min = 7'd1;
      d.len_max = 7'd16;
      d.seed = 32'h1F2C_0001;
      d.addr_base = 32'h4000_0000;
      d.addr_mask = 16'hFFFF;
      d.count = 16'(BURST_TLPS);
      u_scoreboard.load(d);
      u_host.download(descriptor_word(d));
      total = BURST_TLPS;
      wait_matched(total, 5000, "traffic");
      wait_idle(5000, "traffic");
      write_register(REG_CONTROL, 32'h5);
      wait_idle(5000, "end");

      // counters against the far end
      for (int k = 0; k < 16; k++) begin
        read_register(REG_COUNTER_BASE + 12'(4 * k), value);
        counters[k] = int'(value);
      end
      expect_equal("TLPs matched", u_scoreboard.matched, BURST_TLPS);
      expect_equal("COUNTER[0] TLPs sent", counters[0], u_partner.accepted);
      for (int k = 8; k < 16; k++) expect_equal($sformatf("COUNTER[%0d]", k), counters[k], 0);
      expect_equal("link-ups at the far end", u_partner.link_ups, tries);
      read_register(REG_STATUS, status);
      if ((status & 32'h3F) != 32'h21) fail($sformatf("STATUS %h at the end, expected %h under mask 3f", status, 32'h21));
    end

    $display("initfc_repeat: core period %0.4f ns: %0d InitFC dropped, %0d InitFC1 and %0d InitFC2 rounds, repeat gaps %0.0f to %0.0f core cycles, DL_Active %s after %0.0f ns at most, %0d TLPs matched",
             core_period, dropped, rounds[0], rounds[1], shortest_gap, longest_gap, up ? "reached" : "not reached", up ? slowest : taken,
             u_scoreboard.matched);
    total = failures + u_partner.failures + u_host.failures + u_scoreboard.failures;
    if (total == 0) $display("initfc_repeat: PASS");
    else $display("initfc_repeat: FAIL, %0d checks failed", total);
    $finish;
  end

  initial begin
    #200000;
    $display("initfc_repeat: FAIL, watchdog at 200000 ns");
    $finish;
  end

endmodule
