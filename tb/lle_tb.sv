module lle_tb;
  import lle_tb_pkg::*;

  // DUT SIGNALS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'b0;
  wire [63:0] tx_data0;
  wire [63:0] tx_data1;
  wire [63:0] tx_data2;
  wire [63:0] tx_data3;
  wire tx_valid;
  logic tx_ready = 1'b0;
  wire [255:0] cap_data;
  wire cap_valid;
  wire cap_last;
  wire [7:0] cap_status;
  logic cap_ready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire [31:0] ring_out_data;
  wire ring_out_valid;
  wire [15:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  lle_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk0(lane[0].clock),
    .rx_clk1(lane[1].clock),
    .rx_clk2(lane[2].clock),
    .rx_clk3(lane[3].clock),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_rst_n3(rx_rst_n[3]),
    .rx_data0(lane[0].data),
    .rx_data1(lane[1].data),
    .rx_data2(lane[2].data),
    .rx_data3(lane[3].data),
    .rx_valid0(lane[0].valid),
    .rx_valid1(lane[1].valid),
    .rx_valid2(lane[2].valid),
    .rx_valid3(lane[3].valid),
    .tx_data0(tx_data0),
    .tx_data1(tx_data1),
    .tx_data2(tx_data2),
    .tx_data3(tx_data3),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .cap_data(cap_data),
    .cap_valid(cap_valid),
    .cap_last(cap_last),
    .cap_status(cap_status),
    .cap_ready(cap_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  wire [255:0] tx_word = {tx_data3, tx_data2, tx_data1, tx_data0};

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_TEMPLATE_RANGE = 16'h0003;
  localparam logic [15:0] REG_FLIT_LIMIT = 16'h0004;
  localparam logic [15:0] REG_PRBS_SEED = 16'h0005;
  localparam logic [15:0] REG_REPLAY_TIMEOUT = 16'h0006;
  localparam logic [15:0] REG_FAULT_COUNT = 16'h0007;
  localparam logic [15:0] REG_CREDIT_RETURN = 16'h0008;
  localparam logic [15:0] REG_SEQUENCE = 16'h0009;
  localparam logic [15:0] REG_CREDIT_HEADER = 16'h0010;
  localparam logic [15:0] REG_CREDIT_DATA = 16'h0014;
  localparam logic [15:0] CNT_TX_FLITS = 16'h0020;
  localparam logic [15:0] CNT_TX_IDLE_FLITS = 16'h0021;
  localparam logic [15:0] CNT_TX_REPLAYED_FLITS = 16'h0022;
  localparam logic [15:0] CNT_REPLAYS = 16'h0023;
  localparam logic [15:0] CNT_REPLAY_TIMEOUTS = 16'h0024;
  localparam logic [15:0] CNT_NAK_IGNORED = 16'h0025;
  localparam logic [15:0] CNT_ACK_IGNORED = 16'h0026;
  localparam logic [15:0] CNT_FAULTS_APPLIED = 16'h0027;
  localparam logic [15:0] CNT_TLPS_SENT = 16'h0028;
  localparam logic [15:0] CNT_TX_NAKS = 16'h0029;
  localparam logic [15:0] CNT_RX_FLITS = 16'h0030;
  localparam logic [15:0] CNT_RX_IN_ORDER = 16'h0031;
  localparam logic [15:0] CNT_RX_CRC_ERRORS = 16'h0032;
  localparam logic [15:0] CNT_RX_FEC_ERRORS = 16'h0033;
  localparam logic [15:0] CNT_RX_SEQUENCE_ERRORS = 16'h0034;
  localparam logic [15:0] CNT_RX_DUPLICATES = 16'h0035;
  localparam logic [15:0] CNT_RX_BAD = 16'h0036;
  localparam logic [15:0] CNT_CAP_DROPS = 16'h0037;
  localparam logic [15:0] CNT_REALIGNMENTS = 16'h0038;
  localparam logic [15:0] CNT_OVERFLOWS = 16'h0039;
  localparam logic [15:0] CNT_PARITY_ERRORS = 16'h003A;
  localparam logic [31:0] ID_VALUE = 32'h4C4C_4501;

  localparam logic [31:0] CTL_GEN = 32'h1;
  localparam logic [31:0] CTL_FAULT = 32'h2;
  localparam logic [31:0] CTL_IDLE = 32'h4;
  localparam logic [31:0] CTL_PRBS_LOAD = 32'h8;
  localparam logic [31:0] CTL_CLEAR = 32'h10;

  // RUN STATE
  string test_name = "";
  string test_list [$];
  int case_index = 0;
  longint case_started_ps = 0;
  bit config_done = 1'b0;
  bit failed = 1'b0;
  bit judge = 1'b0;
  real watchdog_us = 60.0;

  function automatic void fail(input string message);
    if (!failed)
      $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, message, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  // A deferred failure lets the run go on to its other checks, and still fails it at the end.
  string deferred = "";
  int deferred_count = 0;

  function automatic void fail_later(input string message);
    if (deferred_count == 0)
      deferred = message;
    deferred_count++;
    $display("[%0.3f ns] mismatch: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + int'(random64() % span);
  endfunction

  function automatic logic [255:0] random_word();
    return {random64(), random64(), random64(), random64()};
  endfunction

  // TIME
  // $realtime is read into a variable first, since Verilator takes it inside a product as whole time units.
  function automatic longint now_ps();
    realtime moment;
    moment = $realtime;
    return longint'(moment * 1000.0);
  endfunction

  task automatic wait_until_ps(input longint target);
    longint delta;
    delta = target - now_ps();
    if (delta > 0)
      #(real'(delta) / 1000.0);
  endtask

  task automatic wait_ns(input real amount);
    #(amount);
  endtask

  // CLOCKS
  real period_ns = 0.941;
  longint core_period = 941;
  longint core_half = 470;
  longint core_t0 = 470;
  longint cycle = 0;
  real rx_period = 999.7;
  longint lane_t0 = 300;
  longint lane_skew [4] = '{0, 0, 0, 0};
  real ring_period = 5000.0;
  longint ring_t0 = 1733;
  longint ring_cycle = 0;

  function automatic longint core_index_after(input longint t);
    if (t < core_t0)
      return 0;
    return (t - core_t0) / core_period + 1;
  endfunction

  function automatic longint core_edge_time(input longint index);
    return core_t0 + index * core_period;
  endfunction

  function automatic longint ring_edge_time(input longint index);
    return ring_t0 + longint'(real'(index) * ring_period);
  endfunction

  function automatic longint lane_edge_time(input int lane, input longint index);
    return lane_t0 + lane_skew[lane] + longint'(real'(index) * rx_period);
  endfunction

  function automatic longint slot_time_first(input longint slot);
    longint value;
    value = lane_edge_time(0, slot);
    for (int n = 1; n < 4; n++)
      if (lane_edge_time(n, slot) < value)
        value = lane_edge_time(n, slot);
    return value;
  endfunction

  function automatic longint slot_time_last(input longint slot);
    longint value;
    value = lane_edge_time(0, slot);
    for (int n = 1; n < 4; n++)
      if (lane_edge_time(n, slot) > value)
        value = lane_edge_time(n, slot);
    return value;
  endfunction

  initial begin
    wait (config_done);
    forever begin
      #(real'(core_half) / 1000.0) core_clk = 1'b1;
      #(real'(core_period - core_half) / 1000.0) core_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // outputs are judged from the second edge of a reset, since its flops clear synchronously
  int core_low_edges = 0;
  int ring_low_edges = 0;

  always @(posedge core_clk)
    core_low_edges <= core_rst_n ? 0 : core_low_edges + 1;

  always @(posedge ring_clk)
    ring_low_edges <= ring_rst_n ? 0 : ring_low_edges + 1;

  initial begin
    longint index;
    longint edge_time;
    wait (config_done);
    index = 0;
    forever begin
      edge_time = ring_edge_time(index);
      wait_until_ps(edge_time - longint'(ring_period / 2.0));
      ring_clk = 1'b0;
      wait_until_ps(edge_time);
      ring_clk = 1'b1;
      index++;
    end
  end

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // LANES
  // Lane n samples device slot j at its rising edge j, so skew is a shift of that lane's clock.
  localparam int SLOTS = 4096;
  logic [255:0] slot_word [SLOTS];
  bit slot_valid [SLOTS];
  int slot_flit [SLOTS];
  int slot_index [SLOTS];
  longint slot_made = -1;
  longint lane_edge_index [4] = '{-1, -1, -1, -1};
  longint lane_kill_from [4] = '{-1, -1, -1, -1};
  longint lane_kill_to [4] = '{-1, -1, -1, -1};
  longint lane_extra_slot [4] = '{-1, -1, -1, -1};

  function automatic longint lane_next_index(input int lane, input longint index, input longint last_rise);
    longint next;
    next = index;
    while (lane_edge_time(lane, next) < last_rise + longint'(rx_period - 0.5))
      next++;
    return next;
  endfunction

  longint lane_drive_slot [4] = '{0, 0, 0, 0};

  for (genvar n = 0; n < 4; n++) begin : lane
    logic clock = 1'b0;
    logic [63:0] data = '0;
    logic valid = 1'b0;

    initial begin
      longint index;
      longint edge_time;
      longint last_rise;
      wait (config_done);
      index = 0;
      last_rise = -1000000;
      forever begin
        index = lane_next_index(n, index, last_rise);
        edge_time = lane_edge_time(n, index);
        wait_until_ps(edge_time - longint'(rx_period / 2.0));
        clock = 1'b0;
        wait_until_ps(edge_time);
        lane_edge_index[n] = index;
        lane_drive_slot[n] = lane_next_index(n, index + 1, edge_time);
        last_rise = edge_time;
        clock = 1'b1;
        index = lane_drive_slot[n];
      end
    end

    // the word for the next edge, driven after this one
    always @(posedge clock) begin
      longint next;
      int position;
      next = lane_drive_slot[n];
      ensure_slots(next);
      position = int'(next % SLOTS);
      if (lane_extra_slot[n] == next) begin
        data <= ALIGN_WORD;
        valid <= 1'b1;
      end else if (next >= lane_kill_from[n] && next <= lane_kill_to[n]) begin
        data <= ALIGN_WORD;
        valid <= 1'b0;
      end else begin
        data <= slot_word[position][64*n +: 64];
        valid <= slot_valid[position];
      end
    end
  end

  wire [3:0] rx_clk = {lane[3].clock, lane[2].clock, lane[1].clock, lane[0].clock};

  // SCOREBOARD STATE
  // A window is opened at each bench event that must flush the lanes; flits may be lost in it.
  int sb_next = 0;
  bit sb_window = 1'b1;
  int sb_release = -1;
  bit sb_strict = 1'b0;
  int sb_bad_left = 1;
  int sb_lost = 0;
  longint sb_arm_slot = -1;
  int sb_captured = 0;
  string sb_context = "";

  // While the device sends only good flits, a CRC or FEC error on cap_data is a failure. With
  // sb_bad_free, the window takes any number of cut or bad flits and leaves their words unchecked.
  bit sb_good_only = 1'b0;
  bit sb_bad_free = 1'b0;
  logic [7:0] sb_recent [$];

  // TEMPLATE AND CREDIT MODEL
  logic [127:0] template_table [256];
  int template_first = 0;
  int template_last = 0;
  int template_next = 0;
  int template_restart_at [$];
  longint gen_cleared_ps = -1;
  longint gen_set_ps = -1;
  int our_seq_high = -1;
  logic [30:0] prbs_state = '0;
  int credit_init_header [4] = '{0, 0, 0, 0};
  int credit_init_data [4] = '{0, 0, 0, 0};
  int credit_used_header [4] = '{0, 0, 0, 0};
  int credit_used_data [4] = '{0, 0, 0, 0};
  int credit_sent_header [4] = '{0, 0, 0, 0};
  int credit_sent_data [4] = '{0, 0, 0, 0};
  longint confirm_time [$];
  int confirm_vc [$];
  int confirm_header [$];
  int confirm_data [$];
  bit credit_exact = 1'b0;
  bit credit_lower = 1'b0;
  longint credit_quiet_until = 0;
  int tlps_seen = 0;
  int tlps_on_vc [4] = '{0, 0, 0, 0};
  logic [63:0] credit_log_expected [256];
  longint tlp_cycle [$];
  int tlp_vc [$];

  // DEVICE TRANSMITTER
  // The run of reset_alone, lane_reset_skew, core_reset_sweep, core_order_sweep and identical_idle_core_sweep
  // sends about 17,600 device flits.
  localparam int DEV_MAX = 20480;
  localparam int REQ_NEW = 0;
  localparam int REQ_IDLE = 1;
  localparam int REQ_RESEND = 2;
  localparam int CORRUPT_NONE = 0;
  localparam int CORRUPT_DATA = 1;
  localparam int CORRUPT_CRC = 2;
  localparam int CORRUPT_FEC = 3;
  localparam int CORRUPT_BURST = 4;
  localparam int ACK_NOW = 0;
  localparam int ACK_BOUND = 1;
  localparam int ACK_FROZEN = 2;

  typedef struct packed {
    int kind;
    int resend;
    longint at_slot;
    int corrupt;
    bit ack_set;
    bit ack_valid;
    logic [7:0] ack_seq;
    bit nak_set;
    bit nak_valid;
    logic [7:0] nak_seq;
    bit nak_outside;
    bit credit_set;
    bit credit_valid;
    logic [1:0] credit_vc;
    logic [7:0] credit_header;
    logic [9:0] credit_data;
  } dev_request_t;

  flit_t dev_flit [DEV_MAX];
  int dev_kind [DEV_MAX];
  int dev_abs [DEV_MAX];
  bit dev_crc_ok [DEV_MAX];
  bit dev_fec_ok [DEV_MAX];
  bit dev_nak_outside [DEV_MAX];
  bit dev_align_inside [DEV_MAX];
  bit dev_burst [DEV_MAX];
  longint dev_slot0 [DEV_MAX];
  longint dev_slot7 [DEV_MAX];
  longint dev_t7_first [DEV_MAX];
  longint dev_t7_last [DEV_MAX];
  int dev_count = 0;
  flit_t dev_store [256];

  int dev_cur = -1;
  int dev_cur_word = 0;
  flit_t dev_cur_base = '0;
  flit_t dev_cur_mask = '0;
  dev_request_t dev_cur_request;
  bit dev_cur_inserted = 1'b0;
  dev_request_t manual_queue [$];

  bit dev_auto = 1'b0;
  bit dev_pause = 1'b0;
  bit dev_seq_enable = 1'b1;
  bit dev_idle_enable = 1'b1;
  bit dev_idle_blank = 1'b0;
  bit dev_filler_align = 1'b0;
  int dev_ack_mode = ACK_NOW;
  bit dev_frozen_valid = 1'b0;
  logic [7:0] dev_frozen_ack = '0;
  bit dev_return_credits = 1'b0;
  int dev_align_every = 0;
  int dev_align_burst = 2;
  int dev_since_align = 0;
  int dev_align_pending = 0;
  int dev_window = 100;
  int dev_seq_stop = -1;
  int dev_corrupt_abs = -1;
  bit dev_corrupt_next_nak = 1'b0;
  flit_t dev_burst_mask = '0;
  int dev_insert_align_flit = -1;
  int dev_new_count = 0;
  int dev_oldest = 0;
  bit dev_replay_active = 1'b0;
  int dev_replay_next = 0;
  int dev_return_header [4] = '{0, 0, 0, 0};
  int dev_return_data [4] = '{0, 0, 0, 0};
  longint dev_align_at = -1;
  longint align_slot_last = -1;
  int dev_fixed_returns = 0;
  int dev_fixed_vc = 0;
  int dev_fixed_header = 0;
  int dev_fixed_data = 0;

  // device view of our flits, kept here because the device's ACK and NAK fields come from it
  int rx_expected = 0;
  int rx_nak_state = 0;
  bit rx_ever = 1'b0;
  int accept_abs [$];
  longint accept_t0 [$];
  int delayed_ack = -1;
  longint ack_bound = 948700;
  longint dev_bound_next = -1;
  longint ack_lag_min = 64'h7FFF_FFFF_FFFF_FFFF;
  longint ack_lag_max = 0;
  longint ack_lag_from = 0;

  function automatic dev_request_t request_of(input int kind);
    dev_request_t request;
    request = '0;
    request.kind = kind;
    request.at_slot = -1;
    return request;
  endfunction

  function automatic flit_t random_payload();
    flit_t flit;
    flit = '0;
    for (int w = 0; w < 7; w++)
      flit[256*w +: 256] = random_word();
    flit[256*7 +: 96] = random_word();
    for (int w = 0; w < 8; w++)
      for (int n = 0; n < 4; n++)
        if (flit[256*w + 64*n +: 64] == ALIGN_WORD)
          flit[256*w + 64*n] = ~flit[256*w + 64*n];
    return flit;
  endfunction

  // absolute number with these low 8 bits in [low, high], or -1
  function automatic int abs_in(input logic [7:0] value, input int low, input int high);
    int candidate;
    if (high < low)
      return -1;
    candidate = low + seq_distance(8'(low), value);
    return (candidate <= high) ? candidate : -1;
  endfunction

  function automatic void note_align(input longint slot);
    align_slot_last = slot;
    if (sb_window && sb_release < 0 && slot > sb_arm_slot)
      sb_release = dev_count;
  endfunction

  function automatic void dev_start(input dev_request_t request);
    int f;
    flit_t base;
    int number;
    f = dev_count;
    if (f >= DEV_MAX)
      fail("device flit table full");
    dev_count++;
    base = '0;
    number = -1;
    case (request.kind)
      REQ_NEW: begin
        number = dev_new_count;
        dev_new_count++;
        base = random_payload();
        base[DLP_BIT] = 1'b0;
        base[DLP_BIT+1 +: 8] = 8'(number);
        dev_store[number % 256] = base;
        if (number == dev_corrupt_abs)
          request.corrupt = CORRUPT_DATA;
      end
      REQ_RESEND: begin
        number = request.resend;
        base = dev_store[number % 256];
      end
      default: begin
        base = dev_idle_blank ? '0 : random_payload();
        base[DLP_BIT] = 1'b1;
      end
    endcase
    dev_kind[f] = request.kind;
    dev_abs[f] = number;
    dev_nak_outside[f] = request.nak_outside;
    dev_align_inside[f] = 1'b0;
    dev_burst[f] = 1'b0;
    dev_cur = f;
    dev_cur_word = 0;
    dev_cur_base = base;
    dev_cur_mask = '0;
    dev_cur_inserted = 1'b0;
    if (request.corrupt == CORRUPT_DATA)
      dev_cur_mask[256*3 + 77] = 1'b1;
    dev_cur_request = request;
    dev_since_align++;
  endfunction

  function automatic bit dev_try_start(input longint slot);
    dev_request_t request;
    if (manual_queue.size() > 0) begin
      request = manual_queue[0];
      if (request.at_slot >= 0 && slot < request.at_slot)
        return 1'b0;
      if (request.at_slot >= 0 && slot > request.at_slot)
        fail($sformatf("device flit planned for slot %0d could only start at %0d", request.at_slot, slot));
      void'(manual_queue.pop_front());
      dev_start(request);
      return 1'b1;
    end
    if (!dev_auto || dev_pause)
      return 1'b0;
    if (dev_replay_active && dev_replay_next >= dev_new_count)
      dev_replay_active = 1'b0;
    if (dev_replay_active) begin
      request = request_of(REQ_RESEND);
      request.resend = dev_replay_next;
      dev_replay_next++;
      dev_start(request);
      return 1'b1;
    end
    if (dev_seq_enable && (dev_new_count - dev_oldest) < dev_window && (dev_seq_stop < 0 || dev_new_count < dev_seq_stop)) begin
      dev_start(request_of(REQ_NEW));
      return 1'b1;
    end
    if (dev_idle_enable) begin
      request = request_of(REQ_IDLE);

      // identical idle flits carry no valid ACK, NAK or credit field
      if (dev_idle_blank) begin
        request.ack_set = 1'b1;
        request.nak_set = 1'b1;
        request.credit_set = 1'b1;
      end
      dev_start(request);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void dev_finish(input longint slot);
    int f;
    flit_t flit;
    dev_request_t request;
    bit ack_valid;
    logic [7:0] ack_seq;
    bit nak_valid;
    logic [7:0] nak_seq;
    bit credit_valid;
    logic [1:0] credit_vc;
    int credit_header;
    int credit_data;
    int best;
    longint first_time;
    f = dev_cur;
    request = dev_cur_request;
    first_time = slot_time_first(slot);

    // ACK
    ack_valid = 1'b0;
    ack_seq = '0;
    case (dev_ack_mode)
      ACK_NOW: begin
        ack_valid = rx_ever;
        ack_seq = 8'(rx_expected - 1);
      end
      ACK_BOUND: begin
        // this flit acknowledges every flit of ours whose bound falls before the next device word 7
        if (dev_bound_next >= 0 && slot != dev_bound_next)
          fail($sformatf("device word 7 in slot %0d, %0d planned; the workload's ACKs would miss the bound", slot, dev_bound_next));
        dev_bound_next = slot + 8;
        while (accept_abs.size() > 0 && accept_t0[0] + ack_bound < slot_time_last(slot + 8)) begin
          if (accept_t0[0] >= ack_lag_from) begin
            if (slot_time_last(slot) - accept_t0[0] < ack_lag_min)
              ack_lag_min = slot_time_last(slot) - accept_t0[0];
            if (slot_time_last(slot) - accept_t0[0] > ack_lag_max)
              ack_lag_max = slot_time_last(slot) - accept_t0[0];
          end
          delayed_ack = accept_abs.pop_front();
          void'(accept_t0.pop_front());
        end
        ack_valid = (delayed_ack >= 0);
        ack_seq = 8'(delayed_ack);
      end
      default: begin
        ack_valid = dev_frozen_valid;
        ack_seq = dev_frozen_ack;
      end
    endcase
    if (request.ack_set) begin
      ack_valid = request.ack_valid;
      ack_seq = request.ack_seq;
    end

    // NAK
    nak_valid = 1'b0;
    nak_seq = '0;
    if (request.nak_set) begin
      nak_valid = request.nak_valid;
      nak_seq = request.nak_seq;
    end else if (rx_nak_state == 1) begin
      nak_valid = 1'b1;
      nak_seq = 8'(rx_expected);
      rx_nak_state = 2;
    end

    // CREDIT RETURN
    credit_valid = 1'b0;
    credit_vc = '0;
    credit_header = 0;
    credit_data = 0;
    if (request.credit_set) begin
      credit_valid = request.credit_valid;
      credit_vc = request.credit_vc;
      credit_header = int'(request.credit_header);
      credit_data = int'(request.credit_data);
    end else if (dev_fixed_returns > 0) begin
      dev_fixed_returns--;
      credit_valid = 1'b1;
      credit_vc = 2'(dev_fixed_vc);
      credit_header = dev_fixed_header;
      credit_data = dev_fixed_data;
    end else if (dev_return_credits) begin
      best = 0;
      for (int vc = 1; vc < 4; vc++)
        if (dev_return_header[vc] + dev_return_data[vc] > dev_return_header[best] + dev_return_data[best])
          best = vc;
      if (dev_return_header[best] + dev_return_data[best] > 0) begin
        credit_valid = 1'b1;
        credit_vc = 2'(best);
        credit_header = (dev_return_header[best] > 255) ? 255 : dev_return_header[best];
        credit_data = (dev_return_data[best] > 1023) ? 1023 : dev_return_data[best];
        dev_return_header[best] -= credit_header;
        dev_return_data[best] -= credit_data;
      end
    end

    flit = dev_cur_base;
    flit[DLP_BIT+9] = ack_valid;
    flit[DLP_BIT+10 +: 8] = ack_seq;
    flit[DLP_BIT+18] = nak_valid;
    flit[DLP_BIT+19 +: 8] = nak_seq;
    flit[DLP_BIT+27] = credit_valid;
    flit[DLP_BIT+28 +: 2] = credit_vc;
    flit[DLP_BIT+30 +: 8] = 8'(credit_header);
    flit[DLP_BIT+38 +: 10] = 10'(credit_data);
    flit = seal(flit);
    if (request.corrupt == CORRUPT_CRC)
      dev_cur_mask[CRC_BIT + 5] = 1'b1;
    if (request.corrupt == CORRUPT_FEC)
      dev_cur_mask[FEC_BIT + 7] = 1'b1;
    if (dev_corrupt_next_nak && nak_valid) begin
      dev_cur_mask[CRC_BIT + 9] = 1'b1;
      dev_corrupt_next_nak = 1'b0;
    end
    flit = flit ^ dev_cur_mask;

    // a burst in word 7 with the FEC made good again, so that only the CRC sees it
    if (request.corrupt == CORRUPT_BURST) begin
      flit = flit ^ dev_burst_mask;
      flit[FEC_BIT +: 48] = flit_fec(flit);
      dev_burst[f] = 1'b1;
    end
    dev_flit[f] = flit;
    dev_crc_ok[f] = crc_good(flit);
    dev_fec_ok[f] = fec_good(flit);
    if (credit_valid && dev_crc_ok[f] && dev_fec_ok[f]) begin
      credit_sent_header[credit_vc] += credit_header;
      credit_sent_data[credit_vc] += credit_data;
    end
    dev_slot7[f] = slot;
    dev_t7_first[f] = first_time;
    dev_t7_last[f] = slot_time_last(slot);
  endfunction

  function automatic void gen_slot(input longint slot);
    int position;
    position = int'(slot % SLOTS);
    slot_valid[position] = 1'b0;
    slot_word[position] = {4{ALIGN_WORD}};
    slot_flit[position] = -1;
    if (dev_cur < 0 && slot == dev_align_at) begin
      slot_valid[position] = 1'b1;
      note_align(slot);
      dev_pause = 1'b0;
      return;
    end
    if (dev_cur < 0) begin
      if (dev_align_pending == 0 && dev_auto && !dev_pause && manual_queue.size() == 0
          && dev_align_every > 0 && dev_since_align >= dev_align_every) begin
        dev_align_pending = dev_align_burst;
        dev_since_align = 0;
      end
      if (dev_align_pending > 0) begin
        dev_align_pending--;
        slot_valid[position] = 1'b1;
        note_align(slot);
        return;
      end
      if (!dev_try_start(slot)) begin
        if (dev_filler_align) begin
          slot_valid[position] = 1'b1;
          note_align(slot);
        end
        return;
      end
    end

    // alignment word within a flit, after word 3
    if (dev_cur == dev_insert_align_flit && dev_cur_word == 4 && !dev_cur_inserted) begin
      dev_cur_inserted = 1'b1;
      dev_align_inside[dev_cur] = 1'b1;
      mf_armed = 1'b1;
      mf_from_flit = dev_cur;
      slot_valid[position] = 1'b1;
      note_align(slot);
      return;
    end

    slot_valid[position] = 1'b1;
    slot_flit[position] = dev_cur;
    slot_index[position] = dev_cur_word;
    if (dev_cur_word == 0)
      dev_slot0[dev_cur] = slot;
    if (dev_cur_word == 7) begin
      dev_finish(slot);
      slot_word[position] = word_of(dev_flit[dev_cur], 7);
      dev_cur = -1;
    end else begin
      slot_word[position] = word_of(dev_cur_base ^ dev_cur_mask, dev_cur_word);
      dev_cur_word++;
    end
  endfunction

  function automatic void ensure_slots(input longint slot);
    while (slot_made < slot) begin
      slot_made++;
      gen_slot(slot_made);
    end
  endfunction

  // device reaction to the ACK and NAK fields of a good flit of ours
  function automatic void dev_take_dlp(input logic [47:0] dlp);
    int number;
    if (dlp[9]) begin
      number = abs_in(dlp[17:10], dev_oldest - 1, dev_new_count - 1);
      if (number >= 0)
        dev_oldest = number + 1;
    end
    if (dlp[18]) begin
      number = abs_in(dlp[26:19], dev_oldest, dev_new_count - 1);
      if (number >= 0) begin
        dev_oldest = number;
        dev_replay_active = 1'b1;
        dev_replay_next = number;
      end else if (dlp[26:19] == 8'(dev_new_count)) begin
        dev_oldest = dev_new_count;
      end
    end
  endfunction

  // link restart of the device after a core reset of ours
  function automatic void dev_restart();
    dev_new_count = 0;
    dev_oldest = 0;
    dev_replay_active = 1'b0;
    dev_replay_next = 0;
    rx_expected = 0;
    rx_nak_state = 0;
    rx_ever = 1'b0;
    our_seq_high = -1;
    template_restart_at.delete();
    accept_abs.delete();
    accept_t0.delete();
    delayed_ack = -1;
    dev_bound_next = -1;
    for (int vc = 0; vc < 4; vc++) begin
      dev_return_header[vc] = 0;
      dev_return_data[vc] = 0;
    end
  endfunction


  // counts start again after every ring write of the counts
  function automatic void credit_model_set(input int vc, input int header, input int data);
    credit_init_header[vc] = header;
    credit_init_data[vc] = data;
    credit_used_header[vc] = 0;
    credit_used_data[vc] = 0;
    credit_sent_header[vc] = 0;
    credit_sent_data[vc] = 0;
    for (int i = confirm_vc.size() - 1; i >= 0; i--)
      if (confirm_vc[i] == vc) begin
        confirm_time.delete(i);
        confirm_vc.delete(i);
        confirm_header.delete(i);
        confirm_data.delete(i);
      end
  endfunction

  function automatic int credit_confirmed(input int vc, input bit is_header, input longint time_limit);
    int total;
    total = 0;
    for (int i = 0; i < confirm_vc.size(); i++)
      if (confirm_vc[i] == vc && confirm_time[i] <= time_limit)
        total += is_header ? confirm_header[i] : confirm_data[i];
    return total;
  endfunction

  // TLP area of a flit of ours accepted in order, against the templates, the credits and the PRBS
  function automatic void tlp_check(input flit_t flit, input int number, input longint word_cycle [8]);
    logic [255:0] word;
    logic [255:0] expected;
    logic [127:0] template_value;
    int remaining;
    int length;
    int vc;
    int need;
    bit fits;
    int avail_header;
    int avail_data;
    longint time_limit;
    logic [63:0] log_entry;
    remaining = 0;
    log_entry = '0;

    // gen_enable set to 1 starts the templates again at first, from the next flit built
    while (template_restart_at.size() > 0 && number >= template_restart_at[0]) begin
      template_next = template_first;
      void'(template_restart_at.pop_front());
    end
    for (int w = 0; w < 7; w++) begin
      word = flit[256*w +: 256];
      if (remaining > 0) begin
        expected = prbs_next(prbs_state);
        if (word != expected)
          fail($sformatf("flit %0d word %0d: TLP payload %h, PRBS gives %h", number, w, word, expected));
        remaining--;
        continue;
      end
      template_value = template_table[template_next];
      length = (template_value[2:0] == 3'd0) ? 1 : int'(template_value[2:0]);
      vc = int'(template_value[4:3]);
      need = 2 * length - 1;
      fits = (w + length <= 7);
      if (credit_exact) begin
        avail_header = credit_init_header[vc] + credit_confirmed(vc, 1'b1, 64'h7FFF_FFFF_FFFF_FFFF) - credit_used_header[vc];
        avail_data = credit_init_data[vc] + credit_confirmed(vc, 1'b0, 64'h7FFF_FFFF_FFFF_FFFF) - credit_used_data[vc];
      end else begin
        time_limit = core_edge_time(word_cycle[w]) - 40 * core_period;
        avail_header = credit_init_header[vc] + credit_confirmed(vc, 1'b1, time_limit) - credit_used_header[vc];
        avail_data = credit_init_data[vc] + credit_confirmed(vc, 1'b0, time_limit) - credit_used_data[vc];
      end
      // Clearing gen_enable stops TLP starts at once, and the rest of the flit in progress is zero.
      if (word == '0 && gen_cleared_ps >= 0 && core_edge_time(word_cycle[w]) >= gen_cleared_ps
          && (gen_set_ps < gen_cleared_ps || core_edge_time(word_cycle[w]) < gen_set_ps))
        continue;
      if (word == '0) begin
        if (fits && avail_header >= 1 && avail_data >= need
            && (credit_exact || (credit_lower && now_ps() > credit_quiet_until)))
          fail_later($sformatf("flit %0d word %0d empty, but template %0d (VC%0d, %0d words) fits and has %0d/%0d credits%s",
                         number, w, template_next, vc, length, avail_header, avail_data,
                         (gen_cleared_ps >= 0 && core_edge_time(word_cycle[w]) - gen_cleared_ps < 200000)
                           ? $sformatf(", %0d ps after the ring write clearing gen_enable was sent", core_edge_time(word_cycle[w]) - gen_cleared_ps)
                           : string'("")));
        continue;
      end
      if (word[127:0] != template_value) begin
        int found;
        found = -1;
        for (int t = template_first; t <= template_last && found < 0; t++)
          if (template_table[t] == word[127:0])
            found = t;
        if (found < 0)
          fail($sformatf("flit %0d word %0d holds %h, which is no template; the next template %0d is %h",
                         number, w, word[127:0], template_next, template_value));
        fail_later($sformatf("flit %0d word %0d starts template %0d, the next template in order is %0d", number, w, found, template_next));
        template_next = found;
        template_value = template_table[found];
        length = (template_value[2:0] == 3'd0) ? 1 : int'(template_value[2:0]);
        vc = int'(template_value[4:3]);
        need = 2 * length - 1;
        fits = (w + length <= 7);
      end
      expected = prbs_next(prbs_state);
      if (word[255:128] != expected[255:128])
        fail($sformatf("flit %0d word %0d: header PRBS half %h, expected %h", number, w, word[255:128], expected[255:128]));
      if (!fits)
        fail($sformatf("flit %0d: TLP of %0d words started in slot %0d", number, length, w));
      if (credit_exact && (avail_header < 1 || avail_data < need))
        fail($sformatf("flit %0d word %0d: TLP on VC%0d started with %0d/%0d credits", number, w, vc, avail_header, avail_data));
      credit_used_header[vc] += 1;
      credit_used_data[vc] += need;
      if (credit_used_header[vc] > credit_init_header[vc] + credit_sent_header[vc]
          || credit_used_data[vc] > credit_init_data[vc] + credit_sent_data[vc])
        fail($sformatf("flit %0d: VC%0d used %0d/%0d credits of %0d/%0d given", number, vc,
                       credit_used_header[vc], credit_used_data[vc],
                       credit_init_header[vc] + credit_sent_header[vc], credit_init_data[vc] + credit_sent_data[vc]));
      log_entry[16*vc +: 4] = log_entry[16*vc +: 4] + 4'd1;
      log_entry[16*vc+4 +: 12] = log_entry[16*vc+4 +: 12] + 12'(need);
      tlps_seen++;
      tlps_on_vc[vc]++;
      tlp_cycle.push_back(word_cycle[w]);
      tlp_vc.push_back(vc);
      if (dev_return_credits) begin
        dev_return_header[vc] += 1;
        dev_return_data[vc] += need;
      end
      remaining = length - 1;
      template_next = (template_next == template_last) ? template_first : template_next + 1;
    end
    if (flit[256*7 +: 96] != '0)
      fail($sformatf("flit %0d: TLP bytes 224 to 235 are %h, not zero", number, flit[256*7 +: 96]));
    credit_log_expected[number % 256] = log_entry;
  endfunction

  // BLOCK RECEIVER MODEL
  int m_expected = 0;
  int m_nak_state = 0;
  bit m_ever = 1'b0;
  int m_rx_flits = 0;
  int m_in_order = 0;
  int m_crc = 0;
  int m_fec = 0;
  int m_sequence = 0;
  int m_duplicates = 0;
  int m_bad = 0;
  int m_drops = 0;
  int m_naks_used = 0;
  int m_naks_outside = 0;
  longint history_time [$];
  int history_kind [$];
  int history_value [$];
  localparam int HISTORY_EXPECTED = 0;
  localparam int HISTORY_NAK = 1;
  localparam int HISTORY_RESET = 2;

  function automatic void history_add(input longint stamp, input int kind, input int value);
    history_time.push_back(stamp);
    history_kind.push_back(kind);
    history_value.push_back(value);
  endfunction

  function automatic void model_nak(input longint stamp);
    if (m_nak_state == 0) begin
      m_nak_state = 1;
      history_add(stamp, HISTORY_NAK, m_expected);
    end
  endfunction

  function automatic void model_reset(input longint stamp);
    m_expected = 0;
    m_nak_state = 0;
    m_ever = 1'b0;
    m_rx_flits = 0;
    m_in_order = 0;
    m_crc = 0;
    m_fec = 0;
    m_sequence = 0;
    m_duplicates = 0;
    m_bad = 0;
    m_drops = 0;
    m_naks_used = 0;
    m_naks_outside = 0;
    history_add(stamp, HISTORY_RESET, 0);
  endfunction

  // status the block must give device flit f, and the model's state after it
  function automatic logic [7:0] model_receive(input int f);
    logic [7:0] status;
    logic [47:0] dlp;
    logic [7:0] seq;
    bit good;
    status = '0;
    good = dev_crc_ok[f] && dev_fec_ok[f];
    status[0] = !dev_crc_ok[f];
    status[1] = !dev_fec_ok[f];
    m_rx_flits++;
    if (!dev_crc_ok[f])
      m_crc++;
    if (!dev_fec_ok[f])
      m_fec++;
    if (!good) begin
      model_nak(dev_t7_last[f]);
      return status;
    end
    dlp = dlp_of(dev_flit[f]);
    seq = dlp[8:1];
    if (dlp[0]) begin
      status[5] = 1'b1;
    end else if (seq == 8'(m_expected)) begin
      status[7] = 1'b1;
      m_expected++;
      m_in_order++;
      m_nak_state = 0;
      m_ever = 1'b1;
      history_add(dev_t7_last[f], HISTORY_EXPECTED, m_expected);
    end else if (seq_distance(seq, 8'(m_expected)) >= 1 && seq_distance(seq, 8'(m_expected)) <= 128) begin
      status[3] = 1'b1;
      m_duplicates++;
    end else begin
      status[2] = 1'b1;
      m_sequence++;
      model_nak(dev_t7_last[f]);
    end
    if (dlp[18]) begin
      if (dev_nak_outside[f])
        m_naks_outside++;
      else
        m_naks_used++;
    end
    if (dlp[27]) begin
      confirm_time.push_back(now_ps());
      confirm_vc.push_back(int'(dlp[29:28]));
      confirm_header.push_back(int'(dlp[37:30]));
      confirm_data.push_back(int'(dlp[47:38]));
    end
    return status;
  endfunction

  function automatic void sb_open(input bit strict, input int bad_allowed);
    sb_window = 1'b1;
    sb_release = -1;
    sb_strict = strict;
    sb_bad_left = bad_allowed;
  endfunction

  // device flit that shares the most lane words with the first words of a captured flit
  function automatic void note_closest(input flit_t flit, input int words);
    int best;
    int best_same;
    int same;
    string lanes;
    best = -1;
    best_same = -1;
    for (int f = 0; f < dev_count; f++) begin
      same = 0;
      for (int k = 0; k < 4 * words; k++)
        same += (flit[64*k +: 64] == dev_flit[f][64*k +: 64]);
      if (same > best_same) begin
        best_same = same;
        best = f;
      end
    end
    lanes = "";
    for (int k = 0; k < 4 * words; k++)
      if (best >= 0 && flit[64*k +: 64] != dev_flit[best][64*k +: 64])
        lanes = {lanes, $sformatf(" w%0dl%0d", k / 4, k % 4)};
    note($sformatf("closest device flit %0d shares %0d of %0d lane words; differing:%s", best, best_same, 4 * words, lanes));
  endfunction

  // a flit cut short by a flush: the words so far of a device flit, then a zero word with status bit 4
  function automatic void sb_take_cut(input flit_t flit, input int count, input logic [7:0] status);
    int found;
    bit same;
    if (flit[256*(count-1) +: 256] != '0)
      fail_later($sformatf("cap_last on word %0d, which is not zero, of a flit marked bad", count - 1));
    if (!status[4])
      fail_later($sformatf("cap_last on word %0d of a flit without status bit 4 (cap_status %h)", count - 1, status));
    if ((status & 8'hAC) != 8'h00)
      fail_later($sformatf("flit cut short after %0d words with cap_status %h", count - 1, status));
    if (count < 2)
      fail_later("a flit cut short with no word received");
    if (sb_window && sb_bad_free) begin
      m_rx_flits++;
      m_bad++;
      model_nak(now_ps() - 10000);
      return;
    end
    if (!sb_window || sb_bad_left <= 0)
      fail($sformatf("flit cut short after %0d words (cap_status %h) with no flush cause", count - 1, status));
    sb_bad_left--;
    found = -1;
    for (int f = sb_next; f < dev_count && f < sb_next + 8 && found < 0; f++) begin
      same = 1'b1;
      for (int w = 0; w < count - 1; w++)
        if (flit[256*w +: 256] != dev_flit[f][256*w +: 256])
          same = 1'b0;
      if (same)
        found = f;
    end
    if (found < 0) begin
      note_closest(flit, count - 1);
      fail_later($sformatf("the %0d words of a flit cut short are no start of device flits %0d to %0d", count - 1, sb_next, sb_next + 7));
    end else
      sb_next = found + 1;
    m_rx_flits++;
    m_bad++;
    model_nak(now_ps() - 10000);
  endfunction

  // RECEIVE FRAMING MODEL
  // After an alignment word on all four lanes inside a flit, the block takes the next word as word 0. Its flits
  // are then cut from the device's word stream until the next alignment word between device flits cuts the
  // misframed flit in progress and frames them again.
  bit mf_armed = 1'b0;
  int mf_from_flit = -1;
  bit mf_active = 1'b0;
  longint mf_slot = 0;
  flit_t mf_words = '0;
  int mf_count = 0;
  int mf_flit [8];
  int mf_index [8];
  int mf_cuts = 0;
  int mf_misframed = 0;

  function automatic void mf_frame(output flit_t words, output int count, output bit cut);
    int position;
    words = '0;
    count = 0;
    cut = 1'b0;
    for (int step = 0; step < 64; step++) begin
      if (mf_slot > slot_made) begin
        fail("receive framing model ran past the generated device slots");
        return;
      end
      position = int'(mf_slot % SLOTS);
      mf_slot++;
      if (!slot_valid[position])
        continue;
      if (slot_flit[position] < 0) begin
        if (mf_count > 0) begin
          words = mf_words;
          count = mf_count + 1;
          cut = 1'b1;
          mf_count = 0;
          mf_words = '0;
          return;
        end
        continue;
      end
      mf_words[256*mf_count +: 256] = slot_word[position];
      mf_flit[mf_count] = slot_flit[position];
      mf_index[mf_count] = slot_index[position];
      mf_count++;
      if (mf_count == 8) begin
        words = mf_words;
        count = 8;
        mf_count = 0;
        mf_words = '0;
        return;
      end
    end
    fail("receive framing model found no flit in 64 device slots");
  endfunction

  // 0 once the model is back on device flit boundaries, so that the usual scoreboard takes the flit
  function automatic bit sb_take_misframed(input flit_t flit, input int count, input logic [7:0] status);
    flit_t words;
    int expected_count;
    bit expected_cut;
    bit boundary;
    logic [7:0] expected;
    mf_frame(words, expected_count, expected_cut);
    boundary = !expected_cut;
    for (int w = 0; w < 8 && boundary; w++)
      if (mf_flit[w] != mf_flit[0] || mf_index[w] != w)
        boundary = 1'b0;
    if (boundary) begin
      mf_active = 1'b0;
      sb_next = mf_flit[0];
      note($sformatf("capture framed on device flit boundaries again at device flit %0d, after %0d misframed and %0d cut flits",
                     sb_next, mf_misframed, mf_cuts));
      return 1'b0;
    end
    if (count != expected_count || flit != words)
      fail($sformatf("captured flit of %0d words (cap_status %h) is not the next %s of %0d words from the device's word stream",
                     count, status, expected_cut ? string'("cut flit") : string'("misframed flit"), expected_count));
    m_rx_flits++;
    if (expected_cut) begin
      if (!status[4] || (status & 8'hAC) != 8'h00)
        fail_later($sformatf("misframed flit cut short by an alignment word has cap_status %h", status));
      mf_cuts++;
      m_bad++;
    end else begin
      expected = '0;
      expected[0] = !crc_good(words);
      expected[1] = !fec_good(words);
      if (expected == '0)
        fail("a misframed flit passes its CRC and FEC, so the bench cannot tell its DLP");
      if (status != expected)
        fail_later($sformatf("misframed flit captured with cap_status %h, expected %h", status, expected));
      mf_misframed++;
      m_crc += expected[0];
      m_fec += expected[1];
    end
    model_nak(now_ps() - 10000);
    return 1'b1;
  endfunction

  function automatic void sb_take(input flit_t flit, input int count, input logic [7:0] status);
    int found;
    int limit;
    logic [7:0] expected;
    logic [7:0] mask;
    bit dropped;
    sb_captured++;
    if (sb_good_only) begin
      sb_recent.push_back(status);
      if (sb_recent.size() > 12)
        void'(sb_recent.pop_front());
      if (status[1:0] != 2'b00) begin
        string trail;
        trail = "";
        foreach (sb_recent[i])
          trail = {trail, $sformatf(" %h", sb_recent[i])};
        fail($sformatf("flit of %0d words on cap_data with cap_status %h, a CRC or FEC error, while the device sends only good flits%s; cap_status of the last flits:%s",
                       count, status, sb_context, trail));
      end
    end
    if (mf_armed && sb_next == mf_from_flit) begin
      mf_armed = 1'b0;
      mf_active = 1'b1;
      mf_slot = dev_slot0[mf_from_flit];
      mf_count = 0;
      mf_words = '0;
    end
    if (mf_active && sb_take_misframed(flit, count, status))
      return;
    if (count < 8 || (status[4] && flit[256*7 +: 256] == '0)) begin
      sb_take_cut(flit, count, status);
      return;
    end
    if (status[4]) begin
      if (!sb_window || (sb_bad_left <= 0 && !sb_bad_free))
        fail($sformatf("captured flit marked bad (status %h) with no flush cause", status));
      sb_bad_left--;
      m_rx_flits++;
      m_bad++;
      model_nak(now_ps() - 10000);
      return;
    end
    found = -1;
    if (sb_next < dev_count && flit == dev_flit[sb_next])
      found = sb_next;
    else if (status[6] || sb_window) begin
      limit = (sb_next + 400 < dev_count) ? sb_next + 400 : dev_count;
      for (int f = sb_next + 1; f < limit && found < 0; f++)
        if (flit == dev_flit[f])
          found = f;
    end
    if (found < 0)
      for (int f = sb_next - 1; f >= 0 && f >= sb_next - 400; f--)
        if (flit == dev_flit[f])
          fail($sformatf("captured flit (status %h) is device flit %0d again, %0d flits after it was captured", status, f, sb_next - 1 - f));
    if (found < 0) begin
      int best;
      int best_same;
      int same;
      string lanes;
      best = -1;
      best_same = -1;
      for (int f = 0; f < dev_count; f++) begin
        same = 0;
        for (int k = 0; k < 32; k++)
          same += (flit[64*k +: 64] == dev_flit[f][64*k +: 64]);
        if (same > best_same) begin
          best_same = same;
          best = f;
        end
      end
      lanes = "";
      for (int k = 0; k < 32; k++)
        if (best >= 0 && flit[64*k +: 64] != dev_flit[best][64*k +: 64])
          lanes = {lanes, $sformatf(" w%0dl%0d", k / 4, k % 4)};
      note($sformatf("closest device flit %0d shares %0d of 32 lane words; differing:%s", best, best_same, lanes));
    end
    if (found < 0)
      fail($sformatf("captured flit (status %h, word 7 %h) is not device flit %0d (of %0d sent)%s%s", status,
                     flit[256*7 +: 256], sb_next, dev_count, sb_window ? string'(" nor a later one") : string'(""), sb_context));
    dropped = status[6];
    if (found > sb_next && !dropped && !sb_window)
      fail($sformatf("device flits %0d to %0d missing on the capture link with no drop marked", sb_next, found - 1));
    if (found == sb_next && dropped && !sb_window)
      fail("status bit 6 set, but no flit was dropped before this one");
    for (int f = sb_next; f < found; f++) begin
      if (dropped) begin
        void'(model_receive(f));
        m_drops++;
      end else begin
        sb_lost++;
      end
    end
    if (dev_burst[found] && (status[1:0] != 2'b01 || status[4]))
      fail($sformatf("device flit %0d with a burst in flit bits %0d to %0d and a good FEC captured with cap_status %h; the CRC alone must flag it",
                     found, DLP_BIT, DLP_BIT + 63, status));
    expected = model_receive(found);
    expected[6] = dropped;
    mask = (dev_crc_ok[found] && dev_fec_ok[found]) ? 8'hFF : 8'hDF;
    if ((status & mask) != (expected & mask))
      fail($sformatf("device flit %0d (seq %0d) captured with status %h, expected %h", found,
                     int'(dlp_of(dev_flit[found]) >> 1) & 255, status, expected));
    sb_next = found + 1;
    if (sb_window && sb_release >= 0 && found >= sb_release) begin
      if (sb_strict && found != sb_release)
        fail($sformatf("device flits %0d to %0d, sent after the alignment word, were lost", sb_release, found - 1));
      sb_window = 1'b0;
      sb_strict = 1'b0;
    end
  endfunction

  // IDENTICAL IDLE FLITS
  // While the device sends one idle flit over and over, the scoreboard cannot tell which of them was
  // captured. The identical idle sweeps then judge every captured flit here instead: the idle flit by
  // content and status, and the device's sequenced run in order. A fault is recorded for the reset in
  // progress, so that the sweep goes on and counts the resets that went wrong.
  bit idle_check = 1'b0;
  flit_t idle_flit = '0;
  int idle_flit_number = -1;
  longint idle_rise_cycle = 0;
  longint idle_recovery = -1;
  int sequenced_first = -1;
  int sequenced_next = -1;
  int sequenced_end = -1;
  int sequenced_good = 0;
  int captured_since_run = 0;
  bit reset_wrong = 1'b0;
  int reset_faults = 0;
  string reset_first_fault = "";

  function automatic void idle_fault(input string message);
    reset_faults++;
    if (!reset_wrong)
      reset_first_fault = {message, sb_context};
    reset_wrong = 1'b1;
  endfunction

  // lane words of a captured flit that differ from a device flit
  function automatic string lanes_differing(input flit_t flit, input flit_t sent);
    string lanes;
    lanes = "";
    for (int k = 0; k < 32; k++)
      if (flit[64*k +: 64] != sent[64*k +: 64])
        lanes = {lanes, $sformatf(" w%0dl%0d", k / 4, k % 4)};
    return lanes;
  endfunction

  function automatic void idle_take(input flit_t flit, input int count, input logic [7:0] status, input longint word0_cycle);
    bit run_started;
    bit run_open;
    bit run_due;
    int found;
    logic [7:0] expected;
    flit_t due;
    string due_name;
    sb_captured++;
    run_started = sequenced_first >= 0 && sequenced_next > sequenced_first;
    run_open = run_started && sequenced_next < sequenced_end;
    run_due = sequenced_first >= 0 && sequenced_next < sequenced_end && sequenced_next < dev_count;
    due = run_due ? dev_flit[sequenced_next] : idle_flit;
    due_name = run_due ? $sformatf("device flit %0d", sequenced_next) : string'("the idle flit");
    if (run_started)
      captured_since_run++;

    // cut or marked bad
    if (count < 8 || status[4]) begin
      m_rx_flits++;
      m_bad++;
      model_nak(now_ps() - 10000);
      if (!status[4] || (status & 8'hAC) != 8'h00)
        idle_fault($sformatf("flit of %0d words with cap_status %h", count, status));
      if (run_started)
        idle_fault($sformatf("flit of %0d words marked bad (cap_status %h) after the first flit of the sequenced run", count, status));
      idle_recovery = -1;
      return;
    end

    // CRC or FEC error, though the device sends only good flits
    if (status[1:0] != 2'b00) begin
      m_rx_flits++;
      m_crc += status[0];
      m_fec += status[1];
      model_nak(now_ps() - 10000);
      idle_fault($sformatf("flit with cap_status %h, a CRC or FEC error; lane words differing from %s:%s", status, due_name,
                           lanes_differing(flit, due)));
      return;
    end

    // the idle flit
    if (flit == idle_flit) begin
      expected = model_receive(idle_flit_number);
      if (status != expected)
        idle_fault($sformatf("idle flit captured with cap_status %h, expected %h", status, expected));
      if (run_open)
        idle_fault($sformatf("idle flit captured where device flit %0d of the sequenced run was due", sequenced_next));
      if (idle_recovery < 0 && !run_started && word0_cycle > idle_rise_cycle)
        idle_recovery = word0_cycle - idle_rise_cycle;
      return;
    end

    // a flit of the sequenced run
    found = -1;
    if (sequenced_first >= 0)
      for (int f = sequenced_first; f < sequenced_end && f < dev_count && found < 0; f++)
        if (flit == dev_flit[f])
          found = f;
    if (found < 0) begin
      m_rx_flits++;
      idle_fault($sformatf("captured flit (cap_status %h) is neither the idle flit nor a flit of the sequenced run; lane words differing from %s:%s",
                           status, due_name, lanes_differing(flit, due)));
      return;
    end
    if (found != sequenced_next)
      idle_fault($sformatf("device flit %0d of the sequenced run captured where flit %0d was due", found, sequenced_next));
    expected = model_receive(found);
    if (status != 8'h80 || expected != 8'h80)
      idle_fault($sformatf("device flit %0d (seq %0d) captured with cap_status %h, expected 80 (the model gives %h)", found,
                           int'(dlp_of(dev_flit[found]) >> 1) & 255, status, expected));
    else if (found == sequenced_next)
      sequenced_good++;
    if (idle_recovery < 0 && !run_started)
      idle_recovery = word0_cycle - idle_rise_cycle;
    if (!run_started)
      captured_since_run++;
    sequenced_next = found + 1;
  endfunction

  // CAPTURE LINK
  logic [255:0] cap_words [8];
  int cap_word_index = 0;
  bit cap_last_valid = 1'b0;
  logic [255:0] cap_last_data = '0;
  logic cap_last_last = 1'b0;
  logic [7:0] cap_last_status = '0;
  bit cap_was_stalled = 1'b0;
  longint cap_flit_cycle [$];
  longint cap_flit_first_cycle [$];
  longint cap_word0_cycle = 0;
  int cap_flit_device [$];
  logic [7:0] cap_flit_status [$];
  bit cap_ready_level = 1'b1;
  int cap_ready_low_left = 0;
  int cap_stall_after_word = -1;
  int cap_stall_length = 0;

  always @(posedge core_clk) begin
    if (cap_ready_low_left > 0) begin
      cap_ready <= 1'b0;
      cap_ready_low_left = cap_ready_low_left - 1;
    end else begin
      cap_ready <= cap_ready_level;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      cap_word_index = 0;
      cap_was_stalled = 1'b0;
      if (judge && core_low_edges >= 2 && cap_valid)
        fail("cap_valid high during core reset");
    end else if (judge) begin
      if (cap_was_stalled && (!cap_valid || cap_data != cap_last_data || cap_last != cap_last_last || cap_status != cap_last_status))
        fail("cap_valid or the capture word changed while cap_ready was low");
      cap_was_stalled = cap_valid && !cap_ready;
      cap_last_data = cap_data;
      cap_last_last = cap_last;
      cap_last_status = cap_status;
      if (cap_valid && cap_ready) begin
        cap_words[cap_word_index] = cap_data;
        if (cap_word_index == 0)
          cap_word0_cycle = cycle;
        if (!cap_last && cap_word_index == 7)
          fail($sformatf("word 7 of a flit on the capture link without cap_last (cap_status %h)", cap_status));
        if (!cap_last && cap_status != 8'h00)
          fail($sformatf("cap_status %h on word %0d", cap_status, cap_word_index));
        if (cap_word_index == 2 && cap_stall_after_word == 2) begin
          cap_ready_low_left = cap_stall_length;
          cap_stall_after_word = -1;
        end
        if (cap_last) begin
          flit_t flit;
          flit = '0;
          for (int w = 0; w <= cap_word_index; w++)
            flit[256*w +: 256] = cap_words[w];
          if (idle_check)
            idle_take(flit, cap_word_index + 1, cap_status, cap_word0_cycle);
          else
            sb_take(flit, cap_word_index + 1, cap_status);
          cap_flit_cycle.push_back(cycle);
          cap_flit_first_cycle.push_back(cap_word0_cycle);
          cap_flit_device.push_back(cap_status[4] ? -1 : sb_next - 1);
          cap_flit_status.push_back(cap_status);
          cap_word_index = 0;
        end else begin
          cap_word_index++;
        end
      end
    end
  end

  // OUR FLITS AT THE DEVICE
  localparam int OUR_NEW = 0;
  localparam int OUR_DUPLICATE = 1;
  localparam int OUR_SEQUENCE = 2;
  localparam int OUR_BAD = 3;
  localparam int OUR_IDLE = 4;
  logic [255:0] our_words [8];
  longint our_word_cycle [8];
  int our_word_index = 0;
  bit tx_was_stalled = 1'b0;
  logic [255:0] tx_last_word = '0;
  int tx_ready_mode = 0;
  bit tx_ready_level = 1'b1;
  int tx_ready_low_left = 0;
  longint tx_ready_high_cycles = 0;
  longint tx_idle_ready_cycles = 0;
  longint our_high7 [$];

  // one record per flit of ours
  longint our_cycle0 [$];
  longint our_time7 [$];
  int our_class [$];
  int our_number [$];
  bit our_ack_valid [$];
  logic [7:0] our_ack [$];
  bit our_nak_valid [$];
  logic [7:0] our_nak [$];
  flit_t our_store [256];
  int our_idle_count = 0;
  int our_sequenced = 0;
  int our_bad_count = 0;
  int our_naks = 0;
  int our_duplicates = 0;
  bit allow_sequence_gap = 1'b0;

  // fault plan of the bench, in the order the block meets it
  int plan_corrupt_abs [$];
  flit_t plan_corrupt_mask [$];
  flit_t corrupt_copy [int];
  int plan_drop_abs [$];
  int plan_repeat_abs [$];
  int repeats_seen = 0;
  int corrupts_seen = 0;
  int last_accepted_abs = -1;
  flit_t last_accepted_flit = '0;
  longint last_accepted_cycle7 = 0;
  int return_number = -1;
  int return_kind = -1;

  // CREDIT_RETURN writes waiting to show in our flits
  logic [19:0] return_expected [$];
  int returns_seen = 0;

  always @(posedge core_clk) begin
    if (tx_ready_low_left > 0) begin
      tx_ready <= 1'b0;
      tx_ready_low_left = tx_ready_low_left - 1;
    end else if (tx_ready_mode == 1) begin
      tx_ready <= (random64() % 8) != 0;
    end else begin
      tx_ready <= tx_ready_level;
    end
  end

  function automatic void our_flit_done();
    flit_t flit;
    flit_t plain;
    logic [47:0] dlp;
    logic [7:0] seq;
    bit good;
    int number;
    int kind;
    for (int w = 0; w < 8; w++)
      flit[256*w +: 256] = our_words[w];
    good = crc_good(flit) && fec_good(flit);
    dlp = dlp_of(flit);
    seq = dlp[8:1];
    number = -1;
    kind = OUR_BAD;

    if (!good) begin
      our_bad_count++;
      for (int i = 0; i < plan_corrupt_abs.size() && number < 0; i++) begin
        plain = flit ^ plan_corrupt_mask[i];
        if (crc_good(plain) && fec_good(plain) && !plain[DLP_BIT] && plain[DLP_BIT+1 +: 8] == 8'(plan_corrupt_abs[i])) begin
          number = plan_corrupt_abs[i];
          corrupt_copy[number] = plain;
          plan_corrupt_abs.delete(i);
          plan_corrupt_mask.delete(i);
          corrupts_seen++;
        end
      end
      if (number < 0)
        fail($sformatf("flit of ours fails its check (CRC %0d, FEC %0d) and no corrupt fault explains it",
                       crc_good(flit), fec_good(flit)));
      if (rx_nak_state == 0)
        rx_nak_state = 1;
    end else begin
      dev_take_dlp(dlp);
      if (dlp[27]) begin
        if (return_expected.size() == 0)
          fail($sformatf("flit of ours carries a credit return %h that no CREDIT_RETURN write asked for", dlp[47:27]));
        if ({dlp[47:38], dlp[37:30], dlp[29:28]} != return_expected[0])
          fail($sformatf("credit return %h in our flit, CREDIT_RETURN was written with %h",
                         {dlp[47:38], dlp[37:30], dlp[29:28]}, return_expected[0]));
        void'(return_expected.pop_front());
        returns_seen++;
        return_number = -2;
      end
      if (dlp[18])
        our_naks++;
      if (dlp[0]) begin
        kind = OUR_IDLE;
        our_idle_count++;
        if (seq != 8'd0)
          fail($sformatf("idle flit of ours with sequence field %0d", seq));
        if (flit[DLP_BIT-1:0] != '0)
          fail("idle flit of ours with a nonzero TLP area");
      end else begin
        our_sequenced++;
        if (seq == 8'(rx_expected)) begin
          kind = OUR_NEW;
          number = rx_expected;
          if (corrupt_copy.exists(number)) begin
            if (corrupt_copy[number][DLP_BIT-1:0] != flit[DLP_BIT-1:0])
              fail($sformatf("flit %0d: the corrupted first copy differs from the replay by more than the fault mask", number));
            corrupt_copy.delete(number);
          end
          tlp_check(flit, number, our_word_cycle);
          our_store[number % 256] = flit;
          rx_expected++;
          rx_nak_state = 0;
          rx_ever = 1'b1;
          accept_abs.push_back(number);
          accept_t0.push_back(core_edge_time(our_word_cycle[0]));
          last_accepted_abs = number;
          last_accepted_flit = flit;
          last_accepted_cycle7 = our_word_cycle[7];
          if (plan_drop_abs.size() > 0 && plan_drop_abs[0] == number)
            void'(plan_drop_abs.pop_front());
        end else if (seq_distance(seq, 8'(rx_expected)) >= 1 && seq_distance(seq, 8'(rx_expected)) <= 128) begin
          kind = OUR_DUPLICATE;
          number = rx_expected - seq_distance(seq, 8'(rx_expected));
          our_duplicates++;
              if ({flit[DLP_BIT+8:DLP_BIT], flit[DLP_BIT-1:0]} != {our_store[seq][DLP_BIT+8:DLP_BIT], our_store[seq][DLP_BIT-1:0]})
            fail($sformatf("flit %0d sent again with other contents than the first time", number));
          // the second copy of a repeat carries current ACK fields, and never the NAK or credit return of the first
          if (plan_repeat_abs.size() > 0 && plan_repeat_abs[0] == number && last_accepted_abs == number) begin
            note($sformatf("repeated flit %0d: second copy's word 0 %0d cycles after the first copy's word 7, DLP %h then %h",
                           number, our_word_cycle[0] - last_accepted_cycle7, dlp_of(last_accepted_flit), dlp_of(flit)));
            if (flit[DLP_BIT+8:0] != last_accepted_flit[DLP_BIT+8:0])
              fail_later($sformatf("repeated flit %0d differs from its first copy in its TLP area or static DLP", number));
            // "two cycles after the first" is read as word 0 in the second or the third cycle after the first copy's word 7
            if (our_word_cycle[0] - last_accepted_cycle7 < 2 || our_word_cycle[0] - last_accepted_cycle7 > 3)
              fail_later($sformatf("second copy of repeated flit %0d starts %0d cycles after the first copy's word 7, not two cycles after it",
                                   number, our_word_cycle[0] - last_accepted_cycle7));
            if (last_accepted_flit[DLP_BIT+18] && dlp[18])
              fail_later($sformatf("both copies of repeated flit %0d carry a NAK", number));
            if (last_accepted_flit[DLP_BIT+27] && dlp[27])
              fail_later($sformatf("both copies of repeated flit %0d carry a credit return", number));
            void'(plan_repeat_abs.pop_front());
            repeats_seen++;
          end
        end else begin
          kind = OUR_SEQUENCE;
          number = rx_expected + seq_distance(8'(rx_expected), seq);
              if (plan_drop_abs.size() > 0 && plan_drop_abs[0] == rx_expected) begin
            void'(plan_drop_abs.pop_front());
          end else if (rx_nak_state == 0 && !allow_sequence_gap) begin
            fail($sformatf("flit %0d of ours arrived while %0d was expected", number, rx_expected));
          end
          if (rx_nak_state == 0)
            rx_nak_state = 1;
        end
      end
    end
    if (kind != OUR_IDLE && number > our_seq_high)
      our_seq_high = number;
    if (return_number == -2) begin
      return_number = number;
      return_kind = kind;
    end
    our_cycle0.push_back(our_word_cycle[0]);
    our_high7.push_back(tx_ready_high_cycles);
    our_time7.push_back(now_ps());
    our_class.push_back(kind);
    our_number.push_back(number);
    our_ack_valid.push_back(good && dlp[9]);
    our_ack.push_back(dlp[17:10]);
    our_nak_valid.push_back(good && dlp[18]);
    our_nak.push_back(dlp[26:19]);
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      our_word_index = 0;
      tx_was_stalled = 1'b0;
      if (judge && core_low_edges >= 2 && tx_valid)
        fail("tx_valid high during core reset");
    end else if (judge) begin
      if (tx_was_stalled && (!tx_valid || tx_word != tx_last_word))
        fail("tx_valid or tx_data changed while tx_ready was low");
      if (our_word_index != 0 && !tx_valid)
        fail($sformatf("tx_valid low before word %0d of a flit", our_word_index));
      tx_was_stalled = tx_valid && !tx_ready;
      tx_last_word = tx_word;
      if (tx_ready)
        tx_ready_high_cycles++;
      if (tx_ready && !tx_valid)
        tx_idle_ready_cycles++;
      if (tx_valid && tx_ready) begin
        our_words[our_word_index] = tx_word;
        our_word_cycle[our_word_index] = cycle;
        if (our_word_index == 7) begin
          our_word_index = 0;
          our_flit_done();
        end else begin
          our_word_index++;
        end
      end
    end
  end

  // REGISTER RING
  logic [31:0] ring_queue_word [$];
  longint ring_queue_edge [$];
  int ring_queue_tag [$];
  bit ring_judge = 1'b0;
  bit ring_busy = 1'b0;
  bit ring_waiting = 1'b0;
  bit ring_abandon = 1'b0;
  logic [15:0] ring_wait_address = '0;
  int ring_wait_command = 0;
  bit ring_answered = 1'b0;
  logic [31:0] ring_answer_header = '0;
  logic [31:0] ring_answer_data = '0;
  longint ring_request_edge = -1;
  logic [31:0] pass_header [$];
  logic [31:0] pass_data [$];
  longint pass_in_edge [$];
  int pass_latency [$];
  bit ring_out_have = 1'b0;
  logic [31:0] ring_out_header = '0;
  longint ring_out_edge = 0;
  logic [31:0] ring_junk = 32'h0010_0001;

  always @(posedge ring_clk) begin
    if (ring_queue_word.size() > 0 && (ring_queue_edge[0] < 0 || ring_queue_edge[0] == ring_cycle + 1)) begin
      ring_in_data <= ring_queue_word[0];
      ring_in_valid <= 1'b1;
      if (ring_queue_tag[0] == 1)
        ring_request_edge = ring_cycle + 1;
      if (ring_queue_tag[0] == 2)
        pass_in_edge.push_back(ring_cycle + 1);
      void'(ring_queue_word.pop_front());
      void'(ring_queue_edge.pop_front());
      void'(ring_queue_tag.pop_front());
    end else begin
      if (ring_queue_edge.size() > 0 && ring_queue_edge[0] >= 0 && ring_queue_edge[0] <= ring_cycle)
        fail($sformatf("ring word planned for edge %0d was not sent", ring_queue_edge[0]));
      ring_in_valid <= 1'b0;
      ring_in_data <= ring_junk;
    end
  end

  function automatic void ring_packet(input logic [31:0] header, input logic [31:0] data, input longint edge_index);
    if (pass_header.size() > 0 && header == pass_header[0] && data == pass_data[0]) begin
      if (pass_in_edge.size() == 0)
        fail("a passed ring packet came out before it went in");
      pass_latency.push_back(int'(edge_index - pass_in_edge[0]));
      void'(pass_header.pop_front());
      void'(pass_data.pop_front());
      void'(pass_in_edge.pop_front());
    end else if (ring_waiting && !ring_answered && header[31:24] == 8'd0 && header[15:0] == ring_wait_address
                 && (int'(header[23:20]) == ring_wait_command + 8
                     || (ring_wait_command != 1 && ring_wait_command != 2))) begin
      ring_answered = 1'b1;
      station_request_edge = -1;
      ring_answer_header = header;
      ring_answer_data = data;
    end else begin
      fail($sformatf("unexpected ring packet %h %h%s", header, data,
                     pass_header.size() > 0 ? $sformatf(", the next passed packet should be %h %h", pass_header[0], pass_data[0]) : ""));
    end
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_have = 1'b0;
      if (ring_judge && ring_low_edges >= 2 && ring_out_valid)
        fail("ring_out_valid high during ring reset");
    end else if (ring_judge) begin
      if (ring_out_valid) begin
        if (!ring_out_have) begin
          ring_out_have = 1'b1;
          ring_out_header = ring_out_data;
          ring_out_edge = ring_cycle;
        end else begin
          ring_out_have = 1'b0;
          ring_packet(ring_out_header, ring_out_data, ring_out_edge);
        end
      end else if (ring_out_have) begin
        fail($sformatf("ring packet %h without its data word on the next cycle", ring_out_header));
      end
    end
  end

  function automatic logic [31:0] ring_header(input int command, input logic [15:0] address, input int hop);
    return {8'(hop), 4'(command), 4'd0, address};
  endfunction

  // one request to this station; status is -1 when the request was abandoned by a ring reset
  task automatic ring_access(input int command, input logic [15:0] address, input logic [31:0] data,
                             input longint at_edge, output logic [31:0] answer, output int status);
    longint deadline;
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
    ring_abandon = 1'b0;
    ring_waiting = 1'b1;
    ring_answered = 1'b0;
    ring_wait_address = address;
    ring_wait_command = command;
    ring_queue_word.push_back(ring_header(command, address, 0));
    ring_queue_edge.push_back(at_edge);
    ring_queue_tag.push_back(1);
    ring_queue_word.push_back(data);
    ring_queue_edge.push_back((at_edge < 0) ? -1 : at_edge + 1);
    ring_queue_tag.push_back(0);
    deadline = ring_cycle + 600 + ((at_edge > ring_cycle) ? at_edge - ring_cycle : 0);
    while (!ring_answered && !ring_abandon) begin
      @(posedge ring_clk);
      if (ring_cycle > deadline)
        fail($sformatf("no ring response to command %0d at address %h", command, address));
    end
    if (ring_answered) begin
      answer = ring_answer_data;
      status = int'(ring_answer_header[19:16]);
      if (command == 1 && status == 0 && answer != data)
        fail($sformatf("write response to %h carries %h, the data written was %h", address, answer, data));
    end else begin
      answer = '0;
      status = -1;
    end
    ring_waiting = 1'b0;
    ring_busy = 1'b0;
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] answer;
    int status;
    ring_access(1, address, data, -1, answer, status);
    if (status != 0)
      fail($sformatf("ring write of %h to %h: status %0d", data, address, status));
  endtask

  task automatic ring_write_at(input logic [15:0] address, input logic [31:0] data, input longint edge_index);
    logic [31:0] answer;
    int status;
    ring_access(1, address, data, edge_index, answer, status);
    if (status != 0)
      fail($sformatf("timed ring write of %h to %h: status %0d", data, address, status));
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] value);
    int status;
    ring_access(2, address, 32'h0, -1, value, status);
    if (status != 0)
      fail($sformatf("ring read of %h: status %0d", address, status));
  endtask

  task automatic ring_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value != expected)
      fail($sformatf("%s (address %h) reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic ring_expect_range(input logic [15:0] address, input longint low, input longint high, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("%s (address %h) reads %0d, expected %0d to %0d", what, address, value, low, high));
  endtask

  // PREMISES OF THE COVERAGE EXCLUSIONS
  // The ring station's acknowledge check in WAIT_CORE is excluded because the ring master keeps one
  // request outstanding to this station. A request is open from its header on ring_in until its
  // response leaves ring_out, or until a ring reset of the minimum 4 ring cycles abandons it.
  longint station_request_edge = -1;
  int station_requests = 0;
  bit ring_in_header_next = 1'b1;
  int ring_high_edges = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_high_edges = 0;
      ring_in_header_next = 1'b1;
      if (ring_low_edges >= 3)
        station_request_edge = -1;
    end else begin
      ring_high_edges++;

      // words from the third edge after the release on
      if (ring_high_edges >= 3 && ring_in_valid) begin
        if (ring_in_header_next && ring_in_data[31:24] == 8'd0
            && (ring_in_data[23:20] == 4'd1 || ring_in_data[23:20] == 4'd2)) begin
          if (station_request_edge >= 0)
            fail($sformatf("ring request %h for this station at ring edge %0d while the one from edge %0d is unanswered",
                           ring_in_data, ring_cycle, station_request_edge));
          station_request_edge = ring_cycle;
          station_requests++;
        end
        ring_in_header_next = !ring_in_header_next;
      end
    end
  end

  // The deskew hold clamp is excluded because a hold ends in a match after about the lane skew.
  // Every alignment word that reaches all four lanes must do so within the specified 16 ns.
  localparam longint SKEW_LIMIT_PS = 16000;
  longint align_first_ps [longint];
  longint align_last_ps [longint];
  bit [3:0] align_lanes [longint];
  int align_checked = 0;

  function automatic void align_seen_at(input int lane_number, input longint slot, input longint moment);
    if (!align_lanes.exists(slot)) begin
      align_first_ps[slot] = moment;
      align_last_ps[slot] = moment;
      align_lanes[slot] = '0;
    end
    if (moment < align_first_ps[slot])
      align_first_ps[slot] = moment;
    if (moment > align_last_ps[slot])
      align_last_ps[slot] = moment;
    align_lanes[slot][lane_number] = 1'b1;
    if (align_lanes[slot] == 4'hF) begin
      if (align_last_ps[slot] - align_first_ps[slot] > SKEW_LIMIT_PS)
        fail($sformatf("alignment word of device slot %0d reached the four lanes over %0d ps, beyond the specified skew of %0d ps",
                       slot, align_last_ps[slot] - align_first_ps[slot], SKEW_LIMIT_PS));
      align_checked++;
      align_first_ps.delete(slot);
      align_last_ps.delete(slot);
      align_lanes.delete(slot);
    end

    // slots that one lane missed
    if (align_lanes.size() > 64) begin
      longint oldest;
      void'(align_lanes.first(oldest));
      align_first_ps.delete(oldest);
      align_last_ps.delete(oldest);
      align_lanes.delete(oldest);
    end
  endfunction

  for (genvar n = 0; n < 4; n++) begin : align_monitor
    always @(posedge lane[n].clock)
      if (rx_rst_n[n] && lane[n].valid && lane[n].data == ALIGN_WORD)
        align_seen_at(n, lane_edge_index[n], now_ps());
  end

  // RING PHASE WINDOW
  // Timed requests go out only on ring edges in one narrow phase band against core_clk, chosen so that the
  // next ten ring edges stay clear of core edges; the ring-to-core latency is then the same for each of them.
  longint window_low = 0;
  longint window_width = 80;

  function automatic void choose_window();
    longint step;
    longint position;
    longint best_slack;
    longint slack;
    longint margin;
    step = longint'(ring_period) % core_period;
    best_slack = -1;
    for (longint low = 0; low < core_period; low++) begin
      slack = core_period;
      for (int j = 0; j < 10; j++) begin
        position = (low + j * step) % core_period;
        margin = (position < core_period - window_width - position) ? position : core_period - window_width - position;
        if (margin < slack)
          slack = margin;
      end
      if (slack > best_slack) begin
        best_slack = slack;
        window_low = low;
      end
    end
    if (best_slack < 10)
      fail("no ring phase band keeps clear of core_clk edges");
  endfunction

  function automatic longint ring_phase(input longint edge_index);
    longint offset;
    offset = (ring_edge_time(edge_index) - core_t0) % core_period;
    return (offset < 0) ? offset + core_period : offset;
  endfunction

  function automatic longint window_edge(input longint from);
    longint index;
    index = from;
    while (ring_phase(index) < window_low || ring_phase(index) > window_low + window_width)
      index++;
    return index;
  endfunction

  // COMMON STEPS
  logic [31:0] control_value = '0;

  task automatic wait_core(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic bring_up();
    core_rst_n = 1'b0;
    rx_rst_n = 4'b0000;
    ring_rst_n = 1'b0;
    wait_core(40);
    wait_ring(5);
    #0.3;
    ring_rst_n = 1'b1;
    rx_rst_n = 4'b1111;
    core_rst_n = 1'b1;
    wait_core(4);
    judge = 1'b1;
    ring_judge = 1'b1;
    wait_core(24);
    wait_ring(4);
  endtask

  function automatic logic [127:0] make_template(input int length, input int vc);
    logic [127:0] value;
    value = {random64(), random64()};
    value[2:0] = 3'(length);
    value[4:3] = 2'(vc);
    return value;
  endfunction

  task automatic write_template(input int index, input logic [127:0] value);
    for (int k = 0; k < 4; k++)
      ring_write(16'h1000 + 16'(4 * index + k), value[32*k +: 32]);
    template_table[index] = value;
  endtask

  // template sets: mixed lengths on all VCs, short ones on VC0, and the credits set
  task automatic load_templates(input int set);
    int lengths [8];
    int vcs [8];
    int count;
    case (set)
      0: begin
        lengths = '{1, 3, 2, 7, 1, 4, 2, 5};
        vcs = '{0, 1, 2, 3, 0, 1, 2, 3};
        count = 8;
      end
      1: begin
        lengths = '{1, 2, 0, 0, 0, 0, 0, 0};
        vcs = '{0, 0, 0, 0, 0, 0, 0, 0};
        count = 2;
      end
      default: begin
        lengths = '{1, 1, 1, 1, 2, 1, 3, 1};
        vcs = '{0, 0, 0, 0, 1, 2, 3, 0};
        count = 8;
      end
    endcase
    for (int t = 0; t < count; t++)
      write_template(t, make_template(lengths[t], vcs[t]));
    ring_write(REG_TEMPLATE_RANGE, 32'(count - 1) << 8);
    template_first = 0;
    template_last = count - 1;
    template_next = 0;
  endtask

  task automatic set_credit(input int vc, input int header, input int data);
    ring_write(REG_CREDIT_HEADER + 16'(vc), 32'(header));
    ring_write(REG_CREDIT_DATA + 16'(vc), 32'(data));
    credit_model_set(vc, header, data);
  endtask

  // Every flit up to our_seq_high has left when gen_enable is set, so the restart applies from the next number.
  function automatic void control_note(input logic [31:0] value);
    if (value[0] && !control_value[0]) begin
      template_restart_at.push_back(our_seq_high + 1);
      gen_set_ps = now_ps();
    end
    if (!value[0] && control_value[0])
      gen_cleared_ps = now_ps();
    control_value = value & 32'h7;
  endfunction

  task automatic set_control(input logic [31:0] value);
    control_note(value);
    ring_write(REG_CONTROL, value);
  endtask

  task automatic load_prbs(input logic [30:0] seed);
    ring_write(REG_PRBS_SEED, {1'b0, seed});
    ring_write(REG_CONTROL, control_value | CTL_PRBS_LOAD);
    prbs_state = seed;
  endtask

  task automatic setup_transmit(input int set, input int header, input int data);
    load_templates(set);
    for (int vc = 0; vc < 4; vc++)
      set_credit(vc, header, data);
    load_prbs(31'(random64()));
  endtask

  function automatic void device_align(input int words);
    dev_align_pending = words;
  endfunction

  task automatic device_go(input int align_words);
    dev_align_pending = align_words;
    dev_pause = 1'b0;
    dev_auto = 1'b1;
  endtask

  task automatic wait_captured(input int count, input real limit_ns, input string what);
    int target;
    longint deadline;
    target = sb_captured + count;
    deadline = now_ps() + longint'(limit_ns * 1000.0);
    while (sb_captured < target) begin
      @(posedge core_clk);
      if (now_ps() > deadline) begin
        logic [31:0] status;
        logic [31:0] realignments;
        logic [31:0] received;
        ring_read(REG_STATUS, status);
        ring_read(CNT_REALIGNMENTS, realignments);
        ring_read(CNT_RX_FLITS, received);
        fail($sformatf("%s: %0d of %0d flits captured in %0.0f ns (STATUS %h, REALIGNMENTS %0d, RX_FLITS %0d, device flits %0d)",
                       what, sb_captured - target + count, count, limit_ns, status, realignments, received, dev_count));
      end
    end
  endtask

  task automatic wait_tx_quiet(input int quiet_cycles, input real limit_ns);
    int quiet;
    longint deadline;
    quiet = 0;
    deadline = now_ps() + longint'(limit_ns * 1000.0);
    while (quiet < quiet_cycles) begin
      @(posedge core_clk);
      quiet = (tx_valid || our_word_index != 0) ? 0 : quiet + 1;
      if (now_ps() > deadline)
        fail($sformatf("the transmitter did not go quiet within %0.0f ns", limit_ns));
    end
  endtask

  // stop both directions and let every flit arrive
  // our flits stop first and the device acknowledges all of them, so that no replay timer runs on
  task automatic quiesce();
    int quiet;
    longint deadline;
    cap_ready_level = 1'b1;
    tx_ready_mode = 0;
    tx_ready_level = 1'b1;
    set_control(control_value & ~(CTL_GEN | CTL_IDLE));
    wait_tx_quiet(64, 3000.0);
    dev_ack_mode = ACK_NOW;
    dev_auto = 1'b1;
    dev_pause = 1'b0;
    wait_ns(200.0);
    dev_pause = 1'b1;
    quiet = 0;
    deadline = now_ps() + 3000000;
    while (quiet < 64) begin
      @(posedge core_clk);
      quiet = (cap_valid || tx_valid) ? 0 : quiet + 1;
      if (now_ps() > deadline)
        fail($sformatf("the links did not go quiet (cap_valid %0d, cap word %0d, tx_valid %0d, device flit %0d)",
                       cap_valid, cap_word_index, tx_valid, dev_cur));
    end
    if (cap_word_index != 0) begin
      fail_later($sformatf("the capture link stopped after word %0d of a flit", cap_word_index - 1));
      cap_word_index = 0;
    end
    if (!sb_window && sb_next != dev_count)
      fail($sformatf("device flits %0d to %0d were sent while aligned and never reached the capture link", sb_next, dev_count - 1));
  endtask

  // counters against the receiver model, the device's view of our flits, and the bench's own counts
  logic [31:0] counter_value [16'h003B];

  task automatic read_counters();
    string line;
    line = "";
    for (int a = 16'h20; a < 16'h2A; a++) begin
      ring_read(16'(a), counter_value[a]);
      line = {line, $sformatf(" %0d", counter_value[a])};
    end
    line = {line, " |"};
    for (int a = 16'h30; a < 16'h3B; a++) begin
      ring_read(16'(a), counter_value[a]);
      line = {line, $sformatf(" %0d", counter_value[a])};
    end
    note($sformatf("counters 0x20 to 0x29 and 0x30 to 0x3A:%s", line));
  endtask

  function automatic void counter_range(input logic [15:0] address, input longint low, input longint high, input string what);
    if (longint'(counter_value[address]) < low || longint'(counter_value[address]) > high)
      fail($sformatf("%s (address %h) reads %0d, expected %0d to %0d", what, address, counter_value[address], low, high));
  endfunction

  task automatic check_receive_counters(input int realign_low, input int realign_high, input int overflows,
                                        input int overflows_high = -1);
    read_counters();
    counter_range(CNT_RX_FLITS, m_rx_flits, m_rx_flits, "RX_FLITS");
    counter_range(CNT_RX_IN_ORDER, m_in_order, m_in_order, "RX_IN_ORDER");
    counter_range(CNT_RX_CRC_ERRORS, m_crc, m_crc + m_bad, "RX_CRC_ERRORS");
    counter_range(CNT_RX_FEC_ERRORS, m_fec, m_fec + m_bad, "RX_FEC_ERRORS");
    counter_range(CNT_RX_SEQUENCE_ERRORS, m_sequence, m_sequence, "RX_SEQUENCE_ERRORS");
    counter_range(CNT_RX_DUPLICATES, m_duplicates, m_duplicates, "RX_DUPLICATES");
    counter_range(CNT_RX_BAD, m_bad, m_bad, "RX_BAD");
    counter_range(CNT_CAP_DROPS, m_drops, m_drops, "CAP_DROPS");
    counter_range(CNT_REALIGNMENTS, realign_low, realign_high, "REALIGNMENTS");
    counter_range(CNT_OVERFLOWS, overflows, (overflows_high < 0) ? overflows : overflows_high, "OVERFLOWS");
    counter_range(CNT_PARITY_ERRORS, 0, 0, "PARITY_ERRORS");
  endtask

  // drops and repeats widen the counts where the specification leaves open how a dropped or repeated flit counts
  task automatic check_transmit_counters(input int timeouts, input int naks_ignored, input int acks_ignored,
                                         input int drops, input int repeats);
    int seen;
    seen = our_sequenced + our_bad_count;
    read_counters();
    note($sformatf("bench: %0d flits of ours accepted, %0d sequenced seen, %0d idle, %0d TLPs, %0d NAKs seen, %0d device NAKs used",
                   rx_expected, seen, our_idle_count, tlps_seen, our_naks, m_naks_used));
    counter_range(CNT_TX_FLITS, rx_expected - drops, rx_expected, "TX_FLITS");
    counter_range(CNT_TX_IDLE_FLITS, our_idle_count, our_idle_count, "TX_IDLE_FLITS");
    counter_range(CNT_TX_REPLAYED_FLITS, seen - rx_expected - repeats, seen - rx_expected + drops, "TX_REPLAYED_FLITS");
    counter_range(CNT_REPLAYS, m_naks_used, m_naks_used, "REPLAYS");
    counter_range(CNT_REPLAY_TIMEOUTS, timeouts, timeouts, "REPLAY_TIMEOUTS");
    counter_range(CNT_NAK_IGNORED, naks_ignored, naks_ignored, "NAK_IGNORED");
    counter_range(CNT_ACK_IGNORED, acks_ignored, acks_ignored, "ACK_IGNORED");
    counter_range(CNT_TLPS_SENT, tlps_seen, tlps_seen, "TLPS_SENT");
    counter_range(CNT_TX_NAKS, our_naks, our_naks + our_bad_count + drops, "TX_NAKS");
  endtask

  function automatic void bench_counts_reset();
    our_idle_count = 0;
    our_sequenced = 0;
    our_bad_count = 0;
    our_naks = 0;
    our_duplicates = 0;
    tlps_seen = 0;
    for (int vc = 0; vc < 4; vc++) begin
      tlps_on_vc[vc] = 0;
      credit_model_set(vc, 0, 0);
    end
    last_accepted_abs = -1;
    return_expected.delete();
  endfunction

  // ACK AND NAK FIELDS OF OUR FLITS
  // Checked after the run against the receiver model, whose steps carry the time that the device's
  // word 7 reached the last lane. The block may lag that by its own latency, up to ack_window.
  longint ack_window = 40000;
  longint blackout_from [$];
  longint blackout_to [$];
  bit nak_complete_check = 1'b1;

  function automatic int model_expected_at(input longint moment);
    int value;
    value = 0;
    for (int i = 0; i < history_time.size(); i++)
      if (history_time[i] <= moment) begin
        if (history_kind[i] == HISTORY_EXPECTED)
          value = history_value[i];
        if (history_kind[i] == HISTORY_RESET)
          value = 0;
      end
    return value;
  endfunction

  function automatic bit in_blackout(input longint moment);
    for (int i = 0; i < blackout_from.size(); i++)
      if (moment >= blackout_from[i] && moment <= blackout_to[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_ack_fields();
    int low;
    int high;
    int nak_index;
    longint moment;
    bit used [int];
    bit cleared;
    int checked;
    checked = 0;
    for (int i = 0; i < our_time7.size(); i++) begin
      moment = our_time7[i];
      if (our_class[i] == OUR_BAD || in_blackout(moment))
        continue;
      checked++;
      low = model_expected_at(moment - ack_window);
      high = model_expected_at(moment);
      if (our_ack_valid[i]) begin
        if (high == 0 || abs_in(our_ack[i] + 8'd1, (low > 0) ? low : 1, high) < 0)
          fail($sformatf("our flit at %0d ns acknowledges %0d; the device flits accepted in order by then end at %0d to %0d",
                         moment / 1000, our_ack[i], low - 1, high - 1));
      end else if (low > 0) begin
        fail($sformatf("our flit at %0d ns has no valid ACK field, though %0d device flits were accepted", moment / 1000, low));
      end
      if (our_nak_valid[i]) begin
        nak_index = -1;
        for (int h = 0; h < history_time.size(); h++)
          if (history_kind[h] == HISTORY_NAK && history_time[h] <= moment)
            nak_index = h;
        if (nak_index < 0)
          fail($sformatf("our flit at %0d ns carries NAK %0d with no NAK scheduled", moment / 1000, our_nak[i]));
        if (8'(history_value[nak_index]) != our_nak[i])
          fail($sformatf("our flit at %0d ns carries NAK %0d, the NAK scheduled is for %0d", moment / 1000, our_nak[i],
                         history_value[nak_index] % 256));
        cleared = 1'b0;
        for (int h = nak_index + 1; h < history_time.size(); h++)
          if (history_kind[h] != HISTORY_NAK && history_time[h] <= moment - ack_window)
            cleared = 1'b1;
        if (cleared)
          fail($sformatf("our flit at %0d ns carries NAK %0d after a flit was accepted in order", moment / 1000, our_nak[i]));
        if (used.exists(nak_index))
          fail($sformatf("NAK %0d sent again at %0d ns before any flit was accepted in order", our_nak[i], moment / 1000));
        used[nak_index] = 1'b1;
      end
    end

    // every NAK that stood for longer than the window went out in the next flit
    if (nak_complete_check)
      for (int h = 0; h < history_time.size(); h++) begin
        int first_after;
        if (history_kind[h] != HISTORY_NAK || used.exists(h) || in_blackout(history_time[h]))
          continue;
        cleared = 1'b0;
        for (int g = h + 1; g < history_time.size(); g++)
          if (history_kind[g] != HISTORY_NAK && history_time[g] <= history_time[h] + ack_window)
            cleared = 1'b1;
        if (cleared)
          continue;
        first_after = -1;
        for (int i = 0; i < our_time7.size() && first_after < 0; i++)
          if (our_time7[i] > history_time[h] + ack_window + 8 * core_period)
            first_after = i;
        if (first_after >= 0 && !in_blackout(our_time7[first_after]))
          fail($sformatf("NAK for %0d, scheduled at %0d ns, was not in any flit of ours up to %0d ns",
                         history_value[h] % 256, history_time[h] / 1000, our_time7[first_after] / 1000));
      end
    note($sformatf("ACK and NAK fields of %0d flits of ours checked against %0d model steps", checked, history_time.size()));
    check_replay_order();
  endfunction

  // A replay sends consecutive numbers up to n, and nothing else starts while it is in progress. A new flit
  // just after the end of a replay can be replayed at once, so only its own replay may follow it.
  function automatic void check_replay_order();
    for (int i = 1; i + 1 < our_time7.size(); i++)
      if (our_class[i - 1] == OUR_DUPLICATE && our_class[i + 1] == OUR_DUPLICATE && our_number[i + 1] == our_number[i - 1] + 1
          && our_class[i] != OUR_DUPLICATE && (our_class[i] == OUR_IDLE || our_number[i] != our_number[i + 1])
          && !in_blackout(our_time7[i]))
        fail($sformatf("flit of kind %0d (number %0d) at %0d ns between replayed flits %0d and %0d", our_class[i], our_number[i],
                       our_time7[i] / 1000, our_number[i - 1], our_number[i + 1]));
  endfunction

  // VECTORS FROM THE REFERENCE MODEL
  task automatic check_vectors();
    logic [255:0] flit_words [0:63];
    logic [255:0] prbs_words [0:19];
    flit_t flit;
    logic [30:0] state;
    logic [255:0] word;
    int handle;
    handle = $fopen("tests/cases/flit_vectors.hex", "r");
    if (handle == 0)
      fail("tests/cases/flit_vectors.hex is missing, the CRC and FEC functions are unchecked");
    $fclose(handle);
    handle = $fopen("tests/cases/prbs_vectors.hex", "r");
    if (handle == 0)
      fail("tests/cases/prbs_vectors.hex is missing, the PRBS function is unchecked");
    $fclose(handle);
    for (int i = 0; i < 64; i++)
      flit_words[i] = {8{32'hDEAD_BEEF}};
    for (int i = 0; i < 20; i++)
      prbs_words[i] = {8{32'hDEAD_BEEF}};
    $readmemh("tests/cases/flit_vectors.hex", flit_words);
    $readmemh("tests/cases/prbs_vectors.hex", prbs_words);
    for (int f = 0; f < 8; f++) begin
      for (int w = 0; w < 8; w++)
        flit[256*w +: 256] = flit_words[8*f + w];
      for (int w = 0; w < 8; w++)
        if (flit_words[8*f + w] == {8{32'hDEAD_BEEF}})
          fail($sformatf("flit vector %0d is incomplete", f));
      if (crc_field(flit_crc(flit)) != flit[CRC_BIT +: 64])
        fail($sformatf("flit vector %0d: bench CRC field %h, reference %h", f, crc_field(flit_crc(flit)), flit[CRC_BIT +: 64]));
      if (flit_fec(flit) != flit[FEC_BIT +: 48])
        fail($sformatf("flit vector %0d: bench FEC %h, reference %h", f, flit_fec(flit), flit[FEC_BIT +: 48]));
    end
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < 5; k++)
        if (prbs_words[5*r + k] == {8{32'hDEAD_BEEF}})
          fail($sformatf("PRBS vector record %0d is incomplete", r));
      state = prbs_words[5*r][30:0];
      for (int k = 1; k < 5; k++) begin
        word = prbs_next(state);
        if (word != prbs_words[5*r + k])
          fail($sformatf("PRBS vector record %0d word %0d: bench %h, reference %h", r, k, word, prbs_words[5*r + k]));
      end
    end
    note("CRC, FEC and PRBS functions agree with the reference vectors");
  endtask

  // TEST: WORKLOAD
  // Sustained traffic both ways. The device acknowledges each flit of ours in the latest of its flits whose
  // word 7 reaches the last lane no later than 948.7 ns after our word 0 left tx_data, the bound of the
  // specification. Capture stalls of 8 cycles every 200 cycles run alongside: at the lanes' nominal rate
  // at least 10 of the 192 cycles between them have no arriving word, so no flit may be lost.
  task automatic test_workload();
    longint start;
    int first;
    int last;
    longint idle_before;
    real figure;
    logic [31:0] value;
    bit stalls_on;
    bring_up();
    setup_transmit(0, 200, 3000);
    dev_ack_mode = ACK_BOUND;
    dev_return_credits = 1'b1;
    credit_lower = 1'b1;
    device_go(4);
    wait_captured(2, 2000.0, "alignment");
    set_control(CTL_GEN);
    start = now_ps();

    // a few tx_ready stalls before the measurement window
    for (int i = 0; i < 6; i++) begin
      wait_ns(real'(random_range(20, 60)));
      tx_ready_low_left = random_range(1, 3);
    end

    // window from after the first round trip
    wait_until_ps(start + 1300000);
    first = our_time7.size() - 1;
    idle_before = tx_idle_ready_cycles;
    ack_lag_from = now_ps();
    stalls_on = 1'b1;
    fork
      while (stalls_on) begin
        cap_ready_low_left = 8;
        wait_core(200);
      end
    join_none
    ring_read(REG_STATUS, value);
    if (!value[0] || value[2])
      fail($sformatf("STATUS %h in steady state: aligned must be 1 and replay buffer full 0", value));
    wait_until_ps(start + 3700000);
    stalls_on = 1'b0;
    last = our_time7.size() - 1;
    note($sformatf("device ACK word 7 on the last lane %0d to %0d ps after our word 0", ack_lag_min, ack_lag_max));
    if (ack_lag_max > ack_bound || ack_lag_min <= ack_bound - 8 * longint'(rx_period) - 1000)
      fail($sformatf("device ACKs from %0d to %0d ps after our word 0, planned for the 8 ns up to %0d ps",
                     ack_lag_min, ack_lag_max, ack_bound));
    figure = real'(our_high7[last] - our_high7[first]) / real'(last - first);
    $display("FIGURE tx_cycles_per_flit %0.4f", figure);
    note($sformatf("%0d flits of ours in the window, %0d cycles with tx_ready high and nothing to send",
                   last - first, tx_idle_ready_cycles - idle_before));
    if (figure > 8.0001)
      fail($sformatf("%0.4f core cycles per transmitted flit in steady state, full rate is 8", figure));
    if (tx_idle_ready_cycles != idle_before)
      fail($sformatf("transmitter waited %0d cycles in steady state", tx_idle_ready_cycles - idle_before));
    ring_read(REG_STATUS, value);
    if (value[2])
      fail("replay buffer full in steady state");
    wait_core(40);
    if (m_drops != 0)
      fail($sformatf("capture stalls of 8 cycles every 200 cycles at the lanes' nominal rate dropped %0d flits", m_drops));

    quiesce();
    check_receive_counters(0, 0, 0);
    check_transmit_counters(0, 0, 0, 0, 0);
    check_ack_fields();
  endtask

  // TEST: RECEIVE AT FULL RATE
  task automatic test_rx_full_rate();
    int first;
    real figure;
    bring_up();
    setup_transmit(1, 255, 4095);
    dev_return_credits = 1'b1;
    credit_lower = 1'b1;
    device_go(4);
    wait_captured(2, 2000.0, "alignment");
    set_control(CTL_GEN);
    wait_captured(60, 3000.0, "warm-up");
    first = cap_flit_cycle.size() - 1;
    wait_captured(200, 3000.0, "full rate");
    figure = real'(cap_flit_cycle[first + 200] - cap_flit_cycle[first]) / 200.0;
    $display("FIGURE rx_cycles_per_flit %0.4f", figure);
    if (figure > 8.0001)
      fail($sformatf("%0.4f core cycles per received flit with a word every core cycle", figure));
    quiesce();
    check_receive_counters(0, 0, 0);
    check_transmit_counters(0, 0, 0, 0, 0);
    check_ack_fields();
  endtask

  // TEST: NAK TO REPLAY
  // Cycle 0 is found as the capture link shows it: the NAK flit's last word is on cap_data 3 cycles after it
  // is in the deskew register. The bench first measures, with lanes at the core period, the constant offset
  // D from the last lane's sampling edge of a device word 7 to that capture cycle, and the constant offsets
  // from a timed ring write to word 0 of the flit that it causes on tx_data: C for a write of gen_enable
  // (a sequenced flit) and I for a write of CREDIT_RETURN with idle_enable at 1 (an idle flit). A device
  // NAK flit can then be placed so that cycle 0 falls x cycles before that word 0. The flit is in progress
  // at cycle 0 exactly when x is 1 or less, and x of 2 to 4 is a start in cycles 1 to 3.
  longint nak_offset_d = 0;
  longint nak_offset_c = 0;
  longint nak_offset_i = 0;
  localparam int NAK_REPLAY = 0;
  localparam int NAK_FALSE = 1;
  localparam int NAK_PAST = 2;
  localparam int NAK_OUTSIDE = 3;
  localparam int TRIGGER_NONE = 0;
  localparam int TRIGGER_NEW = 1;
  localparam int TRIGGER_IDLE = 2;
  localparam logic [19:0] NAK_CASE_RETURN = {10'h0C5, 8'h11, 2'd3};

  function automatic longint slot_for_capture(input longint capture_cycle);
    longint slot;
    slot = slot_made + 12;
    while (core_index_after(slot_time_last(slot)) + nak_offset_d < capture_cycle)
      slot++;
    if (core_index_after(slot_time_last(slot)) + nak_offset_d != capture_cycle)
      return -1;
    return slot;
  endfunction

  task automatic wait_device_flit_captured(input int f, input real limit_ns);
    longint deadline;
    deadline = now_ps() + longint'(limit_ns * 1000.0);
    while (sb_next <= f) begin
      @(posedge core_clk);
      if (now_ps() > deadline)
        fail($sformatf("device flit %0d did not reach the capture link", f));
    end
  endtask

  function automatic longint capture_cycle_of(input int f);
    for (int i = cap_flit_device.size() - 1; i >= 0; i--)
      if (cap_flit_device[i] == f)
        return cap_flit_cycle[i];
    return -1;
  endfunction

  // acknowledge all flits of ours but the newest, so that exactly one stays outstanding
  task automatic ack_all_but_newest();
    dev_request_t request;
    int f;
    if (rx_expected < 2)
      return;
    request = request_of(REQ_IDLE);
    request.ack_set = 1'b1;
    request.ack_valid = 1'b1;
    request.ack_seq = 8'(rx_expected - 2);
    f = dev_count + manual_queue.size();
    manual_queue.push_back(request);
    wait_device_flit_captured(f, 500.0);
    wait_core(20);
  endtask

  task automatic trigger_write(input int trigger, input longint edge_index);
    if (trigger == TRIGGER_NEW) begin
      control_note(CTL_GEN);
      ring_write_at(REG_CONTROL, CTL_GEN, edge_index);
    end else begin
      return_expected.push_back(NAK_CASE_RETURN);
      ring_write_at(REG_CREDIT_RETURN, {12'h0, NAK_CASE_RETURN}, edge_index);
    end
  endtask

  // One NAK placement. The results are the first replayed word and word 0 of the flit that the trigger
  // causes, each in cycles from cycle 0 (-1 where there is none), and whether that flit went out first.
  task automatic nak_case(input int kind, input int trigger, input int x,
                          output longint replay_cycles, output longint start_cycles, output bit went_first);
    dev_request_t request;
    longint edge_index;
    longint planned_tx;
    longint capture_cycle;
    longint slot;
    longint cycle0;
    int newest;
    int records;
    int f;
    int replay_at;
    int start_at;
    newest = rx_expected - 1;
    records = our_time7.size();
    slot = -1;
    edge_index = 0;
    planned_tx = 0;
    capture_cycle = 0;
    while (slot < 0) begin
      if (trigger != TRIGGER_NONE) begin
        edge_index = window_edge(ring_cycle + 30);
        planned_tx = core_index_after(ring_edge_time(edge_index)) + ((trigger == TRIGGER_NEW) ? nak_offset_c : nak_offset_i);
        capture_cycle = planned_tx - x + 3;
      end else begin
        capture_cycle = cycle + 60;
      end
      slot = slot_for_capture(capture_cycle);
      if (slot - 7 <= slot_made + 2)
        slot = -1;
      if (slot < 0)
        wait_ring(1);
    end
    request = request_of(REQ_IDLE);
    request.at_slot = slot - 7;
    request.nak_set = 1'b1;
    request.nak_valid = 1'b1;
    request.nak_seq = 8'((kind == NAK_PAST) ? newest + 1 : (kind == NAK_OUTSIDE) ? newest - 40 : newest);
    request.nak_outside = (kind == NAK_OUTSIDE);
    request.corrupt = (kind == NAK_FALSE) ? CORRUPT_CRC : CORRUPT_NONE;
    f = dev_count + manual_queue.size();
    manual_queue.push_back(request);
    if (trigger != TRIGGER_NONE)
      trigger_write(trigger, edge_index);
    wait_device_flit_captured(f, 2000.0);
    if (capture_cycle_of(f) != capture_cycle)
      fail($sformatf("NAK flit reached the capture link in cycle %0d, placed for %0d", capture_cycle_of(f), capture_cycle));
    cycle0 = capture_cycle - 3;
    wait_core(60);
    if (trigger == TRIGGER_NEW)
      set_control(32'h0);
    wait_tx_quiet(30, 2000.0);

    // first replayed flit and first triggered flit after cycle 0
    replay_at = -1;
    start_at = -1;
    for (int i = records; i < our_time7.size(); i++) begin
      if (replay_at < 0 && our_class[i] == OUR_DUPLICATE && our_number[i] == newest)
        replay_at = i;
      if (start_at < 0 && trigger == TRIGGER_NEW && our_class[i] == OUR_NEW && our_number[i] == newest + 1)
        start_at = i;
      if (start_at < 0 && trigger == TRIGGER_IDLE && our_class[i] == OUR_IDLE)
        start_at = i;
    end
    if (kind == NAK_REPLAY && replay_at < 0)
      fail($sformatf("NAK %0d started no replay", newest % 256));
    if (kind == NAK_FALSE && replay_at >= 0)
      fail("a NAK in a flit that failed its CRC started a replay");
    for (int i = records; i < our_time7.size(); i++)
      if ((kind == NAK_PAST || kind == NAK_OUTSIDE) && our_class[i] == OUR_DUPLICATE)
        fail($sformatf("a NAK that starts no replay replayed flit %0d", our_number[i]));
    if (trigger == TRIGGER_NEW && start_at < 0)
      fail("gen_enable sent no new flit");
    if (trigger == TRIGGER_IDLE && return_expected.size() != 0)
      fail("the credit return written against the NAK never went out");
    replay_cycles = (replay_at >= 0) ? our_cycle0[replay_at] - cycle0 : -1;
    start_cycles = (start_at >= 0) ? our_cycle0[start_at] - cycle0 : -1;
    went_first = (start_at >= 0) && (replay_at < 0 || start_at < replay_at);
    if (replay_at >= 0 && went_first && our_cycle0[replay_at] < our_cycle0[start_at] + 8)
      fail("the replay started before the last word of the flit in progress");
    if (trigger == TRIGGER_NEW)
      ack_all_but_newest();
  endtask

  task automatic calibrate_trigger(input int trigger, output longint offset);
    longint calibration [2];
    longint edge_index;
    int records;
    int found;
    for (int i = 0; i < 2; i++) begin
      edge_index = window_edge(ring_cycle + 20);
      records = our_time7.size();
      trigger_write(trigger, edge_index);
      found = -1;
      while (found < 0) begin
        @(posedge core_clk);
        for (int r = records; r < our_time7.size() && found < 0; r++)
          if ((trigger == TRIGGER_NEW) == (our_class[r] != OUR_IDLE))
            found = r;
      end
      calibration[i] = our_cycle0[found] - core_index_after(ring_edge_time(edge_index));
      if (trigger == TRIGGER_NEW)
        set_control(32'h0);
      wait_tx_quiet(30, 2000.0);
    end
    if (calibration[0] != calibration[1])
      fail($sformatf("ring write to the first transmitted word takes %0d and then %0d cycles", calibration[0], calibration[1]));
    offset = calibration[0];
  endtask

  task automatic test_nak_replay();
    longint replay_cycles;
    longint start_cycles;
    bit first;
    longint expected;
    longint worst;
    int nak_cases;
    int records;
    int timer_replays;
    int gap;
    int previous;
    int idle_between;
    longint closest;
    int delayed;
    logic [31:0] value;
    bring_up();
    setup_transmit(1, 255, 4095);
    credit_lower = 1'b0;
    dev_ack_mode = ACK_FROZEN;
    dev_frozen_valid = 1'b0;
    choose_window();

    // D from idle flits
    dev_auto = 1'b0;
    device_align(4);
    // the first flit after alignment may find words left in the buffers, so only later ones count
    for (int i = 0; i < 5; i++) begin
      int f;
      f = dev_count + manual_queue.size();
      manual_queue.push_back(request_of(REQ_IDLE));
      wait_device_flit_captured(f, 1000.0);
      if (i == 1)
        nak_offset_d = capture_cycle_of(f) - core_index_after(dev_t7_last[f]);
      else if (i > 1 && capture_cycle_of(f) - core_index_after(dev_t7_last[f]) != nak_offset_d)
        fail($sformatf("lane-to-capture latency %0d, then %0d, with lanes at the core period",
                       nak_offset_d, capture_cycle_of(f) - core_index_after(dev_t7_last[f])));
      wait_core(10);
    end

    // C and I from two timed writes each
    calibrate_trigger(TRIGGER_NEW, nak_offset_c);
    ack_all_but_newest();
    set_control(CTL_IDLE);
    wait_core(60);
    if (our_idle_count != 0)
      fail($sformatf("%0d idle flits sent with nothing waiting to go out", our_idle_count));
    calibrate_trigger(TRIGGER_IDLE, nak_offset_i);
    set_control(32'h0);
    note($sformatf("lane to capture offset %0d cycles, ring write to transmit %0d cycles (sequenced) and %0d (idle)",
                   nak_offset_d, nak_offset_c, nak_offset_i));

    // idle transmitter
    worst = 0;
    nak_cases = 0;
    for (int i = 0; i < 2; i++) begin
      nak_case(NAK_REPLAY, TRIGGER_NONE, 0, replay_cycles, start_cycles, first);
      nak_cases++;
      note($sformatf("idle transmitter: first replayed word %0d cycles after cycle 0", replay_cycles));
      if (replay_cycles > 9)
        fail($sformatf("first replayed word %0d cycles after cycle 0 with the transmitter idle", replay_cycles));
      if (replay_cycles > worst)
        worst = replay_cycles;
    end

    // false hints: the hold ends after cycle 2, so a word 0 due in cycle 2 or 3 comes in cycle 4
    for (int x = 1; x <= 5; x++) begin
      nak_case(NAK_FALSE, TRIGGER_NEW, x, replay_cycles, start_cycles, first);
      expected = (x == 2 || x == 3) ? 4 : x;
      note($sformatf("false hint, new word 0 due in cycle %0d: on tx_data in cycle %0d", x, start_cycles));
      if (start_cycles != expected)
        fail_later($sformatf("false hint: new word 0 due in cycle %0d came in cycle %0d, the hold ending after cycle 2 gives %0d",
                             x, start_cycles, expected));
    end

    // NAK of n+1: nothing replayed, the hold ends after cycle 3, so a word 0 due in cycles 2 to 4 comes in cycle 5.
    // A flit in progress at cycle 0 is already sent, so against it the same NAK names n and replays it.
    for (int x = 2; x <= 6; x++) begin
      nak_case(NAK_PAST, TRIGGER_NEW, x, replay_cycles, start_cycles, first);
      expected = (x >= 2 && x <= 4) ? 5 : x;
      note($sformatf("NAK of n+1, new word 0 due in cycle %0d: on tx_data in cycle %0d", x, start_cycles));
      if (start_cycles != expected)
        fail_later($sformatf("NAK of n+1: new word 0 due in cycle %0d came in cycle %0d, the hold ending after cycle 3 gives %0d",
                             x, start_cycles, expected));
    end
    ring_expect(CNT_NAK_IGNORED, 32'd0, "NAK_IGNORED after NAKs of n+1");

    // a NAK outside the window holds the same way, and is counted
    for (int x = 2; x <= 4; x += 2) begin
      nak_case(NAK_OUTSIDE, TRIGGER_NEW, x, replay_cycles, start_cycles, first);
      note($sformatf("NAK outside the window, new word 0 due in cycle %0d: on tx_data in cycle %0d", x, start_cycles));
      if (start_cycles != 5)
        fail_later($sformatf("NAK outside the window: new word 0 due in cycle %0d came in cycle %0d, the hold ending after cycle 3 gives 5",
                             x, start_cycles));
    end
    ring_expect(CNT_NAK_IGNORED, 32'd2, "NAK_IGNORED after two NAKs outside the window");
    ring_expect(CNT_REPLAYS, 32'(nak_cases), "REPLAYS after NAKs of n+1 and false hints");

    // new sequenced flit due in cycles 1 to 5: in progress at 1, held after the replay from 2 on
    for (int x = 1; x <= 5; x++) begin
      nak_case(NAK_REPLAY, TRIGGER_NEW, x, replay_cycles, start_cycles, first);
      nak_cases++;
      note($sformatf("new word 0 due in cycle %0d: %s in cycle %0d, first replayed word in cycle %0d", x,
                     first ? string'("sent before the replay") : string'("held"), start_cycles, replay_cycles));
      if (x <= 1 && (!first || start_cycles != x))
        fail_later($sformatf("a new flit in progress at cycle 0 (word 0 due in cycle %0d) was held", x));
      if (x >= 2 && first)
        fail_later($sformatf("a new flit whose word 0 was due in cycle %0d went out before the replay", x));
      if (x >= 2 && replay_cycles > 9)
        fail_later($sformatf("first replayed word %0d cycles after cycle 0, new word 0 due in cycle %0d", replay_cycles, x));
      if (x >= 2 && replay_cycles > worst)
        worst = replay_cycles;
    end

    ring_expect(CNT_REPLAYS, 32'(nak_cases), "REPLAYS after NAKs with a new flit due");

    // idle flit due in cycles 1 to 4, with idle_enable 1 and a credit return written
    ring_read(REG_STATUS, value);
    if (value[8] || value[9])
      fail($sformatf("STATUS %h: a NAK or credit return is pending before the idle cases", value));
    for (int x = 1; x <= 4; x++) begin
      set_control(CTL_IDLE);
      nak_case(NAK_REPLAY, TRIGGER_IDLE, x, replay_cycles, start_cycles, first);
      set_control(32'h0);
      nak_cases++;
      note($sformatf("idle word 0 due in cycle %0d: %s, first replayed word in cycle %0d", x,
                     first ? $sformatf("sent before the replay in cycle %0d", start_cycles) :
                     (start_cycles < 0) ? string'("not sent") : $sformatf("sent after the replay in cycle %0d", start_cycles),
                     replay_cycles));
      if (x <= 1 && (!first || start_cycles != x))
        fail_later($sformatf("an idle flit in progress at cycle 0 (word 0 due in cycle %0d) was held", x));
      if (x >= 2 && first)
        fail_later($sformatf("an idle flit whose word 0 was due in cycle %0d went out before the replay", x));
      if (x >= 2 && replay_cycles > 9)
        fail_later($sformatf("first replayed word %0d cycles after cycle 0, idle word 0 due in cycle %0d", replay_cycles, x));
      if (x >= 2 && replay_cycles > worst)
        worst = replay_cycles;
    end
    $display("FIGURE nak_replay_cycles %0d", worst);
    ring_expect(CNT_REPLAYS, 32'(nak_cases), "REPLAYS after NAKs with an idle flit due");

    // TIMER REPLAY AGAINST IDLE FLITS
    // The timer does not count during a replay and restarts at its end, so with one flit outstanding and no
    // ACK, replays follow each other with a constant gap G from a replay's last word to the next one's word 0.
    // An idle flit may go in that gap only if it started before the timer replay was waiting, so its word 0
    // comes before the word 0 of the undisturbed replay.
    records = our_time7.size();
    ring_write(REG_REPLAY_TIMEOUT, 32'd6);
    wait_core(200);
    gap = -1;
    previous = -1;
    for (int i = records; i < our_time7.size(); i++) begin
      if (our_class[i] != OUR_DUPLICATE)
        fail("a flit other than a timer replay with no traffic");
      if (previous >= 0 && gap < 0)
        gap = int'(our_cycle0[i] - our_cycle0[previous] - 7);
      else if (previous >= 0 && our_cycle0[i] - our_cycle0[previous] - 7 != gap)
        fail($sformatf("timer replays with gaps of %0d and %0d cycles", gap, our_cycle0[i] - our_cycle0[previous] - 7));
      previous = i;
    end
    if (our_time7.size() - records < 4)
      fail($sformatf("%0d timer replays in 200 cycles at REPLAY_TIMEOUT 6", our_time7.size() - records));
    note($sformatf("timer replays of one flit at REPLAY_TIMEOUT 6 with a gap of %0d cycles", gap));
    set_control(CTL_IDLE);
    for (int i = 0; i < 24; i++) begin
      return_expected.push_back(NAK_CASE_RETURN);
      ring_write(REG_CREDIT_RETURN, {12'h0, NAK_CASE_RETURN});
      wait_core(random_range(40, 90));
    end
    ring_write(REG_REPLAY_TIMEOUT, 32'd0);
    set_control(32'h0);
    wait_tx_quiet(60, 2000.0);
    if (return_expected.size() != 0)
      fail($sformatf("%0d credit returns never went out during timer replays", return_expected.size()));
    timer_replays = 0;
    previous = -1;
    idle_between = 0;
    delayed = 0;
    closest = -1000;
    for (int i = records; i < our_time7.size(); i++) begin
      if (our_class[i] == OUR_IDLE) begin
        if (previous >= 0) begin
          if (our_cycle0[i] - our_cycle0[previous] - 7 - gap > closest)
            closest = our_cycle0[i] - our_cycle0[previous] - 7 - gap;
          if (our_cycle0[i] >= our_cycle0[previous] + 7 + gap)
            fail_later($sformatf("idle flit on tx_data %0d cycles after a timer replay was due", our_cycle0[i] - our_cycle0[previous] - 7 - gap));
        end
        idle_between++;
      end else if (our_class[i] == OUR_DUPLICATE) begin
        timer_replays++;
        if (idle_between > 0)
          delayed++;
        if (idle_between > 1)
          fail_later($sformatf("%0d idle flits between two timer replays", idle_between));
        if (idle_between == 0 && previous >= 0 && our_cycle0[i] - our_cycle0[previous] - 7 != gap)
          fail_later($sformatf("timer replay %0d cycles after the last one, %0d with nothing between", our_cycle0[i] - our_cycle0[previous] - 7, gap));
        idle_between = 0;
        previous = i;
      end else begin
        fail("a flit other than a timer replay or an idle flit during the timer replays");
      end
    end
    note($sformatf("%0d timer replays, %0d after an idle flit; the latest idle word 0 came %0d cycles before the undisturbed replay",
                   timer_replays, delayed, -closest));
    if (delayed == 0)
      fail("no idle flit went between timer replays, so no collision was tried");

    ring_expect(CNT_REPLAYS, 32'(nak_cases), "REPLAYS");
    ring_expect(CNT_REPLAY_TIMEOUTS, 32'(timer_replays), "REPLAY_TIMEOUTS");
    check_receive_counters(0, 0, 0);
    check_ack_fields();
  endtask

  // TEST: CREDITS
  task automatic wait_accepted(input int count, input real limit_ns, input string what);
    longint deadline;
    deadline = now_ps() + longint'(limit_ns * 1000.0);
    while (rx_expected < count) begin
      @(posedge core_clk);
      if (now_ps() > deadline)
        fail($sformatf("%s: %0d of %0d flits of ours accepted", what, rx_expected, count));
    end
  endtask

  task automatic expect_credits(input int vc, input int header, input int data, input string what);
    ring_expect(REG_CREDIT_HEADER + 16'(vc), 32'(header), $sformatf("%s: CREDIT_HEADER_VC%0d", what, vc));
    ring_expect(REG_CREDIT_DATA + 16'(vc), 32'(data), $sformatf("%s: CREDIT_DATA_VC%0d", what, vc));
  endtask

  task automatic expect_model_credits(input string what);
    for (int vc = 0; vc < 4; vc++)
      expect_credits(vc, credit_init_header[vc] + credit_confirmed(vc, 1'b1, 64'h7FFF_FFFF_FFFF_FFFF) - credit_used_header[vc],
                     credit_init_data[vc] + credit_confirmed(vc, 1'b0, 64'h7FFF_FFFF_FFFF_FFFF) - credit_used_data[vc], what);
  endtask

  task automatic check_credit_log(input int from, input int to);
    logic [31:0] low;
    logic [31:0] high;
    for (int s = from; s <= to; s++) begin
      ring_read(16'h3000 + 16'(2 * (s % 256)), low);
      ring_read(16'h3000 + 16'(2 * (s % 256) + 1), high);
      if ({high, low} != credit_log_expected[s % 256])
        fail($sformatf("credit log of flit %0d reads %h, its TLPs consumed %h", s, {high, low}, credit_log_expected[s % 256]));
    end
  endtask

  task automatic credit_pulse(input int vc, input int header, input int data);
    dev_request_t request;
    int f;
    request = request_of(REQ_IDLE);
    request.credit_set = 1'b1;
    request.credit_valid = 1'b1;
    request.credit_vc = 2'(vc);
    request.credit_header = 8'(header);
    request.credit_data = 10'(data);
    f = dev_count + manual_queue.size();
    manual_queue.push_back(request);
    wait_device_flit_captured(f, 1000.0);
    wait_core(20);
  endtask

  bit limit_stalled = 1'b0;

  task automatic test_credits();
    int flits_before;
    int counted;
    int collisions;
    longint edge_index;
    longint threshold;
    longint calibration;
    longint trial;
    int tlps_before;
    bring_up();
    load_templates(2);
    load_prbs(31'h1234_5678);

    // exactly two rounds of templates: back to back on VC0 and over all four
    set_credit(0, 10, 10);
    set_credit(1, 2, 6);
    set_credit(2, 2, 2);
    set_credit(3, 2, 10);
    credit_exact = 1'b1;
    device_go(4);
    wait_captured(2, 2000.0, "alignment");
    set_control(CTL_GEN);
    wait_accepted(8, 2000.0, "exact credits");
    set_control(32'h0);
    wait_tx_quiet(40, 2000.0);
    if (tlps_seen != 16)
      fail($sformatf("%0d TLPs sent with credits for exactly 16", tlps_seen));
    for (int vc = 0; vc < 4; vc++)
      expect_credits(vc, 0, 0, "after exact use");
    check_credit_log(0, rx_expected - 1);

    // credit returns on VC0, one in every device flit, while all VCs consume
    credit_exact = 1'b0;
    set_credit(0, 60, 60);
    set_credit(1, 100, 250);
    set_credit(2, 100, 100);
    set_credit(3, 100, 250);
    dev_fixed_vc = 0;
    dev_fixed_header = 1;
    dev_fixed_data = 1;
    dev_fixed_returns = 40;
    flits_before = rx_expected;
    set_control(CTL_GEN);
    while (dev_fixed_returns > 0)
      @(posedge core_clk);
    wait_ns(200.0);
    set_control(32'h0);
    wait_tx_quiet(40, 2000.0);
    wait_core(40);
    expect_model_credits("after returns during consumes");
    check_credit_log(flits_before, rx_expected - 1);

    // ring write against a consume, timed through the ring phase band
    choose_window();
    write_template(200, make_template(3, 1));
    set_credit(0, 0, 4095);
    for (int vc = 1; vc < 4; vc++)
      set_credit(vc, 255, 4095);
    set_control(CTL_GEN);
    wait_core(60);

    // Template 200 is outside the range and is read while the queue waits for VC0, so every TLP that
    // follows must still come from the templates in order.
    for (int k = 0; k < 4; k++)
      ring_expect(16'h1000 + 16'(4 * 200 + k), template_table[200][32*k +: 32], "template read while the queue waits for credits");
    calibration = 1000;
    for (int i = 0; i < 3; i++) begin
      edge_index = window_edge(ring_cycle + 20);
      tlps_before = tlp_cycle.size();
      credit_init_header[0] = credit_used_header[0] + 2;
      ring_write_at(REG_CREDIT_HEADER, 32'd2, edge_index);
      wait_core(80);
      for (int t = tlps_before; t < tlp_cycle.size(); t++)
        if (tlp_vc[t] == 0) begin
          trial = tlp_cycle[t] - core_index_after(ring_edge_time(edge_index));
          note($sformatf("ring write to first TLP on tx_data: %0d cycles", trial));
          if (trial < calibration)
            calibration = trial;
          break;
        end
    end
    if (calibration == 1000)
      fail("a ring write of header credits to a blocked VC released no TLP");
    note($sformatf("ring write to first TLP on tx_data: %0d cycles", calibration));
    collisions = 0;
    for (int i = 0; i < 8 && collisions < 2; i++) begin
      // credits for VC0 shortly before the timed write, so that VC0 is still consuming when it lands
      edge_index = window_edge(ring_cycle + 40);
      while (ring_cycle < edge_index - 25)
        @(posedge ring_clk);
      credit_init_header[0] = credit_used_header[0] + 200;
      ring_write(REG_CREDIT_HEADER, 32'd200);
      threshold = core_index_after(ring_edge_time(edge_index)) + calibration;
      credit_init_header[0] = 100000;
      ring_write_at(REG_CREDIT_HEADER, 32'd4, edge_index);
      wait_core(120);
      counted = 0;
      for (int t = 0; t < tlp_cycle.size(); t++)
        if (tlp_vc[t] == 0 && tlp_cycle[t] >= threshold) begin
          counted++;
        end else if (tlp_vc[t] == 0 && tlp_cycle[t] == threshold - 1) begin
          collisions++;
        end
      note($sformatf("ring write of 4 credits planned for cycle %0d: %0d TLPs on VC0 from there%s", threshold, counted,
                     (collisions > 0) ? string'(", a consume in the cycle before") : string'("")));
      if (counted != 4)
        fail($sformatf("%0d TLPs on VC0 after a ring write of 4 header credits", counted));
      credit_init_header[0] = credit_used_header[0];
    end
    if (collisions == 0)
      fail("no ring write of a credit count fell on a consume cycle in eight tries");
    note($sformatf("%0d ring writes of a count fell on a consume cycle", collisions));
    set_control(32'h0);
    wait_tx_quiet(40, 2000.0);

    // the flit limit counts again from 0 each time gen_enable is set
    set_credit(0, 100, 1000);
    ring_write(REG_FLIT_LIMIT, 32'd3);
    for (int i = 0; i < 2; i++) begin
      flits_before = rx_expected;
      limit_stalled = 1'b0;

      // the second time, tx_ready is low while the last word before the limit waits
      if (i == 1)
        fork
          begin
            while (!(tx_valid && our_word_index == 6 && rx_expected - flits_before == 2))
              @(negedge core_clk);
            tx_ready_low_left = 3;
            limit_stalled = 1'b1;
          end
        join_none
      set_control(CTL_GEN);
      wait_tx_quiet(40, 2000.0);
      if (i == 1 && !limit_stalled)
        fail("tx_ready was never low while the last word before the flit limit waited");
      ring_expect(REG_STATUS, 32'h0000_0009, "STATUS with the flit limit reached");
      set_control(32'h0);
      if (rx_expected - flits_before != 3)
        fail($sformatf("%0d flits sent with FLIT_LIMIT 3 after gen_enable was set", rx_expected - flits_before));
    end
    ring_write(REG_FLIT_LIMIT, 32'd0);

    // saturation
    set_credit(1, 100, 100);
    set_credit(2, 250, 4090);
    set_credit(3, 255, 4095);
    credit_pulse(1, 5, 7);
    credit_pulse(2, 10, 20);
    credit_pulse(3, 255, 1023);
    expect_credits(1, 105, 107, "plain return");
    expect_credits(2, 255, 4095, "saturating return");
    expect_credits(3, 255, 4095, "return at the maximum");

    // saturation of both counts on every VC
    for (int vc = 0; vc < 4; vc++)
      set_credit(vc, 250, 4000);
    for (int vc = 0; vc < 4; vc++)
      credit_pulse(vc, 10, 200);
    for (int vc = 0; vc < 4; vc++)
      expect_credits(vc, 255, 4095, "saturating return on every VC");

    // a saturating return in a consume cycle, on every VC
    for (int vc = 0; vc < 4; vc++)
      saturate_in_consume(vc);

    // credit returns of ours with a new VC each time, written while flits leave back to back
    load_templates(2);
    for (int vc = 0; vc < 4; vc++)
      set_credit(vc, 255, 4095);
    set_control(CTL_GEN);
    wait_core(40);
    for (int i = 0; i < 40; i++) begin
      logic [19:0] value;
      value = {10'(random64()), 8'(random64()), 2'(i % 4)};
      return_expected.push_back(value);
      ring_write(REG_CREDIT_RETURN, {12'h0, value});
      wait_ring(random_range(0, 3));
    end
    wait_core(40);
    if (return_expected.size() != 0)
      fail($sformatf("%0d of 40 credit returns written to CREDIT_RETURN never went out", return_expected.size()));
    set_control(32'h0);
    wait_tx_quiet(40, 2000.0);
    quiesce();
    check_receive_counters(0, 0, 0);
    check_ack_fields();
  endtask

  // device flit f with a credit return, once it is on the capture link
  task automatic credit_return_flit(input int vc, input int header, input int data, output int f);
    dev_request_t request;
    request = request_of(REQ_IDLE);
    request.credit_set = 1'b1;
    request.credit_valid = 1'b1;
    request.credit_vc = 2'(vc);
    request.credit_header = 8'(header);
    request.credit_data = 10'(data);
    f = dev_count + manual_queue.size();
    manual_queue.push_back(request);
    wait_device_flit_captured(f, 1000.0);
  endtask

  // TLPs on one VC whose word is on tx_data in cycles from..to
  function automatic int tlps_between(input int vc, input longint from, input longint to);
    int total;
    total = 0;
    for (int t = 0; t < tlp_cycle.size(); t++)
      if (tlp_vc[t] == vc && tlp_cycle[t] >= from && tlp_cycle[t] <= to)
        total++;
    return total;
  endfunction

  // One template of one word on the VC, so that every word slot 0 to 6 consumes there while credits last.
  // A TLP released by a return of one header credit to a blocked VC gives the offset from the
  // return flit's cap_last to the first TLP on tx_data that the return can pay for (least of three).
  // A return of 255 and 1023 then saturates both counts, also in a consume cycle. After it exactly 255
  // TLPs go out before the VC blocks, and the data count is 4095 less their 255 data credits.
  task automatic saturate_in_consume(input int vc);
    int f;
    longint capture;
    longint offset;
    longint first;
    int counted;
    bit coincident;
    set_control(32'h0);
    wait_tx_quiet(40, 2000.0);
    write_template(0, make_template(1, vc));
    ring_write(REG_TEMPLATE_RANGE, 32'h0);
    template_first = 0;
    template_last = 0;
    template_next = 0;
    set_credit(vc, 0, 4095);
    set_control(CTL_GEN);
    wait_core(40);
    offset = 1000;
    for (int i = 0; i < 3; i++) begin
      wait_core(random_range(0, 7));
      credit_return_flit(vc, 1, 0, f);
      capture = capture_cycle_of(f);
      wait_core(60);
      first = -1;
      for (int t = 0; t < tlp_cycle.size() && first < 0; t++)
        if (tlp_vc[t] == vc && tlp_cycle[t] > capture - 30)
          first = tlp_cycle[t];
      if (first < 0 || tlps_between(vc, capture - 30, capture + 60) != 1)
        fail($sformatf("a return of one header credit to VC%0d, blocked at 0, released %0d TLPs", vc,
                       tlps_between(vc, capture - 30, capture + 60)));
      if (first - capture < offset)
        offset = first - capture;
    end
    note($sformatf("VC%0d: return flit's cap_last to the TLP it pays for: %0d cycles", vc, offset));
    coincident = 1'b0;
    for (int i = 0; i < 8 && !coincident; i++) begin
      credit_model_set(vc, 255, 4095);
      ring_write(REG_CREDIT_HEADER + 16'(vc), 32'd255);
      ring_write(REG_CREDIT_DATA + 16'(vc), 32'd4095);
      wait_core(random_range(10, 40));
      credit_return_flit(vc, 255, 1023, f);
      capture = capture_cycle_of(f);
      wait_core(500);
      counted = tlps_between(vc, capture + offset, cycle);
      coincident = tlps_between(vc, capture + offset - 1, capture + offset - 1) == 1;
      note($sformatf("VC%0d: saturating return%s, then %0d TLPs", vc,
                     coincident ? string'(" in a consume cycle") : string'(""), counted));
      if (counted != 255)
        fail($sformatf("VC%0d sent %0d TLPs after a return that saturated its header count, not 255", vc, counted));
      expect_credits(vc, 0, 4095 - 255, "after the TLPs paid by a saturating return");
    end
    if (!coincident)
      fail($sformatf("no saturating return to VC%0d fell on a consume cycle in eight tries", vc));
    set_control(32'h0);
    wait_tx_quiet(40, 2000.0);
  endtask

  // TEST: CAPTURE STALLS
  task automatic device_gap(input int slots);
    dev_pause = 1'b1;
    wait_core(slots + 10);
    dev_pause = 1'b0;
    wait_core(40);
  endtask

  task automatic test_capture_stall();
    int drops;
    int records;
    int f;
    int newest;
    longint slot;
    longint capture_cycle;
    longint cycle0;
    longint replay_cycles;
    dev_request_t request;
    bring_up();
    setup_transmit(1, 255, 4095);
    dev_return_credits = 1'b1;
    device_go(4);
    wait_captured(2, 2000.0, "alignment");

    // NAK under a capture stall: transmitter idle with flits outstanding
    dev_ack_mode = ACK_FROZEN;
    dev_frozen_valid = 1'b0;
    set_control(CTL_GEN);
    wait_accepted(6, 1000.0, "flits before the NAK");
    set_control(32'h0);
    wait_tx_quiet(30, 2000.0);
    dev_pause = 1'b1;
    wait_core(30);

    // lane-to-capture offset of a flit after a gap, with the FIFO empty
    f = dev_count + manual_queue.size();
    manual_queue.push_back(request_of(REQ_IDLE));
    wait_device_flit_captured(f, 1000.0);
    nak_offset_d = capture_cycle_of(f) - core_index_after(dev_t7_last[f]);
    wait_core(30);
    newest = rx_expected - 1;
    capture_cycle = cycle + 80;
    slot = slot_for_capture(capture_cycle);
    request = request_of(REQ_IDLE);
    request.at_slot = slot - 7;
    request.ack_set = 1'b1;
    request.ack_valid = 1'b1;
    request.ack_seq = 8'(newest - 2);
    request.nak_set = 1'b1;
    request.nak_valid = 1'b1;
    request.nak_seq = 8'(newest - 1);
    f = dev_count + manual_queue.size();
    manual_queue.push_back(request);
    records = our_time7.size();
    cycle0 = capture_cycle - 3;
    while (cycle < cycle0 - 5)
      @(posedge core_clk);
    cap_ready_low_left = 8;
    wait_device_flit_captured(f, 1000.0);
    wait_tx_quiet(30, 2000.0);
    replay_cycles = -1;
    for (int i = records; i < our_time7.size() && replay_cycles < 0; i++)
      if (our_class[i] == OUR_DUPLICATE && our_number[i] == newest - 1)
        replay_cycles = our_cycle0[i] - cycle0;
    if (replay_cycles < 0)
      fail("NAK under a capture stall started no replay");
    note($sformatf("NAK under a capture stall: first replayed word %0d cycles after cycle 0", replay_cycles));
    if (replay_cycles > 9)
      fail($sformatf("first replayed word %0d cycles after cycle 0 while cap_ready was low", replay_cycles));
    dev_ack_mode = ACK_NOW;
    dev_pause = 1'b0;
    set_control(CTL_GEN);
    wait_captured(10, 1000.0, "traffic after the NAK");

    // one stall at the loss-free length
    device_gap(30);
    cap_ready_low_left = 8;
    wait_core(60);
    if (m_drops != 0)
      fail("a stall of 8 cycles from an empty FIFO dropped a flit");

    // five cycles low after word 2 of a flit
    for (int i = 0; i < 3; i++) begin
      device_gap(30);
      cap_stall_length = 5;
      cap_stall_after_word = 2;
      while (cap_stall_after_word >= 0)
        @(posedge core_clk);
      wait_core(40);
    end
    if (m_drops != 0)
      fail("cap_ready low for 5 cycles after word 2 dropped a flit");

    // long stalls drop whole flits
    for (int length = 40; length <= 64; length += 24) begin
      device_gap(30);
      drops = m_drops;
      cap_ready_low_left = length;
      wait_core(length);
      device_gap(60);
      note($sformatf("stall of %0d cycles dropped %0d flits", length, m_drops - drops));
      if (m_drops - drops < (length - 24) / 8 || m_drops - drops > length / 8 + 2)
        fail($sformatf("stall of %0d cycles at full rate dropped %0d flits", length, m_drops - drops));
    end

    quiesce();
    check_receive_counters(0, 0, 0);
    check_ack_fields();

    // At full rate no cycle lacks a word, so stalls add up: 3, 3 and 2 cycles with 8 high between lose nothing.
    dev_pause = 1'b0;
    set_control(CTL_GEN);
    wait_captured(10, 1000.0, "traffic");
    drops = m_drops;
    for (int i = 0; i < 3; i++) begin
      cap_ready_low_left = (i == 2) ? 2 : 3;
      wait_core(11);
    end
    wait_core(40);
    if (m_drops != drops)
      fail($sformatf("stalls of 3, 3 and 2 cycles at full rate dropped %0d flits", m_drops - drops));

    // six stalls of 8 cycles with 8 high between add up to one of 48 cycles
    device_gap(30);
    drops = m_drops;
    for (int i = 0; i < 6; i++) begin
      cap_ready_low_left = 8;
      wait_core(16);
    end
    wait_core(40);
    note($sformatf("six stalls of 8 cycles at full rate dropped %0d flits", m_drops - drops));
    if (m_drops - drops < 3 || m_drops - drops > 8)
      fail($sformatf("six stalls of 8 cycles with 8 high between, at full rate, dropped %0d flits, expected 3 to 8", m_drops - drops));

    // One alignment word after every flit is a cycle with no word, so 10 flits make up a stall of 8 cycles.
    device_gap(30);
    dev_align_every = 1;
    dev_align_burst = 1;
    wait_core(40);
    drops = m_drops;
    for (int i = 0; i < 6; i++) begin
      cap_ready_low_left = 8;
      wait_core(100);
    end
    if (m_drops != drops)
      fail($sformatf("stalls of 8 cycles every 100 cycles, with an alignment word after every flit, dropped %0d flits",
                     m_drops - drops));
    dev_align_every = 0;
    dev_align_burst = 2;
    quiesce();
    check_receive_counters(0, 0, 0);
  endtask

  // TEST: FAULT TABLE
  function automatic logic [31:0] fault_entry(input int action, input int seq, input int word, input int dword, input logic [15:0] pattern);
    return {2'(action), 8'(seq), 3'(word), 3'(dword), pattern};
  endfunction

  function automatic flit_t fault_mask(input int word, input int dword, input logic [15:0] pattern);
    flit_t mask;
    mask = '0;
    mask[256*word + 32*dword +: 32] = {pattern, pattern};
    return mask;
  endfunction

  task automatic test_faults();
    logic [31:0] entries [7];
    int base;
    bring_up();
    setup_transmit(0, 200, 3000);
    dev_return_credits = 1'b1;
    nak_complete_check = 1'b0;
    entries[0] = fault_entry(0, 3, 2, 5, 16'hA5C3);
    entries[1] = fault_entry(1, 13, 0, 0, 16'h0);
    entries[2] = fault_entry(2, 24, 0, 0, 16'h0);
    entries[3] = fault_entry(3, 30, 0, 0, 16'h0);
    entries[4] = fault_entry(0, 36, 6, 0, 16'h0001);
    entries[5] = fault_entry(1, 46, 0, 0, 16'h0);
    entries[6] = fault_entry(0, 60, 1, 7, 16'hFFFF);
    for (int e = 0; e < 7; e++)
      ring_write(16'h2000 + 16'(e), entries[e]);
    ring_write(REG_FAULT_COUNT, 32'd7);
    ring_write(REG_REPLAY_TIMEOUT, 32'd300);
    ring_write(REG_FLIT_LIMIT, 32'd24);
    plan_corrupt_abs.push_back(3);
    plan_corrupt_mask.push_back(fault_mask(2, 5, 16'hA5C3));
    plan_corrupt_abs.push_back(36);
    plan_corrupt_mask.push_back(fault_mask(6, 0, 16'h0001));
    plan_corrupt_abs.push_back(60);
    plan_corrupt_mask.push_back(fault_mask(1, 7, 16'hFFFF));
    plan_drop_abs.push_back(13);
    plan_drop_abs.push_back(46);
    plan_repeat_abs.push_back(24);
    device_go(4);
    wait_captured(2, 2000.0, "alignment");
    set_control(CTL_GEN | CTL_FAULT);

    // a credit return waits with idle flits off, so the first copy of the repeated flit 24 takes it
    wait_accepted(24, 4000.0, "flits before the repeat");
    wait_tx_quiet(40, 2000.0);
    wait_core(40);
    ring_write(REG_CREDIT_RETURN, {12'h0, 10'h2A7, 8'h5B, 2'd1});
    return_expected.push_back({10'h2A7, 8'h5B, 2'd1});
    ring_write(REG_FLIT_LIMIT, 32'd47);

    // the last flit of the burst is dropped and only the replay timer brings it
    wait_accepted(47, 6000.0, "burst with faults");
    if (returns_seen != 1 || return_number != 24 || return_kind != OUR_NEW)
      fail($sformatf("the waiting credit return went out %0d times, first in flit %0d of kind %0d, not in the first copy of flit 24",
                     returns_seen, return_number, return_kind));
    if (plan_corrupt_abs.size() != 1 || plan_drop_abs.size() != 0 || plan_repeat_abs.size() != 0)
      fail($sformatf("faults not seen: %0d corrupt, %0d drop, %0d repeat", plan_corrupt_abs.size() - 1,
                     plan_drop_abs.size(), plan_repeat_abs.size()));
    ring_expect(CNT_REPLAY_TIMEOUTS, 32'd1, "REPLAY_TIMEOUTS after the dropped last flit");

    // the device's NAK for the corrupted flit 60 is lost, and the timer recovers it
    wait_core(100);
    dev_corrupt_next_nak = 1'b1;
    ring_write(REG_FLIT_LIMIT, 32'd0);
    wait_accepted(75, 6000.0, "recovery of a lost NAK");
    if (dev_corrupt_next_nak)
      fail("the device sent no NAK for the corrupted flit 60");

    // corrupt faults with a full pattern on each dword in turn, so that a mask bit that lands
    // outside the dword and word of its entry leaves a flit that no planned mask explains
    set_control(32'h0);
    wait_tx_quiet(40, 2000.0);
    wait_accepted(our_seq_high + 1, 2000.0, "flits before the second fault table");
    base = rx_expected;
    for (int d = 0; d < 8; d++) begin
      ring_write(16'h2000 + 16'(d), fault_entry(0, (base + 3 + 4 * d) % 256, (d + 3) % 7, d, 16'hFFFF));
      plan_corrupt_abs.push_back(base + 3 + 4 * d);
      plan_corrupt_mask.push_back(fault_mask((d + 3) % 7, d, 16'hFFFF));
    end
    ring_write(REG_FAULT_COUNT, 32'd8);
    set_control(CTL_GEN | CTL_FAULT);
    wait_accepted(base + 40, 6000.0, "flits with a corrupt fault on each dword");
    if (plan_corrupt_abs.size() != 0)
      fail($sformatf("%0d planned corrupt faults not seen", plan_corrupt_abs.size()));
    quiesce();
    check_receive_counters(0, 0, 0);
    check_transmit_counters(2, 0, 0, 2, 1);
    ring_expect_range(CNT_FAULTS_APPLIED, 14, 15, "FAULTS_APPLIED");
    check_ack_fields();
  endtask

  // TEST: ERRORS IN BOTH DIRECTIONS
  function automatic int find_record(input int kind, input int number, input int from);
    for (int i = from; i < our_time7.size(); i++)
      if (our_class[i] == kind && our_number[i] == number)
        return i;
    return -1;
  endfunction

  task automatic device_flit(input dev_request_t request);
    int f;
    f = dev_count + manual_queue.size();
    manual_queue.push_back(request);
    wait_device_flit_captured(f, 1000.0);
  endtask

  // one device idle flit with a burst from flit bit 1888, its FEC made good again
  task automatic crc_burst(input logic [63:0] pattern);
    dev_request_t request;
    logic [31:0] crc_before;
    logic [31:0] fec_before;
    logic [31:0] crc_after;
    logic [31:0] fec_after;
    int model_crc_before;
    int f;
    ring_read(CNT_RX_CRC_ERRORS, crc_before);
    ring_read(CNT_RX_FEC_ERRORS, fec_before);
    model_crc_before = m_crc;
    dev_burst_mask = '0;
    dev_burst_mask[DLP_BIT +: 64] = pattern;
    request = request_of(REQ_IDLE);
    request.corrupt = CORRUPT_BURST;
    f = dev_count + manual_queue.size();
    device_flit(request);
    if (dev_crc_ok[f] || !dev_fec_ok[f])
      fail($sformatf("bench: burst %h from flit bit %0d gives CRC good %0d and FEC good %0d", pattern, DLP_BIT, dev_crc_ok[f], dev_fec_ok[f]));
    wait_core(20);
    ring_read(CNT_RX_CRC_ERRORS, crc_after);
    ring_read(CNT_RX_FEC_ERRORS, fec_after);
    if (crc_after - crc_before != 32'd1 || fec_after != fec_before || m_crc - model_crc_before != 1)
      fail($sformatf("burst %h from flit bit %0d: RX_CRC_ERRORS %0d to %0d and RX_FEC_ERRORS %0d to %0d, expected one CRC error only",
                     pattern, DLP_BIT, crc_before, crc_after, fec_before, fec_after));
    note($sformatf("burst %h from flit bit %0d flagged by the CRC alone", pattern, DLP_BIT));
  endtask

  task automatic test_errors();
    dev_request_t request;
    int index;
    int oldest;
    int newest;
    int records;
    int naks_ignored;
    int acks_ignored;
    bit seen [int];
    logic [31:0] value;
    bring_up();
    setup_transmit(0, 200, 3000);
    dev_return_credits = 1'b1;
    naks_ignored = 0;
    acks_ignored = 0;

    // our flit 9 dropped while device flit 40 is corrupted
    ring_write(16'h2000, fault_entry(1, 9, 0, 0, 16'h0));
    ring_write(REG_FAULT_COUNT, 32'd1);
    ring_write(REG_FLIT_LIMIT, 32'd9);
    plan_drop_abs.push_back(9);
    dev_corrupt_abs = 40;
    dev_seq_stop = 41;
    device_go(4);
    wait_captured(2, 2000.0, "alignment");
    set_control(CTL_GEN | CTL_FAULT);
    wait_accepted(9, 2000.0, "flits 0 to 8");
    while (m_crc == 0)
      @(posedge core_clk);
    wait_core(20);
    ring_read(REG_STATUS, value);
    if (!value[3] || !value[8])
      fail($sformatf("STATUS %h: flit limit reached and NAK pending should both be 1", value));
    records = our_time7.size();
    ring_write(REG_FLIT_LIMIT, 32'd0);
    while (find_record(OUR_SEQUENCE, 10, records) < 0)
      @(posedge core_clk);
    index = find_record(OUR_SEQUENCE, 10, records);
    if (!our_nak_valid[index] || our_nak[index] != 8'd40 || !our_ack_valid[index] || our_ack[index] != 8'd39)
      fail($sformatf("our flit 10 carries ACK %0d/%0d NAK %0d/%0d, expected ACK 39 and NAK 40",
                     our_ack_valid[index], our_ack[index], our_nak_valid[index], our_nak[index]));
    dev_seq_stop = -1;
    wait_accepted(12, 2000.0, "replay of 9");
    index = find_record(OUR_NEW, 10, records);
    if (our_nak_valid[index] && our_nak[index] == 8'd40)
      fail("replayed flit 10 still carries NAK 40");
    if (!our_ack_valid[index] || seq_distance(8'd40, our_ack[index]) > 100)
      fail($sformatf("replayed flit 10 carries ACK %0d/%0d, device flit 40 was accepted before it", our_ack_valid[index], our_ack[index]));
    wait_accepted(30, 2000.0, "traffic after the replay");

    // ACK and NAK in one flit, with the transmitter idle and flits outstanding
    dev_ack_mode = ACK_FROZEN;
    dev_frozen_valid = 1'b1;
    dev_frozen_ack = 8'(rx_expected - 1);
    oldest = rx_expected;
    wait_accepted(oldest + 14, 2000.0, "outstanding flits");
    set_control(32'h0);
    wait_tx_quiet(40, 2000.0);
    dev_pause = 1'b1;
    wait_core(40);
    newest = rx_expected - 1;
    records = our_time7.size();
    request = request_of(REQ_IDLE);
    request.ack_set = 1'b1;
    request.ack_valid = 1'b1;
    request.ack_seq = 8'(oldest + 5);
    request.nak_set = 1'b1;
    request.nak_valid = 1'b1;
    request.nak_seq = 8'(oldest + 2);
    request.nak_outside = 1'b1;
    device_flit(request);
    dev_frozen_ack = 8'(oldest + 5);
    naks_ignored++;
    wait_core(100);
    if (our_time7.size() != records)
      fail("a NAK below the ACK of the same flit started a replay; the ACK must act first");
    oldest += 6;
    request.ack_seq = 8'(oldest + 1);
    request.nak_seq = 8'(oldest + 3);
    request.nak_outside = 1'b0;
    device_flit(request);
    dev_frozen_ack = 8'(oldest + 2);
    wait_tx_quiet(40, 2000.0);
    if (find_record(OUR_DUPLICATE, oldest + 3, records) < 0 || find_record(OUR_DUPLICATE, oldest + 2, records) >= 0)
      fail("ACK and NAK in one flit did not replay from the NAK");
    oldest += 3;

    // NAK and ACK outside the window
    records = our_time7.size();
    request = request_of(REQ_IDLE);
    request.nak_set = 1'b1;
    request.nak_valid = 1'b1;
    request.nak_seq = 8'(oldest - 20);
    request.nak_outside = 1'b1;
    device_flit(request);
    naks_ignored++;
    request = request_of(REQ_IDLE);
    request.ack_set = 1'b1;
    request.ack_valid = 1'b1;
    request.ack_seq = 8'(newest + 10);
    device_flit(request);
    acks_ignored++;
    wait_core(100);
    if (our_time7.size() != records)
      fail("a NAK outside the window started a replay");
    ring_expect(CNT_NAK_IGNORED, 32'(naks_ignored), "NAK_IGNORED");
    ring_expect(CNT_ACK_IGNORED, 32'(acks_ignored), "ACK_IGNORED");

    // ACK during a replay
    dev_pause = 1'b0;
    set_control(CTL_GEN);
    wait_accepted(newest + 41, 2000.0, "flits for a long replay");
    set_control(32'h0);
    wait_tx_quiet(40, 2000.0);
    dev_pause = 1'b1;
    wait_core(40);
    newest = rx_expected - 1;
    records = our_time7.size();
    request = request_of(REQ_IDLE);
    request.nak_set = 1'b1;
    request.nak_valid = 1'b1;
    request.nak_seq = 8'(oldest);
    device_flit(request);
    wait_core(120);
    request = request_of(REQ_IDLE);
    request.ack_set = 1'b1;
    request.ack_valid = 1'b1;
    request.ack_seq = 8'(newest);
    device_flit(request);
    dev_frozen_ack = 8'(newest);
    wait_tx_quiet(40, 4000.0);
    for (int i = records; i < our_time7.size(); i++)
      if (our_class[i] == OUR_DUPLICATE)
        seen[our_number[i]] = 1'b1;
    for (int n = oldest; n <= newest; n++)
      if (!seen.exists(n))
        fail($sformatf("flit %0d missing from a replay that an ACK met half way", n));

    // REPLAY_FLITS is 128: with the device's ACK held, the transmitter stops with exactly 128 flits outstanding
    dev_pause = 1'b0;
    set_control(CTL_GEN);
    wait_tx_quiet(40, 3000.0);
    ring_read(REG_STATUS, value);
    if (rx_expected - 1 - newest != 128 || !value[2])
      fail($sformatf("transmitter stopped with %0d flits outstanding and STATUS %h, REPLAY_FLITS is 128", rx_expected - 1 - newest, value));
    ring_read(REG_SEQUENCE, value);
    if (value[7:0] != 8'(newest + 129) || value[15:8] != 8'(newest + 1))
      fail($sformatf("SEQUENCE %h with the replay buffer full, expected next %0d and oldest %0d",
                     value, (newest + 129) % 256, (newest + 1) % 256));
    dev_ack_mode = ACK_NOW;
    wait_accepted(newest + 139, 2000.0, "flits after the replay buffer was full");
    set_control(32'h0);
    wait_tx_quiet(40, 2000.0);

    // duplicate flits from the device
    dev_ack_mode = ACK_NOW;
    dev_pause = 1'b0;
    set_control(CTL_GEN);
    wait_core(100);
    for (int i = 0; i < 2; i++) begin
      request = request_of(REQ_RESEND);
      request.resend = dev_new_count - 3;
      device_flit(request);
      wait_core(30);
    end
    if (m_duplicates < 2)
      fail("duplicate device flits not counted as duplicates");
    wait_accepted(rx_expected + 10, 2000.0, "traffic after duplicates");

    // CRC bursts across the DLP and the CRC field. The 58-bit pattern from flit bit 1888 is one that a
    // CRC over all 2048 bits with its field bit 0 first would miss.
    crc_burst(64'h0325_A5F3_E4C6_4D25);
    crc_burst({1'b1, 62'(random64()), 1'b1});
    quiesce();
    check_receive_counters(0, 0, 0);
    check_transmit_counters(0, naks_ignored, acks_ignored, 1, 0);
    check_ack_fields();
  endtask

  // TEST: REPLAY TIMER ACROSS A REPEAT
  // The timer counts from flit 0 on, since the device acknowledges nothing. A repeat is a fault action and
  // no replay, so it neither stops nor restarts the timer. The specification gives no latency from the
  // timer to the first replayed word, so the bench allows the flit in progress and then the NAK-to-replay
  // bound of 9 cycles.
  localparam int FLIT_CYCLES = 8;
  localparam int REPLAY_START_LIMIT = 9;

  task automatic wait_record(input int kind, input int number, input int from, input real limit_ns, input string what,
                             output int index);
    longint deadline;
    deadline = now_ps() + longint'(limit_ns * 1000.0);
    index = find_record(kind, number, from);
    while (index < 0) begin
      @(posedge core_clk);
      if (now_ps() > deadline)
        fail($sformatf("%s: not seen within %0.0f ns", what, limit_ns));
      index = find_record(kind, number, from);
    end
  endtask

  task automatic test_replay_timer_repeat();
    int records;
    int first;
    int repeat_copy;
    int replay;
    longint start;
    longint timeout;
    timeout = 425;
    case_start();
    setup_transmit(0, 200, 3000);
    ring_write(16'h2000, fault_entry(2, 19, 0, 0, 16'h0));
    ring_write(REG_FAULT_COUNT, 32'd1);
    ring_write(REG_REPLAY_TIMEOUT, 32'(timeout));
    plan_repeat_abs.push_back(19);
    records = our_time7.size();
    set_control(CTL_GEN | CTL_FAULT);
    wait_record(OUR_DUPLICATE, 0, records, 4000.0, "replay of flit 0 by the timer", replay);
    first = find_record(OUR_NEW, 0, records);
    repeat_copy = find_record(OUR_DUPLICATE, 19, records);
    start = our_cycle0[replay] - our_cycle0[first];
    note($sformatf("timer replay: flit 0 again on tx_data %0d core cycles after its first word 0, REPLAY_TIMEOUT %0d",
                   start, timeout));
    if (repeat_copy < 0 || repeat_copy > replay)
      fail("the second copy of flit 19 did not leave before the timer replay");
    if (start > timeout + FLIT_CYCLES + REPLAY_START_LIMIT)
      fail($sformatf("the timer replay starts %0d core cycles after flit 0 left, over REPLAY_TIMEOUT %0d, the flit in progress and %0d cycles",
                     start, timeout, REPLAY_START_LIMIT));
    if (start < timeout)
      fail($sformatf("the timer replay starts %0d core cycles after flit 0 left, before REPLAY_TIMEOUT %0d", start, timeout));
    ring_write(REG_REPLAY_TIMEOUT, 32'd0);
    set_control(32'h0);
    wait_tx_quiet(64, 4000.0);
    ring_expect_range(CNT_REPLAY_TIMEOUTS, 1, 2, "REPLAY_TIMEOUTS after the timer replay");
    ring_expect(CNT_REPLAYS, 32'd0, "REPLAYS with no NAK received");
    ring_expect(CNT_FAULTS_APPLIED, 32'd1, "FAULTS_APPLIED after the repeat");
  endtask

  // TEST: REPLAY_TIMEOUT LOWERED BELOW THE COUNT
  // A count that has passed the new value has reached it, so the timer replay starts once the write has
  // acted. The write has acted by the time its response is on ring_out.
  task automatic test_replay_timeout_lowered();
    int records;
    int first;
    int replay;
    longint sent;
    longint answered;
    case_start();
    setup_transmit(0, 200, 3000);
    ring_write(REG_REPLAY_TIMEOUT, 32'd2677);
    ring_write(REG_FLIT_LIMIT, 32'd3);
    records = our_time7.size();
    set_control(CTL_GEN);
    wait_record(OUR_NEW, 0, records, 1000.0, "flit 0", first);
    while (cycle < our_cycle0[first] + 835)
      @(posedge core_clk);

    // lowered 835 cycles after flit 0 left, with the three flits outstanding
    sent = cycle;
    answered = -1;
    fork
      ring_write(REG_REPLAY_TIMEOUT, 32'd274);
      begin
        wait (ring_busy);
        wait (ring_answered);
        answered = cycle;
      end
    join
    wait_record(OUR_DUPLICATE, 0, records, 4000.0, "replay of flit 0 after REPLAY_TIMEOUT was lowered to 274", replay);
    note($sformatf("REPLAY_TIMEOUT 2677 lowered to 274 from cycle %0d to %0d after flit 0; flit 0 again on tx_data at cycle %0d",
                   sent - our_cycle0[first], answered - our_cycle0[first], our_cycle0[replay] - our_cycle0[first]));
    if (find_record(OUR_NEW, 3, records) >= 0)
      fail("flit 3 left with FLIT_LIMIT at 3");
    if (our_cycle0[replay] < sent)
      fail("the timer replay started before REPLAY_TIMEOUT was lowered");
    if (our_cycle0[replay] > answered + REPLAY_START_LIMIT)
      fail($sformatf("the timer replay starts %0d core cycles after the response to the write lowering REPLAY_TIMEOUT to 274, over %0d",
                     our_cycle0[replay] - answered, REPLAY_START_LIMIT));
    ring_write(REG_REPLAY_TIMEOUT, 32'd0);
    set_control(32'h0);
    wait_tx_quiet(64, 4000.0);
    ring_expect_range(CNT_REPLAY_TIMEOUTS, 1, 2, "REPLAY_TIMEOUTS after the timer replay");
  endtask

  // LANE RESETS AND REALIGNMENT
  function automatic longint ring_index_at(input longint moment);
    return longint'($floor(real'(moment - ring_t0) / ring_period));
  endfunction

  // a slot in the future of every lane whose edge 3 slots earlier is still ahead on each given lane
  function automatic longint release_slot(input bit [3:0] lanes);
    longint slot;
    bit ok;
    slot = slot_made + 8;
    ok = 1'b0;
    while (!ok) begin
      ok = 1'b1;
      for (int n = 0; n < 4; n++)
        if (lanes[n] && lane_edge_time(n, slot - 3) < now_ps() + 2000)
          ok = 1'b0;
      if (!ok)
        slot++;
    end
    return slot;
  endfunction

  task automatic wait_device_between_flits();
    while (dev_cur >= 0 || slot_made < 0)
      @(posedge core_clk);
  endtask

  // every lane held in reset, skews changed, and each lane released so that its third edge samples the alignment word
  task automatic realign_lanes(input longint skew0, input longint skew1, input longint skew2, input longint skew3);
    longint slot;
    longint release_time [4];
    sb_open(1'b1, 2);
    dev_pause = 1'b1;
    rx_rst_n = 4'b0000;
    repeat (20) @(posedge rx_clk[0]);
    wait_device_between_flits();
    lane_skew[0] = skew0;
    lane_skew[1] = skew1;
    lane_skew[2] = skew2;
    lane_skew[3] = skew3;
    repeat (20) @(posedge core_clk);
    slot = release_slot(4'b1111);
    dev_align_at = slot;
    for (int n = 0; n < 4; n++)
      release_time[n] = lane_edge_time(n, slot - 3) + longint'(rx_period / 3.0);
    fork
      begin wait_until_ps(release_time[0]); rx_rst_n[0] = 1'b1; end
      begin wait_until_ps(release_time[1]); rx_rst_n[1] = 1'b1; end
      begin wait_until_ps(release_time[2]); rx_rst_n[2] = 1'b1; end
      begin wait_until_ps(release_time[3]); rx_rst_n[3] = 1'b1; end
    join
    wait_captured(4, 2000.0, "realignment after lane resets");
  endtask

  // one lane reset in mid-traffic; a stray alignment word on that lane at the second edge after release must be ignored
  task automatic lane_reset_alone(input int lane);
    longint slot;
    longint release_time;
    sb_open(1'b1, 1);
    rx_rst_n[lane] = 1'b0;
    wait_core(4);
    dev_pause = 1'b1;
    repeat (18) @(posedge rx_clk[lane]);
    wait_core(16);
    wait_device_between_flits();
    slot = release_slot(4'b0001 << lane);
    release_time = lane_edge_time(lane, slot - 3) + longint'(rx_period / 3.0);
    lane_extra_slot[lane] = slot - 1;
    dev_align_at = slot;
    wait_until_ps(release_time);
    rx_rst_n[lane] = 1'b1;
    wait_captured(4, 2000.0, $sformatf("realignment after the reset of lane %0d", lane));
    lane_extra_slot[lane] = -1;
  endtask

  // The earliest lane is reset and comes out one slot after the alignment word, so the three other lanes hold
  // theirs with no match while six device flits arrive behind it. The specification has a waiting lane drop
  // its alignment word after 24 core cycles, at about 23 words, before the 30 words of an overflow. The
  // device then pauses, so that the buffers empty, and sends the next alignment word, which aligns all four.
  task automatic lane_reset_missed(input int lane);
    longint slot;
    longint release_time;
    int flits_at;
    int overflows_before;
    logic [31:0] value;
    ring_read(CNT_OVERFLOWS, value);
    overflows_before = int'(value);
    sb_open(1'b1, 1);
    sb_arm_slot = 64'h7FFF_FFFF_FFFF_FFFF;
    rx_rst_n[lane] = 1'b0;
    wait_core(4);
    dev_pause = 1'b1;
    repeat (18) @(posedge rx_clk[lane]);
    wait_core(16);
    wait_device_between_flits();
    slot = release_slot(4'b0001 << lane);
    release_time = lane_edge_time(lane, slot - 2) + longint'(rx_period / 3.0);
    dev_align_at = slot;
    flits_at = dev_count;
    wait_until_ps(release_time);
    rx_rst_n[lane] = 1'b1;
    while (dev_count < flits_at + 6)
      @(posedge core_clk);
    dev_pause = 1'b1;
    wait_device_between_flits();
    wait_core(60);
    dev_align_at = slot_made + 8;
    sb_arm_slot = dev_align_at - 1;
    wait_captured(4, 2000.0, $sformatf("realignment after lane %0d missed its alignment word", lane));
    sb_arm_slot = -1;
    for (int i = 0; i < cap_flit_device.size(); i++)
      if (cap_flit_device[i] >= flits_at && cap_flit_device[i] < flits_at + 6)
        fail($sformatf("device flit %0d, sent after the alignment word that lane %0d missed, was captured", cap_flit_device[i], lane));
    ring_read(CNT_OVERFLOWS, value);
    if (int'(value) != overflows_before)
      fail($sformatf("OVERFLOWS went from %0d to %0d while three lanes held an unmatched alignment word", overflows_before, value));
  endtask

  task automatic test_skew(input bit slow);
    longint spread [4];
    int overflows_low;
    int overflows_high;
    int bad_before;
    spread = '{0, 16000, 7000, 12000};
    bring_up();
    setup_transmit(0, 200, 3000);
    dev_return_credits = 1'b1;
    device_go(4);
    wait_captured(2, 2000.0, "alignment");
    set_control(CTL_GEN);
    for (int early = 0; early < 4; early++) begin
      realign_lanes(spread[(4 - early) % 4], spread[(5 - early) % 4], spread[(6 - early) % 4], spread[(7 - early) % 4]);
      note($sformatf("lane %0d early, skews %0d %0d %0d %0d ps", early, lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3]));
      wait_captured(30, 3000.0, "traffic at 16 ns skew");
      wait_accepted(rx_expected + 10, 2000.0, "our flits at 16 ns skew");
    end
    overflows_low = 0;
    overflows_high = 0;
    if (slow) begin
      // Lane 2 stops delivering for 40 slots while the others go on, which they show as an overflow. After the
      // flush a waiting lane drops its alignment word after 24 core cycles, so no lane overflows again.
      sb_open(1'b0, 4);
      dev_align_every = 4;
      lane_kill_from[2] = slot_made + 20;
      lane_kill_to[2] = slot_made + 60;
      sb_arm_slot = lane_kill_to[2] + 8;
      wait_ns(300.0);
      wait_captured(20, 3000.0, "traffic after an overflow");
      if (sb_window)
        fail("no realignment after an elastic buffer overflow");
      dev_align_every = 0;
      overflows_low = 1;
      overflows_high = 3;
    end else begin
      // alignment word within a flit, then alignment words between flits every six flits
      bad_before = m_bad;
      mf_cuts = 0;
      mf_misframed = 0;
      dev_align_every = 6;
      dev_insert_align_flit = dev_count + 3;
      wait_captured(30, 3000.0, "traffic after an alignment word within a flit");
      if (mf_armed || mf_active)
        fail("the capture link did not return to device flit boundaries after an alignment word within a flit");
      dev_align_every = 0;
      if (mf_cuts != 2 || m_bad != bad_before + mf_cuts)
        fail($sformatf("%0d flits marked bad and %0d cut flits for one alignment word within a flit, expected 2",
                       m_bad - bad_before, mf_cuts));
      wait_accepted(rx_expected + 10, 2000.0, "our flits after the alignment word within a flit");
    end
    quiesce();
    check_receive_counters(4, 40, overflows_low, overflows_high);
    check_transmit_counters(0, 0, 0, 0, 0);
    check_ack_fields();
  endtask

  // LATER CASES OF A RUN
  // A case after the first restarts the block with every reset at its minimum length, and puts the
  // bench's device, lanes and fault plan back to their power-up settings.
  task automatic case_start();
    if (case_index == 0) begin
      bring_up();
      return;
    end
    dev_auto = 1'b0;
    all_resets_minimum();
    manual_queue.delete();
    dev_align_every = 0;
    dev_align_burst = 2;
    dev_align_pending = 0;
    dev_align_at = -1;
    dev_filler_align = 1'b0;
    dev_seq_enable = 1'b1;
    dev_idle_enable = 1'b1;
    dev_idle_blank = 1'b0;
    dev_ack_mode = ACK_NOW;
    dev_frozen_valid = 1'b0;
    dev_return_credits = 1'b0;
    dev_window = 100;
    dev_seq_stop = -1;
    dev_corrupt_abs = -1;
    dev_corrupt_next_nak = 1'b0;
    dev_insert_align_flit = -1;
    dev_fixed_returns = 0;
    for (int n = 0; n < 4; n++) begin
      lane_kill_from[n] = -1;
      lane_kill_to[n] = -1;
      lane_extra_slot[n] = -1;
    end
    sb_arm_slot = -1;
    mf_armed = 1'b0;
    mf_active = 1'b0;
    plan_corrupt_abs.delete();
    plan_corrupt_mask.delete();
    plan_drop_abs.delete();
    plan_repeat_abs.delete();
    corrupt_copy.delete();
    allow_sequence_gap = 1'b0;
    nak_complete_check = 1'b1;
    credit_exact = 1'b0;
    credit_lower = 1'b0;
    tx_ready_mode = 0;
    tx_ready_level = 1'b1;
    cap_ready_level = 1'b1;
    cap_stall_after_word = -1;
    wait_core(40);
  endtask

  // one lane held in reset for its minimum length, 16 lane and 16 core cycles
  task automatic lane_reset_minimum(input int lane);
    rx_rst_n[lane] = 1'b0;
    fork
      wait_lane_edges(lane, 16);
      wait_core(16);
    join
    #0.1;
    rx_rst_n[lane] = 1'b1;
  endtask

  // TEST: ALIGNMENT RUN, THEN A PAUSE
  // The device sends a run of alignment words on all four lanes and then nothing for some slots before
  // its first flit. All four lanes hold an alignment word, so none waits for the others, and the lanes
  // start on the last word of the run however long the pause.
  task automatic align_then_pause(input int words, input int pause_slots, input string what);
    dev_request_t request;
    logic [31:0] status;
    dev_auto = 1'b0;
    wait_device_between_flits();
    wait_core(60);
    ring_read(REG_STATUS, status);
    if (status[0])
      fail($sformatf("%s: STATUS.aligned is 1 before any alignment word", what));
    sb_open(1'b1, 1);

    // alignment run, pause, then flits with no alignment word before them
    dev_align_pending = words;
    wait (dev_align_pending == 0);
    request = request_of(REQ_NEW);
    request.at_slot = align_slot_last + pause_slots + 1;
    manual_queue.push_back(request);
    dev_pause = 1'b0;
    dev_auto = 1'b1;
    note($sformatf("%s: %0d alignment words up to slot %0d, lanes idle for %0d slots, skews %0d %0d %0d %0d ps",
                   what, words, align_slot_last, pause_slots, lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3]));
    wait_captured(8, 2000.0 + real'(pause_slots), $sformatf("%s: flits after %0d alignment words and a pause of %0d slots",
                                                          what, words, pause_slots));
    ring_read(REG_STATUS, status);
    if (!status[0])
      fail($sformatf("%s: STATUS.aligned is 0 after the flits were captured", what));
  endtask

  task automatic test_align_pause();
    case_start();

    // after power-up
    align_then_pause(1, 30, "after power-up");

    // after the reset of one lane
    dev_auto = 1'b0;
    wait_device_between_flits();
    wait_core(60);
    sb_open(1'b0, 1);
    lane_reset_minimum(2);
    wait_core(40);
    align_then_pause(3, 200, "after the reset of lane 2");

    // after the reset of all four lanes, now with lane 3 16 ns late
    dev_auto = 1'b0;
    wait_device_between_flits();
    wait_core(60);
    sb_open(1'b0, 1);
    rx_rst_n = 4'b0000;
    repeat (20) @(posedge rx_clk[0]);
    lane_skew = '{0, 0, 0, 16000};
    wait_core(20);
    #0.1;
    rx_rst_n = 4'b1111;
    wait_core(40);
    align_then_pause(2, 23, "after the reset of all lanes");
    quiesce();
    check_receive_counters(2, 8, 0);
  endtask

  // TEST: A HOLD THAT TIMES OUT BEFORE THE FIRST MATCH
  // All four lanes are reset, so the spread is unknown, and lane 3 leaves reset one slot after the
  // alignment word. The other lanes hold theirs for 24 core cycles and time out with about 22 words
  // behind the head. The search then starts again from the drain, which takes about 360 core cycles
  // at one word in 17. An alignment word 200 slots after the missed one comes during the drain and
  // is discarded, and the lanes align on the next one, 500 slots later.
  function automatic int first_flit_after(input longint slot);
    int f;
    f = dev_count;
    while (f > 0 && dev_slot0[f - 1] > slot)
      f--;
    return f;
  endfunction

  task automatic test_hold_timeout();
    longint slot;
    longint release_time [4];
    longint drain_align;
    longint final_align;
    int missed_from;
    int final_from;
    case_start();
    dev_auto = 1'b1;
    sb_open(1'b1, 1);
    sb_arm_slot = 64'h7FFF_FFFF_FFFF_FFFF;
    rx_rst_n = 4'b0000;
    repeat (20) @(posedge rx_clk[0]);
    wait_device_between_flits();
    lane_skew = '{0, 250, 610, 1900};
    wait_core(20);

    // lane 3 misses the alignment word
    slot = release_slot(4'b1111);
    dev_align_at = slot;
    for (int n = 0; n < 4; n++)
      release_time[n] = lane_edge_time(n, (n == 3) ? slot - 2 : slot - 3) + longint'(rx_period / 3.0);
    fork
      begin wait_until_ps(release_time[0]); rx_rst_n[0] = 1'b1; end
      begin wait_until_ps(release_time[1]); rx_rst_n[1] = 1'b1; end
      begin wait_until_ps(release_time[2]); rx_rst_n[2] = 1'b1; end
      begin wait_until_ps(release_time[3]); rx_rst_n[3] = 1'b1; end
    join
    wait (slot_made > slot);
    missed_from = first_flit_after(slot);

    // one alignment word during the drain, one after it
    wait (slot_made >= slot + 200);
    dev_align_pending = 1;
    wait (dev_align_pending == 0);
    drain_align = align_slot_last;
    sb_arm_slot = drain_align;
    wait (slot_made >= drain_align + 500);
    dev_align_pending = 1;
    wait (dev_align_pending == 0);
    final_align = align_slot_last;
    wait (slot_made > final_align);
    final_from = first_flit_after(final_align);
    note($sformatf("lane 3 missed the alignment word of slot %0d; alignment words at slots %0d and %0d",
                   slot, drain_align, final_align));
    wait_captured(8, 3000.0, "flits after a hold timed out with the spread unknown");
    sb_arm_slot = -1;
    if (sb_window)
      fail("no realignment on the alignment word after the drain");
    for (int i = 0; i < cap_flit_device.size(); i++)
      if (cap_flit_device[i] >= missed_from && cap_flit_device[i] < final_from)
        fail($sformatf("device flit %0d, sent during the drain after a hold timed out, was captured", cap_flit_device[i]));
    quiesce();
  endtask

  // TEST: A FAILED FLIT AFTER A MATCH OF SMALL LEADS
  // With every lead of a match 12 core cycles or less the leads are known at once, so no pairing check
  // runs. The first flit after such a match fails its CRC after a reset of all four lanes, and its FEC
  // after a core reset, with the lanes up to 9 ns apart. Each is a CRC or FEC error, counted as one and
  // not in RX_BAD, and schedules a NAK, which stays pending with CONTROL at 0.
  localparam longint NARROW_SPREAD [4] = '{2000, 9000, 0, 6000};

  task automatic narrow_match_error(input int corrupt, input string what);
    dev_request_t request;
    logic [7:0] expected;
    logic [31:0] status;
    logic [31:0] crc_before;
    logic [31:0] fec_before;
    logic [31:0] bad_before;
    logic [31:0] crc_after;
    logic [31:0] fec_after;
    logic [31:0] bad_after;
    int first;
    int f;
    string check;
    check = (corrupt == CORRUPT_BURST) ? "CRC" : "FEC";
    ring_read(REG_STATUS, status);
    if (status[8])
      fail($sformatf("STATUS %h after the %s: a NAK is pending before any flit arrived", status, what));
    ring_read(CNT_RX_CRC_ERRORS, crc_before);
    ring_read(CNT_RX_FEC_ERRORS, fec_before);
    ring_read(CNT_RX_BAD, bad_before);

    // two alignment words, then one idle flit that fails
    sb_open(1'b0, 1);
    first = cap_flit_status.size();
    dev_burst_mask = '0;
    dev_burst_mask[DLP_BIT +: 64] = {1'b1, 62'(random64()), 1'b1};
    request = request_of(REQ_IDLE);
    request.corrupt = corrupt;
    f = dev_count + manual_queue.size();
    device_align(2);
    manual_queue.push_back(request);
    wait_captured(1, 1000.0, $sformatf("the first flit after the %s", what));
    expected = {6'd0, !dev_fec_ok[f], !dev_crc_ok[f]};
    if (expected != ((corrupt == CORRUPT_BURST) ? 8'h01 : 8'h02))
      fail($sformatf("bench: device flit %0d gives CRC good %0d and FEC good %0d", f, dev_crc_ok[f], dev_fec_ok[f]));
    if (cap_flit_status[first] != expected)
      fail($sformatf("the first flit after a match with every lead 12 cycles or less, after the %s, fails its %s and is captured with cap_status %h, expected %h",
                     what, check, cap_flit_status[first], expected));

    // counts and NAK
    wait_core(20);
    ring_read(CNT_RX_CRC_ERRORS, crc_after);
    ring_read(CNT_RX_FEC_ERRORS, fec_after);
    ring_read(CNT_RX_BAD, bad_after);
    ring_read(REG_STATUS, status);
    if (crc_after - crc_before != 32'(expected[0]) || fec_after - fec_before != 32'(expected[1]) || bad_after != bad_before)
      fail($sformatf("%s error in the first flit after the %s: RX_CRC_ERRORS %0d to %0d, RX_FEC_ERRORS %0d to %0d, RX_BAD %0d to %0d",
                     check, what, crc_before, crc_after, fec_before, fec_after, bad_before, bad_after));
    if (!status[8])
      fail($sformatf("STATUS %h: no NAK pending after a %s error in the first flit after the %s", status, check, what));
    note($sformatf("%s error in the first flit after the %s: cap_status %h, counted, NAK pending", check, what, cap_flit_status[first]));
  endtask

  task automatic test_narrow_match_error();
    case_start();

    // all four lanes reset, with new skews
    rx_rst_n = 4'b0000;
    repeat (20) @(posedge rx_clk[0]);
    lane_skew = NARROW_SPREAD;
    wait_core(20);
    rx_rst_n = 4'b1111;
    wait_core(40);
    narrow_match_error(CORRUPT_BURST, "reset of all four lanes");

    // core reset
    core_reset_in_traffic(32);
    wait_core(24);
    wait_ring(8);
    narrow_match_error(CORRUPT_FEC, "core reset");
    quiesce();
    check_receive_counters(0, 0, 0);
  endtask

  // TEST: LANE ORDER WITHIN A SIDE AFTER A FAILED PAIRING CHECK
  // Lane 2 is earliest, lane 0 is 2 ns after it, and lanes 1 and 3 are 16 ns late. After a reset of all
  // four lanes, lanes 0 and 2 leave reset one slot after an alignment word. The late lanes hold it until
  // the early lanes' next one arrives 33 slots later, and the lanes match one interval apart. The
  // pairing check fails, and its sums put lanes 1 and 3 last and lane 0, 2 words behind lane 2, after
  // lane 2. Once the drain that follows is over, lane 2 is reset across the next alignment word, so it
  // holds none while lane 0 holds its copy. Lane 0 must drop its word, and the lanes pair on the next
  // alignment word, so the first flit after that word is the first good flit on the capture link.
  // Lane 0 is only 2 ns behind lane 2 because the late lanes' hold lasts until lane 0's next alignment
  // word, about 22 of the 24 cycles allowed.
  localparam longint EARLY_PAIR_LATE_PAIR [4] = '{2000, 16000, 0, 16000};
  localparam int ORDER_DRAIN_SLOTS = 600;

  task automatic test_pairing_order_within_side();
    longint slot;
    longint release_time [4];
    case_start();
    dev_auto = 1'b1;
    sb_open(1'b1, 0);
    sb_bad_free = 1'b1;
    sb_arm_slot = 64'h7FFF_FFFF_FFFF_FFFF;

    // lanes 0 and 2 miss an alignment word
    rx_rst_n = 4'b0000;
    repeat (20) @(posedge rx_clk[0]);
    lane_skew = EARLY_PAIR_LATE_PAIR;
    wait_core(20);
    slot = release_slot(4'b1111);
    dev_align_at = slot;
    dev_since_align = 0;
    dev_align_every = 4;
    dev_align_burst = 1;
    for (int n = 0; n < 4; n++)
      release_time[n] = lane_edge_time(n, (n == 1 || n == 3) ? slot - 3 : slot - 2) + longint'(rx_period / 3.0);
    fork
      begin wait_until_ps(release_time[0]); rx_rst_n[0] = 1'b1; end
      begin wait_until_ps(release_time[1]); rx_rst_n[1] = 1'b1; end
      begin wait_until_ps(release_time[2]); rx_rst_n[2] = 1'b1; end
      begin wait_until_ps(release_time[3]); rx_rst_n[3] = 1'b1; end
    join

    // no alignment word while the lanes drain after the failed check
    wait (align_slot_last > slot);
    dev_align_every = 0;
    if (align_slot_last != slot + 33)
      fail($sformatf("bench: the second alignment word went out in slot %0d, 33 slots after %0d planned", align_slot_last, slot));
    wait (slot_made >= align_slot_last + ORDER_DRAIN_SLOTS);

    // lane 2 misses the next alignment word
    rx_rst_n[2] = 1'b0;
    dev_pause = 1'b1;
    fork
      wait_lane_edges(2, 18);
      wait_core(16);
    join
    wait_device_between_flits();
    slot = release_slot(4'b0100);
    dev_align_at = slot;
    dev_since_align = 0;
    dev_align_every = 4;
    sb_arm_slot = slot;
    wait_until_ps(lane_edge_time(2, slot - 2) + longint'(rx_period / 3.0));
    rx_rst_n[2] = 1'b1;
    note($sformatf("lane 2 missed the alignment word of slot %0d; the lanes must pair on the one of slot %0d", slot, slot + 33));
    wait_captured(8, 3000.0, "flits after lane 2 missed an alignment word, with the lane order from a failed pairing check");
    if (sb_window)
      fail("no good flit after lane 2 missed an alignment word, with the lane order from a failed pairing check");
    dev_align_every = 0;
    sb_bad_free = 1'b0;
    sb_arm_slot = -1;
    quiesce();
    check_receive_counters(1, 1, 0);
  endtask

  // TEST: LANE RESETS AT 12 AND 16 NS OF SKEW
  // The scoreboard window closes at the first device flit captured after the reset, which is the first
  // flit of the new alignment. Recovery runs from the rise of the reset input to that flit's word 0 on
  // cap_data, and the limit is the specification's recovery time at 16 ns of skew.
  localparam int RECOVERY_LIMIT_CYCLES = 350;

  task automatic lane_reset_in_traffic(input int lane, input string what, output longint recovery);
    longint rise_cycle;
    longint deadline;
    int first;
    sb_open(1'b0, 1);
    sb_arm_slot = slot_made;
    sb_context = $sformatf(", %s", what);
    first = cap_flit_cycle.size();
    lane_reset_minimum(lane);
    rise_cycle = cycle;
    deadline = now_ps() + 5000000;
    while (sb_window) begin
      @(posedge core_clk);
      if (now_ps() > deadline)
        fail($sformatf("no flit captured within 5000 ns %s", what));
    end
    sb_arm_slot = -1;
    recovery = -1;
    for (int i = first; i < cap_flit_cycle.size() && recovery < 0; i++)
      if (cap_flit_device[i] >= 0)
        recovery = cap_flit_first_cycle[i] - rise_cycle;
  endtask

  // Alignment words come every 33 slots, the closest the device may send them, and the resets fall at
  // phases swept over that interval. A late lane locked one alignment word apart from the others gives
  // flits that match no device flit.
  task automatic reset_sweep(input int late_lane, input longint skew, input int resets);
    longint recovery;
    longint worst;
    longint fall;
    for (int n = 0; n < 4; n++)
      lane_skew[n] = (n == late_lane) ? skew : 0;
    realign_lanes(lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3]);
    dev_align_every = 4;
    dev_align_burst = 1;
    wait_captured(8, 2000.0, $sformatf("traffic with lane %0d %0d ps late", late_lane, skew));
    worst = 0;
    for (int i = 0; i < resets; i++) begin
      fall = lane_edge_time(0, align_slot_last) + 33 * 1000 + (i * 33 * 1000) / resets;
      wait_until_ps(fall);
      note($sformatf("reset %0d of %0d: lane %0d, %0d ps after an alignment word on lane 0", i + 1, resets, i % 4,
                     (i * 33 * 1000) / resets));
      lane_reset_in_traffic(i % 4, $sformatf("after reset %0d of lane %0d with lane %0d %0d ps late", i + 1, i % 4, late_lane, skew),
                            recovery);
      if (recovery > worst)
        worst = recovery;
      wait_captured(8, 2000.0, $sformatf("flits after reset %0d at %0d ps of skew", i + 1, skew));
    end
    note($sformatf("%0d lane resets with lane %0d %0d ps late: worst recovery %0d core cycles", resets, late_lane, skew, worst));
    sb_context = "";
    dev_align_every = 0;
  endtask

  task automatic test_lane_reset_skew();
    case_start();
    dev_auto = 1'b1;
    reset_sweep(3, 16000, 48);
    reset_sweep(1, 12000, 48);
    reset_sweep(0, 16000, 48);
    quiesce();
    check_receive_counters(146, 292, 0);
  endtask

  // TEST: RECOVERY AFTER A LANE RESET
  task automatic test_realign_recovery();
    longint recovery;
    longint worst;
    int over;
    int lane;
    case_start();
    dev_auto = 1'b1;
    realign_lanes(0, 16000, 5000, 11000);
    setup_transmit(0, 200, 3000);
    dev_return_credits = 1'b1;
    set_control(CTL_GEN);
    dev_align_every = 4;
    dev_align_burst = 1;
    wait_captured(20, 3000.0, "traffic at 16 ns skew");
    worst = 0;
    over = 0;
    for (int i = 0; i < 12; i++) begin
      wait_ns(real'(random_range(100, 400)) + real'(random_range(0, 999)) / 1000.0);
      lane = random_range(0, 3);
      lane_reset_in_traffic(lane, $sformatf("after reset %0d of lane %0d", i + 1, lane), recovery);
      note($sformatf("reset %0d of lane %0d: first flit of the new alignment on cap_data %0d core cycles after the rise",
                     i + 1, lane, recovery));
      if (recovery > worst)
        worst = recovery;
      if (recovery > RECOVERY_LIMIT_CYCLES)
        over++;
      wait_captured(8, 2000.0, $sformatf("flits after reset %0d", i + 1));
    end
    note($sformatf("12 lane resets at 16 ns of skew: worst recovery %0d core cycles, limit %0d", worst, RECOVERY_LIMIT_CYCLES));
    sb_context = "";
    if (over > 0)
      fail($sformatf("%0d of 12 lane resets took over %0d core cycles to the first flit of the new alignment, the worst %0d",
                     over, RECOVERY_LIMIT_CYCLES, worst));
    dev_align_every = 0;
    wait_accepted(rx_expected + 10, 2000.0, "our flits after the lane resets");
    quiesce();
    check_receive_counters(12, 24, 0);
    check_transmit_counters(0, 0, 0, 0, 0);
    check_ack_fields();
  endtask

  // CORE AND RING RESETS
  task automatic core_reset_alone();
    logic [31:0] value;
    int status;
    longint release_time;
    longint release_edge;
    longint at_edge;
    bit done;
    int after;
    blackout_from.push_back(now_ps() - 100000);
    core_rst_n = 1'b0;
    control_value = '0;
    sb_open(1'b0, 1);
    dev_pause = 1'b1;
    dev_restart();
    model_reset(now_ps());
    bench_counts_reset();
    wait_core(3);
    ring_access(2, REG_ID, 32'h0, -1, value, status);
    if (status != 2)
      fail($sformatf("ring read during core reset: status %0d, expected 2", status));
    wait_core(34);
    #0.37;
    release_time = now_ps();
    core_rst_n = 1'b1;

    // The ring copy of the core reset releases within 4 ring cycles, so a request from the fifth ring edge
    // after the rise is performed. Requests follow each other from the second edge.
    release_edge = ring_index_at(release_time) + 1;
    done = 1'b0;
    after = 0;
    at_edge = release_edge + 1;
    while (after < 2) begin
      ring_access(2, REG_ID, 32'h0, at_edge, value, status);
      at_edge = -1;
      if (status == 0) begin
        if (value != ID_VALUE)
          fail($sformatf("ID reads %h after core reset", value));
        if (!done)
          note($sformatf("first request performed after core reset: header at ring edge %0d after the rise", ring_request_edge - release_edge + 1));
        done = 1'b1;
      end else if (status == 2) begin
        if (done)
          fail("status 2 after a request had been performed");
        if (ring_request_edge >= release_edge + 4)
          fail_later($sformatf("request at ring edge %0d after core reset rose got status 2; the ring copy releases within 4 ring cycles",
                               ring_request_edge - release_edge + 1));
      end else begin
        fail($sformatf("status %0d after core reset", status));
      end
      if (done)
        after++;
    end
    blackout_to.push_back(now_ps() + 100000);
    ring_expect(REG_SEQUENCE, 32'h0, "SEQUENCE after core reset");
    setup_transmit(0, 200, 3000);
    set_control(CTL_GEN);
    device_go(4);
    wait_captured(10, 3000.0, "capture after core reset");
    wait_accepted(10, 2000.0, "our flits after core reset");
  endtask

  task automatic ring_reset_alone();
    logic [31:0] value;
    int status;
    longint last_edge;
    longint request_before;
    request_before = ring_request_edge;
    fork
      begin
        logic [31:0] answer;
        int abandoned;
        ring_access(1, 16'h20C8, 32'h1234_5678, -1, answer, abandoned);
      end
    join_none
    while (ring_request_edge == request_before)
      @(posedge ring_clk);
    wait_ring(2);
    #1.3;
    ring_rst_n = 1'b0;
    ring_abandon = 1'b1;
    ring_queue_word.delete();
    ring_queue_edge.delete();
    ring_queue_tag.delete();
    wait_ring(5);
    last_edge = ring_index_at(now_ps());

    // a packet at edges 1 and 2 after release is ignored, a request at edge 3 is taken
    ring_queue_word.push_back(ring_header(2, 16'h0001, 3));
    ring_queue_edge.push_back(last_edge + 2);
    ring_queue_tag.push_back(0);
    ring_queue_word.push_back(32'h0);
    ring_queue_edge.push_back(last_edge + 3);
    ring_queue_tag.push_back(0);
    wait_until_ps(ring_edge_time(last_edge + 1) + 1000);
    ring_rst_n = 1'b1;
    ring_access(2, REG_ID, 32'h0, last_edge + 4, value, status);
    if (status != 0 || value != ID_VALUE)
      fail($sformatf("request on the third ring edge after ring reset: status %0d data %h", status, value));
    wait_ring(20);
  endtask

  // RING RESET ACROSS A RING REQUEST
  // The ring reset falls in each core cycle of a request crossing to the core and back, with traffic
  // running. Template reads take the even offsets and fault entry writes the odd ones. No response
  // leaves after the reset, a write leaves the entry old or new, and the next request reads it right.
  task automatic ring_reset_in_request();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] expected;
    logic [15:0] address;
    int template_index;
    int word_index;
    longint request_before;
    for (int offset = 0; offset < 48; offset++) begin
      template_index = offset % 8;
      word_index = (offset / 8) % 4;
      old_value = '0;
      if (offset % 2) begin
        address = 16'h2040 + 16'(offset);
        data = 32'(random64());
        ring_read(address, old_value);
      end else begin
        address = 16'h1000 + 16'(4 * template_index + word_index);
        data = 32'h0;
      end
      request_before = ring_request_edge;
      fork
        begin
          logic [31:0] answer;
          int abandoned;
          ring_access((offset % 2) ? 1 : 2, address, data, -1, answer, abandoned);
        end
      join_none
      while (ring_request_edge == request_before)
        @(posedge ring_clk);
      wait_core(offset);
      #0.1;
      ring_rst_n = 1'b0;
      ring_abandon = 1'b1;
      ring_queue_word.delete();
      ring_queue_edge.delete();
      ring_queue_tag.delete();
      wait_ring(5);
      #0.3;
      ring_rst_n = 1'b1;
      wait_ring(3);
      ring_read(address, new_value);
      expected = (offset % 2) ? data : template_table[template_index][32*word_index +: 32];
      if (new_value != expected && !((offset % 2) && new_value == old_value))
        fail($sformatf("address %h reads %h after a ring reset %0d core cycles into a request to it, expected %h",
                       address, new_value, offset, expected));
    end

    // With short TLPs the transmitter reads the templates in most word slots, so a template write
    // waits for its macro and the ring reset also falls while the write waits. Template 200 is outside
    // the range in use.
    set_control(32'h0);
    wait_tx_quiet(16, 2000.0);
    load_templates(1);
    set_control(CTL_GEN);
    for (int offset = 0; offset < 48; offset++) begin
      word_index = 1 + 2 * (offset % 2);
      address = 16'h1000 + 16'(4 * 200 + word_index);
      old_value = {1'b0, 30'(random64()), 1'b1};
      ring_write(address, old_value);
      data = ~old_value;
      request_before = ring_request_edge;
      fork
        begin
          logic [31:0] answer;
          int abandoned;
          ring_access(1, address, data, -1, answer, abandoned);
        end
      join_none
      while (ring_request_edge == request_before)
        @(posedge ring_clk);
      wait_core(offset);
      #0.1;
      ring_rst_n = 1'b0;
      ring_abandon = 1'b1;
      ring_queue_word.delete();
      ring_queue_edge.delete();
      ring_queue_tag.delete();
      wait_ring(5);
      #0.3;
      ring_rst_n = 1'b1;
      wait_ring(3);
      ring_read(address, new_value);
      if (new_value != data && new_value != old_value)
        fail($sformatf("template word %h reads %h after a ring reset %0d core cycles into a write of %h to it, the old value was %h",
                       address, new_value, offset, data, old_value));
    end
  endtask

  task automatic test_reset_alone();
    bring_up();
    dev_auto = 1'b1;
    realign_lanes(0, 5000, 11000, 16000);
    setup_transmit(0, 200, 3000);
    dev_return_credits = 1'b1;
    set_control(CTL_GEN);
    dev_pause = 1'b0;
    dev_auto = 1'b1;
    wait_captured(20, 3000.0, "traffic");

    // earliest and latest lane
    lane_reset_alone(0);
    wait_captured(20, 3000.0, "traffic after lane 0 reset");
    lane_reset_alone(3);
    wait_captured(20, 3000.0, "traffic after lane 3 reset");
    lane_reset_missed(0);
    wait_captured(20, 3000.0, "traffic after lane 0 missed its alignment word");
    wait_accepted(rx_expected + 10, 2000.0, "our flits after lane resets");
    ring_expect(CNT_OVERFLOWS, 32'd0, "OVERFLOWS after lane resets of a healthy link");

    ring_reset_alone();
    ring_reset_in_request();
    wait_captured(20, 3000.0, "traffic after ring reset");
    quiesce();
    check_receive_counters(3, 6, 0);
    check_transmit_counters(0, 0, 0, 0, 0);
    check_ack_fields();

    set_control(CTL_GEN);
    dev_pause = 1'b0;
    wait_captured(10, 2000.0, "traffic before core reset");
    core_reset_alone();
    quiesce();
    check_receive_counters(0, 1, 0);
    check_transmit_counters(0, 0, 0, 0, 0);
    check_ack_fields();
  endtask

  // ALL RESETS TOGETHER
  task automatic wait_lane_edges(input int lane, input int count);
    repeat (count) @(posedge rx_clk[lane]);
  endtask

  task automatic all_resets_minimum();
    blackout_from.push_back(now_ps() - 100000);
    core_rst_n = 1'b0;
    rx_rst_n = 4'b0000;
    ring_rst_n = 1'b0;
    control_value = '0;
    ring_abandon = 1'b1;
    ring_queue_word.delete();
    ring_queue_edge.delete();
    ring_queue_tag.delete();
    pass_header.delete();
    pass_data.delete();
    pass_in_edge.delete();
    dev_pause = 1'b1;
    dev_restart();
    model_reset(now_ps());
    bench_counts_reset();
    sb_open(1'b0, 2);
    fork
      begin
        repeat (32) @(posedge core_clk);
        #0.1;
        core_rst_n = 1'b1;
      end
      begin
        fork
          wait_lane_edges(0, 16);
          wait_lane_edges(1, 16);
          wait_lane_edges(2, 16);
          wait_lane_edges(3, 16);
          wait_core(16);
        join
        #0.1;
        rx_rst_n = 4'b1111;
      end
      begin
        repeat (4) @(posedge ring_clk);
        #0.1;
        ring_rst_n = 1'b1;
      end
    join
    ring_abandon = 1'b0;
    for (int i = 0; i < 30; i++) begin
      @(posedge core_clk);
      if (tx_valid || cap_valid)
        fail("tx_valid or cap_valid high after all resets");
    end
    wait_ring(4);
    ring_expect(REG_SEQUENCE, 32'h0, "SEQUENCE after all resets");
    ring_expect(REG_CONTROL, 32'h0, "CONTROL after all resets");
    ring_expect(CNT_TX_FLITS, 32'h0, "TX_FLITS after all resets");
    blackout_to.push_back(now_ps() + 100000);
  endtask

  task automatic start_random_traffic();
    setup_transmit(random_range(0, 2), 200, 3000);
    dev_return_credits = 1'b1;
    cap_ready_level = 1'b1;
    tx_ready_mode = random_range(0, 1);
    set_control(CTL_GEN | ((random64() % 2) ? CTL_IDLE : 32'h0));
    device_go(4);
  endtask

  task automatic test_reset_all();
    bring_up();

    // from random states of traffic
    for (int i = 0; i < 3; i++) begin
      start_random_traffic();
      wait_ns(real'(random_range(150, 500)));
      if (random64() % 2)
        cap_ready_low_left = random_range(1, 30);
      wait_ns(real'(random_range(0, 40)) + real'(random_range(0, 999)) / 1000.0);
      all_resets_minimum();
    end

    // in each cycle of a ring request crossing to the core and back
    for (int offset = 0; offset < 48; offset++) begin
      longint request_before;
      request_before = ring_request_edge;
      fork
        begin
          logic [31:0] answer;
          int abandoned;
          ring_access(2, CNT_RX_FLITS, 32'h0, -1, answer, abandoned);
        end
      join_none
      while (ring_request_edge == request_before)
        @(posedge ring_clk);
      wait_core(offset);
      all_resets_minimum();
    end

    // in each cycle of a lane word crossing to the core
    dev_filler_align = 1'b1;
    for (int offset = 0; offset < 6; offset++) begin
      @(posedge rx_clk[0]);
      #(real'(offset * core_period + 100) / 1000.0);
      all_resets_minimum();
    end
    dev_filler_align = 1'b0;

    // the block comes back and realigns
    setup_transmit(0, 200, 3000);
    dev_return_credits = 1'b1;
    tx_ready_mode = 0;
    set_control(CTL_GEN);
    device_go(4);
    wait_captured(20, 3000.0, "traffic after all resets");
    wait_accepted(20, 3000.0, "our flits after all resets");
    quiesce();
    check_receive_counters(0, 1, 0);
    check_transmit_counters(0, 0, 0, 0, 0);
    check_ack_fields();

    // TEST MODE
    // Synchronizers and reset synchronizers bypassed with scan_en at 0 and all clocks running.
    // In zero-delay simulation every crossing still works, so traffic and the ring must too.
    test_mode = 1'b1;
    scan_en = 1'b0;
    all_resets_minimum();
    setup_transmit(0, 200, 3000);
    dev_return_credits = 1'b1;
    tx_ready_mode = 0;
    set_control(CTL_GEN);
    device_go(4);
    wait_captured(30, 3000.0, "traffic in test_mode");
    wait_accepted(30, 3000.0, "our flits in test_mode");
    ring_expect(REG_ID, ID_VALUE, "ID in test_mode");
    ring_write(REG_REPLAY_TIMEOUT, 32'h0000_5A5A);
    ring_expect(REG_REPLAY_TIMEOUT, 32'h0000_5A5A, "REPLAY_TIMEOUT written in test_mode");
    ring_write(REG_REPLAY_TIMEOUT, 32'd0);
    quiesce();
    check_receive_counters(0, 1, 0);
    check_transmit_counters(0, 0, 0, 0, 0);
    check_ack_fields();
    test_mode = 1'b0;
  endtask

  // TEST: RESETS IN MID-TRAFFIC AT 16 NS OF SKEW
  // Lane 2 is 16 ns late, and the device never stops, with one alignment word after every fourth flit,
  // 33 slots apart. A search that pairs lane 2's alignment word with the early lanes' next one locks one
  // interval apart, and every flit after it fails its CRC and FEC. The transmitter stays idle and the
  // device sends only good flits. Flits up to the first good flit of the new alignment may be cut short
  // or marked bad, and their words are not checked. Flits complete before the reset may still come out.
  // Core and all-lane resets fall at phases swept over the interval. A long lane reset rises at a swept
  // phase instead, since the search that matters starts at the rise.
  // A fourth case has two late lanes, lane 1 at 16 ns and lane 2 at 13.5 ns. A hold that times out while
  // all four lanes hold, or a failed pairing check, takes both as late. In the search that follows, lane 2's
  // alignment word can wait 3 cycles or more for lane 1's, and lane 2 must keep it, since the early lanes
  // already hold theirs.
  // Three more cases spread the lanes over up to 16 ns, two with all-lane resets and one with core resets.
  // A time-out may leave two lanes unordered, and in a few resets the earlier one's copy of an alignment
  // word goes by in the next drain while the later one holds its own. That hold times out as well, the
  // order gains the pair, and the lanes drain a second time. Such a recovery takes about 800 core cycles,
  // against some 460 for one search, and the sweep notes every recovery over 600 cycles.
  localparam int SEARCH_RECOVERY_LIMIT_CYCLES = 850;  // core reset or all four lanes, to the first good flit
  localparam int SECOND_DRAIN_CYCLES = 600;
  localparam int SWEEP_RESETS = 48;
  localparam int RESET_CORE = 0;
  localparam int RESET_ALL_LANES = 1;
  localparam int RESET_LANE_LONG = 2;
  localparam int LONG_RESET_LANES [4] = '{2, 0, 3, 1};
  localparam int LONG_RESET_CYCLES [12] = '{300, 340, 370, 420, 500, 620, 780, 1000, 1300, 1700, 2300, 2960};
  localparam longint LANE_2_LATE [4] = '{0, 0, 16000, 0};
  localparam longint LANES_1_AND_2_LATE [4] = '{0, 16000, 13500, 0};
  localparam longint LANES_1_AND_2_AT_12_AND_13_NS [4] = '{0, 12000, 13000, 1000};
  localparam longint SPREAD_LANE_1_LAST [4] = '{5000, 16000, 10000, 0};
  localparam longint SPREAD_LANE_0_LAST [4] = '{16000, 1000, 4000, 0};

  // the next time at this phase after an alignment word on lane 0
  function automatic longint align_phase_time(input longint phase);
    longint slot;
    slot = align_slot_last;
    while (lane_edge_time(0, slot) + phase < now_ps() + 2000)
      slot += 33;
    return lane_edge_time(0, slot) + phase;
  endfunction

  // core reset following core_reset_alone, but the device goes on and the ring stays idle
  task automatic core_reset_in_traffic(input int length);
    blackout_from.push_back(now_ps() - 100000);
    core_rst_n = 1'b0;
    control_value = '0;
    model_reset(now_ps());
    bench_counts_reset();
    wait_core(length);
    #0.37;
    core_rst_n = 1'b1;
    blackout_to.push_back(now_ps() + 100000);
  endtask

  task automatic all_lanes_reset_minimum();
    rx_rst_n = 4'b0000;
    fork
      wait_lane_edges(0, 16);
      wait_lane_edges(1, 16);
      wait_lane_edges(2, 16);
      wait_lane_edges(3, 16);
      wait_core(16);
    join
    #0.1;
    rx_rst_n = 4'b1111;
  endtask

  task automatic lane_reset_long(input int lane, input int length, input longint rise_phase, output int cycles);
    longint fall_cycle;
    fall_cycle = cycle;
    rx_rst_n[lane] = 1'b0;
    wait_core(length);
    wait_until_ps(align_phase_time(rise_phase));
    rx_rst_n[lane] = 1'b1;
    cycles = int'(cycle - fall_cycle);
  endtask

  task automatic search_sweep(input int kind, input int resets, input longint skew [4]);
    longint phase;
    longint rise_cycle;
    longint deadline;
    longint recovery;
    longint worst;
    int limit;
    int over;
    int second;
    int lane;
    int length;
    int held;
    int first;
    string what;
    string skews;
    skews = $sformatf("lane skews of %0d, %0d, %0d and %0d ps", skew[0], skew[1], skew[2], skew[3]);
    realign_lanes(skew[0], skew[1], skew[2], skew[3]);
    dev_align_every = 4;
    dev_align_burst = 1;
    sb_good_only = 1'b1;
    wait_captured(8, 2000.0, $sformatf("traffic at %s", skews));
    limit = (kind == RESET_LANE_LONG) ? RECOVERY_LIMIT_CYCLES : SEARCH_RECOVERY_LIMIT_CYCLES;
    worst = 0;
    over = 0;
    second = 0;
    for (int i = 0; i < resets; i++) begin
      phase = (i * 33 * 1000) / resets;
      lane = -1;
      case (kind)
        RESET_CORE: length = 32 + i % 4;
        RESET_ALL_LANES: length = 16;
        default: begin
          lane = LONG_RESET_LANES[(i + i / 12) % 4];
          length = LONG_RESET_CYCLES[i % 12];
        end
      endcase
      if (kind != RESET_LANE_LONG)
        wait_until_ps(align_phase_time(phase));

      // reset
      sb_open(1'b0, 0);
      sb_bad_free = 1'b1;
      sb_arm_slot = slot_made;
      sb_recent.delete();
      first = cap_flit_cycle.size();
      case (kind)
        RESET_CORE: begin
          what = $sformatf("core reset %0d of %0d, %0d cycles, falling %0d ps after an alignment word on lane 0",
                           i + 1, resets, length, phase);
          core_reset_in_traffic(length);
        end
        RESET_ALL_LANES: begin
          what = $sformatf("reset %0d of %0d of all lanes, falling %0d ps after an alignment word on lane 0", i + 1, resets, phase);
          all_lanes_reset_minimum();
        end
        default: begin
          lane_reset_long(lane, length, phase, held);
          what = $sformatf("reset %0d of %0d of lane %0d, %0d cycles, rising %0d ps after an alignment word on lane 0",
                           i + 1, resets, lane, held, phase);
        end
      endcase
      rise_cycle = cycle;
      sb_context = $sformatf(", after %s", what);

      // first good flit
      deadline = now_ps() + 5000000;
      while (sb_window) begin
        @(posedge core_clk);
        if (now_ps() > deadline)
          fail($sformatf("no good flit captured within 5000 ns%s", sb_context));
      end
      sb_bad_free = 1'b0;
      sb_arm_slot = -1;
      recovery = -1;
      for (int k = first; k < cap_flit_cycle.size() && recovery < 0; k++)
        if (cap_flit_device[k] >= sb_release)
          recovery = cap_flit_first_cycle[k] - rise_cycle;
      if (recovery > worst)
        worst = recovery;
      if (recovery > limit) begin
        over++;
        note($sformatf("recovery of %0d core cycles%s", recovery, sb_context));
      end else if (recovery > SECOND_DRAIN_CYCLES) begin
        second++;
        note($sformatf("recovery of %0d core cycles, through a second drain%s", recovery, sb_context));
      end
      wait_captured(8, 2000.0, $sformatf("flits%s", sb_context));
    end
    if (kind == RESET_LANE_LONG)
      note($sformatf("%0d resets at %s: worst recovery %0d core cycles, limit %0d", resets, skews, worst, limit));
    else
      note($sformatf("%0d resets at %s: worst recovery %0d core cycles, limit %0d, %0d over %0d cycles",
                     resets, skews, worst, limit, second, SECOND_DRAIN_CYCLES));
    sb_good_only = 1'b0;
    sb_context = "";
    dev_align_every = 0;
    if (over > 0)
      fail($sformatf("%0d of %0d resets took over %0d core cycles to the first good flit, the worst %0d", over, resets, limit, worst));
  endtask

  task automatic test_core_reset_sweep();
    case_start();
    dev_auto = 1'b1;
    search_sweep(RESET_CORE, SWEEP_RESETS, LANE_2_LATE);
    quiesce();
    check_receive_counters(0, 2, 0);
  endtask

  task automatic test_all_lanes_reset_sweep();
    case_start();
    dev_auto = 1'b1;
    search_sweep(RESET_ALL_LANES, SWEEP_RESETS, LANE_2_LATE);
    quiesce();
    check_receive_counters(SWEEP_RESETS, 3 * SWEEP_RESETS, 0);
  endtask

  task automatic test_two_late_lanes_sweep();
    case_start();
    dev_auto = 1'b1;
    search_sweep(RESET_ALL_LANES, SWEEP_RESETS, LANES_1_AND_2_LATE);
    quiesce();
    check_receive_counters(SWEEP_RESETS, 3 * SWEEP_RESETS, 0);
  endtask

  task automatic test_long_lane_reset_sweep();
    case_start();
    dev_auto = 1'b1;
    search_sweep(RESET_LANE_LONG, SWEEP_RESETS, LANE_2_LATE);
    quiesce();
    check_receive_counters(SWEEP_RESETS, 3 * SWEEP_RESETS, 0);
  endtask

  task automatic test_core_order_sweep();
    case_start();
    dev_auto = 1'b1;
    search_sweep(RESET_CORE, SWEEP_RESETS, SPREAD_LANE_0_LAST);
    quiesce();
    check_receive_counters(0, 2, 0);
  endtask

  task automatic test_all_lanes_order_sweep();
    case_start();
    dev_auto = 1'b1;
    search_sweep(RESET_ALL_LANES, SWEEP_RESETS, LANES_1_AND_2_AT_12_AND_13_NS);
    quiesce();
    check_receive_counters(SWEEP_RESETS, 3 * SWEEP_RESETS, 0);
  endtask

  task automatic test_spread_lanes_order_sweep();
    case_start();
    dev_auto = 1'b1;
    search_sweep(RESET_ALL_LANES, SWEEP_RESETS, SPREAD_LANE_1_LAST);
    quiesce();
    check_receive_counters(SWEEP_RESETS, 3 * SWEEP_RESETS, 0);
  endtask

  // TEST: RESETS AMONG IDENTICAL IDLE FLITS
  // Lane 2 is 16 ns late, the device sends one alignment word after every fourth flit, and between
  // them only one idle flit over and over (no ACK, NAK or credit field, a TLP area of zeros). A search
  // without known leads can pair lane 2 one interval behind the other lanes. Lane 2 then reads the idle
  // flit sent four flits earlier, so the first whole flit after the match passes its check under the
  // wrong pairing. From 850 core cycles after the rise of the reset input, the recovery time that the
  // specification gives, the device sends a run of sequenced flits with random TLP areas, and each of
  // them must be captured as sent, in order and accepted. A core reset restarts the device's sequence
  // numbers. After a lost run the device goes on from the block's expected number, as it would after
  // the NAK that the block cannot send with CONTROL at 0.
  localparam int IDLE_SWEEP_RESETS = 33;
  localparam int IDLE_RUN_FLITS = 12;

  task automatic identical_idle_sweep(input int kind);
    longint phase;
    longint worst;
    int wrong;
    int good;
    int length;
    string what;
    string first_wrong;
    realign_lanes(LANE_2_LATE[0], LANE_2_LATE[1], LANE_2_LATE[2], LANE_2_LATE[3]);
    dev_align_every = 4;
    dev_align_burst = 1;
    wait_captured(8, 2000.0, "traffic with lane 2 16 ns late");

    // identical idle flits only
    dev_window = DEV_MAX;
    dev_seq_stop = dev_new_count;
    dev_idle_blank = 1'b1;
    idle_flit_number = dev_count + 1;
    wait_device_flit_captured(idle_flit_number, 2000.0);
    idle_flit = dev_flit[idle_flit_number];
    sequenced_first = -1;
    idle_check = 1'b1;

    worst = 0;
    wrong = 0;
    good = 0;
    first_wrong = "";
    for (int i = 0; i < IDLE_SWEEP_RESETS; i++) begin
      phase = (i * 33 * 1000) / IDLE_SWEEP_RESETS;
      wait_until_ps(align_phase_time(phase));

      // reset
      reset_wrong = 1'b0;
      reset_faults = 0;
      reset_first_fault = "";
      idle_recovery = -1;
      idle_rise_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      sequenced_first = -1;
      sequenced_next = -1;
      sequenced_end = -1;
      sequenced_good = 0;
      captured_since_run = 0;
      if (kind == RESET_CORE) begin
        length = 32 + i % 4;
        what = $sformatf("core reset %0d of %0d, %0d cycles, falling %0d ps after an alignment word on lane 0",
                         i + 1, IDLE_SWEEP_RESETS, length, phase);
        dev_restart();
        dev_seq_stop = dev_new_count;
        core_reset_in_traffic(length);
      end else begin
        what = $sformatf("reset %0d of %0d of all lanes, falling %0d ps after an alignment word on lane 0",
                         i + 1, IDLE_SWEEP_RESETS, phase);
        all_lanes_reset_minimum();
      end
      idle_rise_cycle = cycle;
      sb_context = $sformatf(", after %s", what);

      // sequenced run
      while (cycle < idle_rise_cycle + SEARCH_RECOVERY_LIMIT_CYCLES)
        @(posedge core_clk);
      dev_new_count = m_expected;
      dev_oldest = dev_new_count;
      dev_seq_stop = dev_new_count + IDLE_RUN_FLITS;
      sequenced_first = dev_count;
      sequenced_next = dev_count;
      sequenced_end = dev_count + IDLE_RUN_FLITS;
      while (sequenced_next < sequenced_end && (dev_count <= sequenced_end || now_ps() < dev_t7_last[sequenced_end - 1] + 150000))
        @(posedge core_clk);
      if (sequenced_next < sequenced_end)
        idle_fault($sformatf("%0d of %0d flits of the sequenced run captured", sequenced_next - sequenced_first, IDLE_RUN_FLITS));
      if (idle_recovery > SEARCH_RECOVERY_LIMIT_CYCLES)
        idle_fault($sformatf("recovery of %0d core cycles", idle_recovery));
      if (idle_recovery > worst)
        worst = idle_recovery;
      good += sequenced_good;
      if (reset_wrong) begin
        wrong++;
        if (wrong == 1)
          first_wrong = reset_first_fault;
        note($sformatf("went wrong: %0d of %0d sequenced flits good, %0d faults, the first: %s", sequenced_good, IDLE_RUN_FLITS,
                       reset_faults, reset_first_fault));
      end
    end
    note($sformatf("%0d resets among identical idle flits with lane 2 16 ns late: %0d went wrong, %0d of %0d sequenced flits good, worst recovery %0d core cycles, limit %0d",
                   IDLE_SWEEP_RESETS, wrong, good, IDLE_SWEEP_RESETS * IDLE_RUN_FLITS, worst, SEARCH_RECOVERY_LIMIT_CYCLES));
    sb_context = "";
    dev_align_every = 0;
    if (wrong > 0)
      fail($sformatf("%0d of %0d resets among identical idle flits went wrong, the first: %s", wrong, IDLE_SWEEP_RESETS, first_wrong));

    // every flit from the last run on
    reset_wrong = 1'b0;
    sb_open(1'b0, 0);
    quiesce();
    if (reset_wrong)
      fail(reset_first_fault);
    if (captured_since_run != dev_count - sequenced_first)
      fail($sformatf("%0d of the %0d device flits from the last sequenced run on were captured", captured_since_run, dev_count - sequenced_first));
    idle_check = 1'b0;
    sb_next = dev_count;
  endtask

  task automatic test_identical_idle_core_sweep();
    case_start();
    dev_auto = 1'b1;
    identical_idle_sweep(RESET_CORE);
    check_receive_counters(0, 2, 0);
  endtask

  task automatic test_identical_idle_lanes_sweep();
    case_start();
    dev_auto = 1'b1;
    identical_idle_sweep(RESET_ALL_LANES);
    check_receive_counters(IDLE_SWEEP_RESETS, 3 * IDLE_SWEEP_RESETS, 0);
  endtask

  // TEST: RING ACCESS
  task automatic ring_status(input int command, input logic [15:0] address, input logic [31:0] data,
                             input int status_expected, input logic [31:0] data_expected, input string what);
    logic [31:0] answer;
    int status;
    ring_access(command, address, data, -1, answer, status);
    if (status != status_expected || (command == 2 && answer != data_expected))
      fail($sformatf("%s at %h: status %0d data %h, expected status %0d data %h", what, address, status, answer,
                     status_expected, data_expected));
  endtask

  task automatic pass_packet(input logic [31:0] header, input logic [31:0] data);
    logic [31:0] out_header;
    out_header = header;
    if (header[23:20] == 4'd1 || header[23:20] == 4'd2)
      out_header[31:24] = header[31:24] - 8'd1;
    pass_header.push_back(out_header);
    pass_data.push_back(data);
    ring_queue_word.push_back(header);
    ring_queue_edge.push_back(-1);
    ring_queue_tag.push_back(2);
    ring_queue_word.push_back(data);
    ring_queue_edge.push_back(-1);
    ring_queue_tag.push_back(0);
  endtask

  // CORE RESET ACROSS A RING REQUEST
  // The core reset falls in each core cycle of a read and of a write crossing to the core and back.
  // An answer after the fall has status 2 with the write data or 0 for a read. A fault entry write
  // answered done is in the table, and one answered with status 2 may or may not be, since the
  // specification does not say how a request already in the core ends.
  task automatic core_reset_in_request();
    logic [31:0] answer;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [15:0] address;
    int status;
    int tries;
    int answered_in_reset;
    int performed_in_reset;
    int first_status;
    longint request_before;
    longint fall_cycle;
    answered_in_reset = 0;
    performed_in_reset = 0;
    for (int offset = 0; offset < 48; offset++)
      for (int command = 1; command <= 2; command++) begin
        data = (command == 1) ? 32'(random64()) : 32'h0;
        address = (command == 1) ? 16'h2010 + 16'(offset) : REG_ID;
        if (command == 1)
          ring_read(address, old_value);
        request_before = ring_request_edge;
        fork
          ring_access(command, address, data, -1, answer, status);
          begin
            while (ring_request_edge == request_before)
              @(posedge ring_clk);
            wait_core(offset);
            #0.1;
            core_rst_n = 1'b0;
            control_value = '0;
            fall_cycle = cycle;
          end
        join
        first_status = status;
        if (status == 2) begin
          answered_in_reset++;
          if (answer != data)
            fail($sformatf("command %0d answered with status 2 and data %h, expected %h", command, answer, data));
        end else if (status != 0) begin
          fail($sformatf("command %0d answered with status %0d across a core reset", command, status));
        end else if (command == 2 && answer != ID_VALUE) begin
          fail($sformatf("ID read across a core reset returns %h", answer));
        end
        while (cycle < fall_cycle + 34)
          @(posedge core_clk);
        #0.1;
        core_rst_n = 1'b1;
        tries = 0;
        status = 2;
        while (status != 0) begin
          ring_access(2, REG_ID, 32'h0, -1, answer, status);
          tries++;
          if (tries > 4)
            fail("no ring request performed in four tries after a core reset");
        end
        if (command == 1) begin
          logic [31:0] new_value;
          ring_read(address, new_value);
          if (new_value != data && !(first_status == 2 && new_value == old_value))
            fail($sformatf("fault entry %h reads %h after a write of %h answered with status %0d across a core reset, it held %h",
                           address, new_value, data, first_status, old_value));
          if (first_status == 2 && new_value == data)
            performed_in_reset++;
        end
      end
    if (answered_in_reset == 0)
      fail("no request crossing a core reset was answered with status 2");
    note($sformatf("%0d requests crossing a core reset answered with status 2, %0d of them writes that were performed",
                   answered_in_reset, performed_in_reset));
    bench_counts_reset();
  endtask

  task automatic test_ring_access();
    logic [15:0] rw_address [8];
    logic [31:0] rw_mask [8];
    logic [31:0] patterns [3];
    logic [127:0] value;
    logic [31:0] word;
    logic [15:0] unlisted [7];
    logic [15:0] unmapped [8];
    int baseline;
    int baseline_worst;
    longint release_edge;
    int status;
    bring_up();

    // reset values
    ring_expect(REG_ID, ID_VALUE, "ID");
    for (int a = 1; a < 10; a++)
      ring_expect(16'(a), 32'h0, "register after reset");
    for (int a = 16'h10; a < 16'h18; a++)
      ring_expect(16'(a), 32'h0, "credit count after reset");
    for (int a = 16'h20; a < 16'h2A; a++)
      ring_expect(16'(a), 32'h0, "counter after reset");
    for (int a = 16'h30; a < 16'h3B; a++)
      ring_expect(16'(a), 32'h0, "counter after reset");
    core_reset_in_request();

    // read and write registers
    rw_address = '{REG_TEMPLATE_RANGE, REG_FLIT_LIMIT, REG_PRBS_SEED, REG_REPLAY_TIMEOUT, REG_FAULT_COUNT,
                   REG_CREDIT_HEADER + 16'd1, REG_CREDIT_DATA + 16'd2, REG_CREDIT_HEADER + 16'd3};
    rw_mask = '{32'h0000_FFFF, 32'h0000_FFFF, 32'h7FFF_FFFF, 32'h0000_FFFF, 32'h0000_01FF,
                32'h0000_00FF, 32'h0000_0FFF, 32'h0000_00FF};
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0000};
    for (int r = 0; r < 8; r++)
      for (int p = 0; p < 3; p++) begin
        word = patterns[p];
        if (rw_address[r] == REG_FAULT_COUNT)
          word = (p == 0) ? 32'd256 : word & 32'h0000_00FF;
        ring_write(rw_address[r], word);
        ring_expect(rw_address[r], word & rw_mask[r], "register read back");
      end
    set_control(CTL_FAULT | CTL_IDLE);
    ring_expect(REG_CONTROL, CTL_FAULT | CTL_IDLE, "CONTROL");
    ring_write(REG_CONTROL, CTL_FAULT | CTL_IDLE | CTL_PRBS_LOAD | CTL_CLEAR);
    ring_expect(REG_CONTROL, CTL_FAULT | CTL_IDLE, "CONTROL after the self-clearing bits");
    set_control(32'h0);
    ring_expect(REG_CONTROL, 32'h0, "CONTROL");

    // read-only registers ignore writes
    ring_write(REG_ID, 32'h0);
    ring_expect(REG_ID, ID_VALUE, "ID after a write");
    ring_write(REG_STATUS, 32'hFFFF_FFFF);
    ring_expect(REG_STATUS, 32'h0, "STATUS after a write");
    ring_write(REG_SEQUENCE, 32'hFFFF_FFFF);
    ring_expect(REG_SEQUENCE, 32'h0, "SEQUENCE after a write");
    ring_write(CNT_RX_FLITS, 32'hFFFF_FFFF);
    ring_expect(CNT_RX_FLITS, 32'h0, "RX_FLITS after a write");

    // unlisted and unmapped addresses
    unlisted = '{16'h000A, 16'h000F, 16'h0018, 16'h001F, 16'h002A, 16'h003B, 16'h00FF};
    for (int i = 0; i < 7; i++) begin
      ring_status(1, unlisted[i], 32'hFFFF_FFFF, 0, 32'h0, "write to an unlisted register");
      ring_status(2, unlisted[i], 32'h0, 0, 32'h0, "read of an unlisted register");
    end
    unmapped = '{16'h0100, 16'h0FFF, 16'h1400, 16'h1FFF, 16'h2100, 16'h3200, 16'h4000, 16'hFFFF};
    for (int i = 0; i < 8; i++) begin
      ring_status(1, unmapped[i], 32'hFFFF_FFFF, 1, 32'h0, "write to an unmapped address");
      ring_status(2, unmapped[i], 32'h0, 1, 32'h0, "read of an unmapped address");
    end

    // templates, with the even and odd staging rule
    for (int t = 0; t < 256; t += 85) begin
      write_template(t, {random64(), random64()});
      for (int k = 0; k < 4; k++)
        ring_expect(16'h1000 + 16'(4 * t + k), template_table[t][32*k +: 32], "template word");
    end
    value = {random64(), random64()};
    write_template(6, value);
    ring_write(16'h1018, 32'hAAAA_0000);
    ring_expect(16'h1018, value[31:0], "template half before its odd word is written");
    ring_write(16'h1019, 32'hBBBB_1111);
    ring_expect(16'h1018, 32'hAAAA_0000, "template word 0 after the odd write");
    ring_expect(16'h1019, 32'hBBBB_1111, "template word 1 after the odd write");
    ring_expect(16'h101A, value[95:64], "template word 2, not written");
    ring_write(16'h101A, 32'hCCCC_2222);
    ring_write(16'h101A, 32'hDDDD_3333);
    ring_write(16'h101B, 32'hEEEE_4444);
    ring_expect(16'h101A, 32'hDDDD_3333, "template word 2 after two even writes");
    ring_expect(16'h101B, 32'hEEEE_4444, "template word 3");

    // fault table
    for (int e = 0; e < 256; e += 51) begin
      word = 32'(random64());
      ring_write(16'h2000 + 16'(e), word);
      ring_expect(16'h2000 + 16'(e), word, "fault table entry");
    end

    // credit log
    for (int s = 0; s < 256; s += 127) begin
      value[63:0] = random64();
      ring_write(16'h3000 + 16'(2 * s), value[31:0]);
      ring_write(16'h3000 + 16'(2 * s + 1), value[63:32]);
      ring_expect(16'h3000 + 16'(2 * s), value[31:0], "credit log word 0");
      ring_expect(16'h3000 + 16'(2 * s + 1), value[63:32], "credit log word 1");
    end
    ring_write(16'h3002, 32'h2468_ACE0);
    ring_write(16'h3003, 32'h1357_9BDF);
    ring_write(16'h3002, 32'h0F0F_F0F0);
    ring_expect(16'h3002, 32'h2468_ACE0, "credit log half before its odd word is written");
    ring_write(16'h3003, 32'h5555_AAAA);
    ring_expect(16'h3002, 32'h0F0F_F0F0, "credit log word 0 after the odd write");
    ring_expect(16'h3003, 32'h5555_AAAA, "credit log word 1 after the odd write");

    // packets with commands 0 and 3 to 7 are passed on unchanged, whatever their hop count
    ring_write(REG_TEMPLATE_RANGE, 32'h0000_1234);
    for (int command = 0; command < 8; command++)
      if (command != 1 && command != 2) begin
        ring_access(command, REG_TEMPLATE_RANGE, 32'hFFFF_FFFF, -1, word, status);
        if (ring_answer_header != {8'h00, 4'(command), 4'h0, REG_TEMPLATE_RANGE} || word != 32'hFFFF_FFFF)
          fail_later($sformatf("packet with command %0d and hop count 0 came back as %h %h, expected it unchanged",
                               command, ring_answer_header, word));
      end
    ring_expect(REG_TEMPLATE_RANGE, 32'h0000_1234, "TEMPLATE_RANGE after requests with commands other than read and write");
    ring_write(REG_TEMPLATE_RANGE, 32'h0);

    // CREDIT_RETURN goes out once in an idle flit
    ring_write(REG_CREDIT_RETURN, {12'h0, 10'h155, 8'h3C, 2'd2});
    ring_expect(REG_CREDIT_RETURN, {1'b1, 11'h0, 10'h155, 8'h3C, 2'd2}, "CREDIT_RETURN while pending");
    ring_read(REG_STATUS, word);
    if (!word[9])
      fail($sformatf("STATUS %h: credit return pending should be 1", word));
    return_expected.push_back({10'h155, 8'h3C, 2'd2});
    set_control(CTL_IDLE);
    wait_core(200);
    if (returns_seen != 1 || our_idle_count == 0)
      fail($sformatf("%0d credit returns in %0d idle flits after a CREDIT_RETURN write", returns_seen, our_idle_count));
    ring_read(REG_CREDIT_RETURN, word);
    if (word[31])
      fail("CREDIT_RETURN still pending after it was sent");
    set_control(32'h0);
    wait_tx_quiet(30, 1000.0);

    // requests while the core is in reset are not performed
    ring_write(16'h2009, 32'h1111_2222);
    core_rst_n = 1'b0;
    control_value = '0;
    wait_core(5);
    ring_status(1, 16'h2009, 32'h3333_4444, 2, 32'h0, "write during core reset");
    ring_status(2, REG_ID, 32'h0, 2, 32'h0, "read during core reset");
    wait_core(34);
    core_rst_n = 1'b1;
    release_edge = ring_index_at(now_ps()) + 1;
    ring_access(2, REG_ID, 32'h0, release_edge + 4, word, status);
    if (status != 0 || word != ID_VALUE)
      fail($sformatf("read at the fifth ring edge after core reset rose: status %0d data %h, the ring copy releases within 4 ring cycles",
                     status, word));
    ring_expect(16'h2009, 32'h1111_2222, "fault entry written during core reset");
    bench_counts_reset();

    // hop counts
    pass_packet(ring_header(2, 16'h0011, 1), 32'h0);
    wait_ring(20);
    if (pass_latency.size() != 1)
      fail("passed ring packet did not come out");
    baseline = pass_latency[0];
    if (baseline < 1)
      fail("passed ring packet left in the cycle it arrived");
    fork
      ring_status(2, REG_ID, 32'h0, 0, ID_VALUE, "read among passed packets");
      begin
        wait_ring(1);
        pass_packet(ring_header(1, 16'h0022, 7), 32'hCAFE_0001);
        pass_packet(ring_header(2, 16'h0023, 255), 32'h0);
        pass_packet(ring_header(10, 16'h0033, 0) | 32'h0001_0000, 32'hCAFE_0002);
        pass_packet(ring_header(9, 16'h0034, 3), 32'hCAFE_0003);
        pass_packet(ring_header(2, 16'h0035, 2), 32'h0);
        pass_packet(ring_header(1, 16'h0036, 1), 32'hCAFE_0004);
      end
    join
    wait_ring(30);
    if (pass_header.size() != 0)
      fail($sformatf("%0d passed ring packets did not come out", pass_header.size()));
    for (int i = 1; i < pass_latency.size(); i++)
      if (pass_latency[i] > baseline + 2)
        fail($sformatf("passed ring packet %0d waited %0d cycles, %0d more than alone", i, pass_latency[i], pass_latency[i] - baseline));
    baseline_worst = 0;
    for (int i = 0; i < pass_latency.size(); i++)
      if (pass_latency[i] > baseline_worst)
        baseline_worst = pass_latency[i];
    note($sformatf("passed ring packets: %0d cycles alone, at most %0d behind a response", baseline, baseline_worst));
    check_ack_fields();
  endtask

  // Each run is a process of its own, which keeps every compiled coroutine small.
  bit test_start = 1'b0;
  bit test_done = 1'b0;

  initial forever begin
    wait (test_start);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "rx_full_rate") begin
      test_rx_full_rate();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "nak_replay") begin
      test_nak_replay();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "credits") begin
      test_credits();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "skew_fast") begin
      test_skew(1'b0);
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "skew_slow") begin
      test_skew(1'b1);
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "reset_alone") begin
      test_reset_alone();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "reset_all") begin
      test_reset_all();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "capture_stall") begin
      test_capture_stall();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "faults") begin
      test_faults();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "ring_access") begin
      test_ring_access();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "errors") begin
      test_errors();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "align_pause") begin
      test_align_pause();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "hold_timeout") begin
      test_hold_timeout();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "lane_reset_skew") begin
      test_lane_reset_skew();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "realign_recovery") begin
      test_realign_recovery();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "core_reset_sweep") begin
      test_core_reset_sweep();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "all_lanes_reset_sweep") begin
      test_all_lanes_reset_sweep();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "two_late_lanes_sweep") begin
      test_two_late_lanes_sweep();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "long_lane_reset_sweep") begin
      test_long_lane_reset_sweep();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "core_order_sweep") begin
      test_core_order_sweep();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "all_lanes_order_sweep") begin
      test_all_lanes_order_sweep();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "spread_lanes_order_sweep") begin
      test_spread_lanes_order_sweep();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "identical_idle_core_sweep") begin
      test_identical_idle_core_sweep();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "identical_idle_lanes_sweep") begin
      test_identical_idle_lanes_sweep();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "replay_timer_repeat") begin
      test_replay_timer_repeat();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "replay_timeout_lowered") begin
      test_replay_timeout_lowered();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "narrow_match_error") begin
      test_narrow_match_error();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  initial forever begin
    wait (test_start);
    if (test_name == "pairing_order_within_side") begin
      test_pairing_order_within_side();
      test_done = 1'b1;
    end
    wait (!test_start);
  end

  // The first case of a run starts from power-up. Only a case that begins with case_start can follow it.
  function automatic void check_test_names();
    foreach (test_list[i])
      case (test_list[i])
        "workload", "rx_full_rate", "nak_replay", "credits", "skew_fast", "skew_slow", "reset_alone", "reset_all",
        "capture_stall", "faults", "ring_access", "errors":
          if (i > 0)
            fail($sformatf("test %s can only start a run", test_list[i]));
        "align_pause", "hold_timeout", "lane_reset_skew", "realign_recovery", "replay_timer_repeat", "replay_timeout_lowered",
        "core_reset_sweep", "all_lanes_reset_sweep", "two_late_lanes_sweep", "long_lane_reset_sweep", "core_order_sweep",
        "all_lanes_order_sweep", "spread_lanes_order_sweep", "identical_idle_core_sweep", "identical_idle_lanes_sweep",
        "narrow_match_error", "pairing_order_within_side": ;
        default: fail($sformatf("no test named %s", test_list[i]));
      endcase
  endfunction

  function automatic real watchdog_of(input string name);
    case (name)
      "lane_reset_skew": return 200.0;
      "core_reset_sweep", "all_lanes_reset_sweep", "two_late_lanes_sweep", "core_order_sweep", "all_lanes_order_sweep",
      "spread_lanes_order_sweep", "identical_idle_core_sweep", "identical_idle_lanes_sweep": return 100.0;
      "long_lane_reset_sweep": return 150.0;
      default: return 60.0;
    endcase
  endfunction

  // MAIN
  initial begin
    wait (config_done);
    forever begin
      #100.0;
      if (now_ps() - case_started_ps > longint'(watchdog_us * 1.0e6))
        fail($sformatf("watchdog: no verdict after %0.1f us", watchdog_us));
    end
  end

  initial begin
    string names;
    int from;
    if (!$value$plusargs("test=%s", names))
      names = "workload";
    from = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        test_list.push_back(names.substr(from, i - 1));
        from = i + 1;
      end
    test_name = test_list[0];
    check_test_names();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    if ($value$plusargs("ack_bound_ps=%d", ack_bound))
      note($sformatf("device ACK bound %0d ps from our word 0", ack_bound));
    core_period = longint'(period_ns * 1000.0);
    core_half = core_period / 2;
    core_t0 = core_half;
    random_state = random_state ^ (64'(test_name.len()) << 40) ^ 64'($urandom);
    for (int i = 0; i < 8; i++)
      void'(random64());

    // clocks of each run
    rx_period = 999.7;
    lane_t0 = 300;
    lane_skew = '{0, 250, 610, 1900};
    ring_period = 5000.0;
    ring_t0 = 1733;
    case (test_name)
      "workload": ring_period = 5000.0 * (1.0 - 80e-6);
      "rx_full_rate", "nak_replay", "capture_stall": begin
        rx_period = real'(core_period);
        lane_t0 = core_t0 + 397;
        lane_skew = '{0, 37, 74, 111};
      end
      "skew_slow": begin
        rx_period = 1000.3;
        ring_period = 5000.0 * (1.0 + 150e-6);
      end
      "reset_all": begin
        rx_period = 1000.0 / (1.0 + real'(random_range(-300, 300)) * 1e-6);
        ring_period = 5000.0 * (1.0 + real'(random_range(-200, 200)) * 1e-6);
        ring_t0 = random_range(1000, 6000);
        lane_t0 = random_range(0, 999);
      end
      "faults", "errors": rx_period = 1000.0;
      default: ;
    endcase
    config_done = 1'b1;
    check_vectors();

    foreach (test_list[i]) begin
      test_name = test_list[i];
      case_index = i;
      case_started_ps = now_ps();
      watchdog_us = watchdog_of(test_name);
      test_done = 1'b0;
      test_start = 1'b1;
      wait (test_done);
      test_start = 1'b0;
      #1;
      if (deferred_count > 0)
        fail($sformatf("%s (and %0d more mismatches)", deferred, deferred_count - 1));
    end
    if (!failed) begin
      note($sformatf("%0d device flits sent, %0d captured, %0d lost to realignment, %0d dropped; %0d flits of ours",
                     dev_count, sb_captured, sb_lost, m_drops, our_time7.size()));
      note($sformatf("%0d alignment words within the skew limit, %0d ring requests for this station one at a time",
                     align_checked, station_requests));
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
