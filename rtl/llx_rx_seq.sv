// Receive sequence and Ack scheduling

module llx_rx_seq
  import llx_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // classification of the beat in the parse register
  input  logic                parse_valid,
  input  logic                parse_start,
  input  logic                parse_end,
  input  logic                parse_nullified,
  input  logic [SEQ_BITS-1:0] parse_seq,
  output logic                parse_speculative,
  output logic                parse_epoch,
  output logic                undo,

  // commit at the last beat
  input  logic                commit_valid,
  input  logic [SEQ_BITS-1:0] commit_seq,
  input  logic                commit_speculative,
  input  logic                commit_epoch,
  input  logic                commit_lcrc_good,
  input  logic                commit_null_match,
  input  logic                commit_nullified,
  output logic                accept,
  output logic                restore,
  output logic                lcrc_error,
  output logic                seq_error,
  output logic                epoch,

  // Ack and Nak
  input  logic                ack_sent,
  input  logic                nak_sent,
  output logic                ack_owed,
  output logic                nak_owed,
  output logic [SEQ_BITS-1:0] ack_seq
);

  // Clear an owed Ack only when no TLP was accepted in the last 7 cycles, because an Ack that tx built
  // before that accept names an older number.
  localparam logic [2:0] ACK_GUARD = 3'd7;

  logic [SEQ_BITS-1:0] expected;
  logic [SEQ_BITS-1:0] speculative_expected;
  logic                current_speculative;
  logic                current_epoch;

  // speculate on the expected number at the first beat
  // A drop of a speculative TLP returns the speculative number to the committed one and flips the epoch,
  // which marks every TLP still in flight as stale.
  logic start_speculative;

  assign start_speculative = parse_seq == speculative_expected && !(parse_end && parse_nullified);
  assign parse_speculative = parse_start ? start_speculative : current_speculative & ~(parse_end & parse_nullified);
  assign parse_epoch = parse_start ? epoch : current_epoch;
  assign undo = parse_valid & ~parse_start & parse_end & parse_nullified & current_speculative
              & (current_epoch == epoch) & ~restore;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_speculative <= 1'b0;
      current_epoch <= 1'b0;
    end else if (parse_valid && parse_start) begin
      current_speculative <= start_speculative;
      current_epoch <= epoch;
    end
  end

  // judge the TLP at its last beat
  // A good TLP with the expected number that was not speculated (it followed a drop within the pipeline)
  // is dropped without an error, and a Nak asks for it again.
  logic [SEQ_BITS-1:0] distance;
  logic                good;
  logic                in_order;
  logic                duplicate;
  logic                ahead;
  logic                current;
  logic                fallback;

  assign distance = expected - commit_seq;
  assign good = commit_lcrc_good & ~commit_nullified;
  assign in_order = distance == '0;
  assign duplicate = !in_order && (!distance[SEQ_BITS-1] || distance == 12'h800);
  assign ahead = !in_order && !duplicate;
  assign current = commit_speculative & (commit_epoch == epoch);

  assign accept = commit_valid & good & in_order & current;
  assign fallback = commit_valid & good & in_order & ~current;
  assign restore = commit_valid & current & ~accept;
  assign lcrc_error = commit_valid & ~good & ~(commit_nullified & commit_null_match);
  assign seq_error = commit_valid & good & ahead;

  // keep the speculative number one step ahead of each speculative TLP
  always_ff @(posedge clk) begin
    if (reset) begin
      expected <= '0;
      speculative_expected <= '0;
      epoch <= 1'b0;
    end else begin
      if (accept) begin
        expected <= expected + 1'b1;
      end
      if (restore) begin
        speculative_expected <= expected;
        epoch <= ~epoch;
      end else if (parse_valid && parse_start && start_speculative) begin
        speculative_expected <= speculative_expected + 1'b1;
      end else if (undo) begin
        speculative_expected <= speculative_expected - 1'b1;
      end
    end
  end

  // schedule Ack and Nak
  logic       nak_outstanding;
  logic       nak_due;
  logic [2:0] guard;

  assign nak_due = (lcrc_error | seq_error | fallback) & ~nak_outstanding;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_owed <= 1'b0;
      nak_owed <= 1'b0;
      nak_outstanding <= 1'b0;
      ack_seq <= '1;
      guard <= '0;
    end else begin
      if (accept) begin
        ack_seq <= commit_seq;
        guard <= ACK_GUARD;
      end else if (guard != '0) begin
        guard <= guard - 1'b1;
      end

      if (accept || (commit_valid && good && duplicate)) begin
        ack_owed <= 1'b1;
      end else if (ack_sent && guard == '0) begin
        ack_owed <= 1'b0;
      end

      if (nak_due) begin
        nak_owed <= 1'b1;
      end else if (nak_sent) begin
        nak_owed <= 1'b0;
      end

      if (accept) begin
        nak_outstanding <= 1'b0;
      end else if (nak_due) begin
        nak_outstanding <= 1'b1;
      end
    end
  end

endmodule
