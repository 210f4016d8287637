// Arbiter reserve test of Velourite-LLX

`timescale 1ns/1ps

module arbiter_reserve_tb;
  import llx_pkg::*;
  import llx_ref_pkg::*;

  localparam int STREAM0_TLPS = 12;
  localparam int QUEUE_ENTRIES = 128;
  localparam int TAG_LEAD = 24;
  localparam logic [63:0] HELD = 64'h7FFF_FFFF_FFFF_FFFF;

  real core_period = 0.9009;
  real lnk_period = 1.0;
  real hst_period = 2.0;
  real wait_limit = 40.0;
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

  string case_name = "";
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
    if (failures <= 10) $display("arbiter_reserve: FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void expect_equal(string what, longint seen, longint expected);
    if (seen != expected) fail($sformatf("%s is %0d, expected %0d", what, seen, expected));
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

  task automatic wait_downloads();
    real start;
    start = $realtime;
    while (!u_host.downloads_done()) begin
      #10;
      if ($realtime - start > 2000) begin
        fail("descriptor download stalled");
        return;
      end
    end
  endtask

  function automatic descriptor_t descriptor(int stream, logic [7:0] kind_set, int len_min, int len_max,
                                             int count, logic [31:0] seed);
    descriptor_t d;
    d = '0;
    d.stream = 4'(stream);
    d.kinds = kind_set;
    d.len_min = 7'(len_min);
    d.len_max = 7'(len_max);
    d.seed = seed;
    d.addr_base = 32'h4000_0000 + 32'(stream) * 32'h0100_0000 + 32'h0000_1F3C;
    d.addr_mask = 16'hFFFF;
    d.count = 16'(count);
    return d;
  endfunction

  // Port monitor. A trigger marks the time at which stream 0 became
  // eligible again, and its next TLP at the transmit port ends the wait.
  bit          trigger_on_update = 0;
  int          trigger_credit = 0;
  bit          trigger_on_echo = 0;
  bit          trigger_on_tag = 0;
  logic [9:0]  trigger_tag = '0;
  bit          armed = 0;
  real         armed_at = 0.0;
  int          armed_others = 0;
  bit          stuck = 0;
  int          stream0_sent = 0;
  int          stream0_limit = STREAM0_TLPS;
  logic [9:0]  stream0_last_tag = '0;
  int          others_sent = 0;
  int          tx_tlp_beats = 0;
  int          waits = 0;
  real         wait_sum = 0.0;
  real         wait_max = 0.0;
  real         wait_min = 1.0e9;
  int          others_max = 0;

  function automatic void arm();
    if (armed || stuck || stream0_sent >= stream0_limit) return;
    armed = 1;
    armed_at = $realtime;
    armed_others = 0;
  endfunction

  always @(posedge lnk_clk) begin
    logic [63:0] side;
    logic [47:0] dllp;
    header_t h;
    real waited;

    // watch the beats into the block
    if (lnk_rst_n && lnk_rx_valid && lnk_rx_ready) begin
      side = lnk_rx_data[575:512];
      dllp = side[56:9];
      if (trigger_on_update && side[8] && dllp[31:24] == 8'h80 + 8'(16 * trigger_credit)) arm();
      for (int i = 0; i < 4; i++) h[i] = lnk_rx_data[32*(1+i) +: 32];
      if (trigger_on_echo && side[0] && side[1] && h[1][19:16] == 4'd0 && header_kind(h) == MWR) arm();
    end

    // watch the TLPs out of the block
    if (lnk_rst_n && lnk_tx_valid && lnk_tx_ready) begin
      side = lnk_tx_data[575:512];
      if (side[0]) tx_tlp_beats++;
      if (side[0] && side[1]) begin
        for (int i = 0; i < 4; i++) h[i] = lnk_tx_data[32*(1+i) +: 32];
        if (h[1][19:16] == 4'd0) begin
          if (armed) begin
            waited = $realtime - armed_at;
            waits++;
            wait_sum += waited;
            if (waited > wait_max) wait_max = waited;
            if (waited < wait_min) wait_min = waited;
            if (armed_others > others_max) others_max = armed_others;
            armed = 0;
          end
          stream0_sent++;
          stream0_last_tag = header_tag(h);
          if (trigger_on_tag && header_kind(h) == MRD && header_tag(h) == trigger_tag) arm();
        end else begin
          others_sent++;
          if (armed) armed_others++;
        end
      end
    end

    // fail a wait past the limit
    if (armed && $realtime - armed_at > wait_limit) begin
      fail($sformatf("stream 0 waited more than %0.1f ns after its TLP %0d became eligible (%0d TLPs of other streams left meanwhile)",
                     wait_limit, stream0_sent + 1, armed_others));
      armed = 0;
      stuck = 1;
    end
  end

  // Grants to other streams while stream 0 is eligible, counted from the
  // cycle after its exact bit first passes up to its own grant
  bit counting = 0;
  int passed_over = 0;
  int passed_over_max = 0;
  int windows = 0;
  bit passed_over_failed = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      counting <= 0;
    end else if (counting) begin
      if (dut.u_gen.grant[0]) begin
        counting <= 0;
        windows++;
      end else if (|dut.u_gen.grant) begin
        passed_over++;
        if (passed_over > passed_over_max) passed_over_max = passed_over;
        if (passed_over > STREAMS - 1 && !passed_over_failed) begin
          fail($sformatf("stream 0 passed over: %0d grants to other streams since it became eligible, at most %0d allowed",
                         passed_over, STREAMS - 1));
          passed_over_failed = 1;
        end
      end
    end else if (dut.u_gen.u_arbiter.head_exact_next[0] && !dut.u_gen.grant[0]) begin
      counting <= 1;
      passed_over = 0;
    end
  end

  // Hold stream 0's echoes, or the completion of one tag, in the far end.
  // A released entry gets ready 0, and every other one ready HELD, the
  // largest positive longint, because the far end compares ready as signed.
  bit         echo_hold = 0;
  int         echo_release = 0;
  bit         job_hold = 0;
  logic [9:0] job_tag = '0;

  always @(negedge lnk_clk) begin
    if (echo_hold) begin
      foreach (u_partner.echoes[i]) begin
        if (u_partner.echoes[i].stream == 4'd0 && u_partner.echoes[i].ready != 0) begin
          if (echo_release > 0) begin
            u_partner.echoes[i].ready = 0;
            echo_release--;
          end else begin
            u_partner.echoes[i].ready = HELD;
          end
        end
      end
    end
    foreach (u_partner.jobs[j])
      if (u_partner.jobs[j].request.tag == job_tag && u_partner.jobs[j].ready != 0)
        u_partner.jobs[j].ready = job_hold ? HELD : 64'd0;
  end

  task automatic wait_stream0(int total, real timeout, string what);
    real start;
    start = $realtime;
    while (stream0_sent < total && !stuck) begin
      #10;
      if ($realtime - start > timeout) begin
        fail($sformatf("%s: stream 0 sent %0d of %0d TLPs in %0.0f ns", what, stream0_sent, total, timeout));
        stuck = 1;
      end
    end
  endtask

  // Check that stream 0 sends no TLP for a while, since it is held.
  task automatic expect_held(int total, string what);
    #200;
    if (stream0_sent != total) fail($sformatf("%s: stream 0 sent %0d TLPs, expected %0d while held", what, stream0_sent, total));
  endtask

  initial begin
    string text;
    int held;
    int others_kinds;
    int stream0_kind;
    int stream0_length;
    int tx_start;
    real start;
    real rate;
    logic [31:0] status;
    logic [31:0] value;
    descriptor_t d;

    if ($value$plusargs("period_ns=%s", text)) core_period = text.atoreal();
    if ($value$plusargs("lnk_ns=%s", text)) lnk_period = text.atoreal();
    // Allow the drain of a full transmit FIFO (64 beats) when the link is slower than the core.
    if (lnk_period > core_period) wait_limit += 64 * lnk_period;
    if ($value$plusargs("limit_ns=%s", text)) wait_limit = text.atoreal();
    if ($value$plusargs("case=%s", case_name)) ;
    if (!(case_name inside {"posted", "non_posted", "completion", "posted_data", "queue", "tag"})) begin
      $display("arbiter_reserve: FAIL, +case=posted|non_posted|completion|posted_data|queue|tag is required, not '%s'", case_name);
      $finish;
    end
    $display("arbiter_reserve: case %s, core period %0.4f ns, link period %0.4f ns, %0d streams, wait limit %0.1f ns",
             case_name, core_period, lnk_period, STREAMS, wait_limit);

    // start the clocks and release the resets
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

    // give the far end one header credit of the held type, or 16 posted data credits
    for (int c = 0; c < 3; c++) begin
      u_partner.init_header[c] = 0;
      u_partner.init_data[c] = 0;
    end
    held = -1;
    case (case_name)
      "posted": held = POSTED;
      "non_posted": held = NONPOSTED;
      "completion": held = COMPLETION;
      default: ;
    endcase
    if (held >= 0) u_partner.init_header[held] = 1;
    if (case_name == "posted_data") u_partner.init_data[POSTED] = 16;
    u_partner.credit_delay_min = 2;
    u_partner.credit_delay_max = 6;
    u_partner.response_delay_min = 1;
    u_partner.response_delay_max = 4;
    u_partner.enabled = 1;
    write_register(REG_CONTROL, 32'h1);
    do begin
      read_register(REG_STATUS, status);
      #20;
    end while (!status[0] && $realtime < 5000);
    if (!status[0]) fail("the link did not come up");
    $display("arbiter_reserve: link active at %0.1f ns", $realtime);
    for (int k = 0; k < 16; k++) write_register(REG_COUNTER_BASE + 12'(4 * k), 32'hFFFF_FFFF);

    // choose the kinds: stream 0 the held one, the others one-beat TLPs without end
    case (case_name)
      "posted": begin
        stream0_kind = MWR;
        stream0_length = 4;
        others_kinds = {CPLD, CPLD, CPLD, CPLD};
      end
      "non_posted", "tag": begin
        stream0_kind = MRD;
        stream0_length = 1;
        others_kinds = {MWR, CPLD, CPLD, MWR};
      end
      "completion": begin
        stream0_kind = CPLD;
        stream0_length = 4;
        others_kinds = {MWR, MWR, MWR, MWR};
      end
      "posted_data": begin
        stream0_kind = MWR;
        stream0_length = 64;
        others_kinds = {CPLD, CPLD, CPLD, CPLD};
      end
      default: begin
        stream0_kind = MWR;
        stream0_length = 4;
        others_kinds = {MWR, CPLD, CPLD, MWR};
      end
    endcase
    trigger_on_update = held >= 0 || case_name == "posted_data";
    trigger_credit = held >= 0 ? held : POSTED;
    if (case_name == "queue") begin
      echo_hold = 1;
      stream0_limit = QUEUE_ENTRIES + STREAM0_TLPS;
    end
    if (case_name == "tag") begin
      job_tag = 10'd1;
      job_hold = 1;
      trigger_on_tag = 1;
      trigger_tag = 10'(TAGS - 1);
      stream0_limit = TAGS + 1;
    end

    write_register(REG_STREAM_ENABLE, 32'h0);
    write_register(REG_CONTROL, 32'h7);

    // Bring the tag pointer near the wrap with stream 0 alone, because MRd at
    // the full rate returns more beats than the link carries and would fill
    // the reference queues long before the wrap.
    if (case_name == "tag") begin
      d = descriptor(0, {4{MRD}}, 1, 1, TAGS - TAG_LEAD, 32'hA4B1_0002);
      u_scoreboard.load(d);
      u_host.download(descriptor_word(d));
      wait_downloads();
      write_register(REG_STREAM_ENABLE, 32'h1);
      wait_stream0(TAGS - TAG_LEAD, 20000, "tag lead-in");
      start = $realtime;
      while (u_partner.pending_responses() > 1 && $realtime - start < 5000) #20;
      if (u_partner.pending_responses() != 1)
        fail($sformatf("tag lead-in: %0d responses pending at the far end, expected the held one", u_partner.pending_responses()));
      #200;
      write_register(REG_STREAM_ENABLE, 32'h0);
      $display("arbiter_reserve: stream 0 sent %0d MRd alone with tag 1 held, at %0.1f ns", stream0_sent, $realtime);
    end

    // load every stream, then enable all of them in one write
    for (int s = 0; s < STREAMS; s++) begin
      if (s == 0)
        d = descriptor(s, {4{2'(stream0_kind)}}, stream0_length, stream0_length,
                       (case_name inside {"queue", "tag"}) ? 0 : STREAM0_TLPS, 32'hA4B1_0001);
      else
        d = descriptor(s, 8'(others_kinds), 1, 8, 0, 32'h5EED_0000 + 32'(s) * 32'h0101_0101);
      u_scoreboard.load(d);
      u_host.download(descriptor_word(d));
    end
    wait_downloads();
    #100;
    tx_start = tx_tlp_beats;
    start = $realtime;
    write_register(REG_STREAM_ENABLE, 32'((64'd1 << STREAMS) - 1));
    $display("arbiter_reserve: %0d streams enabled at %0.1f ns", STREAMS, $realtime);

    // release the held resource one unit at a time
    case (case_name)
      "queue": begin
        wait_stream0(QUEUE_ENTRIES, 20000, "queue fill");
        expect_held(QUEUE_ENTRIES, "queue full");
        $display("arbiter_reserve: stream 0 holds %0d unmatched TLPs at %0.1f ns", stream0_sent, $realtime);
        trigger_on_echo = 1;
        for (int k = 1; k <= STREAM0_TLPS && !stuck; k++) begin
          echo_release = 1;
          wait_stream0(QUEUE_ENTRIES + k, 4000, "queue release");
          if (!stuck) expect_held(QUEUE_ENTRIES + k, "queue full again");
        end
        trigger_on_echo = 0;
        echo_hold = 0;
        foreach (u_partner.echoes[i]) u_partner.echoes[i].ready = 0;
      end
      "tag": begin
        wait_stream0(TAGS + 1, 30000, "tag wrap");
        if (!stuck) begin
          expect_equal("tag of stream 0's TLP after the wrap", stream0_last_tag, 0);
          expect_held(TAGS + 1, "tag after the pointer busy");
        end
        $display("arbiter_reserve: stream 0 sent %0d MRd in all with tag 1 held, at %0.1f ns", stream0_sent, $realtime);
        job_hold = 0;
      end
      default: wait_stream0(STREAM0_TLPS, 4000 + STREAM0_TLPS * 2.0 * wait_limit, "credits");
    endcase
    rate = 64.0 * (tx_tlp_beats - tx_start) / ($realtime - start);

    // stop the streams and drain
    write_register(REG_CONTROL, 32'h5);
    job_hold = 0;
    wait_idle(20000, "end");
    // report and check the counters against the far end
    for (int k = 0; k < 16; k++) begin
      read_register(REG_COUNTER_BASE + 12'(4 * k), value);
      counters[k] = int'(value);
    end
    $display("arbiter_reserve: case %s, core period %0.4f ns, link period %0.4f ns: stream 0 sent %0d TLPs, %0d waits of %0.1f to %0.1f ns (mean %0.1f), at most %0d TLPs of other streams in a wait, at most %0d grants to other streams in %0d eligible spans, %0d TLPs of other streams, transmit %0.2f GB/s",
             case_name, core_period, lnk_period, stream0_sent, waits, waits > 0 ? wait_min : 0.0, wait_max,
             waits > 0 ? wait_sum / waits : 0.0, others_max, passed_over_max, windows, others_sent, rate);
    if (!stuck) begin
      if (case_name == "tag") expect_equal("waits measured", waits, 1);
      else expect_equal("waits measured", waits, STREAM0_TLPS - (case_name == "queue" ? 0 : 1));
    end
    expect_equal("TLPs matched", u_scoreboard.matched, u_partner.accepted);
    expect_equal("COUNTER[0] TLPs sent", counters[0], u_partner.accepted);
    for (int k = 4; k < 16; k++) expect_equal($sformatf("COUNTER[%0d]", k), counters[k], 0);
    read_register(REG_STATUS, status);
    if ((status & 32'h3F) != 32'h21) fail($sformatf("STATUS %h at the end, expected %h under mask 3f", status, 32'h21));

    if (failures + u_partner.failures + u_host.failures + u_scoreboard.failures == 0) $display("arbiter_reserve: PASS");
    else $display("arbiter_reserve: FAIL, %0d checks failed", failures + u_partner.failures + u_host.failures + u_scoreboard.failures);
    $finish;
  end

  initial begin
    #100000;
    $display("arbiter_reserve: FAIL, watchdog at 100000 ns");
    $finish;
  end

endmodule
