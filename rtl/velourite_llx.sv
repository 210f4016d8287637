// Velourite-LLX top

module velourite_llx
  import llx_pkg::*;
(
  // clocks and resets
  input  logic                 core_clk,
  input  logic                 lnk_clk,
  input  logic                 hst_clk,
  input  logic                 scan_clk,
  input  logic                 core_rst_n,
  input  logic                 lnk_rst_n,
  input  logic                 hst_rst_n,

  // link transmit
  output logic [BEAT_BITS-1:0] lnk_tx_data,
  output logic                 lnk_tx_valid,
  input  logic                 lnk_tx_ready,

  // link receive
  input  logic [BEAT_BITS-1:0] lnk_rx_data,
  input  logic                 lnk_rx_valid,
  output logic                 lnk_rx_ready,

  // host download and upload
  input  logic [HOST_BITS-1:0] hst_dn_data,
  input  logic                 hst_dn_valid,
  output logic                 hst_dn_ready,
  output logic [HOST_BITS-1:0] hst_up_data,
  output logic                 hst_up_valid,
  input  logic                 hst_up_ready,

  // register port
  input  logic                 hst_reg_req,
  input  logic                 hst_reg_write,
  input  logic [11:0]          hst_reg_addr,
  input  logic [31:0]          hst_reg_wdata,
  output logic                 hst_reg_ack,
  output logic [31:0]          hst_reg_rdata,

  // scan
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic [23:0]          scan_in,
  output logic [23:0]          scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // clock roots
  logic core_root;
  logic lnk_root;
  logic hst_root;

  llx_clock_mux u_core_clock_mux (
    .functional_clk(core_clk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .clk           (core_root)
  );

  llx_clock_mux u_lnk_clock_mux (
    .functional_clk(lnk_clk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .clk           (lnk_root)
  );

  llx_clock_mux u_hst_clock_mux (
    .functional_clk(hst_clk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .clk           (hst_root)
  );

  // resets
  logic core_reset;
  logic link_reset;
  logic host_reset;
  logic link_fifo_core_reset;
  logic host_fifo_core_reset;
  logic any_core_reset;
  logic link_fifo_link_reset;
  logic link_port_enable;
  logic host_fifo_host_reset;
  logic host_port_enable;
  logic reg_port_enable;
  logic link_starting;
  logic link_held;

  llx_resets u_resets (
    .core_clk            (core_root),
    .lnk_clk             (lnk_root),
    .hst_clk             (hst_root),
    .core_rst_n          (core_rst_n),
    .lnk_rst_n           (lnk_rst_n),
    .hst_rst_n           (hst_rst_n),
    .core_reset          (core_reset),
    .link_reset          (link_reset),
    .host_reset          (host_reset),
    .link_fifo_core_reset(link_fifo_core_reset),
    .host_fifo_core_reset(host_fifo_core_reset),
    .any_core_reset      (any_core_reset),
    .link_fifo_link_reset(link_fifo_link_reset),
    .link_port_enable    (link_port_enable),
    .host_fifo_host_reset(host_fifo_host_reset),
    .host_port_enable    (host_port_enable),
    .reg_port_enable     (reg_port_enable),
    .link_starting       (link_starting),
    .link_held           (link_held)
  );

  // region enables and gates
  logic gen_on;
  logic tx_on;
  logic rx_on;
  logic fifo_on;
  logic ctrl_on;
  logic gen_clocked;
  logic tx_clocked;
  logic rx_clocked;
  logic fifo_clocked;
  logic ctrl_clocked;
  logic [31:0] timestamp;

  logic gen_clk;
  logic tx_clk;
  logic rx_clk;
  logic fifo_clk;
  logic ctrl_clk;

  llx_clock_gate u_gate_gen (
    .clk        (core_root),
    .enable     (gen_on),
    .test_enable(scan_en),
    .gated_clk  (gen_clk)
  );

  llx_clock_gate u_gate_tx (
    .clk        (core_root),
    .enable     (tx_on),
    .test_enable(scan_en),
    .gated_clk  (tx_clk)
  );

  llx_clock_gate u_gate_rx (
    .clk        (core_root),
    .enable     (rx_on),
    .test_enable(scan_en),
    .gated_clk  (rx_clk)
  );

  llx_clock_gate u_gate_fifo (
    .clk        (core_root),
    .enable     (fifo_on),
    .test_enable(scan_en),
    .gated_clk  (fifo_clk)
  );

  llx_clock_gate u_gate_ctrl (
    .clk        (core_root),
    .enable     (ctrl_on),
    .test_enable(scan_en),
    .gated_clk  (ctrl_clk)
  );

  // generator to transmit
  logic                       iss_valid;
  logic                       iss_ready;
  logic [STREAM_BITS-1:0]     iss_stream;
  logic [1:0]                 iss_kind;
  logic [LEN_BITS-1:0]        iss_length;
  logic [TAG_BITS-1:0]        iss_tag;
  logic [31:0]                iss_seed;
  logic [29:0]                iss_address;

  // generator and receive: references and tags
  logic [STREAMS-1:0]         refq_write;
  logic [6:0]                 refq_write_address;
  logic [63:0]                refq_write_data;
  logic [STREAMS-1:0][7:0]    refq_write_pointer;
  logic [STREAMS-1:0][7:0]    refq_read_pointer;
  logic [STREAMS-1:0]         refq_read;
  logic [STREAMS-1:0][6:0]    refq_read_address;
  logic [STREAMS-1:0][63:0]   refq_read_data;
  logic                       alloc_valid;
  logic                       alloc_ready;
  logic [TAG_BITS-1:0]        alloc_tag;
  logic [STREAM_BITS-1:0]     alloc_stream;
  logic [LEN_BITS-1:0]        alloc_length;
  logic [31:0]                alloc_seed;
  logic [6:0]                 alloc_address_low;
  logic [TAGS-1:0]            tag_busy;
  logic                       tag_free_valid;
  logic                       tag_free_ready;
  logic [TAG_BITS-1:0]        tag_free_tag;

  // receive to transmit
  logic                       ack_nak_valid;
  logic                       ack_nak_is_nak;
  logic [SEQ_BITS-1:0]        ack_nak_seq;
  logic                       init1_received;
  logic                       init2_received;
  logic                       ack_owed;
  logic                       nak_owed;
  logic [SEQ_BITS-1:0]        ack_seq;
  logic                       ack_sent;
  logic                       nak_sent;

  // credits
  logic [2:0][HDR_CREDIT_BITS-1:0]  limit_hdr;
  logic [2:0][DATA_CREDIT_BITS-1:0] limit_data;
  logic [2:0]                 infinite_hdr;
  logic [2:0]                 infinite_data;

  // control
  logic                       link_enable;
  logic                       run;
  logic [STREAMS-1:0]         stream_enable;
  logic [15:0]                replay_timeout;
  logic [7:0]                 ack_delay;
  logic [3:0]                 inject_request;
  logic [3:0]                 inject_done;
  logic                       desc_valid;
  logic                       desc_ready;
  logic [HOST_BITS-1:0]       desc_data;
  logic [STREAMS-1:0][31:0]   issued_count;

  // status
  logic                       dl_active;
  logic                       dl_init;
  logic                       replaying;
  logic                       unacked;
  logic                       gen_streams_running;
  logic                       gen_idle;
  logic                       queues_empty;
  logic                       gen_busy;
  logic                       tx_busy;
  logic                       rx_busy;
  logic                       ctrl_busy;

  // FIFO ends
  logic                       txf_valid;
  logic                       txf_ready;
  logic [BEAT_BITS-1:0]       txf_data;
  logic                       rxf_valid;
  logic                       rxf_ready;
  logic [BEAT_BITS-1:0]       rxf_data;
  logic                       tx_fifo_not_empty;
  logic                       tx_fifo_dllp_present;
  logic                       rx_fifo_not_empty;
  logic                       rx_fifo_dllp_present;
  logic                       dn_valid;
  logic                       dn_ready;
  logic [HOST_BITS-1:0]       dn_data;
  logic                       dn_not_empty;
  logic                       up_valid;
  logic                       up_ready;
  logic [HOST_BITS-1:0]       up_data;
  logic                       up_not_empty;

  // register port, core side
  logic                       reg_pending;
  logic                       reg_write;
  logic [11:0]                reg_address;
  logic [31:0]                reg_write_data;
  logic                       reg_done;
  logic [31:0]                reg_read_data;

  // events
  logic                       ev_tx_tlp;
  logic                       ev_tx_beat;
  logic                       ev_nak_sent;
  logic                       ev_nak_received;
  logic                       ev_replay;
  logic                       ev_replay_timeout;
  logic                       ev_tx_dllp_error;
  logic                       tx_rec_valid;
  logic [7:0]                 tx_rec_code;
  logic [SEQ_BITS-1:0]        tx_rec_seq;
  logic                       ev_rx_tlp;
  logic                       ev_rx_beat;
  logic                       ev_lcrc_error;
  logic                       ev_rx_dllp_error;
  logic                       ev_seq_error;
  logic                       ev_order_error;
  logic                       ev_payload_error;
  logic                       ev_tag_error;
  logic                       ev_poison_received;
  logic                       rx_rec_valid;
  logic [7:0]                 rx_rec_code;
  logic [STREAM_BITS-1:0]     rx_rec_stream;
  logic [SEQ_BITS-1:0]        rx_rec_seq;
  logic [TAG_BITS-1:0]        rx_rec_tag;
  logic [COUNTERS-1:0]        events;

  assign link_starting = dl_init | dl_active;

  llx_clock_ctrl u_clock_ctrl (
    .clk                 (core_root),
    .any_core_reset      (any_core_reset),
    .core_reset          (core_reset),
    .run                 (run),
    .stream_enable       (stream_enable),
    .gen_busy            (gen_busy),
    .gen_streams_running (gen_streams_running),
    .gen_iss_valid       (iss_valid),
    .gen_alloc_valid     (alloc_valid),
    .desc_valid          (desc_valid),
    .tag_free_valid      (tag_free_valid),
    .tx_busy             (tx_busy),
    .tx_unacked          (unacked),
    .tx_fifo_write_valid (txf_valid),
    .link_init_due       (link_enable & ~link_held & ~dl_active),
    .inject_pending      (|inject_request),
    .rx_busy             (rx_busy),
    .ack_owed            (ack_owed),
    .nak_owed            (nak_owed),
    .rx_fifo_not_empty   (rx_fifo_not_empty),
    .rx_fifo_dllp_present(rx_fifo_dllp_present),
    .tx_fifo_not_empty   (tx_fifo_not_empty),
    .ctrl_busy           (ctrl_busy),
    .reg_pending         (reg_pending),
    .dn_fifo_not_empty   (dn_not_empty),
    .gen_on              (gen_on),
    .tx_on               (tx_on),
    .rx_on               (rx_on),
    .fifo_on             (fifo_on),
    .ctrl_on             (ctrl_on),
    .gen_clocked         (gen_clocked),
    .tx_clocked          (tx_clocked),
    .rx_clocked          (rx_clocked),
    .fifo_clocked        (fifo_clocked),
    .ctrl_clocked        (ctrl_clocked),
    .timestamp           (timestamp)
  );

  // generators, credits and issue
  llx_gen u_gen (
    .clk               (gen_clk),
    .clock_on          (gen_on),
    .clocked           (gen_clocked),
    .core_reset        (core_reset),
    .link_reset        (link_reset),
    .run               (run),
    .stream_enable     (stream_enable),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_ready        (desc_ready),
    .issued_count      (issued_count),
    .dl_active         (dl_active),
    .limit_hdr         (limit_hdr),
    .limit_data        (limit_data),
    .infinite_hdr      (infinite_hdr),
    .infinite_data     (infinite_data),
    .iss_valid         (iss_valid),
    .iss_ready         (iss_ready),
    .iss_stream        (iss_stream),
    .iss_kind          (iss_kind),
    .iss_length        (iss_length),
    .iss_tag           (iss_tag),
    .iss_seed          (iss_seed),
    .iss_address       (iss_address),
    .refq_write        (refq_write),
    .refq_write_address(refq_write_address),
    .refq_write_data   (refq_write_data),
    .refq_write_pointer(refq_write_pointer),
    .refq_read_pointer (refq_read_pointer),
    .alloc_valid       (alloc_valid),
    .alloc_ready       (alloc_ready),
    .alloc_tag         (alloc_tag),
    .alloc_stream      (alloc_stream),
    .alloc_length      (alloc_length),
    .alloc_seed        (alloc_seed),
    .alloc_address_low (alloc_address_low),
    .tag_busy          (tag_busy),
    .tag_free_valid    (tag_free_valid),
    .tag_free_ready    (tag_free_ready),
    .tag_free_tag      (tag_free_tag),
    .streams_running   (gen_streams_running),
    .idle              (gen_idle),
    .busy              (gen_busy)
  );

  // reference queues, written from the gen gate and read from the rx gate
  for (genvar s = 0; s < STREAMS; s++) begin : g_ref
    llx_regfile_128x64 u_ref (
      .write_clk    (gen_clk),
      .write_enable (refq_write[s]),
      .write_address(refq_write_address),
      .write_data   (refq_write_data),
      .read_clk     (rx_clk),
      .read_enable  (refq_read[s]),
      .read_address (refq_read_address[s]),
      .read_data    (refq_read_data[s])
    );
  end

  // transmit and replay
  llx_tx u_tx (
    .clk              (tx_clk),
    .clock_on         (tx_on),
    .clocked          (tx_clocked),
    .core_reset       (core_reset),
    .link_reset       (link_reset),
    .link_enable      (link_enable),
    .link_held        (link_held),
    .replay_timeout   (replay_timeout),
    .ack_delay        (ack_delay),
    .inject_request   (inject_request),
    .inject_done      (inject_done),
    .dl_active        (dl_active),
    .dl_init          (dl_init),
    .replaying        (replaying),
    .unacked          (unacked),
    .iss_valid        (iss_valid),
    .iss_ready        (iss_ready),
    .iss_stream       (iss_stream),
    .iss_kind         (iss_kind),
    .iss_length       (iss_length),
    .iss_tag          (iss_tag),
    .iss_seed         (iss_seed),
    .iss_address      (iss_address),
    .ack_nak_valid    (ack_nak_valid),
    .ack_nak_is_nak   (ack_nak_is_nak),
    .ack_nak_seq      (ack_nak_seq),
    .init1_received   (init1_received),
    .init2_received   (init2_received),
    .ack_owed         (ack_owed),
    .nak_owed         (nak_owed),
    .ack_seq          (ack_seq),
    .ack_sent         (ack_sent),
    .nak_sent         (nak_sent),
    .txf_valid        (txf_valid),
    .txf_ready        (txf_ready),
    .txf_data         (txf_data),
    .ev_tx_tlp        (ev_tx_tlp),
    .ev_tx_beat       (ev_tx_beat),
    .ev_nak_sent      (ev_nak_sent),
    .ev_nak_received  (ev_nak_received),
    .ev_replay        (ev_replay),
    .ev_replay_timeout(ev_replay_timeout),
    .ev_dllp_error    (ev_tx_dllp_error),
    .rec_valid        (tx_rec_valid),
    .rec_code         (tx_rec_code),
    .rec_seq          (tx_rec_seq),
    .busy             (tx_busy)
  );

  // receive checker
  llx_rx u_rx (
    .clk               (rx_clk),
    .clock_on          (rx_on),
    .clocked           (rx_clocked),
    .core_reset        (core_reset),
    .link_reset        (link_reset),
    .rxf_valid         (rxf_valid),
    .rxf_ready         (rxf_ready),
    .rxf_data          (rxf_data),
    .ack_nak_valid     (ack_nak_valid),
    .ack_nak_is_nak    (ack_nak_is_nak),
    .ack_nak_seq       (ack_nak_seq),
    .init1_received    (init1_received),
    .init2_received    (init2_received),
    .ack_owed          (ack_owed),
    .nak_owed          (nak_owed),
    .ack_seq           (ack_seq),
    .ack_sent          (ack_sent),
    .nak_sent          (nak_sent),
    .limit_hdr         (limit_hdr),
    .limit_data        (limit_data),
    .infinite_hdr      (infinite_hdr),
    .infinite_data     (infinite_data),
    .alloc_valid       (alloc_valid),
    .alloc_ready       (alloc_ready),
    .alloc_tag         (alloc_tag),
    .alloc_stream      (alloc_stream),
    .alloc_length      (alloc_length),
    .alloc_seed        (alloc_seed),
    .alloc_address_low (alloc_address_low),
    .tag_busy          (tag_busy),
    .tag_free_valid    (tag_free_valid),
    .tag_free_ready    (tag_free_ready),
    .tag_free_tag      (tag_free_tag),
    .refq_read         (refq_read),
    .refq_read_address (refq_read_address),
    .refq_read_data    (refq_read_data),
    .refq_read_pointer (refq_read_pointer),
    .refq_write_pointer(refq_write_pointer),
    .ev_rx_tlp         (ev_rx_tlp),
    .ev_rx_beat        (ev_rx_beat),
    .ev_lcrc_error     (ev_lcrc_error),
    .ev_dllp_error     (ev_rx_dllp_error),
    .ev_seq_error      (ev_seq_error),
    .ev_order_error    (ev_order_error),
    .ev_payload_error  (ev_payload_error),
    .ev_tag_error      (ev_tag_error),
    .ev_poison_received(ev_poison_received),
    .rec_valid         (rx_rec_valid),
    .rec_code          (rx_rec_code),
    .rec_stream        (rx_rec_stream),
    .rec_seq           (rx_rec_seq),
    .rec_tag           (rx_rec_tag),
    .queues_empty      (queues_empty),
    .busy              (rx_busy)
  );

  // link FIFOs
  llx_link_fifo #(.CORE_WRITES(1'b1)) u_tx_fifo (
    .write_clk        (fifo_clk),
    .write_reset      (link_fifo_core_reset),
    .write_valid      (txf_valid),
    .write_ready      (txf_ready),
    .write_data       (txf_data),
    .read_clk         (lnk_root),
    .read_reset       (link_fifo_link_reset),
    .read_valid       (lnk_tx_valid),
    .read_ready       (lnk_tx_ready),
    .read_data        (lnk_tx_data),
    .core_free_clk    (core_root),
    .core_free_reset  (link_fifo_core_reset),
    .core_clock_on    (fifo_on),
    .core_not_empty   (tx_fifo_not_empty),
    .core_dllp_present(tx_fifo_dllp_present),
    .port_enable      (link_port_enable)
  );

  llx_link_fifo #(.CORE_WRITES(1'b0)) u_rx_fifo (
    .write_clk        (lnk_root),
    .write_reset      (link_fifo_link_reset),
    .write_valid      (lnk_rx_valid),
    .write_ready      (lnk_rx_ready),
    .write_data       (lnk_rx_data),
    .read_clk         (fifo_clk),
    .read_reset       (link_fifo_core_reset),
    .read_valid       (rxf_valid),
    .read_ready       (rxf_ready),
    .read_data        (rxf_data),
    .core_free_clk    (core_root),
    .core_free_reset  (link_fifo_core_reset),
    .core_clock_on    (fifo_on),
    .core_not_empty   (rx_fifo_not_empty),
    .core_dllp_present(rx_fifo_dllp_present),
    .port_enable      (link_port_enable)
  );

  // host FIFOs
  llx_host_fifo #(.CORE_WRITES(1'b0)) u_dn_fifo (
    .write_clk      (hst_root),
    .write_reset    (host_fifo_host_reset),
    .write_valid    (hst_dn_valid),
    .write_ready    (hst_dn_ready),
    .write_data     (hst_dn_data),
    .read_clk       (ctrl_clk),
    .read_reset     (host_fifo_core_reset),
    .read_valid     (dn_valid),
    .read_ready     (dn_ready),
    .read_data      (dn_data),
    .core_free_clk  (core_root),
    .core_free_reset(host_fifo_core_reset),
    .core_clock_on  (ctrl_on),
    .core_not_empty (dn_not_empty),
    .port_enable    (host_port_enable)
  );

  llx_host_fifo #(.CORE_WRITES(1'b1)) u_up_fifo (
    .write_clk      (ctrl_clk),
    .write_reset    (host_fifo_core_reset),
    .write_valid    (up_valid),
    .write_ready    (up_ready),
    .write_data     (up_data),
    .read_clk       (hst_root),
    .read_reset     (host_fifo_host_reset),
    .read_valid     (hst_up_valid),
    .read_ready     (hst_up_ready),
    .read_data      (hst_up_data),
    .core_free_clk  (core_root),
    .core_free_reset(host_fifo_core_reset),
    .core_clock_on  (ctrl_on),
    .core_not_empty (up_not_empty),
    .port_enable    (host_port_enable)
  );

  // register port
  llx_reg_port u_reg_port (
    .hst_clk        (hst_root),
    .hst_reset      (host_fifo_host_reset),
    .port_enable    (reg_port_enable),
    .hst_reg_req    (hst_reg_req),
    .hst_reg_write  (hst_reg_write),
    .hst_reg_addr   (hst_reg_addr),
    .hst_reg_wdata  (hst_reg_wdata),
    .hst_reg_ack    (hst_reg_ack),
    .hst_reg_rdata  (hst_reg_rdata),
    .core_free_clk  (core_root),
    .core_free_reset(host_fifo_core_reset),
    .reg_pending    (reg_pending),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_read_data  (reg_read_data)
  );

  // event vector, in counter order
  assign events[EV_TX_TLP] = ev_tx_tlp;
  assign events[EV_TX_BEAT] = ev_tx_beat;
  assign events[EV_RX_TLP] = ev_rx_tlp;
  assign events[EV_RX_BEAT] = ev_rx_beat;
  assign events[EV_NAK_SENT] = ev_nak_sent;
  assign events[EV_NAK_RECEIVED] = ev_nak_received;
  assign events[EV_REPLAY] = ev_replay;
  assign events[EV_REPLAY_TIMEOUT] = ev_replay_timeout;
  assign events[EV_LCRC_ERROR] = ev_lcrc_error;
  assign events[EV_DLLP_ERROR] = ev_tx_dllp_error | ev_rx_dllp_error;
  assign events[EV_SEQ_ERROR] = ev_seq_error;
  assign events[EV_ORDER_ERROR] = ev_order_error;
  assign events[EV_PAYLOAD_ERROR] = ev_payload_error;
  assign events[EV_TAG_ERROR] = ev_tag_error;
  assign events[EV_POISON_RECEIVED] = ev_poison_received;
  assign events[EV_RECORD_DROPPED] = 1'b0;

  // Counter 9 counts the OR of the two DLLP error pulses, so one of two
  // errors would be lost if they met in a cycle.
  always_ff @(posedge core_root) begin
    if (!core_reset) begin
      assert (!(ev_tx_dllp_error && ev_rx_dllp_error))
        else $error("velourite_llx: DLLP error pulses from tx and rx in one cycle");
    end
  end

  // control and status
  llx_ctrl u_ctrl (
    .clk           (ctrl_clk),
    .clock_on      (ctrl_on),
    .clocked       (ctrl_clocked),
    .core_reset    (core_reset),
    .reg_pending   (reg_pending),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_write_data(reg_write_data),
    .reg_done      (reg_done),
    .reg_read_data (reg_read_data),
    .dn_valid      (dn_valid),
    .dn_ready      (dn_ready),
    .dn_data       (dn_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .up_valid      (up_valid),
    .up_ready      (up_ready),
    .up_data       (up_data),
    .link_enable   (link_enable),
    .run           (run),
    .stream_enable (stream_enable),
    .replay_timeout(replay_timeout),
    .ack_delay     (ack_delay),
    .inject_request(inject_request),
    .inject_done   (inject_done),
    .dl_active     (dl_active),
    .link_held     (link_held),
    .dl_init       (dl_init),
    .replaying     (replaying),
    .unacked       (unacked),
    .gen_idle      (gen_idle),
    .queues_empty  (queues_empty),
    .tags_free     (~|tag_busy),
    .region_enables({ctrl_on, fifo_on, rx_on, tx_on, gen_on}),
    .issued_count  (issued_count),
    .timestamp     (timestamp),
    .events        (events),
    .tx_rec_valid  (tx_rec_valid),
    .tx_rec_code   (tx_rec_code),
    .tx_rec_seq    (tx_rec_seq),
    .rx_rec_valid  (rx_rec_valid),
    .rx_rec_code   (rx_rec_code),
    .rx_rec_stream (rx_rec_stream),
    .rx_rec_seq    (rx_rec_seq),
    .rx_rec_tag    (rx_rec_tag),
    .busy          (ctrl_busy)
  );

endmodule
