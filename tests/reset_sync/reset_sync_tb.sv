// Reset synchronizer testbench

`timescale 1ns / 1ps

module reset_sync_tb;

  localparam realtime PERIOD = 1ns;
  localparam int PERIOD_PS = 1000;
  localparam int GUARD_PS = 50;
  localparam int RELEASES = 400;
  localparam int SHOWN_FAILURES = 20;

  logic clk = 1'b0;
  logic clock_running = 1'b1;
  logic async_rst_n;
  logic sync_rst_n;

  int   seed;
  int   checks = 0;
  int   failures = 0;
  int   edges_since_release = 0;
  realtime last_clock_rise = 0;
  realtime last_release = 0;
  int   full_releases = 0;
  int   short_releases = 0;
  int   stopped_falls = 0;

  // The clock stops low when clock_running is 0 and keeps its phase.
  always #(PERIOD / 2) if (clock_running || clk) clk = ~clk;

  llx_reset_sync dut (
    .clk        (clk),
    .async_rst_n(async_rst_n),
    .sync_rst_n (sync_rst_n)
  );

  function automatic void check(input logic good, input string message);
    checks++;
    if (!good) begin
      failures++;
      if (failures <= SHOWN_FAILURES) $error("reset_sync: %s", message);
      if (failures == SHOWN_FAILURES) $display("reset_sync: further failures are counted only");
    end
  endfunction

  // assertion without a clock edge
  always @(negedge async_rst_n) begin
    edges_since_release = 0;
    #1ps;
    check(sync_rst_n === 1'b0,
          $sformatf("sync_rst_n is %b 1 ps after async_rst_n fell at %0t, expected 0", sync_rst_n, $realtime - 1ps));
  end

  always @(posedge async_rst_n) begin
    edges_since_release = 0;
    last_release = $realtime;
  end

  // state after each rising edge
  always @(posedge clk) begin
    last_clock_rise = $realtime;
    if (async_rst_n === 1'b1) edges_since_release++;
    #1ps;
    if (async_rst_n !== 1'b1) begin
      check(sync_rst_n === 1'b0,
            $sformatf("sync_rst_n is %b at the edge at %0t with async_rst_n low, expected 0", sync_rst_n, last_clock_rise));
    end else if (edges_since_release == 1) begin
      check(sync_rst_n === 1'b0,
            $sformatf("sync_rst_n rose at the first rising edge (%0t) after the release at %0t, expected the second",
                      last_clock_rise, last_release));
    end else begin
      check(sync_rst_n === 1'b1,
            $sformatf("sync_rst_n is %b at rising edge %0d (%0t) after the release at %0t, expected 1",
                      sync_rst_n, edges_since_release, last_clock_rise, last_release));
    end
  end

  // Check the times of the output's own transitions, so that a change between
  // edges is caught as well as a wrong value at one.
  always @(posedge sync_rst_n) begin
    check($realtime == last_clock_rise && edges_since_release == 2,
          $sformatf("sync_rst_n rose at %0t, at rising edge %0d after the release at %0t, expected at the second",
                    $realtime, edges_since_release, last_release));
  end

  always @(negedge sync_rst_n) begin
    check(async_rst_n === 1'b0,
          $sformatf("sync_rst_n fell at %0t with async_rst_n %b", $realtime, async_rst_n));
  end

  // Wait for a random time of whole cycles and a phase kept clear of the
  // rising edge, so that no change of async_rst_n meets a clock edge.
  task automatic wait_phase(input int max_cycles);
    @(posedge clk);
    repeat ($urandom_range(max_cycles)) @(posedge clk);
    #($urandom_range(PERIOD_PS - GUARD_PS, GUARD_PS) * 1ps);
  endtask

  initial begin
    $timeformat(-12, 0, " ps", 0);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    process::self().srandom(seed);
    $display("reset_sync: seed %0d, %0d releases, clock period %0t", seed, RELEASES, PERIOD);

    // start in reset
    async_rst_n = 1'b0;
    wait_phase(3);

    for (int release_count = 1; release_count <= RELEASES; release_count++) begin
      int high_cycles;

      // Release for a random time. One in four is shorter than two edges, and
      // the output must then stay low.
      async_rst_n = 1'b1;
      if ($urandom_range(3) == 0) begin
        high_cycles = $urandom_range(1);
        short_releases++;
      end else begin
        high_cycles = $urandom_range(8, 2);
        full_releases++;
      end
      repeat (high_cycles) @(posedge clk);
      #($urandom_range(PERIOD_PS - GUARD_PS, GUARD_PS) * 1ps);

      // assert, now and then with the clock stopped
      if ($urandom_range(7) == 0) begin
        clock_running = 1'b0;
        wait (clk === 1'b0);
        #($urandom_range(3 * PERIOD_PS, GUARD_PS) * 1ps);
        async_rst_n = 1'b0;
        stopped_falls++;
        #($urandom_range(3 * PERIOD_PS, GUARD_PS) * 1ps);
        check(sync_rst_n === 1'b0,
              $sformatf("sync_rst_n is %b at %0t, with async_rst_n low and the clock stopped", sync_rst_n, $realtime));
        clock_running = 1'b1;
      end else begin
        async_rst_n = 1'b0;
      end

      // hold reset for a random time
      wait_phase(4);

      if (release_count % 100 == 0) begin
        $display("reset_sync: %0d releases at %0t, %0d checks, %0d failed", release_count, $realtime, checks, failures);
      end
    end

    // report
    $display("reset_sync: %0d releases of two edges or more, %0d shorter, %0d assertions with the clock stopped",
             full_releases, short_releases, stopped_falls);
    if (failures == 0) begin
      $display("reset_sync: PASS, %0d checks", checks);
      $finish;
    end else begin
      $display("reset_sync: FAIL, %0d of %0d checks failed", failures, checks);
      $fatal(1, "reset_sync: failed");
    end
  end

  // stop a hung run
  initial begin
    #(1ms);
    $display("reset_sync: FAIL, time-out at %0t", $realtime);
    $fatal(1, "reset_sync: time-out");
  end

endmodule
