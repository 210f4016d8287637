// Receive checker region

module llx_rx
  import llx_pkg::*;
(
  input  logic                         clk,
  input  logic                         clock_on,
  input  logic                         clocked,
  input  logic                         core_reset,
  input  logic                         link_reset,

  // receive FIFO
  input  logic                         rxf_valid,
  output logic                         rxf_ready,
  input  logic [BEAT_BITS-1:0]         rxf_data,

  // to the transmit side
  output logic                         ack_nak_valid,
  output logic                         ack_nak_is_nak,
  output logic [SEQ_BITS-1:0]          ack_nak_seq,
  output logic                         init1_received,
  output logic                         init2_received,
  output logic                         ack_owed,
  output logic                         nak_owed,
  output logic [SEQ_BITS-1:0]          ack_seq,
  input  logic                         ack_sent,
  input  logic                         nak_sent,

  // credit limits
  output logic [2:0][HDR_CREDIT_BITS-1:0]  limit_hdr,
  output logic [2:0][DATA_CREDIT_BITS-1:0] limit_data,
  output logic [2:0]                   infinite_hdr,
  output logic [2:0]                   infinite_data,

  // tags
  input  logic                         alloc_valid,
  output logic                         alloc_ready,
  input  logic [TAG_BITS-1:0]          alloc_tag,
  input  logic [STREAM_BITS-1:0]       alloc_stream,
  input  logic [LEN_BITS-1:0]          alloc_length,
  input  logic [31:0]                  alloc_seed,
  input  logic [6:0]                   alloc_address_low,
  input  logic [TAGS-1:0]              tag_busy,
  output logic                         tag_free_valid,
  input  logic                         tag_free_ready,
  output logic [TAG_BITS-1:0]          tag_free_tag,

  // reference queues, read side
  output logic [STREAMS-1:0]           refq_read,
  output logic [STREAMS-1:0][6:0]      refq_read_address,
  input  logic [STREAMS-1:0][63:0]     refq_read_data,
  output logic [STREAMS-1:0][7:0]      refq_read_pointer,
  input  logic [STREAMS-1:0][7:0]      refq_write_pointer,

  // events
  output logic                         ev_rx_tlp,
  output logic                         ev_rx_beat,
  output logic                         ev_lcrc_error,
  output logic                         ev_dllp_error,
  output logic                         ev_seq_error,
  output logic                         ev_order_error,
  output logic                         ev_payload_error,
  output logic                         ev_tag_error,
  output logic                         ev_poison_received,
  output logic                         rec_valid,
  output logic [7:0]                   rec_code,
  output logic [STREAM_BITS-1:0]       rec_stream,
  output logic [SEQ_BITS-1:0]          rec_seq,
  output logic [TAG_BITS-1:0]          rec_tag,
  output logic                         queues_empty,
  output logic                         busy
);

  logic reset;
  logic beat_in;

  assign reset = core_reset | link_reset;

  // parse the beat and its header
  logic                   lookup_read;
  logic [TAG_BITS-1:0]    lookup_tag;
  logic                   parse_valid;
  logic                   parse_start;
  logic                   parse_end;
  logic                   parse_nullified;
  logic [2:0]             parse_index;
  logic [DATA_BITS-1:0]   parse_data;
  logic [31:0]            parse_lcrc;
  logic [SEQ_BITS-1:0]    parse_seq;
  logic                   parse_completion;
  logic [1:0]             parse_kind;
  logic [STREAM_BITS-1:0] parse_stream;
  logic [TAG_BITS-1:0]    parse_tag;
  logic [9:0]             parse_length;
  logic                   parse_poisoned;
  logic [31:0]            parse_seed;
  logic [12:0]            parse_address;
  logic [11:0]            parse_byte_count;

  llx_rx_parse u_parse (
    .clk        (clk),
    .reset      (reset),
    .beat_in    (beat_in),
    .link_up    (init1_received),
    .beat       (rxf_data),
    .lookup_read(lookup_read),
    .lookup_tag (lookup_tag),
    .tlp_valid  (parse_valid),
    .tlp_start  (parse_start),
    .tlp_end    (parse_end),
    .nullified  (parse_nullified),
    .beat_index (parse_index),
    .data       (parse_data),
    .lcrc_field (parse_lcrc),
    .seq        (parse_seq),
    .completion (parse_completion),
    .kind       (parse_kind),
    .stream     (parse_stream),
    .tag        (parse_tag),
    .length     (parse_length),
    .poisoned   (parse_poisoned),
    .seed       (parse_seed),
    .address    (parse_address),
    .byte_count (parse_byte_count)
  );

  // check the DLLP slot
  logic dllp_ack_nak_valid;
  logic dllp_error;
  logic dllp_pending;
  logic tlp_seen;

  llx_dllp_rx u_dllp (
    .clk           (clk),
    .reset         (reset),
    .beat_in       (beat_in),
    .sideband      (rxf_data[BEAT_BITS-1:DATA_BITS]),
    .tlp_seen      (tlp_seen),
    .ack_nak_valid (dllp_ack_nak_valid),
    .ack_nak_is_nak(ack_nak_is_nak),
    .ack_nak_seq   (ack_nak_seq),
    .init1_received(init1_received),
    .init2_received(init2_received),
    .limit_hdr     (limit_hdr),
    .limit_data    (limit_data),
    .infinite_hdr  (infinite_hdr),
    .infinite_data (infinite_data),
    .dllp_error    (dllp_error),
    .pending       (dllp_pending)
  );

  assign ack_nak_valid = dllp_ack_nak_valid & clocked;

  // beat context, carried down the pipeline
  typedef struct packed {
    logic                   valid;
    logic                   start;
    logic                   last;
    logic                   nullified;
    logic [2:0]             index;
    logic [SEQ_BITS-1:0]    seq;
    logic                   completion;
    logic [1:0]             kind;
    logic [STREAM_BITS-1:0] stream;
    logic [TAG_BITS-1:0]    tag;
    logic [9:0]             length;
    logic                   poisoned;
    logic                   speculative;
    logic                   epoch;
    logic                   available;
    logic                   popped;
  } beat_t;

  typedef struct packed {
    logic                   valid;
    logic                   start;
    logic                   last;
    logic                   nullified;
    logic [SEQ_BITS-1:0]    seq;
    logic                   completion;
    logic [STREAM_BITS-1:0] stream;
    logic [TAG_BITS-1:0]    tag;
    logic                   poisoned;
    logic                   speculative;
    logic                   epoch;
    logic                   popped;
  } commit_t;

  typedef struct packed {
    logic [31:0] seed;
    logic [12:0] address;
    logic [11:0] byte_count;
  } header_t;

  typedef struct packed {
    logic                   valid;
    logic                   start;
    logic                   last;
    logic                   completion;
    logic                   poisoned;
    logic [STREAM_BITS-1:0] stream;
    logic [SEQ_BITS-1:0]    seq;
    logic [TAG_BITS-1:0]    tag;
    logic                   accept;
    logic                   lcrc_error;
    logic                   seq_error;
    logic                   order_bad;
    logic                   tag_ok;
  } result_t;

  beat_t       beat_2;
  beat_t       beat_3;
  beat_t       beat_4;
  commit_t     beat_5;
  commit_t     beat_6;
  result_t     beat_7;
  header_t     header_3;
  logic [31:0] seed_4;
  logic [12:0] address_4;

  // speculate on the sequence number and judge each TLP
  logic                parse_speculative;
  logic                parse_epoch;
  logic                undo;
  logic                accept;
  logic                restore;
  logic                lcrc_error;
  logic                seq_error;
  logic                epoch;
  logic                lcrc_good_6;
  logic                null_match_6;

  llx_rx_seq u_seq (
    .clk               (clk),
    .reset             (reset),
    .parse_valid       (parse_valid),
    .parse_start       (parse_start),
    .parse_end         (parse_end),
    .parse_nullified   (parse_nullified),
    .parse_seq         (parse_seq),
    .parse_speculative (parse_speculative),
    .parse_epoch       (parse_epoch),
    .undo              (undo),
    .commit_valid      (beat_6.valid & beat_6.last),
    .commit_seq        (beat_6.seq),
    .commit_speculative(beat_6.speculative),
    .commit_epoch      (beat_6.epoch),
    .commit_lcrc_good  (lcrc_good_6),
    .commit_null_match (null_match_6),
    .commit_nullified  (beat_6.nullified),
    .accept            (accept),
    .restore           (restore),
    .lcrc_error        (lcrc_error),
    .seq_error         (seq_error),
    .epoch             (epoch),
    .ack_sent          (ack_sent),
    .nak_sent          (nak_sent),
    .ack_owed          (ack_owed),
    .nak_owed          (nak_owed),
    .ack_seq           (ack_seq)
  );

  assign tlp_seen = beat_6.valid & beat_6.last & lcrc_good_6 & ~beat_6.nullified;

  // look up tags and byte counts
  logic                   completion_ok;
  logic [31:0]            completion_seed;
  logic [2:0]             completion_block;
  logic [STREAM_BITS-1:0] owner_stream;
  logic                   tag_near_full;
  logic                   tag_pending;

  llx_tag_table u_tag_table (
    .clk              (clk),
    .clock_on         (clock_on),
    .reset            (reset),
    .lookup_read      (lookup_read),
    .lookup_tag       (lookup_tag),
    .merge_valid      (beat_3.valid & beat_3.start & beat_3.completion),
    .merge_length     (beat_3.length),
    .merge_byte_count (header_3.byte_count),
    .epoch            (epoch),
    .check_ok         (completion_ok),
    .payload_seed     (completion_seed),
    .payload_block    (completion_block),
    .owner_stream     (owner_stream),
    .entry_valid      (beat_4.valid & beat_4.last & beat_4.completion & beat_4.speculative),
    .entry_epoch      (beat_4.epoch),
    .commit           (accept & beat_6.completion),
    .alloc_valid      (alloc_valid),
    .alloc_ready      (alloc_ready),
    .alloc_tag        (alloc_tag),
    .alloc_stream     (alloc_stream),
    .alloc_length     (alloc_length),
    .alloc_seed       (alloc_seed),
    .alloc_address_low(alloc_address_low),
    .tag_busy         (tag_busy),
    .tag_free_valid   (tag_free_valid),
    .tag_free_ready   (tag_free_ready),
    .tag_free_tag     (tag_free_tag),
    .near_full        (tag_near_full),
    .pending          (tag_pending)
  );

  // check echo order and payload
  logic parse_available;
  logic parse_popped;
  logic order_bad;
  logic payload_bad;

  llx_tlp_check u_check (
    .clk               (clk),
    .reset             (reset),
    .parse_valid       (parse_valid),
    .parse_start       (parse_start),
    .parse_completion  (parse_completion),
    .parse_speculative (parse_speculative),
    .parse_stream      (parse_stream),
    .parse_data        (parse_data),
    .undo              (undo),
    .restore           (restore),
    .parse_available   (parse_available),
    .parse_popped      (parse_popped),
    .commit_pop        (accept & ~beat_6.completion & beat_6.popped),
    .commit_stream     (beat_6.stream),
    .refq_read         (refq_read),
    .refq_read_address (refq_read_address),
    .refq_read_data    (refq_read_data),
    .refq_read_pointer (refq_read_pointer),
    .refq_write_pointer(refq_write_pointer),
    .queues_empty      (queues_empty),
    .capture           (beat_3.valid & beat_3.start & ~beat_3.completion),
    .capture_stream    (beat_3.stream),
    .check_valid       (beat_4.valid),
    .check_start       (beat_4.start),
    .check_index       (beat_4.index),
    .check_completion  (beat_4.completion),
    .check_available   (beat_4.available),
    .check_kind        (beat_4.kind),
    .check_length      (beat_4.length),
    .check_tag         (beat_4.tag),
    .check_seed        (seed_4),
    .check_address     (address_4),
    .completion_ok     (completion_ok),
    .completion_seed   (completion_seed),
    .completion_block  (completion_block),
    .order_bad         (order_bad),
    .result_valid      (beat_7.valid),
    .result_start      (beat_7.start),
    .payload_bad       (payload_bad)
  );

  // run the LCRC over every beat, its own dword counted as 0
  logic [DATA_BITS-1:0] lcrc_data_in;
  logic                 lcrc_valid_5;
  logic                 lcrc_start_5;
  logic [31:0]          lcrc_field_5;
  logic [31:0]          lcrc_state_5;

  assign lcrc_data_in = {parse_end ? 32'd0 : parse_data[511:480], parse_data[479:0]};

  llx_lcrc #(.TAG_WIDTH(32)) u_lcrc (
    .clk      (clk),
    .in_valid (parse_valid),
    .in_start (parse_start),
    .in_data  (lcrc_data_in),
    .in_tag   (parse_lcrc),
    .out_valid(lcrc_valid_5),
    .out_start(lcrc_start_5),
    .out_tag  (lcrc_field_5),
    .out_state(lcrc_state_5)
  );

  // classify the beat
  assign beat_2 = '{
    valid:       parse_valid,
    start:       parse_start,
    last:        parse_end,
    nullified:   parse_nullified,
    index:       parse_index,
    seq:         parse_seq,
    completion:  parse_completion,
    kind:        parse_kind,
    stream:      parse_stream,
    tag:         parse_tag,
    length:      parse_length,
    poisoned:    parse_poisoned,
    speculative: parse_speculative,
    epoch:       parse_epoch,
    available:   parse_available,
    popped:      parse_popped
  };

  // delay the beat through the tag merge and the entry compare
  always_ff @(posedge clk) begin
    beat_3 <= beat_2;
    beat_4 <= beat_3;
    header_3 <= '{seed: parse_seed, address: parse_address, byte_count: parse_byte_count};
    seed_4 <= header_3.seed;
    address_4 <= header_3.address;
    if (reset) begin
      beat_3.valid <= 1'b0;
      beat_4.valid <= 1'b0;
    end
  end

  // collect the header checks
  logic order_bad_5;
  logic tag_ok_5;

  always_ff @(posedge clk) begin
    beat_5 <= '{
      valid:       beat_4.valid & ~reset,
      start:       beat_4.start,
      last:        beat_4.last,
      nullified:   beat_4.nullified,
      seq:         beat_4.seq,
      completion:  beat_4.completion,
      stream:      beat_4.completion ? owner_stream : beat_4.stream,
      tag:         beat_4.tag,
      poisoned:    beat_4.poisoned,
      speculative: beat_4.speculative,
      epoch:       beat_4.epoch,
      popped:      beat_4.popped
    };
    order_bad_5 <= order_bad;
    tag_ok_5 <= ~beat_4.completion | completion_ok;
  end

  // compare the LCRC
  logic order_bad_6;
  logic tag_ok_6;

  always_ff @(posedge clk) begin
    beat_6 <= beat_5;
    lcrc_good_6 <= lcrc_field_5 == ~lcrc_state_5;
    null_match_6 <= lcrc_field_5 == lcrc_state_5;
    order_bad_6 <= order_bad_5;
    tag_ok_6 <= tag_ok_5;
    if (reset) begin
      beat_6.valid <= 1'b0;
    end
  end

  // collect the commit results
  always_ff @(posedge clk) begin
    beat_7 <= '{
      valid:      beat_6.valid & ~reset,
      start:      beat_6.start,
      last:       beat_6.last,
      completion: beat_6.completion,
      poisoned:   beat_6.poisoned,
      stream:     beat_6.stream,
      seq:        beat_6.seq,
      tag:        beat_6.tag,
      accept:     accept & ~reset,
      lcrc_error: lcrc_error & ~reset,
      seq_error:  seq_error & ~reset,
      order_bad:  order_bad_6,
      tag_ok:     tag_ok_6
    };
  end

  // pulse the events
  logic tlp_accepted;
  logic order_event;
  logic payload_event;
  logic tag_event;

  assign tlp_accepted = beat_7.valid & beat_7.last & beat_7.accept;
  assign order_event = tlp_accepted & ~beat_7.completion & beat_7.order_bad;
  assign payload_event = tlp_accepted & payload_bad;
  assign tag_event = tlp_accepted & beat_7.completion & ~beat_7.tag_ok;

  logic rx_tlp_pulse;
  logic rx_beat_pulse;
  logic lcrc_error_pulse;
  logic seq_error_pulse;
  logic order_error_pulse;
  logic payload_error_pulse;
  logic tag_error_pulse;
  logic poison_pulse;

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_tlp_pulse <= 1'b0;
      rx_beat_pulse <= 1'b0;
      lcrc_error_pulse <= 1'b0;
      seq_error_pulse <= 1'b0;
      order_error_pulse <= 1'b0;
      payload_error_pulse <= 1'b0;
      tag_error_pulse <= 1'b0;
      poison_pulse <= 1'b0;
    end else begin
      rx_tlp_pulse <= tlp_accepted;
      rx_beat_pulse <= beat_in;
      lcrc_error_pulse <= beat_7.lcrc_error;
      seq_error_pulse <= beat_7.seq_error;
      order_error_pulse <= order_event;
      payload_error_pulse <= payload_event;
      tag_error_pulse <= tag_event;
      poison_pulse <= tlp_accepted & beat_7.poisoned;
    end
  end

  assign ev_rx_tlp = rx_tlp_pulse & clocked;
  assign ev_rx_beat = rx_beat_pulse & clocked;
  assign ev_lcrc_error = lcrc_error_pulse & clocked;
  assign ev_dllp_error = dllp_error & clocked;
  assign ev_seq_error = seq_error_pulse & clocked;
  assign ev_order_error = order_error_pulse & clocked;
  assign ev_payload_error = payload_error_pulse & clocked;
  assign ev_tag_error = tag_error_pulse & clocked;
  assign ev_poison_received = poison_pulse & clocked;

  // queue records: DLLP error, the TLP's first error, its payload error
  logic [2:0]                  record_push;
  logic [2:0][7:0]             record_code;
  logic [2:0][STREAM_BITS-1:0] record_stream;
  logic [2:0][SEQ_BITS-1:0]    record_seq;
  logic [2:0][TAG_BITS-1:0]    record_tag;
  logic                        record_valid;
  logic                        record_near_full;
  logic                        record_pending;
  logic                        header_error;

  assign header_error = order_event | tag_event;

  assign record_push[0] = dllp_error;
  assign record_code[0] = 8'(EV_DLLP_ERROR);
  assign record_stream[0] = '0;
  assign record_seq[0] = '0;
  assign record_tag[0] = '0;

  assign record_push[1] = beat_7.lcrc_error | beat_7.seq_error | header_error;
  assign record_code[1] = beat_7.lcrc_error ? 8'(EV_LCRC_ERROR)
                        : beat_7.seq_error ? 8'(EV_SEQ_ERROR)
                        : order_event ? 8'(EV_ORDER_ERROR) : 8'(EV_TAG_ERROR);
  assign record_stream[1] = header_error ? beat_7.stream : '0;
  assign record_seq[1] = beat_7.seq;
  assign record_tag[1] = header_error ? beat_7.tag : '0;

  assign record_push[2] = payload_event;
  assign record_code[2] = 8'(EV_PAYLOAD_ERROR);
  assign record_stream[2] = beat_7.stream;
  assign record_seq[2] = beat_7.seq;
  assign record_tag[2] = beat_7.tag;

  llx_rx_records #(.PORTS(3)) u_records (
    .clk        (clk),
    .reset      (core_reset),
    .push       (record_push),
    .push_code  (record_code),
    .push_stream(record_stream),
    .push_seq   (record_seq),
    .push_tag   (record_tag),
    .rec_valid  (record_valid),
    .rec_code   (rec_code),
    .rec_stream (rec_stream),
    .rec_seq    (rec_seq),
    .rec_tag    (rec_tag),
    .near_full  (record_near_full),
    .pending    (record_pending)
  );

  assign rec_valid = record_valid & clocked;

  // take a beat every cycle unless a queue is close to full
  assign rxf_ready = clock_on & ~reset & ~tag_near_full & ~record_near_full;
  assign beat_in = rxf_valid & rxf_ready;

  // hold the region open while work is in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= parse_valid | beat_3.valid | beat_4.valid | beat_5.valid | beat_6.valid | beat_7.valid
            | dllp_pending | dllp_ack_nak_valid | tag_pending | record_pending | ack_owed | nak_owed;
    end
  end

  // check that ack_nak_valid follows the FIFO beat by one cycle, because the Nak path has no spare cycle
  assert property (@(posedge clk) disable iff (reset)
    beat_in && init1_received && rxf_data[DATA_BITS+SB_DLLP_VALID]
      && rxf_data[DATA_BITS+SB_DLLP_LSB+32 +: 16] == dllp_crc16(rxf_data[DATA_BITS+SB_DLLP_LSB +: 32])
      && (rxf_data[DATA_BITS+SB_DLLP_LSB+24 +: 8] == DLLP_ACK || rxf_data[DATA_BITS+SB_DLLP_LSB+24 +: 8] == DLLP_NAK)
    |=> ack_nak_valid);

  // check that the LCRC pipeline runs in step with the beat context
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (lcrc_valid_5 == beat_5.valid);
      assert (!lcrc_valid_5 || lcrc_start_5 == beat_5.start);
    end
  end

endmodule
