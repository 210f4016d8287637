// Register port crossing

module llx_reg_port (
  // host side
  input  logic        hst_clk,
  input  logic        hst_reset,
  input  logic        port_enable,
  input  logic        hst_reg_req,
  input  logic        hst_reg_write,
  input  logic [11:0] hst_reg_addr,
  input  logic [31:0] hst_reg_wdata,
  output logic        hst_reg_ack,
  output logic [31:0] hst_reg_rdata,

  // core side, on the free-running trunk
  input  logic        core_free_clk,
  input  logic        core_free_reset,
  output logic        reg_pending,
  output logic        reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_done,
  input  logic [31:0] reg_read_data
);

  // host side
  logic        request_q;
  logic        ack_synced;
  logic        ack_q;
  logic        start;
  logic        write_q;
  logic [11:0] address_q;
  logic [31:0] write_data_q;
  logic [31:0] host_read_data_q;

  // core side
  logic        request_synced;
  logic        served_q;
  logic [31:0] core_read_data_q;

  // A request starts only once the previous acknowledge has fallen on both
  // sides, so a host that raises req early is simply held off.
  assign start = hst_reg_req & ~request_q & ~ack_q & ~ack_synced & port_enable;

  // capture the held request
  always_ff @(posedge hst_clk) begin
    if (start) begin
      write_q <= hst_reg_write;
      address_q <= hst_reg_addr;
      write_data_q <= hst_reg_wdata;
    end
  end

  // raise and drop the request level
  always_ff @(posedge hst_clk) begin
    if (hst_reset) begin
      request_q <= 1'b0;
    end else if (start) begin
      request_q <= 1'b1;
    end else if (~hst_reg_req) begin
      request_q <= 1'b0;
    end
  end

  // bring the request into the core
  llx_sync #(.WIDTH(1)) u_request_sync (
    .clk     (core_free_clk),
    .reset   (core_free_reset),
    .async_in(request_q),
    .sync_out(request_synced)
  );

  // mark the access served until the request falls
  always_ff @(posedge core_free_clk) begin
    if (core_free_reset) begin
      served_q <= 1'b0;
    end else if (~request_synced) begin
      served_q <= 1'b0;
    end else if (reg_done) begin
      served_q <= 1'b1;
    end
  end

  // hold the read data for the host side
  always_ff @(posedge core_free_clk) begin
    if (reg_done) begin
      core_read_data_q <= reg_read_data;
    end
  end

  assign reg_pending = request_synced & ~served_q;
  assign reg_write = write_q;
  assign reg_address = address_q;
  assign reg_write_data = write_data_q;

  // return the acknowledge
  llx_sync #(.WIDTH(1)) u_ack_sync (
    .clk     (hst_clk),
    .reset   (hst_reset),
    .async_in(served_q),
    .sync_out(ack_synced)
  );

  always_ff @(posedge hst_clk) begin
    if (hst_reset) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= ack_synced & port_enable;
    end
  end

  // capture the read data as the acknowledge rises
  always_ff @(posedge hst_clk) begin
    if (ack_synced & ~ack_q) begin
      host_read_data_q <= core_read_data_q;
    end
  end

  assign hst_reg_ack = ack_q & port_enable;
  assign hst_reg_rdata = host_read_data_q;

  // One reg_done for each request offered on reg_pending, two cycles after
  // the control region takes it. The request is not checked at reg_done,
  // because a host reset may withdraw it while the access still completes.
  // Checks start at the second edge, because the reset flop holds its
  // power-up value until the first.
  assert property (@(posedge core_free_clk) 1'b1
    |=> core_free_reset || !reg_done || ($past(reg_pending && !reg_done, 2) && !$past(reg_done)))
    else $error("llx_reg_port: reg_done without a pending request");

endmodule
