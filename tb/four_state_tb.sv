`timescale 1ns/1fs
// Four-state check of lle_top: no control output is unknown after the resets.
module four_state_tb;

  localparam real CORE_HALF = 0.4705;
  localparam real LANE_HALF = 0.49985;
  localparam real RING_HALF = 2.5;
  localparam logic [63:0] ALIGNMENT_WORD = 64'hB4A5_96C3_3C69_5A4B;
  localparam int CHECK_CYCLES_AFTER_SETUP = 300;
  localparam int RING_TIMEOUT_CYCLES = 40;
  localparam int MAX_REPORTS = 10;

  // CLOCKS
  logic core_clk = 1'b0;
  logic rx_clk0 = 1'b0;
  logic rx_clk1 = 1'b0;
  logic rx_clk2 = 1'b0;
  logic rx_clk3 = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // One lane frequency, four phases
  initial begin
    #0.10 forever #(LANE_HALF) rx_clk0 = ~rx_clk0;
  end
  initial begin
    #0.37 forever #(LANE_HALF) rx_clk1 = ~rx_clk1;
  end
  initial begin
    #0.61 forever #(LANE_HALF) rx_clk2 = ~rx_clk2;
  end
  initial begin
    #0.83 forever #(LANE_HALF) rx_clk3 = ~rx_clk3;
  end

  // INPUTS, unknown where the specification allows
  logic        core_rst_n = 1'bx;
  logic [3:0]  rx_rst_n = 'x;
  logic        ring_rst_n = 1'bx;
  logic [63:0] rx_data [4];
  logic [3:0]  rx_valid = 'x;
  logic        tx_ready = 1'bx;
  logic        cap_ready = 1'bx;
  logic [31:0] ring_in_data = 'x;
  logic        ring_in_valid = 1'bx;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = 'x;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      rx_data[lane] = 'x;
    end
  end

  // OUTPUTS
  logic [63:0]  tx_data0;
  logic [63:0]  tx_data1;
  logic [63:0]  tx_data2;
  logic [63:0]  tx_data3;
  logic         tx_valid;
  logic [255:0] cap_data;
  logic         cap_valid;
  logic         cap_last;
  logic [7:0]   cap_status;
  logic [31:0]  ring_out_data;
  logic         ring_out_valid;
  logic [15:0]  scan_out;

  lle_top u_dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk0        (rx_clk0),
    .rx_clk1        (rx_clk1),
    .rx_clk2        (rx_clk2),
    .rx_clk3        (rx_clk3),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_data0       (rx_data[0]),
    .rx_data1       (rx_data[1]),
    .rx_data2       (rx_data[2]),
    .rx_data3       (rx_data[3]),
    .rx_valid0      (rx_valid[0]),
    .rx_valid1      (rx_valid[1]),
    .rx_valid2      (rx_valid[2]),
    .rx_valid3      (rx_valid[3]),
    .tx_data0       (tx_data0),
    .tx_data1       (tx_data1),
    .tx_data2       (tx_data2),
    .tx_data3       (tx_data3),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .cap_data       (cap_data),
    .cap_valid      (cap_valid),
    .cap_last       (cap_last),
    .cap_status     (cap_status),
    .cap_ready      (cap_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // DEVICE FLITS FROM THE REFERENCE VECTORS
  logic [255:0] flit_words [0:63];
  bit           vectors_loaded = 1'b0;

  initial begin
    $readmemh("tests/cases/flit_vectors.hex", flit_words);
    vectors_loaded = 1'b1;
    for (int i = 0; i < 64; i++) begin
      if ($isunknown(flit_words[i])) begin
        vectors_loaded = 1'b0;
      end
    end
  end

  // RESETS AT THEIR MINIMUM LENGTH, ALL TOGETHER
  wire [3:0] lane_clock = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};

  bit core_released = 1'b0;
  bit ring_released = 1'b0;
  bit lanes_released = 1'b0;
  bit traffic_started = 1'b0;
  bit reset_asserted = 1'b0;

  // A lane reset lasts 16 cycles of its own clock and 16 core cycles, counted together
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    initial begin
      wait (reset_asserted);
      fork
        repeat (16) @(posedge lane_clock[lane]);
        repeat (16) @(posedge core_clk);
      join
      @(negedge lane_clock[lane]);
      rx_rst_n[lane] = 1'b1;
    end
  end

  initial begin
    wait (rx_rst_n === 4'b1111);
    lanes_released = 1'b1;
  end

  initial begin
    #2.0;
    core_rst_n = 1'b0;
    rx_rst_n = 4'b0000;
    ring_rst_n = 1'b0;
    reset_asserted = 1'b1;
    fork
      begin
        repeat (4) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_released = 1'b1;
      end
      begin
        repeat (32) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_released = 1'b1;
      end
    join
  end

  // IDLE INPUTS FROM EACH RELEASE
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_idle
    initial begin
      wait (rx_rst_n[lane] === 1'b1);
      rx_valid[lane] = 1'b0;
    end
  end

  initial begin
    wait (ring_released);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  end

  // Handshake inputs change at the falling edge, in a known pattern
  logic [15:0] ready_pattern = 16'hACE1;

  initial begin
    wait (core_released);
    forever begin
      @(negedge core_clk);
      ready_pattern = {ready_pattern[14:0], ready_pattern[15] ^ ready_pattern[13] ^ ready_pattern[12] ^ ready_pattern[10]};
      tx_ready = ready_pattern[0] | ready_pattern[3];
      cap_ready = ready_pattern[1] | ready_pattern[5];
    end
  end

  // LANE TRAFFIC
  // Lane N starts LANE_SKEW_WORDS[4N+3:4N] words late. Each round is an alignment word and
  // the eight vector flits.
  localparam logic [15:0] LANE_SKEW_WORDS = 16'h1520;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      wait (traffic_started);
      repeat (LANE_SKEW_WORDS[4*lane +: 4]) @(posedge lane_clock[lane]);
      forever begin
        @(negedge lane_clock[lane]);
        rx_valid[lane] = 1'b1;
        rx_data[lane] = ALIGNMENT_WORD;
        for (int i = 0; i < 64; i++) begin
          @(negedge lane_clock[lane]);
          rx_data[lane] = flit_words[i][64*lane +: 64];
        end
      end
    end
  end

  // RING MASTER
  // Requests in order: read ID, template 0 words 0 to 3, CREDIT_HEADER_VC0, CREDIT_DATA_VC0,
  // CONTROL with gen_enable and idle_enable
  localparam int REQUESTS = 8;
  localparam logic [4*REQUESTS-1:0] REQUEST_COMMAND = 32'h1111_1112;
  localparam logic [16*REQUESTS-1:0] REQUEST_ADDRESS =
    {16'h0001, 16'h0014, 16'h0010, 16'h1003, 16'h1002, 16'h1001, 16'h1000, 16'h0000};
  localparam logic [32*REQUESTS-1:0] REQUEST_DATA =
    {32'h0000_0005, 32'd64, 32'd8, 32'h3333_3333, 32'h2222_2222, 32'h1111_1111, 32'h0000_0002, 32'h0};

  int ring_responses = 0;
  int ring_timeouts = 0;

  task automatic ring_request(input logic [3:0] command, input logic [15:0] address,
                              input logic [31:0] data);
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {8'd0, command, 4'd0, address};
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    waited = 0;
    while (!(ring_out_valid === 1'b1) && waited < RING_TIMEOUT_CYCLES) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited == RING_TIMEOUT_CYCLES) begin
      ring_timeouts++;
    end else begin
      ring_responses++;
      @(negedge ring_clk);
    end
  endtask

  // CHECKS
  int core_checks = 0;
  int ring_checks = 0;
  int failures = 0;
  int tx_words = 0;
  int cap_words = 0;

  task automatic report(input string name, input string value);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("four-state: %s is %s at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_released) begin
      core_checks++;
      if ($isunknown(tx_valid)) report("tx_valid", $sformatf("%h", tx_valid));
      if ($isunknown(cap_valid)) report("cap_valid", $sformatf("%h", cap_valid));
      if ($isunknown(cap_last)) report("cap_last", $sformatf("%h", cap_last));
      if ($isunknown(scan_out)) report("scan_out", $sformatf("%h", scan_out));
      if (tx_valid === 1'b1) begin
        tx_words++;
        if ($isunknown({tx_data3, tx_data2, tx_data1, tx_data0})) begin
          report("tx_data", $sformatf("%h", {tx_data3, tx_data2, tx_data1, tx_data0}));
        end
      end
      if (cap_valid === 1'b1) begin
        cap_words++;
        if ($isunknown(cap_data)) report("cap_data", $sformatf("%h", cap_data));
        if ($isunknown(cap_status)) report("cap_status", $sformatf("%h", cap_status));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) report("ring_out_valid", $sformatf("%h", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) report("ring_out_data", $sformatf("%h", ring_out_data));
    end
  end

  // SEQUENCE
  initial begin
    // The ring side's copy of the core reset releases within 4 ring cycles
    wait (core_released && ring_released && lanes_released);
    repeat (8) @(posedge ring_clk);
    traffic_started = 1'b1;

    // Template 0: two words on VC0, then credits and the generator. A station that does not
    // answer gets no further requests, since the ring master keeps one outstanding.
    for (int i = 0; i < REQUESTS && ring_timeouts == 0; i++) begin
      ring_request(REQUEST_COMMAND[4*i +: 4], REQUEST_ADDRESS[16*i +: 16], REQUEST_DATA[32*i +: 32]);
    end

    repeat (CHECK_CYCLES_AFTER_SETUP) @(posedge core_clk);
    @(negedge core_clk);

    $display("four-state: %0d core and %0d ring cycles checked, %0d transmit and %0d capture words, %0d of %0d ring requests answered",
             core_checks, ring_checks, tx_words, cap_words, ring_responses, REQUESTS);

    // A data check that never ran is a failure
    if (!vectors_loaded) begin
      $display("FOUR-STATE FAIL: tests/cases/flit_vectors.hex could not be read");
    end else if (failures != 0) begin
      $display("FOUR-STATE FAIL: %0d unknown values on control outputs after reset", failures);
    end else if (ring_responses != REQUESTS) begin
      $display("FOUR-STATE FAIL: the ring station did not answer request %0d within %0d ring cycles",
               ring_responses, RING_TIMEOUT_CYCLES);
    end else if (tx_words == 0 || cap_words == 0) begin
      $display("FOUR-STATE FAIL: tx_data or cap_data was never valid, so it was not checked");
    end else begin
      $display("FOUR-STATE PASS: no control output was X or Z after reset");
    end
    $finish;
  end

endmodule
