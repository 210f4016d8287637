// Four-entry generator FIFO

module llx_gen_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             not_empty,
  output logic             room_one,
  output logic             room_two
);

  logic [3:0][WIDTH-1:0] entries;
  logic [1:0]            write_index;
  logic [1:0]            read_index;
  logic [2:0]            count;

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= push_data;
    end
  end

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  assign head_data = entries[read_index];
  assign not_empty = count != 3'd0;
  assign room_one = count <= 3'd3;
  assign room_two = count <= 3'd2;

  // check overflow and underflow
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && !pop && count == 3'd4))
        else $error("generator FIFO overflow");
      assert (!(pop && count == 3'd0))
        else $error("generator FIFO underflow");
    end
  end

endmodule
