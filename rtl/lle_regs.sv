// Core registers, counters and ring access to the template, fault and credit log macros.
module lle_regs (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_mode,

  // RING STATION HANDSHAKE
  input  logic        ring_reset_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_write_data,
  output logic        acknowledge,
  output logic [3:0]  response_status,
  output logic [31:0] response_data,
  output logic        core_ready,

  // CONTROL TO TRANSMIT UNITS
  output logic        gen_enable,
  output logic        fault_enable,
  output logic        idle_enable,
  output logic        prbs_load,
  output logic [30:0] prbs_seed,
  output logic [7:0]  template_first,
  output logic [7:0]  template_last,
  output logic [15:0] flit_limit,
  output logic [15:0] replay_timeout,
  output logic [8:0]  fault_count,
  output logic        credit_return_write,
  output logic [1:0]  credit_return_vc,
  output logic [7:0]  credit_return_header,
  output logic [9:0]  credit_return_data,
  output logic        credit_write,
  output logic [1:0]  credit_write_vc,
  output logic        credit_write_is_header,
  output logic [11:0] credit_write_value,

  // STATE FROM TRANSMIT UNITS
  input  logic        credit_return_pending,
  input  logic [31:0] credit_header_count,
  input  logic [47:0] credit_data_count,
  input  logic        replay_active,
  input  logic        replay_full,
  input  logic        limit_reached,
  input  logic        nak_pending,
  input  logic [7:0]  next_sequence,
  input  logic [7:0]  oldest_sequence,
  input  logic [7:0]  expected_sequence,

  // EVENTS
  input  logic        tx_flit_event,
  input  logic        tx_idle_event,
  input  logic        tx_replayed_event,
  input  logic        replay_event,
  input  logic        replay_timeout_event,
  input  logic        nak_ignored_event,
  input  logic        ack_ignored_event,
  input  logic        fault_applied_event,
  input  logic        tlp_event,
  input  logic        tx_nak_event,
  input  logic        rx_flit_event,
  input  logic        rx_in_order_event,
  input  logic        rx_crc_error_event,
  input  logic        rx_fec_error_event,
  input  logic        rx_sequence_error_event,
  input  logic        rx_duplicate_event,
  input  logic        rx_bad_event,
  input  logic        capture_drop_event,
  input  logic        realignment_event,
  input  logic        overflow_event,
  input  logic        parity_error_event,

  // RECEIVE STATE
  input  logic        aligned,
  input  logic [3:0]  lane_in_reset,

  // TEMPLATE MACROS (lle_tx_gen)
  output logic        template_access_request,
  output logic        template_access_write,
  output logic        template_access_high,
  output logic [7:0]  template_access_address,
  output logic [63:0] template_access_write_data,
  input  logic        template_access_done,
  input  logic [63:0] template_access_read_data,

  // FAULT TABLE MACRO (lle_fault)
  output logic        fault_access_request,
  output logic        fault_access_write,
  output logic [7:0]  fault_access_address,
  output logic [31:0] fault_access_write_data,
  input  logic        fault_access_done,
  input  logic [31:0] fault_access_read_data,

  // CREDIT LOG MACRO (lle_credit)
  output logic        log_access_request,
  output logic        log_access_write,
  output logic [7:0]  log_access_address,
  output logic [63:0] log_access_write_data,
  input  logic        log_access_done,
  input  logic [63:0] log_access_read_data
);

  localparam int         COUNTERS          = 21;
  localparam logic [4:0] READY_CYCLES      = 5'd16;
  localparam int         HOLD_CYCLES       = 16;
  localparam logic [3:0] STATUS_DONE       = 4'd0;
  localparam logic [3:0] STATUS_NO_ADDRESS = 4'd1;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    EXECUTE,
    ACCESS
  } state_t;

  state_t              state;
  logic                request_synced;
  logic                ring_running;
  logic [4:0]          ready_count;
  logic [HOLD_CYCLES-1:0] hold_shift;
  logic                handshake_clear;
  logic                start;
  logic                write;
  logic [15:0]         address;
  logic [31:0]         write_data;
  logic [31:0]         staging;
  logic                region_registers;
  logic                region_template;
  logic                region_fault;
  logic                region_log;
  logic                odd_half;
  logic                wide_access;
  logic                macro_access;
  logic                access_template;
  logic                access_fault;
  logic                access_log;
  logic                access_done;
  logic [31:0]         access_read_half;
  logic                discard;
  logic [8:0]          write_select;
  logic [8:0]          write_select_next;
  logic [31:0]         register_read_data;
  logic [31:0]         read_value;
  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0] event_registered;
  logic [31:0]         counter [COUNTERS];
  logic                clear_counters;
  logic [4:0]          counter_index;
  logic                counter_hit;

  // SYNCHRONIZERS
  lle_sync u_request_sync (
    .clock     (clock),
    .test_mode (test_mode),
    .data_in   (request),
    .data_out  (request_synced)
  );

  // The core copy of the ring reset: high while the ring station is out of reset.
  lle_sync u_ring_reset_sync (
    .clock     (clock),
    .test_mode (test_mode),
    .data_in   (ring_reset_n),
    .data_out  (ring_running)
  );

  // CORE READY
  // The ring station answers with status 2 until this flag reaches it.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ready_count <= '0;
      core_ready  <= 1'b0;
    end else if (ready_count != READY_CYCLES) begin
      ready_count <= ready_count + 5'd1;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // HANDSHAKE HOLD
  // acknowledge and the response hold for 16 cycles of a core reset, about three ring cycles,
  // so that the ring station has seen core_ready fall before they are cleared. A shift register
  // of ones, not a counter, so that an unknown power-up state is flushed within the hold.
  always_ff @(posedge clock) begin
    if (reset_n) begin
      hold_shift <= '0;
    end else begin
      hold_shift <= {hold_shift[HOLD_CYCLES-2:0], 1'b1};
    end
  end

  assign handshake_clear = !reset_n && hold_shift[HOLD_CYCLES-1];

  // REQUEST CAPTURE
  assign start = state == IDLE && request_synced && !acknowledge && ring_running && core_ready;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write      <= 1'b0;
      address    <= '0;
      write_data <= '0;
    end else if (start) begin
      write      <= request_write;
      address    <= request_address;
      write_data <= request_write_data;
    end
  end

  // DECODE
  // The address is decoded into registers in DECODE and used in EXECUTE, so that the
  // decode and the register read mux each have a cycle of their own.
  assign odd_half    = address[0];
  assign wide_access = region_template || region_log;

  always_comb begin
    write_select_next = '0;
    if (write && address[15:8] == 8'h00) begin
      write_select_next[0] = address[7:0] == 8'h01;
      write_select_next[1] = address[7:0] == 8'h03;
      write_select_next[2] = address[7:0] == 8'h04;
      write_select_next[3] = address[7:0] == 8'h05;
      write_select_next[4] = address[7:0] == 8'h06;
      write_select_next[5] = address[7:0] == 8'h07;
      write_select_next[6] = address[7:0] == 8'h08;
      write_select_next[7] = address[7:2] == 6'b0001_00;
      write_select_next[8] = address[7:2] == 6'b0001_01;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      region_registers <= 1'b0;
      region_template  <= 1'b0;
      region_fault     <= 1'b0;
      region_log       <= 1'b0;
      macro_access     <= 1'b0;
      write_select     <= '0;
      read_value       <= '0;
    end else if (state == DECODE) begin
      region_registers <= address[15:8] == 8'h00;
      region_template  <= address[15:10] == 6'b0001_00;
      region_fault     <= address[15:8] == 8'h20;
      region_log       <= address[15:9] == 7'b0011_000;
      macro_access     <= (address[15:8] == 8'h20) || ((address[15:10] == 6'b0001_00 || address[15:9] == 7'b0011_000) && (!write || odd_half));
      write_select     <= write_select_next;
      read_value       <= register_read_data;
    end
  end

  // ACCESS STATE
  assign access_done = (access_template && template_access_done) || (access_fault && fault_access_done) || (access_log && log_access_done);

  always_comb begin
    if (access_fault) begin
      access_read_half = fault_access_read_data;
    end else if (access_template) begin
      access_read_half = odd_half ? template_access_read_data[63:32] : template_access_read_data[31:0];
    end else begin
      access_read_half = odd_half ? log_access_read_data[63:32] : log_access_read_data[31:0];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state           <= IDLE;
      access_template <= 1'b0;
      access_fault    <= 1'b0;
      access_log      <= 1'b0;
      discard         <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          discard <= 1'b0;
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (macro_access) begin
            state           <= ACCESS;
            access_template <= region_template;
            access_fault    <= region_fault;
            access_log      <= region_log;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (!ring_running) begin
            discard <= 1'b1;
          end
          if (access_done) begin
            state           <= IDLE;
            access_template <= 1'b0;
            access_fault    <= 1'b0;
            access_log      <= 1'b0;
          end
        end
      endcase
    end
  end

  // MACRO REQUESTS
  assign template_access_request    = access_template;
  assign template_access_write      = write;
  assign template_access_high       = address[1];
  assign template_access_address    = address[9:2];
  assign template_access_write_data = {write_data, staging};

  assign fault_access_request    = access_fault;
  assign fault_access_write      = write;
  assign fault_access_address    = address[7:0];
  assign fault_access_write_data = write_data;

  assign log_access_request    = access_log;
  assign log_access_write      = write;
  assign log_access_address    = address[8:1];
  assign log_access_write_data = {write_data, staging};

  // STAGING REGISTER
  // One staging register serves both wide macros: the odd write takes whatever even half came last.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      staging <= '0;
    end else if (state == EXECUTE && write && wide_access && !odd_half) begin
      staging <= write_data;
    end
  end

  // RESPONSE
  always_ff @(posedge clock) begin
    if (handshake_clear) begin
      acknowledge     <= 1'b0;
      response_status <= '0;
      response_data   <= '0;
    end else if (reset_n) begin
      if (acknowledge && (!request_synced || !ring_running)) begin
        acknowledge <= 1'b0;
      end else if (state == EXECUTE && !macro_access) begin
        acknowledge <= ring_running;
        if (region_registers) begin
          response_status <= STATUS_DONE;
          response_data   <= write ? write_data : read_value;
        end else if (wide_access) begin
          response_status <= STATUS_DONE;
          response_data   <= write_data;
        end else begin
          response_status <= STATUS_NO_ADDRESS;
          response_data   <= '0;
        end
      end else if (state == ACCESS && access_done) begin
        acknowledge     <= ring_running && !discard;
        response_status <= STATUS_DONE;
        response_data   <= write ? write_data : access_read_half;
      end
    end
  end

  // REGISTER WRITES

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      gen_enable             <= 1'b0;
      fault_enable           <= 1'b0;
      idle_enable            <= 1'b0;
      prbs_load              <= 1'b0;
      clear_counters         <= 1'b1;
      prbs_seed              <= '0;
      template_first         <= '0;
      template_last          <= '0;
      flit_limit             <= '0;
      replay_timeout         <= '0;
      fault_count            <= '0;
      credit_return_write    <= 1'b0;
      credit_return_vc       <= '0;
      credit_return_header   <= '0;
      credit_return_data     <= '0;
      credit_write           <= 1'b0;
      credit_write_vc        <= '0;
      credit_write_is_header <= 1'b0;
      credit_write_value     <= '0;
    end else begin
      prbs_load           <= 1'b0;
      clear_counters      <= 1'b0;
      credit_return_write <= 1'b0;
      credit_write        <= 1'b0;
      if (state == EXECUTE) begin
        if (write_select[0]) begin
          gen_enable     <= write_data[0];
          fault_enable   <= write_data[1];
          idle_enable    <= write_data[2];
          prbs_load      <= write_data[3];
          clear_counters <= write_data[4];
        end
        if (write_select[1]) begin
          template_first <= write_data[7:0];
          template_last  <= write_data[15:8];
        end
        if (write_select[2]) begin
          flit_limit <= write_data[15:0];
        end
        if (write_select[3]) begin
          prbs_seed <= write_data[30:0];
        end
        if (write_select[4]) begin
          replay_timeout <= write_data[15:0];
        end
        if (write_select[5]) begin
          fault_count <= write_data[8:0];
        end
        if (write_select[6]) begin
          credit_return_write  <= 1'b1;
          credit_return_vc     <= write_data[1:0];
          credit_return_header <= write_data[9:2];
          credit_return_data   <= write_data[19:10];
        end
        if (write_select[7] || write_select[8]) begin
          credit_write           <= 1'b1;
          credit_write_vc        <= address[1:0];
          credit_write_is_header <= write_select[7];
          credit_write_value     <= write_select[7] ? {4'd0, write_data[7:0]} : write_data[11:0];
        end
      end
    end
  end

  // COUNTERS
  assign events = {
    parity_error_event,
    overflow_event,
    realignment_event,
    capture_drop_event,
    rx_bad_event,
    rx_duplicate_event,
    rx_sequence_error_event,
    rx_fec_error_event,
    rx_crc_error_event,
    rx_in_order_event,
    rx_flit_event,
    tx_nak_event,
    tlp_event,
    fault_applied_event,
    ack_ignored_event,
    nak_ignored_event,
    replay_timeout_event,
    replay_event,
    tx_replayed_event,
    tx_idle_event,
    tx_flit_event
  };

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      event_registered <= '0;
    end else begin
      event_registered <= events;
    end
  end

  // The counters clear through clear_counters, which is held high in reset and for the first
  // cycle after it, so that the reset net does not reach their 672 flops directly. An event in
  // the cycle of clear_counters is lost with the old count.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clock) begin
      if (clear_counters) begin
        counter[i] <= '0;
      end else if (event_registered[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // REGISTER READS
  // Counters 0 to 9 sit at 0x20 to 0x29 and counters 10 to 20 at 0x30 to 0x3A.
  always_comb begin
    counter_index = 5'd0;
    counter_hit   = 1'b0;
    if (address[7:4] == 4'h2 && address[3:0] <= 4'h9) begin
      counter_index = {1'b0, address[3:0]};
      counter_hit   = 1'b1;
    end else if (address[7:4] == 4'h3 && address[3:0] <= 4'hA) begin
      counter_index = 5'd10 + {1'b0, address[3:0]};
      counter_hit   = 1'b1;
    end
  end

  always_comb begin
    register_read_data = '0;
    if (counter_hit) begin
      register_read_data = counter[counter_index];
    end else begin
      case (address[7:0])
        8'h00: register_read_data = 32'h4C4C_4501;
        8'h01: register_read_data = {29'd0, idle_enable, fault_enable, gen_enable};
        8'h02: register_read_data = {22'd0, credit_return_pending, nak_pending, lane_in_reset, limit_reached, replay_full, replay_active, aligned};
        8'h03: register_read_data = {16'd0, template_last, template_first};
        8'h04: register_read_data = {16'd0, flit_limit};
        8'h05: register_read_data = {1'b0, prbs_seed};
        8'h06: register_read_data = {16'd0, replay_timeout};
        8'h07: register_read_data = {23'd0, fault_count};
        8'h08: register_read_data = {credit_return_pending, 11'd0, credit_return_data, credit_return_header, credit_return_vc};
        8'h09: register_read_data = {8'd0, expected_sequence, oldest_sequence, next_sequence};
        8'h10: register_read_data = {24'd0, credit_header_count[7:0]};
        8'h11: register_read_data = {24'd0, credit_header_count[15:8]};
        8'h12: register_read_data = {24'd0, credit_header_count[23:16]};
        8'h13: register_read_data = {24'd0, credit_header_count[31:24]};
        8'h14: register_read_data = {20'd0, credit_data_count[11:0]};
        8'h15: register_read_data = {20'd0, credit_data_count[23:12]};
        8'h16: register_read_data = {20'd0, credit_data_count[35:24]};
        8'h17: register_read_data = {20'd0, credit_data_count[47:36]};
        default: register_read_data = '0;
      endcase
    end
  end

endmodule
