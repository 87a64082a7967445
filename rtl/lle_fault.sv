// Fault table, read one entry ahead of the flit it applies to.
module lle_fault (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        fault_enable,
  input  logic [8:0]  fault_count,

  // start of a sequenced flit and its number
  input  logic        flit_start,
  input  logic [7:0]  flit_start_sequence,

  // fault of the flit being built, held until the next sequenced flit starts
  output logic        fault_drop,
  output logic        fault_corrupt,
  output logic [2:0]  fault_word,
  output logic [2:0]  fault_dword,
  output logic [15:0] fault_pattern,
  output logic        repeat_request,
  output logic        fault_applied_event,

  // register ring
  input  logic        fault_access_request,
  input  logic        fault_access_write,
  input  logic [7:0]  fault_access_address,
  input  logic [31:0] fault_access_write_data,
  output logic        fault_access_done,
  output logic [31:0] fault_access_read_data
);

  localparam logic [1:0] ACTION_CORRUPT = 2'd0;
  localparam logic [1:0] ACTION_DROP = 2'd1;
  localparam logic [1:0] ACTION_REPEAT = 2'd2;

  // NEXT ENTRY
  logic [8:0]  index;          // next entry to read
  logic        entry_valid;
  logic [31:0] entry;
  logic        reading;
  logic        fetch;
  logic        ring_grant;
  logic [31:0] table_read_data;
  logic        match;

  assign fetch = fault_enable && !entry_valid && !reading && (index < fault_count);
  assign ring_grant = fault_access_request && !fetch && !reading && !fault_access_done;
  assign match = flit_start && entry_valid && (entry[29:22] == flit_start_sequence);

  // Clearing fault_enable rewinds the table to entry 0
  always_ff @(posedge clock) begin
    if (!reset_n || !fault_enable) begin
      index <= '0;
      entry_valid <= 1'b0;
      entry <= '0;
      reading <= 1'b0;
    end else begin
      reading <= fetch;
      if (reading) begin
        entry <= table_read_data;
        entry_valid <= 1'b1;
        index <= index + 9'd1;
      end else if (match) begin
        entry_valid <= 1'b0;
      end
    end
  end

  lle_sram_256x32 u_table (
    .clock        (clock),
    .chip_enable  (fetch || ring_grant),
    .write_enable (!fetch && fault_access_write),
    .address      (fetch ? index[7:0] : fault_access_address),
    .write_data   (fault_access_write_data),
    .read_data    (table_read_data)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fault_access_done <= 1'b0;
    end else begin
      fault_access_done <= ring_grant;
    end
  end

  assign fault_access_read_data = table_read_data;

  // FAULT OF THE CURRENT FLIT
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fault_drop <= 1'b0;
      fault_corrupt <= 1'b0;
      fault_word <= '0;
      fault_dword <= '0;
      fault_pattern <= '0;
      repeat_request <= 1'b0;
      fault_applied_event <= 1'b0;
    end else begin
      repeat_request <= 1'b0;
      fault_applied_event <= 1'b0;
      if (flit_start) begin
        fault_drop <= match && (entry[31:30] == ACTION_DROP);
        fault_corrupt <= match && (entry[31:30] == ACTION_CORRUPT);
        fault_word <= entry[21:19];
        fault_dword <= entry[18:16];
        fault_pattern <= entry[15:0];
        repeat_request <= match && (entry[31:30] == ACTION_REPEAT);
        fault_applied_event <= match;
      end
    end
  end

endmodule
