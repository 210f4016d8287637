// Error injection arming

module llx_inject (
  input  logic       clk,
  input  logic       reset,
  input  logic [3:0] request,
  input  logic [3:0] applied,
  output logic [3:0] armed,
  output logic [3:0] done
);

  logic [3:0] waiting;

  // Hold off each bit after it is applied until the control region has cleared its request, so that one
  // write to INJECT is never applied twice.
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= '0;
      done <= '0;
    end else begin
      waiting <= (waiting | applied) & request;
      done <= applied;
    end
  end

  assign armed = request & ~waiting;

  // one application per arming
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((applied & waiting) == 4'd0);
    end
  end

endmodule
