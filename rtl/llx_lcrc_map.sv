// LCRC linear map

module llx_lcrc_map
  import llx_pkg::*;
#(
  parameter int WIDTH = 32,
  parameter int POSITION = 0,
  parameter bit SHIFT = 1'b0
) (
  input  logic [WIDTH-1:0] value,
  output logic [31:0]      result
);

  // The CRC step functions unroll into long chains of conditional XORs. Take their columns as constants
  // and XOR-reduce each result bit instead, so that synthesis sees balanced trees.
  logic [31:0] columns [WIDTH];

  for (genvar i = 0; i < WIDTH; i++) begin : g_column
    localparam logic [31:0] COLUMN = SHIFT ? lcrc_shift(32'(1) << i) : lcrc_data(512'(1) << (POSITION + i));
    assign columns[i] = COLUMN;
  end

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      logic [WIDTH-1:0] row;
      for (int i = 0; i < WIDTH; i++) begin
        row[i] = columns[i][k];
      end
      result[k] = ^(value & row);
    end
  end

endmodule
