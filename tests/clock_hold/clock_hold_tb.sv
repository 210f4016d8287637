// Regional clock enable testbench

`timescale 1ns / 1ps

module clock_hold_tb;
  import llx_pkg::*;

  localparam time PERIOD = 2ns;
  localparam int SHOWN_FAILURES = 20;
  localparam int PULSES = 16;
  localparam int RESETS = 40;

  localparam int REGIONS = 5;
  localparam int GEN = 0;
  localparam int TX = 1;
  localparam int RX = 2;
  localparam int FIFO = 3;
  localparam int CTRL = 4;
  localparam string REGION_NAMES [REGIONS] = '{"gen", "tx", "rx", "fifo", "ctrl"};

  // wake sources, in the order of the sources vector
  localparam int SOURCES = 22;
  localparam int RUN = 20;
  localparam int STREAM_ENABLE = 21;
  localparam string SOURCE_NAMES [SOURCES] = '{
    "gen_busy", "gen_streams_running", "gen_iss_valid", "gen_alloc_valid", "desc_valid",
    "tag_free_valid", "tx_busy", "tx_unacked", "tx_fifo_write_valid", "link_init_due",
    "inject_pending", "rx_busy", "ack_owed", "nak_owed", "rx_fifo_not_empty",
    "rx_fifo_dllp_present", "tx_fifo_not_empty", "ctrl_busy", "reg_pending", "dn_fifo_not_empty",
    "run", "stream_enable"
  };

  // Regions woken by each source, one bit per region (ctrl, fifo, rx, tx, gen).
  // A change of run or stream_enable wakes gen, so that it can start a stream.
  localparam logic [REGIONS-1:0] SOURCE_REGIONS [SOURCES] = '{
    5'b00001, 5'b00011, 5'b00010, 5'b00100, 5'b00001,
    5'b00101, 5'b00010, 5'b00010, 5'b01000, 5'b00010,
    5'b00010, 5'b00100, 5'b00110, 5'b00110, 5'b01100,
    5'b00010, 5'b01000, 5'b10000, 5'b10000, 5'b10000,
    5'b00001, 5'b00001
  };

  logic                 clk = 1'b0;
  logic                 any_core_reset = 1'b1;
  logic                 core_reset = 1'b1;
  logic [SOURCES-1:0]   sources = '0;
  logic [STREAMS-1:0]   stream_pattern = '0;
  logic                 run;
  logic [STREAMS-1:0]   stream_enable;
  logic                 gen_on;
  logic                 tx_on;
  logic                 rx_on;
  logic                 fifo_on;
  logic                 ctrl_on;
  logic [31:0]          timestamp;

  int                   seed;
  int                   hold;
  int                   cycle = 0;
  int                   checks = 0;
  int                   failures = 0;
  int                   reset_checks = 0;

  // model state
  logic                 model_ready = 1'b0;
  logic [REGIONS-1:0]   expected = '0;
  logic [STREAMS:0]     control_q = '0;
  int                   last_wake [REGIONS];
  string                last_cause [REGIONS];
  int                   closes [REGIONS];
  int                   opens [REGIONS];
  int                   region_failures [REGIONS];

  always #(PERIOD / 2) clk = ~clk;

  assign run = sources[RUN];
  assign stream_enable = sources[STREAM_ENABLE] ? stream_pattern : '0;

  llx_clock_ctrl dut (
    .clk                 (clk),
    .any_core_reset      (any_core_reset),
    .core_reset          (core_reset),
    .run                 (run),
    .stream_enable       (stream_enable),
    .gen_busy            (sources[0]),
    .gen_streams_running (sources[1]),
    .gen_iss_valid       (sources[2]),
    .gen_alloc_valid     (sources[3]),
    .desc_valid          (sources[4]),
    .tag_free_valid      (sources[5]),
    .tx_busy             (sources[6]),
    .tx_unacked          (sources[7]),
    .tx_fifo_write_valid (sources[8]),
    .link_init_due       (sources[9]),
    .inject_pending      (sources[10]),
    .rx_busy             (sources[11]),
    .ack_owed            (sources[12]),
    .nak_owed            (sources[13]),
    .rx_fifo_not_empty   (sources[14]),
    .rx_fifo_dllp_present(sources[15]),
    .tx_fifo_not_empty   (sources[16]),
    .ctrl_busy           (sources[17]),
    .reg_pending         (sources[18]),
    .dn_fifo_not_empty   (sources[19]),
    .gen_on              (gen_on),
    .tx_on               (tx_on),
    .rx_on               (rx_on),
    .fifo_on             (fifo_on),
    .ctrl_on             (ctrl_on),
    .gen_clocked         (),
    .tx_clocked          (),
    .rx_clocked          (),
    .fifo_clocked        (),
    .ctrl_clocked        (),
    .timestamp           (timestamp)
  );

  function automatic void fail(input int region, input string message);
    failures++;
    region_failures[region]++;
    if (failures <= SHOWN_FAILURES) $error("clock_hold: %s", message);
    if (failures == SHOWN_FAILURES) $display("clock_hold: further failures are counted only");
  endfunction

  // Check the enables of the current cycle, then advance the model by the
  // inputs of this cycle. A wake in cycle W (or a cycle in reset) registers
  // an enable that is on from cycle W + 1 through cycle W + 1 + hold. The
  // cross-region wakes take the enables that were just checked.
  task automatic tick();
    logic [REGIONS-1:0] observed;
    logic [REGIONS-1:0] wake;
    logic [STREAMS:0]   control;

    observed = {ctrl_on, fifo_on, rx_on, tx_on, gen_on};

    // check this cycle
    if (model_ready) begin
      for (int r = 0; r < REGIONS; r++) begin
        int on_through;
        on_through = last_wake[r] + 1 + hold;
        checks++;
        if (last_cause[r] == "reset" && cycle == last_wake[r] + 1) reset_checks++;
        if (observed[r] !== expected[r]) begin
          if (expected[r] && last_cause[r] == "reset" && cycle == last_wake[r] + 1) begin
            fail(r, $sformatf("%s_on is %b in cycle %0d, after a cycle in reset, expected 1",
                              REGION_NAMES[r], observed[r], cycle));
          end else if (expected[r]) begin
            fail(r, $sformatf("%s_on is %b in cycle %0d, in the hold of the wake in cycle %0d (%s), expected on through cycle %0d",
                              REGION_NAMES[r], observed[r], cycle, last_wake[r], last_cause[r], on_through));
          end else begin
            fail(r, $sformatf("%s_on is %b in cycle %0d, expected off after cycle %0d (last wake in cycle %0d, %s)",
                              REGION_NAMES[r], observed[r], cycle, on_through, last_wake[r], last_cause[r]));
          end
        end else if (!expected[r] && cycle == on_through + 1) begin
          closes[r]++;
        end
      end
    end

    // Find the wakes of this cycle. The control comes from the sources,
    // because the ports' continuous assignments have not yet updated in this
    // time step.
    control = {sources[RUN], sources[STREAM_ENABLE] ? stream_pattern : STREAMS'(0)};
    for (int r = 0; r < REGIONS; r++) begin
      string cause;
      wake[r] = 1'b0;
      for (int s = 0; s < SOURCES; s++) begin
        if (SOURCE_REGIONS[s][r] && sources[s] && s != RUN && s != STREAM_ENABLE) begin
          wake[r] = 1'b1;
          cause = SOURCE_NAMES[s];
        end
      end
      if (r == GEN && control != control_q) begin
        wake[r] = 1'b1;
        cause = "run or stream_enable change";
      end
      if (r == TX && observed[RX] === 1'b1) begin
        wake[r] = 1'b1;
        cause = "rx_on";
      end
      if (r == FIFO && observed[TX] === 1'b1) begin
        wake[r] = 1'b1;
        cause = "tx_on";
      end
      if (r == CTRL && (observed[GEN] === 1'b1 || observed[TX] === 1'b1
                        || observed[RX] === 1'b1 || observed[FIFO] === 1'b1)) begin
        wake[r] = 1'b1;
        cause = "another region on";
      end
      if (any_core_reset) begin
        wake[r] = 1'b1;
        cause = "reset";
      end
      if (wake[r]) begin
        if (!expected[r]) opens[r]++;
        last_wake[r] = cycle;
        last_cause[r] = cause;
      end
      expected[r] = cycle - last_wake[r] <= hold;
    end
    control_q = core_reset ? '0 : control;
    if (any_core_reset) model_ready = 1'b1;

    @(negedge clk);
    cycle++;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  // Pulse one source for 1 to 3 cycles, with a gap that either restarts the
  // hold or lets the regions close.
  task automatic pulse(input int source);
    stream_pattern = STREAMS'($urandom_range((1 << STREAMS) - 1, 1));
    sources[source] = 1'b1;
    idle($urandom_range(3, 1));
    sources[source] = 1'b0;
    idle($urandom_range(2 * hold + 3));
  endtask

  // Test the sources of one region, each alone, from all regions closed.
  // The longest chain of cross-region wakes is rx to tx to fifo to ctrl.
  task automatic test_region(input int region);
    int failures_before;
    int pulses;
    failures_before = failures;
    pulses = 0;
    for (int s = 0; s < SOURCES; s++) begin
      if (SOURCE_REGIONS[s][region]) begin
        repeat (PULSES) begin
          pulse(s);
          pulses++;
        end
        idle(REGIONS * (hold + 2));
      end
    end
    $display("clock_hold: %s, %0d pulses of its sources at cycle %0d, %0d checks failed",
             REGION_NAMES[region], pulses, cycle, failures - failures_before);
  endtask

  // Assert a reset for 1 to 6 cycles, a core reset or another core-side one.
  task automatic pulse_reset();
    logic core;
    core = $urandom_range(1);
    any_core_reset = 1'b1;
    core_reset = core;
    idle($urandom_range(6, 1));
    any_core_reset = 1'b0;
    core_reset = 1'b0;
    idle($urandom_range(3 * hold));
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    process::self().srandom(seed);

    // Take the hold from the RTL parameter, and stop on a value that the
    // 3-bit hold counters could not reach.
    hold = dut.HOLD_CYCLES;
    $display("clock_hold: seed %0d, hold of %0d cycles", seed, hold);
    if (hold < 1 || hold > 7) $fatal(1, "clock_hold: FAIL, hold of %0d cycles out of range", hold);
    for (int r = 0; r < REGIONS; r++) begin
      last_wake[r] = -1000;
      last_cause[r] = "none";
      closes[r] = 0;
      opens[r] = 0;
      region_failures[r] = 0;
    end

    // start in reset
    @(negedge clk);
    idle(4);
    any_core_reset = 1'b0;
    core_reset = 1'b0;
    $display("clock_hold: reset released at cycle %0d", cycle);
    idle(REGIONS * (hold + 2));

    // each region from its own sources
    for (int r = 0; r < REGIONS; r++) test_region(r);

    // resets from closed and from open regions
    begin
      int failures_before;
      failures_before = failures;
      for (int k = 0; k < RESETS; k++) begin
        if (k % 2) sources[$urandom_range(RUN - 1)] = 1'b1;
        pulse_reset();
        sources = '0;
        idle(REGIONS * (hold + 2));
      end
      $display("clock_hold: %0d resets at cycle %0d, %0d checks failed", RESETS, cycle, failures - failures_before);
    end

    // Each region must have opened and closed, or the checks above would
    // pass a stuck enable.
    for (int r = 0; r < REGIONS; r++) begin
      checks++;
      if (opens[r] == 0 || closes[r] == 0) begin
        fail(r, $sformatf("%s_on was never seen to open and close after its hold", REGION_NAMES[r]));
      end
      $display("clock_hold: %s_on opened %0d times and closed %0d times after the hold, %0d checks failed",
               REGION_NAMES[r], opens[r], closes[r], region_failures[r]);
    end
    $display("clock_hold: %0d enable checks in the cycle after a cycle in reset", reset_checks);

    // report
    if (failures == 0) begin
      $display("clock_hold: PASS, %0d checks", checks);
      $finish;
    end else begin
      $display("clock_hold: FAIL, %0d of %0d checks failed", failures, checks);
      $fatal(1, "clock_hold: failed");
    end
  end

  // stop a hung run
  initial begin
    #(1ms);
    $display("clock_hold: FAIL, time-out at %0t", $time);
    $fatal(1, "clock_hold: time-out");
  end

endmodule
