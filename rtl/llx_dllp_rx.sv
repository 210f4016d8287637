// Receive DLLP check and decode

module llx_dllp_rx
  import llx_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             beat_in,
  input  logic [SIDE_BITS-1:0]             sideband,
  input  logic                             tlp_seen,

  // Ack and Nak, registered right after the CRC check
  output logic                             ack_nak_valid,
  output logic                             ack_nak_is_nak,
  output logic [SEQ_BITS-1:0]              ack_nak_seq,

  // flow control
  output logic                             init1_received,
  output logic                             init2_received,
  output logic [2:0][HDR_CREDIT_BITS-1:0]  limit_hdr,
  output logic [2:0][DATA_CREDIT_BITS-1:0] limit_data,
  output logic [2:0]                       infinite_hdr,
  output logic [2:0]                       infinite_data,

  output logic                             dllp_error,
  output logic                             pending
);

  logic [DLLP_BITS-1:0] dllp;
  logic                 present;
  logic                 crc_good;
  logic                 is_ack;
  logic                 is_nak;

  assign dllp = sideband[SB_DLLP_LSB +: DLLP_BITS];
  assign present = beat_in & sideband[SB_DLLP_VALID];
  assign crc_good = dllp[47:32] == dllp_crc16(dllp[31:0]);
  assign is_ack = dllp[31:24] == DLLP_ACK;
  assign is_nak = dllp[31:24] == DLLP_NAK;

  // check the CRC and pass Ack or Nak on, once the far end has sent its InitFC1
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_nak_valid <= 1'b0;
    end else begin
      ack_nak_valid <= present & crc_good & (is_ack | is_nak) & init1_received;
    end
  end

  always_ff @(posedge clk) begin
    ack_nak_is_nak <= is_nak;
    ack_nak_seq <= dllp[SEQ_BITS-1:0];
  end

  // register the DLLP for the flow control decode
  logic                        checked_valid;
  logic                        checked_good;
  logic [7:0]                  type_byte;
  logic [HDR_CREDIT_BITS-1:0]  hdr_field;
  logic [DATA_CREDIT_BITS-1:0] data_field;

  always_ff @(posedge clk) begin
    if (reset) begin
      checked_valid <= 1'b0;
    end else begin
      checked_valid <= present;
    end
  end

  always_ff @(posedge clk) begin
    checked_good <= crc_good;
    type_byte <= dllp[31:24];
    hdr_field <= {dllp[21:16], dllp[15:14]};
    data_field <= dllp[11:0];
  end

  // decode the type
  logic [2:0]                  initfc1;
  logic [2:0]                  initfc2;
  logic [2:0]                  updatefc;
  logic                        known;

  assign initfc1 = {type_byte == DLLP_INITFC1_CPL, type_byte == DLLP_INITFC1_NP, type_byte == DLLP_INITFC1_P};
  assign initfc2 = {type_byte == DLLP_INITFC2_CPL, type_byte == DLLP_INITFC2_NP, type_byte == DLLP_INITFC2_P};
  assign updatefc = {type_byte == DLLP_UPDATEFC_CPL, type_byte == DLLP_UPDATEFC_NP, type_byte == DLLP_UPDATEFC_P};
  assign known = type_byte == DLLP_ACK || type_byte == DLLP_NAK || |{initfc1, initfc2, updatefc};

  // record limits
  logic       accepted;
  logic [2:0] type_seen;

  assign accepted = checked_valid & checked_good;

  always_ff @(posedge clk) begin
    if (reset) begin
      limit_hdr <= '0;
      limit_data <= '0;
      infinite_hdr <= '0;
      infinite_data <= '0;
      type_seen <= '0;
      init2_received <= 1'b0;
      dllp_error <= 1'b0;
    end else begin
      for (int t = 0; t < 3; t++) begin
        if (accepted && (initfc1[t] || initfc2[t] || updatefc[t])) begin
          limit_hdr[t] <= hdr_field;
          limit_data[t] <= data_field;
        end
        if (accepted && (initfc1[t] || initfc2[t])) begin
          infinite_hdr[t] <= hdr_field == '0;
          infinite_data[t] <= data_field == '0;
          type_seen[t] <= 1'b1;
        end
      end
      if ((accepted && |{initfc2, updatefc}) || tlp_seen) begin
        init2_received <= 1'b1;
      end
      dllp_error <= checked_valid & ~(checked_good & known);
    end
  end

  assign init1_received = &type_seen;
  assign pending = checked_valid;

endmodule
