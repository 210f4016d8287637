// Issue arbiter

module llx_issue_arb
  import llx_pkg::*;
(
  input  logic                              clk,
  input  logic                              clock_on,
  input  logic                              core_reset,
  input  logic                              link_reset,
  input  logic                              dl_active,

  // streams
  input  logic [STREAMS-1:0]                head_ready,
  input  logic [STREAMS-1:0][1:0]           head_kind,
  input  logic [STREAMS-1:0][LEN_BITS-1:0]  head_length,
  input  logic [STREAMS-1:0][4:0]           head_data_need,
  input  logic [STREAMS-1:0][31:0]          head_seed,
  input  logic [STREAMS-1:0][29:0]          head_address,
  input  logic [STREAMS-1:0]                next_ready,
  input  logic [STREAMS-1:0][1:0]           next_kind,
  input  logic [STREAMS-1:0]                load,
  output logic [STREAMS-1:0]                grant,

  // credits
  input  logic [STREAMS-1:0]                credit_head_exact,
  input  logic [STREAMS-1:0]                credit_head_reserve,
  input  logic [STREAMS-1:0]                credit_next_reserve,
  output logic                              charge,
  output logic [1:0]                        charge_kind,
  output logic [4:0]                        charge_data,

  // tags
  input  logic [TAG_BITS-1:0]               tag_pointer,
  input  logic                              tag_exact,
  input  logic                              tag_reserve,
  output logic                              allocate,
  output logic [STREAM_BITS-1:0]            allocate_stream,
  output logic [LEN_BITS-1:0]               allocate_length,
  output logic [31:0]                       allocate_seed,
  output logic [6:0]                        allocate_address_low,

  // issue toward transmit
  output logic                              iss_valid,
  input  logic                              iss_ready,
  output logic [STREAM_BITS-1:0]            iss_stream,
  output logic [1:0]                        iss_kind,
  output logic [LEN_BITS-1:0]               iss_length,
  output logic [TAG_BITS-1:0]               iss_tag,
  output logic [31:0]                       iss_seed,
  output logic [29:0]                       iss_address,

  // reference queues
  output logic [STREAMS-1:0]                refq_write,
  output logic [6:0]                        refq_write_address,
  output logic [63:0]                       refq_write_data,
  output logic [STREAMS-1:0][7:0]           refq_write_pointer,
  input  logic [STREAMS-1:0][7:0]           refq_read_pointer,

  output logic                              loop_pending,
  output logic                              issue_pending
);

  localparam int ISSUE_BITS = STREAM_BITS + 2 + LEN_BITS + TAG_BITS + 32 + 30;

  logic                      reset;
  logic                      issue_room_one;
  logic                      issue_room_two;
  logic [STREAMS-1:0][7:0]   write_pointer;

  assign reset = core_reset | link_reset;

  // cycle 1: queue space per stream
  logic [STREAMS-1:0] queue_exact;
  logic [STREAMS-1:0] queue_reserve;

  for (genvar s = 0; s < STREAMS; s++) begin : g_queue
    logic [7:0] entries;

    assign entries = write_pointer[s] - refq_read_pointer[s];
    assign queue_exact[s] = ~entries[7];
    assign queue_reserve[s] = ~entries[7] & (entries[6:0] != 7'h7F);
  end

  // cycle 1: eligibility of head and next headers
  logic [STREAMS-1:0] head_exact_next;
  logic [STREAMS-1:0] head_reserve_next;
  logic [STREAMS-1:0] next_reserve_next;
  logic               common_exact;
  logic               common_reserve;

  assign common_exact = dl_active & issue_room_one;
  assign common_reserve = dl_active & issue_room_two;

  for (genvar s = 0; s < STREAMS; s++) begin : g_eligible
    logic head_tag_exact;
    logic head_tag_reserve;
    logic next_tag_reserve;

    assign head_tag_exact = head_kind[s] != KIND_MRD | tag_exact;
    assign head_tag_reserve = head_kind[s] != KIND_MRD | tag_reserve;
    assign next_tag_reserve = next_kind[s] != KIND_MRD | tag_reserve;
    assign head_exact_next[s] = head_ready[s] & credit_head_exact[s] & queue_exact[s]
                              & head_tag_exact & common_exact;
    assign head_reserve_next[s] = head_ready[s] & credit_head_reserve[s] & queue_reserve[s]
                                & head_tag_reserve & common_reserve;
    assign next_reserve_next[s] = next_ready[s] & credit_next_reserve[s] & queue_reserve[s]
                                & next_tag_reserve & common_reserve;
  end

  // Clear the bits of a stream at its load, because they were taken from headers
  // that the load discards.
  logic [STREAMS-1:0] head_exact_bits;
  logic [STREAMS-1:0] head_reserve_bits;
  logic [STREAMS-1:0] next_reserve_bits;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_exact_bits <= '0;
      head_reserve_bits <= '0;
      next_reserve_bits <= '0;
    end else begin
      head_exact_bits <= head_exact_next & ~load;
      head_reserve_bits <= head_reserve_next & ~load;
      next_reserve_bits <= next_reserve_next & ~load;
    end
  end

  // cycle 2: bit choice after the last grant
  logic                     granted_last;
  logic [STREAMS-1:0]       last_grant;
  logic [STREAMS-1:0]       after_last;
  logic [STREAMS-1:0]       eligible;

  for (genvar s = 0; s < STREAMS; s++) begin : g_choice
    assign eligible[s] = granted_last ? (last_grant[s] ? next_reserve_bits[s] : head_reserve_bits[s])
                                      : head_exact_bits[s];
  end

  // cycle 2: round robin from the stream after the last grant
  logic [STREAMS-1:0] upper;
  logic [STREAMS-1:0] upper_first;
  logic [STREAMS-1:0] eligible_first;
  logic [STREAMS-1:0] upper_below;
  logic [STREAMS-1:0] eligible_below;
  logic [STREAMS-1:0] grant_below;
  logic               grant_valid;

  assign upper = eligible & after_last;

  assign upper_below[0] = 1'b0;
  assign eligible_below[0] = 1'b0;
  assign grant_below[0] = 1'b0;

  for (genvar s = 1; s < STREAMS; s++) begin : g_below
    assign upper_below[s] = upper_below[s-1] | upper[s-1];
    assign eligible_below[s] = eligible_below[s-1] | eligible[s-1];
    assign grant_below[s] = grant_below[s-1] | grant[s-1];
  end

  assign upper_first = upper & ~upper_below;
  assign eligible_first = eligible & ~eligible_below;
  assign grant_valid = |eligible & ~reset;
  assign grant = reset ? '0 : (|upper ? upper_first : eligible_first);

  // round-robin state
  always_ff @(posedge clk) begin
    if (reset) begin
      granted_last <= 1'b0;
      last_grant <= '0;
      after_last <= '0;
    end else begin
      granted_last <= grant_valid;
      last_grant <= grant;
      if (grant_valid) begin
        after_last <= grant_below;
      end
    end
  end

  // granted header
  logic [STREAM_BITS-1:0] chosen_stream;
  logic [1:0]             chosen_kind;
  logic [LEN_BITS-1:0]    chosen_length;
  logic [4:0]             chosen_data_need;
  logic [31:0]            chosen_seed;
  logic [29:0]            chosen_address;
  logic [6:0]             chosen_queue_address;
  logic                   chosen_read;
  logic [TAG_BITS-1:0]    chosen_tag;

  always_comb begin
    chosen_stream = '0;
    chosen_kind = '0;
    chosen_length = '0;
    chosen_data_need = '0;
    chosen_seed = '0;
    chosen_address = '0;
    chosen_queue_address = '0;
    for (int s = 0; s < STREAMS; s++) begin
      chosen_stream = chosen_stream | (grant[s] ? STREAM_BITS'(s) : '0);
      chosen_kind = chosen_kind | (grant[s] ? head_kind[s] : '0);
      chosen_length = chosen_length | (grant[s] ? head_length[s] : '0);
      chosen_data_need = chosen_data_need | (grant[s] ? head_data_need[s] : '0);
      chosen_seed = chosen_seed | (grant[s] ? head_seed[s] : '0);
      chosen_address = chosen_address | (grant[s] ? head_address[s] : '0);
      chosen_queue_address = chosen_queue_address | (grant[s] ? write_pointer[s][6:0] : '0);
    end
  end

  assign chosen_read = chosen_kind == KIND_MRD;
  assign chosen_tag = chosen_read ? tag_pointer : '0;

  // credit charge and tag allocation
  assign charge = grant_valid;
  assign charge_kind = chosen_kind;
  assign charge_data = chosen_data_need;
  assign allocate = grant_valid & chosen_read;
  assign allocate_stream = chosen_stream;
  assign allocate_length = chosen_length;
  assign allocate_seed = chosen_seed;
  assign allocate_address_low = {chosen_address[4:0], 2'b00};

  // reference-queue write pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (grant[s]) begin
          write_pointer[s] <= write_pointer[s] + 8'd1;
        end
      end
    end
  end

  // Write the entry one edge after the grant to keep the macro setup out of the
  // choice, and publish each pointer only after its entry is written.
  always_ff @(posedge clk) begin
    if (reset) begin
      refq_write <= '0;
      refq_write_pointer <= '0;
    end else begin
      refq_write <= grant;
      refq_write_pointer <= write_pointer;
    end
  end

  always_ff @(posedge clk) begin
    refq_write_address <= chosen_queue_address;
    refq_write_data <= {chosen_address[12:0], chosen_seed, chosen_tag, chosen_length, chosen_kind};
  end

  // check queue depth
  for (genvar s = 0; s < STREAMS; s++) begin : g_queue_check
    logic [7:0] depth;

    assign depth = write_pointer[s] - refq_read_pointer[s];

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (depth <= 8'd128)
          else $error("reference queue %0d holds more than 128 entries", s);
      end
    end
  end

  // output FIFO toward transmit
  logic [ISSUE_BITS-1:0] issue_head;

  llx_gen_fifo #(
    .WIDTH(ISSUE_BITS)
  ) u_issue (
    .clk      (clk),
    .reset    (reset),
    .push     (grant_valid),
    .push_data({chosen_stream, chosen_kind, chosen_length, chosen_tag, chosen_seed, chosen_address}),
    .pop      (iss_valid & iss_ready),
    .head_data(issue_head),
    .not_empty(issue_pending),
    .room_one (issue_room_one),
    .room_two (issue_room_two)
  );

  assign iss_valid = issue_pending & clock_on;
  assign {iss_stream, iss_kind, iss_length, iss_tag, iss_seed, iss_address} = issue_head;

  assign loop_pending = granted_last | (|refq_write) | (|head_exact_bits) | (|head_reserve_bits);

endmodule
