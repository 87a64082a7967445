// Scan shift bench: every chain shifts a pseudo-random pattern from scan_in to scan_out.
`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAIN_LENGTH and CHAIN_DOMAIN of each chain, written from the chain list
  `include "scan_chains.svh"

  // CLOCKS
  // Domains 0 to 5 are core_clk, rx_clk0 to rx_clk3 and ring_clk, near 100 MHz and unrelated.
  localparam real HALF_PERIOD [6] = '{5.00, 4.85, 4.90, 4.95, 5.05, 5.15};

  logic [5:0] clocks = '0;

  for (genvar domain = 0; domain < 6; domain++) begin : g_clock
    initial begin
      #(HALF_PERIOD[domain] * (domain + 1) / 7.0);
      forever #(HALF_PERIOD[domain]) clocks[domain] = ~clocks[domain];
    end
  end

  // FUNCTIONAL INPUTS
  // They change every cycle, so that a D input that leaks into a chain shows as a miss.
  logic [63:0] rx_data [4];
  logic [3:0]  rx_valid;
  logic        tx_ready;
  logic        cap_ready;
  logic [31:0] ring_in_data;
  logic        ring_in_valid;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Held at 1 from the start, but variables, so that the simulator keeps the D logic
  logic        scan_en;
  logic        test_mode;

  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always @(negedge clocks[lane + 1]) begin
      rx_data[lane]  <= {$urandom, $urandom};
      rx_valid[lane] <= $urandom;
    end
  end

  always @(negedge clocks[0]) begin
    tx_ready  <= $urandom;
    cap_ready <= $urandom;
  end

  always @(negedge clocks[5]) begin
    ring_in_data  <= $urandom;
    ring_in_valid <= $urandom;
  end

  // DESIGN
  // test_mode and scan_en at 1, every reset inactive
  lle_top dut (
    .core_clk       (clocks[0]),
    .core_rst_n     (1'b1),
    .rx_clk0        (clocks[1]),
    .rx_clk1        (clocks[2]),
    .rx_clk2        (clocks[3]),
    .rx_clk3        (clocks[4]),
    .rx_rst_n0      (1'b1),
    .rx_rst_n1      (1'b1),
    .rx_rst_n2      (1'b1),
    .rx_rst_n3      (1'b1),
    .rx_data0       (rx_data[0]),
    .rx_data1       (rx_data[1]),
    .rx_data2       (rx_data[2]),
    .rx_data3       (rx_data[3]),
    .rx_valid0      (rx_valid[0]),
    .rx_valid1      (rx_valid[1]),
    .rx_valid2      (rx_valid[2]),
    .rx_valid3      (rx_valid[3]),
    .tx_data0       (),
    .tx_data1       (),
    .tx_data2       (),
    .tx_data3       (),
    .tx_valid       (),
    .tx_ready       (tx_ready),
    .cap_data       (),
    .cap_valid      (),
    .cap_last       (),
    .cap_status     (),
    .cap_ready      (cap_ready),
    .ring_clk       (clocks[5]),
    .ring_rst_n     (1'b1),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SHIFT AND COMPARE
  // Bit j goes to scan_in after falling edge j and is taken by the first flop on rising edge
  // j+1. Each stage inverts (SDFH has only QN), so after falling edge j scan_out shows bit j-L,
  // inverted when the chain length L is odd. Each chain shifts 2L+64 bits, so that every flop
  // has carried checked bits and the first L outputs, from the random start state, are skipped.
  int checked [16];
  int misses [16];
  bit done [16];

  for (genvar chain = 0; chain < 16; chain++) begin : g_chain
    localparam int LENGTH = CHAIN_LENGTH[chain];
    localparam int BITS = 2 * LENGTH + 64;

    bit pattern [BITS];
    int count = 0;
    logic [31:0] state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));

    always @(negedge clocks[CHAIN_DOMAIN[chain]]) begin
      if (count < BITS) begin
        if (count >= LENGTH) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[count - LENGTH] ^ LENGTH[0])) begin
            misses[chain]++;
          end
        end
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[count] = state[0];
        scan_in[chain] <= state[0];
        count++;
      end else begin
        done[chain] = 1'b1;
      end
    end
  end

  // REPORT
  int total_checked;
  int total_misses;

  initial begin
    for (int chain = 0; chain < 16; chain++) begin
      wait (done[chain]);
    end
    total_checked = 0;
    total_misses = 0;
    for (int chain = 0; chain < 16; chain++) begin
      $display("Chain %0d: length %0d, %0d bits checked, %s", chain, CHAIN_LENGTH[chain],
        checked[chain], misses[chain] == 0 && checked[chain] > CHAIN_LENGTH[chain] ? "pass" : $sformatf("FAIL, %0d misses", misses[chain]));
      total_checked += checked[chain];
      total_misses += misses[chain];
    end
    $display("Scan shift %s: 16 chains, %0d bits checked, %0d misses",
      total_misses == 0 ? "passed" : "FAILED", total_checked, total_misses);
    if (total_misses != 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

  // The longest chain needs about 1,700 cycles.
  initial begin
    #100us;
    $fatal(1, "scan shift timed out");
  end

endmodule
