// Generator region

module llx_gen
  import llx_pkg::*;
(
  input  logic                         clk,
  input  logic                         clock_on,
  input  logic                         clocked,
  input  logic                         core_reset,
  input  logic                         link_reset,

  // control
  input  logic                         run,
  input  logic [STREAMS-1:0]           stream_enable,
  input  logic                         desc_valid,
  input  logic [HOST_BITS-1:0]         desc_data,
  output logic                         desc_ready,
  output logic [STREAMS-1:0][31:0]     issued_count,
  input  logic                         dl_active,

  // credit limits
  input  logic [2:0][HDR_CREDIT_BITS-1:0]  limit_hdr,
  input  logic [2:0][DATA_CREDIT_BITS-1:0] limit_data,
  input  logic [2:0]                   infinite_hdr,
  input  logic [2:0]                   infinite_data,

  // issue
  output logic                         iss_valid,
  input  logic                         iss_ready,
  output logic [STREAM_BITS-1:0]       iss_stream,
  output logic [1:0]                   iss_kind,
  output logic [LEN_BITS-1:0]          iss_length,
  output logic [TAG_BITS-1:0]          iss_tag,
  output logic [31:0]                  iss_seed,
  output logic [29:0]                  iss_address,

  // reference queues, write side
  output logic [STREAMS-1:0]           refq_write,
  output logic [6:0]                   refq_write_address,
  output logic [63:0]                  refq_write_data,
  output logic [STREAMS-1:0][7:0]      refq_write_pointer,
  input  logic [STREAMS-1:0][7:0]      refq_read_pointer,

  // tag allocation
  output logic                         alloc_valid,
  input  logic                         alloc_ready,
  output logic [TAG_BITS-1:0]          alloc_tag,
  output logic [STREAM_BITS-1:0]       alloc_stream,
  output logic [LEN_BITS-1:0]          alloc_length,
  output logic [31:0]                  alloc_seed,
  output logic [6:0]                   alloc_address_low,
  output logic [TAGS-1:0]              tag_busy,
  input  logic                         tag_free_valid,
  output logic                         tag_free_ready,
  input  logic [TAG_BITS-1:0]          tag_free_tag,

  // status
  output logic                         streams_running,
  output logic                         idle,
  output logic                         busy
);

  logic active_reset;
  logic dl_active_held;

  assign active_reset = core_reset | link_reset;

  // register link state
  always_ff @(posedge clk) begin
    if (active_reset) begin
      dl_active_held <= 1'b0;
    end else begin
      dl_active_held <= dl_active;
    end
  end

  // descriptor loads
  logic               desc_take;
  logic [STREAMS-1:0] load;

  assign desc_ready = clock_on;
  assign desc_take = desc_valid & desc_ready & (desc_data[7:4] == 4'd0);

  for (genvar s = 0; s < STREAMS; s++) begin : g_load
    assign load[s] = desc_take & (desc_data[3:0] == STREAM_BITS'(s));
  end

  // stream generators
  logic [STREAMS-1:0]                head_ready;
  logic [STREAMS-1:0][1:0]           head_kind;
  logic [STREAMS-1:0][LEN_BITS-1:0]  head_length;
  logic [STREAMS-1:0][4:0]           head_data_need;
  logic [STREAMS-1:0][31:0]          head_seed;
  logic [STREAMS-1:0][29:0]          head_address;
  logic [STREAMS-1:0]                next_ready;
  logic [STREAMS-1:0][1:0]           next_kind;
  logic [STREAMS-1:0][4:0]           next_data_need;
  logic [STREAMS-1:0]                running;
  logic [STREAMS-1:0]                holding;
  logic [STREAMS-1:0]                grant;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    llx_stream_gen u_stream (
      .clk           (clk),
      .core_reset    (core_reset),
      .enable        (run & stream_enable[s]),
      .load          (load[s]),
      .descriptor    (desc_data),
      .pop           (grant[s]),
      .head_ready    (head_ready[s]),
      .head_kind     (head_kind[s]),
      .head_length   (head_length[s]),
      .head_data_need(head_data_need[s]),
      .head_seed     (head_seed[s]),
      .head_address  (head_address[s]),
      .next_ready    (next_ready[s]),
      .next_kind     (next_kind[s]),
      .next_data_need(next_data_need[s]),
      .running       (running[s]),
      .holding       (holding[s]),
      .issued        (issued_count[s])
    );
  end

  // credits
  logic [STREAMS-1:0] credit_head_exact;
  logic [STREAMS-1:0] credit_head_reserve;
  logic [STREAMS-1:0] credit_next_reserve;
  logic               charge;
  logic [1:0]         charge_kind;
  logic [4:0]         charge_data;

  llx_credit u_credit (
    .clk           (clk),
    .reset         (active_reset),
    .dl_active     (dl_active_held),
    .limit_hdr     (limit_hdr),
    .limit_data    (limit_data),
    .infinite_hdr  (infinite_hdr),
    .infinite_data (infinite_data),
    .head_kind     (head_kind),
    .head_data_need(head_data_need),
    .next_kind     (next_kind),
    .next_data_need(next_data_need),
    .head_exact    (credit_head_exact),
    .head_reserve  (credit_head_reserve),
    .next_reserve  (credit_next_reserve),
    .charge        (charge),
    .charge_kind   (charge_kind),
    .charge_data   (charge_data)
  );

  // tags
  logic                   allocate;
  logic [STREAM_BITS-1:0] allocate_stream;
  logic [LEN_BITS-1:0]    allocate_length;
  logic [31:0]            allocate_seed;
  logic [6:0]             allocate_address_low;
  logic [TAG_BITS-1:0]    tag_pointer;
  logic                   tag_exact;
  logic                   tag_reserve;
  logic                   record_pending;

  llx_tag_alloc u_tags (
    .clk                 (clk),
    .clock_on            (clock_on),
    .reset               (active_reset),
    .allocate            (allocate),
    .allocate_stream     (allocate_stream),
    .allocate_length     (allocate_length),
    .allocate_seed       (allocate_seed),
    .allocate_address_low(allocate_address_low),
    .pointer             (tag_pointer),
    .tag_exact           (tag_exact),
    .tag_reserve         (tag_reserve),
    .record_pending      (record_pending),
    .alloc_valid         (alloc_valid),
    .alloc_ready         (alloc_ready),
    .alloc_tag           (alloc_tag),
    .alloc_stream        (alloc_stream),
    .alloc_length        (alloc_length),
    .alloc_seed          (alloc_seed),
    .alloc_address_low   (alloc_address_low),
    .tag_busy            (tag_busy),
    .tag_free_valid      (tag_free_valid),
    .tag_free_ready      (tag_free_ready),
    .tag_free_tag        (tag_free_tag)
  );

  // issue loop
  logic loop_pending;
  logic issue_pending;

  llx_issue_arb u_arbiter (
    .clk                 (clk),
    .clock_on            (clock_on),
    .core_reset          (core_reset),
    .link_reset          (link_reset),
    .dl_active           (dl_active_held),
    .head_ready          (head_ready),
    .head_kind           (head_kind),
    .head_length         (head_length),
    .head_data_need      (head_data_need),
    .head_seed           (head_seed),
    .head_address        (head_address),
    .next_ready          (next_ready),
    .next_kind           (next_kind),
    .load                (load),
    .grant               (grant),
    .credit_head_exact   (credit_head_exact),
    .credit_head_reserve (credit_head_reserve),
    .credit_next_reserve (credit_next_reserve),
    .charge              (charge),
    .charge_kind         (charge_kind),
    .charge_data         (charge_data),
    .tag_pointer         (tag_pointer),
    .tag_exact           (tag_exact),
    .tag_reserve         (tag_reserve),
    .allocate            (allocate),
    .allocate_stream     (allocate_stream),
    .allocate_length     (allocate_length),
    .allocate_seed       (allocate_seed),
    .allocate_address_low(allocate_address_low),
    .iss_valid           (iss_valid),
    .iss_ready           (iss_ready),
    .iss_stream          (iss_stream),
    .iss_kind            (iss_kind),
    .iss_length          (iss_length),
    .iss_tag             (iss_tag),
    .iss_seed            (iss_seed),
    .iss_address         (iss_address),
    .refq_write          (refq_write),
    .refq_write_address  (refq_write_address),
    .refq_write_data     (refq_write_data),
    .refq_write_pointer  (refq_write_pointer),
    .refq_read_pointer   (refq_read_pointer),
    .loop_pending        (loop_pending),
    .issue_pending       (issue_pending)
  );

  // status
  always_ff @(posedge clk) begin
    if (core_reset) begin
      streams_running <= 1'b0;
      idle <= 1'b1;
      busy <= 1'b0;
    end else begin
      streams_running <= |running;
      idle <= ~(|running) & ~issue_pending & ~record_pending & ~loop_pending;
      busy <= issue_pending | record_pending | loop_pending | (|holding) | (|grant) | desc_take;
    end
  end

endmodule
