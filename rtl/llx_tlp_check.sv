// Echo order and payload check

module llx_tlp_check
  import llx_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  // classification of the beat in the parse register
  input  logic                         parse_valid,
  input  logic                         parse_start,
  input  logic                         parse_completion,
  input  logic                         parse_speculative,
  input  logic [STREAM_BITS-1:0]       parse_stream,
  input  logic [DATA_BITS-1:0]         parse_data,
  input  logic                         undo,
  input  logic                         restore,
  output logic                         parse_available,
  output logic                         parse_popped,

  // commit at the last beat
  input  logic                         commit_pop,
  input  logic [STREAM_BITS-1:0]       commit_stream,

  // reference queues
  output logic [STREAMS-1:0]           refq_read,
  output logic [STREAMS-1:0][6:0]      refq_read_address,
  input  logic [STREAMS-1:0][63:0]     refq_read_data,
  output logic [STREAMS-1:0][7:0]      refq_read_pointer,
  input  logic [STREAMS-1:0][7:0]      refq_write_pointer,
  output logic                         queues_empty,

  // stage 3: first beat of an echo
  input  logic                         capture,
  input  logic [STREAM_BITS-1:0]       capture_stream,

  // stage 4: header against the entry, and payload start
  input  logic                         check_valid,
  input  logic                         check_start,
  input  logic [2:0]                   check_index,
  input  logic                         check_completion,
  input  logic                         check_available,
  input  logic [1:0]                   check_kind,
  input  logic [9:0]                   check_length,
  input  logic [TAG_BITS-1:0]          check_tag,
  input  logic [31:0]                  check_seed,
  input  logic [12:0]                  check_address,
  input  logic                         completion_ok,
  input  logic [31:0]                  completion_seed,
  input  logic [2:0]                   completion_block,
  output logic                         order_bad,

  // stage 7: payload result
  input  logic                         result_valid,
  input  logic                         result_start,
  output logic                         payload_bad
);

  // speculative and committed read pointers
  logic [STREAMS-1:0][7:0] speculative_pointer;
  logic [STREAMS-1:0][7:0] committed_pointer;
  logic [STREAMS-1:0]      not_empty;
  logic                    start_available;
  logic                    start_popped;
  logic                    current_available;
  logic                    current_popped;
  logic [STREAM_BITS-1:0]  current_stream;

  always_comb begin
    start_available = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      not_empty[s] = speculative_pointer[s] != refq_write_pointer[s];
      if (parse_stream == STREAM_BITS'(s)) begin
        start_available = not_empty[s];
      end
    end
  end

  assign start_popped = parse_speculative & start_available & ~parse_completion;
  assign parse_available = parse_start ? start_available : current_available;
  assign parse_popped = parse_start ? start_popped : current_popped;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_available <= 1'b0;
      current_popped <= 1'b0;
      current_stream <= '0;
    end else if (parse_valid && parse_start) begin
      current_available <= start_available;
      current_popped <= start_popped;
      current_stream <= parse_stream;
    end
  end

  // read the oldest unmatched entry at the first beat
  for (genvar s = 0; s < STREAMS; s++) begin : g_read
    assign refq_read[s] = parse_valid && parse_start && !parse_completion && parse_stream == STREAM_BITS'(s)
                        && not_empty[s];
    assign refq_read_address[s] = speculative_pointer[s][6:0];
  end

  // move the pointers, and put the speculative ones back on a drop
  always_ff @(posedge clk) begin
    if (reset) begin
      speculative_pointer <= '0;
      committed_pointer <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (restore) begin
          speculative_pointer[s] <= committed_pointer[s];
        end else if (parse_valid && parse_start && start_popped && parse_stream == STREAM_BITS'(s)) begin
          speculative_pointer[s] <= speculative_pointer[s] + 8'd1;
        end else if (undo && current_popped && current_stream == STREAM_BITS'(s)) begin
          speculative_pointer[s] <= speculative_pointer[s] - 8'd1;
        end
        if (commit_pop && commit_stream == STREAM_BITS'(s)) begin
          committed_pointer[s] <= committed_pointer[s] + 8'd1;
        end
      end
    end
  end

  assign refq_read_pointer = committed_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      queues_empty <= 1'b1;
    end else begin
      queues_empty <= committed_pointer == refq_write_pointer;
    end
  end

  // register the entry read for the first beat
  logic [63:0] entry;

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (capture_stream == STREAM_BITS'(s)) begin
          entry <= refq_read_data[s];
        end
      end
    end
  end

  // compare kind, length, tag, seed and address
  logic [1:0] entry_kind;
  logic       mismatch;

  assign entry_kind = entry[1:0] == 2'd3 ? KIND_MWR : entry[1:0];
  assign mismatch = check_kind != entry_kind || check_length != {3'd0, entry[8:2]} || check_tag != entry[18:9]
                 || check_seed != entry[50:19] || (check_kind != KIND_CPLD && check_address != entry[63:51]);
  assign order_bad = ~check_available | mismatch;

  // delay the data to the compare stage
  logic [DATA_BITS-1:0] data_3;
  logic [DATA_BITS-1:0] data_4;
  logic [DATA_BITS-1:0] data_5;
  logic [DATA_BITS-1:0] data_6;

  always_ff @(posedge clk) begin
    data_3 <= parse_data;
    data_4 <= data_3;
    data_5 <= data_4;
    data_6 <= data_5;
  end

  // find the seed of the aligned block of 16 payload dwords under this beat
  logic                has_payload;
  logic [9:0]          payload_length;
  logic [31:0]         block_seed;
  logic [27:0]         first_block;
  logic [27:0]         next_block;
  logic                valid_5;
  logic                first_5;
  logic [2:0]          index_5;
  logic [10:0]         limit_5;

  // Add with a parallel prefix carry, because synthesis built the plain sum as a ripple chain that missed
  // the cycle.
  function automatic logic [27:0] prefix_add(input logic [27:0] a, input logic [27:0] b);
    logic [27:0] generate_bits;
    logic [27:0] propagate_bits;
    logic [27:0] carry;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int distance = 1; distance < 28; distance = distance * 2) begin
      for (int i = 27; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
    end
    carry = {generate_bits[26:0], 1'b0};
    return a ^ b ^ carry;
  endfunction

  assign has_payload = check_completion ? completion_ok : (check_kind == KIND_MWR || check_kind == KIND_CPLD);
  assign payload_length = has_payload ? check_length : 10'd0;
  assign first_block = check_completion ? prefix_add(completion_seed[31:4], {25'd0, completion_block})
                                       : check_seed[31:4];
  assign next_block = prefix_add(block_seed[31:4], 28'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_5 <= 1'b0;
    end else begin
      valid_5 <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      if (check_start) begin
        block_seed <= {first_block, check_completion ? completion_seed[3:0] : check_seed[3:0]};
      end else begin
        block_seed[31:4] <= next_block;
      end
    end
    first_5 <= check_index == 3'd0;
    index_5 <= check_index;
    limit_5 <= 11'd5 + {1'b0, payload_length};
  end

  // count the payload dwords that this beat holds
  logic [11:0] beat_room;
  logic [4:0]  room_5;
  logic        valid_6;
  logic        first_6;
  logic [4:0]  room_6;

  assign beat_room = {1'b0, limit_5} - {5'd0, index_5, 4'd0};
  assign room_5 = beat_room[11] ? 5'd0 : (beat_room > 12'd16 ? 5'd16 : beat_room[4:0]);

  // expand the block
  logic [15:0][31:0] block_5;
  logic [15:0][31:0] block_6;
  logic [4:0][31:0]  tail_6;

  llx_payload u_payload (
    .seed       (block_seed),
    .first_index(7'd0),
    .dwords     (block_5)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_6 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_5) begin
      block_6 <= block_5;
      tail_6 <= block_6[15:11];
    end
    first_6 <= first_5;
    room_6 <= room_5;
  end

  // compare dword by dword, taking the first five from the previous block
  logic [15:0] dword_bad;
  logic [15:0] dword_bad_7;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [31:0] expected;
      logic        covered;
      expected = j < 5 ? tail_6[j % 5] : block_6[(j + 11) % 16];
      covered = 5'(j) < room_6 && !(first_6 && j < 5);
      dword_bad[j] = covered && expected != data_6[32*j +: 32];
    end
  end

  always_ff @(posedge clk) begin
    dword_bad_7 <= valid_6 ? dword_bad : 16'd0;
  end

  // collect the result over the beats of the TLP
  logic accumulated;

  assign payload_bad = (result_start ? 1'b0 : accumulated) | (|dword_bad_7);

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulated <= 1'b0;
    end else if (result_valid) begin
      accumulated <= payload_bad;
    end
  end

endmodule
