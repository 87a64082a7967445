// Receive flit check, DLP decode, sequence state and the word stream to capture.
module lle_rx_flit
  import lle_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,

  // deskew output register, cycle 0
  input  logic         deskew_word_valid,
  input  logic [255:0] deskew_word,
  input  logic         deskew_parity_error,
  input  logic         deskew_flush,
  input  logic         deskew_resync,
  input  logic         deskew_aligned,
  input  logic         pairing_check,

  // dynamic DLP fields taken by a leaving flit
  input  logic         dlp_commit,
  input  logic         dlp_commit_nak,

  // word stream to capture, cycle 2
  output logic         capture_word_valid,
  output logic [255:0] capture_word,
  output logic         capture_word_last,
  output logic [7:0]   capture_word_status,

  // NAK path
  output logic         nak_hold,
  output logic         check_last,
  output logic [7:0]   check_ack_seq,
  output logic [7:0]   check_nak_seq,
  output logic         event_ack_valid,
  output logic         event_nak_valid,
  output logic         event_credit_valid,
  output logic [1:0]   event_credit_vc,
  output logic [7:0]   event_credit_header,
  output logic [9:0]   event_credit_data,

  // state sent back in every transmitted flit
  output logic         ack_valid,
  output logic [7:0]   expected_sequence,
  output logic         nak_pending,
  output logic         ack_waiting,

  output logic         rx_flit_event,
  output logic         rx_in_order_event,
  output logic         rx_crc_error_event,
  output logic         rx_fec_error_event,
  output logic         rx_sequence_error_event,
  output logic         rx_duplicate_event,
  output logic         rx_bad_event
);

  // CYCLE 0: WORD COUNT AND CODES
  logic [2:0]  word_count;
  logic        word_first;       // word_count is 0
  logic        word_last;        // word_count is 7
  logic [1:0]  mask_last;        // copies of word_last for the word-7 masks
  logic [63:0] crc_state;
  logic [47:0] fec_state;
  logic        flit_bad;

  logic         take;
  logic         take_last;
  logic         terminate;
  logic         word_bad;
  logic [255:0] crc_data;
  logic [255:0] fec_data;
  logic [63:0]  crc_out;
  logic [47:0]  fec_out;

  assign take = deskew_word_valid && deskew_aligned && !deskew_flush && !deskew_resync;
  assign take_last = take && word_last;
  assign terminate = (deskew_flush || deskew_resync) && !word_first;
  assign word_bad = (!word_first && flit_bad) || deskew_parity_error;

  // Word 7 feeds its CRC field as received, which continues the division, so a good flit leaves
  // the CRC register at zero. The FEC bytes enter both codes as zero and keep it there. The
  // masks take registered flags, two copies that share the FEC bytes.
  assign crc_data[FEC_LOW-1:0] = deskew_word[FEC_LOW-1:0];
  assign crc_data[231:FEC_LOW] = deskew_word[231:FEC_LOW] & {(232-FEC_LOW){!mask_last[0]}};
  assign crc_data[255:232] = deskew_word[255:232] & {24{!mask_last[1]}};
  assign fec_data[FEC_LOW-1:0] = deskew_word[FEC_LOW-1:0];
  assign fec_data[255:FEC_LOW] = crc_data[255:FEC_LOW];

  // The code registers hold the initial value at word 0, so no select sits in front of the trees
  assign crc_out = crc_next(crc_state, crc_data);
  assign fec_out = fec_next(fec_state, fec_data);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      word_count <= '0;
      word_first <= 1'b1;
      word_last <= 1'b0;
      crc_state <= CRC_INIT;
      fec_state <= FEC_INIT;
      flit_bad <= 1'b0;
    end else if (deskew_flush || deskew_resync) begin
      word_count <= '0;
      word_first <= 1'b1;
      word_last <= 1'b0;
      crc_state <= CRC_INIT;
      fec_state <= FEC_INIT;
      flit_bad <= 1'b0;
    end else if (take) begin
      word_count <= word_count + 3'd1;
      word_first <= word_last;
      word_last <= (word_count == 3'd6);
      crc_state <= word_last ? CRC_INIT : crc_out;
      fec_state <= word_last ? FEC_INIT : fec_out;
      flit_bad <= word_bad;
    end
  end

  (* keep *)
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      mask_last <= '0;
    end else if (deskew_flush || deskew_resync) begin
      mask_last <= '0;
    end else if (take) begin
      mask_last <= {2{word_count == 3'd6}};
    end
  end

  // CYCLE 1: CHECK REGISTER
  logic         check_valid;
  logic [255:0] check_word;
  logic         check_terminate;
  logic         check_bad;
  logic [63:0]  check_remainder;
  logic [47:0]  check_syndrome;
  logic         hint;
  logic [47:0]  check_dlp;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
      check_word <= '0;
      check_last <= 1'b0;
      check_terminate <= 1'b0;
      check_bad <= 1'b0;
      check_remainder <= '0;
      check_syndrome <= '0;
      hint <= 1'b0;
    end else begin
      check_valid <= take;
      check_word <= deskew_word;
      check_last <= take_last;
      check_terminate <= terminate;
      check_bad <= word_bad;
      check_remainder <= crc_out;
      check_syndrome <= fec_out ^ deskew_word[255:FEC_LOW];
      hint <= take_last && deskew_word[DLP_LOW+DLP_NAK_VALID];
    end
  end

  assign check_dlp = check_word[DLP_LOW +: 48];
  assign check_ack_seq = check_dlp[DLP_ACK_SEQ +: 8];
  assign check_nak_seq = check_dlp[DLP_NAK_SEQ +: 8];

  // CYCLE 1: FLIT STATUS
  logic       crc_error;
  logic       fec_error;
  logic       good;
  logic       idle;
  logic [7:0] sequence_number;
  logic [7:0] behind;
  logic       in_order;
  logic       duplicate;
  logic       sequence_error;
  logic       failed;
  logic       misaligned;
  logic       schedule_nak;
  logic [7:0] status;

  assign crc_error = check_last && (check_remainder != 64'd0);
  assign fec_error = check_last && (check_syndrome != 48'd0);
  assign good = check_last && !crc_error && !fec_error && !check_bad;
  assign idle = check_dlp[DLP_IDLE];
  assign sequence_number = check_dlp[DLP_SEQ +: 8];
  assign behind = expected_sequence - sequence_number;
  assign in_order = good && !idle && (behind == 8'd0);
  assign duplicate = good && !idle && (behind != 8'd0) && (behind <= 8'd128);
  assign sequence_error = good && !idle && (behind > 8'd128);
  assign failed = (check_last && !good) || check_terminate;
  assign misaligned = check_last && pairing_check && !good;
  assign schedule_nak = failed || sequence_error;

  // A flit that fails while the deskew checks a new pairing is reported as misaligned, not as a
  // CRC or FEC error, since its lanes may come from different flits.
  always_comb begin
    status = '0;
    status[0] = crc_error && !pairing_check;
    status[1] = fec_error && !pairing_check;
    status[2] = sequence_error;
    status[3] = duplicate;
    status[4] = (check_last && check_bad) || check_terminate || misaligned;
    status[5] = good && idle;
    status[7] = in_order;
  end

  // SEQUENCE STATE
  // An accept in order wins over a NAK taken in the same cycle, and a NAK taken wins over a
  // new one scheduled, which asks for the same number.
  logic nak_blocked;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      expected_sequence <= '0;
      ack_valid <= 1'b0;
      ack_waiting <= 1'b0;
      nak_pending <= 1'b0;
      nak_blocked <= 1'b0;
    end else if (in_order) begin
      expected_sequence <= expected_sequence + 8'd1;
      ack_valid <= 1'b1;
      ack_waiting <= 1'b1;
      nak_pending <= 1'b0;
      nak_blocked <= 1'b0;
    end else begin
      if (dlp_commit) begin
        ack_waiting <= 1'b0;
      end
      if (dlp_commit_nak) begin
        nak_pending <= 1'b0;
        nak_blocked <= 1'b1;
      end else if (schedule_nak && !nak_blocked) begin
        nak_pending <= 1'b1;
      end
    end
  end

  // CYCLE 2: CAPTURE STREAM AND EVENT
  // A flit cut short by a flush or an alignment word ends with one zero word that carries
  // the last flag and the bad status.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      capture_word_valid <= 1'b0;
      capture_word <= '0;
      capture_word_last <= 1'b0;
      capture_word_status <= '0;
      event_ack_valid <= 1'b0;
      event_nak_valid <= 1'b0;
      event_credit_valid <= 1'b0;
      event_credit_vc <= '0;
      event_credit_header <= '0;
      event_credit_data <= '0;
    end else begin
      capture_word_valid <= check_valid || check_terminate;
      capture_word <= check_terminate ? 256'd0 : check_word;
      capture_word_last <= check_last || check_terminate;
      capture_word_status <= status;
      event_ack_valid <= good && check_dlp[DLP_ACK_VALID];
      event_nak_valid <= good && check_dlp[DLP_NAK_VALID];
      event_credit_valid <= good && check_dlp[DLP_CREDIT_VALID];
      event_credit_vc <= check_dlp[DLP_CREDIT_VC +: 2];
      event_credit_header <= check_dlp[DLP_CREDIT_HEADER +: 8];
      event_credit_data <= check_dlp[DLP_CREDIT_DATA +: 10];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rx_flit_event <= 1'b0;
      rx_in_order_event <= 1'b0;
      rx_crc_error_event <= 1'b0;
      rx_fec_error_event <= 1'b0;
      rx_sequence_error_event <= 1'b0;
      rx_duplicate_event <= 1'b0;
      rx_bad_event <= 1'b0;
    end else begin
      rx_flit_event <= check_last || check_terminate;
      rx_in_order_event <= in_order;
      rx_crc_error_event <= status[0];
      rx_fec_error_event <= status[1];
      rx_sequence_error_event <= sequence_error;
      rx_duplicate_event <= duplicate;
      rx_bad_event <= status[4];
    end
  end

  // NEW-FLIT HOLD
  // Cycle 0 from the raw NAK bit of the last deskewed word, cycle 1 from its register and
  // cycle 2 from the event of a good flit; the replay unit holds from cycle 3.
  assign nak_hold = (take_last && deskew_word[DLP_LOW+DLP_NAK_VALID]) || hint || event_nak_valid;

endmodule
