// Counter clear testbench

`timescale 1ns / 1ps

module ctrl_clear_tb;
  import llx_pkg::*;

  localparam time PERIOD = 4ns;
  localparam logic [COUNTERS-1:0] ALL_EVENTS = '1;
  localparam logic [COUNTERS-1:0] NO_EVENTS = '0;

  // CLEAR_COUNTERS with UPLOAD_ENABLE kept, so that records still drop
  localparam logic [31:0] CLEAR_ALL = 32'h0000_000C;
  localparam logic [31:0] UPLOAD_ONLY = 32'h0000_0004;

  logic                     clk = 1'b0;
  logic                     core_reset = 1'b1;
  logic                     reg_pending = 1'b0;
  logic                     reg_write = 1'b0;
  logic [11:0]              reg_address = '0;
  logic [31:0]              reg_write_data = '0;
  logic                     reg_done;
  logic [31:0]              reg_read_data;
  logic                     dn_ready;
  logic                     desc_valid;
  logic [HOST_BITS-1:0]     desc_data;
  logic                     up_valid;
  logic [HOST_BITS-1:0]     up_data;
  logic                     link_enable;
  logic                     run;
  logic [STREAMS-1:0]       stream_enable;
  logic [15:0]              replay_timeout;
  logic [7:0]               ack_delay;
  logic [3:0]               inject_request;
  logic [COUNTERS-1:0]      events = '0;
  logic                     tx_rec_valid = 1'b0;
  logic                     rx_rec_valid = 1'b0;
  logic                     busy;

  int unsigned              expected [COUNTERS];
  int                       checks = 0;
  int                       failures = 0;

  always #(PERIOD / 2) clk = ~clk;

  llx_ctrl dut (
    .clk           (clk),
    .clock_on      (1'b1),
    .clocked       (1'b1),
    .core_reset    (core_reset),
    .reg_pending   (reg_pending),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_write_data(reg_write_data),
    .reg_done      (reg_done),
    .reg_read_data (reg_read_data),
    .dn_valid      (1'b0),
    .dn_ready      (dn_ready),
    .dn_data       ('0),
    .desc_valid    (desc_valid),
    .desc_ready    (1'b0),
    .desc_data     (desc_data),
    .up_valid      (up_valid),
    .up_ready      (1'b0),
    .up_data       (up_data),
    .link_enable   (link_enable),
    .run           (run),
    .stream_enable (stream_enable),
    .replay_timeout(replay_timeout),
    .ack_delay     (ack_delay),
    .inject_request(inject_request),
    .inject_done   (4'd0),
    .dl_active     (1'b0),
    .link_held     (1'b0),
    .dl_init       (1'b0),
    .replaying     (1'b0),
    .unacked       (1'b0),
    .gen_idle      (1'b1),
    .queues_empty  (1'b1),
    .tags_free     (1'b1),
    .region_enables(5'b11111),
    .issued_count  ('0),
    .timestamp     (32'd0),
    .events        (events),
    .tx_rec_valid  (tx_rec_valid),
    .tx_rec_code   (8'd0),
    .tx_rec_seq    ('0),
    .rx_rec_valid  (rx_rec_valid),
    .rx_rec_code   (8'd0),
    .rx_rec_stream ('0),
    .rx_rec_seq    ('0),
    .rx_rec_tag    ('0),
    .busy          (busy)
  );

  // Drive one cycle of stimulus. Counter 15 has no event input at the top
  // (it is tied to 0), so bit 15 of the mask offers a transmit and a receive
  // record instead, which the full staging drops (an increment of 2).
  task automatic drive(input logic [COUNTERS-1:0] mask);
    events = {1'b0, mask[COUNTERS-2:0]};
    tx_rec_valid = mask[EV_RECORD_DROPPED];
    rx_rec_valid = mask[EV_RECORD_DROPPED];
  endtask

  function automatic int unsigned increment(input logic [COUNTERS-1:0] mask, input int k);
    return k == EV_RECORD_DROPPED ? 2 * int'(mask[k]) : int'(mask[k]);
  endfunction

  function automatic logic [11:0] counter_address(input int k);
    return REG_COUNTER_BASE + 12'(4 * k);
  endfunction

  // advance the model by one cycle
  function automatic void model_cycle(input logic [COUNTERS-1:0] mask, input logic [COUNTERS-1:0] clear);
    for (int k = 0; k < COUNTERS; k++) begin
      expected[k] = clear[k] ? 0 : expected[k] + increment(mask, k);
    end
  endfunction

  task automatic offer(input logic [COUNTERS-1:0] mask);
    drive(mask);
    @(negedge clk);
    drive(NO_EVENTS);
    model_cycle(mask, NO_EVENTS);
  endtask

  // One register access with the port's handshake. Events can be offered in
  // the cycle that captures the request (early), the cycle that serves it
  // (served) and the cycle after it (late). Every task starts and ends just
  // after a falling edge.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        input logic [COUNTERS-1:0] early, input logic [COUNTERS-1:0] served,
                        input logic [COUNTERS-1:0] late, output logic [31:0] read_data);
    logic [COUNTERS-1:0] clear;
    logic [9:0] word;

    // find the counters that the write clears
    word = address[11:2];
    clear = '0;
    if (write && word == REG_CONTROL[11:2] && data[3]) begin
      clear = '1;
    end else if (write && word >= REG_COUNTER_BASE[11:2] && word < REG_COUNTER_BASE[11:2] + COUNTERS) begin
      clear[4'(word - REG_COUNTER_BASE[11:2])] = 1'b1;
    end

    // request, captured at the next rising edge
    reg_pending = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_write_data = data;
    drive(early);
    @(negedge clk);
    model_cycle(early, NO_EVENTS);

    // Check that this is the serving cycle before offering the events, so
    // that a change of the access pipeline fails here rather than passing
    // with the events a cycle off.
    if (dut.access_q !== 1'b1 || dut.write_strobe !== write || reg_done !== 1'b0) begin
      failures++;
      $error("ctrl_clear: access to 0x%03h not served in the cycle after capture", address);
    end
    drive(served);
    @(negedge clk);
    model_cycle(served, clear);

    // take the answer and drop the request, as the register port does
    if (reg_done !== 1'b1) begin
      failures++;
      $error("ctrl_clear: no reg_done for the access to 0x%03h", address);
    end
    read_data = reg_read_data;
    reg_pending = 1'b0;
    drive(late);
    @(negedge clk);
    drive(NO_EVENTS);
    model_cycle(late, NO_EVENTS);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [COUNTERS-1:0] served);
    logic [31:0] unused;
    access(1'b1, address, data, NO_EVENTS, served, NO_EVENTS, unused);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] value, input string step);
    logic [31:0] read_data;
    access(1'b0, address, 32'd0, NO_EVENTS, NO_EVENTS, NO_EVENTS, read_data);
    checks++;
    if (read_data !== value) begin
      failures++;
      $error("ctrl_clear: register 0x%03h reads 0x%08h after %s, expected 0x%08h", address, read_data, step, value);
    end
  endtask

  // Read every counter. A counter that differs is taken as read, so a fault
  // is reported at the step that causes it rather than at every later one.
  task automatic check_counters(input string step);
    logic [31:0] read_data;
    int before_step;
    before_step = failures;
    for (int k = 0; k < COUNTERS; k++) begin
      access(1'b0, counter_address(k), 32'd0, NO_EVENTS, NO_EVENTS, NO_EVENTS, read_data);
      checks++;
      if (read_data !== 32'(expected[k])) begin
        failures++;
        $error("ctrl_clear: COUNTER[%0d] reads %0d after %s, expected %0d", k, read_data, step, expected[k]);
        expected[k] = read_data;
      end
    end
    if (failures == before_step) begin
      $display("ctrl_clear: %0d counters as expected after %s", COUNTERS, step);
    end
  endtask

  // check that counting resumes, twice
  task automatic check_resume(input logic [COUNTERS-1:0] mask, input string step);
    offer(mask);
    check_counters({"one event after ", step});
    offer(mask);
    check_counters({"two events after ", step});
  endtask

  initial begin
    logic [31:0] unused;

    // hold reset
    for (int k = 0; k < COUNTERS; k++) expected[k] = 0;
    repeat (4) @(negedge clk);
    core_reset = 1'b0;
    @(negedge clk);
    $display("ctrl_clear: reset released at %0t", $time);
    check_counters("reset");

    // enable records and fill the four staging entries
    write_register(REG_CONTROL, UPLOAD_ONLY, NO_EVENTS);
    repeat (4) begin
      tx_rec_valid = 1'b1;
      @(negedge clk);
    end
    tx_rec_valid = 1'b0;
    check_register(REG_CONTROL, UPLOAD_ONLY, "enabling records");

    // count a different number of events on each counter
    for (int cycle = 0; cycle < 4; cycle++) begin
      logic [COUNTERS-1:0] mask;
      for (int k = 0; k < COUNTERS; k++) mask[k] = cycle <= k % 4;
      offer(mask);
    end
    check_counters("counting");

    // clear all with an event on every counter
    $display("ctrl_clear: CONTROL.CLEAR_COUNTERS with events on all counters");
    write_register(REG_CONTROL, CLEAR_ALL, ALL_EVENTS);
    check_counters("clear-all with events");
    check_register(REG_CONTROL, UPLOAD_ONLY, "clear-all with events");
    check_resume(ALL_EVENTS, "clear-all with events");

    // clear each counter with its own event, while the others count
    for (int k = 0; k < COUNTERS; k++) begin
      logic [COUNTERS-1:0] mask;
      string step;
      mask = '0;
      mask[k] = 1'b1;
      step = $sformatf("COUNTER[%0d] clear with events", k);
      $display("ctrl_clear: write to COUNTER[%0d] with events on all counters", k);
      write_register(counter_address(k), 32'hFFFF_FFFF, ALL_EVENTS);
      check_counters(step);
      check_resume(mask, step);
    end

    // Offer events in the cycles next to the served one: the earlier event
    // is cleared, the later one counts.
    $display("ctrl_clear: CONTROL.CLEAR_COUNTERS with events one cycle before and after");
    access(1'b1, REG_CONTROL, CLEAR_ALL, ALL_EVENTS, NO_EVENTS, ALL_EVENTS, unused);
    check_counters("clear-all between events");
    $display("ctrl_clear: write to COUNTER[8] with events one cycle before and after");
    access(1'b1, counter_address(EV_LCRC_ERROR), 32'd0, ALL_EVENTS, NO_EVENTS, ALL_EVENTS, unused);
    check_counters("COUNTER[8] clear between events");

    // clear all in a quiet cycle
    offer(ALL_EVENTS);
    $display("ctrl_clear: CONTROL.CLEAR_COUNTERS without events");
    write_register(REG_CONTROL, CLEAR_ALL, NO_EVENTS);
    check_counters("clear-all without events");
    check_resume(ALL_EVENTS, "clear-all without events");

    // report
    if (failures == 0) begin
      $display("ctrl_clear: PASS, %0d checks", checks);
      $finish;
    end else begin
      $display("ctrl_clear: FAIL, %0d of %0d checks failed", failures, checks);
      $fatal(1, "ctrl_clear: failed");
    end
  end

  // stop a hung access
  initial begin
    #(100us);
    $display("ctrl_clear: FAIL, time-out at %0t", $time);
    $fatal(1, "ctrl_clear: time-out");
  end

endmodule
