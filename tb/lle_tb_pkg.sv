package lle_tb_pkg;

  // FORMATS
  localparam logic [63:0] ALIGN_WORD = 64'hB4A5_96C3_3C69_5A4B;
  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;
  localparam logic [15:0] FEC_POLY = 16'h1021;
  localparam int DLP_BIT = 1888;
  localparam int CRC_BIT = 1936;
  localparam int FEC_BIT = 2000;

  // A flit is kept as one vector, so byte b of the flit is bits [8b+7:8b].
  typedef logic [2047:0] flit_t;

  function automatic logic [255:0] word_of(input flit_t flit, input int index);
    return flit[256*index +: 256];
  endfunction

  // CRC AND FEC
  // The CRC runs bytewise with a table of the 8-step update, feeding each byte bit 0 first.
  function automatic logic [63:0] crc_step8(input logic [63:0] crc, input logic [7:0] data);
    logic [63:0] value;
    logic feedback;
    value = crc;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      feedback = value[63] ^ data[bit_index];
      value = {value[62:0], 1'b0} ^ (feedback ? CRC_POLY : 64'd0);
    end
    return value;
  endfunction

  function automatic logic [15:0] fec_step8(input logic [15:0] fec, input logic [7:0] data);
    logic [15:0] value;
    logic feedback;
    value = fec;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      feedback = value[15] ^ data[bit_index];
      value = {value[14:0], 1'b0} ^ (feedback ? FEC_POLY : 16'd0);
    end
    return value;
  endfunction

  // CRC register after the 1936 message bits, bytes 0 to 241
  function automatic logic [63:0] flit_crc(input flit_t flit);
    logic [63:0] crc;
    crc = '1;
    for (int b = 0; b < CRC_BIT / 8; b++)
      crc = crc_step8(crc, flit[8*b +: 8]);
    return crc;
  endfunction

  // The field follows the division, register bit 63 first at flit bit 1936, so that the CRC alone
  // sees every burst of up to 64 bits in flit bits 0 to 1999.
  function automatic logic [63:0] crc_field(input logic [63:0] crc);
    logic [63:0] field;
    for (int k = 0; k < 64; k++)
      field[k] = crc[63 - k];
    return field;
  endfunction

  function automatic logic [47:0] flit_fec(input flit_t flit);
    logic [15:0] fec [3];
    int lane;
    for (int i = 0; i < 3; i++)
      fec[i] = '1;
    for (int b = 0; b < 256; b++) begin
      lane = (b % 32) % 3;
      fec[lane] = fec_step8(fec[lane], (b >= 250) ? 8'd0 : flit[8*b +: 8]);
    end
    return {fec[2], fec[1], fec[0]};
  endfunction

  // CRC first, since the FEC covers the CRC bytes
  function automatic flit_t seal(input flit_t flit);
    flit_t value;
    value = flit;
    value[CRC_BIT +: 64] = crc_field(flit_crc(value));
    value[FEC_BIT +: 48] = flit_fec(value);
    return value;
  endfunction

  function automatic bit crc_good(input flit_t flit);
    return crc_field(flit_crc(flit)) == flit[CRC_BIT +: 64];
  endfunction

  function automatic bit fec_good(input flit_t flit);
    return flit_fec(flit) == flit[FEC_BIT +: 48];
  endfunction

  // DLP FIELDS
  function automatic logic [47:0] dlp_of(input flit_t flit);
    return flit[DLP_BIT +: 48];
  endfunction

  function automatic logic [47:0] make_dlp(input bit idle, input logic [7:0] seq,
                                           input bit ack_valid, input logic [7:0] ack_seq,
                                           input bit nak_valid, input logic [7:0] nak_seq,
                                           input bit credit_valid, input logic [1:0] credit_vc,
                                           input logic [7:0] credit_header, input logic [9:0] credit_data);
    logic [47:0] dlp;
    dlp = '0;
    dlp[0] = idle;
    dlp[8:1] = seq;
    dlp[9] = ack_valid;
    dlp[17:10] = ack_seq;
    dlp[18] = nak_valid;
    dlp[26:19] = nak_seq;
    dlp[27] = credit_valid;
    dlp[29:28] = credit_vc;
    dlp[37:30] = credit_header;
    dlp[47:38] = credit_data;
    return dlp;
  endfunction

  // PRBS
  // One call gives the next payload word and advances the state by 256 steps.
  function automatic logic [255:0] prbs_next(inout logic [30:0] state);
    logic [255:0] word;
    logic out_bit;
    if (state == 31'd0)
      state = 31'd1;
    for (int k = 0; k < 256; k++) begin
      out_bit = state[30] ^ state[27];
      state = {state[29:0], out_bit};
      word[k] = out_bit;
    end
    return word;
  endfunction

  // SEQUENCE NUMBERS
  // Distance from a to b modulo 256
  function automatic int seq_distance(input logic [7:0] from_seq, input logic [7:0] to_seq);
    logic [7:0] difference;
    difference = to_seq - from_seq;
    return int'(difference);
  endfunction

  function automatic bit seq_in(input logic [7:0] value, input logic [7:0] low, input logic [7:0] high);
    return seq_distance(low, value) <= seq_distance(low, high);
  endfunction

endpackage
