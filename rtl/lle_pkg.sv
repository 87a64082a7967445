// Flit layout and the linear matrices of the CRC, FEC and PRBS.
package lle_pkg;

  // WORD 7 LAYOUT
  localparam int DLP_LOW = 96;
  localparam int CRC_LOW = 144;
  localparam int FEC_LOW = 208;

  // DLP FIELDS, bit positions inside the DLP
  localparam int DLP_IDLE = 0;
  localparam int DLP_SEQ = 1;
  localparam int DLP_ACK_VALID = 9;
  localparam int DLP_ACK_SEQ = 10;
  localparam int DLP_NAK_VALID = 18;
  localparam int DLP_NAK_SEQ = 19;
  localparam int DLP_CREDIT_VALID = 27;
  localparam int DLP_CREDIT_VC = 28;
  localparam int DLP_CREDIT_HEADER = 30;
  localparam int DLP_CREDIT_DATA = 38;

  // Dynamic part, DLP bits 9 to 47, inserted as a flit leaves
  localparam int DYNAMIC_BASE = DLP_ACK_VALID;
  localparam int DYNAMIC_LOW = DLP_LOW + DYNAMIC_BASE;
  localparam int DYNAMIC_WIDTH = 39;

  // POLYNOMIALS
  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;
  localparam logic [15:0] FEC_POLY = 16'h1021;
  localparam logic [63:0] CRC_INIT = {64{1'b1}};
  localparam logic [47:0] FEC_INIT = {48{1'b1}};

  // Every matrix row is a mask over one input vector of at most 384 bits
  localparam int SYM_WIDTH = 384;
  typedef logic [SYM_WIDTH-1:0] sym_t;

  function automatic sym_t unit(int position);
    sym_t mask;
    mask = sym_t'(1) << position;
    return mask;
  endfunction

  // STEP MATRICES
  // Rows are kept flat, row j at bits [WIDTH*j +: WIDTH], which every simulator folds.

  // Input vector {data[255:0], state[63:0]}
  typedef logic [64*320-1:0] crc_step_t;

  function automatic crc_step_t crc_step_matrix();
    sym_t crc [64];
    sym_t feedback;
    crc_step_t rows;
    for (int j = 0; j < 64; j++) begin
      crc[j] = unit(j);
    end
    for (int m = 0; m < 256; m++) begin
      feedback = crc[63] ^ unit(64 + m);
      for (int j = 63; j > 0; j--) begin
        crc[j] = CRC_POLY[j] ? (crc[j-1] ^ feedback) : crc[j-1];
      end
      crc[0] = feedback;
    end
    for (int j = 0; j < 64; j++) begin
      rows[320*j +: 320] = crc[j][319:0];
    end
    return rows;
  endfunction

  // Input vector {data[255:0], state[47:0]}. Byte j of a word goes to interleave j % 3.
  typedef logic [48*304-1:0] fec_step_t;

  function automatic fec_step_t fec_step_matrix();
    sym_t fec [48];
    sym_t feedback;
    fec_step_t rows;
    int low;
    for (int j = 0; j < 48; j++) begin
      fec[j] = unit(j);
    end
    for (int m = 0; m < 256; m++) begin
      low = 16 * ((m / 8) % 3);
      feedback = fec[low+15] ^ unit(48 + m);
      for (int j = 15; j > 0; j--) begin
        fec[low+j] = FEC_POLY[j] ? (fec[low+j-1] ^ feedback) : fec[low+j-1];
      end
      fec[low] = feedback;
    end
    for (int j = 0; j < 48; j++) begin
      rows[304*j +: 304] = fec[j][303:0];
    end
    return rows;
  endfunction

  // Check bits of a transmitted flit from the codes after word 5, word 6 and the static DLP.
  // Input vector {static[8:0], word6[255:0], fec[47:0], crc[63:0]}, output {fec[47:0], crc[63:0]}.
  // The CRC takes word 7 up to the DLP only. Its output is the field as sent, register bit 63
  // in field bit 0, so that the field continues the division.
  typedef logic [112*377-1:0] check_matrix_t;

  function automatic check_matrix_t check_matrix();
    sym_t crc [64];
    sym_t fec [48];
    sym_t feedback;
    sym_t data;
    check_matrix_t rows;
    int low;
    for (int j = 0; j < 64; j++) begin
      crc[j] = unit(j);
    end
    for (int j = 0; j < 48; j++) begin
      fec[j] = unit(64 + j);
    end

    // word 6
    for (int m = 0; m < 256; m++) begin
      data = unit(112 + m);
      feedback = crc[63] ^ data;
      for (int j = 63; j > 0; j--) begin
        crc[j] = CRC_POLY[j] ? (crc[j-1] ^ feedback) : crc[j-1];
      end
      crc[0] = feedback;
      low = 16 * ((m / 8) % 3);
      feedback = fec[low+15] ^ data;
      for (int j = 15; j > 0; j--) begin
        fec[low+j] = FEC_POLY[j] ? (fec[low+j-1] ^ feedback) : fec[low+j-1];
      end
      fec[low] = feedback;
    end

    // word 7 CRC, static DLP only
    for (int m = 0; m < CRC_LOW; m++) begin
      data = '0;
      if (m >= DLP_LOW && m < DLP_LOW + 9) begin
        data = unit(368 + m - DLP_LOW);
      end
      feedback = crc[63] ^ data;
      for (int j = 63; j > 0; j--) begin
        crc[j] = CRC_POLY[j] ? (crc[j-1] ^ feedback) : crc[j-1];
      end
      crc[0] = feedback;
    end

    // word 7 FEC, with the CRC bytes
    for (int m = 0; m < 256; m++) begin
      data = '0;
      if (m >= DLP_LOW && m < DLP_LOW + 9) begin
        data = unit(368 + m - DLP_LOW);
      end
      if (m >= CRC_LOW && m < CRC_LOW + 64) begin
        data = crc[63-(m-CRC_LOW)];
      end
      low = 16 * ((m / 8) % 3);
      feedback = fec[low+15] ^ data;
      for (int j = 15; j > 0; j--) begin
        fec[low+j] = FEC_POLY[j] ? (fec[low+j-1] ^ feedback) : fec[low+j-1];
      end
      fec[low] = feedback;
    end

    for (int j = 0; j < 64; j++) begin
      rows[377*j +: 377] = crc[63-j][376:0];
    end
    for (int j = 0; j < 48; j++) begin
      rows[377*(64+j) +: 377] = fec[j][376:0];
    end
    return rows;
  endfunction

  // Change of the check bits for a change of the dynamic DLP part, zero initial value.
  // Input vector dynamic[38:0], output {fec[47:0], crc[63:0]}, the CRC as its field is sent.
  typedef logic [112*DYNAMIC_WIDTH-1:0] delta_matrix_t;

  function automatic delta_matrix_t delta_matrix();
    logic [DYNAMIC_WIDTH-1:0] crc [64];
    logic [DYNAMIC_WIDTH-1:0] fec [48];
    logic [DYNAMIC_WIDTH-1:0] feedback;
    logic [DYNAMIC_WIDTH-1:0] data;
    delta_matrix_t rows;
    int low;
    for (int j = 0; j < 64; j++) begin
      crc[j] = '0;
    end
    for (int j = 0; j < 48; j++) begin
      fec[j] = '0;
    end

    // word 7 CRC
    for (int m = 0; m < CRC_LOW; m++) begin
      data = '0;
      if (m >= DYNAMIC_LOW && m < DYNAMIC_LOW + DYNAMIC_WIDTH) begin
        data[m-DYNAMIC_LOW] = 1'b1;
      end
      feedback = crc[63] ^ data;
      for (int j = 63; j > 0; j--) begin
        crc[j] = CRC_POLY[j] ? (crc[j-1] ^ feedback) : crc[j-1];
      end
      crc[0] = feedback;
    end

    // word 7 FEC, with the CRC bytes
    for (int m = 0; m < 256; m++) begin
      data = '0;
      if (m >= DYNAMIC_LOW && m < DYNAMIC_LOW + DYNAMIC_WIDTH) begin
        data[m-DYNAMIC_LOW] = 1'b1;
      end
      if (m >= CRC_LOW && m < CRC_LOW + 64) begin
        data = crc[63-(m-CRC_LOW)];
      end
      low = 16 * ((m / 8) % 3);
      feedback = fec[low+15] ^ data;
      for (int j = 15; j > 0; j--) begin
        fec[low+j] = FEC_POLY[j] ? (fec[low+j-1] ^ feedback) : fec[low+j-1];
      end
      fec[low] = feedback;
    end

    for (int j = 0; j < 64; j++) begin
      rows[DYNAMIC_WIDTH*j +: DYNAMIC_WIDTH] = crc[63-j];
    end
    for (int j = 0; j < 48; j++) begin
      rows[DYNAMIC_WIDTH*(64+j) +: DYNAMIC_WIDTH] = fec[j];
    end
    return rows;
  endfunction

  // PRBS31, x^31 + x^28 + 1, 256 steps per word.
  // Rows 0 to 255 are the output bits, rows 256 to 286 the next state, over state[30:0].
  typedef logic [287*31-1:0] prbs_matrix_t;

  function automatic prbs_matrix_t prbs_matrix();
    logic [30:0] state [31];
    logic [30:0] feedback;
    prbs_matrix_t rows;
    for (int j = 0; j < 31; j++) begin
      state[j] = 31'(1) << j;
    end
    for (int k = 0; k < 256; k++) begin
      feedback = state[30] ^ state[27];
      rows[31*k +: 31] = feedback;
      for (int j = 30; j > 0; j--) begin
        state[j] = state[j-1];
      end
      state[0] = feedback;
    end
    for (int j = 0; j < 31; j++) begin
      rows[31*(256+j) +: 31] = state[j];
    end
    return rows;
  endfunction

  localparam crc_step_t CRC_STEP = crc_step_matrix();
  localparam fec_step_t FEC_STEP = fec_step_matrix();
  localparam check_matrix_t CHECK = check_matrix();
  localparam delta_matrix_t DELTA = delta_matrix();
  localparam prbs_matrix_t PRBS = prbs_matrix();

  // MATRIX PRODUCTS
  // Each output bit is one XOR tree over the inputs that its constant row selects.
  function automatic logic [63:0] crc_next(logic [63:0] state, logic [255:0] data);
    logic [63:0] result;
    for (int j = 0; j < 64; j++) begin
      result[j] = ^(CRC_STEP[320*j +: 320] & {data, state});
    end
    return result;
  endfunction

  function automatic logic [47:0] fec_next(logic [47:0] state, logic [255:0] data);
    logic [47:0] result;
    for (int j = 0; j < 48; j++) begin
      result[j] = ^(FEC_STEP[304*j +: 304] & {data, state});
    end
    return result;
  endfunction

  // Returns {fec, crc} of a flit whose word 7 holds only the static DLP
  function automatic logic [111:0] check_bits(logic [63:0] crc, logic [47:0] fec,
                                              logic [255:0] word6, logic [8:0] static_dlp);
    logic [111:0] result;
    for (int j = 0; j < 112; j++) begin
      result[j] = ^(CHECK[377*j +: 377] & {static_dlp, word6, fec, crc});
    end
    return result;
  endfunction

  // Returns {fec, crc} to XOR into a flit for the dynamic DLP bits
  function automatic logic [111:0] check_delta(logic [DYNAMIC_WIDTH-1:0] dynamic);
    logic [111:0] result;
    for (int j = 0; j < 112; j++) begin
      result[j] = ^(DELTA[DYNAMIC_WIDTH*j +: DYNAMIC_WIDTH] & dynamic);
    end
    return result;
  endfunction

  function automatic logic [255:0] prbs_output(logic [30:0] state);
    logic [255:0] result;
    for (int k = 0; k < 256; k++) begin
      result[k] = ^(PRBS[31*k +: 31] & state);
    end
    return result;
  endfunction

  function automatic logic [30:0] prbs_advance(logic [30:0] state);
    logic [30:0] result;
    for (int j = 0; j < 31; j++) begin
      result[j] = ^(PRBS[31*(256+j) +: 31] & state);
    end
    return result;
  endfunction

endpackage
