// Tag error test of Velourite-LLX

`timescale 1ns/1ps

module tag_error_tb;
  import llx_pkg::*;
  import llx_ref_pkg::*;

  localparam int FOLLOW_READS = 1100;
  localparam real STALL_NS = 4000.0;

  typedef enum int {KEEP, BYTE_COUNT, LENGTH} damage_t;

  typedef struct {
    int      stream;
    int      length;
    damage_t damage;
    int      byte_count;
  } error_step_t;

  typedef struct {
    int stream;
    int reads;
  } follow_t;

  typedef struct packed {
    logic [3:0] stream;
    logic [9:0] tag;
  } expected_record_t;

  real core_period = 0.9009;
  real lnk_period = 1.0;
  real hst_period = 2.0;
  logic core_clk = 1'b0;
  logic lnk_clk = 1'b0;
  logic hst_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic lnk_rst_n = 1'b1;
  logic hst_rst_n = 1'b1;

  logic [575:0] lnk_tx_data;
  logic         lnk_tx_valid;
  logic         lnk_tx_ready;
  logic [575:0] partner_rx_data;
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
    .rx_data     (partner_rx_data),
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
    if (failures <= 10) $display("tag_error: FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void expect_equal(string what, longint seen, longint expected);
    if (seen != expected) fail($sformatf("%s is %0d, expected %0d", what, seen, expected));
  endfunction

  // fields of a completion's first beat
  function automatic bit own_completion(logic [575:0] beat);
    return beat[512] && beat[513] && !beat[515] && beat[63:56] == 8'h4A && beat[95:80] == COMPLETER_ID;
  endfunction

  function automatic logic [9:0] beat_tag(logic [575:0] beat);
    return {beat[55], beat[51], beat[111:104]};
  endfunction

  function automatic int beat_length(logic [575:0] beat);
    return int'(beat[41:32]);
  endfunction

  function automatic int beat_byte_count(logic [575:0] beat);
    return int'(beat[75:64]);
  endfunction

  // Change the byte count or the length of a completion's first beat. A
  // shorter length drops the last payload dword, which only a one-beat part
  // can do here.
  function automatic logic [575:0] damage_beat(logic [575:0] beat, damage_t damage);
    logic [575:0] damaged_beat;
    int length;
    damaged_beat = beat;
    length = beat_length(beat);
    if (damage == BYTE_COUNT) begin
      damaged_beat[66] = ~beat[66];
    end else if (damage == LENGTH) begin
      damaged_beat[41:32] = 10'(length - 1);
      damaged_beat[32 * (4 + length) +: 32] = 32'h0;
      damaged_beat[512 + 4 +: 4] = 4'((3 + length) % 16);
    end
    return damaged_beat;
  endfunction

  // The LCRC is affine in the data, so a change in the first beat moves the
  // final state by the CRC of the change alone, less the CRC of zeros.
  function automatic logic [31:0] lcrc_change(logic [511:0] difference, int count);
    beats_t changed;
    beats_t zeros;
    changed = '0;
    zeros = '0;
    changed[0][511:0] = difference;
    return lcrc_state(changed, count) ^ lcrc_state(zeros, count);
  endfunction

  // completion rewrite on the receive link
  damage_t     damage = KEEP;
  int          damage_byte_count = 0;
  int          damaged = 0;
  int          trailing = 0;
  bit          rewriting = 0;
  int          rewrite_beats = 0;
  logic [511:0] rewrite_difference = '0;
  bit          retired[1024];
  bit          reissued[1024];
  logic [9:0]  retired_tags[$];
  expected_record_t expected_records[$];

  logic        damage_here;
  logic [575:0] damaged_first;

  assign damage_here = damage != KEEP && own_completion(partner_rx_data)
                     && beat_byte_count(partner_rx_data) == damage_byte_count;
  assign damaged_first = damage_beat(partner_rx_data, damage);

  always_comb begin
    lnk_rx_data = partner_rx_data;
    if (damage_here) begin
      lnk_rx_data = damaged_first;
      if (partner_rx_data[514])
        lnk_rx_data[511:480] = partner_rx_data[511:480] ^ lcrc_change(damaged_first[511:0] ^ partner_rx_data[511:0], 1);
    end else if (rewriting && partner_rx_data[512] && partner_rx_data[514]) begin
      lnk_rx_data[511:480] = partner_rx_data[511:480] ^ lcrc_change(rewrite_difference, rewrite_beats + 1);
    end
  end

  initial for (int t = 0; t < 1024; t++) begin
    retired[t] = 0;
    reissued[t] = 0;
  end

  // follow each rewritten part and the parts of its tag after it
  // The state that the rewrite reads changes after the edge, so that the block samples the rewritten beat.
  always @(posedge lnk_clk) begin
    logic [9:0] tag;
    if (lnk_rx_valid && lnk_rx_ready && lnk_rx_data[512]) begin
      tag = beat_tag(partner_rx_data);
      if (damage_here) begin
        damaged++;
        expected_records.push_back('{stream: partner_rx_data[115:112], tag: tag});
        retired_tags.push_back(tag);
        reissued[tag] = 0;
        retired[tag] = beat_byte_count(partner_rx_data) > 4 * beat_length(partner_rx_data);
        $display("tag_error: %s of tag %0d changed in a part with byte count %0d and length %0d",
                 damage == BYTE_COUNT ? "byte count" : "length", tag, beat_byte_count(partner_rx_data),
                 beat_length(partner_rx_data));
        damage <= KEEP;
        rewriting <= !partner_rx_data[514];
        rewrite_beats <= 1;
        rewrite_difference <= damaged_first[511:0] ^ partner_rx_data[511:0];
      end else if (rewriting) begin
        rewrite_beats <= rewrite_beats + 1;
        if (partner_rx_data[514]) rewriting <= 0;
      end else if (own_completion(partner_rx_data) && retired[tag]) begin
        trailing++;
        expected_records.push_back('{stream: 4'd0, tag: tag});
        if (beat_byte_count(partner_rx_data) == 4 * beat_length(partner_rx_data)) retired[tag] = 0;
      end
    end
  end

  // note each damaged tag that the block issues again
  always @(posedge lnk_clk) begin
    if (seen_valid && header_kind(seen_header) == MRD) reissued[header_tag(seen_header)] = 1;
  end

  // count the grants and releases of each tag inside the block
  int grants[1024];
  int releases[1024];

  initial for (int t = 0; t < 1024; t++) begin
    grants[t] = 0;
    releases[t] = 0;
  end

  always @(posedge dut.u_gen.u_tags.clk) begin
    if (core_rst_n && lnk_rst_n && !dut.u_gen.u_tags.reset) begin
      if (dut.u_gen.u_tags.allocate) grants[dut.u_gen.u_tags.pointer]++;
      if (dut.u_gen.u_tags.release_tag) begin
        releases[dut.u_gen.u_tags.tag_free_tag]++;
        if (releases[dut.u_gen.u_tags.tag_free_tag] > grants[dut.u_gen.u_tags.tag_free_tag])
          fail($sformatf("tag %0d released %0d times after %0d grants", dut.u_gen.u_tags.tag_free_tag,
                         releases[dut.u_gen.u_tags.tag_free_tag], grants[dut.u_gen.u_tags.tag_free_tag]));
      end
    end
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

  task automatic read_counters();
    logic [31:0] value;
    for (int k = 0; k < 16; k++) begin
      read_register(REG_COUNTER_BASE + 12'(4 * k), value);
      counters[k] = int'(value);
    end
  endtask

  // Wait until the far end has nothing to send and STATUS reads IDLE.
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
        fail($sformatf("%s: STATUS.IDLE is 0 with the link quiet (STATUS %h), a tag stays in use", what, status));
        return;
      end
      #50;
    end
  endtask

  // Wait for the scoreboard to match a total, while TLPs keep arriving.
  task automatic wait_matched(int total, string what, output bit stalled);
    real last_progress;
    int last_matched;
    last_matched = u_scoreboard.matched;
    last_progress = $realtime;
    stalled = 0;
    while (u_scoreboard.matched < total) begin
      #20;
      if (u_scoreboard.matched != last_matched) begin
        last_matched = u_scoreboard.matched;
        last_progress = $realtime;
      end else if ($realtime - last_progress > STALL_NS) begin
        stalled = 1;
        return;
      end
    end
  endtask

  function automatic descriptor_t read_descriptor(int stream, int length, int count, int step);
    descriptor_t d;
    d = '0;
    d.stream = 4'(stream);
    d.kinds = {MRD, MRD, MRD, MRD};
    d.len_min = 7'(length);
    d.len_max = 7'(length);
    d.seed = 32'h7A6E_0001 + 32'(257 * step + stream);
    d.addr_base = 32'h2000_0040 + 32'(4096 * stream);
    d.addr_mask = 16'h00FF;
    d.count = 16'(count);
    return d;
  endfunction

  // one MRd on one stream, answered with one damaged completion part
  task automatic run_error(error_step_t step, int index);
    int damaged_earlier;
    int failures_earlier;
    real start;
    damaged_earlier = damaged;
    damage_byte_count = step.byte_count;
    damage = step.damage;
    u_scoreboard.load(read_descriptor(step.stream, step.length, 1, index));
    u_host.download(descriptor_word(read_descriptor(step.stream, step.length, 1, index)));
    start = $realtime;
    while (damaged == damaged_earlier && $realtime - start < 6000) #20;
    if (damaged != damaged_earlier + 1) fail($sformatf("error %0d: the completion part with byte count %0d was never seen", index, step.byte_count));
    failures_earlier = failures;
    wait_idle(6000, $sformatf("error %0d", index));
    damage = KEEP;
    if (failures == failures_earlier)
      $display("tag_error: error %0d on stream %0d answered, STATUS.IDLE back", index, step.stream);
  endtask

  initial begin
    string name;
    string text;
    int streams_mask;
    int total;
    int expected_errors;
    int records_13;
    int released;
    bit stalled;
    bit found;
    logic [31:0] value;
    logic [31:0] status;
    error_step_t steps[$];
    follow_t follows[$];

    name = "";
    if ($value$plusargs("period_ns=%s", text)) core_period = text.atoreal();
    if ($value$plusargs("case=%s", name)) ;
    if (name == "back_to_back") lnk_period = core_period;

    // cases
    case (name)
      "byte_count": begin
        steps = '{'{stream: 0, length: 4, damage: BYTE_COUNT, byte_count: 16}};
        follows = '{'{stream: 0, reads: FOLLOW_READS}};
        expected_errors = 1;
      end
      "length": begin
        steps = '{'{stream: 0, length: 4, damage: LENGTH, byte_count: 16}};
        follows = '{'{stream: 0, reads: FOLLOW_READS}};
        expected_errors = 1;
      end
      "middle_part": begin
        steps = '{'{stream: 0, length: 48, damage: BYTE_COUNT, byte_count: 128}};
        follows = '{'{stream: 0, reads: FOLLOW_READS}};
        expected_errors = 2;
      end
      "back_to_back": begin
        steps = '{'{stream: 0, length: 48, damage: BYTE_COUNT, byte_count: 192},
                  '{stream: 0, length: 20, damage: BYTE_COUNT, byte_count: 80}};
        follows = '{'{stream: 0, reads: FOLLOW_READS}};
        expected_errors = 5;
      end
      "in_a_row": begin
        steps = '{'{stream: 0, length: 4, damage: BYTE_COUNT, byte_count: 16},
                  '{stream: 0, length: 4, damage: LENGTH, byte_count: 16},
                  '{stream: 0, length: 48, damage: BYTE_COUNT, byte_count: 192},
                  '{stream: 0, length: 48, damage: BYTE_COUNT, byte_count: 64}};
        follows = '{'{stream: 0, reads: FOLLOW_READS}};
        expected_errors = 6;
      end
      "streams": begin
        steps = '{'{stream: 0, length: 4, damage: BYTE_COUNT, byte_count: 16},
                  '{stream: 1, length: 4, damage: LENGTH, byte_count: 16},
                  '{stream: 2, length: 48, damage: BYTE_COUNT, byte_count: 128}};
        follows = '{'{stream: 0, reads: 400}, '{stream: 1, reads: 400}, '{stream: 2, reads: 400}};
        expected_errors = 4;
      end
      default: begin
        $display("tag_error: FAIL, +case=byte_count, length, middle_part, back_to_back, in_a_row or streams is required, not '%s'", name);
        $finish;
      end
    endcase
    $display("tag_error: case %s, core period %0.4f ns, link period %0.4f ns, STREAMS %0d",
             name, core_period, lnk_period, STREAMS);

    // clocks, resets and the link
    // Drop the resets after time 0, so that every asynchronous reset sees its edge before the first clock.
    #0.01;
    core_rst_n = 1'b0;
    lnk_rst_n = 1'b0;
    hst_rst_n = 1'b0;
    fork
      run_clock(core_clk, 0.05, core_period);
      run_clock(lnk_clk, 0.3, lnk_period);
      run_clock(hst_clk, 0.7, hst_period);
    join_none
    #100.007;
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
    $display("tag_error: link up at %0.1f ns", $realtime);

    // damaged completions
    // The back-to-back case sends the parts of each completion without a gap, with lnk_clk at the core
    // period, so that the parts after the damaged one meet its update in the pipeline stages.
    if (name == "back_to_back") begin
      u_partner.interleave = 0;
      u_partner.response_delay_min = 0;
      u_partner.response_delay_max = 0;
    end
    streams_mask = 0;
    foreach (steps[i]) streams_mask |= 1 << steps[i].stream;
    foreach (follows[i]) streams_mask |= 1 << follows[i].stream;
    write_register(REG_STREAM_ENABLE, 32'(streams_mask));
    write_register(REG_CONTROL, 32'h7);
    foreach (steps[i]) run_error(steps[i], i);
    read_counters();
    expect_equal("COUNTER[13] tag errors after the damaged completions", counters[13], damaged + trailing);

    // more MRds than there are tags, every one answered correctly
    total = u_scoreboard.matched;
    foreach (follows[i]) begin
      u_scoreboard.load(read_descriptor(follows[i].stream, 1, follows[i].reads, 100 + i));
      u_host.download(descriptor_word(read_descriptor(follows[i].stream, 1, follows[i].reads, 100 + i)));
      total += follows[i].reads;
    end
    wait_matched(total, "reads after the errors", stalled);
    foreach (follows[i]) begin
      read_register(REG_STREAM_BASE + 12'(4 * follows[i].stream), value);
      if (stalled || int'(value) != follows[i].reads)
        fail($sformatf("MRd issue stopped after the tag errors: stream %0d issued %0d of %0d MRds, none for %0.0f ns",
                       follows[i].stream, value, follows[i].reads, STALL_NS));
      else
        $display("tag_error: stream %0d issued %0d of %0d MRds after the errors", follows[i].stream, value, follows[i].reads);
    end
    wait_idle(6000, "reads after the errors");
    foreach (retired_tags[i])
      if (!reissued[retired_tags[i]]) fail($sformatf("tag %0d was not issued again after its error", retired_tags[i]));

    // counters, records and STATUS
    write_register(REG_CONTROL, 32'h5);
    #500;
    read_counters();
    $display("tag_error: %0d parts damaged, %0d later parts on their tags, COUNTER[13] %0d, %0d TLPs matched",
             damaged, trailing, counters[13], u_scoreboard.matched);
    expect_equal("parts damaged", damaged, steps.size());
    expect_equal("COUNTER[13] tag errors", counters[13], expected_errors);
    expect_equal("COUNTER[13] against the damaged and later parts", counters[13], damaged + trailing);
    expect_equal("COUNTER[0] TLPs sent", counters[0], u_partner.accepted);
    expect_equal("COUNTER[2] TLPs accepted", counters[2], u_partner.tlps_out);
    for (int k = 4; k < 16; k++) if (k != 13) expect_equal($sformatf("COUNTER[%0d]", k), counters[k], 0);
    records_13 = 0;
    foreach (u_host.records[i]) if (u_host.records[i][7:0] == EV_TAG_ERROR) records_13++;
    expect_equal("tag error records", records_13, expected_errors);
    foreach (expected_records[j]) begin
      found = 0;
      foreach (u_host.records[i])
        if (u_host.records[i][7:0] == EV_TAG_ERROR && u_host.records[i][11:8] == expected_records[j].stream
            && u_host.records[i][33:24] == expected_records[j].tag)
          found = 1;
      if (!found) fail($sformatf("no tag error record with stream %0d and tag %0d", expected_records[j].stream, expected_records[j].tag));
    end
    total = 0;
    released = 0;
    for (int t = 0; t < 1024; t++) begin
      total += grants[t];
      released += releases[t];
      if (releases[t] != grants[t] && failures < 10)
        fail($sformatf("tag %0d granted %0d times and released %0d times", t, grants[t], releases[t]));
    end
    $display("tag_error: %0d tag grants and %0d releases inside the block", total, released);
    read_register(REG_STATUS, status);
    if ((status & 32'h3F) != 32'h21) fail($sformatf("STATUS %h at the end, expected %h under mask 3f", status, 32'h21));

    total = failures + u_partner.failures + u_host.failures + u_scoreboard.failures;
    if (total == 0) $display("tag_error: PASS");
    else $display("tag_error: FAIL, %0d checks failed", total);
    $finish;
  end

  initial begin
    #80000;
    $display("tag_error: FAIL, watchdog at 80000 ns");
    $finish;
  end

endmodule
