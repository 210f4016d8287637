// Payload dword expansion

module llx_payload
  import llx_pkg::*;
(
  input  logic [31:0]       seed,
  input  logic [6:0]        first_index,
  output logic [15:0][31:0] dwords
);

  logic [23:0]      upper;
  logic [23:0]      upper_next;
  logic [15:0][8:0] lower;

  // Every offset is below 256, so each sum either keeps the upper 24 seed bits or steps them by one. Add
  // only the low byte per dword and share one incrementer.
  assign upper = seed[31:8];
  assign upper_next = seed[31:8] + 24'd1;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      lower[j] = {1'b0, seed[7:0]} + {2'b00, first_index} + 9'(j);
      dwords[j] = xs32({lower[j][8] ? upper_next : upper, lower[j][7:0]});
    end
  end

endmodule
