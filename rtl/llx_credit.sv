// Flow control credits

module llx_credit
  import llx_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             dl_active,

  // limits from the receive side
  input  logic [2:0][HDR_CREDIT_BITS-1:0]  limit_hdr,
  input  logic [2:0][DATA_CREDIT_BITS-1:0] limit_data,
  input  logic [2:0]                       infinite_hdr,
  input  logic [2:0]                       infinite_data,

  // needs of every stream
  input  logic [STREAMS-1:0][1:0]          head_kind,
  input  logic [STREAMS-1:0][4:0]          head_data_need,
  input  logic [STREAMS-1:0][1:0]          next_kind,
  input  logic [STREAMS-1:0][4:0]          next_data_need,
  output logic [STREAMS-1:0]               head_exact,
  output logic [STREAMS-1:0]               head_reserve,
  output logic [STREAMS-1:0]               next_reserve,

  // charge of the granted TLP
  input  logic                             charge,
  input  logic [1:0]                       charge_kind,
  input  logic [4:0]                       charge_data
);

  localparam int HDR_HALF = 1 << (HDR_CREDIT_BITS - 1);
  localparam int DATA_HALF = 1 << (DATA_CREDIT_BITS - 1);

  // field passes when (limit - (consumed + need)) mod 2^N <= 2^(N-1)
  function automatic logic hdr_window(input logic [HDR_CREDIT_BITS-1:0] value);
    return value <= HDR_CREDIT_BITS'(HDR_HALF);
  endfunction

  function automatic logic data_window(input logic [DATA_CREDIT_BITS-1:0] value);
    return value <= DATA_CREDIT_BITS'(DATA_HALF);
  endfunction

  logic [2:0][HDR_CREDIT_BITS-1:0]  limit_hdr_held;
  logic [2:0][DATA_CREDIT_BITS-1:0] limit_data_held;
  logic [2:0]                       infinite_hdr_held;
  logic [2:0]                       infinite_data_held;
  logic [2:0][HDR_CREDIT_BITS-1:0]  consumed_hdr;
  logic [2:0][DATA_CREDIT_BITS-1:0] consumed_data;
  logic [2:0][HDR_CREDIT_BITS-1:0]  headroom_hdr;
  logic [2:0][DATA_CREDIT_BITS-1:0] headroom_data;

  // register limits from the receive region
  always_ff @(posedge clk) begin
    if (reset) begin
      limit_hdr_held <= '0;
      limit_data_held <= '0;
      infinite_hdr_held <= '0;
      infinite_data_held <= '0;
    end else begin
      limit_hdr_held <= limit_hdr;
      limit_data_held <= limit_data;
      infinite_hdr_held <= infinite_hdr;
      infinite_data_held <= infinite_data;
    end
  end

  // Charge consumed credits and keep the headroom current for the issue loop. The
  // headroom uses the limit held before this edge, so a limit raised by an UpdateFC
  // reaches it one cycle later, which can only hold back a grant.
  for (genvar t = 0; t < 3; t++) begin : g_type
    logic                        charged;
    logic [HDR_CREDIT_BITS-1:0]  charge_hdr;
    logic [DATA_CREDIT_BITS-1:0] charge_dwords;
    logic [HDR_CREDIT_BITS-1:0]  base_hdr;
    logic [DATA_CREDIT_BITS-1:0] base_data;

    assign charged = charge & (charge_kind == 2'(t));
    assign charge_hdr = HDR_CREDIT_BITS'(charged);
    assign charge_dwords = charged ? DATA_CREDIT_BITS'(charge_data) : '0;
    assign base_hdr = limit_hdr_held[t] - consumed_hdr[t];
    assign base_data = limit_data_held[t] - consumed_data[t];

    always_ff @(posedge clk) begin
      if (reset) begin
        consumed_hdr[t] <= '0;
        consumed_data[t] <= '0;
        headroom_hdr[t] <= '0;
        headroom_data[t] <= '0;
      end else if (!dl_active) begin
        consumed_hdr[t] <= '0;
        consumed_data[t] <= '0;
        headroom_hdr[t] <= limit_hdr_held[t];
        headroom_data[t] <= limit_data_held[t];
      end else begin
        consumed_hdr[t] <= consumed_hdr[t] + charge_hdr;
        consumed_data[t] <= consumed_data[t] + charge_dwords;
        headroom_hdr[t] <= base_hdr - charge_hdr;
        headroom_data[t] <= base_data - charge_dwords;
      end
    end

    // check consumed against the limit
    always_ff @(posedge clk) begin
      if (!reset && dl_active) begin
        assert (infinite_hdr_held[t] || hdr_window(limit_hdr_held[t] - consumed_hdr[t]))
          else $error("header credits of type %0d passed the limit", t);
        assert (infinite_data_held[t] || data_window(limit_data_held[t] - consumed_data[t]))
          else $error("data credits of type %0d passed the limit", t);
      end
    end
  end

  // header fields, one credit per TLP, two with the reserve
  logic [2:0] hdr_exact;
  logic [2:0] hdr_reserve;

  for (genvar t = 0; t < 3; t++) begin : g_header_check
    assign hdr_exact[t] = infinite_hdr_held[t] | hdr_window(headroom_hdr[t] - HDR_CREDIT_BITS'(1));
    assign hdr_reserve[t] = infinite_hdr_held[t] | hdr_window(headroom_hdr[t] - HDR_CREDIT_BITS'(2));
  end

  // Reserve 16 data credits for a posted or completion TLP in flight. A non-posted
  // TLP consumes no data credits, so its reserve adds none.
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream_check
    logic [DATA_CREDIT_BITS-1:0] head_room;
    logic [DATA_CREDIT_BITS-1:0] next_room;
    logic                        head_infinite;
    logic                        next_infinite;
    logic                        head_hdr_exact;
    logic                        head_hdr_reserve;
    logic                        next_hdr_reserve;
    logic [5:0]                  head_reserve_need;
    logic [5:0]                  next_reserve_need;
    logic                        head_data_exact;
    logic                        head_data_reserve;
    logic                        next_data_reserve;

    // select the fields of each header's type
    always_comb begin
      case (head_kind[s])
        KIND_MRD: begin
          head_room = headroom_data[1];
          head_infinite = infinite_data_held[1];
          head_hdr_exact = hdr_exact[1];
          head_hdr_reserve = hdr_reserve[1];
          head_reserve_need = 6'd0;
        end
        KIND_CPLD: begin
          head_room = headroom_data[2];
          head_infinite = infinite_data_held[2];
          head_hdr_exact = hdr_exact[2];
          head_hdr_reserve = hdr_reserve[2];
          head_reserve_need = {1'b0, head_data_need[s]} + 6'd16;
        end
        default: begin
          head_room = headroom_data[0];
          head_infinite = infinite_data_held[0];
          head_hdr_exact = hdr_exact[0];
          head_hdr_reserve = hdr_reserve[0];
          head_reserve_need = {1'b0, head_data_need[s]} + 6'd16;
        end
      endcase
    end

    always_comb begin
      case (next_kind[s])
        KIND_MRD: begin
          next_room = headroom_data[1];
          next_infinite = infinite_data_held[1];
          next_hdr_reserve = hdr_reserve[1];
          next_reserve_need = 6'd0;
        end
        KIND_CPLD: begin
          next_room = headroom_data[2];
          next_infinite = infinite_data_held[2];
          next_hdr_reserve = hdr_reserve[2];
          next_reserve_need = {1'b0, next_data_need[s]} + 6'd16;
        end
        default: begin
          next_room = headroom_data[0];
          next_infinite = infinite_data_held[0];
          next_hdr_reserve = hdr_reserve[0];
          next_reserve_need = {1'b0, next_data_need[s]} + 6'd16;
        end
      endcase
    end

    assign head_data_exact = head_infinite | data_window(head_room - DATA_CREDIT_BITS'(head_data_need[s]));
    assign head_data_reserve = head_infinite | data_window(head_room - DATA_CREDIT_BITS'(head_reserve_need));
    assign next_data_reserve = next_infinite | data_window(next_room - DATA_CREDIT_BITS'(next_reserve_need));
    assign head_exact[s] = head_hdr_exact & head_data_exact;
    assign head_reserve[s] = head_hdr_reserve & head_data_reserve;
    assign next_reserve[s] = next_hdr_reserve & next_data_reserve;
  end

endmodule
