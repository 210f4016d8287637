// Link FIFO, 576 bits by 64 entries

module llx_link_fifo
  import llx_pkg::*;
#(
  parameter bit CORE_WRITES = 1'b1
) (
  // write side
  input  logic                         write_clk,
  input  logic                         write_reset,
  input  logic                         write_valid,
  output logic                         write_ready,
  input  logic [BEAT_BITS-1:0]         write_data,

  // read side
  input  logic                         read_clk,
  input  logic                         read_reset,
  output logic                         read_valid,
  input  logic                         read_ready,
  output logic [BEAT_BITS-1:0]         read_data,

  // core end: free-running clock for the pointer synchronizer and compare
  input  logic                         core_free_clk,
  input  logic                         core_free_reset,
  input  logic                         core_clock_on,
  output logic                         core_not_empty,
  output logic                         core_dllp_present,

  // link end: port handshakes are masked while any reset of the FIFO is low
  input  logic                         port_enable
);

  localparam int SLICES = BEAT_BITS / 64;
  localparam int POINTER_BITS = 7;

  // Three beats can be in flight past a registered ready on the link write
  // side: the one in the input register, the one crossing the port edge, and
  // the one accepted in the cycle after ready is computed.
  localparam logic [POINTER_BITS-1:0] LINK_WRITE_LIMIT = 7'(LINK_FIFO_DEPTH - 3);

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // full when the pointers differ only in the wrap bit
  function automatic logic [POINTER_BITS-1:0] full_gray(input logic [POINTER_BITS-1:0] value);
    return {~value[POINTER_BITS-1:POINTER_BITS-2], value[POINTER_BITS-3:0]};
  endfunction

  // macro ports
  logic                    macro_write_enable;
  logic [5:0]              macro_write_address;
  logic [BEAT_BITS-1:0]    macro_write_data;
  logic                    macro_read_enable;
  logic [BEAT_BITS-1:0]    macro_read_data;

  // pointers
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_pointer_plus_one;
  logic [POINTER_BITS-1:0] read_gray_plus_one;
  logic [POINTER_BITS-1:0] write_gray_synced;

  // read pipeline
  logic                    empty_q;
  logic                    macro_valid;
  logic                    out_valid;
  logic [BEAT_BITS-1:0]    out_data;
  logic                    read_gate;
  logic                    pop;
  logic                    out_enable;
  logic                    out_load;
  logic                    empty_next;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    llx_regfile_64x64 u_ram (
      .write_clk    (write_clk),
      .write_enable (macro_write_enable),
      .write_address(macro_write_address),
      .write_data   (macro_write_data[64*slice +: 64]),
      .read_clk     (read_clk),
      .read_enable  (macro_read_enable),
      .read_address (read_pointer[5:0]),
      .read_data    (macro_read_data[64*slice +: 64])
    );
  end

  if (CORE_WRITES) begin : g_core_write
    logic                    push;
    logic                    ready_q;
    logic                    not_empty_q;
    logic [POINTER_BITS-1:0] write_pointer_next;
    logic [POINTER_BITS-1:0] write_gray_next;
    logic [POINTER_BITS-1:0] read_gray_synced;

    assign write_ready = ready_q & core_clock_on & ~write_reset;
    assign push = write_valid & write_ready;
    assign write_pointer_next = write_pointer + POINTER_BITS'(push);
    assign write_gray_next = to_gray(write_pointer_next);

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

    // Sample the read pointer and compare on the ungated trunk. The compare
    // takes the pointer after this edge, which is safe because push already
    // implies that the gated clock ticks.
    llx_sync #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
      .clk     (core_free_clk),
      .reset   (core_free_reset),
      .async_in(read_gray),
      .sync_out(read_gray_synced)
    );

    always_ff @(posedge core_free_clk) begin
      if (core_free_reset) begin
        ready_q <= 1'b0;
        not_empty_q <= 1'b0;
      end else begin
        ready_q <= write_gray_next != full_gray(read_gray_synced);
        not_empty_q <= write_gray_next != read_gray_synced;
      end
    end

    assign macro_write_enable = push;
    assign macro_write_address = write_pointer[5:0];
    assign macro_write_data = write_data;
    assign core_not_empty = not_empty_q;

    // Check against the synchronized view from the second edge on, because
    // the reset flop holds its power-up value until the first.
    assert property (@(posedge write_clk) 1'b1
      |=> write_reset || !push || write_gray != full_gray(read_gray_synced))
      else $error("llx_link_fifo: write while full");
  end else begin : g_link_write
    logic                    ready_q;
    logic                    input_valid;
    logic [BEAT_BITS-1:0]    input_data;
    logic [POINTER_BITS-1:0] read_gray_synced;
    logic [POINTER_BITS-1:0] occupancy;

    assign write_ready = ready_q & port_enable;

    // register the port beat
    always_ff @(posedge write_clk) begin
      input_data <= write_data;
    end

    always_ff @(posedge write_clk) begin
      if (write_reset) begin
        input_valid <= 1'b0;
      end else begin
        input_valid <= write_valid & write_ready;
      end
    end

    // write the registered beat
    always_ff @(posedge write_clk) begin
      if (write_reset) begin
        write_pointer <= '0;
        write_gray <= '0;
      end else if (input_valid) begin
        write_pointer <= write_pointer + 7'd1;
        write_gray <= to_gray(write_pointer + 7'd1);
      end
    end

    // compute ready from the synchronized read pointer
    llx_sync #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
      .clk     (write_clk),
      .reset   (write_reset),
      .async_in(read_gray),
      .sync_out(read_gray_synced)
    );

    assign occupancy = write_pointer - from_gray(read_gray_synced);

    always_ff @(posedge write_clk) begin
      if (write_reset) begin
        ready_q <= 1'b0;
      end else begin
        ready_q <= occupancy <= LINK_WRITE_LIMIT;
      end
    end

    assign macro_write_enable = input_valid;
    assign macro_write_address = write_pointer[5:0];
    assign macro_write_data = input_data;
    assign core_not_empty = ~empty_q | macro_valid | out_valid;

    // The core end clears first in a core reset, so this end is checked
    // only while its port is enabled.
    always_ff @(posedge write_clk) begin
      if (!write_reset && port_enable && input_valid) begin
        assert (occupancy < 7'(LINK_FIFO_DEPTH))
          else $error("llx_link_fifo: receive overflow");
      end
    end
  end

  // read handshake
  if (CORE_WRITES) begin : g_link_read
    assign read_gate = 1'b1;
    assign read_valid = out_valid & port_enable;
    assign core_dllp_present = 1'b0;
  end else begin : g_core_read
    assign read_gate = core_clock_on;
    assign read_valid = out_valid & core_clock_on & ~read_reset;
    assign core_dllp_present = out_valid & out_data[DATA_BITS + SB_DLLP_VALID];
  end

  // Keep the read ready to a read enable and a register enable, because on
  // the link end it arrives late and fans out to every output flop.
  assign pop = read_valid & read_ready;
  assign out_enable = ~out_valid | pop;
  assign out_load = macro_valid & out_enable;
  assign macro_read_enable = read_gate & ~empty_q & (~macro_valid | out_enable);

  assign read_pointer_plus_one = read_pointer + 7'd1;
  assign read_gray_plus_one = to_gray(read_pointer_plus_one);
  assign empty_next = macro_read_enable ? (read_gray_plus_one == write_gray_synced)
                                        : (read_gray == write_gray_synced);

  // advance the read pointer and pipeline
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      macro_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (macro_read_enable) begin
        read_pointer <= read_pointer_plus_one;
        read_gray <= read_gray_plus_one;
        macro_valid <= 1'b1;
      end else if (out_enable) begin
        macro_valid <= 1'b0;
      end
      if (out_enable) begin
        out_valid <= macro_valid;
      end
    end
  end

  // read register
  always_ff @(posedge read_clk) begin
    if (out_load) begin
      out_data <= macro_read_data;
    end
  end

  assign read_data = out_data;

  // The core end samples the write pointer and compares on the ungated
  // trunk, so that an arriving beat raises core_not_empty while the region
  // is closed.
  if (CORE_WRITES) begin : g_link_compare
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

    // pop only what is there, while the port is enabled
    always_ff @(posedge read_clk) begin
      if (!read_reset && port_enable && macro_read_enable) begin
        assert (read_gray != write_gray_synced)
          else $error("llx_link_fifo: read while empty");
      end
    end
  end else begin : g_core_compare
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
  end


endmodule
