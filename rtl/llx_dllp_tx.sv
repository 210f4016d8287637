// DLLP transmit and link initialization

module llx_dllp_tx
  import llx_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic                link_enable,
  input  logic                link_held,
  input  logic                init1_received,
  input  logic                init2_received,
  input  logic                ack_owed,
  input  logic                nak_owed,
  input  logic [SEQ_BITS-1:0] ack_seq,
  input  logic [7:0]          ack_delay,
  input  logic                nak_armed,

  // slot of the beat being loaded
  output logic                dllp_due,
  output logic [DLLP_BITS-1:0] dllp,
  input  logic                dllp_take,

  output logic                dl_init,
  output logic                dl_active,
  output logic                ack_sent,
  output logic                nak_sent,
  output logic                nak_sending,
  output logic                nak_injected,
  output logic                busy
);

  typedef enum logic [1:0] {
    DL_INACTIVE,
    DL_INIT1,
    DL_INIT2,
    DL_ACTIVE
  } dl_state_t;

  dl_state_t   state;
  logic [1:0]  initfc_count;
  logic [7:0]  ack_age;
  logic [1:0]  ack_holdoff;
  logic [1:0]  nak_holdoff;

  logic        nak_due;
  logic        initfc_due;
  logic        ack_due;
  logic [7:0]  initfc_type;
  logic [31:0] content;

  // Ignore ack_owed and nak_owed for two cycles after a send, because the receive side clears them one
  // cycle after it sees ack_sent or nak_sent.
  assign nak_due = (nak_owed && nak_holdoff == 2'd0) || nak_armed;
  assign initfc_due = (state == DL_INIT1 || state == DL_INIT2) && initfc_count != 2'd3;
  assign ack_due = ack_owed && ack_holdoff == 2'd0 && ack_age >= ack_delay;

  // pick the InitFC type in turn
  always_comb begin
    case (initfc_count)
      2'd0: initfc_type = (state == DL_INIT2) ? DLLP_INITFC2_P : DLLP_INITFC1_P;
      2'd1: initfc_type = (state == DL_INIT2) ? DLLP_INITFC2_NP : DLLP_INITFC1_NP;
      default: initfc_type = (state == DL_INIT2) ? DLLP_INITFC2_CPL : DLLP_INITFC1_CPL;
    endcase
  end

  // choose the slot content, Nak first
  always_comb begin
    if (nak_due) begin
      content = {DLLP_NAK, 12'h000, ack_seq};
    end else if (initfc_due) begin
      content = {initfc_type, 24'h000000};
    end else begin
      content = {DLLP_ACK, 12'h000, ack_seq};
    end
  end

  assign dllp_due = nak_due || initfc_due || ack_due;
  assign dllp = {dllp_crc16(content), content};

  // advance the data link state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= DL_INACTIVE;
      initfc_count <= 2'd0;
    end else begin
      case (state)
        DL_INACTIVE: begin
          if (link_enable && !link_held) begin
            state <= DL_INIT1;
          end
        end
        DL_INIT1: begin
          if (initfc_count == 2'd3 && init1_received) begin
            state <= DL_INIT2;
            initfc_count <= 2'd0;
          end else if (dllp_take && !nak_due && initfc_due) begin
            initfc_count <= initfc_count + 2'd1;
          end
        end
        DL_INIT2: begin
          if (initfc_count == 2'd3 && init2_received) begin
            state <= DL_ACTIVE;
          end else if (dllp_take && !nak_due && initfc_due) begin
            initfc_count <= initfc_count + 2'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // age the owed Ack
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_age <= 8'd0;
    end else if (!ack_owed || ack_holdoff != 2'd0) begin
      ack_age <= 8'd0;
    end else if (ack_age != 8'hFF) begin
      ack_age <= ack_age + 8'd1;
    end
  end

  // record what the slot carried
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_holdoff <= 2'd0;
      nak_holdoff <= 2'd0;
      ack_sent <= 1'b0;
      nak_sent <= 1'b0;
    end else begin
      ack_sent <= dllp_take && !nak_due && !initfc_due;
      nak_sent <= dllp_take && nak_due && nak_owed && nak_holdoff == 2'd0;
      if (dllp_take && !nak_due && !initfc_due) begin
        ack_holdoff <= 2'd2;
      end else if (ack_holdoff != 2'd0) begin
        ack_holdoff <= ack_holdoff - 2'd1;
      end
      if (dllp_take && nak_due) begin
        nak_holdoff <= 2'd2;
      end else if (nak_holdoff != 2'd0) begin
        nak_holdoff <= nak_holdoff - 2'd1;
      end
    end
  end

  assign nak_sending = dllp_take && nak_due;
  assign nak_injected = dllp_take && nak_armed;

  assign dl_init = state == DL_INIT1 || state == DL_INIT2;
  assign dl_active = state == DL_ACTIVE;

  assign busy = dl_init || ack_owed || nak_owed || nak_armed || ack_holdoff != 2'd0 || nak_holdoff != 2'd0;

endmodule
