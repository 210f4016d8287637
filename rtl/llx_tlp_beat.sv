// TLP beat former

module llx_tlp_beat
  import llx_pkg::*;
(
  input  logic [1:0]             kind,
  input  logic [LEN_BITS-1:0]    length,
  input  logic [TAG_BITS-1:0]    tag,
  input  logic [31:0]            seed,
  input  logic [29:0]            address,
  input  logic [STREAM_BITS-1:0] stream,
  input  logic                   poison,
  input  logic [SEQ_BITS-1:0]    seq,
  input  logic                   first,
  input  logic [31:0]            base,
  input  logic [15:0]            payload_mask,
  output logic [DATA_BITS-1:0]   data
);

  logic [15:0][31:0] payload;
  logic [3:0][31:0]  header;
  logic [15:0]       requester;
  logic [9:0]        header_tag;
  logic [9:0]        length_field;

  // expand the payload from the beat base
  llx_payload u_payload (
    .seed       (base),
    .first_index(7'd0),
    .dwords     (payload)
  );

  assign requester = {12'h000, stream};
  assign length_field = {3'b000, length};

  // only MRd carries a tag
  assign header_tag = (kind == KIND_MRD) ? tag : '0;

  // build the four header dwords
  always_comb begin
    if (kind == KIND_CPLD) begin
      header[0] = {FMT_TYPE_CPLD, 9'd0, poison, 4'd0, length_field};
      header[1] = {requester, 3'b000, 1'b0, 3'b000, length, 2'b00};
      header[2] = {REMOTE_ID, 8'h00, 1'b0, 7'h00};
      header[3] = seed;
    end else begin
      header[0] = {(kind == KIND_MRD) ? FMT_TYPE_MRD : FMT_TYPE_MWR, header_tag[9], 3'b000, header_tag[8], 4'd0,
                   poison, 4'd0, length_field};
      header[1] = {requester, header_tag[7:0], (length == 7'd1) ? 4'h0 : 4'hF, 4'hF};
      header[2] = seed;
      header[3] = {address, 2'b00};
    end
  end

  // place sequence, header and payload dwords
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      data[32*j +: 32] = payload_mask[j] ? payload[j] : 32'd0;
    end
    if (first) begin
      data[31:0] = {20'd0, seq};
      data[63:32] = header[0];
      data[95:64] = header[1];
      data[127:96] = header[2];
      data[159:128] = header[3];
    end
  end

endmodule
