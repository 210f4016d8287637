// Generator load hold testbench

`timescale 1ns / 1ps

module gen_busy_tb;
  import llx_pkg::*;

  localparam time PERIOD = 4ns;
  localparam int HOLD_LIMIT = 8;
  localparam int CLOSE_LIMIT = 16;

  logic                         clk = 1'b0;
  logic                         reset = 1'b1;
  logic                         desc_valid = 1'b0;
  logic [HOST_BITS-1:0]         desc_data = '0;
  logic                         desc_ready;
  logic [STREAMS-1:0][31:0]     issued_count;
  logic                         iss_valid;
  logic [STREAM_BITS-1:0]       iss_stream;
  logic [1:0]                   iss_kind;
  logic [LEN_BITS-1:0]          iss_length;
  logic [TAG_BITS-1:0]          iss_tag;
  logic [31:0]                  iss_seed;
  logic [29:0]                  iss_address;
  logic [STREAMS-1:0]           refq_write;
  logic [6:0]                   refq_write_address;
  logic [63:0]                  refq_write_data;
  logic [STREAMS-1:0][7:0]      refq_write_pointer;
  logic                         alloc_valid;
  logic [TAG_BITS-1:0]          alloc_tag;
  logic [STREAM_BITS-1:0]       alloc_stream;
  logic [LEN_BITS-1:0]          alloc_length;
  logic [31:0]                  alloc_seed;
  logic [6:0]                   alloc_address_low;
  logic [TAGS-1:0]              tag_busy;
  logic                         tag_free_ready;
  logic                         streams_running;
  logic                         idle;
  logic                         busy;

  logic                         gen_on;
  logic                         gen_clocked;
  logic                         gen_clk;

  int unsigned                  cycle = 0;
  int unsigned                  gen_edges = 0;
  int                           checks = 0;
  int                           failures = 0;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge gen_clk) gen_edges <= gen_edges + 1;

  // region enables, every wake but the generator's own held idle
  llx_clock_ctrl u_clock_ctrl (
    .clk                 (clk),
    .any_core_reset      (reset),
    .core_reset          (reset),
    .run                 (1'b0),
    .stream_enable       ('0),
    .gen_busy            (busy),
    .gen_streams_running (streams_running),
    .gen_iss_valid       (iss_valid),
    .gen_alloc_valid     (alloc_valid),
    .desc_valid          (desc_valid),
    .tag_free_valid      (1'b0),
    .tx_busy             (1'b0),
    .tx_unacked          (1'b0),
    .tx_fifo_write_valid (1'b0),
    .link_init_due       (1'b0),
    .inject_pending      (1'b0),
    .rx_busy             (1'b0),
    .ack_owed            (1'b0),
    .nak_owed            (1'b0),
    .rx_fifo_not_empty   (1'b0),
    .rx_fifo_dllp_present(1'b0),
    .tx_fifo_not_empty   (1'b0),
    .ctrl_busy           (1'b0),
    .reg_pending         (1'b0),
    .dn_fifo_not_empty   (1'b0),
    .gen_on              (gen_on),
    .tx_on               (),
    .rx_on               (),
    .fifo_on             (),
    .ctrl_on             (),
    .gen_clocked         (gen_clocked),
    .tx_clocked          (),
    .rx_clocked          (),
    .fifo_clocked        (),
    .ctrl_clocked        (),
    .timestamp           ()
  );

  llx_clock_gate u_gate_gen (
    .clk        (clk),
    .enable     (gen_on),
    .test_enable(1'b0),
    .gated_clk  (gen_clk)
  );

  llx_gen dut (
    .clk               (gen_clk),
    .clock_on          (gen_on),
    .clocked           (gen_clocked),
    .core_reset        (reset),
    .link_reset        (reset),
    .run               (1'b0),
    .stream_enable     ('0),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_ready        (desc_ready),
    .issued_count      (issued_count),
    .dl_active         (1'b0),
    .limit_hdr         ('0),
    .limit_data        ('0),
    .infinite_hdr      (3'b000),
    .infinite_data     (3'b000),
    .iss_valid         (iss_valid),
    .iss_ready         (1'b0),
    .iss_stream        (iss_stream),
    .iss_kind          (iss_kind),
    .iss_length        (iss_length),
    .iss_tag           (iss_tag),
    .iss_seed          (iss_seed),
    .iss_address       (iss_address),
    .refq_write        (refq_write),
    .refq_write_address(refq_write_address),
    .refq_write_data   (refq_write_data),
    .refq_write_pointer(refq_write_pointer),
    .refq_read_pointer ('0),
    .alloc_valid       (alloc_valid),
    .alloc_ready       (1'b1),
    .alloc_tag         (alloc_tag),
    .alloc_stream      (alloc_stream),
    .alloc_length      (alloc_length),
    .alloc_seed        (alloc_seed),
    .alloc_address_low (alloc_address_low),
    .tag_busy          (tag_busy),
    .tag_free_valid    (1'b0),
    .tag_free_ready    (tag_free_ready),
    .tag_free_tag      ('0),
    .streams_running   (streams_running),
    .idle              (idle),
    .busy              (busy)
  );

  // A stream's load hold is work in flight, so every gen edge that ends a
  // cycle with a stream holding must leave busy set. This looks inside the
  // generator because the descriptor's own wake already keeps the region open
  // for as long as the hold lasts, which hides a missing busy term from the
  // checks at the ports.
  logic [STREAMS-1:0] holding_before = '0;
  int unsigned        edges_before = 0;
  int                 busy_checks = 0;

  always @(negedge clk) begin
    if (!reset && gen_edges != edges_before && holding_before != '0) begin
      checks++;
      busy_checks++;
      if (busy !== 1'b1) begin
        failures++;
        $error("gen_busy: busy is %b after a gen edge with streams %06b holding, cycle %0d",
               busy, holding_before, cycle);
      end
    end
    holding_before = dut.holding;
    edges_before = gen_edges;
  end

  function automatic logic [HOST_BITS-1:0] descriptor(input int stream);
    logic [HOST_BITS-1:0] word;
    word = '0;
    word[3:0] = 4'(stream);
    word[15:8] = 8'b0001_1000;
    word[22:16] = 7'd1;
    word[29:23] = 7'd16;
    word[63:32] = 32'h5EED_0000 + 32'(stream);
    word[95:64] = 32'h0010_0000 * (stream + 1);
    word[111:96] = 16'h00FF;
    word[127:112] = 16'd0;
    return word;
  endfunction

  // wait until the region closes with nothing to wake it
  task automatic wait_closed(input string step);
    int waited;
    waited = 0;
    while (gen_on !== 1'b0 && waited < CLOSE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    checks++;
    if (gen_on !== 1'b0) begin
      failures++;
      $error("gen_busy: gen region still open %0d cycles after %s", waited, step);
    end else begin
      $display("gen_busy: gen region closed %0d cycles after %s", waited, step);
    end
  endtask

  // Offer descriptors back to back and return the cycle of the last load.
  // A transfer happens at the edge after a cycle with valid and ready both 1.
  task automatic offer(input logic [HOST_BITS-1:0] words [$], output int unsigned load_cycle);
    foreach (words[k]) begin
      desc_valid = 1'b1;
      desc_data = words[k];
      while (desc_ready !== 1'b1) @(negedge clk);
      @(negedge clk);
    end
    load_cycle = cycle;
    desc_valid = 1'b0;
    desc_data = '0;
  endtask

  // Wait for every load hold to end after the last stream loaded. The bound
  // counts core cycles, so a hold that stops in a closed region runs it out.
  task automatic check_hold(input int last, input int unsigned load_cycle, input string step);
    checks++;
    if (dut.holding[last] !== 1'b1) begin
      failures++;
      $error("gen_busy: stream %0d not holding after %s, holding is %06b", last, step, dut.holding);
      return;
    end
    while (dut.holding != '0 && cycle - load_cycle < HOLD_LIMIT) @(negedge clk);
    checks++;
    if (dut.holding != '0) begin
      failures++;
      $error("gen_busy: streams %06b still holding %0d cycles after %s, gen_on %b",
             dut.holding, cycle - load_cycle, step, gen_on);
    end else begin
      $display("gen_busy: load hold ended %0d cycles after %s", cycle - load_cycle, step);
    end
  endtask

  initial begin
    logic [HOST_BITS-1:0] words [$];
    int unsigned load_cycle;

    // hold reset
    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    $display("gen_busy: reset released at %0t", $time);
    wait_closed("reset");

    // load each stream in turn into a closed region
    for (int s = 0; s < STREAMS; s++) begin
      string step;
      step = $sformatf("the load of stream %0d", s);
      words = {descriptor(s)};
      offer(words, load_cycle);
      check_hold(s, load_cycle, step);
      wait_closed(step);
    end

    // reload every stream back to back with new seeds, last stream first
    words = {};
    for (int s = STREAMS - 1; s >= 0; s--) words.push_back(descriptor(s) ^ (HOST_BITS'(1) << 32));
    offer(words, load_cycle);
    check_hold(0, load_cycle, "back-to-back loads of all streams");
    wait_closed("back-to-back loads of all streams");

    // report
    $display("gen_busy: busy checked at %0d gen edges with a stream holding", busy_checks);
    checks++;
    if (busy_checks < 4 * STREAMS) begin
      failures++;
      $error("gen_busy: only %0d busy checks, expected at least %0d", busy_checks, 4 * STREAMS);
    end
    if (failures == 0) begin
      $display("gen_busy: PASS, %0d checks", checks);
      $finish;
    end else begin
      $display("gen_busy: FAIL, %0d of %0d checks failed", failures, checks);
      $fatal(1, "gen_busy: failed");
    end
  end

  // stop a hung run
  initial begin
    #(20us);
    $display("gen_busy: FAIL, time-out at %0t", $time);
    $fatal(1, "gen_busy: time-out");
  end

endmodule
