// Clock root select

module llx_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk
);

  logic functional_select;

  // select from kit cells so that the mux stays one known structure
  INVx1_ASAP7_75t_L u_select_inv (
    .A (scan_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1(functional_clk),
    .A2(functional_select),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y (clk)
  );

endmodule
