// Memory clock gate testbench

`timescale 1ns / 1ps

// Edge check at one macro clock pin
module memory_gates_pin #(
  parameter string   NAME = "",
  parameter realtime HALF_PERIOD = 2.0
) (
  input logic clk,
  input logic access,
  input logic test_enable,
  input logic checking,
  input logic pin
);

  // Pulse widths are compared 1 ps short of half a period, because the
  // second clock's edges are not whole nanoseconds and realtime differences
  // of such times are not exact.
  localparam realtime SHORTEST = HALF_PERIOD - 0.001;

  int checks = 0;
  int failures = 0;
  int access_cycles = 0;
  int idle_cycles = 0;
  int scan_cycles = 0;
  int scan_idle_cycles = 0;

  logic    armed = 1'b0;
  logic    sampled_access = 1'b0;
  logic    sampled_scan = 1'b0;
  int      rises = 0;
  bit      seen_rise = 1'b0;
  bit      seen_fall = 1'b0;
  realtime rise_time;
  realtime fall_time;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 4) begin
      $error("memory_gates: %s %s at %0t", NAME, message, $realtime);
    end else if (failures == 5) begin
      $display("memory_gates: %s, further failures not shown", NAME);
    end
  endfunction

  // check every change of the pin
  always @(pin) begin
    if (armed) begin
      checks++;
      if ($isunknown(pin)) begin
        fail($sformatf("goes to %b", pin));
      end else if (pin) begin
        if (clk !== 1'b1) begin
          fail("rises while the port clock is low");
        end else if (seen_fall && $realtime - fall_time < SHORTEST) begin
          fail($sformatf("rises after a low pulse of %0.3f ns", $realtime - fall_time));
        end
      end else if (seen_rise && $realtime - rise_time < SHORTEST) begin
        fail($sformatf("falls after a high pulse of %0.3f ns", $realtime - rise_time));
      end
    end
    if (pin === 1'b1) begin
      rises++;
      seen_rise = 1'b1;
      rise_time = $realtime;
    end else if (pin === 1'b0) begin
      seen_fall = 1'b1;
      fall_time = $realtime;
    end
  end

  // sample the gate's condition at the port clock's rising edge
  always @(posedge clk) begin
    sampled_access = access;
    sampled_scan = test_enable;
  end

  // Count the pin's rising edges from one falling edge of the port clock to
  // the next. A cycle is checked only if it started with checks on.
  always @(negedge clk) begin
    if (armed) begin
      checks++;
      if ($isunknown({sampled_access, sampled_scan})) begin
        fail("has an unknown access or scan_en");
      end else if (sampled_access || sampled_scan) begin
        if (rises == 0) begin
          fail($sformatf("has no rising edge in a cycle with %s", sampled_scan ? "scan_en high" : "an access"));
        end else if (rises > 1) begin
          fail($sformatf("rises %0d times in a cycle with %s", rises, sampled_scan ? "scan_en high" : "an access"));
        end
      end else if (rises == 1) begin
        fail("rises in an idle cycle");
      end else if (rises > 1) begin
        fail($sformatf("rises in an idle cycle, %0d times", rises));
      end

      if (sampled_scan) begin
        scan_cycles++;
        if (!sampled_access) scan_idle_cycles++;
      end else if (sampled_access) begin
        access_cycles++;
      end else begin
        idle_cycles++;
      end
    end
    rises = 0;
    armed = checking;
  end

endmodule

module memory_gates_tb;

  localparam realtime CORE_PERIOD = 4ns;
  localparam realtime READ_PERIOD = 5ns;
  localparam realtime READ_OFFSET = 0.7ns;
  localparam realtime HOLD = 0.3ns;
  localparam int  FUNCTION_CYCLES = 4000;
  localparam int  SCAN_CYCLES = 1000;
  localparam int  RETURN_CYCLES = 500;

  logic clk = 1'b0;
  logic read_clk = 1'b0;
  logic scan_en = 1'b0;
  logic checking = 1'b0;
  logic data_checking = 1'b0;
  logic reading = 1'b0;

  // replay data, llx_sram_256x128
  logic         data_enable = 1'b0;
  logic         data_write = 1'b0;
  logic [7:0]   data_address = '0;
  logic [127:0] data_write_data = '0;
  logic [127:0] data_read_data;
  logic [127:0] data_model [256];
  logic [127:0] data_expected = 'x;

  // replay framing, llx_sram_256x64
  logic         framing_enable = 1'b0;
  logic         framing_write = 1'b0;
  logic [7:0]   framing_address = '0;
  logic [63:0]  framing_write_data = '0;
  logic [63:0]  framing_read_data;
  logic [63:0]  framing_model [256];
  logic [63:0]  framing_expected = 'x;

  // byte counts, llx_sram_256x32
  logic         count_enable = 1'b0;
  logic         count_write = 1'b0;
  logic [7:0]   count_address = '0;
  logic [31:0]  count_write_data = '0;
  logic [31:0]  count_read_data;
  logic [31:0]  count_model [256];
  logic [31:0]  count_expected = 'x;

  // reference queue, llx_regfile_128x64
  logic         queue_write_enable = 1'b0;
  logic [6:0]   queue_write_address = '0;
  logic [63:0]  queue_write_data = '0;
  logic         queue_read_enable = 1'b0;
  logic [6:0]   queue_read_address = '0;
  logic [63:0]  queue_read_data;
  logic [63:0]  queue_model [128];
  logic [63:0]  queue_expected = 'x;

  // link FIFO, llx_regfile_64x64
  logic         fifo_write_enable = 1'b0;
  logic [5:0]   fifo_write_address = '0;
  logic [63:0]  fifo_write_data = '0;
  logic         fifo_read_enable = 1'b0;
  logic [5:0]   fifo_read_address = '0;
  logic [63:0]  fifo_read_data;
  logic [63:0]  fifo_model [64];
  logic [63:0]  fifo_expected = 'x;

  int checks = 0;
  int failures = 0;

  // Clocks. The register files' read ports run on a second clock whose edges
  // never meet the core clock's edges or input changes, so the models need no
  // order between a write and a read of the same word, and scan_en never
  // changes at a read port's rising edge.
  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #(READ_OFFSET);
    forever #(READ_PERIOD / 2) read_clk = ~read_clk;
  end

  // memories
  llx_sram_256x128 u_data (
    .clk        (clk),
    .test_enable(scan_en),
    .enable     (data_enable),
    .write      (data_write),
    .address    (data_address),
    .write_data (data_write_data),
    .read_data  (data_read_data)
  );

  llx_sram_256x64 u_framing (
    .clk        (clk),
    .test_enable(scan_en),
    .enable     (framing_enable),
    .write      (framing_write),
    .address    (framing_address),
    .write_data (framing_write_data),
    .read_data  (framing_read_data)
  );

  llx_sram_256x32 u_count (
    .clk        (clk),
    .test_enable(scan_en),
    .enable     (count_enable),
    .write      (count_write),
    .address    (count_address),
    .write_data (count_write_data),
    .read_data  (count_read_data)
  );

  llx_regfile_128x64 u_queue (
    .test_enable  (scan_en),
    .write_clk    (clk),
    .write_enable (queue_write_enable),
    .write_address(queue_write_address),
    .write_data   (queue_write_data),
    .read_clk     (read_clk),
    .read_enable  (queue_read_enable),
    .read_address (queue_read_address),
    .read_data    (queue_read_data)
  );

  llx_regfile_64x64 u_fifo (
    .test_enable  (scan_en),
    .write_clk    (clk),
    .write_enable (fifo_write_enable),
    .write_address(fifo_write_address),
    .write_data   (fifo_write_data),
    .read_clk     (read_clk),
    .read_enable  (fifo_read_enable),
    .read_address (fifo_read_address),
    .read_data    (fifo_read_data)
  );

  // macro clock pins
  memory_gates_pin #(.NAME("u_data.u_macro.clk"), .HALF_PERIOD(CORE_PERIOD / 2.0)) u_data_pin (
    .clk(clk), .access(data_enable), .test_enable(scan_en), .checking(checking),
    .pin(u_data.u_macro.clk)
  );

  memory_gates_pin #(.NAME("u_framing.u_macro.clk"), .HALF_PERIOD(CORE_PERIOD / 2.0)) u_framing_pin (
    .clk(clk), .access(framing_enable), .test_enable(scan_en), .checking(checking),
    .pin(u_framing.u_macro.clk)
  );

  memory_gates_pin #(.NAME("u_count.u_macro.clk"), .HALF_PERIOD(CORE_PERIOD / 2.0)) u_count_pin (
    .clk(clk), .access(count_enable), .test_enable(scan_en), .checking(checking),
    .pin(u_count.u_macro.clk)
  );

  memory_gates_pin #(.NAME("u_queue.u_macro.wclk"), .HALF_PERIOD(CORE_PERIOD / 2.0)) u_queue_write_pin (
    .clk(clk), .access(queue_write_enable), .test_enable(scan_en), .checking(checking),
    .pin(u_queue.u_macro.wclk)
  );

  memory_gates_pin #(.NAME("u_queue.u_macro.rclk"), .HALF_PERIOD(READ_PERIOD / 2.0)) u_queue_read_pin (
    .clk(read_clk), .access(queue_read_enable), .test_enable(scan_en), .checking(checking),
    .pin(u_queue.u_macro.rclk)
  );

  memory_gates_pin #(.NAME("u_fifo.u_macro.wclk"), .HALF_PERIOD(CORE_PERIOD / 2.0)) u_fifo_write_pin (
    .clk(clk), .access(fifo_write_enable), .test_enable(scan_en), .checking(checking),
    .pin(u_fifo.u_macro.wclk)
  );

  memory_gates_pin #(.NAME("u_fifo.u_macro.rclk"), .HALF_PERIOD(READ_PERIOD / 2.0)) u_fifo_read_pin (
    .clk(read_clk), .access(fifo_read_enable), .test_enable(scan_en), .checking(checking),
    .pin(u_fifo.u_macro.rclk)
  );

  // Reference models, stepped at the ungated port clocks, so that an edge
  // the gate drops leaves the macro behind its model. Single-port memories
  // read first.
  initial begin
    foreach (data_model[a]) data_model[a] = 'x;
    foreach (framing_model[a]) framing_model[a] = 'x;
    foreach (count_model[a]) count_model[a] = 'x;
    foreach (queue_model[a]) queue_model[a] = 'x;
    foreach (fifo_model[a]) fifo_model[a] = 'x;
  end

  always @(posedge clk) begin
    if (data_enable) begin
      data_expected = data_model[data_address];
      if (data_write) data_model[data_address] = data_write_data;
    end
    if (framing_enable) begin
      framing_expected = framing_model[framing_address];
      if (framing_write) framing_model[framing_address] = framing_write_data;
    end
    if (count_enable) begin
      count_expected = count_model[count_address];
      if (count_write) count_model[count_address] = count_write_data;
    end
    if (queue_write_enable) queue_model[queue_write_address] = queue_write_data;
    if (fifo_write_enable) fifo_model[fifo_write_address] = fifo_write_data;
  end

  always @(posedge read_clk) begin
    if (queue_read_enable) queue_expected = queue_model[queue_read_address];
    if (fifo_read_enable) fifo_expected = fifo_model[fifo_read_address];
  end

  // compare read data with the models
  function automatic void check_read(input string name, input logic [127:0] value, input logic [127:0] expected);
    checks++;
    if (value !== expected) begin
      failures++;
      if (failures <= 8) begin
        $error("memory_gates: %s read data 0x%0h at %0t, the model holds 0x%0h", name, value, $realtime, expected);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (data_checking) begin
      check_read("u_data", data_read_data, data_expected);
      check_read("u_framing", 128'(framing_read_data), 128'(framing_expected));
      check_read("u_count", 128'(count_read_data), 128'(count_expected));
    end
  end

  always @(negedge read_clk) begin
    if (data_checking) begin
      check_read("u_queue", 128'(queue_read_data), 128'(queue_expected));
      check_read("u_fifo", 128'(fifo_read_data), 128'(fifo_expected));
    end
  end

  function automatic int total_checks();
    return checks + u_data_pin.checks + u_framing_pin.checks + u_count_pin.checks
      + u_queue_write_pin.checks + u_queue_read_pin.checks
      + u_fifo_write_pin.checks + u_fifo_read_pin.checks;
  endfunction

  function automatic int total_failures();
    return failures + u_data_pin.failures + u_framing_pin.failures + u_count_pin.failures
      + u_queue_write_pin.failures + u_queue_read_pin.failures
      + u_fifo_write_pin.failures + u_fifo_read_pin.failures;
  endfunction

  function automatic void progress(input string step);
    $display("memory_gates: %s at %0t, %0d checks, %0d failed", step, $realtime, total_checks(), total_failures());
  endfunction

  // Draw an access with 40% idle, 30% read and 30% write cycles
  function automatic logic [1:0] draw_access();
    int unsigned kind;
    kind = $urandom_range(9);
    return {kind >= 4, kind >= 7};
  endfunction

  // drive one random cycle of the core clock ports
  task automatic drive_core();
    {data_enable, data_write} = draw_access();
    data_address = 8'($urandom);
    data_write_data = {$urandom, $urandom, $urandom, $urandom};

    {framing_enable, framing_write} = draw_access();
    framing_address = 8'($urandom);
    framing_write_data = {$urandom, $urandom};

    {count_enable, count_write} = draw_access();
    count_address = 8'($urandom);
    count_write_data = $urandom;

    queue_write_enable = $urandom_range(9) >= 4;
    queue_write_address = 7'($urandom);
    queue_write_data = {$urandom, $urandom};

    fifo_write_enable = $urandom_range(9) >= 4;
    fifo_write_address = 6'($urandom);
    fifo_write_data = {$urandom, $urandom};
  endtask

  task automatic idle_core();
    data_enable = 1'b0;
    framing_enable = 1'b0;
    count_enable = 1'b0;
    queue_write_enable = 1'b0;
    fifo_write_enable = 1'b0;
  endtask

  // write one address of every memory that has it
  task automatic fill_core(input int address);
    data_enable = 1'b1;
    data_write = 1'b1;
    data_address = 8'(address);
    data_write_data = {$urandom, $urandom, $urandom, $urandom};

    framing_enable = 1'b1;
    framing_write = 1'b1;
    framing_address = 8'(address);
    framing_write_data = {$urandom, $urandom};

    count_enable = 1'b1;
    count_write = 1'b1;
    count_address = 8'(address);
    count_write_data = $urandom;

    queue_write_enable = address < 128;
    queue_write_address = 7'(address);
    queue_write_data = {$urandom, $urandom};

    fifo_write_enable = address < 64;
    fifo_write_address = 6'(address);
    fifo_write_data = {$urandom, $urandom};
  endtask

  // Inputs change a hold time after the rising edge, as from the flops that
  // drive them in the core, so that a gate without its latch would cut the
  // pulse short.
  task automatic next_cycle();
    @(posedge clk);
    #(HOLD);
  endtask

  task automatic run_core(input int cycles);
    repeat (cycles) begin
      next_cycle();
      drive_core();
    end
  endtask

  // drive the register files' read ports
  always @(posedge read_clk) begin
    #(HOLD);
    queue_read_enable = reading && $urandom_range(9) >= 4;
    queue_read_address = 7'($urandom);
    fifo_read_enable = reading && $urandom_range(9) >= 4;
    fifo_read_address = 6'($urandom);
  end

  // Check that each pin was seen in every kind of cycle
  task automatic check_coverage(input string name, input int access_cycles, input int idle_cycles,
                                input int scan_cycles, input int scan_idle_cycles);
    checks++;
    $display("memory_gates: %s saw %0d access, %0d idle and %0d scan_en cycles (%0d without an access)",
             name, access_cycles, idle_cycles, scan_cycles, scan_idle_cycles);
    if (access_cycles == 0 || idle_cycles == 0 || scan_idle_cycles == 0) begin
      failures++;
      $error("memory_gates: %s missed a kind of cycle", name);
    end
  endtask

  initial begin
    // settle the gate latches with every port idle
    repeat (3) next_cycle();
    checking = 1'b1;
    progress("edge checks start");

    // write every word
    for (int address = 0; address < 256; address++) begin
      next_cycle();
      fill_core(address);
    end
    next_cycle();
    idle_core();
    next_cycle();
    data_checking = 1'b1;
    reading = 1'b1;
    progress("memories filled, read checks start");

    // random accesses in function mode
    run_core(FUNCTION_CYCLES);
    progress($sformatf("%0d random cycles with scan_en low", FUNCTION_CYCLES));

    // random accesses in shift mode
    next_cycle();
    scan_en = 1'b1;
    drive_core();
    run_core(SCAN_CYCLES - 1);
    progress($sformatf("%0d random cycles with scan_en high", SCAN_CYCLES));

    // back to function mode
    next_cycle();
    scan_en = 1'b0;
    drive_core();
    run_core(RETURN_CYCLES - 1);
    progress($sformatf("%0d random cycles with scan_en low again", RETURN_CYCLES));

    // let the last reads land, then stop the checks
    next_cycle();
    idle_core();
    reading = 1'b0;
    repeat (4) next_cycle();
    checking = 1'b0;
    data_checking = 1'b0;
    repeat (3) next_cycle();

    // report
    check_coverage("u_data.u_macro.clk", u_data_pin.access_cycles, u_data_pin.idle_cycles,
                   u_data_pin.scan_cycles, u_data_pin.scan_idle_cycles);
    check_coverage("u_framing.u_macro.clk", u_framing_pin.access_cycles, u_framing_pin.idle_cycles,
                   u_framing_pin.scan_cycles, u_framing_pin.scan_idle_cycles);
    check_coverage("u_count.u_macro.clk", u_count_pin.access_cycles, u_count_pin.idle_cycles,
                   u_count_pin.scan_cycles, u_count_pin.scan_idle_cycles);
    check_coverage("u_queue.u_macro.wclk", u_queue_write_pin.access_cycles, u_queue_write_pin.idle_cycles,
                   u_queue_write_pin.scan_cycles, u_queue_write_pin.scan_idle_cycles);
    check_coverage("u_queue.u_macro.rclk", u_queue_read_pin.access_cycles, u_queue_read_pin.idle_cycles,
                   u_queue_read_pin.scan_cycles, u_queue_read_pin.scan_idle_cycles);
    check_coverage("u_fifo.u_macro.wclk", u_fifo_write_pin.access_cycles, u_fifo_write_pin.idle_cycles,
                   u_fifo_write_pin.scan_cycles, u_fifo_write_pin.scan_idle_cycles);
    check_coverage("u_fifo.u_macro.rclk", u_fifo_read_pin.access_cycles, u_fifo_read_pin.idle_cycles,
                   u_fifo_read_pin.scan_cycles, u_fifo_read_pin.scan_idle_cycles);

    if (total_failures() == 0) begin
      $display("memory_gates: PASS, %0d checks", total_checks());
      $finish;
    end else begin
      $display("memory_gates: FAIL, %0d of %0d checks failed", total_failures(), total_checks());
      $fatal(1, "memory_gates: failed");
    end
  end

  // stop a hung run
  initial begin
    #(200us);
    $display("memory_gates: FAIL, time-out at %0t", $realtime);
    $fatal(1, "memory_gates: time-out");
  end

endmodule
