// TLP builder and sequence numbering

module llx_tlp_build
  import llx_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // issue
  input  logic                   push,
  output logic                   room,
  input  logic [STREAM_BITS-1:0] iss_stream,
  input  logic [1:0]             iss_kind,
  input  logic [LEN_BITS-1:0]    iss_length,
  input  logic [TAG_BITS-1:0]    iss_tag,
  input  logic [31:0]            iss_seed,
  input  logic [29:0]            iss_address,

  // replay buffer state
  input  logic                   dl_active,
  input  logic                   stop,
  input  logic [SEQ_BITS-1:0]    next_seq,
  input  logic [8:0]             write_base,
  input  logic [9:0]             free_beats,
  input  logic [8:0]             unacked_count,

  // injection (bit 0 LCRC, 1 SEQ, 2 POISON)
  input  logic [2:0]             armed,
  output logic [2:0]             applied,

  // new beat
  output logic                   n_valid,
  input  logic                   n_take,
  output logic [DATA_BITS-1:0]   n_data,
  output logic [7:0]             n_framing,
  output logic [31:0]            n_state,
  output logic [31:0]            n_correction,
  output logic                   n_nullify,
  output logic                   n_corrupt_seq,
  output logic                   n_corrupt_lcrc,
  output logic                   n_write,
  output logic [8:0]             n_address,
  output logic [SEQ_BITS-1:0]    n_seq,
  output logic                   commit,
  output logic [2:0]             commit_beats,
  output logic                   nullify_pending,
  output logic                   busy
);

  localparam int ENTRIES = 8;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int POINTER_BITS = ENTRY_BITS + 1;
  localparam int STATES = 8;

  // beat count of a TLP with this many payload dwords
  function automatic logic [2:0] beat_count(input logic [LEN_BITS-1:0] payload_length);
    return 3'((8'(payload_length) + 8'd21) >> 4);
  endfunction

  // payload dwords of one beat, counted from the sequence dword
  function automatic logic [15:0] beat_mask(input logic [LEN_BITS-1:0] payload_length, input logic [2:0] beat);
    logic [15:0] mask;
    int offset;
    for (int j = 0; j < 16; j++) begin
      offset = 16 * int'(beat) + j - 5;
      mask[j] = offset >= 0 && offset < int'(payload_length);
    end
    return mask;
  endfunction

  // header FIFO
  logic [1:0]             entry_kind [ENTRIES];
  logic [LEN_BITS-1:0]    entry_length [ENTRIES];
  logic [TAG_BITS-1:0]    entry_tag [ENTRIES];
  logic [31:0]            entry_seed [ENTRIES];
  logic [29:0]            entry_address [ENTRIES];
  logic [STREAM_BITS-1:0] entry_stream [ENTRIES];
  logic [ENTRIES-1:0]     entry_poison;
  logic [ENTRY_BITS:0]    write_pointer;

  // lead stage, which feeds the LCRC
  logic                   lead_valid;
  logic [ENTRY_BITS:0]    lead_pointer;
  logic [1:0]             lead_kind;
  logic [LEN_BITS-1:0]    lead_length;
  logic [LEN_BITS-1:0]    lead_payload_length;
  logic [2:0]             lead_beats;
  logic [TAG_BITS-1:0]    lead_tag;
  logic [31:0]            lead_seed;
  logic [29:0]            lead_address;
  logic [STREAM_BITS-1:0] lead_stream;
  logic                   lead_poison;
  logic [SEQ_BITS-1:0]    lead_seq;
  logic [SEQ_BITS-1:0]    lead_next_seq;
  logic [2:0]             lead_beat;
  logic                   lead_last;
  logic [31:0]            lead_base;
  logic [15:0]            lead_mask;
  logic                   lead_fire;
  logic [ENTRY_BITS:0]    lead_fetch;
  logic                   lead_load;
  logic [3:0]             credits;
  logic [DATA_BITS-1:0]   lead_data;

  logic                   crc_in_valid;
  logic                   crc_in_start;
  logic [DATA_BITS-1:0]   crc_in_data;
  logic [15:0]            crc_in_tag;
  logic                   crc_out_valid;
  logic                   crc_out_start;
  logic [15:0]            crc_out_tag;
  logic [31:0]            crc_out_state;

  // LCRC states waiting for the send stage
  logic [31:0]            state_value [STATES];
  logic [15:0]            state_tag [STATES];
  logic [3:0]             state_write;
  logic [3:0]             state_read;
  logic                   state_ready;

  // send stage, which stores and sends the beats
  logic                   send_valid;
  logic [ENTRY_BITS:0]    send_pointer;
  logic [1:0]             send_kind;
  logic [LEN_BITS-1:0]    send_length;
  logic [LEN_BITS-1:0]    send_payload_length;
  logic [2:0]             send_beats;
  logic [TAG_BITS-1:0]    send_tag;
  logic [31:0]            send_seed;
  logic [29:0]            send_address;
  logic [STREAM_BITS-1:0] send_stream;
  logic [2:0]             send_beat;
  logic                   send_last;
  logic [31:0]            send_base;
  logic [15:0]            send_mask;
  logic [31:0]            send_saved [5];
  logic [2:0]             send_saved_count;
  logic                   send_corrupt_seq;
  logic                   send_corrupt_lcrc;
  logic [31:0]            send_correction;
  logic                   send_from_saved;
  logic                   send_room;
  logic                   send_start_ok;
  logic                   send_fire;
  logic                   send_nullify;
  logic                   send_store;
  logic                   send_pop;
  logic [ENTRY_BITS:0]    send_fetch;
  logic                   send_load;
  logic [31:0]            send_state;
  logic [31:0]            send_saved_state;
  logic                   corrupt_seq_now;
  logic                   corrupt_lcrc_now;
  logic [31:0]            correction_now;
  logic [31:0]            correction_shifted;
  logic [31:0]            correction_first;
  logic [SEQ_BITS-1:0]    seq_delta;
  logic [DATA_BITS-1:0]   send_data;
  logic [7:0]             send_framing;
  logic [3:0]             send_end_dw;
  logic [2:0]             last_commit_beats;

  // accept issued headers
  assign room = POINTER_BITS'(write_pointer - send_pointer) != POINTER_BITS'(ENTRIES);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_kind[write_pointer[ENTRY_BITS-1:0]] <= iss_kind;
      entry_length[write_pointer[ENTRY_BITS-1:0]] <= iss_length;
      entry_tag[write_pointer[ENTRY_BITS-1:0]] <= iss_tag;
      entry_seed[write_pointer[ENTRY_BITS-1:0]] <= iss_seed;
      entry_address[write_pointer[ENTRY_BITS-1:0]] <= iss_address;
      entry_stream[write_pointer[ENTRY_BITS-1:0]] <= iss_stream;
    end
  end

  // step the lead stage one beat while the state queue has room
  assign lead_fire = lead_valid && credits != 4'(STATES);
  assign lead_fetch = lead_valid ? lead_pointer + 1'b1 : lead_pointer;
  assign lead_load = (!lead_valid || (lead_fire && lead_last)) && lead_fetch != write_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      lead_valid <= 1'b0;
      lead_pointer <= '0;
      lead_next_seq <= '0;
    end else begin
      if (lead_fire && lead_last) begin
        lead_pointer <= lead_pointer + 1'b1;
      end
      if (lead_load) begin
        lead_valid <= 1'b1;
        lead_next_seq <= lead_next_seq + 12'd1;
      end else if (lead_fire && lead_last) begin
        lead_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lead_load) begin
      lead_kind <= entry_kind[lead_fetch[ENTRY_BITS-1:0]];
      lead_length <= entry_length[lead_fetch[ENTRY_BITS-1:0]];
      lead_payload_length <= (entry_kind[lead_fetch[ENTRY_BITS-1:0]] == KIND_MRD) ? '0 : entry_length[lead_fetch[ENTRY_BITS-1:0]];
      lead_beats <= beat_count((entry_kind[lead_fetch[ENTRY_BITS-1:0]] == KIND_MRD) ? '0 : entry_length[lead_fetch[ENTRY_BITS-1:0]]);
      lead_tag <= entry_tag[lead_fetch[ENTRY_BITS-1:0]];
      lead_seed <= entry_seed[lead_fetch[ENTRY_BITS-1:0]];
      lead_address <= entry_address[lead_fetch[ENTRY_BITS-1:0]];
      lead_stream <= entry_stream[lead_fetch[ENTRY_BITS-1:0]];
      lead_poison <= armed[2];
      lead_seq <= lead_next_seq;
      lead_beat <= 3'd0;
      lead_last <= beat_count((entry_kind[lead_fetch[ENTRY_BITS-1:0]] == KIND_MRD) ? '0 : entry_length[lead_fetch[ENTRY_BITS-1:0]]) == 3'd1;
      lead_base <= entry_seed[lead_fetch[ENTRY_BITS-1:0]] - 32'd5;
      lead_mask <= beat_mask((entry_kind[lead_fetch[ENTRY_BITS-1:0]] == KIND_MRD) ? '0 : entry_length[lead_fetch[ENTRY_BITS-1:0]], 3'd0);
    end else if (lead_fire) begin
      lead_beat <= lead_beat + 3'd1;
      lead_last <= lead_beat + 3'd2 == lead_beats;
      lead_base <= lead_base + 32'd16;
      lead_mask <= beat_mask(lead_payload_length, lead_beat + 3'd1);
    end
  end

  // mark poisoned entries for the send stage
  always_ff @(posedge clk) begin
    if (lead_load) begin
      entry_poison[lead_fetch[ENTRY_BITS-1:0]] <= armed[2];
    end
  end

  llx_tlp_beat u_lead_beat (
    .kind        (lead_kind),
    .length      (lead_length),
    .tag         (lead_tag),
    .seed        (lead_seed),
    .address     (lead_address),
    .stream      (lead_stream),
    .poison      (lead_poison),
    .seq         (lead_seq),
    .first       (lead_beat == 3'd0),
    .base        (lead_base),
    .payload_mask(lead_mask),
    .data        (lead_data)
  );

  // register the LCRC input
  always_ff @(posedge clk) begin
    if (reset) begin
      crc_in_valid <= 1'b0;
    end else begin
      crc_in_valid <= lead_fire;
    end
  end

  // Load the data every cycle to save enable muxes. crc_in_valid marks the real beats.
  always_ff @(posedge clk) begin
    crc_in_start <= lead_beat == 3'd0;
    crc_in_data <= lead_data;
    crc_in_tag <= {lead_seq, lead_last, lead_beat};
  end

  llx_lcrc #(.TAG_WIDTH(16)) u_lcrc (
    .clk      (clk),
    .in_valid (crc_in_valid),
    .in_start (crc_in_start),
    .in_data  (crc_in_data),
    .in_tag   (crc_in_tag),
    .out_valid(crc_out_valid),
    .out_start(crc_out_start),
    .out_tag  (crc_out_tag),
    .out_state(crc_out_state)
  );

  // queue the states
  assign state_ready = state_write != state_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_write <= '0;
      state_read <= '0;
      credits <= '0;
    end else begin
      if (crc_out_valid) begin
        state_write <= state_write + 4'd1;
      end
      if (send_pop) begin
        state_read <= state_read + 4'd1;
      end
      credits <= credits + 4'(lead_fire) - 4'(send_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (crc_out_valid) begin
      state_value[state_write[2:0]] <= crc_out_state;
      state_tag[state_write[2:0]] <= crc_out_tag;
    end
  end

  // step the send stage one beat when the new-beat register is free
  assign send_from_saved = send_beat < send_saved_count;
  assign send_room = 10'(send_beats) + 10'(last_commit_beats) <= free_beats
               && 10'(unacked_count) + 10'(last_commit_beats != 3'd0) < 10'd256;
  assign send_start_ok = send_beat != 3'd0 || (dl_active && !stop && send_room);
  assign send_fire = send_valid && (!n_valid || n_take) && (send_from_saved || state_ready) && send_start_ok;
  assign send_nullify = send_fire && stop && send_beat != 3'd0;
  assign send_store = send_fire && !send_nullify;
  assign send_pop = send_fire && !send_from_saved;
  assign commit = send_store && send_last;
  assign send_fetch = send_valid ? send_pointer + 1'b1 : send_pointer;
  assign send_load = (!send_valid || commit) && send_fetch != write_pointer;
  always_comb begin
    case (send_beat)
      3'd0: send_saved_state = send_saved[0];
      3'd1: send_saved_state = send_saved[1];
      3'd2: send_saved_state = send_saved[2];
      3'd3: send_saved_state = send_saved[3];
      default: send_saved_state = send_saved[4];
    endcase
  end

  assign send_state = send_from_saved ? send_saved_state : state_value[state_read[2:0]];
  assign nullify_pending = stop && send_valid && send_beat != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      send_valid <= 1'b0;
      send_pointer <= '0;
      send_saved_count <= '0;
      last_commit_beats <= '0;
    end else begin
      if (commit) begin
        send_pointer <= send_pointer + 1'b1;
      end
      if (send_load) begin
        send_valid <= 1'b1;
      end else if (commit) begin
        send_valid <= 1'b0;
      end
      if (commit) begin
        send_saved_count <= '0;
      end else if (send_pop) begin
        send_saved_count <= send_saved_count + 3'd1;
      end
      last_commit_beats <= commit ? send_beats : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_load) begin
      send_kind <= entry_kind[send_fetch[ENTRY_BITS-1:0]];
      send_length <= entry_length[send_fetch[ENTRY_BITS-1:0]];
      send_payload_length <= (entry_kind[send_fetch[ENTRY_BITS-1:0]] == KIND_MRD) ? '0 : entry_length[send_fetch[ENTRY_BITS-1:0]];
      send_beats <= beat_count((entry_kind[send_fetch[ENTRY_BITS-1:0]] == KIND_MRD) ? '0 : entry_length[send_fetch[ENTRY_BITS-1:0]]);
      send_tag <= entry_tag[send_fetch[ENTRY_BITS-1:0]];
      send_seed <= entry_seed[send_fetch[ENTRY_BITS-1:0]];
      send_address <= entry_address[send_fetch[ENTRY_BITS-1:0]];
      send_stream <= entry_stream[send_fetch[ENTRY_BITS-1:0]];
      send_beat <= 3'd0;
      send_last <= beat_count((entry_kind[send_fetch[ENTRY_BITS-1:0]] == KIND_MRD) ? '0 : entry_length[send_fetch[ENTRY_BITS-1:0]]) == 3'd1;
      send_base <= entry_seed[send_fetch[ENTRY_BITS-1:0]] - 32'd5;
      send_mask <= beat_mask((entry_kind[send_fetch[ENTRY_BITS-1:0]] == KIND_MRD) ? '0 : entry_length[send_fetch[ENTRY_BITS-1:0]], 3'd0);
    end else if (send_nullify) begin
      send_beat <= 3'd0;
      send_last <= send_beats == 3'd1;
      send_base <= send_seed - 32'd5;
      send_mask <= beat_mask(send_payload_length, 3'd0);
    end else if (send_store) begin
      send_beat <= send_beat + 3'd1;
      send_last <= send_beat + 3'd2 == send_beats;
      send_base <= send_base + 32'd16;
      send_mask <= beat_mask(send_payload_length, send_beat + 3'd1);
    end
  end

  // keep the states of the TLP in progress for a resend after a take-back
  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (send_pop && send_beat == 3'(i)) begin
        send_saved[i] <= state_value[state_read[2:0]];
      end
    end
  end

  llx_tlp_beat u_send_beat (
    .kind        (send_kind),
    .length      (send_length),
    .tag         (send_tag),
    .seed        (send_seed),
    .address     (send_address),
    .stream      (send_stream),
    .poison      (entry_poison[send_pointer[ENTRY_BITS-1:0]]),
    .seq         (next_seq),
    .first       (send_beat == 3'd0),
    .base        (send_base),
    .payload_mask(send_mask),
    .data        (send_data)
  );

  // frame the beat
  assign send_framing = {send_last ? send_end_dw : 4'd0, 1'b0, send_last, send_beat == 3'd0, 1'b1};
  assign send_end_dw = (send_kind == KIND_MRD) ? 4'd4 : 4'(send_length + 7'd4);

  // The LCRC covers the stored copy. A SEQ injection changes dword 0 of the sent copy, so carry the CRC
  // difference of that change along the TLP and fold it into the sent LCRC.
  assign corrupt_seq_now = (send_beat == 3'd0) ? armed[1] : send_corrupt_seq;
  assign corrupt_lcrc_now = (send_beat == 3'd0) ? armed[0] : send_corrupt_lcrc;
  assign seq_delta = next_seq ^ (next_seq + 12'd1);

  llx_lcrc_map #(.WIDTH(32), .SHIFT(1'b1)) u_correction_shift (
    .value (send_correction),
    .result(correction_shifted)
  );

  llx_lcrc_map #(.WIDTH(SEQ_BITS), .POSITION(0)) u_correction_first (
    .value (seq_delta),
    .result(correction_first)
  );

  always_comb begin
    if (send_beat != 3'd0) begin
      correction_now = correction_shifted;
    end else if (armed[1]) begin
      correction_now = correction_first;
    end else begin
      correction_now = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_fire) begin
      send_correction <= correction_now;
      send_corrupt_seq <= corrupt_seq_now;
      send_corrupt_lcrc <= corrupt_lcrc_now;
    end
  end

  // load the new-beat register
  always_ff @(posedge clk) begin
    if (reset) begin
      n_valid <= 1'b0;
      n_write <= 1'b0;
    end else begin
      if (send_fire) begin
        n_valid <= 1'b1;
      end else if (n_take) begin
        n_valid <= 1'b0;
      end
      n_write <= send_store;
    end
  end

  always_ff @(posedge clk) begin
    if (send_fire) begin
      n_data <= {send_last ? ~send_state : send_data[511:480], send_data[479:0]};
      n_framing <= send_framing;
      n_state <= send_state;
      n_correction <= correction_now;
      n_nullify <= send_nullify;
      n_corrupt_seq <= corrupt_seq_now && send_beat == 3'd0;
      n_corrupt_lcrc <= corrupt_lcrc_now && send_last;
      n_address <= write_base + 9'(send_beat);
      n_seq <= next_seq;
    end
  end

  assign commit_beats = send_beats;

  // injections take effect when the TLP is committed, or when its LCRC is first computed for POISON
  assign applied[0] = commit && corrupt_lcrc_now;
  assign applied[1] = commit && corrupt_seq_now;
  assign applied[2] = lead_load && armed[2];

  assign busy = write_pointer != send_pointer || credits != '0 || crc_in_valid || n_valid;

  // the two stages walk the same beats
  always_ff @(posedge clk) begin
    if (!reset && crc_out_valid) begin
      assert (crc_out_start == (crc_out_tag[2:0] == 3'd0));
    end
    if (!reset && send_pop) begin
      assert (state_tag[state_read[2:0]] == {next_seq, send_last, send_beat});
    end
  end

endmodule
