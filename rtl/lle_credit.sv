// Available credits per VC, one-cycle check and consume, and the credit log.
module lle_credit (
  input  logic        clock,
  input  logic        reset_n,

  // check and consume of the template at the head of the queue
  input  logic [1:0]  check_vc,
  input  logic [2:0]  check_length,
  output logic        credit_ok,
  input  logic        consume,

  // credit log of the flit being built
  input  logic        flit_start,
  input  logic        log_write,
  input  logic [7:0]  log_sequence,

  // credit return of a good received flit
  input  logic        return_valid,
  input  logic [1:0]  return_vc,
  input  logic [7:0]  return_header,
  input  logic [9:0]  return_data,

  // register ring
  input  logic        credit_write,
  input  logic [1:0]  credit_write_vc,
  input  logic        credit_write_is_header,
  input  logic [11:0] credit_write_value,
  output logic [31:0] credit_header_count,
  output logic [47:0] credit_data_count,

  input  logic        log_access_request,
  input  logic        log_access_write,
  input  logic [7:0]  log_access_address,
  input  logic [63:0] log_access_write_data,
  output logic        log_access_done,
  output logic [63:0] log_access_read_data
);

  logic [7:0]  header [4];
  logic [11:0] data [4];

  // CHECK
  // A TLP of L words takes one header credit and 2L-1 data credits. Both counts with and
  // without the consume are formed ahead, so the consume only selects between them.
  logic [3:0]  need;
  logic [3:0]  header_ok;
  logic [3:0]  data_ok;
  logic [8:0]  header_used_sum [4];
  logic [8:0]  header_kept_sum [4];
  logic [12:0] data_used_sum [4];
  logic [12:0] data_kept_sum [4];

  assign need = {check_length, 1'b0} - 4'd1;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      logic        returned;
      logic [8:0]  header_return;
      logic [12:0] data_return;
      logic [12:0] data_left;
      returned = return_valid && (return_vc == 2'(v));
      header_return = returned ? {1'b0, return_header} : 9'd0;
      data_return = returned ? {3'd0, return_data} : 13'd0;
      data_left = {1'b0, data[v]} - {9'd0, need};
      header_ok[v] = (header[v] != 8'd0);
      data_ok[v] = (data[v] >= {8'd0, need});
      header_used_sum[v] = {1'b0, header[v]} - 9'd1 + header_return;
      header_kept_sum[v] = {1'b0, header[v]} + header_return;
      data_used_sum[v] = data_left + data_return;
      data_kept_sum[v] = {1'b0, data[v]} + data_return;
    end
  end

  assign credit_ok = header_ok[check_vc] && data_ok[check_vc];

  // UPDATE
  // A ring write of a count wins over a consume and a return of that count in the same cycle.
  function automatic logic [7:0] header_limit(logic [8:0] sum);
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  function automatic logic [11:0] data_limit(logic [12:0] sum);
    return sum[12] ? 12'hFFF : sum[11:0];
  endfunction

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int v = 0; v < 4; v++) begin
        header[v] <= '0;
        data[v] <= '0;
      end
    end else begin
      for (int v = 0; v < 4; v++) begin
        logic used;
        used = consume && (check_vc == 2'(v));
        if (credit_write && credit_write_is_header && (credit_write_vc == 2'(v))) begin
          header[v] <= credit_write_value[7:0];
        end else if (used) begin
          header[v] <= header_limit(header_used_sum[v]);
        end else begin
          header[v] <= header_limit(header_kept_sum[v]);
        end
        if (credit_write && !credit_write_is_header && (credit_write_vc == 2'(v))) begin
          data[v] <= credit_write_value;
        end else if (used) begin
          data[v] <= data_limit(data_used_sum[v]);
        end else begin
          data[v] <= data_limit(data_kept_sum[v]);
        end
      end
    end
  end

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      credit_header_count[8*v +: 8] = header[v];
      credit_data_count[12*v +: 12] = data[v];
    end
  end

  // CONSUMED BY THE FLIT BEING BUILT
  logic [3:0]  used_header [4];
  logic [11:0] used_data [4];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int v = 0; v < 4; v++) begin
        used_header[v] <= '0;
        used_data[v] <= '0;
      end
    end else begin
      for (int v = 0; v < 4; v++) begin
        logic used;
        used = consume && (check_vc == 2'(v));
        if (flit_start) begin
          used_header[v] <= {3'd0, used};
          used_data[v] <= used ? {8'd0, need} : 12'd0;
        end else if (used) begin
          used_header[v] <= used_header[v] + 4'd1;
          used_data[v] <= used_data[v] + {8'd0, need};
        end
      end
    end
  end

  // CREDIT LOG
  // The log is written in word slot 7 of a sequenced flit; a ring access takes any other cycle.
  logic [63:0] log_entry;
  logic        ring_grant;
  logic        log_enable;
  logic        log_write_enable;
  logic [7:0]  log_address;
  logic [63:0] log_write_data;
  logic [63:0] log_read_data;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      log_entry[16*v +: 16] = {used_data[v], used_header[v]};
    end
  end

  assign ring_grant = log_access_request && !log_write && !log_access_done;
  assign log_enable = log_write || ring_grant;
  assign log_write_enable = log_write || log_access_write;
  assign log_address = log_write ? log_sequence : log_access_address;
  assign log_write_data = log_write ? log_entry : log_access_write_data;

  lle_sram_256x64 u_log (
    .clock        (clock),
    .chip_enable  (log_enable),
    .write_enable (log_write_enable),
    .address      (log_address),
    .write_data   (log_write_data),
    .read_data    (log_read_data)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      log_access_done <= 1'b0;
    end else begin
      log_access_done <= ring_grant;
    end
  end

  assign log_access_read_data = log_read_data;

endmodule
