// Reset synchronizer, asynchronous assertion

module llx_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage1_n;
  logic stage2_n;
  logic stage1_qn;
  logic stage2_qn;

  // kit flops with an asynchronous reset; their QN output is inverted back
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK   (clk),
    .D     (1'b1),
    .RESETN(async_rst_n),
    .SETN  (1'b1),
    .QN    (stage1_qn)
  );

  assign stage1_n = ~stage1_qn;

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK   (clk),
    .D     (stage1_n),
    .RESETN(async_rst_n),
    .SETN  (1'b1),
    .QN    (stage2_qn)
  );

  assign stage2_n = ~stage2_qn;
  assign sync_rst_n = stage2_n;

endmodule
