// Transmit and replay region

module llx_tx
  import llx_pkg::*;
(
  input  logic                         clk,
  input  logic                         clock_on,
  input  logic                         clocked,
  input  logic                         core_reset,
  input  logic                         link_reset,

  // control and status
  input  logic                         link_enable,
  input  logic                         link_held,
  input  logic [15:0]                  replay_timeout,
  input  logic [7:0]                   ack_delay,
  input  logic [3:0]                   inject_request,
  output logic [3:0]                   inject_done,
  output logic                         dl_active,
  output logic                         dl_init,
  output logic                         replaying,
  output logic                         unacked,

  // issue
  input  logic                         iss_valid,
  output logic                         iss_ready,
  input  logic [STREAM_BITS-1:0]       iss_stream,
  input  logic [1:0]                   iss_kind,
  input  logic [LEN_BITS-1:0]          iss_length,
  input  logic [TAG_BITS-1:0]          iss_tag,
  input  logic [31:0]                  iss_seed,
  input  logic [29:0]                  iss_address,

  // from the receive side
  input  logic                         ack_nak_valid,
  input  logic                         ack_nak_is_nak,
  input  logic [SEQ_BITS-1:0]          ack_nak_seq,
  input  logic                         init1_received,
  input  logic                         init2_received,
  input  logic                         ack_owed,
  input  logic                         nak_owed,
  input  logic [SEQ_BITS-1:0]          ack_seq,
  output logic                         ack_sent,
  output logic                         nak_sent,

  // transmit FIFO
  output logic                         txf_valid,
  input  logic                         txf_ready,
  output logic [BEAT_BITS-1:0]         txf_data,

  // events
  output logic                         ev_tx_tlp,
  output logic                         ev_tx_beat,
  output logic                         ev_nak_sent,
  output logic                         ev_nak_received,
  output logic                         ev_replay,
  output logic                         ev_replay_timeout,
  output logic                         ev_dllp_error,
  output logic                         rec_valid,
  output logic [7:0]                   rec_code,
  output logic [SEQ_BITS-1:0]          rec_seq,
  output logic                         busy
);

  logic                   reset;

  logic [3:0]             armed;
  logic [3:0]             applied;
  logic [3:0]             done;

  logic                   room;
  logic                   dl_active_level;
  logic                   stop;
  logic [SEQ_BITS-1:0]    next_seq;
  logic [8:0]             write_base;
  logic [9:0]             free_beats;
  logic [8:0]             unacked_count;

  logic                   n_valid;
  logic                   n_take;
  logic [DATA_BITS-1:0]   n_data;
  logic [7:0]             n_framing;
  logic [31:0]            n_state;
  logic [31:0]            n_correction;
  logic                   n_nullify;
  logic                   n_corrupt_seq;
  logic                   n_corrupt_lcrc;
  logic                   n_write;
  logic [8:0]             n_address;
  logic [SEQ_BITS-1:0]    n_seq;
  logic                   commit;
  logic [2:0]             commit_beats;
  logic                   nullify_pending;
  logic                   build_busy;

  logic                   replay_valid;
  logic [DATA_BITS-1:0]   replay_data;
  logic [7:0]             replay_framing;
  logic                   replay_take;
  logic                   replaying_level;
  logic                   unacked_level;
  logic                   nak_replays;
  logic                   replay_nak_received;
  logic                   replay_started;
  logic                   replay_expired;
  logic                   replay_dllp_error;
  logic                   replay_rec_valid;

  logic                   dllp_due;
  logic [DLLP_BITS-1:0]   dllp;
  logic                   dllp_take;
  logic                   ack_sent_pulse;
  logic                   nak_sent_pulse;
  logic                   nak_sending;
  logic                   nak_injected;
  logic                   dllp_busy;

  logic                   out_valid;
  logic                   out_ready;
  logic                   replay_open;
  logic                   take_dllp_only;
  logic [31:0]            new_seq_dword;
  logic [31:0]            new_lcrc;
  logic [31:0]            nullified_lcrc;
  logic [31:0]            last_dword_crc;
  logic [31:0]            new_last_dword;
  logic [7:0]             new_framing;
  logic [DATA_BITS-1:0]   beat_data;
  logic [7:0]             beat_framing;

  logic                   tx_tlp_pulse;
  logic                   tx_beat_pulse;
  logic                   nak_sent_event;

  logic                   nak_watch;
  logic [2:0]             nak_watch_age;

  assign reset = core_reset || link_reset;

  // injection requests
  llx_inject u_inject (
    .clk    (clk),
    .reset  (reset),
    .request(inject_request),
    .applied(applied),
    .armed  (armed),
    .done   (done)
  );

  // new TLP beats
  llx_tlp_build u_build (
    .clk            (clk),
    .reset          (reset),
    .push           (iss_valid && iss_ready),
    .room           (room),
    .iss_stream     (iss_stream),
    .iss_kind       (iss_kind),
    .iss_length     (iss_length),
    .iss_tag        (iss_tag),
    .iss_seed       (iss_seed),
    .iss_address    (iss_address),
    .dl_active      (dl_active_level),
    .stop           (stop),
    .next_seq       (next_seq),
    .write_base     (write_base),
    .free_beats     (free_beats),
    .unacked_count  (unacked_count),
    .armed          (armed[2:0]),
    .applied        (applied[2:0]),
    .n_valid        (n_valid),
    .n_take         (n_take),
    .n_data         (n_data),
    .n_framing      (n_framing),
    .n_state        (n_state),
    .n_correction   (n_correction),
    .n_nullify      (n_nullify),
    .n_corrupt_seq  (n_corrupt_seq),
    .n_corrupt_lcrc (n_corrupt_lcrc),
    .n_write        (n_write),
    .n_address      (n_address),
    .n_seq          (n_seq),
    .commit         (commit),
    .commit_beats   (commit_beats),
    .nullify_pending(nullify_pending),
    .busy           (build_busy)
  );

  // replay buffer
  llx_replay u_replay (
    .clk              (clk),
    .reset            (reset),
    .replay_timeout   (replay_timeout),
    .ack_nak_valid    (ack_nak_valid),
    .ack_nak_is_nak   (ack_nak_is_nak),
    .ack_nak_seq      (ack_nak_seq),
    .commit           (commit),
    .commit_beats     (commit_beats),
    .next_seq         (next_seq),
    .write_base       (write_base),
    .free_beats       (free_beats),
    .unacked_count    (unacked_count),
    .stop             (stop),
    .write            (n_write),
    .write_address    (n_address),
    .write_data       (n_data),
    .write_framing    (n_framing),
    .write_seq        (n_seq),
    .replay_valid     (replay_valid),
    .replay_data      (replay_data),
    .replay_framing   (replay_framing),
    .replay_take      (replay_take),
    .replaying        (replaying_level),
    .unacked          (unacked_level),
    .nak_replays      (nak_replays),
    .ev_nak_received  (replay_nak_received),
    .ev_replay        (replay_started),
    .ev_replay_timeout(replay_expired),
    .ev_dllp_error    (replay_dllp_error),
    .rec_valid        (replay_rec_valid),
    .rec_code         (rec_code),
    .rec_seq          (rec_seq)
  );

  // DLLP slot and link initialization
  llx_dllp_tx u_dllp (
    .clk           (clk),
    .reset         (reset),
    .link_enable   (link_enable),
    .link_held     (link_held),
    .init1_received(init1_received),
    .init2_received(init2_received),
    .ack_owed      (ack_owed),
    .nak_owed      (nak_owed),
    .ack_seq       (ack_seq),
    .ack_delay     (ack_delay),
    .nak_armed     (armed[3]),
    .dllp_due      (dllp_due),
    .dllp          (dllp),
    .dllp_take     (dllp_take),
    .dl_init       (dl_init),
    .dl_active     (dl_active_level),
    .ack_sent      (ack_sent_pulse),
    .nak_sent      (nak_sent_pulse),
    .nak_sending   (nak_sending),
    .nak_injected  (nak_injected),
    .busy          (dllp_busy)
  );

  assign applied[3] = nak_injected;

  // choose the next beat, new beats ahead of replayed ones
  assign out_ready = !out_valid || txf_ready;
  assign replay_open = replay_valid && !nullify_pending;
  assign n_take = out_ready && n_valid;
  assign replay_take = out_ready && !n_valid && replay_open;
  assign take_dllp_only = out_ready && !n_valid && !replay_open && dllp_due;
  assign dllp_take = (n_take || replay_take || take_dllp_only) && dllp_due;

  // apply the sent-copy injections
  assign new_seq_dword = n_corrupt_seq ? {20'd0, n_data[11:0] + 12'd1} : n_data[31:0];
  assign new_lcrc = n_data[511:480] ^ n_correction ^ {31'd0, n_corrupt_lcrc};

  // The state of a beat ended early still counts its last payload dword, which now carries the LCRC.
  // Take that dword's contribution back out.
  llx_lcrc_map #(.WIDTH(32), .POSITION(480)) u_last_dword_crc (
    .value (n_framing[2] ? 32'd0 : n_data[511:480]),
    .result(last_dword_crc)
  );

  assign nullified_lcrc = n_state ^ n_correction ^ last_dword_crc;

  always_comb begin
    if (n_nullify) begin
      new_last_dword = nullified_lcrc;
      new_framing = {n_framing[2] ? n_framing[7:4] : 4'd14, 1'b1, 1'b1, n_framing[1:0]};
    end else begin
      new_last_dword = n_framing[2] ? new_lcrc : n_data[511:480];
      new_framing = n_framing;
    end
  end

  always_comb begin
    if (n_take) begin
      beat_data = {new_last_dword, n_data[479:32], new_seq_dword};
      beat_framing = new_framing;
    end else if (replay_take) begin
      beat_data = replay_data;
      beat_framing = replay_framing;
    end else begin
      beat_data = '0;
      beat_framing = '0;
    end
  end

  // register the transmit FIFO write
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (out_ready) begin
      out_valid <= n_take || replay_take || take_dllp_only;
    end
  end

  always_ff @(posedge clk) begin
    if (out_ready) begin
      txf_data <= {7'd0, dllp_take ? dllp : 48'd0, dllp_take, beat_framing, beat_data};
    end
  end

  assign txf_valid = out_valid && clock_on;
  assign iss_ready = room && clock_on && !reset;

  // register events
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_tlp_pulse <= 1'b0;
      tx_beat_pulse <= 1'b0;
      nak_sent_event <= 1'b0;
    end else begin
      tx_tlp_pulse <= commit;
      tx_beat_pulse <= out_valid && txf_ready;
      nak_sent_event <= nak_sending;
    end
  end

  assign inject_done = done & {4{clocked}};
  assign ack_sent = ack_sent_pulse && clocked;
  assign nak_sent = nak_sent_pulse && clocked;
  assign ev_tx_tlp = tx_tlp_pulse && clocked;
  assign ev_tx_beat = tx_beat_pulse && clocked;
  assign ev_nak_sent = nak_sent_event && clocked;
  assign ev_nak_received = replay_nak_received && clocked;
  assign ev_replay = replay_started && clocked;
  assign ev_replay_timeout = replay_expired && clocked;
  assign ev_dllp_error = replay_dllp_error && clocked;
  assign rec_valid = replay_rec_valid && clocked;

  // status levels
  assign dl_active = dl_active_level;
  assign replaying = replaying_level;
  assign unacked = unacked_level;

  // keep the region open while work is in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= build_busy || dllp_busy || unacked_level || stop || replaying_level || out_valid;
    end
  end

  // A Nak that starts a replay must put the first replayed beat on txf_valid within 6 cycles, unless the
  // transmit FIFO stalls the output in between.
  always_ff @(posedge clk) begin
    if (reset) begin
      nak_watch <= 1'b0;
      nak_watch_age <= '0;
    end else if (nak_replays) begin
      nak_watch <= 1'b1;
      nak_watch_age <= '0;
    end else if (nak_watch) begin
      if (out_valid && !txf_ready) begin
        nak_watch <= 1'b0;
      end else if (replay_take) begin
        assert (nak_watch_age <= 3'd4);
        nak_watch <= 1'b0;
      end else begin
        nak_watch_age <= nak_watch_age + 3'd1;
      end
    end
  end

endmodule
