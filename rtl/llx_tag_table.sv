// Outstanding tag table and byte counts

module llx_tag_table
  import llx_pkg::*;
(
  input  logic                   clk,
  input  logic                   clock_on,
  input  logic                   reset,

  // lookup, in the cycle of the FIFO read register
  input  logic                   lookup_read,
  input  logic [TAG_BITS-1:0]    lookup_tag,

  // merge, two cycles later
  input  logic                   merge_valid,
  input  logic [9:0]             merge_length,
  input  logic [11:0]            merge_byte_count,
  input  logic                   epoch,

  // result, held for the beats of the completion
  output logic                   check_ok,
  output logic [31:0]            payload_seed,
  output logic [2:0]             payload_block,
  output logic [STREAM_BITS-1:0] owner_stream,

  // last beat of a completion that will update its byte count
  input  logic                   entry_valid,
  input  logic                   entry_epoch,
  input  logic                   commit,

  // allocation
  input  logic                   alloc_valid,
  output logic                   alloc_ready,
  input  logic [TAG_BITS-1:0]    alloc_tag,
  input  logic [STREAM_BITS-1:0] alloc_stream,
  input  logic [LEN_BITS-1:0]    alloc_length,
  input  logic [31:0]            alloc_seed,
  input  logic [6:0]             alloc_address_low,
  input  logic [TAGS-1:0]        tag_busy,
  output logic                   tag_free_valid,
  input  logic                   tag_free_ready,
  output logic [TAG_BITS-1:0]    tag_free_tag,

  output logic                   near_full,
  output logic                   pending
);

  localparam int BANKS = 4;
  localparam int ALLOC_DEPTH = 2;
  localparam int WRITE_DEPTH = 6;
  localparam int WRITE_LIMIT = 4;
  localparam int FREE_DEPTH = 8;
  localparam int FREE_LIMIT = 3;
  localparam int WRITE_COUNT_BITS = $clog2(WRITE_DEPTH + 1);
  localparam int FREE_POINTER_BITS = $clog2(FREE_DEPTH);

  typedef struct packed {
    logic [TAG_BITS-1:0]    tag;
    logic [STREAM_BITS-1:0] stream;
    logic [LEN_BITS-1:0]    length;
    logic [31:0]            seed;
    logic [6:0]             address_low;
  } alloc_t;

  typedef struct packed {
    logic [STREAM_BITS-1:0] stream;
    logic [LEN_BITS-1:0]    length;
    logic [31:0]            seed;
  } owner_t;

  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [8:0]          count;
  } write_t;

  typedef struct packed {
    logic                valid;
    logic                epoch;
    logic [TAG_BITS-1:0] tag;
    logic [8:0]          count;
  } flight_t;

  // macro ports
  logic [BANKS-1:0]        read_bank;
  logic [BANKS-1:0]        entry_enable;
  logic [BANKS-1:0]        entry_write;
  logic [BANKS-1:0][7:0]   entry_address;
  logic [63:0]             entry_write_data;
  logic [BANKS-1:0][63:0]  entry_read_data;
  logic [BANKS-1:0]        count_enable;
  logic [BANKS-1:0]        count_write;
  logic [BANKS-1:0][7:0]   count_address;
  logic [BANKS-1:0][31:0]  count_write_data;
  logic [BANKS-1:0][31:0]  count_read_data;

  // allocation queue
  alloc_t     alloc_queue [ALLOC_DEPTH];
  logic [1:0] alloc_count;
  logic       alloc_push;
  logic       alloc_pop;
  alloc_t     alloc_new;

  // byte-count writes
  write_t                       write_queue [WRITE_DEPTH];
  logic [WRITE_DEPTH-1:0]       write_valid;
  logic [WRITE_COUNT_BITS-1:0]  write_count;

  // tag free queue
  logic [TAG_BITS-1:0]            free_queue [FREE_DEPTH];
  logic [FREE_POINTER_BITS-1:0]   free_read;
  logic [FREE_POINTER_BITS-1:0]   free_write;
  logic [FREE_POINTER_BITS:0]     free_count;

  // in-flight updates at the last beats in stages 4, 5 and 6
  flight_t flight_4;
  flight_t flight_5;
  flight_t flight_6;

  // held merge result
  logic                   held_ok;
  logic                   held_busy;
  logic [TAG_BITS-1:0]    held_tag;
  logic [8:0]             held_count;
  logic [31:0]            held_seed;
  logic [2:0]             held_block;
  logic [STREAM_BITS-1:0] held_stream;

  for (genvar b = 0; b < BANKS; b++) begin : g_read_bank
    assign read_bank[b] = lookup_read && lookup_tag[1:0] == 2'(b);
  end

  // accept allocations while both queues have room
  assign alloc_ready = clock_on & ~reset & (alloc_count != 2'(ALLOC_DEPTH))
                     & (write_count < WRITE_COUNT_BITS'(WRITE_LIMIT));
  assign alloc_push = alloc_valid & alloc_ready;
  assign alloc_new = '{tag: alloc_tag, stream: alloc_stream, length: alloc_length, seed: alloc_seed,
                       address_low: alloc_address_low};

  // write the oldest allocation when its bank is not read
  assign alloc_pop = alloc_count != '0 && !read_bank[alloc_queue[0].tag[1:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_count <= '0;
    end else begin
      alloc_count <= alloc_count + 2'(alloc_push) - 2'(alloc_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_pop) begin
      alloc_queue[0] <= alloc_queue[1];
    end
    if (alloc_push) begin
      if (alloc_count == 2'd0 || (alloc_count == 2'd1 && alloc_pop)) begin
        alloc_queue[0] <= alloc_new;
      end else begin
        alloc_queue[1] <= alloc_new;
      end
    end
  end

  assign entry_write_data = {14'd0, alloc_queue[0].address_low, alloc_queue[0].seed, alloc_queue[0].length,
                             alloc_queue[0].stream};

  for (genvar b = 0; b < BANKS; b++) begin : g_entry_port
    assign entry_write[b] = alloc_pop && alloc_queue[0].tag[1:0] == 2'(b);
    assign entry_enable[b] = read_bank[b] | entry_write[b];
    assign entry_address[b] = read_bank[b] ? lookup_tag[9:2] : alloc_queue[0].tag[9:2];
  end

  // remember the allocation written at the last edge
  logic                last_alloc_valid;
  logic [TAG_BITS-1:0] last_alloc_tag;
  owner_t              last_alloc;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_alloc_valid <= 1'b0;
    end else begin
      last_alloc_valid <= alloc_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_pop) begin
      last_alloc_tag <= alloc_queue[0].tag;
      last_alloc <= '{stream: alloc_queue[0].stream, length: alloc_queue[0].length, seed: alloc_queue[0].seed};
    end
  end

  // pick one pending byte count per bank that is not read
  logic [BANKS-1:0][WRITE_DEPTH-1:0] bank_pop;
  logic [WRITE_DEPTH-1:0]            write_pop;
  write_t                            bank_write [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_pop[b] = '0;
      bank_write[b] = '0;
      for (int i = WRITE_DEPTH - 1; i >= 0; i--) begin
        if (write_valid[i] && write_queue[i].tag[1:0] == 2'(b)) begin
          bank_pop[b] = '0;
          bank_pop[b][i] = 1'b1;
          bank_write[b] = write_queue[i];
        end
      end
      if (read_bank[b]) begin
        bank_pop[b] = '0;
      end
    end
    write_pop = '0;
    for (int b = 0; b < BANKS; b++) begin
      write_pop = write_pop | bank_pop[b];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_count_port
    assign count_write[b] = |bank_pop[b];
    assign count_enable[b] = read_bank[b] | count_write[b];
    assign count_address[b] = read_bank[b] ? lookup_tag[9:2] : bank_write[b].tag[9:2];
    assign count_write_data[b] = {23'd0, bank_write[b].count};
  end

  // remember the byte counts written at the last edge
  // The macro read two cycles before the merge misses a write made at the edge after it, so the last write
  // of each bank is kept for one cycle.
  logic [BANKS-1:0]      last_write_valid;
  logic [BANKS-1:0][7:0] last_write_address;
  logic [BANKS-1:0][8:0] last_write_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_write_valid <= '0;
    end else begin
      last_write_valid <= count_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (count_write[b]) begin
        last_write_address[b] <= bank_write[b].tag[9:2];
        last_write_count[b] <= bank_write[b].count;
      end
    end
  end

  // tag and byte-count banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    llx_sram_256x64 u_entry (
      .clk       (clk),
      .enable    (entry_enable[b]),
      .write     (entry_write[b]),
      .address   (entry_address[b]),
      .write_data(entry_write_data),
      .read_data (entry_read_data[b])
    );

    llx_sram_256x32 u_count (
      .clk       (clk),
      .enable    (count_enable[b]),
      .write     (count_write[b]),
      .address   (count_address[b]),
      .write_data(count_write_data[b]),
      .read_data (count_read_data[b])
    );
  end

  // register the tag, its busy bit and the macro outputs
  logic                read_valid_2;
  logic [TAG_BITS-1:0] read_tag_2;
  logic [TAG_BITS-1:0] merge_tag;
  logic                merge_busy;
  logic [8:0]          stored_count;
  logic [42:0]         stored_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_2 <= 1'b0;
    end else begin
      read_valid_2 <= lookup_read;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_read) begin
      read_tag_2 <= lookup_tag;
    end
    if (read_valid_2) begin
      merge_tag <= read_tag_2;
      merge_busy <= tag_busy[read_tag_2];
      stored_count <= count_read_data[read_tag_2[1:0]][8:0];
      stored_entry <= entry_read_data[read_tag_2[1:0]][42:0];
    end
  end

  // forward the newest byte count: stages, queue, last write, macro
  logic                   hit_4;
  logic                   hit_5;
  logic                   hit_6;
  logic [WRITE_DEPTH-1:0] queue_hit;
  logic [8:0]             queue_count;
  logic                   last_hit;
  logic [8:0]             remaining;

  assign hit_4 = flight_4.valid && flight_4.epoch == epoch && flight_4.tag == merge_tag;
  assign hit_5 = flight_5.valid && flight_5.epoch == epoch && flight_5.tag == merge_tag;
  assign hit_6 = flight_6.valid && flight_6.epoch == epoch && flight_6.tag == merge_tag;
  assign last_hit = last_write_valid[merge_tag[1:0]] && last_write_address[merge_tag[1:0]] == merge_tag[9:2];

  always_comb begin
    queue_count = '0;
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      queue_hit[i] = write_valid[i] && write_queue[i].tag == merge_tag;
      queue_count = queue_count | (queue_hit[i] ? write_queue[i].count : 9'd0);
    end
  end

  always_comb begin
    if (hit_4) begin
      remaining = flight_4.count;
    end else if (hit_5) begin
      remaining = flight_5.count;
    end else if (hit_6) begin
      remaining = flight_6.count;
    end else if (|queue_hit) begin
      remaining = queue_count;
    end else if (last_hit) begin
      remaining = last_write_count[merge_tag[1:0]];
    end else begin
      remaining = stored_count;
    end
  end

  // forward the newest table entry: allocation queue, last write, macro
  owner_t entry;

  always_comb begin
    if (alloc_count == 2'd2 && alloc_queue[1].tag == merge_tag) begin
      entry = '{stream: alloc_queue[1].stream, length: alloc_queue[1].length, seed: alloc_queue[1].seed};
    end else if (alloc_count != 2'd0 && alloc_queue[0].tag == merge_tag) begin
      entry = '{stream: alloc_queue[0].stream, length: alloc_queue[0].length, seed: alloc_queue[0].seed};
    end else if (last_alloc_valid && last_alloc_tag == merge_tag) begin
      entry = last_alloc;
    end else begin
      entry = '{stream: stored_entry[3:0], length: stored_entry[10:4], seed: stored_entry[42:11]};
    end
  end

  // check the byte count and length of the part
  logic [6:0] remaining_dwords;
  logic [6:0] part_length;
  logic [2:0] offset;
  logic       ok;

  assign remaining_dwords = remaining[8:2];
  assign part_length = remaining_dwords > 7'd16 ? 7'd16 : remaining_dwords;
  assign ok = merge_busy && remaining != '0 && merge_byte_count == {3'd0, remaining}
           && merge_length == {3'd0, part_length};
  // Take the block index from the upper bits alone, because a part that passes the check starts on a
  // multiple of 16 dwords.
  assign offset = entry.length[6:4] - remaining_dwords[6:4];

  always_ff @(posedge clk) begin
    if (reset) begin
      held_ok <= 1'b0;
      held_busy <= 1'b0;
    end else if (merge_valid) begin
      held_ok <= ok;
      held_busy <= merge_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      held_tag <= merge_tag;
      held_count <= remaining - {merge_length[6:0], 2'b00};
      held_seed <= entry.seed;
      held_block <= offset;
      held_stream <= entry.stream;
    end
  end

  assign check_ok = held_ok;
  assign payload_seed = held_seed;
  assign payload_block = held_block;
  assign owner_stream = held_busy ? held_stream : '0;

  // carry the update with the last beat until the commit
  assign flight_4 = '{valid: entry_valid & held_ok, epoch: entry_epoch, tag: held_tag, count: held_count};

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_5 <= '0;
      flight_6 <= '0;
    end else begin
      flight_5 <= flight_4;
      flight_6 <= flight_5;
    end
  end

  // queue byte counts from commits and allocations
  // A newer count for a tag replaces the queued one in place, to keep at most one entry per tag.
  logic                   commit_push;
  logic                   same_tag;
  logic                   push_a;
  logic [WRITE_DEPTH-1:0] match_a;
  logic [WRITE_DEPTH-1:0] match_b;
  logic [WRITE_DEPTH-1:0] slot_a;
  logic [WRITE_DEPTH-1:0] slot_b;
  logic [WRITE_DEPTH-1:0] free_slots;
  write_t                 write_a;
  write_t                 write_b;

  assign commit_push = commit & flight_6.valid;
  assign same_tag = commit_push && alloc_push && flight_6.tag == alloc_tag;
  assign push_a = commit_push & ~same_tag;
  assign write_a = '{tag: flight_6.tag, count: flight_6.count};
  assign write_b = '{tag: alloc_tag, count: {alloc_length, 2'b00}};

  always_comb begin
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      match_a[i] = write_valid[i] && write_queue[i].tag == write_a.tag;
      match_b[i] = write_valid[i] && write_queue[i].tag == write_b.tag;
    end
    free_slots = ~write_valid;
    slot_a = '0;
    if (|match_a) begin
      slot_a = match_a;
    end else begin
      for (int i = WRITE_DEPTH - 1; i >= 0; i--) begin
        if (free_slots[i]) begin
          slot_a = '0;
          slot_a[i] = 1'b1;
        end
      end
    end
    if (push_a) begin
      free_slots = free_slots & ~slot_a;
    end
    slot_b = '0;
    if (|match_b) begin
      slot_b = match_b;
    end else begin
      for (int i = WRITE_DEPTH - 1; i >= 0; i--) begin
        if (free_slots[i]) begin
          slot_b = '0;
          slot_b[i] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= '0;
    end else begin
      for (int i = 0; i < WRITE_DEPTH; i++) begin
        if ((alloc_push && slot_b[i]) || (push_a && slot_a[i])) begin
          write_valid[i] <= 1'b1;
        end else if (write_pop[i]) begin
          write_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      if (alloc_push && slot_b[i]) begin
        write_queue[i] <= write_b;
      end else if (push_a && slot_a[i]) begin
        write_queue[i] <= write_a;
      end
    end
  end

  always_comb begin
    write_count = '0;
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      write_count = write_count + WRITE_COUNT_BITS'(write_valid[i]);
    end
  end

  // send freed tags to gen
  logic free_push;
  logic free_pop;

  assign free_push = commit_push && flight_6.count == '0;
  assign tag_free_valid = clock_on & (free_count != '0);
  assign free_pop = tag_free_valid & tag_free_ready;
  assign tag_free_tag = free_queue[free_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      free_read <= '0;
      free_write <= '0;
      free_count <= '0;
    end else begin
      free_read <= free_read + FREE_POINTER_BITS'(free_pop);
      free_write <= free_write + FREE_POINTER_BITS'(free_push);
      free_count <= free_count + (FREE_POINTER_BITS + 1)'(free_push) - (FREE_POINTER_BITS + 1)'(free_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (free_push) begin
      free_queue[free_write] <= flight_6.tag;
    end
  end

  assign near_full = write_count >= WRITE_COUNT_BITS'(WRITE_LIMIT) || free_count >= (FREE_POINTER_BITS + 1)'(FREE_LIMIT);
  assign pending = read_valid_2 | (alloc_count != '0) | (|write_valid) | (free_count != '0);

  // check that the stop margins keep both queues from overflowing
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push_a && !(|slot_a)));
      assert (!(alloc_push && !(|slot_b)));
      assert (!(free_push && free_count == (FREE_POINTER_BITS + 1)'(FREE_DEPTH)));
    end
  end

endmodule
