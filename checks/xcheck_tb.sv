// Four-state reset testbench

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 0.9009;
  localparam real LINK_PERIOD = 1.0;
  localparam real HOST_PERIOD = 2.0;
  localparam real RESET_LENGTH = 100.0;
  localparam real RUN_LENGTH = 2000.0;

  logic         core_clk = 1'b0;
  logic         lnk_clk = 1'b0;
  logic         hst_clk = 1'b0;
  logic         resets_n = 1'b0;
  logic         released = 1'b0;
  logic         hst_reg_req = 1'b0;
  logic [575:0] lnk_tx_data;
  logic         lnk_tx_valid;
  logic         lnk_rx_ready;
  logic         hst_dn_ready;
  logic [127:0] hst_up_data;
  logic         hst_up_valid;
  logic         hst_reg_ack;
  logic [31:0]  hst_reg_rdata;
  logic [23:0]  scan_out;

  // Drive every input to a known idle value
  velourite_llx u_dut (
    .core_clk     (core_clk),
    .lnk_clk      (lnk_clk),
    .hst_clk      (hst_clk),
    .scan_clk     (1'b0),
    .core_rst_n   (resets_n),
    .lnk_rst_n    (resets_n),
    .hst_rst_n    (resets_n),
    .lnk_tx_data  (lnk_tx_data),
    .lnk_tx_valid (lnk_tx_valid),
    .lnk_tx_ready (1'b1),
    .lnk_rx_data  (576'b0),
    .lnk_rx_valid (1'b0),
    .lnk_rx_ready (lnk_rx_ready),
    .hst_dn_data  (128'b0),
    .hst_dn_valid (1'b0),
    .hst_dn_ready (hst_dn_ready),
    .hst_up_data  (hst_up_data),
    .hst_up_valid (hst_up_valid),
    .hst_up_ready (1'b1),
    .hst_reg_req  (hst_reg_req),
    .hst_reg_write(1'b0),
    .hst_reg_addr (12'b0),
    .hst_reg_wdata(32'b0),
    .hst_reg_ack  (hst_reg_ack),
    .hst_reg_rdata(hst_reg_rdata),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (24'b0),
    .scan_out     (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(LINK_PERIOD / 2) lnk_clk = ~lnk_clk;
  always #(HOST_PERIOD / 2) hst_clk = ~hst_clk;

  // Sample the control outputs on every core clock edge after release
  wire [28:0] control = {lnk_tx_valid, lnk_rx_ready, hst_dn_ready, hst_up_valid, hst_reg_ack, scan_out};
  int samples = 0;
  int unknown = 0;
  int acknowledged = 0;

  always @(negedge core_clk) begin
    if (released) begin
      samples++;
      if (hst_reg_ack === 1'b1) begin
        acknowledged++;
      end
      if ($isunknown(control)) begin
        if (unknown < 10) begin
          $display("xcheck: at %0.3f ns unknown in lnk_tx_valid %b lnk_rx_ready %b hst_dn_ready %b hst_up_valid %b hst_reg_ack %b scan_out %b",
                   $realtime, lnk_tx_valid, lnk_rx_ready, hst_dn_ready, hst_up_valid, hst_reg_ack, scan_out);
        end
        unknown++;
      end
    end
  end

  initial begin
    $display("xcheck: resets low for %0.1f ns", RESET_LENGTH);
    #(RESET_LENGTH);
    @(negedge hst_clk);
    resets_n = 1'b1;
    released = 1'b1;
    $display("xcheck: resets released at %0.3f ns", $realtime);

    // Make one register read so that the acknowledge moves
    #(RUN_LENGTH / 4);
    @(negedge hst_clk);
    hst_reg_req = 1'b1;
    $display("xcheck: register read requested at %0.3f ns", $realtime);
    #(RUN_LENGTH / 4);
    @(negedge hst_clk);
    hst_reg_req = 1'b0;
    #(RUN_LENGTH / 2);

    $display("xcheck: %0d samples of %0d control outputs, %0d with an unknown", samples, $bits(control), unknown);
    $display("xcheck: register acknowledge high in %0d samples", acknowledged);
    if (samples == 0 || unknown != 0) begin
      $error("FAIL: xcheck, control outputs unknown after reset");
    end else begin
      $display("PASS: xcheck");
    end
    $finish;
  end

endmodule
