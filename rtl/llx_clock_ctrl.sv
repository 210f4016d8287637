// Regional clock enables

module llx_clock_ctrl
  import llx_pkg::*;
(
  input  logic        clk,
  input  logic        any_core_reset,
  input  logic        core_reset,

  // wake sources
  input  logic               run,
  input  logic [STREAMS-1:0] stream_enable,
  input  logic        gen_busy,
  input  logic        gen_streams_running,
  input  logic        gen_iss_valid,
  input  logic        gen_alloc_valid,
  input  logic        desc_valid,
  input  logic        tag_free_valid,
  input  logic        tx_busy,
  input  logic        tx_unacked,
  input  logic        tx_fifo_write_valid,
  input  logic        link_init_due,
  input  logic        inject_pending,
  input  logic        rx_busy,
  input  logic        ack_owed,
  input  logic        nak_owed,
  input  logic        rx_fifo_not_empty,
  input  logic        rx_fifo_dllp_present,
  input  logic        tx_fifo_not_empty,
  input  logic        ctrl_busy,
  input  logic        reg_pending,
  input  logic        dn_fifo_not_empty,

  // enables, one flop each, driving the gates directly
  output logic        gen_on,
  output logic        tx_on,
  output logic        rx_on,
  output logic        fifo_on,
  output logic        ctrl_on,

  // regions clocked at the last edge
  output logic        gen_clocked,
  output logic        tx_clocked,
  output logic        rx_clocked,
  output logic        fifo_clocked,
  output logic        ctrl_clocked,

  output logic [31:0] timestamp
);

  localparam int HOLD_CYCLES = 4;

  logic [2:0] gen_hold;
  logic [2:0] tx_hold;
  logic [2:0] rx_hold;
  logic [2:0] fifo_hold;
  logic [2:0] ctrl_hold;

  logic [STREAMS:0] stream_control_q;
  logic stream_control_changed;
  logic gen_wake;
  logic tx_wake;
  logic rx_wake;
  logic fifo_wake;
  logic ctrl_wake;

  // A write of RUN or STREAM_ENABLE must reach the generators while they are
  // closed, because only they can tell whether a stream now runs.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stream_control_q <= '0;
    end else begin
      stream_control_q <= {run, stream_enable};
    end
  end

  assign stream_control_changed = stream_control_q != {run, stream_enable};

  // wake terms
  assign gen_wake = gen_busy | gen_streams_running | desc_valid | tag_free_valid | stream_control_changed;
  assign tx_wake = tx_busy | tx_unacked | gen_iss_valid | gen_streams_running | ack_owed | nak_owed
                 | rx_fifo_dllp_present | rx_on | link_init_due | inject_pending;
  assign rx_wake = rx_busy | rx_fifo_not_empty | gen_alloc_valid | ack_owed | nak_owed | tag_free_valid;
  assign fifo_wake = rx_fifo_not_empty | tx_fifo_write_valid | tx_fifo_not_empty | tx_on;
  assign ctrl_wake = ctrl_busy | reg_pending | dn_fifo_not_empty | gen_on | tx_on | rx_on | fifo_on;

  // enable flops with a short hold after the last wake
  always_ff @(posedge clk) begin
    if (any_core_reset) begin
      gen_hold <= 3'(HOLD_CYCLES);
      tx_hold <= 3'(HOLD_CYCLES);
      rx_hold <= 3'(HOLD_CYCLES);
      fifo_hold <= 3'(HOLD_CYCLES);
      ctrl_hold <= 3'(HOLD_CYCLES);
      gen_on <= 1'b1;
      tx_on <= 1'b1;
      rx_on <= 1'b1;
      fifo_on <= 1'b1;
      ctrl_on <= 1'b1;
    end else begin
      gen_hold <= gen_wake ? 3'(HOLD_CYCLES) : (gen_hold != 3'd0 ? gen_hold - 3'd1 : 3'd0);
      tx_hold <= tx_wake ? 3'(HOLD_CYCLES) : (tx_hold != 3'd0 ? tx_hold - 3'd1 : 3'd0);
      rx_hold <= rx_wake ? 3'(HOLD_CYCLES) : (rx_hold != 3'd0 ? rx_hold - 3'd1 : 3'd0);
      fifo_hold <= fifo_wake ? 3'(HOLD_CYCLES) : (fifo_hold != 3'd0 ? fifo_hold - 3'd1 : 3'd0);
      ctrl_hold <= ctrl_wake ? 3'(HOLD_CYCLES) : (ctrl_hold != 3'd0 ? ctrl_hold - 3'd1 : 3'd0);
      gen_on <= gen_wake | (gen_hold != 3'd0);
      tx_on <= tx_wake | (tx_hold != 3'd0);
      rx_on <= rx_wake | (rx_hold != 3'd0);
      fifo_on <= fifo_wake | (fifo_hold != 3'd0);
      ctrl_on <= ctrl_wake | (ctrl_hold != 3'd0);
    end
  end

  // clocked at the last edge
  always_ff @(posedge clk) begin
    if (any_core_reset) begin
      gen_clocked <= 1'b1;
      tx_clocked <= 1'b1;
      rx_clocked <= 1'b1;
      fifo_clocked <= 1'b1;
      ctrl_clocked <= 1'b1;
    end else begin
      gen_clocked <= gen_on;
      tx_clocked <= tx_on;
      rx_clocked <= rx_on;
      fifo_clocked <= fifo_on;
      ctrl_clocked <= ctrl_on;
    end
  end

  // core cycle count for event records
  always_ff @(posedge clk) begin
    if (core_reset) begin
      timestamp <= 32'd0;
    end else begin
      timestamp <= timestamp + 32'd1;
    end
  end

endmodule
