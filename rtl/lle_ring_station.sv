// Register ring station: forwards or takes packets and hands taken requests to the core.
module lle_ring_station (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_mode,

  // RING
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [31:0] ring_out_data,
  output logic        ring_out_valid,

  // CORE HANDSHAKE (request data held while request is high)
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [3:0]  response_status,
  input  logic [31:0] response_data,
  input  logic        core_ready
);

  localparam logic [3:0] COMMAND_WRITE          = 4'd1;
  localparam logic [3:0] COMMAND_READ           = 4'd2;
  localparam logic [3:0] COMMAND_WRITE_RESPONSE = 4'd9;
  localparam logic [3:0] COMMAND_READ_RESPONSE  = 4'd10;
  localparam logic [3:0] STATUS_CORE_IN_RESET   = 4'd2;
  localparam int         PASS_DEPTH             = 4;

  typedef enum logic [2:0] {
    IDLE,
    TAKE_DATA,
    WAIT_CORE,
    BUSY,
    RESPOND_HEADER,
    RESPOND_DATA
  } state_t;

  state_t      state;
  logic [31:0] in_data;
  logic        in_valid;
  logic        header_expected;
  logic        in_header;
  logic [3:0]  in_command;
  logic [7:0]  in_hops;
  logic        in_request;
  logic        take_header;
  logic        skip_data;
  logic        pass_word;
  logic [32:0] pass_word_value;
  logic [32:0] pass_entry [PASS_DEPTH];
  logic [1:0]  pass_write_pointer;
  logic [1:0]  pass_read_pointer;
  logic [2:0]  pass_count;
  logic        pass_empty;
  logic        pass_pop;
  logic        mid_packet;
  logic        send_header;
  logic        acknowledge_synced;
  logic        core_ready_synced;
  logic [1:0]  request_hold;
  logic [3:0]  answer_status;
  logic [31:0] answer_data;

  // SYNCHRONIZERS
  lle_sync u_acknowledge_sync (
    .clock     (clock),
    .test_mode (test_mode),
    .data_in   (acknowledge),
    .data_out  (acknowledge_synced)
  );

  lle_sync u_core_ready_sync (
    .clock     (clock),
    .test_mode (test_mode),
    .data_in   (core_ready),
    .data_out  (core_ready_synced)
  );

  // INPUT REGISTERS
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      in_valid        <= 1'b0;
      in_data         <= '0;
      header_expected <= 1'b1;
    end else begin
      in_valid <= ring_in_valid;
      in_data  <= ring_in_data;
      if (in_valid) begin
        header_expected <= !header_expected;
      end
    end
  end

  // CLASSIFY
  assign in_header   = in_valid && header_expected;
  assign in_command  = in_data[23:20];
  assign in_hops     = in_data[31:24];
  assign in_request  = (in_command == COMMAND_WRITE) || (in_command == COMMAND_READ);

  // A request for this station that arrives while one is still open breaks the ring master's
  // one-outstanding rule and is dropped with its data word.
  assign take_header = in_header && in_request && (in_hops == 8'd0);
  assign pass_word   = in_valid && !(take_header || (!in_header && skip_data));

  always_comb begin
    pass_word_value = {in_header, in_data};
    if (in_header && in_request) begin
      pass_word_value[31:24] = in_hops - 8'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      skip_data <= 1'b0;
    end else if (in_valid) begin
      skip_data <= take_header;
    end
  end

  // REQUEST STATE
  // Request and its data hold for two cycles after the ring reset asserts, so that the core has
  // taken its copy of the reset before the handshake drops.
  always_ff @(posedge clock) begin
    if (reset_n) begin
      request_hold <= '1;
    end else begin
      request_hold <= {request_hold[0], 1'b0};
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      if (!request_hold[1]) begin
        request <= 1'b0;
      end
    end else if (state == WAIT_CORE && core_ready_synced && !acknowledge_synced) begin
      request <= 1'b1;
    end else if (state == BUSY && (acknowledge_synced || !core_ready_synced)) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      if (!request_hold[1]) begin
        request_write      <= 1'b0;
        request_address    <= '0;
        request_write_data <= '0;
      end
    end else if (state == IDLE && take_header) begin
      request_write   <= in_command == COMMAND_WRITE;
      request_address <= in_data[15:0];
    end else if (state == TAKE_DATA && in_valid) begin
      request_write_data <= in_data;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state         <= IDLE;
      answer_status <= '0;
      answer_data   <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (take_header) begin
            state <= TAKE_DATA;
          end
        end
        TAKE_DATA: begin
          if (in_valid) begin
            state <= WAIT_CORE;
          end
        end
        WAIT_CORE: begin
          if (!core_ready_synced) begin
            state         <= RESPOND_HEADER;
            answer_status <= STATUS_CORE_IN_RESET;
            answer_data   <= request_write ? request_write_data : 32'd0;
          end else if (!acknowledge_synced) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (acknowledge_synced) begin
            state         <= RESPOND_HEADER;
            answer_status <= response_status;
            answer_data   <= response_data;
          end else if (!core_ready_synced) begin
            state         <= RESPOND_HEADER;
            answer_status <= STATUS_CORE_IN_RESET;
            answer_data   <= request_write ? request_write_data : 32'd0;
          end
        end
        RESPOND_HEADER: begin
          if (send_header) begin
            state <= RESPOND_DATA;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // PASS FIFO
  assign pass_empty  = pass_count == 3'd0;
  assign send_header = state == RESPOND_HEADER && pass_empty && !mid_packet;
  assign pass_pop    = !send_header && state != RESPOND_DATA && !pass_empty;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pass_write_pointer <= '0;
      pass_read_pointer  <= '0;
      pass_count         <= '0;
    end else begin
      pass_write_pointer <= pass_write_pointer + {1'b0, pass_word};
      pass_read_pointer  <= pass_read_pointer + {1'b0, pass_pop};
      pass_count         <= pass_count + {2'd0, pass_word} - {2'd0, pass_pop};
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int i = 0; i < PASS_DEPTH; i++) begin
        pass_entry[i] <= '0;
      end
    end else if (pass_word) begin
      pass_entry[pass_write_pointer] <= pass_word_value;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
      mid_packet     <= 1'b0;
    end else if (state == RESPOND_DATA) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= answer_data;
    end else if (send_header) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= {8'd0, request_write ? COMMAND_WRITE_RESPONSE : COMMAND_READ_RESPONSE, answer_status, request_address};
    end else if (pass_pop) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= pass_entry[pass_read_pointer][31:0];
      mid_packet     <= pass_entry[pass_read_pointer][32];
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

endmodule
