// Host FIFO, 128 bits by 4 entries

module llx_host_fifo
  import llx_pkg::*;
#(
  parameter bit CORE_WRITES = 1'b1
) (
  // write side
  input  logic                         write_clk,
  input  logic                         write_reset,
  input  logic                         write_valid,
  output logic                         write_ready,
  input  logic [HOST_BITS-1:0]         write_data,

  // read side
  input  logic                         read_clk,
  input  logic                         read_reset,
  output logic                         read_valid,
  input  logic                         read_ready,
  output logic [HOST_BITS-1:0]         read_data,

  // core end: free-running clock for the pointer synchronizer and compare
  input  logic                         core_free_clk,
  input  logic                         core_free_reset,
  input  logic                         core_clock_on,
  output logic                         core_not_empty,

  // host end: port handshakes are masked while any reset of the FIFO is low
  input  logic                         port_enable
);

  localparam int ADDRESS_BITS = 2;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] full_gray(input logic [POINTER_BITS-1:0] value);
    return {~value[POINTER_BITS-1:POINTER_BITS-2], value[POINTER_BITS-3:0]};
  endfunction

  logic [HOST_BITS-1:0]    storage [HOST_FIFO_DEPTH];

  // write side
  logic                    write_gate;
  logic                    push;
  logic                    write_ready_q;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray_next;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic                    ready_next;

  // read side
  logic                    read_gate;
  logic                    fetch_gate;
  logic                    pop;
  logic                    out_enable;
  logic                    read_enable;
  logic                    empty_q;
  logic                    empty_next;
  logic                    out_valid;
  logic [HOST_BITS-1:0]    out_data;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_pointer_plus_one;
  logic [POINTER_BITS-1:0] read_gray_plus_one;
  logic [POINTER_BITS-1:0] write_gray_synced;

  // handshake masks
  if (CORE_WRITES) begin : g_core_gates
    assign write_gate = core_clock_on & ~write_reset;
    assign read_gate = port_enable;
    assign fetch_gate = 1'b1;
  end else begin : g_host_gates
    assign write_gate = port_enable;
    assign read_gate = core_clock_on & ~read_reset;
    assign fetch_gate = read_gate;
  end

  assign write_ready = write_ready_q & write_gate;
  assign push = write_valid & write_ready;
  assign write_pointer_next = write_pointer + POINTER_BITS'(push);
  assign write_gray_next = to_gray(write_pointer_next);
  assign ready_next = write_gray_next != full_gray(read_gray_synced);

  // store the word
  always_ff @(posedge write_clk) begin
    if (push) begin
      storage[write_pointer[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  // advance the write pointer
  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_gray_next;
    end
  end

  // read handshake
  assign read_valid = out_valid & read_gate;
  assign pop = read_valid & read_ready;
  assign out_enable = ~out_valid | pop;
  assign read_enable = fetch_gate & ~empty_q & out_enable;

  assign read_pointer_plus_one = read_pointer + POINTER_BITS'(1);
  assign read_gray_plus_one = to_gray(read_pointer_plus_one);
  assign empty_next = read_enable ? (read_gray_plus_one == write_gray_synced)
                                  : (read_gray == write_gray_synced);

  // advance the read pointer
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      out_valid <= 1'b0;
    end else begin
      if (read_enable) begin
        read_pointer <= read_pointer_plus_one;
        read_gray <= read_gray_plus_one;
      end
      if (out_enable) begin
        out_valid <= read_enable;
      end
    end
  end

  // read register
  always_ff @(posedge read_clk) begin
    if (read_enable) begin
      out_data <= storage[read_pointer[ADDRESS_BITS-1:0]];
    end
  end

  assign read_data = out_data;

  // Compare on the ungated trunk at the core end, so that a download word
  // wakes the control region and the upload side sees space while it is
  // closed. The host end compares on its own clock.
  if (CORE_WRITES) begin : g_core_write
    logic not_empty_q;

    llx_sync #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
      .clk     (core_free_clk),
      .reset   (core_free_reset),
      .async_in(read_gray),
      .sync_out(read_gray_synced)
    );

    always_ff @(posedge core_free_clk) begin
      if (core_free_reset) begin
        write_ready_q <= 1'b0;
        not_empty_q <= 1'b0;
      end else begin
        write_ready_q <= ready_next;
        not_empty_q <= write_gray_next != read_gray_synced;
      end
    end

    llx_sync #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
      .clk     (read_clk),
      .reset   (read_reset),
      .async_in(write_gray),
      .sync_out(write_gray_synced)
    );

    always_ff @(posedge read_clk) begin
      if (read_reset) begin
        empty_q <= 1'b1;
      end else begin
        empty_q <= empty_next;
      end
    end

    assign core_not_empty = not_empty_q;
  end else begin : g_host_write
    llx_sync #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
      .clk     (write_clk),
      .reset   (write_reset),
      .async_in(read_gray),
      .sync_out(read_gray_synced)
    );

    always_ff @(posedge write_clk) begin
      if (write_reset) begin
        write_ready_q <= 1'b0;
      end else begin
        write_ready_q <= ready_next;
      end
    end

    llx_sync #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
      .clk     (core_free_clk),
      .reset   (core_free_reset),
      .async_in(write_gray),
      .sync_out(write_gray_synced)
    );

    always_ff @(posedge core_free_clk) begin
      if (core_free_reset) begin
        empty_q <= 1'b1;
      end else begin
        empty_q <= empty_next;
      end
    end

    assign core_not_empty = ~empty_q | out_valid;
  end

  // The core end clears first in a core reset, so the host end is checked
  // only while its port is enabled. Checks start at the second edge, because
  // the core end's reset flop holds its power-up value until the first.
  assert property (@(posedge write_clk) 1'b1
    |=> write_reset || !(CORE_WRITES || port_enable) || !push || write_gray != full_gray(read_gray_synced))
    else $error("llx_host_fifo: write while full");

  assert property (@(posedge read_clk) 1'b1
    |=> read_reset || !(!CORE_WRITES || port_enable) || !read_enable || read_gray != write_gray_synced)
    else $error("llx_host_fifo: read while empty");

endmodule
