// Capture link output: 16-word FIFO that admits whole flits, and the port registers.
module lle_capture_if (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,

  // FROM RX_FLIT
  input  logic         capture_word_valid,
  input  logic [255:0] capture_word,
  input  logic         capture_word_last,
  input  logic [7:0]   capture_word_status,

  // CAPTURE LINK
  output logic [255:0] cap_data,
  output logic         cap_valid,
  output logic         cap_last,
  output logic [7:0]   cap_status,
  input  logic         cap_ready,

  output logic         capture_drop_event
);

  localparam int DEPTH = 16;
  localparam int FLIT_WORDS = 8;
  localparam int ENTRY_BITS = 265;
  localparam int SLICE_BITS = 64;
  localparam int SLICES = 256 / SLICE_BITS;
  localparam int CONTROL_SLICE = 1;

  logic [ENTRY_BITS-1:0] incoming;
  wire  [ENTRY_BITS-1:0] entry [DEPTH];
  logic [DEPTH-1:0]      entry_write;
  logic [ENTRY_BITS-1:0] head;
  logic [3:0]            write_pointer;
  logic [DEPTH-1:0]      read_select;
  logic [4:0]            count;
  logic [4:0]            count_next;
  logic                  fifo_empty;
  logic                  at_word0;
  logic                  admitting;
  logic                  admit;
  logic                  drop;
  logic                  accept;
  logic                  dropped_before;
  logic                  drop_pending;
  logic                  output_load;
  logic                  pop;
  logic                  bypass;
  logic                  push;
  logic [7:0]            status;
  logic                  output_enable;
  logic                  emit;

  // ADMISSION
  // A flit is taken whole or not at all: word 0 decides for all eight words.
  assign admit  = capture_word_valid && at_word0 && (5'(DEPTH) - count >= 5'(FLIT_WORDS));
  assign drop   = capture_word_valid && at_word0 && !admit;
  assign accept = capture_word_valid && (admit || (!at_word0 && admitting));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      at_word0       <= 1'b1;
      admitting      <= 1'b0;
      drop_pending   <= 1'b0;
      dropped_before <= 1'b0;
    end else if (capture_word_valid) begin
      at_word0 <= capture_word_last;
      if (at_word0) begin
        admitting <= admit;
      end
      if (admit) begin
        dropped_before <= drop_pending;
        drop_pending   <= 1'b0;
      end else if (drop) begin
        drop_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      capture_drop_event <= 1'b0;
    end else begin
      capture_drop_event <= drop;
    end
  end

  // STATUS BIT 6
  always_comb begin
    status = '0;
    if (capture_word_last) begin
      status    = capture_word_status;
      status[6] = at_word0 ? drop_pending : dropped_before;
    end
  end

  assign incoming = {status, capture_word_last, capture_word};

  // FIFO CONTROL
  assign output_load = !cap_valid || cap_ready;
  assign pop         = output_load && !fifo_empty;
  assign bypass      = output_load && fifo_empty && accept;
  assign push        = accept && !bypass;
  assign emit        = output_load && (!fifo_empty || accept);

  assign count_next = count + {4'd0, push} - {4'd0, pop};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_select   <= DEPTH'(1);
      count         <= '0;
      fifo_empty    <= 1'b1;
    end else begin
      write_pointer <= write_pointer + {3'd0, push};
      count         <= count_next;
      fifo_empty    <= count_next == 5'd0;
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  // FIFO ENTRIES
  // The entry at the write pointer takes every accepted word, also one that bypasses to the
  // output, because cap_ready must stay out of the clock-gate enables. The pointer moves only on
  // a push, and an accepted word always finds its entry free, so a bypassed word is overwritten.
  //
  // Each entry has one clock gate per 64-bit slice of the word. The slice's registers sit by
  // their cap_data pins, a quarter of the east edge, so each gated net stays short. The last and
  // status bits, whose pins are at the edge's centre, go with the slice of bits 127 to 64.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_write[i] = accept && (write_pointer == 4'(i));

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      localparam int LOW = s * SLICE_BITS;

      logic slice_clock;
      logic [SLICE_BITS-1:0] value;

      lle_clock_gate u_gate (
        .clock       (clock),
        .enable      (entry_write[i]),
        .scan_en     (scan_en),
        .gated_clock (slice_clock)
      );

      always_ff @(posedge slice_clock) begin
        value <= incoming[LOW +: SLICE_BITS];
      end

      assign entry[i][LOW +: SLICE_BITS] = value;

      if (s == CONTROL_SLICE) begin : g_control
        logic [ENTRY_BITS-257:0] control;

        always_ff @(posedge slice_clock) begin
          control <= incoming[ENTRY_BITS-1:256];
        end

        assign entry[i][ENTRY_BITS-1:256] = control;
      end
    end
  end

  // HEAD SELECT
  // The read side uses a one-hot select, so that each select bit drives one 265-bit slice of
  // the AND-OR mux rather than four binary bits driving all of it.
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {ENTRY_BITS{read_select[i]}});
    end
  end

  // OUTPUT REGISTERS
  // cap_ready arrives late in the cycle, so it reaches the 265 word registers through clock-gate
  // enables instead of a mux select on every bit. As in the entries, each 64-bit slice has a gate
  // of its own beside its quarter of the east edge, and the last and status bits go with the slice
  // of bits 127 to 64. One gate for the whole word spread its registers over the edge.
  assign output_enable = !reset_n || emit;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      cap_valid <= 1'b0;
    end else if (output_load) begin
      cap_valid <= emit;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_output
    localparam int LOW = s * SLICE_BITS;

    logic output_clock;
    logic [SLICE_BITS-1:0] word;

    lle_clock_gate u_gate (
      .clock       (clock),
      .enable      (output_enable),
      .scan_en     (scan_en),
      .gated_clock (output_clock)
    );

    always_ff @(posedge output_clock) begin
      if (!reset_n) begin
        word <= '0;
      end else if (fifo_empty) begin
        word <= capture_word[LOW +: SLICE_BITS];
      end else begin
        word <= head[LOW +: SLICE_BITS];
      end
    end

    assign cap_data[LOW +: SLICE_BITS] = word;

    if (s == CONTROL_SLICE) begin : g_control
      logic       last;
      logic [7:0] word_status;

      always_ff @(posedge output_clock) begin
        if (!reset_n) begin
          last        <= 1'b0;
          word_status <= '0;
        end else if (fifo_empty) begin
          last        <= capture_word_last;
          word_status <= status;
        end else begin
          last        <= head[256];
          word_status <= head[264:257];
        end
      end

      assign cap_last   = last;
      assign cap_status = word_status;
    end
  end

endmodule
