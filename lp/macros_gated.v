// Memory macros that ignore their clock on cycles without an access

// Each macro is the box <name>_core behind a kit clock gate on its own
// enable, which models the macros/ behaviour that a clock edge with ce_in,
// wen_in or ren_in low changes neither the contents nor the read data.

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output wire [127:0] rd_out
);

  wire gated_clk;

  ICGx2_ASAP7_75t_L u_icg (.CLK(clk), .ENA(ce_in), .SE(1'b0), .GCLK(gated_clk));

  fakeram_256x128_core u_core (
    .clk    (gated_clk),
    .ce_in  (ce_in),
    .we_in  (we_in),
    .addr_in(addr_in),
    .wd_in  (wd_in),
    .rd_out (rd_out)
  );

endmodule

module fakeram_256x64 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [63:0]  wd_in,
  output wire [63:0]  rd_out
);

  wire gated_clk;

  ICGx2_ASAP7_75t_L u_icg (.CLK(clk), .ENA(ce_in), .SE(1'b0), .GCLK(gated_clk));

  fakeram_256x64_core u_core (
    .clk    (gated_clk),
    .ce_in  (ce_in),
    .we_in  (we_in),
    .addr_in(addr_in),
    .wd_in  (wd_in),
    .rd_out (rd_out)
  );

endmodule

module fakeram7_256x32 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [31:0]  wd_in,
  output wire [31:0]  rd_out
);

  wire gated_clk;

  ICGx2_ASAP7_75t_L u_icg (.CLK(clk), .ENA(ce_in), .SE(1'b0), .GCLK(gated_clk));

  fakeram7_256x32_core u_core (
    .clk    (gated_clk),
    .ce_in  (ce_in),
    .we_in  (we_in),
    .addr_in(addr_in),
    .wd_in  (wd_in),
    .rd_out (rd_out)
  );

endmodule

module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output wire [63:0] rdata_out
);

  wire gated_wclk;
  wire gated_rclk;

  ICGx2_ASAP7_75t_L u_write_icg (.CLK(wclk), .ENA(wen_in), .SE(1'b0), .GCLK(gated_wclk));
  ICGx2_ASAP7_75t_L u_read_icg  (.CLK(rclk), .ENA(ren_in), .SE(1'b0), .GCLK(gated_rclk));

  fakeregfile_128x64_core u_core (
    .wclk     (gated_wclk),
    .wen_in   (wen_in),
    .waddr_in (waddr_in),
    .wdata_in (wdata_in),
    .wmask_in (wmask_in),
    .rclk     (gated_rclk),
    .ren_in   (ren_in),
    .raddr_in (raddr_in),
    .rdata_out(rdata_out)
  );

endmodule

module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output wire [63:0] rdata_out
);

  wire gated_wclk;
  wire gated_rclk;

  ICGx2_ASAP7_75t_L u_write_icg (.CLK(wclk), .ENA(wen_in), .SE(1'b0), .GCLK(gated_wclk));
  ICGx2_ASAP7_75t_L u_read_icg  (.CLK(rclk), .ENA(ren_in), .SE(1'b0), .GCLK(gated_rclk));

  fakeregfile_64x64_core u_core (
    .wclk     (gated_wclk),
    .wen_in   (wen_in),
    .waddr_in (waddr_in),
    .wdata_in (wdata_in),
    .wmask_in (wmask_in),
    .rclk     (gated_rclk),
    .ren_in   (ren_in),
    .raddr_in (raddr_in),
    .rdata_out(rdata_out)
  );

endmodule
