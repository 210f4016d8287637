// Beat LCRC pipeline

module llx_lcrc
  import llx_pkg::*;
#(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 in_valid,
  input  logic                 in_start,
  input  logic [511:0]         in_data,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic                 out_start,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [31:0]          out_state
);

  localparam int PARTS = 4;
  localparam int PART_BITS = 512 / PARTS;

  logic                 valid_1;
  logic                 start_1;
  logic [TAG_WIDTH-1:0] tag_1;
  logic [31:0]          part_crc_1 [PARTS];

  logic                 valid_2;
  logic                 start_2;
  logic [TAG_WIDTH-1:0] tag_2;
  logic [31:0]          contribution_2;

  logic [31:0]          state;
  logic [31:0]          state_next;
  logic [31:0]          part_crc [PARTS];
  logic [31:0]          state_shifted;

  // contribution of each part of the beat
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    llx_lcrc_map #(.WIDTH(PART_BITS), .POSITION(p * PART_BITS)) u_part (
      .value (in_data[p*PART_BITS +: PART_BITS]),
      .result(part_crc[p])
    );
  end

  llx_lcrc_map #(.WIDTH(32), .SHIFT(1'b1)) u_shift (
    .value (state),
    .result(state_shifted)
  );

  // compute part contributions
  always_ff @(posedge clk) begin
    valid_1 <= in_valid;
    start_1 <= in_start;
    tag_1 <= in_tag;
    for (int p = 0; p < PARTS; p++) begin
      part_crc_1[p] <= part_crc[p];
    end
  end

  // reduce the parts
  always_ff @(posedge clk) begin
    valid_2 <= valid_1;
    start_2 <= start_1;
    tag_2 <= tag_1;
    contribution_2 <= part_crc_1[0] ^ part_crc_1[1] ^ part_crc_1[2] ^ part_crc_1[3];
  end

  // advance the state
  always_comb begin
    if (start_2) begin
      state_next = lcrc_shift(LCRC_INIT) ^ contribution_2;
    end else begin
      state_next = state_shifted ^ contribution_2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    out_valid <= valid_2;
    out_start <= start_2;
    out_tag <= tag_2;
  end

  assign out_state = state;

endmodule
