// Reset distribution

module llx_resets (
  input  logic core_clk,
  input  logic lnk_clk,
  input  logic hst_clk,
  input  logic core_rst_n,
  input  logic lnk_rst_n,
  input  logic hst_rst_n,

  // core domain
  output logic core_reset,
  output logic link_reset,
  output logic host_reset,
  output logic link_fifo_core_reset,
  output logic host_fifo_core_reset,
  output logic any_core_reset,

  // link domain
  output logic link_fifo_link_reset,
  output logic link_port_enable,

  // host domain
  output logic host_fifo_host_reset,
  output logic host_port_enable,
  output logic reg_port_enable,

  // link start record
  input  logic link_starting,
  output logic link_held
);

  logic core_own_n;
  logic lnk_own_n;
  logic hst_own_n;
  logic core_in_lnk_async_n;
  logic core_in_hst_async_n;

  // own-domain resets: asynchronous assertion, synchronous release
  llx_reset_sync u_core_own (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .sync_rst_n (core_own_n)
  );

  llx_reset_sync u_lnk_own (
    .clk        (lnk_clk),
    .async_rst_n(lnk_rst_n),
    .sync_rst_n (lnk_own_n)
  );

  llx_reset_sync u_hst_own (
    .clk        (hst_clk),
    .async_rst_n(hst_rst_n),
    .sync_rst_n (hst_own_n)
  );

  // copies that fall asynchronously, used only to mask port handshakes
  llx_reset_sync u_core_in_lnk_async (
    .clk        (lnk_clk),
    .async_rst_n(core_rst_n),
    .sync_rst_n (core_in_lnk_async_n)
  );

  llx_reset_sync u_core_in_hst_async (
    .clk        (hst_clk),
    .async_rst_n(core_rst_n),
    .sync_rst_n (core_in_hst_async_n)
  );

  // foreign resets enter each domain through two flops, assertion included
  logic link_reset_sync;
  logic host_reset_sync;
  logic core_reset_in_lnk;
  logic core_reset_in_hst;

  llx_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_lnk_in_core (
    .clk     (core_clk),
    .reset   (1'b0),
    .async_in(~lnk_rst_n),
    .sync_out(link_reset_sync)
  );

  llx_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_hst_in_core (
    .clk     (core_clk),
    .reset   (1'b0),
    .async_in(~hst_rst_n),
    .sync_out(host_reset_sync)
  );

  llx_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_core_in_lnk (
    .clk     (lnk_clk),
    .reset   (1'b0),
    .async_in(~core_rst_n),
    .sync_out(core_reset_in_lnk)
  );

  llx_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_core_in_hst (
    .clk     (hst_clk),
    .reset   (1'b0),
    .async_in(~core_rst_n),
    .sync_out(core_reset_in_hst)
  );

  assign core_reset = ~core_own_n;
  assign link_reset = link_reset_sync;
  assign host_reset = host_reset_sync;
  assign any_core_reset = core_reset | link_reset | host_reset;

  // link FIFOs: the link end clears on either reset; the core end also waits
  // until the link end has left reset, so that it never runs ahead of it
  logic link_end_reset_q;
  logic link_end_reset_in_core;
  logic link_fifo_core_reset_q;
  logic link_fifo_core_in_lnk;

  always_ff @(posedge lnk_clk) begin
    link_end_reset_q <= ~lnk_own_n | core_reset_in_lnk;
  end

  llx_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_link_end_in_core (
    .clk     (core_clk),
    .reset   (1'b0),
    .async_in(link_end_reset_q),
    .sync_out(link_end_reset_in_core)
  );

  always_ff @(posedge core_clk) begin
    link_fifo_core_reset_q <= core_reset | link_reset | link_end_reset_in_core;
  end

  llx_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_link_core_in_lnk (
    .clk     (lnk_clk),
    .reset   (1'b0),
    .async_in(link_fifo_core_reset_q),
    .sync_out(link_fifo_core_in_lnk)
  );

  assign link_fifo_core_reset = link_fifo_core_reset_q;
  assign link_fifo_link_reset = link_end_reset_q;
  assign link_port_enable = lnk_own_n & core_in_lnk_async_n & ~link_end_reset_q & ~link_fifo_core_in_lnk;

  // host FIFOs and the register port, in the same way
  logic host_end_reset_q;
  logic host_end_reset_in_core;
  logic host_fifo_core_reset_q;
  logic host_core_in_hst;

  always_ff @(posedge hst_clk) begin
    host_end_reset_q <= ~hst_own_n | core_reset_in_hst;
  end

  llx_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_host_end_in_core (
    .clk     (core_clk),
    .reset   (1'b0),
    .async_in(host_end_reset_q),
    .sync_out(host_end_reset_in_core)
  );

  always_ff @(posedge core_clk) begin
    host_fifo_core_reset_q <= core_reset | host_reset | host_end_reset_in_core;
  end

  llx_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_host_core_in_hst (
    .clk     (hst_clk),
    .reset   (1'b0),
    .async_in(host_fifo_core_reset_q),
    .sync_out(host_core_in_hst)
  );

  assign host_fifo_core_reset = host_fifo_core_reset_q;
  assign host_fifo_host_reset = host_end_reset_q;
  assign host_port_enable = hst_own_n & core_in_hst_async_n & ~host_end_reset_q & ~host_core_in_hst;
  assign reg_port_enable = host_port_enable;

  // link start record, cleared only by the link reset
  logic link_starting_q;
  logic link_starting_in_lnk;

  // register the start in core so that one flop feeds the synchronizer
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      link_starting_q <= 1'b0;
    end else begin
      link_starting_q <= link_starting;
    end
  end

  logic link_started_q;
  logic link_started_in_core;
  logic link_held_q;

  llx_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_start_in_lnk (
    .clk     (lnk_clk),
    .reset   (~lnk_own_n),
    .async_in(link_starting_q),
    .sync_out(link_starting_in_lnk)
  );

  always_ff @(posedge lnk_clk) begin
    if (~lnk_own_n) begin
      link_started_q <= 1'b0;
    end else if (link_starting_in_lnk) begin
      link_started_q <= 1'b1;
    end
  end

  llx_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_started_in_core (
    .clk     (core_clk),
    .reset   (1'b0),
    .async_in(link_started_q),
    .sync_out(link_started_in_core)
  );

  // hold the link after a core reset alone, once it had been started
  always_ff @(posedge core_clk) begin
    if (link_reset) begin
      link_held_q <= 1'b0;
    end else if (core_reset) begin
      link_held_q <= link_started_in_core;
    end
  end

  assign link_held = link_held_q;

endmodule
