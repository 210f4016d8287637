// Tag pool and allocation records

module llx_tag_alloc
  import llx_pkg::*;
(
  input  logic                   clk,
  input  logic                   clock_on,
  input  logic                   reset,

  // allocation at a grant
  input  logic                   allocate,
  input  logic [STREAM_BITS-1:0] allocate_stream,
  input  logic [LEN_BITS-1:0]    allocate_length,
  input  logic [31:0]            allocate_seed,
  input  logic [6:0]             allocate_address_low,
  output logic [TAG_BITS-1:0]    pointer,
  output logic                   tag_exact,
  output logic                   tag_reserve,
  output logic                   record_pending,

  // records toward the receive region
  output logic                   alloc_valid,
  input  logic                   alloc_ready,
  output logic [TAG_BITS-1:0]    alloc_tag,
  output logic [STREAM_BITS-1:0] alloc_stream,
  output logic [LEN_BITS-1:0]    alloc_length,
  output logic [31:0]            alloc_seed,
  output logic [6:0]             alloc_address_low,

  // busy bits and release
  output logic [TAGS-1:0]        tag_busy,
  input  logic                   tag_free_valid,
  output logic                   tag_free_ready,
  input  logic [TAG_BITS-1:0]    tag_free_tag
);

  localparam int RECORD_BITS = TAG_BITS + STREAM_BITS + LEN_BITS + 32 + 7;
  localparam int GROUP_BITS = TAG_BITS - 2;

  logic [GROUP_BITS-1:0] pointer_group_after;
  logic                  free_at_pointer;
  logic                  free_after_pointer;
  logic                  release_tag;

  assign tag_free_ready = clock_on;
  assign release_tag = tag_free_valid & tag_free_ready;

  // busy bits around the pointer
  logic [3:0] group_low;
  logic [3:0] group_high;
  logic [7:0] window;
  logic [2:0] window_offset;
  logic       busy_at_pointer;
  logic       busy_at_pointer_1;
  logic       busy_at_pointer_2;

  assign group_low = tag_busy[4 * pointer[TAG_BITS-1:2] +: 4];
  assign group_high = tag_busy[4 * pointer_group_after +: 4];
  assign window = {group_high, group_low};
  assign window_offset = {1'b0, pointer[1:0]};
  assign busy_at_pointer = window[window_offset];
  assign busy_at_pointer_1 = window[window_offset + 3'd1];
  assign busy_at_pointer_2 = window[window_offset + 3'd2];

  // Register the free status for the pointer as it will be after this edge. A tag
  // released at the same edge shows as busy for one more cycle, which only delays a grant.
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
      pointer_group_after <= GROUP_BITS'(1);
      free_at_pointer <= 1'b1;
      free_after_pointer <= 1'b1;
    end else if (allocate) begin
      pointer <= pointer + TAG_BITS'(1);
      if (pointer[1:0] == 2'd3) begin
        pointer_group_after <= pointer_group_after + GROUP_BITS'(1);
      end
      free_at_pointer <= ~busy_at_pointer_1;
      free_after_pointer <= ~busy_at_pointer_2;
    end else begin
      free_at_pointer <= ~busy_at_pointer;
      free_after_pointer <= ~busy_at_pointer_1;
    end
  end


  // busy bits
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_busy <= '0;
    end else begin
      for (int i = 0; i < TAGS; i++) begin
        if (allocate && pointer == TAG_BITS'(i)) begin
          tag_busy[i] <= 1'b1;
        end else if (release_tag && tag_free_tag == TAG_BITS'(i)) begin
          tag_busy[i] <= 1'b0;
        end
      end
    end
  end

  // check allocations
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!allocate || !tag_busy[pointer])
        else $error("tag %0d granted while busy", pointer);
    end
  end

  // allocation records
  logic                   record_room_one;
  logic                   record_room_two;
  logic [RECORD_BITS-1:0] record_head;

  llx_gen_fifo #(
    .WIDTH(RECORD_BITS)
  ) u_records (
    .clk      (clk),
    .reset    (reset),
    .push     (allocate),
    .push_data({pointer, allocate_stream, allocate_length, allocate_seed, allocate_address_low}),
    .pop      (alloc_valid & alloc_ready),
    .head_data(record_head),
    .not_empty(record_pending),
    .room_one (record_room_one),
    .room_two (record_room_two)
  );

  // a non-posted grant needs a free tag and room for its record
  assign tag_exact = free_at_pointer & record_room_one;
  assign tag_reserve = free_at_pointer & free_after_pointer & record_room_two;

  assign alloc_valid = record_pending & clock_on;
  assign {alloc_tag, alloc_stream, alloc_length, alloc_seed, alloc_address_low} = record_head;

endmodule
