// Stream header generator

module llx_stream_gen
  import llx_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 enable,
  input  logic                 load,
  input  logic [HOST_BITS-1:0] descriptor,
  input  logic                 pop,

  // head header
  output logic                 head_ready,
  output logic [1:0]           head_kind,
  output logic [LEN_BITS-1:0]  head_length,
  output logic [4:0]           head_data_need,
  output logic [31:0]          head_seed,
  output logic [29:0]          head_address,

  // prefetched next header
  output logic                 next_ready,
  output logic [1:0]           next_kind,
  output logic [4:0]           next_data_need,

  output logic                 running,
  output logic                 holding,
  output logic [31:0]          issued
);

  // descriptor fields
  logic [7:0]          kinds;
  logic [LEN_BITS-1:0] length_min;
  logic [7:0]          length_min_plus3;
  logic [LEN_BITS-1:0] length_range;
  logic [LEN_BITS-1:0] length_mask;
  logic [29:0]         address_base;
  logic [15:0]         address_mask;
  logic [15:0]         count_last;
  logic                count_endless;
  logic                loaded;
  logic [31:0]         random;
  logic [2:0]          hold;

  // header slots
  logic                head_valid;
  logic                next_valid;
  logic [LEN_BITS-1:0] next_length;
  logic [31:0]         next_seed;
  logic [29:0]         next_address;

  // values taken from the download word at a load
  logic [31:0]         load_seed;
  logic [7:0]          load_difference;
  logic [LEN_BITS-1:0] load_range;

  assign load_seed = descriptor[63:32] == 32'd0 ? 32'd1 : descriptor[63:32];
  assign load_difference = {1'b0, descriptor[29:23]} - {1'b0, descriptor[22:16]};
  assign load_range = load_difference[7] ? 7'd0 : load_difference[6:0];

  // descriptor registers
  always_ff @(posedge clk) begin
    if (load) begin
      kinds <= descriptor[15:8];
      length_min <= descriptor[22:16];
      length_min_plus3 <= {1'b0, descriptor[22:16]} + 8'd3;
      length_range <= load_range;
      address_base <= descriptor[95:66];
      address_mask <= descriptor[111:96];
      count_last <= descriptor[127:112] - 16'd1;
      count_endless <= descriptor[127:112] == 16'd0;
    end
  end

  // Derive the length mask one cycle after the range, so the smear is kept off the
  // download path. Generation waits for it through the load hold.
  always_ff @(posedge clk) begin
    length_mask <= length_range
                 | (length_range >> 1)
                 | (length_range >> 2)
                 | (length_range >> 3)
                 | (length_range >> 4)
                 | (length_range >> 5)
                 | (length_range >> 6);
  end

  // header from the current random value
  logic [1:0]          generated_raw_kind;
  logic [1:0]          generated_kind;
  logic [LEN_BITS-1:0] masked_length;
  logic [LEN_BITS-1:0] folded_length;
  logic [LEN_BITS-1:0] generated_length;
  logic [7:0]          generated_quad;
  logic [4:0]          generated_data_need;
  logic [29:0]         generated_address;

  assign generated_raw_kind = kinds[2 * random[31:30] +: 2];
  assign generated_kind = generated_raw_kind == 2'd3 ? KIND_MWR : generated_raw_kind;
  assign masked_length = random[6:0] & length_mask;
  assign folded_length = masked_length > length_range ? masked_length - length_range - 7'd1 : masked_length;
  assign generated_length = length_min + folded_length;
  assign generated_quad = length_min_plus3 + {1'b0, folded_length};
  assign generated_data_need = generated_kind == KIND_MRD ? 5'd0 : 5'(generated_quad >> 2);
  assign generated_address = address_base + {14'd0, random[22:7] & address_mask};

  // slot refill
  logic generate_allowed;
  logic fill_head;
  logic fill_next;
  logic head_from_next;

  assign generate_allowed = loaded & ~hold[2];
  assign head_from_next = pop & next_valid;
  assign fill_head = pop ? ~next_valid : ~head_valid;
  assign fill_next = pop ? next_valid : head_valid & ~next_valid;

  // header slot data
  always_ff @(posedge clk) begin
    if (head_from_next) begin
      head_kind <= next_kind;
      head_length <= next_length;
      head_data_need <= next_data_need;
      head_seed <= next_seed;
      head_address <= next_address;
    end else if (fill_head) begin
      head_kind <= generated_kind;
      head_length <= generated_length;
      head_data_need <= generated_data_need;
      head_seed <= random;
      head_address <= generated_address;
    end
    if (fill_next) begin
      next_kind <= generated_kind;
      next_length <= generated_length;
      next_data_need <= generated_data_need;
      next_seed <= random;
      next_address <= generated_address;
    end
  end

  // slot state, PRNG and counters
  always_ff @(posedge clk) begin
    if (core_reset) begin
      loaded <= 1'b0;
      hold <= 3'd0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      issued <= 32'd0;
    end else if (load) begin
      loaded <= 1'b1;
      hold <= 3'd4;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      issued <= 32'd0;
      random <= xs32(load_seed);
    end else begin
      if (hold != 3'd0) begin
        hold <= hold - 3'd1;
      end
      if (fill_head) begin
        head_valid <= generate_allowed;
      end
      if (fill_next) begin
        next_valid <= generate_allowed;
      end
      if (generate_allowed && (fill_head || fill_next)) begin
        random <= xs32(random);
      end
      if (pop) begin
        issued <= issued + 32'd1;
      end
    end
  end

  // stream state for the issue loop
  logic issued_low;
  logic head_count_ok;
  logic next_count_ok;
  logic active;

  assign issued_low = issued[31:16] == 16'd0;
  assign head_count_ok = count_endless | (issued_low & issued[15:0] <= count_last);
  assign next_count_ok = count_endless | (issued_low & issued[15:0] < count_last);
  assign active = enable & loaded & (hold == 3'd0);
  assign head_ready = active & head_valid & head_count_ok;
  assign next_ready = active & next_valid & next_count_ok;
  assign running = enable & loaded & head_count_ok;
  assign holding = hold != 3'd0;

  // check pops
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!pop || head_valid)
        else $error("stream popped without a head header");
    end
  end

endmodule
