// Receive beat parse

module llx_rx_parse
  import llx_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   beat_in,
  input  logic                   link_up,
  input  logic [BEAT_BITS-1:0]   beat,

  // tag lookup, in the cycle of the FIFO read register
  output logic                   lookup_read,
  output logic [TAG_BITS-1:0]    lookup_tag,

  // registered beat
  output logic                   tlp_valid,
  output logic                   tlp_start,
  output logic                   tlp_end,
  output logic                   nullified,
  output logic [2:0]             beat_index,
  output logic [DATA_BITS-1:0]   data,
  output logic [31:0]            lcrc_field,

  // header of the TLP that owns the beat
  output logic [SEQ_BITS-1:0]    seq,
  output logic                   completion,
  output logic [1:0]             kind,
  output logic [STREAM_BITS-1:0] stream,
  output logic [TAG_BITS-1:0]    tag,
  output logic [9:0]             length,
  output logic                   poisoned,
  output logic [31:0]            seed,
  output logic [12:0]            address,
  output logic [11:0]            byte_count
);

  typedef struct packed {
    logic [SEQ_BITS-1:0]    seq;
    logic                   completion;
    logic [1:0]             kind;
    logic [STREAM_BITS-1:0] stream;
    logic [TAG_BITS-1:0]    tag;
    logic [9:0]             length;
    logic                   poisoned;
    logic [31:0]            seed;
    logic [12:0]            address;
    logic [11:0]            byte_count;
  } header_t;

  // split the first beat: sequence dword, then H0 to H3
  logic [31:0] h0;
  logic [31:0] h1;
  logic [31:0] h2;
  logic [31:0] h3;
  logic        cpld;

  assign h0 = data[63:32];
  assign h1 = data[95:64];
  assign h2 = data[127:96];
  assign h3 = data[159:128];
  assign cpld = h0[31:24] == FMT_TYPE_CPLD;

  // start the completion lookup straight from the FIFO read register
  assign lookup_read = beat_in && link_up && beat[DATA_BITS+SB_TLP_VALID] && beat[DATA_BITS+SB_TLP_START]
                     && beat[63:56] == FMT_TYPE_CPLD && beat[95:80] == REMOTE_ID;
  assign lookup_tag = {beat[55], beat[51], beat[111:104]};

  // register the beat
  // Take TLPs only once the far end's InitFC1 has been seen, because the far end sends none before it and
  // a link held after a core reset must drop what the far end still sends.
  always_ff @(posedge clk) begin
    if (reset) begin
      tlp_valid <= 1'b0;
    end else begin
      tlp_valid <= beat_in & link_up & beat[DATA_BITS+SB_TLP_VALID];
    end
  end

  always_ff @(posedge clk) begin
    tlp_start <= beat[DATA_BITS+SB_TLP_START];
    tlp_end <= beat[DATA_BITS+SB_TLP_END];
    nullified <= beat[DATA_BITS+SB_NULLIFIED];
    data <= beat[DATA_BITS-1:0];
  end

  assign lcrc_field = data[511:480];

  // count beats within the TLP
  logic [2:0] last_index;

  assign beat_index = tlp_start ? 3'd0 : (last_index == 3'd7 ? 3'd7 : last_index + 3'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_index <= 3'd0;
    end else if (tlp_valid) begin
      last_index <= beat_index;
    end
  end

  // hold the header for the later beats
  header_t start_header;
  header_t held_header;
  header_t header;

  always_comb begin
    start_header.seq = data[SEQ_BITS-1:0];
    start_header.completion = cpld && h1[31:16] == REMOTE_ID;
    case (h0[31:24])
      FMT_TYPE_MWR: start_header.kind = KIND_MWR;
      FMT_TYPE_MRD: start_header.kind = KIND_MRD;
      FMT_TYPE_CPLD: start_header.kind = KIND_CPLD;
      default: start_header.kind = 2'd3;
    endcase
    start_header.stream = start_header.completion ? h2[19:16] : h1[19:16];
    start_header.tag = {h0[23], h0[19], cpld ? h2[15:8] : h1[15:8]};
    start_header.length = h0[9:0];
    start_header.poisoned = h0[14];
    start_header.seed = cpld ? h3 : h2;
    start_header.address = h3[14:2];
    start_header.byte_count = h1[11:0];
  end

  assign header = tlp_start ? start_header : held_header;

  always_ff @(posedge clk) begin
    if (tlp_valid && tlp_start) begin
      held_header <= start_header;
    end
  end

  assign seq = header.seq;
  assign completion = header.completion;
  assign kind = header.kind;
  assign stream = header.stream;
  assign tag = header.tag;
  assign length = header.length;
  assign poisoned = header.poisoned;
  assign seed = header.seed;
  assign address = header.address;
  assign byte_count = header.byte_count;

endmodule
