// Control region

module llx_ctrl
  import llx_pkg::*;
(
  input  logic                         clk,
  input  logic                         clock_on,
  input  logic                         clocked,
  input  logic                         core_reset,

  // register access, core side of the register port
  input  logic                         reg_pending,
  input  logic                         reg_write,
  input  logic [11:0]                  reg_address,
  input  logic [31:0]                  reg_write_data,
  output logic                         reg_done,
  output logic [31:0]                  reg_read_data,

  // download FIFO, read side
  input  logic                         dn_valid,
  output logic                         dn_ready,
  input  logic [HOST_BITS-1:0]         dn_data,

  // descriptors to the generators
  output logic                         desc_valid,
  input  logic                         desc_ready,
  output logic [HOST_BITS-1:0]         desc_data,

  // upload FIFO, write side
  output logic                         up_valid,
  input  logic                         up_ready,
  output logic [HOST_BITS-1:0]         up_data,

  // control
  output logic                         link_enable,
  output logic                         run,
  output logic [STREAMS-1:0]           stream_enable,
  output logic [15:0]                  replay_timeout,
  output logic [7:0]                   ack_delay,
  output logic [3:0]                   inject_request,
  input  logic [3:0]                   inject_done,

  // status
  input  logic                         dl_active,
  input  logic                         link_held,
  input  logic                         dl_init,
  input  logic                         replaying,
  input  logic                         unacked,
  input  logic                         gen_idle,
  input  logic                         queues_empty,
  input  logic                         tags_free,
  input  logic [4:0]                   region_enables,
  input  logic [STREAMS-1:0][31:0]     issued_count,
  input  logic [31:0]                  timestamp,

  // events and records
  input  logic [COUNTERS-1:0]          events,
  input  logic                         tx_rec_valid,
  input  logic [7:0]                   tx_rec_code,
  input  logic [SEQ_BITS-1:0]          tx_rec_seq,
  input  logic                         rx_rec_valid,
  input  logic [7:0]                   rx_rec_code,
  input  logic [STREAM_BITS-1:0]       rx_rec_stream,
  input  logic [SEQ_BITS-1:0]          rx_rec_seq,
  input  logic [TAG_BITS-1:0]          rx_rec_tag,
  output logic                         busy
);

  localparam int STAGE_DEPTH = 4;
  localparam int STAGE_BITS = 8 + STREAM_BITS + SEQ_BITS + TAG_BITS + 32;
  localparam logic [15:0] REPLAY_TIMEOUT_RESET = 16'h0200;
  localparam logic [9:0] COUNTER_WORD = REG_COUNTER_BASE[11:2];
  localparam logic [9:0] STREAM_WORD = REG_STREAM_BASE[11:2];

  // registers
  logic [2:0]               control_q;
  logic [STREAMS-1:0]       stream_enable_q;
  logic [3:0]               inject_q;
  logic [15:0]              replay_timeout_q;
  logic [7:0]               ack_delay_q;
  logic [31:0]              counter_q [COUNTERS];
  logic [12:0]              status_q;

  // register access pipeline
  logic                     capture;
  logic                     access_q;
  logic                     access_write_q;
  logic [9:0]               access_word_q;
  logic [15:0]              access_data_q;
  logic                     done_q;
  logic [31:0]              read_data_q;
  logic [31:0]              read_value;
  logic                     write_strobe;
  logic [COUNTERS-1:0]      counter_clear;

  // descriptors
  logic                     desc_valid_q;
  logic [HOST_BITS-1:0]     desc_data_q;

  // event record staging
  logic [STAGE_BITS-1:0]    stage_q [STAGE_DEPTH];
  logic [1:0]               stage_write_q;
  logic [1:0]               stage_read_q;
  logic [2:0]               stage_count_q;
  logic [2:0]               stage_space;
  logic                     stage_pop;
  logic                     tx_offer;
  logic                     rx_offer;
  logic                     tx_accept;
  logic                     rx_accept;
  logic [1:0]               drop_count;
  logic [STAGE_BITS-1:0]    tx_entry;
  logic [STAGE_BITS-1:0]    rx_entry;
  logic [STAGE_BITS-1:0]    head_entry;

  // register status inputs
  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_q <= '0;
    end else begin
      status_q <= {region_enables,
                   2'b00,
                   gen_idle & ~unacked & queues_empty & tags_free,
                   unacked,
                   replaying,
                   dl_init,
                   link_held,
                   dl_active};
    end
  end

  // Take one access per request, and hold off the next until the port has
  // seen reg_done and dropped reg_pending.
  assign capture = reg_pending & ~access_q & ~done_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      access_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      access_q <= capture;
      done_q <= access_q;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      access_write_q <= reg_write;
      access_word_q <= reg_address[11:2];
      access_data_q <= reg_write_data[15:0];
    end
  end

  assign write_strobe = access_q & access_write_q;

  // decode counter clears
  for (genvar k = 0; k < COUNTERS; k++) begin : g_clear
    assign counter_clear[k] = write_strobe && access_word_q == COUNTER_WORD + 10'(k);
  end

  // write control registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      control_q <= '0;
      stream_enable_q <= '0;
      replay_timeout_q <= REPLAY_TIMEOUT_RESET;
      ack_delay_q <= '0;
    end else if (write_strobe) begin
      case (access_word_q)
        REG_CONTROL[11:2]: control_q <= access_data_q[2:0];
        REG_STREAM_ENABLE[11:2]: stream_enable_q <= access_data_q[STREAMS-1:0];
        REG_REPLAY_TIMEOUT[11:2]: replay_timeout_q <= access_data_q[15:0];
        REG_ACK_DELAY[11:2]: ack_delay_q <= access_data_q[7:0];
        default: ;
      endcase
    end
  end

  // A new arm wins over an injection applied in the same cycle.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      inject_q <= '0;
    end else if (write_strobe && access_word_q == REG_INJECT[11:2]) begin
      inject_q <= (inject_q & ~inject_done) | access_data_q[3:0];
    end else begin
      inject_q <= inject_q & ~inject_done;
    end
  end

  // select read data
  always_comb begin
    read_value = '0;
    case (access_word_q[9:4])
      6'h00: begin
        case (access_word_q[3:0])
          REG_ID[5:2]: read_value = ID_VALUE;
          REG_CONTROL[5:2]: read_value = {29'd0, control_q};
          REG_STATUS[5:2]: read_value = {19'd0, status_q};
          REG_STREAM_ENABLE[5:2]: read_value = 32'(stream_enable_q);
          REG_INJECT[5:2]: read_value = {28'd0, inject_q};
          REG_REPLAY_TIMEOUT[5:2]: read_value = {16'd0, replay_timeout_q};
          REG_ACK_DELAY[5:2]: read_value = {24'd0, ack_delay_q};
          default: read_value = '0;
        endcase
      end
      COUNTER_WORD[9:4]: read_value = counter_q[access_word_q[3:0]];
      default: begin
        for (int s = 0; s < STREAMS; s++) begin
          if (access_word_q == STREAM_WORD + 10'(s)) begin
            read_value = issued_count[s];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_q) begin
      read_data_q <= access_write_q ? 32'd0 : read_value;
    end
  end

  assign reg_done = done_q & clocked;
  assign reg_read_data = read_data_q;

  // count events, a clear in the same cycle wins
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic [1:0] increment;

    if (k == EV_RECORD_DROPPED) begin : g_drops
      assign increment = drop_count + 2'(events[k]);
    end else begin : g_event
      assign increment = 2'(events[k]);
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        counter_q[k] <= '0;
      end else if (counter_clear[k]) begin
        counter_q[k] <= '0;
      end else begin
        counter_q[k] <= counter_q[k] + 32'(increment);
      end
    end
  end

  // hold one descriptor for the generators
  assign dn_ready = ~desc_valid_q & clock_on;
  assign desc_valid = desc_valid_q & clock_on;
  assign desc_data = desc_data_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      desc_valid_q <= 1'b0;
    end else if (dn_valid & dn_ready) begin
      desc_valid_q <= 1'b1;
    end else if (desc_valid & desc_ready) begin
      desc_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dn_valid & dn_ready) begin
      desc_data_q <= dn_data;
    end
  end

  // stage event records
  assign tx_entry = {timestamp, TAG_BITS'(0), tx_rec_seq, STREAM_BITS'(0), tx_rec_code};
  assign rx_entry = {timestamp, rx_rec_tag, rx_rec_seq, rx_rec_stream, rx_rec_code};

  assign stage_pop = up_valid & up_ready;
  assign stage_space = 3'(STAGE_DEPTH) - stage_count_q + 3'(stage_pop);
  assign tx_offer = tx_rec_valid & control_q[2];
  assign rx_offer = rx_rec_valid & control_q[2];
  assign tx_accept = tx_offer & (stage_space != 3'd0);
  assign rx_accept = rx_offer & (stage_space > 3'(tx_accept));
  assign drop_count = {1'b0, tx_offer & ~tx_accept} + {1'b0, rx_offer & ~rx_accept};

  always_ff @(posedge clk) begin
    if (tx_accept) begin
      stage_q[stage_write_q] <= tx_entry;
    end
    if (rx_accept) begin
      stage_q[stage_write_q + 2'(tx_accept)] <= rx_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_write_q <= '0;
      stage_read_q <= '0;
      stage_count_q <= '0;
    end else begin
      stage_write_q <= stage_write_q + 2'(tx_accept) + 2'(rx_accept);
      stage_read_q <= stage_read_q + 2'(stage_pop);
      stage_count_q <= stage_count_q + 3'(tx_accept) + 3'(rx_accept) - 3'(stage_pop);
    end
  end

  // build the upload record
  assign head_entry = stage_q[stage_read_q];
  assign up_valid = (stage_count_q != 3'd0) & clock_on;
  assign up_data = {32'd0,
                    head_entry[STAGE_BITS-1 -: 32],
                    30'd0,
                    head_entry[STAGE_BITS-33:0]};

  // drive control outputs
  assign link_enable = control_q[0];
  assign run = control_q[1];
  assign stream_enable = stream_enable_q;
  assign replay_timeout = replay_timeout_q;
  assign ack_delay = ack_delay_q;
  assign inject_request = inject_q;

  // stay open while work is in flight
  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy <= 1'b0;
    end else begin
      busy <= capture | access_q | (dn_valid & dn_ready) | (desc_valid_q & ~(desc_valid & desc_ready))
            | tx_accept | rx_accept | (stage_count_q > 3'(stage_pop));
    end
  end

  // staging bounds
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (stage_count_q <= 3'(STAGE_DEPTH))
        else $error("llx_ctrl: record staging overflow");
    end
  end

endmodule
