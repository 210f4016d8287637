// Receive event record queue

module llx_rx_records
  import llx_pkg::*;
#(
  parameter int PORTS = 3
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic [PORTS-1:0]                     push,
  input  logic [PORTS-1:0][7:0]                push_code,
  input  logic [PORTS-1:0][STREAM_BITS-1:0]    push_stream,
  input  logic [PORTS-1:0][SEQ_BITS-1:0]       push_seq,
  input  logic [PORTS-1:0][TAG_BITS-1:0]       push_tag,
  output logic                                 rec_valid,
  output logic [7:0]                           rec_code,
  output logic [STREAM_BITS-1:0]               rec_stream,
  output logic [SEQ_BITS-1:0]                  rec_seq,
  output logic [TAG_BITS-1:0]                  rec_tag,
  output logic                                 near_full,
  output logic                                 pending
);

  localparam int DEPTH = 4;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int LIMIT = 2;

  typedef struct packed {
    logic [7:0]             code;
    logic [STREAM_BITS-1:0] stream;
    logic [SEQ_BITS-1:0]    seq;
    logic [TAG_BITS-1:0]    tag;
  } record_t;

  // keep one queue per source
  // A record that finds its queue full is lost. The receive stream stops at two queued records to make
  // that rare.
  record_t                           queue [PORTS][DEPTH];
  logic [PORTS-1:0][POINTER_BITS-1:0] read_pointer;
  logic [PORTS-1:0][POINTER_BITS-1:0] write_pointer;
  logic [PORTS-1:0][POINTER_BITS:0]   count;
  logic [PORTS-1:0]                  store;
  logic [PORTS-1:0]                  pop;
  logic [PORTS-1:0]                  full;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign full[p] = count[p] == (POINTER_BITS + 1)'(DEPTH);
    assign store[p] = push[p] & ~full[p];
  end

  // drain the lowest source first
  always_comb begin
    pop = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (count[p] != '0) begin
        pop = '0;
        pop[p] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        read_pointer[p] <= read_pointer[p] + POINTER_BITS'(pop[p]);
        write_pointer[p] <= write_pointer[p] + POINTER_BITS'(store[p]);
        count[p] <= count[p] + (POINTER_BITS + 1)'(store[p]) - (POINTER_BITS + 1)'(pop[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (store[p]) begin
        queue[p][write_pointer[p]] <= '{code: push_code[p], stream: push_stream[p], seq: push_seq[p],
                                        tag: push_tag[p]};
      end
    end
  end

  // send one record a cycle
  record_t head;

  always_comb begin
    head = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (pop[p]) begin
        head = queue[p][read_pointer[p]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= |pop;
    end
  end

  always_ff @(posedge clk) begin
    if (|pop) begin
      rec_code <= head.code;
      rec_stream <= head.stream;
      rec_seq <= head.seq;
      rec_tag <= head.tag;
    end
  end

  always_comb begin
    near_full = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      near_full = near_full | (count[p] >= (POINTER_BITS + 1)'(LIMIT));
    end
  end

  assign pending = |pop;

endmodule
