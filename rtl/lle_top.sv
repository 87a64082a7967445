// Masherbrum-LLE x4 link-layer retry and flow-control exerciser.
module lle_top #(
  parameter int REPLAY_FLITS = 128
) (
  // CORE
  input  logic         core_clk,
  input  logic         core_rst_n,

  // LANE RECEIVE
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic [63:0]  rx_data0,
  input  logic [63:0]  rx_data1,
  input  logic [63:0]  rx_data2,
  input  logic [63:0]  rx_data3,
  input  logic         rx_valid0,
  input  logic         rx_valid1,
  input  logic         rx_valid2,
  input  logic         rx_valid3,

  // LANE TRANSMIT
  output logic [63:0]  tx_data0,
  output logic [63:0]  tx_data1,
  output logic [63:0]  tx_data2,
  output logic [63:0]  tx_data3,
  output logic         tx_valid,
  input  logic         tx_ready,

  // CAPTURE LINK
  output logic [255:0] cap_data,
  output logic         cap_valid,
  output logic         cap_last,
  output logic [7:0]   cap_status,
  input  logic         cap_ready,

  // REGISTER RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_valid,

  // SCAN AND TEST
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;
  logic lane_reset_n [4];

  lle_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .test_mode   (test_mode),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
  );

  lle_reset_sync u_ring_reset_sync (
    .clock       (ring_clk),
    .test_mode   (test_mode),
    .reset_in_n  (ring_rst_n),
    .reset_out_n (ring_reset_n)
  );

  lle_reset_sync u_lane_reset_sync0 (
    .clock       (rx_clk0),
    .test_mode   (test_mode),
    .reset_in_n  (rx_rst_n0),
    .reset_out_n (lane_reset_n[0])
  );

  lle_reset_sync u_lane_reset_sync1 (
    .clock       (rx_clk1),
    .test_mode   (test_mode),
    .reset_in_n  (rx_rst_n1),
    .reset_out_n (lane_reset_n[1])
  );

  lle_reset_sync u_lane_reset_sync2 (
    .clock       (rx_clk2),
    .test_mode   (test_mode),
    .reset_in_n  (rx_rst_n2),
    .reset_out_n (lane_reset_n[2])
  );

  lle_reset_sync u_lane_reset_sync3 (
    .clock       (rx_clk3),
    .test_mode   (test_mode),
    .reset_in_n  (rx_rst_n3),
    .reset_out_n (lane_reset_n[3])
  );

  // LANES AND ELASTIC BUFFERS
  logic         lane_word_valid [4];
  logic [63:0]  lane_word_data [4];
  logic [7:0]   lane_word_parity [4];
  logic         lane_word_align [4];
  logic [3:0]   head_valid;
  logic [255:0] head_data;
  logic [31:0]  head_parity;
  logic [3:0]   head_align;
  logic [3:0]   head_gap;
  logic [3:0]   buffer_overflow;
  logic [3:0]   buffer_drained;
  logic [23:0]  buffer_backlog;
  logic [3:0]   lane_in_reset;
  logic [3:0]   read_take;

  lle_lane_rx u_lane0 (
    .clock       (rx_clk0),
    .reset_n     (lane_reset_n[0]),
    .rx_data     (rx_data0),
    .rx_valid    (rx_valid0),
    .word_valid  (lane_word_valid[0]),
    .word_data   (lane_word_data[0]),
    .word_parity (lane_word_parity[0]),
    .word_align  (lane_word_align[0])
  );

  lle_elastic_buffer u_eb0 (
    .test_mode     (test_mode),
    .write_clock   (rx_clk0),
    .write_reset_n (lane_reset_n[0]),
    .write_valid   (lane_word_valid[0]),
    .write_data    (lane_word_data[0]),
    .write_parity  (lane_word_parity[0]),
    .write_align   (lane_word_align[0]),
    .read_clock    (core_clk),
    .read_reset_n  (core_reset_n),
    .read_take     (read_take[0]),
    .head_valid    (head_valid[0]),
    .head_data     (head_data[63:0]),
    .head_parity   (head_parity[7:0]),
    .head_align    (head_align[0]),
    .head_gap      (head_gap[0]),
    .overflow      (buffer_overflow[0]),
    .drained       (buffer_drained[0]),
    .backlog       (buffer_backlog[0 +: 6]),
    .lane_in_reset (lane_in_reset[0])
  );

  lle_lane_rx u_lane1 (
    .clock       (rx_clk1),
    .reset_n     (lane_reset_n[1]),
    .rx_data     (rx_data1),
    .rx_valid    (rx_valid1),
    .word_valid  (lane_word_valid[1]),
    .word_data   (lane_word_data[1]),
    .word_parity (lane_word_parity[1]),
    .word_align  (lane_word_align[1])
  );

  lle_elastic_buffer u_eb1 (
    .test_mode     (test_mode),
    .write_clock   (rx_clk1),
    .write_reset_n (lane_reset_n[1]),
    .write_valid   (lane_word_valid[1]),
    .write_data    (lane_word_data[1]),
    .write_parity  (lane_word_parity[1]),
    .write_align   (lane_word_align[1]),
    .read_clock    (core_clk),
    .read_reset_n  (core_reset_n),
    .read_take     (read_take[1]),
    .head_valid    (head_valid[1]),
    .head_data     (head_data[127:64]),
    .head_parity   (head_parity[15:8]),
    .head_align    (head_align[1]),
    .head_gap      (head_gap[1]),
    .overflow      (buffer_overflow[1]),
    .drained       (buffer_drained[1]),
    .backlog       (buffer_backlog[6 +: 6]),
    .lane_in_reset (lane_in_reset[1])
  );

  lle_lane_rx u_lane2 (
    .clock       (rx_clk2),
    .reset_n     (lane_reset_n[2]),
    .rx_data     (rx_data2),
    .rx_valid    (rx_valid2),
    .word_valid  (lane_word_valid[2]),
    .word_data   (lane_word_data[2]),
    .word_parity (lane_word_parity[2]),
    .word_align  (lane_word_align[2])
  );

  lle_elastic_buffer u_eb2 (
    .test_mode     (test_mode),
    .write_clock   (rx_clk2),
    .write_reset_n (lane_reset_n[2]),
    .write_valid   (lane_word_valid[2]),
    .write_data    (lane_word_data[2]),
    .write_parity  (lane_word_parity[2]),
    .write_align   (lane_word_align[2]),
    .read_clock    (core_clk),
    .read_reset_n  (core_reset_n),
    .read_take     (read_take[2]),
    .head_valid    (head_valid[2]),
    .head_data     (head_data[191:128]),
    .head_parity   (head_parity[23:16]),
    .head_align    (head_align[2]),
    .head_gap      (head_gap[2]),
    .overflow      (buffer_overflow[2]),
    .drained       (buffer_drained[2]),
    .backlog       (buffer_backlog[12 +: 6]),
    .lane_in_reset (lane_in_reset[2])
  );

  lle_lane_rx u_lane3 (
    .clock       (rx_clk3),
    .reset_n     (lane_reset_n[3]),
    .rx_data     (rx_data3),
    .rx_valid    (rx_valid3),
    .word_valid  (lane_word_valid[3]),
    .word_data   (lane_word_data[3]),
    .word_parity (lane_word_parity[3]),
    .word_align  (lane_word_align[3])
  );

  lle_elastic_buffer u_eb3 (
    .test_mode     (test_mode),
    .write_clock   (rx_clk3),
    .write_reset_n (lane_reset_n[3]),
    .write_valid   (lane_word_valid[3]),
    .write_data    (lane_word_data[3]),
    .write_parity  (lane_word_parity[3]),
    .write_align   (lane_word_align[3]),
    .read_clock    (core_clk),
    .read_reset_n  (core_reset_n),
    .read_take     (read_take[3]),
    .head_valid    (head_valid[3]),
    .head_data     (head_data[255:192]),
    .head_parity   (head_parity[31:24]),
    .head_align    (head_align[3]),
    .head_gap      (head_gap[3]),
    .overflow      (buffer_overflow[3]),
    .drained       (buffer_drained[3]),
    .backlog       (buffer_backlog[18 +: 6]),
    .lane_in_reset (lane_in_reset[3])
  );

  // DESKEW
  logic         deskew_word_valid;
  logic [255:0] deskew_word;
  logic         deskew_parity_error;
  logic         deskew_flush;
  logic         deskew_resync;
  logic         deskew_aligned;
  logic         pairing_check;
  logic         realignment_event;
  logic         overflow_event;
  logic         parity_error_event;

  lle_deskew u_deskew (
    .clock               (core_clk),
    .reset_n             (core_reset_n),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .head_parity         (head_parity),
    .head_align          (head_align),
    .head_gap            (head_gap),
    .overflow            (buffer_overflow),
    .drained             (buffer_drained),
    .backlog             (buffer_backlog),
    .lane_in_reset       (lane_in_reset),
    .read_take           (read_take),
    .pairing_check       (pairing_check),
    .deskew_word_valid   (deskew_word_valid),
    .deskew_word         (deskew_word),
    .deskew_parity_error (deskew_parity_error),
    .deskew_flush        (deskew_flush),
    .deskew_resync       (deskew_resync),
    .deskew_aligned      (deskew_aligned),
    .realignment_event   (realignment_event),
    .overflow_event      (overflow_event),
    .parity_error_event  (parity_error_event)
  );

  // RECEIVE FLIT CHECK
  logic         dlp_commit;
  logic         dlp_commit_nak;
  logic         capture_word_valid;
  logic [255:0] capture_word;
  logic         capture_word_last;
  logic [7:0]   capture_word_status;
  logic         nak_hold;
  logic         check_last;
  logic [7:0]   check_ack_seq;
  logic [7:0]   check_nak_seq;
  logic         event_ack_valid;
  logic         event_nak_valid;
  logic         event_credit_valid;
  logic [1:0]   event_credit_vc;
  logic [7:0]   event_credit_header;
  logic [9:0]   event_credit_data;
  logic         ack_valid;
  logic [7:0]   expected_sequence;
  logic         nak_pending;
  logic         ack_waiting;
  logic         rx_flit_event;
  logic         rx_in_order_event;
  logic         rx_crc_error_event;
  logic         rx_fec_error_event;
  logic         rx_sequence_error_event;
  logic         rx_duplicate_event;
  logic         rx_bad_event;

  lle_rx_flit u_rx_flit (
    .clock                   (core_clk),
    .reset_n                 (core_reset_n),
    .deskew_word_valid       (deskew_word_valid),
    .deskew_word             (deskew_word),
    .deskew_parity_error     (deskew_parity_error),
    .deskew_flush            (deskew_flush),
    .deskew_resync           (deskew_resync),
    .deskew_aligned          (deskew_aligned),
    .pairing_check           (pairing_check),
    .dlp_commit              (dlp_commit),
    .dlp_commit_nak          (dlp_commit_nak),
    .capture_word_valid      (capture_word_valid),
    .capture_word            (capture_word),
    .capture_word_last       (capture_word_last),
    .capture_word_status     (capture_word_status),
    .nak_hold                (nak_hold),
    .check_last              (check_last),
    .check_ack_seq           (check_ack_seq),
    .check_nak_seq           (check_nak_seq),
    .event_ack_valid         (event_ack_valid),
    .event_nak_valid         (event_nak_valid),
    .event_credit_valid      (event_credit_valid),
    .event_credit_vc         (event_credit_vc),
    .event_credit_header     (event_credit_header),
    .event_credit_data       (event_credit_data),
    .ack_valid               (ack_valid),
    .expected_sequence       (expected_sequence),
    .nak_pending             (nak_pending),
    .ack_waiting             (ack_waiting),
    .rx_flit_event           (rx_flit_event),
    .rx_in_order_event       (rx_in_order_event),
    .rx_crc_error_event      (rx_crc_error_event),
    .rx_fec_error_event      (rx_fec_error_event),
    .rx_sequence_error_event (rx_sequence_error_event),
    .rx_duplicate_event      (rx_duplicate_event),
    .rx_bad_event            (rx_bad_event)
  );

  // CAPTURE LINK
  logic capture_drop_event;

  lle_capture_if u_capture (
    .clock               (core_clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .capture_word_valid  (capture_word_valid),
    .capture_word        (capture_word),
    .capture_word_last   (capture_word_last),
    .capture_word_status (capture_word_status),
    .cap_data            (cap_data),
    .cap_valid           (cap_valid),
    .cap_last            (cap_last),
    .cap_status          (cap_status),
    .cap_ready           (cap_ready),
    .capture_drop_event  (capture_drop_event)
  );

  // REGISTER RING
  logic        ring_request;
  logic        ring_request_write;
  logic [15:0] ring_request_address;
  logic [31:0] ring_request_write_data;
  logic        core_acknowledge;
  logic [3:0]  core_response_status;
  logic [31:0] core_response_data;
  logic        core_ready;

  lle_ring_station u_ring (
    .clock              (ring_clk),
    .reset_n            (ring_reset_n),
    .test_mode          (test_mode),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .request            (ring_request),
    .request_write      (ring_request_write),
    .request_address    (ring_request_address),
    .request_write_data (ring_request_write_data),
    .acknowledge        (core_acknowledge),
    .response_status    (core_response_status),
    .response_data      (core_response_data),
    .core_ready         (core_ready)
  );

  // REGISTERS
  logic        gen_enable;
  logic        fault_enable;
  logic        idle_enable;
  logic        prbs_load;
  logic [30:0] prbs_seed;
  logic [7:0]  template_first;
  logic [7:0]  template_last;
  logic [15:0] flit_limit;
  logic [15:0] replay_timeout;
  logic [8:0]  fault_count;
  logic        credit_return_write;
  logic [1:0]  credit_return_vc;
  logic [7:0]  credit_return_header;
  logic [9:0]  credit_return_data;
  logic        credit_write;
  logic [1:0]  credit_write_vc;
  logic        credit_write_is_header;
  logic [11:0] credit_write_value;
  logic        credit_return_pending;
  logic [31:0] credit_header_count;
  logic [47:0] credit_data_count;
  logic        replay_busy;
  logic        replay_full;
  logic        limit_reached;
  logic [7:0]  next_sequence;
  logic [7:0]  oldest_sequence;
  logic        tx_flit_event;
  logic        tx_idle_event;
  logic        tx_replayed_event;
  logic        replay_event;
  logic        replay_timeout_event;
  logic        nak_ignored_event;
  logic        ack_ignored_event;
  logic        fault_applied_event;
  logic        tlp_event;
  logic        tx_nak_event;
  logic        template_access_request;
  logic        template_access_write;
  logic        template_access_high;
  logic [7:0]  template_access_address;
  logic [63:0] template_access_write_data;
  logic        template_access_done;
  logic [63:0] template_access_read_data;
  logic        fault_access_request;
  logic        fault_access_write;
  logic [7:0]  fault_access_address;
  logic [31:0] fault_access_write_data;
  logic        fault_access_done;
  logic [31:0] fault_access_read_data;
  logic        log_access_request;
  logic        log_access_write;
  logic [7:0]  log_access_address;
  logic [63:0] log_access_write_data;
  logic        log_access_done;
  logic [63:0] log_access_read_data;

  lle_regs u_regs (
    .clock                      (core_clk),
    .reset_n                    (core_reset_n),
    .test_mode                  (test_mode),
    .ring_reset_n               (ring_reset_n),
    .request                    (ring_request),
    .request_write              (ring_request_write),
    .request_address            (ring_request_address),
    .request_write_data         (ring_request_write_data),
    .acknowledge                (core_acknowledge),
    .response_status            (core_response_status),
    .response_data              (core_response_data),
    .core_ready                 (core_ready),
    .gen_enable                 (gen_enable),
    .fault_enable               (fault_enable),
    .idle_enable                (idle_enable),
    .prbs_load                  (prbs_load),
    .prbs_seed                  (prbs_seed),
    .template_first             (template_first),
    .template_last              (template_last),
    .flit_limit                 (flit_limit),
    .replay_timeout             (replay_timeout),
    .fault_count                (fault_count),
    .credit_return_write        (credit_return_write),
    .credit_return_vc           (credit_return_vc),
    .credit_return_header       (credit_return_header),
    .credit_return_data         (credit_return_data),
    .credit_write               (credit_write),
    .credit_write_vc            (credit_write_vc),
    .credit_write_is_header     (credit_write_is_header),
    .credit_write_value         (credit_write_value),
    .credit_return_pending      (credit_return_pending),
    .credit_header_count        (credit_header_count),
    .credit_data_count          (credit_data_count),
    .replay_active              (replay_busy),
    .replay_full                (replay_full),
    .limit_reached              (limit_reached),
    .nak_pending                (nak_pending),
    .next_sequence              (next_sequence),
    .oldest_sequence            (oldest_sequence),
    .expected_sequence          (expected_sequence),
    .tx_flit_event              (tx_flit_event),
    .tx_idle_event              (tx_idle_event),
    .tx_replayed_event          (tx_replayed_event),
    .replay_event               (replay_event),
    .replay_timeout_event       (replay_timeout_event),
    .nak_ignored_event          (nak_ignored_event),
    .ack_ignored_event          (ack_ignored_event),
    .fault_applied_event        (fault_applied_event),
    .tlp_event                  (tlp_event),
    .tx_nak_event               (tx_nak_event),
    .rx_flit_event              (rx_flit_event),
    .rx_in_order_event          (rx_in_order_event),
    .rx_crc_error_event         (rx_crc_error_event),
    .rx_fec_error_event         (rx_fec_error_event),
    .rx_sequence_error_event    (rx_sequence_error_event),
    .rx_duplicate_event         (rx_duplicate_event),
    .rx_bad_event               (rx_bad_event),
    .capture_drop_event         (capture_drop_event),
    .realignment_event          (realignment_event),
    .overflow_event             (overflow_event),
    .parity_error_event         (parity_error_event),
    .aligned                    (deskew_aligned),
    .lane_in_reset              (lane_in_reset),
    .template_access_request    (template_access_request),
    .template_access_write      (template_access_write),
    .template_access_high       (template_access_high),
    .template_access_address    (template_access_address),
    .template_access_write_data (template_access_write_data),
    .template_access_done       (template_access_done),
    .template_access_read_data  (template_access_read_data),
    .fault_access_request       (fault_access_request),
    .fault_access_write         (fault_access_write),
    .fault_access_address       (fault_access_address),
    .fault_access_write_data    (fault_access_write_data),
    .fault_access_done          (fault_access_done),
    .fault_access_read_data     (fault_access_read_data),
    .log_access_request         (log_access_request),
    .log_access_write           (log_access_write),
    .log_access_address         (log_access_address),
    .log_access_write_data      (log_access_write_data),
    .log_access_done            (log_access_done),
    .log_access_read_data       (log_access_read_data)
  );

  // TRANSMIT GENERATOR
  logic         advance;
  logic [255:0] prbs_word;
  logic         prbs_step;
  logic [1:0]   credit_check_vc;
  logic [2:0]   credit_check_length;
  logic         credit_ok;
  logic         credit_consume;
  logic         flit_start;
  logic [7:0]   flit_start_sequence;
  logic         log_write;
  logic [7:0]   log_sequence;
  logic         build_active;
  logic         new_valid;
  logic [255:0] new_word;
  logic [2:0]   new_index;
  logic         new_sequenced;

  lle_tx_gen u_tx_gen (
    .clock                      (core_clk),
    .reset_n                    (core_reset_n),
    .scan_en                    (scan_en),
    .advance                    (advance),
    .gen_enable                 (gen_enable),
    .idle_enable                (idle_enable),
    .template_first             (template_first),
    .template_last              (template_last),
    .flit_limit                 (flit_limit),
    .nak_hold                   (nak_hold),
    .replay_busy                (replay_busy),
    .replay_full                (replay_full),
    .ack_waiting                (ack_waiting),
    .nak_pending                (nak_pending),
    .credit_return_pending      (credit_return_pending),
    .prbs_word                  (prbs_word),
    .prbs_step                  (prbs_step),
    .credit_check_vc            (credit_check_vc),
    .credit_check_length        (credit_check_length),
    .credit_ok                  (credit_ok),
    .credit_consume             (credit_consume),
    .flit_start                 (flit_start),
    .flit_start_sequence        (flit_start_sequence),
    .log_write                  (log_write),
    .log_sequence               (log_sequence),
    .build_active               (build_active),
    .new_valid                  (new_valid),
    .new_word                   (new_word),
    .new_index                  (new_index),
    .new_sequenced              (new_sequenced),
    .next_sequence              (next_sequence),
    .limit_reached              (limit_reached),
    .tlp_event                  (tlp_event),
    .template_access_request    (template_access_request),
    .template_access_write      (template_access_write),
    .template_access_high       (template_access_high),
    .template_access_address    (template_access_address),
    .template_access_write_data (template_access_write_data),
    .template_access_done       (template_access_done),
    .template_access_read_data  (template_access_read_data)
  );

  lle_prbs u_prbs (
    .clock      (core_clk),
    .reset_n    (core_reset_n),
    .prbs_load  (prbs_load),
    .prbs_seed  (prbs_seed),
    .prbs_step  (prbs_step),
    .prbs_word  (prbs_word)
  );

  // CREDITS
  lle_credit u_credit (
    .clock                  (core_clk),
    .reset_n                (core_reset_n),
    .check_vc               (credit_check_vc),
    .check_length           (credit_check_length),
    .credit_ok              (credit_ok),
    .consume                (credit_consume),
    .flit_start             (flit_start),
    .log_write              (log_write),
    .log_sequence           (log_sequence),
    .return_valid           (event_credit_valid),
    .return_vc              (event_credit_vc),
    .return_header          (event_credit_header),
    .return_data            (event_credit_data),
    .credit_write           (credit_write),
    .credit_write_vc        (credit_write_vc),
    .credit_write_is_header (credit_write_is_header),
    .credit_write_value     (credit_write_value),
    .credit_header_count    (credit_header_count),
    .credit_data_count      (credit_data_count),
    .log_access_request     (log_access_request),
    .log_access_write       (log_access_write),
    .log_access_address     (log_access_address),
    .log_access_write_data  (log_access_write_data),
    .log_access_done        (log_access_done),
    .log_access_read_data   (log_access_read_data)
  );

  // REPLAY
  logic         repeat_request;
  logic         replay_valid;
  logic [255:0] replay_word;
  logic [2:0]   replay_index;
  logic         replay_repeat;

  lle_replay #(
    .REPLAY_FLITS (REPLAY_FLITS)
  ) u_replay (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .advance              (advance),
    .check_last           (check_last),
    .check_ack_seq        (check_ack_seq),
    .check_nak_seq        (check_nak_seq),
    .event_ack_valid      (event_ack_valid),
    .event_nak_valid      (event_nak_valid),
    .flit_start           (flit_start),
    .build_active         (build_active),
    .new_valid            (new_valid),
    .new_word             (new_word),
    .new_index            (new_index),
    .new_sequenced        (new_sequenced),
    .repeat_request       (repeat_request),
    .replay_timeout       (replay_timeout),
    .replay_busy          (replay_busy),
    .replay_full          (replay_full),
    .oldest_sequence      (oldest_sequence),
    .replay_valid         (replay_valid),
    .replay_word          (replay_word),
    .replay_index         (replay_index),
    .replay_repeat        (replay_repeat),
    .replay_event         (replay_event),
    .replay_timeout_event (replay_timeout_event),
    .nak_ignored_event    (nak_ignored_event),
    .ack_ignored_event    (ack_ignored_event)
  );

  // FAULTS
  logic        fault_drop;
  logic        fault_corrupt;
  logic [2:0]  fault_word;
  logic [2:0]  fault_dword;
  logic [15:0] fault_pattern;

  lle_fault u_fault (
    .clock                   (core_clk),
    .reset_n                 (core_reset_n),
    .fault_enable            (fault_enable),
    .fault_count             (fault_count),
    .flit_start              (flit_start),
    .flit_start_sequence     (flit_start_sequence),
    .fault_drop              (fault_drop),
    .fault_corrupt           (fault_corrupt),
    .fault_word              (fault_word),
    .fault_dword             (fault_dword),
    .fault_pattern           (fault_pattern),
    .repeat_request          (repeat_request),
    .fault_applied_event     (fault_applied_event),
    .fault_access_request    (fault_access_request),
    .fault_access_write      (fault_access_write),
    .fault_access_address    (fault_access_address),
    .fault_access_write_data (fault_access_write_data),
    .fault_access_done       (fault_access_done),
    .fault_access_read_data  (fault_access_read_data)
  );

  // TRANSMIT OUTPUT
  lle_tx_out u_tx_out (
    .clock                 (core_clk),
    .reset_n               (core_reset_n),
    .new_valid             (new_valid),
    .new_word              (new_word),
    .new_index             (new_index),
    .new_sequenced         (new_sequenced),
    .replay_valid          (replay_valid),
    .replay_word           (replay_word),
    .replay_index          (replay_index),
    .replay_repeat         (replay_repeat),
    .fault_drop            (fault_drop),
    .fault_corrupt         (fault_corrupt),
    .fault_word            (fault_word),
    .fault_dword           (fault_dword),
    .fault_pattern         (fault_pattern),
    .ack_valid             (ack_valid),
    .expected_sequence     (expected_sequence),
    .nak_pending           (nak_pending),
    .credit_return_write   (credit_return_write),
    .credit_return_vc      (credit_return_vc),
    .credit_return_header  (credit_return_header),
    .credit_return_data    (credit_return_data),
    .tx_data0              (tx_data0),
    .tx_data1              (tx_data1),
    .tx_data2              (tx_data2),
    .tx_data3              (tx_data3),
    .tx_valid              (tx_valid),
    .tx_ready              (tx_ready),
    .advance               (advance),
    .dlp_commit            (dlp_commit),
    .dlp_commit_nak        (dlp_commit_nak),
    .credit_return_pending (credit_return_pending),
    .tx_flit_event         (tx_flit_event),
    .tx_idle_event         (tx_idle_event),
    .tx_replayed_event     (tx_replayed_event),
    .tx_nak_event          (tx_nak_event)
  );

  // SCAN
  // The chains are stitched after synthesis; until then the outputs are held low.
  assign scan_out = '0;

endmodule
