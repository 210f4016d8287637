// Replay buffer and Ack/Nak handling

module llx_replay
  import llx_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic [15:0]           replay_timeout,

  // received Ack and Nak
  input  logic                  ack_nak_valid,
  input  logic                  ack_nak_is_nak,
  input  logic [SEQ_BITS-1:0]   ack_nak_seq,

  // new TLPs
  input  logic                  commit,
  input  logic [2:0]            commit_beats,
  output logic [SEQ_BITS-1:0]   next_seq,
  output logic [8:0]            write_base,
  output logic [9:0]            free_beats,
  output logic [8:0]            unacked_count,
  output logic                  stop,

  // beat writes
  input  logic                  write,
  input  logic [8:0]            write_address,
  input  logic [DATA_BITS-1:0]  write_data,
  input  logic [7:0]            write_framing,
  input  logic [SEQ_BITS-1:0]   write_seq,

  // replayed beats
  output logic                  replay_valid,
  output logic [DATA_BITS-1:0]  replay_data,
  output logic [7:0]            replay_framing,
  input  logic                  replay_take,

  // status and events
  output logic                  replaying,
  output logic                  unacked,
  output logic                  nak_replays,
  output logic                  ev_nak_received,
  output logic                  ev_replay,
  output logic                  ev_replay_timeout,
  output logic                  ev_dllp_error,
  output logic                  rec_valid,
  output logic [7:0]            rec_code,
  output logic [SEQ_BITS-1:0]   rec_seq
);

  localparam int PARTS = DATA_BITS / 128;

  logic [SEQ_BITS-1:0] acked_seq;
  logic [SEQ_BITS-1:0] oldest_seq;
  logic [8:0]          oldest_address;
  logic [8:0]          oldest_start;
  logic                nothing_unacked;
  logic [8:0]          start_table [REPLAY_TLPS];

  logic [SEQ_BITS-1:0] offset;
  logic [SEQ_BITS-1:0] limit;
  logic                in_range;
  logic                purge;
  logic                nak_accepted;

  logic [15:0]         timer;
  logic                timer_expired;
  logic                replay_request;
  logic                replay_pending;
  logic                replay_start;
  logic [8:0]          replay_end;

  logic                read_valid;
  logic [8:0]          read_address;
  logic                read_issue;
  logic                macro_valid;
  logic                macro_bank;
  logic                macro_advance;
  logic                hold_take;
  logic                pipe_busy;

  logic [1:0][DATA_BITS-1:0] bank_data;
  logic [1:0][63:0]          bank_framing;
  logic [1:0]                bank_enable;
  logic [1:0]                bank_write;
  logic [1:0][7:0]           bank_address;

  // check the Ack or Nak against the unacknowledged range
  assign offset = ack_nak_seq - acked_seq;
  assign limit = next_seq - acked_seq - 12'd1;
  assign in_range = offset <= limit;
  assign purge = ack_nak_valid && in_range && offset != '0;
  assign nak_accepted = ack_nak_valid && in_range && ack_nak_is_nak;
  assign nak_replays = nak_accepted && !stop && ack_nak_seq + 12'd1 != next_seq;

  always_ff @(posedge clk) begin
    if (reset) begin
      acked_seq <= '1;
      oldest_seq <= '0;
    end else if (ack_nak_valid && in_range) begin
      acked_seq <= ack_nak_seq;
      oldest_seq <= ack_nak_seq + 12'd1;
    end
  end

  // record new TLPs
  always_ff @(posedge clk) begin
    if (reset) begin
      next_seq <= '0;
      write_base <= '0;
    end else if (commit) begin
      next_seq <= next_seq + 12'd1;
      write_base <= write_base + 9'(commit_beats);
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      start_table[next_seq[7:0]] <= write_base;
    end
  end

  // look up the first beat of the oldest TLP
  assign nothing_unacked = oldest_seq == next_seq;
  assign oldest_start = nothing_unacked ? write_base : start_table[oldest_seq[7:0]];

  // Count free space one cycle late. The builder adds its own last commit to stay exact.
  always_ff @(posedge clk) begin
    if (reset) begin
      oldest_address <= '0;
      free_beats <= 10'd512;
      unacked_count <= '0;
      unacked <= 1'b0;
    end else begin
      oldest_address <= oldest_start;
      if (nothing_unacked) begin
        free_beats <= 10'd512;
      end else if (write_base == oldest_address) begin
        free_beats <= 10'd0;
      end else begin
        free_beats <= 10'd512 - {1'b0, write_base - oldest_address};
      end
      unacked_count <= 9'(next_seq - oldest_seq);
      unacked <= !nothing_unacked;
    end
  end

  // run the replay timer while TLPs wait for an Ack
  assign timer_expired = timer >= replay_timeout && !nothing_unacked && !stop && !ack_nak_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      timer <= '0;
    end else if (nothing_unacked || stop || purge || nak_accepted || timer_expired) begin
      timer <= '0;
    end else begin
      timer <= timer + 16'd1;
    end
  end

  // start a replay after a Nak or an expiry
  assign pipe_busy = read_valid || macro_valid || replay_valid;
  assign replay_start = (replay_request || replay_pending) && !pipe_busy;
  assign stop = replay_request || replay_pending || pipe_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_request <= 1'b0;
      replay_pending <= 1'b0;
      replay_end <= '0;
    end else begin
      replay_request <= nak_accepted || timer_expired;
      if (replay_start) begin
        replay_pending <= 1'b0;
        replay_end <= write_base;
      end else if (replay_request) begin
        replay_pending <= 1'b1;
      end
    end
  end

  // issue one read a cycle while the read pipeline moves
  assign hold_take = !replay_valid || replay_take;
  assign macro_advance = !macro_valid || hold_take;
  assign read_issue = read_valid && macro_advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_address <= '0;
    end else if (replay_start) begin
      read_valid <= !nothing_unacked;
      read_address <= oldest_start;
    end else if (read_issue) begin
      read_valid <= read_address + 9'd1 != replay_end;
      read_address <= read_address + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_valid <= 1'b0;
      macro_bank <= 1'b0;
    end else begin
      macro_valid <= read_issue || (macro_valid && !hold_take);
      if (read_issue) begin
        macro_bank <= read_address[0];
      end
    end
  end

  // register the read data
  always_ff @(posedge clk) begin
    if (reset) begin
      replay_valid <= 1'b0;
    end else if (hold_take) begin
      replay_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_take && macro_valid) begin
      replay_data <= bank_data[macro_bank];
      replay_framing <= bank_framing[macro_bank][7:0];
    end
  end

  // drive the two banks
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = write && write_address[0] == 1'(b);
      bank_enable[b] = bank_write[b] || (read_issue && read_address[0] == 1'(b));
      bank_address[b] = bank_write[b] ? write_address[8:1] : read_address[8:1];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar p = 0; p < PARTS; p++) begin : g_part
      llx_sram_256x128 u_data (
        .clk       (clk),
        .enable    (bank_enable[b]),
        .write     (bank_write[b]),
        .address   (bank_address[b]),
        .write_data(write_data[128*p +: 128]),
        .read_data (bank_data[b][128*p +: 128])
      );
    end

    llx_sram_256x64 u_framing (
      .clk       (clk),
      .enable    (bank_enable[b]),
      .write     (bank_write[b]),
      .address   (bank_address[b]),
      .write_data({44'd0, write_seq, write_framing}),
      .read_data (bank_framing[b])
    );
  end

  // report events
  always_ff @(posedge clk) begin
    if (reset) begin
      replaying <= 1'b0;
      ev_nak_received <= 1'b0;
      ev_replay <= 1'b0;
      ev_replay_timeout <= 1'b0;
      ev_dllp_error <= 1'b0;
      rec_valid <= 1'b0;
      rec_code <= '0;
      rec_seq <= '0;
    end else begin
      replaying <= stop;
      ev_nak_received <= nak_accepted;
      ev_replay <= replay_start && !nothing_unacked;
      ev_replay_timeout <= timer_expired;
      ev_dllp_error <= ack_nak_valid && !in_range;
      rec_valid <= nak_accepted || timer_expired || (ack_nak_valid && !in_range);
      if (ack_nak_valid) begin
        rec_code <= in_range ? 8'(EV_NAK_RECEIVED) : 8'(EV_DLLP_ERROR);
        rec_seq <= ack_nak_seq;
      end else begin
        rec_code <= 8'(EV_REPLAY_TIMEOUT);
        rec_seq <= oldest_seq;
      end
    end
  end

  // a single-port bank serves a write or a read
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(write && read_issue));
      assert (!commit || 12'(next_seq - oldest_seq) < 12'd256);
    end
  end

endmodule
